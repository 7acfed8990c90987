==============================
Coquet-CRE interface
==============================

.. sectnum::

Top ports
=========

All streams are valid/ready. A transfer takes place in a cycle in which both
``valid`` and ``ready`` are high at the rising edge of ``clk_core``. Once
``valid`` is raised, it and the data are held until the transfer. ``*``
stands for the channel number 0 to 3.

Clocks, resets and test
-----------------------

The clock, reset and test ports are listed in the following table.

==================  =====  ======  ============================================
Port                Dir    Width   Function
==================  =====  ======  ============================================
``clk_core``        in     1       core clock, 133 MHz
``clk_cfg``         in     1       configuration clock, 66.5 MHz, synchronous
``rst_core_n``      in     1       core reset, active low
``rst_cfg_n``       in     1       configuration reset, active low
``test_mode``       in     1       1 in scan test, 0 in operation
``scan_en``         in     1       scan shift enable
``scan_in``         in     20      scan chain inputs
``scan_out``        out    20      scan chain outputs
==================  =====  ======  ============================================

Channel ports
-------------

Each channel has the ports in the following table, on ``clk_core``.

====================  =====  ======  ==========================================
Port                  Dir    Width   Function
====================  =====  ======  ==========================================
``ch*_rd_data``       in     64      read stream from the sequencer
``ch*_rd_valid``      in     1
``ch*_rd_ready``      out    1
``ch*_pg_data``       out    64      program stream to the sequencer
``ch*_pg_valid``      out    1
``ch*_pg_ready``      in     1
``ch*_pg_last``       out    1       last word of a codeword
``ch*_pg_abort``      out    1       with ``pg_last``: cancel this program
``ch*_cmd_data``      out    40      READ and PROGRAM commands
``ch*_cmd_valid``     out    1
``ch*_cmd_ready``     in     1
``ch*_sts_data``      in     40      program statuses
``ch*_sts_valid``     in     1
``ch*_sts_ready``     out    1
====================  =====  ======  ==========================================

The PROGRAM of a codeword is sent on ``cmd`` before its first ``pg`` word,
and may be sent while the words of the channel's previous PROGRAM are still
being sent. ``pg`` streams belong to the PROGRAMs in command order, and at
most two PROGRAMs of a channel are waiting for ``pg_last`` at any time. A
stream that ends with ``pg_abort`` cancels its program, and its page is
given back, so a later PROGRAM of the channel can name that page again. A
page is not given back if the host has written the channel's ``NEXT_PAGE``
since the page was allocated, which is always the case when the write
follows its PROGRAM. It is logged as SKIPPED instead, and the next PROGRAM
names a page from the host's value. When two PROGRAMs are cancelled
together, both PROGRAMs come before both abort words, and the next PROGRAM
names the first of their pages that was given back. A PROGRAM that follows
an abort word is offered only after that abort word has been taken on
``pg``. A PROGRAM offered on ``cmd`` is never withdrawn. The sequencer must
accept a command without waiting for ``pg_last`` of an earlier PROGRAM,
because an abort word can wait for the acceptance of a later PROGRAM.

Decoder link ports
------------------

The decoder link has the ports in the following table, on ``clk_core``.

====================  =====  ======  ==========================================
Port                  Dir    Width   Function
====================  =====  ======  ==========================================
``dec_tx_data``       out    64      codeword to the decoder, 72 words
``dec_tx_valid``      out    1
``dec_tx_ready``      in     1
``dec_tx_last``       out    1       word 71, or an aborted stream's last word
``dec_tx_abort``      out    1       with ``dec_tx_last``: drop this codeword
``dec_tx_tag``        out    6       tag, constant over the codeword
``dec_rx_data``       in     64      corrected data, 64 words
``dec_rx_valid``      in     1
``dec_rx_ready``      out    1
``dec_rx_last``       in     1       word 63
``dec_rx_tag``        in     6       tag, constant over the codeword
``dec_rx_fail``       in     1       valid with ``dec_rx_last``: uncorrectable
====================  =====  ======  ==========================================

Codewords on ``dec_tx`` can follow one another without an idle cycle. An
aborted codeword ends with one word carrying ``dec_tx_abort`` and
``dec_tx_last`` after at least one of its words, and a codeword of which no
word was sent before the abort does not appear on ``dec_tx``.

Configuration and power ports
-----------------------------

The AXI4-Lite slave has a 16-bit address and 32-bit data, on ``clk_cfg``.
``s_axi_awprot`` and ``s_axi_arprot`` are ignored. The ports are listed in
the following table.

====================  =====  ======  ==========================================
Port                  Dir    Width   Function
====================  =====  ======  ==========================================
``s_axi_awaddr``      in     16
``s_axi_awprot``      in     3
``s_axi_awvalid``     in     1
``s_axi_awready``     out    1
``s_axi_wdata``       in     32
``s_axi_wstrb``       in     4
``s_axi_wvalid``      in     1
``s_axi_wready``      out    1
``s_axi_bresp``       out    2       OKAY (0) or SLVERR (2)
``s_axi_bvalid``      out    1
``s_axi_bready``      in     1
``s_axi_araddr``      in     16
``s_axi_arprot``      in     3
``s_axi_arvalid``     in     1
``s_axi_arready``     out    1
``s_axi_rdata``       out    32
``s_axi_rresp``       out    2       OKAY (0) or SLVERR (2)
``s_axi_rvalid``      out    1
``s_axi_rready``      in     1
``irq``               out    1       level, on ``clk_cfg``
``vdd_ch_req``        out    1       request VDD_CH on, read asynchronously
``vdd_ch_pgood``      in     1       VDD_CH in range, asynchronous
====================  =====  ======  ==========================================

Pin order
---------

The south edge carries, from west to east, channel 0, channel 1, the decoder
link, channel 2 and channel 3, each in the order of the sequencer's and
decoder's port lists. The north edge carries the AXI4-Lite ports, ``irq``,
``vdd_ch_req``, ``vdd_ch_pgood`` and both resets. The west edge carries the
clocks, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``.

Partition ports
===============

The partition ``cre_channel`` has the ports in the following table, all on
``clk_core``.

====================  =====  ======  ==========================================
Port                  Dir    Width   Function
====================  =====  ======  ==========================================
``clk_core``          in     1       gated by the top's power sequencer
``rst_core_n``        in     1       partition reset, active low
``rd_data``           in     64      read stream
``rd_valid``          in     1
``rd_ready``          out    1
``desc_valid``        in     1       descriptor
``desc_ready``        out    1       high while a slot is free
``desc_tag``          in     6
``desc_src_page``     in     24      descramble seed
``desc_target``       in     2       target channel if clean
``vd_valid``          out    1       one-cycle verdict pulse
``vd_clean``          out    1       1 when all syndrome blocks are zero
``vd_tag``            out    6
``req_valid``         out    1       held until ``gnt_valid``, raised only
                                             while no granted slot waits
``req_dest``          out    3       0 to 3 target channel, 4 decoder link
``req_tag``           out    6
``gnt_valid``         in     1       one-cycle grant pulse, also while a
                                             stream runs
``gnt_page``          in     24      rescramble seed, ignored for the decoder
``ob_data``           out    64      outbound stream, 72 words per grant
``ob_valid``          out    1
``ob_ready``          in     1
``ob_last``           out    1       word 71
``idle``              out    1       no slot reserved, no descriptor waiting
``bist_run``          in     1       level: march engines run while high
``bist_done``         out    2       per SRAM (0 west, 1 east)
``bist_pass``         out    2       per SRAM, valid with ``bist_done``
``scan_en``           in     1
``test_mode``         in     1
``scan_in``           in     4
``scan_out``          out    4
====================  =====  ======  ==========================================

A granted slot waits from ``gnt_valid`` until its word 0 is accepted on
``ob``. The next ``req_valid`` is raised only while no slot waits, so at most
one grant is held behind the running stream. The waiting slot's word 0
follows word 71 of the running stream in the next cycle when ``gnt_valid``
came at least 4 cycles before word 71 was accepted and ``ob_ready`` is high.
The grant rule and the other timing bounds are given in the specification,
section Request, grant and outbound stream.

``bist_run`` starts both engines on its rising edge. ``bist_done`` and
``bist_pass`` stay until ``bist_run`` falls, which clears them. A fall of
``bist_run`` before ``bist_done`` ends the march with the SRAM idle.

Command and status
==================

Commands on ``ch*_cmd_data`` have the format of the following table.

===========  ===================================================================
Bits         Field
===========  ===================================================================
[39:36]      opcode: 1 READ, 2 PROGRAM
[35:30]      tag
[29:24]      0
[23:0]       page address (source page for READ, target page for PROGRAM)
===========  ===================================================================

Statuses on ``ch*_sts_data`` have the format of the following table. The
sequencer sends one status for each PROGRAM that it does not cancel, in
program order. A status of another kind, or with a tag that has no entry in
PROGRAM state, is accepted and ignored, and counted in ``STATUS.IGNORED``.

===========  ===================================================================
Bits         Field
===========  ===================================================================
[39:36]      kind: 2 program status
[35:30]      tag of the PROGRAM
[29]         1 when the program failed
[28:24]      0
[23:0]       target page address
===========  ===================================================================

The tag is ``{source channel[1:0], entry[3:0]}``.

Registers
=========

Every register is 32 bits wide. A write with ``s_axi_wstrb`` other than
4'b1111, or to an address that is not listed, has no effect and is answered
with SLVERR. A read of an address that is not listed returns 0 with SLVERR.
An address that is not a multiple of 4 is not listed. A write to a read-only
register, and a read of a write-only register (which returns 0), are
answered with OKAY and have no effect. Bits that are not listed read as 0.

The registers are listed in the following table.

========  ================  ======  ==============================================
Offset    Name              Access  Function
========  ================  ======  ==============================================
0x0000    ``ID``            RO      0x4352_4531
0x0004    ``CTRL``          WO      window commands
0x0008    ``STATUS``        RO      window, bitmap and power state
0x000C    ``IRQ_STATUS``    W1C     interrupt causes
0x0010    ``IRQ_ENABLE``    RW      interrupt enables
0x0014    ``SRC_BASE0``     RW      source page base of bitmap 0, bits [23:0]
0x0018    ``SRC_BASE1``     RW      source page base of bitmap 1, bits [23:0]
0x001C    ``TARGET_MAP``    RW      target channel of each source channel
0x0020    ``NEXT_PAGE0``    RW      next target page of channel 0, bits [24:0]
0x0024    ``LAST_PAGE0``    RW      last target page of channel 0, bits [23:0]
0x0028    ``NEXT_PAGE1``    RW
0x002C    ``LAST_PAGE1``    RW
0x0030    ``NEXT_PAGE2``    RW
0x0034    ``LAST_PAGE2``    RW
0x0038    ``NEXT_PAGE3``    RW
0x003C    ``LAST_PAGE3``    RW
0x0050    ``LOG_COUNT``     RO      entries in the completion log, 0 to 16
0x0054    ``LOG_DATA0``     RO      oldest entry, low word
0x0058    ``LOG_DATA1``     RO      oldest entry, high word
0x005C    ``LOG_POP``       WO      any write removes the oldest entry
0x0060    ``BIST_CTRL``     WO      bit 0 START
0x0064    ``BIST_STATUS``   RO      march results
0x1000    ``BITMAP0[256]``  RW      bitmap 0, row ``r`` at 0x1000 + 4 r
0x2000    ``BITMAP1[256]``  RW      bitmap 1, row ``r`` at 0x2000 + 4 r
========  ================  ======  ==============================================

Reset values are 0, except ``TARGET_MAP`` (0x0000_00E4, each channel onto
itself) and ``LAST_PAGE*`` (0x00FF_FFFF). ``SRC_BASE*``, ``TARGET_MAP``,
``NEXT_PAGE*``, ``LAST_PAGE*``, the completion log and the window state are
retained: they take their reset values only when both resets are asserted.

``NEXT_PAGE*`` never wraps. Once page 0xFF_FFFF has been allocated it reads
0x0100_0000, which is above any ``LAST_PAGE``, so the channel gives no grant
and sets ``RANGE_END``. A host write sets bits [23:0] and clears bit 24.

CTRL
----

The ``CTRL`` bits are listed in the following table. A write acts once,
whatever other bits it sets, in the order RESUME, STOP, START.

=====  ===========  ==============================================================
Bit    Name         Action
=====  ===========  ==============================================================
0      START        hand bitmap ``BITMAP`` to the engine and start or queue it
1      STOP         issue no new read, end the window when the table drains
2      RESUME       end the pause that ``rst_cfg_n`` alone leaves
8      BITMAP       bitmap number for START
=====  ===========  ==============================================================

STATUS
------

The ``STATUS`` bits are listed in the following table.

=======  ================  ========================================================
Bits     Name              Meaning
=======  ================  ========================================================
0        ACTIVE            a window is active
1        ACTIVE_BITMAP     bitmap being walked
2        QUEUED            a second bitmap is queued
3        QUEUED_BITMAP     the queued bitmap
4        OWNER0            1 when the engine owns bitmap 0
5        OWNER1            1 when the engine owns bitmap 1
6        PAUSED            new reads and grants held after ``rst_cfg_n`` alone
7        POWERED           VDD_CH on and isolation released
8        STOPPING          STOP written, table not yet drained
23:16    IGNORED           statuses ignored, saturating at 255
=======  ================  ========================================================

IRQ_STATUS and IRQ_ENABLE
-------------------------

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its bit
in ``IRQ_ENABLE``. Writing 1 clears a bit. A cause that arrives in the cycle
of the clearing write stays set. The causes are listed in the following
table.

=======  ================  ========================================================
Bit      Name              Cause
=======  ================  ========================================================
0        WINDOW_DONE       the engine handed back its last bitmap
1        PAGE_FAILED       a DECODE_FAILED or PROGRAM_FAILED entry was logged
2        START_REFUSED     START found no free place or a bitmap it does not own
3        SKIPPED           a SKIPPED entry was logged
4        POWER_LOSS        ``vdd_ch_pgood`` fell while VDD_CH was requested
5        BIST              BIST ended, was refused or was aborted
11:8     RANGE_END         channel ``t`` (bit 8 + t) reached ``LAST_PAGE``
=======  ================  ========================================================

Completion log
--------------

The completion log holds 16 entries of 64 bits, oldest first. When it is
full, pages that reach their outcome wait, so no entry is ever lost, and
``ch*_sts_ready`` falls while a status waits for a log place. The entry format
is given in the following table.

==============  =============================================================
Bits            Field
==============  =============================================================
DATA0 [23:0]    target page (RELOCATED, PROGRAM_FAILED: last page tried;
                SKIPPED: first page; DECODE_FAILED: 0)
DATA0 [31:24]   SKIPPED: page count; otherwise 0
DATA1 [12:0]    page index ``k`` in its bitmap (SKIPPED: 0)
DATA1 [13]      bitmap (SKIPPED: 0)
DATA1 [17:16]   target channel
DATA1 [30:28]   kind: 1 RELOCATED, 2 DECODE_FAILED, 3 PROGRAM_FAILED,
                4 SKIPPED
==============  =============================================================

Reading ``LOG_DATA0`` or ``LOG_DATA1`` of an empty log returns 0, and a
write of ``LOG_POP`` to an empty log has no effect.

BIST_STATUS
-----------

SRAM ``2 i`` is the west slot SRAM of partition ``i`` and ``2 i + 1`` its east
one. SRAM 8 and 9 are bitmaps 0 and 1, and SRAM 10 is the re-encoder's. The
bits are listed in the following table.

=======  ================  ========================================================
Bits     Name              Meaning
=======  ================  ========================================================
10:0     DONE              march ended, per SRAM
26:16    PASS              march passed, per SRAM, valid with DONE
28       BUSY              BIST running, or an engine still on its BIST port
29       REFUSED           the last start was refused
30       ABORTED           VDD_CH fell during the last run
=======  ================  ========================================================

Bitmap window
-------------

A read or write of ``BITMAPb[r]`` reaches row ``r`` of bitmap ``b`` when the
host owns it, and is answered with SLVERR otherwise. The access crosses to
``clk_core`` and takes a few cycles. If the core is in reset when the access
starts, or enters reset before it has carried the access out, the access is
answered with SLVERR and has no effect. An access that the core carried out
before its reset asserted is answered OKAY, with the row for a read. A write
answered OKAY has therefore always written its row, and one answered SLVERR
never has.
While ``BIST_STATUS.BUSY`` is set, the bitmap SRAMs belong to their march
engines, and every bitmap access is answered with SLVERR and has no effect.

Ordering rules
==============

Where two requests meet on one address or resource, the outcome is given in
the following table.

================================================  ==================================================
Meeting                                           Outcome
================================================  ==================================================
Two clears to one bitmap row                      both bits are cleared, in either order
Host and engine access to one bitmap              cannot meet, because the host reaches only bitmaps
                                                  that it owns
Requests to one target channel                    round robin, from the source after the last one
                                                  granted (partitions 0 to 3, then the re-encoder)
Decoder-link requests                             round robin over partitions 0 to 3
Two grants of one partition                       its words go to the destinations in grant order,
                                                  and the later destination waits
Channel request behind a decoder-link stream      no channel grant until word 71 of the partition's
                                                  decoder-link stream has been taken
Re-encoder and a partition request at a channel   the re-encoder is granted only by a channel that
                                                  holds no grant, and its request stops waiting
                                                  grants at that channel
VDD_CH loss with a grant waiting                  each cut grant ends in grant order: abort word if
                                                  its PROGRAM was offered on ``cmd``, nothing
                                                  otherwise, and its page given back. Both
                                                  PROGRAMs come before the first abort word.
Host write of ``NEXT_PAGE`` with an allocation    the host's value is taken, and the allocated page
                                                  is the value before it
Host write of ``NEXT_PAGE`` with a give-back      the host's value is kept, and each page allocated
                                                  before the write that is given back, in the same
                                                  cycle or later, is logged as a SKIPPED entry of
                                                  one page
Host write of ``NEXT_PAGE`` with pages open       the channel gives no grant until every page
                                                  allocated before the write has its status, is
                                                  given back or is logged as SKIPPED, then grants
                                                  from the host's value
Core reset and host writes of ``NEXT_PAGE``       the reset's SKIPPED entry names the pages open at
                                                  the reset, and the channel gives no grant until
                                                  it is logged
Outcomes of several pages in one cycle            one log entry each, in a free order
Register read and write in one cycle              the read returns the value before the write
``LOG_POP`` and a ``LOG_DATA*`` read              the read returns the entry before the pop
``IRQ_STATUS`` clear and a new cause              the bit stays set
START and the end of the active walk              START is queued if a place is free
================================================  ==================================================

Resets at the ports
===================

Each reset pin passes a two-stage synchronizer, so its domain is in reset
from the second or third edge of the domain's clock after the pin falls until
the second or third edge after it rises. While the ``clk_core`` domain is in
reset, every ``clk_core`` stream output's ``valid`` and every ``ready`` is
low, and a bitmap access that starts is answered with SLVERR. ``vdd_ch_req``
falls at once when ``rst_core_n`` falls, and stays low until the domain has
left reset. While the ``clk_cfg`` domain is in reset, the AXI4-Lite ``ready`` and
``valid`` outputs are low and ``irq`` is low. An output of a domain can
change again at the edge after the one at which the domain leaves reset. The
first transfer after a reset ends is accepted in the first cycle in which
the port's ``ready`` is high.
