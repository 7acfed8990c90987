# =============================================================================
# bench.mk
# Bench builds at other sizes and failing bench cases
# =============================================================================

BENCH_CHANNEL_BIN := build/tb_channel/rotators8/cre_channel_tb
BENCH_CASES       := build/tb_cases

.PHONY: bench-channel-r4 bench-cases-bad

# Partition bench at four rotators, from a bench-only copy of the partition
bench-channel-r4:
	tb/run_bench.sh --rotators 4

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
