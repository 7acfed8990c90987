==========================================
First runs of the placement gate
==========================================

The CI gate on the placed partition (``make ci-place``) reads the database
of the repaired placement, reads both SDCs, and checks that every name in
them matches, that ``check_setup`` finds no unconstrained endpoint, that the
SRAMs are placed legally, and that every supply pin reaches the grid. Its
first two runs failed on faults of the flow, which were then mended.

The first run found 4,993 supply pins without a net, all of them on cells
that port buffering, ``repair_design`` and ``repair_timing`` had added after
the grid stage. The stock flow connects them only in its final report.

.. code-block:: text

   FAIL every supply pin on the grid
        u_syndrome/g_unit\[1\].u_rotator/fanout3473/VDD is not connected
        ... 4993 more

A ``global_connect`` was added after the placement repair
(``supply_connect.tcl``), and to the hook that follows the clock tree.

The second run found the west SRAM's array supply cut off from the grid.

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_slot_buffer/u_sram_west/u_macro/VDDARRAY!
   FAIL every supply pin on the grid
        check_power_grid VDD: PSM-0069

The TopMetal1 straps that cross the turned SRAMs had been placed from an
offset that took the first strap's edge and the power net first. ``pdngen``
counts the offset to the first strap's centre and, in this grid, starts
with ground, so with the outline of that synthesis only one VDD strap fell
on the column, over the four full-height VDD! pins and on neither the
VDD! nor the VDDARRAY! rows. The grid now states ``-starts_with POWER``
and takes the offset to the strap centre. The VDD straps are mirror
symmetric about the core's centre line, and the offset is the one that
puts a strap over each column's VDD! rows (within 38.8 um of its pin edge).

============================  =========  =========  =========
Check                         Run 1      Run 2      Run 3
============================  =========  =========  =========
Names in both SDCs            pass       pass       pass
Unconstrained endpoints       pass       pass       pass
Macro placement               pass       pass       pass
Supply pins on the grid       4,993      1          0
check_floorplan.tcl           not run    not run    pass
============================  =========  =========  =========

The floorplan check then passed on the placed database and failed, as it
must, on ``tests/cases/east_sram_r90.mk``, which turns the east SRAM R90 so
that its pins face the partition's edge. Not checked by the gate: whether
each exception matches a path (left to ``signoff --early``) and shorts
between the grid's nets, which only routing and DRC will show.
