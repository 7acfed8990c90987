==========================================
Top detailed route, first run
==========================================

Detailed routing of the top started from the global route of ``top_grt_2``
(no overflow) on 14 threads, with setup still 2.15 ns short after the tree.
The violation count after each optimization iteration is given in the
following table.

=========  ==========  ============
Iteration  Violations  Elapsed
=========  ==========  ============
0          43,414      10 min 3 s
1          17,938      10 min 12 s
2          16,768      9 min 4 s
3          1,549       6 min 44 s
4          407         3 min 42 s
5          246         3 min 19 s
6          198         3 min 9 s
7          163         4 min 21 s
8          137         5 min 8 s
9          130         8 min 4 s
=========  ==========  ============

Pin access and the track set-up took about 14 minutes before the first
iteration.

The count fell below 200 by the sixth iteration but then by only a few
percent an iteration, while each iteration took longer. The report after the
fifth iteration lists 177 shorts and 69 spacing violations. Of its 246
entries, 158 involve a supply net (124 VSS, 34 VDD_AON), almost all on
Metal2, and 126 lie in the south band between x = 1,700 and 2,300 um and
below y = 500 um. That is the area of the decoder-link pins and the west
edge of the re-encoder SRAM, where global routing had its last overflows
before Metal3 was given more tracks.

.. code-block:: text

   violation type: Short
           srcs: net:u_scheduler/u_table/_03831_ net:VSS
           bbox = (1128.3800, 132.1550) - (1128.5800, 132.4450) on Layer Metal2
   [INFO DRT-0199]   Number of violations = 130.

All 158 supply entries lie under a TopMetal1 strap, where the grid joins
the Metal1 rails to TopMetal1 by a via stack about 9.7 um wide on Metal2 to
Metal5 at every row (3.78 um apart). The router cannot reach the Metal1 pins
of cells placed under such a stack without touching it. Of the 88 entries
without a supply net, 19 lie under a strap as well. The shapes were read from
the global-route database with a short OpenROAD query, and the entries
counted from the report after the fifth iteration.

The next run is to keep cells from under the stacks (placement blockages the
width of each TopMetal1 strap in the bands), or to join the rails to the
straps with narrower stacks. Neither was tried in this run.

The run was still in its tenth iteration, of at most 64, when this record
was written, so the top has no routed database, GDS or full sign-off run
yet.
