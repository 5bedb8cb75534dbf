# ---------------------------------------------------------------------------
# sim.mk : testbench runs in Verilator and in the simulator
# ---------------------------------------------------------------------------
# Included from the Makefile at the project root. Each run of tb/runs.txt and
# tb/sram_runs.txt ends with BENCH PASS or BENCH FAIL as its last printed line.

SIM_DIR       := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BENCH_FILES   := $(shell grep -v '^//' $(SIM_DIR)/bench.f)
BENCH_TOP     := vellum_mfa_tb
BENCH_RUNS    := $(shell cat tb/runs.txt)
BENCH_PERIOD  ?= 0.8889
BENCH_DIR     := build/tb
SIM_THREADS   ?= 4

POPPY         ?= poppy
VERILATOR     ?= verilator

# SRAM enable bench: the same runs with probes bound inside the design
SRAM_FILES    := $(BENCH_FILES) tb/sram_probe.sv tb/partition_probe.sv tb/sram_enable_tb.sv
SRAM_TOP      := vellum_mfa_sram_tb
SRAM_RUNS     := $(shell cat tb/sram_runs.txt)

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/verilator.log; exit 1; }

$(BENCH_DIR)/verilator_sram/V$(SRAM_TOP): $(SRAM_FILES)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(SRAM_TOP) -Mdir $(BENCH_DIR)/verilator_sram $(SRAM_FILES) > $(BENCH_DIR)/verilator_sram.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/verilator_sram.log; exit 1; }

# bench-verilator: every run in Verilator, as the sign-off command builds it
.PHONY: bench-verilator bench-sim
bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP) $(BENCH_DIR)/verilator_sram/V$(SRAM_TOP)
	@status=0; for run in $(BENCH_RUNS) $(addprefix sram:,$(SRAM_RUNS)); do \
	  case $$run in sram:*) bench=$(word 2,$^); run=$${run#sram:}; name=sram_$${run#+test=};; \
	  *) bench=$<; name=$${run#+test=};; esac; \
	  $$bench $$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  if grep -q '^BENCH PASS' $(BENCH_DIR)/$$name.log && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_DIR)/$$name.log; \
	  then echo "$$name: pass"; else echo "$$name: FAIL"; status=1; fi; \
	done; exit $$status

# bench-sim: every run in the four-state simulator
bench-sim:
	mkdir -p $(BENCH_DIR)
	@status=0; for run in $(BENCH_RUNS) $(addprefix sram:,$(SRAM_RUNS)); do \
	  case $$run in sram:*) top=$(SRAM_TOP); files="$(SRAM_FILES)"; run=$${run#sram:}; name=sram_$${run#+test=};; \
	  *) top=$(BENCH_TOP); files="$(BENCH_FILES)"; name=$${run#+test=};; esac; \
	  $(POPPY) sim $$files --top $$top --timescale 1ns/1ps \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $$run +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/sim_$$name.log 2>&1; \
	  if [ $$? -eq 0 ] && [ "$$(tail -1 $(BENCH_DIR)/sim_$$name.log)" = "BENCH PASS" ]; \
	  then echo "$$name: pass"; else echo "$$name: FAIL"; status=1; fi; \
	done; exit $$status
