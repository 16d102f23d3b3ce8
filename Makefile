# Popa-FDP build: models, unit benches, sign-off bench, flow and hand-off views

SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/popa_fdp.toml
export TMPDIR ?= /tmp

.PHONY: all model units bench mutants coverage xcheck equiv-accum equiv-select scan-check ci signoff clean cases

all: model bench

# Reference model self-tests
model:
	$(PYTHON) model/test_fp32.py
	$(PYTHON) model/test_front.py
	$(PYTHON) model/test_fit.py

# Generated test inputs (committed); rerun after a model change
cases:
	$(PYTHON) tests/gen_cases.py

# Unit benches of the arithmetic, front end, fit engine and control path
units:
	bash tests/units/run_fp.sh
	bash tests/units/run_front.sh
	bash tests/units/run_fit.sh
	bash tests/units/run_ctrl.sh

# Sign-off groups that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(BUILD)/signoff/bench --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(BUILD)/signoff/mutants --only mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(BUILD)/signoff/coverage --only coverage

# Four-state Icarus run: no control output unknown after reset
# The self-test plants a reset fault and must fail
xcheck:
	bash tests/xcheck/run_xcheck.sh
	! bash tests/xcheck/run_xcheck.sh --selftest > $(BUILD)/xcheck_selftest.log 2>&1

# Equivalence of accum_bank with its frozen version across the first-shot retiming
# The self-test plants a wrong select and must fail
equiv-accum:
	bash tests/equiv/run_accum_first.sh
	! bash tests/equiv/run_accum_first.sh --selftest > $(BUILD)/equiv_selftest.log 2>&1

# Equivalence of fit_engine with its frozen version across the per-lane read selects
# The self-test makes one byte lane read the wrong entry and must fail
equiv-select:
	bash tests/equiv/run_read_select.sh
	! bash tests/equiv/run_read_select.sh --selftest > $(BUILD)/equiv_select_selftest.log 2>&1

# Scan shift through every chain of the stitched (or final) netlist
SCAN_DB ?= $(BUILD)/flow/stitch.odb
scan-check: $(SCAN_DB)
	bash tests/scan/run_scan.sh $(SCAN_DB)

include flow/flow.mk

# Whole sign-off of the routed design with its hand-off views built first, since 'rebuilt' compares
# them with views/, then the project's own checks on the layout and the views
signoff: gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) scan-check SCAN_DB=$(BUILD)/flow/final.odb || status=1; \
	$(MAKE) check-floorplan-final || status=1; \
	$(MAKE) port-clocks || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

# Continuous integration: sources beside the flow through global placement
ci:
	bash .ci/checks.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
