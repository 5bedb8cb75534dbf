# ---------------------------------------------------------------------------
# port_columns_join.tcl : buffers of the port nets join the port columns
# ---------------------------------------------------------------------------
# Before the placement step's legalization, for the buffers that its repair
# put on port nets.
source $::env(FLOW_TOP)/port_group.tcl
join_port_columns
