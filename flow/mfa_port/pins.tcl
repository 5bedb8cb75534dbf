# ---------------------------------------------------------------------------
# pins.tcl : pin sides and order of the line-port partition
# ---------------------------------------------------------------------------
# Data enters west (line_*) and leaves east (tdm_*). Everything else is on
# the north edge, toward the top's distribution channel. The placer chooses
# the place of each group along its edge. The line pins stay between the
# two corner SRAMs, in front of the west band logic.

source $::env(FLOW_COMMON)/pin_util.tcl

# west edge: line side
pin_edge left  [ports_by_index {line_data[*] line_valid line_sof}] [free_stretch left]
pin_group      [ports_by_index {line_data[*]}]

# east edge: slot switch side
pin_edge right [ports_by_index {tdm_*}]
pin_group      [ports_by_index {tdm_data[*]}]
pin_group      [ports_by_index {tdm_slot[*]}]
pin_group      [ports_by_index {tdm_trib[*]}]
pin_group      [ports_by_index {tdm_class[*]}]
pin_group      [ports_by_index {tdm_jc_*}]

# north edge: clock, reset, system timing, configuration, alarms and test
set north [ports_except [concat [ports_by_index {line_*}] [ports_by_index {tdm_*}]]]
pin_edge top $north
pin_group [ports_by_index {cfg_addr[*]}]
pin_group [ports_by_index {cfg_wdata[*]}]
pin_group [ports_by_index {cfg_rdata[*]}]
pin_group [ports_by_index {scan_in[*]}]
pin_group [ports_by_index {scan_out[*]}]
