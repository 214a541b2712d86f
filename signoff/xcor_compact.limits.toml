# ------------------------------------------------------------------
# xcor_compact.limits.toml  Sinope-XCOR compact derivative sign-off limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks, functional mode
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 8.474
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name           = ["clk_smp"]
modes          = ["func"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# ------------------------------------------------------------------
# Clocks, scan shift mode
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------
# Ports, functional mode
# ------------------------------------------------------------------

# sample bus, west edge, converter interface adjacent
[[timing.port]]
name     = ["smp_*"]
modes    = ["func"]
input_ns = [0.0, 10.0]
driver   = "sg13g2_buf_2"

# AHB-Lite and interrupt, north edge, fabric across the die
[[timing.port]]
name      = ["h*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver    = "sg13g2_buf_4"
load_ff   = 30.0

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

[[goal]]
figure = "bench_hypothesis_cycles"
max    = 16000

[[goal]]
figure = "grid_cycles"
value  = "bench_reference_cycles + 32 * bench_hypothesis_cycles"
max    = 590000

# ------------------------------------------------------------------
# Compact outline: 1.5:1, 14.1% below revision A's die
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 2800000
