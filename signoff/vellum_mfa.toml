# ---------------------------------------------------------------------------
# vellum_mfa.toml : sign-off configuration of the top level
# ---------------------------------------------------------------------------
include = ["signoff/vellum_mfa.limits.toml", "signoff/vellum_mfa.sources.toml"]
design  = "designs/vellum_mfa.json"

[files]
synth = "build/vellum_mfa/synth/vellum_mfa.v"
def   = "build/vellum_mfa/place/vellum_mfa.def"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vellum_mfa.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vellum_mfa.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vellum_mfa.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "mfa_port"
lef  = "build/mfa_port/views/mfa_port.lef"
gds  = "build/mfa_port/views/mfa_port.gds"
lib  = { slow = "build/mfa_port/views/mfa_port_slow.lib", typical = "build/mfa_port/views/mfa_port_typical.lib", fast = "build/mfa_port/views/mfa_port_fast.lib" }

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
