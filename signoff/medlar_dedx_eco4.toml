include = ["signoff/medlar_dedx.limits.toml", "signoff/medlar_dedx.power_sources.toml", "signoff/medlar_dedx_modes.toml", "signoff/medlar_dedx_common.toml"]
design = "$build/eco3/src/design.json"

# The crosstalk revision adds no function, so its RTL, bench and
# equivalence reference are the third revision's.
[vars]
build = "build/flow"

[files]
synth = "$build/eco3/synth/medlar_dedx.v"
def = "$build/eco4/final/medlar_dedx.def"
gds = "$build/eco4/final/medlar_dedx.gds"

[frozen]
start = "$build/eco3/final/medlar_dedx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the crosstalk revision sizes and buffers drivers of the third revision's layout and shifts their row neighbours, so only sizes and buffers may differ from it; every mask layer may change, and integration takes a full mask set of it"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400
