# Scan chains stitched by placement, from scan_in[k] to scan_out[k]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 6
set column_width 40.0

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Source of a net, through buffers, as a port name or an instance
proc net_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Reset synchroniser
# Its two stages are the only flops that rst_n clears through buffers alone. The first stage must
# feed the second and nothing else, so the second stage follows it directly in its chain and no
# chain ends on the first.
set sync_flops [lmap inst $flops {
  if {[net_source [[$inst findITerm RESET_B] getNet]] ne "rst_n"} continue
  set inst
}]
if {[llength $sync_flops] != 2} {
  utl::error FLW 940 "scan: expected two flops cleared by rst_n, found [llength $sync_flops]"
}
lassign $sync_flops sync_first sync_last
if {[[$sync_first findITerm D] getNet] eq [[$sync_last findITerm Q] getNet]} {
  lassign $sync_flops sync_last sync_first
}

# Order
# Columns of 40 um from west to east, walked north and south in turn. The walk is then cut into
# six runs whose lengths differ by one flop at most, so chain 0 lies furthest west.
set keyed {}
foreach inst $flops {
  if {$inst eq $sync_last} {
    continue
  }
  lassign [center $inst] x y
  set column [expr {int($x / ($column_width * $dbu))}]
  set key [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $column $key $inst]
}
set order {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend order [lindex $item 2]
  if {[lindex $item 2] eq $sync_first} {
    lappend order $sync_last
  }
}

set total [llength $order]
set ends {}
set start 0
for {set k 0} {$k < $chains} {incr k} {
  set length [expr {$total / $chains + ($k < $total % $chains ? 1 : 0)}]
  lappend ends [expr {$start + $length}]
  incr start $length
}

# A cut between the two stages moves both one place back, so the second stage ends the chain and
# the flop before them starts the next.
foreach end [lrange $ends 0 end-1] {
  if {[lindex $order [expr {$end - 1}]] eq $sync_first} {
    set before [lindex $order [expr {$end - 2}]]
    set order [lreplace $order [expr {$end - 2}] $end $sync_first $sync_last $before]
  }
}

# Chain ends
# A chain's last register drives scan_out in operation too, so it must hold a value that reset
# defines and that no data input can make unknown: not memory data, which stays unknown in a
# four-state run, and not the DAC bus, whose two stages have no reset and carry dac_in. Each chain
# ends on the nearest staged setting (LOADING, DECIM or BEAMS), which reset clears and only
# configuration beats load, by a swap that keeps the lengths. A chain that ends on the
# synchroniser's second stage keeps it.
set settings_flops [lmap inst $flops {
  if {![regexp {^u_ingest\.(loading_q|decim_q|beams_q)\\?\[} [$inst getName]]} continue
  set inst
}]
set ends_taken {}
foreach end $ends {
  set last [expr {$end - 1}]
  set moved [lindex $order $last]
  if {$moved eq $sync_last} {
    continue
  }
  lassign [center $moved] x y
  set best ""
  foreach inst $settings_flops {
    set position [lsearch -exact $order $inst]
    if {$position in $ends_taken} continue
    lassign [center $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 945 "scan: no staged setting register left to end a chain"
  }
  set order [lreplace $order $last $last [lindex $order $best]]
  set order [lreplace $order $best $best $moved]
  lappend ends_taken $last
}

# Port buffers
# Every scan port that switches gets a buffer beside its pin. Its name has no brackets, because
# the SPEF reader takes a bracketed instance name for a bus bit and loses the net.
proc port_buffer {block name input output} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] \
    [string map {\[ _ \] {}} "${name}_buffer"]]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  lassign [pin_center $block $name] x y
  $buffer setLocation $x [expr {max($y, [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_q"]
    $q connect $net
  }
  return $net
}

# Stitch
set start 0
for {set k 0} {$k < $chains} {incr k} {
  set end [lindex $ends $k]
  set chain [lrange $order $start [expr {$end - 1}]]
  set start $end

  set scan_in [[$block findBTerm "scan_in\[$k\]"] getNet]
  set head [odb::dbNet_create $block "scan_chain_${k}_in"]
  port_buffer $block "scan_in\[$k\]" $scan_in $head
  set previous $head
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [output_net $block $inst]
  }

  # scan_out is tied low in the RTL; its tie cell goes.
  set scan_out [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$scan_out getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[llength [lmap other [$tie getITerms] {
          if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
          set other
        }]] == 0} {
      odb::dbInst_destroy $tie
    }
  }
  port_buffer $block "scan_out\[$k\]" $previous $scan_out
  utl::info FLW 941 "scan: chain $k, [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
global_connect
