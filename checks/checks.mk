# Scan shift and reset checks

PYTHON ?= python3
CHECKS_WORK ?= build/checks

# The scan check takes the newest placed or final database unless one is named
SCAN_SHIFT_ODB ?=
RESET_XCHECK_NETLIST ?= build/flow/results/asap7/echo_canceller/base/1_2_yosys.v

SCAN_SHIFT = $(PYTHON) checks/scan_shift.py $(if $(SCAN_SHIFT_ODB),--odb $(SCAN_SHIFT_ODB))
RESET_XCHECK = $(PYTHON) checks/reset_xcheck.py --netlist $(RESET_XCHECK_NETLIST)

.PHONY: scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails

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
