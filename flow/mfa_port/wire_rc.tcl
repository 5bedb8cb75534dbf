# ---------------------------------------------------------------------------
# wire_rc.tcl : wire estimates, clock nets on M5
# ---------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire is an average of 51 ohm/um. Clock nets are
# routed on M5 (19 ohm/um), so the tree is built and timed with M5.
set_wire_rc -clock -layer M5
