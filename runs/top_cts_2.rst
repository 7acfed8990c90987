==========================================
Top clock tree and global route
==========================================

The tree was built on the placement of ``top_place_2`` (run directory
``build/cre_top_x6``, scripts of commit ``5eba920`` with the changes below).
Before the tree, 121 clock gates whose registers spread over more than 300 um
were copied once per cluster (395 copies). After the tree, leaves that clock
only registers and come early were delayed by stacked delay cells towards the
90th percentile of the register arrivals, the gate of each partition's clock
moved to the root net, and the ``clk_cfg`` root was delayed by one buffer to
meet the mean ``clk_core`` latency.

The clock arrivals at the slow corner, with placement parasitics, are given
in the following table. A partition's registers are taken at its pin's
arrival plus its own tree, 1.36 to 1.74 ns (mean 1.56 ns) in the routed
partition.

===================================  ====================  ====================
Figure                               ``top_cts_1``         ``top_cts_2``
===================================  ====================  ====================
Top registers, latest                5.26 ns               3.97 ns
Top registers, 10% to 90%            not recorded          2.62 to 3.47 ns
Mean ``clk_core`` / ``clk_cfg``      2.79 ns / n.a.        3.10 ns / 3.09 ns
Partition clock pins                 2.3 to 3.0 ns         2.60 to 3.05 ns
Partition registers after top mean   1.1 to 2.1 ns         1.06 to 1.51 ns
Worst setup slack                    -0.76 ns              -2.15 ns
Worst hold slack                     -0.86 ns              +0.12 ns
===================================  ====================  ====================

Even from the root net, the wire to each partition's clock pin takes 2.6 to
3.1 ns across the 4 mm die, so the partitions' registers are clocked 1.1 to
1.5 ns after the top's mean against the 0.6 ns that the port budgets allow.
Delaying every top register by another nanosecond was not tried.

The worst setup path after the tree starts at a ``clk_cfg`` register of the
page allocator in the north band (clocked at 3.45 ns) and ends at a crossbar
register in the south band (clocked at 2.35 ns). The 1.1 ns of skew between
the two and weak ``o21ai_1`` and ``nand4_1`` drivers on long wires (1.7 ns
slew) make up most of the miss. A first attempt removed the repair's
rebuffer chains after the tree as well, but the worst slack fell from -2.15
to -2.60 ns and the repair that followed did not finish in 15 minutes, so
that step was taken out again.

Global routing first stopped at 19 overflows, all in one spot of the south
band at the west edge of the re-encoder SRAM (about x = 2,145 um, y = 165 to
200 um), with Metal3 at 70% of its tracks. ``scan_en`` also had 6,590 loads
without a buffer, since the functional SDC holds it by case analysis and
repair leaves such nets alone. ``scan_tree.tcl`` now builds trees for
``scan_en`` and ``test_mode`` before routing, and Metal3 keeps 80% of its
tracks. The next global route ended with no overflow.

.. code-block:: text

   [INFO FLW-1049] scan_en: 6590 loads, 1123 tree buffers.
   [INFO FLW-1049] test_mode: 43 loads, 7 tree buffers.
   [INFO FLW-1001] 528 diodes at the partition boundaries.
   Total          3417482        880872           25.78%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7477156 um

Repair at global route was left out of this pass (``SKIP_INCREMENTAL_REPAIR``),
so that the top could reach detailed routing and GDS within the session.
Detailed routing therefore started with setup still 2.15 ns short.
