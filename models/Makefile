# =============================================================================
# Makefile
# Murphi model checks of the relocation protocol
# =============================================================================

MODELS_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD      ?= $(MODELS_DIR)../build/models
THREADS    ?= 4
LIMIT      ?= 300

RUMUR      := rumur
CC         := cc
CFLAGS     := -O2 -mcx16
SHELL      := /bin/bash

# -----------------------------------------------------------------------------
# Configurations
# -----------------------------------------------------------------------------

# Grant runs: one partition, one bitmap, target channel chosen per page
ONE_SOURCE := SOURCES=1,FREE_TARGET=true,LOADS=1

# Every budget not named is 0. Each entry is name:model:settings.
GOOD := \
  faults:relocation:LOADS=2,PROGRAM_FAILS=1,DECODE_FAILS=1 \
  power:relocation:PAGES=3,LOADS=2,POWER_LOSSES=1,PROGRAM_FAILS=2 \
  core_reset:relocation:PAGES=3,LOADS=2,CORE_RESETS=1,DECODE_FAILS=1 \
  cfg_reset:relocation:PAGES=3,LOADS=2,CFG_RESETS=1,PROGRAM_FAILS=1 \
  grant_faults:relocation:$(ONE_SOURCE),PAGES=3,PROGRAM_FAILS=1,DECODE_FAILS=1 \
  grant_power:relocation:$(ONE_SOURCE),PAGES=4,POWER_LOSSES=1 \
  grant_core_reset:relocation:$(ONE_SOURCE),PAGES=3,CORE_RESETS=1 \
  pipeline:bitmap_pipeline:

# Each of these breaks a rule and must fail.
BAD := \
  no_reservation:relocation:SLOTS=1,LOADS=1,RESERVE_SLOT=false \
  read_order:relocation:LOADS=1,READ_IN_ORDER=false \
  toggle_drop:relocation:PAGES=3,LOADS=2,CFG_RESETS=1,RESEND_TOGGLES=false \
  toggle_phantom:relocation:PAGES=3,LOADS=2,CFG_RESETS=1,REALIGN_TOGGLES=false \
  last_before_ack:relocation:PAGES=3,LOADS=1,CORE_RESETS=1,LAST_AFTER_ACK=false \
  strict_once:relocation:PAGES=3,LOADS=1,CORE_RESETS=1,STRICT_ONCE=true \
  link_then_channel:relocation:$(ONE_SOURCE),PAGES=4,GRANT_AFTER_LINK=false,ENCODER_FIRST=false \
  encoder_behind:relocation:$(ONE_SOURCE),PAGES=3,POWER_LOSSES=1,ENCODER_ALONE=false \
  grant_over_cut:relocation:$(ONE_SOURCE),PAGES=3,POWER_LOSSES=1,GRANT_AFTER_CUT=false \
  program_offered:relocation:$(ONE_SOURCE),PAGES=3,POWER_LOSSES=1,ABORT_AFTER_OFFER=false \
  one_route:relocation:$(ONE_SOURCE),PAGES=3,ROUTE_IN_ORDER=false \
  early_restart:bitmap_pipeline:RESTART_AFTER_CLEARS=false \
  async_reset:bitmap_pipeline:SYNC_RESET=false

BUDGETS := LOADS CORE_RESETS CFG_RESETS POWER_LOSSES PROGRAM_FAILS DECODE_FAILS

.PHONY: all model bad rumur clean

all: model

# -----------------------------------------------------------------------------
# Tool
# -----------------------------------------------------------------------------

rumur:
	@command -v $(RUMUR) >/dev/null || (apt-get update && apt-get install -y rumur)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# check NAME MODEL SETTINGS EXPECT: EXPECT is pass or fail
define check
	@mkdir -p $(BUILD)
	@set -o pipefail; \
	name=$(1); model=$(2); settings="$(3)"; expect=$(4); \
	script=$(BUILD)/$$name.sed; : > $$script; \
	if [ $$model = relocation ]; then \
	  for b in $(BUDGETS); do echo "s/^\(  $$b *:\) [0-9]*;/\1 0;/" >> $$script; done; \
	fi; \
	for kv in $${settings//,/ }; do \
	  echo "s/^\(  $${kv%%=*} *:\) [a-z0-9]*;/\1 $${kv#*=};/" >> $$script; \
	done; \
	sed -f $$script $(MODELS_DIR)$$model.m > $(BUILD)/$$name.m; \
	$(RUMUR) --quiet --deadlock-detection stuck --threads $(THREADS) \
	  --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	$(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules' $(BUILD)/$$name.log | tail -1); \
	reason=$$(grep -m1 -E 'Assertion failed|invariant .* failed|deadlock' $(BUILD)/$$name.log); \
	if [ $$rc -eq 124 ]; then \
	  echo "MODEL $$name TIMEOUT after $(LIMIT) s"; exit 1; \
	elif [ $$expect = pass ] && [ $$rc -eq 0 ]; then \
	  echo "MODEL $$name PASS $$states in $$seconds s"; \
	elif [ $$expect = fail ] && [ $$rc -ne 0 ] && [ -n "$$reason" ]; then \
	  echo "MODEL $$name FAILS AS EXPECTED: $$(echo $$reason | sed 's/^.*: //')"; \
	else \
	  echo "MODEL $$name UNEXPECTED (exit $$rc) $$reason"; exit 1; \
	fi

endef

model: rumur
	$(foreach c,$(GOOD),$(call check,$(word 1,$(subst :, ,$(c))),$(word 2,$(subst :, ,$(c))),$(word 3,$(subst :, ,$(c))),pass))

bad: rumur
	$(foreach c,$(BAD),$(call check,$(word 1,$(subst :, ,$(c))),$(word 2,$(subst :, ,$(c))),$(word 3,$(subst :, ,$(c))),fail))

clean:
	rm -rf $(BUILD)
