# ---------------------------------------------------------------------------
# route_post.tcl : routed database kept where nets stay open
# ---------------------------------------------------------------------------
# The flow stops on a route that leaves nets open before it writes the
# database. It is written here, so that the repair round, the final report
# and sign-off can still count the markers and time what was routed.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
