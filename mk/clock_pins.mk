# ----------------------------------------------------------------------------
# clock_pins.mk
# Tester protocol simulation at the clock pins
# ----------------------------------------------------------------------------

CLOCK_PINS_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CLOCK_PINS_BUILD_DIR   := build/clock_pins

CLOCK_PINS_SIM_FILES := \
	$(CLOCK_PINS_CELL_MODELS)/primitives.v \
	$(CLOCK_PINS_CELL_MODELS)/sky130_fd_sc_hd.v \
	rtl/prut_sync2.sv \
	rtl/prut_clock_gate.sv \
	rtl/prut_clock_mux.sv \
	rtl/prut_occ.sv \
	tb/prut_clock_pins_tb.sv

# Cell models without timing checks, at zero delay. The pin delays come from
# the routed layout as plusargs.
CLOCK_PINS_SIM_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=

# --------------------------------------------------------------- Pin delays ---
# The flow's paths are spelled out here, because this file is read before the
# Makefile sets them.
CLOCK_PINS_FLOW    := build/flow
CLOCK_PINS_DEF     := $(CLOCK_PINS_FLOW)/11_final.def
CLOCK_PINS_SPEF    := $(CLOCK_PINS_FLOW)/spef/ss.spef
CLOCK_PINS_DELAYS  := $(CLOCK_PINS_FLOW)/reports/clock_pin_delays.args
CLOCK_PINS_FIGURES := -f $(CLOCK_PINS_DELAYS)

$(CLOCK_PINS_DELAYS): $(CLOCK_PINS_DEF) $(CLOCK_PINS_SPEF) flow/clock_pin_delays.tcl flow/setup.tcl \
		constraints/prut_rcg_func.sdc constraints/prut_rcg_common.sdc
	@mkdir -p $(@D)
	rm -f $@
	$(FLOW_ENV) DEF=$(CLOCK_PINS_DEF) SPEF=$(CLOCK_PINS_SPEF) ARGS=$@ $(PNR) flow/clock_pin_delays.tcl \
		> $(@D)/clock_pin_delays.log 2>&1 || (tail -40 $(@D)/clock_pin_delays.log; false)

# ------------------------------------------------------------------- Cases ---
# Runs the case $(1) with the arguments $(3) into the log $(1)$(2) and sets
# run to the exit status
CLOCK_PINS_RUN = $(SIM) --top prut_clock_pins_tb --timescale 1ns/1ps $(CLOCK_PINS_SIM_DEFINES) \
	$(CLOCK_PINS_SIM_FILES) +case=$(1) $(3) > $(CLOCK_PINS_BUILD_DIR)/$(1)$(2).log 2> $(CLOCK_PINS_BUILD_DIR)/$(1)$(2).err; \
	run=$$?; grep -E '^(CASE|COUNT|RESULT|ERROR|BENCH)' $(CLOCK_PINS_BUILD_DIR)/$(1)$(2).log | head -40

# The keep case passes when the simulator exits cleanly, nothing failed and
# the last line is BENCH PASS
CLOCK_PINS_PASSES = [ $$run -eq 0 ] && ! grep -q -e 'BENCH FAIL' -e '^ERROR' $(CLOCK_PINS_BUILD_DIR)/$(1).log && \
	grep -v '^[[:space:]]*$$' $(CLOCK_PINS_BUILD_DIR)/$(1).log | tail -n 1 | grep -qx 'BENCH PASS'

# A break case passes when the run fails and prints the fault $(2)
CLOCK_PINS_FAILS_WITH = [ $$run -ne 0 ] && grep -q 'BENCH FAIL' $(CLOCK_PINS_BUILD_DIR)/$(1).log && \
	grep -q -E '$(2)' $(CLOCK_PINS_BUILD_DIR)/$(1).log

# Every case runs, and the target fails if any of them misses. break_rule2
# cuts whichever fast domain's select the late scan_en reaches after the
# scan_clk rise. no_delays runs the bench without the pin delays, which must
# stop it.
.PHONY: clock-pins-sim
clock-pins-sim: $(CLOCK_PINS_DELAYS)
	mkdir -p $(CLOCK_PINS_BUILD_DIR)
	@sed -n '/^figure/,/^CLOCK PIN DELAYS/p' $(CLOCK_PINS_FLOW)/reports/clock_pin_delays.log
	@status=0; \
	$(call CLOCK_PINS_RUN,keep,,$(CLOCK_PINS_FIGURES)); \
	if $(call CLOCK_PINS_PASSES,keep); then echo "clock-pins-sim: keep passes"; \
	else echo "clock-pins-sim: keep FAILS"; status=1; fi; \
	$(call CLOCK_PINS_RUN,break_rule1,,$(CLOCK_PINS_FIGURES)); \
	if $(call CLOCK_PINS_FAILS_WITH,break_rule1,^ERROR ring: high phase); then \
	echo "clock-pins-sim: break_rule1 cuts the ring clock, as expected"; \
	else echo "clock-pins-sim: break_rule1 shows no short ring pulse"; status=1; fi; \
	$(call CLOCK_PINS_RUN,break_rule2,,$(CLOCK_PINS_FIGURES)); \
	if $(call CLOCK_PINS_FAILS_WITH,break_rule2,^ERROR (tx|rx): high phase); then \
	echo "clock-pins-sim: break_rule2 cuts a fast clock, as expected"; \
	else echo "clock-pins-sim: break_rule2 shows no short pulse"; status=1; fi; \
	$(call CLOCK_PINS_RUN,keep,_no_delays,); \
	if $(call CLOCK_PINS_FAILS_WITH,keep_no_delays,^BENCH FAIL: no plusarg \+tx_clk_rise_ns); then \
	echo "clock-pins-sim: the bench without pin delays stops, as expected"; \
	else echo "clock-pins-sim: the bench runs without pin delays"; status=1; fi; \
	exit $$status
