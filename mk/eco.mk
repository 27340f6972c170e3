# ----------------------------------------------------------------------------
# eco.mk
# Patched copies of the checkout and ECOs of the routed layout
# ----------------------------------------------------------------------------

# The flow's paths are spelled out here, because this file is read before the
# Makefile sets them.
ECO_DIR  := build/eco
ECO_BASE := build/flow

# Files of the checkout that a copy takes, read when make starts
ECO_FILES = $(shell git ls-files 2>/dev/null | grep -v -e '^runs/' -e '^README' -e '^\.ci/')

# A copy's own make must never rebuild the layout that an ECO wrote, nor its
# netlist from synthesis
ECO_KEEP = -o build/flow/11_final.odb -o build/flow/11_final.def -o build/flow/synth/prut_rcg.v

# The copy makes its own run-time SRAM views first, which its later steps
# read without naming them as prerequisites
ECO_RUN_VIEWS = $(addprefix build/flow/lef/,$(notdir $(SRAM_LEFS))) $(addprefix build/flow/lib/,$(notdir $(SRAM_LIBS)))

# RTL files of a copy, as a shell expansion, since the copy may not exist
# when make starts
eco_rtl = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/$1/design.json"))["files"]))')

# ------------------------------------------------------------ Source copies ---
# $(call eco_copy,NAME,PATCH): the checkout's files with PATCH applied, under
# build/eco/NAME/src. The copy keeps its build folder in build/eco/NAME/work,
# so a new copy does not lose its layout. Its design description, with paths
# from the checkout's root, is build/eco/NAME/design.json.
define eco_copy
$(ECO_DIR)/$1/stamps/source: FORCE
	@test -n "$2" || (echo "eco: no patch is set for the copy $1"; false)
	@test -n "$$(ECO_FILES)" || (echo "eco: git lists no files of the checkout"; false)
	$$(call stamp,$$(ECO_FILES) $2)

$(ECO_DIR)/$1/src/design.json: $(ECO_DIR)/$1/stamps/source
	rm -rf $(ECO_DIR)/$1/src
	mkdir -p $(ECO_DIR)/$1/src $(ECO_DIR)/$1/work
	git ls-files -z | grep -z -v -e '^runs/' -e '^README' -e '^\.ci/' | tar --null -T - -cf - | tar -C $(ECO_DIR)/$1/src -xf -
	patch -p1 --no-backup-if-mismatch -s -d $(ECO_DIR)/$1/src < $2
	ln -sfn ../work $(ECO_DIR)/$1/src/build
	mkdir -p $(ECO_DIR)/$1/src/runs
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
		d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
		d["spec"] = p + d["spec"]; d["model"] = p + d["model"]; d["flow"]["sdc"] = [p + f for f in d["flow"]["sdc"]]; \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' $$@ $(ECO_DIR)/$1/src $(ECO_DIR)/$1/design.json
endef

# ----------------------------------------------------------- Functional ECO ---
# The patch's cones are copied into the routed database. No patch is pending:
# give one on the command line, as in make eco ECO_PATCH=eco/NAME.patch.
ECO_PATCH  ?=
ECO_NAME   ?= functional

# The targets below reach back into the base flow, so without a patch they
# stop here rather than rebuild the base layout.
ifneq ($(filter eco eco-%,$(MAKECMDGOALS)),)
ifeq ($(ECO_PATCH),)
$(error eco: no functional ECO is pending, give its patch as ECO_PATCH=eco/NAME.patch)
endif
endif

ECO_SRC    := $(ECO_DIR)/$(ECO_NAME)/src
ECO_FLOW   := $(ECO_SRC)/build/flow
ECO_WORK   := $(ECO_DIR)/$(ECO_NAME)
ECO_STAMPS := $(ECO_WORK)/stamps
ECO_RTL    := $(call eco_rtl,$(ECO_NAME))

$(eval $(call eco_copy,$(ECO_NAME),$(ECO_PATCH)))

.PHONY: eco eco-source eco-synth eco-gds eco-views eco-equiv eco-checks eco-views-update eco-image

eco: $(ECO_FLOW)/11_final.odb eco-gds

eco-source: $(ECO_SRC)/design.json

# ---------------------------------------------------------------- Synthesis ---
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) -C $(ECO_SRC) synth THREADS=$(THREADS)

$(ECO_FLOW)/synth/prut_rcg.v: eco-synth

# --------------------------------------------------------- Changed registers ---
# The base layout's netlist against the patched RTL, register by register
$(ECO_STAMPS)/changed: FORCE | $(ECO_SRC)/design.json $(ECO_BASE)/11_final.v
	$(call stamp,$(ECO_BASE)/11_final_no_scan_out.v $(ECO_RTL) $(ECO_POINTS_INPUTS))

$(ECO_WORK)/changed_registers.txt: $(ECO_STAMPS)/changed
	$(ECO_POINTS) $(ECO_WORK)/points $(ECO_BASE)/11_final_no_scan_out.v $(ECO_BASE)/lib $(THREADS) $@ $(ECO_RTL) \
		> $(ECO_WORK)/points.log 2>&1 || (tail -20 $(ECO_WORK)/points.log; false)
	tail -1 $(ECO_WORK)/points.log

# ------------------------------------------------------------------ Cones ---
ECO_LIBERTY = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

$(ECO_STAMPS)/edits: FORCE | $(ECO_WORK)/changed_registers.txt
	+$(MAKE) eco-synth
	$(call stamp,$(ECO_FLOW)/synth/prut_rcg.v $(NETLIST) $(ECO_WORK)/changed_registers.txt eco/cones.py eco/netlist.py)

$(ECO_WORK)/edits.tcl: $(ECO_STAMPS)/edits
	python3 eco/cones.py --new $(ECO_FLOW)/synth/prut_rcg.v --old $(NETLIST) --changed $(ECO_WORK)/changed_registers.txt \
		--out $@ --report $(ECO_WORK)/cones.tsv $(ECO_LIBERTY)

# ------------------------------------------------------------------- Layout ---
ECO_ENV = FLOW_DIR=$(ECO_BASE) ECO_DIR=$(ECO_FLOW) SRAM_LIB_DIR=$(LIB_DIR) SRAM_LEF_DIR=$(LEF_DIR) THREADS=$(THREADS)

$(ECO_STAMPS)/layout: FORCE | $(ECO_WORK)/edits.tcl $(ECO_BASE)/11_final.odb
	$(call stamp,$(ECO_WORK)/edits.tcl $(ECO_BASE)/11_final.def $(ECO_BASE)/scan_chains.lst eco/eco.tcl flow/setup.tcl \
		flow/registers.tcl $(SDC_FILES) $(RUN_LIBS) $(RUN_LEFS))

$(ECO_FLOW)/11_final.odb: $(ECO_STAMPS)/layout
	mkdir -p $(ECO_FLOW)
	cp $(ECO_WORK)/edits.tcl $(ECO_FLOW)/edits.tcl
	$(ECO_ENV) $(PNR) eco/eco.tcl > $(ECO_WORK)/eco.log 2>&1 || (tail -40 $(ECO_WORK)/eco.log; false)
	cp $(ECO_BASE)/2_scan.def $(ECO_FLOW)/2_scan.def

# ------------------------------------------------------- Stream and views ---
eco-gds: $(ECO_FLOW)/11_final.odb
	$(MAKE) -C $(ECO_SRC) $(ECO_KEEP) $(ECO_RUN_VIEWS) gds THREADS=$(THREADS)

eco-views: eco-gds
	$(MAKE) -C $(ECO_SRC) $(ECO_KEEP) views THREADS=$(THREADS)

# The hand-off views of the release are the ECO layout's
eco-views-update: eco-views
	$(MAKE) -C $(ECO_SRC) $(ECO_KEEP) views-update THREADS=$(THREADS)
	cp $(ECO_SRC)/views/prut_rcg.lef $(ECO_SRC)/views/prut_rcg_func_*.lib views/

# -------------------------------------------------------------- Equivalence ---
eco-equiv: eco-gds
	$(EQUIV) $(ECO_WORK)/equivalence $(ECO_FLOW)/11_final_no_scan_out.v $(ECO_FLOW)/synth/stages $(ECO_FLOW)/lib \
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

eco-image: $(ECO_WORK)/images/eco_cells.png

$(ECO_WORK)/images/eco_cells.png: $(ECO_FLOW)/11_final.odb eco/image.tcl eco/mark_cells.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_FLOW)/11_final.def CELLS=$(ECO_FLOW)/reports/new_cells.tsv \
		IMAGE=$(@D)/eco_full.png openroad -exit -no_splash eco/image.tcl > $(@D)/eco_image.log 2>&1 \
		|| (tail -20 $(@D)/eco_image.log; false)
	python3 eco/mark_cells.py $(ECO_FLOW)/reports/new_cells.tsv $(ECO_DIE_UM) \
		$$(identify -format '%w %h' $(@D)/eco_full.png) > $(@D)/marks.txt
	convert $(@D)/eco_full.png -draw "$$(cat $(@D)/marks.txt)" -resize 1200x -colors 64 $@

# ----------------------------------------------------------- Metal-only ECO ---
# Reconnections on the routed layout of the main build: no cell is added,
# removed or moved, and only the changed nets are routed again. Each change
# has a copy of the checkout with its patch, a file of reconnections and
# targets named after it: metal-NAME builds the layout and its netlist and
# proves it against the patched RTL.
METAL_ENV_COMMON = FLOW_DIR=$(ECO_BASE) SRAM_LIB_DIR=$(LIB_DIR) SRAM_LEF_DIR=$(LEF_DIR) THREADS=$(THREADS)

# $(call metal_eco,NAME,PATCH,CHANGES)
define metal_eco
$(eval $(call eco_copy,$1,$2))

.PHONY: metal-$1 metal-$1-synth metal-$1-gds metal-$1-equiv metal-$1-views metal-$1-paths metal-$1-checks

metal-$1: metal-$1-equiv

# The copy's netlist is the change's synthesis for sign-off and the source
# of the equivalence hints
metal-$1-synth: $(ECO_DIR)/$1/src/design.json
	$$(MAKE) -C $(ECO_DIR)/$1/src synth THREADS=$$(THREADS)

$(ECO_DIR)/$1/stamps/layout: FORCE | $(ECO_DIR)/$1/src/design.json $(ECO_BASE)/11_final.def $$(RUN_LIBS) $$(RUN_LEFS)
	$$(call stamp,$(ECO_BASE)/11_final.def $3 eco/metal.tcl flow/setup.tcl $$(RUN_LIBS) $$(RUN_LEFS))

# The copy's netlists of the old layout are removed, since its make keeps
# the layout files as they are and would not write them again.
$(ECO_DIR)/$1/src/build/flow/11_final.odb: $(ECO_DIR)/$1/stamps/layout
	mkdir -p $(ECO_DIR)/$1/src/build/flow
	rm -f $(ECO_DIR)/$1/src/build/flow/11_final.v $(ECO_DIR)/$1/src/build/flow/11_final_no_scan_out.v
	$$(METAL_ENV_COMMON) ECO_DIR=$(ECO_DIR)/$1/src/build/flow METAL_CHANGES=$3 METAL_STEP=route $$(PNR) eco/metal.tcl \
		> $(ECO_DIR)/$1/metal_route.log 2>&1 || (tail -40 $(ECO_DIR)/$1/metal_route.log; false)
	$$(METAL_ENV_COMMON) ECO_DIR=$(ECO_DIR)/$1/src/build/flow METAL_CHANGES=$3 METAL_STEP=store $$(PNR) eco/metal.tcl \
		> $(ECO_DIR)/$1/metal_store.log 2>&1 || (tail -40 $(ECO_DIR)/$1/metal_store.log; false)
	grep '^Metal ECO' $(ECO_DIR)/$1/metal_route.log
	cp $(ECO_BASE)/2_scan.def $(ECO_BASE)/scan_chains.tsv $(ECO_BASE)/scan_chains.lst $(ECO_DIR)/$1/src/build/flow/

# Stream and netlist
metal-$1-gds: metal-$1-synth $(ECO_DIR)/$1/src/build/flow/11_final.odb
	$$(MAKE) -C $(ECO_DIR)/$1/src $$(ECO_KEEP) $$(ECO_RUN_VIEWS) gds THREADS=$$(THREADS)

metal-$1-equiv: metal-$1-gds
	$$(EQUIV) $(ECO_DIR)/$1/equivalence $(ECO_DIR)/$1/src/build/flow/11_final_no_scan_out.v \
		$(ECO_DIR)/$1/src/build/flow/synth/stages $(ECO_DIR)/$1/src/build/flow/lib $$(THREADS) $$(call eco_rtl,$1)

metal-$1-views: metal-$1-gds
	$$(MAKE) -C $(ECO_DIR)/$1/src $$(ECO_KEEP) views THREADS=$$(THREADS)

# Length and sink slack of every changed net, at ss and at ff, on the
# changed layout and, for the sinks that it had, on the base layout
metal-$1-paths: metal-$1-gds $(ECO_BASE)/spef/ss.spef
	$$(MAKE) -C $(ECO_DIR)/$1/src $$(ECO_KEEP) build/flow/spef/ss.spef THREADS=$$(THREADS)
	@for corner in ss ff; do \
		$$(METAL_ENV_COMMON) FLOW_DIR=$(ECO_DIR)/$1/src/build/flow CORNER=$$$$corner \
			NETS=$(ECO_DIR)/$1/src/build/flow/reports/metal_net_pins.tsv REPORT=$(ECO_DIR)/$1/paths_$$$$corner.tsv \
			$$(PNR) eco/metal_paths.tcl > $(ECO_DIR)/$1/paths_$$$$corner.log 2>&1 || { tail -20 $(ECO_DIR)/$1/paths_$$$$corner.log; exit 1; }; \
		$$(METAL_ENV_COMMON) CORNER=$$$$corner \
			NETS=$(ECO_DIR)/$1/src/build/flow/reports/metal_net_pins.tsv REPORT=$(ECO_DIR)/$1/paths_base_$$$$corner.tsv \
			$$(PNR) eco/metal_paths.tcl > $(ECO_DIR)/$1/paths_base_$$$$corner.log 2>&1 || { tail -20 $(ECO_DIR)/$1/paths_base_$$$$corner.log; exit 1; }; \
		tail -1 $(ECO_DIR)/$1/paths_$$$$corner.log; \
	done

# The base layout's own checks, run in the copy on the changed layout
metal-$1-checks: metal-$1-views
	@status=0; \
	for check in $$(METAL_OWN_CHECKS); do $$(MAKE) -C $(ECO_DIR)/$1/src $$(ECO_KEEP) $$$$check THREADS=$$(THREADS) || status=1; done; \
	$$(MAKE) -C $(ECO_DIR)/$1/src $$(ECO_KEEP) scan-sim xcheck CHECKS_NETLIST=build/flow/11_final.v || status=1; \
	exit $$$$status
endef

METAL_OWN_CHECKS := clock-check check-floorplan-final check-floorplan-final-fault occ-sim clock-pins-sim latency-check \
                    views-check sram-margin

# ------------------------------------------------------------------ Trial ---
# Revision bit 0 moves from LO to HI (ID 0x30 to 0x31) and nothing else
$(eval $(call metal_eco,trial,eco/revision_0x31.patch,eco/revision_0x31.tcl))

metal-trial-signoff:
	signoff run signoff/prut_rcg_trial.toml -j $(SIGNOFF_THREADS) --out build/signoff/trial

.PHONY: metal-trial-signoff
