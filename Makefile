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
include eco/access_bound/eco.mk

# Function sign-off of both releases side by side, each on half the threads
# Each run's lines carry its release, and both runs finish before a failure is reported.
SIGNOFF_HALF_JOBS ?= 7

.PHONY: functions
functions: access-bound-source
	@failed=""; \
	( set -o pipefail; $(MAKE) --no-print-directory function SIGNOFF_JOBS=$(SIGNOFF_HALF_JOBS) 2>&1 | sed -u 's/^/1.0  /' ) & release10=$$!; \
	( set -o pipefail; $(MAKE) --no-print-directory access-bound-function SIGNOFF_JOBS=$(SIGNOFF_HALF_JOBS) 2>&1 | sed -u 's/^/1.1  /' ) & release11=$$!; \
	wait $$release10 || failed="$$failed 1.0"; \
	wait $$release11 || failed="$$failed 1.1"; \
	if [ -n "$$failed" ]; then echo "functions: the function sign-off failed for release$$failed"; exit 1; fi; \
	echo "functions: both function sign-offs passed"

# Release 1.0's abstract, committed for the chip top
.PHONY: views-lef
views-lef: views
	cp $(FLOW_VIEWS)/echo_canceller.lef views/echo_canceller.lef

# Full sign-off of both releases: every stage to GDS and the views, the 1.1 ECO, both sign-off runs and the
# project's own checks on both final databases
# Release 1.0's sign-off starts once the ECO is routed, since the ECO's detailed router takes up to 36 GB
# of the machine's 47, and runs in the background on the threads that the threshold swap, the views and
# the 1.1 sign-off leave. With --record the two sign-off runs go one after the other, since both write
# runs/signoff.csv; FLOW_SIGNOFF_ARGS=--release makes both of them release runs. The reset
# check also runs on the ECO's final netlist, because the ECO changes logic by hand. A failing step does not
# stop the later ones, so that one run shows every miss.
SIGNOFF_OUT = build/signoff
SIGNOFF_SIDE_JOBS ?= 3
SIGNOFF_RECORD = $(filter --record,$(FLOW_SIGNOFF_ARGS))

# Run the own checks on one final database and netlist
# $(1) name in the failure list, $(2) database, $(3) netlist of the reset check, $(4) output folder
define own_checks
	$(MAKE) --no-print-directory check-floorplan FLOW_CHECK_ODB=$(2) || failed="$$failed $(1)check-floorplan"; \
	for target in $(FLOW_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -q $$target > /dev/null 2>&1; \
	  if [ $$? -eq 2 ]; then \
	    echo "signoff: the check $$target has no make target"; failed="$$failed $(1)$$target"; \
	  else \
	    $(MAKE) --no-print-directory $$target SCAN_SHIFT_ODB=$(2) RESET_XCHECK_NETLIST=$(3) CHECKS_WORK=$(4) \
	      || failed="$$failed $(1)$$target"; \
	  fi; \
	done
endef

signoff:
	$(MAKE) --no-print-directory views
	@mkdir -p $(SIGNOFF_OUT); failed=""; \
	log=$(SIGNOFF_OUT)/echo_canceller.log; \
	eco=0; \
	$(MAKE) --no-print-directory access-bound-eco-route || { eco=1; failed="$$failed access-bound-eco"; }; \
	echo "signoff: release 1.0 on $(SIGNOFF_SIDE_JOBS) threads in the background, log in $$log"; \
	signoff run $(FLOW_SIGNOFF) -j $(SIGNOFF_SIDE_JOBS) -D results=$(FLOW_BUILD)/results/asap7/echo_canceller/base \
	  --out $(SIGNOFF_OUT)/echo_canceller $(FLOW_SIGNOFF_ARGS) > $$log 2>&1 & release10=$$!; \
	if [ $$eco -eq 0 ]; then \
	  $(MAKE) --no-print-directory access-bound-eco || { eco=1; failed="$$failed access-bound-eco"; }; \
	fi; \
	waited=0; \
	if [ -n "$(SIGNOFF_RECORD)" ]; then \
	  echo "signoff: waiting for release 1.0's sign-off, which records first"; \
	  wait $$release10 || failed="$$failed signoff"; waited=1; \
	fi; \
	if [ $$eco -eq 0 ]; then \
	  signoff run $(ACCESS_BOUND_SIGNOFF) -j $(FLOW_CORES) --out $(SIGNOFF_OUT)/echo_canceller_access_bound $(FLOW_SIGNOFF_ARGS) \
	    || failed="$$failed signoff-access-bound"; \
	else \
	  echo "signoff: the ECO failed, so release 1.1 is not signed off"; failed="$$failed signoff-access-bound"; \
	fi; \
	if [ $$waited -eq 0 ]; then \
	  echo "signoff: waiting for release 1.0's sign-off"; \
	  wait $$release10 || failed="$$failed signoff"; \
	fi; \
	echo "signoff: release 1.0: $$(tail -n 1 $$log)"; \
	$(call own_checks,,$(FLOW_FINAL)/6_final.odb,$(RESET_XCHECK_NETLIST),build/checks); \
	if [ $$eco -eq 0 ]; then \
	  $(call own_checks,access-bound-,$(ACCESS_BOUND_FINAL)/6_final.odb,$(ACCESS_BOUND_NETLIST),build/checks/access_bound); \
	  $(MAKE) --no-print-directory reset-xcheck RESET_XCHECK_NETLIST=$(ACCESS_BOUND_FINAL)/6_final.v CHECKS_WORK=build/checks/access_bound_final \
	    || failed="$$failed access-bound-final-reset-xcheck"; \
	else \
	  echo "signoff: the ECO failed, so its database gets no own checks"; failed="$$failed access-bound-own-checks"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed in:$$failed"; exit 1; fi; \
	echo "signoff: both releases' sign-off and the project's checks passed"

# Scan shift and four-state reset checks, each also on a damaged copy
own-checks: scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails

# Continuous integration
ci: model-test unit functions ci-flow own-checks
