# Aweigh-DBF

Aweigh-DBF is the adaptive digital beamformer of a phased-array weather-radar receiver. It takes
range-gate snapshots of eight subarray channels, estimates their covariance over each block of 256
gates, solves for MVDR weights for up to four beams by Cholesky factorization and applies the
weights to the same block. It is one flat block in IHP SG13G2 at 140 MHz with twelve SRAM macros,
and a 128-bit DAC bus crosses it through two register stages.

![Routed design, run t3q](runs/t3_routed.png)

**Status: not signed off.** The design has two lanes, as trial synthesis set, and the RTL is
frozen from commit dbcf53b. Run `t3` takes it to GDS on the refit outline and `t3q` repairs it
once on its extracted parasitics. The whole sign-off run on `t3q` passes DRC, LVS, IR, power,
antennas, equivalence and gate simulation, and leaves setup (-0.880 ns on 71 endpoints), 25 slew
and 4 capacitance pins and one clock pin's slew open, each in `signoff/pending` with its figure.
Their common cause is placement that puts registers of one unit on both sides of the W row, so
that their nets are routed round the memory (`runs/route_t3.rst`). Revision B has its
configuration and ECO stage and has had recorded trials (`runs/eco_trial.rst`); it is not signed
off either.

## Targets and results

Bench figures come from `signoff run signoff/dbf.toml --only bench,coverage,mutants` on the frozen
RTL (commit dbcf53b). Layout figures come from run `t3` (flow of commit 8fb6ebd) and its repaired
run `t3q` (the one round of repair that `make signoff` runs since commit eefbf21), read by the
whole sign-off run (SIGNOFF OPEN, 26 checks passed; open: slack, clocks, electrical, record) and
the project's own checks. Records: `runs/route_t3.rst` and `runs/eco_trial.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup | 140 MHz (7.142 ns) at slow, 1.08 V, 125 C, OCV 5%, uncertainty 0.21 ns | -0.880 ns, 71 endpoints, TNS -11.94 ns (lane 0's product into its hold register, routed round W0) | sign-off on `t3q` |
| Hold | at the fast corner, 50 ps uncertainty | met at every corner and mode | sign-off on `t3q` |
| Block cycles (D = 4, four beams) | at most 6,374 | 6,221 | bench `workload` |
| Supported sample rate | follows from the block cycles | 5.76 MS/s per channel (140 MHz x 256 / 6,221) | bench `workload` |
| Solver cycles | at most 1,100 | 954 (schedule 951 + drain 3) | bench `workload` |
| Standard cells | about 31,000 (size check: at most 93,000) | 53,987 logic cells, 6,127 flip-flops (53,942 in the size check, buffers and ties aside) | `t3` synthesis, sign-off |
| Outline | rectangle, 1.6:1, 52% utilization | die 2,352.96 x 1,470.42 um (3.460 mm2), core 2,315.52 x 1,447.74 um (3.352 mm2); standard cells 1,005,181 um2 (antenna diodes included), macros 768,756 um2, utilization 52.9% | `make check-floorplan` on `t3q` |
| Clock insertion | at most 3.0 ns | 2.454 ns slow, 1.637 typ, 1.173 fast | `make clock-check` on `t3q` |
| Clock skew | at most 0.6 ns | 0.457 ns slow, 0.348 typ, 0.273 fast | `make clock-check` on `t3q` |
| Clock slew | at most 150 ps at typical | 1 of 6,127 register clock pins over (194.5 ps) | sign-off on `t3q` |
| Slew and capacitance | Liberty limits | 25 pins over the slew limit at slow (worst 3.867 ns against 2.507), 4 outputs over 300 fF (worst 314.3 fF) | sign-off on `t3q` |
| Antennas | clean | clean | sign-off on `t3q` |
| Global routing | no overflow before detailed routing | no overflow (23.5% of resources) | `t3` |
| Static IR drop | at most 3% per rail | 0.20% VDD, 0.22% VSS, fed at the assumed top-level crossings | sign-off on `t3q` |
| Power | | 80.62 mW on the `workload` run at the typical corner | sign-off on `t3q` |
| Routing, DRC, LVS | clean | no open or rule violation; DRC clean (862 rules); LVS clean (205,031 instances, SRAMs as the kit's black boxes) | sign-off on `t3q` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set in `flow/` and checked by `make check-floorplan` | `t3q` |
| Scan | six chains balanced within one flop | six chains of 1,021 or 1,022 flops | `make scan-flush` on `t3q` |
| Revision B | both revisions signed off | not signed off: ECO `e3` on `t3q` changes 88 of 68,128 cells (limit 4%), meets every revision port budget (beam outputs +0.240 ns, `beam_ready` +0.331 ns, element inputs +1.831 ns) and passes frozen, but keeps the base's misses (setup -0.899 ns) | `runs/eco_trial.rst` |

The block is one flat level, so flat timing across a hierarchy does not apply. The cell count is
above the estimate of 31,000 at either lane count: two lanes, the nearer, give 53,987 logic cells,
of which the solver takes about 24,000 (`doc/design_review.rst`, O1).

## Closed and open

Closed: the specification at two lanes (`doc/plan.rst`, `doc/interface.rst`) and its review, the
bit-accurate model, the RTL at full size and frozen from commit dbcf53b, the testbench (12 runs,
all passing, coverage 98.6% of lines and 98.2% of branches, mutants at the bar), the constraints
for both modes (the shift mode now times `scan_en` as a scan port), the floorplan refit for two
lanes, pins and power grid, scan stitching, a clock tree within its insertion and skew limits,
global routing with no overflow, detailed routing with no violation, antenna diodes at the SRAM
inputs, a repair stage on the routed database (`make route-repair`), GDS, and the revision's
configuration, ECO stage and equivalence check.

Also passing in the whole sign-off run on `t3q`: gate-level simulation, equivalence of the final
netlist to the RTL, crossings, structure, placement, macros, grid, routing, antennas, DRC, LVS,
static IR and power. The project's own checks on `t3q`: the four-state run on the final netlist, the clock check, the scan flush and the floorplan check all pass.

Open, each with its figure in `signoff/pending`: setup after routing (-0.880 ns), slew and
capacitance on long nets across the W row, the clock slew of one lane 0 register above W0, the
record of a passing run, and revision B's sign-off. The outline goal is not yet in the locked
limits; the measured figures above are those from which it can be set.

Three mutants survive (the bar allows four), each with the reason found so far:
- a lane clock gate's test enable stuck at 0. No port of the RTL shows it: with `scan_mode` high
  the extra edges never reach a register that an idle lane would change. A check on the lane's
  gated clock would catch it (a trial assertion outside the repository did, at cycle 17,301 of the
  reset run), but the testbench sees only the ports, and the mutant and gate-level runs use a
  flattened netlist in which that net has no name. Only scan shift on the stitched netlist shows
  it, which the scan flush covers.
- the solver's `norm_fixed` without its reset. Every read is gated by `norm_stage`, which reset
  clears and which rises on the same edge that loads `norm_fixed`, so the reset value never
  reaches an output.
- the clamp of the product alignment shift in the solver stuck at its lower branch. It changes a
  result only for a shift above 63 on a non-zero product. A search with a mutated copy of the
  model reached at most 51. The decimation run's block with one channel at full scale, the others
  at one LSB and the loading at its floor reaches 13, and variants of it reach 18, so the mutant
  still survives. It is not proved unreachable.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/dbf.toml --only lock,design,bench,coverage,mutants`, the four-state run and
the negative tests of the project's own checks, the flow through placement with its checks at
global placement, `signoff run --early` on the placed database, and the floorplan check.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | The flow in `build/flow` (OpenROAD-flow-scripts with the settings in `flow/`) |
| `make route`, `make finish`, `make gds`, `make views` | Clock tree and routing to the final database, the GDS, and the hand-off views in `build/views` |
| `make signoff RUN=t3` | Rebuilds the run to GDS, repairs it once on the routed database (`t3r`), runs `signoff` and the project's own checks on it, and fails if any fails |
| `make route-repair RUN=t3r` | One round of repair on the routed database of the run named without its last `r`, with that run's extracted parasitics (`make spef`) |
| `make power-sources RUN=t3` | Writes the sign-off feed points of the run's grid for `signoff/dbf.toml` |
| `make early` | `signoff --early` on the latest placed database |
| `make check-floorplan` | The floorplan and pin check on the placed database |
| `make revision-sta` | The revision's port budgets timed on the base placement |
| `make area-classes RUN=t3` | Standard-cell area by class at each stage of a run |
| `make eco BASE=t3r RUN=e3`, `make eco-equiv BASE=t3r RUN=e3` | Revision B: the I/O ECO on a routed base run, with its change count against 4%, and its equivalence to the base netlist |
| `make fourstate`, `make checks-selftest` | The four-state reset run on the RTL, and the negative tests of the project's own checks |
| `make -C tests/solver` | The solver's unit bench against its model |
| `python3 model/gen_cases.py` | Regenerates the bench vectors in `tests/cases/` |

`build/` may be a link to a cache folder. The tools needed are those of the IHP SG13G2 kit and
OpenROAD-flow-scripts, Yosys with its slang front end, Verilator, Icarus Verilog 13, KLayout and
`signoff`, the project's sign-off command, whose verdict SIGNOFF PASS alone counts as signed off.

## Documents

- `doc/plan.rst`: the specification, with the block schedule, the solver, the floorplan, the power
  grid and the clocking
- `doc/interface.rst`: ports, beat formats, configuration registers and the outcome of every
  meeting of requests
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/integration.rst`: what the top level must provide
- `runs/`: the run table and a record of each run that decided something
