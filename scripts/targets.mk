# Project checks on a layout database

CHECK_DEF ?= $(BUILD)/layout/results/asap7/porrima/base/6_final.def
START_DEF ?= $(BUILD)/flow/results/asap7/porrima/base/3_3_place_gp.def
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECK_WORK := $(BUILD)/checks
CHECK_LAYOUT = openroad -threads 1 -no_init -no_splash -exit
CHECK_NAMES := outline clock-tree offsets hold-share vt-share scan-shift
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: project-checks project-checks-bad scan-simulation offset-hold-cost clock-arrivals $(addprefix check-,$(CHECK_NAMES))

# Run one layout check, keep its log and show its own lines: $(1) script, $(2) log
define layout_check
	@mkdir -p $(dir $(2))
	@CHECK_DEF=$(CHECK_DEF) START_DEF=$(START_DEF) OFFSET_TABLE=$(OFFSET_TABLE) \
	    $(CHECK_LAYOUT) scripts/$(1).tcl > $(2) 2>&1; status=$$?; \
	    grep -v -E '^\[(INFO|WARNING)' $(2); \
	    exit $$status
endef

check-outline:
	$(call layout_check,check_outline,$(CHECK_WORK)/outline.log)

check-clock-tree:
	$(call layout_check,check_clock_tree,$(CHECK_WORK)/clock_tree.log)

check-offsets:
	$(call layout_check,check_offsets,$(CHECK_WORK)/offsets.log)

check-hold-share:
	$(call layout_check,check_hold_share,$(CHECK_WORK)/hold_share.log)

check-vt-share:
	$(call layout_check,check_vt_share,$(CHECK_WORK)/vt_share.log)

# clock arrivals at SS and FF for the integration notes
clock-arrivals:
	@for corner in SS FF; do \
	    CHECK_CORNER=$$corner CHECK_DEF=$(CHECK_DEF) OFFSET_TABLE=$(OFFSET_TABLE) \
	        $(CHECK_LAYOUT) scripts/report_clock_arrivals.tcl > $(CHECK_WORK)/clock_arrivals_$$corner.log 2>&1 \
	    || { tail -5 $(CHECK_WORK)/clock_arrivals_$$corner.log; exit 1; }; \
	    grep -A2 "^ARRIVAL" $(CHECK_WORK)/clock_arrivals_$$corner.log; \
	done

# hold buffers charged to each row of the offset table
offset-hold-cost:
	$(call layout_check,offset_hold_cost,$(CHECK_WORK)/offset_hold_cost.log)

# scan shift through every chain of the layout's netlist
SCAN_WORK = $(CHECK_WORK)/scan
SCAN_NETLIST ?= $(SCAN_WORK)/porrima.v
check-scan-shift:
	@mkdir -p $(SCAN_WORK)
	@if [ "$(SCAN_NETLIST)" = "$(SCAN_WORK)/porrima.v" ]; then \
	    SCAN_NETLIST=$(SCAN_NETLIST) CHECK_DEF=$(CHECK_DEF) $(CHECK_LAYOUT) tests/scan/write_netlist.tcl > $(SCAN_WORK)/netlist.log 2>&1 \
	    || { tail -5 $(SCAN_WORK)/netlist.log; echo "FAIL no netlist from $(CHECK_DEF)"; exit 1; }; \
	fi
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) --map $(SCAN_WORK)/chains.txt --include $(SCAN_WORK)/scan_chains.svh
	$(CHECK_MAKE) scan-simulation SCAN_RUN=$(SCAN_WORK) SCAN_NETLIST=$(SCAN_NETLIST)

# simulate SCAN_NETLIST against the chain map in SCAN_RUN, both set by check-scan-shift
scan-simulation:
	@[ -n "$(SCAN_RUN)" ] && [ -n "$(SCAN_NETLIST)" ] || { echo "scan-simulation: SCAN_RUN and SCAN_NETLIST must be set (make check-scan-shift sets them)"; exit 1; }
	python3 tests/scan/cell_variants.py $(SCAN_NETLIST) --models $(KIT_MODELS) --macros tb/macros/*.v --output $(SCAN_RUN)/cell_variants.v
	@{ for model in $(KIT_MODELS)/asap7sc7p5t_*.v; do echo "-v $$model"; done; \
	   echo $(SCAN_RUN)/cell_variants.v; ls tb/macros/*.v; echo $(SCAN_NETLIST); echo tests/scan/scan_shift_tb.sv; } > $(SCAN_RUN)/files.f
	@$(SCAN_SIMULATION) -f $(SCAN_RUN)/files.f -I $(SCAN_RUN) > $(SCAN_RUN)/simulation.log 2>&1; status=$$?; \
	    grep -v "cycle [0-9]*:" $(SCAN_RUN)/simulation.log | tail -20; \
	    grep -q "SCAN SHIFT PASS" $(SCAN_RUN)/simulation.log && [ $$status -eq 0 ]

# every check on CHECK_DEF, all run before the verdict
project-checks:
	@failed=""; \
	for check in $(CHECK_NAMES); do \
	    echo "== $$check"; \
	    $(CHECK_MAKE) check-$$check CHECK_DEF=$(CHECK_DEF) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project-checks: FAIL on$$failed"; exit 1; fi; \
	echo "project-checks: PASS on $(CHECK_DEF)"

# Each check must fail on a layout or table that breaks its target, and say why.
BAD_WORK = $(CHECK_WORK)/bad
define expect_failure
	@mkdir -p $(BAD_WORK)
	@if $(CHECK_MAKE) $(1) $(2) > $(BAD_WORK)/$(3).log 2>&1; then \
	    cat $(BAD_WORK)/$(3).log; echo "project-checks-bad: $(1) passed $(3)"; exit 1; \
	fi
	@grep -q -E "$(4)" $(BAD_WORK)/$(3).log || { cat $(BAD_WORK)/$(3).log; echo "project-checks-bad: $(1) on $(3) did not fail for the expected reason"; exit 1; }
	@grep -E "$(4)" $(BAD_WORK)/$(3).log | head -3
	@echo "project-checks-bad: $(1) fails on $(3) as it must"
endef

project-checks-bad:
	@mkdir -p $(BAD_WORK)
	@for bad_case in outline clock hold vt; do \
	    BAD_CASE=$$bad_case BAD_DEF=$(BAD_WORK)/$$bad_case.def CHECK_DEF=$(CHECK_DEF) \
	        $(CHECK_LAYOUT) tests/cases/bad_layout.tcl > $(BAD_WORK)/make_$$bad_case.log 2>&1 \
	    || { tail -5 $(BAD_WORK)/make_$$bad_case.log; exit 1; }; \
	done
	$(call expect_failure,check-outline,CHECK_DEF=$(BAD_WORK)/outline.def START_DEF=$(START_DEF),outline,^FAIL aspect_ratio)
	$(call expect_failure,check-clock-tree,CHECK_DEF=$(BAD_WORK)/clock.def,clock,^FAIL (insertion|skew))
	$(call expect_failure,check-offsets,CHECK_DEF=$(BAD_WORK)/clock.def,clock_offsets,^FAIL [0-9]+ unlisted sink)
	$(call expect_failure,check-offsets,OFFSET_TABLE=tests/cases/offsets_bad.csv,offsets_table,^FAIL .*(beyond 120|don.t fit))
	$(call expect_failure,check-hold-share,CHECK_DEF=$(BAD_WORK)/hold.def,hold,^FAIL hold buffers take)
	$(call expect_failure,check-vt-share,CHECK_DEF=$(BAD_WORK)/vt.def,vt,^FAIL SLVT share)
	@$(CHECK_MAKE) check-scan-shift CHECK_DEF=$(CHECK_DEF) > $(BAD_WORK)/scan_good.log 2>&1 \
	    || { cat $(BAD_WORK)/scan_good.log; echo "project-checks-bad: the scan shift must first pass on $(CHECK_DEF)"; exit 1; }
	@mkdir -p $(BAD_WORK)/scan
	python3 tests/cases/scan_broken_chain.py $(SCAN_WORK)/porrima.v $(BAD_WORK)/scan/porrima_broken.v
	$(call expect_failure,check-scan-shift,SCAN_NETLIST=$(BAD_WORK)/scan/porrima_broken.v SCAN_WORK=$(BAD_WORK)/scan,scan_trace,FAIL (chain|[0-9]+ of))
	@cp $(SCAN_WORK)/scan_chains.svh $(BAD_WORK)/scan/scan_chains.svh
	$(call expect_failure,scan-simulation,SCAN_NETLIST=$(BAD_WORK)/scan/porrima_broken.v SCAN_RUN=$(BAD_WORK)/scan,scan_simulation,SCAN SHIFT FAIL)
	@echo "project-checks-bad: PASS, every check fails on its bad input"

# Path groups and the SRAM what-if on a routed layout folder
TIMING_LAYOUT ?= $(BUILD)/layout
TIMING_THREADS ?= 3
PATH_GROUPS_WORK ?= $(BUILD)/path_groups
SRAM_WHATIF_WORK ?= $(BUILD)/sram_whatif
SRAM_SLEW ?= 20
SRAM_LOAD ?= 2
TIMING_OWN_LINES := ^(path_groups|sram_whatif|offset_rows|timing_groups|FAIL)

.PHONY: path-groups path-groups-placed path-groups-bad sram-whatif offset-rows

# Run a script in one corner's session on TIMING_LAYOUT: $(1) script, $(2) corner, $(3) report folder, $(4) log name,
# $(5) further variables for the script
define timing_session
	@set -o pipefail; \
	TIMING_SDC=$(CURDIR)/constraints/porrima_func.sdc TIMING_REPORTS=$(abspath $(3)) $(5) \
	$(LAYOUT_MAKE) WORK_HOME=$(abspath $(TIMING_LAYOUT)) NUM_CORES=$(TIMING_THREADS) CORNERS=$(2) \
	    RUN_LOG_NAME_STEM=$(4) run RUN_SCRIPT=$(CURDIR)/scripts/$(1).tcl 2>&1 \
	    | tee $(3)/$(4).log | grep --line-buffered -E '$(TIMING_OWN_LINES)' \
	    || { tail -5 $(3)/$(4).log; echo "$(4): FAILED, log in $(3)/$(4).log"; exit 1; }
endef

path-groups:
	@mkdir -p $(PATH_GROUPS_WORK) && rm -f $(PATH_GROUPS_WORK)/path_groups*
	$(call timing_session,path_groups,slow,$(PATH_GROUPS_WORK),path_groups_slow,PATH_GROUPS_EXTRA=$(PATH_GROUPS_EXTRA) $(PATH_GROUPS_SETTINGS))
	$(call timing_session,path_groups,fast,$(PATH_GROUPS_WORK),path_groups_fast,PATH_GROUPS_EXTRA=$(PATH_GROUPS_EXTRA) $(PATH_GROUPS_SETTINGS))
	@cat $(PATH_GROUPS_WORK)/path_groups.txt

# the same groups on the placed design, with ideal clocks
path-groups-placed:
	$(CHECK_MAKE) path-groups TIMING_LAYOUT=$(FLOW_WORK) PATH_GROUPS_WORK=$(BUILD)/path_groups_placed PATH_GROUPS_SETTINGS=PATH_GROUPS_STAGE=placed

# each offset row's inputs and read side at SS, as built and with its pin at the nominal arrival
OFFSET_ROWS_WORK ?= $(BUILD)/offset_rows
offset-rows:
	@mkdir -p $(OFFSET_ROWS_WORK) && rm -f $(OFFSET_ROWS_WORK)/offset_rows*
	$(call timing_session,offset_rows,slow,$(OFFSET_ROWS_WORK),offset_rows,OFFSET_TABLE=$(abspath $(OFFSET_TABLE)))
	@cat $(OFFSET_ROWS_WORK)/offset_rows.txt

sram-whatif:
	@mkdir -p $(SRAM_WHATIF_WORK) && rm -f $(SRAM_WHATIF_WORK)/sram_whatif* $(SRAM_WHATIF_WORK)/ratio*
	@set -o pipefail; python3 scripts/sram_ratio.py --slew $(SRAM_SLEW) --load $(SRAM_LOAD) \
	    --output $(SRAM_WHATIF_WORK)/ratio.txt | tee $(SRAM_WHATIF_WORK)/ratio.log
	$(call timing_session,sram_whatif,slow,$(SRAM_WHATIF_WORK),sram_whatif,SRAM_RATIO=$(abspath $(SRAM_WHATIF_WORK))/ratio.txt)
	@cat $(SRAM_WHATIF_WORK)/sram_whatif.txt

# The path groups must fail without a database, without parasitics and on a group that matches nothing.
PATH_GROUPS_BAD = $(BAD_WORK)/path_groups
path-groups-bad:
	@rm -rf $(PATH_GROUPS_BAD) && mkdir -p $(PATH_GROUPS_BAD)/no_database/results/asap7/porrima/base \
	    $(PATH_GROUPS_BAD)/no_parasitics/results/asap7/porrima/base
	@ln -s $(abspath $(TIMING_LAYOUT))/results/asap7/porrima/base/6_final.odb \
	    $(PATH_GROUPS_BAD)/no_parasitics/results/asap7/porrima/base/6_final.odb
	$(call expect_failure,path-groups,TIMING_LAYOUT=$(PATH_GROUPS_BAD)/no_database PATH_GROUPS_WORK=$(PATH_GROUPS_BAD)/database,path_groups_database,^FAIL routed database missing)
	$(call expect_failure,path-groups,TIMING_LAYOUT=$(PATH_GROUPS_BAD)/no_parasitics PATH_GROUPS_WORK=$(PATH_GROUPS_BAD)/parasitics,path_groups_parasitics,^FAIL parasitics missing)
	$(call expect_failure,path-groups,PATH_GROUPS_EXTRA=$(CURDIR)/tests/cases/path_groups_empty.tcl PATH_GROUPS_WORK=$(PATH_GROUPS_BAD)/empty,path_groups_empty,^FAIL .* matches nothing)
	@echo "path-groups-bad: PASS, the path groups fail on each bad input"
