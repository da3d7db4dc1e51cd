# Release 2.3: the routed top of release 2.2 with the invalidate done repair
# made on it in the metal layers, and the slice of release 2.1.
include = ["signoff/txc_top_1150.limits.toml", "signoff/txc_top.common.toml"]
design = "designs/txc_top_1150_inv_done.json"

[files]
synth = "build/eco/invalidate_done/synth/synth.v"
def = "build/eco/invalidate_done/flow/txc_top/finish.def"
gds = "build/eco/invalidate_done/flow/txc_top/finish.gds"

# FROZEN
# BEGIN FROZEN TABLE
# Written by eco/lib/frozen.py from the ECO stage's report.
[frozen]
start = "build/eco/counter_freeze/flow/txc_top/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "added sinks: the spare flops that the invalidate done repair uses (spare_g26_flop1), each clocked from the nearest ring_clk leaf in place of its group's tie net"
except = [
  "spare_g26_flop1",
]

# The nets that the stage routed: 21 changed, 12 new, 4 released, 37 in all, each counted once.
[[goal]]
figure = "nets_rerouted"
max = 37
# END FROZEN TABLE

# METAL-ONLY GOALS
# The change wires spare cells of release 2.1 and nothing else, so the base
# layers keep every cell, master and place.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/txc_top_1150.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txc_top_1150.shift.sdc"]

# The slice counts with its sign-off run at the same grade, on the same GDS.
[[macro]]
name = "txc_slice"
lef = "build/flow/txc_slice/abstract/txc_slice.lef"
gds = "build/flow/txc_slice/finish.gds"
lib = { slow = "build/flow/txc_slice/abstract/txc_slice_slow.lib", typical = "build/flow/txc_slice/abstract/txc_slice_typical.lib", fast = "build/flow/txc_slice/abstract/txc_slice_fast.lib" }
report = "build/signoff/txc_slice_1150/report.json"
