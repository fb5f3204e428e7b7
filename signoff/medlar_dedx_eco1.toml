include = ["signoff/medlar_dedx.limits.toml", "signoff/medlar_dedx.power_sources.toml", "signoff/medlar_dedx_modes.toml", "signoff/medlar_dedx_common.toml"]
design = "$build/eco1/src/design.json"

# The patched RTL and bench are copied into the build folder, and its
# synthesis is the reference for equivalence.
[vars]
build = "build/flow"

[files]
synth = "$build/eco1/synth/medlar_dedx.v"
def = "$build/eco1/final/medlar_dedx.def"
gds = "$build/eco1/final/medlar_dedx.gds"

[frozen]
start = "$build/final/medlar_dedx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the first late change adds gates at the state update's charge register of the signed-off base and moves no start cell"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400
