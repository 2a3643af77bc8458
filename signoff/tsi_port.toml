# ============================================================================
# tsi_port.toml: sign-off configuration of the port partition
# ============================================================================

include = "signoff/tsi_port.limits.toml"
design  = "designs/tsi_port.json"

# Tool time-outs twice the default: on the final netlist of 40,900 cells the
# bench's run transients (384 us) took 1,160 s of the 20 minutes from seed 1
# at a machine load of about 14, and its other starts ran out of time (port
# 14's second whole run, gatesim)
patience = 2

[files]
synth = "build/tsi_port/synth.v"
odb   = "build/tsi_port/final.odb"
gds   = "build/tsi_port/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tsi_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsi_port.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The bench runs the partition where it stands, inside the top
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["rx*_data*"]
modes     = ["func"]
input_ns  = [1.03, 1.03]
against   = "pin"

[[timing.port]]
name      = ["rx*_slip", "tx*_data*"]
modes     = ["func"]
output_ns = [0.92, 0.92]
against   = "pin"

[[timing.port]]
name      = ["bw_*", "rq_*", "rr_*", "eg_*", "cfg_*", "irq", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.05, 0.45]
output_ns = [0.0, 0.45]

# In shift mode scan_clk takes the same trees at both levels as core_clk
# does, and the top's registers drive the core inputs (rr_*, eg_*, cfg_*):
# they keep the functional mode's hold budget of 0.05 ns. The top's slack
# check times these paths through the partition's views in shift mode.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.05, 2.0]
output_ns = [0.0, 2.0]

# The scan inputs and the lanes' data come from outside the trees
[[timing.port]]
name      = ["scan_in*", "rx*_data*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = ["*clk"]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees"

# ----------------------------------------------------------------------------
# Unused register bits
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[31]"]
reason = "no port register has a field in bit 31 and ID reads 32'h7451_0001, so every answer has bit 31 at zero"

[[allow]]
what   = "unread_input"
names  = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "cfg_addr is a byte address of 32-bit registers whose bits [1:0] are always zero"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the highest field of any port register is ECLIENT Cnom in [29:16], so bits 31 and 30 of a write are ignored"

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx*_rst_n", "tx_rst_n"]
to     = ["u_core_reset_sync.stage*", "g_rx_clock[*].u_reset_sync.stage*", "u_tx_reset_sync.stage*"]
reason = "each raw reset drives only the tsi_reset_sync of its own domain, which asserts at once and releases after two flops of that clock"

# Gray bit 6 equals binary bit 6, so synthesis keeps rd_bin[6] as the
# launching flop of the read pointer's top bit
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_path.g_lane[*].u_buffer.rd_gray", "u_rx_path.g_lane[*].u_buffer.rd_bin[6]", "u_rx_path.g_lane[*].u_buffer.u_sync_wr_gray.d",
          "u_tx_path.*u_buffer*.rd_gray", "u_tx_path.*u_buffer*.rd_bin[6]", "u_tx_path.*u_buffer*.u_sync_wr_gray.d"]
to     = ["u_rx_path.g_lane[*].u_buffer.u_sync_rd_gray.chain*", "u_rx_path.g_lane[*].u_buffer.u_sync_wr_gray.chain*",
          "u_tx_path.*u_buffer*.u_sync_rd_gray.chain*", "u_tx_path.*u_buffer*.u_sync_wr_gray.chain*"]
reason = "lane buffer pointers leave a flop in Gray code, so one bit changes per step, and each bit passes a two-flop synchronizer. The bus skew is bounded by the 0.8 ns maximum delay of the SDC and by the 150 ps spread of the Gray bus check."

# The core-side flags of all eight buffers copy one synchronized reset, so
# synthesis merges them into one flop that feeds every far-side synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_path.g_lane[*].u_buffer.rd_active", "u_rx_path.g_lane[*].u_buffer.u_sync_wr_active.d",
          "u_tx_path.*u_buffer*.rd_active"]
to     = ["u_rx_path.g_lane[*].u_buffer.u_sync_*_active.chain*", "u_tx_path.*u_buffer*.u_sync_*_active.chain*"]
reason = "the peer-reset flags of the lane buffers are levels from one flop, held for at least the 50 ns minimum reset, and each passes a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_path.g_lane[*].u_align.in_frame", "u_tx_path.*u_buffer*.rd_running"]
to     = ["u_rx_path.g_lane[*].u_sync_in_frame.chain*", "u_tx_path.*u_buffer*.u_sync_rd_running.chain*"]
reason = "the lane in-frame and tx run flags are levels from one flop that change only when a lane gains or loses frame or a tx buffer starts or stops, and each passes a two-flop synchronizer"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# The state register takes only the five codes of align_state_t, each written
# from an enum literal, and resets to HUNT
[[coverage.exclude]]
module = "lane_align"
text   = ["default: begin"]
reason = "the default arm only recovers from an illegal state code, which no input can produce"
