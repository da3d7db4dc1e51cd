include = ["signoff/txc_slice.limits.toml", "signoff/txc_slice.common.toml"]
design = "designs/txc_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/txc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txc_slice.shift.sdc"]
