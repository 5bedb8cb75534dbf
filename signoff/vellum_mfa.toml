# ---------------------------------------------------------------------------
# vellum_mfa.toml : sign-off configuration of the top level
# ---------------------------------------------------------------------------
include = ["signoff/vellum_mfa.limits.toml", "signoff/vellum_mfa.sources.toml"]
design  = "designs/vellum_mfa.json"

# Eight partitions read flat make every tool of the top several times slower
# than at the partition, so each time-out is tripled.
patience = 3

[files]
synth = "build/vellum_mfa/synth/vellum_mfa.v"
def   = "build/vellum_mfa/final/vellum_mfa.def"
gds   = "build/vellum_mfa/final/vellum_mfa.gds"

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
# Power
# ---------------------------------------------------------------------------
# The feed points are in vellum_mfa.sources.toml. Each partition counts with
# the power of its own run, which holds its SRAMs' power, so no SRAM power is
# entered at this level.
[power]
from_ns = "full_load_start_ns"
to_ns   = "full_load_end_ns"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
# Every register is a 32-bit word, so the bridge takes apb_paddr[15:2] and
# the byte address bits are ignored.
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so apb_paddr[1:0] are ignored"

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "presetn"]
modes  = ["func"]
reason = "each reset asserts at once and is released through its own two-stage reset synchronizer"

# The reset synchronizers are not scan flops and no test mode bypasses
# them, so the test modes see the same structure.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "presetn"]
modes  = ["shift", "capture"]
reason = "the reset synchronizers stay out of the scan chains and have no test bypass"

# ---------------------------------------------------------------------------
# APB bridge
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.bridge_req", "u_apb_slave.flag_ack"]
reason = "request and reset-flag acknowledge from pclk, each into a two-stage sync_cell on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge_core.core_ack", "u_bridge_core.core_flag"]
reason = "acknowledge and reset flag from core_clk, each into a two-stage sync_cell on pclk"

[[crossing]]
scheme   = "qualified"
from     = ["u_apb_slave.bridge_write", "u_apb_slave.bridge_addr", "u_apb_slave.bridge_wdata"]
gated_by = ["u_bridge_core.u_req_sync.stage2"]
reason   = "request data are held from a pclk cycle before the request rises and are taken on the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_bridge_core.core_rdata"]
gated_by = ["u_apb_slave.u_ack_sync.stage2", "u_apb_slave.u_flag_sync.stage2"]
reason   = "read data are held while the acknowledge is high and are taken on the synchronized acknowledge"

