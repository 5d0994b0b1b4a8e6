# Tool command lines

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# synthesis: NETLIST REPORTS STAGES [units] -- RTL files
SYNTHESIS = $(GATESYN) tools/synth.tcl

# place and route: the flow's make runs this tool in place of openroad
PLACE_AND_ROUTE = OPENROAD_EXE=$(LAYPNR)

# options of laypnr's clock tree builder beyond OpenROAD's, which the layout settings append to CTS_ARGS:
# skew bounded at 40 ps (the builder otherwise spends skew on timing), slew aimed at 60 ps on register clock pins
export CTS_TOOL_ARGS = -max_skew 40 -max_slew 60

# a batch script on a layout database
LAYOUT_BATCH = $(LAYPNR) -no_init -no_splash -threads 8 -exit

# equivalence: RTL against a netlist, in a work folder (tools/equivalence.sh WORK NETLIST STAGES RTL files)
EQUIVALENCE = tools/equivalence.sh

# messages of a constraint that names nothing, in the log of reading the constraints
CONSTRAINT_MISSES = not found|does nothing
