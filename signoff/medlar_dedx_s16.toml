include = ["signoff/medlar_dedx_s16.limits.toml", "signoff/medlar_dedx_s16.power_sources.toml", "signoff/medlar_dedx_modes.toml", "signoff/medlar_dedx_common.toml"]
design = "$build/src/design.json"

# The RTL and bench with all three late changes and SLOTS = 16 are copied
# into the derivative's build folder, switched with -D build=build/flow/s16
[vars]
build = "build/flow/s16"

[files]
synth = "$build/synth/medlar_dedx_s16.v"
def = "$build/final/medlar_dedx_s16.def"
gds = "$build/final/medlar_dedx_s16.gds"
