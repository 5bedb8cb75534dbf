# ---------------------------------------------------------------------------
# checks.mk : the project's own checks beside the sign-off command
# ---------------------------------------------------------------------------
# Each target prints one PASS or FAIL line a level and fails with it. Inputs
# are the placed databases until routed ones are named here (or on the make
# command line). A netlist and a DEF of one level must come from one stage.

include tools/checks_tools.mk

CHECK_BUILD        := build/checks
CHECK_CELL_MODELS  ?= $(PLATFORM_DIR)/verilog/stdcell
CHECK_SRAM_MODELS  := tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv
CHECK_BENCH        := tb/mfa_tb_pkg.sv tb/vellum_mfa_tb.sv
CHECK_RUN           = CHECK_BUILD=$(CHECK_BUILD) $(PYTHON) scripts

# ---------------------------------------------------------------------------
# Inputs of each level
# ---------------------------------------------------------------------------
CHECK_PORT_NETLIST ?= build/mfa_port/place/mfa_port.v
CHECK_PORT_DEF     ?= build/mfa_port/place/mfa_port.def
CHECK_TOP_STAGE    ?= $(if $(wildcard build/vellum_mfa/final/vellum_mfa.def),final,place)
CHECK_TOP_NETLIST  ?= build/vellum_mfa/$(CHECK_TOP_STAGE)/vellum_mfa.v
CHECK_TOP_DEF      ?= build/vellum_mfa/$(CHECK_TOP_STAGE)/vellum_mfa.def
CHECK_PORT_VIEWS   ?= build/mfa_port/views

CHECK_TOP_RTL      := $(shell $(PYTHON) $(FLOW_COMMON)/rtl_files.py --top vellum_mfa $(wildcard rtl/*.sv))
CHECK_LEFS          = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEFS)
CHECK_TOP_LEFS      = $(CHECK_LEFS) $(CHECK_PORT_VIEWS)/mfa_port.lef

# Flat timing reads the netlists and parasitics that sign-off extracted from
# each level's GDS; {corner} is SS or FF.
FLAT_PORT_NETLIST  ?= build/signoff/mfa_port/layout/final.v
FLAT_PORT_SPEF     ?= build/signoff/mfa_port/parasitics/{corner}.spef
FLAT_TOP_NETLIST   ?= build/signoff/vellum_mfa/layout/final.v
FLAT_TOP_SPEF      ?= build/signoff/vellum_mfa/parasitics/{corner}.spef

.PHONY: project-checks scan-shift xprop-reset gated-flops slvt-share utilization latency-netlist \
        sram-enables-netlist power-loads flat-timing model-timing check-scripts-test
project-checks: scan-shift xprop-reset gated-flops slvt-share utilization latency-netlist sram-enables-netlist \
                power-loads flat-timing model-timing

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------
scan-shift: scan-shift-mfa_port scan-shift-vellum_mfa

.PHONY: scan-shift-mfa_port scan-shift-vellum_mfa
scan-shift-mfa_port:
	$(CHECK_RUN)/scan_shift.py --level mfa_port --top mfa_port --netlist $(CHECK_PORT_NETLIST) \
	  $(addprefix --model ,$(CHECK_SRAM_MODELS)) --cell-models $(CHECK_CELL_MODELS) \
	  --clock core_clk --reset core_rst_n --chains 16 --max-length 400 \
	  --simulate '$(CHECK_SIMULATE)' --work $(CHECK_BUILD)/scan_shift/mfa_port

# The top's chains run through the partitions' chains, so both netlists are
# read. Synchronizer stages stay off the chains, as the layout flow stitches.
scan-shift-vellum_mfa:
	$(CHECK_RUN)/scan_shift.py --level vellum_mfa --top vellum_mfa \
	  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_PORT_NETLIST) \
	  $(addprefix --model ,$(CHECK_SRAM_MODELS)) --cell-models $(CHECK_CELL_MODELS) \
	  --clock core_clk --clock pclk --reset core_rst_n --reset presetn --chains 137 --max-length 400 \
	  --exclude '_sync\.stage[12]' \
	  --simulate '$(CHECK_SIMULATE)' --work $(CHECK_BUILD)/scan_shift/vellum_mfa

# ---------------------------------------------------------------------------
# No unknown control output after reset
# ---------------------------------------------------------------------------
XPROP_ARGS = --level vellum_mfa --top vellum_mfa \
  --clock core_clk=$(BENCH_PERIOD) --clock pclk=10 --reset core_rst_n --reset presetn \
  --release presetn@pclk --release core_rst_n@core_clk \
  $(addprefix --output ,tdm_valid tdm_sof tdm_jc_valid apb_pready apb_pslverr irq) \
  --simulate '$(CHECK_SIMULATE)'

xprop-reset: xprop-reset-rtl xprop-reset-netlist

.PHONY: xprop-reset-rtl xprop-reset-netlist
xprop-reset-rtl:
	$(CHECK_RUN)/xprop_reset.py $(XPROP_ARGS) \
	  $(addprefix --source ,$(CHECK_TOP_RTL) tb/models/ICGx1_ASAP7_75t_R.sv $(CHECK_SRAM_MODELS)) \
	  $(foreach signal,cfg_ack alm_summary mbist_done mbist_fail,--probe 'g_port[{p}].u_port.$(signal)') \
	  --work $(CHECK_BUILD)/xprop_reset/rtl

# A netlist keeps each partition instance under one escaped name.
xprop-reset-netlist:
	$(CHECK_RUN)/xprop_reset.py $(XPROP_ARGS) \
	  $(addprefix --source ,$(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) $(CHECK_SRAM_MODELS)) \
	  --cell-models $(CHECK_CELL_MODELS) \
	  $(foreach signal,cfg_ack alm_summary mbist_done mbist_fail,--probe '\g_port[{p}].u_port .$(signal)') \
	  --work $(CHECK_BUILD)/xprop_reset/netlist

# ---------------------------------------------------------------------------
# Gated flops, SLVT share and utilization, from the DEF
# ---------------------------------------------------------------------------
gated-flops:
	$(CHECK_RUN)/gated_flops.py --level mfa_port --def $(CHECK_PORT_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
	  --min-pct 90; \
	status=$$?; \
	$(CHECK_RUN)/gated_flops.py --level vellum_mfa --def $(CHECK_TOP_DEF) $(addprefix --lef ,$(CHECK_TOP_LEFS)) \
	  --min-pct 90 || status=1; \
	exit $$status

slvt-share:
	$(CHECK_RUN)/slvt_share.py --level mfa_port --def $(CHECK_PORT_DEF) --max-pct 32; \
	status=$$?; \
	$(CHECK_RUN)/slvt_share.py --level vellum_mfa --def $(CHECK_TOP_DEF) --max-pct 32 || status=1; \
	exit $$status

# Only the partition has a utilization target.
utilization:
	$(CHECK_RUN)/utilization.py --level mfa_port --def $(CHECK_PORT_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
	  --target-pct 53 --tolerance-pct 3; \
	status=$$?; \
	$(CHECK_RUN)/utilization.py --level vellum_mfa --def $(CHECK_TOP_DEF) $(addprefix --lef ,$(CHECK_TOP_LEFS)) \
	  || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Testbench on the netlists: latency in all eight ports, and MBIST
# ---------------------------------------------------------------------------
LATENCY_ARGS = --level vellum_mfa \
  $(addprefix --source ,$(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) $(CHECK_SRAM_MODELS) rtl/mfa_pkg.sv) \
  $(addprefix --bench ,$(CHECK_BENCH)) --cell-models $(CHECK_CELL_MODELS) --period-ns $(BENCH_PERIOD) \
  --simulate '$(CHECK_SIMULATE)'

latency-netlist: latency-netlist-peak latency-netlist-mbist

.PHONY: latency-netlist-peak latency-netlist-mbist
latency-netlist-peak:
	$(CHECK_RUN)/latency_netlist.py $(LATENCY_ARGS) --run +test=peak --latency 10 \
	  --work $(CHECK_BUILD)/latency_netlist/peak

latency-netlist-mbist:
	$(CHECK_RUN)/latency_netlist.py $(LATENCY_ARGS) --run +test=mbist \
	  --show '0x00000024 reached 0x[0-9a-f]+' --work $(CHECK_BUILD)/latency_netlist/mbist

# ---------------------------------------------------------------------------
# SRAM enables on the netlists
# ---------------------------------------------------------------------------
SRAM_NETLIST_ARGS = --level vellum_mfa \
  $(addprefix --source ,$(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) $(CHECK_SRAM_MODELS) rtl/mfa_pkg.sv) \
  $(addprefix --bench ,$(CHECK_BENCH) tb/sram_probe.sv tb/partition_probe.sv tb/sram_enable_tb.sv) \
  --bench-top vellum_mfa_sram_tb --cell-models $(CHECK_CELL_MODELS) --period-ns $(BENCH_PERIOD) \
  --show 'SRAM enables: .*' --simulate '$(CHECK_SIMULATE)'

sram-enables-netlist:
	$(CHECK_RUN)/latency_netlist.py $(SRAM_NETLIST_ARGS) --run +test=power \
	  --work $(CHECK_BUILD)/sram_enables_netlist/power; \
	status=$$?; \
	$(CHECK_RUN)/latency_netlist.py $(SRAM_NETLIST_ARGS) --run +test=sram_enables \
	  --work $(CHECK_BUILD)/sram_enables_netlist/sram_enables || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Power at three loads
# ---------------------------------------------------------------------------
# Typical corner, as the sign-off power check. One run of the testbench on
# the netlists of both levels for each load gives the activity of the top
# and of each partition instance. The windows are those that the workload
# and power runs print, 91 us at full load, so the target takes about 20
# minutes. CHECK_PORT_SPEF names the partition's extracted parasitics, else
# both levels take wires estimated from the placement.
CHECK_PORT_SPEF ?=

power-loads:
	$(CHECK_RUN)/power_loads.py \
	  $(addprefix --rtl-source ,$(CHECK_TOP_RTL) tb/models/ICGx1_ASAP7_75t_R.sv $(CHECK_SRAM_MODELS)) \
	  $(addprefix --source ,$(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST) $(CHECK_SRAM_MODELS) rtl/mfa_pkg.sv) \
	  $(addprefix --bench ,$(CHECK_BENCH)) --cell-models $(CHECK_CELL_MODELS) --period-ns $(BENCH_PERIOD) \
	  --top vellum_mfa:$(CHECK_TOP_DEF) --block mfa_port:$(CHECK_PORT_DEF) \
	  --instances 'g_port[{p}].u_port' --count 8 \
	  $(addprefix --lef ,$(CHECK_TOP_LEFS)) \
	  $(addprefix --lib ,$(KIT_TT_LIBS) $(KIT_SRAM_LIBS) $(CHECK_PORT_VIEWS)/mfa_port_typical.lib) \
	  --sdc mfa_port:$(MFA_PORT_SDC) --sdc vellum_mfa:constraints/vellum_mfa.sdc \
	  $(if $(CHECK_PORT_SPEF),--spef mfa_port:$(CHECK_PORT_SPEF)) --platform-dir $(PLATFORM_DIR) \
	  --sram fakeram_256x128:4.0 --sram fakeram7_128x64:1.5 --idle-max-pct 15 --two-ports-max-pct 40 \
	  --simulate '$(CHECK_SIMULATE)' --simulate-activity '$(CHECK_SIMULATE_ACTIVITY)' --timer '$(CHECK_TIMER)' \
	  --work $(CHECK_BUILD)/power_loads

# ---------------------------------------------------------------------------
# Flat timing across both levels
# ---------------------------------------------------------------------------
flat-timing:
	$(CHECK_RUN)/flat_timing.py --top vellum_mfa \
	  --top-netlist $(FLAT_TOP_NETLIST) --block-netlist $(FLAT_PORT_NETLIST) \
	  --top-spef '$(FLAT_TOP_SPEF)' --block-spef '$(FLAT_PORT_SPEF)' --corner-name slow=SS --corner-name fast=FF \
	  --instances 'g_port\[{p}\].u_port' --count 8 --sdc constraints/vellum_mfa.sdc \
	  --mode func --mode shift --mode capture \
	  $(addprefix --lef ,$(CHECK_LEFS)) \
	  $(addprefix --slow-lib ,$(KIT_SS_LIBS) $(KIT_SRAM_LIBS)) \
	  $(addprefix --fast-lib ,$(KIT_FF_LIBS) $(KIT_SRAM_LIBS)) \
	  --clock core_clk --allowance-ps 40 --jobs 3 --timer '$(FLAT_TIMER)' --work $(CHECK_BUILD)/flat_timing

# ---------------------------------------------------------------------------
# Timing models against the netlists they came from
# ---------------------------------------------------------------------------
# Each level's ports are timed on its Liberty view and on its netlist with
# its SPEF, with the same constraints, at the slow and fast corners. The
# partition is timed in place at the top, on the committed constraints. The
# top is timed alone on its hand-off SDC, its model in a shell of its own
# ports. The allowance is the top's hold margin in repair (15 ps), which a
# model that reads better than its netlist would use up unseen.
MODEL_TOP_VIEWS    ?= build/vellum_mfa/views
MODEL_ALLOWANCE_PS ?= 15
MODEL_CORNERS       = --corner 'slow=$(KIT_SS_LIBS) $(KIT_SRAM_LIBS)' --corner 'fast=$(KIT_FF_LIBS) $(KIT_SRAM_LIBS)'

model-timing: model-timing-mfa_port model-timing-vellum_mfa

.PHONY: model-timing-mfa_port model-timing-vellum_mfa
model-timing-mfa_port:
	$(CHECK_RUN)/model_timing.py --level mfa_port --block mfa_port --top vellum_mfa \
	  --top-netlist $(MODEL_TOP_VIEWS)/vellum_mfa.v --top-spef '$(MODEL_TOP_VIEWS)/vellum_mfa_{corner}.spef' \
	  --block-netlist $(CHECK_PORT_VIEWS)/mfa_port.v --block-spef '$(CHECK_PORT_VIEWS)/mfa_port_{corner}.spef' \
	  --block-model '$(CHECK_PORT_VIEWS)/mfa_port_{corner}.lib' --instances 'g_port\[{p}\].u_port' --count 8 \
	  --sdc constraints/vellum_mfa.sdc $(MODEL_CORNERS) \
	  --group 'line_in=line_*' --group 'sys_in=sys_*' --group 'tdm_out=tdm_*' \
	  --group 'config=cfg_*,port_en,mbist_*,alm_summary' \
	  --allowance-ps $(MODEL_ALLOWANCE_PS) --timer '$(FLAT_TIMER)' --work $(CHECK_BUILD)/model_timing/mfa_port

model-timing-vellum_mfa:
	$(CHECK_RUN)/model_timing.py --level vellum_mfa --block vellum_mfa \
	  --block-netlist $(MODEL_TOP_VIEWS)/vellum_mfa.v --block-spef '$(MODEL_TOP_VIEWS)/vellum_mfa_{corner}.spef' \
	  --block-model '$(MODEL_TOP_VIEWS)/vellum_mfa_{corner}.lib' \
	  --sdc '$(MODEL_TOP_VIEWS)/vellum_mfa_{mode}_{corner}.sdc' \
	  --corner 'slow=$(KIT_SS_LIBS) $(CHECK_PORT_VIEWS)/mfa_port_slow.lib' \
	  --corner 'fast=$(KIT_FF_LIBS) $(CHECK_PORT_VIEWS)/mfa_port_fast.lib' \
	  --group 'line_in=line_*' --group 'sys_in=sys_*' --group 'tdm_out=tdm_*' --group 'config=apb_*,irq' \
	  --allowance-ps $(MODEL_ALLOWANCE_PS) --timer '$(FLAT_TIMER)' --work $(CHECK_BUILD)/model_timing/vellum_mfa

# ---------------------------------------------------------------------------
# Tests of the scripts on small faulty inputs
# ---------------------------------------------------------------------------
check-scripts-test:
	CHECK_BUILD=$(CHECK_BUILD) CHECK_SIMULATE='$(CHECK_SIMULATE)' CHECK_CELL_MODELS=$(CHECK_CELL_MODELS) \
	  $(PYTHON) tests/test_checks.py
