# Porrima settings of the 900 MHz grade

# clock schedule of this grade
export OFFSET_TABLE = $(DESIGN_DIR)/../signoff/offsets_900.csv

# power grid: M5 and M6 straps at half the pitch, for the SRAM power scaled to 900 MHz
export PDN_STRAP_PITCH = 2.7
