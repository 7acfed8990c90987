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
