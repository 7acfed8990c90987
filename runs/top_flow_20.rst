==================================================================
Run 39: both levels rebuilt for the routed top of the mended RTL
==================================================================

The build folder held neither level, so both were built again from the
committed files of commit ``e01fc15``, with the flow unchanged from run 38.
The aim is a final routed top of the current RTL and its sign-off.

Partition
=========

``make channel NUM_CORES=4`` took 22 minutes to the timing views, and
``signoff run signoff/cre_channel.toml -j 3`` (``channel_route_15``) gave
the same figures as ``channel_route_13``:

.. code-block:: text

   figures: ... cell_area_um2=3.453e+05 wire_length_um=1.1951e+06 power_mw=55.265
            period_ns=7.518 setup_slack_ns=0.053393 hold_slack_ns=0.092454
            timed_endpoints=13700 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS cre_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

Gate-level simulation
=====================

``signoff run signoff/cre_top.toml --only gatesim -j 2`` (``gatesim_39``)
on the synthesized top failed as in every earlier try: all 12 runs of the
synthesized netlist, from seeds 1 and 2 and from all ones, at
``word_count_step`` in partition 1's ingress. The 'tool:' row stays.

Top to its global route
=======================

``make top-synth`` and ``make top-grt NUM_CORES=8`` started at 15:55 and
16:18. The placement repair ended at -0.01 ns, as in runs 33 and 38.
The tree took 51 minutes and ended at -1.54 ns setup and -0.21 ns hold on
the routed estimate. The global route stage took 1 h 47 min, gave the same
31 registers useful skew (60 delay stages) and ended as run 38 did
(``top_grt_39``):

.. code-block:: text

   [INFO FLW-1070] Useful skew: 31 registers, 60 delay stages.
   [INFO GRT-0018] Total wirelength: 8318570 um
   [INFO FLW-1070] Global route setup: worst slack -0.076 ns, total negative slack -0.1 ns.
   [INFO FLW-1070] Global route hold: worst slack 0.031 ns, total negative slack 0.0 ns.

Detailed route
==============

``make top-drt NUM_CORES=8 TOP_ROUTE_CORES=12`` started at 19:08 on this
global route.
Its iterations repeat run 38's at the same thread count (57,822
violations after iteration 0, 26,636 after iteration 1, 233 after
iteration 10). It reached 0 violations with 7,217,150 um of wire, as in
run 38, wrote ``5_2_1_drt.odb`` at 21:56 and ended in 2 h 49 min (13 h 22
min of CPU time, peak 6.5 GB) with 273 antenna nets (``top_drt_39``).

The antenna stage (``make top-antenna``) started on that database at
22:11 and repeated run 38's three rounds (273 nets and 496 diodes, 21 and
26, 1 and 1). It ended at 0 antenna nets and wrote ``5_2_2_antenna.odb``
at 23:31 (``top_antenna_39``). The repair stage (``make top-route``), the
finishing stage and the top's sign-off have not yet run on this top.
