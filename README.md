# Aweigh-DBF

Aweigh-DBF is the adaptive digital beamformer of a phased-array weather-radar receiver. It takes
range-gate snapshots of eight subarray channels, estimates their covariance over each block of 256
gates, solves for MVDR weights for up to four beams by Cholesky factorization and applies the
weights to the same block. It is one flat block in IHP SG13G2 at 140 MHz with twelve SRAM macros,
and a 128-bit DAC bus crosses it through two register stages.

![Routed design, run rels](runs/rels_routed.png)

**Status: release 1.0.1, both revisions signed off, from commit 42f9443.** `make signoff` rebuilds
the base (`rels`) and revision B on it (`rele`), signs off both and runs the project's own checks on
both. Two clean checkouts built the release with it and gave the same GDS digest for every run.
`signoff run --release` printed `SIGNOFF PASS dbf: 31 passed` on `rels` and `SIGNOFF PASS dbf_eco:
31 passed` on `rele`. The last steps of `make signoff` (`make signoff-steps`) at that commit, in the
second clean checkout, printed `SIGNOFF PASS dbf: 32 passed` and `SIGNOFF PASS dbf_eco: 32 passed`
in their whole runs with the kit's extra DRC rules, and ended `make signoff: 0 of 14 steps failed`.
The record of the rebuild is `runs/release_1_0_1.rst`. Later commits change only records, documents
and the project's floorplan check, which clean CI placements showed to hold cells other than its
rule names to the W channels (row Q12 of the review); the corrected check passes on `rels`.

## Release 1.0.1

Every figure is from the sign-off runs of `rels` and `rele` at commit 42f9443 unless named.

| Target | Base `dbf` (run `rels`) | Revision B `dbf_eco` (run `rele`) |
|---|---|---|
| Sign-off | SIGNOFF PASS with `--release`, 31 checks; whole run with the extra DRC rules: SIGNOFF PASS, 32 checks | SIGNOFF PASS with `--release`, 31 checks; whole run with the extra DRC rules: SIGNOFF PASS, 30 checks in the record run, 32 in `make signoff` |
| Setup at slow | +0.212 ns (shift mode +0.572 ns) | +0.097 ns (`beam_ready`); beam outputs +1.771 ns against 3.93 ns; shift mode +0.572 ns |
| Hold at fast | +0.047 ns, every corner and mode met | +0.048 ns, every corner and mode met |
| Slew, capacitance, fanout, clock slew | no pin over at any corner or mode; clock slew 75.1 ps | no pin over at any corner or mode; clock slew 75.1 ps |
| DRC | clean: 862 rules with the kit's extra rule sets (whole run), 0 violations | clean: 862 rules with the extra rule sets (whole run) |
| LVS, antennas | LVS clean (205,357 instances, SRAMs as the kit's black boxes), no antenna or routing fault | LVS clean, no antenna or routing fault |
| Static IR VDD / VSS | 0.234% / 0.168% | 0.234% / 0.168% |
| Power (workload, typical) | 80.44 mW | 80.39 mW |
| Clock insertion / skew (slow) | 2.262 ns / 0.375 ns | the base's tree, unchanged (frozen check) |
| Scan, four-state, floorplan | six chains of 1,028 flops flushed, four-state run and floorplan check pass | six chains flushed, four-state run passes; equivalence proven, frozen list equal to the committed one |
| Changes against the base | | 136 of 66,514 cells changed (limit 2,660), frozen list generated and compared, equivalence proven |
| Hand-off views | `views/dbf`: both modes, stand-alone SDCs, views check passes | `views/dbf_eco`, the same |
| Repeatability | GDS SHA-256 51a49c4415e8c148... in both clean checkouts | b492e59b15a6e8b8... in both |

What release 1.0.1 changed, each at its cause (`runs/release_1_0_1.rst`, rows Q1 to Q12 of
`doc/design_review.rst`): placement and global route use wire parasitics fitted to the routed
block's extraction, so the routed database read +0.086 ns against +0.101 ns at global route;
synthesis keeps the bank pairs' registers apart; the C memories' pin cells stand below their pins;
the flow's repair no longer chases `scan_en` setup at the functional period, and a last route stage
sizes the scan enable tree to the shift mode's budget instead; global placement runs on one thread
and the GDS carries no dates, so a rebuild repeats exactly; another route stage buffers load pins
left over their slew limit; revision B moves the port repeaters with the port flops; the view SDCs
stand alone and the views carry the shift mode.

## Release 1.0

Release 1.0 signed off runs `f3ru` and `e6` from commit bbc0c98 with `--release` (record
`runs/release.rst`). Its base took five repair rounds with the script changing between them, and
no committed command rebuilt it. Release 1.0.1 replaces it.

## Targets and results

Figures are from run `rels` (the base) at commit 42f9443 unless named.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup | 140 MHz (7.142 ns) at slow, 1.08 V, 125 C, OCV 5%, uncertainty 0.21 ns | +0.212 ns (shift mode +0.572 ns) | sign-off on `rels` |
| Hold | at the fast corner, 50 ps uncertainty | +0.047 ns, every corner and mode met | sign-off on `rels` |
| Recovery and removal | met | recovery +1.137 ns at slow | sign-off on `rels` |
| Block cycles (D = 4, four beams) | at most 6,374 | 6,221 | bench `workload` |
| Supported sample rate | follows from the block cycles | 5.76 MS/s per channel (140 MHz x 256 / 6,221) | bench `workload` |
| Solver cycles | at most 1,100 | 954 (schedule 951 + drain 3) | bench `workload` |
| Standard cells | about 31,000 (size check: at most 93,000) | 54,453 cells in the size check (buffers and ties aside), 6,168 flip-flops | synthesis, sign-off |
| Outline | rectangle, 1.6:1, 52% utilization; die at most 3,520,000 um2, aspect 1.58 to 1.62 | die 2,352.96 x 1,470.42 um (3,459,839 um2, 1.600); core 3.352 mm2 | sign-off goals |
| Clock insertion | at most 3.0 ns | 2.262 ns slow, 1.495 typ, 1.076 fast | `make clock-check` on `rels` |
| Clock skew | at most 0.6 ns | 0.375 ns slow, 0.276 typ, 0.223 fast | `make clock-check` on `rels` |
| Clock slew | at most 150 ps at typical | 75.1 ps worst, no pin over | sign-off on `rels` |
| Slew, capacitance, fanout | Liberty limits | no pin over at any corner or mode | sign-off on `rels` |
| Antennas | clean | clean | sign-off on `rels` |
| Global routing | no overflow before detailed routing | no overflow on any layer | `rel` |
| Routed against global route | | +0.086 ns extracted against +0.101 ns at global route | `rel` |
| Static IR drop | at most 3% per rail | 0.234% VDD, 0.168% VSS, fed at the assumed top-level crossings | sign-off on `rels` |
| Power | | 80.44 mW on the `workload` run at the typical corner | sign-off on `rels` |
| Routing, LVS | clean | no open or short; LVS clean (205,357 instances, SRAMs as the kit's black boxes) | sign-off on `rels` |
| DRC | clean | clean, 862 rules with the kit's extra rule sets in the whole run; the release run applies the main ones | sign-off on `rels` |
| Metal density | after fill, at the top level | block's own density per layer in `doc/integration.rst` (Metal1 25.8% to Metal5 6.5%) | `make density` on `rels` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as set in `flow/`, checked by `make check-floorplan` | `rels` |
| Scan | six chains balanced within one flop | six chains of 1,028 flops, each flushed | `make scan-flush` on `rels` |
| Hand-off views | LEF, Liberty, SDC, scan chains, netlist, GDS, SPEF | `make views`: Liberty in functional mode at three corners and shift mode at two, stand-alone SDCs; the views check passes | `rels`, `rele` |
| Revision B | both revisions signed off | SIGNOFF PASS, 30 checks (whole run) on `rele` (ECO on `rels`): 136 of 66,514 cells changed (limit 2,660), frozen list generated and compared, equivalence proven, beam outputs +1.771 ns (`beam_ready` +0.097 ns) | `runs/release_1_0_1.rst` |
| Repeatability | one `make signoff` from a clean checkout | two clean checkouts gave the same GDS for `rels` and `rele` | `runs/release_1_0_1.rst` |

The block is one flat level, so flat timing across a hierarchy does not apply. The cell count is
above the estimate of 31,000 at either lane count: two lanes, the nearer, give about 54,000 logic
cells, of which the solver takes about 24,000 (`doc/design_review.rst`, O1).

## Closed and open

Closed: the specification at two lanes and its reviews, the bit-accurate model, the RTL at full
size and frozen, the testbench (12 runs, coverage 98.6% of lines and 98.2% of branches, mutants at
the bar), the constraints for both modes, the turned-W floorplan with its grid and DAC tracks
(`make check-floorplan` with twelve negative cases), tie sharing, the clock tree, routing with
wire parasitics fitted to the extraction, the repair stage on the routed database, a rebuild that
repeats exactly, sign-off of both revisions from one `make signoff` (`rels` and `rele`) and with
`--release`, revision B's ECO with its generated frozen list and equivalence, and the hand-off views
of both revisions in both modes with their check.

Open:
- Power recovery to 72.7 mW (release 1.1) is not started beyond the power table of `relf`
  (`runs/power_rels.txt`, `scripts/power_table.py`). The weight read requests both W memories in
  every cycle of beamforming, so one memory's read is wasted in each cycle.
- The flow repairs the shift paths for hold in its functional constraints with `scan_en` free,
  and sets their setup false there, so fanout repair leaves the scan enable tree as a chain of
  `buf_1` until the last route stage sizes it (325 buffers resized in `rels`). Giving `scan_en`
  the shift budget from placement on would build the tree right the first time, and needs a
  rebuild from placement. A repair that loads both modes' constraints at once was not tried.
- The W memories' shared write registers are placed in the south strip, below the bank row, while
  the solver that loads them is above it. Those paths keep more than 1 ns of slack.
- Two clean CI placements of the same flow under the run name `base` differed from each other and
  from the rebuild's, so some step before global placement still depends on more than its inputs
  (the floorplan databases differ while their logs agree). The two rebuild checkouts, run side by
  side under the same run names, matched at every stage. The cause was not found.
- The release was built in two clean checkouts by `make signoff` and, for the stages added on the
  way (the pin and scan stages, the ECO's sizing fix and the view netlist), by the same make targets
  that `make signoff` runs at the release commit, each in both checkouts with the same results
  (`runs/release_1_0_1.rst`). One uninterrupted `make signoff` of the release commit in a fresh
  checkout was not run.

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
| `make signoff` | From a clean checkout: the base to GDS (`rel`), three rounds of repair on the routed database (`relr` to `relrrr`, a round with nothing to repair keeps its database), the pin buffer stage (`relf`), the scan enable stage (`rels`), revision B's ECO on it (`rele`), the views of both, `signoff` and the project's own checks on both, and one summary line; it fails if any step fails. About four hours on this machine |
| `make signoff-steps` | The steps after the base's layout: ECO (kept if its inputs' content is unchanged), views, sign-off and own checks of both revisions |
| `make density RUN=rels` | Metal density per layer of a run's GDS, the top level's input for its fill |
| `make power-table RUN=rels` | Power of a signed-off run by class and by unit from sign-off's per-instance power (`runs/power_rels.txt`) |
| `make route-repair RUN=relr` | One round of repair on the routed database of the run named without its last `r`, with that run's extracted parasitics (`make spef`); `ROUTE_REPAIR_STEPS=pins` or `scan` runs the pin buffer or scan enable stage instead |
| `make power-sources RUN=f3` | Writes the sign-off feed points of the run's grid for `signoff/dbf.toml` |
| `make early` | `signoff --early` on the latest placed database |
| `make check-floorplan` | The floorplan and pin check on the placed database |
| `make revision-sta` | The revision's port budgets timed on the base placement |
| `make net-detours RUN=f3` | The 200 longest nets' placed half-perimeter against their global routes |
| `make views RUN=rels`, `make check-views RUN=rels`, `make check-views-selftest RUN=rels` | Hand-off views under `build/views/dbf` (`REVISION=dbf_eco` for revision B), their check against the flat block in both modes, and its five planted faults |
| `make area-classes RUN=f3r` | Standard-cell area by class at each stage of a run |
| `make eco BASE=rels RUN=rele`, `make eco-equiv BASE=rels RUN=rele`, `make eco-frozen RUN=rele`, `make eco-frozen-check RUN=rele` | Revision B: the I/O ECO on a routed base run with its change count against 4%, its equivalence to the base netlist, the generated frozen list of `signoff/dbf_eco.toml`, and that list's comparison with the committed one |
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
