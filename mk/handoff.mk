# =============================================================================
# handoff.mk
# Hand-off views of both levels and the south pin order
# =============================================================================

.PHONY: handoff handoff-inputs handoff-spef handoff-gds handoff-abstract handoff-lib \
        handoff-annotation handoff-constraints handoff-files handoff-bad pin-order pin-order-check

HANDOFF         := build/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_LOGS    := $(HANDOFF)/logs
HANDOFF_CASES   := $(HANDOFF)/cases
HANDOFF_LEVELS  := cre_channel cre_top
HANDOFF_CORNERS := slow typ fast
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)
HANDOFF_STA     ?= $(or $(STA),sta)

SRAM_GDS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
STDCELL_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds

# SRAMs of each level, as in its config.mk
HANDOFF_SRAMS_cre_channel := RM_IHPSG13_1P_256x64_c2_bm_bist
HANDOFF_SRAMS_cre_top     := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Capacitance scale of each corner, as sign-off extracts it
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ  := 1
SPEF_SCALE_fast := 0.88

# Routed results of each level
HANDOFF_RESULTS_cre_channel := $(CHANNEL)
HANDOFF_RESULTS_cre_top     := $(TOP_FINAL)
handoff_results = case $$level in cre_channel) results=$(HANDOFF_RESULTS_cre_channel) ;; \
  cre_top) results=$(HANDOFF_RESULTS_cre_top) ;; esac

# Supply pins of each abstract
HANDOFF_SUPPLY_cre_channel := SUPPLY_LAYER=TopMetal1
HANDOFF_SUPPLY_cre_top     := SUPPLY_LAYER=TopMetal2 SUPPLY_SHAPES=5

# Views of one level, and the full list that the last check expects
handoff_views = $(1).gds $(1).lef $(1).v $(1).supply.v $(1).func.sdc $(1).shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef)
HANDOFF_FILES := $(addprefix cre_channel/,$(call handoff_views,cre_channel)) \
                 $(addprefix cre_top/,$(call handoff_views,cre_top) cre_top.upf cre_top_pin_order.csv)

# $(call handoff_sram_sources,LEVEL)
handoff_sram_sources = $(foreach sram,$(HANDOFF_SRAMS_$(1)),--source $(SRAM_GDS)/$(sram).gds)

# $(call handoff_reject,CASE,LOG,PATTERN,CHECK) follows the command under test
handoff_reject = status=$$?; grep -E '$(3)' $(2) | head -5; \
  if [ $$status -ne 0 ] && grep -Eq '$(3)' $(2); then \
    echo "$(4) rejected $(1) as it must"; \
  else \
    echo "$(4) did not reject $(1)"; exit 1; \
  fi

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------
# The views are made from the routed databases as they stand. No level is
# built here, so a missing database fails the first step.
handoff_files = scripts/handoff/check_files.sh $(HANDOFF) $(HANDOFF_FILES) > $(HANDOFF)/files.rpt; \
  status=$$?; cat $(HANDOFF)/files.rpt; exit $$status

handoff: handoff-gds handoff-abstract handoff-lib handoff-annotation handoff-constraints pin-order-check
	@$(handoff_files)

handoff-files:
	@$(handoff_files)

handoff-inputs:
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS) $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	@for file in $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_RESULTS_$(level))/6_final.odb \
	    $(HANDOFF_RESULTS_$(level))/6_final.gds $(HANDOFF_RESULTS_$(level))/6_final.spef) $(foreach sram,$(sort $(HANDOFF_SRAMS_cre_top)),$(SRAM_GDS)/$(sram).gds) \
	    $(STDCELL_GDS); do \
	   test -s $$file || { echo "FAIL input $$file is missing"; exit 1; }; \
	 done

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The flow's final extraction is the typical view. Slow and fast scale its
# capacitance as sign-off does.
handoff-spef: handoff-inputs
	@for level in $(HANDOFF_LEVELS); do \
	   $(handoff_results); \
	   for corner in $(HANDOFF_CORNERS); do \
	     case $$corner in slow) scale=$(SPEF_SCALE_slow) ;; typ) scale=$(SPEF_SCALE_typ) ;; fast) scale=$(SPEF_SCALE_fast) ;; esac; \
	     scripts/handoff/spef_corner.sh $$results/6_final.spef $(HANDOFF)/$$level/$${level}_$$corner.spef $$scale || exit 1; \
	   done; \
	 done

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# The SRAMs come from the installed kit and the partition from its own
# hand-off GDS, each read over the routed layout, and the result is checked
# against every source.
handoff-gds: handoff-inputs
	$(HANDOFF_PYTHON) scripts/handoff/gds_merge.py --routed $(CHANNEL)/6_final.gds --top cre_channel \
	  $(call handoff_sram_sources,cre_channel) --source $(STDCELL_GDS) --out $(HANDOFF)/cre_channel/cre_channel.gds
	$(HANDOFF_PYTHON) scripts/handoff/gds_check.py --gds $(HANDOFF)/cre_channel/cre_channel.gds --top cre_channel \
	  $(call handoff_sram_sources,cre_channel)
	$(HANDOFF_PYTHON) scripts/handoff/gds_merge.py --routed $(TOP_FINAL)/6_final.gds --top cre_top \
	  --source $(HANDOFF)/cre_channel/cre_channel.gds $(call handoff_sram_sources,cre_top) --source $(STDCELL_GDS) \
	  --out $(HANDOFF)/cre_top/cre_top.gds
	$(HANDOFF_PYTHON) scripts/handoff/gds_check.py --gds $(HANDOFF)/cre_top/cre_top.gds --top cre_top \
	  $(call handoff_sram_sources,cre_top) --source $(HANDOFF)/cre_channel/cre_channel.gds

# -----------------------------------------------------------------------------
# Abstracts and netlists
# -----------------------------------------------------------------------------
handoff-abstract: handoff-inputs
	@for level in $(HANDOFF_LEVELS); do \
	   case $$level in cre_channel) supply="$(HANDOFF_SUPPLY_cre_channel)" ;; cre_top) supply="$(HANDOFF_SUPPLY_cre_top)" ;; esac; \
	   $(handoff_results); \
	   env LEVEL=$$level ODB=$$results/6_final.odb OUT=$(HANDOFF)/$$level $$supply \
	     $(OPENROAD) -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff/abstract.tcl \
	     > $(HANDOFF_LOGS)/abstract_$$level.log 2>&1; \
	   status=$$?; grep -E '^(PASS|FAIL)|ERROR' $(HANDOFF_LOGS)/abstract_$$level.log; \
	   [ $$status -eq 0 ] || exit 1; \
	 done

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------
# Each corner is written in a session of its own, since with several corners
# loaded every model gets the slow clock-to-output. The constraints are the
# functional mode's with no driving cell on the clock ports, derived here from
# the committed files. The top reads the partition's model of the same corner.
handoff-lib: handoff-spef
	@for level in $(HANDOFF_LEVELS); do \
	   sed '/^ *set_driving_cell/ s/\[all_inputs\]/[all_inputs -no_clocks]/' constraints/$$level.func.sdc \
	     > $(HANDOFF_WORK)/$$level.view.sdc || exit 1; \
	 done
	@for level in $(HANDOFF_LEVELS); do \
	   for corner in $(HANDOFF_CORNERS); do \
	     partition=; \
	     [ $$level = cre_top ] && partition=PARTITION_LIB=$(HANDOFF)/cre_channel/cre_channel_$$corner.lib; \
	     $(handoff_results); \
	     env LEVEL=$$level CORNER=$$corner ODB=$$results/6_final.odb \
	       SPEF=$(HANDOFF)/$$level/$${level}_$$corner.spef SDC_FILE=$(HANDOFF_WORK)/$$level.view.sdc \
	       OUT=$(HANDOFF)/$$level WORK=$(HANDOFF_WORK) $$partition \
	       $(OPENROAD) -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff/views.tcl \
	       > $(HANDOFF_LOGS)/lib_$${level}_$$corner.log 2>&1; \
	     status=$$?; grep -E 'FLW-110[123]|ERROR' $(HANDOFF_LOGS)/lib_$${level}_$$corner.log | sed "s/^/$$level $$corner: /"; \
	     [ $$status -eq 0 ] || exit 1; \
	   done; \
	 done

# The netlist must name every node of the SPEF, antenna diodes included, so
# that a chip's timing run reads each net whole.
# $(call handoff_annotation,LEVEL,NETLIST,LOG)
handoff_annotation = LEVEL=$(1) NETLIST=$(2) SPEF=$(HANDOFF)/$(1)/$(1)_typ.spef SRAMS="$(HANDOFF_SRAMS_$(1))" \
  $(if $(filter cre_top,$(1)),PARTITION_LIB=$(HANDOFF)/cre_channel/cre_channel_typ.lib) \
  $(HANDOFF_STA) -no_splash -exit scripts/handoff/annotation.tcl > $(3) 2>&1

handoff-annotation: handoff-abstract handoff-lib
	@for level in $(HANDOFF_LEVELS); do \
	   case $$level in \
	     cre_channel) $(call handoff_annotation,cre_channel,$(HANDOFF)/cre_channel/cre_channel.v,$(HANDOFF_LOGS)/annotation_cre_channel.log) ;; \
	     cre_top)     $(call handoff_annotation,cre_top,$(HANDOFF)/cre_top/cre_top.v,$(HANDOFF_LOGS)/annotation_cre_top.log) ;; \
	   esac; \
	   status=$$?; grep -E '^(PASS|FAIL)|Error' $(HANDOFF_LOGS)/annotation_$$level.log; \
	   [ $$status -eq 0 ] || exit 1; \
	 done

# -----------------------------------------------------------------------------
# Constraints, power intent and pin order
# -----------------------------------------------------------------------------
handoff-constraints: handoff-inputs
	@for level in $(HANDOFF_LEVELS); do \
	   for mode in func shift; do \
	     cp constraints/$$level.$$mode.sdc $(HANDOFF)/$$level/$$level.$$mode.sdc || exit 1; \
	   done; \
	 done
	@cp upf/cre_top.upf $(HANDOFF)/cre_top/cre_top.upf
	@cp $(PIN_ORDER) $(HANDOFF)/cre_top/cre_top_pin_order.csv

# The committed order is regenerated from the routed top by make pin-order.
PIN_ORDER     := doc/pin_order.csv
PIN_ORDER_ODB ?= $(TOP_FINAL)/6_final.odb
PIN_ORDER_OUT ?= $(HANDOFF_WORK)/pin_order.csv

pin-order:
	ODB=$(PIN_ORDER_ODB) OUT=$(PIN_ORDER) $(OPENROAD) -no_splash -exit -threads 1 scripts/handoff/pin_order.tcl

pin-order-check:
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS)
	@ODB=$(PIN_ORDER_ODB) OUT=$(PIN_ORDER_OUT) \
	  $(OPENROAD) -no_splash -exit -threads 1 scripts/handoff/pin_order.tcl > $(PIN_ORDER_OUT:.csv=.log) 2>&1 \
	  || { tail -5 $(PIN_ORDER_OUT:.csv=.log); exit 1; }
	@if diff $(PIN_ORDER) $(PIN_ORDER_OUT) > $(PIN_ORDER_OUT:.csv=.diff); then \
	   echo "PASS pin order: $(PIN_ORDER) is the order of $(PIN_ORDER_ODB)"; \
	 else \
	   head -6 $(PIN_ORDER_OUT:.csv=.diff); \
	   echo "FAIL pin order: $(PIN_ORDER) differs from $(PIN_ORDER_ODB) in $$(grep -c '^<' $(PIN_ORDER_OUT:.csv=.diff)) lines"; \
	   exit 1; \
	 fi

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Every check of the hand-off must reject its case. The cases work on copies
# of the views and databases, so make handoff must have run first.
handoff-bad:
	@mkdir -p $(HANDOFF_CASES)

	@$(HANDOFF_PYTHON) tests/cases/handoff_gds_empty_partition.py $(HANDOFF)/cre_channel/cre_channel.gds \
	   $(HANDOFF_CASES)/cre_channel_empty.gds
	@$(HANDOFF_PYTHON) scripts/handoff/gds_merge.py --routed $(TOP_FINAL)/6_final.gds --top cre_top \
	   --source $(HANDOFF_CASES)/cre_channel_empty.gds $(call handoff_sram_sources,cre_top) --source $(STDCELL_GDS) \
	   --out $(HANDOFF_CASES)/cre_top_merged.gds > $(HANDOFF_CASES)/gds_merge.log 2>&1; \
	 $(call handoff_reject,tests/cases/handoff_gds_empty_partition.py,$(HANDOFF_CASES)/gds_merge.log,^FAIL.*not the routed layout,gds_merge)

	@$(HANDOFF_PYTHON) tests/cases/handoff_gds_empty_partition.py $(HANDOFF)/cre_top/cre_top.gds \
	   $(HANDOFF_CASES)/cre_top_empty.gds
	@$(HANDOFF_PYTHON) scripts/handoff/gds_check.py --gds $(HANDOFF_CASES)/cre_top_empty.gds --top cre_top \
	   $(call handoff_sram_sources,cre_top) --source $(HANDOFF)/cre_channel/cre_channel.gds > $(HANDOFF_CASES)/gds_check.log 2>&1; \
	 $(call handoff_reject,tests/cases/handoff_gds_empty_partition.py,$(HANDOFF_CASES)/gds_check.log,^FAIL.*cre_channel is referenced but has no layout,gds_check)

	@CASE_IN=$(TOP_FINAL)/6_final.odb CASE_OUT=$(HANDOFF_CASES)/missing_tap.odb \
	   $(OPENROAD) -no_splash -exit -threads 1 tests/cases/targets_missing_tap.tcl > $(HANDOFF_CASES)/missing_tap.log 2>&1 \
	   || { tail -5 $(HANDOFF_CASES)/missing_tap.log; exit 1; }
	@mkdir -p $(HANDOFF_CASES)/abstract
	@LEVEL=cre_top ODB=$(HANDOFF_CASES)/missing_tap.odb OUT=$(HANDOFF_CASES)/abstract $(HANDOFF_SUPPLY_cre_top) \
	   $(OPENROAD) -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff/abstract.tcl \
	   > $(HANDOFF_CASES)/abstract.log 2>&1; \
	 $(call handoff_reject,tests/cases/targets_missing_tap.tcl,$(HANDOFF_CASES)/abstract.log,^FAIL supply pins: VDD_CH has 4 shapes,abstract.tcl)

	@LEVEL=cre_channel CORNER=slow ODB=$(CHANNEL)/6_final.odb SPEF=$(HANDOFF)/cre_channel/cre_channel_slow.spef \
	   SDC_FILE=tests/cases/handoff_clock_driven.sdc OUT=$(HANDOFF_CASES) WORK=$(HANDOFF_CASES) \
	   $(OPENROAD) -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff/views.tcl \
	   > $(HANDOFF_CASES)/views.log 2>&1; \
	 $(call handoff_reject,tests/cases/handoff_clock_driven.sdc,$(HANDOFF_CASES)/views.log,FLW-1102.*clk_core,views.tcl)

	@netlist=$$(sed -n 's/^netlist *//p' tests/cases/handoff_netlist_no_diodes.txt); \
	 $(call handoff_annotation,cre_channel,$$netlist,$(HANDOFF_CASES)/annotation.log); \
	 $(call handoff_reject,tests/cases/handoff_netlist_no_diodes.txt,$(HANDOFF_CASES)/annotation.log,^FAIL annotation: [0-9]+ partly annotated,annotation.tcl)

	@scripts/handoff/spef_corner.sh tests/cases/handoff_spef_ff_unit.spef $(HANDOFF_CASES)/ff_unit_slow.spef 1.12 \
	   > $(HANDOFF_CASES)/spef_corner.log 2>&1; \
	 $(call handoff_reject,tests/cases/handoff_spef_ff_unit.spef,$(HANDOFF_CASES)/spef_corner.log,no .*C_UNIT 1 PF,spef_corner.sh)

	@rm -rf $(HANDOFF_CASES)/views && mkdir -p $(HANDOFF_CASES)/views
	@for name in $(HANDOFF_FILES); do \
	   mkdir -p $(HANDOFF_CASES)/views/$$(dirname $$name); \
	   ln -s $(CURDIR)/$(HANDOFF)/$$name $(HANDOFF_CASES)/views/$$name; \
	 done
	@empty=$$(sed -n 's/^empty *//p' tests/cases/handoff_empty_view.txt); \
	 rm $(HANDOFF_CASES)/views/$$empty && touch $(HANDOFF_CASES)/views/$$empty
	@scripts/handoff/check_files.sh $(HANDOFF_CASES)/views $(HANDOFF_FILES) > $(HANDOFF_CASES)/files.log 2>&1; \
	 $(call handoff_reject,tests/cases/handoff_empty_view.txt,$(HANDOFF_CASES)/files.log,^FAIL cre_top/cre_top_fast.lib +empty,check_files.sh)

	@CASE_IN=$(TOP_FINAL)/6_final.odb CASE_OUT=$(HANDOFF_CASES)/south_swap.odb \
	   $(OPENROAD) -no_splash -exit -threads 1 tests/cases/targets_south_swap.tcl > $(HANDOFF_CASES)/south_swap.log 2>&1 \
	   || { tail -5 $(HANDOFF_CASES)/south_swap.log; exit 1; }
	@$(MAKE) --no-print-directory pin-order-check PIN_ORDER_ODB=$(HANDOFF_CASES)/south_swap.odb \
	   PIN_ORDER_OUT=$(HANDOFF_CASES)/pin_order.csv > $(HANDOFF_CASES)/pin_order_check.log 2>&1; \
	 $(call handoff_reject,tests/cases/targets_south_swap.tcl,$(HANDOFF_CASES)/pin_order_check.log,^FAIL pin order,pin-order-check)
