# Floorplan, pins and power grid of the dbf block

FLOORPLAN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Outline
# At two lanes synthesis gives 744,092 um2 of logic. Run m6 grew from
# synthesis to route by 1.306 times (958,924 to 1,252,515 um2), so the core
# is fit for 972,000 um2 of cells at 52% with the macros' 768,760 um2:
# 3.35 mm2, or 4824 sites by 383 rows (2315.52 x 1447.74 um). The margins
# keep the core corner on the 0.48 um vertical and 0.42 um horizontal track
# grids and the die at 1.6:1.
export DIE_AREA  = 0 0 2352.96 1470.42
export CORE_AREA = 18.72 11.34 2334.24 1459.08

# Macros, keep-outs and port registers
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOORPLAN_DIR)/floor_keepouts.tcl
export POST_TAPCELL_TCL = $(FLOORPLAN_DIR)/floor_registers.tcl

# Pins
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/io.tcl

# Power grid
export PDN_TCL = $(FLOORPLAN_DIR)/pdn.tcl
