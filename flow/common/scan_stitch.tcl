# ---------------------------------------------------------------------------
# scan_stitch.tcl : first placement hook, chains by location
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/scan.tcl
scan_stitch $::env(SCAN_CLOCK) $::env(SCAN_IN_PORT) $::env(SCAN_OUT_PORT) \
  $::env(SCAN_CHAINS) $::env(SCAN_MAX_LENGTH)
