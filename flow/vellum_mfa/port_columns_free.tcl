# ---------------------------------------------------------------------------
# port_columns_free.tcl : port buffers free for sizing after placement
# ---------------------------------------------------------------------------
source $::env(FLOW_TOP)/port_group.tcl
free_port_columns
