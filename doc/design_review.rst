Design review
=============

The plan was reviewed against the requirements before any design work, by reviewers who had no
part in it and were given only the requirements and the plan. They worked concrete cases through
it and reported only faults they could show. A second reading of the plan added five cases about
steering vectors, weights and reset. The table keeps each failing case, its severity, the fix and
the test or run that covers it. Bench runs are those of ``tb/dbf_tb.sv``, named by their
``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Solver format. Cutting covariance to 18 bits lets rounding drive pivots negative on ordinary
       clutter (1,500 LSB over 2 LSB noise at D = 4 gives a second pivot of about 1,000 against a
       rounding error of about 1,560), while full 32-bit products take four passes and about 1,780
       cycles.
     - high
     - Block floating point from the largest diagonal, 18-bit operands, full-width diagonal and
       pivot path, and a loading floor tied to the largest diagonal. Widths and roundings are fixed
       in the solver section of the specification.
     - The clutter case in ``workload``, with no abort and weights within the stated error of a
       double-precision solve (model check ``model/solver_check.py``)
   * - 2
     - No weights after reset. A zero first block at zero loading aborts, and "the old weights stay
       active" although no weights were ever written. Reset in mid-solve has the same problem.
     - high
     - Weights valid bits cleared by reset and set by a successful solve. Beams without them send
       zero samples with status 3, and the status beat says why.
     - ``first_block`` on RTL and on both netlists (gate simulation from random memory contents),
       and the four-state Icarus run
   * - 3
     - Configuration timing. Block 1's last beat can arrive before block 0's solve starts, so
       pointers flipped at ingest let block 0 read block 1's steering, and a second steering write
       can overwrite a copy owed to a pending solve.
     - high
     - Settings and steering copy pointers are captured with each bank half at its last beat. A
       steering commit whose two copies are both owed waits with ``elem_ready`` low until the older
       solve has ended.
     - ``backpressure`` and ``steering``
   * - 4
     - Revision budgets could not bind, because the first matching port entry wins and a revision
       entry behind the base one was never reached.
     - medium
     - The locked limits give the element and beam budget as the catch-all entry, which the
       revision's own entries tighten.
     - A sign-off run of ``dbf_eco`` with the base constraints, whose sdc check must fail, then with
       the revision's constraints. Run on ``e1`` and ``e3``: the base constraints fail the sdc
       check on the element and beam ports, and the revision's pass it (``runs/eco_trial.rst``)
   * - 5
     - The planned size of 62,000 cells lets synthesis hold 93,000, three times the estimate.
     - medium
     - Not changed. The size check's planned size is twice the estimate because synthesis settings
       alone move the count by half. LANES is set at trial synthesis to come nearest 31,000.
     - Trial synthesis at LANES = 2 and 4, recorded in ``runs/``
   * - 6
     - With 2 lanes the block takes about 6,200 cycles, and with 3 lanes beam 3 needs a second pass,
       so the 3,750-cycle goal fails at lane counts the requirements accept.
     - medium
     - LANES is 2 or 4. The goal of 3,750 cycles holds for 4 lanes.
     - ``workload`` at the chosen LANES, ``FIGURE block_cycles``
   * - 7
     - The solver's single C0 port adds at least 84 cycles to the plan's 1,044, over 1,100.
     - high
     - Pivot row of L in registers, L read from C0 while y and z come from C1, writes in the free
       cycle of each two-cycle multiply-accumulate. The solver section derives a port schedule of
       1,000 cycles or less.
     - ``workload``, ``FIGURE solver_cycles``, checked exactly against the model's schedule count in
       every status beat
   * - 8
     - Fills between covariance rounds and phases push a block to about 3,757 cycles.
     - medium
     - The lanes keep their pipeline full across rounds with a holding register, and each phase
       starts as the last drains. The specification has a full-block cycle table.
     - ``workload`` at D = 4 with four beams, ``FIGURE block_cycles``
   * - 9
     - Metal5 straps cannot feed Metal1 rails, since both run east-west, and the TopMetal1 pitch was
       never derived.
     - medium
     - TopMetal1 straps feed the rails through stacked vias. Metal5 straps serve only the 64x64 rows.
       The floorplan section derives the TopMetal1 pitch.
     - Sign-off static IR with the supply fed at the assumed top-level crossings, and the grid check.
       Run on ``f3ru`` and ``rels`` (0.198% and 0.205% on ``f3ru``, 0.234% and 0.168% on ``rels``)
   * - 10
     - A bank and its 48 capture registers need at least seven clock leaves at a fanout of 8, so
       "one leaf" cannot be built.
     - medium
     - The macro's clock pin and the nearest capture registers share a leaf, and the others are
       balanced to it within about 0.2 ns.
     - Sign-off fanout and setup on the routed database, worst SRAM-to-capture path at the slow
       corner. Run on ``f3ru`` and ``rels``, where both pass

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A steering write waits for the older solve to read its copy, but a solve reads only enabled
       beams and an aborted solve reads none, so the input could stop until reset.
     - high
     - A block releases all its steering copies when its solve ends, whatever the result.
     - ``steering``: a held write for a disabled beam and after an aborted solve
   * - R2
     - One global weights valid flag lets a beam that was never solved use unwritten weights after
       a failed solve.
     - high
     - A weights valid bit per beam and half. A successful solve sets the bits of the beams it wrote
       and clears the others. Beams without the bit send zero samples with status 3.
     - ``first_block``: beam 2 enabled for the first time in a block whose solve aborts
   * - R3
     - Reset between the two beats of a snapshot exchanges the channel halves for ever, since the
       stream has no first-beat marker.
     - high
     - A START configuration beat aligns the stream. After reset, sample beats are dropped until it
       arrives.
     - ``reset``: reset between the two beats, then START
   * - R4
     - A replacement steering vector overwrites the only free copy part by part, so a block boundary
       in the middle captures half of each vector.
     - high
     - Parts are collected in a 256-bit assembly register and committed whole.
     - ``steering``: a vector split over a block boundary
   * - R5
     - After reset an enabled beam can be solved from a stale or unwritten steering vector.
     - high
     - A steering valid bit per beam, cleared by reset and set by a complete vector. Beams without
       it are not solved and send zero samples with status 3.
     - ``beams`` and ``reset``: a beam enabled without a vector

Findings of our own work
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - Trial synthesis gives 62,977 logic cells at four lanes and 48,362 at two, against the
       estimate of about 31,000. Two lanes come nearer the estimate, but at D = 4 a block then takes
       5,267 cycles plus the solve, more than the 4,480 in which the next block arrives at 8 MS/s.
     - medium
     - LANES is 2. The requirements accept two to four lanes after trial synthesis, and the count
       is the one nearest the estimated size (finding 5). They give 8 MS/s only as the rate that
       four lanes support, not as a target. The block-cycle goal at D = 4 is 6,374 cycles (at
       least 5.62 MS/s per channel), and faster input is held off with ``elem_ready`` low.
     - Trial synthesis record in ``runs/``, ``workload`` with ``FIGURE block_cycles`` within 6,374
   * - O2
     - The first solver missed the clock by about 5 ns after placement: the align and accumulate
       stage, the issue decision and the reciprocal square root step were each too deep.
     - high
     - Issue decided a cycle ahead, alignment and accumulation split, a carry-save reciprocal
       recurrence, settings registered at start. The solve grew from 949 to 951 cycles.
     - Solver unit bench (bit-exact, cycle count), placed timing in ``runs/``
   * - O3
     - With only beam 0 solved, the four-state run showed unknown beam samples: a row without
       products loaded the idle C1 capture register, which holds the macro's unread output, into a
       multiplier beside a zero operand.
     - medium
     - Such rows load zero operands, and beams outside the mask are solved from a zero vector
       without reading their steering copies.
     - ``make fourstate``
   * - O4
     - Timing the revision's budgets on the base placement failed on the handshake inputs:
       ``elem_valid`` fanned out to 197 registers and ``beam_ready`` passed two gates and a buffer
       tree before the output register.
     - medium
     - A two-entry input buffer whose load enables come from registers, and a registered-ready
       skid buffer at the output.
     - ``make revision-sta``, recorded in ``runs/``
   * - O5
     - After routing, the worst lane paths have weak gates driving 139 to 199 fF on nets that
       placement estimated at 30 to 45 fF, and setup misses by 2.4 ns, while the placed and
       tree-built design met timing. Global routing left 306 of its 323 overflows on Metal5 over the
       middle of the bank row.
     - high
     - Closed in three steps. The turned-W floorplan took the W row out of the logic region and
       global routing ended with no overflow (``f3``). Repair on the routed database with its
       extracted parasitics closed the routed misses (``f3r`` to ``f3ru``, release 1.0). Placement
       and global route then took wire parasitics fitted to the extraction, which put the routed
       figure within 0.015 ns of the global-route one (release 1.0.1, row Q1).
     - Sign-off setup on ``f3ru`` (+0.217 ns) and on ``rels`` (+0.212 ns); the run records of the
       turned-W floorplan and of release 1.0.1

Revised floorplan
-----------------

Run ``t3`` showed that the first plan's middle row of W0 and W1 was a wall, and the plan moved
W0 and W1 beside the bank row. One more reviewer then read the revised floorplan against the
requirements. Rows F11 to F14 are rows 11 to 14 of the plan's review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F11
     - Run ``t3q`` missed setup by 0.880 ns on 71 endpoints, with 25 slew, 4 capacitance and one
       clock-slew pin over, every one a net between registers of one unit placed on both sides of
       the W row and routed round it. Buffers in the row's openings made setup 1.1 ns worse
       (``t3r``), and regions of named registers were refused by the placer (``t5``).
     - high
     - W0 and W1 stand turned in the zones west and east of the bank row, pins toward the banks,
       with their pin channels and DAC corridors. The region above the row holds every logic
       unit with no macro between them. The element and base beam pins moved above the W tops.
       The fallback (an opened middle row with regions by unit) was not needed.
     - Placement of ``f1`` and ``f3``: each unit's registers in one box with no macro between
       them, placed setup +0.101 ns, no global-route overflow, the longest nets within 2 times
       their half-perimeter. Routed ``f3``: slew, clock slew and the lane paths met. Record of the
       turned-W floorplan in ``runs/``
   * - F12
     - Grid over a turned W. Its VDD! and VDDARRAY! strips (about 39 and 19 um) lie side by side
       across its 64 um width, and the VDD straps stand 69.6 um apart, so most positions leave the
       array supply open.
     - high
     - Both supplies have a TopMetal1 strap over every supply strip of each W. The core grid gives
       one VDD and one VSS strap over each W, at the x chosen for it, and four single straps add
       the rest. W's own grid only connects Metal4 to TopMetal1, because the grid generator drops
       the core straps over a memory that has straps of its own. No Metal5 strap lies over W.
     - Floorplan check (grid, a via stack on each of the 2,016 macro supply shapes) on ``f3``;
       the supply check of ``flow/grid_check.tcl``; sign-off LVS and static IR on ``f3r``
       (0.198% VDD, 0.205% VSS)
   * - F13
     - DAC column cut off. W cuts the stage column's Metal1 rails from the core's, and with W about
       40 um from the edge no TopMetal1 strap falls on that corridor.
     - high
     - W0 stands 53.28 um and W1 61.88 um in from the core edge. The west corridor has the core's
       VDD strap at x = 64.52 and a single VSS strap at 32.02, the east one the core's straps at
       2,291.72 and 2,326.52.
     - Floorplan check (corridors), with a bad input that moves the strap; LVS and IR on ``f3r``
   * - F14
     - DAC tracks across W. The via pads on W's Metal4 stripes block Metal5, and where W's stripes
       fall between the banks' they close the band for the upper DAC bits.
     - high
     - W's bottom is level with the banks', so the stripes coincide over the lower part of the
       row, and the DAC pins take 128 of the 226 heights that run clear of every stripe and of
       the rails' via pads. The second kind of pad was found by the floorplan check on ``f1``.
     - Floorplan check (tracks: 250 clear across W0, the row and W1, every DAC pin on one) on
       ``f3``, with a bad input that raises W1; DAC register segment met on ``f3r``

Tie cells and the weight read
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O6
     - One tie cell for each tied SRAM pin, 2,022 of them (14,675 um2, 1.5% of the cell area).
     - low
     - ``flow/tie_share.tcl`` lets one tie drive up to eight neighbouring pins of one macro edge,
       or eight register pins of one bus, and stops the run if a pin is left without its tie.
     - 276 tie cells (1,960 um2 routed) on ``f3``; its own check failed on groups of nine and on a
       disconnected pin; LVS and equivalence on ``f3r``
   * - O7
     - The weight read requests both W memories in every cycle of beamforming, so one memory's
       read is wasted in each cycle.
     - low
     - Open. A power item after release, with no RTL change before it.
     - None. Listed in the README and the integration notes

Release 1.0.1
-------------

A clean-checkout ``make signoff`` of release 1.0 (run ``r1``, outside the repository) gave a third
layout from one flow and failed electrical, rebuilt, faults and record. A reading of what landed, as
an integrator would make it, added the view and DRC findings. Each row was fixed at its cause and
is covered by the two clean-checkout rebuilds of release 1.0.1, ``rel`` in two checkouts (the record
of release 1.0.1 in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Q1
     - Global route read setup +0.011 ns, and the routed database's extracted parasitics then read
       -1.674 ns on 95 endpoints, which took three repair rounds of about 72 minutes each. On
       ``f4``'s global route the worst lane path read +0.360 ns with the platform's wire
       parasitics, -0.350 ns with fitted ones, and -0.937 ns extracted. The platform gives Metal5
       half its extracted capacitance (0.086 against 0.184 fF/um) and Metal2 to Metal5 up to six
       times their resistance, with vias at a tenth. An ``inv_1`` driving 216 fF looked like one
       driving 122 fF, so repair left it.
     - high
     - Placement and global route use per-layer resistance and capacitance fitted to the routed
       block's extraction (``scripts/fit_layer_rc.py``, which writes ``flow/layer_rc.tcl`` from
       run ``f4``), with the slow and fast corners' capacitance scaled as the extraction does.
       Repair before routing keeps 0.1 ns of setup margin for what global route cannot see.
     - Rebuild ``rel``: global-route repair ended at +0.101 ns and the routed database read
       +0.086 ns extracted, with one hold endpoint at -0.020 ns, and one round closed every timing
       miss (``relr``: +0.233 ns, hold +0.050 ns)
   * - Q2
     - Bank 1A's write enable reached its pin with a 0.79 ns slew at the slow corner (limit
       0.595 ns). Synthesis had merged the equal write-enable and request registers of the four
       bank pairs (41 flops), so one register drove pins of two pairs 418 um apart.
     - high
     - Synthesis keeps every register of each bank pair (``flow/synth_keep.tcl``), so that each
       pair's pin registers stand in its own channel.
     - Sign-off on ``rels``: no pin over its slew or capacitance limit in either mode at any
       corner (worst slew 0.522 ns of 0.595 at slow, on C1's address), and bank 1A's write enable
       well inside its limit
   * - Q3
     - C0's data output 17 drove 64.07 fF (limit 64 fF). Its capture register stood about 200 um
       into the solver, behind two wire buffers.
     - high
     - The floorplan places every cell on a net of one C memory's pins in the rows below the
       memory at its pin's x, capture registers first.
     - Sign-off on ``rels``: the worst SRAM data output drives 22.6 fF of its 64 fF at slow (C1's
       output 49)
   * - Q4
     - The third repair round of ``r1`` started from -0.884 ns on scan-enable pins, which neither
       mode times at the functional period: functional mode holds ``scan_en`` low, and shift mode
       times it at 20 ns. With the flow's setup from ``scan_en`` then set false, nothing sized the
       scan enable tree, and the rebuild's first sign-off (``relf``) read shift-mode setup of
       -10.54 ns on 3,468 scan-enable pins, behind a chain of 35 ``buf_1`` from fanout repair.
     - medium
     - The flow leaves ``scan_en`` free for hold repair and sets its setup false in its own
       constraints only (the ``DBF_SCAN_FREE`` branch), so repair at the functional period no
       longer chases it. A last route stage (``ROUTE_REPAIR_STEPS=scan``) gives ``scan_en`` the shift
       mode's budget (two functional periods less the port delay, 11.4 ns against the shift mode's
       12 ns) and repairs setup: 325 buffers of the tree resized.
     - Sign-off on ``relf`` read shift-mode setup of -10.54 ns from ``scan_en``, and on ``rels``
       +0.572 ns, with hold in both modes met
   * - Q5
     - One flow gave three layouts (``f3ru``, ``f4rrr``, ``r1rrr``). Rounds had been run by hand at
       other thread counts, and two clean checkouts at six threads placed every cell differently:
       global placement's initial solve sums in parallel in a varying order. The GDS also carries
       the time of writing.
     - high
     - ``FLOW_THREADS`` is fixed at six, global placement runs on one thread, the GDS header dates
       are cleared, and ``make signoff`` runs every round.
     - Two clean checkouts built every stage with the same database digest and every run with the
       same GDS digest, ``relf`` and ``rele`` included (``runs/release_1_0_1.rst``)
   * - Q6
     - The view SDCs sourced the sign-off command's Tcl file and took every port budget from one of
       its procedures, so an integrator's STA could read neither.
     - high
     - ``make views`` writes stand-alone view SDCs with the reference register resolved for the
       revision and mode. The views check loads nothing of the sign-off command and fails on a
       view SDC that names a file outside the views.
     - ``make check-views`` on both revisions of the rebuild. The self-test's planted SDC that
       sources the sign-off procedure fails
   * - Q7
     - The views carried functional mode only, while the top level times scan shift too.
     - medium
     - Shift-mode Liberty at the slow and fast corners, compared by the views check with the flat
       block in shift mode.
     - ``make check-views`` on both revisions, and the self-test's dropped shift arc and missing
       shift view, which fail
   * - Q8
     - Revision B's beam outputs held +0.022 ns at the slow corner. The ECO moved the port flops
       and port buffers to the window but left the base's repeaters on the way to the old east
       pins, so each path ran about 800 um east and back (2 mm of wire, a ``sdfrbpq_1`` driving
       258 fF).
     - medium
     - The ECO moves each repeater between a port flop and its port buffer onto the line between
       them, with the antenna diodes of those nets.
     - Trial ``b1`` on ``f3ru``: beam outputs +1.692 ns. Release run ``rele`` on ``rels``: beam outputs
       +1.771 ns and ``beam_ready`` +0.097 ns at slow, after the ECO's repair was also freed from the
       cell footprint (a first ``rele`` missed ``beam_ready`` by 0.026 ns)
   * - Q9
     - The README listed the kit's extra DRC rules as not run, while whole runs without
       ``--release`` had applied them, and metal density was not addressed.
     - low
     - The release record gives, for each released GDS, the rule sets that its whole run applied
       and their result. Metal density is checked after fill at the top level, and the integration
       notes give the block's own density per layer as the top's input.
     - The record of release 1.0.1 gives, for ``rels`` and ``rele``, the whole runs that applied the
       main and extra rule sets (862 rules, no violation); the integration notes give the block's
       density per layer (``make density``)
   * - Q10
     - After three repair rounds of the rebuild, C0's write data bit 63 still reached its pin at
       0.60 ns (limit 0.595 ns) from an ``o21ai_1`` about 60 um away. The kit has no stronger
       ``o21ai``, and repair's sizing of the gates before it took the slew no lower.
     - medium
     - A last route stage (``ROUTE_REPAIR_STEPS=pins``) puts a ``sg13g2_buf_4`` beside each load pin
       that is over its slew limit behind a gate with no stronger size, and changes nothing else.
     - Run ``relf``: one pin buffered, no slew or capacitance pin over on the flow's extraction, and
       sign-off's electrical check on ``rels`` with no pin over
   * - Q11
     - The views check's netlist session read ``beam_ready`` 161 ps slower than the flat block on
       ``rels``, so the check and sign-off's fault that runs it failed. The view netlist was the
       flow's final netlist, which leaves out the 1,332 antenna diodes that the SPEF names, and the
       SPEF's wire trees lost those pins.
     - medium
     - ``make views`` writes the view netlist from the database with the diodes, and the check writes
       the run's netlist the same way when the views hold none.
     - ``make check-views`` on the committed views of ``rels``: every port group within 0.0 ps of the
       flat block in the netlist session; sign-off's views fault on ``rels``
   * - Q12
     - Clean CI placements failed the floorplan check on ``u_weights.wdata_q[19]``, 280 um outside
       W1's pin channel, and on a ``mux2_1`` 370 um outside it. The register is W's shared write
       data, which the floorplan leaves to placement, but repair had buffered its net so that it
       drove W1's pin alone. The mux is logic, while the rule names registers and ties only.
     - low
     - The check holds registers and ties alone to the channel, as its rule says, and leaves out a
       register whose output still reaches the other memory through repair's buffers.
     - The failing CI placement passes, ``rels`` passes, and the check's twelve negative cases still
       fail (``make selftest-floorplan``)

Release 1.1
-----------

Release 1.1 recovers power on the ``workload`` run at the typical corner. Each RTL change acts on a
line of the power table of release 1.0.1 (``runs/power_rels.txt``) and is recorded in the
specification. Rows 15 to 19 are those of the plan's review for this release, with the changes as
built and their tests. Rows P1 to P7 are the findings of a fresh reviewer, and rows P8 to P10 our
own findings on the way. The reviewer read the changes as
written, compared port traces of the base and the changed RTL at two and four lanes (random
asynchronous resets, ``scan_mode`` high, decimations 0 to 3, cycle for cycle identical) and found
no functional fault. Figures of runs are from ``rel``, ``rels`` and ``relt`` of release 1.1 (the
record of release 1.1 in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 15
     - The first plan read only the banks that the lanes use in each beamforming cycle. The RTL
       already reads each bank once a gate and holds the word for the gate's 16 cycles, so reads
       a cycle would raise the count, and a hold mux would sit in the 1 ns path from the macro.
     - high
     - Beamforming is unchanged. In covariance the sequencer registers a read mask a pair
       (``sample_read``) with the request, from the round counter through the term's channel table
       (``round_pairs``). Beamforming's gate issue sets all four bits.
     - The locked testbench's twelve runs at two lanes, bit-exact (sign-off bench). ``make lanes4``:
       the ``workload`` run at four lanes against the model. ``make read-counts``: bank reads per
       block fell from 5,632 to 3,392 at two lanes and from 3,328 to 2,624 at four
       (``runs/read_counts.txt``)
   * - 16
     - C0 and C1 are already requested only in cycles that access them.
     - medium
     - Dropped.
     - The power table by memory: C0 and C1 took 0.65 mW on release 1.0.1's ``rels``; the table after is in the record of release 1.1
   * - 17
     - A lane operand hold saved nothing on the workload, since a lane already stops without
       work, and it put a load-enable mux on the worst setup path (bank pair to lane operand).
     - high
     - Dropped. The lanes' hold registers (the products' last-term and drain stage) have a clock
       gate instead, which adds nothing to the operand path.
     - Worst setup path at slow on ``rels``: +0.222 ns from bank pair 2's half select register to lane 0's operand register, the same kind of path as in release 1.0.1 (+0.212 ns)
   * - 18
     - A request by beam group breaks four lanes, where lanes 2 and 3 take beams 2 and 3 from W1
       in every step while the group bit stays 0.
     - high
     - The weight memories read by group at two lanes (``dbf_weights`` with ``LANES``,
       ``read_group``). The sequencer registers the group bit (``weight_group_q``) in the issuing
       step beside the weight channel. At four lanes both memories are requested.
     - The locked testbench at two lanes and ``make lanes4``. W reads per block fell from 8,192 to
       4,096 at two lanes and stay at 4,096 at four (``runs/read_counts.txt``).
       ``make lanes4-selftest``: the run fails when the override leaves two lanes
   * - 19
     - Gating groups that share one decoded enable picked the port registers, whose enables are
       on in nearly every cycle, and a gate on ``out_q`` would re-clock revision B's worst path.
     - high
     - Gates only on the groups in the specification's clock gate table (memory captures, bank
       write data, steering assembly, output ring entries, W write data, staged and captured
       settings, lane hold registers), 31 gates over 1,730 registers. Port registers and the DAC
       pipe stay ungated. Every gated register keeps its load enable, because ``scan_mode`` opens
       every gate.
     - The power tables before and after (``runs/``). Revision B's beam outputs on the new base:
       revision B on ``relt``, in the record of release 1.1
   * - P1
     - The capture registers now sit behind their own gates, so the read path's skew is no longer
       fixed by sharing the macro's leaf. A capture leaf earlier than the macro's clock would cut
       the 1 ns read path.
     - medium
     - The macro's clock pin joins an ungated leaf beside it. Sign-off's setup check covers the
       paths from the macro to its capture registers and from them to the lanes.
     - Worst macro-to-capture path at slow on ``rels``: +0.529 ns (bank 3A to its capture register). ``make clock-check``
       counts the gated branches in the skew (insertion 2.923 ns and skew 0.447 ns at slow)
   * - P2
     - The SRAM clock step prefers one of the macro's own pin registers with no limit on distance.
     - medium
     - The step logs each partner register and its distance (``FLW-0944``).
     - ``rel``: 14 to 39 um for all twelve macros
   * - P3
     - The pin buffer stage skipped clock gates by instance name only, and the new gates have
       other names.
     - low
     - It skips drivers by cell type (clock gate, buffer and inverter cells).
     - Pin stage ``relf`` of release 1.1: no buffer on a gate's output (it buffered two of C0's input pins and no gate output)
   * - P4
     - The specification said that every gate's enable comes from a register. Only the memory
       capture gates have a registered enable. The others decode it in the same cycle from
       registers (a write strobe, a beat taken, a ring pointer compare).
     - low
     - The specification's table names each enable as built. The gate cell latches its enable,
       so an enable path is an ordinary setup check to the cell's ``GATE`` pin at the clock edge.
     - Sign-off setup at slow on ``rels``, which times every ``GATE`` pin (worst +0.376 ns, at the gate of output ring entry 7)
   * - P5
     - Verilator warns MULTIDRIVEN on ``ring_q`` and the captured settings, which are written per
       entry from one ``always_ff`` block each.
     - low
     - Not changed. The code is legal SystemVerilog, each element has exactly one driver, and the
       bench and the four-lane run pass.
     - Listed as open in the README
   * - P6
     - Synthesis could merge the write gates of bank pairs 0 and 1, or 2 and 3, whose enables are
       equal, and one gate would then drive registers across two pairs.
     - low
     - The flow's synthesis keeps them apart (the bank pairs' registers are kept apart since
       release 1.0.1).
     - Final netlist of ``rels``: 34 clock gate cells, one for each instance in the
       RTL
   * - P7
     - The W group is read even when both of its beams are disabled, and the settings gate also
       opens on START and steering beats.
     - low
     - Not changed. The saving is small on the workload (all four beams on, settings taken once a
       run) and each would add decode to the issuing step.
     - None
   * - P8
     - The floorplan check's W channel rule matched ``sg13g2_dl`` for latches, which also matched
       the ``dlygate`` hold cells. Hold repair after the tree put four on W1's write-data pins
       outside its channel, and the check failed on ``rel``'s tree database.
     - low
     - The rule names latches as ``dlh`` and ``dll``.
     - ``make check-floorplan`` on ``rel``'s tree database passes, and the twelve negative cases
       fail as before (``make selftest-floorplan``)
   * - P9
     - A second clean checkout of the same commit gave another placement, whose detailed placement
       stopped on four overlaps (DPL-0033). The floorplan's tie sharing destroys freed ties in the
       order of their handles, which follows memory addresses, and repair then sized four FIRM
       ``nor2b_1`` cells in the bank channels across their one free site.
     - medium
     - A step before detailed placement releases both cells of a FIRM overlap. Since release
       1.2.1, tie sharing destroys the freed ties in the order of their names (row S1).
     - The second checkout's placement legalizes with the step (eight cells released), and on
       ``rel``'s placement it releases none and the database is unchanged. The name order: row S1
   * - P10
     - Sign-off on ``rels`` failed fanout on the roots of C0's and C1's capture trees (11 and 12
       loads, limit 8), and parasitics, IR and power on a net ``pinbuf26507`` of the pin stage,
       which carried the name of another buffer.
     - high
     - A last stage on the routed database (``relt``) puts a second buffer on the same input for
       the far half of such a driver's loads, and renames a net that carries an instance's name.
     - Sign-off on ``relt``

Release 1.2.1
-------------

A clean-checkout ``make signoff`` of release 1.2 (commit d31b0ef) on two other machines failed
three items that the pending list does not hold. Release 1.2.1 has the RTL, constraints and
floorplan of release 1.2, and the flow changes below. Its runs are recorded in
``runs/release_1_2_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The rebuilt layout was not the recorded one: the record check read 11,784 excepted endpoints
       against 11,780 and 59.401 mW against 57.958 mW, and sign-off's ``moved_view_pin`` fault
       found the views check failing without the fault, since the committed views were those of
       another layout. The floorplan's tie sharing destroyed the freed tie cells in the order of
       their Tcl handles, which follow memory addresses, and the database reuses the entries that
       they free, so every later stage saw its instances in another order.
     - high
     - Tie sharing destroys the freed tie cells in the order of their names
       (``flow/tie_share.tcl``). The record, the views and revision B's frozen list are those of
       the layout that ``make signoff`` now builds.
     - Two clean checkouts in folders of different names built the same databases, byte for
       byte, at every stage from synthesis to ``r121bt``, and the same GDS and parasitics (the
       SPEF's date line aside). The second
       checkout's ``make signoff`` passed the record (11,756 excepted endpoints, 57.218 mW) and the
       ``moved_view_pin`` fault on ``r121bt`` (``runs/release_1_2_1.rst``)
   * - S2
     - Sign-off on the first ``r121bt`` failed electrical on one pin at the slow corner in both
       modes: C0's ``A_ADDR[5]`` at 0.626 ns against its limit of 0.595 ns. The pin stage had
       buffered ``A_ADDR[0]``, ``[1]`` and ``[3]`` of the same memory, and the later stages repair
       no slew.
     - high
     - The clock stage, the last on the routed database, buffers the load pins still over their
       slew limit as the pin stage does, ahead of its clock driver split, and renames a clashing
       net after them.
     - The clock stage of ``r121bt`` buffered ``A_ADDR[5]``. Sign-off's electrical check on
       ``r121bt`` passed 19 of 19 items
   * - S3
     - In the clean checkout's ``make signoff``, revision B's ECO step failed: under the sign-off
       steps' ``make -j2`` the flow's GDS merge started before its report had written the DEF,
       since the two flow targets, named in one make call, do not depend on each other. Releases
       1.1 and 1.2 had made the ECO before their steps, so it was kept and the race did not show.
     - high
     - The ECO and the repair stages run the report and the GDS merge as two make calls.
     - ``make signoff-eco-steps`` in the same checkout: the ECO passed and built the same
       ``r121be`` as the first checkout, and its nine steps passed (``runs/release_1_2_1.rst``)

Change to two lanes
-------------------

The change from four lanes to two was reviewed in the same way, from the requirements and the
changed plan alone. It was checked against the outline refit for two lanes: a die of 2,352.96 by
1,470.42 um and a core of 4,824 sites by 383 rows (2,315.52 by 1,447.74 um) from (18.72, 11.34),
with the bank row unchanged and centred, the W and C rows from the west edge with the 170.24 um
window, and the band between the bank row and the C row shared equally by the lane band and the
solver band.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 11
     - The bank row, centred in the new core, starts at x = 386.40, but the TopMetal1 grid keeps
       its first VDD strap at x = 86.60, since the core corner did not move. The VDD straps then
       fall 48.2 and 117.8 um into every bank. Bank B's pin-side VDD segment (the 38.8 um nearest
       its pins) gets no strap, and bank A's gets one 1 um from the macro edge. The grid check
       tests only the pitch, so it passes this grid.
     - high
     - No change to the grid. The power grid script already takes the strap phase from the bank
       row, with a VDD strap 26.6 um into bank A of pair 0 and the others whole pitches from it.
       In the refit floorplan the row starts at x = 385.92 (386.40 above comes from rounded
       figures), and the first VDD strap is at x = 64.52. The fault was in the floorplan section,
       which still gave x = 86.60. It now states the rule and gives 64.52. The grid check still
       tests the strap width and pitch only.
     - Floorplan check on the refit placed database (run ``t1``: grid PASS). Sign-off grid, LVS
       and static IR on the routed two-lane runs ``t3q`` and ``f3ru`` (grid, LVS and IR pass)
   * - 12
     - With beam_ready held low, the beamformer is to stop at a gate boundary "when its output
       buffer is full". At two lanes a gate's beams reach the buffer in two pairs, the second
       after the next gate has started, so beats of the gate just ended are still in flight at
       every boundary. With one free place at a boundary the next gate issues, and six or more
       beats then arrive for that place. The interface page gives neither the buffer depth nor
       the stop rule, so the testbench cannot check it.
     - medium
     - The RTL already counts the beats of gates already issued (``credit_ok``, ``credit_spare``
       and ``ring_space``). The buffer holds 10 beats (an eight-beat ring and the two skid
       registers). A beat is owed from the issue of its gate until it is taken. A gate issues only
       while at most 10 beats are owed, and its second pair of beams waits under the same rule. A
       beam that finds the ring full waits in its lane. The interface page now states the depth
       and the rule as seen at the ports. With ``beam_ready`` low the block stops within one gate,
       with at most 12 beats formed and not taken.
     - ``backpressure``: five blocks at full input rate with settings and steering changed on the
       way, while ``beam_ready`` alternates between low stretches of 500 to 6,000 cycles and
       stretches of 200 to 3,200 cycles in which it is high seven cycles in eight at random. Every
       beat is checked in order against the model, a waiting beat must not change, and a watchdog
       fails the run after 40,000 cycles without progress. The bench does not count the beats
       held during a stall
   * - 13
     - The integration notes still give the block as 2,437.44 by 1,523.34 um and ask the top level
       for VDD feeds at y = 50 to 1,250 and VSS feeds at 150 to 1,150. The floorplan's drop
       derivation takes VDD to 1,450 and VSS to 1,550, which lies outside the 1,470.42 um die.
       With the integration notes' feeds the VSS straps run 309 um past their last feed instead
       of 200 um, and that term of the drop grows from 0.66 to 1.6 mV.
     - low
     - The integration notes give the refit outline (die 2,352.96 x 1,470.42 um, core 2,315.52 x
       1,447.74 um from (18.72, 11.34)) and one list of feed points. VDD has 264, on the TopMetal1
       straps at x = 64.52 + k x 69.60 up to 2,291.72 and y = 50, 250, ... 1,450. VSS has 231, at
       x = 99.32 + k x 69.60 up to 2,326.52 and y = 150, 350, ... 1,350. ``make power-sources``
       writes sign-off's sources from the floorplan database, and they match the list. The
       floorplan's drop derivation uses the same feeds, where the longest strap end is 150 um
       (0.37 mV).
     - Sign-off static IR with its sources at exactly those crossings, on the routed two-lane run
       ``f3ru`` (0.198% VDD, 0.205% VSS). With the turned W memories the grid has five more straps,
       so the sources are now 280 for VDD and 252 for VSS, written by ``make power-sources`` from
       the floorplan database of the turned-W floorplan, whose grid is that of ``f3``
   * - 14
     - The solver section calls 1,000 cycles the specification's target. The specification's
       limit is 1,100 cycles from a block's last training snapshot to its weights, which is the
       status field C = S + 3. The 1,000 cycles are the plan's own budget for S (finding 7).
     - low
     - The solver section now calls 1,000 cycles from start to done (S, 951 used) the design's
       own budget, and 1,100 cycles the specification's limit on the status field C, which reads
       954 at two lanes, 146 inside it. The plan's workload entry no longer calls 1,100 the
       solver's budget.
     - ``workload``, ``FIGURE solver_cycles`` of at most 1,100 (954 in the bench's workload run)
   * - 15
     - The data flow section says that processing of one block must end before the next block has
       arrived. At two lanes this fails for any D = 4 input above 5.76 MS/s. At 8 MS/s a block
       arrives every 4,480 cycles and takes 6,221, and the interface page holds such input off.
     - low
     - The data flow section now gives the condition for the supported rate. Up to that rate a
       block's processing ends before the next block has arrived, and above it (8 MS/s, for
       example) sample beats are held off with ``elem_ready`` low and none is lost. The interface
       page gives the outcome of faster input.
     - ``backpressure`` at full input rate, with no beat lost, and ``decimation``, whose input is
       held off at D = 1 and D = 2

The other areas held. The covariance pass makes 18 rounds of 64 reads, writes two C0 terms a round
while the next round runs, and drains two terms before the solver starts. In beamforming the banks
are read once a gate while ingest writes the other half, and W0 and W1 are read in every cycle,
with no solver write outside the solve. The cycle table gives 5,267 + C, which is 6,221 cycles at
S = 951 and 6,367 with C at its limit of 1,100, both within 6,374, and its formula matches every
decimation in the table. The rates follow from 140 MHz x 256 / N (5.62 MS/s at the goal, 5.76 MS/s
at S = 951 and D = 4), and the workload's 24.87 cycles a snapshot is the 6,367-cycle block. The core
holds (972,000 + 768,760) um2 at 51.9%, and the die is 1.600:1. With W0 and W1 at y = 994.14 the
lane band and the solver band each keep about 745,000 um2 clear of keep-outs. The 972,000 um2 of
cells over the 1.60 mm2 clear above the bank row is 61%, as for run ``m3``'s cells in the four-lane
outline. The solver band keeps its contents and nearly its area, while the lane band loses two lanes.
The west edge carries 227 pins (4.66 and 3.37 um apart) and the east 166 (8.77 um for the beam
pins), and revision B puts 38 pins in the 166 um usable window, all far above the 0.48 um track
pitch. The window ends 203 um west of the die's middle, and ``clk`` at x = 1,176.48 stays in the
centre pair gap (1,131.58 to 1,221.60).
