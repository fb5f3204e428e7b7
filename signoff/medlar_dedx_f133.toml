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

# Catches survivor 95 and every like tag fault of the finder's search; its other runs try 13, 29, 90 and 108
[[extra_bench]]
top = "f133_survivors_tb"
files = ["$build/src/tb/dedx_model.sv", "$build/src/tb/dedx_stimulus.sv", "tests/f133_survivors_tb.sv"]
plusargs = ["+test=search +period_ns=7.5", "+test=drain +period_ns=7.5", "+test=abort +period_ns=7.5", "+test=overlap +period_ns=7.5"]
