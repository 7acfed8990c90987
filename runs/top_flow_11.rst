==========================================
Run 23: the repair after routing, in full
==========================================

Run 22 had stopped at the antenna repair that followed the repair after
routing (``runs/top_flow_10.rst``). This record gives run 23, in which that
stage ran to its end, its sign-off, and what the repository's flow does
since.

The stop of run 22
==================

The detailed router reads every global route guide of the database and
stops with DRT-0352 on the first one that the global router has marked as
congested. The repair's own global route runs with congestion allowed, and
leaves its guides unmarked, but the antenna repair routes its nets globally
again and marks the guides that cross an overflowing global cell. The
repair now writes each marked guide again without the mark before each of
its detailed routes, and logs the number (FLW-1092). Tried on run 22's
routed database with the detailed router stubbed out and the antenna repair
forced once, it released 1,179 guides and the router's check found none
left. A second repair round was added, which runs on the extraction of the
repaired routing while the first round's result still misses.

Run 23
======

``make top-final NUM_CORES=8 TOP_ROUTE_CORES=12`` at commit ``e6d41fb`` (``top_route_5``)
routed run 21's global route again (2 h 32 min for routing and finishing).
The detailed route repeated run 21's to the violation (55,961 in the first
iteration, 0 after the tenth, then its antenna repair rounds). The figures below are
the repair's own, on sign-off's scaled extraction
(``build/cre_top/logs/5_2_route.log``).

==========================================  ==================================
Step                                        Result
==========================================  ==================================
Before repair                               -0.919 ns setup (245 endpoints),
                                            -0.059 ns hold
Round 1 repair, before routing              +0.084 ns setup, +0.080 ns hold
                                            (194 buffers and 351 cells
                                            resized, 60 hold buffers)
Round 1 legalisation                        largest move 565 um
Round 1 routing                             1,384 nets to 0 violations; two
                                            antenna rounds (67 and 11 nets,
                                            1,378 and 254 guides released)
After round 1, routed                       -5.572 ns setup (548 endpoints),
                                            +0.043 ns hold, 495 slew and 38
                                            capacitance misses
Round 2 repair, before routing              -0.362 ns setup (13 endpoints),
                                            +0.080 ns hold (61 buffers, 170
                                            cells resized, 6 hold buffers)
Round 2 routing                             444 nets to 0 violations; one
                                            antenna round (14 nets)
After round 2 and the VSS straps            -1.474 ns setup (113 endpoints),
                                            +0.074 ns hold, 215 slew and 22
                                            capacitance misses
==========================================  ==================================

The guide release worked: no stop, and every detailed route ended with no
violation. The repair itself made the top worse. Its new nets carry no
parasitics until they are routed, so the resizer judged them on wire-load
models (EST-0027) and chose ``sg13g2_buf_1`` repeaters for wires across the
partition row. In the routed result ``wire39999`` (``sg13g2_buf_1``) stands
in the north band at (2459, 1724) um and drives four loads in the south band
near y = 400 um: 587.9 fF against 300 fF at slow, and the 4.01 ns slew at
``u_xbar/g_channel[2].u_channel/g_entry[0].page_q[9]`` is the worst of the
layout. The largest legalisation moves (565 and 530 um) were of new cells,
which had to find free sites among the locked ones: no cell that was there
before the repair moved by more than 25 um.

Sign-off of run 23 (``top_signoff_4``)
======================================

``signoff run signoff/cre_top.toml -j 13`` on run 23 was stopped once its
routing check had ended, since the layout was worse than run 21's on every
figure that had been reported. The figures below are from its log.

* Setup, func, slow: -1.474 ns (143 endpoints, TNS -38.5 ns), worst from
  ``u_xbar/g_channel[2].u_channel/head`` into partition 0's ``gnt_page[14]``.
  The flow's figure on the same extraction was -1.474 ns.
* Hold in the shift mode at fast: -0.093 ns, ``rst_core_n`` into the core
  reset synchronizer's first stage; ``vdd_ch_pgood`` no longer misses, since
  the repair's delay cells stand in front of its synchronizer.
* Electrical: 30 slew and 22 capacitance pins at slow, worst
  ``wire39999/X`` at 587.9 fF.
* Routing: 14,264 Metal2, 3,733 Metal3 and 1,735 Metal4 minimum-area
  markers, 20 Metal2 spacing markers on ``reset_tree31805_net`` and one
  Metal2 notch on ``ch1_pg_data[45]``. Sign-off notes that no wire has a
  patch, and that extraction drops them: the repair extracts the routed
  design in the routing session before the database is written, so every
  patch of the detailed router was lost. The spacing and notch markers were
  not traced.
* Gate-level simulation: open, as the ``tool:`` row of ``signoff/pending``
  says (the same failures from seeds 1 and 2 and from all ones).
* DRC, LVS and IR had not ended when the run was stopped.

Sign-off of run 21 with the straps (``top_signoff_5``)
======================================================

``signoff run signoff/cre_top.toml -j 13 -D top_results=build/cre_top_r22``
judged run 21's routed top with the VSS straps at 5 um on TopMetal2 (the
layout of ``top_signoff_3b``) in full, in 54 minutes, most of them in DRC.

* SIGNOFF FAIL: the record check failed, since ``runs/signoff.csv`` still
  held the figures of ``top_signoff_1``; slack, electrical and the gate-level
  simulation are open on their pending rows.
* DRC: all three decks pass, with the note that density was not checked.
  The 19 TM2.bR markers of ``top_signoff_3`` are gone.
* LVS, routing, antennas, IR (VDD_AON 1.27%, VDD_CH 1.25%, VSS 1.26%),
  clocks, crossings, power, equivalence and every other check pass.
* ``runs/signoff.csv`` now holds this layout's figures for the top,
  written by ``signoff run --record`` in three runs with ``--only`` (the
  bench, timing and power groups; placement, parasitics and exceptions; and
  routing), so that the record check compares against them.
* Slack and electrical read as in ``top_signoff_3``: -0.925 ns setup (254
  endpoints), -0.041 ns hold at fast in func, -0.164 to -0.198 ns in shift
  on ``vdd_ch_pgood``, 12 slew and 9 capacitance pins at slow.

The flow since run 23
=====================

``ECO_ROUNDS`` is 0 in the top's configuration, and with it the routing
stage adds only the VSS straps and extracts nothing, so that the patches
stay. Run 24 (``make top-final NUM_CORES=8 TOP_ROUTE_CORES=12`` at commit
``9fd29d9``, ``top_route_6``) routed run 21's global route again in 71
minutes and finished it: its final DEF and netlist equal those of
``build/cre_top_r22``, which ``top_signoff_5`` judged, line for line apart
from the DEF's date. The flow's top is therefore the layout of
``top_signoff_5``. A repair round can be used again once its new nets are judged with
wire estimates and the patches are kept.

One step towards that was tried on run 21's routed database without routing.
With the placement estimate made the resizer's source (``estimate_parasitics
-placement``) and the scaled extraction read again over it, the timer read
-0.919 ns as before, and the slew and capacitance repair then chose
``sg13g2_buf_8`` repeaters for its long wires (130 new cells on nets over
400 um) where run 23 had ``sg13g2_buf_1``. The same timer read -2.403 ns of
setup after that repair, on the estimates of the new nets, which are
pessimistic here (-1.269 ns with every net estimated, against -0.919 ns
extracted). It was not routed, so it is no result.
