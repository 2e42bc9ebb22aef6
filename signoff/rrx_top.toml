include = "signoff/rrx_top.limits.toml"
design = "designs/rrx_top.json"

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
