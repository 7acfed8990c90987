=============================================
Top placement, clock tree and global route, 6
=============================================

Runs ``top_place_6``, ``top_cts_6`` and ``top_grt_6`` are the first builds of
the top after the clk_cfg paths and the reset paths were taken apart in the
RTL and the floorplan (commits ``812ff71`` and ``5c142d9``). Run
``top_place_7`` (commit ``89f0b66``) and run 8 (commit ``8d518d3``) follow
the next causes. Each was made with ``make top-grt`` at 8 threads, on the
partition views of ``channel_route_7`` (rebuilt from a clean build folder,
SIGNOFF PASS with figures equal to the recorded ones). Slack is the flow's
own figure at the slow corner, with ideal clocks at placement.

Causes at placement
===================

The first placement of the current RTL (``top_place_5b``, commit
``af1d812``) missed by 1.91 ns with a TNS of -417.6 ns. Its violating paths
were grouped by start and end unit, which gave the following table.

===========================================================  =====  =========
Start and end                                                Paths  Worst, ns
===========================================================  =====  =========
core reset synchronizer to the in-flight table (via clamps)     96     -1.82
core reset synchronizer to the page allocator                   64     -1.91
core reset synchronizer to the crossbar (via clamps)            44     -1.22
window control (clk_cfg) to the in-flight table                150     -0.60
page allocator (clk_cfg) to the crossbar                        75     -1.25
sequencer ``powered`` to the crossbar                           75     -0.90
window control (clk_cfg) to the walk                            15     -1.38
===========================================================  =====  =========

The synchronized core reset was ANDed into the clamp enable, so its release
reached every path through the 868 clamps as data, behind an enable tree of
3 ns. It also fed the clk_cfg units as ``core_in_reset`` from the register at
the reset pins. The page allocator and the window control were fenced into
the north band with the registers, while the crossbar and the issue units
that read them in clk_core sit in the south band, so those paths crossed the
partitions (1.1 ns of wire on ``window_stop`` alone).

With the two units unfenced and the RTL unchanged (``top_place_x1``) the top
placed at -1.38 ns, TNS -36, and only the page allocator's paths into the
crossbar were left, behind an ``a22oi_1`` that drove 0.21 pF.

Changes
=======

- The clamp enable and the partition resets come from the sequencer's
  registers, which the synchronized reset clears, without the reset gated in
  again. The clamp enable has its own copy of the isolation register, placed
  among the clamps, and the ``idle`` bits have clamps of their own on the
  sequencer's register.
- The crossbar reads ``powered`` and the loss from copies of the sequencer's
  registers (``cre_register_copy``, kept as its own hierarchy so that
  synthesis does not merge it).
- ``core_in_reset`` is a clk_cfg register, set with the synchronized reset
  and cleared at the next clk_cfg edge (specification, Resets).
- The page allocator's range end is registered from the pointers' next
  values, compared for each step an allocation can take.
- The pointer and count steps are formed from the registers, with the
  clk_core events as selects only.
- The page allocator and the window control are left out of the north fence.

Results
=======

The following table gives the flow's figures of each run.

=======================================  =================  =================  =================
Figure                                   ``top_flow_5``     run 6              run 7
=======================================  =================  =================  =================
RTL commit                               ``5202710``        ``5c142d9``        ``89f0b66``
Setup after placement                    -0.775 ns          -0.72 ns (TNS      -1.92 ns (TNS
                                                            -5.2)              -21.0)
Setup after the tree                     -1.20 ns           -1.47 ns           not run
Hold after the tree                      +0.11 ns           +0.11 ns           not run
Global route overflow                    0                  0                  not run
Global route wire length                 7,213,147 um       8,512,509 um       not run
=======================================  =================  =================  =================

Run 6 after the tree had its worst groups in the page allocator's range end
into the crossbar's grant (111 paths, -2.46 ns, 12 of them into split clock
gates), the loss into the crossbar (-0.57 ns) and ``core_in_reset`` into the
allocator's counts (-0.66 ns). Run 7 removed those, and its placement showed
the crossbar's give-back flag running through the 24-bit pointer adder into
``NEXT_PAGE`` (-1.92 ns) and the status event through the count (-0.49 ns).
Run 7 was stopped in the tree for run 8.

Global route timing of run 6 was not read, since run 7 had started.
