==========================================
VDD_AON east taps of the top
==========================================

The top's floorplan was built up to its grid and taps on views of the placed
partition (``make top-floorplan CHANNEL_VIEWS=build/cre_channel_early``, 4
threads), whose outline is that of ``channel_route_11`` (900.00 x 1,171.80
um). The die is 4,025.28 x 2,067.66 um, as in run 30, with the core from
56.70 to 2,010.96 um and the partition row from 510.30 to 1,682.10 um in y.
The early views were written by ``flow/common/timing_view.tcl`` from the
partition's ``3_place.odb`` on placement estimates.

Cause
=====

An east tap took only a TopMetal2 strap at least 8 um wide, and the grid's
VDD_AON straps are 4 um. The only VDD_AON shapes that qualified were the
12 um sides of its ring, so both VDD_AON east taps went to the south and north
sides of the ring, at the corners of the core. The targets check tested the
height of the east taps only for VDD_CH and VSS, and only against the height
of the row, so it passed that floorplan.

Fix
===

A tap now takes the strap of its rail nearest to its planned height among
those that lie inside the core and reach the ring, whatever their width. The
ring's sides lie outside the core and never qualify. Each VDD_AON east tap is
on a 4 um strap, with a pin 4 um deep and 4 um tall. The grid is unchanged.

The targets check has a target of its own, east tap positions, which takes
every rail's planned heights from the core and the partition row and fails a
tap more than 30 um (half the TopMetal2 strap pitch) from its plan. The case
``targets_aon_tap_corner`` moves the south VDD_AON east tap back on to the
ring's south side. On the floorplan before the fix the new target read as
follows.

.. code-block:: text

   FAIL      east tap positions                within 30 um of plan      VDD_CH 908.0/1268.0, VSS 932.7/1352.7, VDD_AON 31.7/2036.0
             note  VDD_AON planned at y 283.5 and 1096.2 um
             fail  VDD_AON east tap at y 31.7 um is 251.8 um from its plan at 283.5 um
             fail  VDD_AON east tap at y 2036.0 um is 939.8 um from its plan at 1096.2 um

Results
=======

The centres of the east taps before and after the fix are given in the
following table, in um of y. The north taps and the east taps of VDD_CH and
VSS kept their straps.

=========  ====================  ====================  ====================  ============
Rail       Planned               Before                After                 Pin height
=========  ====================  ====================  ====================  ============
VDD_CH     900.90, 1,291.50      908.03, 1,268.03      908.03, 1,268.03      16 um
VSS        960.90, 1,351.50      932.69, 1,352.69      932.69, 1,352.69      20 um
VDD_AON    283.50, 1,096.20      31.70, 2,035.96       291.35, 1,071.35      12 um, 4 um
=========  ====================  ====================  ====================  ============

On the new floorplan the target passes. The steps of ``make
check-targets-bad`` for ``targets_aon_tap_corner`` (VDD_AON at 31.7 um) and
for the missing tap, square partition, unclamped output and wide channel
cases were run on it, and each case was rejected. ``make check-targets-bad``
itself stops at the south pin order case, which cannot edit a floorplan
whose pins are not yet placed.

Not run
=======

The top was not placed, routed or signed off on the new taps, and no IR map
was made of them, so the effect on VDD_AON's drop (2.121% in ``ir_maps_8``
with the taps at the corners) is not known.
