# ---------------------------------------------------------------------------
# config.mk : layout flow settings of the line-port partition
# ---------------------------------------------------------------------------
# Read by the layout flow's makefile. Paths and the outline come from
# flow/mfa_port/mfa_port.mk on the command line.

# design
export PLATFORM                         = asap7
export DESIGN_NAME                      = mfa_port
export DESIGN_NICKNAME                  = mfa_port
export SDC_FILE                         = $(MFA_PORT_SDC)
export SYNTH_NETLIST_FILES              = $(MFA_PORT_NETLIST)

# libraries: slow corner, three thresholds, SRAM views
export CORNER                           = WC
export ASAP7_USE_VT                     = RVT LVT SLVT
export ADDITIONAL_LEFS                  = $(MFA_PORT_SRAM_LEFS)
export ADDITIONAL_LIBS                  = $(MFA_PORT_SRAM_LIBS)

# setup at the slow corner, hold at the fast one; the SRAMs have a
# typical view only, derated in the SDC
export CORNERS                          = slow fast
export SLOW_LIB_FILES                   = $(WC_NLDM_LIB_FILES) $(MFA_PORT_SRAM_LIBS)
export FAST_LIB_FILES                   = $(BC_NLDM_LIB_FILES) $(MFA_PORT_SRAM_LIBS)

# wire estimates, clock nets on M5
export LAYER_PARASITICS_FILE            = $(FLOW_PORT)/wire_rc.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER                = M2
export MAX_ROUTING_LAYER                = M6
export PRE_FLOORPLAN_TCL                = $(FLOW_COMMON)/dont_use.tcl
export POST_FLOORPLAN_TCL               = $(FLOW_COMMON)/scan_swap.tcl

# macros, keep-outs and taps (um)
export MACRO_PLACEMENT_TCL              = $(FLOW_PORT)/macros.tcl
export MACRO_WEST_BAND                  = 30
export MACRO_CHANNEL                    = 20
export MACRO_EAST_BAND_MIN              = 40
export MACRO_HALO                       = 2
export MIN_ROW_WIDTH                    = 14
export TAPCELL_TCL                      = $(FLOW_COMMON)/tapcell.tcl
export TAP_DISTANCE                     = 25

# supply grid (um)
export PDN_TCL                          = $(FLOW_PORT)/pdn.tcl
export PDN_M5_PITCH                     = 2.16
export PDN_M6_PITCH                     = 4.32

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL             = $(FLOW_PORT)/pins.tcl
export IO_PLACER_H                      = M4
export IO_PLACER_V                      = M5
export POST_GLOBAL_PLACE_SKIP_IO_TCL    = $(FLOW_COMMON)/scan_stitch.tcl
export PLACE_DENSITY_LB_ADDON           = 0.20
export GPL_TIMING_DRIVEN                = 1
export GPL_ROUTABILITY_DRIVEN           = 1
export TNS_END_PERCENT                  = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_COMMON)/dont_use.tcl

# scan
export SCAN_CLOCK                       = core_clk
export SCAN_ENABLE_PORT                 = scan_en
export SCAN_IN_PORT                     = scan_in
export SCAN_OUT_PORT                    = scan_out
export SCAN_CHAINS                      = 16
export SCAN_MAX_LENGTH                  = 400

# clock tree, routing and finishing, kept apart so that their changes
# leave the placement as it is
include $(FLOW_PORT)/route.mk
