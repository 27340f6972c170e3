# ----------------------------------------------------------------------------
# sram.mk
# SRAM port slack with corner-scaled macro timing
# ----------------------------------------------------------------------------

# The flow's paths are spelled out here, because this file is read before the
# Makefile sets them.
SRAM_FLOW    := build/flow
SRAM_REPORTS := $(SRAM_FLOW)/reports
SRAM_FACTORS := $(SRAM_REPORTS)/sram_factors.tsv
SRAM_MARGIN  := $(SRAM_REPORTS)/sram_margin.tsv
SRAM_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

.PHONY: sram-scale sram-margin sram-scale-fault

# ----------------------------------------------------------------- Ratios ---
sram-scale:
	@mkdir -p $(SRAM_REPORTS)
	python3 scripts/sram_scale.py --lib-dir $(SRAM_KIT_LIB) --factors $(SRAM_FACTORS)

# ------------------------------------------------------------------ Slack ---
# Every mode on the extracted wires, one run per corner. The figures rest on
# the typical-only SRAM view, so a negative slack is listed, not failed.
sram-margin: sram-scale $(SRAM_FLOW)/spef/ss.spef
	for corner in ss ff; do \
		$(FLOW_ENV) CORNER=$$corner SRAM_FACTORS=$(SRAM_FACTORS) $(PNR) flow/sram_margin.tcl \
			> $(SRAM_REPORTS)/sram_margin_$$corner.log 2>&1 \
			|| { tail -40 $(SRAM_REPORTS)/sram_margin_$$corner.log; exit 1; }; \
	done
	{ cat $(SRAM_REPORTS)/sram_margin_ss.tsv; grep -v '^#' $(SRAM_REPORTS)/sram_margin_ff.tsv; } > $(SRAM_MARGIN)
	@awk -F'\t' '$$3 == "scaled" && $$9 != "-" { n++; if ($$9 < 0) { print "negative:", $$0; f++ } } \
		END { printf "sram-margin: %d of %d scaled port checks negative, see $(SRAM_MARGIN)\n", f, n; exit (f > 0 || n == 0) }' $(SRAM_MARGIN)

# ------------------------------------------------------------------ Fault ---
# The measurement must stop on a slow-corner file whose flip-flop has lost
# its clock-to-Q fall table, and name the table.
SRAM_SCALE_FAULT := $(SRAM_FLOW)/faults/sram_scale

sram-scale-fault:
	@mkdir -p $(SRAM_SCALE_FAULT)
	sed -f tests/cases/sram_scale_missing_table.sed $(SRAM_KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib \
		> $(SRAM_SCALE_FAULT)/sky130_fd_sc_hd__ss_100C_1v60.lib
	ln -sf $(SRAM_KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
		$(SRAM_SCALE_FAULT)/
	! python3 scripts/sram_scale.py --lib-dir $(SRAM_SCALE_FAULT) > $(SRAM_SCALE_FAULT)/missing_table.log 2>&1
	cat $(SRAM_SCALE_FAULT)/missing_table.log
	grep -Eq '^SRAM SCALE FAIL: .*ss_100C_1v60.lib:[0-9]+: cell dfxtp_1 arc CLK to Q has no cell_fall table$$' \
		$(SRAM_SCALE_FAULT)/missing_table.log
	@echo "sram-scale-fault: the missing table stops the measurement, as expected"
