==============================================
Top placement, clock tree and global route, 4
==============================================

Runs ``top_place_4``, ``top_cts_4`` and ``top_grt_4`` were made on a copy of
``top_place_3``'s global placement (``3_3_place_gp.odb``, RTL freeze
``9ee8c94``, partition views of ``channel_route_5``) by calling the stock
flow's stages with the flow scripts of this commit, at 8 threads. They judge
the flow changes below on the design that was routed and signed off as
``top_signoff_1``, ahead of the RTL change for throughput. The clock tree of
``top_cts_4`` delays only ``clk_core``'s root, and the flow now delays
``clk_cfg``'s root the same way (not yet run).

Timing figures are from OpenROAD queries at the slow corner: placement and
tree with placement parasitics (Metal4 and Metal5 clock wires), global route
with ``estimate_parasitics -global_routing`` after a global route in the query
session. Clock slew is from the same query at the typical corner, with the
platform's clock wire figures, as ``top_cts_3`` was read.

Causes and fixes
================

In-flight table select. The worst path of ``top_signoff_1`` (-2.342 ns) ran
from ``u_reencoder/target_lookup_valid`` through a chain of six ``buf_1`` and
``buf_2`` placement buffers (``place23836`` to ``place23824``, 3.0 ns) on one
select of the in-flight table. Timing-driven placement keeps the buffers of
its last virtual repair, and on high-fanout nets they form chains. The
placement hook now removes every placement-buffer tree three or more deep
with 16 or more loads and builds a tree by position (74 nets, such as the
crossbar's program-port selects of 65 to 72 loads with 9 to 12 chained
buffers, now 13 in a tree). The endpoint went from +0.17 to +0.73 ns at
placement.

Clock slew. 470 register clock pins were over the 150 ps limit at the typical
corner, all driven by balance stages: ``dlygate4sd3_1`` and ``dlygate4sd1_1``
driving four to seven registers (370 pins) and ``buf_1`` (56 pins). The stages
that take a mixed leaf's registers are now a ``buf_8`` at their centre, and
delay cells only drive a buffer or a gate.

Partition clock pins. The four pins were reached 0.88 ns apart. The earlier
ones now get delay stages in front of their clock gate until within 50 ps of
the latest, and a ``buf_16`` at each pin takes the load from the gate's
``slgcp_1`` (0.78 ns slew, 0.75 ns delay). The pins are at 2.22 to 2.27 ns.

Levels. The partitions' registers sit 1.26 ns after their pin (midpoint of the
view's clock tree paths), so about 1 ns after the top's registers. Before, the
balance delayed every top leaf to them (2,072 stages, worst launch 4.96 ns).
A chain of seven ``buf_4`` in front of ``clkbuf_0_clk_core`` now takes 0.88 ns
of it for all top registers at once. ``clk_cfg``'s registers were left out of
that chain in this run and were delayed at their leaves instead, which is why
the stage count did not fall; the flow now gives ``clk_cfg``'s root the same
chain.

Clock estimates. With the platform's clock wire figures (close to Metal2) the
tree's long branches came out up to 1 ns off their estimate once routed, and
neighbouring scan flops ``u_bist_ctrl/done_q[10]`` and ``done_q[9]`` were
clocked 2.98 and 4.07 ns (hold -0.328 ns). Clock nets are now routed on
Metal4 and Metal5 and the tree is built with their mean figures.

Scan enable tree and ports. The upper levels of the ``scan_en`` tree reached
3.8 ns of input transition. The tree is repaired with the case analysis
lifted before global routing. Scan outputs get a ``buf_8`` at their pin, and
the SRAM outputs are held to 48 fF in repair (the fast corner allows 64 fF).

Figures
=======

The table compares the two runs.

=======================================  ======================  ======================
Figure                                   ``top_cts_3``           ``top_cts_4``
=======================================  ======================  ======================
Setup after placement (ideal clocks)     -0.594 ns (TNS -12.2)   -0.661 ns (TNS -10.4)
Setup after the tree                     -1.61 ns (TNS -160.9)   -1.12 ns (TNS -43.0)
Hold after the tree (flow)               +0.04 ns                +0.09 ns
Hold buffers                             2,090                   1,234
Clock delay stages                       2,072                   2,188
Top registers, 10% to 90%                3.82 to 3.99 ns         3.69 to 3.82 ns
Partition clock pins                     2.15 to 3.03 ns         2.22 to 2.27 ns
Clock pins over 150 ps (typical)         418 of 6,075            1 of 6,075
Global route overflow                    0                       0
Global route wire length                 7,053,336 um            7,088,716 um
Setup at global route                    not read                -1.16 ns (TNS -212)
Hold at global route                     not read                +0.199 ns
=======================================  ======================  ======================

What remains at global route, worst first:

- The crossbar's program tags and sources (``u_xbar/g_channel[2].u_channel/
  program_tag[0]``, -1.16 ns). The crossbar is rewritten by the RTL change for
  throughput, so these are judged again on the new RTL.
- ``clk_core`` to ``clk_cfg`` into the page allocator's ``outstanding_q``
  (-0.90 ns), the same paths as at placement (-0.66 ns). They cross from the
  south band to the north band in one cycle.
- Recovery of the core reset at the in-flight table (-0.20 ns).
- Slew over the flow's 1.2 ns limit on a few bitmap-port and crossbar pins
  (1.97 ns worst), under the kit's 2.5 ns.

An ECO round on the routed ``top_route_2`` database was tried for hold and
electrical repair (``flow/cre_top/eco.tcl``). Repair found 64 hold endpoints
and fixed them with 56 buffers, but detailed routing stopped with DRT-1010 on
23 untouched nets: the router joins an extended point of one path and a jog on
the same layer into one diagonal segment when it reads its own wires back.
With every such net (2,621) destroyed too, its first iteration showed 239,065
violations at 30% against 7,299 in the full route, and it was stopped. Hold is
therefore repaired at the tree and judged at global route instead; the ECO
script stays, unrun in the flow.
