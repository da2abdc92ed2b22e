# Aweigh-DBF

Aweigh-DBF is the adaptive digital beamformer of a phased-array weather-radar receiver. It takes
range-gate snapshots of eight subarray channels, estimates their covariance over each block of 256
gates, solves for MVDR weights for up to four beams by Cholesky factorization and applies the
weights to the same block. It is one flat block in IHP SG13G2 at 140 MHz with twelve SRAM macros,
and a 128-bit DAC bus crosses it through two register stages.

![Routed design of release 1.2.1, run r121bt](runs/r121bt_routed.png)

**Status: release 1.2.1, base `r121bt` and revision B `r121be`, SIGNOFF OPEN on both with mutants as the only open check, on a pending 'tool:' row.** The layouts come from `make
signoff` in a clean checkout, and a second clean checkout built the same results, byte for byte, at every stage (`runs/release_1_2_1.rst`). The record, views and
frozen list come from commit 4596f61. In that `make signoff`, sign-off on the base read SIGNOFF
OPEN (`runs/signoff_1_2_1.txt`): 30 checks passed (DRC, LVS, gate-level runs, equivalence, the
committed views, the views fault and the record among them), mutants are open at 25 of 30 against
the bar of 26, and lock was not applicable, since that checkout has no lock beside it (in the
working checkout `signoff run --only lock` passed). The base's own checks passed: four-state run,
clock check, scan flush, floorplan check and views check. Revision B's layout is the same in both
checkouts. Its ECO step in that `make signoff` failed on a race of the GDS merge, fixed in 185f1e8,
and its steps then ran as `make signoff-eco-steps` in the same checkout: all nine passed, and its
whole sign-off run read SIGNOFF OPEN with 30 checks passed (DRC, LVS, gate-level runs, equivalence,
frozen, the committed views and the record among them), mutants open and lock not applicable. Its
own checks passed, the floorplan check with `--revision eco` among them.
Release 1.2.1 is therefore not SIGNOFF PASS, and release 1.0.1 (commit 42f9443) stays the last
release with that verdict.

## Release 1.2.1

Release 1.2.1 has the RTL, constraints, floorplan and testbench of release 1.2, in which the two
DAC stages have no reset (`dac_out` is `dac_in` two cycles late in every cycle, through a reset of
the beamformer too), `make signoff` runs the floorplan and pin check on revision B with `--revision
eco`, and each scan chain ends on a staged setting register (LOADING, DECIM or BEAMS). Three steps of
the flow differ, so that `make signoff` in a clean checkout builds the layout that the record, the
committed views and revision B's frozen list describe, and runs to its end:

- Tie sharing in the floorplan destroys the tie cells that it frees in the order of their names.
  Two clean checkouts in folders of different names built the same results, byte for byte, at
  every stage from synthesis to `r121bt` (the parasitics' date line and the GDS dates aside).
- The clock stage, the last on the routed database, buffers the load pins that the stages before it
  left over their slew limit, and renames any net of its buffers that carries an instance's name.
- The repair stages and revision B's ECO run the flow's report and its GDS merge as two make
  calls, so that the sign-off steps' `make -j2` cannot start the merge before the report has
  written the DEF.

The record is `runs/release_1_2_1.rst`, and those of releases 1.2 and 1.1 are
`runs/release_1_2.rst` and `runs/release_1_1.rst`.

| Target | Specification | Base `r121bt` | Revision B `r121be` |
|---|---|---|---|
| DAC bus | `dac_in` two cycles late in every cycle, whatever `rst_n` does | locked testbench 12 of 12 runs on the RTL; `gatesim` 24 of 24 items on the synthesised and final netlists | `gatesim` 24 of 24 items |
| Power, workload at typical | at most 72.7 mW (10% under release 1.0) | 57.22 mW (release 1.2: 57.96 mW) | 57.16 mW |
| Setup at slow | met | +0.157 ns (shift mode +0.640 ns) | +0.147 ns (shift mode +0.133 ns); beam outputs +1.776 ns |
| Hold at fast | met | +0.024 ns | +0.024 ns |
| Clock insertion / skew (slow) | 3.0 ns / 0.6 ns | 2.744 / 0.535 ns (typ 1.769 / 0.345, fast 1.227 / 0.248), `make clock-check` | 2.746 / 0.536 ns, `make clock-check` |
| Clock slew at register pins | 150 ps at typical | 87.6 ps | 87.6 ps |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over | no pin over |
| Static IR drop | at most 3% | 0.238% | 0.238% |
| Changes against the base | 4% of cells | | 133 of 66,603 cells (0.20%), frozen list generated |
| Routed against global route | within about 0.2 ns | -0.124 ns extracted on `r121b` against +0.124 ns after global-route repair (0.248 ns); one round closed it | |
| Floorplan and pins | the specification's sides, keep-outs, utilization and layers | `make check-floorplan` passed | `make check-floorplan` passed with `--revision eco` (beam pins in the north window) |
| Block / solver cycles | at most 6,374 / 1,100 | 6,221 / 954, outputs bit-exact | 6,221 / 954 |
| Coverage | at least 98.6% lines, 98.2% branches | 98.64% / 98.243% | |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30, open on a 'tool:' row, below), control 95% | the same draw |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 30 checks passed, mutants open, lock not applicable outside the working checkout (`runs/signoff_1_2_1.txt`) | SIGNOFF OPEN, 30 checks passed, mutants open, lock not applicable |
| Four lanes | the workload's outputs against the model | pass (block 3,601, solver 956 cycles), `make lanes4` | |

Figures of `r121bt` and `r121be` are from their sign-off runs with `--record` (timing, layout and
size checks) in the checkout that built them, and the clock figures from `make clock-check`.
The whole sign-off runs in the clean checkout found every recorded figure equal to the one they
measured.

## Closed and open

Closed: the specification at two lanes and its reviews, the bit-accurate model, the RTL at full
size, the testbench (12 runs, now locked), the constraints for both modes, the turned-W floorplan
with its grid and DAC tracks (`make check-floorplan` with twelve negative cases), tie sharing, the
clock tree, routing with wire parasitics fitted to the extraction, the repair stages on the routed
database, sign-off of both revisions of release 1.0.1 from one `make signoff` and with `--release`,
revision B's ECO with its generated frozen list and equivalence, and the hand-off views of both
revisions in both modes with their check. For release 1.1: the power table of release 1.0.1, the
three RTL changes with the specification's text and review rows, the four-lane run, the own gate
checks beside the locked testbench, the base `relt` and revision B `rele` with their views,
frozen list and record, and the whole sign-off of both revisions (all 14 steps of `make
signoff-steps`, with mutants the only open check). For release 1.2: the DAC stages without reset
with the locked testbench's new check, the interface and specification text, the floorplan check
of revision B in `make signoff` with its negative test in CI, the scan chain ends on staged
settings, the base `r12bt` and revision B `r12be` with their views, frozen list and record, and
the whole sign-off of both revisions (all 15 steps, with mutants the only open check). For release
1.2.1: the tie order, with which two clean checkouts built the same layout, the clock stage's pin
buffers, the report and GDS merge as two make calls, the base `r121bt` and revision B `r121be` with their views, frozen list and record, the
figures above, and the whole sign-off of both revisions in a clean checkout (the base's six steps
in `make signoff`, revision B's nine in `make signoff-eco-steps`, with mutants the only open
check).

Open:
- Mutants are under the bar at 25 of 30 (83.3%, bar 26 of 30), listed in `signoff/pending` as a
  'tool:' row. The mutant run decides none of the five survivors: each one's equivalence proof on
  the flat block ends with an empty log under the run's 20-second CPU limit, and survivors that
  change only clock edges are not set aside. The row was tried again with signoff 1.6d four times:
  on a new machine at commit afd9c20 (`runs/mutants_retry_1_1.txt`), and on the release 1.2 RTL
  at 2791097 (`runs/mutants_1_2.txt`) and at 2559159 in a new checkout
  (`runs/mutants_retry_1_2.txt`), with the same draw and verdicts each time. Survivor 31 (bit 4 of `forward_unit` stuck at 1 in its compare with -33)
  is equivalent, since that compare reads only the bits above bit 4, and `make row-unit-proof`
  proves it with Yosys SAT. Survivor 25 (`norm_fixed` without its reset) is equivalent too, because it
  is read only while `norm_stage` is high, and `norm_stage` is reset and rises only in the cycle
  after the capture that loads `norm_fixed`. `make norm-fixed-proof` proves it on the solver with
  Yosys: `equiv_induct` shows that the solver and its copy without that reset never diverge once
  every other named signal has agreed for two cycles, and a bounded run shows that they agree for
  four cycles from reset, from a start of zeros with the copy's `norm_fixed` at 1.
  Survivors 4 (the clock gate wrapper's test enable stuck at 0) and 10 (C1's capture enable stuck
  at 1) change only which clock edges reach registers that load the same word, because every gated
  register keeps its load enable and the macro holds its output between reads; `make gates`
  catches both beside the locked testbench, which sees the ports only. Survivor 26 (the FMAC and
  BMAC alignment clamp at 63 replaced by 0) shows only for a product shifted by more than 63, and
  `make align-reach` found at most 30 over 200 scenes of the solver model (`runs/align_reach.txt`),
  so we found no input for a bench case. The control draw catches 19 of 20; its survivor 99 (a
  captured settings load stuck at 1) is caught by `make gates` too.
- No uninterrupted `make signoff` has run at one commit. Release 1.2.1's ran in a clean checkout
  started at f19b4c2. The checkout took the clock stage's pin buffers (8494966 and 7c4b2bd) before
  that stage ran. It was paused at the start of its sign-off steps until it held the record, views
  and frozen list of 4596f61. Its ECO step failed on the GDS merge race that 185f1e8 fixes, and
  revision B's steps then ran as `make signoff-eco-steps` at 185f1e8. The whole target takes
  about four hours on twelve threads (the `make signoff` row below).
- Repeatability was shown for two clean checkouts on one machine, which built the same results
  at every stage (`runs/release_1_2_1.rst`); no layout of release 1.2.1 was built on another
  machine. The pin buffer stage still gives nets and buffers names from separate counts; the
  clock stage renames a net that clashes, and the cause stays.
- Revision B's worst shift-mode setup path (`scan_en` to `u_solver.pivot_row_im[123]`) reads
  +0.133 ns, against +0.640 ns on the base and +0.733 ns on release 1.2's revision B, with the
  same budget for `scan_en` in both revisions' constraints. The cause was not looked into.
- The flow repairs the shift paths for hold in its functional constraints with `scan_en` free,
  and sets their setup false there, so fanout repair leaves the scan enable tree as a chain of
  `buf_1` until the scan stage sizes it (432 cells resized in `r121bs`).
- The W memories' shared write registers are placed in the south strip, below the bank row, while
  the solver that loads them is above it. Their gated branch is the latest of the tree.
- The testbench does not run in Icarus, and the cause is in the simulator. Icarus 12 and 13 read
  a known expression whose width is not a multiple of 32 as unknown in `$isunknown`, so the
  bench's check of the 36-bit beam beat fails at the first beat of every run (cycle 8,548 in the
  workload). `make icarus-isunknown` shows it against Verilator on seven expressions. With that
  one check split into its three fields, in a copy of the bench outside the repository, all 12
  runs passed in Icarus with the same cycle counts. The bench is locked, so it stays as it is. The
  same Icarus runs showed that W0 and W1 are read before their first write in 10 of the 12 runs;
  those sums belong to beams without valid weights, whose beats the formatter sends as zero data
  with the zero status.
- `LANES` = 3 elaborates without an error, although the specification allows 2 and 4 only.
- Verilator warns MULTIDRIVEN on the output ring and the captured settings, which are written per
  element from one `always_ff` each; the code is legal and the runs pass.
- Most gate enables are decoded in the cycle of use from registers rather than registered (only the
  capture gates' enables are registers); their setup to the gate cells is timed by sign-off.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/dbf.toml --only lock,design,bench,coverage,mutants`, the four-state run,
the four-lane run of the workload and the gate checks beside the testbench with their planted
faults, the negative tests of the project's own checks, the flow through placement with its checks
at global placement, `signoff run --early` on the placed database, the floorplan check, and revision
B's pin rules failing on the base's placement. `.ci/run`
took 17 minutes in a clean clone of commit 185f1e8 with an empty HOME (16 steps passed); later
commits change only documents and run records.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | The flow in `build/flow` (OpenROAD-flow-scripts with the settings in `flow/`) |
| `make route`, `make finish`, `make gds`, `make views` | Clock tree and routing to the final database, the GDS, and the hand-off views in `build/views` |
| `make signoff` | From a clean checkout: the base to GDS (`r121b`), three rounds of repair on the routed database (`r121br` to `r121brrr`, a round with nothing to repair keeps its database), the pin buffer stage (`r121bf`), the scan enable stage (`r121bs`), the clock stage, which also buffers load pins still over their slew limit (`r121bt`), revision B's ECO on it (`r121be`), the views of both, `signoff` and the project's own checks on both (the floorplan check with `--revision eco` on revision B), and one summary line; it fails if any step fails. Every flow run uses twelve threads. About four hours on this machine: release 1.2.1's layout stages took two and a half (`runs/release_1_2_1.rst`) and the base's whole sign-off run about 50 minutes, most of it DRC (38 minutes) |
| `make signoff-steps` | The steps after the base's layout: ECO (kept if its inputs' content is unchanged), views, sign-off and own checks of both revisions |
| `make density RUN=rels` | Metal density per layer of a run's GDS, the top level's input for its fill |
| `make power-table RUN=rels` | Power of a signed-off run by class and by unit from sign-off's per-instance power (`runs/power_rels.txt`) |
| `make route-repair RUN=relr` | One round of repair on the routed database of the run named without its last `r`, with that run's extracted parasitics (`make spef`); `ROUTE_REPAIR_STEPS=pins` or `scan` runs the pin buffer or scan enable stage instead |
| `make power-sources RUN=f3` | Writes the sign-off feed points of the run's grid for `signoff/dbf.toml` |
| `make early` | `signoff --early` on the latest placed database |
| `make check-floorplan`, `make check-floorplan-eco-selftest` | The floorplan and pin check on the placed database (`REVISION=dbf_eco` holds the beam pins in revision B's north window), and revision B's rules failing by name on the base's placement |
| `make revision-sta` | The revision's port budgets timed on the base placement |
| `make net-detours RUN=f3` | The 200 longest nets' placed half-perimeter against their global routes |
| `make views RUN=rels`, `make check-views RUN=rels`, `make check-views-selftest RUN=rels` | Hand-off views under `build/views/dbf` (`REVISION=dbf_eco` for revision B), their check against the flat block in both modes, and its five planted faults |
| `make area-classes RUN=f3r` | Standard-cell area by class at each stage of a run |
| `make eco BASE=rels RUN=rele`, `make eco-equiv BASE=rels RUN=rele`, `make eco-frozen RUN=rele`, `make eco-frozen-check RUN=rele` | Revision B: the I/O ECO on a routed base run with its change count against 4%, its equivalence to the base netlist, the generated frozen list of `signoff/dbf_eco.toml`, and that list's comparison with the committed one |
| `make fourstate`, `make checks-selftest` | The four-state reset run on the RTL, and the negative tests of the project's own checks |
| `make lanes4`, `make lanes4-selftest` | The testbench's `workload` run with `dbf` at four lanes against the model, and its two negative tests |
| `make gates`, `make gates-selftest` | Checkers bound into `dbf` beside the locked testbench: every clock gate open with `scan_mode` high, each memory capture clocked only after a read, gated register groups clocked and changed only where they load, the solver's row result; and seven planted faults that must each fail by name |
| `make row-unit-proof`, `make row-unit-proof-selftest` | Yosys SAT proof that mutant 31 (bit 4 of the solver's `forward_unit` forced high in its compare with -33) is equivalent, which stands in for the mutant run's undecided proof, and its failure with bit 5 forced |
| `make norm-fixed-proof`, `make norm-fixed-proof-selftest` | Yosys proof that mutant 25 (the solver's `norm_fixed` without its reset) is equivalent (`equiv_induct` and four cycles from reset), and its failure in both steps for `busy` without its reset |
| `make align-reach`, `make align-reach-selftest` | The largest alignment shift of a nonzero product that a search of the solver model reaches (mutant 26 shows only above 63, `runs/align_reach.txt`), and a planted factor that must exceed 63 |
| `make icarus-isunknown` | Icarus's and Verilator's `$isunknown` on seven known expressions |
| `make read-counts` | Memory accesses per block and clock gate duty in the `workload` run, against release 1.0.1's RTL (`runs/read_counts.txt`) |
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
