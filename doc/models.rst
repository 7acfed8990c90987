==================================
Coquet-CRE protocol models
==================================

.. sectnum::

Models
======

The relocation protocol and the scheduler's bitmap pipeline are checked in
Murphi with Rumur before their RTL is written. The message model
``models/relocation.m`` covers the in-flight table, slots, descriptors, the
shared command buses, verdicts, grants given while a stream runs, the
program and decoder-link streams, the decoder path, resets and power
loss. The cycle model ``models/bitmap_pipeline.m`` covers the bitmap SRAM's
single port, the walk's row reads and the clears. ``make model`` runs every
configuration of section Results, and ``make -C models bad`` runs the broken
variants of section Counterexamples, each of which must fail.

Both models are built with ``rumur --deadlock-detection stuck --threads 4``
and compiled with ``cc -O2 -mcx16``. Each run is limited to 300 s, and a run
that reaches the limit fails. Fields that are idle (a free entry, an empty
queue place, a finished toggle's data) are undefined, so that states differ
only in what matters.

Relocation model
================

Size
----

The model has two channels with two slots each and two target channels.
It is run in two shapes. In the crossing runs, one bitmap row holds four
pages (page index ``k`` on channel ``k mod 2``), a second bitmap is loaded
with one page and queued behind the first, and ``TARGET_MAP`` sends each
channel to the other, so every program crosses the crossbar and every
command bus carries READs of its own partition between PROGRAMs from the
other. In the grant runs, every page is on channel 0, one bitmap is loaded,
and the target channel of each page is chosen freely at its issue, as a
host write of ``TARGET_MAP`` in mid-window allows. One partition then meets
both target channels and the decoder link, and its two grants can go to the
same destination or to different ones.

A codeword on ``ob``, ``pg`` or ``dec_tx`` is two messages, word 0 and word
71, so a loss or a reset can fall inside a stream. Each target channel and
the decoder link hold at most two grants, the current one and one waiting
behind it. The decoder holds one codeword. It takes word 0 of the next one
at any time but its last word only once the previous codeword has gone to
the re-encoder, so ``dec_tx_ready`` can be low in mid-codeword. The
re-encoder has one buffer, which is the tightest case. Each target channel
starts with ``LAST_PAGE`` = 1 and the host raises it once after
``IRQ.RANGE_END``. Each channel's command port is a one-place register. A
READ or PROGRAM is offered there and stays until the sequencer takes it,
which it may put off for any time, so a loss can find a PROGRAM offered and
not yet taken. A sequencer executes its commands in order, takes program
words only while a PROGRAM heads its queue, and takes the next PROGRAM only
when the previous status has been taken.

Faults are budgeted per run: program failures, decoder failures, VDD_CH
losses, core resets and ``rst_cfg_n`` alone. Verdicts (clean or failing)
are free choices on every read.

Checks
------

A message that the receiving state does not expect stops the run: read
words with no descriptor waiting or for another descriptor, a program word
while no PROGRAM heads the sequencer's queue, a decoder-link word under
another codeword's tag, an abort word for another PROGRAM, a status or
decoder return for an entry in another state, a toggle event that was never
sent. The model also checks the properties of the following table.

======================================  ===========================================
Property                                Check
======================================  ===========================================
Each page ends once                     one RELOCATED, DECODE_FAILED or
                                        PROGRAM_FAILED entry per page and load,
                                        a second one only after a core reset that
                                        fell between its log entry and its clear
No page lost                            a bitmap goes back to the host only when
                                        clear, unreferenced and every loaded page
                                        has an outcome
No target page programmed twice         programs of a target channel strictly
                                        increase in page number
No target page allocated twice          a grant takes a page above the last one
                                        programmed and held by no other grant
Allocation order                        as above, and no program on a page
                                        logged as SKIPPED
No target page lost                     the statuses of a channel name
                                        consecutive pages, and when nothing is
                                        in flight every allocated page has a
                                        status or lies in a SKIPPED entry
Order after aborts                      the first PROGRAM that the sequencer
                                        takes after abort words names the first
                                        page aborted
One codeword per stream                 word 0 of a program opens the PROGRAM
                                        at the head of the queue and word 71
                                        closes the same one, and the decoder
                                        sees word 0 and word 71 of one tag
Grants per partition                    at most one granted slot waits behind
                                        the streaming one
Range                                   no program above ``LAST_PAGE``
Two target pages per page               between resets and VDD_CH losses
Log names a real copy                   RELOCATED only for a page programmed and
                                        not SKIPPED
Toggles                                 no event taken that was not sent
Progress                                every state reaches the idle end state;
                                        no state without an enabled rule
======================================  ===========================================

The progress check uses Rumur's stuck-state detection. A rule that spends
every remaining fault and load at once lets a state whose only enabled rules
are further faults reach a stuck state, and a rule that is enabled only in
the idle end state (no window, empty table, queues and toggles) keeps that
state from counting as a deadlock.

Left out
--------

The model leaves out ``CTRL.STOP``, a full completion log, host writes of
``NEXT_PAGE``, BIST, the AXI bitmap access and all four channels and seven
slots. Words 1 to 70 of a stream are left out, and so are cycle counts,
which leaves the idle cycles of ``ob_ready`` at a change of source or
destination and the 4-cycle lead of a grant to the cycle-level benches.
Arbiters grant in any order rather than round robin, so the model shows
that no order deadlocks but not that a source is served. The re-encoder
has one buffer instead of four and the decoder holds one codeword. The walk
takes pages in index order, so a channel without a free slot holds up the
other channel. The grant runs have one partition, so two partitions meet
only in the crossing runs, whose targets are fixed. Core reset,
``rst_cfg_n`` and VDD_CH loss are checked in separate runs, with at most
two other faults, the two resets are never asserted together, and the grant
runs have no ``rst_cfg_n``.

Bitmap pipeline model
=====================

Size
----

The model has two bitmaps of two rows of two bits. Bit ``x`` of a row
belongs to channel ``x``, so two statuses can end pages of one row or of two
rows in the same cycle. Every step of the model is one ``clk_core`` cycle in
which the environment chooses the statuses on each channel (ending a page,
or dropping it without outcome as a VDD_CH loss does), a stall of the issue
for want of a slot, one host row write or START, and a core reset.

Pipeline
--------

The pipeline as modelled is given in the following table.

====================  ===========================================================
Stage                 Work
====================  ===========================================================
Status                entry freed, page's bitmap, row and bit looked up
Request               masked clear formed (one bit)
Clear queue           two places, one masked write per cycle from its head
Port                  clear write if the queue holds one, else the walk's read
Read                  row read in cycle ``n``, SRAM output in ``n + 1``,
                      registered ``dout`` used for issue in ``n + 2``
Issue                 one page per cycle from the registered row
====================  ===========================================================

Statuses stall (``ch*_sts_ready`` low) when the queue cannot take the
requests ahead of them. The walk reads the next row only when the previous
one is fully issued. A pass restarts, or the bitmap goes back to the host,
only when no entry of the bitmap is in flight and no clear to it is in any
stage.

Checks and left out
-------------------

The model checks that no set bit is lost, that no bit is cleared before its
page has ended, that no page is issued while in flight or after its outcome,
that a clear never reaches a host-owned bitmap, that a host write never
meets a page in use, and that a bitmap goes back only when clear and
unreferenced. It leaves out progress, which the relocation model covers, the
host's reads and the AXI crossing of host accesses.

Results
=======

The runs of ``make model`` give the following figures, each with four
threads on a machine shared with other jobs, so the times vary by about a
factor of two from run to run. The grant runs use one partition, one
bitmap and a free target channel for every page.

================  ====================================================  ============  ========
Run               Size and faults                                       States        Time
================  ====================================================  ============  ========
faults            crossing, 4 pages, 1 program and 1 decoder failure    9,763,748     81 s
power             crossing, 3 pages, 1 VDD_CH loss, 2 program failures  21,467,205    181 s
core_reset        crossing, 3 pages, 1 core reset, 1 decoder failure    6,766,580     53 s
cfg_reset         crossing, 3 pages, 1 ``rst_cfg_n`` alone, 1 program   3,762,983     28 s
                  failure
grant_faults      grant, 3 pages, 1 program and 1 decoder failure       834,551       6 s
grant_power       grant, 4 pages, 1 VDD_CH loss                         3,545,061     27 s
grant_core_reset  grant, 3 pages, 1 core reset                          5,478,776     38 s
pipeline          2 bitmaps of 2 x 2 bits, 1 core reset                 138,624       30 s
================  ====================================================  ============  ========

Every run passes with the rules of section Decisions. The full set took
8 minutes 28 seconds. The one-place command register makes every command
two steps, which raised the state counts by 28% to 97%, most in the power
run (10,885,980 states and 94 s before it on the same machine). The power
run is the one closest to the 300 s limit. A single relocation run with four pages, both loads and
every fault budget at one did not finish in 7 minutes (85 million states),
so the faults were split over four runs and three of them cut to three
pages. With
streams of two words and two grants per channel, the power run with a
decoder failure added and the grant run with three pages, a VDD_CH loss, a
program failure and a decoder failure both reached the 300 s limit, so the
decoder failure was dropped from the power run and the grant faults were
split over three runs. The grant runs with a loss or a reset use the
decoder path without a decoder failure, because ``dec_rx_fail`` only ends
the page.

Counterexamples
===============

Each variant of ``make -C models bad`` removes one rule and fails as listed
in the following table. Each is written up as a test scenario in
``tests/cases``.

===================  ====================================  ==================================
Variant              Rule removed                          Failure
===================  ====================================  ==================================
no_reservation       READ only after its descriptor is     deadlock on the two command
                     accepted (one slot per partition)     buses (model_no_reservation)
read_order           READs of a channel in descriptor      read words of another
                     order                                 descriptor (model_read_order)
toggle_drop          event kept over the receiver's reset  RELOCATED entry lost after
                                                           ``rst_cfg_n`` (model_toggle_drop)
toggle_phantom       toggle realigned on the receiver's    allocation taken twice
                     reset                                 (model_toggle_phantom)
last_before_ack      PROGRAM, so the last program word,    page allocated again after its
                     after the allocation acknowledge      program and a core reset
                                                           (model_last_before_ack)
strict_once          second ending allowed after a core    page ended twice
                     reset                                 (model_log_then_clear)
link_then_channel    no channel grant behind a             deadlock through the decoder and
                     decoder-link stream of its source,    re-encoder
                     and none while the re-encoder asks    (model_link_then_channel)
encoder_behind       re-encoder granted only by a channel  PROGRAM after an abort word
                     that holds no grant                   names a later page than the one
                                                           aborted (model_encoder_behind)
grant_over_cut       no grant while a cut grant holds its  page given back under a later
                     page                                  page after a VDD_CH loss
                                                           (model_grant_over_cut)
program_offered      no abort word while a PROGRAM waits   PROGRAM between two abort words
                     on ``cmd``                            of one loss
                                                           (model_program_offered)
one_route            words routed by the order of the      two codewords mixed on one stream
                     source's grants                       (model_one_route)
early_restart        pass restart waits for its clears     page issued again after its
                                                           outcome (model_early_restart)
async_reset          reset asserted on a clock edge        set bit lost (model_async_reset)
===================  ====================================  ==================================

The no_reservation trace, shortened, is as follows. Pages 0 and 2 are on
channel 0, pages 1 and 3 on channel 1, and each partition has one slot.

#. The walk issues all four pages, and READ 0, READ 2 queue on channel 0,
   READ 1, READ 3 on channel 1.
#. Page 1 fills partition 1's slot and is granted channel 0. Its PROGRAM
   queues behind READ 2.
#. Page 0 fills partition 0's slot and is granted channel 1. Its PROGRAM
   queues behind READ 3.
#. READ 2 waits for partition 0's slot, READ 3 for partition 1's slot, and
   neither slot drains.

The toggle_drop trace, shortened, is as follows.

#. Page 0 is granted channel 1 page 0 and programmed, and the top takes its
   status and flips the outcome toggle.
#. ``rst_cfg_n`` is asserted before the ``clk_cfg`` side takes the event.
   Both ends realign to the reset value and the event is gone.
#. The core sees no event pending and clears the page's bit. Page 0 has left
   its bitmap without a RELOCATED entry, and target page 0 has no status.

An allocation event is lost in the same way, and the next grant of the
channel then takes its page again. The scenario covers both.

The link_then_channel trace, shortened, is as follows. All four pages are
on channel 0 with target channel 0, pages 0, 1 and 2 fail their syndrome
and page 3 is clean.

#. Page 0 goes over the decoder link into the decoder. Page 1 is granted
   the link and sends word 0, and page 2 is granted the link behind it.
#. The decoder returns page 0 to the re-encoder, which asks for channel 0,
   and takes word 71 of page 1.
#. Page 2 sends word 0 on ``dec_tx``, so page 3 requests channel 0. The
   channel holds no grant and grants page 3 as its current stream, with
   the re-encoder's request holding back only a waiting grant. The PROGRAM
   for page 3 is sent.
#. Word 71 of page 2 waits for the decoder, which holds page 1 until the
   re-encoder's buffer is free. The re-encoder waits for channel 0 to hold
   no grant. Channel 0 waits for page 3, whose words follow page 2's on
   ``ob``. Nothing moves.

The encoder_behind trace, shortened, is as follows. Every page has target
channel 0.

#. A failing page goes to the decoder, and the clean page behind it is
   granted page P.
#. The decoder returns the failing page, and the re-encoder is granted
   page P + 1 behind the clean page's grant.
#. VDD_CH is lost before the clean page's PROGRAM is sent. Its grant gives
   P back with no command, so ``NEXT_PAGE0`` drops to P + 1.
#. The re-encoder programs page P + 1. Page P stays erased with no SKIPPED
   entry, and the next grant of channel 0 takes page P + 1 again. The same
   happens with an abort word when the PROGRAM was sent before the loss.

The run stops at the shorter second form, since the sequencer checks the
first PROGRAM after an abort word: the re-encoder's PROGRAM P + 1 follows
the abort word of P.

The grant_over_cut trace differs only in its start. Page 0 is granted page
P and VDD_CH is lost before its PROGRAM is sent. Before the cut grant has
given P back, VDD_CH returns and page 1 is granted P + 1 behind it. The
give-back then drops ``NEXT_PAGE0`` to P + 1 while page 1 holds that page.

The program_offered trace, shortened, is as follows.

#. Two clean pages of channel 0 are granted channel 0 pages P and P + 1.
   PROGRAM P is taken and word 0 of P is sent.
#. PROGRAM P + 1 is offered on ``cmd``, and the sequencer does not take it
   yet.
#. VDD_CH is lost. Both grants are cut with their PROGRAMs sent, and the
   abort word of P leaves at once.
#. The sequencer takes PROGRAM P + 1, which names another page than P, the
   first page aborted.

Decisions
=========

The models needed the following rules, which the specification must state.

#. **READ order.** READ commands of a channel leave in the order in which the
   partition accepted their descriptors.
#. **Toggles over a one-domain reset.** When one domain is reset, the other
   sets each toggle that it sends to the receiver's reset value. An event
   not yet acknowledged is kept and sent again once the reset ends, so no
   event is lost or made up.
#. **Allocation before the PROGRAM.** The PROGRAM of a grant, and so the
   last word of its stream, is not sent until the allocation of its page
   has been acknowledged. A core reset then never cuts an executed program
   whose page was not counted.
#. **Log before clear.** An outcome's log entry (with its status mark) is
   acknowledged before the page's bit is cleared. A core reset between the
   two makes the walk relocate the page again and log it again, and the
   newest entry for a page holds.
#. **One status event.** The status mark (``done``) and the log entry of a
   program status are taken by the ``clk_cfg`` side as one event. Taken
   separately, a core reset between them logs a page as RELOCATED and
   SKIPPED.
#. **Pass restart.** A pass restarts, and a bitmap goes back, only when every
   entry of the bitmap has ended and its clear has been written.
#. **Simultaneous clears.** Clears are masked writes, one per cycle. Clears
   of one cycle to different rows wait in a queue, and statuses stall when
   it is full.
#. **Grants.** A target channel and the decoder link each hold the current
   grant and at most one waiting grant. A partition raises its next request
   only once word 0 of its last granted slot has left, so at most one of its
   granted slots waits. The first word of a grant leaves only after its
   PROGRAM has been accepted, and each PROGRAM follows that of the grant
   ahead of it.
#. **Routing by grant order.** The crossbar and the decoder link take a
   partition's words for its oldest grant only. A single route register per
   source, rewritten at each grant, would send the rest of a running stream
   to the waiting grant's destination.
#. **No channel grant behind a decoder-link stream.** A partition whose
   oldest grant is a decoder-link stream gets no channel grant until word 71
   of that stream has been taken. ``dec_tx_ready`` can stay low until the
   re-encoder has room, and the re-encoder needs a channel with no grant,
   so a channel held for such a partition closes a loop. A decoder-link
   grant behind a channel stream is safe, because a program stream never
   waits on the decoder.
#. **Re-encoder alone.** The re-encoder is granted only by a target channel
   that holds no grant. A VDD_CH loss then cuts only the newest grants of a
   channel, and giving back their pages returns ``NEXT_PAGE`` to the first
   cut page.
#. **Re-encoder first.** While the re-encoder asks for a channel, that
   channel gives no partition grant. Either this rule or the one on
   decoder-link streams breaks the loop through the decoder. Four-page
   grant runs without faults and with a VDD_CH loss pass with either rule
   alone, and only the variant without both deadlocks.
#. **Cut grants.** A VDD_CH loss cuts every partition grant whose last word
   has not been taken. A cut grant whose PROGRAM was sent ends with one
   abort word, one whose PROGRAM was not sent ends with no command and no
   word, and each gives its page back, in grant order and after the stream
   ahead of it. A channel gives no new grant while it holds a cut grant,
   because a later page given out before the give-back would be allocated
   again. On the decoder link, a cut grant that has sent a word ends with
   ``dec_tx_abort``, and one that has not sends nothing.
#. **Offered PROGRAMs.** A PROGRAM counts as sent once it is offered on
   ``cmd``, because the offer is never withdrawn. No abort word of a channel
   leaves while a PROGRAM waits on its ``cmd`` port, so the sequencer sees
   both PROGRAMs of two cut grants before either abort word, and the next
   PROGRAM names the first aborted page. Without the rule, a loss that finds
   the waiting grant's PROGRAM offered puts it between the two abort words.
#. **Serial walks.** The queued bitmap is walked only after the active one
   has gone back, because the active walk needs another pass whenever a loss
   or reset drops one of its entries.
#. **Pause.** Retried reads also wait for ``CTRL.RESUME``. Statuses, decoder
   returns and clears continue while paused.
#. **Target pages per page.** A page is programmed to at most two target
   pages between core resets. A VDD_CH loss frees every entry in READ that is
   not a retry and keeps a retry with its flag, and a core reset logs the cut
   pages as SKIPPED, so only across a core reset can a page take more. The
   model frees a retry at a loss as well, so it checks the bound between
   losses only.
