# ==============================================================================
# Makefile    Build, check and hand-off targets of Nausori-IQMC
# ==============================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
PYTHON     ?= python3
THREADS    ?= 8
SIGNOFF    := signoff run signoff/iqmc.toml -j $(THREADS)

.PHONY: all help model bench mutants early ci clean

all: place

help:
	@echo "model    reference model self-tests and generated bench cases"
	@echo "bench    sign-off of lock, design and bench on the RTL"
	@echo "mutants  bench and mutants on the RTL"
	@echo "synth    ORFS synthesis at the slow corner"
	@echo "place    own stages through detailed placement"
	@echo "ci       what CI runs"

# ------------------------------------------------------------------------------
# Reference model
# ------------------------------------------------------------------------------

model:
	mkdir -p build/model
	PYTHONPYCACHEPREFIX=build/model/pycache $(PYTHON) -m model.selftest
	PYTHONPYCACHEPREFIX=build/model/pycache $(PYTHON) -m model.cases --out tests/cases

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/mutants

# ------------------------------------------------------------------------------
# Physical flow
# ------------------------------------------------------------------------------

include flow/flow.mk
include flow/route.mk
include flow/checks.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci: mutants check-fourstate ci-flow

clean:
	rm -rf build/iqmc build/signoff build/orfs
