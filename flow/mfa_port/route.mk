# ---------------------------------------------------------------------------
# route.mk : settings of the stages after placement
# ---------------------------------------------------------------------------
# Included by config.mk. Times are in ps, lengths in um.

export MFA_PORT_CONSTRAINTS             = $(MFA_PORT_SDC)

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
export PRE_CTS_TCL                      = $(FLOW_PORT)/pre_cts.tcl
export POST_CTS_TCL                     = $(FLOW_PORT)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING           = 1
export CTS_MAX_SKEW                     = 20
export CTS_ARGS                         = -sink_clustering_enable -repair_clock_nets -max_skew $(CTS_MAX_SKEW)

# SRAM clock gates, see post_cts.tcl
export MFA_PORT_SRAM_GATE_LEVELS        = 3
export MFA_PORT_SRAM_GATE_BUFFER        = BUFx8_ASAP7_75t_R
export MFA_PORT_SRAM_CLOCK_BUFFER       = BUFx8_ASAP7_75t_R

# repair after the tree
export SETUP_SLACK_MARGIN               = 5
export HOLD_SLACK_MARGIN                = 10
