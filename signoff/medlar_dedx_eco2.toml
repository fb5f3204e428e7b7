include = ["signoff/medlar_dedx.limits.toml", "signoff/medlar_dedx.power_sources.toml", "signoff/medlar_dedx_modes.toml", "signoff/medlar_dedx_common.toml"]
design = "$build/$revision/src/design.json"

# The patched RTL and bench are copied into the build folder, and its
# synthesis is the reference for equivalence. The change applied alone to
# the base is checked with -D revision=eco2_base -D start=final.
[vars]
build = "build/flow"
revision = "eco2"
start = "eco1/final"

[files]
synth = "$build/$revision/synth/medlar_dedx.v"
def = "$build/$revision/final/medlar_dedx.def"
gds = "$build/$revision/final/medlar_dedx.gds"

[frozen]
start = "$build/$start/medlar_dedx.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the second late change adds the unmatched count to the first change's layout. Its new registers join existing clock leaves, which the requirements allow, so clock_tree is left out of keep and the own move check holds every clock cell's place, size and start sinks"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400
