# ---------------------------------------------------------------------------
# port_columns_join.tcl : groups joined before the placement's legalization
# ---------------------------------------------------------------------------
# Before the placement step's legalization, the buffers that its repair put
# on port nets join the port columns. Every other cell that the repair
# added, and that stands in a box of the strip or a channel, joins that
# box's group: belonging to no group, the placement repair's 998 new cells
# in the strip were legalized out of its boxes, to the band above it and to
# channel 0, up to 190 um from where the repair put them, and after routing
# five of their wires broke the slew limit at SS (trial on commit b0d53b4).
source $::env(FLOW_TOP)/port_group.tcl
join_port_columns
group_by_location
