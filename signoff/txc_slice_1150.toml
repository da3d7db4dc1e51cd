include = ["signoff/txc_slice_1150.limits.toml", "signoff/txc_slice.common.toml"]
design = "designs/txc_slice_1150.json"

[[mode]]
name = "func"
sdc = ["constraints/txc_slice_1150.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txc_slice_1150.shift.sdc"]
