# =============================================================================
# bench.mk
# Bench builds at other sizes and failing bench cases
# =============================================================================

BENCH_CHANNEL_BIN := build/tb_channel/rotators8/cre_channel_tb
BENCH_CASES       := build/tb_cases

.PHONY: bench-channel-r4 bench-channel-r4-bad bench-cases-bad

# Partition bench at four rotators, from a bench-only copy of the partition
bench-channel-r4:
	tb/run_bench.sh --rotators 4

# The bench at four rotators must reject a fault in the paired units, which
# the partition at eight rotators doesn't build.
R4_CASE := $(BENCH_CASES)/rotator_paired_reset

bench-channel-r4-bad:
	@rm -rf $(R4_CASE) && mkdir -p $(R4_CASE)
	@cp -r rtl tb designs $(R4_CASE)/
	@patch -s -d $(R4_CASE) -p1 < tests/cases/rotator_paired_reset.patch \
	   || { echo "tests/cases/rotator_paired_reset.patch no longer applies"; exit 1; }
	@cd $(R4_CASE) && tb/run_bench.sh --rotators 4 > bench.log 2>&1 || true
	@log=$(R4_CASE)/build/tb_channel/rotators4/test=errors,seed=8,rotators=4.log; \
	 if [ -f $$log ] && grep -q 'BENCH FAIL' $$log && grep -Eq 'vd_clean 1 for tag [0-9]+, expected 0' $$log; then \
	   echo "partition bench at four rotators rejected tests/cases/rotator_paired_reset.patch as it must"; \
	 else \
	   echo "partition bench at four rotators did not reject tests/cases/rotator_paired_reset.patch"; exit 1; \
	 fi

# -----------------------------------------------------------------------------
# Failing cases
# -----------------------------------------------------------------------------
# Each bench check below must reject its case in tests/cases.
bench-cases-bad: $(BENCH_CHANNEL_BIN)
	@mkdir -p $(BENCH_CASES)
	@$(BENCH_CHANNEL_BIN) $$(cat tests/cases/sram_fault_unexpected.args) > $(BENCH_CASES)/sram_fault_unexpected.log 2>&1; \
	 if grep -v '^- ' $(BENCH_CASES)/sram_fault_unexpected.log | tail -1 | grep -q 'BENCH FAIL' \
	    && grep -q 'bist_pass\[0\] is 0 on an SRAM without faults' $(BENCH_CASES)/sram_fault_unexpected.log; then \
	   echo "march check rejected tests/cases/sram_fault_unexpected.args as it must"; \
	 else \
	   echo "march check did not reject tests/cases/sram_fault_unexpected.args"; exit 1; \
	 fi
	@verilator --binary --timing -Wno-fatal -j 2 --Mdir $(BENCH_CASES)/idle --top-module sram_idle_violation_tb \
	   -o sram_idle_violation_tb tb/cre_sram_model.sv tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
	   tests/cases/sram_idle_violation_tb.sv > $(BENCH_CASES)/idle_build.log 2>&1 || { tail -20 $(BENCH_CASES)/idle_build.log; exit 1; }
	@$(BENCH_CASES)/idle/sram_idle_violation_tb > $(BENCH_CASES)/sram_idle_violation.log 2>&1; \
	 if grep -q 'next to the rise of A_BIST_EN' $(BENCH_CASES)/sram_idle_violation.log \
	    && ! grep -q '^BENCH PASS' $(BENCH_CASES)/sram_idle_violation.log; then \
	   echo "SRAM model rejected tests/cases/sram_idle_violation_tb.sv as it must"; \
	 else \
	   echo "SRAM model did not reject tests/cases/sram_idle_violation_tb.sv"; exit 1; \
	 fi

$(BENCH_CHANNEL_BIN):
	tb/run_bench.sh

# The top bench's outcome check must reject the RTL in which a status mark and
# its log entry cross to clk_cfg as two events (tests/cases/top_outcome_split_events.patch).
TOP_CASE := $(BENCH_CASES)/top_split_events

.PHONY: bench-top-bad
bench-top-bad:
	@rm -rf $(TOP_CASE) && mkdir -p $(TOP_CASE)
	@cp -r rtl tb designs $(TOP_CASE)/
	@patch -s -d $(TOP_CASE) -p1 < tests/cases/top_outcome_split_events.patch
	@cd $(TOP_CASE) && tb/run_top_bench.sh replay > replay.log 2>&1 || true
	@if grep -q 'BENCH FAIL' $(TOP_CASE)/replay.log \
	    && grep -q 'no log entry names it' $(TOP_CASE)/build/tb_top/obj/test=replay.log; then \
	   echo "top bench rejected tests/cases/top_outcome_split_events.patch as it must"; \
	 else \
	   echo "top bench did not reject tests/cases/top_outcome_split_events.patch"; exit 1; \
	 fi

# -----------------------------------------------------------------------------
# Grant pipelining and reset cases
# -----------------------------------------------------------------------------
# Each patch is applied to a copy of the RTL and must make its check fire:
# case name, the run that must fail, and the message that must appear.
CHANNEL_CASES := channel_request_while_waiting:test=workload,seed=1:while.granted.tag.*waits.to.stream \
                 channel_stream_after_end:test=workload,seed=1:ob.idle.before.tag \
                 channel_march_history_stuck:test=bist,seed=7:desc_ready.high.[0-9].cycles.after.bist_run.fell

.PHONY: bench-channel-bad bench-sequencer-bad
bench-channel-bad:
	@for entry in $(CHANNEL_CASES); do \
	   name=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; message=$${rest#*:}; \
	   copy=$(BENCH_CASES)/$$name; \
	   rm -rf $$copy && mkdir -p $$copy && cp -r rtl tb designs $$copy/; \
	   patch -s -d $$copy -p1 < tests/cases/$$name.patch || { echo "tests/cases/$$name.patch no longer applies"; exit 1; }; \
	   ( cd $$copy && BENCH_JOBS=4 tb/run_bench.sh > bench.log 2>&1 ) || true; \
	   log=$$copy/build/tb_channel/rotators8/$$run.log; \
	   if [ -f $$log ] && grep -q 'BENCH FAIL' $$log && grep -Eq "$$message" $$log; then \
	     echo "partition bench rejected tests/cases/$$name.patch as it must"; \
	   else \
	     echo "partition bench did not reject tests/cases/$$name.patch"; exit 1; \
	   fi; \
	 done

# The sequencer model must reject mixed, early, skipped and surplus program
# streams, a PROGRAM between two abort words and a page below the host's new
# range, and take two aborts followed by the first aborted page or by the
# host's page.
bench-sequencer-bad:
	@mkdir -p $(BENCH_CASES)
	@verilator --binary --timing -Wno-fatal -j 4 --Mdir $(BENCH_CASES)/sequencer \
	   --top-module sequencer_stream_cases_tb -o sequencer_stream_cases_tb \
	   tb/cre_ref_pkg.sv tb/cre_top_tb_pkg.sv tb/cre_top_sequencer.sv \
	   tests/cases/sequencer_stream_cases_tb.sv > $(BENCH_CASES)/sequencer_build.log 2>&1 \
	   || { tail -20 $(BENCH_CASES)/sequencer_build.log; exit 1; }
	@$(BENCH_CASES)/sequencer/sequencer_stream_cases_tb > $(BENCH_CASES)/sequencer_cases.log 2>&1; \
	 if grep -q '^SEQUENCER CASES PASS' $(BENCH_CASES)/sequencer_cases.log; then \
	   echo "sequencer model rejected every case of tests/cases/sequencer_stream_cases_tb.sv as it must"; \
	 else \
	   grep '^CASE' $(BENCH_CASES)/sequencer_cases.log; \
	   echo "sequencer model did not reject tests/cases/sequencer_stream_cases_tb.sv"; exit 1; \
	 fi

# Top cases: case name, the run that must fail, and the message that must
# appear in its log. Each case builds its own copy of the top bench. A check
# in an SRAM model or an assertion of the RTL stops the run with a simulator
# error instead of BENCH FAIL.
TOP_CASES := top_page_not_returned:power_loss:neither.programmed.nor.logged.as.SKIPPED \
             top_clear_wrong_bitmap:core_reset:host-owned.BITMAP0.row \
             top_channel_behind_decoder:failures:oldest.grant,.on.the.decoder.link \
             top_abort_before_offered_program:power_loss:follows.the.abort.word.of.page \
             top_giveback_below_host_range:range_end:below.the.range.that.the.host.wrote \
             top_bitmap_open_in_march_exit:bist:g_bitmap.*access.in.the.cycle.after.the.fall.of.A_BIST_EN \
             top_bitmap_write_after_abort:bist:after.the.write.of.[0-9a-f]+.that.followed.the.abort \
             top_giveback_compared_as_allocation:range_end:u_page_alloc.range_end_follows_pointers \
             top_range_end_next_page_zero:range_end:u_page_alloc.range_end_follows_pointers \
             top_range_end_late_after_reset:core_reset:u_page_alloc.range_end_covers_pointers \
             top_outcome_pick_index:failures:u_outcome.lowest_failed_picked \
             top_outcome_pick_subtree:long_clear:dec_rx_fail.on.tag.2[89ab].and.logged.0.times.as.DECODE_FAILED \
             top_outcome_request_held:failures:u_completion_log.request_sampled \
             top_pause_copy_late:cfg_reset:u_window_ctrl.paused_copy_follows \
             top_page_load_highest:workload:u_table.g_check.*page_load_on_allocate \
             top_cut_grant_early_release:failures:while.the.abort.word.of.page.[0-9a-f]+,.a.cut.grant,.still.waited.on.pg \
             top_power_up_waits_pgood_low:power_loss:vdd_ch_req.still.low.*with.vdd_ch_pgood.high \
             top_owed_read_not_discarded:power_loss:still.owes.72.read.words.*must.be.taken.and.discarded \
             top_bitmap_write_answered_slverr:bitmap_race:answered.SLVERR,.*yet.the.row.reads \
             top_retained_reset_raw_pins:cfg_reset:low.together.for.*cleared.retained.state \
             top_page_pointer_wraps:range_end:page_range_top:.ch0.sent.[0-9]+.PROGRAMs \
             top_allocation_moves_host_value:range_end:ch1.PROGRAM.page.[0-9a-f]+.follows.the.host.write.*first.page.allocated.after.that.write.must.be.the.host.s.value \
             top_skipped_named_from_pointer:core_reset:SKIPPED.entries.of.ch[0-9].name.pages \
             top_giveback_before_last_release:power_loss:giveback_order:.SKIPPED.entries.of.ch[0-9].name.pages \
             top_grant_stop_late_after_write:range_end:written.to.NEXT_PAGE0.over.an.open.run

.PHONY: bench-top-cases-bad
bench-top-cases-bad:
	@for entry in $(TOP_CASES); do \
	   name=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; message=$${rest#*:}; \
	   copy=$(BENCH_CASES)/$$name; \
	   rm -rf $$copy && mkdir -p $$copy && cp -r rtl tb designs $$copy/; \
	   patch -s -d $$copy -p1 < tests/cases/$$name.patch || { echo "tests/cases/$$name.patch no longer applies"; exit 1; }; \
	   ( cd $$copy && BENCH_JOBS=4 tb/run_top_bench.sh $$run > $$run.log 2>&1 ) || true; \
	   log=$$copy/build/tb_top/obj/test=$$run.log; \
	   [ -f $$log ] || log=$$(ls $$copy/build/tb_top/obj/test=$$run*.log 2>/dev/null | head -1); \
	   if [ -n "$$log" ] && grep -Eq 'BENCH FAIL|%Error' $$log && grep -Eq "$$message" $$log; then \
	     echo "top bench rejected tests/cases/$$name.patch as it must"; \
	   else \
	     echo "top bench did not reject tests/cases/$$name.patch"; exit 1; \
	   fi; \
	 done
