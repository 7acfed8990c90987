=====================================================================
Run 28: whole parasitics in the repair, and a stop in its first round
=====================================================================

Each round of the repair after routing on run 27 (``runs/top_flow_13.rst``)
read 0.2 to 0.45 ns less setup slack after rerouting than its estimate before
it. This record gives the cause that was found, run 28, which stopped in its
first round, and the change that followed. No figure of the top changes: the
flow's top is still run 27's (``top_signoff_8``).

Cause: nets that the SPEF reader read in part
=============================================

The repair reads back the extraction of each round (``eco_read_extraction``).
The tree scripts name a buffer and its net from one stem, and the numbers
that ``insert_buffer`` appends can give a net the name of another buffer. The
SPEF's internal nodes of such a net (``NAME:N``) then read as pins of that
buffer, and the reader drops them (STA-1652). The finishing stage renames
these nets (``flow/cre_top/net_names.tcl``: 3,089 on run 27) before the final
SPEF, so sign-off read them whole, but the repair did not.

A session of its own on run 27's routed database, read with the repair's
extraction of its second round, gave the worst path into
``u_scheduler/g_issue[0].u_issue/page_index[6]`` +0.264 ns; the tree buffer
``u_scheduler/u_table/data_tree33341`` drove 0.063 pF where the SPEF holds
0.235 pF at the slow corner. With the 3,089 nets renamed before the
extraction, the same session read -0.177 ns on 9 endpoints, as sign-off does
(``top_signoff_8``). The repair had therefore repaired paths that it could
not see whole, and the 'loss after rerouting' was mostly the part it had not
read.

Run 28
======

``make top-final NUM_CORES=8 TOP_ROUTE_CORES=12`` from global routing, on the
flow of commit ``5a01194`` (partition clock pins balanced in every round,
antenna gates upsized, three rounds). The repair procedures were the file of
commit ``cd5039a``, which the routing session read when it reached the repair:
it renamed the nets inside ``eco_read_extraction``, after the first detailed
route.

* The first detailed route and the antenna rounds ended with 0 antenna
  violations.
* The repair read the routed top whole for the first time:

  .. code-block:: text

     [INFO FLW-1060] 3089 nets renamed apart from instances of the same name.
     [INFO FLW-1090] Routed: setup -0.919 ns (246 endpoints), hold -0.061 ns, 584 slew, 9 capacitance misses.
     [INFO FLW-1110] Clock repair: 7 partition delay stages, 29 balance stages made faster; latest top register u_scheduler/g_bitmap[1].u_port/u_sram/read_q$_DFF_PN0_/CLK at 4.414 ns.
     [INFO RSZ-0051] Resized 103 instances: 103 up, 0 up match, 0 down, 0 VT
     [INFO FLW-1106] Hold repair: 76 delay cells, 0 endpoints without setup room.
     [INFO FLW-1090] Repaired in round 1: setup 0.079 ns (0 endpoints), hold 0.078 ns, 0 slew, 7 capacitance misses.
     [INFO FLW-1091] ECO rerouting 1223 nets.

  The 584 slew misses are against the SDC's 1.2 ns; the electrical step
  sets the repair's own limit of 2.25 ns before it counts again.
* The round's detailed route ended its iterations with 0 violations, and its
  connectivity check then found one pin of each of nine nets unvisited
  (``scan_in[11]``, ``net21996``, ``u_scheduler/u_outcome/net24033`` and
  six more) and the session stopped with signal 11 after 2 h 18 min. No
  database of run 28 was written.

The repair of run 27 had routed its rounds without this stop, with the same
procedures and no renaming. A router that keeps its own copy of the design
between calls in one session would lose track of nets renamed under it. That
was not traced in the router's source. A test on the partition's
globally routed database (``build/ana/drt``, 4 threads): detailed route, 30 of
60 small nets renamed, the wires of all 60 destroyed and routed again. It
ended without a stop, but its first iteration had 458 violations against 77
in the same test without renaming. The renaming changes what the router does,
but this test did not reproduce the stop.

Change (commit ``ae8b076``)
===========================

* The routing session renames the nets before its first detailed route
  (``PRE_DETAIL_ROUTE_TCL`` = ``net_names.tcl``), so that the router and the
  repair see the same names throughout and the repair reads every net whole.
* The repair no longer renames; ``eco_name_collisions`` reports (FLW-1114) any
  net that still shares an instance's name before each extraction.
* The partition clock stages of the repair name their nets apart from their
  cells (``${name}_net``), as its other insertions do.

The routing stage of this commit has not been run.

Runs 29 and 30: the top on the partition of channel_route_11
=============================================================

Run 29 is ``make top-grt NUM_CORES=8`` at commit ``69ca192``, the first top
on the partition of ``channel_route_11`` (900.00 x 1,171.80 um). The top's
outline follows the partition: die 4,016.16 x 2,067.66 um, core 3,900.00 x
1,954.26 um. Its placement repair ended far from run 27's:

.. code-block:: text

   run 27:  final |  1 |   4 |   3 | 0 |   3 | +0.0% |  0.051 | -98.6 |    0.0 |   0 | u_xbar/request_live\[0\]$_DFF_PN0_/D
   run 29:  final |108 | 485 | 169 | 0 | 212 | +0.1% | -2.032 | -195.8 | -457.6 | 619 | u_scheduler/g_issue\[3\].u_issue/page_index\[10\]$_DFFE_PN0P_/D

and the tree's stage read -2.84 ns against -0.15 ns, so the run was stopped
at the start of global routing. The worst paths ran from the re-encoder's
``target_lookup_valid`` through the in-flight table's lookup into the issue
units, with two long wires of 0.43 and 0.53 ns. The global placer had sized
its bins from the core:

.. code-block:: text

   run 27:  [INFO GPL-0028] Bin count (X, Y):         512 ,    256
            [INFO GPL-0029] Bin size (W * H):       7.651 *  7.649 um
   run 29:  [INFO GPL-0028] Bin count (X, Y):         256 ,    256
            [INFO GPL-0029] Bin size (W * H):      15.234 *  7.634 um

Run 27's core was 2.0006 times as wide as tall and run 29's 1.9956, and the
placer gives the x axis twice the bins only at a ratio of 2 or more. With
bins twice as wide as tall, its first routability iteration inflated the
cells by 16.3% (4.9% in run 27), its final placement area stood 18% above the
cells' (33% in run 27), and the last wire length that it reported was 15%
above run 27's. Bins fixed at 512 x 512 by ``GLOBAL_PLACEMENT_ARGS``
(``-bin_grid_count 512``, in a folder of its own) diverged in the first
placement and again in the second (GPL-0305).

The top's outline (``flow/cre_top/outline.tcl``) now keeps the core at least
twice as wide as tall by widening the end passages; the specification asks
for a top about twice as wide as tall. Run 30 (``make top-place``, then
``make top-grt``, NUM_CORES=8) has a die of 4,025.28 x 2,067.66 um and a core
of 3,909.12 x 1,954.26 um (2.0003). The placer took 512 x 256 bins again, and
the placement repair ended as in run 27:

.. code-block:: text

   run 30:  final |  0 |   0 |   1 | 0 |   0 | +0.0% |  0.061 | -98.6 |    0.0 |   0 | u_scheduler/u_outcome/entry_index

Its tree's stage read 0.00 ns (run 27: -0.15 ns), and its global route, with
the repair at global route, ended with no overflow and no antenna violation:

.. code-block:: text

   [INFO FLW-1070] Global route setup: worst slack -0.004 ns, total negative slack -0.0 ns.
   [INFO FLW-1070] Global route hold: worst slack 0.112 ns, total negative slack 0.0 ns.

against -0.034 ns and +0.088 ns in run 27. Run 30 has not been routed in
detail; its routing stage is that of commit ``ae8b076``.

.. image:: cre_top_5_1_grt_run30.png
   :width: 560

Run 30 after global routing (``make top-picture TOP_PICTURE_STAGE=5_1_grt``,
renamed for the run): the scheduler (blue) at the south band's west end, the
crossbar (green) across its middle and the re-encoder (purple) in the east,
the registers (orange) in the north band.
