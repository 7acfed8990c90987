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

A margin on the global route stage's antenna repair (``repair_antennas
-ratio_margin``), so that the nets near the limit get their diodes before
the detailed route, is the change that follows from this. It was not run.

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

* At the time of this record the stage was still in its first antenna
  round, with the repair after routing (``route_eco.tcl``, three rounds)
  still to come. No routed database, extraction or sign-off of run 36
  exists yet.
* The top of the mended RTL is not judged by ``signoff``.
