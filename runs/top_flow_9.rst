=============================================
Top placement, clock tree and global route, 9
=============================================

Runs 19 and 21 follow run 18 (``runs/top_flow_8.rst``), whose global route
read -0.551 ns. Each was made on the partition views of ``channel_route_7``
at 8 threads, and slack is the flow's own figure at the slow corner. Run 19
was made with ``make top-grt``. Runs 20 and 21 were made in a folder of their
own with the stages of ``mk/top_flow.mk`` called one by one, beside run 19.

Idle clamp enables
==================

Run 18's worst path left the sequencer's isolation register, reached partition
1's idle clamp at its pin, came back into the sequencer's state logic and went
on to the crossbar's ``request_live``. It crossed the die three times in one
cycle.

.. code-block:: text

   4.336 ^ u_pwrseq/powered$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
   7.077 v g_partition[1].u_idle_clamp/_1_/Y (sg13g2_nand2_2)
   8.664 v u_pwrseq/_191_/Y (sg13g2_nand4_1)
  11.057 v u_xbar/request_live[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
  -0.551   slack (VIOLATED)

Each idle clamp now takes its own copy of the isolation register, placed
beside the clamp with its test-mode gate (commit ``a5dc27e``). The power
intent has one isolation strategy for each idle output, and the power-intent
check, the clamp fan-out check and its failing case, and the four-state
simulation and its failing case pass on the new netlist. The copies are held
equal to the register by the assertion ``copies_follow_powered``, and the top
bench passes 12 of 12 runs with assertions.

Run 19
======

=======================================  =================  =================
Figure                                   run 18             run 19
=======================================  =================  =================
RTL commit                               ``89db68b``        ``a5dc27e``
Setup after placement repair             -0.07 ns           +0.42 ns
Setup after the tree                     -0.39 ns           -0.55 ns (6)
Hold after the tree                      +0.12 ns           +0.11 ns
Registers after the balance (min, max)   3.69 to 4.21 ns    3.91 to 4.15 ns
Global route overflow                    0                  0
Setup at global route, before repair     not printed        -1.600 ns (565)
Setup after the stage's repair           -0.566 ns (6)      -0.132 ns (11)
Setup at global route, final             -0.551 ns          -0.025 ns
TNS at global route, final               -2.7 ns            -0.1 ns
Hold at global route, final              +0.113 ns          +0.119 ns
=======================================  =================  =================

The sequencer's paths no longer show. After the tree, the six failing
endpoints are the re-encoder's input clock gates, reached from the port
``dec_rx_valid`` (-0.545 ns on ``clock_gate_split_150``). Their gate copies
are clocked 0.87 ns ahead of the mean register arrival, since each drives a
subtree of buffers to its registers. At global route, before repair, the worst
endpoints were the in-flight table's page clock gates, whose enable ran from
the scheduler's pause copy through the issue units' allocation decision
(-1.600 ns). The stage's repair left -0.132 ns, and the final report read
-0.025 ns on ``desc_src_page`` of issue unit 0. The stage took 2 h 53 min, of
which 47 min went to the slew repair and 63 min to the hold repair of 624
endpoints, most of them on scan data pins in the north band.

Page clock gates
================

Each channel's lowest free entry now loads the page offered to it in every
cycle (commit ``8fe78e5``). The gate enable is then decoded from the table's
own state, and the allocation decision no longer reaches a clock gate. The
fields of a free entry are never read. The assertion
``page_load_on_allocate`` holds an allocation to the entry that loads, and the
case ``top_page_load_highest`` (the table loading the highest free entry)
stops on it.

Run 20 was placed with that RTL and read -1.466 ns after placement, on 314
endpoints, all from the isolation copy into the clamps. Global placement had
put a buffer on the scan chain at the copy's output, so ``copy_place.tcl``
saw two loads and left the copy's test-mode gate in the sequencer. The
isolation enable then ran from the copy out to the sequencer and back. The
script now passes over such a buffer, and run 21 is run 20's netlist placed
again.

Run 21
======

Run 21 (flow of commit ``cdce8e0``) is the first global route of the current
RTL.

=======================================  =================  =================
Figure                                   run 19             run 21
=======================================  =================  =================
RTL commit                               ``a5dc27e``        ``8fe78e5``
Setup after placement repair             +0.42 ns           +0.02 ns
Setup after the tree                     -0.55 ns (6)       -0.15 ns (5)
Hold after the tree                      +0.11 ns           +0.12 ns
Partition clock pins after the balance   2.39 to 2.47 ns    2.03 to 2.07 ns
Registers after the balance (min, max)   3.91 to 4.15 ns    3.46 to 3.72 ns
Global route overflow                    0                  0
Setup at global route, before repair     -1.600 ns (565)    -0.357 ns (16)
Setup after the stage's repair           -0.132 ns (11)     +0.043 ns (0)
Setup at global route, final             -0.025 ns          -0.034 ns
TNS at global route, final               -0.1 ns            -0.0 ns
Hold at global route, final              +0.119 ns          +0.088 ns
Stage time                               2 h 53 min         42 min
=======================================  =================  =================

.. code-block:: text

   [INFO FLW-1070] Global route setup: worst slack -0.034 ns, total negative slack -0.0 ns.
   [INFO FLW-1070] Global route hold: worst slack 0.088 ns, total negative slack 0.0 ns.

The page gates no longer show. The one failing endpoint left runs from
partition 1's ``idle`` output through its clamp into the sequencer and on to
the idle copy of partition 0, which now crosses the die twice in a cycle
instead of three times. The clamp's inverter (``sg13g2_inv_2``) drives
0.151 pF with 1.33 ns of delay. With setup within 0.1 ns at the tree and at
global route, run 21 went on to detailed routing at 12 threads.

The picture ``runs/cre_top_5_1_grt_run21.png`` is run 21 after global route.

Detailed route of run 21
========================

Run 21's global route was routed in detail at 12 threads (``top_route_3``)
and finished to GDS at 8 threads. The route took 1 h 35 min with its antenna
rounds, and ended with no violation in the router's report.

=======================================  =================
Figure                                   ``top_route_3``
=======================================  =================
First iteration violations               55,961
Antenna violations after routing         289, then 29, 3 and 0
Diodes inserted by antenna repair        688, 47 and 7
Route violations at the end              0
Time, detailed route with antennas       1 h 34 min 37 s
=======================================  =================

The routed top was then judged by ``signoff run signoff/cre_top.toml -j 12``
(``top_signoff_2``). The figures below are from the checks that had ended when
this record was written. Timing, electrical, clock, IR and function checks had
ended, while the DRC, LVS and level checks were still running. The pending
row for the clocks was taken out, since nothing fails under it.

=======================================  ==================  ==================
Check                                    ``top_signoff_1``   ``top_signoff_2``
=======================================  ==================  ==================
Setup, func, slow                        -2.342 ns (547)     -0.919 ns (249)
Setup TNS, func, slow                    -290 ns             -54.5 ns
Hold, func, fast                         -0.276 ns           -0.041 ns (6)
Hold, shift, fast                        -0.276 ns           -0.200 ns (7)
Slew pins over, slow                     26                  12
Capacitance pins over, slow              21                  9
Clock slew, typical                      694 ps (FAIL)       pass
IR drop, VSS                             1.58%               1.467%
IR drop, VDD_CH and VDD_AON              1.22%, 1.17%        within 1.3%
=======================================  ==================  ==================

The worst setup path runs from the BIST controller's state (``clk_core``)
into the AXI read data (``clk_cfg``). Sign-off's extraction gives its launch
register a clock latency of 4.32 ns and its capture register 3.30 ns, where
the flow balanced both trees to a mean of 3.37 ns, and two ``place`` buffers
(``sg13g2_buf_1`` and ``buf_2``) on the path drive 184 fF and 125 fF. The
worst slew and capacitance miss is one net, driven by
``u_axi_regs/place29688`` (960 fF against 600 fF, 4.93 ns of slew at an
antenna diode). The shift-mode hold misses are on the input
``vdd_ch_pgood`` into the power-good synchronizer, and the functional hold
misses on ``dec_rx_data`` into the re-encoder's input words. None of these
was repaired in this session. The routed database is the starting point of
the repair on extracted parasitics.

The picture ``runs/cre_top_routed.png`` is the routed top of run 21.

Not done
========

- ``copy_place.tcl`` now also moves the single gate behind the scheduler's
  loss copy (``u_scheduler/g_issue[2].u_issue/_407_``) to the centre of the
  copy's loads, since buffers no longer count as its loads. This was not
  intended and was not judged on its own.
- The re-encoder's input clock gates, reached from ``dec_rx_valid``, were the
  worst endpoints after run 19's tree (-0.545 ns). Their gate copies are
  clocked 0.87 ns ahead of the mean register arrival. Run 21 repaired them at
  global route, and no change was made there.
- Run 19 was not routed, since its RTL was superseded.
