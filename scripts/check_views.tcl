# Port slacks of dbf at one corner in one mode: the flat routed block, its netlist in plain sta, or
# the stand-in top around its views

# Nothing outside the views
# The view SDC must stand alone, so the session refuses to source any file from elsewhere.
set views [file normalize $::env(VIEWS_DIR)]
proc refuse_outside {command operation} {
  set path [file normalize [lindex $command end]]
  if {[string first "$::views/" $path] != 0} {
    error "check_views: the view SDC sources $path, outside the views folder"
  }
}
trace add execution source enter refuse_outside

set corner $::env(VIEWS_CORNER)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_$suffix.lib]

if {$::env(VIEWS_SIDE) in {flat netlist}} {
  foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty [file join $kit sg13g2_sram lib ${sram}_$sram_suffix.lib]
  }
  if {$::env(VIEWS_SIDE) eq "flat"} {
    read_db $::env(VIEWS_ODB)
  } else {
    read_verilog $::env(VIEWS_NETLIST)
    link_design dbf
  }
  puts "check_views: SDC begins, $::env(VIEWS_SDC)"
  read_sdc $::env(VIEWS_SDC)
  puts "check_views: SDC ends"
  read_spef $::env(VIEWS_SPEF)
} else {
  read_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
  read_lef $::env(VIEWS_LEF)
  read_liberty -max $::env(VIEWS_LIB)
  read_liberty -min $::env(VIEWS_LIB_MIN)
  read_verilog $::env(VIEWS_STANDIN)
  link_design dbf_standin

  # The block's budgets count from the clock at one of its registers, which the stand-in cannot see.
  # Each port delay of the view SDC loses its reference pin and is moved by that register's arrival
  # as the view states it, late for setup and early for hold, inputs later and outputs earlier.
  rename set_input_delay block_set_input_delay
  rename set_output_delay block_set_output_delay
  rename set_driving_cell block_set_driving_cell
  rename get_pins block_get_pins
  proc get_pins {args} {
    uplevel 1 [list block_get_pins -quiet {*}$args]
  }
  proc shifted {command sign args} {
    set reference [lsearch -exact $args -reference_pin]
    if {$reference >= 0} {
      set args [lreplace $args $reference [expr {$reference + 1}]]
    }
    set arrival [expr {"-min" in $args ? $::env(VIEWS_EARLY) : $::env(VIEWS_LATE)}]
    set index 0
    foreach word $args {
      if {[string is double -strict $word]} break
      incr index
    }
    lset args $index [expr {[lindex $args $index] + $sign * $arrival}]
    uplevel 1 [list $command {*}$args]
  }
  proc set_input_delay {args} {
    uplevel 1 [list shifted block_set_input_delay 1 {*}$args]
  }
  proc set_output_delay {args} {
    uplevel 1 [list shifted block_set_output_delay -1 {*}$args]
  }

  # The clock port stays undriven: the model's arcs count from its clk pin, and in the flat block
  # the clock driver delays the reference register as much as the rest.
  proc set_driving_cell {args} {
    set ports [lindex $args end]
    set ports [lsearch -all -inline -not -exact [get_ports $ports] [get_ports clk]]
    uplevel 1 [list block_set_driving_cell {*}[lrange $args 0 end-1] $ports]
  }
  read_sdc $::env(VIEWS_SDC)
}

if {[namespace exists ::clock_arrival] || [llength [info commands at_mean_arrival]]} {
  error "check_views: the session holds the sign-off procedure at_mean_arrival"
}

# The views are nominal, so every side is timed without OCV derates.
unset_timing_derate

# Worst setup and hold slack at each port
set stream [open $::env(VIEWS_REPORT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  puts $stream "$name [get_property $port slack_max] [get_property $port slack_min]"
}
close $stream
