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

# libraries: slow corner, three thresholds, partition views
export CORNER              = WC
export ASAP7_USE_VT        = RVT LVT SLVT
export ADDITIONAL_LEFS     = $(MFA_PORT_LEF)
export ADDITIONAL_LIBS     = $(MFA_PORT_LIB)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# partition column (um)
export TOP_PORTS           = 8
export TOP_STRIP_HEIGHT    = 30
export TOP_CHANNEL         = 8
export TOP_SIDE_CHANNEL    = 5
export TOP_FEED_WIDTH      = 40
export MACRO_PLACEMENT_TCL = $(FLOW_TOP)/macros.tcl

# The die is the core, sized from the partition's abstract.
TOP_OUTLINE := $(shell python3 $(FLOW_TOP)/outline.py --lef $(MFA_PORT_LEF) \
  --count $(TOP_PORTS) --strip $(TOP_STRIP_HEIGHT) --channel $(TOP_CHANNEL) \
  --side $(TOP_SIDE_CHANNEL))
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
export TNS_END_PERCENT        = 100
