==========================================
Coquet-CRE design review
==========================================

.. sectnum::

Review of the plan
==================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below is a
failing case worked through the plan, and the fix was taken into the
specification. Bench runs are named by bench and run (partition or top), and
the Murphi models by name. The findings on the plan are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A core reset in mid-read leaves the sequencer's remaining words to the
       next descriptor, so every later codeword on the channel is misframed.
       Open programs are never aborted, old statuses clear new entries, and
       the reset allocator reuses programmed pages.
     - high
     - The chip resets the sequencers and the decoder with ``rst_core_n``.
       Page pointers and completion log are ``clk_cfg`` registers. A program
       cut by the reset leaves its page erased and is logged as skipped.
     - top core_reset, Murphi relocation
   * - R2
     - VDD_CH drops and returns while a read is issued, and the rest of the
       page enters the freshly reset partition as a new codeword.
     - high
     - The top counts the words owed by every issued read, discards them after
       a loss, and sends no descriptor until the channel owes nothing.
     - top power_loss
   * - R3
     - A codeword returned with ``dec_rx_fail`` is re-encoded over wrong data,
       programmed, passes, and its bit is cleared, so the loss is hidden.
       Dropping the return instead would leave the window open forever.
     - high
     - A failed return is discarded and the page ends as DECODE_FAILED with an
       interrupt. A second program failure ends the page the same way. The
       window ends when the bitmap and every in-flight place are empty.
     - top failures
   * - R4
     - In shift, scan data passes through the reset synchronizers and the
       sequencer's isolation, reset and request registers. Resets fire, clamps
       zero most of ``scan_out``, and the board may switch VDD_CH off.
     - high
     - Test mode opens isolation, runs the partition clocks, holds
       ``vdd_ch_req`` at 1 and takes every internal reset from its pin. The
       shift mode's case analysis holds these values.
     - not yet covered
   * - R5
     - Every partition is idle just after power-up, so powering down on "all
       idle" drops VDD_CH at the start of each window and on every run of
       clear bitmap words.
     - high
     - Power-down waits for the scheduler's window-done with every partition
       idle, or follows a fall of ``vdd_ch_pgood``.
     - top long_clear
   * - R6
     - BIST started mid-window overwrites the bitmaps and streams march data
       from clean slots. With VDD_CH off, the partitions' done flags are
       clamped and software polls forever.
     - high
     - A start is accepted only with no window and an empty in-flight table.
       BIST holds VDD_CH on, keeps an idle cycle around each ``A_BIST_EN``
       change, and reports ABORTED on a loss. The bitmaps are reloaded after
       BIST.
     - top bist, partition bist, each with a faulty SRAM that must fail
   * - R7
     - At four rotators, with writes first, every second read meets a write on
       its SRAM, so the outbound stream also slows to 144 cycles and
       ``codeword_cycles`` reaches about 149.
     - high
     - Reads win and the accepted word waits in a one-word write buffer.
     - partition workload, rate2, rate4
   * - R8
     - A late status clears a bit of a bitmap that the host has reloaded. A
       host write between a clear's read and write-back restores old bits, and
       two clears to one row in successive cycles lose one.
     - high
     - Every entry records its bitmap, a bitmap returns to the host only when
       clear and unreferenced, and host writes to a busy bitmap get SLVERR.
       Clears to one row were merged or stalled (see R8a).
     - Murphi bitmap_pipeline, top bitmap_race
   * - R8a
     - Change after review. Clears are now single masked writes of one bit, so
       the read-modify-write of R8 is gone and its hazard cannot arise.
     - closed
     - The merge and stall logic is dropped. Two clears to one row in
       successive cycles both take effect.
     - Murphi bitmap_pipeline, top bitmap_race
   * - R9
     - The rescrambler sat only on the partition's outbound path, so a
       re-encoded page was programmed unscrambled and read back as garbage.
     - high
     - The re-encoder rescrambles for its granted page.
     - top workload
   * - R10
     - Turned R90, the east SRAM put its 346 signal pins on the partition's
       boundary.
     - high
     - The east SRAM is the mirror image of the west one, pins facing west.
     - flow check
   * - R11
     - The outline sized from the synthesized area ignores scan muxes, clock
       tree and repair, which gives about 61% routed utilization and a south
       region of 191 um.
     - medium
     - The outline is sized from (synthesized area + 14.5 um2 per flop) x 1.2
       and confirmed at the first placement, with 52% as the routed figure.
     - flow check
   * - R12
     - Over a partition the top owns only horizontal TopMetal2, so vertical
       VDD_CH straps stop at the row, and the drop across the row fed from
       one end is about 6.8%.
     - medium
     - All rails cross the row on TopMetal2 at about 30% coverage for VDD_CH
       and VSS. Vertical current uses TopMetal1 in the channels and at the
       ends, and the east taps of VDD_CH and VSS lie within the row.
     - sign-off IR drop at both levels
   * - R13
     - The re-encoder's single port costs 128 cycles per returned codeword, so
       the 144-cycle goal is missed above about 28% failing codewords at full
       rate.
     - medium
     - No change. The decoder path carries one codeword in about 136 cycles,
       which covers half of all codewords at channel rate. The workload fails
       one in eight.
     - top workload
   * - R14
     - ``clk_cfg`` had no skew bound against ``clk_core``, while the hold
       margin between the clocks is about 50 ps after repair.
     - medium
     - The chip keeps the two edges within 100 ps, and the constraints add it
       to the uncertainty between the clocks.
     - sign-off timing, func mode
   * - R15
     - A ``clk_cfg`` strobe lasts two ``clk_core`` cycles and acts twice, and a
       ``clk_core`` pulse can fall between ``clk_cfg`` edges and be lost.
     - medium
     - Events between the domains are levels or toggles.
     - top registers

Review of later changes
=======================

Changes to the architecture made after the plan were reviewed in the same
way. Their findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - An asynchronous core reset that falls close to a clock edge can corrupt
       the bitmap SRAM write or the ``clk_cfg`` register sampled at that edge,
       although both must survive a core reset.
     - high
     - Resets are asserted synchronously through the reset synchronizer. Only
       the power sequencer's isolation, partition reset and request outputs
       keep asynchronous assertion.
     - top core_reset for the survival of the state. The edge itself is not
       yet covered.
   * - S2
     - ``rst_cfg_n`` alone cleared the page pointers and the log, so the
       engine programmed pages that had already been relocated.
     - high
     - A retained reset clears them only while both resets are low. After
       ``rst_cfg_n`` alone the window pauses until ``CTRL.RESUME``.
     - top cfg_reset
   * - S3
     - A read issued before the partition had a slot for it held the shared
       channel bus, and the bus could deadlock.
     - high
     - An accepted descriptor reserves a slot, and its READ is sent only after
       the acceptance.
     - Murphi relocation, top replay (scenario no_reservation)
   * - S4
     - The next-page pointer had no end and ran on past the pages given to the
       window.
     - high
     - ``LAST_PAGE`` per channel. At the end the channel gives no grant and
       sets ``IRQ.RANGE_END``, and grants resume when a new range is written.
     - top range_end
   * - S5
     - A reset of one clock domain alone made the other domain see false
       toggle events or miss real ones.
     - high
     - Each domain sees the other's reset, ignores its events and realigns its
       toggle copies. A bitmap access waiting on the core gets SLVERR.
     - top core_reset, cfg_reset
   * - S6
     - A top signal held high into an unpowered partition forward-biases the
       antenna diodes on its input net into VDD_CH.
     - medium
     - Every top-to-partition signal is clamped to 0 as well, except the
       clock and reset, which are held low by the clock gate and the
       sequencer.
     - four-state simulation (every partition input low while VDD_CH is
       off), UPF check (872 partition pins behind a clamp)
   * - S7
     - The re-encoder's SRAM read register had no reset. It sits on
       VDD_AON, so 64 always-on flops stayed unknown from reset until the
       first read.
     - low
     - The register of the 256x64 wrapper is reset, as the 256x32 one was.
     - four-state simulation
   * - S8
     - A partition's scan chain can end on a flop without reset, and its
       value reached the top's ``scan_out`` ports as unknown in operation.
     - low
     - The top holds the partitions' scan outputs low unless ``test_mode``
       is set.
     - four-state simulation on the routed partition
   * - S9
     - The program status mark (``done``) and its log entry cross to
       ``clk_cfg`` as two events. A core reset between them leaves a
       programmed target page that no log entry names, which the models'
       rule of one status event forbids.
     - medium
     - The mark and the entry cross as one toggle event (``outcome_req``)
       with a flag for each, and the ``clk_cfg`` side applies both in one
       cycle or neither. A core reset before the acknowledge drops the
       whole event, and the target page is logged as SKIPPED.
     - top replay, scenario log_then_clear
   * - S10
     - ``rst_core_n`` closed the clamps and reset the partitions at the pin's
       own phase, while the registers behind the clamps ran for up to three
       more ``clk_core`` edges until the synchronized reset held them. A
       request or outcome bit taken as the clamp closed could reach a
       ``NEXT_PAGE`` pointer, the interrupt and read-data registers or a
       bitmap clear within two stages, the fault of S1 by another path.
     - high
     - The clamps and the partition resets follow the synchronized core
       reset and close on the edge that resets every register behind them.
       Only ``vdd_ch_req`` still falls with the pin.
     - clamp fan-out check on the RTL, top core_reset (eight core resets
       at random phases during outcome traffic)
   * - S11
     - A VDD_CH loss cuts a partition stream on a target channel (page P,
       PROGRAM accepted, some words sent) and the grant waiting behind it
       (page P + 1), whose PROGRAM is already offered on ``cmd`` while the
       sequencer holds ``cmd_ready`` low. The offer cannot be withdrawn, so
       PROGRAM P + 1 is accepted after the loss and after the abort word of
       P, and then gets its own abort word. The sequencer sees PROGRAM P,
       words, abort, PROGRAM P + 1, abort, and later PROGRAM P again. The
       specification sends no command for a cut grant whose PROGRAM was not
       sent, and the interface has the next PROGRAM after two cancellations
       name the first page, so a sequencer built to it, like the bench's
       model, rejects PROGRAM P + 1. The relocation model sent a PROGRAM in
       one step and never reached this order. Pages are still accounted for.
     - medium
     - A PROGRAM offered on ``cmd`` counts as sent, and no abort word of a
       channel leaves while a PROGRAM waits on its ``cmd`` port, so both
       PROGRAMs come before both abort words (commit ``e1984e8``). The
       relocation model has a one-place command register with this rule.
     - top power_loss, Murphi relocation (variant program_offered)
   * - S12
     - ``LAST_PAGE1`` leaves two pages, and partition 0 holds both grants of
       channel 1 (pages P and P + 1). ``IRQ.RANGE_END`` is set while the
       first stream runs, and the host writes the next range
       (``NEXT_PAGE1`` = Q, ``LAST_PAGE1`` = Q + 255), as the specification
       asks for grants to resume. A VDD_CH loss then cuts both grants, and
       their give-backs decrement the host's value to Q - 2. The next two
       grants program pages Q - 2 and Q - 1, below the range that the host
       gave, where another block's data can be. The ordering rules give no
       outcome for a host write of ``NEXT_PAGE`` that meets a give-back, and
       the host cannot keep the rule against rewriting ``NEXT_PAGE`` while
       programs are outstanding, because no register shows open grants. One
       give-back had this fault before the change. A waiting grant adds a
       second page and can hold its give-back back behind a re-encoder stream
       or a held ``cmd`` port.
     - high
     - The ``clk_cfg`` side drops a give-back for a page allocated before
       the last host write of that channel's ``NEXT_PAGE`` and logs the page
       as a SKIPPED entry of one page, and the ordering rules have the row
       (commit ``e1984e8``).
     - top range_end
   * - S13
     - VDD_CH falls in mid-march. ``BIST_STATUS.BUSY`` fell with
       ``bist_run``, while each bitmap SRAM's functional port stayed closed
       for three more cycles as its march engine left the BIST port. A host
       bitmap write taken in those cycles was answered OKAY and never
       written, and a read returned the previous ``dout``. Writes repeated
       through the abort were lost at 4 of 16 phases of the loss. The end of
       a complete march has no such cycles, because every engine waits idle
       in its done state, and a core reset returns the engines to idle on
       the edge that resets the BIST controller.
     - medium
     - BUSY stays set for three cycles after ``bist_run`` falls, until every
       engine has left its BIST port, so a bitmap access in those cycles is
       refused with SLVERR.
     - top bist (ten losses, each followed by a write and its read-back,
       and a write through the end of a complete march)

R4 is covered by the scan shift simulation through every chain.

S9 is covered by the top bench's replay run, scenario log_then_clear, which
resets the core 1 to 10 cycles after a status of channel 1. With two events,
the resets at 2 to 5 cycles each left a passed target page that no log entry
named, and the run failed. With one event, the reset at 1 cycle puts the page
in a SKIPPED entry, every later one finds it logged as RELOCATED, and the run
passes. The relocation model already took the mark and the entry as one
event, so it was not changed.

S10 is covered by the clamp fan-out check, which lists every register that a
clamp output reaches through logic in the func mode, with its clock and
reset. On the RTL before the change, 22 of the 40 register groups behind the
clamps reached a bitmap SRAM or a ``clk_cfg`` register within two stages,
among them the crossbar's request registers (``NEXT_PAGE`` and the
allocation acknowledge), the in-flight table (bitmap clear), and the power
sequencer and BIST controller (``IRQ`` and the AXI read data). With the
clamps on the synchronized reset, every register group is reset on the edge
that closes the clamp. The check's failing case puts the clamps back on the
pin, and the check rejects it. The ``idle`` outputs later got clamps of their
own, closed by the sequencer's isolation register, which the core reset clears
on the edge that resets their readers: the sequencer, and the crossbar's
``request_live`` register, which takes the sequencer's next state. The check
judges each register against the clamps that reach it, and a second failing
case, with only the idle clamps on the pin, is rejected on those readers
alone.

The top bench's core_reset run (seed 3) ends with a window of 96 pages on
bitmap 1, with bitmap 0 left to the host and full of ones, in which
``rst_core_n`` falls eight times at random phases of both clocks, 0 to 24
cycles after a status has been taken. The run checks that the host-owned
bitmap is unchanged, that every page ends, and that no more log entries are
repeated than there were resets. It passes on the current RTL. On the
RTL with the clamps back on the pin, the same run stops at the second core
reset of its first window on the crossbar's own assertion
``tag_in_range``, before the random-phase window starts, so the bench's
port checks were not seen to reject that RTL.

S11 is covered by the top bench's power_loss run. After its three cuts
behind running streams, the second window holds ``ch*_cmd_ready`` low on a
channel from word 1 to 16 of a partition stream that is its only open
PROGRAM, so that the next command waits. A READ that comes first is let go
and the search starts again. When a PROGRAM is offered and the stream is at
word 56 or earlier, VDD_CH is cut for 3 cycles, and ``cmd_ready`` is
released 40 cycles later. The bench's sequencer model rejects a PROGRAM
that follows an abort word and does not name the aborted page, and the run
checks that the stream and the held PROGRAM each end with an abort word.
The loss fell at word 6 of page 08002D on channel 0 with PROGRAM 08002E
held, and the run passes. With the rule removed (``tests/cases``, case
top_abort_before_offered_program), PROGRAM 08002E followed the abort word
of 08002D and the run failed. The relocation model now passes every
command through a one-place register on ``cmd``, and its variant without
the rule fails on a PROGRAM that names another page than the first one
aborted.

S12 is covered by the second window of the top bench's range_end run.
``LAST_PAGE1`` leaves two pages (0A0004 and 0A0005), channel 1 takes 8 of
32 clean pages, and its program port is ready in about one cycle in five,
so that a stream lasts about 360 cycles. At ``IRQ.RANGE_END`` of channel 1
the bench checks that the stream of 0A0004 is open and that ``NEXT_PAGE1``
reads 0A0006, writes ``NEXT_PAGE1`` = 0B0000 and ``LAST_PAGE1`` = 0B00FF,
and cuts VDD_CH. The loss fell at word 17 of the first stream with both
PROGRAMs taken. The run checks that no PROGRAM names a page from 0A0006 to
0AFFFF, that 0A0004 and 0A0005 are never programmed and each lie in exactly
one SKIPPED entry of one page, and that ``IRQ_STATUS`` holds WINDOW_DONE,
SKIPPED and POWER_LOSS alone. It passes, and ``NEXT_PAGE1`` ends at 0B0008.
With every give-back applied after a host write, as before the fix
(``tests/cases``, case top_giveback_below_host_range), pages 0AFFFE and
0AFFFF were programmed, no SKIPPED entry was logged, and the run failed.
The relocation model has no host write of ``NEXT_PAGE`` and does not cover
S12.

S13 is covered by the top bench's bist run. Each of ten aborted marches
repeats a bitmap write, alternating between the bitmaps, from before the loss
until it is answered OKAY, and reads the row back. The loss moves by one
cycle from pass to pass, and a refused write takes ten ``clk_core`` cycles,
so the first write taken meets every phase of the engines' exit. In the
complete march before them, a write is repeated from the start until it is
taken and is read back in the same way. The run passes. With BUSY falling with
``bist_run`` again (``tests/cases``, case top_bitmap_write_after_abort),
three of the ten rows read 00000000 after an OKAY write and the run fails.
The wrapper still closes the functional port during the exit, but no host
access reaches that cycle any more. The case top_bitmap_open_in_march_exit,
which removes the closing, therefore also lets BUSY fall with ``bist_run``,
and a mutant that removes the closing alone survives the bench.

The grant given while a stream runs, which lets the streams of a partition
follow one another at 72 cycles per codeword, was reviewed against the
specification (sections Request, grant and outbound stream, Crossbar and page
allocation, Decoder link and re-encoder, Resets and Power sequencer), the
interface, the protocol models and the RTL. Cases were worked cycle by cycle
and then run in the top bench at commit ``01b9ef9`` with probes added for the
review, which are not part of the bench. The runs cut VDD_CH 36 times with a
grant waiting (PROGRAM not loaded, offered and held on ``cmd``, accepted, the
grant behind a re-encoder stream, and 0 to 4 cycles after the handover
between two streams of one partition), asserted ``rst_core_n`` 0 to 13
cycles after a grant into the waiting place, and toggled ``TARGET_MAP`` so
that partitions streamed back to back to two target channels. Only S11 and
S12 failed. In all 36 losses each cut grant sent an abort word exactly when
its PROGRAM had been loaded, and ``NEXT_PAGE`` came back to the first cut
page (66 checks, 51 of them with two cut grants), so S11 breaks only the
order of commands. The 14 core resets hit the waiting grant with its
allocation toggle in flight, just acknowledged, before its PROGRAM, with the
PROGRAM offered and with it accepted, and every allocated page was
programmed, aborted or named in a SKIPPED entry. A reset on the edge of the
grant itself was not hit, because the synchronized reset follows the pin by
2 or 3 cycles. Of the handovers, 243 went to another destination with at
least one idle ``ob`` cycle and 213 stayed on one destination with none,
with no word of two codewords mixed and ``pg_last`` on word 71 each time. No channel grant was given behind a
decoder-link stream of its partition in any run, and the re-encoder was
never granted into a channel that held a grant, which the crossbar's own
assertions check. The committed runs stream (72.00 cycles), power_loss,
core_reset, failures and workload pass, and so does the partition bench
(72.00 cycles, verdict 5). The replay run fails in scenario log_then_clear,
where no reset now falls before a status is counted. That scenario lies
outside the grant path and was not investigated here.

Surviving mutants
=================

The mutant check of ``signoff run`` passes at both levels and names the
mutants that survive its draw. Each survivor seen so far is listed in the
following table with what was done about it. The draw numbers its mutants in
the order of the RTL, so a number can move when the RTL changes. On commit
``ea8c8d0`` the top's survivors were 3, 16, 17, 29 (listed as 27 below),
103 and 107. On commit ``89db68b`` they were 16, 17, 29, 90, 104 and 108
(104 and 108 are the former 103 and 107). Survivor 90 was new to that draw:
``half_any[266]`` of the outcome unit's pick of the lowest failed entry stuck
at 0, the flag of in-flight entries 40 to 43, whose decode failures no run
reached. The ``long_clear`` run now fails the even pages of its second bitmap
in the decoder, 32 failures with one in every pair of entries, and the
decoder model returns them highest tag first, so that a lost flag leaves its
page never logged. The run checks at the ports that each failed page is
logged once as DECODE_FAILED (case top_outcome_pick_subtree). On commit
``a5dc27e`` with that run, the draw named 16, 17, 28 (``port_blocked``, row
27 below), 104 and 108, and mutant 90 was killed. A mutant is called
unreachable only where no sequence at the ports can tell it from the RTL.

=====  ===========  ==============================================  ==========================================
No.    Level        Mutant                                          Outcome
=====  ===========  ==============================================  ==========================================
13     cre_channel  ``bist_history_q[1]`` stuck at 0                killed: the bench checks that
                                                                    ``desc_ready`` and ``rd_ready`` stay low
                                                                    three cycles after ``bist_run`` falls
93     cre_channel  ``held_address_q[0] == write_address[0]``       unreachable: it only moves a buffered
                    stuck at 1 in ``write_new``                     slot word by one cycle, and reads
                                                                    alternate the SRAMs every cycle, so no
                                                                    read meets the late word
3      cre_top      ``waiting_source[1]`` stuck at 0 in             unreachable: the source code is 0 to 4,
                    ``waiting_source != REENCODER``                 and bit 1 at 0 leaves each on its side
16     cre_top      bit 7 of ``outstanding_q`` stuck at 0 in the    unreachable: the count stays below about
                    test against 0                                  66 (64 table entries, one page each)
17     cre_top      reset of ``run_history_q`` removed              unreachable: the required reset of four
                                                                    edges shifts in zeros
26     cre_top      bitmap port left open in the march's exit       killed: the ``bist`` run accesses the
                                                                    bitmaps at every phase of an abort
27     cre_top      ``port_blocked`` stuck at 0                     unreachable in operation: ``BUSY`` keeps
                                                                    host accesses out of those cycles
30     cre_top      ``clear_valid`` stuck at 1 in bitmap 1's        not analysed
                    enable
90     cre_top      ``half_any[266]`` of the lowest-failed pick     killed: the ``long_clear`` run's second
                    stuck at 0                                      bitmap fails a page in every pair of
                                                                    entries and checks each is logged once
103    cre_top      give-back branch of ``range_end_next`` for      unreachable at the ports: the flag is
                    channel 3 stuck at 0                            wrong for one ``clk_cfg`` cycle, in which
                                                                    the arbiter gives no grant (see below),
                                                                    and the ``range_end`` run stops on
                                                                    ``range_end_follows_pointers`` only in
                                                                    RTL simulation
107    cre_top      ``base_page == 24'd0`` stuck at 1 in            unreachable at the ports, as 103
                    ``over_step_down`` of channel 3
=====  ===========  ==============================================  ==========================================

Mutants 103 and 107 change no port. The registered range-end flag is wrong
only for the ``clk_cfg`` cycle that follows the edge at which a give-back is
taken, and it is formed again from the pointers at the next edge. During that
cycle the channel's arbiter gives no grant, because its allocation toggle is
still busy for the first ``clk_core`` cycle and ``alloc_settled`` is low for
the second. A further give-back sent in that cycle is taken one ``clk_cfg``
edge later still, so the edge in between compares the pointers. The interrupt
cause comes from the pointers and not from the flag. The same steps as in the
``range_end`` run below, run alone from reset with assertions turned off and
the flag probed, gave identical port activity for the RTL and both mutants
over the whole run, with the flag differing in four ``clk_core`` cycles.

The ``range_end`` run cuts both grants of channel 3 at its range end, so
that the give-backs move ``NEXT_PAGE3`` from above ``LAST_PAGE3`` to below it.
It checks at the ports that ``RANGE_END`` of channel 3 rises a second time,
which it can only do once the range end has cleared, and that both cut pages
are aborted once and then programmed. With either mutant applied to the RTL
(cases top_giveback_compared_as_allocation and top_range_end_next_page_zero)
the run stops on the assertion ``range_end_follows_pointers`` in
``cre_page_alloc``. Both mutants still survive the mutant check of
``signoff run``, which does not see that assertion.
