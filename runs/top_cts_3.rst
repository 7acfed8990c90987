==============================================
Top placement, clock tree and global route, 3
==============================================

Runs ``top_place_3``, ``top_cts_3`` and ``top_grt_3`` were made by ``make
NUM_CORES=8 top-grt`` with the flow of commit ``5479138``, from the synthesis
of ``top_synth_3`` (RTL freeze, ``9ee8c94``) and the partition views of
``channel_route_5``. Three changes set them apart from ``top_cts_2``:

- The grid's stacks from the Metal1 rails to the TopMetal1 straps are held to
  six cuts across (2.34 um on Metal2 to Metal4) instead of the strap's width
  (9.7 um), so that Metal2 under the straps stays free for pin access. The
  first detailed route had all its 158 supply shorts there
  (``runs/top_route_1.rst``).
- Repair after placement and after the tree works to a transition of 1.2 ns
  (``TOP_MAX_TRANSITION``), where the kit allows 2.5 ns.
- The clock balance delays in front of a clock gate where all the gate's
  registers are early, moves the registers of leaves that also drive buffers
  or gates to a delay stage of their own, and balances the top's registers a
  second time, to the mean arrival of the partitions' registers.

Figures are from the flow's logs and from an OpenROAD timing query on
``4_cts.odb`` at the slow corner with placement parasitics (``report_wns``,
``report_tns``, ``report_checks``).

=======================================  ====================  ====================
Figure                                   ``top_cts_2``         ``top_cts_3``
=======================================  ====================  ====================
Setup after placement (ideal clocks)     -2.36 ns              -0.59 ns (TNS -12.2)
Setup after the tree                     -2.15 ns (TNS -477)   -1.61 ns (TNS -160.9)
Hold after the tree (flow)               +0.12 ns              +0.04 ns
Hold buffers                             2,256                 2,090
Clock delay stages                       860                   2,072
Top registers, 10% to 90%                2.62 to 3.47 ns       3.82 to 3.99 ns
Top registers, latest                    3.97 ns               4.96 ns
Mean ``clk_core`` / ``clk_cfg``          3.10 / 3.09 ns        3.71 / 3.71 ns
Partition clock pins                     2.60 to 3.05 ns       2.15 to 3.03 ns
Partition registers (pin + 1.26 ns)      3.86 to 4.31 ns       3.41 to 4.29 ns
Global route overflow                    0                     0
Global route wire length                 7,477,156 um          7,053,336 um
Standard cells at global route           942,951 um2           961,494 um2 (53,547)
=======================================  ====================  ====================

Standard-cell area excludes taps and fill; the partitions and SRAMs add
4,444,560 um2.

The worst setup paths after the tree:

- ``clk_core`` to ``clk_cfg``, -1.61 ns: from
  ``u_scheduler/u_outcome/u_outcome_sender/req`` to the page allocator's
  ``outstanding_q``. The launching register is the latest in the top (4.96 ns,
  with 1.34 ns of clock slew). Its leaf is a ``sg13g2_buf_1`` delay stage of
  the balance, placed at (455, 1935) um and driving five registers, one of them
  at (102, 1709) um. The balance places a mixed leaf's stage at its registers'
  centre and takes the smallest buffer for the last 0.15 ns, which such a
  spread leaf cannot bear. The capturing register is at 3.53 ns.
- ``clk_core``, -1.37 ns: a crossbar allocation request, then clock gates of
  the scheduler's table and split gates (-0.7 to -1.2 ns), whose enables cross
  from the south band.
- The walk unit's ``read_row`` from ``u_pwrseq/powered`` through an issue unit
  is now -0.71 ns (-1.97 in ``top_cts_2``).

.. code-block:: text

   net u_scheduler/u_outcome/clock_balance_184633171 loads 5 driver
       u_scheduler/u_outcome/clock_balance_184633176 (sg13g2_buf_1) at 454.6 1935.4
       arrival 4.854702 slew 1.330163
   [INFO FLW-1016] Partition registers at about 3.887 ns on average, top balance target 3.239 ns.
   [INFO FLW-1032] Registers now at 3.806 to 4.957 ns (10% to 90%: 3.824 to 3.986 ns), 2072 delay stages.
   [INFO GRT-0018] Total wirelength: 7053336 um

Detailed routing was started from this global route with setup 1.61 ns short,
so that the top reaches GDS and a full sign-off run. The stage choice of the
balance (size of the last stage by its load and spread) is the next change
for the tree; it was not run.
