# Timing view of the routed block at one corner, in one mode
# One corner a session: with several loaded, the fast view took the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set name [dict get {func dbf shift dbf_shift} $mode]_$corner
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set work $::env(VIEWS_WORK)
set slews [file join $work ${name}_slews.tcl]

read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_$suffix.lib]
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty [file join $kit sg13g2_sram lib ${sram}_$sram_suffix.lib]
}
read_db $::env(VIEWS_DB)

proc port_pin {port} {
  sta::get_port_pin_error port $port
}

# Input edges
# A first session (VIEW_STEP=slews) notes the edge that the SDC's drivers give each input. OpenSTA
# cannot take a driver back, so the model is made in a second session.
if {$::env(VIEW_STEP) eq "slews"} {
  read_sdc $::env(VIEW_SDC)
  read_spef $::env(VIEW_SPEF)
  report_checks -path_delay max > /dev/null
  set stream [open $slews w]
  foreach port [all_inputs] {
    if {[get_full_name $port] eq "clk"} continue
    set pin [port_pin $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        puts $stream "set_input_transition -$edge -$side [get_property $pin slew_${side}_$edge]\
          \[get_ports {[get_full_name $port]}\]"
      }
    }
  }
  close $stream
  exit
}

# Constraints without drivers and loads
# write_timing_model adds the drive of the clock port into every arc, and the loads of the outputs
# into every clock-to-output table, so the mode's SDC is read without them. The inputs keep the
# edges of their drivers, since the model's checks are single values.
set stream [open $::env(VIEW_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $stream] "\n"] {^\s*(set_driving_cell|set_load)\M}]
close $stream
set sdc [file join $work [file rootname [file tail $::env(VIEW_SDC)]]_undriven.sdc]
set stream [open $sdc w]
puts $stream [join $lines "\n"]
close $stream

read_sdc $sdc
source $slews
read_spef $::env(VIEW_SPEF)

# The model is nominal, because write_timing_model sets every timing derate aside while it works.
# The port budgets count from the clock at the reference register of the view SDC, so its early
# and late arrival go into the library's comment.
unset_timing_derate
set resolved [file join $work ${name}_resolved.sdc]
write_sdc -no_timestamp $resolved
set stream [open $resolved]
set found [regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [read $stream] -> reference]
close $stream
if {!$found} {
  utl::error FLW 958 "views: the port delays of [file tail $::env(VIEW_SDC)] have no reference pin"
}
report_checks -path_delay max > /dev/null
set early [format %.3f [get_property [get_pins $reference] arrival_min_rise]]
set late [format %.3f [get_property [get_pins $reference] arrival_max_rise]]

set lib [file join $::env(VIEWS_DIR) $name.lib]
write_timing_model -library_name $name $lib

set stream [open $lib]
set text [read $stream]
close $stream
set mode_name [dict get {func functional shift "scan shift"} $mode]
set comment "dbf from run $::env(VIEWS_RUN), written by make views (flow/write_liberty.tcl), at the $corner corner in $mode_name mode, without OCV derates; port budgets count from the clock at the reference register of [file tail $::env(VIEW_SDC)], the one nearest the mean arrival, $early ns early and $late ns late"
if {![regsub {comment\s*: "";} $text "comment : \"$comment\";" text]} {
  utl::error FLW 956 "views: no comment attribute in $lib"
}
set stream [open $lib w]
puts -nonewline $stream $text
close $stream

# Hold view
# write_timing_model gives each clock-to-output arc its latest arrival only, which would let hold at
# the outputs pass by the spread of the launching clock. The hold view, read with -min, moves each
# of those arcs down to the earliest arrival at its output.
set earlier {}
foreach port [all_outputs] {
  set pin [port_pin $port]
  foreach edge {rise fall} {
    set latest [get_property $pin arrival_max_$edge]
    set earliest [get_property $pin arrival_min_$edge]
    if {[string is double -strict $latest] && [string is double -strict $earliest]
        && abs($latest) < 1e6 && abs($earliest) < 1e6} {
      dict set earlier [get_full_name $port] $edge [expr {$earliest - $latest}]
    }
  }
}

set lines {}
set port ""
set clocked 0
set table ""
set moved 0
foreach line [split $text "\n"] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> port
  if {[regexp {^\s*timing\(\)} $line]} {
    set clocked 0
  }
  if {[regexp {timing_type : (rising|falling)_edge;} $line]} {
    set clocked 1
  }
  if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    set table [string map {cell_ ""} $table]
  }
  if {[regexp {^\s*library \(dbf_\w+\)} $line]} {
    set line [regsub {\(dbf_(\w+)\)} $line {(dbf_\1_min)}]
  } elseif {[regexp {^\s*comment : "(.*)";} $line -> words]} {
    set line "  comment : \"$words; hold view with the earliest clock-to-output arrival, read with -min\";"
  } elseif {$clocked && $table in {rise fall} && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]} {
    if {![dict exists $earlier $port $table]} {
      utl::error FLW 959 "views: no earliest $table arrival at $port"
    }
    set shift [dict get $earlier $port $table]
    set values [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }]
    set line "${indent}values(\"[join $values ,]\");"
    incr moved
  }
  lappend lines $line
}
set stream [open [file join $::env(VIEWS_DIR) ${name}_min.lib] w]
puts -nonewline $stream [join $lines "\n"]
close $stream
utl::info FLW 957 "views: $name model and hold view written ($moved clock-to-output tables moved),\
  budgets from $reference at $early to $late ns"
