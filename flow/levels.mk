# Porrima sign-off levels

# Both levels build the same RTL into the same outline. The 900 MHz grade takes its pins from the
# 800 MHz grade's placement, so that either drops into one chip floorplan.
# A stage takes these values as inputs, not this file: a setting added here that reaches a stage's commands
# through the environment is also named in LAYOUT_SETTINGS in flow/flow.mk (and in SYNTH_SETTINGS if synthesis
# reads it).
ifeq ($(LEVEL),porrima)
BUILD := build
export CORE_PERIOD := 1250
OFFSET_TABLE := signoff/offsets.csv
POWER_SOURCES := signoff/power_sources.toml
OFFSET_DOC := doc/offsets.rst
LEVEL_SETTINGS :=
UTILIZATION_TARGET := 56.0
export PIN_PLACEMENT :=
PIN_SOURCE :=
export CROSSING_MARGIN := 0
else ifeq ($(LEVEL),porrima_900)
BUILD := build/porrima_900
export CORE_PERIOD := 1111
OFFSET_TABLE := signoff/offsets_900.csv
POWER_SOURCES := signoff/power_sources_900.toml
OFFSET_DOC := doc/offsets_900.rst
LEVEL_SETTINGS := flow/porrima_900.mk
UTILIZATION_TARGET := reported
export PIN_PLACEMENT := $(CURDIR)/build/flow/results/asap7/porrima/base/3_2_place_iop.tcl
PIN_SOURCE := pins-800
export CROSSING_MARGIN := 25
else
$(error LEVEL is porrima or porrima_900, not '$(LEVEL)')
endif

export LEVEL
export UTILIZATION_TARGET
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
