include = "signoff/dbf.limits.toml"
name = "dbf_eco"
design = "design.json"

# Revision B: the ECO run whose results are judged, and the base run that it starts from
# signoff run signoff/dbf_eco.toml -D run=NAME -D base=NAME
[vars]
run = "e1"
base = "m6rr"
func_sdc = "constraints/dbf_eco_func.sdc"
shift_sdc = "constraints/dbf_eco_shift.sdc"

# The ECO changes no logic, so the base's synthesized netlist stands, copied by make eco.
[files]
synth = "build/flow/results/ihp-sg13g2/dbf/$run/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dbf/$run/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dbf/$run/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["$shift_sdc"]

# Revision budgets, tightening the catch-all port entry of the limits
[[timing.port]]
name = ["elem_*"]
input_ns = [0.0, 3.57]

[[timing.port]]
name = ["beam_*"]
output_ns = [0.0, 3.93]

# Frozen base: logic, clock tree and every other cell's place. The SRAMs are start cells, so the
# placement item holds them too, and TopMetal1 with its vias carries only the grid.
[frozen]
start = "build/flow/results/ihp-sg13g2/dbf/$base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "outline"]
layers = ["TopVia1", "TopMetal1"]
# The port flops and the buffer on each beam port's own net, as make eco lists them for base m6rr
# in eco_changes.txt. A new base needs this list again.
except = [
  "u_formatter.beam_valid*", "u_formatter.out_q*", "output2294", "wire8789", "wire8790",
  "wire8791", "wire8792", "wire8793", "wire8794", "wire8795", "wire8796", "wire8797", "wire8798",
  "wire8799", "wire8800", "wire8801", "wire8802", "wire8803", "wire8804", "wire8805", "wire8806",
  "wire8807", "wire8808", "wire8809", "wire8810", "wire8811", "wire8812", "wire8813", "wire8814",
  "wire8815", "wire8816", "wire8817", "wire8818", "wire8819", "wire8820", "wire8821", "wire8822",
  "wire8823", "wire8824", "wire10668"
]
reason = "the beam pins move to the north window, so their port buffers move next to them and the beam port flops move toward them, keeping their clock leaves and scan neighbours"

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The kit's Liberty gives the SRAM data outputs max_capacitance "6.4e-14" in picofarads, a limit
# that no load meets; it is 64 fF written in farads, where the pin's load tables end.
[[timing.macro_pin]]
name = ["*.u_macro/A_DOUT"]
reason = "the SRAM Liberty's max_capacitance on A_DOUT is 6.4e-14 pF, 64 fF written in farads; each output drives one capture register beside the pin"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after synthesis, and placement stitches the six chains between scan_in and scan_out"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
stages = 2
reason = "rst_n is asserted asynchronously and released through the two-stage synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchroniser, so rst_n reaches every register directly; it is held high while shifting"

# Supply feed points
# The top level's TopMetal2 straps cross the block's TopMetal1 pins: each supply every 200 um,
# VDD at y = 50, 250, ... and VSS at y = 150, 350, ..., at every TopMetal1 strap of that supply.
# The two lists below are generated from the floorplan database by make power-sources (flow/power_sources.tcl).
# They are base m6rr's. The ECO leaves the grid alone, so another base brings its own lists from
# make power-sources RUN=BASE.
[power]
sources.VDD = [["TopMetal1", 86.60, 50.0], ["TopMetal1", 86.60, 250.0], ["TopMetal1", 86.60, 450.0], ["TopMetal1", 86.60, 650.0], ["TopMetal1", 86.60, 850.0], ["TopMetal1", 86.60, 1050.0], ["TopMetal1", 86.60, 1250.0], ["TopMetal1", 86.60, 1450.0], ["TopMetal1", 156.20, 50.0], ["TopMetal1", 156.20, 250.0], ["TopMetal1", 156.20, 450.0], ["TopMetal1", 156.20, 650.0], ["TopMetal1", 156.20, 850.0], ["TopMetal1", 156.20, 1050.0], ["TopMetal1", 156.20, 1250.0], ["TopMetal1", 156.20, 1450.0], ["TopMetal1", 225.80, 50.0], ["TopMetal1", 225.80, 250.0], ["TopMetal1", 225.80, 450.0], ["TopMetal1", 225.80, 650.0], ["TopMetal1", 225.80, 850.0], ["TopMetal1", 225.80, 1050.0], ["TopMetal1", 225.80, 1250.0], ["TopMetal1", 225.80, 1450.0], ["TopMetal1", 295.40, 50.0], ["TopMetal1", 295.40, 250.0], ["TopMetal1", 295.40, 450.0], ["TopMetal1", 295.40, 650.0], ["TopMetal1", 295.40, 850.0], ["TopMetal1", 295.40, 1050.0], ["TopMetal1", 295.40, 1250.0], ["TopMetal1", 295.40, 1450.0], ["TopMetal1", 365.00, 50.0], ["TopMetal1", 365.00, 250.0], ["TopMetal1", 365.00, 450.0], ["TopMetal1", 365.00, 650.0], ["TopMetal1", 365.00, 850.0], ["TopMetal1", 365.00, 1050.0], ["TopMetal1", 365.00, 1250.0], ["TopMetal1", 365.00, 1450.0], ["TopMetal1", 434.60, 50.0], ["TopMetal1", 434.60, 250.0], ["TopMetal1", 434.60, 450.0], ["TopMetal1", 434.60, 650.0], ["TopMetal1", 434.60, 850.0], ["TopMetal1", 434.60, 1050.0], ["TopMetal1", 434.60, 1250.0], ["TopMetal1", 434.60, 1450.0], ["TopMetal1", 504.20, 50.0], ["TopMetal1", 504.20, 250.0], ["TopMetal1", 504.20, 450.0], ["TopMetal1", 504.20, 650.0], ["TopMetal1", 504.20, 850.0], ["TopMetal1", 504.20, 1050.0], ["TopMetal1", 504.20, 1250.0], ["TopMetal1", 504.20, 1450.0], ["TopMetal1", 573.80, 50.0], ["TopMetal1", 573.80, 250.0], ["TopMetal1", 573.80, 450.0], ["TopMetal1", 573.80, 650.0], ["TopMetal1", 573.80, 850.0], ["TopMetal1", 573.80, 1050.0], ["TopMetal1", 573.80, 1250.0], ["TopMetal1", 573.80, 1450.0], ["TopMetal1", 643.40, 50.0], ["TopMetal1", 643.40, 250.0], ["TopMetal1", 643.40, 450.0], ["TopMetal1", 643.40, 650.0], ["TopMetal1", 643.40, 850.0], ["TopMetal1", 643.40, 1050.0], ["TopMetal1", 643.40, 1250.0], ["TopMetal1", 643.40, 1450.0], ["TopMetal1", 713.00, 50.0], ["TopMetal1", 713.00, 250.0], ["TopMetal1", 713.00, 450.0], ["TopMetal1", 713.00, 650.0], ["TopMetal1", 713.00, 850.0], ["TopMetal1", 713.00, 1050.0], ["TopMetal1", 713.00, 1250.0], ["TopMetal1", 713.00, 1450.0], ["TopMetal1", 782.60, 50.0], ["TopMetal1", 782.60, 250.0], ["TopMetal1", 782.60, 450.0], ["TopMetal1", 782.60, 650.0], ["TopMetal1", 782.60, 850.0], ["TopMetal1", 782.60, 1050.0], ["TopMetal1", 782.60, 1250.0], ["TopMetal1", 782.60, 1450.0], ["TopMetal1", 852.20, 50.0], ["TopMetal1", 852.20, 250.0], ["TopMetal1", 852.20, 450.0], ["TopMetal1", 852.20, 650.0], ["TopMetal1", 852.20, 850.0], ["TopMetal1", 852.20, 1050.0], ["TopMetal1", 852.20, 1250.0], ["TopMetal1", 852.20, 1450.0], ["TopMetal1", 921.80, 50.0], ["TopMetal1", 921.80, 250.0], ["TopMetal1", 921.80, 450.0], ["TopMetal1", 921.80, 650.0], ["TopMetal1", 921.80, 850.0], ["TopMetal1", 921.80, 1050.0], ["TopMetal1", 921.80, 1250.0], ["TopMetal1", 921.80, 1450.0], ["TopMetal1", 991.40, 50.0], ["TopMetal1", 991.40, 250.0], ["TopMetal1", 991.40, 450.0], ["TopMetal1", 991.40, 650.0], ["TopMetal1", 991.40, 850.0], ["TopMetal1", 991.40, 1050.0], ["TopMetal1", 991.40, 1250.0], ["TopMetal1", 991.40, 1450.0], ["TopMetal1", 1061.00, 50.0], ["TopMetal1", 1061.00, 250.0], ["TopMetal1", 1061.00, 450.0], ["TopMetal1", 1061.00, 650.0], ["TopMetal1", 1061.00, 850.0], ["TopMetal1", 1061.00, 1050.0], ["TopMetal1", 1061.00, 1250.0], ["TopMetal1", 1061.00, 1450.0], ["TopMetal1", 1130.60, 50.0], ["TopMetal1", 1130.60, 250.0], ["TopMetal1", 1130.60, 450.0], ["TopMetal1", 1130.60, 650.0], ["TopMetal1", 1130.60, 850.0], ["TopMetal1", 1130.60, 1050.0], ["TopMetal1", 1130.60, 1250.0], ["TopMetal1", 1130.60, 1450.0], ["TopMetal1", 1200.20, 50.0], ["TopMetal1", 1200.20, 250.0], ["TopMetal1", 1200.20, 450.0], ["TopMetal1", 1200.20, 650.0], ["TopMetal1", 1200.20, 850.0], ["TopMetal1", 1200.20, 1050.0], ["TopMetal1", 1200.20, 1250.0], ["TopMetal1", 1200.20, 1450.0], ["TopMetal1", 1269.80, 50.0], ["TopMetal1", 1269.80, 250.0], ["TopMetal1", 1269.80, 450.0], ["TopMetal1", 1269.80, 650.0], ["TopMetal1", 1269.80, 850.0], ["TopMetal1", 1269.80, 1050.0], ["TopMetal1", 1269.80, 1250.0], ["TopMetal1", 1269.80, 1450.0], ["TopMetal1", 1339.40, 50.0], ["TopMetal1", 1339.40, 250.0], ["TopMetal1", 1339.40, 450.0], ["TopMetal1", 1339.40, 650.0], ["TopMetal1", 1339.40, 850.0], ["TopMetal1", 1339.40, 1050.0], ["TopMetal1", 1339.40, 1250.0], ["TopMetal1", 1339.40, 1450.0], ["TopMetal1", 1409.00, 50.0], ["TopMetal1", 1409.00, 250.0], ["TopMetal1", 1409.00, 450.0], ["TopMetal1", 1409.00, 650.0], ["TopMetal1", 1409.00, 850.0], ["TopMetal1", 1409.00, 1050.0], ["TopMetal1", 1409.00, 1250.0], ["TopMetal1", 1409.00, 1450.0], ["TopMetal1", 1478.60, 50.0], ["TopMetal1", 1478.60, 250.0], ["TopMetal1", 1478.60, 450.0], ["TopMetal1", 1478.60, 650.0], ["TopMetal1", 1478.60, 850.0], ["TopMetal1", 1478.60, 1050.0], ["TopMetal1", 1478.60, 1250.0], ["TopMetal1", 1478.60, 1450.0], ["TopMetal1", 1548.20, 50.0], ["TopMetal1", 1548.20, 250.0], ["TopMetal1", 1548.20, 450.0], ["TopMetal1", 1548.20, 650.0], ["TopMetal1", 1548.20, 850.0], ["TopMetal1", 1548.20, 1050.0], ["TopMetal1", 1548.20, 1250.0], ["TopMetal1", 1548.20, 1450.0], ["TopMetal1", 1617.80, 50.0], ["TopMetal1", 1617.80, 250.0], ["TopMetal1", 1617.80, 450.0], ["TopMetal1", 1617.80, 650.0], ["TopMetal1", 1617.80, 850.0], ["TopMetal1", 1617.80, 1050.0], ["TopMetal1", 1617.80, 1250.0], ["TopMetal1", 1617.80, 1450.0], ["TopMetal1", 1687.40, 50.0], ["TopMetal1", 1687.40, 250.0], ["TopMetal1", 1687.40, 450.0], ["TopMetal1", 1687.40, 650.0], ["TopMetal1", 1687.40, 850.0], ["TopMetal1", 1687.40, 1050.0], ["TopMetal1", 1687.40, 1250.0], ["TopMetal1", 1687.40, 1450.0], ["TopMetal1", 1757.00, 50.0], ["TopMetal1", 1757.00, 250.0], ["TopMetal1", 1757.00, 450.0], ["TopMetal1", 1757.00, 650.0], ["TopMetal1", 1757.00, 850.0], ["TopMetal1", 1757.00, 1050.0], ["TopMetal1", 1757.00, 1250.0], ["TopMetal1", 1757.00, 1450.0], ["TopMetal1", 1826.60, 50.0], ["TopMetal1", 1826.60, 250.0], ["TopMetal1", 1826.60, 450.0], ["TopMetal1", 1826.60, 650.0], ["TopMetal1", 1826.60, 850.0], ["TopMetal1", 1826.60, 1050.0], ["TopMetal1", 1826.60, 1250.0], ["TopMetal1", 1826.60, 1450.0], ["TopMetal1", 1896.20, 50.0], ["TopMetal1", 1896.20, 250.0], ["TopMetal1", 1896.20, 450.0], ["TopMetal1", 1896.20, 650.0], ["TopMetal1", 1896.20, 850.0], ["TopMetal1", 1896.20, 1050.0], ["TopMetal1", 1896.20, 1250.0], ["TopMetal1", 1896.20, 1450.0], ["TopMetal1", 1965.80, 50.0], ["TopMetal1", 1965.80, 250.0], ["TopMetal1", 1965.80, 450.0], ["TopMetal1", 1965.80, 650.0], ["TopMetal1", 1965.80, 850.0], ["TopMetal1", 1965.80, 1050.0], ["TopMetal1", 1965.80, 1250.0], ["TopMetal1", 1965.80, 1450.0], ["TopMetal1", 2035.40, 50.0], ["TopMetal1", 2035.40, 250.0], ["TopMetal1", 2035.40, 450.0], ["TopMetal1", 2035.40, 650.0], ["TopMetal1", 2035.40, 850.0], ["TopMetal1", 2035.40, 1050.0], ["TopMetal1", 2035.40, 1250.0], ["TopMetal1", 2035.40, 1450.0], ["TopMetal1", 2105.00, 50.0], ["TopMetal1", 2105.00, 250.0], ["TopMetal1", 2105.00, 450.0], ["TopMetal1", 2105.00, 650.0], ["TopMetal1", 2105.00, 850.0], ["TopMetal1", 2105.00, 1050.0], ["TopMetal1", 2105.00, 1250.0], ["TopMetal1", 2105.00, 1450.0], ["TopMetal1", 2174.60, 50.0], ["TopMetal1", 2174.60, 250.0], ["TopMetal1", 2174.60, 450.0], ["TopMetal1", 2174.60, 650.0], ["TopMetal1", 2174.60, 850.0], ["TopMetal1", 2174.60, 1050.0], ["TopMetal1", 2174.60, 1250.0], ["TopMetal1", 2174.60, 1450.0], ["TopMetal1", 2244.20, 50.0], ["TopMetal1", 2244.20, 250.0], ["TopMetal1", 2244.20, 450.0], ["TopMetal1", 2244.20, 650.0], ["TopMetal1", 2244.20, 850.0], ["TopMetal1", 2244.20, 1050.0], ["TopMetal1", 2244.20, 1250.0], ["TopMetal1", 2244.20, 1450.0], ["TopMetal1", 2313.80, 50.0], ["TopMetal1", 2313.80, 250.0], ["TopMetal1", 2313.80, 450.0], ["TopMetal1", 2313.80, 650.0], ["TopMetal1", 2313.80, 850.0], ["TopMetal1", 2313.80, 1050.0], ["TopMetal1", 2313.80, 1250.0], ["TopMetal1", 2313.80, 1450.0], ["TopMetal1", 2383.40, 50.0], ["TopMetal1", 2383.40, 250.0], ["TopMetal1", 2383.40, 450.0], ["TopMetal1", 2383.40, 650.0], ["TopMetal1", 2383.40, 850.0], ["TopMetal1", 2383.40, 1050.0], ["TopMetal1", 2383.40, 1250.0], ["TopMetal1", 2383.40, 1450.0], ["TopMetal1", 2453.00, 50.0], ["TopMetal1", 2453.00, 250.0], ["TopMetal1", 2453.00, 450.0], ["TopMetal1", 2453.00, 650.0], ["TopMetal1", 2453.00, 850.0], ["TopMetal1", 2453.00, 1050.0], ["TopMetal1", 2453.00, 1250.0], ["TopMetal1", 2453.00, 1450.0]]
sources.VSS = [["TopMetal1", 121.40, 150.0], ["TopMetal1", 121.40, 350.0], ["TopMetal1", 121.40, 550.0], ["TopMetal1", 121.40, 750.0], ["TopMetal1", 121.40, 950.0], ["TopMetal1", 121.40, 1150.0], ["TopMetal1", 121.40, 1350.0], ["TopMetal1", 121.40, 1550.0], ["TopMetal1", 191.00, 150.0], ["TopMetal1", 191.00, 350.0], ["TopMetal1", 191.00, 550.0], ["TopMetal1", 191.00, 750.0], ["TopMetal1", 191.00, 950.0], ["TopMetal1", 191.00, 1150.0], ["TopMetal1", 191.00, 1350.0], ["TopMetal1", 191.00, 1550.0], ["TopMetal1", 260.60, 150.0], ["TopMetal1", 260.60, 350.0], ["TopMetal1", 260.60, 550.0], ["TopMetal1", 260.60, 750.0], ["TopMetal1", 260.60, 950.0], ["TopMetal1", 260.60, 1150.0], ["TopMetal1", 260.60, 1350.0], ["TopMetal1", 260.60, 1550.0], ["TopMetal1", 330.20, 150.0], ["TopMetal1", 330.20, 350.0], ["TopMetal1", 330.20, 550.0], ["TopMetal1", 330.20, 750.0], ["TopMetal1", 330.20, 950.0], ["TopMetal1", 330.20, 1150.0], ["TopMetal1", 330.20, 1350.0], ["TopMetal1", 330.20, 1550.0], ["TopMetal1", 399.80, 150.0], ["TopMetal1", 399.80, 350.0], ["TopMetal1", 399.80, 550.0], ["TopMetal1", 399.80, 750.0], ["TopMetal1", 399.80, 950.0], ["TopMetal1", 399.80, 1150.0], ["TopMetal1", 399.80, 1350.0], ["TopMetal1", 399.80, 1550.0], ["TopMetal1", 469.40, 150.0], ["TopMetal1", 469.40, 350.0], ["TopMetal1", 469.40, 550.0], ["TopMetal1", 469.40, 750.0], ["TopMetal1", 469.40, 950.0], ["TopMetal1", 469.40, 1150.0], ["TopMetal1", 469.40, 1350.0], ["TopMetal1", 469.40, 1550.0], ["TopMetal1", 539.00, 150.0], ["TopMetal1", 539.00, 350.0], ["TopMetal1", 539.00, 550.0], ["TopMetal1", 539.00, 750.0], ["TopMetal1", 539.00, 950.0], ["TopMetal1", 539.00, 1150.0], ["TopMetal1", 539.00, 1350.0], ["TopMetal1", 539.00, 1550.0], ["TopMetal1", 608.60, 150.0], ["TopMetal1", 608.60, 350.0], ["TopMetal1", 608.60, 550.0], ["TopMetal1", 608.60, 750.0], ["TopMetal1", 608.60, 950.0], ["TopMetal1", 608.60, 1150.0], ["TopMetal1", 608.60, 1350.0], ["TopMetal1", 608.60, 1550.0], ["TopMetal1", 678.20, 150.0], ["TopMetal1", 678.20, 350.0], ["TopMetal1", 678.20, 550.0], ["TopMetal1", 678.20, 750.0], ["TopMetal1", 678.20, 950.0], ["TopMetal1", 678.20, 1150.0], ["TopMetal1", 678.20, 1350.0], ["TopMetal1", 678.20, 1550.0], ["TopMetal1", 747.80, 150.0], ["TopMetal1", 747.80, 350.0], ["TopMetal1", 747.80, 550.0], ["TopMetal1", 747.80, 750.0], ["TopMetal1", 747.80, 950.0], ["TopMetal1", 747.80, 1150.0], ["TopMetal1", 747.80, 1350.0], ["TopMetal1", 747.80, 1550.0], ["TopMetal1", 817.40, 150.0], ["TopMetal1", 817.40, 350.0], ["TopMetal1", 817.40, 550.0], ["TopMetal1", 817.40, 750.0], ["TopMetal1", 817.40, 950.0], ["TopMetal1", 817.40, 1150.0], ["TopMetal1", 817.40, 1350.0], ["TopMetal1", 817.40, 1550.0], ["TopMetal1", 887.00, 150.0], ["TopMetal1", 887.00, 350.0], ["TopMetal1", 887.00, 550.0], ["TopMetal1", 887.00, 750.0], ["TopMetal1", 887.00, 950.0], ["TopMetal1", 887.00, 1150.0], ["TopMetal1", 887.00, 1350.0], ["TopMetal1", 887.00, 1550.0], ["TopMetal1", 956.60, 150.0], ["TopMetal1", 956.60, 350.0], ["TopMetal1", 956.60, 550.0], ["TopMetal1", 956.60, 750.0], ["TopMetal1", 956.60, 950.0], ["TopMetal1", 956.60, 1150.0], ["TopMetal1", 956.60, 1350.0], ["TopMetal1", 956.60, 1550.0], ["TopMetal1", 1026.20, 150.0], ["TopMetal1", 1026.20, 350.0], ["TopMetal1", 1026.20, 550.0], ["TopMetal1", 1026.20, 750.0], ["TopMetal1", 1026.20, 950.0], ["TopMetal1", 1026.20, 1150.0], ["TopMetal1", 1026.20, 1350.0], ["TopMetal1", 1026.20, 1550.0], ["TopMetal1", 1095.80, 150.0], ["TopMetal1", 1095.80, 350.0], ["TopMetal1", 1095.80, 550.0], ["TopMetal1", 1095.80, 750.0], ["TopMetal1", 1095.80, 950.0], ["TopMetal1", 1095.80, 1150.0], ["TopMetal1", 1095.80, 1350.0], ["TopMetal1", 1095.80, 1550.0], ["TopMetal1", 1165.40, 150.0], ["TopMetal1", 1165.40, 350.0], ["TopMetal1", 1165.40, 550.0], ["TopMetal1", 1165.40, 750.0], ["TopMetal1", 1165.40, 950.0], ["TopMetal1", 1165.40, 1150.0], ["TopMetal1", 1165.40, 1350.0], ["TopMetal1", 1165.40, 1550.0], ["TopMetal1", 1235.00, 150.0], ["TopMetal1", 1235.00, 350.0], ["TopMetal1", 1235.00, 550.0], ["TopMetal1", 1235.00, 750.0], ["TopMetal1", 1235.00, 950.0], ["TopMetal1", 1235.00, 1150.0], ["TopMetal1", 1235.00, 1350.0], ["TopMetal1", 1235.00, 1550.0], ["TopMetal1", 1304.60, 150.0], ["TopMetal1", 1304.60, 350.0], ["TopMetal1", 1304.60, 550.0], ["TopMetal1", 1304.60, 750.0], ["TopMetal1", 1304.60, 950.0], ["TopMetal1", 1304.60, 1150.0], ["TopMetal1", 1304.60, 1350.0], ["TopMetal1", 1304.60, 1550.0], ["TopMetal1", 1374.20, 150.0], ["TopMetal1", 1374.20, 350.0], ["TopMetal1", 1374.20, 550.0], ["TopMetal1", 1374.20, 750.0], ["TopMetal1", 1374.20, 950.0], ["TopMetal1", 1374.20, 1150.0], ["TopMetal1", 1374.20, 1350.0], ["TopMetal1", 1374.20, 1550.0], ["TopMetal1", 1443.80, 150.0], ["TopMetal1", 1443.80, 350.0], ["TopMetal1", 1443.80, 550.0], ["TopMetal1", 1443.80, 750.0], ["TopMetal1", 1443.80, 950.0], ["TopMetal1", 1443.80, 1150.0], ["TopMetal1", 1443.80, 1350.0], ["TopMetal1", 1443.80, 1550.0], ["TopMetal1", 1513.40, 150.0], ["TopMetal1", 1513.40, 350.0], ["TopMetal1", 1513.40, 550.0], ["TopMetal1", 1513.40, 750.0], ["TopMetal1", 1513.40, 950.0], ["TopMetal1", 1513.40, 1150.0], ["TopMetal1", 1513.40, 1350.0], ["TopMetal1", 1513.40, 1550.0], ["TopMetal1", 1583.00, 150.0], ["TopMetal1", 1583.00, 350.0], ["TopMetal1", 1583.00, 550.0], ["TopMetal1", 1583.00, 750.0], ["TopMetal1", 1583.00, 950.0], ["TopMetal1", 1583.00, 1150.0], ["TopMetal1", 1583.00, 1350.0], ["TopMetal1", 1583.00, 1550.0], ["TopMetal1", 1652.60, 150.0], ["TopMetal1", 1652.60, 350.0], ["TopMetal1", 1652.60, 550.0], ["TopMetal1", 1652.60, 750.0], ["TopMetal1", 1652.60, 950.0], ["TopMetal1", 1652.60, 1150.0], ["TopMetal1", 1652.60, 1350.0], ["TopMetal1", 1652.60, 1550.0], ["TopMetal1", 1722.20, 150.0], ["TopMetal1", 1722.20, 350.0], ["TopMetal1", 1722.20, 550.0], ["TopMetal1", 1722.20, 750.0], ["TopMetal1", 1722.20, 950.0], ["TopMetal1", 1722.20, 1150.0], ["TopMetal1", 1722.20, 1350.0], ["TopMetal1", 1722.20, 1550.0], ["TopMetal1", 1791.80, 150.0], ["TopMetal1", 1791.80, 350.0], ["TopMetal1", 1791.80, 550.0], ["TopMetal1", 1791.80, 750.0], ["TopMetal1", 1791.80, 950.0], ["TopMetal1", 1791.80, 1150.0], ["TopMetal1", 1791.80, 1350.0], ["TopMetal1", 1791.80, 1550.0], ["TopMetal1", 1861.40, 150.0], ["TopMetal1", 1861.40, 350.0], ["TopMetal1", 1861.40, 550.0], ["TopMetal1", 1861.40, 750.0], ["TopMetal1", 1861.40, 950.0], ["TopMetal1", 1861.40, 1150.0], ["TopMetal1", 1861.40, 1350.0], ["TopMetal1", 1861.40, 1550.0], ["TopMetal1", 1931.00, 150.0], ["TopMetal1", 1931.00, 350.0], ["TopMetal1", 1931.00, 550.0], ["TopMetal1", 1931.00, 750.0], ["TopMetal1", 1931.00, 950.0], ["TopMetal1", 1931.00, 1150.0], ["TopMetal1", 1931.00, 1350.0], ["TopMetal1", 1931.00, 1550.0], ["TopMetal1", 2000.60, 150.0], ["TopMetal1", 2000.60, 350.0], ["TopMetal1", 2000.60, 550.0], ["TopMetal1", 2000.60, 750.0], ["TopMetal1", 2000.60, 950.0], ["TopMetal1", 2000.60, 1150.0], ["TopMetal1", 2000.60, 1350.0], ["TopMetal1", 2000.60, 1550.0], ["TopMetal1", 2070.20, 150.0], ["TopMetal1", 2070.20, 350.0], ["TopMetal1", 2070.20, 550.0], ["TopMetal1", 2070.20, 750.0], ["TopMetal1", 2070.20, 950.0], ["TopMetal1", 2070.20, 1150.0], ["TopMetal1", 2070.20, 1350.0], ["TopMetal1", 2070.20, 1550.0], ["TopMetal1", 2139.80, 150.0], ["TopMetal1", 2139.80, 350.0], ["TopMetal1", 2139.80, 550.0], ["TopMetal1", 2139.80, 750.0], ["TopMetal1", 2139.80, 950.0], ["TopMetal1", 2139.80, 1150.0], ["TopMetal1", 2139.80, 1350.0], ["TopMetal1", 2139.80, 1550.0], ["TopMetal1", 2209.40, 150.0], ["TopMetal1", 2209.40, 350.0], ["TopMetal1", 2209.40, 550.0], ["TopMetal1", 2209.40, 750.0], ["TopMetal1", 2209.40, 950.0], ["TopMetal1", 2209.40, 1150.0], ["TopMetal1", 2209.40, 1350.0], ["TopMetal1", 2209.40, 1550.0], ["TopMetal1", 2279.00, 150.0], ["TopMetal1", 2279.00, 350.0], ["TopMetal1", 2279.00, 550.0], ["TopMetal1", 2279.00, 750.0], ["TopMetal1", 2279.00, 950.0], ["TopMetal1", 2279.00, 1150.0], ["TopMetal1", 2279.00, 1350.0], ["TopMetal1", 2279.00, 1550.0], ["TopMetal1", 2348.60, 150.0], ["TopMetal1", 2348.60, 350.0], ["TopMetal1", 2348.60, 550.0], ["TopMetal1", 2348.60, 750.0], ["TopMetal1", 2348.60, 950.0], ["TopMetal1", 2348.60, 1150.0], ["TopMetal1", 2348.60, 1350.0], ["TopMetal1", 2348.60, 1550.0], ["TopMetal1", 2418.20, 150.0], ["TopMetal1", 2418.20, 350.0], ["TopMetal1", 2418.20, 550.0], ["TopMetal1", 2418.20, 750.0], ["TopMetal1", 2418.20, 950.0], ["TopMetal1", 2418.20, 1150.0], ["TopMetal1", 2418.20, 1350.0], ["TopMetal1", 2418.20, 1550.0], ["TopMetal1", 2487.80, 150.0], ["TopMetal1", 2487.80, 350.0], ["TopMetal1", 2487.80, 550.0], ["TopMetal1", 2487.80, 750.0], ["TopMetal1", 2487.80, 950.0], ["TopMetal1", 2487.80, 1150.0], ["TopMetal1", 2487.80, 1350.0], ["TopMetal1", 2487.80, 1550.0]]
