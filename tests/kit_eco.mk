# KIT UPDATE ECO
# Each level's ECO build starts from its frozen routed database in
# build/LEVEL, which it only reads, and is written to build/eco/LEVEL. The
# flow's own finish and view scripts serve the ECO build: they run with
# flow/kit_update.tcl as their setting file and build/eco/LEVEL as their
# folder (FLOW_TRIAL and FLOW_BUILD of flow/common.tcl), the finish through
# flow/kit_finish.tcl, which closes the odd gaps beside SLVT cells first.
.PHONY: eco-lane eco-top signoff-eco-lane signoff-eco-top own-signoff-checks-eco handoff handoff-frozen handoff-eco

# The kit ECO's record runs took eight threads; the count is pinned so
# that a rerun repeats them.
ECO_THREADS ?= 8
ECO_INPUTS = flow/kit_update.tcl flow/eco_round.tcl flow/eco_room.tcl flow/route_check.tcl \
	$(KIT_UPDATE_INPUTS) $(wildcard flow/$*/cts.tcl) $(wildcard flow/$*/eco.tcl) $(call stage_inputs,$*)

# The updated views by content (the generator compresses its Liberty files
# without a writing time, so a rewrite of the same views hashes the same).
# The shell expands the globs when the stamp is written, after make
# kit-update.
KIT_UPDATE_INPUTS = $(KIT_UPDATE)/banned_cells.txt $(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/rcx_patterns.rules \
	$(KIT_UPDATE)/lib/NLDM/* $(KIT_UPDATE)/lef/*

eco_settings = BLOCK=$* FLOW_TRIAL=flow/kit_update.tcl FLOW_BUILD=build/eco/$* ECO_THREADS=$(ECO_THREADS) ECO_ROUNDS=3
eco_run = start=$$(date +%s); $(eco_settings) $(1) > build/eco/$*/$(2).log 2>&1 || { tail -40 build/eco/$*/$(2).log; exit 1; }; \
	echo "eco $* $(2): $$(( $$(date +%s) - start )) s"
eco_query = $(shell echo 'source flow/platform.tcl; source flow/$(1)/setup.tcl; source flow/kit_update.tcl; puts "$(2)"' | tclsh)

eco-lane: build/eco/rrx_lane/final.gds build/eco/rrx_lane/abstract.lef
eco-top: build/eco/rrx_top/final.gds

# STAGES
# Each stage reruns when the content of its inputs changes, as the frozen
# stages do (flow/stamp.sh): its stamp hashes the stamp of the stage before
# and its own scripts.
#
# The frozen layout is extracted with the updated rules in a session of its
# own, since extraction drops the router's patches from the database it
# reads.
build/eco/%/start.stamp: build/%/final.odb $(KIT_UPDATE)/banned_cells.txt FORCE
	@flow/stamp.sh $@ build/$*/final.stamp $(KIT_UPDATE_INPUTS) scripts/kit_margin.tcl

build/eco/%/start.spef: build/eco/%/start.stamp
	@mkdir -p $(@D)
	BLOCK=$* RULES_NAME=start RULES=$(KIT_UPDATE)/rcx_patterns.rules REPORTS=build/eco/$* \
		$(OPENROAD) scripts/kit_margin.tcl > build/eco/$*/start.log 2>&1 || { tail -20 build/eco/$*/start.log; exit 1; }

# Three rounds: the first repairs on the frozen extraction and placement
# estimates for what it changes, each later one on the round before's
# extraction, as in the repair stage (flow/eco.tcl). A level above the lane
# times the lane's ECO views (ECO_BLOCK_STAMPS).
ECO_BLOCK_STAMPS = $(if $(filter rrx_top,$*),build/eco/rrx_lane/6_abstract.stamp)
ECO_BLOCK_VIEWS = $(if $(filter rrx_top,$*),build/eco/rrx_lane/abstract.lef)
.SECONDEXPANSION:
build/eco/%/9_eco_1.stamp: build/eco/%/start.spef $$(ECO_BLOCK_VIEWS) FORCE
	@flow/stamp.sh $@ build/eco/$*/start.stamp flow/kit_eco.tcl $(ECO_INPUTS) $(ECO_BLOCK_STAMPS)

build/eco/%/9_eco_1.odb: build/eco/%/9_eco_1.stamp
	$(call eco_run,ECO_ROUND=1 $(OPENROAD) flow/kit_eco.tcl,9_eco_1)

build/eco/%/9_eco_2.stamp: build/eco/%/9_eco_1.odb FORCE
	@flow/stamp.sh $@ build/eco/$*/9_eco_1.stamp

build/eco/%/9_eco_2.odb: build/eco/%/9_eco_2.stamp
	$(call eco_run,ECO_ROUND=2 $(OPENROAD) flow/kit_eco.tcl,9_eco_2)

# The last round writes 9_eco, the name that the flow's finish reads; its
# database, extraction and reports are kept as 9_eco_3, which the closing
# stages read.
build/eco/%/9_eco_3.stamp: build/eco/%/9_eco_2.odb FORCE
	@flow/stamp.sh $@ build/eco/$*/9_eco_2.stamp

build/eco/%/9_eco_3.odb: build/eco/%/9_eco_3.stamp
	$(call eco_run,ECO_ROUND=3 $(OPENROAD) flow/kit_eco.tcl,9_eco_3)
	cd build/eco/$* && mv 9_eco.odb 9_eco_3.odb && mv 9_eco.spef 9_eco_3.spef && \
		for report in reports/9_eco.*; do mv $$report reports/9_eco_3.$${report#reports/9_eco.}; done

# The closing stages on the routed database (flow/kit_close.tcl): setup
# repair on the extraction and a global route of the changed nets
# (9_eco_4_repair), the detailed route with the tracks beside the clock
# trunk blocked (9_eco_4), and swaps of the same footprint on its
# extraction (9_eco).
CLOSE_INPUTS = flow/kit_close.tcl flow/kit_cells.tcl

build/eco/%/9_eco_4_repair.stamp: build/eco/%/9_eco_3.odb FORCE
	@flow/stamp.sh $@ build/eco/$*/9_eco_3.stamp $(CLOSE_INPUTS) $(ECO_INPUTS)

build/eco/%/9_eco_4_repair.odb: build/eco/%/9_eco_4_repair.stamp
	$(call eco_run,CLOSE_PASS=repair $(OPENROAD) flow/kit_close.tcl,9_eco_4_repair)

build/eco/%/9_eco_4.stamp: build/eco/%/9_eco_4_repair.odb FORCE
	@flow/stamp.sh $@ build/eco/$*/9_eco_4_repair.stamp

build/eco/%/9_eco_4.odb: build/eco/%/9_eco_4.stamp
	$(call eco_run,CLOSE_PASS=route $(OPENROAD) flow/kit_close.tcl,9_eco_4)

build/eco/%/9_eco.stamp: build/eco/%/9_eco_4.odb FORCE
	@flow/stamp.sh $@ build/eco/$*/9_eco_4.stamp

build/eco/%/9_eco.odb: build/eco/%/9_eco.stamp
	$(call eco_run,CLOSE_PASS=swap $(OPENROAD) flow/kit_close.tcl,9_eco)

# The flow's finish, with the odd gaps beside SLVT cells closed first
# (flow/kit_finish.tcl).
build/eco/%/final.stamp: build/eco/%/9_eco.odb FORCE
	@flow/stamp.sh $@ build/eco/$*/9_eco.stamp flow/kit_finish.tcl flow/kit_cells.tcl flow/finish.tcl $(ECO_INPUTS)

build/eco/%/final.odb: build/eco/%/final.stamp
	$(call eco_run,$(OPENROAD) flow/kit_finish.tcl,final)

build/eco/%/6_abstract.stamp: build/eco/%/final.odb FORCE
	@flow/stamp.sh $@ build/eco/$*/final.stamp flow/abstract.tcl

build/eco/%/abstract.lef: build/eco/%/6_abstract.stamp
	$(call eco_run,CORNER=slow $(OPENROAD) flow/abstract.tcl,abstract_slow)
	$(call eco_run,CORNER=fast $(OPENROAD) flow/abstract.tcl,abstract_fast)
	$(call eco_run,CORNER=typical $(OPENROAD) flow/abstract.tcl,abstract_typical)

# SYNTHESIS ON THE UPDATED LIBERTY
# The RTL synthesized by the flow's synthesis with the updated views, for
# the sign-off's comparisons and gate simulation: the frozen synthesis
# holds the banned cells, which the updated Liberty lacks.
build/eco/%/1_synth.stamp: $(KIT_UPDATE)/banned_cells.txt FORCE
	@flow/stamp.sh $@ $(call rtl_files,$*) flow/synth.tcl flow/abc.script flow/kit_update.tcl $(KIT_UPDATE_INPUTS) \
		flow/platform.tcl flow/$*/setup.tcl

build/eco/%/1_synth.v: build/eco/%/1_synth.stamp
	$(call eco_run,$(YOSYS) -c flow/synth.tcl,1_synth)

# The top's ECO streams the lane's ECO GDS.
build/eco/rrx_top/final.gds: build/eco/rrx_lane/final.gds

build/eco/%/final.gds: build/eco/%/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
		--output build/eco/$*/klayout.lyt --reference-dir build/eco/$* \
		--lef-files $(call eco_query,$*,$$tech_lef $$cell_lefs $$sram_lef $$block_lefs)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=build/eco/$*/final.def \
		-rd in_files="$(call eco_query,$*,$$cell_gds $$block_gds)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=build/eco/$*/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > build/eco/$*/gds.log 2>&1 || { tail -20 build/eco/$*/gds.log; exit 1; }

# SIGN-OFF
# make signoff takes the ECO builds after the frozen ones, then the
# project's own checks on the ECO build.
signoff: signoff-eco-lane signoff-eco-top own-signoff-checks-eco

signoff-eco-lane: build/eco/rrx_lane/final.odb build/eco/rrx_lane/final.gds build/eco/rrx_lane/1_synth.v
	signoff run signoff/rrx_lane_eco.toml -j 8 --record --out build/signoff/rrx_lane_eco

signoff-eco-top: build/eco/rrx_top/final.odb build/eco/rrx_top/final.gds build/eco/rrx_lane/abstract.lef \
	build/eco/rrx_top/1_synth.v
	signoff run signoff/rrx_top_eco.toml -j 12 --record --out build/signoff/rrx_top_eco

# OWN CHECKS OF THE ECO BUILD
# The frozen build's own checks on the ECO build: the floorplan checks, no
# banned instance, the scan flush of the ECO netlists, and flat timing, the
# clock window and the SLVT share on the ECO sign-off runs, timed with the
# updated Liberty (its sequential views copied as for the frozen build).
# Their outputs go to folders of their own.
ECO_OWN_SETTINGS = OWN_LANE_OUT=build/signoff/rrx_lane_eco OWN_TOP_OUT=build/signoff/rrx_top_eco \
	OWN_KIT_LIB=$(KIT_UPDATE)/lib/NLDM OWN_LIB_DIR=$(KIT_UPDATE)/lib/NLDM OWN_LIBERTY=build/owncheck/eco/liberty \
	OWN_FLAT=build/owncheck/eco/flat OWN_CLOCK=build/owncheck/eco/clock \
	OWN_VT_ODBS="build/eco/rrx_lane/final.odb build/eco/rrx_top/final.odb"

own-signoff-checks-eco: build/eco/rrx_lane/final.odb build/eco/rrx_top/final.odb
	BLOCK=rrx_lane ODB=build/eco/rrx_lane/final.odb $(OPENROAD) scripts/check_floorplan.tcl
	BLOCK=rrx_top ODB=build/eco/rrx_top/final.odb $(OPENROAD) scripts/check_floorplan.tcl
	@failed=; \
	$(MAKE) --no-print-directory check-banned || failed="$$failed check-banned"; \
	$(MAKE) --no-print-directory scan-flush SCAN_OUT=build/scansim/eco LANE_NETLIST=build/eco/rrx_lane/final.v \
		TOP_NETLIST=build/eco/rrx_top/final.v || failed="$$failed scan-flush"; \
	$(MAKE) --no-print-directory -f tests/own_checks.mk own-checks $(ECO_OWN_SETTINGS) || failed="$$failed own-checks"; \
	[ -z "$$failed" ] || { echo "own checks of the ECO build failed:$$failed"; exit 1; }

# HAND-OFF
# GDS, netlist, SPEF per corner, the SDC of each mode, the pin order and,
# for the lane, its LEF and Liberty views, for both levels of both builds.
# The kit has one set of extraction rules, so each corner's SPEF is the
# level's one extraction under that corner's name. Each mode's SDC
# is written by the timer from the committed constraints on the routed level
# and its SPEF, so that it stands without the sign-off procedures that the
# committed files source.
HANDOFF := build/handoff
HANDOFF_MODES := func shift

handoff: handoff-frozen handoff-eco
handoff-frozen: $(HANDOFF)/frozen/rrx_lane/SHA256SUMS $(HANDOFF)/frozen/rrx_top/SHA256SUMS
handoff-eco: $(HANDOFF)/eco/rrx_lane/SHA256SUMS $(HANDOFF)/eco/rrx_top/SHA256SUMS

# $(1) level, $(2) its build folder, $(3) settings of the build
define handoff_level
	@rm -rf $(@D); mkdir -p $(@D)
	cp $(2)/final.gds $(@D)/$(1).gds
	cp $(2)/final.v $(@D)/$(1).v
	for corner in slow fast typical; do cp $(2)/final.spef $(@D)/$(1)_$$corner.spef; done
	$(if $(filter rrx_lane,$(1)),cp $(2)/abstract.lef $(@D)/$(1).lef)
	$(if $(filter rrx_lane,$(1)),for corner in slow fast typical; do cp $(2)/abstract_$$corner.lib $(@D)/$(1)_$$corner.lib; done)
	for mode in $(HANDOFF_MODES); do \
		BLOCK=$(1) $(3) MODE=$$mode SDC_OUT=$(@D)/$(1).$$mode.sdc PIN_ORDER=$(@D)/$(1).pins \
		$(OPENROAD) flow/handoff.tcl > $(2)/handoff_$$mode.log 2>&1 || { tail -20 $(2)/handoff_$$mode.log; exit 1; }; \
	done
	cd $(@D) && sha256sum $$(ls) > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS
	@echo "hand-off $(@D): $$(wc -l < $@) files"
endef

$(HANDOFF)/frozen/rrx_lane/SHA256SUMS: build/rrx_lane/final.gds build/rrx_lane/abstract.lef flow/handoff.tcl
	$(call handoff_level,rrx_lane,build/rrx_lane,)

$(HANDOFF)/frozen/rrx_top/SHA256SUMS: build/rrx_top/final.gds flow/handoff.tcl
	$(call handoff_level,rrx_top,build/rrx_top,)

$(HANDOFF)/eco/rrx_lane/SHA256SUMS: build/eco/rrx_lane/final.gds build/eco/rrx_lane/abstract.lef flow/handoff.tcl
	$(call handoff_level,rrx_lane,build/eco/rrx_lane,FLOW_TRIAL=flow/kit_update.tcl FLOW_BUILD=build/eco/rrx_lane)

$(HANDOFF)/eco/rrx_top/SHA256SUMS: build/eco/rrx_top/final.gds flow/handoff.tcl
	$(call handoff_level,rrx_top,build/eco/rrx_top,FLOW_TRIAL=flow/kit_update.tcl FLOW_BUILD=build/eco/rrx_top)
