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

# Cell models without timing checks, at zero delay. The pin delays are in the
# testbench.
CLOCK_PINS_SIM_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=

# Runs the case $(1) with the plusargs $(3) into the log $(1)$(2) and sets run
# to the exit status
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

# Every case runs, and the target fails if any of them misses. The last case
# keeps scan_en 5 ns from the rise, the margin of release 1.1, which the
# scan_en path to the rx controller (about 9.7 ns at ss) does not allow.
.PHONY: clock-pins-sim
clock-pins-sim:
	mkdir -p $(CLOCK_PINS_BUILD_DIR)
	@status=0; \
	$(call CLOCK_PINS_RUN,keep); \
	if $(call CLOCK_PINS_PASSES,keep); then echo "clock-pins-sim: keep passes"; \
	else echo "clock-pins-sim: keep FAILS"; status=1; fi; \
	$(call CLOCK_PINS_RUN,break_rule1); \
	if $(call CLOCK_PINS_FAILS_WITH,break_rule1,^ERROR ring: high phase); then \
	echo "clock-pins-sim: break_rule1 cuts the ring clock, as expected"; \
	else echo "clock-pins-sim: break_rule1 shows no short ring pulse"; status=1; fi; \
	$(call CLOCK_PINS_RUN,break_rule2); \
	if $(call CLOCK_PINS_FAILS_WITH,break_rule2,^ERROR tx: high phase); then \
	echo "clock-pins-sim: break_rule2 cuts the tx clock, as expected"; \
	else echo "clock-pins-sim: break_rule2 shows no short tx pulse"; status=1; fi; \
	$(call CLOCK_PINS_RUN,keep,_5ns,+before_rise_ns=5); \
	if $(call CLOCK_PINS_FAILS_WITH,keep_5ns,^ERROR rx: high phase); then \
	echo "clock-pins-sim: scan_en 5 ns before a rise cuts the rx clock, as expected"; \
	else echo "clock-pins-sim: scan_en 5 ns before a rise shows no short rx pulse"; status=1; fi; \
	exit $$status
