# ============================================================================
# tsi_port.toml: sign-off configuration of the port partition
# ============================================================================

include = "signoff/tsi_port.limits.toml"
design  = "designs/tsi_port.json"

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

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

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
# Coverage
# ----------------------------------------------------------------------------

# The state register takes only the five codes of align_state_t, each written
# from an enum literal, and resets to HUNT
[[coverage.exclude]]
module = "lane_align"
text   = ["default: begin"]
reason = "the default arm only recovers from an illegal state code, which no input can produce"
