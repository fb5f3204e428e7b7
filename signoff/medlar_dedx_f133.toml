include = ["signoff/medlar_dedx_f133.limits.toml", "signoff/medlar_dedx_f133.power_sources.toml", "signoff/medlar_dedx_f133_modes.toml", "signoff/medlar_dedx_common.toml"]
design = "$build/src/design.json"

# The RTL and bench with all three late changes, SLOTS = 12 and core_clk at
# 7.5 ns are copied into the grade's build folder, switched with
# -D build=build/flow/f133
[vars]
build = "build/flow/f133"

[files]
synth = "$build/synth/medlar_dedx_f133.v"
def = "$build/final/medlar_dedx_f133.def"
gds = "$build/final/medlar_dedx_f133.gds"
