# ---------------------------------------------------------------------------
# scan_swap.tcl : floorplan hook, top flops to scan flops
# ---------------------------------------------------------------------------
source $::env(FLOW_TOP)/scan.tcl
top_scan_swap $::env(SCAN_ENABLE_PORT) $::env(SCAN_EXCLUDE)
