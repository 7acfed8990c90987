==========================================
Top detailed route, second run
==========================================

Run ``top_route_2`` routed the global route of ``top_grt_3``
(``runs/top_cts_3.rst``, flow of commit ``5479138``) with ``make NUM_CORES=8
top-route``, which runs the router on 12 threads (``TOP_ROUTE_CORES``). The
rail via stacks under the TopMetal1 straps were six cuts across in this run,
where ``top_route_1`` had them at the straps' full width.

The first route ended with no violation after four optimization
iterations; three rounds of antenna repair followed, each with its own short
route. The figures are from the stage's log (``5_2_route.log``).

===================  ==========  ==========  ==========  ==========
Iteration            First       Antenna 1   Antenna 2   Antenna 3
===================  ==========  ==========  ==========  ==========
Antenna violations   n.a.        54          4           1
0                    40,124      2,431       194         43
1                    15,216      360         13          0
2                    14,195      264         0           n.a.
3                    617         0           n.a.        n.a.
4 and later          0           n.a.        n.a.        n.a.
Elapsed              66 min      10 min      9 min       7 min
===================  ==========  ==========  ==========  ==========

The ``top_route_1`` run had stood at 130 violations after ten iterations, all
its supply shorts at the full-width stacks. Here the third iteration already
left 617, against 1,549 there. The stage took 1 h 51 min with pin access,
and ended with no routing violation and no antenna violation in the router's
own check.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 5406609 um^2 70% utilization.
   5_2_route                       6664           5428                  N/A

The first final report then stopped twice: the stock drop analysis looked for
a net named ``VDD`` (PSM-0028), and 1,643 nets of the tree scripts carried the
name of another buffer, so that the SPEF reader took their internal nodes for
pins (STA-1652). ``net_names.tcl`` renames those nets before the final views
are written, and the stock drop analysis is left out, since ``make ir-maps``
and the sign-off analyse the top's rails from their taps.
