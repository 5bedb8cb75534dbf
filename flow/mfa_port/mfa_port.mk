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
