# Setup repair after detailed placement, at the slow and the fast corner together
source [file join [file dirname [info script]] rebuffer_chains.tcl]
source [file join [file dirname [info script]] legalize.tcl]

# The flow's detailed placement step reads the platform's wire parasitics again.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -verbose -repair_tns $::env(TNS_END_PERCENT)
if {[remove_rebuffer_chains]} {
  repair_timing -setup -verbose -repair_tns $::env(TNS_END_PERCENT) -sequence "sizeup,swap"
}

# Hold waits for the clock tree. In run m6, 336 hold buffers placed here on ideal clocks stayed to
# the end, and 339 of the 1,523 hold buffers in m6rr had more than 0.4 ns of hold slack.
release_floorplan_cells
detailed_placement
if {[clear_pair_gaps]} {
  detailed_placement
}
optimize_mirroring
utl::info FLW 910 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_tns
report_wns
