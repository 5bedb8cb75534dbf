# ---------------------------------------------------------------------------
# mfa_port.mk : synthesis, placement and checks of the line-port partition
# ---------------------------------------------------------------------------

MFA_PORT_BUILD   := build/mfa_port
MFA_PORT_SDC     := constraints/mfa_port.sdc
MFA_PORT_NETLIST := $(MFA_PORT_BUILD)/synth/mfa_port.v
MFA_PORT_DEF     := $(MFA_PORT_BUILD)/place/mfa_port.def
MFA_PORT_PLACED  := $(MFA_PORT_BUILD)/place/mfa_port.v

# Packages first, then the partition and every module found below it.
MFA_PORT_RTL     ?= $(shell $(PYTHON) $(FLOW_COMMON)/rtl_files.py --top mfa_port $(wildcard rtl/*.sv))

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The core follows from the standard-cell area as placed before the clock
# tree (taps aside), the SRAMs of the LEF views, the target utilization and
# width over height. The area is the one measured on the first placements
# of the RTL (planned: 23,000 cells at 0.17 um2, 3,910 um2). It is fixed
# at RTL freeze.
MFA_PORT_CELL_AREA  ?= 3300
MFA_PORT_UTILIZATION ?= 0.53
MFA_PORT_ASPECT     ?= 2.0

MFA_PORT_OUTLINE    = $(PYTHON) $(FLOW_COMMON)/outline.py \
  --cell-area $(MFA_PORT_CELL_AREA) --utilization $(MFA_PORT_UTILIZATION) --aspect $(MFA_PORT_ASPECT) \
  --macro $(KIT_LEF_DIR)/fakeram_256x128.lef:fakeram_256x128:4 \
  --macro $(KIT_LEF_DIR)/fakeram7_128x64.lef:fakeram7_128x64:2
MFA_PORT_DIE_AREA  := $(shell $(MFA_PORT_OUTLINE) --print die)
MFA_PORT_CORE_AREA := $(shell $(MFA_PORT_OUTLINE) --print core)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# SLVT at most 32% of cells, counted here and again after placement
MFA_PORT_SLVT_MAX_PCT := 32

.PHONY: synth-mfa_port
synth-mfa_port: $(MFA_PORT_NETLIST)

$(MFA_PORT_BUILD)/synth/inputs.sha: FORCE
	@STAMP_VALUES='$(KIT_VT) $(KIT_DONT_USE) $(SYNTH_LEAK_PRICE) $(SYNTH_EFFORT)' \
	  $(FLOW_COMMON)/stamp.sh $@ $(MFA_PORT_RTL) $(MFA_PORT_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk \
	  $(FLOW_COMMON)/asap7.mk

$(MFA_PORT_NETLIST): $(MFA_PORT_BUILD)/synth/inputs.sha
	$(call synthesize,mfa_port,$(MFA_PORT_RTL),$(MFA_PORT_SDC),$(MFA_PORT_BUILD)/synth,$@.tmp)
	$(PYTHON) $(FLOW_COMMON)/cell_stats.py $@.tmp --json $(MFA_PORT_BUILD)/synth/reports/cells.json \
	  --max-slvt-pct $(MFA_PORT_SLVT_MAX_PCT) | tee $(MFA_PORT_BUILD)/synth/reports/cells.txt
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Floorplan and placement
# ---------------------------------------------------------------------------
MFA_PORT_ORFS    := $(abspath $(MFA_PORT_BUILD)/orfs)
MFA_PORT_RESULTS := $(MFA_PORT_ORFS)/results/asap7/mfa_port/base

MFA_PORT_FLOW_FILES := $(FLOW_PORT)/config.mk $(FLOW_PORT)/macros.tcl $(FLOW_PORT)/pins.tcl $(FLOW_PORT)/pdn.tcl \
                       $(FLOW_PORT)/wire_rc.tcl \
                       $(addprefix $(FLOW_COMMON)/,dont_use.tcl floorplan_util.tcl pin_util.tcl scan.tcl scan_swap.tcl \
                         scan_stitch.tcl tapcell.tcl stage_report.tcl outline.py cell_stats.py asap7.mk) \
                       $(TOOLS_DIR)/tools.mk

MFA_PORT_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_PORT)/config.mk) \
  WORK_HOME=$(MFA_PORT_ORFS) FLOW_VARIANT=base \
  OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(TOOL_THREADS) \
  FLOW_COMMON=$(abspath $(FLOW_COMMON)) FLOW_PORT=$(abspath $(FLOW_PORT)) \
  MFA_PORT_SDC=$(abspath $(MFA_PORT_SDC)) MFA_PORT_NETLIST=$(abspath $(MFA_PORT_NETLIST)) \
  MFA_PORT_SRAM_LEFS='$(KIT_SRAM_LEFS)' MFA_PORT_SRAM_LIBS='$(KIT_SRAM_LIBS)' \
  DIE_AREA='$(MFA_PORT_DIE_AREA)' CORE_AREA='$(MFA_PORT_CORE_AREA)' \
  DONT_USE_CELLS='$(KIT_DONT_USE)' \
  -o $(MFA_PORT_RESULTS)/1_2_yosys.v -o $(MFA_PORT_RESULTS)/1_2_yosys.sdc

.PHONY: place-mfa_port
place-mfa_port: $(MFA_PORT_DEF)

$(MFA_PORT_BUILD)/place/inputs.sha: $(MFA_PORT_NETLIST) FORCE
	@STAMP_VALUES='$(MFA_PORT_DIE_AREA) $(MFA_PORT_CORE_AREA) $(KIT_DONT_USE) $(TOOL_THREADS)' \
	  $(FLOW_COMMON)/stamp.sh $@ $(MFA_PORT_NETLIST) $(MFA_PORT_SDC) $(MFA_PORT_FLOW_FILES)

# Every stage is redone from the netlist when any input changes, so the
# layout flow's own date checks are bypassed by an empty results folder.
$(MFA_PORT_DEF): $(MFA_PORT_BUILD)/place/inputs.sha
	rm -rf $(MFA_PORT_ORFS) $(MFA_PORT_BUILD)/place/reports $(MFA_PORT_BUILD)/place/report.log
	mkdir -p $(MFA_PORT_RESULTS) $(MFA_PORT_BUILD)/place/reports
	cp $(MFA_PORT_NETLIST) $(MFA_PORT_RESULTS)/1_2_yosys.v
	cp $(MFA_PORT_SDC) $(MFA_PORT_RESULTS)/1_2_yosys.sdc
	$(MFA_PORT_LAYOUT) place > $(MFA_PORT_BUILD)/place/layout.log 2>&1 \
	  || { tail -30 $(MFA_PORT_BUILD)/place/layout.log; exit 1; }
	$(MFA_PORT_LAYOUT) place_repair_timing >> $(MFA_PORT_BUILD)/place/layout.log 2>&1 \
	  || { tail -30 $(MFA_PORT_BUILD)/place/layout.log; exit 1; }
	for stage in 3_3_place_gp 3_4_place_resized 3_6_place_repair_timing; do \
	  env RESULTS_DIR=$(MFA_PORT_RESULTS) STAGE=$$stage SDC_FILE=$(abspath $(MFA_PORT_SDC)) \
	  LIB_FILES='$(KIT_SS_LIBS) $(KIT_SRAM_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORTS=$(MFA_PORT_BUILD)/place/reports \
	  $$( [ $$stage != 3_6_place_repair_timing ] || echo DEF_OUT=$@.tmp NETLIST_OUT=$(MFA_PORT_PLACED) ) \
	  $(ROUTER_RUN) $(FLOW_COMMON)/stage_report.tcl >> $(MFA_PORT_BUILD)/place/report.log 2>&1 \
	  || { tail -30 $(MFA_PORT_BUILD)/place/report.log; exit 1; }; \
	done
	$(PYTHON) $(FLOW_COMMON)/cell_stats.py $(MFA_PORT_PLACED) --json $(MFA_PORT_BUILD)/place/reports/cells.json \
	  --max-slvt-pct $(MFA_PORT_SLVT_MAX_PCT) | tee $(MFA_PORT_BUILD)/place/reports/cells.txt
	cat $(MFA_PORT_BUILD)/place/reports/timing_summary.txt
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Clock tree, routing and finishing
# ---------------------------------------------------------------------------
# Each stage starts from the database of the one before, clears its own
# and later results in the layout flow's folder, and keeps its database,
# DEF, netlist and reports in build/mfa_port/STAGE.
MFA_PORT_STAGE_FILES := $(FLOW_PORT)/route.mk $(FLOW_PORT)/wire_rc.tcl $(FLOW_COMMON)/stage_report.tcl $(TOOLS_DIR)/tools.mk

# $(call mfa_port_report,STAGE,DATABASE,CLOCKED,PARASITICS)
define mfa_port_report
	rm -rf $(MFA_PORT_BUILD)/$(1)/reports
	mkdir -p $(MFA_PORT_BUILD)/$(1)/reports
	env RESULTS_DIR=$(MFA_PORT_RESULTS) STAGE=$(2) SDC_FILE=$(abspath $(MFA_PORT_SDC)) \
	  LIB_FILES='$(KIT_SS_LIBS) $(KIT_SRAM_LIBS)' FAST_LIB_FILES='$(KIT_FF_LIBS) $(KIT_SRAM_LIBS)' \
	  CLOCKED=$(3) PARASITICS=$(4) RC_FILE=$(FLOW_PORT)/wire_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORTS=$(MFA_PORT_BUILD)/$(1)/reports \
	  DEF_OUT=$(MFA_PORT_BUILD)/$(1)/mfa_port.def.tmp NETLIST_OUT=$(MFA_PORT_BUILD)/$(1)/mfa_port.v \
	  $(ROUTER_RUN) $(FLOW_COMMON)/stage_report.tcl > $(MFA_PORT_BUILD)/$(1)/report.log 2>&1 \
	  || { tail -30 $(MFA_PORT_BUILD)/$(1)/report.log; exit 1; }
	cp $(MFA_PORT_RESULTS)/$(2).odb $(MFA_PORT_BUILD)/$(1)/mfa_port.odb
	$(PYTHON) $(FLOW_COMMON)/cell_stats.py $(MFA_PORT_BUILD)/$(1)/mfa_port.v --json $(MFA_PORT_BUILD)/$(1)/reports/cells.json \
	  --max-slvt-pct $(MFA_PORT_SLVT_MAX_PCT) | tee $(MFA_PORT_BUILD)/$(1)/reports/cells.txt
	cat $(MFA_PORT_BUILD)/$(1)/reports/timing_summary.txt
endef

# $(call mfa_port_flow,STAGE,TARGETS)
define mfa_port_flow
	mkdir -p $(MFA_PORT_BUILD)/$(1)
	$(MFA_PORT_LAYOUT) $(2) > $(MFA_PORT_BUILD)/$(1)/layout.log 2>&1 \
	  || { tail -30 $(MFA_PORT_BUILD)/$(1)/layout.log; exit 1; }
endef

mfa_port_clear_cts   = rm -f $(MFA_PORT_RESULTS)/4_* $(MFA_PORT_RESULTS)/5_* $(MFA_PORT_RESULTS)/6_*
mfa_port_clear_grt   = rm -f $(MFA_PORT_RESULTS)/5_* $(MFA_PORT_RESULTS)/6_*
mfa_port_clear_route = rm -f $(MFA_PORT_RESULTS)/5_2_* $(MFA_PORT_RESULTS)/5_3_* $(MFA_PORT_RESULTS)/5_route* $(MFA_PORT_RESULTS)/6_*

# clock tree and repair
MFA_PORT_CTS_DEF := $(MFA_PORT_BUILD)/cts/mfa_port.def

.PHONY: cts-mfa_port
cts-mfa_port: $(MFA_PORT_CTS_DEF)

$(MFA_PORT_BUILD)/cts/inputs.sha: $(MFA_PORT_DEF) FORCE
	@STAMP_VALUES='$(TOOL_THREADS)' $(FLOW_COMMON)/stamp.sh $@ $(MFA_PORT_DEF) $(MFA_PORT_SDC) $(MFA_PORT_STAGE_FILES) \
	  $(FLOW_PORT)/pre_cts.tcl $(FLOW_PORT)/post_cts.tcl

$(MFA_PORT_CTS_DEF): $(MFA_PORT_BUILD)/cts/inputs.sha
	$(mfa_port_clear_cts)
	$(call mfa_port_flow,cts,cts)
	$(call mfa_port_report,cts,4_cts,1,placement)
	mv $@.tmp $@

# global routing and repair
MFA_PORT_GRT_DEF := $(MFA_PORT_BUILD)/grt/mfa_port.def

.PHONY: grt-mfa_port
grt-mfa_port: $(MFA_PORT_GRT_DEF)

$(MFA_PORT_BUILD)/grt/inputs.sha: $(MFA_PORT_CTS_DEF) FORCE
	@STAMP_VALUES='$(TOOL_THREADS)' $(FLOW_COMMON)/stamp.sh $@ $(MFA_PORT_CTS_DEF) $(MFA_PORT_SDC) $(MFA_PORT_STAGE_FILES)

$(MFA_PORT_GRT_DEF): $(MFA_PORT_BUILD)/grt/inputs.sha
	$(mfa_port_clear_grt)
	$(call mfa_port_flow,grt,grt)
	cp $(MFA_PORT_ORFS)/reports/asap7/mfa_port/base/congestion*.rpt $(MFA_PORT_BUILD)/grt/
	grep -E 'GRT-0096|GRT-9010|GRT-9011' $(MFA_PORT_BUILD)/grt/layout.log | tail -3
	$(call mfa_port_report,grt,5_1_grt,1,global_routing)
	mv $@.tmp $@

# detailed routing
MFA_PORT_ROUTE_DEF := $(MFA_PORT_BUILD)/route/mfa_port.def

.PHONY: route-mfa_port
route-mfa_port: $(MFA_PORT_ROUTE_DEF)

$(MFA_PORT_BUILD)/route/inputs.sha: $(MFA_PORT_GRT_DEF) FORCE
	@STAMP_VALUES='$(TOOL_THREADS)' $(FLOW_COMMON)/stamp.sh $@ $(MFA_PORT_GRT_DEF) $(MFA_PORT_SDC) $(MFA_PORT_STAGE_FILES)

$(MFA_PORT_ROUTE_DEF): $(MFA_PORT_BUILD)/route/inputs.sha
	$(mfa_port_clear_route)
	$(call mfa_port_flow,route,$(MFA_PORT_RESULTS)/5_2_route.odb)
	grep 'Number of violations' $(MFA_PORT_BUILD)/route/layout.log | tail -1
	$(call mfa_port_report,route,5_2_route,1,extracted)
	mv $@.tmp $@

# last repair on the routed database
MFA_PORT_ECO_DEF := $(MFA_PORT_BUILD)/eco/mfa_port.def
MFA_PORT_ECO_SPEF_DIR ?=

.PHONY: eco-mfa_port
eco-mfa_port: $(MFA_PORT_ECO_DEF)

$(MFA_PORT_BUILD)/eco/inputs.sha: $(MFA_PORT_ROUTE_DEF) FORCE
	@STAMP_VALUES='$(TOOL_THREADS) $(MFA_PORT_ECO_SPEF_DIR) $(MFA_PORT_ECO_MARGINS)' \
	  $(FLOW_COMMON)/stamp.sh $@ $(MFA_PORT_ROUTE_DEF) $(MFA_PORT_SDC) $(MFA_PORT_STAGE_FILES) $(FLOW_PORT)/eco.tcl \
	  $(wildcard $(MFA_PORT_ECO_SPEF_DIR)/*.spef)

# margins: slew and load in percent, setup and hold in ps
MFA_PORT_ECO_MARGINS := ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=8

$(MFA_PORT_ECO_DEF): $(MFA_PORT_BUILD)/eco/inputs.sha
	rm -rf $(MFA_PORT_RESULTS)/5_2_route_eco.odb $(MFA_PORT_BUILD)/eco/repair
	mkdir -p $(MFA_PORT_BUILD)/eco/repair
	env $(MFA_PORT_ECO_MARGINS) ECO_DB_IN=$(MFA_PORT_BUILD)/route/mfa_port.odb \
	  ECO_DB_OUT=$(MFA_PORT_RESULTS)/5_2_route_eco.odb ECO_SDC=$(abspath $(MFA_PORT_SDC)) \
	  ECO_SPEF_DIR='$(MFA_PORT_ECO_SPEF_DIR)' SLOW_LIBS='$(KIT_SS_LIBS) $(KIT_SRAM_LIBS)' \
	  FAST_LIBS='$(KIT_FF_LIBS) $(KIT_SRAM_LIBS)' DONT_USE_CELLS='$(KIT_DONT_USE)' \
	  RC_FILE=$(FLOW_PORT)/wire_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) REPORTS=$(abspath $(MFA_PORT_BUILD)/eco/repair) \
	  $(ROUTER_RUN) $(FLOW_PORT)/eco.tcl > $(MFA_PORT_BUILD)/eco/eco.log 2>&1 \
	  || { tail -30 $(MFA_PORT_BUILD)/eco/eco.log; exit 1; }
	grep '^eco:' $(MFA_PORT_BUILD)/eco/eco.log
	$(call mfa_port_report,eco,5_2_route_eco,1,extracted)
	mv $@.tmp $@

# fill, final database, GDS
# The layout flow's fill and final steps take the repaired database in the
# place of its own detailed route, and stream the GDS from its own folder,
# where the technology file finds the LEF views. The stream stamps every cell
# with the time of writing, and the copy clears those dates to give the same
# GDS bytes for the same database. The steps are named one by one, since the
# flow's own 'finish' target checks the dates of every stage back to the
# floorplan: in a build folder older than the checked-out hook scripts it
# ran the whole layout again and dropped the repaired database.
MFA_PORT_FINAL_DEF := $(MFA_PORT_BUILD)/final/mfa_port.def
MFA_PORT_FINAL_GDS := $(MFA_PORT_BUILD)/final/mfa_port.gds

$(MFA_PORT_FINAL_GDS): $(MFA_PORT_FINAL_DEF) ;

.PHONY: final-mfa_port
final-mfa_port: $(MFA_PORT_FINAL_DEF)

$(MFA_PORT_BUILD)/final/inputs.sha: $(MFA_PORT_ECO_DEF) FORCE
	@STAMP_VALUES='$(TOOL_THREADS)' $(FLOW_COMMON)/stamp.sh $@ $(MFA_PORT_ECO_DEF) $(MFA_PORT_SDC) $(MFA_PORT_STAGE_FILES)

$(MFA_PORT_FINAL_DEF): $(MFA_PORT_BUILD)/final/inputs.sha
	rm -f $(MFA_PORT_RESULTS)/5_3_* $(MFA_PORT_RESULTS)/5_route* $(MFA_PORT_RESULTS)/6_*
	cp $(MFA_PORT_RESULTS)/5_2_route_eco.odb $(MFA_PORT_RESULTS)/5_2_route.odb
	$(call mfa_port_flow,final,do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)
	$(call mfa_port_report,final,6_final,1,extracted)
	$(PYTHON) $(FLOW_COMMON)/gds_dates.py $(MFA_PORT_RESULTS)/6_final.gds $(MFA_PORT_FINAL_GDS)
	cp $(MFA_PORT_RESULTS)/6_final.def $@.tmp
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
.PHONY: check-mfa_port
check-mfa_port: $(MFA_PORT_DEF)
	RESULTS_DIR=$(MFA_PORT_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIB_FILES='$(KIT_SS_LIBS) $(KIT_SRAM_LIBS)' SDC_FILE=$(abspath $(MFA_PORT_SDC)) \
	  STAGE=3_6_place_repair_timing REPORTS=$(MFA_PORT_BUILD)/place/reports \
	  $(ROUTER_RUN) $(FLOW_COMMON)/flow_checks.tcl > $(MFA_PORT_BUILD)/place/checks.log 2>&1; \
	  status=$$?; grep '^check:' $(MFA_PORT_BUILD)/place/checks.log; \
	  if [ $$status -ne 0 ]; then tail -20 $(MFA_PORT_BUILD)/place/checks.log; exit 1; fi
	$(PYTHON) scripts/check_floorplan.py --def $(MFA_PORT_DEF) --settings $(FLOW_PORT)/config.mk \
	  $(foreach lef,$(KIT_CELL_LEFS) $(KIT_SRAM_LEFS),--lef $(lef)) \
	  --utilization $(MFA_PORT_UTILIZATION) --aspect $(MFA_PORT_ASPECT) --max-layer M6 \
	  --chains 16 --max-chain 400 --side 'left:line_*' --side 'right:tdm_*' --side 'top:*'

.PHONY: equivalence-mfa_port
equivalence-mfa_port: $(MFA_PORT_DEF)
	$(call equivalence,mfa_port,$(MFA_PORT_RTL),$(MFA_PORT_PLACED),$(MFA_PORT_BUILD)/equivalence,$(MFA_PORT_BUILD)/synth/stages,scan_out,core_clk,core_rst_n=0)

.PHONY: early-mfa_port
early-mfa_port: $(MFA_PORT_DEF)
	signoff run signoff/mfa_port.toml --early $(MFA_PORT_DEF)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
.PHONY: image-mfa_port
image-mfa_port: $(MFA_PORT_DEF)
	mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen DEF_IN=$(MFA_PORT_DEF) IMAGE_OUT=doc/img/mfa_port_place.png \
	  LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEFS)' \
	  openroad -no_splash -exit $(FLOW_COMMON)/image.tcl > $(MFA_PORT_BUILD)/place/image.log 2>&1 \
	  || { tail -20 $(MFA_PORT_BUILD)/place/image.log; exit 1; }
	$(PYTHON) $(FLOW_COMMON)/png_note.py doc/img/mfa_port_place.png Software \
	  "generated by make image-mfa_port (flow/common/image.tcl) from $(MFA_PORT_DEF)"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# MFA_PORT_VIEW_STAGE names the stage whose database gives the views.
# Before the clock tree the clocks are ideal and the wires estimated.
MFA_PORT_VIEWS      := $(MFA_PORT_BUILD)/views
MFA_PORT_VIEW_STAGE ?= final

mfa_port_stage_db_place      := $(MFA_PORT_RESULTS)/3_place.odb
mfa_port_stage_clocked_place := 0
mfa_port_stage_routed_place  := 0
mfa_port_stage_db_cts        := $(MFA_PORT_BUILD)/cts/mfa_port.odb
mfa_port_stage_clocked_cts   := 1
mfa_port_stage_routed_cts    := 0
mfa_port_stage_db_final      := $(MFA_PORT_BUILD)/final/mfa_port.odb
mfa_port_stage_clocked_final := 1
mfa_port_stage_routed_final  := 1

MFA_PORT_VIEW_DB  = $(mfa_port_stage_db_$(MFA_PORT_VIEW_STAGE))
MFA_PORT_VIEW_DEF = $(MFA_PORT_BUILD)/$(MFA_PORT_VIEW_STAGE)/mfa_port.def

mfa_port_view_libs_slow    = $(KIT_SS_LIBS) $(KIT_SRAM_LIBS)
mfa_port_view_libs_typical = $(KIT_TT_LIBS) $(KIT_SRAM_LIBS)
mfa_port_view_libs_fast    = $(KIT_FF_LIBS) $(KIT_SRAM_LIBS)

MFA_PORT_VIEW_CORNERS := slow typical fast
MFA_PORT_VIEW_MODES   := func shift capture

MFA_PORT_VIEW_FILES := $(addprefix $(MFA_PORT_VIEWS)/mfa_port,.lef .v _slow.lib _typical.lib _fast.lib .lib)
ifeq ($(MFA_PORT_VIEW_STAGE),final)
MFA_PORT_VIEW_FILES += $(MFA_PORT_VIEWS)/mfa_port.gds $(foreach corner,$(MFA_PORT_VIEW_CORNERS),$(MFA_PORT_VIEWS)/mfa_port_$(corner).spef) \
                       $(MFA_PORT_VIEWS)/mfa_port_sdc.txt
endif

.PHONY: views-mfa_port
views-mfa_port: $(MFA_PORT_VIEW_FILES)

$(MFA_PORT_VIEWS)/inputs.sha: $(MFA_PORT_VIEW_DEF) FORCE
	@STAMP_VALUES='$(MFA_PORT_VIEW_STAGE) $(KIT_VT) $(VIEW_THREADS)' \
	  $(FLOW_COMMON)/stamp.sh $@ $(MFA_PORT_VIEW_DB) $(MFA_PORT_VIEW_DEF) $(MFA_PORT_SDC) $(FLOW_PORT)/views.tcl \
	  $(FLOW_PORT)/wire_rc.tcl $(FLOW_COMMON)/rcx_spef.tcl

# The views are timed without the input drivers, since the model would
# otherwise carry the clock port's driver in every arc.
$(MFA_PORT_VIEWS)/mfa_port_views.sdc: $(MFA_PORT_SDC) $(MFA_PORT_VIEWS)/inputs.sha
	grep -v '^ *set_driving_cell' $< > $@.tmp
	mv $@.tmp $@

mfa_port_view_run = env VIEW_DB=$(MFA_PORT_VIEW_DB) VIEW_SDC=$(MFA_PORT_VIEWS)/mfa_port_views.sdc \
  VIEW_CLOCKED=$(mfa_port_stage_clocked_$(MFA_PORT_VIEW_STAGE)) \
  VIEW_ROUTED=$(mfa_port_stage_routed_$(MFA_PORT_VIEW_STAGE)) VIEW_RC=$(FLOW_PORT)/wire_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR)

# A routed stage's views are timed on its OpenRCX extraction.
ifeq ($(mfa_port_stage_routed_$(MFA_PORT_VIEW_STAGE)),1)
mfa_port_view_spef := $(MFA_PORT_VIEWS)/mfa_port_slow.spef
endif

# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output.
$(MFA_PORT_VIEWS)/mfa_port_%.lib: $(MFA_PORT_VIEWS)/mfa_port_views.sdc $(MFA_PORT_VIEWS)/inputs.sha $(mfa_port_view_spef)
	$(mfa_port_view_run) VIEW_CORNER=$* VIEW_LIBS='$(mfa_port_view_libs_$*)' VIEW_LIB_OUT=$@.tmp \
	  VIEW_SPEF_IN=$(mfa_port_view_spef) \
	  $(VIEW_RUN) $(FLOW_PORT)/views.tcl > $(MFA_PORT_VIEWS)/$*.log 2>&1 \
	  || { tail -30 $(MFA_PORT_VIEWS)/$*.log; exit 1; }
	mv $@.tmp $@

$(MFA_PORT_VIEWS)/mfa_port.lib: $(MFA_PORT_VIEWS)/mfa_port_slow.lib
	cp $< $@

# The kit has one set of extraction rules, so the slow (max RC), typical
# and fast (min RC) parasitics are one extraction under three names. It is
# OpenRCX's, with the vias' resistance (flow/common/rcx_spef.tcl), as
# sign-off's is: the router's own read the partition's port arcs up to
# 26 ps apart from it (run 35's layout).
$(MFA_PORT_VIEWS)/mfa_port_slow.spef: $(MFA_PORT_VIEWS)/inputs.sha
	RCX_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEFS)' RCX_DEF=$(MFA_PORT_VIEW_DEF) \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules RCX_RC=$(PLATFORM_DIR)/setRC.tcl RCX_SPEF=$@.tmp \
	  openroad -no_splash -exit $(FLOW_COMMON)/rcx_spef.tcl > $(MFA_PORT_VIEWS)/spef.log 2>&1 \
	  || { tail -30 $(MFA_PORT_VIEWS)/spef.log; exit 1; }
	grep '^rcx:' $(MFA_PORT_VIEWS)/spef.log
	mv $@.tmp $@

$(MFA_PORT_VIEWS)/mfa_port_typical.spef $(MFA_PORT_VIEWS)/mfa_port_fast.spef: $(MFA_PORT_VIEWS)/mfa_port_slow.spef
	cp $< $@

$(MFA_PORT_VIEWS)/mfa_port.gds: $(MFA_PORT_FINAL_GDS) $(MFA_PORT_VIEWS)/inputs.sha
	cp $< $@

$(MFA_PORT_VIEWS)/mfa_port.v: $(MFA_PORT_VIEWS)/mfa_port.lef ;

$(MFA_PORT_VIEWS)/mfa_port.lef: $(MFA_PORT_VIEWS)/mfa_port_views.sdc $(MFA_PORT_VIEWS)/inputs.sha $(mfa_port_view_spef)
	$(mfa_port_view_run) VIEW_CORNER=slow VIEW_LIBS='$(mfa_port_view_libs_slow)' \
	  VIEW_LEF_OUT=$@.tmp VIEW_NETLIST_OUT=$(MFA_PORT_VIEWS)/mfa_port.v VIEW_SPEF_IN=$(mfa_port_view_spef) \
	  $(VIEW_RUN) $(FLOW_PORT)/views.tcl > $(MFA_PORT_VIEWS)/abstract.log 2>&1 \
	  || { tail -30 $(MFA_PORT_VIEWS)/abstract.log; exit 1; }
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Hand-off constraints
# ---------------------------------------------------------------------------
# One SDC for each mode and corner, with the port delays of the committed
# constraints written as numbers from the mean clock arrival on the final
# layout. The summary lists each file's mean and its slack against the
# committed constraints.
.PHONY: handoff-sdc-mfa_port
handoff-sdc-mfa_port: $(MFA_PORT_VIEWS)/mfa_port_sdc.txt

$(MFA_PORT_VIEWS)/mfa_port_sdc.txt: $(MFA_PORT_SDC) $(FLOW_COMMON)/handoff_sdc.py $(FLOW_COMMON)/handoff_sdc.tcl \
                                    $(foreach corner,$(MFA_PORT_VIEW_CORNERS),$(MFA_PORT_VIEWS)/mfa_port_$(corner).spef)
	$(PYTHON) $(FLOW_COMMON)/handoff_sdc.py --level mfa_port --sdc $(MFA_PORT_SDC) --db $(MFA_PORT_VIEW_DB) \
	  $(foreach corner,$(MFA_PORT_VIEW_CORNERS),--corner '$(corner)=$(mfa_port_view_libs_$(corner))=$(MFA_PORT_VIEWS)/mfa_port_$(corner).spef') \
	  $(addprefix --mode ,$(MFA_PORT_VIEW_MODES)) --clock core_clk --router '$(VIEW_RUN)' \
	  --clocked $(mfa_port_stage_clocked_$(MFA_PORT_VIEW_STAGE)) \
	  --generator 'flow/common/handoff_sdc.py (make handoff-sdc-mfa_port)' \
	  --out $(MFA_PORT_VIEWS) --work $(MFA_PORT_VIEWS)/sdc
