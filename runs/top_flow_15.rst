==================================================================
Runs 31 to 33: read-stream budgets, partition sizing, mended RTL
==================================================================

This record covers the partition routes ``channel_route_12`` and
``channel_route_13``, the top's global route of run 31 on the RTL of commit
``398edcf``, and runs 32 and 33 of the top on the mended RTL. Every run was
made on a new machine, from an empty build folder.

Read-stream port budgets
========================

The partition was signed off with 3.0 ns outside every port, on the ground
that the top registers each partition output and drives each partition input
from a register. The read stream has no top register: ``chN_rd_data`` and
``chN_rd_valid`` pass an input buffer and the input clamp, and the
partition's ``rd_ready`` passes the output clamp and the OR gate with the
owed-word drain.

``channel_route_12`` (commit ``6fef279``) gave the read stream estimated
budgets of 3.7 and 3.9 ns. Its layout and every recorded figure equal
``channel_route_11``'s, so the read ports did not bind. Run 31 then measured
the top's part on its global route (slow corner, placement parasitics, a
mean insertion of 1.49 ns inside the partition):

=======  ==============  ==============  ==============  ==============
Channel  Input path      Input outside   Output path     Output outside
=======  ==============  ==============  ==============  ==============
0        1.083 ns        4.330 ns        1.132 ns        3.552 ns
1        0.933 ns        4.021 ns        0.893 ns        3.489 ns
2        1.150 ns        4.134 ns        1.680 ns        4.391 ns
3        0.887 ns        3.663 ns        1.308 ns        4.249 ns
=======  ==============  ==============  ==============  ==============

The outside includes the top's 2.7 ns and the offset between the top's port
reference (the mean clock arrival at top registers, 4.577 ns) and the
partition's registers. The estimates were short of it, so the budgets are now
4.4 ns for the inputs and 4.5 ns for ``rd_ready`` (commit ``5fbd560``). On
the same report, ``ch0_rd_valid`` misses its top path by 0.173 ns, so the top
does not yet hold the read-port budget on channel 0 either.

Partition sizing after routing
==============================

With the new budgets the placement came out differently, and sign-off failed
slack on an internal path that the flow had passed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.069043 ns, u_ingress/e1_valid$_DFF_PN0_/Q
        to u_slot_buffer/u_sram_east/u_macro/A_MEN
   0.6494  2.2500 ^ u_ingress/e1_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   1.0114  3.2614 ^ fanout4464/X (sg13g2_buf_1)      174.5 fF
   0.4443  4.3814 v fanout2796/X (sg13g2_buf_1)

The flow's final report read +0.20 ns. Sign-off scales the extracted
capacitance by 1.12 at the slow corner, and the path carries heavy loads on
``sg13g2_buf_1`` fan-out buffers. The routed electrical round
(``flow/common/eco_route.tcl``) now reads the extraction scaled as sign-off
reads it and sizes the cells of the paths that miss setup, with no new
buffer. It sized two cells up (-0.080 to +0.060 ns on that extraction).

==============================  ======================  ======================
Figure                          ``channel_route_12``    ``channel_route_13``
==============================  ======================  ======================
Budgets, read in and out        3.7 and 3.9 ns          4.4 and 4.5 ns
Sign-off                        PASS                    PASS
Setup, slow                     +0.186 ns               +0.053 ns
Hold                            +0.074 ns               +0.092 ns
Power                           55.23 mW                55.27 mW
==============================  ======================  ======================

The first route with the new budgets (before the sizing) read -0.069 ns and
gave SIGNOFF FAIL on slack and record. In both passing runs, the mutants
check names one control survivor in ``cre_slot_buffer.sv`` line 54
(``held_address_q[0] == write_address[0]`` stuck at 1 in ``write_new``). By
reading the RTL, that mutant holds a new word in the write buffer for one
more cycle when it could have been written beside the held word, and the
word is still written before any read of its slot, so no port shows it. This
was not proved.

Top on the mended RTL
=====================

Run 32 (commit ``0bb853b``) placed the top on the mended RTL. Placement
repair ended at -0.171 ns, on a new path from the outcome unit's
``outcome_log`` (clk_core) through the completion log's accept into the page
allocator's ``range_end[3]`` (clk_cfg), 17 to 18 cells deep. The grant stop
is now registered without the log's accept of that cycle (commit
``c1e759e``), which lets a stop that such a take ends fall one clk_cfg cycle
later. After the tree, run 32 read -0.63 ns. Its worst clk_core paths ran
from the window pause copy ``u_paused_sched_copy`` (clk_cfg, clock arrival
5.31 ns) into the issue units and the bitmap walk (clk_core, 4.12 ns), -0.41
ns in a session of placement parasitics, where run 31 met timing after its
tree. Run 32 was stopped in its global route to start run 33 on commit
``885f139``.

Run 33 is the first top of the mended RTL on the signed-off partition of
``channel_route_13``. Its placement repair ended at -0.01 ns, and the flow
read -0.21 ns after the tree (run 31: 0.00 ns). The worst paths after the
tree run from the window pause copy into the issue units, across the clock
domains:

.. code-block:: text

   5.053 ^ u_axi_regs/u_window_ctrl/u_paused_sched_copy/q$_DFF_PN0_/CLK
           (clk_cfg, after u_axi_regs/clock_balance_102735191 0.433 ns
            and clock_balance_53934703 0.199 ns)
  11.507 ^ u_scheduler/g_issue[2].u_issue/page_index[9]$_DFFE_PN0P_/D
  11.367   clk_core at the capture register (3.849 ns + 7.518 ns)
  -0.831   slack (VIOLATED), placement parasitics

The clk_cfg leaf of the pause copy reaches it 1.2 ns after clk_core reaches
the issue registers, and the path has 24 cells, eight of them fan-out
buffers of the placement. The first global route had no overflow. Its repair
ended at -1.623 ns on 125 endpoints (worst ``u_scheduler/u_walk/read_row[4]``
from the same register), the hold repair at -0.334 ns, and the incremental
route after the repair finished with congestion (GRT-0116, an overflow of 1
in a few gcells below the partition row near x = 1,990 um), so the stage
stopped after 66 minutes with no database.

.. image:: cre_top_4_cts_run33.png
   :width: 480

Not done
========

* The top of the mended RTL was not routed and not judged by ``signoff``.
  The clock balance of the pause copy against the issue units, and the
  repair's congestion below the partition row, are the next causes to take
  up.
* Flat timing, ``make ir-maps``, ``make check-targets``, the hand-off views
  and the four-state simulation of a routed top were not run.
