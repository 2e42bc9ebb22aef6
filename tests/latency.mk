# ALU LATENCY SWEEP
.SECONDARY:
# The bench is rebuilt with rrx_pkg's ALU_LATENCY set to each supported value,
# since the hardened lane takes it from the package and signoff runs only the
# default. Every run of the bench must pass at every latency.
LATENCIES := 2 3 4 5 6 7
LATENCY_RUNS := workload hazards pv_chain bursts reject result_errors core_reset \
	ctrl_reset soft_reset run_stop error_parity random
BENCH_RTL := $(filter-out rtl/rrx_pkg.sv,$(shell sed -n 's/^ *"\(rtl\/[^"]*\)".*/\1/p' designs/rrx_top.json))
LANE_RUNS := windows lane_reset
LANE_RTL := $(filter-out rtl/rrx_pkg.sv,$(shell sed -n '1,/\]/s/^ *"\(rtl\/[^"]*\)".*/\1/p' designs/rrx_lane.json))
ICG_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: test-latency
test-latency: $(foreach l,$(LATENCIES),build/latency/$(l)/pass)

build/latency/%/rrx_pkg.sv: rtl/rrx_pkg.sv
	mkdir -p $(@D)
	sed 's/localparam int ALU_LATENCY = [0-9]*;/localparam int ALU_LATENCY = $*;/' $< > $@
	grep -q 'ALU_LATENCY = $*;' $@

build/latency/%/rrx_tb: build/latency/%/rrx_pkg.sv $(BENCH_RTL) model/rrx_model.sv model/fakeram_256x128.sv tb/rrx_tb.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module rrx_tb \
		--Mdir build/latency/$*/obj -o ../rrx_tb $(ICG_MODEL) $< $(BENCH_RTL) \
		model/fakeram_256x128.sv model/rrx_model.sv tb/rrx_tb.sv > build/latency/$*/build.log 2>&1

build/latency/%/rrx_lane_tb: build/latency/%/rrx_pkg.sv $(LANE_RTL) model/fakeram_256x128.sv tb/rrx_lane_tb.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module rrx_lane_tb \
		--Mdir build/latency/$*/lane_obj -o ../rrx_lane_tb $(ICG_MODEL) $< $(LANE_RTL) \
		model/fakeram_256x128.sv tb/rrx_lane_tb.sv > build/latency/$*/lane_build.log 2>&1

build/latency/%/pass: build/latency/%/rrx_tb build/latency/%/rrx_lane_tb
	rm -f $@
	for run in $(LATENCY_RUNS); do \
		build/latency/$*/rrx_tb +test=$$run +seed=7 +period_ns=0.938 > build/latency/$*/$$run.log 2>&1 || true; \
		if grep -q "BENCH FAIL" build/latency/$*/$$run.log || ! grep -q "^BENCH PASS" build/latency/$*/$$run.log; then \
			echo "ALU_LATENCY=$* $$run FAIL"; tail -5 build/latency/$*/$$run.log; exit 1; \
		fi; \
		echo "ALU_LATENCY=$* $$run pass"; \
	done
	for run in $(LANE_RUNS); do \
		build/latency/$*/rrx_lane_tb +test=$$run +seed=7 +period_ns=0.938 > build/latency/$*/lane_$$run.log 2>&1 || true; \
		if grep -q "BENCH FAIL" build/latency/$*/lane_$$run.log || ! grep -q "^BENCH PASS" build/latency/$*/lane_$$run.log; then \
			echo "ALU_LATENCY=$* lane $$run FAIL"; tail -5 build/latency/$*/lane_$$run.log; exit 1; \
		fi; \
		echo "ALU_LATENCY=$* lane $$run pass"; \
	done
	touch $@
