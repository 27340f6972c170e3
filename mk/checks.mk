# ----------------------------------------------------------------------------
# checks.mk
# Scan shift and reset unknown-value simulations
# ----------------------------------------------------------------------------

# The flow's paths are spelled out here, because this file is read before the
# Makefile sets them.
CHECKS_BUILD    := build/checks
CHECKS_FLOW     := build/flow
CHECKS_NETLIST  ?= $(CHECKS_FLOW)/6_detail.v
CHECKS_CHAINS   := $(CHECKS_FLOW)/scan_chains
CHECKS_NAME     := $(notdir $(basename $(CHECKS_NETLIST)))
CHECKS_SYNTH    := $(CHECKS_FLOW)/synth/prut_rcg.v

# Kit cells by model, without timing checks, at zero delay, and the SRAMs by
# the testbench's models. At zero delay a scan link holds only if the
# simulator lets every clock pin rise before any flop takes its new value.
# The project simulator does. Icarus and Verilator shift through a link whose
# receiving flop sits two inverters further down the clock, and Verilator
# finds four chains one flop short on both stitched netlists.
CHECKS_CELLS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECKS_SIM_ARGS := --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
                   -v $(CHECKS_CELLS)/primitives.v -v $(CHECKS_CELLS)/sky130_fd_sc_hd.v \
                   tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
                   tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv

SCAN_SIM_DIR    := $(CHECKS_BUILD)/scan_sim
SCAN_SIM_TB     := tests/scan_sim/prut_scan_tb.sv
SCAN_SIM_LENGTH := $(SCAN_SIM_DIR)/$(CHECKS_NAME)_lengths.hex
XCHECK_DIR      := $(CHECKS_BUILD)/xcheck
XCHECK_TB       := tests/xcheck/prut_xcheck_tb.sv

.PHONY: scan-sim scan-sim-fault xcheck xcheck-rtl xcheck-synth xcheck-netlist xcheck-fault

# ----------------------------------------------------------------- Runs ---
# $(call checks_run,TOP,FILES,LOG,DESIGN): one simulation, which passes only
# if the simulator exits 0, no line reports a failure and the last line is
# BENCH PASS. The simulator's own messages go to LOG.err.
define checks_run
	@mkdir -p $(dir $3)
	$(SIM) --top $1 $(CHECKS_SIM_ARGS) $2 > $3 2> $3.err; status=$$?; \
		grep -E '^(SCAN|XCHECK) ' $3 | head -40; \
		if [ $$status -eq 0 ] && ! grep -q ' FAIL' $3 && tail -n 1 $3 | grep -qx 'BENCH PASS'; then \
			echo "$1 on $(strip $4): pass"; \
		else \
			tail -20 $3.err; echo "$1 on $(strip $4): FAIL, see $3"; false; \
		fi
endef

# write_netlist.tcl writes the placed netlist together with its copy
# without scan outputs.
$(CHECKS_FLOW)/6_detail.v: $(CHECKS_FLOW)/6_detail_no_scan_out.v

# ----------------------------------------------------------- Scan shift ---
# Every chain of the report is shifted at once and must return its pattern
# after exactly its length.
scan-sim: $(CHECKS_NETLIST)
	@mkdir -p $(SCAN_SIM_DIR)
	python3 scripts/scan_chains.py --report $(CHECKS_CHAINS).tsv --listing $(CHECKS_CHAINS).lst \
		--netlist $(CHECKS_NETLIST) --lengths $(SCAN_SIM_LENGTH)
	$(call checks_run,prut_scan_tb,$(CHECKS_NETLIST) $(SCAN_SIM_TB) +lengths=$(SCAN_SIM_LENGTH),$(SCAN_SIM_DIR)/$(CHECKS_NAME).log,$(CHECKS_NETLIST))

# The shift test must fail on a netlist copy whose link into one flop is
# left open. Exactly the chain that holds the flop must fail, at every bit.
# SCAN_FAULT_FLOP names the flop of the case as the chain listing spells it.
SCAN_FAULT_CASE := tests/cases/scan_sim_cut_link.sed
SCAN_FAULT_FLOP := u_tx.u_control.frame_q\[20\]
SCAN_FAULT_DIR  := $(SCAN_SIM_DIR)/fault

scan-sim-fault: $(CHECKS_NETLIST)
	@mkdir -p $(SCAN_FAULT_DIR)
	sed -f $(SCAN_FAULT_CASE) $(CHECKS_NETLIST) > $(SCAN_FAULT_DIR)/cut_link.v
	test "$$(diff $(CHECKS_NETLIST) $(SCAN_FAULT_DIR)/cut_link.v | grep -c '^>')" -eq 1
	python3 scripts/scan_chains.py --report $(CHECKS_CHAINS).tsv --listing $(CHECKS_CHAINS).lst \
		--netlist $(SCAN_FAULT_DIR)/cut_link.v --lengths $(SCAN_FAULT_DIR)/lengths.hex
	! $(SIM) --top prut_scan_tb $(CHECKS_SIM_ARGS) $(SCAN_FAULT_DIR)/cut_link.v $(SCAN_SIM_TB) \
		+lengths=$(SCAN_FAULT_DIR)/lengths.hex > $(SCAN_FAULT_DIR)/cut_link.log 2> $(SCAN_FAULT_DIR)/cut_link.log.err
	grep '^SCAN FAIL' $(SCAN_FAULT_DIR)/cut_link.log
	chain=$$(grep -F ' $(SCAN_FAULT_FLOP)$$' $(CHECKS_CHAINS).lst | cut -d' ' -f1); \
		test -n "$$chain" && \
		grep -Eq "^SCAN FAIL chain $$chain \(([0-9]+) flops\): ([0-9]+) of \2 bits wrong, \2 unknown" $(SCAN_FAULT_DIR)/cut_link.log && \
		grep -qx "SCAN FAIL chain $$chain: the pattern comes out after no number of cycles" $(SCAN_FAULT_DIR)/cut_link.log && \
		test "$$(grep -c '^SCAN FAIL' $(SCAN_FAULT_DIR)/cut_link.log)" -eq 2 && \
		echo "scan-sim-fault: chain $$chain fails alone, as expected"

# -------------------------------------------------------- Unknown values ---
# From X, through the three resets, with the sides enabled, an epoch and
# ring flits, on the RTL, the synthesized netlist and a stitched one.
xcheck: xcheck-rtl xcheck-synth xcheck-netlist

xcheck-rtl:
	$(call checks_run,prut_xcheck_tb,$(RTL_FILES) $(XCHECK_TB),$(XCHECK_DIR)/rtl.log,RTL)

xcheck-synth: $(CHECKS_SYNTH)
	$(call checks_run,prut_xcheck_tb,$< $(XCHECK_TB),$(XCHECK_DIR)/synth.log,$<)

xcheck-netlist: $(CHECKS_NETLIST)
	$(call checks_run,prut_xcheck_tb,$< $(XCHECK_TB),$(XCHECK_DIR)/$(CHECKS_NAME).log,$<)

# The check must fail on an RTL copy whose transmit sample valid register
# has lost its reset, and on tx_out_valid alone.
XCHECK_FAULT_CASE := tests/cases/xcheck_lost_valid_reset.sed
XCHECK_FAULT_DIR  := $(XCHECK_DIR)/fault

xcheck-fault:
	@mkdir -p $(XCHECK_FAULT_DIR)/rtl
	for file in $(RTL_FILES); do sed -f $(XCHECK_FAULT_CASE) $$file > $(XCHECK_FAULT_DIR)/rtl/$$(basename $$file); done
	test "$$(cat $(RTL_FILES) | wc -l)" -eq "$$(($$(cat $(addprefix $(XCHECK_FAULT_DIR)/rtl/,$(notdir $(RTL_FILES))) | wc -l) + 1))"
	! $(SIM) --top prut_xcheck_tb $(CHECKS_SIM_ARGS) $(addprefix $(XCHECK_FAULT_DIR)/rtl/,$(notdir $(RTL_FILES))) \
		$(XCHECK_TB) > $(XCHECK_FAULT_DIR)/lost_reset.log 2> $(XCHECK_FAULT_DIR)/lost_reset.log.err
	grep '^XCHECK FAIL' $(XCHECK_FAULT_DIR)/lost_reset.log
	grep -Eq '^XCHECK FAIL [0-9.]+ ns: tx_out_valid is unknown' $(XCHECK_FAULT_DIR)/lost_reset.log
	test "$$(grep -Ec '^XCHECK FAIL [0-9.]+ ns:' $(XCHECK_FAULT_DIR)/lost_reset.log)" -eq 1
	@echo "xcheck-fault: tx_out_valid is unknown, as expected"

# ------------------------------------------------------------ Power parts ---
# The workload power of the sign-off run summed by part of the design
POWER_TSV ?= build/signoff/full/power/instances.tsv

power-parts:
	python3 scripts/power_parts.py $(POWER_TSV)

# A table without its header must be refused
power-parts-fault:
	@mkdir -p $(BUILD)/faults
	printf 'instance\tcell\ttotal_w\n' > $(BUILD)/faults/power_no_header.tsv
	! python3 scripts/power_parts.py $(BUILD)/faults/power_no_header.tsv > $(BUILD)/faults/power_no_header.log
	grep 'does not start with the header' $(BUILD)/faults/power_no_header.log

.PHONY: power-parts power-parts-fault

# The check must fail on an RTL copy whose loop filter busy register has lost
# its reset, on the enables of the loop filter's bank gates
XCHECK_GATE_CASE := tests/cases/xcheck_lost_busy_reset.sed
XCHECK_GATE_DIR  := $(XCHECK_DIR)/gate_fault

xcheck-gate-fault:
	@mkdir -p $(XCHECK_GATE_DIR)/rtl
	for file in $(RTL_FILES); do sed -f $(XCHECK_GATE_CASE) $$file > $(XCHECK_GATE_DIR)/rtl/$$(basename $$file); done
	test "$$(cat $(RTL_FILES) | wc -l)" -eq "$$(($$(cat $(addprefix $(XCHECK_GATE_DIR)/rtl/,$(notdir $(RTL_FILES))) | wc -l) + 1))"
	! $(SIM) --top prut_xcheck_tb $(CHECKS_SIM_ARGS) $(addprefix $(XCHECK_GATE_DIR)/rtl/,$(notdir $(RTL_FILES))) \
		$(XCHECK_TB) > $(XCHECK_GATE_DIR)/lost_busy.log 2> $(XCHECK_GATE_DIR)/lost_busy.log.err
	grep -E '^XCHECK FAIL [0-9.]+ ns: clock gate enable of prut_xcheck_tb.dut.u_rx.u_loop.u_operand_gate.u_bank_cell' $(XCHECK_GATE_DIR)/lost_busy.log
	@echo "xcheck-gate-fault: the operand gate's enable is unknown, as expected"

.PHONY: xcheck-gate-fault
