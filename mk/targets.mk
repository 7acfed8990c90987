# =============================================================================
# targets.mk
# Measured floorplan, supply and clock targets
# =============================================================================

.PHONY: check-targets check-targets-bad signoff-targets signoff

TARGETS_DIR   := build/targets
TARGETS_CASES := $(TARGETS_DIR)/cases

# Databases read; each can be pointed at an earlier stage while working.
TARGETS_CHANNEL_ODB    ?= $(CHANNEL)/6_final.odb
TARGETS_CHANNEL_SPEF   ?= $(CHANNEL)/6_final.spef
TARGETS_CHANNEL_PLACED ?= $(CHANNEL)/3_place.odb
TARGETS_CHANNEL_LIB    ?= $(CHANNEL)/cre_channel_slow.lib
TARGETS_TOP_ODB        ?= $(TOP_FINAL)/6_final.odb
TARGETS_TOP_SPEF       ?= $(TOP_FINAL)/6_final.spef

# $(call targets_channel,ODB,SPEF,CLOCK_FILE)
targets_channel = LEVEL=cre_channel ROUTED_ODB=$(1) ROUTED_SPEF=$(2) \
  PLACED_ODB=$(TARGETS_CHANNEL_PLACED) SDC_FILE=constraints/cre_channel.func.sdc CLOCK_FILE=$(3) \
  $(OPENROAD) -no_splash -exit -threads 1 scripts/targets/targets.tcl

# $(call targets_top,ODB,SPEF,CLOCK_FILE)
targets_top = LEVEL=cre_top TOP_ODB=$(1) TOP_SPEF=$(2) CHANNEL_LIB=$(TARGETS_CHANNEL_LIB) \
  SDC_FILE=constraints/cre_top.func.sdc CLOCK_FILE=$(3) \
  $(OPENROAD) -no_splash -exit -threads 1 scripts/targets/targets.tcl

# $(call targets_both,DIR) writes DIR/cre_channel.rpt and DIR/cre_top.rpt.
# The top's run reads the partition's clock figures, so a stale file from an
# earlier run is removed first.
define targets_both
	@mkdir -p $(1)
	@rm -f $(1)/cre_channel_clock.txt
	@$(call targets_channel,$(TARGETS_CHANNEL_ODB),$(TARGETS_CHANNEL_SPEF),$(1)/cre_channel_clock.txt) \
	  > $(1)/cre_channel.rpt 2>&1 || true
	@$(call targets_top,$(TARGETS_TOP_ODB),$(TARGETS_TOP_SPEF),$(1)/cre_channel_clock.txt) \
	  > $(1)/cre_top.rpt 2>&1 || true
endef

# -----------------------------------------------------------------------------
# Both levels
# -----------------------------------------------------------------------------
# Neither run builds a missing database, which fails its targets instead.
check-targets:
	$(call targets_both,$(TARGETS_DIR))
	@grep -h -v -e '^\[INFO' -e '^\[WARNING' $(TARGETS_DIR)/cre_channel.rpt $(TARGETS_DIR)/cre_top.rpt
	@grep -q '^RESULT PASS cre_channel' $(TARGETS_DIR)/cre_channel.rpt && \
	 grep -q '^RESULT PASS cre_top' $(TARGETS_DIR)/cre_top.rpt

# In the full run the check waits for both levels' final databases and views.
signoff-targets: $(CHANNEL)/views.done $(TOP_FINAL)/6_final.gds
	$(MAKE) --no-print-directory check-targets

signoff: signoff-targets

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each case edits a copy of a level's database. The check must fail the named
# target on the copy and pass it on the database as built.

# $(call reject,CASE,LEVEL,SOURCE,SPEF,TARGET)
define reject
	@CASE_IN=$(3) CASE_OUT=$(TARGETS_CASES)/$(1).odb \
	  $(OPENROAD) -no_splash -exit -threads 1 tests/cases/$(1).tcl > $(TARGETS_CASES)/$(1).log 2>&1 || \
	  { tail -5 $(TARGETS_CASES)/$(1).log; echo "tests/cases/$(1).tcl could not edit $(3)"; exit 1; }
	@$(call targets_$(2),$(TARGETS_CASES)/$(1).odb,$(4),$(TARGETS_CASES)/$(if $(filter top,$(2)),cre_channel,$(1))_clock.txt) \
	  > $(TARGETS_CASES)/$(1).rpt 2>&1; \
	 status=$$?; \
	 awk '/^FAIL +$(5)/ {shown = 1; print; next} /^[^ ]/ {shown = 0} shown' $(TARGETS_CASES)/$(1).rpt; \
	 if ! grep -q '^PASS *$(5)' $(TARGETS_CASES)/cre_$(2).rpt; then \
	   echo "'$(5)' does not pass on $(3), so tests/cases/$(1).tcl shows nothing"; exit 1; \
	 elif [ $$status -ne 0 ] && grep -q '^FAIL *$(5)' $(TARGETS_CASES)/$(1).rpt; then \
	   echo "targets.tcl rejected tests/cases/$(1).tcl on '$(5)' as it must"; \
	 else \
	   echo "targets.tcl did not reject tests/cases/$(1).tcl on '$(5)'"; exit 1; \
	 fi
endef

check-targets-bad:
	$(call targets_both,$(TARGETS_CASES))
	$(call reject,targets_square_partition,channel,$(TARGETS_CHANNEL_ODB),$(TARGETS_CHANNEL_SPEF),partition aspect)
	$(call reject,targets_south_swap,top,$(TARGETS_TOP_ODB),$(TARGETS_TOP_SPEF),south pin order)
	$(call reject,targets_missing_tap,top,$(TARGETS_TOP_ODB),$(TARGETS_TOP_SPEF),supply taps)
	$(call reject,targets_aon_tap_corner,top,$(TARGETS_TOP_ODB),$(TARGETS_TOP_SPEF),east tap positions)
	$(call reject,targets_unclamped_output,top,$(TARGETS_TOP_ODB),$(TARGETS_TOP_SPEF),clamp on partition outputs)
	$(call reject,targets_wide_channel,top,$(TARGETS_TOP_ODB),$(TARGETS_TOP_SPEF),channels between partitions)
