==========================================
Coquet-CRE integration notes
==========================================

.. sectnum::

Block
=====

Coquet-CRE is delivered as the hard block ``cre_top``, which holds four
instances of the hard partition ``cre_channel``. It sits between the four
flash channel sequencers and the LDPC decoder on its south edge and the host's
AXI4-Lite bus on its north edge. The partitions run on the switched supply
VDD_CH and the rest of the block on VDD_AON, with VSS shared. The function,
registers and ports are given in the specification and the interface
specification.

Obligations on the chip
=======================

The block relies on the chip for the items in the following table. A chip
that breaks one of them can lose or duplicate pages.

=====================  ========================================================
Item                   Obligation
=====================  ========================================================
``clk_cfg``            Rises within 100 ps of every second ``clk_core`` rising
                       edge at the block's pins, in operation. In scan shift
                       both clocks run at 25 MHz with their rising edges within
                       100 ps.
Resets                 Each reset is held low for at least four rising edges of
                       its own clock, with that clock running. At power-on
                       both resets are low together long enough to count as
                       a reset of both, and may be released in either order.
``rst_core_n``         Also resets the channel sequencers and the LDPC
                       decoder, so that no read word, status or decoder return
                       from before a core reset is delivered after it.
READ                   The channel sequencer delivers exactly 72 words on
                       ``ch*_rd`` for every READ, in command order.
PROGRAM                The sequencer returns one program status for every
                       PROGRAM that it does not cancel, with its tag, in
                       program order. A program cancelled with ``pg_abort``
                       has no status.
``ch*_pg_abort``       The sequencer cancels the program whose last word
                       carries ``pg_abort``. The page stays erased.
``dec_tx_abort``       The decoder drops the codeword whose last word carries
                       ``dec_tx_abort`` and returns nothing for it.
Decoder return         The decoder returns every codeword that it accepts, in
                       any order, as 64 words with the codeword's tag, and
                       ``dec_rx_fail`` with the last word when it cannot
                       correct it.
``vdd_ch_pgood``       Falls at least 1 us before VDD_CH leaves its operating
                       range, and rises only once VDD_CH is in range.
``vdd_ch_req``         The board switches VDD_CH on while it is high and may
                       switch it off while it is low.
=====================  ========================================================

Clocks and resets
=================

``clk_core`` runs at 133 MHz and ``clk_cfg`` at 66.5 MHz, divided from the same
source outside the block. Paths between the two clocks are timed as
synchronous paths, so the edge relation above is part of the block's timing
and cannot be relaxed by the chip.

Each reset is taken through a synchronizer in its own domain and is asserted
and released on a clock edge. The clamps and the partition resets follow the
synchronized core reset, so the partitions are isolated and reset at the
second or third ``clk_core`` edge after ``rst_core_n`` falls, on the edge at
which the top registers behind the clamps are reset. Only ``vdd_ch_req``
falls with ``rst_core_n`` at once. The effect of each reset is summarised in
the following table.

=====================  ========================================================
Reset                  Use
=====================  ========================================================
``rst_core_n`` alone   Restarts the engine. VDD_CH is requested off and the
                       walk starts again from the active bitmap when the reset
                       ends. Page pointers, completion log and bitmaps are kept,
                       and programs that the reset cut are logged as SKIPPED.
``rst_cfg_n`` alone    Resets the AXI4-Lite side with the host's bus. The
                       window is paused until the host writes ``CTRL.RESUME``.
Both                   Clears every register, including the page pointers,
                       the completion log and the window state.
=====================  ========================================================

While a domain is in reset, every ``ready`` and ``valid`` output of that
domain is low.

The page pointers, the completion log and the window state are cleared only
by a reset of both. A ``clk_cfg`` register takes the two synchronized resets
and clears this state when it finds both asserted. A synchronizer passes a
pin change on one to two periods of its own clock later, so the core reset
follows its pin within one ``clk_cfg`` cycle and the ``clk_cfg`` reset within
two. Both pins low together for at least three ``clk_cfg`` cycles (45.1 ns)
count as a reset of both, because the later assertion takes at most two
cycles and the register one more, while the earlier release takes at least
half a cycle. A core reset that ends before a ``clk_cfg`` reset begins always
counts as two resets of one domain. A ``clk_cfg`` reset followed by a core
reset counts as two when at least two ``clk_cfg`` cycles pass from the rise
of ``rst_cfg_n`` to the fall of ``rst_core_n``, because the ``clk_cfg`` reset
is released up to two cycles after its pin. Resets that come closer than
these bounds can count either way.

Power
=====

Supplies
--------

The block has no power switch. VDD_CH is switched on the board in answer to
``vdd_ch_req``, and the block isolates the partitions with clamps on VDD_AON
before it lowers the request. Both supplies are 1.2 V, so no level shifter is
used. The power intent is given in the UPF of the hand-off.

Supply taps
-----------

Each rail has its own ring around the core on TopMetal1 and TopMetal2, and
enters at five TopMetal2 taps. The taps are the block's only supply pins, and
the chip's grid must feed every one of them. They are listed in the following
table.

=========  ============  ===========  =========================================
Rail       North taps    East taps    Supplies
=========  ============  ===========  =========================================
VDD_CH     3             2            the four partitions and their SRAMs
VDD_AON    3             2            the top, its SRAMs and every clamp
VSS        3             2            both domains, joined in metal
=========  ============  ===========  =========================================

The taps lie on the north and east edges. Their centres and sizes are given
in the following table, measured from the south-west corner of the die of
4,025.28 x 2,067.66 um.

=========  ==================================  ====================  ====================
Rail       North taps (x)                      East taps (y)         Width x height
=========  ==================================  ====================  ====================
VDD_CH     644.55, 1,995.80, 3,347.05 um       908.03, 1,268.03 um   north 10 x 8 um,
                                                                     east 4 x 16 um
VDD_AON    671.55, 2,022.80, 3,374.05 um       291.35, 1,071.35 um   north 8 x 8 um,
                                                                     east 4 x 4 um
VSS        658.55, 2,009.80, 3,361.05 um       932.69, 1,352.69 um   north 10 x 8 um,
                                                                     east 4 x 20 um
=========  ==================================  ====================  ====================

The east taps of VDD_CH and VSS lie within the height of the partition row,
and those of VDD_AON near the middle of the south band and of the row.

Power sequence
--------------

The block powers the partitions up when a window or BIST starts. It raises
``vdd_ch_req``, waits for ``vdd_ch_pgood``, and then releases the partition
resets, clocks and isolation in turn. It lowers ``vdd_ch_req`` when the window
is done. A fall of ``vdd_ch_pgood`` at any time closes isolation and resets
the partitions in the same cycle, well inside the warning that the board
gives. Relocation resumes after the next power-up.

Pins
====

South pin order
---------------

The south edge carries the channel and decoder-link ports in the order of the
sequencers' and decoder's port lists. The groups are placed from west to east
as in the following table. Pins are numbered from 0 at the west end, and x is
the pin centre from the die's west edge in run ``top_route_2``.

============  =========  ========  ==================  =================  ===========  ===========
Group         First pin  Last pin  First port          Last port          West x (um)  East x (um)
============  =========  ========  ==================  =================  ===========  ===========
Channel 0     0          217       ``ch0_rd_data[0]``  ``ch0_sts_ready``  495.36       703.68
Channel 1     218        435       ``ch1_rd_data[0]``  ``ch1_sts_ready``  1440.00      1648.32
Decoder link  436        583       ``dec_tx_data[0]``  ``dec_rx_fail``    1945.92      2087.04
Channel 2     584        801       ``ch2_rd_data[0]``  ``ch2_sts_ready``  2951.04      3159.36
Channel 3     802        1019      ``ch3_rd_data[0]``  ``ch3_sts_ready``  3328.32      3536.64
============  =========  ========  ==================  =================  ===========  ===========

The pins of a group stand at a pitch of 0.96 um. The full order, pin by
pin with its direction, layer and x, is kept in ``doc/pin_order.csv``, which
``make pin-order`` writes from the routed top. ``make pin-order-check``
fails when the committed file and the layout differ.

Within a group the ports follow each other in the order below, and within a
bus bit 0 is the westmost pin. The order inside a channel group is given in
the following table, counted from the group's first pin.

====================  =========  ========  =====
Port                  First      Last      Dir
====================  =========  ========  =====
``ch*_rd_data``       0          63        in
``ch*_rd_valid``      64         64        in
``ch*_rd_ready``      65         65        out
``ch*_pg_data``       66         129       out
``ch*_pg_valid``      130        130       out
``ch*_pg_ready``      131        131       in
``ch*_pg_last``       132        132       out
``ch*_pg_abort``      133        133       out
``ch*_cmd_data``      134        173       out
``ch*_cmd_valid``     174        174       out
``ch*_cmd_ready``     175        175       in
``ch*_sts_data``      176        215       in
``ch*_sts_valid``     216        216       in
``ch*_sts_ready``     217        217       out
====================  =========  ========  =====

The order inside the decoder-link group is given in the following table,
counted from the group's first pin.

====================  =========  ========  =====
Port                  First      Last      Dir
====================  =========  ========  =====
``dec_tx_data``       0          63        out
``dec_tx_valid``      64         64        out
``dec_tx_ready``      65         65        in
``dec_tx_last``       66         66        out
``dec_tx_abort``      67         67        out
``dec_tx_tag``        68         73        out
``dec_rx_data``       74         137       in
``dec_rx_valid``      138        138       in
``dec_rx_ready``      139        139       out
``dec_rx_last``       140        140       in
``dec_rx_tag``        141        146       in
``dec_rx_fail``       147        147       in
====================  =========  ========  =====

The pins are on Metal2. Their positions are those of the block's LEF.

North and west edges
--------------------

The north edge carries the 120 AXI4-Lite pins, ``irq``, ``vdd_ch_req``,
``vdd_ch_pgood``, ``rst_core_n`` and ``rst_cfg_n``. The resets enter there,
next to the power sequencer, because ``rst_core_n`` lowers ``vdd_ch_req``
without a synchronizer. The west edge carries ``clk_core``, ``clk_cfg``,
``test_mode``, ``scan_en``, ``scan_in[19:0]`` and ``scan_out[19:0]``.

Port timing
===========

Port budgets count from the mean arrival of the port's clock at the block's
registers. For an input the budget is the latest time after the clock edge at
which the chip's data is stable, and the data may change from the edge on. For
an output the budget is the time that the chip needs before the next edge,
and the block holds the data until the edge. The budgets are given in the
following table.

=================================  ==========  ================================
Ports                              Clock       Budget
=================================  ==========  ================================
``ch*``                            clk_core    2.7 ns
``dec_*``                          clk_core    4.1 ns
``s_axi_*``, ``irq``               clk_cfg     6.8 ns
``scan_*``, ``test_mode``          own chain   25% of the period (10 ns at
                                   clock       25 MHz)
``vdd_ch_pgood``                   none        asynchronous, into a
                                               synchronizer
``vdd_ch_req``                     none        7.518 ns at most from its
                                               register, read asynchronously
``rst_core_n``, ``rst_cfg_n``      none        asynchronous, into a
                                               synchronizer
=================================  ==========  ================================

Scan chains 0 to 18 shift on ``clk_core`` and chain 19 on ``clk_cfg``.

Host programming
================

Completion log
--------------

Only failed pages and SKIPPED entries raise an interrupt (``IRQ.PAGE_FAILED``
and ``IRQ.SKIPPED``), and no interrupt announces a RELOCATED entry. The host
polls ``LOG_COUNT`` and drains the log during a window. Four channels at 72
cycles per codeword end one page every 18 ``clk_core`` cycles, so the host
must read ``LOG_DATA0`` and ``LOG_DATA1`` and write ``LOG_POP`` within 9
``clk_cfg`` cycles per entry to keep that rate. A register access takes three
``clk_cfg`` cycles, so this leaves no gap between accesses made one after
another. A slower host slows relocation to its own rate, and a full log stops
it, with nothing lost.

Test
====

Scan
----

In operation ``test_mode`` and ``scan_en`` must be held at 0. For scan test
the tester holds ``test_mode`` at 1, runs both clocks at 25 MHz and shifts with
``scan_en`` at 1. Capture is launched on capture with ``scan_en`` static.
Chains ``4 i`` to ``4 i + 3`` run through ``g_partition[i].u_channel``, and chains 16 to 19
through the top.

While ``test_mode`` is 1, the power sequencer is bypassed. ``vdd_ch_req`` is
held at 1, so the board must power VDD_CH for the whole test, isolation is
open, the partition clocks run, and every internal reset follows its reset
pin. The tester must therefore hold ``rst_core_n`` and ``rst_cfg_n`` high
while it shifts.

Memory BIST
-----------

Every SRAM has a march engine. The host starts all eleven together with
``BIST_CTRL.START`` and reads the result in ``BIST_STATUS``, with ``IRQ.BIST``
at the end. A start is refused while a window is active or pages are still in
flight. BIST holds VDD_CH on while it runs and reports ABORTED if
``vdd_ch_pgood`` falls.

A march leaves every word at 0. Both bitmaps must therefore be loaded again
after BIST, before the next window is started.

Hand-off
========

Views
-----

``make handoff`` writes the views of both levels to ``build/handoff`` from
the routed databases that the sign-off reads, and builds no level itself, so
a missing database fails its first step. In run ``handoff_2`` the
partition's views came from run ``channel_route_7`` (signed off) and the
top's from run ``top_route_9`` (run 27), whose sign-off run
``top_signoff_8`` ends SIGNOFF FAIL on setup (-0.177 ns) and one antenna
net; all 26 views were written and checked. (``handoff_1`` had taken the
top from run 24.) The views of each level are given
in the following table, where ``L`` stands for ``cre_channel`` or
``cre_top``. Each Liberty model is timed on the SPEF of its own corner, and
the fast one reads the kit's SRAM models at -55 C.

=========  =========================  =====================  =========  ================================
View       File                       Corner                 Mode       Made by
=========  =========================  =====================  =========  ================================
GDS        ``L.gds``                  none                   none       flow, library cells merged again
LEF        ``L.lef``                  none                   none       ``make handoff``
Liberty    ``L_slow.lib``             slow, 1.08 V, 125 C    ``func``   ``make handoff``
Liberty    ``L_typ.lib``              typical, 1.20 V, 25 C  ``func``   ``make handoff``
Liberty    ``L_fast.lib``             fast, 1.32 V, -40 C    ``func``   ``make handoff``
Netlist    ``L.v``                    none                   none       ``make handoff``
Netlist    ``L.supply.v``             none                   none       ``make handoff``
SPEF       ``L_typ.spef``             typical                none       flow's final extraction
SPEF       ``L_slow.spef``            slow                   none       ``make handoff``
SPEF       ``L_fast.spef``            fast                   none       ``make handoff``
SDC        ``L.func.sdc``             every corner           ``func``   committed
SDC        ``L.shift.sdc``            every corner           ``shift``  committed
UPF        ``cre_top.upf``            none                   both       committed
Pin order  ``cre_top_pin_order.csv``  none                   none       ``make pin-order``
IR maps    ``runs/ir_*.png``          typical                ``func``   ``make ir-maps``
=========  =========================  =====================  =========  ================================

The last step of ``make handoff`` lists every file of the table but the IR
maps and fails on any that is missing or empty. ``make handoff-bad`` shows
that each check of the hand-off rejects its case from ``tests/cases``.

Layout
------

Each GDS stands alone. The top's contains the partition's layout and both
SRAM sizes, and the SRAMs are read from the installed kit when the hand-off
is built. The flow's own merge adds the cells of every file to those of the
same name, so a cell that two files hold carries the shapes of both. In the
top these are the standard cells inside the partition's layout, the vias of
both levels, and SRAM subcells that the kit's 256x32 and 256x64 layouts name
alike with different via subcells and label alignments. The hand-off reads
each source over the routed layout so that it replaces such cells, in this
order: the partition's hand-off GDS, the kit's SRAM layouts, the kit's
standard cells. The 256x64 SRAM of the top therefore uses the 256x32 file's
copy of the shared subcells. The build fails unless the result has the same
polygons on every layer and the same labels as the routed layout, every SRAM
and the partition match their source files in the same way, and no
referenced cell is without layout. The kit's SRAM layouts hold four empty placeholder cells
(``RM_IHPSG13_1P_BITKIT_16x2_CORNER``, ``_EDGE_TB``, ``_LE_con_corner`` and
``_LE_con_edge_lr``). They are kept as the kit delivers them and are the
only cells without layout.

Abstracts and antenna protection
--------------------------------

Each abstract obstructs every layer that its level uses, over the whole
outline, and gives its signal pins on Metal2 to Metal4. The supply pins are
given in the following table. The build fails unless every supply port of
the layout is a pin of the abstract with exactly the layout's shapes on its
layer and none on another, and unless each rail of the top has five.

================  ===========  ==========  ====================================
Level             Pin          Layer       Shapes
================  ===========  ==========  ====================================
``cre_channel``   VDD          TopMetal1   18 straps
``cre_channel``   VSS          TopMetal1   17 straps
``cre_top``       VDD_CH       TopMetal2   5 taps, 3 north and 2 east
``cre_top``       VDD_AON      TopMetal2   5 taps, 3 north and 2 east
``cre_top``       VSS          TopMetal2   5 taps, 3 north and 2 east
================  ===========  ==========  ====================================

The top's abstract gives each tap at the position and size listed under
Supply taps.

The abstracts carry no antenna values, so a chip's antenna check sees neither
the gate area behind a pin nor the diffusion of a driver. Inside the top,
every input pin of a partition has an antenna diode (``sg13g2_antennanp``)
placed beside it, 528 in all, and every output pin of a partition drives only
its clamp gate, placed next to the pin. The nets between the top's ports and
its cells were checked and repaired with the top, and 94 of its 612 input
ports carry a diode from that repair. The chip must place a diode next to
every input port of the top on the net that drives it, because the chip's
wire on that net charges gates of the top that its check cannot see. The
output ports need nothing from the chip, since a check that sees no driver
diffusion is cautious on those nets.

Timing models
-------------

The models are written from the functional constraints of each level with no
driving cell on its clock ports (``clk_core``, and ``clk_cfg`` at the top),
so that the chip's clock tree alone sets the clock's arrival at the pin.
The constraints are derived from the committed files when the hand-off is
built, by turning every ``set_driving_cell`` on ``[all_inputs]`` into one on
``[all_inputs -no_clocks]``. The partition's constraints already leave the
clock port undriven for a timing view. Each session writes back the
constraints that it read, and the build fails if a clock port still has a
driving cell. Each corner is written in a session of its own, on that
corner's SPEF, with the clock propagated and no source latency. The top's
model reads the partition's model of the same corner.

Netlists and parasitics
-----------------------

Both netlists leave out the fill cells and keep the antenna diodes, unlike
the flow's own final netlist. The SPEF names the diodes' pins as nodes of the
nets that they protect, so a netlist without them leaves those nets partly
annotated. The build reads each level's netlist with its typical SPEF and
fails on any driver that is partly annotated, or not annotated while it has a
load. The drivers without parasitics are the clock tree's dummy loads (88
in the partition, 586 in the top), the top's 26 unread inputs, and the
partitions' verdict outputs (``vd_*``, 32 pins), which the top leaves open.
``L.supply.v`` adds the supply pins of every cell and of the level.

The typical SPEF is the flow's extraction with the kit's rules. The slow and
the fast SPEF carry the same values with the capacitance unit of the header
set to 1.12 pF and 0.88 pF, as the sign-off's own extraction does for those
corners. Resistance is the same at every corner.

Constraints and power intent
----------------------------

The SDC of each mode is the committed file that the sign-off reads. It
sources the sign-off tool's ``sdc.tcl`` for the mean clock arrival that its
port budgets count from, so a chip that times the block from its SDC needs
that file or must give each budget against the clock's mean arrival at the
block's registers. The UPF is the project's own and is checked against the
synthesized top.
