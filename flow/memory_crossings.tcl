# Nets across the W row
# W0 and W1 block Metal1 to Metal4, so a net from the lane band to a load in the solver band can
# only cross the row in the gap between them or east of W1. In run m6rr twelve nets that the route
# repair had built were routed round W1 and broke the slew limit, because repair judged new nets by
# their straight length. A buffer placed in the nearest opening takes the loads beyond the row, so
# that both halves of the net are routed the way they are estimated. The buffers are kept from
# removal.
set ::memory_crossings_geometry [file join [file dirname [info script]] floor_geometry.tcl]

proc buffer_memory_crossings {min_detour net_names} {
  source $::memory_crossings_geometry
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Openings in the W row, as x spans in um
  set row_bottom $w_row_y
  set row_top_w [expr {$w_row_y + $memory_height}]
  set w1_east [expr {$gap_east + $memory_width}]
  set openings [list [list $gap_west $gap_east] [list $w1_east $core_ux]]
  set margin 10.0
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

  set names {}
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [pin_xy $driver $dbu] driver_x driver_y
    if {$driver_y > $row_bottom && $driver_y < $row_top_w} {
      continue
    }
    set below [expr {$driver_y <= $row_bottom}]

    # Loads beyond the row
    set far {}
    set far_min $driver_x
    set far_max $driver_x
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [pin_xy $iterm $dbu] x y
      if {($below && $y >= $row_top_w) || (!$below && $y <= $row_bottom)} {
        lappend far $iterm
        set far_min [expr {min($far_min, $x)}]
        set far_max [expr {max($far_max, $x)}]
      }
    }
    if {$far eq ""} {
      continue
    }

    # The nearest opening and the detour to it
    set best ""
    set best_detour 1e9
    foreach opening $openings {
      lassign $opening x0 x1
      if {$far_max >= $x0 && $far_min <= $x1} {
        set best ""
        set best_detour 0
        break
      }
      set detour [expr {2 * min(abs($far_min - $x1), abs($far_max - $x0))}]
      if {$detour < $best_detour} {
        set best_detour $detour
        set best $opening
      }
    }
    if {$best_detour < $min_detour} {
      continue
    }
    lassign $best x0 x1
    set x [expr {min(max(($far_min + $far_max) / 2.0, $x0 + $margin), $x1 - $margin)}]
    set y [expr {($row_bottom + $row_top_w) / 2.0}]
    set name "crossing_[$net getId]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block "${name}_far"]
    $far_net setSigType SIGNAL
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    lappend names $name
  }
  global_connect
  foreach name $names {
    set_dont_touch [get_cells $name]
  }
  utl::info FLW 942 "W row: [llength $names] nets buffered in an opening."
  return [llength $names]
}

proc pin_xy {iterm dbu} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
