# ============================================================================
# checks.mk    Project sign-off checks beyond the signoff command
# ============================================================================

SHELL          := /bin/bash
PYTHON         ?= python3
THREADS        ?= 4
CHECK_DIR      ?= build/checks
FINAL_NETLIST  ?= build/final/tonopah_sre.v
FINAL_ODB      ?= build/final/tonopah_sre.odb
STARTING_ODB   ?= build/flow/3_scan.odb
SHIFT_DESIGN   ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),build/flow/5_repair.odb)
SIGNOFF_CONFIG ?= signoff/tonopah_sre.toml

OWN_CHECKS = scan-shift xprop power-ratio audit-cells check-targets

.PHONY: own-checks test-checks $(OWN_CHECKS)

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

# Every check runs even when an earlier one fails, and the tally decides
own-checks:
	@mkdir -p $(CHECK_DIR)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f flow/checks.mk $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Scan and reset
# ----------------------------------------------------------------------------

scan-shift:
	@$(PYTHON) flow/checks/scan_shift.py $(SHIFT_DESIGN) --scratch $(CHECK_DIR)/scan_shift \
	  --threads $(THREADS)

xprop:
	@$(PYTHON) flow/checks/xprop.py --scratch $(CHECK_DIR)/xprop

# ----------------------------------------------------------------------------
# Power, cells and floorplan
# ----------------------------------------------------------------------------

power-ratio:
	@$(PYTHON) flow/checks/power_ratio.py --config $(SIGNOFF_CONFIG) --final $(FINAL_ODB) \
	  --out $(CHECK_DIR)/power -j $(THREADS)

audit-cells:
	@$(PYTHON) flow/audit_cells.py $(FINAL_NETLIST) --top tonopah_sre \
	  --scratch $(CHECK_DIR)/audit

# Utilization is a starting target, read on the scan netlist as floorplanned;
# the rest is read on the final database.
check-targets:
	@$(PYTHON) flow/check_targets.py $(FINAL_ODB) --starting $(STARTING_ODB) \
	  --scratch $(CHECK_DIR)/targets

# ----------------------------------------------------------------------------
# Tests of the checks
# ----------------------------------------------------------------------------

test-checks:
	$(PYTHON) -m pytest -q tests/checks
