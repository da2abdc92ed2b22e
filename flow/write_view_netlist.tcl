# Netlist of the routed block for the views, with the antenna diodes that its parasitics name
# The flow's final netlist leaves them out with the other physical cells, and a top-level STA that
# reads it with the SPEF drops their pins from the wire trees (beam_ready read 161 ps slow on rels).
read_db $::env(VIEWS_DB)
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $::env(VIEW_NETLIST)
