# Scan shift simulation with Poppy

POPPY ?= poppy
SCAN_THREADS ?= 3

# four-state run of the scan testbench on a netlist: add -f FILES and -I INCLUDE
SCAN_SIMULATION = $(POPPY) sim --top scan_shift_tb -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --seed 1
