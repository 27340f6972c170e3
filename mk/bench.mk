# ----------------------------------------------------------------------------
# bench.mk
# Top-level testbench runs in both simulators
# ----------------------------------------------------------------------------

SIM_VERILATOR ?= verilator

BENCH_BUILD_DIR := build/tb
BENCH_RUNS      := workload tx_reset rx_reset ring_reset enable errors dump_burst epoch overrun loop command fetch
BENCH_PERIOD    := +period_ns=12.218
BENCH_THREADS   := 4

# Packages first, the way the design description lists them when it exists
BENCH_RTL_PACKAGES := rtl/prut_pkg.sv rtl/prut_tables_pkg.sv
BENCH_RTL_FILES = $(if $(wildcard design.json),$(RTL_FILES),$(BENCH_RTL_PACKAGES) \
	$(filter %_pkg.sv,$(filter-out $(BENCH_RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))) \
	$(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# The reset-release checker and the design probes bind into the RTL's own
# units and SRAM wrappers, so only these builds read them. The sign-off bench
# sees the ports only.
BENCH_TB_FILES := \
	model/prut_rcg_model_pkg.sv \
	tb/prut_rcg_tb_pkg.sv \
	tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
	tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
	tb/models/sky130_fd_sc_hd__conb_1.sv \
	tb/prut_rcg_tb.sv \
	tb/prut_reset_release_check.sv \
	tb/prut_rcg_probes.sv

# Kit cells in the RTL, read in place without timing checks
BENCH_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_CELL_FILES  := -v $(BENCH_CELL_MODELS)/primitives.v -v $(BENCH_CELL_MODELS)/sky130_fd_sc_hd.v
BENCH_DEFINES     := -DFUNCTIONAL -DUNIT_DELAY=

BENCH_BINARY := $(BENCH_BUILD_DIR)/verilator/Vprut_rcg_tb

.PHONY: bench bench-build bench-4state $(addprefix bench-,$(BENCH_RUNS)) $(addprefix bench-4state-,$(BENCH_RUNS))

bench: $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL_FILES) $(BENCH_TB_FILES)
	rm -rf $(BENCH_BUILD_DIR)/verilator
	mkdir -p $(BENCH_BUILD_DIR)
	$(SIM_VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module prut_rcg_tb --timescale 1ns/1ps --Mdir $(BENCH_BUILD_DIR)/verilator \
		$(BENCH_DEFINES) $(BENCH_RTL_FILES) $(BENCH_TB_FILES) $(BENCH_CELL_FILES) \
		> $(BENCH_BUILD_DIR)/build.log 2>&1 || (tail -30 $(BENCH_BUILD_DIR)/build.log; false)

# A run passes when the simulator exits cleanly, nothing failed, and the last
# line that the bench prints is BENCH PASS
BENCH_VERDICT = grep -E '^(FIGURE|MISS|SUMMARY|BENCH)' $(1) | head -40; \
	[ $$status -eq 0 ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1) && \
	grep -v -e '^[[:space:]]*$$' -e '^- ' -e '$(SIM_OWN_LINES)' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$* $(BENCH_PERIOD) > $(BENCH_BUILD_DIR)/$*.log 2>&1; status=$$?; \
		$(call BENCH_VERDICT,$(BENCH_BUILD_DIR)/$*.log)

# The same runs in the project simulator
bench-4state: $(addprefix bench-4state-,$(BENCH_RUNS))

$(addprefix bench-4state-,$(BENCH_RUNS)): bench-4state-%:
	mkdir -p $(BENCH_BUILD_DIR)/4state
	$(SIM_FOUR_STATE) --top prut_rcg_tb --timescale 1ns/1ps --seed 1 $(BENCH_DEFINES) \
		$(BENCH_RTL_FILES) $(BENCH_TB_FILES) $(BENCH_CELL_FILES) +test=$* $(BENCH_PERIOD) \
		> $(BENCH_BUILD_DIR)/4state/$*.log 2>&1; status=$$?; \
		$(call BENCH_VERDICT,$(BENCH_BUILD_DIR)/4state/$*.log)

# ---------------------------------------------------------- Latency check ---
# The measured transmit latency of the workload run against its limits, and
# a case log whose channels differ by one cycle, on which the check must fail
.PHONY: latency-check latency-check-fault

latency-check: bench-workload
	python3 scripts/check_latency.py $(BENCH_BUILD_DIR)/workload.log

latency-check-fault:
	! python3 scripts/check_latency.py tests/cases/latency_unequal.txt
	python3 scripts/check_latency.py tests/cases/latency_unequal.txt | grep -qx 'LATENCY FAIL: latency spread 1 cycles, not 0'
	python3 scripts/check_latency.py tests/cases/latency_unequal.txt | grep -qx 'LATENCY FAIL: inverted latency spread 1 cycles, not 0'
	python3 scripts/check_latency.py tests/cases/latency_unequal.txt | grep -qx 'LATENCY FAIL: cw latency spread 1 cycles, not 0'
	@echo "latency-check-fault: the unequal case fails, as expected"
