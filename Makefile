# =============================================================================
# Makefile
# Build and check targets of Coquet-CRE
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
SIGNOFF   ?= signoff
OPENROAD  ?= openroad

export FLOW_HOME

.PHONY: all channel channel-synth channel-floorplan channel-place channel-cts \
        channel-grt channel-route channel-final channel-views channel-picture top-synth \
        ci-place ci-place-bad check-floorplan check-floorplan-bad early-channel early-top \
        clean-channel clean-top FORCE

all: channel-place top-synth

# -----------------------------------------------------------------------------
# Stage control
# -----------------------------------------------------------------------------
# A stage runs again when the content of its inputs changes, never for a date.
# Each stage's hash covers the previous stage's hash, its own files and its
# section of the level's config.mk, and is rewritten only when it differs.

# $(call orfs,LEVEL) calls the stock flow with the level's configuration
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  RESULTS_DIR=$(CURDIR)/build/$(1) LOG_DIR=$(CURDIR)/build/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/build/$(1)/reports OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
  NUM_CORES=$(NUM_CORES)

# $(call stage,LEVEL,STAGE,PREVIOUS,SECTION,FILES,OUTPUT)
define stage
build/$(1)/.hash/$(2): $(if $(3),build/$(1)/.hash/$(3)) FORCE
	@flow/stage_hash.sh $(1) $$@ "$(if $(3),build/$(1)/.hash/$(3))" "$(4)" $(5)

$(6): build/$(1)/.hash/$(2)
endef

# -----------------------------------------------------------------------------
# Channel partition
# -----------------------------------------------------------------------------
CHANNEL     := build/cre_channel
CHANNEL_RTL := $(shell sed -e 's|//.*||' -e 's|\#.*||' rtl/cre_channel.f 2>/dev/null)

$(eval $(call stage,cre_channel,synth,,Synthesis,rtl/cre_channel.f $(CHANNEL_RTL) constraints/cre_channel.func.sdc,$(CHANNEL)/1_synth.odb))
$(eval $(call stage,cre_channel,outline,synth,Floorplan,flow/cre_channel/outline.tcl,$(CHANNEL)/outline.mk))
$(eval $(call stage,cre_channel,2_1_floorplan,outline,Floorplan,flow/common/scan_replace.tcl flow/common/make_tracks.tcl flow/common/fastroute.tcl,$(CHANNEL)/2_1_floorplan.odb))
$(eval $(call stage,cre_channel,2_2_floorplan_macro,2_1_floorplan,Floorplan,flow/cre_channel/macros.tcl,$(CHANNEL)/2_2_floorplan_macro.odb))
$(eval $(call stage,cre_channel,2_3_floorplan_tapcell,2_2_floorplan_macro,Floorplan,flow/common/tapcell.tcl,$(CHANNEL)/2_3_floorplan_tapcell.odb))
$(eval $(call stage,cre_channel,2_4_floorplan_pdn,2_3_floorplan_tapcell,Floorplan,flow/cre_channel/pdn.tcl,$(CHANNEL)/2_floorplan.odb))
$(eval $(call stage,cre_channel,3_1_place_gp_skip_io,2_4_floorplan_pdn,Placement,,$(CHANNEL)/3_1_place_gp_skip_io.odb))
$(eval $(call stage,cre_channel,3_2_place_iop,3_1_place_gp_skip_io,Placement,flow/cre_channel/pins.tcl,$(CHANNEL)/3_2_place_iop.odb))
$(eval $(call stage,cre_channel,3_3_place_gp,3_2_place_iop,Placement,flow/common/scan_stitch.tcl,$(CHANNEL)/3_3_place_gp.odb))
$(eval $(call stage,cre_channel,3_4_place_resized,3_3_place_gp,Placement,,$(CHANNEL)/3_4_place_resized.odb))
$(eval $(call stage,cre_channel,3_5_place_dp,3_4_place_resized,Placement,,$(CHANNEL)/3_5_place_dp.odb))
$(eval $(call stage,cre_channel,3_6_place_repair_timing,3_5_place_dp,Placement,flow/cre_channel/scan_tree.tcl flow/cre_top/buffer_tree.tcl flow/cre_top/net_names.tcl flow/common/supply_connect.tcl,$(CHANNEL)/3_place.odb))

$(CHANNEL)/1_synth.odb:
	@test -s rtl/cre_channel.f || { echo "rtl/cre_channel.f is missing"; exit 1; }
	$(call orfs,cre_channel) do-yosys-canonicalize do-yosys do-1_synth

$(CHANNEL)/outline.mk: | $(CHANNEL)/1_synth.odb
	SYNTH_ODB=$(CHANNEL)/1_synth.odb OUTLINE_MK=$@.new \
	  $(OPENROAD) -no_splash -exit -threads $(NUM_CORES) flow/cre_channel/outline.tcl
	mv $@.new $@

$(CHANNEL)/2_1_floorplan.odb: | $(CHANNEL)/outline.mk
	$(call orfs,cre_channel) do-2_1_floorplan

$(CHANNEL)/2_2_floorplan_macro.odb: | $(CHANNEL)/2_1_floorplan.odb
	$(call orfs,cre_channel) do-2_2_floorplan_macro

$(CHANNEL)/2_3_floorplan_tapcell.odb: | $(CHANNEL)/2_2_floorplan_macro.odb
	$(call orfs,cre_channel) do-2_3_floorplan_tapcell

$(CHANNEL)/2_floorplan.odb: | $(CHANNEL)/2_3_floorplan_tapcell.odb
	$(call orfs,cre_channel) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(CHANNEL)/3_1_place_gp_skip_io.odb: | $(CHANNEL)/2_floorplan.odb
	$(call orfs,cre_channel) do-3_1_place_gp_skip_io

$(CHANNEL)/3_2_place_iop.odb: | $(CHANNEL)/3_1_place_gp_skip_io.odb
	$(call orfs,cre_channel) do-3_2_place_iop

$(CHANNEL)/3_3_place_gp.odb: | $(CHANNEL)/3_2_place_iop.odb
	$(call orfs,cre_channel) do-3_3_place_gp

$(CHANNEL)/3_4_place_resized.odb: | $(CHANNEL)/3_3_place_gp.odb
	$(call orfs,cre_channel) do-3_4_place_resized

$(CHANNEL)/3_5_place_dp.odb: | $(CHANNEL)/3_4_place_resized.odb
	$(call orfs,cre_channel) do-3_5_place_dp do-3_place.sdc

# The repaired placement, rather than the detailed one, goes on to the tree.
$(CHANNEL)/3_place.odb: | $(CHANNEL)/3_5_place_dp.odb
	$(call orfs,cre_channel) do-3_6_place_repair_timing
	cp $(CHANNEL)/3_6_place_repair_timing.odb $@

$(eval $(call stage,cre_channel,4_cts,3_6_place_repair_timing,Clock tree,flow/cre_channel/clock_tree.tcl flow/common/post_cts.tcl flow/common/clock_fanout.tcl,$(CHANNEL)/4_cts.odb))
$(eval $(call stage,cre_channel,5_1_grt,4_cts,Global route,flow/common/grt_layers.tcl,$(CHANNEL)/5_1_grt.odb))
$(eval $(call stage,cre_channel,5_2_route,5_1_grt,Detailed route,flow/common/eco_route.tcl,$(CHANNEL)/5_2_route.odb))
$(eval $(call stage,cre_channel,6_final,5_2_route,Finishing,,$(CHANNEL)/6_final.gds))
$(eval $(call stage,cre_channel,views,6_final,Finishing,flow/common/timing_view.tcl,$(CHANNEL)/views.done))

$(CHANNEL)/4_cts.odb: | $(CHANNEL)/3_place.odb
	$(call orfs,cre_channel) do-4_1_cts do-4_cts

$(CHANNEL)/5_1_grt.odb: | $(CHANNEL)/4_cts.odb
	$(call orfs,cre_channel) do-5_1_grt

$(CHANNEL)/5_2_route.odb: | $(CHANNEL)/5_1_grt.odb
	$(call orfs,cre_channel) do-5_2_route

$(CHANNEL)/6_final.gds: | $(CHANNEL)/5_2_route.odb
	$(call orfs,cre_channel) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Each corner's timing view is written in a session of its own, since with
# several corners loaded every view gets the slow clock-to-output.
CHANNEL_VIEW_CORNERS := slow typ fast

$(CHANNEL)/views.done: | $(CHANNEL)/6_final.gds
	for corner in $(CHANNEL_VIEW_CORNERS); do \
	  LEVEL=cre_channel CORNER=$$corner RESULTS=$(CHANNEL) SDC_FILE=constraints/cre_channel.func.sdc \
	    $(OPENROAD) -no_splash -exit -threads $(NUM_CORES) flow/common/timing_view.tcl \
	    > $(CHANNEL)/logs/view_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

# Layout picture of the routed partition, committed under runs/
channel-picture: $(CHANNEL)/views.done
	PICTURE_ODB=$(CHANNEL)/6_final.odb PICTURE_BOXES=$(CHANNEL)/picture_boxes.txt \
	  $(OPENROAD) -no_splash -exit flow/common/picture_dump.tcl
	$(PYTHON_EXE) flow/common/layout_picture.py $(CHANNEL)/picture_boxes.txt runs/cre_channel_routed.png

channel-synth:     $(CHANNEL)/1_synth.odb
channel-floorplan: $(CHANNEL)/2_floorplan.odb
channel-place:     $(CHANNEL)/3_place.odb
channel-cts:       $(CHANNEL)/4_cts.odb
channel-grt:       $(CHANNEL)/5_1_grt.odb
channel-route:     $(CHANNEL)/5_2_route.odb
channel-final:     $(CHANNEL)/6_final.gds
channel-views:     $(CHANNEL)/views.done
channel:           channel-views

clean-channel:
	rm -rf $(CHANNEL)

# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------
# The four partitions are black boxes until their abstracts exist.
TOP     := build/cre_top

# The routed top that is signed off and handed over
TOP_FINAL := $(TOP)
TOP_RTL := $(shell sed -e 's|//.*||' -e 's|\#.*||' rtl/cre_top.f 2>/dev/null)

$(eval $(call stage,cre_top,synth,,Synthesis,rtl/cre_top.f $(TOP_RTL) $(CHANNEL_RTL) constraints/cre_top.func.sdc flow/cre_top/blackbox_params.tcl,$(TOP)/1_2_yosys.v))

$(TOP)/1_2_yosys.v:
	@test -s rtl/cre_top.f || { echo "rtl/cre_top.f is missing"; exit 1; }
	$(call orfs,cre_top) do-yosys-canonicalize do-yosys

top-synth: $(TOP)/1_2_yosys.v

clean-top:
	rm -rf $(TOP)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The CI gate on the placed partition: constraints, macros and supplies from
# the database, then the floorplan and scan targets.
ci-place: $(CHANNEL)/3_place.odb
	@rm -f $(CHANNEL)/reports/ci_place.rpt
	LEVEL=cre_channel ODB=$(CHANNEL)/3_place.odb REPORT=$(CHANNEL)/reports/ci_place.rpt \
	  SDC_FILES="constraints/cre_channel.func.sdc constraints/cre_channel.shift.sdc" \
	  LIB_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
	  $(OPENROAD) -no_splash -exit -threads $(NUM_CORES) flow/common/check_place.tcl
	@grep -q '^RESULT PASS' $(CHANNEL)/reports/ci_place.rpt
	$(MAKE) --no-print-directory check-floorplan

# The gate must reject constraints with an unmatched name and unconstrained
# endpoints.
ci-place-bad: $(CHANNEL)/3_place.odb
	@LEVEL=cre_channel ODB=$(CHANNEL)/3_place.odb REPORT=$(CHANNEL)/reports/ci_place_bad.rpt \
	  SDC_FILES="tests/cases/ci_place_bad.sdc" \
	  LIB_FILES="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
	  $(OPENROAD) -no_splash -exit -threads $(NUM_CORES) flow/common/check_place.tcl > $(CHANNEL)/reports/ci_place_bad.txt 2>&1; \
	 status=$$?; grep -E '^(PASS|FAIL|RESULT)' $(CHANNEL)/reports/ci_place_bad.rpt; \
	 if [ $$status -ne 0 ] && grep -q '^FAIL ci_place_bad: every name in the SDC matches' $(CHANNEL)/reports/ci_place_bad.rpt \
	    && grep -q '^FAIL ci_place_bad: every endpoint constrained' $(CHANNEL)/reports/ci_place_bad.rpt; then \
	   echo "placement gate rejected tests/cases/ci_place_bad.sdc as it must"; \
	 else \
	   echo "placement gate did not reject tests/cases/ci_place_bad.sdc"; exit 1; \
	 fi

check-floorplan: $(CHANNEL)/3_place.odb
	CONFIG=flow/cre_channel/config.mk ODB=$(CHANNEL)/3_place.odb \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The check must reject a configuration that turns the east SRAM's pins onto
# the partition's edge.
check-floorplan-bad: $(CHANNEL)/3_place.odb
	@CONFIG=tests/cases/east_sram_r90.mk ODB=$(CHANNEL)/3_place.odb \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(CHANNEL)/reports/check_floorplan_bad.txt 2>&1; \
	 status=$$?; grep -v '^\[INFO' $(CHANNEL)/reports/check_floorplan_bad.txt; \
	 if [ $$status -ne 0 ] && grep -q 'pins face east, not west' $(CHANNEL)/reports/check_floorplan_bad.txt; then \
	   echo "check_floorplan rejected tests/cases/east_sram_r90.mk as it must"; \
	 else \
	   echo "check_floorplan did not reject tests/cases/east_sram_r90.mk"; exit 1; \
	 fi

early-channel: $(CHANNEL)/3_place.odb
	$(SIGNOFF) run signoff/cre_channel.toml --early $(CHANNEL)/3_place.odb --out build/signoff_early_cre_channel

early-top: $(TOP)/1_2_yosys.v
	$(SIGNOFF) run signoff/cre_top.toml --early $(TOP)/1_2_yosys.v --out build/signoff_early_cre_top

# -----------------------------------------------------------------------------
# Benches, models and CI
# -----------------------------------------------------------------------------
# Each signoff run gets its own folder, since a run empties the one it writes.
SIGNOFF_QUICK ?= lock,design,bench
SIGNOFF_JOBS  ?= 4

bench-channel:
	tb/run_bench.sh

bench-top:
	tb/run_top_bench.sh

signoff-quick-channel:
	$(SIGNOFF) run signoff/cre_channel.toml --only $(SIGNOFF_QUICK) -j $(SIGNOFF_JOBS) --out build/signoff_quick_cre_channel

signoff-quick-top:
	$(SIGNOFF) run signoff/cre_top.toml --only $(SIGNOFF_QUICK) -j $(SIGNOFF_JOBS) --out build/signoff_quick_cre_top

# Murphi models of the relocation protocol, outside CI
model:
	$(MAKE) -C models model

model-bad:
	$(MAKE) -C models bad

docs-check:
	@for f in README.rst doc/*.rst runs/*.rst; do python3 -m docutils --halt=warning $$f /dev/null || exit 1; done
	@echo "documents parse"

# The CI gate, called by .ci/run
ci:
	@scripts/ci.sh

.PHONY: bench-channel bench-top signoff-quick-channel signoff-quick-top model model-bad docs-check ci

FORCE:

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Both levels are built to GDS and judged by the sign-off command; the files in
# mk/ add the project's own checks as further prerequisites of signoff. The
# partition's run must come first, since the top's level check reads it.
signoff-channel: $(CHANNEL)/views.done
	$(SIGNOFF) run signoff/cre_channel.toml -j $(NUM_CORES)

signoff-top: $(TOP_FINAL)/6_final.gds | signoff-channel
	$(SIGNOFF) run signoff/cre_top.toml -j $(NUM_CORES)

signoff: signoff-channel signoff-top

.PHONY: signoff signoff-channel signoff-top

# -----------------------------------------------------------------------------
# Further stages and checks
# -----------------------------------------------------------------------------
include $(sort $(wildcard mk/*.mk))
