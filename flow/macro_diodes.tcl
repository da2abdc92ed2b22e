# Antenna diodes at the SRAM inputs
# Run m6rr ended with one net over the antenna ratio (318 against 200) at a bank address pin, after
# two rounds of the router's repair. A pin register drives each SRAM input across the channel on
# Metal2 to Metal4, and the router's diodes came too late to land beside the pin. Every SRAM input
# that logic drives gets a diode beside its pin before global routing, so the router can reach it
# from the first pass. Tied and clock pins are left alone.

proc place_macro_diodes {} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[regexp {CLK} [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [regexp {tie} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set name "macro_diode_[$inst getId]_[[$iterm getMTerm] getIndex]"
      if {[$block findInst $name] ne "NULL"} {
        continue
      }

      # Just outside the macro edge that holds the pin
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set step 2000
      set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      set nearest [lindex [lsort -integer -indices $distances] 0]
      switch $nearest {
        0 { set x [expr {[$box xMin] - $step - [$diode_master getWidth]}] }
        1 { set x [expr {[$box xMax] + $step}] }
        2 { set y [expr {[$box yMin] - $step - [$diode_master getHeight]}] }
        3 { set y [expr {[$box yMax] + $step}] }
      }

      set diode [odb::dbInst_create $block $diode_master $name]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr added
    }
  }
  utl::info FLW 941 "Macro inputs: $added antenna diodes placed."
  return $added
}
