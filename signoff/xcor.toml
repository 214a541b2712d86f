# ------------------------------------------------------------------
# xcor.toml  Sinope-XCOR block sign-off configuration
# ------------------------------------------------------------------

include  = ["signoff/xcor.limits.toml", "signoff/xcor_power.toml", "signoff/xcor_design.toml"]
design   = "design.json"
patience = 3

[vars]
build = "build/xcor"

[files]
synth = "$build/1_synth.v"
odb   = "$build/8_final.odb"
gds   = "$build/8_final.gds"
