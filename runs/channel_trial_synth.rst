=============================================
Partition trial synthesis and the choice of N
=============================================

The partition was synthesized at both values of the sizing parameter
``ROTATORS`` to choose the one that comes nearest the planned 14,000 cells.
The first count comes from a quick flat Yosys run with the slow Liberty, and
the second from the flow's own hierarchical synthesis (``make channel-synth``)
at ``ROTATORS`` = 8.

The counts are given in the following table. Buffers from ABC are not
counted, and the two SRAM macros are.

==========================  ============  ============  ================
Run                         ROTATORS = 8  ROTATORS = 4  Source
==========================  ============  ============  ================
Flat Yosys, cells           8,275         6,814         trial script
Flat Yosys, flops           2,419         2,030         trial script
Flat Yosys, area            210,800 um2   167,031 um2   trial script
Flow synthesis, cells       14,945                      ``1_2_yosys.v``
Flow synthesis, flops       2,441                       ``outline.mk``
Flow synthesis, area        225,702 um2                 ``outline.mk``
==========================  ============  ============  ================

Both counts put ``ROTATORS`` = 8 nearest the planned size, and it is the
largest value the specification allows, so the partition is built with 8
units. The flow's figure of 14,945 cells lies 7% above the estimate. The
flat run counts fewer cells because ABC merges small gates that the
hierarchical run keeps apart.

The routed cell area predicted from the flow's synthesis is
(225,702 + 14.5 x 2,441) x 1.2 = 313,316 um2, against the plan's estimate of
300,000 um2. The outline script sized the die at 873.12 x 1,134.00 um (core
857.76 x 1,118.88 um) from this figure. The area at placement, 297,645 um2,
is recorded in the placement run.

``ROTATORS`` = 4 was synthesized but not simulated by the project's bench,
which runs the default of 8 only.
