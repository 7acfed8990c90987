==========================================================
Partition bench at four rotators in CI
==========================================================

.. sectnum::

With four rotate-and-accumulate units, each unit serves two block rows, and
``cre_rotator`` and ``cre_syndrome`` build a paired branch (``g_paired``)
that eight units never build. The partition is built at its default of
eight units, and so are sign-off's bench, coverage and mutants checks, which
read ``designs/cre_channel.json`` with no parameter. The bench at four units
was a target run by hand (``make bench-channel-r4``), so a fault in the
paired branch passed every CI step on commit ``6a045ba``.

Fault
=====

The fault turns the reset test of the paired units' shift select into its
inverse (``cre_rotator.sv`` line 84, ``if (!(!rst_n))``). The select and its
include bit are then cleared in every cycle after the reset, no word is
counted into a syndrome, and every codeword reads clean. The bench at four
units rejects it in all 12 runs, at the partition's ports, as the log of
``test=errors,seed=8,rotators=4`` shows.

.. code-block:: text

   ERROR edge 447 (3353.028 ns): vd_clean 1 for tag 2, expected 0
   ERROR edge 449 (3368.064 ns): req_dest 2 for tag 2, expected 4
   ERROR edge 455 (3413.172 ns): ob_data word 0 of tag 2 is 4c9ab6ceb0d08227, expected fffffffffffffffe

Change
======

CI now runs the bench at four units (step ``bench_channel_r4``) and its
failing case (step ``bench_channel_r4_bad``, ``make bench-channel-r4-bad``).
The case applies ``tests/cases/rotator_paired_reset.patch`` to a copy of the
RTL and must see ``BENCH FAIL`` with a wrong ``vd_clean``. With the patch
made to change nothing, the target reported that the bench did not reject it
and exited with an error. In the clean-clone CI run of commit ``13450f5``
(``ci_clean_13450f5``) the two steps took 21 s and 19 s at two threads
each, and CI took 7 min 9 s in all.
No RTL was changed.

Other faults in the paired branch
=================================

Twelve one-line faults in the code that only four units build were each
applied to a copy of commit ``6a045ba`` and run through the bench at four
units (``tb/run_bench.sh --rotators 4``, three threads). The script that
applied them was written for this probe and was not kept. Ten were rejected,
as the following table lists.

=====================  ====  ===========================================  =============
File                   Line  Fault                                        Runs failing
=====================  ====  ===========================================  =============
``cre_rotator.sv``     84    ``if (!(!rst_n))``                           12 of 12
``cre_rotator.sv``     86    ``include_q <= 1'b1`` at reset               0 of 12
``cre_rotator.sv``     87    ``else if (!e1_valid)``                      12 of 12
``cre_rotator.sv``     88    ``FIRST_SHIFT`` for ``SECOND_SHIFT``         12 of 12
``cre_rotator.sv``     89    ``FIRST_INCLUDE`` for ``SECOND_INCLUDE``     12 of 12
``cre_rotator.sv``     123   ``e2_phase != 1'(phase)``                    0 of 12
``cre_syndrome.sv``    55    ``if (!(!rst_n))``                           12 of 12
``cre_syndrome.sv``    58    ``second_q <= 1'b0``                         12 of 12
``cre_syndrome.sv``    62    ``step_phase = 1'b0``                        12 of 12
``cre_syndrome.sv``    63    ``step_last = e1_last``                      12 of 12
``cre_ingress.sv``     81    ``!(HALF_RATE && 1'b0)``                     10 of 12
``cre_channel.sv``     233   five verdict cycles at four units            12 of 12
=====================  ====  ===========================================  =============

The two faults that no run rejects were read in the RTL and not proved
equivalent. The reset value of ``include_q`` is overwritten in the first
clock after the reset, before any word can be accepted. Swapping the two
rows' accumulators within a unit swaps two of the zero flags, and the
verdict is the AND of all eight flags (``vd_clean_q <= &zero``), so the
swap can't show at the ports either.
