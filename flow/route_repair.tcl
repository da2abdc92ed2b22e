# Timing repair on a routed database, timed with extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/clock_balance.tcl
source $flow_dir/size_up_paths.tcl
source $flow_dir/pin_buffers.tcl

# A full round repairs design rules and timing. ROUTE_REPAIR_STEPS=pins only buffers the load pins
# that are left over their slew limit, ROUTE_REPAIR_STEPS=scan only repairs the scan enable tree
# against the shift mode's budget, and ROUTE_REPAIR_STEPS=clock, the last stage, splits clock drivers
# over the fanout limit, renames nets that carry an instance's name and buffers the load pins that
# the stages before it left over their slew limit.
if {![info exists ::env(ROUTE_REPAIR_STEPS)]} {
  set ::env(ROUTE_REPAIR_STEPS) full
}

# Port budgets count from the tree's mean arrival, as after the clock tree.
set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
set_propagated_clock [all_clocks]

# The scan stage gives scan_en the shift mode's budget, which the flow's own constraints leave out:
# two functional periods less the port delay (11.4 ns) against the shift mode's 20 ns less 8 ns.
if {$::env(ROUTE_REPAIR_STEPS) eq "scan"} {
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_multicycle_path -setup 2 -from [get_ports scan_en]
  set_multicycle_path -hold 1 -from [get_ports scan_en]
}

# Pins and positions of every net
proc changed_nets {before} {
  set changed {}
  dict for {name items} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $items} {
      lappend changed $name
    }
  }
  return $changed
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}
if {$::env(ROUTE_REPAIR_STEPS) eq "clock"} {
  set renamed [rename_clashing_nets]
}
set before [net_pins]

# A round that finds nothing to repair at either corner keeps the database as it is.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(SPEF_DIR) $corner.spef]
}
# The fanout count is left out: sta::max_fanout_violation_count stops the session with a
# segmentation fault in this OpenROAD (CheckFanouts::check), and repair_design covers fanout.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set misses [list setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min] \
  slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
utl::info FLW 961 "Route repair: misses on extracted parasitics: $misses."
if {$::env(ROUTE_REPAIR_STEPS) ne "clock" && [tcl::mathop::+ {*}[dict values $misses]] == 0} {
  utl::info FLW 962 "Route repair: nothing to repair, the database is kept."
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# Global routes
# The global router skips every net that already has a detailed wire, so this pass routes only
# nets without one. The detailed wires stay as they are until a net's pins change.
source $flow_dir/fastroute.tcl
source $flow_dir/route_layers.tcl
remove_fillers

# Buffer insertion legalizes each new buffer, which needs the legalizer's grid. The placement is
# legal, so this moves nothing.
detailed_placement
global_route -congestion_iterations 30 -allow_congestion

# Repair estimates the nets that it changes from placement. On a database that had been repaired
# once, the global routes did not reach every pin of some nets, and repair stopped when it built
# their trees from them (RSZ-0074, run m6rr).
estimate_parasitics -placement

# Extracted parasitics
# They replace the estimate on every net that repair leaves alone. Each round of repair is a run of
# its own, on the parasitics that make spef extracted from the run before: a second round in the
# same session stopped on nets whose global routes no longer matched their pins (RSZ-0074).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(SPEF_DIR) $corner.spef]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Clock leaves
# Extracted, the sinks of run m4 spread over 0.81 ns at the slow corner, against 0.40 ns on the
# placement estimate that the tree was balanced with, so early leaves are delayed once more. A
# sg13g2_buf_4 on a leaf adds about 0.17 ns there, and 0.15 ns is counted for it.
global_route -start_incremental
if {$::env(ROUTE_REPAIR_STEPS) eq "pins"} {
  buffer_slow_loads
} elseif {$::env(ROUTE_REPAIR_STEPS) eq "clock"} {
  # The pin buffers come first: insert_buffer stops with EST-0104 once the split has changed clock
  # nets under the extracted parasitics. Their nets are named from a count of their own, so a new
  # one can carry the name of an existing instance, and the renaming is repeated after them.
  set pin_buffers [buffer_slow_loads]
  split_clock_fanout 8
  if {$pin_buffers > 0} {
    incr renamed [rename_clashing_nets]
  }
} elseif {$::env(ROUTE_REPAIR_STEPS) eq "scan"} {
  set ::env(SKIP_BUFFER_REMOVAL) 1
  set ::env(MATCH_CELL_FOOTPRINT) 0
  set ::env(SKIP_PIN_SWAP) 1
  repair_timing_helper -setup
  repair_timing_helper -hold
} else {
  delay_early_leaves 0.45 0.15 3

  # Repair
  # Buffer removal is off. The global router keeps no route for a net that has a detailed wire, and
  # when repair removed a buffer whose two pins lay in different gcells, merging the two empty routes
  # stopped the round (GRT-0703, run t3rr).
  set ::env(SKIP_BUFFER_REMOVAL) 1

  # The platform holds sizing to the cell's own footprint, which left the reset tree's chains of
  # sg13g2_buf_1 as they were on f3r (recovery -0.363 ns). Here cells may grow, since every net whose
  # pins moved in legalization is routed again below.
  set ::env(MATCH_CELL_FOOTPRINT) 0

  # No pin swaps: on f3rt a swap closed a lane path in repair's view (+0.009 ns), and the path read
  # -0.040 ns at sign-off once the swapped nets were routed again.
  set ::env(SKIP_PIN_SWAP) 1
  repair_design_helper
  repair_timing_helper -setup
  size_up_paths 0.2
  repair_timing_helper -hold
}
detailed_placement
global_route -end_incremental -allow_congestion
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Every net whose pins changed or moved loses its detailed wires and is routed again.
set rerouted 0
foreach name [changed_nets $before] {
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 960 "Route repair: $rerouted nets to route again."

# Detailed routing with the flow's own settings, then antennas and filler
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
lappend route_args -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 -drc_report_iter_step 5
set_propagated_clock [all_clocks]
detailed_route {*}$route_args
for {set pass 0} {$pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "route repair: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
