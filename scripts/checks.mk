# The project's own checks of targets that sign-off does not measure, and their negative tests

PYTHON_EXE ?= python3
CHECKS_BUILD = build/checks
SELFTEST = $(CHECKS_BUILD)/selftest

.PHONY: fourstate fourstate-netlist clock-check scan-flush checks-selftest

# Four-state reset simulation on the RTL, or on a netlist: make fourstate-netlist NETLIST=...
fourstate:
	$(PYTHON_EXE) scripts/fourstate.py

fourstate-netlist:
	@test -n "$(NETLIST)" || { echo "fourstate-netlist: name the netlist, NETLIST=..." >&2; exit 1; }
	$(PYTHON_EXE) scripts/fourstate.py --netlist $(NETLIST)

# Clock insertion delay, skew and clock slew: make clock-check ODB=... [SPEF_DIR=...]
# SPEF_DIR holds slow.spef, typ.spef and fast.spef, or names one file for every corner.
clock-check:
	@test -n "$(ODB)" || { echo "clock-check: name the routed database, ODB=..." >&2; exit 1; }
	CLOCK_ODB=$(ODB) CLOCK_SPEF=$(SPEF_DIR) openroad -no_init -exit scripts/clock_check.tcl

# Scan shift through every chain of a stitched netlist: make scan-flush NETLIST=...
scan-flush:
	@test -n "$(NETLIST)" || { echo "scan-flush: name the netlist, NETLIST=..." >&2; exit 1; }
	$(PYTHON_EXE) scripts/scan_flush.py $(NETLIST)

# Negative tests: each check must fail on its bad input from tests/cases, and name the miss.
# $(1) test name, $(2) command, $(3) text that the failure must contain
define expect_failure
	@mkdir -p $(SELFTEST)
	@if $(2) > $(SELFTEST)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed a bad input (see $(SELFTEST)/$(1).log)"; exit 1; \
	elif ! grep -q -- '$(3)' $(SELFTEST)/$(1).log; then \
	  echo "FAIL $(1): the check failed without naming '$(3)' (see $(SELFTEST)/$(1).log)"; exit 1; \
	else \
	  echo "PASS $(1): $$(grep -m1 -- '$(3)' $(SELFTEST)/$(1).log)"; \
	fi
endef

SELFTESTS = selftest-fourstate selftest-clock selftest-scan-good selftest-scan-swapped \
	selftest-scan-broken selftest-scan-unbalanced selftest-scan-enable selftest-floorplan
.PHONY: $(SELFTESTS)

checks-selftest: $(SELFTESTS)
	@echo "checks-selftest: every check failed on its bad input"

selftest-fourstate:
	$(call expect_failure,fourstate_unreset_ready,\
	  $(PYTHON_EXE) scripts/fourstate.py --netlist tests/cases/fourstate_unreset_ready.v --runs short,\
	  FAIL netlist fourstate_unreset_ready: short: elem_ready unknown)

# The unbalanced test netlist is placed first, then checked with the real SDCs and limits.
selftest-clock:
	@mkdir -p $(SELFTEST)
	CASE_NETLIST=tests/cases/clock_unbalanced.v CASE_ODB=$(SELFTEST)/clock_unbalanced.odb \
	  openroad -no_init -exit -threads 3 tests/clock/place_case.tcl > $(SELFTEST)/clock_place.log 2>&1
	$(call expect_failure,clock_unbalanced,\
	  env CLOCK_ODB=$(SELFTEST)/clock_unbalanced.odb CLOCK_LOGS=$(SELFTEST)/clock_unbalanced \
	  openroad -no_init -exit scripts/clock_check.tcl,\
	  FAIL func slow: skew)

# The good chains must pass, so that the failures below are the defects' own.
selftest-scan-good:
	@mkdir -p $(SELFTEST)
	@$(PYTHON_EXE) scripts/scan_flush.py tests/cases/scan_chains.v > $(SELFTEST)/scan_chains.log 2>&1 || \
	  { echo "FAIL scan_chains: the good chains did not pass (see $(SELFTEST)/scan_chains.log)"; exit 1; }
	@echo "PASS scan_chains: $$(tail -1 $(SELFTEST)/scan_chains.log)"

selftest-scan-swapped:
	$(call expect_failure,scan_swapped,\
	  $(PYTHON_EXE) scripts/scan_flush.py tests/cases/scan_swapped.v,\
	  FAIL chain 0 from scan_in\[0\] ends at scan_out\[1\] (swapped))

selftest-scan-broken:
	$(call expect_failure,scan_broken,\
	  $(PYTHON_EXE) scripts/scan_flush.py tests/cases/scan_broken.v,\
	  FAIL chain 3 is broken after chain3_flop0)

selftest-scan-unbalanced:
	$(call expect_failure,scan_unbalanced,\
	  $(PYTHON_EXE) scripts/scan_flush.py tests/cases/scan_unbalanced.v,\
	  FAIL chains differ by 2 flops)

selftest-scan-enable:
	$(call expect_failure,scan_no_enable,\
	  $(PYTHON_EXE) scripts/scan_flush.py tests/cases/scan_no_enable.v,\
	  FAIL chain 4 (traced length 3))

# The floorplan check runs its own bad layouts from tests/cases/floorplan. They place the kit's
# macros, so the check reads the LEFs that the flow's settings name.
selftest-floorplan:
	@mkdir -p $(SELFTEST)
	@$(ORFS) print-settings > $(SELFTEST)/floorplan_settings.txt
	@$(PYTHON_EXE) scripts/check_floorplan.py --self-test --settings $(SELFTEST)/floorplan_settings.txt \
	  > $(SELFTEST)/floorplan.log 2>&1 || \
	  { grep "SELF-TEST FAIL" $(SELFTEST)/floorplan.log; \
	    echo "FAIL floorplan: a bad layout was not failed by name (see $(SELFTEST)/floorplan.log)"; exit 1; }
	@echo "PASS floorplan: $$(grep -c 'SELF-TEST PASS' $(SELFTEST)/floorplan.log) expected failures seen, each by name"

# Icarus reads some known expressions as unknown in $isunknown, which stops the testbench at its
# first beam beat there. This prints both simulators' answers side by side.
.PHONY: icarus-isunknown
ICARUS_BUILD ?= build/checks/icarus
icarus-isunknown:
	@mkdir -p $(ICARUS_BUILD)
	iverilog -g2012 -o $(ICARUS_BUILD)/isunknown_width.vvp tests/fourstate/isunknown_width.sv
	vvp -n $(ICARUS_BUILD)/isunknown_width.vvp > $(ICARUS_BUILD)/icarus.txt
	verilator --binary -Wno-fatal --Mdir $(ICARUS_BUILD)/verilator tests/fourstate/isunknown_width.sv > $(ICARUS_BUILD)/verilator_build.log
	$(ICARUS_BUILD)/verilator/Visunknown_width | grep -v '^-' > $(ICARUS_BUILD)/verilator.txt
	@echo "expression (Icarus, then Verilator)"
	@awk '{print $$NF}' $(ICARUS_BUILD)/verilator.txt | paste -d' ' $(ICARUS_BUILD)/icarus.txt -
