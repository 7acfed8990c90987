==========================================
Coquet-CRE copyback relocation engine
==========================================

.. sectnum::

.. contents::
   :depth: 2

Overview
========

Coquet-CRE is the copyback relocation engine of a radiation-tolerant
satellite-recorder flash controller. It reads the valid pages of four flash
channels, checks the LDPC syndrome of every codeword as it streams in, and
programs clean codewords to their new page on the same or another channel.
A codeword whose syndrome is not zero is sent to the controller's LDPC
decoder, and the corrected data that comes back is re-encoded and programmed
in the same way.

The design is implemented in IHP SG13G2 as two hardened levels. The channel
partition ``cre_channel`` is placed four times (``g_partition[0].u_channel`` to
``g_partition[3].u_channel``) on the switched supply VDD_CH. The top ``cre_top`` holds the
scheduler, crossbar, decoder link, re-encoder, registers and power sequencer
on the always-on supply VDD_AON.

The main figures are given in the following table.

=============================  =================================================
Item                           Value
=============================  =================================================
Core clock ``clk_core``        133 MHz (7.518 ns)
Configuration clock            ``clk_cfg``, 66.5 MHz (15.036 ns), synchronous
Scan shift                     25 MHz (40 ns) on both clocks
Codeword                       576 bytes, 72 words of 64 bits
Partition input rate           one word per cycle, 72 cycles per codeword
Verdict latency                5 cycles, 6 at most
Slots per partition            7, in two 256x64 SRAMs
SRAMs                          11 (8 in the partitions, 3 in the top)
Planned size                   14,000 cells per partition, 40,984 in the top
=============================  =================================================

Clocks, resets and modes
========================

Clocks
------

Both clocks come from one source. ``clk_cfg`` is ``clk_core`` divided by two
outside the block, and its rising edge arrives within 100 ps of every second
``clk_core`` rising edge at the pins. Paths between the two clocks are timed
as synchronous paths, with the 100 ps added to the uncertainty between them.
Every event that passes between the domains is a level or a toggle, never a
one-cycle pulse, because a ``clk_cfg`` pulse lasts two ``clk_core`` cycles and
a ``clk_core`` pulse can fall between two ``clk_cfg`` edges.

The clocks are listed in the following table.

=============  ==============  ===========  ===================================
Clock          Function mode   Shift mode   Domain
=============  ==============  ===========  ===================================
``clk_core``   7.518 ns        40 ns        partitions, scheduler, crossbar,
                                            decoder link, re-encoder, power
                                            sequencer, BIST
``clk_cfg``    15.036 ns       40 ns        AXI4-Lite registers, page
                                            pointers, completion log
=============  ==============  ===========  ===================================

Uncertainty is 0.25 ns for setup and 50 ps for hold in every mode.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low. Each is taken through a
two-stage synchronizer in its own domain, so that it is asserted and released
on a clock edge. Synchronous assertion is needed because the bitmap SRAMs and
the ``clk_cfg`` registers must survive a core reset, and an asynchronous
assertion close to a clock edge can corrupt the write that the SRAM or the
register samples at that edge. The clamps and the partition resets follow
the synchronized core reset too. They close on the edge at which every
register behind the clamps is reset, so that no register samples a clamp
output that changes at the phase of the pin and passes a mix of old bits and
zeros on to a bitmap SRAM or a ``clk_cfg`` register. Only ``vdd_ch_req``
falls with ``rst_core_n`` at once, since no register samples it.

Each reset must be held low for at least four edges of its own clock, with
that clock running, because assertion passes through the synchronizer. The
partitions are isolated and reset at the second or third ``clk_core`` edge
after ``rst_core_n`` falls.

A third reset, the retained reset, clears the page pointers, the completion
log and the window state. It is a ``clk_cfg`` register that samples the two
synchronized resets, so neither pin reaches a gate. It asserts at the first
``clk_cfg`` edge that finds both synchronized resets asserted, and releases at
the first that finds either of them released. A reset of one domain alone
therefore never loses the retained state, and after a reset of both the
retained registers are released before the host can first write them. The
integration notes give how long both pins must be low together to count as a
reset of both.

The effect of each reset alone is given in the following table.

======================  ======================================================
Reset                   Effect
======================  ======================================================
``rst_core_n`` alone    Clears the scheduler, in-flight table, crossbar,
                        decoder link, re-encoder and power sequencer. VDD_CH
                        is requested off, and the partitions are reset and
                        isolated. Window state, page pointers, completion log
                        and bitmaps are kept. Programs that the reset cut are
                        logged as skipped. After the reset the engine powers
                        the partitions up again and walks the active bitmap
                        from row 0. A BIST run ends with ``BIST_STATUS``
                        cleared and no ``IRQ.BIST``.
``rst_cfg_n`` alone     Clears the AXI4-Lite interface, the interrupt enables
                        and status, and any bitmap access in progress. Page
                        pointers, completion log, window state and bitmaps
                        are kept. An active window is paused: no new read is
                        issued and no new grant is given until the host
                        writes ``CTRL.RESUME``. Transfers already granted
                        finish. A BIST run goes on and reports its result
                        in ``BIST_STATUS``, with ``IRQ.BIST`` unless it ends
                        during the reset.
both                    Every register takes its reset value.
======================  ======================================================

No port accepts a transfer while the logic behind it is in reset. Every
``ready`` and ``valid`` output of a domain is low while the domain is in
reset. The edges at which this starts and ends are given in the interface
specification, section Resets at the ports. The chip resets the channel
sequencers and the LDPC decoder with ``rst_core_n`` (see the integration
notes), so no read word, status or decoder return of before the reset is
delivered after it.

Each domain sees the other's reset. While the core is in reset, the
``clk_cfg`` side realigns its copies of the core's toggles to their reset
value, and answers with SLVERR a bitmap access not yet carried out. The
``clk_cfg`` copies are on the retained reset, so a reset of ``clk_cfg`` alone
neither takes nor loses a core event, and an event that the core sent during
it is taken when it ends. An event whose effect must survive a core reset is
acknowledged before the core acts on it (see page allocation and outcomes).

The ``clk_cfg`` side reads the core reset as ``core_in_reset``, a ``clk_cfg``
register of its own that is set together with the synchronized core reset and
cleared at the first ``clk_cfg`` edge that finds the reset released. Its only
loads are the ``clk_cfg`` units, so it is placed beside them, and their paths
from it have a ``clk_cfg`` period. The release of the synchronized reset
reaches it as a recovery path of one ``clk_core`` period. The start of a core
reset is seen at the same ``clk_cfg`` edge as the synchronized reset, and its
end one ``clk_cfg`` edge later. This changes no outcome, for the following
reasons.

* Every event from the core is a toggle that is compared as a level. While
  ``core_in_reset`` is set, each acknowledge is held at the reset value, which
  every toggle of the core also has after a reset. A toggle that the core
  flips in the extra cycle therefore stays pending and is taken at the next
  edge. A sender flips a toggle only when it equals its acknowledge, so no
  event is lost or taken twice.
* ``bist_start_req`` is held at its reset value for the same edge, and a
  BIST start or bitmap access that meets it is answered with SLVERR as in
  reset. The release through the synchronizer already varies by one
  ``clk_core`` edge, so the host cannot tell the two cases apart.
* The page allocator takes its SKIPPED accounting on the rising edge of
  ``core_in_reset`` (``reset_entry``), which comes with the synchronized
  reset, and the extra cycle of high level adds no edge. Allocation and outcome events are not taken while
  ``core_in_reset`` is set, so the run that the SKIPPED entry names does not
  change in the extra cycle.
* ``core_in_reset`` is high for at least four ``clk_core`` cycles, so at
  least two ``clk_cfg`` edges see every core reset.

Modes
-----

The design has two timing modes. ``func`` is normal operation with
``test_mode`` = 0. ``shift`` holds ``test_mode`` = 1 and ``scan_en`` = 1 by
case analysis, with both clocks at 40 ns. Capture is launched on capture with
``scan_en`` static, so ``scan_en`` is not timed at speed.

In test mode the power sequencer is overridden: isolation passes, the
partition clocks run, ``vdd_ch_req`` is held at 1, and every internal reset
comes straight from its reset port. Scan data therefore never reaches a
reset, a clamp enable or the board.

Codeword and scrambling
=======================

Codeword format
---------------

A codeword is 72 words of 64 bits, sent in order: data words 0 to 63, then
parity words 0 to 7 (words 64 to 71). Bit 0 of a word is its least
significant bit.

The code is a quasi-cyclic LDPC code whose parity-check matrix has 8 block
rows and 72 block columns of 64 x 64 circulants. A circulant with shift
``s`` applied to a word ``x`` gives ``rot(x, s)``, whose bit ``i`` is bit
``(i + s) mod 64`` of ``x`` (a right rotation by ``s``).

The data part (block columns 0 to 63) has the shift

   s(r, c) = (37 r + 11 c + 5 r c) mod 64

for block row ``r`` and block column ``c``. The table below is generated from
this rule by ``tools/shift_table.py``.

.. include:: shift_table.rst

The parity part (block columns 64 to 71) is dual-diagonal. Parity column
``64 + j`` has an identity circulant in block row ``j`` and, for ``j`` below
7, in block row ``j + 1``.

Syndrome and encoding
---------------------

For data words ``d[0]`` to ``d[63]`` and parity words ``p[0]`` to ``p[7]``,
syndrome block ``r`` is

   S[r] = XOR over c of rot(d[c], s(r, c)) XOR p[r] XOR p[r - 1]

with ``p[-1]`` = 0. A codeword is clean when all eight syndrome blocks are
zero. The encoder sets ``p[j]`` to the XOR of the data parts of syndrome
blocks 0 to ``j``, which makes every ``S[r]`` zero.

Scrambling
----------

After encoding, all 72 words are XORed with a key stream from the PRBS
generator x^31 + x^28 + 1, seeded from the 24-bit page address. The bit
sequence ``b`` starts with the 31 seed bits

   b[i] = seed[i] for i = 0 to 30, where seed = {7'b1010101, page[23:0]}

and continues with b[n] = b[n - 31] XOR b[n - 28]. Bit ``i`` of key word
``w`` is b[31 + 64 w + i], for ``w`` = 0 to 71. Because the seed's upper
seven bits are never all zero, no page gives a stuck generator.

A partition descrambles a codeword with its source page address and
rescrambles it with the target page address granted to it. The re-encoder
scrambles with the target page address.

Channel partition
=================

Data flow
---------

A partition serves one flash channel. The top sends it a descriptor for each
page that it reads, and the channel's sequencer then delivers the page's 72
words on ``rd``. The partition descrambles them, computes the syndrome on the
fly and stores the descrambled words in a slot. When the last word is in, it
reports the verdict on ``vd`` and, in arrival order, requests a destination
for the slot on ``req``: the target channel if the codeword is clean, the
decoder link if not. The top answers with a grant that carries the target page
address, and the partition streams the slot on ``ob``, rescrambled for the
target page when the destination is a channel, and descrambled as stored when
it is the decoder link.

Descriptors
-----------

A descriptor carries a 6-bit tag, the 24-bit source page address and the
2-bit target channel. The partition accepts a descriptor only when one of its
seven slots is free, and the slot stays reserved for that descriptor until its
last word has left on ``ob``. The top sends the read command for a page only
after its descriptor has been accepted, so a read never waits for a slot and
the shared flash bus is never held by a read that cannot drain.

Descriptors are taken in order, and the READ commands of a channel leave in
the order in which the partition accepted their descriptors. Word 0 of the
``rd`` stream after a codeword's last word belongs to the next accepted
descriptor. ``rd_ready`` is
low while no descriptor is waiting for its words.

Syndrome pipeline
-----------------

The syndrome path is built of ``N`` rotate-and-accumulate units, where ``N``
is the sizing parameter ``ROTATORS`` (8, or 4). With ``N`` = 8, unit ``r``
serves block row ``r``, and the partition accepts one word per cycle. With
``N`` = 4, unit ``u`` serves block rows ``u`` and ``u + 4`` in two successive
cycles, and the partition accepts a word every second cycle. The
accumulators hold 512 bits in both cases.

The pipeline stages are given in the following table, with cycle 0 as the
cycle in which a word is accepted.

=======  ==============  =====================================================
Cycle    Stage           Work
=======  ==============  =====================================================
0        E0 ingress      word accepted on ``rd_valid`` and ``rd_ready``,
                         counted 0 to 71
1        E1 descramble   key word XORed in, result registered and replicated
                         to the rotators and to the slot write path
2        E2 rotate       each unit rotates the word by s(r, c), or passes a
                         parity word unrotated to rows ``j`` and ``j + 1``
3        E3 accumulate   accumulators updated, cleared at word 0
4        E4 detect       one zero flag registered for each 64-bit block
5        E5 verdict      ``vd_valid`` with ``vd_clean`` and ``vd_tag``
=======  ==============  =====================================================

The key word is XORed onto ``rd_data`` in the cycle of acceptance and the
result is registered as E1. The verdict is therefore valid 5 cycles after the
last word is accepted at ``ROTATORS`` = 8, and 6 cycles at ``ROTATORS`` = 4.
``vd_valid`` is a one-cycle pulse and has no ready.

``rd_ready`` is registered. It rises two cycles after the first descriptor is
accepted, one cycle to record the slot and one to load the key. Codewords
follow one another without a gap when the next descriptor was accepted before
the current codeword's last word. At ``ROTATORS`` = 4, ``rd_ready`` is low in
the cycle after every accepted word.

Slot buffer
-----------

The descrambled words are written to two ``RM_IHPSG13_1P_256x64_c2_bm_bist``
SRAMs. Slot ``s`` (0 to 6), word ``w`` (0 to 71) sits at linear address
``a = 72 s + w``. Bit 0 of ``a`` selects the SRAM and ``a >> 1`` gives the
row, so the seven slots use rows 0 to 251 of each SRAM. A read and a write
can run in the same cycle when they address different SRAMs. The read wins a
conflict, and the word to be written waits in a one-word write buffer until
its SRAM is free. The write wins only when the write buffer is full and a
second word is waiting. This keeps the outbound stream at one word per cycle
while words arrive at every cycle or every second cycle.

Every SRAM output is registered by a flop placed at the SRAM's pins, because
its clock-to-output is 5.2 ns at the slow corner. A read therefore takes two
cycles from address to registered data. The outbound path holds enough words
in flight to stream without gaps while ``ob_ready`` is high, and stalls
without loss when it falls.

Request, grant and outbound stream
----------------------------------

Slots leave in the order in which their descriptors were accepted. When the
oldest occupied slot that has not yet been requested has its verdict, and no
granted slot is waiting, the partition raises ``req_valid`` with ``req_dest``
(the target channel 0 to 3 for a clean codeword, 4 for the decoder link) and
``req_tag``. It holds them until ``gnt_valid``, a one-cycle pulse from the
top that carries ``gnt_page``. For a channel destination the partition
rescrambles the 72 words with ``gnt_page``, and for the decoder link it
ignores ``gnt_page`` and sends them descrambled. The stream on ``ob`` is 72
words, with ``ob_last`` on word 71. The slot is freed when word 71 is
accepted.

A granted slot is waiting from its grant until its word 0 is accepted on
``ob``. At most one slot waits, so the next request is raised only after word
0 of the last granted slot has been accepted, and at most two granted slots
(the streaming slot and the waiting one) have a word left to send. The top may
grant a request in any cycle in which ``req_valid`` is high, the first
included, also while the previous stream runs. The partition starts to read
the waiting slot in the cycle in which the last read of the streaming slot is
issued, and loads the waiting slot's key as its first word leaves the SRAM.
With ``ob_ready`` high, word 0 of the waiting slot is therefore sent in the
cycle after word 71 of the streaming slot is accepted, provided that
``gnt_valid`` came at least 4 cycles before that acceptance. A later grant
gives its first word 5 cycles after ``gnt_valid``, and never before word 71 of
the previous stream has been accepted.

``idle`` is high when no slot is reserved and no descriptor is waiting, and
during reset. ``req_valid`` rises two cycles after ``vd_valid`` when no
granted slot is waiting. With no stream running, the first ``ob`` word
follows ``gnt_valid`` by five cycles. A grant without a request is ignored.
A reset of the partition (``rst_core_n`` at the partition, or a VDD_CH loss)
drops its request, its waiting grant and every slot, whether or not the
granted slot's first word was sent.

While ``bist_run`` is high, and for three cycles after it falls,
``desc_ready`` and ``rd_ready`` are low.

Timing bounds at the partition ports
------------------------------------

The bounds that a bench of the partition can rely on are given in the
following table. Verdict latency counts from the edge at which the last word
is accepted to the edge at which ``vd_valid`` is seen high.

==============================================  ===============================
Event                                           Bound
==============================================  ===============================
verdict after the last word                     5 cycles at 8 units, 6 at 4
request after its verdict                       at most 8 cycles, no slot waiting
request after word 0 of the waiting slot        at most 8 cycles, verdict given
first ``ob`` word after ``gnt_valid``           at most 16 cycles, no stream running
word 0 after word 71 of the stream ahead        next cycle, with ``gnt_valid`` at
                                                least 4 cycles before word 71 and
                                                ``ob_ready`` high
``desc_ready`` after reset ends                 high within 2 cycles
``desc_ready`` with seven slots reserved        never high
``desc_ready`` after ``bist_run`` falls         low for at most 8 cycles
``bist_done``, ``bist_pass`` after the fall     cleared within 2 cycles
one march                                       2,560 to 7,680 cycles
==============================================  ===============================

``desc_ready``, ``rd_ready`` and ``idle`` are registered and may follow a
change one cycle late. Data and page fields are ignored while their valid is
low. The sustained rate under back-to-back input is set by the outbound side
once all slots are full. It is 72 cycles per codeword when the top grants
every request at least 4 cycles before word 71 of the stream ahead of it is
accepted and holds ``ob_ready`` high.

Partition ports
---------------

The partition's ports are listed in the interface specification, section Partition ports. Every output comes
from a register. Every input goes to a register after at most two levels of
logic. The port budgets are derived in the floorplan section.

Top level
=========

Units
-----

The top holds the units listed in the following table.

=====================  ==========  ===============================================
Unit                   Clock       Function
=====================  ==========  ===============================================
``cre_axi_regs``       clk_cfg     AXI4-Lite slave, registers, window state, page
                                   pointers, completion log, bitmap window,
                                   ``irq``
``cre_scheduler``      clk_core    bitmap walk, descriptors and read commands,
                                   in-flight table, bitmap clears, outcomes
``cre_xbar``           clk_core    one arbiter per target channel, page
                                   allocation, program commands and streams
``cre_declink``        clk_core    round robin over the partitions onto
                                   ``dec_tx``
``cre_reencoder``      clk_core    returned data buffer, parity, rescrambler,
                                   crossbar request
``cre_pwrseq``         clk_core    VDD_CH request, isolation, partition resets and
                                   clock gates, test-mode overrides
``cre_clamp``          none        AND-gate clamp on every signal between a
                                   partition and the top
``cre_register_copy``  clk_core,   copy of a register, kept apart so that it
                       clk_cfg     is placed beside its readers (the
                                   sequencer's powered, loss and clamp enable
                                   on clk_core, the window pause on clk_cfg)
``cre_bist_ctrl``      clk_core    start, abort and status of the 11 march
                                   engines
=====================  ==========  ===============================================

Planned size
------------

The top's planned size comes from synthesis of its RTL with the partitions as
black boxes and the hierarchy kept, so that every cell is counted in the unit
that holds it. The following table gives the standard cells, flops and
standard-cell area of each unit at the slow corner, as printed by
``make size-table``. It replaces the first estimate of 16,000 cells.

======================================  ======  =====  ========  =====
Unit                                    Cells   Flops  Area um2  SRAMs
======================================  ======  =====  ========  =====
In-flight table                          8,194  1,153   118,587      0
Issue and outcome                        4,074    519    57,803      0
Crossbar and port FIFOs                  8,997  1,779   148,724      0
of which program port FIFOs              2,148    816    50,999      0
Decoder link                             1,344    268    22,480      0
Re-encoder                               6,020  1,196   104,896      1
of which rotate-and-accumulate units     2,688    512    46,986      0
Registers (AXI)                          8,479  1,339   128,496      0
of which completion log, page pointers   6,956  1,087   104,922      0
Bitmap ports                               418     68     6,844      2
Power sequencer                            162     25     2,355      0
Clamps                                   1,844      0    16,794      0
BIST                                     1,051    112    13,409      0
Rest                                       401     47     5,717      0
Top                                     40,984  6,506   626,106      3
======================================  ======  =====  ========  =====

The three SRAM macros add 192,158 um2, and the four partition instances are
not counted. The bitmap walk and the scheduler's own logic are counted with
the issue and outcome units, and the march engines in the SRAM wrappers with
BIST. The rest holds the reset synchronizers, the partition clock gates, the
owed-word counters and the top's own logic.

The first estimate counted the scheduler's bitmap walk, the crossbar, the
decoder link, the re-encoder, the registers and the power sequencer. It left
out the in-flight table, the completion log and page pointers, the clamps,
the BIST engines and their controller, and the owed-word counters. These hold
18,373 cells, about 74% of the difference between the table and the estimate.

The figures come from the run given in the following table.

========  ====================================================================
Item      Value
========  ====================================================================
Command   ``make size-table``
Source    working tree of 2026-12-23 on commit ``584d8dc``, with the changes
          to the grant path (crossbar, decoder link) and to the power
          sequencer's reset not yet committed
Commit    to be entered when these changes are committed
Flow      the flow's synthesis of the same tree counts 38,952 cells with the
          SRAMs and partition instances (38,850 here), with the same 6,343
          flops
========  ====================================================================

Bitmaps and source pages
------------------------

The host marks the valid pages of a window in a bitmap of 8,192 bits, held in
a ``RM_IHPSG13_1P_256x32_c2_bm_bist`` SRAM. Two bitmaps (0 and 1) are used
alternately. Bit ``b`` of row ``r`` is page index ``k = 32 r + b``. Its source
channel is ``k mod 4`` and its source page address is
``SRC_BASE + (k >> 2)``, where ``SRC_BASE`` is the bitmap's own base register.
A row therefore covers eight pages on each channel, and a walk keeps all four
channels busy. The base register of a bitmap is written only while the host
owns that bitmap. Every read, a retry included, takes the base as it stands
when the read is issued, so a write during a window would copy another page.

Each bitmap is owned by the host or by the engine. The host can read and write
only a bitmap that it owns, and gets SLVERR otherwise. ``CTRL.START`` hands a
host-owned bitmap to the engine. The engine hands it back when all its bits
are clear and no in-flight entry refers to it, or when the window is stopped
and no in-flight entry refers to it.

Window
------

A window is started by ``CTRL.START`` with the bitmap number in
``CTRL.BITMAP``. If no window is active, the engine powers VDD_CH up and walks
that bitmap. If a window is active on the other bitmap and none is queued,
the bitmap is queued, and its walk starts when the active walk has finished,
without a power cycle. A start that finds both bitmaps busy, or a bitmap that
the host does not own, is refused with ``IRQ.START_REFUSED``.

Walks are serial: a queued bitmap is walked only after the active one has
been handed back. A walk reads rows 0 to 255 in order and issues every set bit, channel by
channel, as the channel's slots allow. A walk pass that issues nothing, and
ends with no in-flight entry on that bitmap, finds the bitmap clear, and the
bitmap goes back to the host. Otherwise a new pass starts from row 0 once
every entry of the previous pass on that bitmap has ended and its clear has
been written. Pages that a
VDD_CH loss or a core reset dropped are found again in this way.

``CTRL.STOP`` stops the issue of new reads. Entries in flight finish, and the
bitmaps go back to the host with whatever bits are still set. The window is
done when the engine owns no bitmap. VDD_CH is then switched off, and
``IRQ.WINDOW_DONE`` is set.

In-flight table
---------------

Every page from the issue of its descriptor to its final outcome holds an
entry of the in-flight table. The table has 64 entries, 16 for each source
channel, and the tag is ``{source channel, entry}``. An entry records its
bitmap, page index, target channel, state, retry flag and, once granted, its
target page. A source channel always takes its lowest free entry. That entry
loads the page offered by the bitmap walk in every cycle, so the fields of a
free entry have no meaning, and they are never read.

The states are listed in the following table.

=========  ===================================================================
State      Meaning
=========  ===================================================================
FREE       unused
READ       descriptor accepted, codeword in the partition
DECODE     codeword on the decoder link or in the decoder
ENCODE     corrected data in the re-encoder
PROGRAM    program command sent, status awaited
=========  ===================================================================

A page ends in one of the outcomes of the following table. Each ending clears
the page's bit in its own bitmap and writes one completion log entry.

==================  ==========================================================
Outcome             Cause
==================  ==========================================================
RELOCATED           program status passed
DECODE_FAILED       the decoder returned the page with ``dec_rx_fail``; the
                    returned data is discarded and never re-encoded
PROGRAM_FAILED      the second program of the page failed
==================  ==========================================================

The outcome of a page is taken in two steps. One toggle event carries the
program status mark (``done``) of the target channel and the log entry to the
``clk_cfg`` side, which applies both in the same cycle or neither. That side
registers the toggle before it compares it with its acknowledge, so an event
is taken in the second ``clk_cfg`` cycle after it is sent at the earliest. The
bit is cleared after the event has been acknowledged. A core reset before the
acknowledge drops the whole event, so the target page falls in the channel's
SKIPPED entry and the page is relocated again. A core reset between the
acknowledge and the clear leaves the bit set, so the page is relocated again
and logged a second time. The newest entry holds, and the older copy is a
valid but unreferenced page. A core reset therefore never logs a page both as
RELOCATED and as SKIPPED, and never leaves a programmed target page that no
log entry names.

The event holds a status mark, a log entry or both, as given in the following
table.

=========================  ================  ===============  ===================
Case                       ``outcome_done``  ``outcome_log``  Log entry
=========================  ================  ===============  ===================
program status passed      1                 1                RELOCATED
second program failure     1                 1                PROGRAM_FAILED
first program failure      1                 0                none, page re-issued
``dec_rx_fail`` return     0                 1                DECODE_FAILED
=========================  ================  ===============  ===================

The ``clk_cfg`` side takes the event while no SKIPPED entry waits and, if the
event holds a log entry, while the log has a free place. The mark counts for
the channel named in the entry (``LOG_DATA1[17:16]``).

A first program failure re-issues the page. Its entry goes back to READ with
the retry flag set, the scheduler sends a new descriptor and read command for
the same source page, and the codeword is programmed to the page that the
next grant allocates. Between core resets a page is therefore programmed to
at most two target pages. A core reset clears the table and makes a cut
program SKIPPED, so only across a core reset can a page take more.

When VDD_CH is lost, every entry in READ that is not a retry is freed without
an outcome, and its bit stays set. A retry keeps its entry and its flag, and
its page is read again after power-up. Entries in DECODE, ENCODE and PROGRAM
continue. When the core is reset, the whole table is cleared. Programs cut by
a core reset are logged by the ``clk_cfg`` side as SKIPPED (see page
allocation).

Bitmap clears
-------------

A clear is one write to the bitmap SRAM with a bit mask that holds only the
bit to clear, so it never reads the row. Two clears to one row, in the same
cycle from two channels or in successive cycles, therefore both take effect
without a merge. Clears are written one per cycle, and clears that arrive
in the same cycle wait in a short queue, in channel order. While that queue
is full, ``ch*_sts_ready`` is low. The walk's row reads take the port only in
cycles without a clear. Host accesses reach only a host-owned bitmap, so they
never meet a clear.

Crossbar and page allocation
----------------------------

The crossbar has one arbiter for each target channel, with five sources: the
four partitions and the re-encoder. It grants in round-robin order and keeps
a grant for a whole codeword, so words of two codewords never mix on one
program stream. A target channel holds at most two grants, the current one
and one waiting behind it, and it may give the waiting grant while the
current stream runs. A partition holds at most two grants over all
destinations (the target channels and the decoder link), and the re-encoder
at most one.

Each target channel has a next-page register ``NEXT_PAGE`` and a last-page
register ``LAST_PAGE`` in the ``clk_cfg`` domain. At a grant the crossbar
allocates ``NEXT_PAGE`` to the codeword and increments it. If ``NEXT_PAGE``
is above ``LAST_PAGE``, the channel gives no grant and sets
``IRQ.RANGE_END`` for that channel, and grants resume when the host writes a
new range. Pages of a target channel are therefore programmed in grant order,
and a codeword that went through the decoder takes the page that its own grant
allocates, never one reserved earlier.

``NEXT_PAGE`` is 25 bits wide and never wraps. Once page 0xFF_FFFF has been
allocated it reads 0x0100_0000, which is above any ``LAST_PAGE``, so the
channel stops there as at any range end and no page outside the host's range
is programmed.

For each grant the crossbar sends the program command on the target
channel's ``cmd`` port before the first data word, then streams the 72 words
on ``pg`` with ``pg_last`` on the last one. The command port is shared with
read commands, and a command is never split. The PROGRAM of a waiting grant
is sent while the current stream runs, after the current grant's PROGRAM,
so the sequencer can hold two PROGRAMs while the words of the first are
still arriving. The words of the waiting stream follow ``pg_last`` of the
current one.

A partition's words go to its grants' destinations in the order of its
grants. A destination gives a partition credit on ``ob_ready`` only for that
partition's oldest grant, and a target channel only after the PROGRAM of
that grant has been accepted. When both grants of a target channel come from one partition,
``ob_ready`` stays high from the current stream into the waiting one, so the
streams follow one another on ``ob`` and on ``pg`` without an idle cycle.
When a partition's next grant is at another destination, ``ob_ready`` is low
for at least one cycle between its two streams, and for as long as that
destination is still busy with an earlier grant. A grant may therefore wait
behind a stream of its own source to another destination. A decoder-link
grant queued behind a channel stream of the same partition takes that
partition's words once word 71 of the channel stream has been taken. The
reverse is not given. A partition whose oldest grant is on the decoder link
gets no channel grant until word 71 of that stream has been taken.
``dec_tx_ready`` can stay low until the re-encoder has a free buffer, and
the re-encoder waits for a channel that holds no grant, so a channel held
for such a partition could close a loop. A program stream never waits on the
decoder, so the link can safely wait behind one.

The re-encoder is granted only by a target channel that holds no grant.
While the re-encoder asks for a channel, that channel gives no waiting grant
behind its current stream, and once it holds no grant it leaves partition
requests until the re-encoder's turn comes, which is within 4 cycles. A
re-encoder grant, which a VDD_CH loss never cuts, therefore never holds a
later page than a partition grant of the same channel, which a loss cuts.

A VDD_CH loss cuts every partition grant whose last word has not been taken.
A PROGRAM counts as sent once it is offered on ``cmd``, because ``cmd_valid``
is never withdrawn. The cut grants of a channel are ended in grant order,
after the stream ahead of them, as follows:

* a grant whose PROGRAM was sent ends with one word carrying ``pg_abort``
  and ``pg_last``, after any of its words already sent, and the sequencer
  cancels that program,
* a grant whose PROGRAM was not sent sends no command and no word,
* the page of every cut grant is given back, one decrement of ``NEXT_PAGE``
  each, unless the host has written ``NEXT_PAGE`` since the page was
  allocated (see below).

No abort word of a channel is sent while a PROGRAM waits on its ``cmd``
port. When the loss finds the waiting grant's PROGRAM offered and not yet
accepted, the abort word of the current grant waits for that acceptance, so
the sequencer sees both PROGRAMs before both abort words and never a
PROGRAM between two abort words of one loss.

A cut grant whose PROGRAM was sent is held until its abort word has been
taken on ``pg``, and its page is given back only then. A channel gives no new
grant while it holds a cut grant, and none before the last give-back has been
acknowledged, because a later page given out before the give-back would be
allocated again. The next PROGRAM of the channel, the re-encoder's included,
is therefore offered on ``cmd`` only after the last abort word of the loss
has been taken.

A partition grant is never followed by a re-encoder grant, so the cut grants
of a channel always hold its newest pages, and ``NEXT_PAGE`` returns to the
first cut page, or to the host's value after a host write (see below). When
a partition stream and its waiting grant are both cut after both PROGRAMs
were sent, the channel sends both PROGRAMs and then two abort words, and the
next PROGRAM of that channel names the first of the two pages that was given
back. A re-encoder stream is not cut, and a partition grant waiting behind
it is ended as above once the re-encoder's last word has been sent. No page
is thus allocated twice, and every allocated page is either programmed,
cancelled by an abort word and given back, given back without a command, or
logged as SKIPPED.

Because ``NEXT_PAGE`` is a ``clk_cfg`` register, an allocation crosses to
``clk_cfg`` as a toggle. The PROGRAM command is sent only after the increment
has been acknowledged, so a core reset can never leave a programmed page
behind an unincremented pointer. A channel gives a grant only after the
previous allocation has been acknowledged and its new ``NEXT_PAGE`` compared
with ``LAST_PAGE``, and the waiting grant has about 68 cycles before it is
needed, so this costs no throughput.

Each ``NEXT_PAGE`` has an epoch bit that flips at every host write of it.
The crossbar reads the epoch with the page at the grant and sends it with
the allocation, so the ``clk_cfg`` side applies the allocation to the value
that it used. An allocation is never held on the ``clk_cfg`` side and is
taken within two ``clk_cfg`` cycles of the page being read, while host
writes of one register are at least three ``clk_cfg`` cycles apart, so one
bit is enough. An allocation whose epoch differs from the current one, or
that arrives in the cycle of the host write, took the value that the write
replaced. It leaves the host's value in ``NEXT_PAGE``.

The ``clk_cfg`` side counts, for each target channel, the open pages, which
are allocated and not yet reported by a status, given back or logged as
SKIPPED. Statuses end the oldest open page and give-backs the newest, so the
open pages form one run of consecutive pages that ends at ``NEXT_PAGE``. A
host write of ``NEXT_PAGE`` can meet open pages, since ``IRQ.RANGE_END`` is
raised while the last streams of the old range still run. The run then
belongs to the replaced range and ends at the value that the write replaced,
and the channel gives no grant until every page of the run has been
reported, given back or logged. A later host write leaves the run as it is.
While the run belongs to a replaced range, events are applied as follows:

* an allocation that took the replaced value extends the run,
* a status ends the oldest page of the run,
* a give-back, or one that arrives in the cycle of the host write, is
  dropped. ``NEXT_PAGE`` keeps the host's value, the newest page of the run
  is logged as a SKIPPED entry of one page, and ``IRQ.SKIPPED`` is set.
  While that entry waits for a log place, the channel takes no further
  give-back.

Once the run has closed, grants resume from the host's value. Pages of two
ranges are never open together, so the run is kept as a base page loaded at
the host write and a 3-bit offset, and every SKIPPED entry names exactly the
pages cut, whatever host writes lie between their allocation and the entry.

After a core reset the ``clk_cfg`` side logs the open run as one SKIPPED
entry (first page and count) and sets ``IRQ.SKIPPED``. The entry takes in a
dropped give-back whose entry was still waiting. Its pages are those open at
the reset, whatever host writes of ``NEXT_PAGE`` come before it is logged,
and the channel gives no grant while it waits for a log place.

A core reset between a grant and its first word resets the partition, the
crossbar, the decoder link and the sequencers together. The grant, and a
grant waiting behind it, are dropped with the in-flight table. Each of their
pages whose allocation was acknowledged falls in the channel's SKIPPED
entry, a PROGRAM already sent is cut by the sequencer's reset, and the page
is relocated again by the next walk pass.

Decoder link and re-encoder
---------------------------

``cre_declink`` grants the decoder-link requests of the partitions in
round-robin order and forwards the 72 words of each to ``dec_tx``, with the
entry's tag on ``dec_tx_tag`` and ``dec_tx_last`` on word 71. Like a target
channel it holds at most two grants, and it may give the waiting grant while
the current stream runs. The waiting stream's words follow ``dec_tx_last``
of the current one, and are taken from the partition by the order of that
partition's grants, as in the crossbar.

A VDD_CH loss cuts every grant of the link whose last word has not been
taken. A cut grant of which at least one word was sent on ``dec_tx`` ends
with one word carrying ``dec_tx_abort`` and ``dec_tx_last``, and the decoder
drops the codeword. A cut grant of which no word was sent sends nothing.

The decoder returns 64 corrected data words on ``dec_rx``, with the tag and
``dec_rx_last`` on word 63. ``dec_rx_fail`` is valid with ``dec_rx_last``.
The re-encoder writes the words into one of four 64-word buffers of its
``RM_IHPSG13_1P_256x64_c2_bm_bist`` and accumulates the syndrome of the data
part with eight rotate-and-accumulate units. When the return ends with
``dec_rx_fail``, the buffer is released and the page ends as DECODE_FAILED.
Otherwise the re-encoder requests the entry's target channel from the
crossbar, and at the grant streams the 64 data words from its SRAM and the 8
parity words, all scrambled with the granted page. ``dec_rx_ready`` is low
while no buffer is free.

The SRAM has one port, so each returned codeword takes 64 writes and 64 reads,
and the decoder path carries one codeword in about 136 cycles. Four channels
deliver one codeword every 72 cycles, so up to about half of all codewords
can fail without slowing the channels.

Command and status
------------------

Commands and statuses are 40-bit words, whose formats are given in
the interface specification, section Command and status. The scheduler sends a READ for each accepted descriptor,
and the crossbar a PROGRAM for each grant to a channel. The sequencer returns
one program status for each PROGRAM that it does not cancel, with its tag, in
program order.

Owed read words
---------------

The top owns ``ch*_rd_ready``. It counts, for each channel, the words still
owed by every issued read, adding 72 when a READ is accepted at the command
port. While VDD_CH is on, ``ch*_rd_ready`` follows the partition's
``rd_ready``. After VDD_CH is lost, the top accepts and discards the owed
words, and gives no partition a new descriptor until every channel owes
nothing and no READ waits at a command port. A READ that is offered or
accepted while the partitions are not powered is one whose descriptor was
taken before the loss, so its 72 words are discarded in the same way.

Sequencing details
------------------

The following rules complete the description above. They were settled while
the units were built and are checked by the top bench.

* ``program_issued`` and ``decode_issued`` mark the cycle in which the source's
  last word enters the crossbar's or decoder link's source register. A stream
  that a VDD_CH loss cuts still belongs to an entry in READ, which the loss
  frees or, for a retry, queues again, so no separate abort event is needed.
* The first program word leaves only after the PROGRAM command has been
  accepted at the command port. The command merge takes READ and PROGRAM
  commands in turn.
* While the window is paused, retried reads also wait for ``CTRL.RESUME``,
  and statuses, decoder returns and clears go on. A status is taken only when
  the outcome toggle is free.
* While the window is paused, a descriptor that the partition has not taken
  is withdrawn, and the READ of a taken one waits for ``CTRL.RESUME``. STOP
  withdraws walk descriptors only, and retries continue. A withdrawn entry is
  freed, or waits for re-issue if it is a retry.
* The re-encoder accumulates the syndrome of the data part while it streams
  the data out, and forms each parity word as it is sent, so it stores no
  parity.
* A status counts for page tracking only when it matches an entry in PROGRAM
  whose target is the status's channel. Any other status is ignored and
  counted in ``STATUS.IGNORED``.
* A walk pass starts only when no entry of that bitmap is in flight, after a
  loss too. The bitmap SRAM port gives priority to clears, then to the host,
  then to the walk.
* A hand-back from the scheduler is applied before a host write of ``CTRL`` in
  the same cycle. A START that meets the end of the last walk continues the
  window, with no WINDOW_DONE and no power cycle. STOP hands a queued bitmap
  back at once and has no effect when no window is active. START is refused
  while STOPPING or while BIST is busy.
* ``RANGE_END`` is set on the rising edge of ``NEXT_PAGE`` > ``LAST_PAGE``,
  whether an allocation or a host write caused it.
* VDD_CH is needed while ``(power_request and not window_done) or
  bist_power_request``. Power-down also needs every partition idle. A
  power-up that finds ``vdd_ch_pgood`` already high, because the board kept
  VDD_CH on or has not yet switched it off, goes on to the settling count at
  once. A fall of power-good counts as a loss from the settling step onwards,
  so a supply that is still going down ends that power-up as a loss, and the
  next power-up starts when power-good rises again.

Toggles between the domains follow one rule. A receiver realigns its copy to
the reset value while the sender's domain is in reset. The ``clk_cfg``
copies of core-to-configuration toggles are on the retained reset, so they
keep taking events during a ``clk_cfg`` reset alone. Core senders never
realign.

Power
=====

Domains
-------

The partitions and their SRAMs are on VDD_CH. The top, including its SRAMs
and every clamp, is on VDD_AON. VSS is shared and joined in metal. Both
supplies are 1.2 V, so no level shifter is needed. The UPF is
``upf/cre_top.upf``.

Every partition output reaches always-on logic only through a clamp to 0 in
the top's always-on area. Every top signal into a partition is also clamped to
0 before VDD_CH is switched off, so that no input drives the unpowered
partition through the antenna diodes on its input nets. The exceptions are
the partition clock, which its clock gate holds low, and the partition reset,
which the power sequencer holds low while VDD_CH is off.

Power sequencer
---------------

``cre_pwrseq`` powers VDD_CH up in the following order: raise
``vdd_ch_req``, wait for the synchronized ``vdd_ch_pgood``, wait 1,024
cycles for the supply to settle, release the partition resets with their
clocks gated, start the clocks 8 cycles later, and release isolation 8 cycles
after that. Power-up starts when the scheduler requests it for a window or
BIST. Power-down reverses the order. It starts when the scheduler reports the
window done and every partition is idle, or at once when ``vdd_ch_pgood``
falls. An idle partition alone never powers VDD_CH down, because every
partition is idle just after power-up.

A loss of ``vdd_ch_pgood`` closes isolation and asserts the partition resets
in the same cycle, and is reported to the scheduler, crossbar, decoder link
and BIST controller. The board must drop ``vdd_ch_pgood`` at least 1 us
before VDD_CH leaves its operating range.

The clamps open only after the partition resets have been released and the
partition clocks run, and they close no later than the partition resets
assert. The order is given in the following table, in ``clk_core`` cycles
from the edge at which the sequencer takes the step (for a core reset, the
edge at which the synchronized reset asserts).

=========================  ===============  ===============  ===============
Event                      Clamps           Partition clock  Partition reset
=========================  ===============  ===============  ===============
power-up                   open at 16       starts at 8      released at 0
power-down                 close at 0       stops at 8       asserted at 16
``vdd_ch_pgood`` falls     close at 0       stops at 0       asserted at 0
core reset                 close at 0       stops at 0       asserted at 0
=========================  ===============  ===============  ===============

On a loss and on a core reset the clamps and the partition resets change on
one edge. A closed clamp gives 0 whatever the partition drives while its
registers clear, and every register that samples a clamp output is either
reset on that edge or takes the 0 one cycle later on a timed path. After a
core reset the clamps stay closed until the sequencer has powered the
partitions up again.

The clamp enable and the partition resets come straight from the sequencer's
registers, which the synchronized core reset clears asynchronously. The
reset is not gated into them again, because its release would then reach
every path through the clamps as data.

The ``idle`` outputs are read only by the sequencer and have clamps of their
own, enabled by ``idle_isolate_n[3:0]``. Each bit is a copy of the
sequencer's isolation register placed beside its clamp, forced open in test
mode, without the enable tree of the other clamps. The idle bits then cross
the die once in a cycle on their way into the sequencer's state. The core
reset clears the copies on the edge at which it resets the sequencer, so the
idle clamps keep the order of the table.

The clamp enable and the ``powered`` of the crossbar and the scheduler come
from copies of the sequencer's isolation register, with the same next value and reset, so that
each is placed among its own loads. An assertion holds the copies equal to
the register.

Test
====

Scan
----

Every flop is a scan flop. Each partition has four chains and the top has
four of its own, one of them for the ``clk_cfg`` domain, so no chain crosses
a clock domain. The top's ``scan_in[15:0]`` and ``scan_out[15:0]`` carry the
partitions' chains (``4 i`` to ``4 i + 3`` for ``g_partition[i].u_channel``), and
``scan_in[19:16]`` and ``scan_out[19:16]`` the top's. No chain ends on a
synchronizer's first stage. Every clock gate is an ``sg13g2_slgcp_1`` behind
the wrapper ``cre_clock_gate`` and opens on ``scan_en``.

Shift power is estimated from the scan shift simulation's activity and must
stay below the functional peak, so the IR-drop limit also covers shift.

Memory BIST
-----------

Every SRAM has a march C- engine in its wrapper that drives the SRAM's BIST
port at ``clk_core``. The march is

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

over all 256 rows with all-zero and all-one words. An engine reports done and
pass. The engines start together from ``BIST_CTRL.START`` and run in
parallel.

A start is accepted only when ``BIST_STATUS.BUSY`` is clear, no window is
active and the in-flight table is empty. Otherwise it sets
``BIST_STATUS.REFUSED`` and ``IRQ.BIST``. BIST holds VDD_CH on while it runs.
Each engine leaves one cycle without access on each side of every change of
``A_BIST_EN``. If VDD_CH falls during BIST, the run ends with
``BIST_STATUS.ABORTED``. A march leaves every word 0, so the bitmaps must be
loaded again after BIST.

``BIST_STATUS.BUSY`` is set from the accepted start until every engine has
left its SRAM's BIST port. An engine that an abort stops in mid-march makes
its last access, holds ``A_BIST_EN`` for one idle cycle and keeps the
functional port closed for one more cycle after ``A_BIST_EN`` falls. BUSY
therefore falls three ``clk_core`` cycles after ``bist_run``, at a normal end
as well as after an abort. Bitmap accesses are refused while BUSY is set
(interface specification, section Bitmap window), and one that finds it
clear always reaches the SRAM. A core reset returns the engines and the BIST
controller to idle on the same edge.

Floorplan
=========

Partition
---------

The partition outline is 1.3 times as tall as wide at 52% utilization of
the routed design (standard cells without fill, and macros, over the core).
The routed cell area is predicted from the first synthesis as (synthesized
area + 14.5 um2 for each flop's scan mux) x 1.2 and confirmed at the first
placement. The two SRAMs (784.48 x 118.78 um) stand as columns flush with the
north edge and with the west and east core edges. The west SRAM is turned R90
so that its pins face east, and the east SRAM is its mirror image with its
pins facing west. The south 300 um holds the ingress, descrambler and
outbound logic next to the ports, and the rotators and accumulators sit
between the SRAM columns. Signals use Metal1 to Metal5. The grid uses Metal5
and TopMetal1, and the TopMetal1 straps serve as the partition's supply pins.
The sizes, pin sides and port budgets are derived in the document Coquet-CRE
floorplan derivations.

Top
---

The top is about twice as wide as tall. The four partitions stand in a row,
channel 0 at the west, with plain routing channels of at most 40 um between
them. The south band holds each channel's clamps, port registers, command
merge and crossbar column under its partition, and the decoder link,
re-encoder and its SRAM under partitions 1 and 2. The north band holds the
AXI registers, the bitmap SRAMs, the scheduler and the power sequencer. Top
signals use up to Metal5 and never cross a partition.

IR drop
-------

The limit is 2% on each rail at 1.25 times the peak-workload power, which is
1.6% at the workload power that sign-off uses. It is shared as 0.3% inside
the partition and 1.3% in the top, because the drops add along VDD_CH and
VSS.

Unit interfaces
===============

This section fixes the ports between the units, so that each can be built
and tested on its own.

Wrappers
--------

The wrappers in ``rtl/common`` are listed in the following table.

======================  ======================================================
Wrapper                 Ports
======================  ======================================================
``cre_sram_256x64``     ``clk``, ``rst_n``, ``men``, ``wen``, ``addr[7:0]``,
``cre_sram_256x32``     ``din``, ``mask`` (write bit mask, 1 writes the bit),
                        ``dout`` (registered), ``bist_run``, ``bist_done``,
                        ``bist_pass``, ``test_mode``. A read issued in cycle
                        ``k`` gives ``dout`` in cycle ``k + 2``. The march
                        engine ``cre_march`` sits inside and owns the BIST
                        port. ``A_DLY`` is tied to 1.
``cre_march``           ``clk``, ``rst_n``, ``run``, ``done``, ``pass``,
                        ``read_data`` (the wrapper's registered ``dout``) and
                        the SRAM's ``A_BIST_*`` pins, parameter ``WIDTH``
``cre_clock_gate``      ``clk``, ``enable``, ``scan_en``, ``gated_clk``
                        (``sg13g2_slgcp_1``)
``cre_sync``            ``clk``, ``rst_n``, ``d``, ``q``: two flops, parameter
                        ``RESET_VALUE``
``cre_reset_sync``      ``clk``, ``rst_n`` (pin), ``test_mode``, ``sync_rst_n``:
                        synchronous assertion and release, bypassed in test
                        mode
``cre_clamp``           ``data_in[WIDTH-1:0]``, ``enable``, ``data_out``:
                        ``data_out = data_in & {WIDTH{enable}}``
======================  ======================================================

A bitmap clear is one write with a mask that holds only the bit to clear, so
it never reads the row, and two clears to one row in successive cycles both
take effect. The clear stage of the scheduler therefore needs no merge or
stall, and the read-modify-write hazard of the first plan cannot arise.

Package
-------

``cre_pkg`` holds the circulant shift ``circulant_shift(r, c)``, the rotation
``rotate_right(x, s)``, the PRBS functions ``prbs_seed(page)``,
``prbs_key(state)`` and ``prbs_next(state)``, and the opcodes and log kinds.
Every unit that rotates or scrambles uses them.

Configuration side and core side
--------------------------------

``cre_axi_regs`` holds the retained state on ``clk_cfg``. The signals between
it and the core units are listed in the following table. Levels are read
directly in the other domain, because the clocks are synchronous. A toggle
event flips its ``req`` signal once per event, with the data held, and the
receiver flips ``ack`` when it has taken it. A sender never changes the data
while ``req`` differs from ``ack``.

=====================================================  =====================  ===============================================
Signal                                                 From                   Meaning
=====================================================  =====================  ===============================================
``walk_valid``                                         axi_regs               a window is active and not stopped
``walk_bitmap``                                        axi_regs               bitmap to walk
``window_stop``                                        axi_regs               STOP written: issue no new read
``window_paused``                                      axi_regs               paused after ``rst_cfg_n`` alone
``window_active``                                      axi_regs               the engine owns a bitmap
``src_base[47:0]``                                     axi_regs               ``SRC_BASE0`` and ``SRC_BASE1``
``target_map[7:0]``                                    axi_regs               ``TARGET_MAP``
``next_page[95:0]``                                    axi_regs               ``NEXT_PAGE*`` bits [23:0]
``next_epoch[3:0]``                                    axi_regs               epoch of each ``NEXT_PAGE``, flips at every
                                                                              host write
``range_end[3:0]``                                     axi_regs               no grant: range end, a replaced range's
                                                                              run open or a SKIPPED entry waiting
``last_page[95:0]``                                    axi_regs               ``LAST_PAGE*``
``bitmap_done_req``, ``_ack``                          scheduler              toggle: ``walk_bitmap`` is clear and
                                                                              unreferenced, give it back
``outcome_req``, ``_ack``, ``outcome_entry[63:0]``     scheduler              toggle: one page outcome, with
                                                                              ``outcome_done`` (status mark) and
                                                                              ``outcome_log`` (log entry)
``alloc_req[3:0]``, ``_ack``, ``alloc_return[3:0]``    xbar                   toggle per target channel: +1 on
                                                                              ``NEXT_PAGE``, or -1 with ``alloc_return``
                                                                              (cut stream), dropped after a host write
``alloc_epoch[3:0]``                                   xbar                   with ``alloc_req``: the epoch read with
                                                                              the page at the grant
``table_empty``                                        scheduler              no in-flight entry
``status_ignored_req``, ``_ack``                       scheduler              toggle: one ignored status
``bmp_req``, ``bmp_ack``                               axi_regs, scheduler    four-phase host bitmap access, with
                                                                              ``bmp_write``, ``bmp_sel``, ``bmp_row[7:0]``,
                                                                              ``bmp_wdata[31:0]`` and ``bmp_rdata[31:0]``
``bist_start_req``, ``_ack``                           axi_regs               toggle: BIST start
``bist_status[31:0]``                                  bist_ctrl              ``BIST_STATUS`` value
``bist_event_req``, ``_ack``                           bist_ctrl              toggle on every end, refusal or abort
``powered``                                            pwrseq                 ``STATUS.POWERED``
``power_loss_req``, ``_ack``                           pwrseq                 toggle: ``vdd_ch_pgood`` fell
``core_in_reset``                                      top                    core reset, set with the synchronized reset and
                                                                              cleared at the next ``clk_cfg`` edge
``cfg_in_reset``                                       axi_regs               ``clk_cfg`` synchronized reset asserted
=====================================================  =====================  ===============================================

Core units
----------

The signals between the core units are listed in the following table. Pulses
are one ``clk_core`` cycle long.

===============================================================  ======================  ==========================================
Signal                                                           From                    Meaning
===============================================================  ======================  ==========================================
``power_request``                                                scheduler               VDD_CH wanted for a window
``window_done``                                                  scheduler               the window has ended, power down
``bist_power_request``                                           bist_ctrl               VDD_CH wanted for BIST
``powered``                                                      pwrseq                  partitions running, isolation released
``power_loss``                                                   pwrseq                  pulse: VDD_CH lost
``isolate_n``                                                    pwrseq                  clamp enable (0 clamps)
``idle_isolate_n[3:0]``                                          pwrseq                  enable of each ``idle`` clamp (0 clamps)
``partition_rst_n[3:0]``                                         pwrseq                  partition resets
``partition_clk_en[3:0]``                                        pwrseq                  partition clock gate enables
``read_cmd_valid[3:0]``, ``_ready``, ``read_cmd_data[159:0]``    scheduler               READ command for the channel's command
                                                                                         merge
``program_issued``, ``program_tag``                              xbar                    pulse: PROGRAM sent for the tag, entry
                                                                                         moves to PROGRAM
``decode_issued``, ``decode_tag``                                declink                 pulse: codeword sent to the decoder,
                                                                                         entry moves to DECODE
``encode_started``, ``encode_tag``                               reencoder               pulse: good return, entry moves to
                                                                                         ENCODE
``decode_failed``, ``decode_failed_tag``                         reencoder               pulse: return with ``dec_rx_fail``
``stream_aborted``, ``stream_aborted_tag``                       xbar, declink           pulse: a stream was cut by a loss, entry
                                                                                         is freed without outcome
``target_lookup_tag``, ``target_lookup_channel``                 reencoder, scheduler    target channel of an entry, one cycle
                                                                                         after the tag
``owed_clear[3:0]``                                              top                     channel owes no read word
===============================================================  ======================  ==========================================
