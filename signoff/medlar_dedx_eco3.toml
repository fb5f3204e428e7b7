include = ["signoff/medlar_dedx.limits.toml", "signoff/medlar_dedx.power_sources.toml", "signoff/medlar_dedx_modes.toml", "signoff/medlar_dedx_common.toml"]
design = "$build/eco3/src/design.json"

# The RTL and bench with all three changes are copied into the build
# folder, and their synthesis is the reference for equivalence.
[vars]
build = "build/flow"

[files]
synth = "$build/eco3/synth/medlar_dedx.v"
def = "$build/eco3/final/medlar_dedx.def"
gds = "$build/eco3/final/medlar_dedx.gds"

[frozen]
start = "$build/eco2/final/medlar_dedx.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal4", "Metal5", "TopMetal1", "Via3", "Via4", "TopVia1"]
reason = "the third late change is made with spare cells and metal alone on the ECO revision's final layout: every cell, tap and fill cell stays, and only Metal1 to Metal3, Via1 and Via2 may change"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400
