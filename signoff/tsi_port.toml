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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
