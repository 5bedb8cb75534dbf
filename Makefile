# ---------------------------------------------------------------------------
# Makefile : Vellum-MFA build, layout and checks
# ---------------------------------------------------------------------------
# Build output goes to build/, one folder per level. Steps are redone when
# the content of their inputs changes (see flow/common/stamp.sh).

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PYTHON       ?= python3
SIGNOFF_HOME ?= /opt/signoff
FLOW_COMMON  := flow/common
FLOW_PORT    := flow/mfa_port

.PHONY: all
all: place-mfa_port

include $(FLOW_COMMON)/asap7.mk
include tools/tools.mk
include tools/sim.mk
include tools/views.mk
include $(FLOW_PORT)/mfa_port.mk
-include flow/vellum_mfa/vellum_mfa.mk
include scripts/checks.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
CI_CORES ?= 12

# The sign-off bench takes at most 12 runs of each level; every run of the
# testbench, those beyond the twelve among them, runs here in Verilator.

.PHONY: ci ci-signoff ci-flow ci-early-top
ci: ci-signoff bench-verilator ci-flow equivalence-mfa_port early-mfa_port ci-early-top test-scripts

# The top's constraints are judged on its synthesized netlist, with the
# partition's views taken from its placement, the last stage CI builds.
ci-early-top:
	$(MAKE) --no-print-directory early-vellum_mfa MFA_PORT_VIEW_STAGE=place

ci-flow: check-mfa_port

# Each level gets its own output folder, since a run empties its folder.
ci-signoff:
	for level in mfa_port vellum_mfa; do \
	  signoff run signoff/$$level.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci-$$level || exit 1; \
	done

# ---------------------------------------------------------------------------
# Sign-off of both levels
# ---------------------------------------------------------------------------
# Rebuilds both levels to GDS, runs the sign-off command on each, the
# partition first, writes the top's views, then the project's own checks on
# the final netlists. The partition's sign-off runs beside the top's layout,
# which reads only the partition's views; the top's sign-off starts once
# both have ended, since its level check reads the partition's run. The
# project's checks run side by side (CHECK_JOBS), each in its own folder.
# Every step runs even when one before it failed, and the target fails at
# the end. SIGNOFF_FLAGS=--record writes each run's figures to
# runs/signoff.csv.
SIGNOFF_CORES      ?= 8
SIGNOFF_PORT_CORES ?= 6
SIGNOFF_FLAGS      ?=
CHECK_JOBS         ?= 4

.PHONY: signoff
signoff: views-mfa_port
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/mfa_port.toml -j $(SIGNOFF_PORT_CORES) $(SIGNOFF_FLAGS) --out build/signoff/mfa_port \
	  > build/signoff/mfa_port.log 2>&1 & port=$$!; \
	$(MAKE) --no-print-directory final-vellum_mfa sources-check-vellum_mfa || status=1; \
	wait $$port || status=1; \
	cat build/signoff/mfa_port.log; \
	signoff run signoff/vellum_mfa.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/vellum_mfa || status=1; \
	$(MAKE) --no-print-directory views-vellum_mfa || status=1; \
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) -O project-checks CHECK_PORT_NETLIST=build/mfa_port/final/mfa_port.v \
	  CHECK_PORT_DEF=build/mfa_port/final/mfa_port.def || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Further draws of the deck check
# ---------------------------------------------------------------------------
# The deck check runs on a fifth of the die's windows, drawn by a seed. Each
# seed here draws other windows of the GDS that build/ holds, into a folder
# of its own. Nothing is built first.
DRC_SEEDS  ?= 1 2
DRC_CORES  ?= 3
DRC_LEVELS := mfa_port vellum_mfa

.PHONY: $(addprefix drc-seeds-,$(DRC_LEVELS))
$(addprefix drc-seeds-,$(DRC_LEVELS)): drc-seeds-%:
	mkdir -p build/signoff
	status=0; \
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$*.toml --only drc -j $(DRC_CORES) --seed $$seed \
	    --out build/signoff/$*.drc-seed$$seed 2>&1 | tee build/signoff/$*.drc-seed$$seed.log || status=1; \
	done; \
	exit $$status

.PHONY: model
model:
	$(PYTHON) model/gen_cases.py

.PHONY: test-scripts
test-scripts: check-scripts-test
	$(PYTHON) tests/test_check_floorplan.py

.PHONY: FORCE
FORCE:
