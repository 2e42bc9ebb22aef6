# The supply sources are the plan's bumps, written by scripts/bump_sources.tcl.
include = ["signoff/rrx_top.limits.toml", "signoff/rrx_top.power.toml"]
name = "rrx_top-eco"
design = "designs/rrx_top.json"

# The control clock is the core clock divided by two in the shader core, so
# the two are timed together.
related_clocks = [["core_clk", "ctrl_clk"]]

# The synthesized netlist is the RTL synthesized on the updated Liberty
# (make build/eco/rrx_top/1_synth.v): the frozen one holds the banned cells,
# which the updated Liberty lacks.
[files]
synth = "build/eco/rrx_top/1_synth.v"
odb = "build/eco/rrx_top/final.odb"
gds = "build/eco/rrx_top/final.gds"

# FROZEN BUILD
# The ECO may resize and buffer, swap a banned cell for an allowed one of
# the same function, and split a banned nested gate in two; ports, pins,
# their order and the outline stay. The item logic is not kept: it allows
# sizes, buffers, inverter pairs, cloned gates and pin swaps only, so it
# counts each split nested gate (124 at this level on run top-23) and
# every register or macro input behind one as a change (4,069 changes on
# the lane's first-round ECO database of run kit-e9). The ECO's function is
# proved by equiv against the synthesized netlist, register by register;
# the macros' places are held by the ECO itself (flow/kit_eco.tcl,
# FLW-0085).
[frozen]
start = "build/rrx_top/final.odb"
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

# RESETS
# Both resets are asynchronous at the pins and pass through their
# domain's synchronizer.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "asynchronous reset pins; shift holds them inactive"

# CONTROL PORT
# Only bits 0, 2 and 14 of CTRL and bit 14 of STATUS are writable, so the
# other write data bits, and the strobes of bytes 2 and 3, reach no register.
[[allow]]
what = "unread_input"
names = ["ctl_wdata[1]", "ctl_wdata[3]", "ctl_wdata[4]", "ctl_wdata[5]", "ctl_wdata[6]", "ctl_wdata[7]", "ctl_wdata[8]", "ctl_wdata[9]", "ctl_wdata[10]", "ctl_wdata[11]", "ctl_wdata[12]", "ctl_wdata[13]", "ctl_wdata[15]", "ctl_wdata[16]", "ctl_wdata[17]", "ctl_wdata[18]", "ctl_wdata[19]", "ctl_wdata[20]", "ctl_wdata[21]", "ctl_wdata[22]", "ctl_wdata[23]", "ctl_wdata[24]", "ctl_wdata[25]", "ctl_wdata[26]", "ctl_wdata[27]", "ctl_wdata[28]", "ctl_wdata[29]", "ctl_wdata[30]", "ctl_wdata[31]", "ctl_wstrb[2]", "ctl_wstrb[3]"]
reason = "write data bits and byte strobes with no writable register bit behind them; every other bit is read-only"

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rrx_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrx_top/shift.sdc"]

[[macro]]
name = "rrx_lane"
lef = "build/eco/rrx_lane/abstract.lef"
gds = "build/eco/rrx_lane/final.gds"
lib = { slow = "build/eco/rrx_lane/abstract_slow.lib", typical = "build/eco/rrx_lane/abstract_typical.lib", fast = "build/eco/rrx_lane/abstract_fast.lib" }
report = "build/signoff/rrx_lane_eco/report.json"
