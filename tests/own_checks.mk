# OWN CHECKS
# Flat timing across the hierarchy, the clock window and the SLVT share,
# which sign-off does not judge. The first two read the sign-off runs of
# both levels, the third their routed databases.
.PHONY: own-checks flat-timing clock-check check-vt test-own-checks test-flat-timing \
	test-flat-timing-slack test-flat-timing-parasitics test-flat-timing-missing test-flat-timing-gates \
	test-clock-check test-check-vt

OWN_LANE_OUT ?= build/signoff/rrx_lane
OWN_TOP_OUT ?= build/signoff/rrx_top
# Sign-off names its ASAP7 corners, and so its SPEF files, after the kit's
# Liberty tags.
OWN_SPEF_NAMES ?= slow SS fast FF typical TT
OWN_VT_ODBS ?= build/rrx_lane/final.odb build/rrx_top/final.odb
OWN_BUILD := build/owncheck
OWN_STA := sta -no_init -exit
OWN_OPENROAD := openroad -no_init -exit
# The Liberty folder of the cells; empty for the kit's own (flow/platform.tcl).
OWN_LIB_DIR ?=

# Every check runs, and the target fails if any of them fails.
own-checks:
	@failed=; for check in flat-timing clock-check check-vt; do \
		$(MAKE) --no-print-directory -f tests/own_checks.mk $$check || failed="$$failed $$check"; \
	done; [ -z "$$failed" ] || { echo "own checks failed:$$failed"; exit 1; }

# CLOCK GATE VIEWS
# With SE held at 1, OpenSTA takes the clock gate's conditional falling arc
# in place of its default arc, so no rising edge passes and shift mode would
# leave every gated register untimed. The copies make that arc unconditional.
OWN_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
OWN_LIBERTY := $(OWN_BUILD)/liberty
OWN_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT,$(OWN_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
OWN_SEQ_DIR ?= $(OWN_LIBERTY)
OWN_GATE_ARC := when : "(ENA) + (!ENA \* SE)";

$(OWN_LIBERTY)/%.lib: $(OWN_KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/$(OWN_GATE_ARC)/d;}' $< > $@.tmp
	[ $$(grep -c '$(OWN_GATE_ARC)' $@.tmp) -lt $$(grep -c '$(OWN_GATE_ARC)' $<) ]
	mv $@.tmp $@

# FLAT TIMING
# One sta session for each mode and corner, four at most at once, about
# 3 GB and four minutes each.
OWN_RUNS ?= func-slow func-fast func-typical shift-slow shift-fast shift-typical
OWN_FLAT ?= $(OWN_BUILD)/flat
OWN_FLAT_CASE ?=

flat-timing: $(OWN_SEQ_LIBS)
	@mkdir -p $(OWN_FLAT)
	@cd $(OWN_FLAT) && rm -rf $(OWN_RUNS) $(addsuffix .log,$(OWN_RUNS)) $(addsuffix .rc,$(OWN_RUNS))
	@start=$$(date +%s); printf '%s\n' $(OWN_RUNS) | xargs -P 4 -n 1 sh -c \
		'MODE=$${1%-*} CORNER=$${1#*-} REPORTS=$(OWN_FLAT)/$$1 LANE_OUT=$(OWN_LANE_OUT) TOP_OUT=$(OWN_TOP_OUT) \
		SPEF_NAMES="$(OWN_SPEF_NAMES)" SEQ_LIBERTY=$(OWN_SEQ_DIR) LIB_DIR=$(OWN_LIB_DIR) EXTRA_CONSTRAINTS=$(OWN_FLAT_CASE) $(OWN_STA) scripts/flat_timing.tcl > $(OWN_FLAT)/$$1.log 2>&1; \
		echo $$? > $(OWN_FLAT)/$$1.rc' sh; \
		echo "flat timing: $$(( $$(date +%s) - start )) s, logs and paths in $(OWN_FLAT)"
	@failed=0; for run in $(OWN_RUNS); do \
		if [ -f $(OWN_FLAT)/$$run/summary.txt ]; then cat $(OWN_FLAT)/$$run/summary.txt; \
		else echo "$$run: no result"; tail -5 $(OWN_FLAT)/$$run.log; fi; \
		[ "$$(cat $(OWN_FLAT)/$$run.rc)" = 0 ] || failed=1; \
	done; [ $$failed = 0 ]

# CLOCK WINDOW
OWN_CLOCK ?= $(OWN_BUILD)/clock
OWN_CLOCK_CASE ?=

clock-check: $(OWN_SEQ_LIBS)
	@mkdir -p $(OWN_CLOCK)
	@start=$$(date +%s); MODE=func CORNER=slow REPORTS=$(OWN_CLOCK) LANE_OUT=$(OWN_LANE_OUT) TOP_OUT=$(OWN_TOP_OUT) \
		SPEF_NAMES="$(OWN_SPEF_NAMES)" SEQ_LIBERTY=$(OWN_SEQ_DIR) LIB_DIR=$(OWN_LIB_DIR) EXTRA_CONSTRAINTS=$(OWN_CLOCK_CASE) $(OWN_STA) scripts/clock_check.tcl > $(OWN_CLOCK)/clock_check.log 2>&1; \
		status=$$?; tail -n +7 $(OWN_CLOCK)/clock_check.log; \
		echo "clock check: $$(( $$(date +%s) - start )) s"; exit $$status

# SLVT SHARE
check-vt:
	@mkdir -p $(OWN_BUILD)/vt
	@failed=0; for odb in $(OWN_VT_ODBS); do \
		log=$(OWN_BUILD)/vt/$$(echo $$odb | tr / _).log; \
		ODB=$$odb $(OWN_OPENROAD) scripts/check_vt.tcl > $$log 2>&1 || failed=1; \
		tail -n +5 $$log; \
	done; [ $$failed = 0 ]

# TESTS OF THE OWN CHECKS
# Each succeeds only when its check fails on a bad input, for the reason
# that the input was made for.
test-own-checks: test-flat-timing test-clock-check test-check-vt

test-flat-timing: test-flat-timing-slack test-flat-timing-parasitics test-flat-timing-missing \
	test-flat-timing-gates

test-flat-timing-slack:
	! $(MAKE) --no-print-directory -f tests/own_checks.mk flat-timing OWN_RUNS=func-slow OWN_FLAT=$(OWN_BUILD)/test_slack \
		OWN_FLAT_CASE=tests/cases/own_tight_clock.sdc
	grep "setup slack -" $(OWN_BUILD)/test_slack/func-slow/summary.txt

test-flat-timing-parasitics:
	rm -rf $(OWN_BUILD)/test_parasitics
	mkdir -p $(OWN_BUILD)/test_parasitics/lane/layout $(OWN_BUILD)/test_parasitics/lane/parasitics
	ln -s $(abspath $(OWN_LANE_OUT))/layout/final.v $(OWN_BUILD)/test_parasitics/lane/layout/final.v
	tclsh tests/cases/own_drop_net.tcl $(OWN_LANE_OUT)/parasitics/SS.spef \
		$(OWN_BUILD)/test_parasitics/lane/parasitics/SS.spef
	! $(MAKE) --no-print-directory -f tests/own_checks.mk flat-timing OWN_RUNS=func-slow OWN_FLAT=$(OWN_BUILD)/test_parasitics/flat \
		OWN_LANE_OUT=$(OWN_BUILD)/test_parasitics/lane
	grep "loaded nets without parasitics" $(OWN_BUILD)/test_parasitics/flat/func-slow/summary.txt

test-flat-timing-missing:
	rm -rf $(OWN_BUILD)/test_missing
	mkdir -p $(OWN_BUILD)/test_missing/top/layout
	ln -s $(abspath $(OWN_TOP_OUT))/layout/final.v $(OWN_BUILD)/test_missing/top/layout/final.v
	! $(MAKE) --no-print-directory -f tests/own_checks.mk flat-timing OWN_RUNS=func-fast OWN_FLAT=$(OWN_BUILD)/test_missing/flat \
		OWN_TOP_OUT=$(OWN_BUILD)/test_missing/top
	grep "cannot read .*FF.spef" $(OWN_BUILD)/test_missing/flat/func-fast.log

# The kit's own clock gate views leave the gated registers untimed in shift
# mode.
test-flat-timing-gates:
	! $(MAKE) --no-print-directory -f tests/own_checks.mk flat-timing OWN_RUNS=shift-slow \
		OWN_FLAT=$(OWN_BUILD)/test_gates OWN_SEQ_DIR=$(OWN_KIT_LIB)
	grep "register clock pins see no rising clock edge" $(OWN_BUILD)/test_gates/shift-slow/summary.txt

test-clock-check:
	! $(MAKE) --no-print-directory -f tests/own_checks.mk clock-check OWN_CLOCK=$(OWN_BUILD)/test_clock \
		OWN_CLOCK_CASE=tests/cases/own_late_lane.tcl
	grep "FAIL core_clk insertion .* at g_lane\[5\]" $(OWN_BUILD)/test_clock/clock_check.log

test-check-vt:
	mkdir -p $(OWN_BUILD)/test_vt
	ODB=$(firstword $(OWN_VT_ODBS)) BAD_ODB=$(OWN_BUILD)/test_vt/slvt.odb \
		$(OWN_OPENROAD) tests/cases/own_slvt_swap.tcl > $(OWN_BUILD)/test_vt/swap.log 2>&1
	! $(MAKE) --no-print-directory -f tests/own_checks.mk check-vt OWN_VT_ODBS=$(OWN_BUILD)/test_vt/slvt.odb > $(OWN_BUILD)/test_vt/check.log 2>&1
	grep "FAIL SLVT share" $(OWN_BUILD)/test_vt/check.log
	! $(MAKE) --no-print-directory -f tests/own_checks.mk check-vt OWN_VT_ODBS=$(OWN_BUILD)/test_vt/missing.odb > $(OWN_BUILD)/test_vt/missing.log 2>&1
	grep "missing.odb does not exist" $(OWN_BUILD)/test_vt/missing.log
