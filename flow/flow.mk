# Porrima layout flow targets

export FLOW_HOME ?= /opt/orfs/flow

FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/porrima/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/porrima/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
RTL_FILES = $(sort $(wildcard rtl/*.v))
SYNTH_DIR := $(FLOW_WORK)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/porrima.v
PLACED_DEF := $(FLOW_RESULTS)/3_3_place_gp.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_3_place_gp.check.v

FLOW_MAKE = $(PLACE_AND_ROUTE) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=base
# the sign-off's constraint procedures, which the constraints source
SDC_LIBRARY := /opt/signoff/sdc.tcl
# The levels file is not among the files: each stage takes the values that it gives this level (below), so a
# change to another level's settings leaves this level's results in place.
FLOW_SCRIPTS = tools/tools.mk flow/config.mk $(LEVEL_SETTINGS) constraints/porrima_flow.sdc $(SDC_LIBRARY)
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/porrima_flow.sdc $(SDC_LIBRARY)

.PHONY: synth synth-units floorplan place place-timing early equivalence check-floorplan check-floorplan-bad layout-picture pins-800

# A stage's inputs are the files and the settings that its commands read. The settings are the named make
# variables that reach the commands through the environment, with the values that make gives them, and the
# commands themselves as make expands them, which carries the tool paths and options. A stage that runs the
# layout flow's make also takes every setting given on the make command line, because make passes those to it
# and they override its settings files there. BUILD only names the folder that holds the stamps, and CORES
# only the sign-off's thread count.
quoted = '$(subst ','\'',$(1))'
command_line_settings = $(filter-out BUILD CORES,$(sort $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))))
SYNTH_SETTINGS := FLOW_HOME CORE_PERIOD CROSSING_MARGIN
LAYOUT_SETTINGS = $(sort FLOW_HOME PDK_ROOT LEVEL CORE_PERIOD CROSSING_MARGIN UTILIZATION_TARGET PIN_PLACEMENT $(command_line_settings))

# Digest of a stage's inputs into a file, which fails when an input file is missing:
# $(1) files, $(2) setting names, $(3) command, $(4) digest file
stage_digest = set -o pipefail; \
    { sha256sum $(1) && printf '%s\n' $(foreach name,$(2),$(call quoted,$(name)=$($(name)))) $(call quoted,$(3)); } \
    | sha256sum | cut -c1-64 > $(4)

# Run a stage when the content of its inputs has changed since its last good run, or its result is missing.
# $(1) stage, $(2) input files, $(3) result, $(4) command, $(5) setting names
define staged
	@mkdir -p $(FLOW_STAMPS)
	@$(call stage_digest,$(2),$(5),$(4),$(FLOW_STAMPS)/$(1).want) || { echo "$(1): an input is missing"; exit 1; }
	@if [ -f $(3) ] && cmp -s $(FLOW_STAMPS)/$(1).want $(FLOW_STAMPS)/$(1).done; then \
	    echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	    echo "$(1): running"; \
	    start=$$(date +%s); \
	    rm -f $(FLOW_STAMPS)/$(1).done; \
	    ( set -o pipefail; $(4) ) || { echo "$(1): FAILED"; exit 1; }; \
	    mv $(FLOW_STAMPS)/$(1).want $(FLOW_STAMPS)/$(1).done; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# synthesis
synth:
	$(call staged,synth,$(SYNTH_INPUTS),$(SYNTH_NETLIST), \
	    mkdir -p $(SYNTH_DIR) && \
	    $(SYNTHESIS) $(SYNTH_NETLIST) $(SYNTH_DIR)/reports $(SYNTH_DIR)/stages -- $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; },$(SYNTH_SETTINGS))

# cell counts by unit, with every module kept apart
synth-units:
	$(call staged,synth-units,$(SYNTH_INPUTS),$(SYNTH_DIR)/units/synth_units.txt, \
	    mkdir -p $(SYNTH_DIR)/units && \
	    $(SYNTHESIS) $(SYNTH_DIR)/units/unused.v $(SYNTH_DIR)/units $(SYNTH_DIR)/units/stages units -- $(RTL_FILES) \
	    > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/units/synth.log; exit 1; },$(SYNTH_SETTINGS))

# floorplan: clock cells kept, scan swap, macros, taps and grid
floorplan: synth
	$(call staged,floorplan,$(SYNTH_NETLIST) flow/clock_cells.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/pdn.tcl $(FLOW_SCRIPTS),$(FLOW_RESULTS)/2_floorplan.odb, \
	    mkdir -p $(FLOW_RESULTS) && \
	    cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && \
	    cp constraints/porrima_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && \
	    $(FLOW_MAKE) do-1_synth && \
	    { ! grep -E '$(CONSTRAINT_MISSES)' $(FLOW_LOGS)/1_synth.log || { echo "a constraint matches nothing"; exit 1; }; } && \
	    $(FLOW_MAKE) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	        do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,$(LAYOUT_SETTINGS))

# placement: first global placement, scan stitch, pins, global placement
place: floorplan $(PIN_SOURCE)
	$(call staged,place,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(PIN_PLACEMENT) flow/scan_stitch.tcl flow/pins.tcl flow/check_flow.tcl flow/export_layout.tcl $(FLOW_SCRIPTS),$(PLACED_DEF), \
	    $(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	    $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=3_3_check | grep "^check:" && \
	    LAYOUT_DB=$(FLOW_RESULTS)/3_3_place_gp.odb LAYOUT_DEF=$(PLACED_DEF) CHECK_NETLIST=$(PLACED_NETLIST) \
	        $(LAYOUT_BATCH) flow/export_layout.tcl > $(FLOW_LOGS)/3_3_export.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/3_3_export.log; exit 1; },$(LAYOUT_SETTINGS))

# the 800 MHz grade's placement, whose pins a later level takes
# It is built from the 800 MHz grade's own settings: no setting of the command line passes to this make, neither
# as a make setting nor in the environment, so a period or an option given for the other level can't reach it.
pins-800: MAKEOVERRIDES :=
pins-800:
	env $(foreach name,$(command_line_settings),-u $(name)) $(MAKE) --no-print-directory LEVEL=porrima BUILD=build place

# setup and hold at placement, with the worst endpoints
place-timing: place
	$(call staged,place-timing,$(FLOW_RESULTS)/3_3_place_gp.odb flow/report_placed.tcl constraints/porrima_func.sdc $(FLOW_SCRIPTS),$(FLOW_WORK)/reports/asap7/porrima/base/3_3_place_timing.rpt, \
	    FUNC_SDC=$(CURDIR)/constraints/porrima_func.sdc $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_3_place_timing > /dev/null,$(LAYOUT_SETTINGS))
	@head -3 $(FLOW_WORK)/reports/asap7/porrima/base/3_3_place_timing.rpt

# sign-off's early checks on the placed layout
early: place
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# placed netlist against the RTL, with scan held off
equivalence: place
	$(call staged,equivalence,$(PLACED_NETLIST) $$(find $(SYNTH_DIR)/stages -type f | sort) $(RTL_FILES) tools/equivalence.sh $(FLOW_SCRIPTS),$(FLOW_WORK)/equivalence/job.yaml, \
	    $(EQUIVALENCE) $(FLOW_WORK)/equivalence $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(RTL_FILES),FLOW_HOME)

# floorplan and scan targets on the placed layout
check-floorplan: place
	PLACED_DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# the same check on a layout that breaks it, which must fail
check-floorplan-bad:
	@if PLACED_DEF=tests/cases/floorplan_bad.def FLOW_CONFIG=flow/config.mk \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_WORK)/check_floorplan_bad.log 2>&1; then \
	    cat $(FLOW_WORK)/check_floorplan_bad.log; echo "check-floorplan-bad: the check passed a bad layout"; exit 1; \
	fi
	@grep "^FAIL" $(FLOW_WORK)/check_floorplan_bad.log
	@for rule in outline pins macros; do \
	    grep -q "^FAIL $$rule" $(FLOW_WORK)/check_floorplan_bad.log || { echo "check-floorplan-bad: no $$rule failure"; exit 1; }; \
	done
	@echo "check-floorplan-bad: the bad layout fails as expected"

# picture of the placed layout
layout-picture: place
	PLACED_DEF=$(PLACED_DEF) PICTURE=$(FLOW_WORK)/placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/layout_picture.tcl
