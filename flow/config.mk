# Porrima layout settings

export DESIGN_NAME = porrima
export DESIGN_NICKNAME = porrima
export PLATFORM = asap7

# design
export VERILOG_FILES = $(sort $(wildcard $(DESIGN_DIR)/../rtl/*.v))
export SDC_FILE = $(DESIGN_DIR)/../constraints/porrima_flow.sdc

# libraries, with the SRAM views in both corners
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
    $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, so synthesis and repair keep to DFFHQN, which the scan step swaps for SDFH.
# The platform assigns this list itself, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# floorplan: 56% utilization, 1 wide by 1.5 tall (scripts/die_size.tcl)
export DIE_AREA = 0 0 149.040 223.560
export CORE_AREA = 2.160 2.160 146.880 221.400
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/clock_cells.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 0.144 -exclude top:*

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# run
export NUM_CORES = 8

# settings of the 900 MHz grade
ifeq ($(LEVEL),porrima_900)
include $(dir $(lastword $(MAKEFILE_LIST)))porrima_900.mk
endif
