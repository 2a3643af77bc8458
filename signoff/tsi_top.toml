# ============================================================================
# tsi_top.toml: sign-off configuration of the top level
# ============================================================================

include = ["signoff/tsi_top.limits.toml", "signoff/tsi_top.power.toml"]
design  = "designs/tsi_top.json"

# Tool time-outs at the top run three times the default
patience = 3

# ctl_clk is core_clk divided by two in the chip clock controller and rises
# with every second core_clk edge, so paths between them are timed as
# synchronous on balanced trees
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/tsi_top/synth.v"
odb   = "build/tsi_top/final.odb"
gds   = "build/tsi_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tsi_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsi_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

[[macro]]
name = "tsi_port"
lef  = "build/tsi_port/tsi_port.lef"
gds  = "build/tsi_port/final.gds"
lib  = { SS = "build/tsi_port/tsi_port_SS.lib", TT = "build/tsi_port/tsi_port_TT.lib", FF = "build/tsi_port/tsi_port_FF.lib" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.05, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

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
# Unused address bits
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is 32 bits wide and word aligned, and the address map ignores address bits [1:0]"

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The partition pins are no flops, so the reset scheme cannot follow them.
# The partition's own crossings check verifies the synchronizers behind them.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "p*_rx*_rst_n", "p*_tx_rst_n"]
to     = ["u_port*.core_rst_n", "u_port*.rx*_rst_n", "u_port*.tx_rst_n"]
reason = "raw resets pass unchanged to the partition pins, and inside each partition every one drives only the tsi_reset_sync of its own domain"

# The bridge pair takes the AND of both raw resets, so either reset clears
# both halves of the bridge together
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctl_rst_n"]
to     = ["u_core_reset_sync.stage*", "u_ctl_reset_sync.stage*", "u_bridge_core_reset_sync.stage*", "u_bridge_ctl_reset_sync.stage*"]
reason = "core_rst_n and ctl_rst_n drive only tsi_reset_sync instances, which assert at once and release after two flops of their own clock"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# The state register takes only the five codes of align_state_t, each written
# from an enum literal, and resets to HUNT
[[coverage.exclude]]
module = "lane_align"
text   = ["default: begin"]
reason = "the default arm only recovers from an illegal state code, which no input can produce"
