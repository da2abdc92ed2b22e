# A placed database at both corners, timed as sign-off times the functional mode
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_DB)

# From the clock tree on, clocks are propagated and port delays count from the mean arrival.
if {[string match {[4-6]_*} [file tail $::env(PLACED_DB)]]} {
  set ::clock_tree_built 1
}

# The mode's own case analysis applies here, not the flow's free scan enable.
unset -nocomplain ::env(DBF_SCAN_FREE)
read_sdc $::env(DBF_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
