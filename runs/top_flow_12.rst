=====================================================
Runs 25 and 26: the repair after routing, by sizing
=====================================================

Run 23 (``runs/top_flow_11.rst``) had shown two faults of the repair after
routing: it sized new repeaters on wire-load models (EST-0027), and its
extraction in the routing session dropped the detailed router's patches. This
record gives the repair that replaced it, and the two runs that used it.

The repair
==========

The repair (``flow/cre_top/route_eco.tcl`` with its procedures in
``flow/cre_top/eco_procs.tcl``) runs as the routing stage's last step, as
before, with these changes:

* Setup is repaired by sizing the routed cells only (``repair_timing -setup``
  with buffering, cloning, pin swaps and buffer removal off). A resized cell
  keeps its nets, so the extracted parasitics stay valid for the repair. On
  run 21's routed top with sign-off's own SPEF files this took setup from
  -0.925 ns (263 endpoints) to +0.050 ns by resizing 97 cells, before any
  rerouting (tried in a scratch session, not routed).
* Hold is repaired by ``repair_timing -hold`` before the electrical repair:
  once a long net is split, every timing update routes the new nets globally
  through congested cells again (GRT-0273), and a hold repair after the split
  had not ended after eight minutes in the same scratch session.
* The electrical repair gives the driver of each net over a limit the
  strongest cell of its function, buffers each SRAM output over its limit
  beside its pin, and splits a net whose strongest driver is still too slow:
  a buffer beside an SRAM input pin, or the strongest repeater halfway
  between driver and loads elsewhere. It works to the kit's 2.507 ns less
  ``ECO_SLEW_MARGIN`` (``ECO_MAX_TRANSITION`` = 2.25 ns), not to the flow's
  own 1.2 ns, so that it changes only what sign-off would fail. Ports of the
  top over a limit are left to the report.
* The shift-mode delay cells in front of the power-good and configuration
  reset synchronizers' first stages come first, as their own step.
* Each step stands alone: an error in one is reported (FLW-1099) and the
  next runs, so that the routed database is always written whole.
* Cells that the repair left alone are locked for the legalisation, except
  those within 20 um of a changed cell; run 23 had moved new cells by up to
  565 um with every other cell locked.
* Extraction runs in a session of its own (``flow/cre_top/eco_extract.tcl``)
  on a copy of the database, and the routing session only reads the SPEF
  back, so the patches stay. It takes about 30 s.

Run 25
======

``make top-route NUM_CORES=8 TOP_ROUTE_CORES=12`` at commit ``f96cc06``
(``top_route_7``) routed run 21's global route again and repaired it; the
finishing steps followed by the flow's own targets (``do-5_3_fillcell
do-5_route do-5_route.sdc do-finish do-gds``) at 4 threads. The stage took
3 h 09 min, since run 26 ran beside it for most of that time. The figures
below are the repair's own (``build/cre_top/logs/5_2_route.log``).

==========================================  ==================================
Step                                        Result
==========================================  ==================================
Before repair, flow's scaled extraction     -0.919 ns setup (245 endpoints),
                                            -0.059 ns hold, 584 slew misses
                                            against the flow's 1.2 ns
Setup sizing                                87 cells resized
Hold repair                                 60 hold buffers
Electrical repair                           stopped at a top port in the
                                            limit report (FLW-1094), and
                                            with it the shift-hold cells
Before rerouting                            +0.059 ns setup, +0.080 ns hold
Legalisation                                381 changed cells, 7,768
                                            neighbours free; largest move of
                                            a cell that was there before:
                                            25.6 um
Rerouting                                   814 nets to 0 violations; three
                                            antenna rounds (99, 15 and 1
                                            diodes)
After rerouting and the VSS straps          -0.483 ns setup (49 endpoints),
                                            -0.064 ns hold
==========================================  ==================================

Sign-off's timing, electrical, parasitics, routing and clock checks
(``signoff run signoff/cre_top.toml --only
parasitics,slack,electrical,clocks,routing -j 4 -D top_results=build/r25``,
``top_signoff_6``, a copy of run 25's final files) read:

* Setup, func, slow: -0.489 ns, 56 of 14,493 endpoints, TNS -5.9 ns (was
  -0.925 ns, 254 endpoints, TNS -56.2 ns in ``top_signoff_5``). The worst
  path runs from ``u_xbar/g_channel[2].u_channel/head`` through a fanout
  tree of six ``place*`` buffers and a 0.44 pF wire across the row into
  partition 0's ``gnt_page[16]``; the sizing saw it met on the global
  router's estimate of its rerouted nets.
* Hold, func, fast: -0.046 ns on one endpoint, ``dec_rx_data[39]`` into
  ``u_reencoder/g_input[1].word_q[39]``.
* Hold, shift: -0.091, -0.144 and -0.155 ns at slow, typ and fast on
  ``vdd_ch_pgood`` into the power-good synchronizer, since the shift-hold
  cells were not placed.
* Electrical: 20 slew and 10 capacitance pins at slow, worst the net of
  ``u_axi_regs/place29688`` (974.7 fF, 4.999 ns), since the electrical step
  stopped.
* Routing: passes, with no minimum-area marker: the patches were kept.
* Parasitics and clocks: pass.
* DRC, LVS, IR and the other checks were not run on this layout.

Run 26
======

Run 25's electrical step stopped at a top port, so the repair was changed
(commit ``eedefc7``): ports in the limit report are left to it, each step
stands alone, the shift-hold cells come first, and the electrical repair
works to ``ECO_MAX_TRANSITION``. Run 26 (``top_route_8``) is that commit's
routing stage, run in a folder of its own beside run 25 with the flow's
targets (``do-5_2_route`` at 12 threads, then the finishing targets at 12),
from the same global route; its results are the flow's top in
``build/cre_top`` since. The stage took 2 h 47 min beside run 25.

==========================================  ==================================
Step                                        Result
==========================================  ==================================
Before repair, flow's scaled extraction     -0.919 ns setup (245 endpoints),
                                            -0.059 ns hold
Shift-hold cells                            3 delay cells, in front of the
                                            power-good and configuration
                                            reset synchronizers
Setup sizing                                118 cells resized
Hold repair                                 60 hold buffers
Electrical repair                           16 drivers: 7 sized up, 7 SRAM
                                            outputs buffered; 5 nets split
Before rerouting                            +0.079 ns setup, +0.079 ns hold,
                                            0 slew misses
Legalisation                                186 changed cells, 7,976
                                            neighbours free; largest move
                                            616 um (a split repeater asked
                                            for in a channel, which has no
                                            rows)
Rerouting                                   992 nets to 0 violations; three
                                            antenna rounds (48, 8 and 1
                                            diodes)
After rerouting and the VSS straps          -0.561 ns setup (58 endpoints),
                                            +0.014 ns hold, 2 slew and 1
                                            capacitance misses
==========================================  ==================================

Sign-off's checks on run 26 (``signoff run signoff/cre_top.toml --only
parasitics,slack,electrical,clocks,routing -j 13``, ``--only
lvs,antenna,ir -j 8`` and ``--only drc -j 7``, each with ``-D
top_results=build/cre_top_r26``; together ``top_signoff_7``) read:

* Setup, func, slow: -0.612 ns, 69 of 14,493 endpoints, TNS -9.5 ns. The
  worst paths start at the decoder link's input ports: ``dec_rx_last`` into
  ``u_reencoder/dec_rx_ready`` (-0.612 ns) and ``dec_rx_data[59]`` and
  ``[54]`` into the re-encoder's input words (-0.448 to -0.387 ns). The hold
  repair put ``sg13g2_dlygate4sd3_1`` cells at those ports, on the driver
  side of the port nets: ``hold39772`` drives 185.6 fF and takes 1.547 ns
  with a 1.180 ns slew. It judged the new nets on the global router's
  estimate, and the port's hold (-0.046 ns in run 25) needed a delay at the
  flops' D pins, not at the port. Then follow ``u_reencoder/out_count`` into
  crossbar channel 0's ``program_tag`` (-0.367 ns) and the BIST state into
  the AXI read data (-0.234 ns, clk_cfg; -0.925 ns before).
* Hold: every func corner met. Shift at fast: -0.044 ns on one endpoint,
  ``rst_core_n`` into the core reset synchronizer's first stage, which has
  no delay cell; ``vdd_ch_pgood`` now meets.
* Electrical: 2 slew pins at slow, the re-encoder SRAM's ``A_DIN[15]``
  (0.616 ns) and ``A_DIN[60]`` (0.5958 ns) against 0.5952 ns, and 1
  capacitance pin, its ``A_DOUT[45]`` at 67.49 fF against 64 fF; the net of
  ``u_axi_regs/place29688`` (974.7 fF, 4.999 ns in run 25) no longer
  misses.
* Routing, parasitics, clocks and antennas pass; routing found no
  minimum-area marker.
* LVS passes (12 of 12 items, the partitions and SRAMs as black boxes).
* IR passes: VDD_CH 1.249%, VSS 1.263% and VDD_AON 1.267% against 1.3%.
* DRC passes on all three decks in 48 minutes, with the partitions and
  SRAMs as black boxes and the note that density was not checked.
* The other checks (bench, mutants, gate-level simulation, equivalence,
  crossings, power, placement, the SDC checks and the record) were not run
  on run 26; they were last run in full on run 24's layout
  (``top_signoff_5``).

Measured targets on run 26
==========================

``make check-targets`` on the flow's top of run 26 (``targets_26``) passes
every floorplan, supply, clamp and pin target and fails two:

* Partition utilization: 51.08%, as before (the partition is unchanged).
* Clock skew across levels: 0.889, 0.818, 0.850 and 0.635 ns for partitions
  0 to 3 against 0.60 ns (0.801, 0.728, 0.767 and 0.548 ns on run 24). The
  top's flops on clk_core arrive 0.077 to 0.087 ns later than on run 24
  (3.655 to 4.369 ns, mean 3.834 ns, against 3.578 to 4.282 ns), while the
  partitions' clock pins stay at 2.012 to 2.268 ns; the latest port flop is
  now ``u_bist_ctrl/state[1]`` at 4.282 ns. The repair resized one flop to
  a stronger cell (280 against 279 of 6,515 at drive 2); what moved the whole
  top tree was not traced. The global router warned during the repair that
  it routed some clock root nets without their non-default rule (GRT-0273).

Flat timing on run 26
=====================

``make flat-sta`` (``flat_sta_3``) on the flow's top of run 26 and the
partition of ``channel_route_7`` fails: setup -0.390 ns at slow in func,
where its view session reads -0.611 ns as sign-off does; hold -0.074 ns
at fast in func and -0.172 ns in shift, where the views read +0.012 and
-0.044 ns. The flat session reads the partitions' own output paths 0.05 ns
worse for hold (-0.014 against +0.036 ns at fast).
