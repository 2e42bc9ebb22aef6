# The supply sources are the plan's bumps, written by scripts/bump_sources.tcl.
include = ["signoff/rrx_top.limits.toml", "signoff/rrx_top.power.toml"]
design = "designs/rrx_top.json"

# The control clock is the core clock divided by two in the shader core, so
# the two are timed together.
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/rrx_top/1_synth.v"
odb = "build/rrx_top/final.odb"
gds = "build/rrx_top/final.gds"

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
lef = "build/rrx_lane/abstract.lef"
gds = "build/rrx_lane/final.gds"
lib = { slow = "build/rrx_lane/abstract_slow.lib", typical = "build/rrx_lane/abstract_typical.lib", fast = "build/rrx_lane/abstract_fast.lib" }
