export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
YOSYS := yosys
FLOW := flow/platform.tcl flow/common.tcl

rtl_files = $(shell echo 'source flow/platform.tcl; source flow/$(1)/setup.tcl; puts $$rtl_files' | tclsh)
sdc_files = $(sort $(wildcard constraints/$(1)/*.sdc))
stage_inputs = flow/$(1)/setup.tcl $(call sdc_files,$(1)) $(FLOW)

# Runs one stage of BLOCK with its log in the build folder, and shows the
# log's tail when the stage fails.
run = start=$$(date +%s); BLOCK=$* $(1) > build/$*/$(2).log 2>&1 || { tail -40 build/$*/$(2).log; exit 1; }; \
	echo "$* $(2): $$(( $$(date +%s) - start )) s"

.PHONY: synth-lane place-lane synth-top place-top ci-lane-place check-lane-floorplan \
	check-top-floorplan test-floorplan-check test-flow-checks test-eco-markers test-route-check abstract-lane clean-lane clean-top FORCE \
	cts-lane route-lane final-lane cts-top route-top final-top
.SECONDARY:

# LANE
synth-lane: build/rrx_lane/1_synth.v
place-lane: build/rrx_lane/5_place.odb
cts-lane: build/rrx_lane/6_cts.odb
route-lane: build/rrx_lane/8_route.odb
final-lane: build/rrx_lane/final.odb build/rrx_lane/final.gds
cts-top: build/rrx_top/6_cts.odb
route-top: build/rrx_top/8_route.odb
final-top: build/rrx_top/final.odb build/rrx_top/final.gds
abstract-lane: build/rrx_lane/abstract.lef

check-lane-floorplan: build/rrx_lane/5_place.odb
	BLOCK=rrx_lane ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

ci-lane-place: place-lane check-lane-floorplan

# The check must fail on a lane spoiled by tests/cases/floorplan_bad.tcl.
test-floorplan-check: build/rrx_lane/5_place.odb
	BLOCK=rrx_lane ODB=$< BAD_ODB=build/rrx_lane/bad_floorplan.odb \
		$(OPENROAD) tests/cases/floorplan_bad.tcl > build/rrx_lane/bad_floorplan.log 2>&1
	! BLOCK=rrx_lane ODB=build/rrx_lane/bad_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl \
		>> build/rrx_lane/bad_floorplan.log 2>&1
	grep -c FAIL build/rrx_lane/bad_floorplan.log
	grep "FAIL utilization .* is outside" build/rrx_lane/bad_floorplan.log

# Each flow check must stop the run on a lane spoiled by tests/cases/flow_checks.tcl.
test-flow-checks: build/rrx_lane/5_place.odb
	BLOCK=rrx_lane $(OPENROAD) tests/cases/flow_checks.tcl > build/rrx_lane/flow_checks.log 2>&1 || \
		{ tail -20 build/rrx_lane/flow_checks.log; exit 1; }
	grep -h "stopped as expected" build/rrx_lane/flow_checks.log

# The repair stage must stop on the markers that its router leaves when
# tests/cases/eco_markers.tcl cuts the router short.
test-eco-markers: build/rrx_lane/8_route.odb
	mkdir -p build/rrx_lane/eco_markers
	ln -sf ../8_route.odb ../8_route.spef build/rrx_lane/eco_markers/
	! BLOCK=rrx_lane FLOW_TRIAL=tests/cases/eco_markers.tcl FLOW_BUILD=build/rrx_lane/eco_markers \
		$(OPENROAD) flow/eco.tcl > build/rrx_lane/eco_markers.log 2>&1
	grep "ERROR FLW-0051" build/rrx_lane/eco_markers.log

# The route check of the routed repairs (flow/route_check.tcl) must fail on a
# routed lane spoiled by tests/cases/route_check_spoil.tcl: one net without
# its wires, and one cell moved onto other nets' wires.
ROUTE_CHECK_ENV = ROUTE_CHECK_THREADS=4 ROUTE_CHECK_SIGNAL_LAYERS=M2-M5 ROUTE_CHECK_CLOCK_LAYERS=M4-M5
test-route-check: build/rrx_lane/8_route.odb
	mkdir -p build/rrx_lane/route_check
	for spoil in bare moved; do \
		ROUTE_IN=$< SPOIL=$$spoil ROUTE_CHECK_DB=build/rrx_lane/route_check/$$spoil.odb \
			$(OPENROAD) tests/cases/route_check_spoil.tcl > build/rrx_lane/route_check/$$spoil.spoil.log 2>&1 || exit 1; \
		! $(ROUTE_CHECK_ENV) ROUTE_CHECK_DB=build/rrx_lane/route_check/$$spoil.odb \
			ROUTE_CHECK_REPORT=build/rrx_lane/route_check/$$spoil.rpt \
			$(OPENROAD) flow/route_check.tcl > build/rrx_lane/route_check/$$spoil.log 2>&1 || exit 1; \
		grep -H "ERROR FLW-0103" build/rrx_lane/route_check/$$spoil.log || exit 1; \
	done

# TOP
synth-top: build/rrx_top/1_synth.v
place-top: build/rrx_top/5_place.odb

# The top reads the lane's abstract, so a new abstract reruns the top.
build/rrx_top/2_scan.stamp: build/rrx_lane/abstract.lef
build/rrx_top/2_scan.stamp: private BLOCK_VIEWS = build/rrx_lane/abstract.lef \
	build/rrx_lane/abstract_slow.lib build/rrx_lane/abstract_fast.lib build/rrx_lane/abstract_typical.lib \
	build/rrx_lane/abstract_clock.txt

check-top-floorplan: build/rrx_top/5_place.odb
	BLOCK=rrx_top ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# STAGES
build/%/1_synth.stamp: FORCE
	@flow/stamp.sh $@ $(call rtl_files,$*) flow/synth.tcl flow/abc.script flow/platform.tcl flow/$*/setup.tcl

build/%/1_synth.v: build/%/1_synth.stamp
	$(call run,$(YOSYS) -c flow/synth.tcl,1_synth)

build/%/2_scan.stamp: build/%/1_synth.v FORCE
	@flow/stamp.sh $@ $< flow/scan.tcl $(call stage_inputs,$*) $(BLOCK_VIEWS)

build/%/2_scan.odb: build/%/2_scan.stamp
	$(call run,$(OPENROAD) flow/scan.tcl,2_scan)

build/%/3_floorplan.stamp: build/%/2_scan.odb FORCE
	@flow/stamp.sh $@ build/$*/2_scan.stamp flow/floorplan.tcl flow/$*/floorplan.tcl $(call stage_inputs,$*)

build/%/3_floorplan.odb: build/%/3_floorplan.stamp
	$(call run,$(OPENROAD) flow/floorplan.tcl,3_floorplan)

build/%/4_global.stamp: build/%/3_floorplan.odb FORCE
	@flow/stamp.sh $@ build/$*/3_floorplan.stamp flow/global_place.tcl $(call stage_inputs,$*)

build/%/4_global.odb: build/%/4_global.stamp
	$(call run,$(OPENROAD) flow/global_place.tcl,4_global)

build/%/5_place.stamp: build/%/4_global.odb FORCE
	@flow/stamp.sh $@ build/$*/4_global.stamp flow/place.tcl $(call stage_inputs,$*)

build/%/5_place.odb: build/%/5_place.stamp
	$(call run,$(OPENROAD) flow/place.tcl,5_place)

build/%/6_cts.stamp: build/%/5_place.odb FORCE
	@flow/stamp.sh $@ build/$*/5_place.stamp flow/cts.tcl $(wildcard flow/$*/cts.tcl) $(call stage_inputs,$*)

build/%/6_cts.odb: build/%/6_cts.stamp
	$(call run,$(OPENROAD) flow/cts.tcl,6_cts)

build/%/7_groute.stamp: build/%/6_cts.odb FORCE
	@flow/stamp.sh $@ build/$*/6_cts.stamp flow/global_route.tcl $(wildcard flow/$*/cts.tcl) $(call stage_inputs,$*)

# Detailed routing starts only on a global route without overflow.
build/%/7_groute.odb: build/%/7_groute.stamp
	$(call run,$(OPENROAD) flow/global_route.tcl,7_groute)
	scripts/route_overflow.sh build/$*/7_groute.log || { rm -f $@; exit 1; }

build/%/8_route.stamp: build/%/7_groute.odb FORCE
	@flow/stamp.sh $@ build/$*/7_groute.stamp flow/detail_route.tcl $(call stage_inputs,$*)

build/%/8_route.odb: build/%/8_route.stamp
	$(call run,$(OPENROAD) flow/detail_route.tcl,8_route)

# The last violations are mended on the routed database. A level's own
# repair script (flow/LEVEL/eco.tcl) sources the shared route wrappers
# (flow/eco_room.tcl), which run the route check (flow/route_check.tcl).
build/%/9_eco.stamp: build/%/8_route.odb FORCE
	@flow/stamp.sh $@ build/$*/8_route.stamp flow/eco.tcl flow/eco_round.tcl $(wildcard flow/$*/cts.tcl) $(wildcard flow/$*/eco.tcl) \
		$(if $(wildcard flow/$*/eco.tcl),flow/eco_room.tcl flow/route_check.tcl) \
		$(call stage_inputs,$*)

build/%/9_eco.odb: build/%/9_eco.stamp
	$(call run,$(OPENROAD) flow/eco.tcl,9_eco)

build/%/final.stamp: build/%/9_eco.odb FORCE
	@flow/stamp.sh $@ build/$*/9_eco.stamp flow/finish.tcl $(call stage_inputs,$*)

build/%/final.odb: build/%/final.stamp
	$(call run,$(OPENROAD) flow/finish.tcl,final)

# GDS
# Cells and the lane come in as GDS; the SRAM has none, so its cell is
# allowed to stay empty.
KLAYOUT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
build/%/final.gds: build/%/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
		--output build/$*/klayout.lyt --reference-dir build/$* \
		--lef-files $$(echo 'source flow/platform.tcl; source flow/$*/setup.tcl; puts "$$tech_lef $$cell_lefs $$sram_lef $$block_lefs"' | tclsh)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=build/$*/final.def \
		-rd in_files="$$(echo 'source flow/platform.tcl; source flow/$*/setup.tcl; puts "$$cell_gds $$block_gds"' | tclsh)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=build/$*/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > build/$*/gds.log 2>&1 || { tail -20 build/$*/gds.log; exit 1; }

# VIEWS
# Each corner's view is written in a session of its own.
build/%/6_abstract.stamp: build/%/final.odb FORCE
	@flow/stamp.sh $@ build/$*/final.stamp flow/abstract.tcl $(call stage_inputs,$*)

build/%/abstract.lef: build/%/6_abstract.stamp
	$(call run,CORNER=slow $(OPENROAD) flow/abstract.tcl,6_abstract_slow)
	$(call run,CORNER=fast $(OPENROAD) flow/abstract.tcl,6_abstract_fast)
	$(call run,CORNER=typical $(OPENROAD) flow/abstract.tcl,6_abstract_typical)

# CLEAN
clean-lane:
	rm -rf build/rrx_lane

clean-top:
	rm -rf build/rrx_top

FORCE:

# PICTURES
# Placement picture and the global-route congestion map of a level's
# database, for the run records.
build/pic/%_layout.png: build/%/final.odb
	mkdir -p build/pic
	ODB=$< BOXES=build/pic/$*_layout.txt $(OPENROAD) scripts/layout_boxes.tcl > build/pic/$*_layout.log 2>&1
	$(PYTHON_EXE) scripts/layout_png.py build/pic/$*_layout.txt $@ 1200

build/pic/%_congestion.png: build/%/7_groute.odb
	mkdir -p build/pic
	QT_QPA_PLATFORM=offscreen BLOCK=$* ODB=$< BOXES=build/pic/$*_congestion.txt \
		timeout 1800 openroad -no_init -gui scripts/congestion_map.tcl > build/pic/$*_congestion.log 2>&1
	$(PYTHON_EXE) scripts/layout_png.py build/pic/$*_congestion.txt $@ 1200

pictures: build/pic/rrx_lane_layout.png build/pic/rrx_top_layout.png build/pic/rrx_lane_congestion.png

# SIGN-OFF
# Both levels from the committed files to GDS, the sign-off command at each
# level, then the project's own checks. It takes hours and runs outside CI;
# make -k signoff goes on past a failing step. Each level's run writes its
# figures to runs/signoff.csv, which is committed with the run's record.
# The top's run takes twelve jobs: its DRC alone runs the deck on some 430
# windows of 10 um, two to three minutes each.
# Run it without -j: the own checks read both sign-off runs' outputs, and
# make would otherwise start them beside those runs.
.PHONY: signoff signoff-lane signoff-top own-signoff-checks pictures
signoff: signoff-lane signoff-top own-signoff-checks

signoff-lane: build/rrx_lane/final.odb build/rrx_lane/final.gds
	signoff run signoff/rrx_lane.toml -j 8 --record --out build/signoff/rrx_lane

signoff-top: build/rrx_top/final.odb build/rrx_top/final.gds build/rrx_lane/abstract.lef signoff/rrx_top.power.toml
	signoff run signoff/rrx_top.toml -j 12 --record --out build/signoff/rrx_top

# SUPPLY SOURCES
# The plan's bumps (a VDD and a VSS bump every 50 um each way) as the top's
# feed points for the drop check. The sign-off configuration includes the
# file, so it is committed; it follows the floorplan's die and M9 straps.
signoff/rrx_top.power.toml: build/rrx_top/3_floorplan.odb scripts/bump_sources.tcl
	ODB=$< SOURCES=$@ $(OPENROAD) scripts/bump_sources.tcl

own-signoff-checks: build/rrx_lane/final.odb build/rrx_top/final.odb
	BLOCK=rrx_lane ODB=build/rrx_lane/final.odb $(OPENROAD) scripts/check_floorplan.tcl
	BLOCK=rrx_top ODB=build/rrx_top/final.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) -k scan-flush xcheck own-checks ir-spread

# TESTS AND CI
include tests/latency.mk tests/ci.mk tests/own_sims.mk tests/own_checks.mk tests/own_ir.mk tests/kit_update.mk tests/kit_eco.mk
