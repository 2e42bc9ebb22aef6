include = "signoff/rrx_lane.limits.toml"
design = "designs/rrx_lane.json"

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rrx_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrx_lane/shift.sdc"]
