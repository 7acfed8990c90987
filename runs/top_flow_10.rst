==========================================
Repair after routing on the top
==========================================

Run 21 was routed with no violation (``top_route_3``) and judged by
sign-off at -0.919 ns of setup (``top_signoff_2``), against -0.034 ns at
its global route. This record explains the gap and gives the repair that
now follows detailed routing in its own session
(``flow/cre_top/route_eco.tcl``).

Flow against sign-off
=====================

The routed database was read in one session with the flow's own SPEF and
then with sign-off's, both at the slow corner of the functional mode.

=============================================  ==============  ==============
Figure                                         flow SPEF       sign-off SPEF
=============================================  ==============  ==============
Worst setup                                    -0.532 ns       -0.919 ns
Clock at ``u_bist_ctrl/state[0]``              4.158 ns        4.318 ns
Clock at ``u_axi_regs/s_axi_rdata[6]``         3.554 ns        3.644 ns
=============================================  ==============  ==============

The two files are the same extraction of the same rules, line for line,
except for the capacitance unit: sign-off scales the nominal rules'
capacitance by 1.12 at the slow corner and 0.88 at the fast one, and the flow
does not. That accounts for 0.39 ns of the worst path. The other 0.50 ns was
lost between global and detailed routing. The launch register of the worst
path is clocked 0.67 ns after its capture register on either SPEF: its clock
runs from ``clkbuf_6_30_0_clk_core`` over 1,880 um of Metal4 and Metal5 to a
wire buffer, and on over 1,020 um more.

The worst path itself runs from the BIST controller's state through the AXI
read multiplexer, where placement buffers ``sg13g2_buf_1`` and ``buf_2``
drive 184 and 125 fF.

.. code-block:: text

   11.836 ^ u_bist_ctrl/state[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   15.532 ^ u_axi_regs/_1538_/Y (sg13g2_inv_2)          215 fF
   16.178 ^ u_axi_regs/place23605/X (sg13g2_buf_2)      125 fF
   18.099 v u_axi_regs/place23219/X (sg13g2_buf_1)      185 fF
   18.508 ^ u_axi_regs/s_axi_rdata[6]$_DFFE_PN0P_/D
   -0.919   slack (VIOLATED)

Repair after routing
====================

Two tries to repair the routed database in a session of its own failed.

* With ``global_route -start_incremental`` and ``-end_incremental`` around
  the repair, the global router had not ended after 65 minutes on one thread.
* With a plain global route, which routed only the 3,994 nets without wires
  (66 overflows, 2 minutes), the detailed router routed every net again over
  its wires: 1.19 million violations in its first iteration, and 306,106 at
  30% of the same iteration when every routed net's guides had been removed.

The detailed router routes only changed nets when it runs again in the
session that routed the design, as it does for antenna repair. The repair
therefore runs as the routing stage's last step. It writes the routed
database as ``5_2_route_before_eco.odb``, extracts it and reads the
extraction once for each corner with sign-off's capacitance scale, so that
its repairs see sign-off's figures. It then repairs slew and capacitance,
setup and hold in the functional mode, and puts delay cells in front of the
two synchronizer first stages that miss hold in the shift mode
(``vdd_ch_pgood``, ``rst_cfg_n``). Only the new and resized cells are
legalised, their nets lose their wires, the global router routes them, and
the detailed router routes them in the same session. The VSS straps of
``runs/top_grid_2.rst`` are added last.

Tried on run 21's routed database with the routing stubbed out, the repair
read -0.919 ns and -0.059 ns of hold before, and +0.084 ns and +0.080 ns
after, with 29 slew and 7 capacitance misses left by the repair's own
count. It resized 107 cells for setup, added 194 buffers and resized 247
cells for slew and capacitance, and added 60 hold buffers. New nets have no
parasitics until they are routed, so these figures are estimates.

Run 22
======

Run 22 routed run 21's global route again with the repair as the routing
stage's last step (``make top-final``, 12 threads). The detailed route
repeated run 21's to the violation (55,961 in the first iteration, 0 after
the tenth, and three antenna rounds), and wrote the routed database as
``5_2_route_before_eco.odb``. The repair then gave the figures below, by its
own count on sign-off's scaled extraction.

=============================================  ==============================
Step                                           Result
=============================================  ==============================
Before repair                                  -0.919 ns setup (245 endpoints),
                                               -0.059 ns hold, 584 slew and 9
                                               capacitance misses
Slew and capacitance repair                    247 cells resized, 194 buffers
Setup repair                                   104 cells resized
Hold repair                                    60 buffers
After repair, before routing                   +0.084 ns setup, +0.080 ns hold
Legalisation                                   596 cells, largest move 565 um
Nets routed again                              1,384
Global route of those nets                     7 overflows
Detailed route in the session                  21,653, 2,121, ... 0 violations
                                               in 7 iterations (13 minutes)
=============================================  ==============================

The detailed router routed only the changed nets, as intended. The antenna
check that follows found 76 nets over the ratio, and antenna repair, which
routes the nets of its diodes globally again, stopped the detailed router
with DRT-0352 (input route guides are congested): the global route of the
repair had been allowed to end with its 7 overflows. The stage failed and
wrote no routed database, so the repaired top of run 22 exists only in its
log. The repair's global route now runs without the flow's capacity
adjustments, which the routed nets' wires make redundant, and with up to 100
congestion iterations. Tried on run 22's routed database with the detailed
router stubbed out, it still left 2 overflows, so congestion stays allowed
and antenna repair after the repair may stop again in the same way. That
change was not tried in a full routing run, and no repaired top exists.

The largest legalisation move (565 um) was not traced to its cell.

Sign-off of run 21 with the VSS straps
======================================

With no repaired top, run 21's routed database took the VSS straps by hand
(``flow/cre_top/vss_straps.tcl`` at commit ``8523e64``), was finished to GDS
in ``build/cre_top_r22`` and judged in full (``top_signoff_3``, ``signoff
run signoff/cre_top.toml -j 13 -D top_results=build/cre_top_r22``).

=============================  =========================  =========================
Check                          ``top_signoff_2``          ``top_signoff_3``
=============================  =========================  =========================
Setup, func, slow              -0.919 ns (249)            -0.925 ns (254)
Hold, func, fast               -0.041 ns (6)              -0.041 ns (6)
Hold, shift, fast              -0.200 ns (7)              -0.198 ns (7)
Slew and capacitance pins      12 and 9                   12 and 9
IR, VDD_AON, VDD_CH, VSS       1.26%, 1.25%, 1.467%       1.27%, 1.25%, 1.25%
Routing (shorts, spacing)      pass                       pass
LVS                            not ended                  pass
DRC                            not ended                  19 TM2.bR markers
Verdict                        not ended                  not ended (stopped)
=============================  =========================  =========================

The DRC's back-end deck, which signoff runs with the kit's recommended
rules, found 19 markers of TM2.bR, one on each widened TopMetal2 strap: lines
wider than 5 um on a parallel run over 50 um must stand 5 um apart, and the
straps had been widened to 2.5 um from their neighbours. The front-end,
well and extra decks found none, and the run was stopped before the
remaining extra decks ended, so it has no verdict. TopMetal2 straps now keep
5 um (23.3 um wide, 242,434 um2 added); that layout was judged by ``signoff
run --only ir,routing`` alone (``top_signoff_3b``): routing passes and IR
reads VDD_AON 1.27%, VDD_CH 1.25% and VSS 1.26%. Its DRC was not run.

The project's target check (``make check-targets`` with the top's database
and SPEF of ``build/cre_top_r22``) reads the registers at the partitions'
ports 0.801, 0.728, 0.767 and 0.548 ns apart against 0.60 ns, and the
routed partition's utilization at 51.08% against 51.5% to 52.5%.
Flat timing, ``make ir-maps``, the routed four-state simulation and the
hand-off views were not run on this database.
