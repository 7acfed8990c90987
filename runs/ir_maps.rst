==========================================
IR maps of the partition and the top
==========================================

``make ir-maps`` runs OpenROAD's static analysis (``analyze_power_grid``) on
each level at the typical corner. The routed partition is fed at its
TopMetal1 pins on VDD and VSS. The top is fed only at the five TopMetal2 taps
of each rail, and the script stops if a rail has any other pin. Each
partition copy at the top draws the partition's own total power, and a
partition cell's summed drop is its own drop plus the worst drop that the top
analysis finds at its copy's supply node. The maps are written by
``scripts/ir/ir_maps.py``. Each colour bar runs from zero (blue) to the larger
of the worst drop and the limit (red), and a white mark on the bar stands at
the limit.

Power comes from a stated activity, not from a simulation. Every data input
toggles in half the cycles (activity 0.5, duty 0.5), which is the scrambled
read stream at one word per cycle, and the timer carries the activity through
the logic and the registers. Resets, test controls and power-good are held
static. A netlist run of the partition's workload test under Verilator, made
to write a SAIF, failed its own checks at the 26th clock edge, so no
simulated activity was used.

Resistances
-----------

The first analysis of the routed partition used the layer resistances stored
in the database. The flow's ``set_layer_rc`` had replaced the technology
LEF's values there (Metal1 1.37 instead of 0.135 ohm per square, Via1 to
Via4 2 instead of 20 ohm, TopVia1 0.4 instead of 4 ohm, TopVia2 0.22 instead
of 2.2 ohm). With these, the worst VSS drop of the first routed partition was
9.93 mV (0.83%), above the partition's 0.6% share:

.. code-block:: text

   FILLER_172_293,VSS,Metal1,149.2800,657.7200,0.009929
   u_syndrome/g_unit\[7\].u_rotator/_2024_,VSS,Metal1,151.0450,657.9720,0.009929

The point is a Metal1 VSS rail next to the west SRAM column, whose path to
the straps runs along the rail. Sign-off takes the kit's resistances, so
``ir_level.tcl`` now reads the sheet and cut resistances of the technology
LEF and sets them before the analysis. The worst VSS points still lie on
rails beside an SRAM column. The current routed partition (87.9 mW) gives the
figures in the following table.

=========================  ====================  ====================
Figure, routed partition   Database resistances  Kit resistances
=========================  ====================  ====================
Worst VDD drop             2.65 mV (0.22%)       1.30 mV (0.11%)
Worst VSS drop             5.45 mV (0.45%)       1.55 mV (0.13%)
Mean VDD drop              0.24 mV               0.64 mV
Mean VSS drop              0.27 mV               0.66 mV
=========================  ====================  ====================

Early top map
-------------

The routed top did not exist during this work. The top after its clock tree
(``4_cts.odb``, with placement parasitics and ideal clocks) was analysed with
``TOP_ODB`` and ``TOP_SPEF=placement``. Its maps are
``ir_early_cre_top_*.png`` and ``ir_early_sum_*.png``, and its figures are
given in the following table, against 1.0% for the top and 1.6% for the sum.

====================  ==========  ==========  =================================
Rail                  Top         Sum         Worst point
====================  ==========  ==========  =================================
VDD_AON               3.51%                   re-encoder, south band
VDD_CH                1.95%       2.06%       ``g_partition[0].u_channel``
VSS                   2.54%       2.67%       ``g_partition[0].u_channel``
====================  ==========  ==========  =================================

The top's own cells drew 96.4 mW and each copy 87.9 mW, and every rail is
two to three times over its share. The repaired placement before the clock
tree gave 2.66%, 1.94% and 2.42%, so the tree's power raised VDD_AON most.
On VDD_CH and VSS the drop falls from channel 0 at the west end to channel 3
(14.0 mV on VDD_CH), the copy nearest the east taps, as the design review's
R12 foresaw. The cause and the width of TopMetal2 that the plan's taps would
need are derived in the run record "Early IR map of the top grid".

Failures and gaps
-----------------

``make ir-maps-bad`` removes every Via1 of the VDD rail nearest the
partition's centre (``tests/cases/ir_cut_rail.tcl``). The analysis stops with
``PSM-0069 Check connectivity failed on VDD`` and names 369 cells without
VDD. Until the routed top exists, ``make ir-maps`` writes the partition's
maps and then fails with "cre_top not analysed".

Not checked: the routed top, shift-mode power, current density, and the
spread of a partition's current over its pins (the analysis joins each copy
to the top's grid at a single node).

Lost feed points (run ir_maps_7)
--------------------------------

The maps of the routed top read six times sign-off's drop on VDD_CH and VSS
(7.82% and 11.22% against 1.22% and 1.58%). The two were compared node by node
on VDD_CH with sign-off's own per-instance power (54.73 mW a partition). Both
use the kit's resistances and the same 48,350 segments, but the script's
solution carried 3.1e-14 A on the segment from the east taps (4018.30 to
4027.08 um at y 909.03), where sign-off carries 76.5 mA. The solver feeds a
pin only at grid nodes inside it, and each east tap pin (x 4029.44 to 4033.44
um) holds none, since its node was merged into the strap node at x 4027.08 um.
The rail was fed from the three north taps alone, with no message.

``scripts/ir/ir_level.tcl`` now solves each net once, gives any pin that holds
no node a feed point at its nearest node, as sign-off does, and solves again.
With sign-off's power the script then equals sign-off at every node (216,025
pin voltages and 456,324 segment currents, within the file's 1 uV), and the
tap currents add up to each rail's current.

``make ir-maps`` (commit ``20f4a20`` and later) on the routed top of
``top_route_2`` and the partition of the pipelined-grant RTL (commit
``5202710``, same grid as ``channel_route_5``), with the script's own power of
88.1 mW a partition (stated activity, typical corner) and 113 mW for the top:

=========================  ===========  ===========  =============
Figure                     Before       After        Limit
=========================  ===========  ===========  =============
Partition VDD / VSS        0.087/0.074  0.120/0.125  0.3%
Top VDD_AON                2.377%       2.377%       1.3%
Top VDD_CH                 7.817%       1.964%       1.3%
Top VSS                    11.219%      2.679%       1.3%
Sum VDD_CH                 7.930%       2.084%       1.6%
Sum VSS                    10.828%      2.804%       1.6%
=========================  ===========  ===========  =============

The east taps now carry most of the current (VDD_CH 117.8 and 123.5 mA, the
north taps 15 to 20 mA each). The remaining gap to sign-off is the power:
the stated activity gives 88.1 mW a partition, 1.69 times what the same method
gives with the partition bench's own port rates, against 54.73 mW simulated
(61.5 mW at one word per cycle). The top's figures are estimates resting on
the partition's abstract and the SRAMs' typical model. The grid of commit
``20a57c9`` (deeper north taps, VSS TopMetal2 straps of 20 um) is not yet in
a routed top.

Routed top with the VSS straps (run ir_maps_8)
----------------------------------------------

``scripts/ir/ir_maps.sh`` with ``TOP_RESULTS=build/cre_top_r22`` (run 21's
routed top with the VSS straps of ``runs/top_grid_2.rst``, judged as
``top_signoff_5``) and the partition of ``channel_route_7``, with the script's
own power: 85.3 mW a partition and 114 mW for the top's cells. The pictures
``ir_cre_*.png`` and ``ir_sum_*.png`` in this folder are from this run.

=========================  ===========  ===========  =============
Figure                     ir_maps_7    ir_maps_8    Limit
=========================  ===========  ===========  =============
Partition VDD / VSS        0.120/0.125  0.112/0.114  0.3%
Top VDD_AON                2.377%       2.121%       1.3%
Top VDD_CH                 1.964%       1.733%       1.3%
Top VSS                    2.679%       1.871%       1.3%
Sum VDD_CH                 2.084%       1.845%       1.6%
Sum VSS                    2.804%       1.955%       1.6%
=========================  ===========  ===========  =============

The straps took 0.81 points off VSS, and the run 21 top took 0.26 off
VDD_AON against ``top_route_2``. Every top rail still misses its share at
this power, worst at partition 0 and along the south band's west end, the
points farthest from the three north and two east taps; sign-off, with its
simulated power (61.5 mW a partition), reads 1.27%, 1.25% and 1.26% on the
same layout. The east taps carry most of the current (VSS 153.0 and 124.8 mA,
the north taps 27 to 40 mA).
