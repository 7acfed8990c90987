# =============================================================================
# scan.mk
# Scan shift simulation and shift power of both levels
# =============================================================================

SCAN := build/scan

SCAN_CHANNEL_NETLIST ?= $(CHANNEL)/6_final.v
SCAN_CHANNEL_REPORT  ?= $(CHANNEL)/reports/scan_chains.rpt
SCAN_TOP_NETLIST     ?= $(TOP_FINAL)/6_final.v
SCAN_TOP_REPORT      ?= $(TOP)/reports/scan_chains.rpt
SCAN_BAD_CASES       := $(sort $(wildcard tests/cases/scan_*.txt))

SCAN_CHANNEL := --level cre_channel --netlist $(SCAN_CHANNEL_NETLIST) --report $(SCAN_CHANNEL_REPORT)
SCAN_TOP     := --level cre_top --netlist $(SCAN_TOP_NETLIST) --report $(SCAN_TOP_REPORT) \
                --partition-netlist $(SCAN_CHANNEL_NETLIST) --partition-report $(SCAN_CHANNEL_REPORT)

.PHONY: scan signoff-scan signoff scan-sim-channel scan-sim-top scan-sim-bad scan-power-channel scan-power-top

# Each level's routed netlist is read as it stands. These targets never build
# a level, so a missing netlist or report fails the run.
scan: scan-sim-channel scan-sim-top scan-sim-bad scan-power-channel scan-power-top

# In the full run the checks wait for both levels' final databases.
signoff-scan: $(CHANNEL)/views.done $(TOP_FINAL)/6_final.gds
	$(MAKE) --no-print-directory -k scan

signoff: signoff-scan

# -----------------------------------------------------------------------------
# Shift simulation
# -----------------------------------------------------------------------------
scan-sim-channel:
	scripts/scan/scan_sim.sh $(SCAN_CHANNEL) --out $(SCAN)/cre_channel

scan-sim-top:
	scripts/scan/scan_sim.sh $(SCAN_TOP) --out $(SCAN)/cre_top

# Every case must fail the simulation, and each of its expect lines must
# match the log.
scan-sim-bad:
	@test -n "$(SCAN_BAD_CASES)" || { echo "no scan case in tests/cases"; exit 1; }
	@mkdir -p $(SCAN)
	@for file in $(SCAN_BAD_CASES); do \
	  name=$$(basename $$file .txt); \
	  case $$(sed -n 's/^level //p' $$file) in \
	    cre_channel) args="$(SCAN_CHANNEL)" ;; \
	    cre_top)     args="$(SCAN_TOP)" ;; \
	    *) echo "$$file names no level"; exit 1 ;; \
	  esac; \
	  scripts/scan/scan_sim.sh $$args --case $$file --out $(SCAN)/$$name > $(SCAN)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E '^(CHAIN|override|first|case|scan_sim|SCAN)' $(SCAN)/$$name.log; \
	  if [ $$status -eq 0 ]; then echo "$$file was not rejected"; exit 1; fi; \
	  sed -n 's/^expect //p' $$file > $(SCAN)/$$name.expect; \
	  test -s $(SCAN)/$$name.expect || { echo "$$file has no expect line"; exit 1; }; \
	  while read -r pattern; do \
	    grep -qE "$$pattern" $(SCAN)/$$name.log || { echo "$$file: no line matches '$$pattern'"; exit 1; }; \
	  done < $(SCAN)/$$name.expect; \
	  echo "scan shift simulation rejected $$file as it must"; \
	done

# -----------------------------------------------------------------------------
# Shift power
# -----------------------------------------------------------------------------
scan-power-channel:
	scripts/scan/shift_power.sh $(SCAN_CHANNEL) --odb $(CHANNEL)/6_final.odb --spef $(CHANNEL)/6_final.spef \
	  --out $(SCAN)/cre_channel_power

# Verilator takes about 35 minutes and 7 GB to build the top netlist with its
# bench.
scan-power-top:
	scripts/scan/shift_power.sh $(SCAN_TOP) --odb $(TOP_FINAL)/6_final.odb --spef $(TOP_FINAL)/6_final.spef \
	  --partition-odb $(CHANNEL)/6_final.odb --partition-spef $(CHANNEL)/6_final.spef --out $(SCAN)/cre_top_power
