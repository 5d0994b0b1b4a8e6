# Porrima layout targets after placement

LAYOUT_WORK := $(BUILD)/layout
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/porrima/base
LAYOUT_LOGS := $(LAYOUT_WORK)/logs/asap7/porrima/base
LAYOUT_STAMPS := $(LAYOUT_WORK)/stamps
HANDOFF := $(BUILD)/handoff
FINAL_DEF := $(LAYOUT_RESULTS)/6_final.def
FINAL_GDS := $(LAYOUT_RESULTS)/6_final.gds

LAYOUT_MAKE = $(PLACE_AND_ROUTE) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/layout.mk WORK_HOME=$(CURDIR)/$(LAYOUT_WORK) FLOW_VARIANT=base
LAYOUT_SCRIPTS = flow/layout.mk $(FLOW_SCRIPTS)

.PHONY: cts route final handoff handoff-check handoff-check-bad handoff-compare handoff-readback routed-report routed-picture floorplan-picture

# Run a layout stage when the content of its inputs (files, the layout settings and the command, as in flow/flow.mk)
# has changed since its last good run, or its result is missing.
# $(1) stage, $(2) input files, $(3) result, $(4) command, with its output in the stage's log
define layout_stage
	@mkdir -p $(LAYOUT_STAMPS) $(LAYOUT_LOGS)
	@$(call stage_digest,$(2),$(LAYOUT_SETTINGS),$(4),$(LAYOUT_STAMPS)/$(1).want) || { echo "$(1): an input is missing"; exit 1; }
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
	    $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/1_synth.sdc flow/cts.tcl flow/post_cts.tcl flow/offsets.tcl $(OFFSET_TABLE) $(LAYOUT_SCRIPTS),$(LAYOUT_RESULTS)/4_cts.odb, \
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
	$(call layout_stage,final,$(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/5_route.sdc flow/gds_without_time.py flow/report_routed.tcl $(LAYOUT_SCRIPTS),$(FINAL_GDS), \
	    $(LAYOUT_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	    $(LAYOUT_MAKE) do-gds && \
	    python3 flow/gds_without_time.py $(FINAL_GDS) && \
	    $(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_routed.tcl)

# hand-off views: constraints that stand alone, one file a mode and corner, then timing views and abstract,
# one mode and corner a session, the slow views from the SS files and the fast views from the FF files
# The shift views are written too, because the chip times its scan chains through the four copies on
# scan_clk, and the functional views hold scan_clk at 0 and so carry no arc to it.
HANDOFF_WORK := $(LAYOUT_WORK)/handoff
FINAL_SPEF := $(LAYOUT_RESULTS)/6_final.spef
HANDOFF_INPUTS = $(FINAL_GDS) $(FINAL_DEF) $(FINAL_SPEF) $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.v \
    flow/views.tcl constraints/porrima_func.sdc constraints/porrima_shift.sdc scripts/handoff_constraints.sh scripts/clock_arrival.tcl scripts/corner_views.tcl scripts/write_handoff_sdc.tcl \
    $(OFFSET_TABLE) $(OFFSET_DOC) $(LAYOUT_SCRIPTS)
HANDOFF_VIEWS = porrima_func_slow.lib porrima_func_fast.lib porrima_shift_slow.lib porrima_shift_fast.lib porrima.lef

# One view session in the background: $(1) mode, $(2) corner
view_session = $(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl NUM_CORES=1 VIEW_MODE=$(1) CORNERS=$(2) \
    RUN_LOG_NAME_STEM=views_$(1)_$(2) > /dev/null 2>&1 &

handoff: final
	$(call layout_stage,handoff,$(HANDOFF_INPUTS),$(HANDOFF)/porrima.gds, \
	    rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) && \
	    scripts/handoff_constraints.sh $(FINAL_DEF) $(FINAL_SPEF) $(HANDOFF_WORK) $(HANDOFF) && \
	    for mode in func shift; do for corner in ss ff; do \
	        grep -v "^set_driving_cell" $(HANDOFF)/porrima_$${mode}_$$corner.sdc > $(LAYOUT_RESULTS)/6_views_$${mode}_$$corner.sdc; \
	    done; done && \
	    rm -f $(addprefix $(LAYOUT_RESULTS)/,$(HANDOFF_VIEWS)) && \
	    { $(call view_session,func,slow) $(call view_session,func,fast) \
	      $(call view_session,shift,slow) $(call view_session,shift,fast) wait; } && \
	    ls -l $(addprefix $(LAYOUT_RESULTS)/,$(HANDOFF_VIEWS)) && cp $(addprefix $(LAYOUT_RESULTS)/,$(HANDOFF_VIEWS)) $(HANDOFF)/ && \
	    cp $(FINAL_GDS) $(HANDOFF)/porrima.gds && \
	    cp $(LAYOUT_RESULTS)/6_final.v $(HANDOFF)/porrima.v && \
	    cp $(FINAL_SPEF) $(HANDOFF)/porrima.spef && \
	    cp $(OFFSET_TABLE) $(OFFSET_DOC) $(HANDOFF)/)

# hand-off views against the netlist, the floorplan and the routed DEF
HANDOFF_CHECK = tclsh scripts/check_handoff.tcl
HANDOFF_BAD = $(BAD_WORK)/handoff

handoff-check:
	$(HANDOFF_CHECK) $(HANDOFF) $(FINAL_DEF)

# The check must fail on copies of the hand-off with one port taken out of a Liberty view or of the abstract,
# or with the slow functional view handed off as the fast one (as a session with both corners loaded
# writes it), and the comparison on an abstract with one pin moved along its edge.
handoff-check-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/liberty $(HANDOFF_BAD)/lef $(HANDOFF_BAD)/corner $(HANDOFF_BAD)/moved
	@for view in liberty lef corner; do ln -s $(CURDIR)/$(HANDOFF)/* $(HANDOFF_BAD)/$$view/; done
	@rm $(HANDOFF_BAD)/liberty/porrima_func_slow.lib $(HANDOFF_BAD)/lef/porrima.lef $(HANDOFF_BAD)/corner/porrima_func_fast.lib
	@cp $(HANDOFF)/porrima_func_slow.lib $(HANDOFF_BAD)/corner/porrima_func_fast.lib
	tclsh tests/cases/handoff_drop_port.tcl liberty $(HANDOFF)/porrima_func_slow.lib $(HANDOFF_BAD)/liberty/porrima_func_slow.lib host_req_valid
	tclsh tests/cases/handoff_drop_port.tcl lef $(HANDOFF)/porrima.lef $(HANDOFF_BAD)/lef/porrima.lef mem_resp_valid
	tclsh tests/cases/handoff_move_pin.tcl $(HANDOFF)/porrima.lef $(HANDOFF_BAD)/moved/porrima.lef mem_resp_valid 0 1.44
	$(call expect_failure,handoff-check,HANDOFF=$(HANDOFF_BAD)/liberty,handoff_liberty,^FAIL porrima_func_slow.lib: no pin host_req_valid)
	$(call expect_failure,handoff-check,HANDOFF=$(HANDOFF_BAD)/lef,handoff_lef,^FAIL porrima.lef: no pin mem_resp_valid)
	$(call expect_failure,handoff-check,HANDOFF=$(HANDOFF_BAD)/corner,handoff_corner,^FAIL porrima_func_fast.lib: host_resp_valid has a min clock-to-output of [0-9.]+ ps)
	$(call expect_failure,handoff-compare,HANDOFF_OTHER=$(HANDOFF_BAD)/moved,handoff_moved_pin,^FAIL porrima.lef: pin mem_resp_valid has shapes)
	@echo "handoff-check-bad: PASS, the check fails on the three bad views and the comparison on the moved pin"

# the abstract against that of another speed grade, which must drop into the same place
HANDOFF_OTHER ?= build/porrima_900/handoff
handoff-compare:
	$(HANDOFF_CHECK) --compare $(HANDOFF_OTHER) $(HANDOFF)

# hand-off constraints read back on the hand-off netlist, one mode and corner a session
READBACK_WORK = $(LAYOUT_WORK)/handoff/readback
handoff-readback:
	@mkdir -p $(READBACK_WORK)
	@for mode in func shift; do for corner in SS FF; do \
	    READBACK_MODE=$$mode READBACK_CORNER=$$corner HANDOFF=$(HANDOFF) \
	        sta -no_init -threads 1 -exit scripts/read_back_sdc.tcl > $(READBACK_WORK)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	@grep -h "^readback: .* worst" $(READBACK_WORK)/*.log
	@[ $$(cat $(READBACK_WORK)/*.log | grep -c "^readback: .* worst") -eq 8 ] \
	    || { echo "handoff-readback: FAIL, a session did not finish, logs in $(READBACK_WORK)"; exit 1; }

# routed timing at both corners, from the final database and its parasitics
routed-report:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/report_routed.tcl > $(LAYOUT_LOGS)/routed_report.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/routed_report.log; exit 1; }
	cat $(LAYOUT_WORK)/reports/asap7/porrima/base/6_routed_timing.rpt

# the committed picture of the routed layout, drawn from the final DEF
routed-picture: final
	ROUTED_DEF=$(FINAL_DEF) PICTURE=runs/routed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit runs/routed_picture.tcl

# the committed floorplan picture of a level: macros, cell density and the clock tree, drawn from its final DEF
# in the viewer's window system without a screen
# The viewer exits with status 0 even after a failed script, so the picture and the script's own lines are checked.
floorplan-picture: final
	@rm -f runs/floorplan_$(LEVEL).png
	ROUTED_DEF=$(FINAL_DEF) PICTURE=runs/floorplan_$(LEVEL).png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui runs/floorplan_picture.tcl > $(BUILD)/floorplan_picture.log 2>&1; \
	    grep "^picture:" $(BUILD)/floorplan_picture.log; \
	    ! grep -q "^picture: FAILED" $(BUILD)/floorplan_picture.log && test -s runs/floorplan_$(LEVEL).png
