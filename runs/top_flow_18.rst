==================================================================
Run 37: global route with margins, and the routing stage
==================================================================

Run 37 is ``make top-route NUM_CORES=8 TOP_ROUTE_CORES=12`` from run 35's
tree. It started at the global route stage, whose inputs had changed
(``grt_repair.tcl`` and the Global route section of ``config.mk``, commit
``3594529``). The routing stage's inputs are those of commit ``6f0dab8``,
whose two changes to the repair after routing were committed before the
global route stage ended and are described below.

Global route stage
==================

The stage took 1 h 52 min, against 50 min for run 35. Its first repair
round (the flow's own) ran as in run 35: 13 setup endpoints, then hold
repair on 496 endpoints, which alone took 3,017 s (2,254 s in run 35). Its
antenna rounds took 586 nets to 0 with 243 diodes.

The second round (``grt_repair.tcl``) then ran with the new margins:

.. code-block:: text

   [INFO GRT-0012] Found 0 antenna violations.          (ratio margin 20)
   worst slack max -0.01
   [INFO RSZ-0034] Found 1644 slew violations.           (margin 50)
   [INFO RSZ-0035] Found 6 fanout violations.
   [INFO RSZ-0036] Found 25 capacitance violations.
   [INFO RSZ-0039] Resized 941 instances.
   [INFO RSZ-0038] Inserted 810 buffers in 751 nets.
   [INFO RSZ-0094] Found 5 endpoints with setup violations.   (WNS -0.404)
       final |  6 |  51 |  23 | ... |  0.004 | ... | u_scheduler/u_outcome/entry_index\[9\]$_DFFE_PN0P_/D
   [INFO RSZ-0046] Found 85 endpoints with hold violations.
   [INFO FLW-1070] Global route setup: worst slack -0.076 ns, total negative slack -0.1 ns.
   [INFO FLW-1070] Global route hold: worst slack 0.031 ns, total negative slack 0.0 ns.

* The ratio margin of 20% found no net on this stage's own incremental
  routes, where the probe on a fresh global route of run 35 had found 480.
  So the margin added no diode here, and the detailed route's antenna
  check decides whether it was needed.
* The repair to half of the slew and capacitance limits cost 0.39 ns of
  setup before the setup repair, which recovered it to +0.004 ns. The last
  incremental route left -0.076 ns on one endpoint (total -0.1 ns).
* No overflow; the layers stand at 33.0%, 35.5%, 14.2% and 20.6% on
  Metal2 to Metal5, and the design holds 60,629 cells with the tap and
  filler cells.

The picture ``runs/cre_top_5_1_grt_run37.png`` shows the cells after the
stage (``flow/common/picture_dump.tcl``, ``flow/common/layout_picture.py``).

Detailed route
==============

The routing stage started at 08:08 with ``TOP_ROUTE_CORES=12``. The
router reached 0 violations after 31 iterations in 3 h 16 min (15 h 12 min
of CPU time, peak 6.4 GB), against 35 iterations in 2 h 36 min for run 36:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 57822.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 520.        (iteration 9)
   [INFO DRT-0199]   Number of violations = 1.          (iterations 21 to 29)
   [INFO DRT-0199]   Number of violations = 0.          (iteration 30)
   Total wire length = 7217150 um.
   Total number of vias = 508465.

From the tenth iteration on, each took 10 to 15 minutes with the
machine's load near one thread, so a few crowded tiles set the time.

The antenna check after it found 273 nets over the ratio (run 36: 231),
and the first round inserted 496 diodes and moved 94 cells:

.. code-block:: text

   [INFO GRT-0012] Found 273 antenna violations.
   [INFO GRT-0015] Inserted 496 diodes.

So the global route stage's 20% margin, which found no net on its own
routes, did not foresee the detailed route's antennas. The round's route
started at 24,466 violations and was at 394 after ten iterations, 55
minutes later, when this record was written.

Changes to the repair after routing
===================================

Both come from reading run 36's routed database before its repair
(``5_2_route_before_eco.odb``) with the repair's own extraction, in
sessions of their own at 3 threads.

Clock balance at the port flops only
------------------------------------

The first round's clock step made balance stages faster above every top
register on ``clk_core`` later than the bound taken from the partitions'
clock pins. On run 36 that touched 263 stages above 2,927 registers. The
page allocator's ``range_end`` registers, whose capture clocks are late by
the useful skew of the global route stage (``range_end[2]`` at 6.235 ns),
were among them, and ``range_end[0]`` read -1.098 ns after the round. The
skew target across the levels counts only the top flops at the partitions'
data ports, so the step now judges those: 1,015 flops on run 36's routing,
none of the ``range_end`` registers among them.

Hold cells on setup misses
--------------------------

Nine hold delay cells of the flow's repair lay on 23 of run 36's 443 setup
misses, with 0.64 to 0.73 ns each at the slow corner. The worst path held
``u_axi_regs/u_completion_log/hold40599`` (0.710 ns), while its hold slack
at the fast corner was 0.414 ns in both modes. The new step removes such a
cell where the hold slack through it, in both modes, exceeds its own fast
delay by the hold margin (0.08 ns), one cell at a time. A probe of the step
on that database, both corners loaded as in the routing session:

.. code-block:: text

   [INFO FLW-1116] Hold cell u_axi_regs/u_completion_log/hold40599 removed: 0.414 ns of hold slack, 0.280 ns of its own.
   [INFO FLW-1116] Hold cell u_axi_regs/hold40587 kept: 0.228 ns of hold slack, 0.246 ns of its own.
   [INFO FLW-1116] Hold cell u_bist_ctrl/hold40874 kept: 0.293 ns of hold slack, 0.253 ns of its own.
   [INFO FLW-1116] Hold cell hold39455 removed: 0.360 ns of hold slack, 0.265 ns of its own.
   [INFO FLW-1117] Hold relief: 9 hold cells on setup misses, 7 removed.

Setup misses fell from 443 to 429 on the same parasitics, and channel 0's
``rd_valid`` path into its partition read +0.561 ns once ``hold39455`` was
gone. The probe did not route the change; the routing stage's first round
does.

Wire capacitance of the flow's estimates
=========================================

Sign-off times the slow corner with the extracted capacitance scaled by
1.12 and the fast corner by 0.88, and the repair after routing reads the
same. The flow's estimates up to the global route use the platform's wire
values unscaled. Run 37's global route database, timed at the slow corner
with the placement estimate (``openroad -threads 2``), shows how much that
weighs on this layout:

.. code-block:: text

   PLACEMENT unscaled: setup -0.944 ns (54), slew 141
   PLACEMENT x1.12: setup -1.478 ns (118), slew 188

A 12% rise in wire capacitance costs the worst path 0.53 ns, so the
worst paths are long wires on weak drivers, and the scaling alone accounts
for part of the 1.3 ns that run 36 lost from its global route to its
routing.

A trial global route stage with the estimate scaled per corner (run
``grt_38``) was started at 10:50 beside the routing stage, from run 35's
tree, in a build folder of its own (``build/cre_top_g38``, 3 threads),
with ``PRE_GLOBAL_ROUTE_TCL`` set on the stock flow's command line to the
hook now kept as ``flow/cre_top/grt_scaled_rc.tcl`` (the copy that ran
named ``grt_setup.tcl`` by its absolute path). The hook scales the
platform's seven wire lines per corner and then sources ``grt_setup.tcl``;
no file of the flow was changed for it. Its useful skew
step gave 177 registers 422 delay stages, against 31 and 60 unscaled: the
tree was balanced and repaired on the unscaled estimate, so many more
paths miss at the start of the stage. The flow's first repair round took
setup from -0.502 ns on 43 endpoints to -0.199 ns on 3, and started its
hold repair at -1.677 ns on 623 endpoints (scan inputs behind the useful
skew). The second round read -0.45 ns and then stopped in its slew repair,
after 1 h 14 min:

.. code-block:: text

   worst slack max -0.45
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_xbar/g_channel\[3\].u_channel/rebuffer40840/X' and net 'u_xbar/g_channel\[3\].u_channel/net40835' at grid (2502000, 270000): found route to 1 pins, expected 2

The net is one of the first round's repair buffers, so its global route
was left incomplete by an incremental update. The trial wrote no database.
Scaling only at the global route thus asks the stage to recover what the
placement and tree stages did not see; scaling from placement on is the
consistent form, and has not been run.

Gate-level simulation
=====================

``signoff run signoff/cre_top.toml --only gatesim -j 2`` (run
``gatesim_37``) on the synthesized top of the same RTL failed as before,
from seeds 1 and 2 and from all ones, at ``word_count_step`` in partition
1's ingress. The 'tool:' row stays.

Checks of the RTL
=================

``signoff run signoff/cre_top.toml --only
lock,design,bench,coverage,mutants,size,equiv,rtl,structure,levels,goals,faults
-j 8`` (run ``rtl_checks_37``) on this commit's RTL passed lock, design,
size, bench, coverage and mutants. The bench runs took 41 s in all, over
the check's 40 s note. The checks that read the routed top (equiv, rtl,
structure, levels, goals) stopped for want of ``6_final.odb``, as they
must before routing.
