=============================================
Top placement, clock tree and global route, 8
=============================================

Runs 16 and 17 follow the causes left by run 11 (``runs/top_flow_7.rst``),
whose global route read -1.71 ns after a tree at -0.40 ns. Each stage was
made on the partition views of ``channel_route_7``. Slack is the flow's own
figure at the slow corner. Run 16 was made with ``make top-grt`` at 8
threads. Run 17 is run 16's placement taken on through the tree and global
route in a folder of its own at 7 threads, beside run 16.

Repair at global route
======================

The nets between the bands run through the 40 um channels and past the ends
of the partition row, and the placement estimate draws them straight across
the partitions. Repair after placement and after the tree therefore works on
wires that are too short. The global route stage had its repair switched off
(``SKIP_INCREMENTAL_REPAIR``) since the first pass. It now repairs on the
router's own parasitics.

Before the RTL was changed, this was tried on run 11's tree database in a
folder of its own (the flow of commit ``83e97ca``, 7 threads). Metal3 kept
90% of its tracks, against 80% in run 11, whose 15 overflows of one track
each lay in one column of GCells under a VDD_AON TopMetal1 strap above the
re-encoder SRAM (x = 2613.6 to 2620.8 um, the strap at 2613.15 to 2621.15
um, whose rail via stacks take horizontal tracks).

.. code-block:: text

   Total          3902451       1033315           26.48%             0 /  0 /  0
         0* | ... |   -2.678 |     -221.5 |     -285.0 |    436 | u_axi_regs/u_page_alloc/fresh_q\[3\]
      final | ... |   -0.576 |     -213.7 |       -5.9 |     21 | u_scheduler/u_outcome/lookup_tag\[1\]

The route had no overflow, and the setup repair took the 436 failing
endpoints down to 21, with the worst at -0.576 ns on the outcome unit's
lookup tag and the page allocator's fresh count, the two paths that the RTL
changes below address. The run was stopped in its hold repair.

RTL changes
===========

Both changes keep the function at the ports. The top bench passes 12 of 12
runs with its assertions evaluated, and each new assertion has a failing case
that the bench rejects.

- The completion log registers the outcome request on ``clk_cfg`` before it
  compares it with its acknowledge (assertion ``request_sampled``, case
  ``top_outcome_request_held``). The status mark into the page allocator's
  counts had started at the scheduler's toggle in the south band, passed the
  log in the north band and come back, within one ``clk_core`` cycle. An
  outcome is now taken one ``clk_cfg`` cycle later, which the specification
  states.
- The window pause reaches the scheduler, the crossbar and the decoder link
  from three register copies, one placed among each unit's loads
  (``paused_copy_follows`` for all three, case ``top_pause_copy_late``). The
  one copy of run 11 drove about 285 loads across the south band.

Run 16
======

=======================================  =================  =================
Figure                                   run 11             run 16
=======================================  =================  =================
RTL commit                               ``ea8c8d0``        ``83e97ca``
Flow commit                              ``ea8c8d0``        ``85bf925``
Setup after placement (before repair)    +0.06 ns           -0.79 ns (9)
Setup after placement repair             +0.06 ns           +0.03 ns
Setup after the tree                     -0.40 ns           -0.24 ns
Hold after the tree                      +0.10 ns           +0.10 ns
Registers after the balance (min, max)   3.44 to 3.99 ns    3.62 to 3.89 ns
Global route overflow                    15                 0
Setup at global route, before repair     -1.71 ns           -1.32 ns (437)
Setup after the stage's repair           not run            -0.056 ns (2)
Setup in the stage's final report        -1.71 ns           -3.720 ns
=======================================  =================  =================

Global placement of run 16 took 3 min 24 s, against 7 min 32 s in run 14,
and its legalized wire length was 5.83 m against 6.85 to 6.95 m in run 14.
Its placement had 9 failing endpoints before repair, the worst on the
crossbar's ``request_live``.

Two faults showed.

- **Partition clock pins.** After the tree the four pins were within 0.04 ns
  (2.17 to 2.21 ns). The chain that then delays the top's registers to the
  partitions' registers went in front of the root buffer of ``clk_core``, and
  the clock gates of partitions 1 and 2 had been moved to that buffer's own
  net, so their pins came 0.67 ns later (2.84 ns) with the top's registers.
  ``post_cts.tcl`` now passes over the root buffer's net when it moves the
  gates (run 17).
- **Repair undone.** The stage's setup repair ended at -0.056 ns on two
  endpoints. Its hold repair (316 endpoints), the antenna diodes and the
  incremental routes after them left nets with 2.4 to 3.0 ns of slew, and the
  final report read -3.720 ns (TNS -62.8 ns, hold -0.496 ns). The worst path
  ran from the BIST controller into the AXI read data through two
  ``buf_1`` placement buffers and an ``a21oi_1`` on 0.241 pF (2.38 ns of
  slew). The same database routed again in a session of its own read
  -1.87 ns on 51 endpoints, with 3.0 ns of slew on one fan-out buffer into
  the page allocator's clock gates. ``grt_repair.tcl`` now repairs once more
  on the final route (slew and capacitance, setup, hold in both modes), with
  an incremental route after each round, before the figures are printed.

Run 17
======

Run 17 starts from run 16's placement with the corrected partition clock
entry.

=======================================  =================  =================
Figure                                   run 16             run 17
=======================================  =================  =================
Partition clock pins after the balance   2.17 to 2.84 ns    2.33 to 2.37 ns
Partition registers (mean)               3.49 ns            3.66 ns
Top registers after the balance          3.62 to 3.89 ns    3.78 to 4.04 ns
Balance delay stages                     3,130              3,029
Setup after the tree                     -0.24 ns           -0.27 ns
Hold after the tree                      +0.10 ns           +0.11 ns
Setup at global route, before repair     -1.32 ns           -1.50 ns (536)
Setup after the stage's repair           -0.056 ns          -0.313 ns (16)
Setup in the stage's final report        -3.720 ns          -2.304 ns
=======================================  =================  =================

Both runs left the stage's own repair behind in the same way. ``grt_repair.tcl``
was added (commit ``d3a000f``) and the global route stage was run again on
both tree databases.

- Run 16 stopped with a segmentation fault in pin access
  (``drt::FlexGCWorker::Impl::initDesign`` under ``FlexPA::genInstRowPattern``)
  during the incremental route after the new slew repair, after two
  ``GRT-0304`` warnings that a net's segments could not be restored from its
  guides. Nothing of it was written.
- Run 17's second round repaired 147 slew, 7 fan-out and 1 capacitance
  misses and took setup from -1.849 ns (91 endpoints) to -0.109 ns (one
  endpoint). Its hold repair in both modes then inserted 52 buffers, and
  legalization moved cells by up to 585.9 um. The final report read
  -4.402 ns setup and -0.762 ns hold (TNS -60.6 ns). The worst path ran from
  the BIST controller into the AXI read data through two hold delay cells
  (0.79 and 1.61 ns) and an ``a21oi_1`` that drove 0.231 pF to a hold buffer
  354 um away.

Cause: the north band's middle is full
======================================

The cell area in bins of 250 x 100 um shows why legalization moved cells so
far. The north band's logic sits below the two bitmap SRAMs, above the
channel between partitions 1 and 2 (x = 1750 to 2500 um), and the tree
fills it. The figures are percent of each bin's area in standard cells, for
the row of bins at y = 1700 to 1800 um.

===================  =======  =======  =======  =======  =======
Database (run 16)    x 1500   x 1750   x 2000   x 2250   x 2500
===================  =======  =======  =======  =======  =======
Global placement     12       58       60       58       6
Repaired placement   15       74       72       70       11
After the tree       19       100      96       93       14
After global route   24       100      96       95       15
===================  =======  =======  =======  =======  =======

The completion log holds 63,300 um2 of the 128,000 um2 of cells in that
region, with its sixteen clock-gated entries, the split clock gates and
their balance stages. Elsewhere the north band is almost empty. The
placement density target is therefore lowered from 0.55 to 0.45 for run 18,
so that global placement leaves the room that the tree takes.

The picture ``runs/cre_top_5_1_grt_run17.png`` is run 17 after global route.
The register unit (orange) is packed below the bitmap SRAMs in the north
band, while the south band holds the scheduler (blue) in the west, the
crossbar (green) in the middle and the re-encoder (purple) in the east.

Run 18
======

Run 18 (flow of commit ``89db68b``, 8 threads) was made from placement with
the density target at 0.45 and the partition clock entry of run 17.

=======================================  =================  =================
Figure                                   run 16             run 18
=======================================  =================  =================
North band middle after placement        70 to 74%          60 to 64%
Setup after placement repair             +0.03 ns           -0.07 ns
Setup after the tree                     -0.24 ns           -0.39 ns
Hold after the tree                      +0.10 ns           +0.12 ns
Partition clock pins after the balance   2.17 to 2.84 ns    2.21 to 2.28 ns
Registers after the balance (min, max)   3.62 to 3.89 ns    3.69 to 4.21 ns
Global route overflow                    0                  0
Setup after the stage's repair           -0.056 ns          -0.566 ns (6)
Setup at global route, final             -3.720 ns          -0.551 ns
TNS at global route, final               -62.8 ns           -2.7 ns
Hold at global route, final              -0.496 ns          +0.113 ns
=======================================  =================  =================

.. code-block:: text

   [INFO FLW-1070] Global route setup: worst slack -0.551 ns, total negative slack -2.7 ns.
   [INFO FLW-1070] Global route hold: worst slack 0.113 ns, total negative slack 0.0 ns.

The second repair round took setup to +0.016 ns before its hold rounds, and
the final figures are the best global route of the top so far. The worst
endpoints left are the clk_cfg pause copies fed from the bitmap walk's done
toggle and the crossbar's ``request_live`` from the sequencer's ``powered``.
The slew repair of the second round still moved one cell by 599.7 um, so the
north band's middle is still short of room. The setup is 0.55 ns short, so
the top was not routed. The stage took about 2 h 20 min, 45 min of it in the
stage's own setup repair.
