# =============================================================================
# fourstate.mk
# Four-state netlist simulation and UPF check
# =============================================================================

.PHONY: fourstate-sim fourstate-bad fourstate-routed upf-check upf-check-bad upf-signoff

FOURSTATE_DIR := build/fourstate

# Netlists simulated; the routed ones replace these at sign-off.
FOURSTATE_TOP       ?= $(TOP)/1_2_yosys.v
FOURSTATE_PARTITION ?= $(CHANNEL)/1_2_yosys.v
FOURSTATE_OUT       ?= $(FOURSTATE_DIR)/sim

# The bad case edits a clamp module, so it needs the hierarchical netlist.
FOURSTATE_BAD_TOP  ?= $(TOP)/1_2_yosys.v
FOURSTATE_BAD_CASE := tests/cases/fourstate_unclamped_rd_ready.txt

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
fourstate-sim:
	scripts/fourstate/fourstate_sim.sh --top $(FOURSTATE_TOP) --partition $(FOURSTATE_PARTITION) \
	  --out $(FOURSTATE_OUT)

fourstate-routed: $(TOP_FINAL)/6_final.gds $(CHANNEL)/6_final.gds
	$(MAKE) --no-print-directory fourstate-sim FOURSTATE_TOP=$(TOP_FINAL)/6_final.v \
	  FOURSTATE_PARTITION=$(CHANNEL)/6_final.v FOURSTATE_OUT=$(FOURSTATE_DIR)/routed

# The simulation must fail on a netlist with one clamp bypassed, and name the
# top output that the unknown value reaches, or the partition input that is
# high with the rail off. A clamp enabled by power-good or by the partition
# reset must fail the order check, which names the clamp open while its
# partition is in reset or its clock is stopped. The idle clamps, which have
# an enable of their own, are checked in the same way.
FOURSTATE_BAD_CASES := tests/cases/fourstate_unclamped_rd_ready.txt \
                       tests/cases/fourstate_unclamped_src_page.txt \
                       tests/cases/fourstate_clamp_on_pgood.txt \
                       tests/cases/fourstate_clamp_on_reset.txt \
                       tests/cases/fourstate_idle_clamp_on_pgood.txt

fourstate-bad:
	@mkdir -p $(FOURSTATE_DIR); \
	 for case in $(FOURSTATE_BAD_CASES); do \
	   name=$$(basename $$case .txt); expect=$$(sed -n 's/^expect *//p' $$case); \
	   scripts/fourstate/fourstate_sim.sh --top $(FOURSTATE_BAD_TOP) --partition $(FOURSTATE_PARTITION) \
	     --out $(FOURSTATE_DIR)/$$name --case $$case > $(FOURSTATE_DIR)/$$name.txt 2>&1; \
	   status=$$?; grep -E "^(netlist_case|(UNKNOWN|HIGH|ORDER FAIL) .*$$expect|RESULT|FOURSTATE)" $(FOURSTATE_DIR)/$$name.txt | head -12; \
	   if [ $$status -ne 0 ] && grep -Eq "^(UNKNOWN|HIGH|ORDER FAIL) .*$$expect" $(FOURSTATE_DIR)/$$name.txt; then \
	     echo "fourstate_sim rejected $$case as it must"; \
	   else \
	     echo "fourstate_sim did not reject $$case"; exit 1; \
	   fi; \
	 done

# -----------------------------------------------------------------------------
# UPF
# -----------------------------------------------------------------------------
UPF_FILE      ?= upf/cre_top.upf
UPF_TOP       ?= $(TOP)/1_2_yosys.v
UPF_PARTITION ?= $(CHANNEL)/1_2_yosys.v
UPF_BAD_CASE  := tests/cases/fourstate_upf_inputs_only.upf
UPF_IDLE_CASE := tests/cases/fourstate_upf_idle_shared.upf

# $(call upf_check,UPF,TOP_NETLIST,REPORT)
upf_check = UPF_FILE=$(1) TOP_NETLIST=$(2) PARTITION_NETLIST=$(UPF_PARTITION) \
  $(OPENROAD) -no_splash -exit -threads 1 scripts/fourstate/upf_check.tcl > $(3) 2>&1

upf-check:
	@mkdir -p $(FOURSTATE_DIR)
	@$(call upf_check,$(UPF_FILE),$(UPF_TOP),$(FOURSTATE_DIR)/upf_check.rpt); \
	 status=$$?; grep -v -e '^\[INFO' -e '^\[WARNING ORD-0011' $(FOURSTATE_DIR)/upf_check.rpt; \
	 [ $$status -eq 0 ] && grep -q '^RESULT PASS' $(FOURSTATE_DIR)/upf_check.rpt

# A UPF without output isolation, a UPF that puts the idle outputs under
# isolate_n, and the netlist with a bypassed clamp must all be rejected.
upf-check-bad:
	@mkdir -p $(FOURSTATE_DIR)/upf_bad
	@$(call upf_check,$(UPF_BAD_CASE),$(UPF_TOP),$(FOURSTATE_DIR)/upf_bad/upf.rpt); \
	 status=$$?; grep '^FAIL' $(FOURSTATE_DIR)/upf_bad/upf.rpt | head -5; \
	 if [ $$status -ne 0 ] && grep -q '^FAIL isolation' $(FOURSTATE_DIR)/upf_bad/upf.rpt; then \
	   echo "upf_check rejected $(UPF_BAD_CASE) as it must"; \
	 else \
	   echo "upf_check did not reject $(UPF_BAD_CASE)"; exit 1; \
	 fi
	@$(call upf_check,$(UPF_IDLE_CASE),$(UPF_TOP),$(FOURSTATE_DIR)/upf_bad/idle.rpt); \
	 status=$$?; grep -E '^(FAIL|  no clamp)' $(FOURSTATE_DIR)/upf_bad/idle.rpt | head -6; \
	 if [ $$status -ne 0 ] && grep -q '^  no clamp: .*u_channel/idle$$' $(FOURSTATE_DIR)/upf_bad/idle.rpt; then \
	   echo "upf_check rejected $(UPF_IDLE_CASE) as it must"; \
	 else \
	   echo "upf_check did not reject $(UPF_IDLE_CASE)"; exit 1; \
	 fi
	@python3 scripts/fourstate/netlist_case.py --case $(FOURSTATE_BAD_CASE) --netlist $(UPF_TOP) \
	   --out $(FOURSTATE_DIR)/upf_bad/cre_top_case.v
	@$(call upf_check,$(UPF_FILE),$(FOURSTATE_DIR)/upf_bad/cre_top_case.v,$(FOURSTATE_DIR)/upf_bad/netlist.rpt); \
	 status=$$?; grep '^FAIL' $(FOURSTATE_DIR)/upf_bad/netlist.rpt | head -5; \
	 if [ $$status -ne 0 ] && grep -q '^FAIL clamps' $(FOURSTATE_DIR)/upf_bad/netlist.rpt; then \
	   echo "upf_check rejected $(FOURSTATE_BAD_CASE) as it must"; \
	 else \
	   echo "upf_check did not reject $(FOURSTATE_BAD_CASE)"; exit 1; \
	 fi

# Both netlists exist once the levels are finished. The UPF is read against
# the synthesized top, whose clamps are still modules of their own.
upf-signoff: $(TOP_FINAL)/6_final.gds $(CHANNEL)/6_final.gds
	$(MAKE) --no-print-directory upf-check

signoff: fourstate-routed upf-signoff
