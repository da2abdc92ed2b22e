# Stand-alone SDC of one mode for the views, with the reference register of the port budgets named
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set mode_sdc $::env(VIEW_SDC)
set view_sdc [file join $::env(VIEWS_DIR) [file tail $mode_sdc]]

# Every corner in one session
# The view SDC serves every corner, so at_mean_arrival must pick the register nearest the mean at
# all of them at once. Only clock arrivals are read here. The hazard of several loaded corners
# concerns write_timing_model, which runs in sessions of one corner each.
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  read_liberty -corner $corner [file join $kit sg13g2_stdcell lib sg13g2_stdcell_$suffix.lib]
  foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty -corner $corner [file join $kit sg13g2_sram lib ${sram}_$sram_suffix.lib]
  }
}
read_db $::env(VIEWS_DB)

# Parasitics come before the SDC, as in sign-off, so that the arrivals are the routed ones.
foreach corner $corners {
  read_spef -corner $corner [file join $::env(VIEW_SPEF_DIR) $corner.spef]
}
set ::clock_tree_built 1
read_sdc $mode_sdc

# Reference register as the SDC resolved it
set resolved [file join $::env(VIEWS_WORK) [file rootname [file tail $mode_sdc]]_resolved.sdc]
write_sdc -no_timestamp $resolved
set stream [open $resolved]
set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $stream]]]
close $stream
if {[llength $references] != 1} {
  utl::error FLW 960 "views: [file tail $mode_sdc] resolves to [llength $references] reference pins, one expected"
}
regexp {\{([^\}]+)\}} [lindex $references 0] -> reference
foreach corner $corners {
  utl::info FLW 961 "views: [file tail $mode_sdc] at $corner, mean clock arrival\
    [format %.4f [mean_clock_arrival clk $corner]] ns"
}

# View text
# The mode's SDC with the sign-off procedure replaced by the register it chose. The clock is
# propagated without condition, because the views are of the routed block.
set stream [open $mode_sdc]
set text [read $stream]
close $stream

set count [regsub -all -line {^[ \t]*source[ \t]+\S*/opt/signoff/sdc\.tcl[ \t]*\n} $text {} text]
if {$count != 1} {
  utl::error FLW 962 "views: [file tail $mode_sdc] sources the sign-off procedure $count times, once expected"
}
set outside "\[list -clock clk -reference_pin \[get_pins {$reference}\]\]"
set note "# Run $::env(VIEWS_RUN)'s register nearest that mean at every corner"
set count [regsub -all -line {^(.*)\[at_mean_arrival clk\]} $text "$note\n\\1\[at_mean_arrival clk\]" text]
set text [string map [list {[at_mean_arrival clk]} $outside] $text]
if {$count < 1} {
  utl::error FLW 963 "views: [file tail $mode_sdc] takes no budget from at_mean_arrival clk"
}
regsub -all {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]+)\n\}} \
  $text {\1} text
# The flow's free scan enable is not part of the view: functional mode holds it low.
set first [string first {if {![info exists ::env(DBF_SCAN_FREE)]} } $text]
if {$first >= 0} {
  set tail [string first "\n\}\n" $text [string first {set_false_path -setup -from [get_ports scan_en]} $text]]
  if {$tail < 0} {
    utl::error FLW 966 "views: the free scan enable of [file tail $mode_sdc] has no end"
  }
  set text [string replace $text $first [expr {$tail + 2}] "set_case_analysis 0 \[get_ports scan_en\]\n"]
  regsub {# Functional operation holds scan_mode and scan_en low\.[^\n]*\n#[^\n]*DBF_SCAN_FREE[^\n]*\n} $text \
    "# Functional operation holds scan_mode and scan_en low.\n" text
}
foreach word {DBF_SCAN_FREE source at_mean_arrival mean_clock_arrival clock_arrival clock_tree_built /opt/signoff} {
  if {[string first $word $text] >= 0} {
    utl::error FLW 964 "views: the view of [file tail $mode_sdc] still holds '$word'"
  }
}

set lines [split $text "\n"]
set header "# View of run $::env(VIEWS_RUN), written by make views (flow/write_view_sdc.tcl) from\
  constraints/[file tail $mode_sdc]"
set stream [open $view_sdc w]
puts -nonewline $stream [join [linsert $lines 1 $header] "\n"]
close $stream
utl::info FLW 965 "views: [file tail $view_sdc] counts its port budgets from $reference"
