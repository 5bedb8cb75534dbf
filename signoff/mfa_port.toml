# ---------------------------------------------------------------------------
# mfa_port.toml : sign-off configuration of the line-port partition
# ---------------------------------------------------------------------------
include = "signoff/mfa_port.limits.toml"
design  = "designs/mfa_port.json"

[files]
synth = "build/mfa_port/synth/mfa_port.v"
def   = "build/mfa_port/final/mfa_port.def"
gds   = "build/mfa_port/final/mfa_port.gds"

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
# The line budget is derived in the same section from what the top delivers.
[[timing.port]]
name      = ["line_*"]
modes     = ["func"]
input_ns  = [-0.040, 0.520]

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
# Structure
# ---------------------------------------------------------------------------
# The low three slot bits of each lane are the lane number modulo 8, gated
# by the payload flag of its group (slot tagger, lane tags), so every bit
# that is 0 in that number is a constant 0.
[[allow]]
what   = "constant_output"
names  = [
  "tdm_slot[0]", "tdm_slot[1]", "tdm_slot[2]", "tdm_slot[8]", "tdm_slot[9]",
  "tdm_slot[14]", "tdm_slot[16]", "tdm_slot[23]", "tdm_slot[28]",
  "tdm_slot[29]", "tdm_slot[36]", "tdm_slot[42]", "tdm_slot[56]",
  "tdm_slot[57]", "tdm_slot[58]", "tdm_slot[64]", "tdm_slot[65]",
  "tdm_slot[70]", "tdm_slot[72]", "tdm_slot[79]", "tdm_slot[84]",
  "tdm_slot[85]", "tdm_slot[92]", "tdm_slot[98]"
]
reason = "a lane's low slot bits are its lane number modulo 8, so its zero bits are tied low"

# The port registers are at most 17 bits wide, so the partition reads only
# cfg_wdata[16:0] of the configuration bus.
[[allow]]
what   = "unread_input"
names  = [
  "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]",
  "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]",
  "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]",
  "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"
]
reason = "the port registers are at most 17 bits wide and read cfg_wdata[16:0] only"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "every clock gate takes scan_en as its test enable, open in shift and following its functional enable in capture, which the scan flops control, so nothing in the partition needs test_mode; the port is kept so that every level has the same test ports"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# Power and drop are taken over the full-load window of the workload run,
# which leaves out the configuration before it.
[power]
from_ns = "full_load_start_ns"
to_ns   = "full_load_end_ns"

# SRAM power, Vellum-MFA specification, section 7.1. A bank at 0.3639
# accesses a cycle draws 1.456 mW, of which its view already gives 1.287 mW
# over the window (clock and pin energies and leakage), so only the
# difference is added. The 128x64 views give 0.134 mW each, mostly leakage,
# above the 0.001 and 0.002 mW of their rates, so they take no entry.
macro_mw.fakeram_256x128 = 0.169

# ---------------------------------------------------------------------------
# SRAM enable bench
# ---------------------------------------------------------------------------
# Binds probes to the SRAM models and the partitions, which the main bench
# may not do, and runs the cases that enable every SRAM in every way.
[[extra_bench]]
top      = "vellum_mfa_sram_tb"
files    = ["tb/mfa_tb_pkg.sv", "tb/vellum_mfa_tb.sv", "tb/sram_probe.sv", "tb/partition_probe.sv", "tb/sram_enable_tb.sv"]
plusargs = ["+test=peak", "+test=power", "+test=port_enable", "+test=core_reset", "+test=mbist", "+test=sram_enables"]
