include = "signoff/rrx_lane.limits.toml"
name = "rrx_lane-eco"
design = "designs/rrx_lane.json"

# The synthesized netlist is the RTL synthesized on the updated Liberty
# (make build/eco/rrx_lane/1_synth.v): the frozen one holds the banned cells,
# which the updated Liberty lacks.
[files]
synth = "build/eco/rrx_lane/1_synth.v"
odb = "build/eco/rrx_lane/final.odb"
gds = "build/eco/rrx_lane/final.gds"

# FROZEN BUILD
# The ECO may resize and buffer, swap a banned cell for an allowed one of
# the same function, and split a banned nested gate in two; ports, pins,
# their order and the outline stay. The item logic is not kept: it allows
# sizes, buffers, inverter pairs, cloned gates and pin swaps only, so it
# counts each split nested gate (1,880 at this level) and every register or
# macro input behind one as a change (4,069 changes on the lane's
# first-round ECO database of run kit-e9). The ECO's function is proved by
# equiv against the synthesized netlist, register by register; the
# macros' places are held by the ECO itself (flow/kit_eco.tcl, FLW-0085).
[frozen]
start = "build/rrx_lane/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# KIT UPDATE
# Every corner reads the updated Liberty and extraction rules, and the
# layout the updated LEFs (make kit-update).
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit_update/lib/NLDM/asap7sc7p5t_*_SS_nldm_*"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit_update/lib/NLDM/asap7sc7p5t_*_TT_nldm_*"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit_update/lib/NLDM/asap7sc7p5t_*_FF_nldm_*"]
rcx = "build/kit_update/rcx_patterns.rules"

[platform]
lef = [
  "build/kit_update/lef/asap7_tech_1x_201209.lef",
  "build/kit_update/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit_update/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/kit_update/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# SCAN
# The flow swaps every flop for its scan twin and stitches the chains, so
# the functional comparison holds the shift enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan: mux-D flops swapped in and chains stitched by the flow, shift enable low in function"

# LANE BENCH
# The lane at its own ports, with every bcast_ field junk outside the load
# cycle and lane resets between a launch and its result.
[[extra_bench]]
top = "rrx_lane_tb"
files = ["tb/rrx_lane_tb.sv"]
plusargs = ["+test=windows +seed=3", "+test=lane_reset +seed=5"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rrx_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrx_lane/shift.sdc"]

# LANE PORT BUDGETS
# Derived from the top's paths in the plan: the top's own budget plus the hop
# between a top pin and the lane pin below it, or the broadcast wire.
[[timing.port]]
name = ["bcast_*"]
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["rslt_*"]
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["opnd_*"]
modes = ["func"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["stat_error"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
