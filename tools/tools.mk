# ---------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and equivalence tools
# ---------------------------------------------------------------------------
# Other makefiles call these macros and variables only, so that a change of
# tool stays inside this folder.

TOOLS_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
EQCHECK      ?= eqcheck
TOOL_THREADS ?= 6

# The layout flow runs the router under OpenROAD's command line.
ROUTER_EXE   := $(LAYPNR)
ROUTER_RUN   := $(LAYPNR) -no_splash -threads $(TOOL_THREADS) -exit

# Settings of the router for the top level. Its repairs would buffer nets
# into and over the hardened blocks against crosstalk and add quick buffers
# at blocks whose models lack arcs; no sign-off limit asks for either, and
# at the top they took 27,000 buffers and left global routing overflowed.
ROUTER_TOP_SETTINGS ?= PNR_AIM_PARTS='-noise_cures 0 -block_copies 0'

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# $(call synthesize,TOP,FILES,SDC,OUTDIR,NETLIST)
# The SDC reads the sign-off port-delay procedures, so their folder is
# opened to it.
define synthesize
	mkdir -p $(4)/reports
	rm -rf $(4)/stages
	SYNTH_TOP='$(1)' \
	SYNTH_FILES='$(abspath $(2))' \
	SYNTH_SDC='$(abspath $(3))' \
	SYNTH_SDC_DIR='$(SIGNOFF_HOME)' \
	SYNTH_LIBS='$(KIT_SS_LIBS) $(KIT_SRAM_LIBS)' \
	SYNTH_DONT_USE='$(KIT_DONT_USE)' \
	SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	SYNTH_THREADS='$(TOOL_THREADS)' \
	SYNTH_REPORTS='$(4)/reports' \
	SYNTH_STAGES='$(4)/stages' \
	SYNTH_NETLIST='$(5)' \
	$(GATESYN) --run-record $(4)/reports/run_record.json $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1 \
	  || { tail -40 $(4)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(4)/synth.log || true
endef

SYNTH_LEAK_PRICE ?= 0.04
SYNTH_EFFORT     ?= medium

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# $(call equivalence,TOP,FILES,NETLIST,WORKDIR,STAGES,SCAN_OUT_PORT,CLOCK,RESET)
# The checker refuses symbolic links and inputs in its own folder, so it runs
# in the resolved work folder with its inputs one folder below. Scan outputs
# leave both sides, and scan enable is held at 0. The reset (NAME=LEVEL) is
# held for the first 16 cycles, as the top holds it.
define equivalence
	rm -rf $(4)
	mkdir -p $(4)/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(KIT_SS_LIBS) $(KIT_SRAM_LIBS),--lib $(lib)) \
	  --remove-port $(6) --findings $(4)/in/findings.txt -o $(4)/in/ref.v $(abspath $(2)) > $(4)/ref.log 2>&1 \
	  || { tail -20 $(4)/ref.log; exit 1; }
	$(PYTHON) $(FLOW_COMMON)/drop_port.py $(3) $(6) $(4)/in/net.v
	cp -r $(5) $(4)/in/stages
	$(PYTHON) $(TOOLS_DIR)/eqcheck_job.py --top $(1) --clock $(7) --libs '$(KIT_SS_LIBS) $(KIT_SRAM_LIBS)' \
	  --const scan_en=0 --reset $(8) --findings $(4)/in/findings.txt --out $(4)/job.yaml
	work=$$(realpath $(4)); cd $$work && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -15 $$work/eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status (only 0 passes)"; exit 1; fi
endef

# The equivalence target of each level under the checker's name.
.PHONY: eqcheck-%
eqcheck-%: equivalence-% ;
