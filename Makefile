# ----------------------------------------------------------------------------
# Makefile
# Synthesis, layout and checks of the Prut-RCG block
# ----------------------------------------------------------------------------

all:

# RTL files in the order of the design description, read before the
# includes because their rules name them as prerequisites
RTL_FILES = $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

include tools/tools.mk
include $(wildcard mk/*.mk)

# Threads of the layout and synthesis tools, pinned so that runs repeat
# exactly, and of the sign-off command
THREADS         := 4
SIGNOFF_THREADS := 8
BUILD   := build/flow
STAMPS  := $(BUILD)/stamps
MODES   := func shift capture

KIT       := $(PDK_ROOT)/sky130A/libs.ref
SRAM_LIBS := $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             $(KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
LIB_DIR   := $(BUILD)/lib
RUN_LIBS  := $(addprefix $(LIB_DIR)/,$(notdir $(SRAM_LIBS)))
SRAM_LEFS := $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
             $(KIT)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
LEF_DIR   := $(BUILD)/lef
RUN_LEFS  := $(addprefix $(LEF_DIR)/,$(notdir $(SRAM_LEFS)))

SDC_FUNC  := constraints/prut_rcg_func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
NETLIST   := $(BUILD)/synth/prut_rcg.v
PLACED    := $(BUILD)/6_detail

FLOW_ENV = FLOW_DIR=$(BUILD) NETLIST=$(NETLIST) SRAM_LIB_DIR=$(LIB_DIR) SRAM_LEF_DIR=$(LEF_DIR) THREADS=$(THREADS)

# Stamps and reports are kept, whatever rule made them
.SECONDARY:

.PHONY: all synth floorplan place reports route-estimate ci-flow equiv early check-floorplan check-floorplan-fault image \
        trunk-segment versions FORCE clock route gds clock-check clock-check-fault signoff check-floorplan-final \
        check-floorplan-final-fault routed-timing
all: place reports check-floorplan image

# ------------------------------------------------------------------ Stamps ---
# A stamp holds the hashes of a step's inputs and the tool versions, and is
# rewritten only when these change, so that steps follow content, not dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $1; $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ---------------------------------------------------------------- Libraries ---
# The SRAM Liberty sets a 0.04 ns slew limit on address and mask pins that no
# cell meets, which stops electrical repair. The run-time copy drops it and
# the constraints set a design-wide limit instead.
$(STAMPS)/lib: FORCE
	$(call stamp,$(SRAM_LIBS))

$(LIB_DIR)/%.lib: $(STAMPS)/lib
	@mkdir -p $(@D)
	grep -v 'max_transition *: *0.04 *;' $(KIT)/sky130_sram_macros/lib/$*.lib > $@

# The SRAM LEFs state no antenna values. The run-time copy gives each input
# pin a gate area, so that the antenna repair protects the nets into them.
$(STAMPS)/lef: FORCE
	$(call stamp,$(SRAM_LEFS))

$(LEF_DIR)/%.lef: $(STAMPS)/lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(KIT)/sky130_sram_macros/lef/$*.lef > $@

# ---------------------------------------------------------------- Synthesis ---
synth: $(NETLIST)

$(STAMPS)/synth: FORCE | $(RUN_LIBS)
	$(call stamp,$(wildcard design.json) $(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(RUN_LIBS))

$(NETLIST): $(STAMPS)/synth
	@test -n "$(RTL_FILES)" || (echo "design.json lists no RTL files"; false)
	@mkdir -p $(@D)
	$(SYNTH) $(@D) $(SDC_FUNC) $(LIB_DIR) $(THREADS) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
		|| (tail -40 $(@D)/synth.log; false)

# ------------------------------------------------------------------- Layout ---
# $(call stage,NAME,SCRIPT,INPUTS): one layout step from the database before
define stage
$(STAMPS)/$1: FORCE | $3 $(RUN_LEFS)
	$$(call stamp,$3 flow/setup.tcl flow/$2.tcl $(SDC_FILES) $(RUN_LIBS) $(RUN_LEFS))

$(BUILD)/$1.odb: $(STAMPS)/$1
	$(FLOW_ENV) SDC=$(SDC_FUNC) $(PNR) flow/$2.tcl > $(BUILD)/$1.log 2>&1 || (tail -40 $(BUILD)/$1.log; false)
endef

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST) flow/registers.tcl flow/pin_map.tcl))
$(eval $(call stage,2_scan,scan_swap,$(BUILD)/1_floorplan.odb flow/registers.tcl))
$(eval $(call stage,3_grid,power_grid,$(BUILD)/2_scan.odb))
$(eval $(call stage,4_place,global_place,$(BUILD)/3_grid.odb flow/sram_groups.tcl flow/exit_group.tcl flow/registers.tcl flow/spares.tcl))
$(eval $(call stage,5_stitch,scan_stitch,$(BUILD)/4_place.odb flow/registers.tcl))
$(eval $(call stage,6_detail,detail_place,$(BUILD)/5_stitch.odb))

$(eval $(call stage,7_clock,clock_tree,$(PLACED).odb flow/registers.tcl))
$(eval $(call stage,8_repair,timing_repair,$(BUILD)/7_clock.odb))
$(eval $(call stage,9_groute,global_route,$(BUILD)/8_repair.odb))
$(eval $(call stage,10_route,detail_route,$(BUILD)/9_groute.odb))
$(eval $(call stage,11_final,fill,$(BUILD)/10_route.odb))

floorplan: $(BUILD)/3_grid.odb
place: $(PLACED).odb
clock: $(BUILD)/7_clock.odb
route: $(BUILD)/10_route.odb

# ------------------------------------------------------------------ Reports ---
reports: $(foreach mode,$(MODES),$(BUILD)/reports/6_detail_$(mode).tsv)

$(STAMPS)/report_%: FORCE | $(PLACED).odb
	$(call stamp,$(PLACED).odb flow/setup.tcl flow/report_timing.tcl $(SDC_FILES))

$(BUILD)/reports/6_detail_%.tsv: $(STAMPS)/report_%
	@mkdir -p $(@D)
	$(FLOW_ENV) STAGE=6_detail SDC=constraints/prut_rcg_$*.sdc $(PNR) flow/report_timing.tcl \
		> $(BUILD)/reports/6_detail_$*.log 2>&1 || (tail -40 $(BUILD)/reports/6_detail_$*.log; false)

# Global route of the placement, for the congestion estimate
route-estimate: $(BUILD)/reports/6_detail_congestion.rpt

$(STAMPS)/route_estimate: FORCE | $(PLACED).odb
	$(call stamp,$(PLACED).odb flow/setup.tcl flow/route_estimate.tcl $(SDC_FUNC))

$(BUILD)/reports/6_detail_congestion.rpt: $(STAMPS)/route_estimate
	@mkdir -p $(@D)
	$(FLOW_ENV) SDC=$(SDC_FUNC) $(PNR) flow/route_estimate.tcl > $(BUILD)/reports/6_detail_route.log 2>&1 \
		|| (tail -40 $(BUILD)/reports/6_detail_route.log; false)
	grep -A9 'GRT-0096' $(BUILD)/reports/6_detail_route.log

# The CI flow runs on to the legal placement, which takes seconds, so that
# check_placement can judge it.
ci-flow: reports $(foreach mode,$(MODES),$(BUILD)/checks/6_detail_$(mode).ok) check-floorplan

$(BUILD)/checks/6_detail_%.ok: $(PLACED).odb flow/stage_checks.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	$(FLOW_ENV) STAGE=6_detail SDC=constraints/prut_rcg_$*.sdc $(PNR) flow/stage_checks.tcl \
		> $(BUILD)/checks/6_detail_$*.log 2>&1 || (tail -60 $(BUILD)/checks/6_detail_$*.log; false)
	touch $@

# ----------------------------------------------------------- Equivalence ---
# The last netlist of the CI flow against the RTL, scan_en held low
equiv: $(PLACED)_no_scan_out.v
	$(EQUIV) $(BUILD)/equivalence $(PLACED)_no_scan_out.v $(BUILD)/synth/stages $(LIB_DIR) $(THREADS) $(RTL_FILES)

$(PLACED)_no_scan_out.v: $(PLACED).odb flow/write_netlist.tcl
	$(FLOW_ENV) STAGE=6_detail $(PNR) flow/write_netlist.tcl > $(BUILD)/write_netlist.log 2>&1 \
		|| (tail -40 $(BUILD)/write_netlist.log; false)

# ------------------------------------------------------------------- Checks ---
early: $(PLACED).odb
	signoff run signoff/prut_rcg.toml --early $(PLACED).def

check-floorplan: $(PLACED).odb
	$(FLOW_ENV) DEF=$(PLACED).def FLOORPLAN_DEF=$(BUILD)/2_scan.def $(PNR) scripts/check_floorplan.tcl

# The same check on the final layout, whose chains hold hold and antenna cells.
# A metal-only revision leaves the mapping of the spare cells it took beside
# the layout, and the check then holds only the untaken cells to the tie and
# reports the registers that lost their complete group within the reach.
SPARE_MAPPING  = $(BUILD)/reports/metal_mapping.tsv
SPARE_COVERAGE = $(BUILD)/reports/spare_coverage.tsv
SPARE_ENV      = $(if $(wildcard $(SPARE_MAPPING)),SPARE_TAKEN=$(SPARE_MAPPING) SPARE_COVERAGE_REPORT=$(SPARE_COVERAGE))

check-floorplan-final: $(BUILD)/11_final.odb
	$(FLOW_ENV) $(SPARE_ENV) DEF=$(BUILD)/11_final.def FLOORPLAN_DEF=$(BUILD)/2_scan.def $(PNR) scripts/check_floorplan.tcl

# On a revised layout the check must fail on an untaken spare input of a
# group with taken cells moved off its tie onto a net of the change, and
# name it. Without the
# mapping there is no revised layout to test, so the target fails.
check-floorplan-final-fault: $(BUILD)/11_final.odb
	@mkdir -p $(BUILD)/faults
	test -f $(SPARE_MAPPING)
	sed -f tests/cases/check_floorplan_unmapped_spare_eco.sed $(BUILD)/11_final.def > $(BUILD)/faults/unmapped_spare.def
	! cmp -s $(BUILD)/11_final.def $(BUILD)/faults/unmapped_spare.def
	! $(FLOW_ENV) SPARE_TAKEN=$(SPARE_MAPPING) DEF=$(BUILD)/faults/unmapped_spare.def FLOORPLAN_DEF=$(BUILD)/2_scan.def \
		$(PNR) scripts/check_floorplan.tcl > $(BUILD)/faults/unmapped_spare.log 2>&1
	grep 'spare input spare_tx_49_xnor2/A is off the tie of group tx_49, and the mapping does not take it' \
		$(BUILD)/faults/unmapped_spare.log

# The check must fail on a placed DEF with one macro flipped, on one whose
# first scan output buffer inverts, on one with scan_clk moved and on one
# with a spare group short of its mix, and say why
check-floorplan-fault: $(PLACED).odb
	@mkdir -p $(BUILD)/faults
	sed -f tests/cases/check_floorplan_flipped_macro.sed $(PLACED).def > $(BUILD)/faults/flipped_macro.def
	! $(FLOW_ENV) DEF=$(BUILD)/faults/flipped_macro.def FLOORPLAN_DEF=$(BUILD)/2_scan.def \
		$(PNR) scripts/check_floorplan.tcl > $(BUILD)/faults/flipped_macro.log 2>&1
	grep 'macro u_code_ram1 is MY, not R0' $(BUILD)/faults/flipped_macro.log
	sed -f tests/cases/check_floorplan_inverted_chain.sed $(PLACED).def > $(BUILD)/faults/inverted_chain.def
	! $(FLOW_ENV) DEF=$(BUILD)/faults/inverted_chain.def FLOORPLAN_DEF=$(BUILD)/2_scan.def \
		$(PNR) scripts/check_floorplan.tcl > $(BUILD)/faults/inverted_chain.log 2>&1
	grep 'scan_out\[0\] gives its chain inverted' $(BUILD)/faults/inverted_chain.log
	sed -f tests/cases/check_floorplan_moved_pin.sed $(PLACED).def > $(BUILD)/faults/moved_pin.def
	! cmp -s $(PLACED).def $(BUILD)/faults/moved_pin.def
	! $(FLOW_ENV) DEF=$(BUILD)/faults/moved_pin.def FLOORPLAN_DEF=$(BUILD)/2_scan.def \
		$(PNR) scripts/check_floorplan.tcl > $(BUILD)/faults/moved_pin.log 2>&1
	grep 'port scan_clk is at 290.060 um on the west edge, not at 190.06 um' $(BUILD)/faults/moved_pin.log
	sed -f tests/cases/check_floorplan_broken_spares.sed $(PLACED).def > $(BUILD)/faults/broken_spares.def
	! cmp -s $(PLACED).def $(BUILD)/faults/broken_spares.def
	! $(FLOW_ENV) DEF=$(BUILD)/faults/broken_spares.def FLOORPLAN_DEF=$(BUILD)/2_scan.def \
		$(PNR) scripts/check_floorplan.tcl > $(BUILD)/faults/broken_spares.log 2>&1
	grep 'spare group tx_0 lacks its nand2_1 spare_tx_0_nand2' $(BUILD)/faults/broken_spares.log

# ------------------------------------------------------------- npc pairs ---
# Abutted kit cells whose npc shapes break npc.2, from the cell layouts, and
# the padding that every legalization of the flow must give them. The
# script must fail on a cell library without cells.
NPC_SCRIPTS := flow/detail_place.tcl flow/clock_tree.tcl flow/timing_repair.tcl flow/global_route.tcl

npc-neighbours:
	@mkdir -p $(BUILD)/npc
	$(PYTHON_EXE) scripts/npc_neighbours.py --pairs $(BUILD)/npc/pairs.tsv --padding $(BUILD)/npc/padding.tcl
	@for script in $(NPC_SCRIPTS); do \
		grep -qxF "$$(cat $(BUILD)/npc/padding.tcl)" $$script || { echo "$$script lacks the npc padding"; exit 1; }; \
	done; echo "npc padding found in $(NPC_SCRIPTS)"

npc-neighbours-fault:
	@mkdir -p $(BUILD)/faults
	! $(PYTHON_EXE) scripts/npc_neighbours.py --gds tests/cases/npc_neighbours_no_cells.gds > $(BUILD)/faults/npc.log 2>&1
	grep 'NPC FAIL: no sky130_fd_sc_hd__\* cell' $(BUILD)/faults/npc.log

.PHONY: npc-neighbours npc-neighbours-fault

# ----------------------------------------------------------------- Picture ---
image: $(BUILD)/images/6_detail.png

$(BUILD)/images/%.png: $(BUILD)/%.odb flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$*.def IMAGE=$(@D)/$*_full.png openroad -exit -no_splash flow/image.tcl \
		> $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)
	convert $(@D)/$*_full.png -resize 1000x -colors 32 $@

# ---------------------------------------------------------------- Stream ---
# GDS of the final DEF with the kit's cell and SRAM layouts, and the final
# netlist without physical cells
FINAL := $(BUILD)/11_final
GDS   := $(BUILD)/prut_rcg.gds
GDS_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
           $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(RUN_LEFS))
KIT_GDS  = $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
           $(KIT)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
           $(KIT)/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

gds: $(GDS) $(FINAL).v runs/layout.png

$(STAMPS)/gds: FORCE | $(FINAL).odb
	$(call stamp,$(FINAL).def flow/stream_gds.py $(RUN_LEFS))

$(GDS): $(STAMPS)/gds
	klayout -zz -r flow/stream_gds.py -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		-rd lefs="$(GDS_LEFS)" -rd in_def=$(abspath $(FINAL).def) -rd gds="$(KIT_GDS)" \
		-rd top=prut_rcg -rd out=$(abspath $@) > $(BUILD)/stream_gds.log 2>&1 || (tail -20 $(BUILD)/stream_gds.log; false)

$(FINAL).v: $(FINAL).odb flow/write_netlist.tcl
	$(FLOW_ENV) STAGE=11_final $(PNR) flow/write_netlist.tcl > $(BUILD)/write_final_netlist.log 2>&1 \
		|| (tail -40 $(BUILD)/write_final_netlist.log; false)

runs/layout.png: $(BUILD)/images/11_final.png
	cp $< $@

# The final layout with each spare group marked at its tie cell
DIE_UM := 4747.66 1188.64

spare-image: $(BUILD)/images/spares.png

$(BUILD)/images/spares.png: $(FINAL).odb eco/image.tcl eco/mark_cells.py
	@mkdir -p $(@D) $(BUILD)/reports
	awk '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } \
		on && $$2 ~ /^spare_.*_tie$$/ { for (i = 1; i <= NF; i++) if ($$i == "(") { x = $$(i + 1); y = $$(i + 2) } \
		printf "%s\t%s\t%.2f\t%.2f\n", $$2, $$3, x / 1000, y / 1000 }' $(FINAL).def > $(BUILD)/reports/spare_ties.tsv
	test -s $(BUILD)/reports/spare_ties.tsv
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL).def CELLS=$(BUILD)/reports/spare_ties.tsv IMAGE=$(@D)/spares_full.png \
		openroad -exit -no_splash eco/image.tcl > $(@D)/spares.log 2>&1 || (tail -20 $(@D)/spares.log; false)
	python3 eco/mark_cells.py $(BUILD)/reports/spare_ties.tsv $(DIE_UM) $$(identify -format '%w %h' $(@D)/spares_full.png) \
		> $(@D)/spare_marks.txt
	convert $(@D)/spares_full.png -draw "$$(cat $(@D)/spare_marks.txt)" -resize 1200x -colors 64 $@

.PHONY: spare-image

# ------------------------------------------------------------- Clock check ---
# Insertion delay and skew per domain, mode and corner. On the final layout
# the wires come from extraction, max RC for ss and min RC for ff.
SPEF_ENV = SPEF_SS=$(BUILD)/spef/ss.spef SPEF_FF=$(BUILD)/spef/ff.spef

clock-check: $(BUILD)/spef/ss.spef
	$(FLOW_ENV) $(SPEF_ENV) DEF=$(FINAL).def REPORT=$(BUILD)/reports/clock_check.tsv \
		$(PNR) scripts/clock_check.tcl > $(BUILD)/reports/clock_check.log 2>&1; status=$$?; \
		sed -n '/^Clock insertion/,$$p' $(BUILD)/reports/clock_check.log; exit $$status

$(BUILD)/spef/ss.spef: $(FINAL).odb flow/extract.tcl flow/kit_cuts.tcl
	@mkdir -p $(@D) $(BUILD)/reports
	$(FLOW_ENV) STAGE=11_final $(PNR) flow/extract.tcl > $(BUILD)/spef/extract.log 2>&1 \
		|| (tail -40 $(BUILD)/spef/extract.log; false)

# Setup and hold of every mode and corner on the extracted wires
routed-timing: $(BUILD)/spef/ss.spef
	$(FLOW_ENV) $(SPEF_ENV) $(PNR) flow/routed_timing.tcl > $(BUILD)/reports/11_final_timing.log 2>&1 \
		|| (tail -40 $(BUILD)/reports/11_final_timing.log; false)
	cat $(BUILD)/reports/11_final_scenes.tsv

# The check must fail on a final DEF with one trunk inverter taken out, and
# say why
clock-check-fault: $(FINAL).odb
	@mkdir -p $(BUILD)/faults
	sed -f tests/cases/clock_check_removed_trunk.sed $(FINAL).def > $(BUILD)/faults/removed_trunk.def
	! $(FLOW_ENV) DEF=$(BUILD)/faults/removed_trunk.def $(PNR) scripts/clock_check.tcl \
		> $(BUILD)/faults/removed_trunk.log 2>&1
	grep 'clock pins trace to no clock root' $(BUILD)/faults/removed_trunk.log

# The clock check on wires extracted with the kit's cut resistances, which
# the sign-off command also uses, in place of the platform's estimate values
# that the flow's databases carry
KIT_CUTS := $(BUILD)/kit_cuts

clock-check-kit-cuts: $(FINAL).odb
	@mkdir -p $(KIT_CUTS)
	$(FLOW_ENV) ODB=$(FINAL).odb OUT_DIR=$(KIT_CUTS) $(PNR) scripts/extract_kit_cuts.tcl > $(KIT_CUTS)/extract.log 2>&1 \
		|| (tail -20 $(KIT_CUTS)/extract.log; false)
	grep '^Cut ' $(KIT_CUTS)/extract.log
	$(FLOW_ENV) SPEF_SS=$(KIT_CUTS)/ss.spef SPEF_FF=$(KIT_CUTS)/ff.spef DEF=$(FINAL).def REPORT=$(KIT_CUTS)/clock_check.tsv \
		$(PNR) scripts/clock_check.tcl > $(KIT_CUTS)/clock_check.log 2>&1; status=$$?; \
		sed -n '/^Clock insertion/,$$p' $(KIT_CUTS)/clock_check.log; exit $$status

# The extraction must stop on a technology file that lacks a cut
clock-check-kit-cuts-fault: $(FINAL).odb
	@mkdir -p $(BUILD)/faults
	sed '/^[[:space:]]*contact[[:space:]]*via3[[:space:]]/d' $(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.tech > $(BUILD)/faults/no_via3.tech
	! $(FLOW_ENV) ODB=$(FINAL).odb OUT_DIR=$(BUILD)/faults/kit_cuts CUT_TECH=$(BUILD)/faults/no_via3.tech \
		$(PNR) scripts/extract_kit_cuts.tcl > $(BUILD)/faults/no_via3.log 2>&1
	grep 'cut resistances found for mcon via via2 via4 only' $(BUILD)/faults/no_via3.log

.PHONY: clock-check-kit-cuts clock-check-kit-cuts-fault

# --------------------------------------------------------------- Low phase ---
# Shortening of the low and high phase at every register and SRAM clock pin,
# per domain, tree and mode, on the extracted wires. Each corner runs in a
# session of its own.
LOW_PHASE := $(BUILD)/reports/low_phase

low-phase: $(BUILD)/spef/ss.spef
	@mkdir -p $(BUILD)/reports
	for corner in ss ff; do \
		$(FLOW_ENV) CORNER=$$corner ODB=$(FINAL).odb SPEF=$(BUILD)/spef/$$corner.spef \
			REPORT=$(LOW_PHASE)_pins_$$corner.tsv SUMMARY=$(LOW_PHASE)_$$corner.tsv \
			$(PNR) scripts/low_phase.tcl > $(LOW_PHASE)_$$corner.log 2>&1 \
			|| { tail -20 $(LOW_PHASE)_$$corner.log; exit 1; }; \
		sed -n '/^Low and high phase/,$$p' $(LOW_PHASE)_$$corner.log; \
	done
	{ cat $(LOW_PHASE)_ss.tsv; grep -v '^#' $(LOW_PHASE)_ff.tsv; } > $(LOW_PHASE).tsv

# The measurement must stop on missing parasitics and on a parasitics file
# whose nets the layout lacks
low-phase-fault: $(BUILD)/spef/ss.spef
	@mkdir -p $(BUILD)/faults
	! $(FLOW_ENV) CORNER=ss ODB=$(FINAL).odb SPEF=$(BUILD)/faults/missing.spef \
		REPORT=$(BUILD)/faults/low_phase_pins.tsv SUMMARY=$(BUILD)/faults/low_phase.tsv \
		$(PNR) scripts/low_phase.tcl > $(BUILD)/faults/low_phase_missing.log 2>&1
	grep 'LOW PHASE FAIL: cannot read the parasitics $(BUILD)/faults/missing.spef' $(BUILD)/faults/low_phase_missing.log
	sed -f tests/cases/low_phase_foreign_nets.sed $(BUILD)/spef/ss.spef > $(BUILD)/faults/foreign_nets.spef
	! $(FLOW_ENV) CORNER=ss ODB=$(FINAL).odb SPEF=$(BUILD)/faults/foreign_nets.spef \
		REPORT=$(BUILD)/faults/low_phase_pins.tsv SUMMARY=$(BUILD)/faults/low_phase.tsv \
		$(PNR) scripts/low_phase.tcl > $(BUILD)/faults/low_phase_foreign_nets.log 2>&1
	grep -E '^LOW PHASE FAIL: [0-9]+ faults' $(BUILD)/faults/low_phase_foreign_nets.log
	grep -m1 'has no parasitics in $(BUILD)/faults/foreign_nets.spef' $(BUILD)/faults/low_phase_foreign_nets.log

.PHONY: low-phase low-phase-fault

# ----------------------------------------------------------------- Sign-off ---
# The whole sign-off of the layout, then the project's own checks:
# insertion and skew, starting utilization and the floorplan, the scan shift
# and unknown-value simulations on the routed netlist, the clock-controller
# pulses, the measured transmit latency, the hand-off views and the testbench
# runs with their probes. Every check runs, and any miss fails the target.
# SIGNOFF_ARGS passes options such as --record or --release to the command.
SIGNOFF_ARGS ?=
OWN_CHECKS := clock-check check-floorplan check-floorplan-final occ-sim clock-pins-sim latency-check views-check sram-margin \
              bench-4state

signoff: gds views
	signoff run signoff/prut_rcg.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/full; status=$$?; \
		for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
		$(MAKE) scan-sim xcheck CHECKS_NETLIST=$(FINAL).v || status=1; \
		exit $$status

# ------------------------------------------------------------ Spare reach ---
# Delay that one spare gate and its wires add to a path at ss, against the
# wire length, from which the specification derives the spare spacing
spare-reach:
	@mkdir -p $(BUILD)/reports
	$(FLOW_ENV) $(PNR) scripts/spare_reach.tcl > $(BUILD)/reports/spare_reach.log 2>&1 \
		|| (tail -40 $(BUILD)/reports/spare_reach.log; false)
	sed -n '/^Added delay/,$$p' $(BUILD)/reports/spare_reach.log

.PHONY: spare-reach

# ------------------------------------------------------------- Clock trunk ---
trunk-segment:
	$(FLOW_ENV) $(PNR) flow/trunk_segment.tcl

versions:
	$(TOOL_VERSIONS)

# ---------------------------------------------------------------------- CI ---
# The landing test: sign-off of the lock, the design description and the
# bench with coverage and mutants, the flow through legal placement with its stage
# checks, equivalence of its netlist, early sign-off of the placed layout,
# the floorplan check and its failing case, the tables against their
# generator, the failing cases of the clock gate enable check and of the
# power table, and the testbench runs with the probes that reach inside the
# design.
CI_SIGNOFF_ONLY := lock,design,bench,coverage,mutants

ci: ci-signoff ci-flow equiv early check-floorplan-fault views-pins-check views-pins-check-fault tables-check \
    xcheck-gate-fault power-parts-fault bench-4state

ci-signoff:
	signoff run signoff/prut_rcg.toml --only $(CI_SIGNOFF_ONLY) -j $(SIGNOFF_THREADS) --out build/signoff/ci

tables-check:
	python3 scripts/gen_tables.py --check

.PHONY: ci ci-signoff tables-check
