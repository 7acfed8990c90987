# =============================================================================
# sta_ir.mk
# Flat timing and IR maps across both levels
# =============================================================================

.PHONY: flat-sta flat-sta-bad ir-maps ir-maps-bad signoff

STA     ?= sta
STA_OUT ?= build/sta

signoff: flat-sta ir-maps

# Under make signoff both levels are built first. Called alone, each target
# takes the levels as they stand and fails on a missing input.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
flat-sta ir-maps: $(CHANNEL)/views.done $(TOP_FINAL)/6_final.gds
endif

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
flat-sta:
	STA=$(STA) OPENROAD=$(OPENROAD) OUT=$(STA_OUT)/flat scripts/sta/flat_sta.sh

# The check must reject a run in which one partition copy has no SPEF, and
# name that copy alone. It must also reject the hand-off netlists, whose
# missing antenna diodes cut the RC trees of the SPEF, and report the cut nets
# as partly annotated at both levels, never as unloaded.
flat-sta-bad:
	@mkdir -p $(STA_OUT)/bad
	@set -a; . tests/cases/sta_missing_copy.env; set +a; \
	 STA=$(STA) OPENROAD=$(OPENROAD) OUT=$(STA_OUT)/bad/missing_copy SUMMARY=$(STA_OUT)/bad/missing_copy.txt \
	   scripts/sta/flat_sta.sh > $(STA_OUT)/bad/missing_copy.log 2>&1; \
	 status=$$?; grep -E 'without parasitics|^RESULT|missing' $(STA_OUT)/bad/missing_copy.log; \
	 if [ $$status -ne 0 ] && grep -q 'g_partition\[3\].u_channel has [0-9]* drivers without parasitics' $(STA_OUT)/bad/missing_copy.log \
	    && ! grep -q 'g_partition\[[012]\].u_channel has' $(STA_OUT)/bad/missing_copy.log; then \
	   echo "flat_sta rejected tests/cases/sta_missing_copy.env as it must"; \
	 else \
	   echo "flat_sta did not reject tests/cases/sta_missing_copy.env"; exit 1; \
	 fi
	@set -a; . tests/cases/sta_handoff_netlist.env; set +a; \
	 STA=$(STA) OPENROAD=$(OPENROAD) OUT=$(STA_OUT)/bad/handoff_netlist SUMMARY=$(STA_OUT)/bad/handoff_netlist.txt \
	   scripts/sta/flat_sta.sh > $(STA_OUT)/bad/handoff_netlist.log 2>&1; \
	 status=$$?; grep -E 'partly annotated|not found|without parasitics|^RESULT' $(STA_OUT)/bad/handoff_netlist.log; \
	 cut=$$(grep -cE '(top|g_partition\[[0-3]\].u_channel) has [0-9]+ partly annotated drivers' $(STA_OUT)/bad/handoff_netlist.log); \
	 if [ $$status -ne 0 ] && [ "$$cut" -eq 5 ] && grep -q 'SPEF names not found' $(STA_OUT)/bad/handoff_netlist.log \
	    && ! grep -q 'without parasitics' $(STA_OUT)/bad/handoff_netlist.log; then \
	   echo "flat_sta rejected tests/cases/sta_handoff_netlist.env as it must"; \
	 else \
	   echo "flat_sta did not reject tests/cases/sta_handoff_netlist.env"; exit 1; \
	 fi

# -----------------------------------------------------------------------------
# IR maps
# -----------------------------------------------------------------------------
IR_OUT      ?= build/ir
IR_PICTURES ?= runs

ir-maps:
	OPENROAD=$(OPENROAD) OUT=$(IR_OUT) PICTURES=$(IR_PICTURES) scripts/ir/ir_maps.sh

# The analysis must reject a partition grid with one VDD rail cut off from
# its straps.
ir-maps-bad:
	@test -s build/cre_channel/6_final.odb || { echo "build/cre_channel/6_final.odb is missing"; exit 1; }
	@mkdir -p $(IR_OUT)/bad
	@ODB_IN=build/cre_channel/6_final.odb ODB_OUT=$(IR_OUT)/bad/cut_rail.odb CASE=tests/cases/ir_cut_rail.tcl \
	  $(OPENROAD) -no_splash -exit -threads 2 scripts/ir/apply_case.tcl > $(IR_OUT)/bad/apply_case.log 2>&1 \
	  || { tail -5 $(IR_OUT)/bad/apply_case.log; exit 1; }
	@LEVEL=cre_channel OUT=$(IR_OUT)/bad/cre_channel SUPPLY_NETS="VDD VSS" PIN_LAYER=TopMetal1 \
	  ODB=$(IR_OUT)/bad/cut_rail.odb SPEF=build/cre_channel/6_final.spef SDC_FILE=constraints/cre_channel.func.sdc \
	  $(OPENROAD) -no_splash -exit -threads 2 scripts/ir/ir_level.tcl > $(IR_OUT)/bad/ir_level.log 2>&1; \
	 status=$$?; grep -E 'FLW-0950|PSM-0069' $(IR_OUT)/bad/*.log; \
	 echo "$$(grep -c 'PSM-0039' $(IR_OUT)/bad/ir_level.log) cells reported without VDD (PSM-0039)"; \
	 if [ $$status -ne 0 ] && grep -q 'PSM-0069' $(IR_OUT)/bad/ir_level.log; then \
	   echo "ir_level rejected tests/cases/ir_cut_rail.tcl as it must"; \
	 else \
	   echo "ir_level did not reject tests/cases/ir_cut_rail.tcl"; exit 1; \
	 fi
