# Porrima settings of the 900 MHz grade

# clock schedule of this grade
export OFFSET_TABLE = $(DESIGN_DIR)/../signoff/offsets_900.csv
