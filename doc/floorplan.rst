==========================================
Coquet-CRE floorplan derivations
==========================================

.. sectnum::

Basis
=====

The floorplan follows the data flow. Each channel partition takes its read
stream and returns its verdict and outbound stream across its south edge, and
the top places each channel's clamps, port registers and crossbar column in a
band under the partition row. The north band holds the units that the host
and the power sequencer drive.

Figures marked as estimates rest on the planned cell counts and on hand
calculation. Each is replaced by the figure of the run that first measures it.
No run has replaced one yet. Sizes from a LEF and targets from the
specification are exact.

Partition
=========

Core size
---------

The partition outline is 1.3 times as tall as wide at 52% utilization of the
routed design, counting standard cells without fill and both SRAMs against
the core area. The routed cell area is predicted from synthesis as

   A_cells = (A_synth + 14.5 um2 x N_flops) x 1.320

where 14.5 um2 is the scan multiplexer added to each flop and the factor 1.320
covers the clock tree, buffering and repair. The plan's factor of 1.2 gave a
routed utilization of 55.97% (run ``channel_route_4``). The growth measured
there, 1.34 (350,776 um2 routed against 261,097 um2 of cells and scan
multiplexers), gave 51.08% on run ``channel_route_7`` once the clock tree and
the partition's logic had changed; the growth measured on that run, 1.303,
gave 52.50% on run ``channel_route_9``, whose scan enable tree by position has
stronger buffers than the placement repair's chain. 1.320 is the growth
measured on run ``channel_route_9`` (345,064 um2 routed against 261,365 um2).
The derivation is given in the following table.

==============================  =====================  =======================
Quantity                        Value                  Source
==============================  =====================  =======================
Routed cell area A_cells        300,000 um2            estimate
SRAM (784.48 x 118.78 um)       93,180.5 um2 each      LEF
Two SRAMs                       186,361 um2            LEF
Core (A_cells + SRAMs) / 0.52   935,310 um2            estimate
Width sqrt(core / 1.3)          848 um                 estimate
Height 1.3 x width              1,102 um               estimate
==============================  =====================  =======================

The flow holds the die, rather than the core, at 1.3 times as tall as wide. It
adds a pin margin of 16 sites (7.68 um) at each side and two rows (7.56 um) at
the top and bottom, and keeps the core to whole sites of 0.48 um and rows of
3.78 um. The outline that results is given in the following table.

==============================  =====================  =======================
Quantity                        Value                  Source
==============================  =====================  =======================
Core                            846.24 x 1,103.76 um   estimate
Die                             861.60 x 1,118.88 um   estimate
Die aspect                      1.299                  estimate
Utilization of the core         52.1%                  estimate
==============================  =====================  =======================

The first synthesis gives A_synth and N_flops, and its figures replace the
estimate of 300,000 um2. With A_synth = 225,702 um2 and 2,441 flops, the flow
sets a die of 904.32 x 1,175.58 um (core 888.96 x 1,160.46 um). The routed
partition on it (run ``channel_route_5``) has 350,780 um2 of cells without
fill and a utilization of 52.07%.
At commit ``0ace3fe``, with A_synth = 225,927 um2, 2,444 flops and the growth
of 1.320, the flow sets a die of 900.00 x 1,171.80 um (core 884.64 x
1,156.68 um). The routed partition on it (run ``channel_route_11``) has
345,450 um2 of cells without fill and a utilization of 51.97%.

SRAM columns and regions
------------------------

Both SRAMs are turned to stand as columns 118.78 um wide and 784.48 um tall.
They are placed flush with the north edge, one against the west and one
against the east core edge. The west SRAM is turned R90 so that its pins face
east, and the east SRAM is its mirror image with its pins facing west, so both
pin edges face the datapath between them. The regions that result are given
in the following table.

===============================  ====================  ========================
Region                           Size                  Contents
===============================  ====================  ========================
SRAM columns                     118.78 x 784.48 um    slot buffer
                                 each
Between the columns              609 x 784 um          rotators, accumulators,
                                                       zero-detect
South band                       848 x 300 um          ingress, descrambler,
                                                       outbound path and port
                                                       registers
===============================  ====================  ========================

The columns end 319.3 um above the core's south edge, which leaves 19.3 um
above the south band, more than the SRAM keep-out of 10 um. The standard-cell area outside
the SRAMs is 748,000 um2, so the estimated
cells fill about 40% of it. The south band is kept next to the ports because
every input word fans out from the descrambler to the rotators and to the
slot write path, and the outbound stream runs from the SRAM output registers
to ``ob``.

Pin sides
---------

Each pin faces the top unit that drives or takes it. The data ports face the
south band, where the clamps, port registers and crossbar column stand. The
clock, reset and memory test ports come from the power sequencer and the BIST
controller in the north band and enter between the SRAM columns. The scan
ports come from the west pins of the top and enter below the west SRAM. The
supply pins are the TopMetal1 straps of the partition's grid. The pins are
placed as in the following table.

=======  ==================================================  ========
Edge     Ports, in order                                     Pins
=======  ==================================================  ========
South    ``rd_*``, ``desc_*``, ``vd_*`` and ``idle``,        211
         ``req_*`` and ``gnt_*``, ``ob_*``
North    ``clk_core``, ``rst_core_n``, ``bist_*``            7
West     ``scan_en``, ``test_mode``, ``scan_in``,            10
         ``scan_out``
East     none                                                0
Total                                                        228
=======  ==================================================  ========

The 211 south pins are spread over the die width less 20 um at each end, at
about 3.7 um, which is more than eight Metal2 tracks of 0.42 um.

Port budgets
------------

Every partition output comes from a register, and every partition input goes
to a register after at most two levels of logic. Except for the read stream,
the top registers every partition output after its clamp and drives every
partition input from a register, so such a path has a register at each end,
and the 7.268 ns left of the period after the setup uncertainty is split
between the two levels. The outside of the partition gets 3.0 ns for inputs
and for outputs, against the mean arrival of ``clk_core`` at the partition's
registers, and the partition keeps 4.27 ns.

The top's part of an output path runs from the partition pin through the clamp
and a buffered wire of up to about 400 um to a port register in the south
band. The top's part of an input path runs from a top register through a
buffered wire and the clamp to the partition pin. Both are given in the
following table, with cell delays from the slow-corner Liberty under lumped
loads of 20 fF at a register output and 80 fF on the wire.

======================================  ===========  ==========  ==========
Segment                                 Output path  Input path  Source
======================================  ===========  ==========  ==========
Clock to Q (``sg13g2_sdfrbpq_1``)       in the       0.38 ns     estimate
                                        partition
Buffer and wire (``sg13g2_buf_4``)      0.25 ns      0.25 ns     estimate
Clamp (``sg13g2_and2_1``)               0.20 ns      0.20 ns     estimate
Setup (``sg13g2_sdfrbpq_1``)            0.37 ns      in the      estimate
                                                     partition
Port register skew, 2 x 0.30 ns         0.60 ns      0.60 ns     sign-off
                                                                 limit
Top's part                              1.42 ns      1.43 ns     estimate
Budget                                  3.0 ns       3.0 ns
======================================  ===========  ==========  ==========

The top keeps about 1.6 ns for detours and repair buffers, and the partition
needs only a clock-to-Q or two gates and a setup time in its 4.27 ns. The
split is checked by the flat timing across the hierarchy.

The read stream has no top register. ``chN_rd_data`` and ``chN_rd_valid`` run
from the top's pins through an input buffer and the input clamp to the
partition, and the partition's ``rd_ready`` runs through the output clamp and
an OR gate with the owed-word drain to ``chN_rd_ready``. The outside of these
partition ports is therefore the top's port budget of 2.7 ns, plus the top's
path, plus the offset between the top's port reference (the mean arrival of
``clk_core`` at the top's registers) and the mean arrival at the partition's
registers. The following table gives them as measured on the top's global
route of run 31, at the slow corner with placement parasitics, with a mean
insertion of 1.49 ns inside the partition.

=======  ==============  ==============  ==============  ==============
Channel  Input path      Input outside   Output path     Output outside
=======  ==============  ==============  ==============  ==============
0        1.083 ns        4.330 ns        1.132 ns        3.552 ns
1        0.933 ns        4.021 ns        0.893 ns        3.489 ns
2        1.150 ns        4.134 ns        1.680 ns        4.391 ns
3        0.887 ns        3.663 ns        1.308 ns        4.249 ns
=======  ==============  ==============  ==============  ==============

The partition is signed off with 4.4 ns outside ``rd_data`` and ``rd_valid``
and 4.5 ns outside ``rd_ready``. It keeps 2.87 ns for the read inputs, which
reach the ingress registers through the accept logic, and 2.77 ns for
``rd_ready``, which comes from a register.

Top
===

Outline
-------

The four partitions stand in a row, channel 0 at the west, with plain routing
channels of at most 40 um between them. The row sets the width, and the
target of about twice as wide as tall sets the height. The estimated and the
built outline are given in the following table.

===============================  ===============  ===============  =====================
Item                             Estimate         Built            Source of the built
===============================  ===============  ===============  =====================
Partitions                       4 x 861.6 um     4 x 904.32 um    routed partition
Channels                         3 x 40 um        3 x 40 um        specification
End margins                      2 x 132 um       2 x 148.08 um    width less the row
Width                            3,830 um         4,033.44 um      ``outline.tcl``
Partition row                    1,119 um         1,175.58 um      routed partition
South band                       420 um           453.6 um         120 rows
North band                       381 um           329.0 um         ``config.mk``
Height                           1,920 um         2,071.44 um      ``outline.tcl``
Aspect                           1.99             1.947            die
===============================  ===============  ===============  =====================

The built column is that of run 27 on the partition of ``channel_route_7``.
On the partition of ``channel_route_11`` (900.00 x 1,171.80 um) the outline
keeps the core at least twice as wide as tall by widening the end passages,
since the global placer gives the x axis twice the bins only from a ratio of
2 (``runs/top_flow_14.rst``): run 30 has a die of 4,025.28 x 2,067.66 um and
a core of 3,909.12 x 1,954.26 um. It has not been routed.

The south band was built at 120 rows, because at 100 rows its middle placed
at 76% density and overflowed in global routing.

The end margins carry the TopMetal1 rails and the traffic between the bands
at the ends of the row. The south band holds each channel's clamps, port
registers, command merge and crossbar column under its partition, and the
decoder link, the re-encoder and its SRAM under partitions 1 and 2. It is the
taller band because the crossbar's buses from each partition to every
target channel run along it. The north band holds the AXI4-Lite registers,
both bitmap SRAMs, the scheduler, the power sequencer and the BIST controller
by the north pins, and it drives the partitions' clock, reset and BIST pins
from above.

The top's own logic is small for this outline. With 16,000 cells at the
partition's 21.4 um2 per routed cell (343,000 um2) and 192,000 um2 of SRAMs,
the two bands are about 17% full. The outline is therefore set by the
partition row and the aspect target.

South edge pins
---------------

The south edge carries every channel port and the decoder link. Its pins are
counted in the following table.

=========================  ================  ==========  =========
Interface                  Pins              Instances   Total
=========================  ================  ==========  =========
Read stream ``rd``         66                4           264
Program stream ``pg``      68                4           272
Command ``cmd``            42                4           168
Status ``sts``             42                4           168
Decoder request ``tx``     74                1           74
Decoder return ``rx``      74                1           74
Total                                                    1,020
=========================  ================  ==========  =========

The pins are on Metal2, whose tracks lie every 0.42 um (the technology LEF
pitch is 0.48 um). At one pin every second track, 1,020 pins take 857 um of
the 3,830 um edge, or 979 um at the LEF pitch. Each channel group of 218 pins
takes 183 um under its 848 um partition, and the 148 decoder-link pins take
124 um across the channel between partitions 1 and 2. The south edge
therefore holds its pins at less than a quarter of its length.

The north edge carries 125 pins on Metal2 and the west edge 44 pins on Metal3
(0.48 um tracks), both far below their capacity.

Traffic between the bands
-------------------------

Top signals never cross a partition, so every signal between the north band
and the south band or the partitions' south pins runs on Metal2 and Metal4
through the three channels or past the ends of the row. The partitions'
clock, reset and BIST pins face the north band and take no part in it. The
signals are counted in the following table.

=========================================  ===========  =========
Group                                      Per channel  Total
=========================================  ===========  =========
Descriptors to the partition               34           136
READ commands to the command merge         42           168
Program statuses to the scheduler          42           168
Verdicts                                   8            32
Idle and owed-words flags                  2            8
Re-encoder BIST run, done and pass                      3
Isolation, power loss, powered                          3
Entry events and target look-up                         50
Page allocation toggles                                 12
``NEXT_PAGE`` and ``LAST_PAGE`` values     48           192
Total                                                   772
=========================================  ===========  =========

The count holds if the page pointer registers are placed with the AXI4-Lite
registers in the north band. Placed by the crossbar, they let the AXI write
data and read-back (about 70 signals) cross instead of the 192 pointer bits,
and the total falls to about 650. The traffic is therefore about 650 to 770
signals, and 690 is the planning figure.

The capacity of the passages is given in the following table, in Metal2 and
Metal4 tracks at 0.42 um.

=========================  ==========  ============
Passage                    Width       Tracks
=========================  ==========  ============
West end                   132 um      628
Channel 0 to 1             40 um       190
Channel 1 to 2             40 um       190
Channel 2 to 3             40 um       190
East end                   132 um      628
Total                                  1,826
=========================  ==========  ============

The whole traffic needs 36% to 42% of these tracks. Channels 0 and 3 reach
the ends of the row, while channels 1 and 2 must pass through the three inner
channels. With their share of the common groups they send about 290 signals,
or 390 with the page pointers, which is 51% or 68% of the 570 inner tracks. The inner channels are the tightest point of the
top, and a partition keep-out wider than a few microns lowers their capacity
further. The first global route of the top replaces these figures.

Power grid and taps
-------------------

Each rail has a ring of 12 um on TopMetal1 and TopMetal2, and the rings stand
3 um apart from 4 um outside the core. TopMetal1 runs north to south in
groups of VDD_CH (10 um), VSS (10 um) and VDD_AON (8 um), 4 um apart, every
sixteenth of the partition step (58.75 um), with one group in the middle of
every channel. TopMetal2 runs east to west over the whole core every 60 um,
with straps of VDD_CH (16 um), VSS (20 um) and VDD_AON (4 um), 6.66 um apart.
The routing stage widens the VSS straps over the partition row and adds VSS
straps on TopMetal1 where a gap allows.

Each rail enters at three north and two east taps on TopMetal2. A north tap
carries the rail's TopMetal1 strap nearest to a sixth, a half or five sixths
of the die width on to the north edge, and ends in a pin 8 um deep over it.
An east tap carries the rail's TopMetal2 strap nearest to the planned height
on to the east edge, and its pin is 4 um deep and as tall as that strap. The
east taps of VDD_CH and VSS feed the partition row. Those of VDD_AON feed the
south band, which holds the clamps, crossbar, decoder link and re-encoder,
and the middle of the row. The planned and built heights are given in the
following table, for the die of 4,025.28 x 2,067.66 um, whose core starts
56.70 um above its south edge and whose partition row runs from 510.30 to
1,682.10 um.

=========  ===================================  ===================  =====================  ==========
Rail       Planned height                       Planned              Built (centre)         Pin height
=========  ===================================  ===================  =====================  ==========
VDD_CH     a third and two thirds of the row    900.9, 1,291.5 um    908.03, 1,268.03 um    16 um
VSS        60 um above those of VDD_CH          960.9, 1,351.5 um    932.69, 1,352.69 um    20 um
VDD_AON    middle of the south band and of      283.5, 1,096.2 um    291.35, 1,071.35 um    4 um
           the row
=========  ===================================  ===================  =====================  ==========

Since every rail has a strap every 60 um, an east tap stands at most 30 um
from its planned height, and ``make check-targets`` fails a tap that stands
farther.

IR drop
=======

The limit is 2% on each rail at 1.25 times the power of the peak workload,
with all four channels relocating at full rate and cross-channel and decoder
traffic. Static drop scales with current, so the limit is 2% / 1.25 = 1.6% at
the workload power that sign-off uses. The share of each level is given in
the following table.

=====================  ==========  ==========  ================================
Level                  Share       At 1.2 V    Rails
=====================  ==========  ==========  ================================
Partition              0.3%        3.6 mV      VDD_CH, VSS
Top                    1.3%        15.6 mV     VDD_CH, VDD_AON, VSS
Sum at workload        1.6%        19.2 mV
At 1.25 x workload     2.0%        24.0 mV
=====================  ==========  ==========  ================================

The drops add along VDD_CH and VSS. A partition's current enters at the
VDD_CH taps, crosses the top's TopMetal2 and TopMetal1 grid to the
partition's TopMetal1 pins, and then runs down the partition's own grid to its
cells, returning on VSS the same way. A cell therefore sees the top's drop to
the partition pins plus the partition's own. Each level's analysis feeds its
own supply pins at the nominal voltage, so each sees only its share.

The top takes the larger share because it carries the current of all four
partitions along the row on TopMetal2 from taps on two edges, while inside a
partition the current reaches every cell from TopMetal1 straps spread over
its whole area. VDD_AON exists only in the top and is held to the top's 1.3%.
The drops come from the IR maps of the first full pass.
