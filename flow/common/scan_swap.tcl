# ---------------------------------------------------------------------------
# scan_swap.tcl : floorplan hook, flops to scan flops
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/scan.tcl
scan_swap $::env(SCAN_ENABLE_PORT)
