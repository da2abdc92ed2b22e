# Timing repair after the clock tree, against port budgets that count from the tree's mean arrival
source [file join [file dirname [info script]] rebuffer_chains.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

# The tree of run m6 reached 3.04 ns at the slow corner (late derate included), against a limit of
# 3.0 ns: 0.65 ns of it in leaf buffers that a branch buffer beside a bank drove from up to a
# millimetre away, and 0.4 ns in the port's driver carrying the wire to the root buffer. Leaf
# buffers further than 300 um from their driver get a buffer of their own near them, and the clock
# port a buffer beside its pin.
set_propagated_clock [all_clocks]
split_long_branches 300
estimate_parasitics -placement
buffer_clock_root clk

# Early leaves are delayed until every sink lies within 0.4 ns of the latest on placement
# parasitics. Routing added 0.1 ns to the slow-corner skew of run m3, and the limit is 0.6 ns.
balance_clock_leaves 0.40 3

# The SDC is read again with the tree built, so that at_mean_arrival gives every port delay a
# reference pin at the register nearest the mean arrival, as sign-off reads it.
set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
estimate_parasitics -placement

# Scan stitching added a load to every flop, and some were already at the fanout limit.
repair_design_helper
estimate_parasitics -placement

repair_timing_helper -setup
if {[remove_rebuffer_chains]} {
  repair_timing_helper -setup -sequence "sizeup,swap"
}
repair_timing_helper -hold
place_macro_diodes
global_connect
release_floorplan_cells
detailed_placement
if {[clear_pair_gaps]} {
  detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
