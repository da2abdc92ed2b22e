# Revision B on the routed base database: beam pins to the north window
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source $flow_dir/floor_geometry.tcl

# Revision budgets, counted from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(DBF_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fillers $::env(FILL_CELLS)

# Cell listings
# One line a standard cell (name, master, location, orientation), fill aside. The base listing is
# what the change count and the frozen clock tree are judged against.
proc write_cells {path} {
  set out [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $::fillers} {
      continue
    }
    puts $out "[$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]"
  }
  close $out
}

proc clock_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isSequential] && ![$master isBlock] && [$master getName] ne "sg13g2_antennanp"} {
        lappend cells "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
      }
    }
  }
  return [lsort -unique $cells]
}

# Pins and positions of every net, ports included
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
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend items "[$bterm getName] [$box xMin] [$box yMin]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

set base_cells $::env(REPORTS_DIR)/eco_base_cells.txt
write_cells $base_cells
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
set base_clock [clock_cells]
set before [net_pins]

# Global routes for every net
# New buffers take their nets from the global routes, so the block is routed globally once more.
# The detailed wires stay until a net's pins change.
source $flow_dir/fastroute.tcl
source $flow_dir/route_layers.tcl
remove_fillers
detailed_placement
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental

# Beam ports
# Their order along the window is the base order along the east edge, south to north.
set beam_pins [list beam_valid beam_ready]
foreach {name width} {beam_status 2 beam_index 2 beam_data 32} {
  for {set i 0} {$i < $width} {incr i} {
    lappend beam_pins "$name\[$i\]"
  }
}

# Drivers of an output from its port back to its register, through the buffers that repair put
# before the port; empty if no register is found within eight stages
proc port_drivers {bterm} {
  set net [$bterm getNet]
  set drivers {}
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    lappend drivers $driver
    if {[[$driver getMaster] isSequential]} {
      return $drivers
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# The cell on the port's own net: the output's driver or the input's single load. An antenna
# diode that the router put on the port net moves with it.
set port_diodes {}
proc port_cell {bterm} {
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend ::port_diodes [$iterm getInst]
      continue
    }
    lappend cells [$iterm getInst]
  }
  if {[llength $cells] != 1} {
    error "eco: [$bterm getName] has [llength $cells] cells on its net, expected one buffer"
  }
  return [lindex $cells 0]
}

set port_cells {}
set port_registers {}
set port_chains {}
foreach name $beam_pins {
  set bterm [$block findBTerm $name]
  lappend port_cells [port_cell $bterm]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set drivers [port_drivers $bterm]
    if {$drivers eq {}} {
      error "eco: no register found behind $name"
    }
    lappend port_registers [lindex $drivers end]
    lappend port_chains [lreverse $drivers]
  }
}

# Clock and scan neighbours of the port flops, which must survive the move
proc register_links {registers} {
  set links {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend links "[$inst getName]/[[$iterm getMTerm] getName] [$net getName]"
      }
    }
  }
  return $links
}
set register_links [register_links $port_registers]

# Pins on Metal2 tracks at the north edge, spread evenly over the window with a margin each side
set die_uy [microns [[$block getDieArea] yMax]]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]]
set tracks [$grid getGridX]
set track_first [microns [lindex $tracks 0]]
set track_pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set margin 10.0
set step [expr {($gap_east - $gap_west - 2 * $margin) / [llength $beam_pins]}]
set position [expr {$gap_west + $margin + $step / 2}]
set pin_x [dict create]
foreach name $beam_pins {
  set x [expr {$track_first + round(($position - $track_first) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer Metal2 -location [list $x $die_uy] -pin_size {0.2 1.0} \
    -force_to_die_boundary
  dict set pin_x $name $x
  set position [expr {$position + $step}]
}

# Port buffers to the top row below their pins
set top_row [expr {$core_uy - $row_height}]
foreach name $beam_pins inst $port_cells {
  set width [microns [[$inst getMaster] getWidth]]
  set x [snap_down [expr {[dict get $pin_x $name] - $width / 2 - $core_lx}] $site_width]
  $inst setLocation [expr {round(($core_lx + $x) * $dbu)}] [expr {round($top_row * $dbu)}]
  $inst setPlacementStatus PLACED
  foreach diode $port_diodes {
    if {[[$diode findITerm A] getNet] eq [[$block findBTerm $name] getNet]} {
      $diode setLocation [expr {round(($core_lx + $x) * $dbu)}] [expr {round($top_row * $dbu)}]
      $diode setPlacementStatus PLACED
    }
  }
}

# Port flops toward their pins
# Each moves up to flop_reach straight at its pin. Its clock leaf net grows by the same length,
# which at 40 um adds a few picoseconds, well inside the port skew limit. Legalization takes only
# free sites, so where the rows toward the pin are full a flop stays within a row of its place.
set flop_reach 40.0
set beam_outputs [lsearch -all -inline -not $beam_pins beam_ready]
foreach name $beam_outputs inst $port_registers {
  lassign [$inst getLocation] x y
  set dx [expr {[dict get $pin_x $name] - [microns $x]}]
  set dy [expr {$die_uy - [microns $y]}]
  set distance [expr {hypot($dx, $dy)}]
  set reach [expr {min($flop_reach, $distance)}]
  $inst setLocation [expr {round($x + $dx / $distance * $reach * $dbu)}] \
    [expr {round($y + $dy / $distance * $reach * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Repeaters between port flop and port buffer
# The base's repair placed them on the way to the east pins, up to 800 um east of the window, so
# left there they make each port path run out and back. Each goes onto the line from its flop to
# its port buffer, evenly spaced. An antenna diode on a net of the chain goes with the cell that
# the net feeds, because the router put it there for the old wire.
set repeaters {}
set chain_diodes {}
foreach chain $port_chains {
  lassign [[lindex $chain 0] getLocation] flop_x flop_y
  lassign [[lindex $chain end] getLocation] port_x port_y
  set stages [expr {[llength $chain] - 1}]
  for {set i 1} {$i < $stages} {incr i} {
    set inst [lindex $chain $i]
    $inst setLocation [expr {round($flop_x + ($port_x - $flop_x) * $i / double($stages))}] \
      [expr {round($flop_y + ($port_y - $flop_y) * $i / double($stages))}]
    $inst setPlacementStatus PLACED
    lappend repeaters $inst
  }
  for {set i 0} {$i < $stages} {incr i} {
    set sink [lindex $chain [expr {$i + 1}]]
    foreach output [[lindex $chain $i] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        set diode [$iterm getInst]
        if {[[$diode getMaster] getName] eq "sg13g2_antennanp"} {
          $diode setLocation {*}[$sink getLocation]
          $diode setPlacementStatus PLACED
          lappend chain_diodes $diode
        }
      }
    }
  }
}
set moved_cells [lsort -unique [concat $port_cells $port_registers $repeaters $port_diodes $chain_diodes]]
utl::info FLW 970 "ECO: [llength $beam_pins] beam pins, [llength $port_cells] port buffers,\
  [llength [lsort -unique $port_registers]] port flops, [llength [lsort -unique $repeaters]] repeaters and\
  [llength [lsort -unique $chain_diodes]] diodes on their nets moved."

# Parasitics
# Every net is estimated from placement, and the base's extracted parasitics then replace the
# estimate on each net that the moves left alone. A moved net keeps its estimate, because its
# extracted wires ran to the old pins.
set moved_nets {}
foreach inst $moved_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend moved_nets [$net getName]
    }
  }
}
set moved_nets [lsort -unique $moved_nets]

proc spef_without {source target names} {
  set skip [dict create]
  foreach name $names {
    dict set skip [string map {\\ {}} $name] 1
  }
  set in [open $source r]
  set out [open $target w]
  set mapped [dict create]
  set dropping 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET\s+(\S+)} $line -> id]} {
      set dropping [expr {[dict exists $mapped $id] || [dict exists $skip [string map {\\ {}} $id]]}]
    } elseif {[regexp {^(\*[0-9]+)\s+(\S+)} $line -> id name]
              && [dict exists $skip [string map {\\ {}} $name]]} {
      dict set mapped $id 1
    }
    if {!$dropping} {
      puts $out $line
    } elseif {[string match {\*END*} $line]} {
      set dropping 0
    }
  }
  close $in
  close $out
  return [dict size $mapped]
}

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/eco_base_$corner.spef
  spef_without [file join $::env(SPEF_DIR) $corner.spef] $spef $moved_nets
  read_spef -corner $corner $spef
  file delete $spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the revision's port paths only
# Everything else is set dont_touch, so that repair neither resizes nor buffers it. Clock nets,
# registers and the cells on clock nets stay fixed as well.
set free_nets {}
foreach name $moved_nets {
  lappend free_nets [$block findNet $name]
}
set free_cells $port_cells
set port_paths [list \
  [list -from [get_ports {elem_valid elem_cfg elem_data[*]}]] \
  [list -to [get_ports elem_ready]] \
  [list -to [get_ports {beam_valid beam_data[*] beam_index[*] beam_status[*]}]] \
  [list -from [get_ports beam_ready]]]
foreach selection $port_paths {
  foreach path_end [find_timing_paths {*}$selection -path_delay min_max -group_path_count 1000 \
      -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      lappend free_cells [$iterm getInst]
      if {[$iterm getNet] ne "NULL"} {
        lappend free_nets [$iterm getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  $net setDoNotTouch 1
}
set free_net_count 0
foreach net [lsort -unique $free_nets] {
  if {[$net getSigType] ne "CLOCK" && ![$net isSpecial]} {
    $net setDoNotTouch 0
    incr free_net_count
  }
}
set free_cell_count 0
foreach inst [lsort -unique $free_cells] {
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {![[$inst getMaster] isSequential] && !$on_clock} {
    $inst setDoNotTouch 0
    incr free_cell_count
  }
}
utl::info FLW 971 "ECO: repair may change $free_net_count nets and $free_cell_count cells."

# Sizing only. On the two-lane base t3q, rebuffering built its trees from global routes that
# missed pins of nets the base's own repair had made, and stopped (RSZ-0074). Sizes may leave the
# cell's footprint, which the platform holds them to: on rels that left an nand2b_1 driving eight
# loads on beam_ready's path, which then missed setup by 0.026 ns. Pin swaps are off, as in route
# repair, because a swap did not survive rerouting.
set ::env(MATCH_CELL_FOOTPRINT) 0
set ::env(SKIP_PIN_SWAP) 1
repair_design_helper
repair_timing_helper -setup -sequence "sizeup"
repair_timing_helper -hold
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Legalization
# Cells that are where the base had them, in the same size, are locked, so that only the moved,
# resized and new cells are legalized.
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![dict exists $base_places $name]} {
    continue
  }
  if {[dict get $base_places $name] eq "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Change count and frozen items, before the long routing
proc check_changes {stage} {
  set cells $::env(REPORTS_DIR)/eco_cells.txt
  write_cells $cells
  set report $::env(REPORTS_DIR)/eco_changes.txt
  if {[catch {exec python3 $::eco_dir/count_changes.py $::base_cells $cells \
      --limit-pct $::env(ECO_LIMIT_PCT) --report $report} output]} {
    puts $output
    error "eco: the change count fails after $stage"
  }
  puts $output
  if {[clock_cells] ne $::base_clock} {
    error "eco: the clock tree differs from the base after $stage"
  }
  if {[register_links $::port_registers] ne $::register_links} {
    error "eco: a port flop lost its clock leaf or its scan neighbours after $stage"
  }
}
check_changes placement

# Routing
# Every net whose pins changed or moved loses its detailed wires and is routed again.
set rerouted 0
dict for {name items} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $items} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 972 "ECO: $rerouted nets to route again."
global_route -end_incremental -allow_congestion

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
lappend route_args -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 -drc_report_iter_step 5
detailed_route {*}$route_args
for {set pass 0} {$pass < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Filler and the final count
filler_placement $fillers
global_connect
check_placement -verbose
check_changes routing
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
