# Porrima layout targets after placement

LAYOUT_WORK := build/layout
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/porrima/base
LAYOUT_LOGS := $(LAYOUT_WORK)/logs/asap7/porrima/base
LAYOUT_STAMPS := $(LAYOUT_WORK)/stamps
HANDOFF := build/handoff
FINAL_DEF := $(LAYOUT_RESULTS)/6_final.def
FINAL_GDS := $(LAYOUT_RESULTS)/6_final.gds

LAYOUT_MAKE = $(PLACE_AND_ROUTE) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/layout.mk WORK_HOME=$(CURDIR)/$(LAYOUT_WORK) FLOW_VARIANT=base
LAYOUT_SCRIPTS = flow/layout.mk $(FLOW_SCRIPTS)

.PHONY: cts route final handoff routed-report routed-picture

# Run a layout stage when the content of its inputs has changed since its last good run, or its result is missing.
# $(1) stage, $(2) inputs, $(3) result, $(4) command, with its output in the stage's log
define layout_stage
	@mkdir -p $(LAYOUT_STAMPS) $(LAYOUT_LOGS)
	@sha256sum $(2) | sha256sum | cut -c1-64 > $(LAYOUT_STAMPS)/$(1).want
	@if [ -f $(3) ] && cmp -s $(LAYOUT_STAMPS)/$(1).want $(LAYOUT_STAMPS)/$(1).done; then \
	    echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	    echo "$(1): running, log in $(LAYOUT_LOGS)/$(1).log"; \
	    start=$$(date +%s); \
	    rm -f $(LAYOUT_STAMPS)/$(1).done; \
	    ( $(4) ) > $(LAYOUT_LOGS)/$(1).log 2>&1 || { tail -30 $(LAYOUT_LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; }; \
	    mv $(LAYOUT_STAMPS)/$(1).want $(LAYOUT_STAMPS)/$(1).done; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# detailed placement and clock tree, from a copy of the placed design
cts: place
	$(call layout_stage,cts,$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/2_floorplan.sdc \
	    flow/cts.tcl flow/post_cts.tcl flow/offsets.tcl signoff/offsets.csv $(LAYOUT_SCRIPTS),$(LAYOUT_RESULTS)/4_cts.odb, \
	    mkdir -p $(LAYOUT_RESULTS) && \
	    cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/1_synth.sdc \
	        $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_RESULTS)/3_3_place_gp.odb $(LAYOUT_RESULTS)/ && \
	    $(LAYOUT_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts)

# global and detailed routing, fill cells
route: cts
	$(call layout_stage,route,$(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_RESULTS)/4_cts.sdc flow/global_route.tcl $(LAYOUT_SCRIPTS),$(LAYOUT_RESULTS)/5_route.odb, \
	    $(LAYOUT_MAKE) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# final database, DEF, parasitics and GDS
final: route
	$(call layout_stage,final,$(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/5_route.sdc $(LAYOUT_SCRIPTS),$(FINAL_GDS), \
	    $(LAYOUT_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	    $(LAYOUT_MAKE) do-gds && \
	    $(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_routed.tcl)

# hand-off views: timing views from constraints without the driving cells, one corner a session
handoff: final
	$(call layout_stage,handoff,$(FINAL_GDS) $(FINAL_DEF) flow/views.tcl signoff/offsets.csv doc/offsets.rst $(LAYOUT_SCRIPTS),$(HANDOFF)/porrima.gds, \
	    grep -v "^set_driving_cell" $(LAYOUT_RESULTS)/6_final.sdc > $(LAYOUT_RESULTS)/6_views.sdc && \
	    $(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl CORNERS=slow && \
	    $(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl CORNERS=fast && \
	    mkdir -p $(HANDOFF) && \
	    cp $(FINAL_GDS) $(HANDOFF)/porrima.gds && \
	    cp $(LAYOUT_RESULTS)/porrima.lef $(LAYOUT_RESULTS)/porrima_slow.lib $(LAYOUT_RESULTS)/porrima_fast.lib $(HANDOFF)/ && \
	    cp $(LAYOUT_RESULTS)/6_final.v $(HANDOFF)/porrima.v && \
	    cp $(LAYOUT_RESULTS)/6_final.spef $(HANDOFF)/porrima.spef && \
	    cp $(LAYOUT_RESULTS)/6_final.sdc $(HANDOFF)/porrima.sdc && \
	    cp constraints/porrima_func.sdc constraints/porrima_shift.sdc signoff/offsets.csv doc/offsets.rst $(HANDOFF)/)

# routed timing at both corners, from the final database and its parasitics
routed-report:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_routed.tcl > $(LAYOUT_LOGS)/routed_report.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/routed_report.log; exit 1; }
	cat $(LAYOUT_WORK)/reports/asap7/porrima/base/6_routed_timing.rpt

# the committed picture of the routed layout, drawn from the final DEF
routed-picture: final
	ROUTED_DEF=$(FINAL_DEF) PICTURE=runs/routed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit runs/routed_picture.tcl
