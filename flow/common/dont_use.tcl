# ---------------------------------------------------------------------------
# dont_use.tcl : hook that bars the flow's excluded cells
# ---------------------------------------------------------------------------
# The layout flow bars these cells only in its placement and buffering
# steps. Its floorplan and post-placement timing repair also resize cells,
# so they get the same list from this hook.
set_dont_use $::env(DONT_USE_CELLS)
