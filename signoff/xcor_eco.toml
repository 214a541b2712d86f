# ------------------------------------------------------------------
# xcor_eco.toml  Sinope-XCOR revision B sign-off configuration
# ------------------------------------------------------------------

include  = ["signoff/xcor_eco.limits.toml", "signoff/xcor_power.toml", "signoff/xcor_design.toml"]
design   = "eco/design.json"
patience = 3

[vars]
build = "build/xcor"
eco   = "build/xcor_eco"

[files]
synth = "$eco/1_synth.v"
odb   = "$eco/8_final.odb"
gds   = "$eco/8_final.gds"

# ------------------------------------------------------------------
# Frozen by the ECO
# ------------------------------------------------------------------

# Revision B starts from revision A's final database. The clock tree, the
# macros and every placed cell, the pins and the outline stay as they are.
[frozen]
start  = "$build/8_final.odb"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "early exit is a functional ECO on the closed revision A layout; the clock tree, macro placement and pins are frozen"

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 200
