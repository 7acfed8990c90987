=============================================
Top placement, clock tree and global route, 6
=============================================

Runs ``top_place_6``, ``top_cts_6`` and ``top_grt_6`` are the first builds of
the top after the clk_cfg paths and the reset paths were taken apart in the
RTL and the floorplan (commits ``812ff71`` and ``5c142d9``). Runs 7 to 9
(commits ``89f0b66``, ``8d518d3`` and ``a79559f``) follow the next causes. Each was made with ``make top-grt`` at 8 threads, on the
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
- The register copies are left out of the fence too, and after global
  placement each is moved to the centre of its loads (``copy_place.tcl``),
  through buffers and up to two gates. The scheduler reads the ``powered``
  copy as well.

Results
=======

The following table gives the flow's figures of each run.

=======================================  =================  =================  =================  =================  =================
Figure                                   ``top_flow_5``     run 6              run 7              run 8              run 9
=======================================  =================  =================  =================  =================  =================
RTL commit                               ``5202710``        ``5c142d9``        ``89f0b66``        ``8d518d3``        ``a79559f``
Setup after placement                    -0.775 ns          -0.72 ns           -1.92 ns           -0.84 ns           -0.45 ns
TNS after placement                      not read           -5.2 ns            -21.0 ns           -48.4 ns           -38.0 ns
Setup after the tree                     -1.20 ns           -1.47 ns           not run            not run            -0.79 ns
Hold after the tree                      +0.11 ns           +0.11 ns           not run            not run            +0.11 ns
Global route overflow                    0                  0                  not run            not run            39
Global route wire length                 7,213,147 um       8,512,509 um       not run            not run            8,696,066 um
Setup at global route                    -1.17 ns           not read           not run            not run            not read
=======================================  =================  =================  =================  =================  =================

Run 6 after the tree had its worst groups in the page allocator's range end
into the crossbar's grant (111 paths, -2.46 ns, 12 of them into split clock
gates), the loss into the crossbar (-0.57 ns) and ``core_in_reset`` into the
allocator's counts (-0.66 ns). Run 7 removed those, and its placement showed
the crossbar's give-back flag running through the 24-bit pointer adder into
``NEXT_PAGE`` (-1.92 ns) and the status event through the count (-0.49 ns).
Run 8 removed those, and showed the register copies placed beside the
sequencer, inside the north fence (``powered`` to the crossbar, -0.84 ns).
Runs 7 and 8 were stopped after placement for the next run.

The picture ``runs/cre_top_4_cts.png`` is run 9 after the tree. The
register unit (green) holds the north band. Its cells in the south band, by
the crossbar (orange) and the re-encoder (red), can only be those left out of
the fence. The scheduler is blue.

Run 9 has no path left from the page allocator's arithmetic or the reset.
After the tree its groups are the following.

===========================================================  =====  =========
Start and end                                                Paths  Worst, ns
===========================================================  =====  =========
window control (clk_cfg) to the in-flight table                261     -0.63
window control (clk_cfg) to the issue units                     24     -0.45
window control (clk_cfg) to two split clock gates                2     -0.74
``powered`` copy to the crossbar arbiters                      102     -0.82
``powered`` copy to the decoder link                            12     -0.38
crossbar to the page allocator (clk_core to clk_cfg)            17     -0.40
isolation copy through the clamps                               37     -0.31
===========================================================  =====  =========

Global route of run 9 left 39 overflows, 30 of them on Metal5, where the
clock nets run. Its setup was not read. The flow's global route stage
reports no timing, and a second global route in a session of its own,
outside the flow, gave -20.7 ns on buffers driving up to 1.44 pF (about
8 mm of wire each). That route was not compared with the flow's, so the
figure is not used and setup at global route is unknown.

The window control's paths are clk_cfg to clk_core, with half the clk_cfg
period and 0.35 ns of uncertainty between the clocks. The ``powered`` copy
gates every request ahead of the crossbar's round-robin arbiters, so about
6.5 ns of logic follow it. Both are the next RTL steps: the window state
taken into clk_core beside the scheduler under the same rule as the range
end, and the power state applied after the arbiters. The top was not taken
to detailed routing, since setup is not within 0.1 ns.
