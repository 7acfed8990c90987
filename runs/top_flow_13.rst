======================================================================
Run 27: hold at the endpoints, the clock across the levels, two rounds
======================================================================

Run 26 (``runs/top_flow_12.rst``) left the top at -0.612 ns setup, worst
through hold buffers that ``repair_timing -hold`` had put at the decoder
link's input ports, with -0.044 ns of shift hold on ``rst_core_n``, two slew
and one capacitance pin at the re-encoder SRAM, and a clock skew across the
levels of 0.635 to 0.889 ns. This record gives the changes to the repair
after routing that followed, and run 27, which used them.

The repair
==========

The repair after routing (``flow/cre_top/route_eco.tcl``,
``flow/cre_top/eco_procs.tcl``) changed in four ways (commits ``2e47af4``
and ``b73189a``):

* Hold is repaired by a delay cell in front of each endpoint's own pin
  (``eco_hold``), not at a driver that serves every violating load: on run
  26 that driver was a top port, and the cells there drove the long port
  nets. The cell is the smallest of ``sg13g2_dlygate4sd1_1``, ``sd2`` and
  ``sd3`` whose delay at the fast corner covers the miss, among those whose
  delay at the slow corner leaves the endpoint ``ECO_SETUP_MARGIN`` of
  setup slack; an endpoint still short gets one more cell in the next pass
  (three passes). The endpoints and their slacks are read before the first
  insertion, since the path ends lapse at the first change.
* SRAM pins within 10% of their limits (0.536 ns and 57.6 fF against the
  models' 0.5952 ns and 64 fF) get a buffer beside the pin
  (``eco_sram_margins``). Design-wide limits at these values are set only to
  list the SRAM pins over them and are then set back; a pin whose net
  already ends at a buffer of the repair is passed over, since its net keeps
  the old wire's parasitics until it is routed again. A clock pin is never
  buffered.
* The shift-mode delay cells gain one in front of the core reset
  synchronizer's first stage (``rst_core_n``, -0.044 ns in
  ``top_signoff_7``).
* The clock across the levels is balanced on the routed clock nets
  (``eco_clock``, first round): each partition clock pin earlier than the
  latest by more than 0.05 ns gets a delay stage in front of its clock gate,
  and each top register on clk_core later than the earliest partition pin
  plus the partition view's latest register (``max_clock_tree_path``, 1.311
  ns) plus 0.60 ns, less 0.05 ns, has the nearest balance stage above it made
  one step faster (``dlygate4sd3`` to ``sd1``, ``sd1`` to ``buf_2``,
  ``buf_1`` to ``buf_2``). On run 26's routing, boundary timing allowed it:
  paths into the partitions had -0.093 to +0.060 ns of setup slack and 0.40
  to 0.62 ns of hold slack, paths out of them 0.46 to 0.60 ns of setup and
  0.036 to 0.044 ns of hold slack, so later partition clocks help the first
  and cost the last little.
* Two rounds (``ECO_ROUNDS`` = 2): the second sizes again on the extraction
  of the first round's routing.

Before the run, each step was tried in a scratch session on run 26's routed
database with its own extraction (``5_2_route_before_eco.odb`` and its SPEF
files), not routed: 78 delay cells with no endpoint short of setup room; 4
SRAM outputs and 7 inputs buffered for the margins; the partition pins from
2.057 to 2.398 ns to 2.398 to 2.452 ns, the BIST state registers from 4.45 to
4.16 ns, and setup before the repair from -0.919 to -0.789 ns.

Run 27
======

``make top-final NUM_CORES=8 TOP_ROUTE_CORES=12`` (``top_route_9``) routed
run 21's global route again and repaired it. The run started at commit
``2e47af4``; the routing session read ``route_eco.tcl`` and
``eco_procs.tcl`` when detailed routing and its antenna rounds had ended,
and by then they were those of commit ``b73189a``, so the run is that
commit's flow. The stage hashes of the routing and finishing stages were
written again from that commit's files after the run. The routing stage took
2 h 59 min at 12 threads (the detailed route 32 min, the two repair rounds
about 1 h 45 min with their antenna rounds). The figures are the repair's
own (``build/cre_top/logs/5_2_route.log``), on the flow's extraction scaled
as sign-off scales it. That log was later overwritten: a ``make
fourstate-routed`` on the flow's top, after commit ``5a01194`` had changed the
routing stage's inputs, started the routing stage again and was stopped
before it wrote a database; the figures here were read from the log before
that. The hand-off and four-state runs then read a copy of run 27's folder
(``build/cre_top_r27``).

==========================================  ==================================
Step                                        Result
==========================================  ==================================
Before repair                               -0.919 ns setup (245 endpoints),
                                            -0.059 ns hold
Clock across the levels                     partition pins 2.057, 2.145,
                                            2.121 and 2.398 ns to 2.354 to
                                            2.417 ns by 7 delay stages; 29
                                            balance stages made faster, 42
                                            top registers still later than
                                            the 4.260 ns bound, latest
                                            4.414 ns (a bitmap port's
                                            registers, whose leaf has no
                                            balance stage)
Round 1 sizing, hold, electrical            101 cells resized; 75 hold delay
                                            cells, none without setup room;
                                            15 drivers (6 sized up, 7 SRAM
                                            outputs buffered), 5 nets split;
                                            4 SRAM outputs and 7 inputs
                                            buffered for the margins
Round 1 before rerouting                    +0.079 ns setup, +0.078 ns hold
Round 1 rerouting                           236 changed cells legalised with
                                            8,384 neighbours free; 1,217 nets
                                            routed to 0 violations (one
                                            spacing marker cleared at the
                                            43rd iteration); five antenna
                                            rounds (52, 10, 1, 1, 1 diodes)
After round 1                               -0.367 ns setup (48 endpoints),
                                            -0.024 ns hold, 2 slew misses
Round 2 sizing, hold, electrical            39 cells resized; 54 hold delay
                                            cells; 2 drivers, 1 net split
Round 2 before rerouting                    +0.082 ns setup, +0.080 ns hold
Round 2 rerouting                           94 changed cells, 511 nets; five
                                            antenna rounds (11, 1, 1, 1, 1
                                            diodes)
After round 2 and the VSS straps            -0.133 ns setup (6 endpoints),
                                            +0.079 ns hold, 0 slew and 0
                                            capacitance misses
==========================================  ==================================

The worst path after round 2 by the flow's extraction runs from
``u_xbar/g_channel[2].u_channel/grant[1]`` through the channel's arbiter
into its entry tags (-0.133 ns). Its clock arrivals moved by the same 0.12
ns at launch and capture between the routed database before the repair and
the final one (3.790 and 3.866 ns to 3.906 and 3.990 ns for the launch and
a capture register, in a scratch session at slow with each database's own
slow SPEF), so the loss of each round between its estimate and its
extraction is in the rerouted data nets, not in the clock.

Sign-off of run 27
==================

A full sign-off run, ``signoff run signoff/cre_top.toml -j 10 --out
build/so_r27`` on the flow's top (``top_signoff_8``, 52 minutes, beside run
28 for its last 33), ends SIGNOFF FAIL: 26 checks pass; antenna, electrical
and record fail; gatesim and slack are open.

* Setup, func, slow: -0.177 ns, 9 of 14,493 endpoints, TNS -0.848 ns (was
  -0.612 ns, 69 endpoints, TNS -9.5 ns). The worst paths run from
  ``u_scheduler/u_outcome/state[3]`` into the issue units'
  ``page_index[6]`` (-0.177, -0.152 and -0.124 ns) and from
  ``u_xbar/g_channel[2].u_channel/grant[1]`` through the channel's arbiter
  into its entry tags (-0.130 and -0.098 ns). The decoder link's ports no
  longer appear.
* Hold: met in both modes at every corner; worst +0.075 ns in func and
  +0.068 ns in shift at fast (the shift miss on ``rst_core_n`` is gone).
* Electrical: no pin over a limit. The check failed only on its pending row,
  which said otherwise, and the row is removed.
* Antenna: one net, ``u_axi_regs/u_page_alloc/net39596``, on Metal2 at the
  input of ``u_axi_regs/u_page_alloc/wire39316`` (``sg13g2_buf_8``), area
  ratio 325.71 against 200. The routing stage's antenna rounds put one
  diode on it in each of the last four rounds of both repair rounds; the
  final database holds ten diodes on the net, 20 to 30 um from the gate,
  and none protects the Metal2 piece that reaches the gate.
* Record: setup and hold differ from ``runs/signoff.csv``, which held run
  24's figures; a run with ``--record`` then wrote run 27's
  (``build/so_r27rec``).
* Gate-level simulation: open on its 'tool:' row, tried again: the
  synthesized netlist fails from starts 1 and 2 and from all ones at
  ``word_count_step`` in partition 1's ingress, the final netlist from all
  ones at the same assertion in partition 0.
* DRC passes on all three decks (density not checked, the partitions and
  SRAMs as black boxes), LVS passes (12 of 12), routing and clocks pass.
* IR passes: VDD_CH 1.2493%, VSS 1.2628% and VDD_AON 1.2675% against 1.3%.
* Bench (16 of 16), mutants, coverage, equivalence, crossings, power
  (307.69 mW), placement, grid, the SDC checks and every other check pass.

Measured targets on run 27
==========================

``make check-targets`` (``targets_27``) passes every floorplan, supply,
clamp and pin target of the top and fails two:

* Partition utilization: 51.08%, as before (the partition is unchanged).
* Clock skew across levels: 0.466, 0.504, 0.497 and 0.623 ns for partitions
  0 to 3 against 0.60 ns (0.889, 0.818, 0.850 and 0.635 ns on run 26). The
  partitions' clock pins are reached at 2.434, 2.396, 2.403 and 2.277 ns:
  partition 3's pin, the latest when the repair balanced them, came 0.12 to
  0.16 ns before the others once the clock nets were routed again. The top's
  flops on clk_core arrive at 3.673 to 4.358 ns; the latest port flop is
  ``u_pwrseq/state[2]`` at 4.281 ns (``u_bist_ctrl/state[1]`` at 4.282 ns
  before). The repair at commit ``5a01194`` balances the pins again in every
  round.

Flat timing on run 27
=====================

``make flat-sta`` (``flat_sta_4``) on the flow's top of run 27 and the
partition of ``channel_route_7`` fails on setup alone: -0.213 ns at slow in
func (TNS -5.004 ns), on a path into a partition, where its view session
reads -0.177 ns as sign-off does. Hold is met flat in both modes at every
corner: +0.030 ns at fast, against +0.075 and +0.068 ns in the view session
(-0.074 ns in func and -0.172 ns in shift on run 26).

Next: run 28
============

Commit ``5a01194`` changes the repair again, from what run 27 showed:

* The partition clock pins are balanced again in every round, on that
  round's extraction.
* A gate that the antenna rounds leave in violation gets the strongest cell
  of its function, whose larger input gate lowers the area ratio, and its
  nets are routed again. On run 27's final database, without rerouting, the
  antenna check then reads no violation (scratch session).
* A third sizing round (``ECO_ROUNDS`` = 3).

Run 28 of that commit was started in a folder of its own beside this
record's sign-off, and stopped in its first detailed route after 47 minutes,
since it could not end within the working session; its cores went to the
hand-off views and the four-state simulation of run 27. It has not been run.
