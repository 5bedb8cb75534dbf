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
include $(FLOW_PORT)/mfa_port.mk
-include flow/vellum_mfa/vellum_mfa.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
CI_LEVELS := mfa_port $(if $(VELLUM_DEF),vellum_mfa)

.PHONY: ci ci-flow ci-bench
ci: ci-bench ci-flow eqcheck-mfa_port $(foreach level,$(CI_LEVELS),early-$(level)) test-scripts

ci-flow: check-mfa_port

ci-bench:
	for level in $(CI_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench || exit 1; \
	done

.PHONY: test-scripts
test-scripts:
	$(PYTHON) tests/test_check_floorplan.py

.PHONY: FORCE
FORCE:
