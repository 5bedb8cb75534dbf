# ---------------------------------------------------------------------------
# mfa_port.toml : sign-off configuration of the line-port partition
# ---------------------------------------------------------------------------
include = "signoff/mfa_port.limits.toml"
design  = "designs/mfa_port.json"

[files]
synth = "build/mfa_port/synth/mfa_port.v"
def   = "build/mfa_port/place/mfa_port.def"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mfa_port.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mfa_port.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mfa_port.sdc"]

# ---------------------------------------------------------------------------
# Port budgets, derived in the specification, section on timing budgets
# ---------------------------------------------------------------------------
# The -40 ps minimum and the 40 ps added to the east budget are the skew that
# the top's clock tree may leave between its registers and the partition's.
[[timing.port]]
name      = ["line_*"]
modes     = ["func"]
input_ns  = [-0.040, 0.450]

[[timing.port]]
name      = ["tdm_*"]
modes     = ["func"]
output_ns = [-0.040, 0.540]

[[timing.port]]
name      = ["sys_*", "cfg_*", "port_en", "mbist_*", "core_rst_n", "alm_summary"]
modes     = ["func"]
input_ns  = [-0.040, 0.350]
output_ns = [-0.040, 0.400]

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
