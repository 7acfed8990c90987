==========================================================
Top bench build time and the 25 failing cases
==========================================================

.. sectnum::

Every failing case of the top bench was run on the bench of commit
``c504dd8``, one case at a time at ``BENCH_JOBS=4``, and each was rejected
as it must be. The case ``top_cut_grant_early_release`` first failed
because its patch no longer applied, and was rebased at commit ``974eecf``
and run again.

Build time
==========

A build of the top bench by ``tb/run_top_bench.sh`` took 17 min 26 s. One
compiler process on one generated file took almost all of it, as the
largest files of the build folder show.

.. code-block:: text

   13968754 Vcre_top_tb___024root__1.cpp
    1581855 Vcre_top_tb___024root__0__Slow.cpp
    1146285 Vcre_top_tb___024root__2.cpp

That file holds the main initial block of ``tb/cre_top_tb.sv`` as a single
C++ coroutine of 172,834 lines. Verilator inlines every task that the block
calls, with every task that those call, so the coroutine contains 819 copies
of the AXI4-Lite master's ``access`` and 57 of ``add_page``, each with its
own variables in the coroutine frame. ``--output-split-cfuncs`` cannot split
a coroutine, and ``/*verilator no_inline_task*/`` is refused for tasks that
use module variables.

.. code-block:: text

   %Error-IMPURE: Unsupported: External variable referenced by non-inlined function/task

gcc took about 17 minutes on the file at ``-Os``, did not finish it in 10
minutes at ``-O1``, and took 22 s at ``-O0``. The script now runs make
itself after Verilator and compiles the largest root file alone at
``-O0``, with the precompiled header of the slow files. The design's own
files keep ``-Os``, so the runs take the same time as before. With every
run's log compared line by line before and after the change, the 12 logs
were identical.

The builds are compared in the following table, each at ``BENCH_JOBS=4``
and each followed by all 12 runs.

======================================  ============  ===========
Build                                   Build time    Runs, all 12
======================================  ============  ===========
Every file at ``-Os`` (before)          17 min 26 s   61.4 s
Every file at ``-O0`` (not kept)        53 s          243.9 s
Largest root file at ``-O0`` (kept)     70 s          63.1 s
======================================  ============  ===========

On the final bench the build took 89 s in ``make bench-top`` at
``BENCH_JOBS=4``, and 112 s in ``make bench-top-bad``, which builds with two
jobs.

Failing cases
=============

The ``range_end`` run now has a part in which channel 0 stops at
``LAST_PAGE0`` with the statuses of its four pages held and a request
waiting, and the host writes ``NEXT_PAGE0`` below ``LAST_PAGE0``. On the
RTL with ``top_grant_stop_late_after_write`` applied, the PROGRAM of the
host's value was offered 10 cycles after the write started.

.. code-block:: text

   BENCH ERROR 392500000: next_page_write stopped_run: ch0 offers the PROGRAM of page
   330000, written to NEXT_PAGE0 over an open run, while 4 PROGRAMs of the replaced
   range have no status, so a grant was given before that run closed (at the range end)

On the RTL as it stands, the same PROGRAM came 346 cycles after the write,
after the statuses had been let go at 300 cycles.

The patch of ``top_cut_grant_early_release`` no longer applied (3 of 3
hunks failed), because the crossbar channel has since split the release of a
cut grant from its give-back. It was rebased so that a cut grant counts as
released once its abort word enters the program port, as before, and the
``failures`` run then failed with the expected message.

The results are given in the following table. Each case took 69 to 107 s
with its own build, and 31 minutes in all.

====================================  ===============  ==========================
Case                                  Run              Result
====================================  ===============  ==========================
top_page_not_returned                 power_loss       rejected
top_clear_wrong_bitmap                core_reset       rejected
top_channel_behind_decoder            failures         rejected
top_abort_before_offered_program      power_loss       rejected
top_giveback_below_host_range         range_end        rejected
top_bitmap_open_in_march_exit         bist             rejected
top_bitmap_write_after_abort          bist             rejected
top_giveback_compared_as_allocation   range_end        rejected
top_range_end_next_page_zero          range_end        rejected
top_range_end_late_after_reset        core_reset       rejected
top_outcome_pick_index                failures         rejected
top_outcome_pick_subtree              long_clear       rejected
top_outcome_request_held              failures         rejected
top_pause_copy_late                   cfg_reset        rejected
top_page_load_highest                 workload         rejected
top_cut_grant_early_release           failures         patch did not apply,
                                                       rejected after rebasing
top_power_up_waits_pgood_low          power_loss       rejected
top_owed_read_not_discarded           power_loss       rejected
top_bitmap_write_answered_slverr      bitmap_race      rejected
top_retained_reset_raw_pins           cfg_reset        rejected
top_page_pointer_wraps                range_end        rejected
top_allocation_moves_host_value       range_end        rejected
top_skipped_named_from_pointer        core_reset       rejected
top_giveback_before_last_release      power_loss       rejected
top_grant_stop_late_after_write       range_end        rejected
====================================  ===============  ==========================

``make bench-top-bad`` rejected ``top_outcome_split_events`` as it must,
and ``make bench-top`` gave BENCH PASS on all 12 runs with
``codeword_cycles`` 73.7 and ``stream_cycles`` 72.00, in 76.9 s of runs.
Sign-off's bench check (``signoff run --only lock,design,bench -j 4``)
passed on the same bench with ``rtl_simulation_s`` 37.2 s, against 33.6 s
before the new part and the 40 s that sign-off asks for.

Not checked
===========

CI was not run again, so its time with the faster build is not measured.
Coverage and mutants were not run on the new bench.
