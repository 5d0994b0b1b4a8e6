# Porrima settings of the 900 MHz grade

# clock schedule of this grade
export OFFSET_TABLE = $(DESIGN_DIR)/../signoff/offsets_900.csv

# power grid: M5 and M6 straps at half the pitch, for the SRAM power scaled to 900 MHz
export PDN_STRAP_PITCH = 2.7
# M6 straps three M6 tracks (0.192 um) lower than the 800 MHz grade's, so that the top VSS strap (at 221.373 um with
# the 800 MHz offset) stays inside the core and the M7 VSS straps end at the core edge as in the 800 MHz grade
export PDN_M6_OFFSET = 0.321

# clock tree: BUFx12f for the root and the inner stages, and in the cell list, with the non-default rule on every
# level. The tree builder sizes for its slew aim only, and BUFx12 met it on the 26 to 42 fF stages at 46 to 56 ps;
# BUFx12f drives them about 8 ps faster a stage. Layout run 61 took the nominal arrival at SS from 296.4 ps (the
# release's run 36) to 272.2 ps, and run 63, with the table derived for this tree, to 273.8 ps (Porrima-SGE runs,
# Clock tree of the 900 MHz grade, Stronger tree cells)
CTS_900_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_ARGS = -root_buf $(CTS_900_BUFFER) -tree_buf $(CTS_900_BUFFER) \
    -buf_list "BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL $(CTS_900_BUFFER)" \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 $(CTS_TOOL_ARGS) -apply_ndr full
