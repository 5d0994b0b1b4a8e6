# Four-state simulation with Poppy

POPPY ?= poppy
POPPY_THREADS ?= 4
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(addprefix $(KIT_MODEL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v)

.PHONY: reset-sim reset-sim-bad

# reset check in four states, from an unknown start
reset-sim:
	@mkdir -p build/xcheck
	@ls rtl/*.v tb/macros/*.v > build/xcheck/files.f
	@for model in $(KIT_CELL_MODELS); do echo "-v $$model"; done >> build/xcheck/files.f
	@cat rtl/*.v > build/xcheck/rtl_cells.v
	@python3 tests/scan/cell_variants.py build/xcheck/rtl_cells.v --models $(KIT_MODEL_DIR) --macros tb/macros/*.v \
	    --output build/xcheck/cell_variants.v
	@echo build/xcheck/cell_variants.v >> build/xcheck/files.f
	@echo tests/xcheck/porrima_reset_xcheck_tb.sv >> build/xcheck/files.f
	$(POPPY) sim -f build/xcheck/files.f --top porrima_reset_xcheck_tb --threads $(POPPY_THREADS) -nospecify --seed 1 \
	    > build/xcheck/reset_sim.log 2>&1; status=$$?; tail -5 build/xcheck/reset_sim.log; \
	    grep -q "RESET XCHECK PASS" build/xcheck/reset_sim.log && [ $$status -eq 0 ]

# the same check on a copy whose response valid flag has no reset; it must fail
reset-sim-bad:
	@rm -rf build/xcheck/bad && mkdir -p build/xcheck/bad
	@cp -r rtl build/xcheck/bad/rtl
	@patch -s -d build/xcheck/bad -p1 < tests/cases/reset_xcheck_bad.patch
	@ls build/xcheck/bad/rtl/*.v tb/macros/*.v > build/xcheck/bad/files.f
	@for model in $(KIT_CELL_MODELS); do echo "-v $$model"; done >> build/xcheck/bad/files.f
	@cat build/xcheck/bad/rtl/*.v > build/xcheck/bad/rtl_cells.v
	@python3 tests/scan/cell_variants.py build/xcheck/bad/rtl_cells.v --models $(KIT_MODEL_DIR) --macros tb/macros/*.v \
	    --output build/xcheck/bad/cell_variants.v
	@echo build/xcheck/bad/cell_variants.v >> build/xcheck/bad/files.f
	@echo tests/xcheck/porrima_reset_xcheck_tb.sv >> build/xcheck/bad/files.f
	@if $(POPPY) sim -f build/xcheck/bad/files.f --top porrima_reset_xcheck_tb --threads $(POPPY_THREADS) -nospecify --seed 1 \
	    > build/xcheck/bad/reset_sim.log 2>&1 && grep -q "RESET XCHECK PASS" build/xcheck/bad/reset_sim.log; then \
	    echo "reset check passed on a design with an unreset valid flag"; exit 1; \
	else \
	    grep -m1 "unknown core control" build/xcheck/bad/reset_sim.log || { echo "reset check failed without naming an unknown output"; exit 1; }; \
	    echo "reset check fails on the bad input, as it must"; \
	fi
