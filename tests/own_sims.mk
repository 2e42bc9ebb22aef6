# SCAN FLUSH
# Every chain of the final netlists is flushed at the shift clock, the top
# with the lane netlist linked into each of its lanes.
LANE_NETLIST ?= build/rrx_lane/final.v
TOP_NETLIST ?= build/rrx_top/final.v
SCAN_SEED ?= 1
SCAN_EN_OFFSET_PS ?= 400
SCAN_MODELS := build/scansim/cells.v
SCAN_OUT ?= build/scansim
SCAN_RUN = SCAN_SEED=$(SCAN_SEED) SCAN_EN_OFFSET_PS=$(SCAN_EN_OFFSET_PS) tests/scan/flush.sh

.PHONY: scan-flush scan-flush-lane scan-flush-top test-scan-flush-check scan-dev-netlists \
	xcheck xcheck-netlist test-xcheck-check

# One level after the other, since each build takes four threads.
scan-flush: $(SCAN_MODELS)
	status=0; \
	$(SCAN_RUN) lane $(SCAN_OUT)/lane $(LANE_NETLIST) || status=1; \
	$(SCAN_RUN) top $(SCAN_OUT)/top $(TOP_NETLIST) $(LANE_NETLIST) || status=1; \
	exit $$status

scan-flush-lane: $(SCAN_MODELS)
	$(SCAN_RUN) lane build/scansim/lane $(LANE_NETLIST)

scan-flush-top: $(SCAN_MODELS)
	$(SCAN_RUN) top build/scansim/top $(TOP_NETLIST) $(LANE_NETLIST)

$(SCAN_MODELS): tests/scan/cell_models.tcl flow/platform.tcl
	mkdir -p $(@D)
	CELL_MODELS=$@ yosys -q -c $< > build/scansim/cells.log 2>&1 || \
		{ cat build/scansim/cells.log; rm -f $@; exit 1; }

# Netlists written from the placed databases, for use until the routed ones
# exist: make scan-flush LANE_NETLIST=build/scansim/dev/lane.v
# TOP_NETLIST=build/scansim/dev/top.v
scan-dev-netlists:
	mkdir -p build/scansim/dev
	for level in lane top; do \
		cp build/rrx_$$level/5_place.odb build/scansim/dev/$${level}_place.odb && \
		ODB=build/scansim/dev/$${level}_place.odb RAW_NETLIST=build/scansim/dev/$${level}_raw.v \
			NETLIST=build/scansim/dev/$$level.v openroad -no_init -exit tests/scan/dev_netlist.tcl \
			> build/scansim/dev/$$level.log 2>&1 || { tail -20 build/scansim/dev/$$level.log; exit 1; }; \
	done

# The flush must fail on lane netlists with a chain cut by moving an SI pin
# to the flop's own D net, and with one flop's SE tied low, each naming the
# chain; its scan_en assertion must fail when scan_en changes half a shift
# period before an edge; and the chain trace must fail on a chain with no
# flop and on a top chain whose flop is moved to the other clock.
SCAN_CHECK := build/scansim/check

test-scan-flush-check: scan-flush-lane
	mkdir -p $(SCAN_CHECK)
	flop=$$(awk '$$1 == 2 && $$2 == 400 { print $$3 }' build/scansim/lane/chain_flops.txt); \
		tclsh tests/scan/break_chain.tcl $(LANE_NETLIST) $(SCAN_CHECK)/cut_si.v "$$flop" SI pin:D
	! $(SCAN_RUN) lane $(SCAN_CHECK)/cut_si $(SCAN_CHECK)/cut_si.v > $(SCAN_CHECK)/cut_si.log 2>&1
	grep "^FAIL chain 2:" $(SCAN_CHECK)/cut_si.log

	flop=$$(awk '$$1 == 3 && $$2 == 300 { print $$3 }' build/scansim/lane/chain_flops.txt); \
		tclsh tests/scan/break_chain.tcl $(LANE_NETLIST) $(SCAN_CHECK)/tied_se.v "$$flop" SE "1'b0"
	! $(SCAN_RUN) lane $(SCAN_CHECK)/tied_se $(SCAN_CHECK)/tied_se.v > $(SCAN_CHECK)/tied_se.log 2>&1
	grep "^chain 3: .*FAIL" $(SCAN_CHECK)/tied_se.log
	! grep "^chain [0124]: .*FAIL" $(SCAN_CHECK)/tied_se.log

	! build/scansim/lane/sim +chains=build/scansim/lane/chains.txt +scan_en_offset_ps=5000 \
		> $(SCAN_CHECK)/scan_en.log 2>&1
	grep -m 2 "ERROR: scan_en changed 5.000 ns before" $(SCAN_CHECK)/scan_en.log

	sed 's/^ assign scan_out\[1\] = .*;$$/ assign scan_out[1] = scan_in[1];/' $(LANE_NETLIST) > $(SCAN_CHECK)/empty.v
	! $(SCAN_RUN) lane $(SCAN_CHECK)/empty $(SCAN_CHECK)/empty.v > $(SCAN_CHECK)/empty.log 2>&1
	grep "^FAIL chain 1: has no flop" $(SCAN_CHECK)/empty.log

	SCAN_TRACE_ONLY=1 $(SCAN_RUN) top $(SCAN_CHECK)/top $(TOP_NETLIST) $(LANE_NETLIST) > $(SCAN_CHECK)/top.log
	flop=$$(awk '$$1 == 2 && $$2 == 10 { print $$3 }' $(SCAN_CHECK)/top/chain_flops.txt); \
		tclsh tests/scan/break_chain.tcl $(TOP_NETLIST) $(SCAN_CHECK)/mixed.v "$$flop" CLK core_clk
	! $(SCAN_RUN) top $(SCAN_CHECK)/mixed $(SCAN_CHECK)/mixed.v $(LANE_NETLIST) > $(SCAN_CHECK)/mixed.log 2>&1
	grep "^FAIL chain 2: mixes clocks" $(SCAN_CHECK)/mixed.log

# FOUR-STATE CHECK
# The RTL in Icarus, every register unknown at the start: no control output
# may be unknown after reset.
XCHECK_RTL := $(shell sed -n 's/^ *"\(rtl\/[^"]*\)".*/\1/p' designs/rrx_top.json)
XCHECK_BENCH := rtl/rrx_pkg.sv tests/xcheck/icg_model.v model/fakeram_256x128.sv

# Builds the check of the RTL files in $(1) in the folder $(2).
define xcheck_build
	mkdir -p $(2)
	RTL="$(1)" OUT=$(2)/rrx_top_rtl.v yosys -q -c tests/xcheck/rtl_to_verilog.tcl > $(2)/convert.log 2>&1 || \
		{ tail -20 $(2)/convert.log; exit 1; }
	iverilog -g2012 -o $(2)/xcheck.vvp -s xcheck_tb $(XCHECK_BENCH) $(2)/rrx_top_rtl.v \
		tests/xcheck/xcheck_tb.sv > $(2)/build.log 2>&1 || { cat $(2)/build.log; exit 1; }
endef

xcheck_run = vvp -n $(1)/xcheck.vvp $(2) > $(1)/run.log 2>&1; status=$$?; \
	grep -v "^read " $(1)/run.log | tail -20; \
	[ $$status = 0 ] && grep -q "^XCHECK PASS" $(1)/run.log

xcheck:
	$(call xcheck_build,$(XCHECK_RTL),build/xcheck/rtl)
	$(call xcheck_run,build/xcheck/rtl)

# The same bench on the final netlists, the lane netlist linked into the top.
xcheck-netlist: $(SCAN_MODELS)
	mkdir -p build/xcheck/netlist
	for netlist in $(TOP_NETLIST) $(LANE_NETLIST); do \
		[ -f $$netlist ] || { echo "XCHECK FAIL: $$netlist is missing"; exit 1; }; \
	done
	iverilog -g2012 -o build/xcheck/netlist/xcheck.vvp -s xcheck_tb rtl/rrx_pkg.sv $(SCAN_MODELS) \
		model/fakeram_256x128.sv $(TOP_NETLIST) $(LANE_NETLIST) tests/xcheck/xcheck_tb.sv \
		> build/xcheck/netlist/build.log 2>&1 || { tail -20 build/xcheck/netlist/build.log; exit 1; }
	$(call xcheck_run,build/xcheck/netlist,+netlist)

# The check must fail, naming ctl_bvalid, on a copy of the RTL whose write
# response register has lost its reset.
XCHECK_BAD := build/xcheck/bad

test-xcheck-check:
	mkdir -p $(XCHECK_BAD)/rtl
	cp $(XCHECK_RTL) $(XCHECK_BAD)/rtl/
	sed -i "/^      bvalid  <= 1'b0;$$/d" $(XCHECK_BAD)/rtl/rrx_ctrl_regs.sv
	! cmp -s rtl/rrx_ctrl_regs.sv $(XCHECK_BAD)/rtl/rrx_ctrl_regs.sv
	$(call xcheck_build,$(addprefix $(XCHECK_BAD)/,$(XCHECK_RTL)),$(XCHECK_BAD)/build)
	! { $(call xcheck_run,$(XCHECK_BAD)/build); }
	grep "ERROR: ctl_bvalid is unknown" $(XCHECK_BAD)/build/run.log
	grep "^XCHECK FAIL: .*ctl_bvalid" $(XCHECK_BAD)/build/run.log
