include = ["signoff/medlar_dedx.limits.toml", "signoff/medlar_dedx.power_sources.toml", "signoff/medlar_dedx_modes.toml", "signoff/medlar_dedx_common.toml"]
design = "design.json"

# The build folder, switched with -D build=build/backend
[vars]
build = "build/flow"

[files]
synth = "$build/synth/medlar_dedx.v"
def = "$build/final/medlar_dedx.def"
gds = "$build/final/medlar_dedx.gds"
