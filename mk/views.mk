# ----------------------------------------------------------------------------
# views.mk
# Hand-off views of the routed block and their check
# ----------------------------------------------------------------------------

# The flow's paths are spelled out here, because this file is read before the
# Makefile sets them.
VIEWS_FLOW    := build/flow
VIEWS_FINAL   := $(VIEWS_FLOW)/11_final
VIEWS_GDS     := $(VIEWS_FLOW)/prut_rcg.gds
VIEWS_CLOCKS  := $(VIEWS_FLOW)/reports/clock_check.tsv
VIEWS_DIR     := build/views
VIEWS_STAMPS  := $(VIEWS_DIR)/stamps
VIEWS_SDC_DIR := $(VIEWS_DIR)/constraints
VIEWS_REPORTS := $(VIEWS_DIR)/reports
VIEWS_COMMIT  := views

VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES   := func shift capture
VIEWS_LEF     := $(VIEWS_DIR)/prut_rcg.lef
VIEWS_NETLIST := $(VIEWS_DIR)/prut_rcg.v $(VIEWS_DIR)/prut_rcg_pg.v
VIEWS_LIBS    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/prut_rcg_func_$(corner).lib)
VIEWS_SPEFS   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/prut_rcg_$(corner).spef)
VIEWS_SDCS    := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/prut_rcg_$(mode).sdc)
VIEWS_PORTS   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/ports_$(corner).tsv)

# Pins of the release that chip integration holds the block to
VIEWS_RELEASE_PINS    := tests/cases/release_1_2_pins.txt
VIEWS_RELEASE_ANTENNA := tests/cases/release_1_2_antenna.txt
VIEWS_ANTENNA_CHANGES := $(VIEWS_DIR)/antenna_changes.tsv

# Inputs of every session, taken when the recipe runs
VIEWS_RULES  = $(foreach rules,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rules).calibre)
VIEWS_CELLS  = $(foreach corner,$(VIEWS_CORNERS),$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib)
VIEWS_INPUTS = $(VIEWS_FINAL).odb flow/setup.tcl flow/write_views.tcl flow/kit_cuts.tcl $(RUN_LEFS) $(RUN_LIBS)
VIEWS_RUN    = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC_DIR=$(VIEWS_SDC_DIR) $(PNR) flow/write_views.tcl

# $(call unstamp,FILES): the writer's own stamp comes off the first line of
# each view, so that a view holds only what the layout gives it. A view
# without the stamp stops the build, because the writer has changed.
define unstamp
	for view in $1; do \
		head -n 1 $$view | grep -q '$(PNR_STAMP_LINE)' || { echo "views: $$view has no writer stamp on line 1"; exit 1; }; \
		sed -i 1d $$view; \
	done
endef

.PHONY: views views-check views-check-fault views-pins-check views-pins-check-fault views-update

views: $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_PORTS) $(VIEWS_DIR)/prut_rcg.gds

# -------------------------------------------------------- Layout and wires ---
# LEF abstract and both netlists, then the parasitics of the three corners
$(VIEWS_STAMPS)/layout: FORCE | $(VIEWS_FINAL).odb
	$(call stamp,$(VIEWS_INPUTS))

$(VIEWS_STAMPS)/parasitics: FORCE | $(VIEWS_FINAL).odb
	$(call stamp,$(VIEWS_INPUTS) $(VIEWS_RULES))

$(VIEWS_LEF) $(VIEWS_NETLIST) &: $(VIEWS_STAMPS)/layout
	VIEW=layout $(VIEWS_RUN) > $(VIEWS_DIR)/layout.log 2>&1 || (tail -40 $(VIEWS_DIR)/layout.log; false)
	$(call unstamp,$(VIEWS_LEF))

$(VIEWS_SPEFS) &: $(VIEWS_STAMPS)/parasitics
	VIEW=parasitics $(VIEWS_RUN) > $(VIEWS_DIR)/parasitics.log 2>&1 || (tail -40 $(VIEWS_DIR)/parasitics.log; false)

# ------------------------------------------------------------- Constraints ---
# The hand-off SDC of each mode, written out by the layout tool from the mode
# constraints read on the extracted wires of all three corners
$(VIEWS_STAMPS)/constraints: FORCE | $(VIEWS_FINAL).odb $(VIEWS_SPEFS)
	$(call stamp,$(VIEWS_INPUTS) $(VIEWS_SPEFS) $(VIEWS_CELLS) $(SDC_FILES) /opt/signoff/sdc.tcl)

$(VIEWS_SDCS) &: $(VIEWS_STAMPS)/constraints
	VIEW=constraints $(VIEWS_RUN) > $(VIEWS_DIR)/constraints.log 2>&1 || (tail -40 $(VIEWS_DIR)/constraints.log; false)
	$(call unstamp,$(VIEWS_SDCS))

# The Liberty views and the port timing read a copy of the constraints whose
# clock ports have no driving cell, so that every arc counts from the clock
# edge at the block's pin. The substitution must take, or the copy would be
# the same.
$(VIEWS_STAMPS)/view_constraints: FORCE
	$(call stamp,$(SDC_FILES))

$(VIEWS_SDC_DIR)/prut_rcg_func.sdc: $(VIEWS_STAMPS)/view_constraints
	@mkdir -p $(@D)
	cp $(SDC_FILES) $(@D)/
	sed -i 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [delete_from_list [all_inputs] [get_ports {tx_clk rx_clk ring_clk scan_clk}]]/' \
		$(@D)/prut_rcg_common.sdc
	grep -q '^set_driving_cell .*delete_from_list' $(@D)/prut_rcg_common.sdc \
		|| (echo "views: no set_driving_cell on all_inputs in prut_rcg_common.sdc"; false)
	touch $@

# ------------------------------------------------------------------ Timing ---
# Each corner's Liberty and port timing in sessions of their own
VIEWS_CORNER_INPUTS = $(VIEWS_INPUTS) $(VIEWS_DIR)/prut_rcg_$*.spef $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$*.lib \
	$(wildcard $(VIEWS_SDC_DIR)/*.sdc) /opt/signoff/sdc.tcl

$(VIEWS_STAMPS)/liberty_%: FORCE | $(VIEWS_FINAL).odb $(VIEWS_DIR)/prut_rcg_%.spef $(VIEWS_SDC_DIR)/prut_rcg_func.sdc
	$(call stamp,$(VIEWS_CORNER_INPUTS))

$(VIEWS_STAMPS)/ports_%: FORCE | $(VIEWS_FINAL).odb $(VIEWS_DIR)/prut_rcg_%.spef $(VIEWS_SDC_DIR)/prut_rcg_func.sdc
	$(call stamp,$(VIEWS_CORNER_INPUTS))

$(VIEWS_DIR)/prut_rcg_func_%.lib: $(VIEWS_STAMPS)/liberty_%
	CORNER=$* VIEW=liberty $(VIEWS_RUN) > $(VIEWS_DIR)/liberty_$*.log 2>&1 || (tail -40 $(VIEWS_DIR)/liberty_$*.log; false)
	$(call unstamp,$@)

$(VIEWS_REPORTS)/ports_%.tsv: $(VIEWS_STAMPS)/ports_%
	@mkdir -p $(@D)
	CORNER=$* VIEW=ports REPORT=$@ $(VIEWS_RUN) > $(VIEWS_REPORTS)/ports_$*.log 2>&1 || (tail -40 $(VIEWS_REPORTS)/ports_$*.log; false)

# --------------------------------------------------------------------- GDS ---
$(VIEWS_STAMPS)/gds: FORCE | $(VIEWS_GDS)
	$(call stamp,$(VIEWS_GDS))

$(VIEWS_DIR)/prut_rcg.gds: $(VIEWS_STAMPS)/gds
	ln -f $(VIEWS_GDS) $@

# ------------------------------------------------------------------- Check ---
# Pins against the RTL and the release, arcs against the routed port timing
# of each corner, and the clock tree delays against the clock check. The
# antenna figures that moved since the release are listed, not checked.
VIEWS_PINS_CHECK = python3 scripts/check_views.py --pins-reference $(VIEWS_RELEASE_PINS) \
	--antenna-reference $(VIEWS_RELEASE_ANTENNA)
VIEWS_CHECK = $(VIEWS_PINS_CHECK) --rtl rtl/prut_rcg.sv --sdc $(VIEWS_SDC_DIR)/prut_rcg_common.sdc \
	--clock-check $(VIEWS_CLOCKS) $(addprefix --ports ,$(VIEWS_PORTS))

views-check: $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_PORTS)
	$(VIEWS_CHECK) --lef $(VIEWS_LEF) $(addprefix --liberty ,$(VIEWS_LIBS)) --antenna-changes $(VIEWS_ANTENNA_CHANGES)

# The check must fail on a LEF with one pin's direction flipped, on a LEF
# with one pin moved, and on a Liberty with one arc moved to another clock,
# and name the pin
views-check-fault: $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_PORTS)
	@mkdir -p $(VIEWS_DIR)/faults
	sed -f tests/cases/check_views_flipped_pin.sed $(VIEWS_LEF) > $(VIEWS_DIR)/faults/flipped_pin.lef
	! $(VIEWS_CHECK) --lef $(VIEWS_DIR)/faults/flipped_pin.lef $(addprefix --liberty ,$(VIEWS_LIBS)) \
		--antenna-changes $(VIEWS_DIR)/faults/flipped_pin_antenna.tsv > $(VIEWS_DIR)/faults/flipped_pin.log 2>&1
	grep 'LEF pin epoch_in is output, the RTL port is input' $(VIEWS_DIR)/faults/flipped_pin.log
	sed -f tests/cases/check_views_moved_pin.sed $(VIEWS_LEF) > $(VIEWS_DIR)/faults/moved_pin.lef
	! cmp -s $(VIEWS_LEF) $(VIEWS_DIR)/faults/moved_pin.lef
	! $(VIEWS_CHECK) --lef $(VIEWS_DIR)/faults/moved_pin.lef $(addprefix --liberty ,$(VIEWS_LIBS)) \
		--antenna-changes $(VIEWS_DIR)/faults/moved_pin_antenna.tsv > $(VIEWS_DIR)/faults/moved_pin.log 2>&1
	grep 'LEF pin epoch_in rectangle on met3 is at 4746.86 892.35 4747.66 892.65, release 1.2 has 4746.86 889.63 4747.66 889.93' \
		$(VIEWS_DIR)/faults/moved_pin.log
	sed -f tests/cases/check_views_moved_arc.sed $(VIEWS_DIR)/prut_rcg_func_ss_100C_1v60.lib \
		> $(VIEWS_DIR)/faults/prut_rcg_func_ss_100C_1v60.lib
	! $(VIEWS_CHECK) --lef $(VIEWS_LEF) --liberty $(VIEWS_DIR)/faults/prut_rcg_func_ss_100C_1v60.lib \
		$(addprefix --liberty ,$(filter-out %_ss_100C_1v60.lib,$(VIEWS_LIBS))) \
		--antenna-changes $(VIEWS_DIR)/faults/moved_arc_antenna.tsv > $(VIEWS_DIR)/faults/moved_arc.log 2>&1
	grep 'ss_100C_1v60: epoch_in setup rise against rx_clk is in the Liberty but not in the routed timing' \
		$(VIEWS_DIR)/faults/moved_arc.log

# The committed LEF alone against the release pins, which needs no layout.
# It must pass as committed and fail with one pin moved.
views-pins-check:
	@mkdir -p $(VIEWS_DIR)/committed
	$(VIEWS_PINS_CHECK) --pins-only --lef $(VIEWS_COMMIT)/prut_rcg.lef \
		--antenna-changes $(VIEWS_DIR)/committed/antenna_changes.tsv

views-pins-check-fault:
	@mkdir -p $(VIEWS_DIR)/faults
	sed -f tests/cases/check_views_moved_pin.sed $(VIEWS_COMMIT)/prut_rcg.lef > $(VIEWS_DIR)/faults/committed_moved_pin.lef
	! cmp -s $(VIEWS_COMMIT)/prut_rcg.lef $(VIEWS_DIR)/faults/committed_moved_pin.lef
	! $(VIEWS_PINS_CHECK) --pins-only --lef $(VIEWS_DIR)/faults/committed_moved_pin.lef \
		--antenna-changes $(VIEWS_DIR)/faults/committed_moved_pin_antenna.tsv > $(VIEWS_DIR)/faults/committed_moved_pin.log 2>&1
	grep 'LEF pin epoch_in rectangle on met3 is at 4746.86 892.35 4747.66 892.65, release 1.2 has 4746.86 889.63 4747.66 889.93' \
		$(VIEWS_DIR)/faults/committed_moved_pin.log

# --------------------------------------------------------------- Committed ---
# Copies of the LEF and Liberty views for the repository
views-update: $(VIEWS_LEF) $(VIEWS_LIBS)
	@mkdir -p $(VIEWS_COMMIT)
	cp $^ $(VIEWS_COMMIT)/
