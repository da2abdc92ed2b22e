# Hand-off views of a run for one revision under build/views/REVISION: make views RUN=t3q, or
# make views RUN=e3 REVISION=dbf_eco. The parasitics are the ones that make spef extracted.
REVISION ?= dbf
VIEWS ?= build/views/$(REVISION)
VIEWS_WORK ?= build/views_work/$(REVISION)
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEWS_THREADS ?= 4
views_session = openroad -no_init -exit -threads $(VIEWS_THREADS) $(1) > $(VIEWS_WORK)/$(2).log 2>&1 || \
	{ tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }

# Liberty views as mode/corner. Shift mode is timed at the slow and fast corners only.
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),func/$(corner)) shift/slow shift/fast

views:
	@test -f $(RESULTS)/6_final.odb -a -f $(RESULTS)/6_final.gds -a -f $(RESULTS)/6_final.v || \
	  { echo "views: no final database, GDS and netlist under $(RESULTS)" >&2; exit 1; }
	@for corner in $(VIEW_CORNERS); do test -f $(PARASITICS)/$$corner.spef || \
	  { echo "views: no $(PARASITICS)/$$corner.spef, make spef RUN=$(RUN) first" >&2; exit 1; }; done
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEWS_DB=$(RESULTS)/6_final.odb VIEWS_RUN=$(RUN) VIEWS_DIR=$(VIEWS) \
	  $(call views_session,flow/write_views.tcl,write_views)
	for mode in $(VIEW_MODES); do \
	  VIEWS_DB=$(RESULTS)/6_final.odb VIEWS_RUN=$(RUN) VIEW_SDC=constraints/$(REVISION)_$$mode.sdc \
	    VIEW_SPEF_DIR=$(PARASITICS) VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) \
	    $(call views_session,flow/write_view_sdc.tcl,write_view_sdc_$$mode); \
	done
	for view in $(VIEW_LIBERTY); do mode=$${view%/*}; corner=$${view#*/}; for step in slews model; do \
	  VIEWS_DB=$(RESULTS)/6_final.odb VIEWS_RUN=$(RUN) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_STEP=$$step \
	    VIEW_SPEF=$(PARASITICS)/$$corner.spef VIEW_SDC=$(VIEWS)/$(REVISION)_$$mode.sdc VIEWS_DIR=$(VIEWS) \
	    VIEWS_WORK=$(VIEWS_WORK) $(call views_session,flow/write_liberty.tcl,write_liberty_$${mode}_$${corner}_$$step); \
	done; done
	cp $(RESULTS)/6_final.gds $(VIEWS)/dbf.gds
	VIEWS_DB=$(RESULTS)/6_final.odb VIEW_NETLIST=$(VIEWS)/dbf.v \
	  $(call views_session,flow/write_view_netlist.tcl,write_view_netlist)
	for corner in $(VIEW_CORNERS); do cp $(PARASITICS)/$$corner.spef $(VIEWS)/dbf_$$corner.spef; done
	$(PYTHON_EXE) scripts/view_digests.py $(VIEWS) | tee $(VIEWS_WORK)/digests.txt

# The views against the routed block: LEF pins against the GDS, the view SDCs for files outside the
# views, and port slacks in both modes through the Liberty in a stand-in top and through the netlist
# in plain sta against the flat block's. VIEWS=views/dbf checks the committed views instead, with
# the run's netlist written as make views writes it. The self-test plants a moved pin, a removed arc in each mode, a missing view
# and an SDC that sources the sign-off procedure, and each must fail.
.PHONY: check-views check-views-selftest
CHECK_VIEWS_OUT ?= build/views_check/$(REVISION)
# Committed views hold no netlist, so the check writes the run's own as make views does.
VIEW_NETLIST = $(firstword $(wildcard $(VIEWS)/dbf.v) $(CHECK_VIEWS_OUT)/dbf.v)
view_netlist = test -f $(VIEW_NETLIST) || { mkdir -p $(CHECK_VIEWS_OUT) && VIEWS_DB=$(RESULTS)/6_final.odb \
	VIEW_NETLIST=$(VIEW_NETLIST) openroad -no_init -exit -no_splash flow/write_view_netlist.tcl \
	> $(CHECK_VIEWS_OUT)/write_view_netlist.log 2>&1; }
CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py --odb $(RESULTS)/6_final.odb --gds $(RESULTS)/6_final.gds \
	--spef-dir $(PARASITICS) --revision $(REVISION) --threads $(VIEWS_THREADS)
check-views:
	$(view_netlist)
	$(CHECK_VIEWS) --views $(VIEWS) --netlist $(VIEW_NETLIST) --build $(CHECK_VIEWS_OUT)

VIEWS_SELFTEST ?= build/views_selftest/$(REVISION)
SELFTEST_OPTIONS = --netlist $(VIEW_NETLIST) --corners slow
check-views-selftest: SELFTEST = $(VIEWS_SELFTEST)
check-views-selftest:
	$(view_netlist)
	$(PYTHON_EXE) tests/views/plant_fault.py moved-pin $(VIEWS) $(VIEWS_SELFTEST)/moved_pin
	$(PYTHON_EXE) tests/views/plant_fault.py dropped-arc $(VIEWS) $(VIEWS_SELFTEST)/dropped_arc
	$(PYTHON_EXE) tests/views/plant_fault.py dropped-arc $(VIEWS) $(VIEWS_SELFTEST)/dropped_shift_arc \
	  --view dbf_shift_slow --pin 'scan_in[2]'
	$(PYTHON_EXE) tests/views/plant_fault.py dropped-view $(VIEWS) $(VIEWS_SELFTEST)/dropped_view
	$(PYTHON_EXE) tests/views/plant_fault.py outside-source $(VIEWS) $(VIEWS_SELFTEST)/outside_source
	$(call expect_failure,views_moved_pin,\
	  $(CHECK_VIEWS) --views $(VIEWS_SELFTEST)/moved_pin --build $(VIEWS_SELFTEST)/moved_pin_check $(SELFTEST_OPTIONS),\
	  FAIL pin elem_data\[5\] on Metal3: LEF)
	$(call expect_failure,views_dropped_arc,\
	  $(CHECK_VIEWS) --views $(VIEWS_SELFTEST)/dropped_arc --build $(VIEWS_SELFTEST)/dropped_arc_check $(SELFTEST_OPTIONS),\
	  FAIL func slow setup: 1 elem_\* ports have no setup timing through the views)
	$(call expect_failure,views_dropped_shift_arc,\
	  $(CHECK_VIEWS) --views $(VIEWS_SELFTEST)/dropped_shift_arc --build $(VIEWS_SELFTEST)/dropped_shift_arc_check \
	  $(SELFTEST_OPTIONS),\
	  FAIL shift slow setup: 1 scan_in ports have no setup timing through the views)
	$(call expect_failure,views_dropped_view,\
	  $(CHECK_VIEWS) --views $(VIEWS_SELFTEST)/dropped_view --build $(VIEWS_SELFTEST)/dropped_view_check $(SELFTEST_OPTIONS),\
	  FAIL missing view dbf_shift_fast.lib)
	$(call expect_failure,views_outside_source,\
	  $(CHECK_VIEWS) --views $(VIEWS_SELFTEST)/outside_source --build $(VIEWS_SELFTEST)/outside_source_check \
	  $(SELFTEST_OPTIONS),\
	  names /opt/signoff/sdc.tcl outside the views folder)
