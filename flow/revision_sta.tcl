# The revision's pins and port budgets, timed on the base placement
source [file join [file dirname [info script]] open_placed.tcl]
source [file join [file dirname [info script]] floor_geometry.tcl]

# Beam pins to the window between C0 and C1 on the north edge, in the base order
set die_uy [microns [[[ord::get_db_block] getDieArea] yMax]]
set beam_pins [list beam_valid beam_ready]
foreach {name width} {beam_status 2 beam_index 2 beam_data 32} {
  for {set i 0} {$i < $width} {incr i} {
    lappend beam_pins "$name\[$i\]"
  }
}
set margin 10.0
set step [expr {($gap_east - $gap_west - 2 * $margin) / [llength $beam_pins]}]
set x [snap_down [expr {$gap_west + $margin + $step / 2}] 0.48]
foreach pin $beam_pins {
  place_pin -pin_name $pin -layer Metal2 -location [list $x $die_uy] -pin_size {0.2 1.0} \
    -force_to_die_boundary
  set x [expr {$x + [snap_down $step 0.48]}]
}

# Port buffers beside the moved pins, as the ECO places them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach pin $beam_pins {
  set bterm [$block findBTerm $pin]
  set pin_x [[$bterm getBBox] xCenter]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    $inst setLocation $pin_x [expr {round(($c_row_y - 2 * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# Revision budgets
set outside [at_mean_arrival clk]
set elem_in [get_ports {elem_valid elem_cfg elem_data[*]}]
set beam_out [get_ports {beam_valid beam_data[*] beam_index[*] beam_status[*]}]
set_input_delay {*}$outside -max 3.57 $elem_in
set_output_delay {*}$outside -max 3.57 [get_ports elem_ready]
set_output_delay {*}$outside -max 3.93 $beam_out
set_input_delay {*}$outside -max 3.93 [get_ports beam_ready]
estimate_parasitics -placement

puts "## Revision timing on the base placement"
puts [format "%-8s %10s %10s %10s" corner "WNS (ns)" "TNS (ns)" "hold (ns)"]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "%-8s %10.3f %10.3f %10.3f" $corner \
    [expr {min(0.0, [sta::worst_slack_scene $scene max]) * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}

foreach {title args} [list \
    "Element input" [list -from $elem_in] \
    "Element ready" [list -to [get_ports elem_ready]] \
    "Beam output" [list -to $beam_out] \
    "Beam ready" [list -from [get_ports beam_ready]]] {
  puts "\n### $title"
  report_checks -path_delay max -group_path_count 1 -format full -fields {fanout} -digits 3 {*}$args
}
