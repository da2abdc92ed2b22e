Release 1.0.1: the rebuild is the release
==========================================

Release 1.0 signed off runs ``f3ru`` and ``e6``, but ``f3ru`` took five repair rounds with the
script changing between them, and a clean-checkout ``make signoff`` of that release (run ``r1``,
six threads, outside the repository) gave a third layout, failed the electrical, rebuilt, faults
and record checks, and stopped after the base. Release 1.0.1 is what ``make signoff`` builds: the
base ``rels`` and revision B ``rele`` on it, made in two clean checkouts with the same GDS digests.
The RTL is the one frozen at commit dbcf53b.

.. image:: rels_routed.png
   :width: 100%

Causes and fixes
----------------

**Routed timing that global route did not predict.** ``r1`` ended global-route repair at +0.011 ns
and its extracted database read -1.674 ns. On ``f4``'s global route, timed three ways
(``scripts/fit_layer_rc.py`` and a probe session on the same database), the worst lane path read::

   wire parasitics                          u_lane_0.g_built.a_re_q[3]   inv_1 net _135927_
   platform figures, global route           +0.360 ns                    122 fF
   fitted figures, global route             -0.350 ns                    216 fF
   extracted, routed                        -0.937 ns                    218 fF

The fit over 23,029 routed nets of ``f4`` (``fit_layer_rc.py``, median error 12% on capacitance
and 0.1% on resistance) against the platform's figures::

   layer    share of wire   C fF/um fitted / platform   R ohm/um fitted / platform
   Metal2       21.4%          0.130 / 0.169               0.437 / 2.535
   Metal3       37.4%          0.187 / 0.183               0.440 / 1.543
   Metal4       14.0%          0.154 / 0.166               0.438 / 0.631
   Metal5       27.2%          0.184 / 0.086               0.440 / 0.684
   Via1-Via4                                               20.0 ohm a cut / 2.0

Metal5 carries the bank-to-lane nets east and west, and the estimate gave it half its
capacitance, so an ``inv_1`` driving 216 fF looked like one driving 122 fF and repair left it.
Placement and global route now read ``flow/layer_rc.tcl`` (the fit, with the slow and fast corners'
capacitance scaled by 1.12 and 0.88 as the extraction does), and repair before routing keeps
0.1 ns of setup margin. In the rebuild, global-route repair ended at +0.101 ns and the routed
database read +0.086 ns extracted.

**Electrical misses of r1.** Bank 1A's write enable (0.79 ns slew) came from a register that
synthesis had merged across bank pairs 0 and 1: the pairs' write-enable and request registers
compute the same function, and 41 flops were merged, so one register drove pins 418 um apart.
Synthesis now keeps every bank pair register (``flow/synth_keep.tcl``, 6,168 flip-flops against
6,127). C0's data output 17 (64.07 fF) drove two wire buffers to a capture register about 200 um
into the solver. The floorplan now places the cells on each C memory's pin nets in the rows below
it, capture registers first (328 cells). In the rebuild neither pin is near its limit
(sign-off on ``rels``: worst slew 0.522 ns of 0.595 ns at slow, on C1's address, and worst
SRAM data output load 22.6 fF of 64 fF).

**Repair that chased scan enable.** The flow leaves ``scan_en`` free so that hold is repaired on
the shift paths, and ``r1``'s third round started from -0.884 ns on scan-enable pins at the
functional period, which neither mode holds: functional mode ties ``scan_en`` low and shift mode
times it at 20 ns. The flow's own branch of the functional constraints (``DBF_SCAN_FREE``) now sets
setup from ``scan_en`` false, and sign-off's shift mode times those paths.

**Three layouts from one flow.** ``f4``'s third round had been run by hand at eight threads, while
``r1`` ran at six. Two clean checkouts at six threads still placed every cell differently: global
placement's initial solve differs from its first iteration (conjugate gradient residual 0.00226
against 0.00232). On one thread the placement repeated exactly in the same time (409 s against
about 380 s at six). The flow now fixes ``FLOW_THREADS`` at six, runs global placement on one
thread (``flow/place_threads.tcl``), and clears the date fields of the GDS headers, which the
stream writer fills with the time of writing. Every later stage repeated at six threads.

**The last slew miss.** Three rounds left C0's write data bit 63 at 0.60 ns (limit 0.595 ns),
driven by an ``o21ai_1``, for which the kit has no stronger size, about 60 um from its pin. A last
stage (``ROUTE_REPAIR_STEPS=pins``, run ``relf``) puts a ``sg13g2_buf_4`` beside each load pin that
is over its slew limit behind such a gate, and changes nothing else.

**The scan enable tree.** The first whole sign-off run of the rebuild (on ``relf``) failed only its
shift mode: setup from ``scan_en`` read -10.54 ns at the slow corner on 3,468 scan-enable pins. With
its setup set false in the flow's functional constraints, nothing had sized the tree that fanout
repair built, a chain of 35 ``buf_1`` with eight loads each, about 12 ns end to end. A last stage
(``ROUTE_REPAIR_STEPS=scan``, run ``rels``) takes the false path off, gives ``scan_en`` the shift
mode's budget as a two-period path (11.4 ns, against the shift mode's 12 ns) and repairs setup::

   worst slack max -11.108
   [INFO FLW-0961] Route repair: misses on extracted parasitics: setup 3743 hold 0 slew 0 capacitance 0.
   [INFO RSZ-0051] Resized 325 instances: 325 up, 0 up match, 0 down, 0 VT
   worst slack max 0.054
   [INFO FLW-0960] Route repair: 397 nets to route again.

A flow that gives ``scan_en`` this budget from placement on would build the tree right the first
time. That needs a rebuild from placement, and is left for the next release.

The rebuild
-----------

Two clean clones, ``rebuild_a2`` and ``rebuild_b2``, were made outside the repository at commit
7c639a8 and each ran ``make signoff`` with an empty environment apart from the tool paths, both at
once on the 15-core machine. At ``relr`` both stopped on a crash of the round's miss count
(``sta::max_fanout_violation_count``). The count was fixed (commit 70307cf) and ``make signoff``
was run again in the same checkouts, which kept every finished stage. After the third round the
pin stage was added (commit ca07e1b) and after the first sign-off run the scan stage (commit
2723f47). Each was run in both checkouts by ``make route-repair`` with the runs and
``ROUTE_REPAIR_STEPS`` that ``make signoff`` now gives it, then revision B by ``make eco
BASE=rels RUN=rele``. The scripts of every earlier stage are unchanged between those commits and
the release commit, so ``make signoff`` there runs the same steps on the same inputs. A third
copy of the scan stage, run in the working checkout on ``relf`` as ``x5``, gave the same GDS.
Times are from checkout ``rebuild_a2``, which shared the machine with the other::

   stage                            minutes   odb digest (both checkouts)
   synthesis to floorplan                 1
   3_3_place_gp (one thread)              7   665220d8ff27
   3_4 to 3_5 placement repair            1   31174bb9996a (3_5)
   4_1_cts                                2   c1eda6d6d4f0
   5_1_grt                                5   920c22c9246d
   5_2_route                             46   244724f297b4
   extraction                             3
   relr, relrr, relrrr (rounds)      38, 18, 23
   relf (pin buffers)                    10
   rels (scan enable tree)               21
   rele (revision B, four threads)       20

GDS digests (SHA-256, first 16 hex digits) in both checkouts::

   run      stage                          rebuild_a2         rebuild_b2
   rel      routed, filled                 7514d93ae84ca2cb   7514d93ae84ca2cb
   relr     round 1                        8779ee4b6a9782f5   8779ee4b6a9782f5
   relrrr   rounds 2 and 3                 f02cf1f54903b20f   f02cf1f54903b20f
   relf     pin buffers                    846538db17237ceb   846538db17237ceb
   rels     scan enable tree               51a49c4415e8c148   51a49c4415e8c148
   rele     revision B                     ab958f074562f570   ab958f074562f570

Each run as the next stage timed it, with the parasitics extracted from it (the flow's functional
constraints, scan enable aside), and what the stage that made it changed::

   run      setup (slow)   hold (fast)   slew / cap pins over   repaired
   rel      +0.086 ns      -0.020 ns     1 / 1                  (global route: +0.101 ns)
   relr     +0.233 ns      +0.050 ns     1 / 0                  79 nets routed again
   relrr    +0.235 ns      +0.050 ns     1 / 0                  6 nets
   relrrr   +0.240 ns      +0.050 ns     1 / 0                  8 nets
   relf     +0.240 ns      +0.050 ns     0 / 0                  14 nets, one pin buffer
   rels     +0.212 ns      +0.050 ns     0 / 0                  397 nets, 325 buffers resized

Revision B
----------

``make eco BASE=relf RUN=rele`` moved the 38 beam pins to the north window with their port
buffers, the 37 port flops toward them, and now also the 54 repeaters between the port flops and
the port buffers, with four antenna diodes on their nets::

   [INFO FLW-0970] ECO: 38 beam pins, 38 port buffers, 37 port flops, 54 repeaters and 4 diodes on their nets moved.
   PASS eco count: 138 of 66513 standard cells added, removed, resized or moved (0.21%), limit 2660

In ``e6`` the repeaters had stayed where the base's repair put them for the old east pins, up to
800 um east of the window, so each beam path ran out and back (about 2 mm, mostly Metal5, with a
``sdfrbpq_1`` driving 258 fF), and the beam outputs held +0.022 ns. On the trial ``b1`` (the new
script on ``f3ru``) they held +1.692 ns. In ``rele`` they hold +1.771 ns at slow, and ``beam_ready`` +0.097 ns
(sign-off's slack check). A first ``rele`` on ``rels`` missed setup by 0.026 ns from ``beam_ready``:
the ECO's repair was held to each cell's footprint, the platform's default, and left an ``nand2b_1``
driving eight loads on that path. The ECO now sizes freely and swaps no pins, as route repair
does, and the run was made again in both checkouts. ``make eco-frozen``
wrote the frozen list from ``rele``'s change listing, and ``make eco-frozen-check`` compares a
rebuild's list with it: it passed on ``e6`` against ``e6``'s list and failed on ``b1``.

Sign-off
--------

The record runs (``signoff run ... --record``, whole runs with the extra DRC rules) in checkout
``rebuild_a2``::

   signoff run signoff/dbf.toml -D run=rels --record
   SIGNOFF FAIL dbf (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, levels, record

   signoff run signoff/dbf_eco.toml -D run=rele -D base=rels --record
   SIGNOFF PASS dbf_eco: 30 passed; not applicable: lock, levels, faults, record

The base's one failure was the views fault, whose clean run (``make check-views`` on the
committed views) failed: the netlist session read ``beam_ready`` 161 ps slow because the view
netlist lacked the antenna diodes (row Q11). The figures were written, and the record check of a
later run compares them.

The release runs, in checkout ``rebuild_a2`` at commits b2d3c76 (base) and 42f9443 (revision B),
which differ from the release commit only in the record of revision B::

   signoff run signoff/dbf.toml -D run=rels --release
   PASS  faults       1 of 1 items passed, 327 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dbf: 31 passed; not applicable: lock, frozen, levels

   signoff run signoff/dbf_eco.toml -D run=rele -D base=rels --release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dbf_eco: 31 passed; not applicable: lock, levels, faults

The last steps of ``make signoff`` in checkout ``rebuild_b2`` at commit 42f9443
(``make signoff-steps``: the ECO kept, since its inputs' content was unchanged, the views of both
revisions, the whole sign-off runs with the extra DRC rules and the project's own checks)::

   SIGNOFF PASS dbf: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS dbf_eco: 32 passed; not applicable: levels, faults
   PASS dbf_eco eco
   PASS dbf_eco eco-equiv
   PASS dbf_eco eco-frozen-check
   PASS dbf signoff-run
   PASS dbf signoff-fourstate
   PASS dbf signoff-clock
   PASS dbf signoff-scan
   PASS dbf signoff-floorplan
   PASS dbf signoff-views
   PASS dbf_eco signoff-run
   PASS dbf_eco signoff-fourstate
   PASS dbf_eco signoff-clock
   PASS dbf_eco signoff-scan
   PASS dbf_eco signoff-views
   make signoff: 0 of 14 steps failed (base rels, revision B rele)

It took 63 minutes. Both whole runs applied 862 rules with the extra rule sets and compared the lock
and the record.

The floorplan check was corrected after that run (commits 1e56e7d and f3cc3e0): clean CI
placements failed it on a W write-data register that repair's buffers had left on a net of one W
alone, while its output still reaches the other W, and on a ``mux2_1``, which the rule (registers
and ties) does not name. The corrected check passes on ``rels``, and its twelve negative cases
still fail.

DRC of the released GDS
-----------------------

Every whole sign-off run without ``--release`` applies the kit's main rule sets (front end, back
end and wells) and its extra rule sets (six decks). ``--release`` of a block over 10,000 cells
leaves the extra ones out, as its note says. For each released GDS, the whole run that applied
them and its result (``drc`` item of its report)::

   GDS                 run                                        rule sets                   rules   result
   rels/6_final.gds    signoff run signoff/dbf.toml --record      main and extra (front 41,    862    0 violations
                                                                  back 540, wells, extra 272)
   rele/6_final.gds    signoff run signoff/dbf_eco.toml --record  main and extra, as above          862    0 violations

The release runs (``--release``) applied the main rule sets alone, with the same result. Neither
kind checks metal density, which the top level checks after fill. The wells deck's own report
holds 2,068 markers of NW.b1, a rule on the spacing of n-wells of the same net, which sign-off
does not count as violations; they were not looked into further.

Not run
-------

- Sign-off found no locked limits from checkout ``rebuild_a2``'s folder, so its runs printed N/A
  for the lock check. The runs of ``rebuild_b2`` compared the lock.
- Sign-off checks no metal density. The block has no fill, and density is checked after fill at the
  top level. ``make density`` gives the block's own figures, in the integration notes.
- The floorplan check is written for the base's pins and runs on the base only. Revision B's pins
  are held by the revision's sign-off checks (ports, placement and the frozen table).
- The flow repairs hold on the shift paths in its functional constraints with ``scan_en`` free,
  not in the shift mode's own constraints. Sign-off's shift mode met hold on both revisions.
- The clean-checkout run ``r1`` of release 1.0 was not repeated.
- Repeatability holds for the two checkouts above, which ran side by side under the same run names.
  Two clean CI placements of the same flow under the run name ``base`` (commits 91c07e2 and
  1e56e7d) gave different floorplan databases after the register placement step
  (``2_3_floorplan_tapcell``), with identical logs, both unlike the rebuild's, and so different
  placements. The cause was not found.

