# ---------------------------------------------------------------------------
# scan_stitch.tcl : first placement hook, top chains by clock
# ---------------------------------------------------------------------------
source $::env(FLOW_TOP)/scan.tcl

top_scan_stitch core_clk $::env(SCAN_CORE_FIRST) $::env(SCAN_CORE_CHAINS) $::env(SCAN_MAX_LENGTH)
top_scan_stitch pclk $::env(SCAN_APB_CHAIN) 1 $::env(SCAN_MAX_LENGTH)
