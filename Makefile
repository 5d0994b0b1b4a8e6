# Porrima-SGE build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
CORES ?= 8

# sign-off level: porrima (800 MHz) or porrima_900 (900 MHz)
LEVEL ?= porrima
include flow/levels.mk

.PHONY: all ci model bench function signoff signoff-run power-sources help

all: ci

help:
	@echo "make ci        checks that run on every landing"
	@echo "make bench     testbench runs on the RTL"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off"

# tool commands and flow stages
include tools/tools.mk
include tools/sim.mk
include tools/scan.mk
include flow/flow.mk
include scripts/targets.mk
include flow/backend.mk

# protocol models
model:
	$(MAKE) -C protocol all

# testbench on the RTL
bench:
	tb/run_bench.sh

# function checks of the sign-off
function:
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# landing checks
# The 900 MHz grade takes its pins from the 800 MHz placement, so the two are placed in turn and checked side by side.
CI_LEVELS := porrima porrima_900
ci: function
	$(MAKE) --no-print-directory LEVEL=porrima place
	$(MAKE) --no-print-directory LEVEL=porrima_900 place
	@status=0; pids=""; \
	for level in $(CI_LEVELS); do \
	    echo "ci: checking $$level, log in build/ci_$$level.log"; \
	    $(MAKE) --no-print-directory LEVEL=$$level level-checks > build/ci_$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(CI_LEVELS); do echo "== $$level"; grep -v "^\[" build/ci_$$level.log | tail -40; done; \
	exit $$status
	$(MAKE) --no-print-directory check-floorplan-bad reset-sim reset-sim-bad

# placed netlist, early sign-off checks and floorplan of one level
level-checks: equivalence early check-floorplan

# feed points of the IR-drop check, from the final DEF
power-sources:
	python3 scripts/power_sources.py $(BUILD)/layout/results/asap7/porrima/base/6_final.def $(POWER_SOURCES)

# every stage from a clean checkout to GDS, then the sign-off and the project's own checks
# The project's checks run even when the sign-off finds a miss; the target
# then fails with the sign-off's status.
# Both levels are built in turn, because the 900 MHz grade takes its pins from the 800 MHz placement,
# and their sign-off runs go side by side.
signoff:
	$(MAKE) --no-print-directory LEVEL=porrima final handoff power-sources
	$(MAKE) --no-print-directory LEVEL=porrima_900 final handoff power-sources
	status=0; \
	$(MAKE) --no-print-directory LEVEL=porrima signoff-run > build/signoff_porrima.log 2>&1 & first=$$!; \
	sleep 120; \
	$(MAKE) --no-print-directory LEVEL=porrima_900 signoff-run > build/signoff_porrima_900.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	tail -40 build/signoff_porrima.log build/signoff_porrima_900.log; \
	for level in porrima porrima_900; do \
	    $(MAKE) --no-print-directory LEVEL=$$level project-checks handoff-check handoff-readback || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff-compare reset-sim || status=1; \
	exit $$status

# the whole sign-off, its figures recorded in runs/signoff.csv
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --record --out $(BUILD)/signoff/$(LEVEL)
