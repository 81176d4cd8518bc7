# Flow targets

FLOW_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_CORES ?= 8
FLOW_SIGNOFF ?= signoff/echo_canceller.toml

# Take the design's own file list, else every file in rtl/.
FLOW_RTL ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(wildcard rtl/*.sv))

# Keep flops off DFFHQx4, which has no scan twin, and keep the R driver library out of the netlist.
# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

FLOW_WORK = $(abspath $(FLOW_BUILD))
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/echo_canceller/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk FLOW_ROOT=$(FLOW_ROOT) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) FLOW_RTL="$(abspath $(FLOW_RTL))" DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_SYNTH_INPUTS = $(FLOW_RTL) $(wildcard rtl/*.svh) flow/flow.sdc constraints/func.sdc
FLOW_FLOORPLAN_INPUTS = flow/floorplan.tcl flow/scan_swap.tcl flow/floorplan_slvt.tcl flow/slvt_cap.tcl flow/macros.tcl flow/pdn.tcl flow/supply_check.tcl flow/layer_rc.tcl
FLOW_PLACE_INPUTS = constraints/shift.sdc flow/pins.tcl flow/global_place.tcl flow/scan_chains.tcl flow/supply_check.tcl flow/constraint_check.tcl flow/layer_rc.tcl
FLOW_PLACE_DONE_INPUTS = flow/repair.tcl flow/slvt_cap.tcl flow/detail_place.tcl flow/supply_check.tcl

# Run ORFS steps when the content of a stage's inputs, or of an earlier stage's, has changed.
# Each stage reads its own section of flow/config.mk.
# $(1) stage, $(2) earlier stage, $(3) inputs, $(4) config.mk sections, $(5) result, $(6) ORFS steps
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { $(if $(2),cat $(FLOW_STAMPS)/$(2).hash;) echo '$(FLOW_DONT_USE) $(FLOW_RTL) $(6)'; sha256sum $(3); \
	  awk '/^# [^.]*$$/{keep = index("$(4)", substr($$0, 3) "|") > 0} keep' flow/config.mk; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(5) ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1).hash; \
	  echo "flow: running $(1)"; \
	  start=$$(date +%s); \
	  $(FLOW_ORFS) $(6) && echo $$hash > $(FLOW_STAMPS)/$(1).hash && \
	  echo "flow: $(1) took $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan place place-done ci-flow check-floorplan check-floorplan-fails flow-checks-fails

synth:
	@test -n "$(FLOW_RTL)" || { echo "flow: no RTL found (design.json or rtl/*.sv)"; exit 1; }
	$(call flow_stage,synth,,$(FLOW_SYNTH_INPUTS),Echo canceller flow settings|Sources|Synthesis|Analysis corners|,$(FLOW_RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call flow_stage,floorplan,synth,$(FLOW_FLOORPLAN_INPUTS),Floorplan|,$(FLOW_RESULTS)/2_floorplan.odb,do-floorplan)

place: floorplan
	$(call flow_stage,place,floorplan,$(FLOW_PLACE_INPUTS),Placement|Routing|,$(FLOW_RESULTS)/3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place-done: place
	$(call flow_stage,place-done,place,$(FLOW_PLACE_DONE_INPUTS),Placement|Routing|,$(FLOW_RESULTS)/3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Check a database against the floorplan and scan targets
FLOW_CHECK_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_CHECK = FLOW_ROOT=$(FLOW_ROOT) CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	openroad -no_splash -no_init -threads $(FLOW_CORES) -exit flow/check_floorplan.tcl

check-floorplan:
	CHECK_ODB=$(FLOW_CHECK_ODB) $(FLOW_CHECK)

# Damage a copy of the database and expect the check to fail on each damage
check-floorplan-fails:
	@mkdir -p $(FLOW_WORK)/damaged
	FLOW_ROOT=$(FLOW_ROOT) CHECK_ODB=$(FLOW_CHECK_ODB) DAMAGED_ODB=$(FLOW_WORK)/damaged/damaged.odb \
	  openroad -no_splash -no_init -exit flow/damage.tcl
	@if CHECK_ODB=$(FLOW_WORK)/damaged/damaged.odb $(FLOW_CHECK) > $(FLOW_WORK)/damaged/check.log 2>&1; then \
	  echo "flow: the check passed a damaged database"; exit 1; \
	fi
	@grep '^FAIL' $(FLOW_WORK)/damaged/check.log
	@for item in macros/orientation/working2 pins/sides scan/structure; do \
	  grep -q "^FAIL $$item:" $(FLOW_WORK)/damaged/check.log || { echo "flow: the check missed the damage to $$item"; exit 1; }; \
	done
	@grep -q '^check: .* checks failed' $(FLOW_WORK)/damaged/check.log || { echo "flow: the check did not finish"; exit 1; }
	@echo "flow: the check failed on each damage, as it must"

# Show the constraint and supply checks failing on bad inputs
flow-checks-fails:
	@mkdir -p $(FLOW_WORK)/damaged
	FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(FLOW_CHECK_ODB) DAMAGED_DIR=$(FLOW_WORK)/damaged \
	  openroad -no_splash -no_init -threads $(FLOW_CORES) -exit flow/checks_fail.tcl

ci-flow: place
	signoff run $(FLOW_SIGNOFF) -j $(FLOW_CORES) --out $(FLOW_BUILD)/signoff-early --early $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-fails
	$(MAKE) --no-print-directory flow-checks-fails
