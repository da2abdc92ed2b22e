include = "signoff/dbf.limits.toml"
name = "dbf_eco"
design = "design.json"

# Revision B: the ECO run whose results are judged, and the base run that it starts from
# signoff run signoff/dbf_eco.toml -D run=NAME -D base=NAME
[vars]
run = "r121be"
base = "r121bt"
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
# The port flops, the repeaters and buffer on each beam port's path, and the cells that repair
# resized on the port paths with the neighbours that legalization moved for them, as make eco lists
# them in eco_changes.txt. make signoff regenerates the list and fails if it differs from this one.
# begin generated list
# Written by make eco-frozen RUN=r121be (eco/frozen_except.py) from the run's change listing.
# It names every cell that the ECO moved or removed, each register by its name and a star,
# and leaves out antenna diodes, which sign-off does not count. Run it again for a new base.
except = [
  "u_formatter.beam_valid*", "u_formatter.out_q*", "_160858_", "place23235", "place23236",
  "place23237", "place23238", "place23239", "place23240", "place23241", "place23242", "place23243",
  "place23244", "place23245", "place23246", "place23247", "place23248", "place23249", "place23250",
  "place23251", "place23252", "place23253", "place23254", "place23255", "place23256", "place23257",
  "place23258", "place23259", "place23260", "place23261", "place23262", "place23263", "place23264",
  "place23265", "place23266", "place23267", "place23268", "place23269", "place23270", "place23271",
  "place23272", "place23273", "place23274", "place23275", "place23276", "place23277", "place23278",
  "place23279", "place23280", "place23281", "place23282", "place23283", "place23284", "place23285",
  "place23286", "wire7863", "wire7864", "wire7865", "wire7866", "wire7867", "wire7868", "wire7869",
  "wire7870", "wire7871", "wire7872", "wire7873", "wire7874", "wire7875", "wire7876", "wire7877",
  "wire7878", "wire7879", "wire7880", "wire7881", "wire7882", "wire7883", "wire7884", "wire7885",
  "wire7886", "wire7887", "wire7888", "wire7889", "wire7890", "wire7891", "wire7892", "wire7893",
  "wire7894", "wire7895", "wire7896", "wire7897", "wire7898", "wire7899", "wire9446"
]
# end generated list
reason = "the beam pins move to the north window, so their port buffers move next to them and the beam port flops move toward them, keeping their clock leaves and scan neighbours; repair resizes a few cells on the port paths and legalization moves their neighbours"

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

# Hand-off views
# The small views under views/dbf_eco are those of the signed-off revision, copied from make views.
[[rebuilt]]
committed = "views/dbf_eco/*.lef"
built = "build/views/dbf_eco/*.lef"

[[rebuilt]]
committed = "views/dbf_eco/*.lib"
built = "build/views/dbf_eco/*.lib"

[[rebuilt]]
committed = "views/dbf_eco/*.sdc"
built = "build/views/dbf_eco/*.sdc"

[[rebuilt]]
committed = "views/dbf_eco/*.def"
built = "build/views/dbf_eco/*.def"

# Supply feed points
# The top level's TopMetal2 straps cross the block's TopMetal1 pins: each supply every 200 um,
# VDD at y = 50, 250, ... and VSS at y = 150, 350, ..., at every TopMetal1 strap of that supply.
# The two lists below are generated from the floorplan database by make power-sources (flow/power_sources.tcl).
# They are the turned-W floorplan's grid, which the ECO leaves alone.
[power]
sources.VDD = [["TopMetal1", 64.52, 50.0], ["TopMetal1", 64.52, 250.0], ["TopMetal1", 64.52, 450.0], ["TopMetal1", 64.52, 650.0], ["TopMetal1", 64.52, 850.0], ["TopMetal1", 64.52, 1050.0], ["TopMetal1", 64.52, 1250.0], ["TopMetal1", 64.52, 1450.0], ["TopMetal1", 76.00, 50.0], ["TopMetal1", 76.00, 250.0], ["TopMetal1", 76.00, 450.0], ["TopMetal1", 76.00, 650.0], ["TopMetal1", 76.00, 850.0], ["TopMetal1", 76.00, 1050.0], ["TopMetal1", 76.00, 1250.0], ["TopMetal1", 76.00, 1450.0], ["TopMetal1", 134.12, 50.0], ["TopMetal1", 134.12, 250.0], ["TopMetal1", 134.12, 450.0], ["TopMetal1", 134.12, 650.0], ["TopMetal1", 134.12, 850.0], ["TopMetal1", 134.12, 1050.0], ["TopMetal1", 134.12, 1250.0], ["TopMetal1", 134.12, 1450.0], ["TopMetal1", 203.72, 50.0], ["TopMetal1", 203.72, 250.0], ["TopMetal1", 203.72, 450.0], ["TopMetal1", 203.72, 650.0], ["TopMetal1", 203.72, 850.0], ["TopMetal1", 203.72, 1050.0], ["TopMetal1", 203.72, 1250.0], ["TopMetal1", 203.72, 1450.0], ["TopMetal1", 273.32, 50.0], ["TopMetal1", 273.32, 250.0], ["TopMetal1", 273.32, 450.0], ["TopMetal1", 273.32, 650.0], ["TopMetal1", 273.32, 850.0], ["TopMetal1", 273.32, 1050.0], ["TopMetal1", 273.32, 1250.0], ["TopMetal1", 273.32, 1450.0], ["TopMetal1", 342.92, 50.0], ["TopMetal1", 342.92, 250.0], ["TopMetal1", 342.92, 450.0], ["TopMetal1", 342.92, 650.0], ["TopMetal1", 342.92, 850.0], ["TopMetal1", 342.92, 1050.0], ["TopMetal1", 342.92, 1250.0], ["TopMetal1", 342.92, 1450.0], ["TopMetal1", 412.52, 50.0], ["TopMetal1", 412.52, 250.0], ["TopMetal1", 412.52, 450.0], ["TopMetal1", 412.52, 650.0], ["TopMetal1", 412.52, 850.0], ["TopMetal1", 412.52, 1050.0], ["TopMetal1", 412.52, 1250.0], ["TopMetal1", 412.52, 1450.0], ["TopMetal1", 482.12, 50.0], ["TopMetal1", 482.12, 250.0], ["TopMetal1", 482.12, 450.0], ["TopMetal1", 482.12, 650.0], ["TopMetal1", 482.12, 850.0], ["TopMetal1", 482.12, 1050.0], ["TopMetal1", 482.12, 1250.0], ["TopMetal1", 482.12, 1450.0], ["TopMetal1", 551.72, 50.0], ["TopMetal1", 551.72, 250.0], ["TopMetal1", 551.72, 450.0], ["TopMetal1", 551.72, 650.0], ["TopMetal1", 551.72, 850.0], ["TopMetal1", 551.72, 1050.0], ["TopMetal1", 551.72, 1250.0], ["TopMetal1", 551.72, 1450.0], ["TopMetal1", 621.32, 50.0], ["TopMetal1", 621.32, 250.0], ["TopMetal1", 621.32, 450.0], ["TopMetal1", 621.32, 650.0], ["TopMetal1", 621.32, 850.0], ["TopMetal1", 621.32, 1050.0], ["TopMetal1", 621.32, 1250.0], ["TopMetal1", 621.32, 1450.0], ["TopMetal1", 690.92, 50.0], ["TopMetal1", 690.92, 250.0], ["TopMetal1", 690.92, 450.0], ["TopMetal1", 690.92, 650.0], ["TopMetal1", 690.92, 850.0], ["TopMetal1", 690.92, 1050.0], ["TopMetal1", 690.92, 1250.0], ["TopMetal1", 690.92, 1450.0], ["TopMetal1", 760.52, 50.0], ["TopMetal1", 760.52, 250.0], ["TopMetal1", 760.52, 450.0], ["TopMetal1", 760.52, 650.0], ["TopMetal1", 760.52, 850.0], ["TopMetal1", 760.52, 1050.0], ["TopMetal1", 760.52, 1250.0], ["TopMetal1", 760.52, 1450.0], ["TopMetal1", 830.12, 50.0], ["TopMetal1", 830.12, 250.0], ["TopMetal1", 830.12, 450.0], ["TopMetal1", 830.12, 650.0], ["TopMetal1", 830.12, 850.0], ["TopMetal1", 830.12, 1050.0], ["TopMetal1", 830.12, 1250.0], ["TopMetal1", 830.12, 1450.0], ["TopMetal1", 899.72, 50.0], ["TopMetal1", 899.72, 250.0], ["TopMetal1", 899.72, 450.0], ["TopMetal1", 899.72, 650.0], ["TopMetal1", 899.72, 850.0], ["TopMetal1", 899.72, 1050.0], ["TopMetal1", 899.72, 1250.0], ["TopMetal1", 899.72, 1450.0], ["TopMetal1", 969.32, 50.0], ["TopMetal1", 969.32, 250.0], ["TopMetal1", 969.32, 450.0], ["TopMetal1", 969.32, 650.0], ["TopMetal1", 969.32, 850.0], ["TopMetal1", 969.32, 1050.0], ["TopMetal1", 969.32, 1250.0], ["TopMetal1", 969.32, 1450.0], ["TopMetal1", 1038.92, 50.0], ["TopMetal1", 1038.92, 250.0], ["TopMetal1", 1038.92, 450.0], ["TopMetal1", 1038.92, 650.0], ["TopMetal1", 1038.92, 850.0], ["TopMetal1", 1038.92, 1050.0], ["TopMetal1", 1038.92, 1250.0], ["TopMetal1", 1038.92, 1450.0], ["TopMetal1", 1108.52, 50.0], ["TopMetal1", 1108.52, 250.0], ["TopMetal1", 1108.52, 450.0], ["TopMetal1", 1108.52, 650.0], ["TopMetal1", 1108.52, 850.0], ["TopMetal1", 1108.52, 1050.0], ["TopMetal1", 1108.52, 1250.0], ["TopMetal1", 1108.52, 1450.0], ["TopMetal1", 1178.12, 50.0], ["TopMetal1", 1178.12, 250.0], ["TopMetal1", 1178.12, 450.0], ["TopMetal1", 1178.12, 650.0], ["TopMetal1", 1178.12, 850.0], ["TopMetal1", 1178.12, 1050.0], ["TopMetal1", 1178.12, 1250.0], ["TopMetal1", 1178.12, 1450.0], ["TopMetal1", 1247.72, 50.0], ["TopMetal1", 1247.72, 250.0], ["TopMetal1", 1247.72, 450.0], ["TopMetal1", 1247.72, 650.0], ["TopMetal1", 1247.72, 850.0], ["TopMetal1", 1247.72, 1050.0], ["TopMetal1", 1247.72, 1250.0], ["TopMetal1", 1247.72, 1450.0], ["TopMetal1", 1317.32, 50.0], ["TopMetal1", 1317.32, 250.0], ["TopMetal1", 1317.32, 450.0], ["TopMetal1", 1317.32, 650.0], ["TopMetal1", 1317.32, 850.0], ["TopMetal1", 1317.32, 1050.0], ["TopMetal1", 1317.32, 1250.0], ["TopMetal1", 1317.32, 1450.0], ["TopMetal1", 1386.92, 50.0], ["TopMetal1", 1386.92, 250.0], ["TopMetal1", 1386.92, 450.0], ["TopMetal1", 1386.92, 650.0], ["TopMetal1", 1386.92, 850.0], ["TopMetal1", 1386.92, 1050.0], ["TopMetal1", 1386.92, 1250.0], ["TopMetal1", 1386.92, 1450.0], ["TopMetal1", 1456.52, 50.0], ["TopMetal1", 1456.52, 250.0], ["TopMetal1", 1456.52, 450.0], ["TopMetal1", 1456.52, 650.0], ["TopMetal1", 1456.52, 850.0], ["TopMetal1", 1456.52, 1050.0], ["TopMetal1", 1456.52, 1250.0], ["TopMetal1", 1456.52, 1450.0], ["TopMetal1", 1526.12, 50.0], ["TopMetal1", 1526.12, 250.0], ["TopMetal1", 1526.12, 450.0], ["TopMetal1", 1526.12, 650.0], ["TopMetal1", 1526.12, 850.0], ["TopMetal1", 1526.12, 1050.0], ["TopMetal1", 1526.12, 1250.0], ["TopMetal1", 1526.12, 1450.0], ["TopMetal1", 1595.72, 50.0], ["TopMetal1", 1595.72, 250.0], ["TopMetal1", 1595.72, 450.0], ["TopMetal1", 1595.72, 650.0], ["TopMetal1", 1595.72, 850.0], ["TopMetal1", 1595.72, 1050.0], ["TopMetal1", 1595.72, 1250.0], ["TopMetal1", 1595.72, 1450.0], ["TopMetal1", 1665.32, 50.0], ["TopMetal1", 1665.32, 250.0], ["TopMetal1", 1665.32, 450.0], ["TopMetal1", 1665.32, 650.0], ["TopMetal1", 1665.32, 850.0], ["TopMetal1", 1665.32, 1050.0], ["TopMetal1", 1665.32, 1250.0], ["TopMetal1", 1665.32, 1450.0], ["TopMetal1", 1734.92, 50.0], ["TopMetal1", 1734.92, 250.0], ["TopMetal1", 1734.92, 450.0], ["TopMetal1", 1734.92, 650.0], ["TopMetal1", 1734.92, 850.0], ["TopMetal1", 1734.92, 1050.0], ["TopMetal1", 1734.92, 1250.0], ["TopMetal1", 1734.92, 1450.0], ["TopMetal1", 1804.52, 50.0], ["TopMetal1", 1804.52, 250.0], ["TopMetal1", 1804.52, 450.0], ["TopMetal1", 1804.52, 650.0], ["TopMetal1", 1804.52, 850.0], ["TopMetal1", 1804.52, 1050.0], ["TopMetal1", 1804.52, 1250.0], ["TopMetal1", 1804.52, 1450.0], ["TopMetal1", 1874.12, 50.0], ["TopMetal1", 1874.12, 250.0], ["TopMetal1", 1874.12, 450.0], ["TopMetal1", 1874.12, 650.0], ["TopMetal1", 1874.12, 850.0], ["TopMetal1", 1874.12, 1050.0], ["TopMetal1", 1874.12, 1250.0], ["TopMetal1", 1874.12, 1450.0], ["TopMetal1", 1943.72, 50.0], ["TopMetal1", 1943.72, 250.0], ["TopMetal1", 1943.72, 450.0], ["TopMetal1", 1943.72, 650.0], ["TopMetal1", 1943.72, 850.0], ["TopMetal1", 1943.72, 1050.0], ["TopMetal1", 1943.72, 1250.0], ["TopMetal1", 1943.72, 1450.0], ["TopMetal1", 2013.32, 50.0], ["TopMetal1", 2013.32, 250.0], ["TopMetal1", 2013.32, 450.0], ["TopMetal1", 2013.32, 650.0], ["TopMetal1", 2013.32, 850.0], ["TopMetal1", 2013.32, 1050.0], ["TopMetal1", 2013.32, 1250.0], ["TopMetal1", 2013.32, 1450.0], ["TopMetal1", 2082.92, 50.0], ["TopMetal1", 2082.92, 250.0], ["TopMetal1", 2082.92, 450.0], ["TopMetal1", 2082.92, 650.0], ["TopMetal1", 2082.92, 850.0], ["TopMetal1", 2082.92, 1050.0], ["TopMetal1", 2082.92, 1250.0], ["TopMetal1", 2082.92, 1450.0], ["TopMetal1", 2152.52, 50.0], ["TopMetal1", 2152.52, 250.0], ["TopMetal1", 2152.52, 450.0], ["TopMetal1", 2152.52, 650.0], ["TopMetal1", 2152.52, 850.0], ["TopMetal1", 2152.52, 1050.0], ["TopMetal1", 2152.52, 1250.0], ["TopMetal1", 2152.52, 1450.0], ["TopMetal1", 2222.12, 50.0], ["TopMetal1", 2222.12, 250.0], ["TopMetal1", 2222.12, 450.0], ["TopMetal1", 2222.12, 650.0], ["TopMetal1", 2222.12, 850.0], ["TopMetal1", 2222.12, 1050.0], ["TopMetal1", 2222.12, 1250.0], ["TopMetal1", 2222.12, 1450.0], ["TopMetal1", 2264.00, 50.0], ["TopMetal1", 2264.00, 250.0], ["TopMetal1", 2264.00, 450.0], ["TopMetal1", 2264.00, 650.0], ["TopMetal1", 2264.00, 850.0], ["TopMetal1", 2264.00, 1050.0], ["TopMetal1", 2264.00, 1250.0], ["TopMetal1", 2264.00, 1450.0], ["TopMetal1", 2291.72, 50.0], ["TopMetal1", 2291.72, 250.0], ["TopMetal1", 2291.72, 450.0], ["TopMetal1", 2291.72, 650.0], ["TopMetal1", 2291.72, 850.0], ["TopMetal1", 2291.72, 1050.0], ["TopMetal1", 2291.72, 1250.0], ["TopMetal1", 2291.72, 1450.0]]
sources.VSS = [["TopMetal1", 32.02, 150.0], ["TopMetal1", 32.02, 350.0], ["TopMetal1", 32.02, 550.0], ["TopMetal1", 32.02, 750.0], ["TopMetal1", 32.02, 950.0], ["TopMetal1", 32.02, 1150.0], ["TopMetal1", 32.02, 1350.0], ["TopMetal1", 84.00, 150.0], ["TopMetal1", 84.00, 350.0], ["TopMetal1", 84.00, 550.0], ["TopMetal1", 84.00, 750.0], ["TopMetal1", 84.00, 950.0], ["TopMetal1", 84.00, 1150.0], ["TopMetal1", 84.00, 1350.0], ["TopMetal1", 99.32, 150.0], ["TopMetal1", 99.32, 350.0], ["TopMetal1", 99.32, 550.0], ["TopMetal1", 99.32, 750.0], ["TopMetal1", 99.32, 950.0], ["TopMetal1", 99.32, 1150.0], ["TopMetal1", 99.32, 1350.0], ["TopMetal1", 168.92, 150.0], ["TopMetal1", 168.92, 350.0], ["TopMetal1", 168.92, 550.0], ["TopMetal1", 168.92, 750.0], ["TopMetal1", 168.92, 950.0], ["TopMetal1", 168.92, 1150.0], ["TopMetal1", 168.92, 1350.0], ["TopMetal1", 238.52, 150.0], ["TopMetal1", 238.52, 350.0], ["TopMetal1", 238.52, 550.0], ["TopMetal1", 238.52, 750.0], ["TopMetal1", 238.52, 950.0], ["TopMetal1", 238.52, 1150.0], ["TopMetal1", 238.52, 1350.0], ["TopMetal1", 308.12, 150.0], ["TopMetal1", 308.12, 350.0], ["TopMetal1", 308.12, 550.0], ["TopMetal1", 308.12, 750.0], ["TopMetal1", 308.12, 950.0], ["TopMetal1", 308.12, 1150.0], ["TopMetal1", 308.12, 1350.0], ["TopMetal1", 377.72, 150.0], ["TopMetal1", 377.72, 350.0], ["TopMetal1", 377.72, 550.0], ["TopMetal1", 377.72, 750.0], ["TopMetal1", 377.72, 950.0], ["TopMetal1", 377.72, 1150.0], ["TopMetal1", 377.72, 1350.0], ["TopMetal1", 447.32, 150.0], ["TopMetal1", 447.32, 350.0], ["TopMetal1", 447.32, 550.0], ["TopMetal1", 447.32, 750.0], ["TopMetal1", 447.32, 950.0], ["TopMetal1", 447.32, 1150.0], ["TopMetal1", 447.32, 1350.0], ["TopMetal1", 516.92, 150.0], ["TopMetal1", 516.92, 350.0], ["TopMetal1", 516.92, 550.0], ["TopMetal1", 516.92, 750.0], ["TopMetal1", 516.92, 950.0], ["TopMetal1", 516.92, 1150.0], ["TopMetal1", 516.92, 1350.0], ["TopMetal1", 586.52, 150.0], ["TopMetal1", 586.52, 350.0], ["TopMetal1", 586.52, 550.0], ["TopMetal1", 586.52, 750.0], ["TopMetal1", 586.52, 950.0], ["TopMetal1", 586.52, 1150.0], ["TopMetal1", 586.52, 1350.0], ["TopMetal1", 656.12, 150.0], ["TopMetal1", 656.12, 350.0], ["TopMetal1", 656.12, 550.0], ["TopMetal1", 656.12, 750.0], ["TopMetal1", 656.12, 950.0], ["TopMetal1", 656.12, 1150.0], ["TopMetal1", 656.12, 1350.0], ["TopMetal1", 725.72, 150.0], ["TopMetal1", 725.72, 350.0], ["TopMetal1", 725.72, 550.0], ["TopMetal1", 725.72, 750.0], ["TopMetal1", 725.72, 950.0], ["TopMetal1", 725.72, 1150.0], ["TopMetal1", 725.72, 1350.0], ["TopMetal1", 795.32, 150.0], ["TopMetal1", 795.32, 350.0], ["TopMetal1", 795.32, 550.0], ["TopMetal1", 795.32, 750.0], ["TopMetal1", 795.32, 950.0], ["TopMetal1", 795.32, 1150.0], ["TopMetal1", 795.32, 1350.0], ["TopMetal1", 864.92, 150.0], ["TopMetal1", 864.92, 350.0], ["TopMetal1", 864.92, 550.0], ["TopMetal1", 864.92, 750.0], ["TopMetal1", 864.92, 950.0], ["TopMetal1", 864.92, 1150.0], ["TopMetal1", 864.92, 1350.0], ["TopMetal1", 934.52, 150.0], ["TopMetal1", 934.52, 350.0], ["TopMetal1", 934.52, 550.0], ["TopMetal1", 934.52, 750.0], ["TopMetal1", 934.52, 950.0], ["TopMetal1", 934.52, 1150.0], ["TopMetal1", 934.52, 1350.0], ["TopMetal1", 1004.12, 150.0], ["TopMetal1", 1004.12, 350.0], ["TopMetal1", 1004.12, 550.0], ["TopMetal1", 1004.12, 750.0], ["TopMetal1", 1004.12, 950.0], ["TopMetal1", 1004.12, 1150.0], ["TopMetal1", 1004.12, 1350.0], ["TopMetal1", 1073.72, 150.0], ["TopMetal1", 1073.72, 350.0], ["TopMetal1", 1073.72, 550.0], ["TopMetal1", 1073.72, 750.0], ["TopMetal1", 1073.72, 950.0], ["TopMetal1", 1073.72, 1150.0], ["TopMetal1", 1073.72, 1350.0], ["TopMetal1", 1143.32, 150.0], ["TopMetal1", 1143.32, 350.0], ["TopMetal1", 1143.32, 550.0], ["TopMetal1", 1143.32, 750.0], ["TopMetal1", 1143.32, 950.0], ["TopMetal1", 1143.32, 1150.0], ["TopMetal1", 1143.32, 1350.0], ["TopMetal1", 1212.92, 150.0], ["TopMetal1", 1212.92, 350.0], ["TopMetal1", 1212.92, 550.0], ["TopMetal1", 1212.92, 750.0], ["TopMetal1", 1212.92, 950.0], ["TopMetal1", 1212.92, 1150.0], ["TopMetal1", 1212.92, 1350.0], ["TopMetal1", 1282.52, 150.0], ["TopMetal1", 1282.52, 350.0], ["TopMetal1", 1282.52, 550.0], ["TopMetal1", 1282.52, 750.0], ["TopMetal1", 1282.52, 950.0], ["TopMetal1", 1282.52, 1150.0], ["TopMetal1", 1282.52, 1350.0], ["TopMetal1", 1352.12, 150.0], ["TopMetal1", 1352.12, 350.0], ["TopMetal1", 1352.12, 550.0], ["TopMetal1", 1352.12, 750.0], ["TopMetal1", 1352.12, 950.0], ["TopMetal1", 1352.12, 1150.0], ["TopMetal1", 1352.12, 1350.0], ["TopMetal1", 1421.72, 150.0], ["TopMetal1", 1421.72, 350.0], ["TopMetal1", 1421.72, 550.0], ["TopMetal1", 1421.72, 750.0], ["TopMetal1", 1421.72, 950.0], ["TopMetal1", 1421.72, 1150.0], ["TopMetal1", 1421.72, 1350.0], ["TopMetal1", 1491.32, 150.0], ["TopMetal1", 1491.32, 350.0], ["TopMetal1", 1491.32, 550.0], ["TopMetal1", 1491.32, 750.0], ["TopMetal1", 1491.32, 950.0], ["TopMetal1", 1491.32, 1150.0], ["TopMetal1", 1491.32, 1350.0], ["TopMetal1", 1560.92, 150.0], ["TopMetal1", 1560.92, 350.0], ["TopMetal1", 1560.92, 550.0], ["TopMetal1", 1560.92, 750.0], ["TopMetal1", 1560.92, 950.0], ["TopMetal1", 1560.92, 1150.0], ["TopMetal1", 1560.92, 1350.0], ["TopMetal1", 1630.52, 150.0], ["TopMetal1", 1630.52, 350.0], ["TopMetal1", 1630.52, 550.0], ["TopMetal1", 1630.52, 750.0], ["TopMetal1", 1630.52, 950.0], ["TopMetal1", 1630.52, 1150.0], ["TopMetal1", 1630.52, 1350.0], ["TopMetal1", 1700.12, 150.0], ["TopMetal1", 1700.12, 350.0], ["TopMetal1", 1700.12, 550.0], ["TopMetal1", 1700.12, 750.0], ["TopMetal1", 1700.12, 950.0], ["TopMetal1", 1700.12, 1150.0], ["TopMetal1", 1700.12, 1350.0], ["TopMetal1", 1769.72, 150.0], ["TopMetal1", 1769.72, 350.0], ["TopMetal1", 1769.72, 550.0], ["TopMetal1", 1769.72, 750.0], ["TopMetal1", 1769.72, 950.0], ["TopMetal1", 1769.72, 1150.0], ["TopMetal1", 1769.72, 1350.0], ["TopMetal1", 1839.32, 150.0], ["TopMetal1", 1839.32, 350.0], ["TopMetal1", 1839.32, 550.0], ["TopMetal1", 1839.32, 750.0], ["TopMetal1", 1839.32, 950.0], ["TopMetal1", 1839.32, 1150.0], ["TopMetal1", 1839.32, 1350.0], ["TopMetal1", 1908.92, 150.0], ["TopMetal1", 1908.92, 350.0], ["TopMetal1", 1908.92, 550.0], ["TopMetal1", 1908.92, 750.0], ["TopMetal1", 1908.92, 950.0], ["TopMetal1", 1908.92, 1150.0], ["TopMetal1", 1908.92, 1350.0], ["TopMetal1", 1978.52, 150.0], ["TopMetal1", 1978.52, 350.0], ["TopMetal1", 1978.52, 550.0], ["TopMetal1", 1978.52, 750.0], ["TopMetal1", 1978.52, 950.0], ["TopMetal1", 1978.52, 1150.0], ["TopMetal1", 1978.52, 1350.0], ["TopMetal1", 2048.12, 150.0], ["TopMetal1", 2048.12, 350.0], ["TopMetal1", 2048.12, 550.0], ["TopMetal1", 2048.12, 750.0], ["TopMetal1", 2048.12, 950.0], ["TopMetal1", 2048.12, 1150.0], ["TopMetal1", 2048.12, 1350.0], ["TopMetal1", 2117.72, 150.0], ["TopMetal1", 2117.72, 350.0], ["TopMetal1", 2117.72, 550.0], ["TopMetal1", 2117.72, 750.0], ["TopMetal1", 2117.72, 950.0], ["TopMetal1", 2117.72, 1150.0], ["TopMetal1", 2117.72, 1350.0], ["TopMetal1", 2187.32, 150.0], ["TopMetal1", 2187.32, 350.0], ["TopMetal1", 2187.32, 550.0], ["TopMetal1", 2187.32, 750.0], ["TopMetal1", 2187.32, 950.0], ["TopMetal1", 2187.32, 1150.0], ["TopMetal1", 2187.32, 1350.0], ["TopMetal1", 2238.00, 150.0], ["TopMetal1", 2238.00, 350.0], ["TopMetal1", 2238.00, 550.0], ["TopMetal1", 2238.00, 750.0], ["TopMetal1", 2238.00, 950.0], ["TopMetal1", 2238.00, 1150.0], ["TopMetal1", 2238.00, 1350.0], ["TopMetal1", 2256.92, 150.0], ["TopMetal1", 2256.92, 350.0], ["TopMetal1", 2256.92, 550.0], ["TopMetal1", 2256.92, 750.0], ["TopMetal1", 2256.92, 950.0], ["TopMetal1", 2256.92, 1150.0], ["TopMetal1", 2256.92, 1350.0], ["TopMetal1", 2326.52, 150.0], ["TopMetal1", 2326.52, 350.0], ["TopMetal1", 2326.52, 550.0], ["TopMetal1", 2326.52, 750.0], ["TopMetal1", 2326.52, 950.0], ["TopMetal1", 2326.52, 1150.0], ["TopMetal1", 2326.52, 1350.0]]
