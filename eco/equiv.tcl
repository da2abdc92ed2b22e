# Equivalence of the ECO's netlist to the frozen base netlist (yosys -c)
yosys -import

# Cell functions from Liberty, SRAMs as black boxes
# The clock gate has no function that yosys reads, so it stays a black box as well, and the two
# sides' gates merge once their inputs are proved equal.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty -ignore_miss_func $kit/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib -nooverwrite $kit/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty -lib $kit/${macro}_typ_1p20V_25C.lib
}

read_verilog $::env(GOLD)
yosys rename dbf gold
read_verilog $::env(GATE)
yosys rename dbf gate

# Flat gates, every register a plain flip-flop
# Both sides get the same rewriting of their asynchronous resets, so the comparison is unchanged.
flatten gold gate
hierarchy -check
opt_clean
async2sync
dffunmap

# Nets and registers pair up by name, since the ECO keeps both. Structural merging proves all that
# the ECO left alone, SRAMs and clock gates included, and SAT the cones around new or resized cells,
# one register stage deep. Induction is left out, because it would need a model of the SRAMs.
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple -short -seq 1
equiv_status -assert
