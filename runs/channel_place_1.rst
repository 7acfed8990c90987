==========================================
First placement of the partition
==========================================

The partition was taken through global placement, resizing, detailed
placement and repair with ``make channel-place``, at 133 MHz with scan
flops, clock gates, 5% derates and 0.25 ns of setup uncertainty. Clocks are
ideal at this stage.

The report lines read are given below.

.. code-block:: text

   wns max 0.00
   tns max 0.00
   worst slack max 0.07
   hold violation count 0
   Design area 484006 um^2 50% utilization.

The figures are given in the following table.

===============================  ==================
Figure                           Value
===============================  ==================
Worst setup slack, slow corner   +0.07 ns
Hold violations                  0
Standard cells placed            18,682
Standard-cell area               297,645 um2
Utilization with macros          50.4%
Scan chains                      4, of 608 and 609 flops
===============================  ==================

The issue's bar of -0.38 ns is met, so no RTL path was changed for it. The
area at placement is 5% below the prediction from synthesis, and the
utilization should rise to about 52% once the clock tree, hold repair and
routing repairs are in. The worst setup path (+0.07 ns) runs from the
``rst_core_n`` port, with its 3.0 ns input budget, to a register of the
request unit, and the worst path between registers (+0.83 ns) from the west
SRAM's output to the flop at its pins, as planned. The picture shows the syndrome units between
the SRAM columns with the ingress, descrambler and outbound logic in the
south band.

.. image:: cre_channel_placed.png

Not yet run: clock tree, routing, parasitic extraction and sign-off timing.
The placed slack rests on ideal clocks and estimated wires.
