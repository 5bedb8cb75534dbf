# ---------------------------------------------------------------------------
# config.mk : layout flow settings of the top level
# ---------------------------------------------------------------------------
# Read by the layout flow's makefile. Paths come from
# flow/vellum_mfa/vellum_mfa.mk on the command line.

# design
export PLATFORM            = asap7
export DESIGN_NAME         = vellum_mfa
export DESIGN_NICKNAME     = vellum_mfa
export SDC_FILE            = $(VELLUM_SDC)
export SYNTH_NETLIST_FILES = $(VELLUM_NETLIST)

# libraries: three thresholds, partition views at the slow and fast corners
export CORNER              = WC
export ASAP7_USE_VT        = RVT LVT SLVT
export ADDITIONAL_LEFS     = $(MFA_PORT_LEF)
export ADDITIONAL_LIBS     = $(MFA_PORT_LIB)
export CORNERS             = WC BC
export WC_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(MFA_PORT_LIB)
export BC_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(MFA_PORT_FAST_LIB)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export POST_FLOORPLAN_TCL  = $(FLOW_TOP)/scan_swap.tcl

# partition column (um); channels at the 10 um limit, since global routing
# of 8 um channels and 5 um side channels overflowed by 30,000 tracks
export TOP_PORTS           = 8
export TOP_STRIP_HEIGHT    = 30
export TOP_CHANNEL         = 10
export TOP_SIDE_CHANNEL    = 10
export TOP_MACRO_GRID      = 0.096 0.048
export TOP_FEED_WIDTH      = 80
export TOP_RELAY_GAP       = 4
export TOP_RELAY_MIN_WIDTH = 20
export TOP_RELAY_END_MARGIN = 8
export TOP_RELAYS_PER_CHANNEL = 2
export TOP_PORT_COLUMN     = 3
export MACRO_PLACEMENT_TCL = $(FLOW_TOP)/macros.tcl

# The die is the core, sized from the partition's abstract.
TOP_OUTLINE := $(shell python3 $(FLOW_TOP)/outline.py --lef $(MFA_PORT_LEF) \
  --count $(TOP_PORTS) --strip $(TOP_STRIP_HEIGHT) --channel $(TOP_CHANNEL) \
  --side $(TOP_SIDE_CHANNEL) --macro-grid $(TOP_MACRO_GRID))
ifeq ($(TOP_OUTLINE),)
  $(error config.mk: no outline from $(MFA_PORT_LEF))
endif
export DIE_AREA            = $(TOP_OUTLINE)
export CORE_AREA           = $(TOP_OUTLINE)

# The side channels keep their short rows, which hold the port buffers, so
# the row halo is small and rows down to 2 um wide get taps.
export MACRO_HALO          = 0.5
export MACRO_ROWS_HALO_X   = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO)
export MIN_ROW_WIDTH       = 2
export TAPCELL_TCL         = $(FLOW_COMMON)/tapcell.tcl
export TAP_DISTANCE        = 25

# supply grid (um)
export PDN_TCL             = $(FLOW_TOP)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_TOP)/grid_check.tcl
export PDN_M5_PITCH        = 10.8
export PDN_M6_PITCH        = 4.32
export PDN_M7_WIDTH        = 0.544
export PDN_M7_PITCH        = 10.8
export PDN_M7_OFFSET       = 2.0
export PDN_MESH_WIDTH      = 1.6
export PDN_MESH_PITCH      = 10
export TOP_BUMP_PITCH      = 50

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL   = $(FLOW_TOP)/pins.tcl
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Global placement changes no cells: its own buffering, done while the cells
# still moved, left buffer chains that climbed from channel 3 to channel 5
# and back on their way to the strip (run 31, 1.6 ns of buffers on one
# read-back path). The placement repair buffers the placed nets instead.
export GPL_KEEP_OVERFLOW      = 0
export TNS_END_PERCENT        = 100
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_TOP)/scan_stitch.tcl

# The line and slot switch ports are buffered before placement, and their
# buffers alone may stand in the side columns (port_columns.tcl); every
# later buffer on a port net joins them before each legalization.
export DONT_BUFFER_PORTS      = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_TOP)/port_columns.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_TOP)/port_columns_free.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_TOP)/port_columns_join.tcl

# scan: chains 128 to 135 on core_clk and 136 on pclk, with the synchronizer
# flops kept out by their stage names
export SCAN_ENABLE_PORT       = scan_en
export SCAN_IN_PORT           = scan_in
export SCAN_OUT_PORT          = scan_out
export SCAN_CORE_FIRST        = 128
export SCAN_CORE_CHAINS       = 8
export SCAN_APB_CHAIN         = 136
export SCAN_MAX_LENGTH        = 400
export SCAN_EXCLUDE           = _sync\.stage[12]

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The core clock's trunk and taps are built by the hook, the tree builder
# adds only the leaf trees, and the hook then sets each tap's delay chain
# to the partition's insertion delay from its Liberty view. Timing is
# repaired in the hook, after the SDC is read again with the tree built.
export PRE_CTS_TCL            = $(FLOW_TOP)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_TOP)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 25
export CTS_CLOCK_LAYER        = M5
export CLOCK_TRUNK_CELL       = BUFx16f_ASAP7_75t_R
# Each tap's delay chain stands in for the partition's own tree, and the
# top's registers should keep to the partitions' at both corners. The
# partition's tree carries more wire, whose delay is the same at SS and FF,
# so it slows less from FF to SS than a chain of gates. With RVT stages
# (BUFx2_ASAP7_75t_R, 0.56 of their SS delay at FF) the chains tuned to the
# partitions at SS left the partitions' port registers 3.7 ps before the
# top's mean at SS and 24.3 ps after it at FF, and up to 44.5 ps after it
# (flat timing, run 41). SLVT stages keep 0.62 of their SS delay at FF (the
# libraries' tables at their least load), which sets the top's registers
# about 14 ps later at FF for the same arrival at SS. The stage count
# starts near the RVT chain's delay (CLOCK_STAGE_PS is one stage's delay
# with its wire), and the chains are tuned from there as before.
export CLOCK_CHAIN_CELL       = BUFx2_ASAP7_75t_SL
export CLOCK_CHAIN_STAGES     = 14
export CLOCK_STAGE_PS         = 17
# Extra make-up stages for every tap but the strip's. Two were needed while
# the strip's clock cells stood outside its boxes (run 31); with them in
# place the strip no longer lags, and the two stages only added 170 ps of
# latency and its derate to every port path (run 33: line inputs 22 ps
# short at SS).
export CLOCK_STRIP_LEAD       = 0
export CLOCK_TRIM_CELL        = BUFx8_ASAP7_75t_R
export CLOCK_TRIM_PS          = 30
export CLOCK_TRUNK_LAYERS     = M6-M7
export HOLD_SLACK_MARGIN      = 15
export SCAN_ENABLE_SPINE_X    = 175
export TEST_MODE_SPINE_X      = 180
export PORT_BUFFER_CELL       = BUFx4_ASAP7_75t_R
export SETUP_SLACK_MARGIN     = 0

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_TOP)/grt_post.tcl
# The repair on global routes buffered 22,000 nets for edges over the
# partitions, which took global routing from 12,800 tracks over to 166,000.
# Timing is repaired after detailed routing instead, on extracted wires.
export SKIP_INCREMENTAL_REPAIR = 1
# Global routing goes on past overflow, which it counts largely in the
# partitions' edge cells, and detailed routing is bounded in time, so that
# a route that does not close still reaches sign-off with its markers.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion
export DETAILED_ROUTE_ARGS    = -droute_end_iter 30 -droute_time_limit 2700 -drc_report_iter_step 5 -verbose 1
export POST_DETAIL_ROUTE_TCL  = $(FLOW_TOP)/route_post.tcl

# The drop analysis is the sign-off's, fed at the bumps; the flow's own
# analysis stops on the mesh layers, which the platform gives no resistance.
export PWR_NETS_VOLTAGES      =
export GND_NETS_VOLTAGES      =

# The partition's GDS holds the SRAMs as empty cells, and it is merged only
# once the partition has written it.
export ADDITIONAL_GDS         = $(wildcard $(MFA_PORT_GDS))
export GDS_ALLOW_EMPTY        = fakeram.*$(if $(wildcard $(MFA_PORT_GDS)),,|mfa_port)
