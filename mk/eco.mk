# ----------------------------------------------------------------------------
# eco.mk
# Release 1.2: patched copy and functional ECO of the routed layout
# ----------------------------------------------------------------------------

# The flow's paths are spelled out here, because this file is read before the
# Makefile sets them.
ECO_DIR    := build/eco
ECO_SRC    := $(ECO_DIR)/src
ECO_FLOW   := $(ECO_SRC)/build/flow
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCH  := eco/release_1_2.patch
ECO_BASE   := build/flow

# Files of the checkout that the copy takes, read when make starts
ECO_FILES = $(shell git ls-files 2>/dev/null | grep -v -e '^runs/' -e '^README' -e '^\.ci/')

# The copy's own make must never rebuild the layout that the ECO wrote, nor
# its netlist from synthesis
ECO_KEEP = -o build/flow/11_final.odb -o build/flow/11_final.def -o build/flow/synth/prut_rcg.v

.PHONY: eco eco-source eco-synth eco-gds eco-views eco-equiv eco-checks eco-views-update eco-image

eco: $(ECO_FLOW)/11_final.odb eco-gds

# ------------------------------------------------------------- Source copy ---
# The checkout's files with the release 1.2 patch applied. The copy keeps its
# build folder under build/eco, so a new copy does not lose the layout.
eco-source: $(ECO_SRC)/design.json

$(ECO_STAMPS)/source: FORCE
	@test -n "$(ECO_FILES)" || (echo "eco: git lists no files of the checkout"; false)
	$(call stamp,$(ECO_FILES) $(ECO_PATCH))

$(ECO_SRC)/design.json: $(ECO_STAMPS)/source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(ECO_DIR)/work
	git ls-files -z | grep -z -v -e '^runs/' -e '^README' -e '^\.ci/' | tar --null -T - -cf - | tar -C $(ECO_SRC) -xf -
	patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $(ECO_PATCH)
	ln -sfn ../work $(ECO_SRC)/build
	mkdir -p $(ECO_SRC)/runs
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
		d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
		d["spec"] = p + d["spec"]; d["model"] = p + d["model"]; d["flow"]["sdc"] = [p + f for f in d["flow"]["sdc"]]; \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' $@ $(ECO_SRC) $(ECO_DIR)/design.json

# ---------------------------------------------------------------- Synthesis ---
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) -C $(ECO_SRC) synth THREADS=$(THREADS)

$(ECO_FLOW)/synth/prut_rcg.v: eco-synth

# --------------------------------------------------------- Changed registers ---
# The base layout's netlist against the patched RTL, register by register
# RTL files of the copy, as a shell expansion, since the copy may not exist
# when make starts
ECO_RTL = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')

$(ECO_STAMPS)/changed: FORCE | $(ECO_SRC)/design.json $(ECO_BASE)/11_final.v
	$(call stamp,$(ECO_BASE)/11_final_no_scan_out.v $(ECO_RTL) tools/eco_points.sh tools/eqcheck_points.yaml)

$(ECO_DIR)/changed_registers.txt: $(ECO_STAMPS)/changed
	$(ECO_POINTS) $(ECO_DIR)/points $(ECO_BASE)/11_final_no_scan_out.v $(ECO_BASE)/lib $(THREADS) $@ $(ECO_RTL) \
		> $(ECO_DIR)/points.log 2>&1 || (tail -20 $(ECO_DIR)/points.log; false)
	tail -1 $(ECO_DIR)/points.log

# ------------------------------------------------------------------ Cones ---
ECO_LIBERTY = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

$(ECO_STAMPS)/edits: FORCE | $(ECO_DIR)/changed_registers.txt
	+$(MAKE) eco-synth
	$(call stamp,$(ECO_FLOW)/synth/prut_rcg.v $(NETLIST) $(ECO_DIR)/changed_registers.txt eco/cones.py eco/netlist.py)

$(ECO_DIR)/edits.tcl: $(ECO_STAMPS)/edits
	python3 eco/cones.py --new $(ECO_FLOW)/synth/prut_rcg.v --old $(NETLIST) --changed $(ECO_DIR)/changed_registers.txt \
		--out $@ --report $(ECO_DIR)/cones.tsv $(ECO_LIBERTY)

# ------------------------------------------------------------------- Layout ---
ECO_ENV = FLOW_DIR=$(ECO_BASE) ECO_DIR=$(ECO_FLOW) SRAM_LIB_DIR=$(LIB_DIR) SRAM_LEF_DIR=$(LEF_DIR) THREADS=$(THREADS)

$(ECO_STAMPS)/layout: FORCE | $(ECO_DIR)/edits.tcl $(ECO_BASE)/11_final.odb
	$(call stamp,$(ECO_DIR)/edits.tcl $(ECO_BASE)/11_final.def $(ECO_BASE)/scan_chains.lst eco/eco.tcl flow/setup.tcl \
		flow/registers.tcl $(SDC_FILES) $(RUN_LIBS) $(RUN_LEFS))

$(ECO_FLOW)/11_final.odb: $(ECO_STAMPS)/layout
	mkdir -p $(ECO_FLOW)
	cp $(ECO_DIR)/edits.tcl $(ECO_FLOW)/edits.tcl
	$(ECO_ENV) $(PNR) eco/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || (tail -40 $(ECO_DIR)/eco.log; false)
	cp $(ECO_BASE)/2_scan.def $(ECO_FLOW)/2_scan.def

# ------------------------------------------------------- Stream and views ---
# The copy makes its own run-time SRAM views first, which its later steps
# read without naming them as prerequisites
ECO_RUN_VIEWS = $(addprefix build/flow/lef/,$(notdir $(SRAM_LEFS))) $(addprefix build/flow/lib/,$(notdir $(SRAM_LIBS)))

eco-gds: $(ECO_FLOW)/11_final.odb
	$(MAKE) -C $(ECO_SRC) $(ECO_KEEP) $(ECO_RUN_VIEWS) gds THREADS=$(THREADS)

eco-views: eco-gds
	$(MAKE) -C $(ECO_SRC) $(ECO_KEEP) views THREADS=$(THREADS)

# The hand-off views of release 1.2 are the ECO layout's
eco-views-update: eco-views
	$(MAKE) -C $(ECO_SRC) $(ECO_KEEP) views-update THREADS=$(THREADS)
	cp $(ECO_SRC)/views/prut_rcg.lef $(ECO_SRC)/views/prut_rcg_func_*.lib views/

# -------------------------------------------------------------- Equivalence ---
eco-equiv: eco-gds
	$(EQUIV) $(ECO_DIR)/equivalence $(ECO_FLOW)/11_final_no_scan_out.v $(ECO_FLOW)/synth/stages $(ECO_FLOW)/lib \
		$(THREADS) $(ECO_RTL)

# ------------------------------------------------------------ Own checks ---
# The base layout's checks, run in the copy on the ECO layout
ECO_OWN_CHECKS := clock-check check-floorplan-final occ-sim clock-pins-sim latency-check views-check

eco-checks: eco-views
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) -C $(ECO_SRC) $(ECO_KEEP) $$check THREADS=$(THREADS) || status=1; done; \
	$(MAKE) -C $(ECO_SRC) $(ECO_KEEP) scan-sim xcheck CHECKS_NETLIST=build/flow/11_final.v || status=1; \
	exit $$status

# ------------------------------------------------------------------ Picture ---
# The ECO layout with its new cells marked in red
ECO_DIE_UM := 4747.66 1188.64

eco-image: $(ECO_DIR)/images/eco_cells.png

$(ECO_DIR)/images/eco_cells.png: $(ECO_FLOW)/11_final.odb eco/image.tcl eco/mark_cells.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_FLOW)/11_final.def CELLS=$(ECO_FLOW)/reports/new_cells.tsv \
		IMAGE=$(@D)/eco_full.png openroad -exit -no_splash eco/image.tcl > $(@D)/eco_image.log 2>&1 \
		|| (tail -20 $(@D)/eco_image.log; false)
	python3 eco/mark_cells.py $(ECO_FLOW)/reports/new_cells.tsv $(ECO_DIE_UM) \
		$$(identify -format '%w %h' $(@D)/eco_full.png) > $(@D)/marks.txt
	convert $(@D)/eco_full.png -draw "$$(cat $(@D)/marks.txt)" -resize 1200x -colors 64 $@
