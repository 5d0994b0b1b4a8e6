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
ci: function place equivalence early check-floorplan check-floorplan-bad reset-sim reset-sim-bad

# feed points of the IR-drop check, from the final DEF
power-sources:
	python3 scripts/power_sources.py $(BUILD)/layout/results/asap7/porrima/base/6_final.def $(POWER_SOURCES)

# every stage from a clean checkout to GDS, then the sign-off and the project's own checks
# The project's checks run even when the sign-off finds a miss; the target
# then fails with the sign-off's status.
signoff: final handoff
	$(MAKE) power-sources
	status=0; \
	$(MAKE) signoff-run || status=$$?; \
	$(MAKE) project-checks reset-sim handoff-check handoff-readback || status=1; \
	exit $$status

# the whole sign-off, its figures recorded in runs/signoff.csv
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(CORES) --record --out $(BUILD)/signoff/$(LEVEL)
