# Aweigh-DBF build and checks

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME

# Every flow run uses twelve threads, whatever the caller asks. Detailed routing and repair give
# another layout at another thread count, and a rebuild must repeat the released one.
FLOW_THREADS = 12

# A run's own folder: make place RUN=density55. A trial at another lane count gets one by default.
LANES ?=
ifneq ($(LANES),)
RUN ?= lanes$(LANES)
endif
RUN ?= base
WORK ?= build/flow
WORK_HOME = $(CURDIR)/$(WORK)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(RUN) NUM_CORES=$(FLOW_THREADS)
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/dbf/$(RUN)
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/dbf/$(RUN)

# A script of our own in an OpenROAD session with the flow's settings, on one database
openroad = PLACED_DB=$(2) $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) \
	RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))_$(basename $(notdir $(2)))

.PHONY: all synth floorplan place cts ci-flow early check-floorplan net-detours revision-sta image signoff ci ci-signoff clean-run
.PHONY: power-table density route finish gds spef views area-classes power-sources route-repair route-repair-stage signoff-run signoff-fourstate signoff-clock signoff-scan signoff-floorplan

all: place

# The project's own checks: four-state run, clock tree, scan flush and their negative tests
include scripts/checks.mk

# Four-lane run of the testbench and the memory access counts
include tests/lanes4/lanes4.mk

# Clock gate, capture, register group and solver row result checks beside the testbench
include tests/gates/gates.mk

# The proofs that mutants 31 and 25 are equivalent, and the search for mutant 26's clamp
include tests/solver_ops/proof.mk

# Synthesis, with the cell count that the size check uses
synth:
	$(ORFS) sram-libs synth
	flow/synth_cells.sh $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_cells.txt
	cat $(sort $(or $(DBF_RTL),$(wildcard rtl/*.sv))) | sha1sum | sed 's/ .*/ rtl digest/' | tee -a $(REPORTS)/synth_cells.txt

floorplan:
	$(ORFS) sram-libs floorplan

# Placement ends with setup and hold repair at both corners (flow/place_repair.tcl)
place:
	$(ORFS) sram-libs place
	$(call openroad,flow/report_place.tcl,$(RESULTS)/3_place.odb)

# Clock tree, with repair against the port budgets that the tree's arrival sets (flow/cts_repair.tcl)
cts:
	$(ORFS) sram-libs cts
	$(call openroad,flow/report_place.tcl,$(RESULTS)/4_cts.odb)

# CI: the flow through placement, with the checks that must hold at global placement. The
# floorplan check needs the legalized database, so CI places to the end.
ci-flow:
	$(ORFS) sram-libs place
	$(call openroad,flow/grid_check.tcl,$(RESULTS)/2_floorplan.odb)
	$(call openroad,flow/ci_checks.tcl,$(RESULTS)/3_3_place_gp.odb)

# Constraints and taps on the latest placed database
PLACED_DB ?= $(lastword $(wildcard $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_place.odb))
early:
	@test -n "$(PLACED_DB)" || { echo "early: no placed database under $(RESULTS)" >&2; exit 1; }
	signoff run signoff/dbf.toml --early $(PLACED_DB)

# Floorplan and scan targets, held against the placed database and the flow's settings
check-floorplan:
	@test -n "$(PLACED_DB)" || { echo "check-floorplan: no placed database under $(RESULTS)" >&2; exit 1; }
	@mkdir -p $(REPORTS)
	$(ORFS) print-settings > $(REPORTS)/floorplan_settings.txt
	$(PYTHON_EXE) scripts/check_floorplan.py $(PLACED_DB) --settings $(REPORTS)/floorplan_settings.txt \
	  --revision $(if $(filter dbf_eco,$(REVISION)),eco,base) --pending signoff/pending

# Revision B's pin rules on the base's placed database, whose beam pins stand on the east edge,
# must fail by name
.PHONY: check-floorplan-eco-selftest
check-floorplan-eco-selftest:
	$(call expect_failure,floorplan_eco_on_base,$(MAKE) --no-print-directory check-floorplan REVISION=dbf_eco,expected north)

# The longest nets' placed half-perimeter against their global routes: make net-detours RUN=f3
net-detours:
	$(call openroad,flow/net_detours.tcl,$(RESULTS)/4_cts.odb)

# The revision's port budgets, timed on the base placement
revision-sta:
	$(call openroad,flow/revision_sta.tcl,$(RESULTS)/3_place.odb)

# Picture of a placed or routed database for the run records: make image IMAGE_DB=... IMAGE=...
IMAGE ?= runs/$(RUN)_placed.png
IMAGE_DB ?= $(RESULTS)/3_place.odb
image:
	IMAGE=$(CURDIR)/$(IMAGE) $(call openroad,flow/layout_image.tcl,$(IMAGE_DB))
	convert $(IMAGE) -colors 32 $(IMAGE)

# Global and detailed routing with filler, then the final database, netlist and merged GDS
route:
	$(ORFS) sram-libs route

# The stream writer stamps the date into the GDS headers, so they are cleared after each merge.
CLEAR_GDS_DATES = $(PYTHON_EXE) scripts/gds_timestamps.py $(RESULTS)/6_final.gds

finish:
	$(ORFS) sram-libs finish
	$(CLEAR_GDS_DATES)

gds:
	$(ORFS) sram-libs $(RESULTS)/6_final.gds
	$(CLEAR_GDS_DATES)

# Sign-off feed points for signoff/dbf.toml, from the grid of a run's floorplan
power-sources:
	POWER_SOURCES=$(REPORTS)/power_sources.toml $(call openroad,flow/power_sources.tcl,$(RESULTS)/2_floorplan.odb)
	@echo "feed points in $(REPORTS)/power_sources.toml"

# Timing repair on the routed database of a run, as a run of its own: make route-repair RUN=m4r
# REPAIR_SOURCE=m4. It reads the parasitics that make spef extracted from the source run. Each
# round is a run of its own, since a second round in one session lost its global routes.
REPAIR_SOURCE ?= $(patsubst %r,%,$(RUN))
ROUTE_REPAIR_STEPS ?= full
export ROUTE_REPAIR_STEPS
SOURCE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/dbf/$(REPAIR_SOURCE)
route-repair:
	@test -f $(SOURCE_RESULTS)/6_final.odb -a -f $(SOURCE_RESULTS)/spef/slow.spef || \
	  { echo "route-repair: make finish spef RUN=$(REPAIR_SOURCE) first" >&2; exit 1; }
	rm -rf $(RESULTS)
	cp -a $(SOURCE_RESULTS) $(RESULTS)
	cp $(SOURCE_RESULTS)/6_final.odb $(RESULTS)/5_route.odb
	cp $(SOURCE_RESULTS)/6_final.sdc $(RESULTS)/5_route.sdc
	SPEF_DIR=$(SOURCE_RESULTS)/spef $(MAKE) --no-print-directory route-repair-stage RUN=$(RUN)

# The report, which writes the DEF, and the GDS merge that reads it run as two make calls: the
# flow's targets for them do not depend on each other, so a make called with -j, as the sign-off
# steps are, can start the merge first.
route-repair-stage:
	rm -rf $(RESULTS)/spef $(RESULTS)/6_final.* $(RESULTS)/6_1_*
	$(ORFS) sram-libs run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=6_0_route_repair
	$(ORFS) do-6_final.sdc do-6_report
	$(ORFS) do-gds
	$(CLEAR_GDS_DATES)

# Parasitics of the final database at each corner, for the clock check
PARASITICS = $(RESULTS)/spef
spef:
	@test -f $(RESULTS)/6_final.odb || { echo "spef: no final database under $(RESULTS)" >&2; exit 1; }
	SPEF_DIR=$(PARASITICS) $(call openroad,flow/extract_corners.tcl,$(RESULTS)/6_final.odb)

# Standard-cell area by class at each stage of a run, from its synthesis netlist on
AREA_STAGES = $(foreach stage,3_place 4_cts 5_route 6_final,$(RESULTS)/$(stage).odb)
area-classes:
	AREA_STAGES="$(AREA_STAGES)" $(call openroad,flow/area_classes.tcl,$(RESULTS)/1_synth.odb)

# Power of a signed-off run by class and by unit, from sign-off's per-instance power
power-table:
	$(PYTHON_EXE) scripts/power_table.py build/flow/signoff_$(RUN) $(RESULTS)/6_final.v | tee $(REPORTS)/power_table.txt

# Metal density per layer of a run's GDS, the top level's input for its fill
density:
	$(PYTHON_EXE) scripts/metal_density.py $(RESULTS)/6_final.gds | tee $(REPORTS)/metal_density.txt

# Hand-off views of a run and their check
include scripts/views.mk

# Everything from a clean checkout: the base to GDS with up to three rounds of repair on the routed
# database (a round that finds nothing to repair keeps the database), a stage that buffers load
# pins left over their slew limit (run $(RUN)f), one that repairs the scan enable tree against
# the shift mode's budget (run $(RUN)s) and one that splits clock drivers over the fanout limit,
# renames nets that carry an instance's name and buffers the load pins still over their slew limit
# (run $(RUN)t), then revision B's ECO on it,
# the views of both, and sign-off and the project's own checks on both. Each round times its
# database with the parasitics extracted from the one before. Every step runs, each step's result
# goes into $(SIGNOFF_STEPS_FILE), and the target fails if any failed.
signoff: RUN = r121b
FINAL_RUN ?= $(RUN)t
ECO_RUN ?= $(RUN)e
SIGNOFF_OUT ?= build/flow/signoff_$(RUN)
SIGNOFF_STEPS_FILE = build/flow/signoff_$(RUN)_steps.txt
BASE_STEPS = signoff-run signoff-fourstate signoff-clock signoff-scan signoff-floorplan signoff-views
ECO_STEPS = eco-equiv eco-frozen-check signoff-run signoff-fourstate signoff-clock signoff-scan signoff-floorplan signoff-views
signoff:
	@mkdir -p build/flow
	@rm -f $(SIGNOFF_STEPS_FILE)
	$(MAKE) --no-print-directory finish spef RUN=$(RUN)
	$(MAKE) --no-print-directory route-repair spef RUN=$(RUN)r REPAIR_SOURCE=$(RUN)
	$(MAKE) --no-print-directory route-repair spef RUN=$(RUN)rr REPAIR_SOURCE=$(RUN)r
	$(MAKE) --no-print-directory route-repair spef RUN=$(RUN)rrr REPAIR_SOURCE=$(RUN)rr
	$(MAKE) --no-print-directory route-repair spef RUN=$(RUN)f REPAIR_SOURCE=$(RUN)rrr ROUTE_REPAIR_STEPS=pins
	$(MAKE) --no-print-directory route-repair spef RUN=$(RUN)s REPAIR_SOURCE=$(RUN)f ROUTE_REPAIR_STEPS=scan
	$(MAKE) --no-print-directory route-repair spef RUN=$(FINAL_RUN) REPAIR_SOURCE=$(RUN)s ROUTE_REPAIR_STEPS=clock
	$(MAKE) --no-print-directory signoff-steps RUN=$(RUN)

# The steps after the base's layout, on its final run: make signoff-steps RUN=r121b
signoff-steps: RUN = r121b
signoff-steps:
	@mkdir -p build/flow
	@rm -f $(SIGNOFF_STEPS_FILE)
	$(MAKE) --no-print-directory -j2 --output-sync=recurse signoff-base-steps signoff-eco-steps \
	  FINAL_RUN=$(FINAL_RUN) ECO_RUN=$(ECO_RUN) SIGNOFF_STEPS_FILE=$(SIGNOFF_STEPS_FILE)
	@cat $(SIGNOFF_STEPS_FILE)
	@failed=$$(grep -c '^FAIL' $(SIGNOFF_STEPS_FILE)); \
	total=$$(grep -c '^\(PASS\|FAIL\)' $(SIGNOFF_STEPS_FILE)); \
	echo "make signoff: $$failed of $$total steps failed (base $(FINAL_RUN), revision B $(ECO_RUN))"; \
	test $$failed -eq 0 -a $$total -eq $(words $(BASE_STEPS) $(ECO_STEPS) eco)

# One revision's steps: a failed step is noted, and the rest still run.
run_steps = for step in $(2); do \
	  echo "=== $(1) $$step"; \
	  if $(MAKE) --no-print-directory $$step $(3); then echo "PASS $(1) $$step" >> $(SIGNOFF_STEPS_FILE); \
	  else echo "FAIL $(1) $$step" >> $(SIGNOFF_STEPS_FILE); fi; \
	done

.PHONY: signoff-steps signoff-base-steps signoff-eco-steps signoff-views eco-frozen-check
signoff-base-steps:
	$(MAKE) --no-print-directory views RUN=$(FINAL_RUN)
	$(call run_steps,dbf,$(BASE_STEPS),RUN=$(FINAL_RUN))

signoff-eco-steps:
	if $(MAKE) --no-print-directory eco spef BASE=$(FINAL_RUN) RUN=$(ECO_RUN); then \
	  echo "PASS dbf_eco eco" >> $(SIGNOFF_STEPS_FILE); \
	  $(MAKE) --no-print-directory views RUN=$(ECO_RUN) REVISION=dbf_eco; \
	  $(call run_steps,dbf_eco,$(ECO_STEPS),RUN=$(ECO_RUN) BASE=$(FINAL_RUN) REVISION=dbf_eco); \
	else echo "FAIL dbf_eco eco" >> $(SIGNOFF_STEPS_FILE); fi

# The frozen list that this ECO run gives, against the committed one
ECO_FROZEN_WORK = build/flow/eco_frozen_$(RUN)
eco-frozen-check:
	@mkdir -p $(ECO_FROZEN_WORK)
	cp signoff/dbf_eco.toml $(ECO_FROZEN_WORK)/dbf_eco.toml
	$(MAKE) --no-print-directory eco-frozen RUN=$(RUN) ECO_CONFIG=$(ECO_FROZEN_WORK)/dbf_eco.toml
	sed -n '/begin generated list/,/end generated list/p' signoff/dbf_eco.toml | grep -v '^#' > $(ECO_FROZEN_WORK)/committed.txt
	sed -n '/begin generated list/,/end generated list/p' $(ECO_FROZEN_WORK)/dbf_eco.toml | grep -v '^#' > $(ECO_FROZEN_WORK)/rebuilt.txt
	diff $(ECO_FROZEN_WORK)/committed.txt $(ECO_FROZEN_WORK)/rebuilt.txt || \
	  { echo "eco-frozen-check: the frozen list of $(RUN) differs from signoff/dbf_eco.toml" >&2; exit 1; }

signoff-run:
ifeq ($(REVISION),dbf_eco)
	signoff run signoff/dbf_eco.toml -D run=$(RUN) -D base=$(BASE) --out build/flow/signoff_$(RUN) -v
else
	signoff run signoff/dbf.toml -D run=$(RUN) --out build/flow/signoff_$(RUN) -v
endif

signoff-views:
	$(MAKE) --no-print-directory check-views RUN=$(RUN) REVISION=$(REVISION)

signoff-fourstate:
	$(MAKE) --no-print-directory fourstate-netlist NETLIST=$(RESULTS)/6_final.v

signoff-clock:
	$(MAKE) --no-print-directory clock-check ODB=$(RESULTS)/6_final.odb SPEF_DIR=$(PARASITICS)

signoff-scan:
	$(MAKE) --no-print-directory scan-flush NETLIST=$(RESULTS)/6_final.v

signoff-floorplan:
	$(MAKE) --no-print-directory check-floorplan PLACED_DB=$(RESULTS)/6_final.odb REVISION=$(REVISION)

# Every CI step runs, and the summary line counts them.
CI_STEPS = ci-signoff fourstate lanes4 lanes4-selftest gates gates-selftest row-unit-proof row-unit-proof-selftest norm-fixed-proof norm-fixed-proof-selftest align-reach-selftest checks-selftest ci-flow early check-floorplan check-floorplan-eco-selftest
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run signoff/dbf.toml --only lock,design,bench,coverage,mutants

clean-run:
	rm -rf $(foreach d,results reports logs objects,$(WORK_HOME)/$(d)/ihp-sg13g2/dbf/$(RUN))

# Revision B
# The I/O ECO on a routed base run, as a run of its own: make eco BASE=m6rr RUN=e1. It reads the
# base's final database and the parasitics that make spef extracted from it, and stops when more than
# ECO_LIMIT_PCT of the base's standard cells are added, removed, resized or moved.
BASE ?=
BASE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/dbf/$(BASE)
ECO_SDC = $(CURDIR)/constraints/dbf_eco_func.sdc
ECO_LIMIT_PCT ?= 4
export ECO_LIMIT_PCT

.PHONY: eco eco-equiv eco-count-selftest eco-frozen
ECO_THREADS = 4
eco eco-equiv: FLOW_THREADS = $(ECO_THREADS)

# A run whose inputs have the same content as when it was made is kept.
ECO_INPUTS = $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc $(BASE_RESULTS)/spef/slow.spef \
	$(BASE_RESULTS)/spef/fast.spef eco/dbf_eco.tcl $(ECO_SDC) flow/config.mk
ECO_STAMP = $(RESULTS)/eco_inputs.sha1
eco:
	@test -n "$(BASE)" -a "$(BASE)" != "$(RUN)" || { echo "eco: give BASE=<base run> and a RUN of its own" >&2; exit 1; }
	@test -f $(BASE_RESULTS)/6_final.odb -a -f $(BASE_RESULTS)/spef/slow.spef -a -f $(BASE_RESULTS)/spef/fast.spef || \
	  { echo "eco: make finish spef RUN=$(BASE) first" >&2; exit 1; }
	@stamp=$$(cat $(ECO_INPUTS) | sha1sum | cut -c1-40); \
	if test -f $(RESULTS)/6_final.gds && test "$$(cat $(ECO_STAMP) 2>/dev/null)" = "$$stamp"; then \
	  echo "eco: $(RUN) is up to date with the content of its inputs"; \
	else \
	  $(MAKE) --no-print-directory eco-run BASE=$(BASE) RUN=$(RUN) && echo $$stamp > $(ECO_STAMP); \
	fi

.PHONY: eco-run
eco-run: FLOW_THREADS = $(ECO_THREADS)
eco-run:
	rm -rf $(RESULTS) $(REPORTS)
	mkdir -p $(RESULTS)
	cp $(BASE_RESULTS)/6_final.odb $(RESULTS)/5_route.odb
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/5_route.sdc
	cp $(BASE_RESULTS)/1_2_yosys.v $(RESULTS)/
	SPEF_DIR=$(BASE_RESULTS)/spef $(ORFS) DBF_SDC=$(ECO_SDC) sram-libs run \
	  RUN_SCRIPT=$(CURDIR)/eco/dbf_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) DBF_SDC=$(ECO_SDC) do-6_report
	$(ORFS) DBF_SDC=$(ECO_SDC) do-gds
	$(CLEAR_GDS_DATES)
	@echo "eco: make eco-frozen RUN=$(RUN) writes this run's [frozen] except list into $(ECO_CONFIG)"

# Equivalence of the ECO's netlist to the base's, both written from their final databases. ECO_GATE
# may name another netlist, such as a broken copy that must fail.
ECO_GOLD ?= $(RESULTS)/eco_base.v
ECO_GATE ?= $(RESULTS)/eco_final.v
ECO_EQUIV_LOG ?= $(REPORTS)/eco_equiv.log
$(RESULTS)/eco_base.v: $(BASE_RESULTS)/6_final.odb
	NETLIST_DB=$< NETLIST=$@ openroad -no_init -threads $(ECO_THREADS) -exit eco/write_netlist.tcl
$(RESULTS)/eco_final.v: $(RESULTS)/6_final.odb
	NETLIST_DB=$< NETLIST=$@ openroad -no_init -threads $(ECO_THREADS) -exit eco/write_netlist.tcl

eco-equiv: $(ECO_GOLD) $(ECO_GATE)
	@test -n "$(BASE)" || { echo "eco-equiv: give BASE=<base run>" >&2; exit 1; }
	@mkdir -p $(dir $(ECO_EQUIV_LOG))
	GOLD=$(ECO_GOLD) GATE=$(ECO_GATE) yosys -q -l $(ECO_EQUIV_LOG) -c eco/equiv.tcl
	@echo "eco-equiv: $(ECO_GATE) is equivalent to $(ECO_GOLD)"

# The change count on two made-up listings, one of them over the limit
eco-count-selftest:
	$(PYTHON_EXE) eco/count_changes.py --self-test

# The generated except list in the ECO's [frozen] table, from an ECO run's change listing:
# make eco-frozen RUN=e3. A listing that does not read, or one over the 4% limit, stops it and
# leaves the configuration as it was.
ECO_CONFIG ?= signoff/dbf_eco.toml
eco-frozen:
	$(PYTHON_EXE) eco/frozen_except.py $(REPORTS)/eco_changes.txt $(REPORTS)/eco_base_cells.txt \
	  $(REPORTS)/eco_cells.txt $(ECO_CONFIG) --run $(RUN)
