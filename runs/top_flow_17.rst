==================================================================
Run 36: detailed route of run 35
==================================================================

Run 36 is the routing stage of the top (``make top-route NUM_CORES=8
TOP_ROUTE_CORES=12``, commit ``581b1cf``) on run 35's global route, which
had met timing there at +0.011 ns setup and +0.030 ns hold
(``runs/top_flow_16.rst``). It started at the first detailed route, since
every earlier stage's input hashes matched the checkout.

First detailed route
====================

The router reached 0 violations in 35 iterations, in 2 h 36 min at 12
threads (9 h 49 min of CPU time, peak 6.1 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 56300.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 25701.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 12.         (iterations 20 to 31)
   [INFO DRT-0199]   Number of violations = 0.          (iteration 35)
   Total wire length = 7179213 um.
   Total number of vias = 501551.

The iterations from 2 to 12 took about 8 minutes each. The later ones,
which ended with 12 and then 2 violations, took a few minutes each on the
same few tiles.

Antenna rounds
==============

The check after routing found 231 nets over the antenna ratio, against 0
at the end of the global route stage, whose own rounds had taken 586 nets
to 0. Earlier tops found 11 to 289 at this point (``runs/top_flow_9.rst``,
``runs/top_flow_12.rst``, ``runs/top_flow_13.rst``). The first antenna
round inserted 473 diodes, moved 91 cells, and routed again:

.. code-block:: text

   [INFO GRT-0012] Found 231 antenna violations.
   [INFO GRT-0015] Inserted 473 diodes.
   [INFO DRT-0199]   Number of violations = 24312.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 1.          (iterations 34 to 43)

The round's route started from 24,312 violations, so the diodes and the
cells they moved reopened much of the layout, and it took about as long as
the first route. The router's first passes are run again in full, where an
incremental route of the touched nets would serve.

Cause and next step
===================

The global route stage's diode rounds judge the global route's wires,
which are shorter than the detailed router's, so nets that were just under
the limit at global route can cross it after detailed routing. This is the
likely cause, not a traced one: the check's report is written only when the
stage ends, and the 231 nets have not been read.

The change that follows from this and from the routed timing below is in
the global route stage's second repair round (``grt_repair.tcl``). It gives
diodes to every net within 20% of the antenna ratio
(``GRT_ANTENNA_MARGIN``), so that the timing repair after it sees them, and
repairs slew and capacitance to half of the limits (``GRT_SLEW_MARGIN`` of
50, against 20 before), for the small drivers on long routed wires. The
stage has not been run with it.

A probe on run 35's global route database (``openroad -threads 3``, slow
corner, a fresh global route with the stage's layers and adjustments, then
the new round's first steps) gave:

.. code-block:: text

   PROBE run 35 global route        setup -0.628 ns, hold -0.067 ns, 86 slew, 1 cap, 771 diodes, 59846 instances
   [INFO GRT-0012] Found 480 antenna violations.     (ratio margin 20)
   [INFO GRT-0015] Inserted 89 diodes.
   PROBE after diodes (margin 20)   setup -0.615 ns, hold -0.067 ns, 84 slew, 1 cap, 861 diodes, 59936 instances
   [ERROR EST-0104] inconsistent parasitics state     (first try, at repair_design)

* A fresh global route of the database reads -0.628 ns, where the stage
  ended at +0.011 ns on its incremental routes. The stage's figure holds
  only for the route that it made, and a margin at global route is needed
  in any case.
* The margin of 20% gave 90 diodes (480 nets within the margin, 5 after
  the first iteration). The detailed route added 530 for 231 nets, so 20%
  does not cover the difference between the global and the detailed route.
* ``repair_design`` stopped with EST-0104 after the diodes, as the tree
  stage did after its connection edits. The round's reroute now makes the
  placement estimate before the routed one, as ``post_cts.tcl`` does. With
  that, the probe passed the point of the stop.

The probe went on with ``repair_design`` at the margin of 50:

.. code-block:: text

   [INFO RSZ-0039] Resized 930 instances.
   [INFO RSZ-0038] Inserted 808 buffers in 763 nets.
   PROBE after repair_design 50     setup -0.734 ns, hold -0.133 ns, 35 slew, 0 cap, 861 diodes, 60744 instances

It took about 30 minutes at 3 threads and left 35 pins over the flow's
1.2 ns limit (84 before). Setup read 0.12 ns worse after it, before any
setup repair. Whether the margin pays after routing is not known, so the
next run must be judged at the end of its global route stage against these
figures, and the margin lowered if setup does not recover there.

Routed timing
=============

The repair after routing (``route_eco.tcl``) started at 04:43 and read the
routed top by its own extraction, scaled as sign-off reads it:

.. code-block:: text

   [INFO FLW-1090] Routed: setup -1.327 ns (443 endpoints), hold -0.236 ns, 755 slew, 5 capacitance misses.
   [INFO FLW-1110] Clock repair: 5 partition delay stages, 263 balance stages made faster; latest top register u_scheduler/u_walk/read_row[6]$_DFFE_PN0P_/CLK at 5.450 ns.
   [INFO FLW-1090] Repaired in round 1: setup -0.691 ns (1 endpoints), hold -0.059 ns, 0 slew, 3 capacitance misses.
   [INFO FLW-1091] ECO rerouting 3150 nets.

===============================  ================  ================
Figure (slow corner)             Global route      Routed
===============================  ================  ================
Worst setup slack                +0.011 ns         -1.327 ns
Endpoints missing setup          0                 443
Worst hold slack                 +0.030 ns         -0.236 ns
Pins over the slew limit         0                 755
===============================  ================  ================

The partition clock pins read 2.047 to 2.332 ns before the clock repair and
2.332 to 2.379 ns after it (FLW-1108).

The global route met timing by 0.011 ns, and the routed top lost 1.3 ns on
its worst paths. Two causes show in the reports:

* Nets driven by small cells over long wires. The worst path, from the
  outcome register on ``clk_core`` into a completion-log clock gate's
  enable on ``clk_cfg``, runs through a 0.710 ns hold delay cell, an
  ``sg13g2_nor3_2`` driving 0.150 pF at a slew of 1.461 ns and an
  ``sg13g2_buf_1`` driving 0.225 pF at 1.417 ns. The worst ``clk_core``
  path, from crossbar channel 3's ``head`` into partition 1's
  ``gnt_page[9]`` (-1.053 ns), has an ``sg13g2_buf_1`` driving 0.231 pF at
  1.460 ns.
* Antenna diodes placed after the global route. The three antenna rounds
  added 530 diodes that the global route stage's repair never saw (the
  database before the repair holds 1,353 in all). One net of the test-mode
  tree, ``scan_tree34851``, carries 35 diodes beside its 22 other pins,
  which include the ``SCE`` pins of clock gates, and each of its pins reads
  a slew of 1.67 ns.

The rounds went on as follows before this record was written:

.. code-block:: text

   [INFO FLW-1090] Repaired in round 1: setup -0.691 ns (1 endpoints), hold -0.059 ns, 0 slew, 3 capacitance misses.
   [INFO FLW-1091] ECO rerouting 3150 nets.
   [INFO FLW-1090] After ECO round 1: setup -1.098 ns (63 endpoints), hold -0.057 ns, 3 slew, 1 capacitance misses.
   [INFO FLW-1090] Repaired in round 2: setup -1.098 ns (5 endpoints), hold -0.057 ns, 2 slew, 1 capacitance misses.
   [INFO FLW-1091] ECO rerouting 421 nets.

The first round's route of 3,150 nets started at 17,396 violations and
took about 30 minutes with its antenna round (31 nets, 55 diodes). The
repair cannot reach the worst path from the routed wires alone: round 2
left it at -1.098 ns.

Read-port budget on run 35
==========================

Run 35's global route database was timed again at the slow corner with the
placement estimate, as run 31's was (``runs/top_flow_15.rst``), on the
top's part of each read-stream port path:

=======  ==================  ==================  ==================
Channel  ``rd_valid`` in     ``rd_data`` in      ``rd_ready`` out
=======  ==================  ==================  ==================
0        -0.110 ns           +0.165 ns           +2.899 ns
1        +0.539 ns           +0.361 ns           +3.245 ns
2        +0.308 ns           +0.374 ns           +2.753 ns
3        +1.011 ns           +0.889 ns           +2.501 ns
=======  ==================  ==================  ==================

Channel 0's ``rd_valid`` still misses, now by 0.110 ns against 0.173 ns on
run 31. Of its 1.366 ns inside the top, 0.693 ns is one hold delay cell at
the port:

.. code-block:: text

   2.700    7.364 ^ input external delay
   0.693    8.073 ^ hold39455/X (sg13g2_dlygate4sd3_1)
   0.144    8.217 v g_partition[0].u_input_clamp/_279_/Y (sg13g2_nand2_2)
   ...
   0.002    8.730 ^ g_partition[0].u_channel/rd_valid (cre_channel)
  -0.110   slack (VIOLATED)

The global route stage's own repair, on its routed parasitics, ended with
every path met, so this figure depends on the estimate. The routed
extraction decides it.

Not done
========

* At the time of this record the stage was routing the second of the
  three rounds of its repair after routing, and it could not end before the
  session's runs were stopped. Only the database before that
  repair (``5_2_route_before_eco.odb``) had been written, and run 36 has no
  final database, no extraction file and no sign-off.
* The 755 slew misses were not sorted by cause beyond the report's worst
  pins, and the global route's wire lengths were not compared net by net
  with the detailed route's.
* The top of the mended RTL is not judged by ``signoff``.
