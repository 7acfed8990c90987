==========================================
Top placement: reset trees and clamps
==========================================

The first placement of the top with the 120-row south band repaired to a
worst slack of -2.43 ns. Its worst paths were not logic but wiring. The core
reset's recovery paths ran through chains of a dozen ``sg13g2_buf_1`` that
timing-driven placement had built while the cells still moved (10.2 ns from
the synchronizer, 3.3 ns late before repair). ``rst_core_n`` crossed the die
from the west edge to the power sequencer and then ran through the isolation
enable's chained buffers to every clamp. Partition 0's ``idle`` output drove
3.5 mm of wire to its clamp (0.70 pF, 3.7 ns slew), a net that may carry no
buffer. Setup repair also strung up to 40 single-load ``rebuffer`` cells in a
row on side paths, 4.2 ns on the completion log's reset input.

The following changes went into the next run (commit ``5eba920``):

* ``fanout_rebuild.tcl`` removes the placement buffers of ``core_rst_n``,
  ``cfg_rst_n``, ``retained_rst_n`` and ``isolate_n`` and builds each tree
  again by position, one buffer per group of at most eight loads. Logic that
  reads a reset as data stays on the root net.
* ``clamp_place.tcl`` moves every output clamp next to its partition pin
  after global placement.
* ``place_cleanup.tcl`` removes rebuffer chains of three or more and the
  hold buffers placed against ideal clocks, then repairs setup again
  without new buffers.
* Both resets enter on the north edge beside the power sequencer.

The worst slack of each path group at the slow corner, with placement
parasitics and ideal clocks, is given in the following table. The second
run is ``build/cre_top_x5`` of this session, rerun from pin placement.

=====================  ==================  ==================
Group                  first placement     ``top_place_2``
=====================  ==================  ==================
Recovery (resets)      -1.03 ns            +1.29 ns
``rst_core_n`` bound   -1.19 ns            -1.08 ns
``clk_cfg``            -1.50 ns            -0.59 ns
``clk_core``           -2.43 ns            -2.36 ns
Total negative slack   -309.0 ns           -177.1 ns
=====================  ==================  ==================

The worst ``clk_core`` path is still long: ``u_pwrseq/powered`` in the north
band reaches the walk unit through an issue unit, about 20 gates and two
crossings of the partition row. The scheduler's issue units are not fenced,
since fencing the whole scheduler in the north band overflowed the channels
in an earlier run. The worst ``rst_core_n`` path runs through a clamp whose
cell is held during repair, so its weak output waits for the repair after
the tree.

.. code-block:: text

   [INFO FLW-1041] core_rst_n: 4878 loads, 781 tree buffers.
   [INFO FLW-1041] isolate_n: 872 loads, 156 tree buffers.
   [INFO FLW-1050] 348 clamp cells moved next to their partition pins.
   [INFO FLW-1042] 7 rebuffer chains (80 cells) and 309 hold buffers removed.
   worst slack max -2.36
   tns max -177.10
