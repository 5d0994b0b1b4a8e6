# Porrima settings of the 900 MHz grade

# clock schedule of this grade
export OFFSET_TABLE = $(DESIGN_DIR)/../signoff/offsets_900.csv

# power grid: M5 and M6 straps at half the pitch, for the SRAM power scaled to 900 MHz
export PDN_STRAP_PITCH = 2.7
# M6 straps three M6 tracks (0.192 um) lower than the 800 MHz grade's, so that the top VSS strap (at 221.373 um with
# the 800 MHz offset) stays inside the core and the M7 VSS straps end at the core edge as in the 800 MHz grade
export PDN_M6_OFFSET = 0.321

# clock tree: a non-default rule on the upper half of the tree's levels. A trial route took it for 12 ps off the
# nominal arrival, but that trial had placed the 800 MHz netlist; on this grade's own netlist it gains nothing, and
# it stays as released (Porrima-SGE runs, Clock tree of the 900 MHz grade on its own netlist)
export CTS_ARGS = -root_buf $(CTS_ROOT_BUFFER) -tree_buf $(CTS_ROOT_BUFFER) -buf_list "$(CTS_LEAF_BUFFERS)" \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 $(CTS_TOOL_ARGS) -apply_ndr half
