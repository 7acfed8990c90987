==========================================
VSS straps on the routed top
==========================================

Sign-off read a static VSS drop of 1.467% (17.6 mV at partition 0) on the
routed top of run 21 (``top_signoff_2``), against the top's share of 1.3%.
VDD_CH and VDD_AON read 1.25% and 1.26%. VSS returns the current of both
supplies, and all of it that reaches the partition row and the south band
crosses the row on TopMetal1 in the three channels, the two end passages and
the ring. The drop map of that run, binned by 250 um, rose from 6 to 10 mV
in the north band to 15 to 17.6 mV over the row and 13.6 to 17.2 mV in the
south band, so the row's crossing carried most of it.

Grid additions
==============

No signal is routed above Metal5, so straps on TopMetal1 and TopMetal2 can
be added to the routed database. ``flow/cre_top/vss_straps.tcl`` does three
things, and the detailed routing stage runs it after its repair
(``flow/cre_top/route_eco.tcl``).

* Each free TopMetal1 gap between two strap groups of one height gets one VSS
  strap of up to 18 um, joined by a via to every VSS TopMetal2 strap that it
  crosses. There are two such gaps in the end passages (23 um each) and one
  in every group pitch of the north and south bands, 122 straps in all.
* Each long VSS strap on TopMetal1 grows into the 4 um spaces of the grid,
  keeping 2.5 um to its neighbours (the rule is 1.64 um).
* Each VSS strap on TopMetal2 over the partition row grows from 20 to
  23.3 um, keeping 5 um to its neighbours (TM2.bR, see below). TopMetal2 already
  covers 65% of the die against the kit's global limit of 70% (TM2.d), so the
  straps of the bands keep their width.

Each variant was written from the routed database of run 21 and judged by
``signoff run signoff/cre_top.toml --only ir`` with ``-D top_results`` set to
its folder. The TopMetal2 share adds the area that the script reports to the
65.2% of the routed grid.

======================================================  =======  =======  =======  ==========
Variant                                                 VDD_AON  VDD_CH   VSS      TopMetal2
======================================================  =======  =======  =======  ==========
Routed grid of run 21 (``top_signoff_2``)               1.26%    1.25%    1.467%   65.2%
A: straps in the two end passages                       1.26%    1.25%    1.395%   65.2%
C: A and straps in the bands                            1.27%    1.25%    1.377%   65.2%
D: C, TopMetal1 wider, TopMetal2 to 28.3 um everywhere  1.27%    1.25%    1.15%    78%
E: C and TopMetal1 wider                                1.27%    1.25%    1.307%   65.2%
F: E, TopMetal2 to 26 um over partitions 0 and 1        1.27%    1.25%    1.300%   68.0%
H: E, TopMetal2 to 26 um over partitions 0 to 2         1.27%    1.25%    1.28%    69.2%
G: E, TopMetal2 to 24 um over the whole row             1.27%    1.25%    1.25%    68.7%
======================================================  =======  =======  =======  ==========

Variant D shows that the east-west TopMetal2 straps over the row carry the
VSS current from the two east taps to the western partitions, and that their
width counts for more than the added TopMetal1. It breaks the density limit,
so variant G spreads a smaller widening over the whole row. G was chosen, and
then held to 23.3 um by TM2.bR (below). The worst VSS
point stays at partition 0 in every variant.

Sign-off of the straps
======================

The straps were added by hand to run 21's routed database (the routing
stage that adds them in the flow did not complete, see
``runs/top_flow_10.rst``), and the result was finished to GDS and judged in
full (``top_signoff_3``, ``-D top_results=build/cre_top_r22``). The first
try shorted VDD_AON to VSS on TopMetal2 at (94.8, 37.2) um: the 20 um tall
via was also put on the VSS ring's 12 um side and reached the VDD_AON ring.
Vias now go only where the TopMetal2 strap holds them, which leaves 784 of
the 908. The second try passed the routing and LVS checks and read VDD_AON
1.27%, VDD_CH 1.25% and VSS 1.25%, so the IR check passes. Its DRC found
19 markers of the kit's recommended rule TM2.bR (5 um between wide lines on
long runs), one on each widened TopMetal2 strap, so those straps now keep
5 um to their neighbours and grow to 23.3 um, not 24. With that, sign-off's
IR and routing checks (``top_signoff_3b``) pass at VDD_AON 1.27%, VDD_CH
1.25% and VSS 1.26%. The DRC was not run again.

What was not checked
====================

The TopMetal2 shares are sums of the drawn rectangles, not the kit's density
deck, and the sign-off run of this session does not run the density rules.
The drop figures of this table are for the grid added to the routed database
of run 21 before its repair after routing, which adds about 450 buffers and
resizes about 350 cells. The sign-off run of the repaired top gives the
figures that count.

The layout with the straps at 5 um was later judged in full
(``top_signoff_5``, ``runs/top_flow_11.rst``): DRC passes on all three decks,
with density not checked, and IR reads VDD_AON 1.27%, VDD_CH 1.25% and VSS
1.26%.
