==================================
Coquet-CRE protocol models
==================================

.. sectnum::

Models
======

The relocation protocol and the scheduler's bitmap pipeline are checked in
Murphi with Rumur before their RTL is written. The message model
``models/relocation.m`` covers the in-flight table, slots, descriptors, the
shared command buses, verdicts, grants, the decoder path, resets and power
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

The model has two channels with two slots each, one bitmap row of four
pages (page index ``k`` on channel ``k mod 2``) and a second bitmap that is
loaded with one page and queued behind the first. ``TARGET_MAP`` sends each
channel to the other, so every program crosses the crossbar and every
command bus carries READs of its own partition between PROGRAMs from the
other. The decoder holds one codeword and accepts a new one only when it is
empty, and the re-encoder has one buffer, which is the tightest case. Each
target channel starts with ``LAST_PAGE`` = 1 and the host raises it once
after ``IRQ.RANGE_END``. A sequencer executes its commands in order and
takes the next PROGRAM only when the previous status has been taken.

Faults are budgeted per run: program failures, decoder failures, VDD_CH
losses, core resets and ``rst_cfg_n`` alone. Verdicts (clean or failing)
are free choices on every read.

Checks
------

A message that the receiving state does not expect stops the run: read
words with no descriptor waiting or for another descriptor, a status or
decoder return for an entry in another state, a toggle event that was never
sent. The model also checks the following properties.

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
Allocation order                        as above, and no program on a page
                                        logged as SKIPPED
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
slots. A codeword moves as one message, so a stream cut part way is the
same as one cut before its first word. The walk takes pages in index order,
so a channel without a free slot holds up the other channel. A partition
requests only for its oldest slot once the previous stream has ended. Core
reset, ``rst_cfg_n`` and VDD_CH loss are checked in separate runs, each with
at most one other fault, and the two resets are never asserted together.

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

The runs of ``make model`` give the following figures, with four threads.

=============  =================================================  ============  ========
Run            Size and faults                                    States        Time
=============  =================================================  ============  ========
faults         4 pages, 1 program and 1 decoder failure           5,094,471     27 s
power          3 pages, 1 VDD_CH loss, 2 program failures,        11,066,382    55 s
               1 decoder failure
core_reset     3 pages, 1 core reset, 1 decoder failure           4,234,187     20 s
cfg_reset      3 pages, 1 ``rst_cfg_n`` alone, 1 program failure  2,272,999     11 s
pipeline       2 bitmaps of 2 x 2 bits, 1 core reset              138,624       28 s
=============  =================================================  ============  ========

Every run passes with the rules of section Decisions. The full set takes
about 2 minutes 40 seconds. A single relocation run with four pages, both
loads and every fault budget at one did not finish in 7 minutes (85 million
states), so the faults were split over four runs and three of them cut to
three pages.

Counterexamples
===============

Each variant of ``make -C models bad`` removes one rule and fails as listed
below. Each is written up as a test scenario in ``tests/cases``.

===================  ====================================  ==================================
Variant              Rule removed                          Failure
===================  ====================================  ==================================
no_reservation       READ only after its descriptor is     deadlock on the two command
                     accepted (one slot per partition)     buses (model_no_reservation)
read_order           READs of a channel in descriptor      read words of another
                     order                                 descriptor (model_read_order)
toggle_drop          event kept over the receiver's reset  page programmed twice after
                                                           ``rst_cfg_n`` (model_toggle_drop)
toggle_phantom       toggle realigned on the receiver's    allocation taken twice
                     reset                                 (model_toggle_phantom)
last_before_ack      last program word after the           page programmed twice after a
                     allocation acknowledge                core reset (model_last_before_ack)
strict_once          second ending allowed after a core    page ended twice
                     reset                                 (model_log_then_clear)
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

#. Page 0 is granted channel 1 page 0, and the allocation toggle flips.
#. ``rst_cfg_n`` is asserted before the ``clk_cfg`` side takes the event.
   Both ends realign to the reset value and the event is gone.
#. After RESUME, page 0 streams and is programmed to page 0.
#. Page 2 is granted ``NEXT_PAGE1``, which is still 0, and is programmed to
   page 0 again.

Decisions
=========

The models needed the following rules, which the specification must state.

#. **READ order.** READ commands of a channel leave in the order in which the
   partition accepted their descriptors.
#. **Toggles over a one-domain reset.** When one domain is reset, the other
   sets each toggle that it sends to the receiver's reset value. An event
   not yet acknowledged is kept and sent again once the reset ends, so no
   event is lost or made up.
#. **Allocation before the last word.** The last word of a program stream is
   not sent until the allocation of its page has been acknowledged. A core
   reset then never cuts an executed program whose page was not counted.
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
#. **Grants.** An arbiter considers a partition's request only when that
   partition is not streaming, so a channel is never held for a source that
   waits on the decoder. A grant whose PROGRAM has not been sent when
   VDD_CH is lost gives its page back with no command and no abort word.
#. **Serial walks.** The queued bitmap is walked only after the active one
   has gone back, because the active walk needs another pass whenever a loss
   or reset drops one of its entries.
#. **Pause.** Retried reads also wait for ``CTRL.RESUME``. Statuses, decoder
   returns and clears continue while paused.
#. **Target pages per page.** A page costs at most two target pages between
   resets and VDD_CH losses. A loss drops the retry flag with the entry, and
   a core reset logs the cut pages as SKIPPED, so across them a page can
   cost more.
