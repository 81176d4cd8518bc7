# Flow targets

FLOW_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
# Thread count of every stage, pinned so that a run repeats exactly
FLOW_CORES ?= 12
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
FLOW_PLACE_INPUTS = constraints/shift.sdc flow/pins.tcl views/echo_canceller.lef flow/global_place.tcl flow/scan_chains.tcl flow/supply_check.tcl flow/constraint_check.tcl flow/layer_rc.tcl
FLOW_PLACE_DONE_INPUTS = flow/repair.tcl flow/slvt_cap.tcl flow/detail_place.tcl flow/supply_check.tcl

# Run ORFS steps when the content of a stage's inputs, or of an earlier stage's, has changed.
# Each stage reads its own section of flow/config.mk, which begins with a comment line after a blank line.
# $(1) stage, $(2) earlier stage, $(3) inputs, $(4) config.mk sections, $(5) result, $(6) ORFS steps,
# $(7) a command of the project's own, run ahead of the ORFS steps
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { $(if $(2),cat $(FLOW_STAMPS)/$(2).hash;) echo '$(FLOW_DONT_USE) $(FLOW_RTL) $(6)'; $(if $(7),echo '$(7)';) sha256sum $(3); \
	  awk '(NR == 1 || previous == "") && /^# /{keep = index("$(4)", substr($$0, 3) "|") > 0} keep; {previous = $$0}' flow/config.mk; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(5) ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1).hash; \
	  echo "flow: running $(1)"; \
	  start=$$(date +%s); \
	  $(if $(7),$(7) &&) $(if $(6),$(FLOW_ORFS) $(6) &&) echo $$hash > $(FLOW_STAMPS)/$(1).hash && \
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
	@for item in outline/frozen macros/orientation/working2 pins/sides scan/structure; do \
	  grep -q "^FAIL $$item:" $(FLOW_WORK)/damaged/check.log || { echo "flow: the check missed the damage to $$item"; exit 1; }; \
	done
	@grep -q '^check: .* checks failed' $(FLOW_WORK)/damaged/check.log || { echo "flow: the check did not finish"; exit 1; }
	@echo "flow: the check failed on each damage, as it must"

# List the paths from a port to a macro pin or to a port, in both modes
PORT_PATHS_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
.PHONY: port-paths
port-paths:
	$(FLOW_ORFS) PORT_PATHS_ODB=$(abspath $(PORT_PATHS_ODB)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/port_paths.tcl RUN_LOG_NAME_STEM=3_port_paths

# Show the constraint and supply checks failing on bad inputs
flow-checks-fails:
	@mkdir -p $(FLOW_WORK)/damaged
	FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(FLOW_CHECK_ODB) DAMAGED_DIR=$(FLOW_WORK)/damaged \
	  openroad -no_splash -no_init -threads $(FLOW_CORES) -exit flow/checks_fail.tcl

ci-flow: place
	signoff run $(FLOW_SIGNOFF) -j $(FLOW_CORES) --out $(FLOW_BUILD)/signoff-early --early $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-fails
	$(MAKE) --no-print-directory port-paths
	$(MAKE) --no-print-directory flow-checks-fails

# Clock tree to GDS
FLOW_CTS_INPUTS = flow/flow.sdc flow/clock_tree.sdc constraints/func.sdc flow/clock_tree.tcl flow/scan_enable_tree.tcl flow/clock_tree_repair.tcl flow/gate_balance.tcl flow/clock_report.tcl \
	flow/useful_skew.tcl flow/slvt_cap.tcl flow/port_buffers.tcl flow/supply_check.tcl flow/layer_rc.tcl
FLOW_GRT_INPUTS = flow/global_route.tcl flow/wire_rc.tcl flow/global_route_repair.tcl flow/clock_repairs.tcl flow/clock_report.tcl flow/slvt_cap.tcl flow/supply_check.tcl
FLOW_ROUTE_INPUTS = flow/supply_check.tcl flow/layer_rc.tcl
FLOW_FINAL_INPUTS = flow/layer_rc.tcl flow/final_timing.tcl flow/clock_report.tcl

.PHONY: cts grt route final eco trim views signoff

cts: place-done
	$(call flow_stage,cts,place-done,$(FLOW_CTS_INPUTS),Clock tree|,$(FLOW_RESULTS)/4_cts.odb,SKIP_REPORT_METRICS=1 do-4_1_cts do-4_cts)

grt: cts
	$(call flow_stage,grt,cts,$(FLOW_GRT_INPUTS),Global route|,$(FLOW_RESULTS)/5_1_grt.odb,SKIP_REPORT_METRICS=1 do-5_1_grt)

route: grt
	$(call flow_stage,route,grt,$(FLOW_ROUTE_INPUTS),Detailed route|,$(FLOW_RESULTS)/5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

final: route
	$(call flow_stage,final,route,$(FLOW_FINAL_INPUTS),Final|,$(FLOW_RESULTS)/6_final.gds,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# Timing ECO on the routed database
# The ECO writes the fill stage of its own ORFS variant, and ORFS then writes that variant's final database and GDS,
# which sign-off reads. With nothing to repair, the variant holds the routed database unchanged.
FLOW_ECO_RESULTS = $(FLOW_WORK)/results/asap7/echo_canceller/eco
FLOW_ECO_INPUTS = flow/eco.tcl flow/timing_report.tcl flow/global_route.tcl flow/wire_rc.tcl flow/flow.sdc flow/clock_tree.sdc constraints/func.sdc constraints/shift.sdc \
	flow/clock_report.tcl flow/clock_repairs.tcl flow/slvt_cap.tcl flow/layer_rc.tcl flow/final_timing.tcl flow/port_buffers.tcl flow/supply_check.tcl
FLOW_ECO_ORFS = $(FLOW_ORFS) FLOW_VARIANT=eco
# The ECO routes the whole block again. FLOW_ECO_ROUTE=incremental routes only the nets that it changed, but each
# of the detailed router's first passes still works through the whole block, at about the pace of a full route.
# The stage fails where its log shows a repair on wire load models, since every repair needs the routed parasitics.
FLOW_ECO_ROUTE ?= full
FLOW_ECO_LOG = $(FLOW_WORK)/logs/asap7/echo_canceller/eco/6_eco.log
FLOW_ECO = $(FLOW_ECO_ORFS) ECO_SOURCE=$(FLOW_RESULTS) ECO_ROUTE=$(FLOW_ECO_ROUTE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	{ { test -s $(FLOW_ECO_LOG) && ! grep -E "EST-0027|no estimated parasitics|wire load model" $(FLOW_ECO_LOG); } || \
	  { echo "flow: the ECO log is missing or shows a repair without parasitics"; false; }; } && \
	$(FLOW_ECO_ORFS) do-6_report do-gds && \
	$(FLOW_ECO_ORFS) REPORT_MODE=func run RUN_SCRIPT=$(FLOW_ROOT)/flow/timing_report.tcl RUN_LOG_NAME_STEM=7_timing_func && \
	$(FLOW_ECO_ORFS) REPORT_MODE=shift run RUN_SCRIPT=$(FLOW_ROOT)/flow/timing_report.tcl RUN_LOG_NAME_STEM=7_timing_shift

eco: final
	$(call flow_stage,eco,final,$(FLOW_ECO_INPUTS),ECO|,$(FLOW_ECO_RESULTS)/6_final.gds,,$(FLOW_ECO))

# Threshold swap on the routed ECO database
# Paths under the setup margin get SLVT twins of their LVT logic cells, which keep the footprint, so the
# routing stays as it is. The stage writes the fill stage of its own ORFS variant, which sign-off reads.
FLOW_FINAL = $(FLOW_WORK)/results/asap7/echo_canceller/trim
FLOW_TRIM_INPUTS = flow/vt_swap.tcl flow/slvt_cap.tcl flow/timing_report.tcl flow/clock_report.tcl flow/flow.sdc flow/clock_tree.sdc \
	constraints/func.sdc constraints/shift.sdc
# The threshold swap puts RVT cells in the final database, so the stages that read it load RVT too.
FLOW_FINAL_VT = ASAP7_USE_VT="LVT SLVT RVT"
FLOW_TRIM_ORFS = $(FLOW_ORFS) FLOW_VARIANT=trim $(FLOW_FINAL_VT)
FLOW_TRIM = $(FLOW_TRIM_ORFS) TRIM_SOURCE=$(FLOW_ECO_RESULTS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=6_trim && \
	$(FLOW_TRIM_ORFS) do-6_report do-gds && \
	$(FLOW_TRIM_ORFS) REPORT_MODE=func run RUN_SCRIPT=$(FLOW_ROOT)/flow/timing_report.tcl RUN_LOG_NAME_STEM=7_timing_func && \
	$(FLOW_TRIM_ORFS) REPORT_MODE=shift run RUN_SCRIPT=$(FLOW_ROOT)/flow/timing_report.tcl RUN_LOG_NAME_STEM=7_timing_shift

trim: eco
	$(call flow_stage,trim,eco,$(FLOW_TRIM_INPUTS),Trim|,$(FLOW_FINAL)/6_final.gds,,$(FLOW_TRIM))

# Hand-off views
# Each Liberty corner is written in an openroad session of its own.
FLOW_VIEWS = $(FLOW_WORK)/views
FLOW_VIEWS_INPUTS = flow/views.tcl constraints/func.sdc constraints/shift.sdc
FLOW_VIEW = $(FLOW_ORFS) FLOW_VARIANT=trim $(FLOW_FINAL_VT) VIEWS_DIR=$(FLOW_VIEWS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl
FLOW_VIEW_SESSIONS = mkdir -p $(FLOW_VIEWS) && cp $(FLOW_FINAL)/6_final.gds $(FLOW_VIEWS)/echo_canceller.gds && \
	cp $(FLOW_FINAL)/6_final.v $(FLOW_VIEWS)/echo_canceller.v && \
	$(FLOW_VIEW) VIEW=abstract RUN_LOG_NAME_STEM=7_views_abstract && \
	$(FLOW_VIEW) VIEW=shift RUN_LOG_NAME_STEM=7_views_shift && \
	$(FLOW_VIEW) VIEW=liberty VIEW_CORNER=slow RUN_LOG_NAME_STEM=7_views_slow && \
	$(FLOW_VIEW) VIEW=liberty VIEW_CORNER=typical RUN_LOG_NAME_STEM=7_views_typical && \
	$(FLOW_VIEW) VIEW=liberty VIEW_CORNER=fast RUN_LOG_NAME_STEM=7_views_fast

views: trim
	$(call flow_stage,views,trim,$(FLOW_VIEWS_INPUTS),Views|,$(FLOW_VIEWS)/echo_canceller_fast.lib,,$(FLOW_VIEW_SESSIONS))

# Own checks and sign-off arguments of the full sign-off, which the Makefile runs for both releases
FLOW_OWN_CHECKS = scan-shift reset-xcheck
# Give FLOW_SIGNOFF_ARGS=--record to renew runs/signoff.csv.
FLOW_SIGNOFF_ARGS ?=

# Pictures for the run records
# The congestion map reads the usage that the global router leaves on the gcell grid, the IR drop map the voltages of sign-off's ir check.
FLOW_PICTURES ?= $(FLOW_WORK)/pictures
FLOW_SIGNOFF_OUT ?= build/signoff/echo_canceller

.PHONY: pictures
pictures:
	@mkdir -p $(FLOW_PICTURES)
	openroad -python -exit flow/layout_picture.py $(FLOW_FINAL)/6_final.odb $(FLOW_PICTURES)/routed.png
	openroad -python -exit flow/congestion_map.py $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_PICTURES)/congestion.png
	openroad -python -exit flow/ir_map.py $(FLOW_FINAL)/6_final.odb $(FLOW_SIGNOFF_OUT)/ir 0.7 $(FLOW_PICTURES)/ir_drop.png

# Global route parasitics against the routed extraction
# Reads the base results only, so it can run while a later stage or the ECO still works in the build folder.
# Each openroad session takes about 2 GB.
RC_COMPARE_RESULTS ?= $(FLOW_RESULTS)
RC_COMPARE_WORK ?= $(FLOW_WORK)/rc_compare
RC_COMPARE_THREADS ?= 4
RC_COMPARE_INPUTS = 5_1_grt.odb 5_1_grt.sdc 6_final.odb 6_final.sdc 6_final.spef
RC_COMPARE_OUT = $(abspath $(RC_COMPARE_WORK))
RC_COMPARE_RUN = set -o pipefail; $(FLOW_ORFS) NUM_CORES=$(RC_COMPARE_THREADS) WORK_HOME=$(RC_COMPARE_OUT) RESULTS_DIR=$(RC_COMPARE_OUT) LOG_DIR=$(RC_COMPARE_OUT) \
	REPORTS_DIR=$(RC_COMPARE_OUT) OBJECTS_DIR=$(RC_COMPARE_OUT) RC_COMPARE_RESULTS=$(abspath $(RC_COMPARE_RESULTS)) \
	RC_COMPARE_DIR=$(RC_COMPARE_OUT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/rc_compare.tcl

.PHONY: rc-compare
rc-compare:
	@for file in $(RC_COMPARE_INPUTS); do \
	  test -s $(RC_COMPARE_RESULTS)/$$file || { echo "rc-compare: missing $(RC_COMPARE_RESULTS)/$$file"; exit 1; }; \
	done
	@mkdir -p $(RC_COMPARE_OUT)
	@echo "rc-compare: timing the routed block, log in $(RC_COMPARE_OUT)/routed.log"
	@$(RC_COMPARE_RUN) RC_COMPARE_STAGE=routed RUN_LOG_NAME_STEM=routed | grep --line-buffered -E '^rc-compare|ERROR|^Error'
	@echo "rc-compare: timing the global route, log in $(RC_COMPARE_OUT)/global_route.log"
	@$(RC_COMPARE_RUN) RC_COMPARE_STAGE=global_route RUN_LOG_NAME_STEM=global_route | grep --line-buffered -E '^rc-compare|ERROR|^Error'
	@python3 flow/rc_compare.py $(RC_COMPARE_OUT) $(RC_COMPARE_RESULTS)/6_final.spef flow/config.mk

# Register clock pins over the flow's clock slew limit at slow (flow/clock_slew.tcl); fails where any is left
CLOCK_SLEW_RESULTS ?= $(FLOW_RESULTS)
CLOCK_SLEW_STAGE ?= routed
CLOCK_SLEW_WORK ?= $(FLOW_WORK)/clock_slew
CLOCK_SLEW_THREADS ?= 4
CLOCK_SLEW_OUT = $(abspath $(CLOCK_SLEW_WORK))

.PHONY: clock-slew
clock-slew:
	@mkdir -p $(CLOCK_SLEW_OUT)
	@set -o pipefail; $(FLOW_ORFS) NUM_CORES=$(CLOCK_SLEW_THREADS) WORK_HOME=$(CLOCK_SLEW_OUT) RESULTS_DIR=$(CLOCK_SLEW_OUT) \
	  LOG_DIR=$(CLOCK_SLEW_OUT) REPORTS_DIR=$(CLOCK_SLEW_OUT) OBJECTS_DIR=$(CLOCK_SLEW_OUT) \
	  CLOCK_SLEW_RESULTS=$(abspath $(CLOCK_SLEW_RESULTS)) CLOCK_SLEW_STAGE=$(CLOCK_SLEW_STAGE) \
	  CLOCK_SLEW_SPLIT=$(CLOCK_SLEW_SPLIT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_slew.tcl \
	  RUN_LOG_NAME_STEM=clock_slew_$(CLOCK_SLEW_STAGE) | grep --line-buffered -E '^clock-slew|^clock:|ERROR|^Error'

# Skew between the clk and ctl_clk pins that the top may leave, from the slack of the paths between the
# two clocks at each corner (flow/crossing_skew.tcl), on the final database with sign-off's parasitics;
# fails where a corner leaves none or an input is missing
CROSSING_RESULTS ?= $(FLOW_FINAL)
CROSSING_PARASITICS ?= $(FLOW_SIGNOFF_OUT)/parasitics
CROSSING_SDC ?= $(FLOW_ROOT)/constraints/func.sdc
CROSSING_WORK ?= $(FLOW_WORK)/crossing_skew
CROSSING_OUT = $(abspath $(CROSSING_WORK))

.PHONY: crossing-skew
crossing-skew:
	@mkdir -p $(CROSSING_OUT)
	@set -o pipefail; for pair in slow:SS typical:TT fast:FF; do \
	  corner=$${pair%%:*}; spef=$(abspath $(CROSSING_PARASITICS))/$${pair##*:}.spef; \
	  $(FLOW_ORFS) $(FLOW_FINAL_VT) NUM_CORES=4 WORK_HOME=$(CROSSING_OUT) RESULTS_DIR=$(CROSSING_OUT) LOG_DIR=$(CROSSING_OUT) \
	    REPORTS_DIR=$(CROSSING_OUT) OBJECTS_DIR=$(CROSSING_OUT) CROSSING_RESULTS=$(abspath $(CROSSING_RESULTS)) \
	    CROSSING_SPEF=$$spef CROSSING_SDC=$(abspath $(CROSSING_SDC)) CROSSING_CORNER=$$corner \
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/crossing_skew.tcl RUN_LOG_NAME_STEM=crossing_skew_$$corner \
	    | grep --line-buffered -E '^crossing-skew|ERROR|^Error' || exit 1; \
	done
