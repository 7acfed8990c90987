==========================================
Partition outline from the routed area
==========================================

The fourth routed run passed sign-off at 55.97% utilization against the
specification's 52%. Its outline came from the plan's growth factor of 1.2
between the scan netlist and the routed cells, while the routed cells grew by
1.34 (350,776 um2 against 261,097 um2 of cells and scan multiplexers), mostly
in the gated clock trees and hold buffers. The outline script now uses the
measured factor, and the partition was built again from synthesis with
``make channel-views``. The RTL, constraints and every other setting are
those of ``channel_route_4``.

The outlines and results are compared in the following table. Slack, drop,
skew and power are those of ``signoff run signoff/cre_channel.toml``.

===============================  ====================  ====================
Figure                           ``channel_route_4``   ``channel_route_5``
===============================  ====================  ====================
Die                              873.12 x 1,134.00 um  904.32 x 1,175.58 um
Cells without filler             20,495                20,427
Standard-cell area (no fill)     350,776 um2           350,780 um2
Utilization with the SRAMs       55.97%                52.07%
Worst setup slack, slow          +0.237 ns             +0.277 ns
Worst hold slack, fast           +0.056 ns             +0.051 ns
IR drop, VDD and VSS             0.079%, 0.107%        0.087%, 0.074%
Clock port skew, slow            0.154 ns              0.191 ns
Power at the workload            54.5 mW               54.7 mW
Verdict                          PASS                  PASS
===============================  ====================  ====================

.. code-block:: text

   SIGNOFF PASS cre_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   finish__design__instance__utilization 0.520686
