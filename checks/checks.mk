# Scan shift and reset checks

PYTHON ?= python3
CHECKS_WORK ?= build/checks

# The scan check takes the newest placed or final database unless one is named
SCAN_SHIFT_ODB ?=
RESET_XCHECK_NETLIST ?= build/flow/results/asap7/echo_canceller/base/1_2_yosys.v

SCAN_SHIFT = $(PYTHON) checks/scan_shift.py $(if $(SCAN_SHIFT_ODB),--odb $(SCAN_SHIFT_ODB))
RESET_XCHECK = $(PYTHON) checks/reset_xcheck.py --netlist $(RESET_XCHECK_NETLIST)

.PHONY: scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails views-check views-check-fails

scan-shift:
	$(SCAN_SHIFT) --out $(CHECKS_WORK)/scan_shift

# Damage copies three ways and expect each failure
# A cut and a swap must stop the tracing, and a scan enable tied low must fail the shift.
scan-shift-fails:
	@mkdir -p $(CHECKS_WORK)/scan_shift_fails
	@for damage in cut swap enable; do \
	  log=$(CHECKS_WORK)/scan_shift_fails/$$damage.log; \
	  echo "checks: scan shift on a copy with damage '$$damage'"; \
	  if $(SCAN_SHIFT) --damage $$damage --out $(CHECKS_WORK)/scan_shift_fails/$$damage > $$log 2>&1; then \
	    echo "checks: the scan shift check passed a damaged copy ($$damage, see $$log)"; exit 1; \
	  fi; \
	  case $$damage in \
	    cut) expected='^FAIL chain 5 cannot be traced: it breaks' ;; \
	    swap) expected='^FAIL chain 2 cannot be traced: it ends at scan_out\[3\]' ;; \
	    enable) expected='^FAIL chain +7 +clock' ;; \
	  esac; \
	  grep '^scan shift: damage:' $$log; \
	  grep -E "$$expected" $$log || { echo "checks: the '$$damage' damage failed for another reason (see $$log)"; exit 1; }; \
	done
	@echo "checks: the scan shift check failed on each damage, as it must"

reset-xcheck:
	$(RESET_XCHECK) --out $(CHECKS_WORK)/reset_xcheck

# Cut the reset of axi_bvalid in a copy and expect that output to stay unknown through a control reset
reset-xcheck-fails:
	@mkdir -p $(CHECKS_WORK)/reset_xcheck_fails
	@log=$(CHECKS_WORK)/reset_xcheck_fails/check.log; \
	echo "checks: reset check on a copy with the axi_bvalid reset cut"; \
	if $(RESET_XCHECK) --damage --out $(CHECKS_WORK)/reset_xcheck_fails > $$log 2>&1; then \
	  echo "checks: the reset check passed a damaged copy (see $$log)"; exit 1; \
	fi; \
	grep '^reset xcheck: damage:' $$log; \
	grep -E '^  FAIL axi_bvalid is x .*\((ctl_rst_n alone|both resets)\)' $$log \
	  || { echo "checks: the damaged copy failed for another reason (see $$log)"; exit 1; }
	@echo "checks: the reset check failed on the damaged copy, as it must"

# Hand-off views, read back as the chip top reads them
# The library GDS list is the one the flow streams with, from ORFS.
VIEWS_DIR ?= build/flow/views
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_CHECK = library_gds=$$($(FLOW_ORFS) print-GDS_FILES | sed -n 's/^GDS_FILES: *//p'); \
	$(VIEWS_PYTHON) checks/views_check.py --views $(VIEWS_DIR) --tech-lef $(VIEWS_TECH_LEF) --library-gds $$library_gds

views-check:
	@$(VIEWS_CHECK) --out $(CHECKS_WORK)/views_check

# Damage a copy of one view at a time and expect its own failure
views-check-fails:
	@mkdir -p $(CHECKS_WORK)/views_check_fails
	@for damage in lef-size lef-pin lib-setup gds-top gds-empty; do \
	  log=$(CHECKS_WORK)/views_check_fails/$$damage.log; \
	  echo "checks: views check on a copy with damage '$$damage'"; \
	  if ( $(VIEWS_CHECK) --damage $$damage --out $(CHECKS_WORK)/views_check_fails/$$damage ) > $$log 2>&1; then \
	    echo "checks: the views check passed a damaged copy ($$damage, see $$log)"; exit 1; \
	  fi; \
	  case $$damage in \
	    lef-size) expected='^FAIL lef/size: 330.000 x 162.000 um' ;; \
	    lef-pin) expected='^FAIL lef/pin_sides: 1 pins off their edge .*rx_valid \(inside' ;; \
	    lib-setup) expected='^FAIL lib/slow/rx_\*, window_\*/setup: .*worst rx_data\[5\]' ;; \
	    gds-top) expected="^FAIL gds/top: top cells \['echo_canceler'\]" ;; \
	    gds-empty) expected='^FAIL gds/references: .*VIA_via5_6' ;; \
	  esac; \
	  grep '^views: damage:' $$log; \
	  grep -E "$$expected" $$log || { echo "checks: the '$$damage' damage failed for another reason (see $$log)"; exit 1; }; \
	done
	@echo "checks: the views check failed on each damage, as it must"

# Pin map of the views' LEF, as the integration notes give it
.PHONY: pin-map
pin-map:
	@$(PYTHON) checks/pin_map.py $(VIEWS_DIR)/echo_canceller.lef
