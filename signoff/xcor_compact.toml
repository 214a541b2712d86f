# ------------------------------------------------------------------
# xcor_compact.toml  Sinope-XCOR compact derivative sign-off configuration
# ------------------------------------------------------------------

include  = ["signoff/xcor_compact.limits.toml", "signoff/xcor_compact_power.toml", "signoff/xcor_design.toml"]
design   = "design.json"
patience = 3

[vars]
build = "build/xcor_compact"

[files]
synth = "$build/1_synth.v"
odb   = "$build/8_final.odb"
gds   = "$build/8_final.gds"
