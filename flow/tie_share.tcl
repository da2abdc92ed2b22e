# Tie cells shared within the fanout limit

# ORFS sources step hooks inside a proc, so the procs below read these two
# from the global scope.
set ::tie_masters {sg13g2_tiehi sg13g2_tielo}
set ::tie_fanout 8

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "tie_share: [$inst getName] has no output pin"
}

proc tie_census {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::tie_masters} {
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return [list $count $area]
}

proc floating_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr count
    }
  }
  return $count
}

# Every tied pin must end on exactly one tie cell of its own kind, and every
# tie cell must drive between one pin and the fanout limit. A net left without
# a driver or a load shows up as a rise in floating nets.
proc check_ties {tied floating} {
  set faults {}
  dict for {iterm kind} $tied {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "$name is unconnected"
      continue
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [[[$other getInst] getMaster] getName]
      }
    }
    if {$drivers ne [list $kind]} {
      lappend faults "$name is driven by {$drivers}, not by one $kind"
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::tie_masters} {
      continue
    }
    set net [[tie_output $inst] getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName] drives no net"
      continue
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads < 1 || $loads > $::tie_fanout} {
      lappend faults "[$inst getName] drives $loads pins"
    }
  }
  if {[floating_nets] > $floating} {
    lappend faults "[expr {[floating_nets] - $floating}] more floating nets"
  }
  foreach fault [lrange $faults 0 19] {
    puts "tie_share: $fault"
  }
  if {[llength $faults] > 0} {
    error "tie_share: [llength $faults] tie faults"
  }
}

set block [ord::get_db_block]
lassign [tie_census] ties_before area_before
set floating_before [floating_nets]

# Tied pins
# Macro pins are grouped per macro, tie kind and pin edge, in order along the
# edge. Other pins (tied flop resets and data) are not placed yet, so they are
# grouped per register bus and pin, in bit order. Ties that drive a port are
# left alone.
set tie_groups [dict create]
set tied [dict create]
set port_ties 0
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getName]
  if {$kind ni $::tie_masters} {
    continue
  }
  set net [[tie_output $inst] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    incr port_ties
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} {
      continue
    }
    if {[[$load getMaster] isBlock]} {
      set box [$load getBBox]
      set x [[$iterm getBBox] xCenter]
      set y [[$iterm getBBox] yCenter]
      set edges [list \
        [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east] \
        [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north]]
      set edge [lindex [lsort -integer -index 0 $edges] 0 1]
      set position [expr {$edge in {west east} ? $y : $x}]
      set key [list $kind [$load getName] $edge]
    } else {
      set bus [$load getName]
      set position 0
      if {[regexp {^(.*)\\?\[([0-9]+)\\?\](.*)$} $bus -> head position tail]} {
        set bus $head$tail
      }
      set key [list $kind $bus [[$iterm getMTerm] getName]]
    }
    dict lappend tie_groups $key [list $position $iterm $inst]
    dict set tied $iterm $kind
  }
}

# Sharing
# Each run of pins is cut into equal groups (49 pins give seven groups of
# seven rather than six of eight and a single), and each group keeps the tie
# cell of its middle pin, which repair_tie_fanout placed nearest the group.
set freed {}
dict for {key loads} $tie_groups {
  set loads [lsort -integer -index 0 $loads]
  set count [llength $loads]
  set parts [expr {($count + $::tie_fanout - 1) / $::tie_fanout}]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set keep [lindex $loads [expr {($first + $last) / 2}] 2]
    set keep_net [[tie_output $keep] getNet]
    foreach load [lrange $loads $first $last] {
      lassign $load position iterm tie
      if {$tie ne $keep} {
        $iterm disconnect
        $iterm connect $keep_net
        lappend freed [$tie getName]
      }
    }
  }
}

# Freed tie cells, destroyed in the order of their names. The database reuses the entries that
# they free, so the order decides every later stage, and a name, unlike a Tcl handle, is the same
# in every run.
foreach name [lsort -unique $freed] {
  set tie [$block findInst $name]
  set net [[tie_output $tie] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

check_ties $tied $floating_before

lassign [tie_census] ties_after area_after
puts [format "tie_share: %d tied pins, %d tie cells (%.1f um2) before, %d (%.1f um2) after, %d on ports left alone" \
  [dict size $tied] $ties_before $area_before $ties_after $area_after $port_ties]
