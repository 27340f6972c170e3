# ----------------------------------------------------------------------------
# occ.mk
# Clock-controller pulse simulation
# ----------------------------------------------------------------------------

OCC_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
OCC_BUILD_DIR   := build/occ

OCC_SIM_FILES := \
	$(OCC_CELL_MODELS)/primitives.v \
	$(OCC_CELL_MODELS)/sky130_fd_sc_hd.v \
	rtl/prut_sync2.sv \
	rtl/prut_clock_gate.sv \
	rtl/prut_clock_mux.sv \
	rtl/prut_occ.sv \
	tb/prut_occ_tb.sv

# Cell models without timing checks, at zero delay
OCC_SIM_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=

# The run passes only if the simulator exits cleanly and the last line that
# the testbench prints is BENCH PASS.
.PHONY: occ-sim
occ-sim:
	mkdir -p $(OCC_BUILD_DIR)
	$(SIM) --top prut_occ_tb --timescale 1ns/1ps $(OCC_SIM_DEFINES) $(OCC_SIM_FILES) \
		> $(OCC_BUILD_DIR)/occ_sim.log 2> $(OCC_BUILD_DIR)/occ_sim.err \
		|| (cat $(OCC_BUILD_DIR)/occ_sim.log $(OCC_BUILD_DIR)/occ_sim.err; false)
	cat $(OCC_BUILD_DIR)/occ_sim.log
	! grep -q 'BENCH FAIL' $(OCC_BUILD_DIR)/occ_sim.log
	grep -v '^[[:space:]]*$$' $(OCC_BUILD_DIR)/occ_sim.log | tail -n 1 | grep -qx 'BENCH PASS'
