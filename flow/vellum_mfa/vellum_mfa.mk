# ---------------------------------------------------------------------------
# vellum_mfa.mk : synthesis, placement and checks of the top level
# ---------------------------------------------------------------------------

FLOW_TOP       := flow/vellum_mfa
VELLUM_BUILD   := build/vellum_mfa
VELLUM_SDC     := constraints/vellum_mfa.sdc
VELLUM_NETLIST := $(VELLUM_BUILD)/synth/vellum_mfa.v
VELLUM_DEF     := $(VELLUM_BUILD)/place/vellum_mfa.def
VELLUM_PLACED  := $(VELLUM_BUILD)/place/vellum_mfa.v
VELLUM_IMAGE   := doc/img/vellum_mfa_place.png
VELLUM_SOURCES := signoff/vellum_mfa.sources.toml
VELLUM_THREADS ?= 4
VELLUM_ROUTE_THREADS ?= 8

# The partition's own files stay in the list: its Liberty cell takes the
# place of its RTL in synthesis.
VELLUM_RTL     ?= $(shell $(PYTHON) $(FLOW_COMMON)/rtl_files.py --top vellum_mfa $(wildcard rtl/*.sv))

# partition views, written by the partition's flow
MFA_PORT_VIEWS ?= build/mfa_port/views
MFA_PORT_LEF   ?= $(MFA_PORT_VIEWS)/mfa_port.lef
MFA_PORT_LIB   ?= $(MFA_PORT_VIEWS)/mfa_port.lib
MFA_PORT_FAST_LIB ?= $(MFA_PORT_VIEWS)/mfa_port_fast.lib
MFA_PORT_GDS   ?= $(MFA_PORT_VIEWS)/mfa_port.gds

# The reset synchronizers are the only registers with an asynchronous clear,
# so the top frees the kit's one flop that has it.
VELLUM_DONT_USE := $(filter-out DFFASRHQN*,$(KIT_DONT_USE))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# The partition is a macro here: its Liberty view stands where the SRAM
# views stand in the partition's own synthesis.
.PHONY: synth-vellum_mfa
synth-vellum_mfa: $(VELLUM_NETLIST)

$(VELLUM_BUILD)/synth/inputs.sha: FORCE
	@STAMP_VALUES='$(KIT_VT) $(VELLUM_DONT_USE) $(SYNTH_LEAK_PRICE) $(SYNTH_EFFORT)' \
	  $(FLOW_COMMON)/stamp.sh $@ $(VELLUM_RTL) $(VELLUM_SDC) $(MFA_PORT_LIB) $(TOOLS_DIR)/synth.tcl \
	  $(TOOLS_DIR)/tools.mk $(FLOW_COMMON)/asap7.mk

$(VELLUM_NETLIST): KIT_SRAM_LIBS := $(MFA_PORT_LIB)
$(VELLUM_NETLIST): KIT_DONT_USE := $(VELLUM_DONT_USE)
$(VELLUM_NETLIST): TOOL_THREADS := $(VELLUM_THREADS)
$(VELLUM_NETLIST): $(VELLUM_BUILD)/synth/inputs.sha
	$(call synthesize,vellum_mfa,$(VELLUM_RTL),$(VELLUM_SDC),$(VELLUM_BUILD)/synth,$@.tmp)
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Floorplan and placement
# ---------------------------------------------------------------------------
VELLUM_ORFS    := $(abspath $(VELLUM_BUILD)/orfs)
VELLUM_RESULTS := $(VELLUM_ORFS)/results/asap7/vellum_mfa/base
VELLUM_LIBS     = $(KIT_SS_LIBS) $(MFA_PORT_LIB)

VELLUM_REPORTS := $(abspath $(VELLUM_BUILD)/reports)

VELLUM_FLOW_FILES := $(FLOW_TOP)/config.mk $(FLOW_TOP)/outline.py \
                     $(addprefix $(FLOW_TOP)/,macros.tcl pins.tcl pdn.tcl grid_check.tcl scan.tcl \
                       scan_swap.tcl scan_stitch.tcl place_report.tcl port_columns.tcl \
                       port_columns_free.tcl port_columns_join.tcl port_group.tcl) \
                     $(addprefix $(FLOW_COMMON)/,floorplan_util.tcl pin_util.tcl tapcell.tcl scan.tcl \
                       stage_report.tcl asap7.mk) \
                     $(TOOLS_DIR)/tools.mk

# The die follows from the partition's LEF in config.mk. The netlist and SDC
# are handed over as the flow's own synthesis results, marked old so that
# the flow never synthesizes.
VELLUM_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_TOP)/config.mk) \
  WORK_HOME=$(VELLUM_ORFS) FLOW_VARIANT=base \
  OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(VELLUM_THREADS) \
  FLOW_COMMON=$(abspath $(FLOW_COMMON)) FLOW_TOP=$(abspath $(FLOW_TOP)) \
  VELLUM_SDC=$(abspath $(VELLUM_SDC)) VELLUM_NETLIST=$(abspath $(VELLUM_NETLIST)) \
  MFA_PORT_LEF=$(abspath $(MFA_PORT_LEF)) MFA_PORT_LIB=$(abspath $(MFA_PORT_LIB)) \
  MFA_PORT_FAST_LIB=$(abspath $(MFA_PORT_FAST_LIB)) MFA_PORT_GDS=$(abspath $(MFA_PORT_GDS)) \
  VELLUM_REPORTS=$(VELLUM_REPORTS) DONT_USE_CELLS='$(VELLUM_DONT_USE)' \
  -o $(VELLUM_RESULTS)/1_2_yosys.v -o $(VELLUM_RESULTS)/1_2_yosys.sdc

.PHONY: place-vellum_mfa
place-vellum_mfa: $(VELLUM_DEF)

$(VELLUM_BUILD)/place/inputs.sha: $(VELLUM_NETLIST) FORCE
	@STAMP_VALUES='$(VELLUM_DONT_USE) $(VELLUM_THREADS)' \
	  $(FLOW_COMMON)/stamp.sh $@ $(VELLUM_NETLIST) $(VELLUM_SDC) $(MFA_PORT_LEF) $(MFA_PORT_LIB) \
	  $(MFA_PORT_FAST_LIB) $(VELLUM_FLOW_FILES)

# Every stage is redone from the netlist when any input changes.
$(VELLUM_DEF): $(VELLUM_BUILD)/place/inputs.sha
	rm -rf $(VELLUM_ORFS) $(VELLUM_BUILD)/place/reports $(VELLUM_BUILD)/place/report.log \
	  $(VELLUM_REPORTS) $(VELLUM_BUILD)/final
	mkdir -p $(VELLUM_RESULTS) $(VELLUM_BUILD)/place/reports $(VELLUM_REPORTS)
	cp $(VELLUM_NETLIST) $(VELLUM_RESULTS)/1_2_yosys.v
	cp $(VELLUM_SDC) $(VELLUM_RESULTS)/1_2_yosys.sdc
	$(VELLUM_LAYOUT) place > $(VELLUM_BUILD)/place/layout.log 2>&1 \
	  || { tail -30 $(VELLUM_BUILD)/place/layout.log; exit 1; }
	for stage in 3_3_place_gp 3_4_place_resized 3_5_place_dp; do \
	  env RESULTS_DIR=$(VELLUM_RESULTS) STAGE=$$stage SDC_FILE=$(abspath $(VELLUM_SDC)) \
	  LIB_FILES='$(VELLUM_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) REPORTS=$(VELLUM_BUILD)/place/reports \
	  $$( [ $$stage != 3_5_place_dp ] || echo DEF_OUT=$@.tmp NETLIST_OUT=$(VELLUM_PLACED) ) \
	  $(ROUTER_EXE) -no_splash -threads $(VELLUM_THREADS) -exit $(FLOW_COMMON)/stage_report.tcl \
	  >> $(VELLUM_BUILD)/place/report.log 2>&1 || { tail -30 $(VELLUM_BUILD)/place/report.log; exit 1; }; \
	done
	RESULTS_DIR=$(VELLUM_RESULTS) STAGE=3_5_place_dp FLOW_COMMON=$(FLOW_COMMON) \
	  $(ROUTER_EXE) -no_splash -exit $(FLOW_TOP)/place_report.tcl > $(VELLUM_BUILD)/place/floorplan.log 2>&1 \
	  || { tail -20 $(VELLUM_BUILD)/place/floorplan.log; exit 1; }
	grep '^place:' $(VELLUM_BUILD)/place/floorplan.log | tee $(VELLUM_BUILD)/place/reports/floorplan.txt
	cat $(VELLUM_BUILD)/place/reports/timing_summary.txt
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
.PHONY: check-vellum_mfa
check-vellum_mfa: $(VELLUM_DEF)
	RESULTS_DIR=$(VELLUM_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIB_FILES='$(VELLUM_LIBS)' SDC_FILE=$(abspath $(VELLUM_SDC)) \
	  STAGE=3_5_place_dp REPORTS=$(VELLUM_BUILD)/place/reports \
	  $(ROUTER_EXE) -no_splash -threads $(VELLUM_THREADS) -exit $(FLOW_COMMON)/flow_checks.tcl \
	  > $(VELLUM_BUILD)/place/checks.log 2>&1; \
	  status=$$?; grep '^check:' $(VELLUM_BUILD)/place/checks.log; \
	  if [ $$status -ne 0 ]; then tail -20 $(VELLUM_BUILD)/place/checks.log; exit 1; fi

# CI places only the partition, so the top's constraints are held on its
# synthesized netlist, linked to the views of the placed partition.
.PHONY: early-vellum_mfa
early-vellum_mfa: views-mfa_port
	$(MAKE) --no-print-directory $(VELLUM_NETLIST)
	signoff run signoff/vellum_mfa.toml --early $(VELLUM_NETLIST) --out build/signoff/vellum_mfa.early

# ---------------------------------------------------------------------------
# Clock tree, routing, repair round and final views
# ---------------------------------------------------------------------------
# Each stage goes on from the layout flow's database of the one before.
VELLUM_FINAL   := $(VELLUM_BUILD)/final
VELLUM_ROUTED  := $(VELLUM_FINAL)/vellum_mfa.def
VELLUM_GDS     := $(VELLUM_FINAL)/vellum_mfa.gds

# fill and decap cells of every threshold flavour in use, as the flow has them
VELLUM_FILL_CELLS := $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 \
                       DECAPx4 DECAPx6 DECAPx10))

# Margins of the repair round (ps). Sign-off read the round's route of run
# 32 33 ps worse in setup than the round did. A hold margin of 30 ps took
# 2,335 hold buffers and overflowed the incremental global route.
VELLUM_ECO_SETUP_MARGIN ?= 30
VELLUM_ECO_HOLD_MARGIN ?= 15
# Ends within this setup slack (ps) after the round's own route take the
# fastest flavour on their paths (eco.tcl).
VELLUM_ECO_CLOSING_MARGIN ?= 3
# Setup and hold (ps) that the partitions' clock stages aim to leave the
# line inputs (eco_fixes.tcl).
VELLUM_ECO_LINE_TARGET ?= 6

VELLUM_STAGE_ENV = RESULTS_DIR=$(VELLUM_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_TOP=$(abspath $(FLOW_TOP)) VELLUM_SDC=$(abspath $(VELLUM_SDC)) VELLUM_REPORTS=$(VELLUM_REPORTS) \
  MFA_PORT_LIB=$(abspath $(MFA_PORT_LIB)) CORNERS='WC BC' \
  WC_LIB_FILES='$(KIT_SS_LIBS) $(abspath $(MFA_PORT_LIB))' \
  BC_LIB_FILES='$(KIT_FF_LIBS) $(abspath $(MFA_PORT_FAST_LIB))' \
  DONT_USE_CELLS='$(VELLUM_DONT_USE)' RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  RCX_EXE=openroad FLOW_COMMON=$(abspath $(FLOW_COMMON)) \
  RCX_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEFS) $(abspath $(MFA_PORT_LEF))' \
  SETUP_SLACK_MARGIN=$(VELLUM_ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(VELLUM_ECO_HOLD_MARGIN) \
  CLOSING_SLACK_MARGIN=$(VELLUM_ECO_CLOSING_MARGIN) LINE_WINDOW_TARGET=$(VELLUM_ECO_LINE_TARGET) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
  FILL_CELLS='$(VELLUM_FILL_CELLS)'

.PHONY: cts-vellum_mfa grt-vellum_mfa route-vellum_mfa eco-vellum_mfa final-vellum_mfa
cts-vellum_mfa: $(VELLUM_RESULTS)/4_cts.odb
grt-vellum_mfa: $(VELLUM_RESULTS)/5_1_grt.odb
route-vellum_mfa: $(VELLUM_RESULTS)/5_route.odb
eco-vellum_mfa: $(VELLUM_RESULTS)/6_1_fill.odb
final-vellum_mfa: $(VELLUM_ROUTED)

# Each stage is redone when the content of its inputs changes: the
# database of the stage before, the stage's own scripts and its thread
# count. Routing and what follows take more threads than placement.
vellum_stamp = @STAMP_VALUES='$(2) $(VELLUM_DONT_USE)' $(FLOW_COMMON)/stamp.sh $@ $(1) \
  $(FLOW_TOP)/config.mk $(VELLUM_SDC)

$(VELLUM_BUILD)/stamps/cts.sha: $(VELLUM_DEF) FORCE
	$(call vellum_stamp,$(VELLUM_DEF) $(addprefix $(FLOW_TOP)/,cts_pre.tcl clock_trunk.tcl cts_post.tcl ports.tcl report.tcl port_group.tcl),$(VELLUM_THREADS))

$(VELLUM_BUILD)/stamps/grt.sha: $(VELLUM_RESULTS)/4_cts.odb FORCE
	$(call vellum_stamp,$(VELLUM_RESULTS)/4_cts.odb $(FLOW_TOP)/grt_post.tcl,$(VELLUM_ROUTE_THREADS))

$(VELLUM_BUILD)/stamps/route.sha: $(VELLUM_RESULTS)/5_1_grt.odb FORCE
	$(call vellum_stamp,$(VELLUM_RESULTS)/5_1_grt.odb $(FLOW_TOP)/route_post.tcl,$(VELLUM_ROUTE_THREADS))

$(VELLUM_BUILD)/stamps/eco.sha: $(VELLUM_RESULTS)/5_route.odb FORCE
	$(call vellum_stamp,$(VELLUM_RESULTS)/5_route.odb $(FLOW_TOP)/eco.tcl $(FLOW_TOP)/eco_fixes.tcl $(FLOW_TOP)/report.tcl $(FLOW_TOP)/net_names.tcl $(FLOW_TOP)/port_group.tcl $(FLOW_COMMON)/rcx_spef.tcl $(MFA_PORT_LEF),$(VELLUM_ROUTE_THREADS) $(VELLUM_ECO_SETUP_MARGIN) $(VELLUM_ECO_HOLD_MARGIN) $(VELLUM_ECO_CLOSING_MARGIN) $(VELLUM_ECO_LINE_TARGET))

$(VELLUM_BUILD)/stamps/final.sha: $(VELLUM_RESULTS)/6_1_fill.odb FORCE
	$(call vellum_stamp,$(VELLUM_RESULTS)/6_1_fill.odb $(wildcard $(MFA_PORT_GDS)),$(VELLUM_ROUTE_THREADS))

$(VELLUM_RESULTS)/4_cts.odb: $(VELLUM_BUILD)/stamps/cts.sha
	rm -f $(VELLUM_RESULTS)/4_* $(VELLUM_RESULTS)/5_* $(VELLUM_RESULTS)/6_*
	$(VELLUM_LAYOUT) cts > $(VELLUM_BUILD)/cts.log 2>&1 || { tail -30 $(VELLUM_BUILD)/cts.log; exit 1; }
	cat $(VELLUM_REPORTS)/4_2_cts.clock.txt
	cat $(VELLUM_REPORTS)/timing_summary.txt

$(VELLUM_RESULTS)/5_1_grt.odb: $(VELLUM_BUILD)/stamps/grt.sha
	rm -f $(VELLUM_RESULTS)/5_* $(VELLUM_RESULTS)/6_*
	$(VELLUM_LAYOUT) NUM_CORES=$(VELLUM_ROUTE_THREADS) grt > $(VELLUM_BUILD)/grt.log 2>&1 || { tail -30 $(VELLUM_BUILD)/grt.log; exit 1; }
	grep -E 'overflow|Overflow' $(VELLUM_BUILD)/grt.log | tail -4 || true
	cat $(VELLUM_REPORTS)/timing_summary.txt

# A route that leaves markers or open nets still goes on to the repair
# round and the final report, which count them.
$(VELLUM_RESULTS)/5_route.odb: $(VELLUM_BUILD)/stamps/route.sha
	rm -f $(VELLUM_RESULTS)/5_2_* $(VELLUM_RESULTS)/5_3_* $(VELLUM_RESULTS)/5_route* $(VELLUM_RESULTS)/6_*
	$(VELLUM_LAYOUT) NUM_CORES=$(VELLUM_ROUTE_THREADS) do-5_2_route > $(VELLUM_BUILD)/route.log 2>&1 || test -f $(VELLUM_RESULTS)/5_2_route.odb \
	  || { tail -30 $(VELLUM_BUILD)/route.log; exit 1; }
	grep -E 'violations are left|Number of violations' $(VELLUM_BUILD)/route.log | tail -2 || true
	$(VELLUM_LAYOUT) NUM_CORES=$(VELLUM_ROUTE_THREADS) do-5_3_fillcell do-5_route do-5_route.sdc >> $(VELLUM_BUILD)/route.log 2>&1 \
	  || { tail -30 $(VELLUM_BUILD)/route.log; exit 1; }

$(VELLUM_RESULTS)/6_1_fill.odb: $(VELLUM_BUILD)/stamps/eco.sha
	rm -f $(VELLUM_RESULTS)/6_*
	$(VELLUM_STAGE_ENV) $(ROUTER_EXE) -no_splash -threads $(VELLUM_ROUTE_THREADS) -exit $(FLOW_TOP)/eco.tcl \
	  > $(VELLUM_BUILD)/eco.log 2>&1 || { tail -30 $(VELLUM_BUILD)/eco.log; exit 1; }
	cat $(VELLUM_REPORTS)/timing_summary.txt

# The final report writes the DEF and netlist, and the GDS takes in the
# partition's own GDS where it exists. Its extraction refuses a route with
# shorts after the DEF is written, and sign-off then extracts on its own.
# The GDS is copied with the stream's dates cleared, as the partition's is.
$(VELLUM_ROUTED): $(VELLUM_BUILD)/stamps/final.sha
	rm -f $(VELLUM_RESULTS)/6_final* $(VELLUM_RESULTS)/6_report*
	$(VELLUM_LAYOUT) NUM_CORES=$(VELLUM_ROUTE_THREADS) do-6_report > $(VELLUM_BUILD)/final.log 2>&1 || test -f $(VELLUM_RESULTS)/6_final.def \
	  || { tail -30 $(VELLUM_BUILD)/final.log; exit 1; }
	$(VELLUM_LAYOUT) NUM_CORES=$(VELLUM_ROUTE_THREADS) do-6_final.sdc do-gds >> $(VELLUM_BUILD)/final.log 2>&1 \
	  || { tail -30 $(VELLUM_BUILD)/final.log; exit 1; }
	mkdir -p $(VELLUM_FINAL)
	cp $(VELLUM_RESULTS)/6_final.v $(VELLUM_FINAL)/vellum_mfa.v
	cp $(VELLUM_RESULTS)/6_final.odb $(VELLUM_FINAL)/vellum_mfa.odb
	$(PYTHON) $(FLOW_COMMON)/gds_dates.py $(VELLUM_RESULTS)/6_final.gds $(VELLUM_GDS)
	cp $(VELLUM_RESULTS)/6_final.def $@

.PHONY: layout-vellum_mfa
layout-vellum_mfa: $(VELLUM_ROUTED)

# ---------------------------------------------------------------------------
# Picture and bump feed points
# ---------------------------------------------------------------------------
.PHONY: image-vellum_mfa
image-vellum_mfa: $(VELLUM_DEF)
	mkdir -p $(dir $(VELLUM_IMAGE))
	QT_QPA_PLATFORM=offscreen VELLUM_DEF=$(VELLUM_DEF) IMAGE_FILE=$(VELLUM_IMAGE) IMAGE_WIDTH=300 \
	  IMAGE_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(MFA_PORT_LEF)' IMAGE_LAYERS='M1 M9' IMAGE_WIRES=false \
	  openroad -no_splash -exit $(FLOW_TOP)/image.tcl > $(VELLUM_BUILD)/place/image.log 2>&1 \
	  || { tail -20 $(VELLUM_BUILD)/place/image.log; exit 1; }
	$(PYTHON) $(FLOW_COMMON)/png_note.py $(VELLUM_IMAGE) Software \
	  "generated by make image-vellum_mfa (flow/vellum_mfa/image.tcl) from $(VELLUM_DEF)"

# The routed top, drawn from the DEF of a routed layout (VELLUM_IMAGE_LAYOUT,
# the final folder unless named), with its signal and clock wires.
VELLUM_IMAGE_LAYOUT ?= $(VELLUM_FINAL)
VELLUM_ROUTED_IMAGE := doc/img/vellum_mfa_route.png

.PHONY: image-routed-vellum_mfa
image-routed-vellum_mfa:
	mkdir -p $(dir $(VELLUM_ROUTED_IMAGE)) $(VELLUM_BUILD)
	QT_QPA_PLATFORM=offscreen VELLUM_DEF=$(VELLUM_IMAGE_LAYOUT)/vellum_mfa.def IMAGE_FILE=$(VELLUM_ROUTED_IMAGE) \
	  IMAGE_WIDTH=300 IMAGE_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(MFA_PORT_LEF)' \
	  IMAGE_LAYERS='M2 M3 M4 M5 M6 M7' IMAGE_WIRES=true \
	  openroad -no_splash -exit $(FLOW_TOP)/image.tcl > $(VELLUM_BUILD)/image_routed.log 2>&1 \
	  || { tail -20 $(VELLUM_BUILD)/image_routed.log; exit 1; }
	$(PYTHON) $(FLOW_COMMON)/png_note.py $(VELLUM_ROUTED_IMAGE) Software \
	  "generated by make image-routed-vellum_mfa (flow/vellum_mfa/image.tcl) from $(VELLUM_IMAGE_LAYOUT)/vellum_mfa.def"

# The feed points follow the die outline and the M9 straps of the final DEF.
# The file is committed, so it is remade only on request, and sign-off's
# drop analysis is preceded by sources-check-vellum_mfa, which fails when the
# committed file differs from what the final DEF gives.
.PHONY: sources-vellum_mfa sources-check-vellum_mfa
sources-vellum_mfa: $(VELLUM_ROUTED)
	$(PYTHON) $(FLOW_TOP)/bumps.py --def $(VELLUM_ROUTED) -o $(VELLUM_SOURCES)

sources-check-vellum_mfa: $(VELLUM_ROUTED)
	$(PYTHON) $(FLOW_TOP)/bumps.py --def $(VELLUM_ROUTED) -o $(VELLUM_FINAL)/sources.toml
	@cmp -s $(VELLUM_FINAL)/sources.toml $(VELLUM_SOURCES) && echo "sources: $(VELLUM_SOURCES) matches $(VELLUM_ROUTED)" \
	  || { diff $(VELLUM_SOURCES) $(VELLUM_FINAL)/sources.toml | head -12; \
	       echo "sources: $(VELLUM_SOURCES) differs from the feed points of $(VELLUM_ROUTED) (make sources-vellum_mfa)"; exit 1; }

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# VELLUM_VIEW_LAYOUT is the folder of the routed layout (vellum_mfa.odb,
# .def and .gds), the final stage of this build unless named otherwise.
# Parasitics are extracted once, by OpenRCX with the vias' resistance
# (flow/common/rcx_spef.tcl), and each timing view is written in a session
# of its own corner on them, from an SDC without the input drivers, as the
# partition's are.
VELLUM_VIEWS        := $(VELLUM_BUILD)/views
VELLUM_VIEW_LAYOUT  ?= $(VELLUM_FINAL)
VELLUM_VIEW_DB       = $(VELLUM_VIEW_LAYOUT)/vellum_mfa.odb
VELLUM_VIEW_CORNERS := slow typical fast
VELLUM_VIEW_MODES   := func shift capture

vellum_view_libs_slow    = $(KIT_SS_LIBS) $(MFA_PORT_VIEWS)/mfa_port_slow.lib
vellum_view_libs_typical = $(KIT_TT_LIBS) $(MFA_PORT_VIEWS)/mfa_port_typical.lib
vellum_view_libs_fast    = $(KIT_FF_LIBS) $(MFA_PORT_VIEWS)/mfa_port_fast.lib

VELLUM_VIEW_FILES := $(addprefix $(VELLUM_VIEWS)/vellum_mfa,.lef .v _slow.lib _typical.lib _fast.lib .gds _sdc.txt) \
                     $(foreach corner,$(VELLUM_VIEW_CORNERS),$(VELLUM_VIEWS)/vellum_mfa_$(corner).spef)

.PHONY: views-vellum_mfa
views-vellum_mfa: $(VELLUM_VIEW_FILES)

$(VELLUM_VIEWS)/inputs.sha: $(VELLUM_VIEW_LAYOUT)/vellum_mfa.def FORCE
	@STAMP_VALUES='$(KIT_VT) $(VIEW_THREADS)' $(FLOW_COMMON)/stamp.sh $@ $(VELLUM_VIEW_LAYOUT)/vellum_mfa.def \
	  $(VELLUM_VIEW_DB) $(VELLUM_SDC) $(FLOW_TOP)/views.tcl $(FLOW_COMMON)/rcx_spef.tcl $(MFA_PORT_LEF) \
	  $(MFA_PORT_VIEWS)/mfa_port_slow.lib \
	  $(MFA_PORT_VIEWS)/mfa_port_typical.lib $(MFA_PORT_VIEWS)/mfa_port_fast.lib

$(VELLUM_VIEWS)/vellum_mfa_views.sdc: $(VELLUM_SDC) $(VELLUM_VIEWS)/inputs.sha
	grep -v '^ *set_driving_cell' $< > $@.tmp
	mv $@.tmp $@

vellum_view_run = env VIEW_DB=$(VELLUM_VIEW_DB) VIEW_SDC=$(VELLUM_VIEWS)/vellum_mfa_views.sdc PLATFORM_DIR=$(PLATFORM_DIR)

# The kit has one set of extraction rules, so the slow (max RC), typical
# and fast (min RC) parasitics are one extraction under three names.
$(VELLUM_VIEWS)/vellum_mfa_slow.spef: $(VELLUM_VIEWS)/vellum_mfa_views.sdc $(VELLUM_VIEWS)/inputs.sha
	RCX_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEFS) $(abspath $(MFA_PORT_LEF))' \
	  RCX_DEF=$(VELLUM_VIEW_LAYOUT)/vellum_mfa.def RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  RCX_RC=$(PLATFORM_DIR)/setRC.tcl RCX_SPEF=$@.tmp \
	  openroad -no_splash -exit $(FLOW_COMMON)/rcx_spef.tcl > $(VELLUM_VIEWS)/spef.log 2>&1 \
	  || { tail -30 $(VELLUM_VIEWS)/spef.log; exit 1; }
	grep '^rcx:' $(VELLUM_VIEWS)/spef.log
	mv $@.tmp $@

$(VELLUM_VIEWS)/vellum_mfa_typical.spef $(VELLUM_VIEWS)/vellum_mfa_fast.spef: $(VELLUM_VIEWS)/vellum_mfa_slow.spef
	cp $< $@

$(VELLUM_VIEWS)/vellum_mfa_%.lib: $(VELLUM_VIEWS)/vellum_mfa_%.spef
	$(vellum_view_run) VIEW_CORNER=$* VIEW_LIBS='$(vellum_view_libs_$*)' VIEW_SPEF_IN=$< VIEW_LIB_OUT=$@.tmp \
	  $(VIEW_RUN) $(FLOW_TOP)/views.tcl > $(VELLUM_VIEWS)/$*.log 2>&1 || { tail -30 $(VELLUM_VIEWS)/$*.log; exit 1; }
	mv $@.tmp $@

$(VELLUM_VIEWS)/vellum_mfa.v: $(VELLUM_VIEWS)/vellum_mfa.lef ;

$(VELLUM_VIEWS)/vellum_mfa.lef: $(VELLUM_VIEWS)/vellum_mfa_slow.spef
	$(vellum_view_run) VIEW_CORNER=slow VIEW_LIBS='$(vellum_view_libs_slow)' VIEW_SPEF_IN=$< \
	  VIEW_LEF_OUT=$@.tmp VIEW_NETLIST_OUT=$(VELLUM_VIEWS)/vellum_mfa.v \
	  $(VIEW_RUN) $(FLOW_TOP)/views.tcl > $(VELLUM_VIEWS)/abstract.log 2>&1 || { tail -30 $(VELLUM_VIEWS)/abstract.log; exit 1; }
	mv $@.tmp $@

$(VELLUM_VIEWS)/vellum_mfa.gds: $(VELLUM_VIEW_LAYOUT)/vellum_mfa.gds $(VELLUM_VIEWS)/inputs.sha
	cp $< $@

# ---------------------------------------------------------------------------
# Hand-off constraints
# ---------------------------------------------------------------------------
# One SDC for each mode and corner, with the port delays of the committed
# constraints written as numbers from the mean arrival of both clocks on
# the routed layout. The summary lists each file's means and its slack
# against the committed constraints.
.PHONY: handoff-sdc-vellum_mfa
handoff-sdc-vellum_mfa: $(VELLUM_VIEWS)/vellum_mfa_sdc.txt

$(VELLUM_VIEWS)/vellum_mfa_sdc.txt: $(VELLUM_SDC) $(FLOW_COMMON)/handoff_sdc.py $(FLOW_COMMON)/handoff_sdc.tcl \
                                    $(foreach corner,$(VELLUM_VIEW_CORNERS),$(VELLUM_VIEWS)/vellum_mfa_$(corner).spef)
	$(PYTHON) $(FLOW_COMMON)/handoff_sdc.py --level vellum_mfa --sdc $(VELLUM_SDC) --db $(VELLUM_VIEW_DB) \
	  $(foreach corner,$(VELLUM_VIEW_CORNERS),--corner '$(corner)=$(vellum_view_libs_$(corner))=$(VELLUM_VIEWS)/vellum_mfa_$(corner).spef') \
	  $(addprefix --mode ,$(VELLUM_VIEW_MODES)) --clock core_clk --clock pclk --router '$(VIEW_RUN)' \
	  --generator 'flow/common/handoff_sdc.py (make handoff-sdc-vellum_mfa)' \
	  --out $(VELLUM_VIEWS) --work $(VELLUM_VIEWS)/sdc
