# ------------------------------------------------------------------
# xcor_design.toml  Sinope-XCOR sign-off settings of every level
# ------------------------------------------------------------------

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
stages = 3
reason = "capture FIFO write pointer, Gray coded, into clk_core; one stage more than the sample reset flag, so the flag arrives first"

[[crossing]]
scheme = "qualified"
from   = ["u_capture.fifo_word"]
reason = "capture FIFO words, read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.read_gray"]
stages = 3
reason = "capture FIFO read pointer, Gray coded, back into clk_smp; one stage more than the core reset flag"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.request_toggle"]
stages = 3
reason = "bridge request toggle into clk_core; one stage more than the bus reset flag"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.hold_addr", "u_ahb_bridge.hold_write", "u_ahb_bridge.hold_wdata"]
reason = "bridge address and write data, held until the request toggle has been synchronized"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.ack_toggle"]
stages = 3
reason = "bridge acknowledge toggle back into hclk; one stage more than the core reset flag"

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
from   = ["rst_core_n", "rst_smp_n"]
modes  = ["func"]
reason = "resets asserted asynchronously, released through a synchronizer in their own domain and caught by a reset flag in every other domain"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_ahb_reset_core.*"]
modes  = ["func"]
reason = "the bus reset reaches the core only through the catch of its reset flag"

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

# ------------------------------------------------------------------
# Registers that synthesis ties or merges
# ------------------------------------------------------------------

[[retimed]]
registers = [
  "u_rotator.partial_i[0]", "u_rotator.partial_i[1]", "u_rotator.partial_i[29]",
  "u_rotator.partial_q[0]", "u_rotator.partial_q[1]", "u_rotator.partial_q[29]",
  "u_rotator.cos_product_p2[23]", "u_rotator.sin_product_p2[23]",
  "u_rotator.cos_offset_p1[0]", "u_rotator.sin_offset_p1[0]",
  "u_detector.k1_p1[8]", "u_detector.k1_p2[8]", "u_combiner.k1_in[8]",
]
reason = "each of these bits always loads a constant (the odd bin index has bit 8 set, the rounding offsets have bit 0 set, the carry rows of the compressors start with zeros) or the same value as another bit of its register, so synthesis ties it or merges it with that bit"
