export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
YOSYS := yosys
FLOW := flow/platform.tcl flow/common.tcl

rtl_files = $(shell echo 'source flow/$(1)/setup.tcl; puts $$rtl_files' | tclsh)
sdc_files = $(sort $(wildcard constraints/$(1)/*.sdc))
stage_inputs = flow/$(1)/setup.tcl $(call sdc_files,$(1)) $(FLOW)

# Runs one stage of BLOCK with its log in the build folder, and shows the
# log's tail when the stage fails.
run = start=$$(date +%s); BLOCK=$* $(1) > build/$*/$(2).log 2>&1 || { tail -40 build/$*/$(2).log; exit 1; }; \
	echo "$* $(2): $$(( $$(date +%s) - start )) s"

.PHONY: synth-lane place-lane synth-top place-top ci-lane-place check-lane-floorplan \
	check-top-floorplan test-floorplan-check test-flow-checks abstract-lane clean-lane clean-top FORCE
.SECONDARY:

# LANE
synth-lane: build/rrx_lane/1_synth.v
place-lane: build/rrx_lane/5_place.odb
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

# Each flow check must stop the run on a lane spoiled by tests/cases/flow_checks.tcl.
test-flow-checks: build/rrx_lane/5_place.odb
	BLOCK=rrx_lane $(OPENROAD) tests/cases/flow_checks.tcl > build/rrx_lane/flow_checks.log 2>&1 || \
		{ tail -20 build/rrx_lane/flow_checks.log; exit 1; }
	grep -h "stopped as expected" build/rrx_lane/flow_checks.log

# TOP
synth-top: build/rrx_top/1_synth.v
place-top: build/rrx_top/5_place.odb

# The top reads the lane's abstract, so a new abstract reruns the top.
build/rrx_top/2_scan.stamp: build/rrx_lane/abstract.lef
build/rrx_top/2_scan.stamp: private BLOCK_VIEWS = build/rrx_lane/abstract.lef \
	build/rrx_lane/abstract_slow.lib build/rrx_lane/abstract_fast.lib build/rrx_lane/abstract_typical.lib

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

build/%/6_abstract.stamp: build/%/5_place.odb FORCE
	@flow/stamp.sh $@ build/$*/5_place.stamp flow/abstract.tcl $(call stage_inputs,$*)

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

# TESTS AND CI
include tests/latency.mk tests/ci.mk
