===========================================
Timing repair at placement of the partition
===========================================

The first placement of the partition stopped at detailed placement, as the
stock flow's ``place`` target does, and was judged with the functional SDC
at the slow corner (ideal clocks, estimated wires, 5% derates, 0.25 ns of
setup uncertainty). Its worst path ran from the ``rd_valid`` port, with its
3.0 ns input budget, through the ingress accept logic to the keystream
registers. The fan-out buffers that ``repair_design`` had put in were all
``sg13g2_buf_1``, and 4.9 ns of the path after the budget were spent in 11
levels, 3.4 ns of them in such buffers.

.. code-block:: text

   wns max -1.05
   tns max -16.66
   3.000  3.000 ^ input external delay
   0.819  4.003 v u_ingress/_1130_/Y (sg13g2_nand3_1)            fanout 7
   0.400  6.980 ^ u_descrambler/u_keystream/fanout2820/X (sg13g2_buf_1)
   7.974  data arrival time, 6.919 required, slack -1.055

Repair of setup at placement (the flow's ``repair_timing_post_place``) was
added as the last placement stage, and its result, rather than the detailed
placement, goes on to the clock tree. With the RTL of that time it brought
the worst slack from -0.62 ns to +0.06 ns, and the keystream path was later
rebuilt in the RTL. On the current RTL the table below holds.

===============================  ==================  ==================
Figure, slow corner              Detailed placement  Repaired placement
===============================  ==================  ==================
Worst setup slack                -0.13 ns            +0.07 ns
Total negative slack             -1.81 ns            0
Failing endpoints                30                  0
Worst hold slack (ideal clocks)  0.00 ns             +0.04 ns
Standard-cell area               297,634 um2         297,645 um2
===============================  ==================  ==================

Before repair every failing endpoint is an ``SCE`` pin behind the
``scan_en`` port, whose 1.88 ns budget (25% of the period) leaves 4.9 ns
for a fan-out tree of ``sg13g2_buf_1`` to 2,434 flops. Repair sizes the port
buffer up and the tree then meets with +0.73 ns. After repair the worst
path is the recovery check of the ``rst_core_n`` port (+0.07 ns), whose
3.0 ns budget is followed by a seven-level tree of ``sg13g2_buf_1`` (3.85
ns). The worst path between registers is the west SRAM's read into the flop
at its pins, with +0.83 ns (5.52 ns clock to output).

Not judged here: the clock tree, which moves the port budgets to the mean
clock arrival and adds skew, hold repair with propagated clocks, and routed
parasitics. Both high-fan-out trees (reset and scan enable) are built of the
smallest buffer and have little margin left for them.
