# ------------------------------------------------------------------
# xcor.toml  Sinope-XCOR block sign-off configuration
# ------------------------------------------------------------------

include  = ["signoff/xcor.limits.toml", "signoff/xcor_power.toml"]
design   = "design.json"
patience = 3

[vars]
build = "build/xcor"

[files]
synth = "$build/1_synth.v"
odb   = "$build/8_final.odb"
gds   = "$build/8_final.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xcor_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xcor_shift.sdc"]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Clock and reset pins that the specification gives no driver
[[timing.port]]
name   = ["clk_core", "clk_smp", "rst_core_n", "rst_smp_n"]
driver = "sg13g2_buf_4"

# Scan shift mode, where the functional budgets hold as well
[[timing.port]]
name     = ["smp_*"]
modes    = ["shift"]
input_ns = [0.0, 10.0]
driver   = "sg13g2_buf_2"

[[timing.port]]
name      = ["h*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver    = "sg13g2_buf_4"
load_ff   = 30.0

# Chain ports in the functional mode, where they shift nothing
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "sg13g2_buf_4"
load_ff   = 30.0

# Chain ports, a fifth of the 40 ns shift period each side
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sg13g2_buf_4"
load_ff   = 30.0

# ------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.write_gray"]
reason = "capture FIFO write pointer, Gray coded, into clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_capture.fifo_word"]
reason = "capture FIFO words, read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.read_gray"]
reason = "capture FIFO read pointer, Gray coded, back into clk_smp"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.request_toggle"]
reason = "bridge request toggle into clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.hold_addr", "u_ahb_bridge.hold_write", "u_ahb_bridge.hold_wdata"]
reason = "bridge address and write data, held until the request toggle has been synchronized"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.ack_toggle"]
reason = "bridge acknowledge toggle back into hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.response_rdata", "u_ahb_bridge.response_error"]
reason = "bridge read data and error flag, held until the acknowledge toggle has been synchronized"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.irq_level"]
reason = "interrupt level into hclk"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_smp_n", "hresetn"]
modes  = ["func"]
reason = "resets asserted asynchronously and released through a synchronizer in each domain"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are mapped in synthesis with the enable on scan_en, and the chains are stitched after placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hburst", "hprot"]
reason = "AHB-Lite: htrans[1] alone separates NONSEQ and SEQ from IDLE and BUSY, and bursts and protection are ignored by this slave"
