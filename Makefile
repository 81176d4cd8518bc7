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
	bash tests/unit/run_activity_checks.sh

# Lock, design and bench
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# Lock, design, bench, mutants and coverage
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

include flow/flow.mk
include checks/checks.mk

# Release 1.0's abstract, committed for the chip top
.PHONY: views-lef
views-lef: views
	cp $(FLOW_VIEWS)/echo_canceller.lef views/echo_canceller.lef

# Full sign-off: every stage to GDS and the views, the sign-off run and the project's own checks on the
# final database. FLOW_SIGNOFF_ARGS=--release makes it a release run and --record renews runs/signoff.csv.
# A failing step does not stop the later ones, so that one run shows every miss.
SIGNOFF_OUT = build/signoff

# Run the own checks on one final database and netlist
# $(1) database, $(2) netlist of the reset check, $(3) output folder
define own_checks
	$(MAKE) --no-print-directory check-floorplan FLOW_CHECK_ODB=$(1) || failed="$$failed check-floorplan"; \
	for target in $(FLOW_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -q $$target > /dev/null 2>&1; \
	  if [ $$? -eq 2 ]; then \
	    echo "signoff: the check $$target has no make target"; failed="$$failed $$target"; \
	  else \
	    $(MAKE) --no-print-directory $$target SCAN_SHIFT_ODB=$(1) RESET_XCHECK_NETLIST=$(2) CHECKS_WORK=$(3) \
	      || failed="$$failed $$target"; \
	  fi; \
	done
endef

.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	mkdir -p $(SIGNOFF_OUT); \
	signoff run $(FLOW_SIGNOFF) -j $(FLOW_CORES) --out $(SIGNOFF_OUT)/echo_canceller $(FLOW_SIGNOFF_ARGS) \
	  || failed="$$failed signoff"; \
	$(call own_checks,$(FLOW_FINAL)/6_final.odb,$(RESET_XCHECK_NETLIST),build/checks); \
	$(MAKE) --no-print-directory reset-xcheck RESET_XCHECK_NETLIST=$(FLOW_FINAL)/6_final.v CHECKS_WORK=build/checks/final \
	  || failed="$$failed final-reset-xcheck"; \
	if [ -n "$$failed" ]; then echo "signoff: failed in:$$failed"; exit 1; fi; \
	echo "signoff: sign-off and the project's checks passed"

# Power of the final database by group, unit and register group, from a sign-off run's power check
POWER_SIGNOFF_OUT ?= $(SIGNOFF_OUT)/echo_canceller
POWER_NETLIST ?= $(FLOW_FINAL)/6_final.v
POWER_UNITS_OUT ?= build/power_units.rst

.PHONY: power-units
power-units:
	$(PYTHON) checks/power_units.py --instances $(POWER_SIGNOFF_OUT)/power/instances.tsv \
	  --report $(POWER_SIGNOFF_OUT)/report.json --netlist $(POWER_NETLIST) --out $(POWER_UNITS_OUT)

# Scan shift and four-state reset checks, each also on a damaged copy
own-checks: scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails

# Continuous integration
ci: model-test unit function ci-flow own-checks
