==================================================================
Run 34: the tree balanced on a global route, useful skew
==================================================================

This record covers run 34 of the top on the mended RTL (commit ``885f139``
for the RTL, the partition of ``channel_route_13``), which restarts from run
33's placement with a new clock tree stage and a new global route stage.

Clock arrivals on the global route
==================================

Run 33's tree read -0.21 ns in the flow, but -1.735 ns at the start of its
global route repair. The tree had been balanced on the placement estimate,
with the clock wires at the mean resistance and capacitance of Metal4 and
Metal5. Run 33's ``4_cts.odb`` was read again at the slow corner and timed
on a global route made as the global route stage makes it:

==================================  ====================  ====================
Figure (run 33's tree)              Placement estimate    Global route
==================================  ====================  ====================
Register clock arrival, median      3.784 ns              3.751 ns
Register clock arrival, 90%         3.836 ns              4.211 ns
Register clock arrival, 99%         3.994 ns              5.310 ns
Register clock arrival, latest      4.023 ns              5.344 ns
Window pause copy (clk_cfg)         3.728 ns              4.568 ns
Partition 3 clock pin               2.225 ns              1.971 ns
Partitions 0 to 2 clock pins        2.22 to 2.26 ns       2.51 to 2.58 ns
``clkbuf_0_clk_cfg`` load           0.191 pF              0.403 pF
``clkbuf_3_1_0_clk_cfg`` load       0.169 pF              0.397 pF
Worst setup slack                   -0.21 ns              -2.45 ns
==================================  ====================  ====================

Most branches keep their estimate. The trunk nets between the bands do not:
they detour through the channels and end passages, which the estimate draws
straight across the partitions, so their load doubles and each such stage
takes 0.6 to 0.7 ns in place of 0.2 ns. The registers behind them were
clocked up to 1.3 ns later than balanced, and the partitions' clock pins
spread by 0.6 ns.

The post-tree script (``flow/cre_top/post_cts.tcl``) now routes globally
after the detour removal, and every balance pass, the partitions' clock
gates, the root delay chains and the repair read the global route's
parasitics. An incremental route follows each change. The scan trees are
built before the tree, since the router spends minutes on the 7,000 loads of
``scan_en``.

Three tool problems had to be worked round on the way, each of which stopped
a tree stage of run 34 before it ran through:

* Connections changed in the database, such as the partition clock gates'
  moves, leave the estimate in a state in which the next buffer insertion
  on routed parasitics stops with EST-0104, even after a new global route.
  A placement estimate made once before the routed one clears it.
* Setup repair beside an open incremental route broke the router's edge
  usage (GRT-0228, usage 65535). Repair now runs with the route closed, as
  the stock global route stage runs it.
* With the routed estimate, the partitions' clock gates were moved below the
  root buffer, so the root delay chain delayed partitions 0 and 2 by 0.98 ns.
  Only nets above the root buffer are taken now.

Paths across the partition row
==============================

On the global route, the two worst path families of the mended RTL cross
the partition row (run 33's tree, slow corner):

* From the crossbar's allocation request (south band, y = 355 um) through
  the page allocator's comparison, placed in the north band (y = 1,875 to
  1,992 um), back into ``range_end`` (y = 401 um): -1.68 ns. The page
  allocator is left out of the north band's fence, since fenced north its
  paths into the crossbar crossed twice.
* From the window pause copy (south band) through the scheduler and the
  issue units (south band) into the bitmap walk's ``read_row`` (north band,
  y = 1,969 um): -2.45 ns, with 1.48 ns on the crossing alone.

Repair cannot recover this. The global route stage therefore gives each
register that misses setup delay cells in front of its clock pin, by its
miss, but never more than the setup slack of the paths that it launches
allows, and never on a register of a port path
(``flow/cre_top/useful_skew.tcl``). On run 33's tree with the placement
estimate, this took the worst slack from -0.83 to -0.39 ns on 217 registers
(348 delay stages), before hold repair.

Run 34
======

Run 34 (commit ``50c1607`` for the tree stage) ran ``make top-cts
NUM_CORES=8`` from run 33's placement. On the routed estimate the tree
balanced as follows:

========================================  ====================================
Figure (global route parasitics, slow)    Run 34 after the balance
========================================  ====================================
Registers, 10% to 90%                     3.901 to 4.009 ns
Registers, earliest and latest            3.861 and 5.101 ns
Partition clock pins                      2.383 to 2.431 ns
Partition registers, mean                 3.726 ns
Mean register latency, clk_core, clk_cfg  3.769 and 3.847 ns
========================================  ====================================

Setup repair on the routed estimate ended at -0.944 ns with 3 endpoints
left, all ``range_end`` (run 33 on the same placement: -1.623 ns on 125
endpoints after the repair of its global route stage). The walk's
``read_row`` paths met. Hold repair on the routed estimate then started on
1,456 endpoints, worst -0.586 ns on scan inputs of completion log entries,
whose clock gates hang on the latest branches. Each hold buffer was routed
again on its own, and after 40 minutes and 840 buffers the total had moved
from -18.35 to -16.94 ns, so the stage was stopped with no database.

Run 35
======

Run 35 (commit ``9ac91a0``) repeated the tree stage with hold repaired on the placement estimate
and setup on the routed one. The first try stopped with signal 11 in the
router's incremental update during legalization after the hold repair,
since the hold buffers' nets were unknown to the router. A new global route
now follows each hold repair. The stage then ran through in 38 minutes:

==============================  ================  ================
Step (routed estimate, slow)    Setup             Hold
==============================  ================  ================
After setup and hold repair     -2.42 ns          -0.39 ns
After the rebuffer chains       -1.48 ns          -0.25 ns
End of the stage                -1.54 ns          -0.21 ns
==============================  ================  ================

Hold repair on the placement estimate placed 1,151 buffers on 1,228
endpoints in a few minutes, but it reads the clock as the placement
estimate gives it, not as the global route does. Setup on the global route
read -2.42 ns after it, against -0.944 ns before it in run 34, so hold
buffers on the placement estimate cost setup on the route. Hold repair
therefore needs the routed clock arrivals but not a route of its own for
each buffer, which neither of the two tries gave.

The picture shows run 35's tree stage: the north band with the registers
and the completion log above the partition row, the south band with the
scheduler, crossbar, decoder link and re-encoder below it.

.. image:: cre_top_4_cts_run35.png
   :width: 480

Run 35's global route
=====================

The global route stage (``make top-grt NUM_CORES=8``, 50 minutes, commit
``9ac91a0``) gave 31 registers useful skew with 60 delay stages, and then
met timing on its own global route with no overflow:

==================================  ================  ================
Step (global route, slow)           Setup             Hold
==================================  ================  ================
Start of the stage's repair         -0.126 ns, 13     -1.141 ns, 496
                                    endpoints         endpoints
After the stage's repair            +0.012 ns         13 hold buffers
Start of the second round           -0.01 ns          -0.019 ns
End of the stage                    +0.011 ns         +0.030 ns
==================================  ================  ================

Run 33's global route stage, on the tree balanced on the placement
estimate, started its repair at -1.735 ns on 360 endpoints and stopped on
congestion after it. The worst hold at the start (-1.141 ns) was on a scan
input of ``range_end[2]``, whose clock the useful skew had delayed. The
first global route had no overflow, and every layer stayed at or below
35.5% usage.

.. image:: cre_top_5_1_grt_run35.png
   :width: 480

Not done
========

* Run 35 was not routed in detail, so it has no extraction and was not
  judged by ``signoff``.
* The useful skew's message reuses the number of the global route report's
  (FLW-1070).
* The late branches (registers up to 5.10 ns against 4.01 ns at 90%) are
  behind clock gates that the balance cannot speed up. Moving such a gate
  up the tree, as the partitions' gates are moved, was not tried.
* The top of the mended RTL is not routed and not judged by ``signoff``.
