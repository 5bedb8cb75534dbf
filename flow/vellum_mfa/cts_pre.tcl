# ---------------------------------------------------------------------------
# cts_pre.tcl : clock wire estimate before the tree
# ---------------------------------------------------------------------------
# The trunk runs up the column on M5 and above, whose resistance is about a
# third of the platform's clock wire estimate.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_TOP)/clock_trunk.tcl
