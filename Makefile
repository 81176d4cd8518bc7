# Echo canceller build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/echo_canceller.toml
SIGNOFF_JOBS ?= 8

.PHONY: all twiddle model-test unit bench function own-checks ci

all: ci

# Generated twiddle table
twiddle: rtl/twiddle_rom.svh

rtl/twiddle_rom.svh: model/gen_twiddle_table.py
	$(PYTHON) model/gen_twiddle_table.py

# Model tests
model-test:
	$(PYTHON) model/run_tests.py

# Unit benches
unit:
	bash tests/unit/run_engine.sh
	bash tests/unit/run_canceller.sh
	bash tests/unit/run_tracker.sh
	bash tests/unit/run_control_port.sh

# Lock, design and bench
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# Lock, design, bench, mutants and coverage
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

include flow/flow.mk
include checks/checks.mk

# Scan shift and four-state reset checks, each also on a damaged copy
own-checks: scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails

# Continuous integration
ci: model-test unit function ci-flow own-checks
