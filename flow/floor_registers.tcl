# Registers and ties placed by the floorplan, once the rows are cut around the macros

source [file join [file dirname [info script]] tie_share.tcl]
source [file join [file dirname [info script]] floor_geometry.tcl]
set ::core_ly $core_ly
set ::row_height $row_height

# Rows by height, and the stretches of each row that blockages or placed
# cells already take (database units)
set ::rows_at [dict create]
foreach row [[ord::get_db_block] getRows] {
  dict lappend ::rows_at [[$row getBBox] yMin] $row
}
set ::taken [dict create]
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100)} {
    continue
  }
  set box [$blockage getBBox]
  dict for {y rows} $::rows_at {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend ::taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# A cell goes into the row nearest height y, at the first free site from x
# in the given direction (1 east, -1 west) and no further than the limit,
# else into the next nearest row. It stays FIRM from then on.
proc place_near {inst x y direction limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set x [expr {round($x * $dbu)}]
  set limit [expr {round($limit * $dbu)}]
  set pitch [expr {round($::row_height * $dbu)}]
  set base [expr {round($::core_ly * $dbu)}]
  set nearest [expr {round(($y * $dbu - $base) / $pitch - 0.5)}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set row_y [expr {$base + ($nearest + $step) * $pitch}]
    if {![dict exists $::rows_at $row_y]} {
      continue
    }
    foreach row [dict get $::rows_at $row_y] {
      set box [$row getBBox]
      if {$x < [$box xMin] || $x > [$box xMax]} {
        continue
      }
      set site [[$row getSite] getWidth]
      set origin [$box xMin]
      if {$direction > 0} {
        set left [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
      } else {
        set left [expr {$origin + (($x - $width - $origin) / $site) * $site}]
      }
      set taken [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]
      while {$left >= [$box xMin] && $left + $width <= [$box xMax]
             && ($direction > 0 ? $left + $width <= $limit : $left >= $limit)} {
        set clash {}
        foreach span $taken {
          lassign $span start end
          if {$left < $end + $site && $left + $width + $site > $start} {
            set clash $span
            break
          }
        }
        if {$clash eq {}} {
          $inst setOrient [$row getOrient]
          $inst setLocation $left $row_y
          $inst setPlacementStatus FIRM
          dict lappend ::taken $row_y [list $left [expr {$left + $width}]]
          return
        }
        lassign $clash start end
        if {$direction > 0} {
          set left [expr {$origin + (($end + $site - $origin + $site - 1) / $site) * $site}]
        } else {
          set left [expr {$origin + (($start - $site - $width - $origin) / $site) * $site}]
        }
      }
    }
  }
  error "floorplan: no room for [$inst getName] near ([expr {$x / double($dbu)}], $y)"
}

proc port_registers {pattern pin_name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq $pin_name} {
        lappend found [list $inst [microns [[$bterm getBBox] yCenter]]]
      }
    }
  }
  if {[llength $found] == 0} {
    error "floorplan: no registers on $pin_name of ports $pattern"
  }
  return $found
}

# DAC stages
# The DAC stages have no pull of their own along the bus, so global
# placement would leave them anywhere between the two edges, and the bus
# would cross the lane band. Stage 1 stands in a column in the corridor
# beside the east edge and stage 2 in the one beside the west edge, each bit
# in the row at its pins' height.
# A placement region would say the same, but the global placer stops on a
# region in a block that also has placement blockages (GPL-0304).
set column_inset [expr {20 * $site_width}]
foreach register [port_registers {dac_in*} D] {
  lassign $register inst y
  place_near $inst [expr {$core_ux - $column_inset}] $y -1 [expr {$w1_east + 2 * $site_width}]
}
foreach register [port_registers {dac_out*} Q] {
  lassign $register inst y
  place_near $inst [expr {$core_lx + $column_inset}] $y 1 [expr {$w0_x - 2 * $site_width}]
}

# Beam output registers
# They stand at the foot of the C row's gap, where the formatter follows
# them, so that the revision can move the beam pins north without moving the
# formatter.
foreach register [port_registers {beam_*} Q] {
  place_near [lindex $register 0] $gap_west [expr {$c_row_y - 4 * $row_height}] 1 $gap_east
}

# Bank pin cells
# Every cell on a bank pin's net (capture and pin registers, the read enable
# inverter and the ties) stands in the channel at its pin's height, capture
# registers nearest the pins. This keeps the read path's wire short. It also
# keeps these cells away from global placement, which takes the pins of a
# macro turned by 90 degrees at the position they would have unturned, some
# 240 um off.
set channel_cells [dict create]
set bank_pairs {}
for {set pair 0} {$pair < 4} {incr pair} {
  set x_a [expr {$row_x + $pair * $pair_pitch}]
  set channel_west [expr {$x_a + $bank_width}]
  set channel_east [expr {$x_a + $bank_b_offset}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master
        || ![regexp "u_bank_pair_${pair}\[./\]u_bank_(a|b)\[./\]" [$inst getName] -> half]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set limit 6
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] in $::tie_masters} {
          set limit [expr {$::tie_fanout + 1}]
        }
      }
      if {[llength [$net getITerms]] > $limit} {
        continue
      }
      set pin_y [microns [[$iterm getBBox] yCenter]]
      set capture [string match A_DOUT* [[$iterm getMTerm] getName]]
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[[$cell getMaster] isBlock]} {
          continue
        }
        dict lappend channel_cells $cell [list $pair $half $pin_y $capture]
      }
    }
  }
  lappend bank_pairs [list $channel_west $channel_east]
}

set pin_gap [expr {10 * $site_width}]
foreach pass {capture shared single} {
  dict for {cell uses} $channel_cells {
    set halves [lsort -unique [lmap use $uses {lindex $use 1}]]
    set capture [expr {[lsearch -index 3 $uses 1] >= 0}]
    set pair [lindex $uses 0 0]
    set y 0.0
    foreach use $uses {
      set y [expr {$y + [lindex $use 2] / [llength $uses]}]
    }
    lassign [lindex $bank_pairs $pair] west east
    set middle [expr {($west + $east) / 2}]
    if {$pass eq "capture" && $capture} {
      if {$halves eq "a"} {
        place_near $cell [expr {$west + $pin_gap}] $y 1 [expr {$middle - 10}]
      } else {
        place_near $cell [expr {$east - $pin_gap}] $y -1 [expr {$middle + 10}]
      }
    } elseif {$pass eq "shared" && !$capture && [llength $halves] == 2} {
      place_near $cell [expr {$middle - 8}] $y 1 [expr {$middle + 20}]
    } elseif {$pass eq "single" && !$capture && [llength $halves] == 1} {
      if {$halves eq "a"} {
        place_near $cell [expr {$west + $pin_gap}] $y 1 [expr {$middle - 10}]
      } else {
        place_near $cell [expr {$east - $pin_gap}] $y -1 [expr {$middle + 10}]
      }
    }
  }
}
puts "floorplan: [dict size $channel_cells] bank pin cells placed in the channels"

# Weight memory pin cells
# The same for each W on its own: cells on a net of one W's pins stand in the
# channel beside its pins. Nets into both memories (write data, mask, address
# and write enable) are left to global placement, which puts their registers
# between the two.
set w_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $memory_master
      || ![regexp {u_weights[./]u_(w0|w1)[./]} [$inst getName] -> name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 9
        || [llength [$net getBTerms]] > 0} {
      continue
    }
    set other_macros 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock] && [$other getInst] ne $inst} {
        incr other_macros
      }
    }
    if {$other_macros} {
      continue
    }
    set pin_y [microns [[$iterm getBBox] yCenter]]
    set capture [string match A_DOUT* [[$iterm getMTerm] getName]]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![[$cell getMaster] isBlock]} {
        dict lappend w_cells $cell [list $name $pin_y $capture]
      }
    }
  }
}
foreach pass {capture other} {
  dict for {cell uses} $w_cells {
    set capture [expr {[lsearch -index 2 $uses 1] >= 0}]
    if {($pass eq "capture") != $capture} {
      continue
    }
    set y 0.0
    foreach use $uses {
      set y [expr {$y + [lindex $use 1] / [llength $uses]}]
    }
    if {[lindex $uses 0 0] eq "w0"} {
      place_near $cell [expr {$w0_east + $pin_gap}] $y 1 [expr {$w0_east + $w_channel_width}]
    } else {
      place_near $cell [expr {$w1_x - $pin_gap}] $y -1 [expr {$w1_x - $w_channel_width}]
    }
  }
}
puts "floorplan: [dict size $w_cells] weight memory pin cells placed in the channels"

# Covariance memory pin cells
# C0 and C1 have their pins on the south edge. Cells on a net of one memory's
# pins stand in the rows below it at the pin's x, read capture first. Left to
# global placement, a capture register went some 200 um into the solver and
# its data output drove two wire buffers and the limit of 64 fF.
set c_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $memory_master
      || ![regexp {^u_cov[01][./]} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 9
        || [llength [$net getBTerms]] > 0} {
      continue
    }
    set other_macros 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock] && [$other getInst] ne $inst} {
        incr other_macros
      }
    }
    if {$other_macros} {
      continue
    }
    set pin_x [microns [[$iterm getBBox] xCenter]]
    set capture [string match A_DOUT* [[$iterm getMTerm] getName]]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![[$cell getMaster] isBlock]} {
        dict lappend c_cells $cell [list $pin_x $capture]
      }
    }
  }
}
set below_c_row [expr {$c_row_y - $row_height / 2}]
foreach pass {capture other} {
  set order {}
  dict for {cell uses} $c_cells {
    set capture [expr {[lsearch -index 1 $uses 1] >= 0}]
    if {($pass eq "capture") != $capture} {
      continue
    }
    set x 0.0
    foreach use $uses {
      set x [expr {$x + [lindex $use 0] / [llength $uses]}]
    }
    lappend order [list $cell $x]
  }
  foreach item [lsort -real -index 1 $order] {
    lassign $item cell x
    place_near $cell [expr {max($core_lx + $site_width, $x - 40)}] $below_c_row 1 [expr {$x + 80}]
  }
}
puts "floorplan: [dict size $c_cells] covariance memory pin cells placed below the row"
