# Release 1.1: bounded coefficient access

ACCESS_BOUND = eco/access_bound
ACCESS_BOUND_BUILD = build/access_bound
ACCESS_BOUND_SRC = $(ACCESS_BOUND_BUILD)/src
ACCESS_BOUND_STAMPS = $(abspath $(ACCESS_BOUND_BUILD))/stamps
ACCESS_BOUND_DESIGN = $(ACCESS_BOUND_BUILD)/design.json
ACCESS_BOUND_SIGNOFF = signoff/echo_canceller_access_bound.toml
# Thread count of the resynthesis, the ECO and its views, pinned as the flow's is
ACCESS_BOUND_CORES ?= $(FLOW_CORES)

# Run a stage when the content of its inputs, or an earlier stage's hash, has changed
# $(1) stage, $(2) hash files of earlier stages, $(3) command that prints what the stage depends on,
# $(4) result, $(5) command of the stage
define access_bound_stage
	@mkdir -p $(ACCESS_BOUND_STAMPS)
	@for stamp in $(2); do \
	  test -s $$stamp || { echo "access-bound: $(1) needs $$stamp, which an earlier stage writes"; exit 1; }; \
	done; \
	hash=$$( { $(if $(2),cat $(2);) $(3); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(ACCESS_BOUND_STAMPS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "access-bound: $(1) is up to date"; \
	else \
	  rm -f $(ACCESS_BOUND_STAMPS)/$(1).hash; \
	  echo "access-bound: running $(1)"; \
	  start=$$(date +%s); \
	  $(5) && echo $$hash > $(ACCESS_BOUND_STAMPS)/$(1).hash && \
	  echo "access-bound: $(1) took $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Patched copy
# The flow settings and constraints go into the copy too, so that it synthesizes exactly as the release tree
# does, and the patches must leave them as they are.
ACCESS_BOUND_TREE = design.json rtl tb model tests flow constraints
ACCESS_BOUND_PATCHES = $(ACCESS_BOUND)/model.patch $(ACCESS_BOUND)/rtl.patch $(ACCESS_BOUND)/bench.patch
ACCESS_BOUND_FILES = find $(ACCESS_BOUND_TREE) -type f ! -name '*.pyc' ! -path '*/__pycache__/*' | LC_ALL=C sort

# Command that writes the testbench cases, run in the patched copy
# The cases follow the patched model, so they are written in the copy and not committed.
ACCESS_BOUND_CASES_CMD ?= $(PYTHON) model/gen_cases.py
# The testbench reads its cases from this folder, relative to the project's root.
ACCESS_BOUND_CASE_DEFINE = ECHO_CASE_DIR="$(ACCESS_BOUND_SRC)/tests/cases/"
export ACCESS_BOUND_CASES_CMD ACCESS_BOUND_CASE_DEFINE

ACCESS_BOUND_SOURCE_INPUTS = printf '%s\n' "$$ACCESS_BOUND_CASES_CMD" "$$ACCESS_BOUND_CASE_DEFINE" && \
	sha256sum $(ACCESS_BOUND_PATCHES) $(ACCESS_BOUND)/design_json.py && \
	$(ACCESS_BOUND_FILES) | xargs -d '\n' sha256sum

ACCESS_BOUND_SOURCE = rm -rf $(ACCESS_BOUND_SRC) $(ACCESS_BOUND_DESIGN) && mkdir -p $(ACCESS_BOUND_SRC) && \
	$(ACCESS_BOUND_FILES) | tar -cf - -T - | tar -xf - -C $(ACCESS_BOUND_SRC) && \
	for patch in $(ACCESS_BOUND_PATCHES); do \
	  if [ ! -f $$patch ]; then echo "access-bound: $$patch is missing"; exit 1; fi; \
	  if [ ! -s $$patch ]; then echo "access-bound: $$patch is empty, nothing to apply"; continue; fi; \
	  echo "access-bound: applying $$patch"; \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ACCESS_BOUND_SRC) -i $(CURDIR)/$$patch \
	    || { echo "access-bound: $$patch does not apply cleanly"; exit 1; }; \
	done && \
	for folder in flow constraints; do \
	  diff -rq -x __pycache__ -x '*.pyc' $$folder $(ACCESS_BOUND_SRC)/$$folder \
	    || { echo "access-bound: the patches change $$folder/, which stays as released"; exit 1; }; \
	done && \
	if [ -n "$$ACCESS_BOUND_CASES_CMD" ]; then \
	  echo "access-bound: writing the cases in the copy: $$ACCESS_BOUND_CASES_CMD"; \
	  ( cd $(ACCESS_BOUND_SRC) && eval "$$ACCESS_BOUND_CASES_CMD" ) || { echo "access-bound: the case command failed"; exit 1; }; \
	else \
	  echo "access-bound: no case command is set, so the copy keeps the cases as patched"; \
	fi && \
	$(PYTHON) $(ACCESS_BOUND)/design_json.py --copy $(ACCESS_BOUND_SRC) --case-define "$$ACCESS_BOUND_CASE_DEFINE" \
	  --out $(ACCESS_BOUND_DESIGN)

.PHONY: access-bound-source access-bound-synth access-bound-eco access-bound-function

access-bound-source:
	$(call access_bound_stage,source,,$(ACCESS_BOUND_SOURCE_INPUTS),$(ACCESS_BOUND_DESIGN),$(ACCESS_BOUND_SOURCE))

# Resynthesis of the patched copy
# The release's flow.mk runs in the copy, so the copy's design.json, sources and headers are synthesized with
# the release's settings and script. Its own stamps rerun synthesis only when their content changes.
ACCESS_BOUND_FLOW = $(abspath $(ACCESS_BOUND_BUILD))/flow
ACCESS_BOUND_NETLIST = $(ACCESS_BOUND_FLOW)/results/asap7/echo_canceller/base/1_2_yosys.v

access-bound-synth: access-bound-source
	$(MAKE) --no-print-directory -C $(ACCESS_BOUND_SRC) -f $(CURDIR)/flow/flow.mk \
	  FLOW_BUILD=$(ACCESS_BOUND_FLOW) FLOW_CORES=$(ACCESS_BOUND_CORES) synth

# ECO on release 1.0's final database
# The ECO writes the fill stage of its own ORFS variant, from which ORFS writes the final database and GDS.
ACCESS_BOUND_RESULTS = $(FLOW_WORK)/results/asap7/echo_canceller/access_bound
ACCESS_BOUND_ECO_LOG = $(FLOW_WORK)/logs/asap7/echo_canceller/access_bound/6_eco.log
ACCESS_BOUND_ORFS = $(FLOW_ORFS) FLOW_VARIANT=access_bound NUM_CORES=$(ACCESS_BOUND_CORES)
ACCESS_BOUND_ECO_INPUTS = $(ACCESS_BOUND)/eco.tcl flow/config.mk $(wildcard flow/*.tcl flow/*.sdc constraints/*.sdc)
ACCESS_BOUND_ECO_SETTINGS = ECO_START=$(FLOW_FINAL)/6_final.odb ECO_START_SDC=$(FLOW_FINAL)/6_final.sdc \
	ECO_NETLIST=$(ACCESS_BOUND_NETLIST)

# Remove the variant's results first, so that nothing of an earlier ECO can pass for this one's.
# As in the 1.0 ECO, the stage fails where its log shows a repair on wire load models.
ACCESS_BOUND_ECO = rm -f $(ACCESS_BOUND_RESULTS)/6_1_fill.* $(ACCESS_BOUND_RESULTS)/6_final.* && \
	$(ACCESS_BOUND_ORFS) $(ACCESS_BOUND_ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/$(ACCESS_BOUND)/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	{ { test -s $(ACCESS_BOUND_RESULTS)/6_1_fill.odb && test -s $(ACCESS_BOUND_RESULTS)/6_1_fill.sdc; } || \
	  { echo "access-bound: the ECO wrote no 6_1_fill.odb and 6_1_fill.sdc"; false; }; } && \
	{ { test -s $(ACCESS_BOUND_ECO_LOG) && ! grep -E "EST-0027|no estimated parasitics|wire load model" $(ACCESS_BOUND_ECO_LOG); } || \
	  { echo "access-bound: the ECO log is missing or shows a repair without parasitics"; false; }; } && \
	$(ACCESS_BOUND_ORFS) do-6_report do-gds && \
	$(ACCESS_BOUND_ORFS) REPORT_MODE=func run RUN_SCRIPT=$(FLOW_ROOT)/flow/timing_report.tcl RUN_LOG_NAME_STEM=7_timing_func && \
	$(ACCESS_BOUND_ORFS) REPORT_MODE=shift run RUN_SCRIPT=$(FLOW_ROOT)/flow/timing_report.tcl RUN_LOG_NAME_STEM=7_timing_shift

# Threshold swap on the ECO's routed database
# The ECO routes every signal net again, which moves the slack of paths that it does not change. As in
# release 1.0's flow, paths under the setup margin get SLVT twins of their LVT logic cells, which keep the
# footprint and the routing, in an ORFS variant of its own that sign-off reads.
ACCESS_BOUND_FINAL = $(FLOW_WORK)/results/asap7/echo_canceller/access_bound_trim
ACCESS_BOUND_TRIM_ORFS = $(FLOW_ORFS) FLOW_VARIANT=access_bound_trim NUM_CORES=$(ACCESS_BOUND_CORES)
ACCESS_BOUND_TRIM = rm -f $(ACCESS_BOUND_FINAL)/6_1_fill.* $(ACCESS_BOUND_FINAL)/6_final.* && \
	$(ACCESS_BOUND_TRIM_ORFS) TRIM_SOURCE=$(ACCESS_BOUND_RESULTS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=6_trim && \
	$(ACCESS_BOUND_TRIM_ORFS) do-6_report do-gds && \
	$(ACCESS_BOUND_TRIM_ORFS) REPORT_MODE=func run RUN_SCRIPT=$(FLOW_ROOT)/flow/timing_report.tcl RUN_LOG_NAME_STEM=7_timing_func && \
	$(ACCESS_BOUND_TRIM_ORFS) REPORT_MODE=shift run RUN_SCRIPT=$(FLOW_ROOT)/flow/timing_report.tcl RUN_LOG_NAME_STEM=7_timing_shift

# Hand-off views of the ECO's database, one openroad session each as for release 1.0
ACCESS_BOUND_VIEWS = $(FLOW_WORK)/views_access_bound
ACCESS_BOUND_VIEW = $(ACCESS_BOUND_TRIM_ORFS) VIEWS_DIR=$(ACCESS_BOUND_VIEWS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl
ACCESS_BOUND_VIEW_SESSIONS = mkdir -p $(ACCESS_BOUND_VIEWS) && \
	cp $(ACCESS_BOUND_FINAL)/6_final.gds $(ACCESS_BOUND_VIEWS)/echo_canceller.gds && \
	cp $(ACCESS_BOUND_FINAL)/6_final.v $(ACCESS_BOUND_VIEWS)/echo_canceller.v && \
	$(ACCESS_BOUND_VIEW) VIEW=abstract RUN_LOG_NAME_STEM=7_views_abstract && \
	$(ACCESS_BOUND_VIEW) VIEW=shift RUN_LOG_NAME_STEM=7_views_shift && \
	$(ACCESS_BOUND_VIEW) VIEW=liberty VIEW_CORNER=slow RUN_LOG_NAME_STEM=7_views_slow && \
	$(ACCESS_BOUND_VIEW) VIEW=liberty VIEW_CORNER=typical RUN_LOG_NAME_STEM=7_views_typical && \
	$(ACCESS_BOUND_VIEW) VIEW=liberty VIEW_CORNER=fast RUN_LOG_NAME_STEM=7_views_fast

# The ECO's own stage, routing included, apart from the threshold swap and views, so that make signoff can
# keep other runs off the machine while its detailed router holds up to 36 GB
.PHONY: access-bound-eco-route
access-bound-eco-route: access-bound-synth views
	$(call access_bound_stage,eco,$(FLOW_STAMPS)/views.hash $(ACCESS_BOUND_FLOW)/stamps/synth.hash,echo '$(ACCESS_BOUND_ECO)' && sha256sum $(ACCESS_BOUND_ECO_INPUTS),$(ACCESS_BOUND_RESULTS)/6_final.gds,$(ACCESS_BOUND_ECO))

access-bound-eco: access-bound-eco-route
	$(call access_bound_stage,trim,$(ACCESS_BOUND_STAMPS)/eco.hash,echo '$(ACCESS_BOUND_TRIM)' && sha256sum $(FLOW_TRIM_INPUTS),$(ACCESS_BOUND_FINAL)/6_final.gds,$(ACCESS_BOUND_TRIM))
	$(call access_bound_stage,views,$(ACCESS_BOUND_STAMPS)/trim.hash,echo '$(ACCESS_BOUND_VIEW_SESSIONS)' && sha256sum $(FLOW_VIEWS_INPUTS),$(ACCESS_BOUND_VIEWS)/echo_canceller_fast.lib,$(ACCESS_BOUND_VIEW_SESSIONS))

# Lock, design, bench, mutants and coverage of the patched copy
access-bound-function: access-bound-source
	signoff run $(ACCESS_BOUND_SIGNOFF) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function_access_bound
