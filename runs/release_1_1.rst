Release 1.1: power recovery
===========================

Release 1.1 takes the workload power at the typical corner from 80.44 mW (release 1.0.1, run
``rels`` of that release) to 58.17 mW on the base ``relt``, against a target of at most 72.7 mW,
with the outputs of the locked testbench bit-exact. ``make signoff`` built the base through
``rels`` in the clean checkout ``rebuild_c`` (commit 9858aa0 for the layout stages). Sign-off on
``rels`` then found a fanout and a naming fault (below), and the clock stage ``relt`` that repairs
them, revision B ``rele`` on it, the views, the frozen list and the record were made in the same
checkout with the make targets that ``make signoff`` runs, at commits 24f06ff to 14385a7. Every
figure below names its run.

RTL changes and what they act on
--------------------------------

Each change acts on a line of the power table of release 1.0.1 (``runs/power_rels.txt``, made by
``make power-table`` from sign-off's per-instance power on ``rels``). That table gave the clock
network 27.13 mW and the registers 24.37 mW of 80.44, so most of the saving had to come from
clock edges that reach registers which load nothing.

======================================= ============================ ==========================
Change                                  Table line                   Effect on the workload
======================================= ============================ ==========================
W read by beam group (W0 for beams 0    W0 and W1, 5.92 mW          W reads per block 8,192 to
and 1, W1 for beams 2 and 3)                                         4,096
Covariance bank read mask per pair      Sample banks, 4.99 mW       Bank reads per block 5,632
                                                                     to 3,392
31 clock gates on register groups       Clock network 27.13 mW,     1,730 registers clocked
(memory captures, write data, settings, registers 24.37 mW          only when they load
assembly, ring entries, lane holds)
======================================= ============================ ==========================

The access counts come from ``make read-counts`` (``runs/read_counts.txt``), which runs the
testbench's ``workload`` in Verilator on the release 1.0.1 RTL and on this one and counts the
macro enables at every clock edge. The same run gives each gate's duty: the W captures open in
26.7% of the cycles, the bank captures in 4 to 7%, C0 and C1 in about 4.3%, the bank write data in
3.3%, the ring entries in 1.7% each, the lane holds in 13.8%, and the settings, assembly and
captured sets in under 0.1%.

Power before and after
----------------------

Sign-off's power of ``relt`` on the workload at the typical corner is 58.17 mW, 27.7% under release
1.0.1's 80.44 mW and 14.5 mW under the target. ``make power-table`` split both runs by class
(``runs/power_rels.txt`` before, ``runs/power_relt.txt`` after), each held to sign-off's total
with no difference::

   class                    release 1.0.1 (rels)   release 1.1 (relt)   saving, mW   change
   clock network                   27.13                 17.85              9.28       clock gates
   registers                       24.37                 16.29              8.08       clock gates
   combinational logic             17.37                 16.87              0.50
   W0 and W1                        5.92                  3.02              2.90       W read by group
   sample banks                     4.99                  3.47              1.52       bank read mask
   C0 and C1                        0.65                  0.65              0.00
   leakage                          0.02                  0.02              0.00
   total                           80.44                 58.17             22.27

The macro lines move only with their own change, so their savings belong to it. The clock network
and the registers both fall with the gates: the gated branches stop switching their buffers and
the registers' clock pins. By unit the gates show where they sit: ``u_weights`` fell from 7.40 to
3.57 mW (W reads and the 128 capture registers), the four bank pairs from 9.86 to 5.61 mW,
``u_formatter`` from 2.13 to 0.79 mW (ring entries) and ``u_ingest`` from 5.93 to 3.99 mW
(settings, assembly and captured sets). The lanes fell from 15.81 to 14.71 mW, the DAC pipe,
which has no gate, stayed at about 6 mW. Sign-off's own split reads clock 17.86, sequential
15.81, combinational 17.37 and macros 7.14 mW. The power on ``rel`` before route repair read
57.99 mW.

Nothing else in the table was changed. The largest lines left are the tree itself and the lanes'
logic, which work in every cycle of a block, and the DAC pipe, which must stay ungated.

Clock tree with 34 gates
------------------------

The tree builder puts the clock gates on a tree of their own and balances it against the register
tree. With its default clustering of four gates over up to 1.6 mm, run ``p1`` of the working
checkout clocked a gate 2.46 ns after the root and its registers at 3.32 ns, and the leaf balancing
then added 647 delay buffers. Clusters of at most 60 um (``CTS_ARGS``) brought every gated group
within 2.55 to 2.95 ns with 64 delay buffers.

The solver's branch sets the tree's latency. Its gate drives 2,907 registers through ten buffer
levels (1.5 ns at the slow corner), and the builder delayed every other branch to it with 39 delay
buffers: seven at the root of the register tree and the rest in the gate tree. On ``rel``'s tree
database the leaves spread from 2.86 to 3.27 ns on placement parasitics, and ``make clock-check``
on the global-route database read an insertion delay of 3.085 ns against the limit of 3.0 ns. The
routed database with extracted parasitics read 2.933 ns and a skew of 0.516 ns at the slow corner.
The route stages' leaf repair delayed 42 early leaves in ``relr``, and ``rels`` read 2.923 ns and
0.447 ns.

A trial fed the solver's gate by its own chain of three buffers from the clock pin and removed the
39 delay buffers (run ``c2`` from ``rel``'s placement, branch ``solver-root``). The latest leaf came
down to 2.89 ns on placement parasitics, but the leaf balancing then added 1,280 delay buffers
against 294, which costs clock power, and the W write data's gated branch stayed 0.2 ns later than
the rest. It was not taken, since the routed tree of ``rel`` met the limit. A shallower solver branch needs its registers split over more than
one gate.

Placement repeatability
-----------------------

A second clean checkout of the same commit (``rebuild_d``, built side by side with the release
checkout) gave another database from the floorplan's tapcell stage on, while the DEF of the two
databases was the same, and its detailed placement then stopped on four overlaps (DPL-0033). The
causes were two:

* The floorplan's tie sharing destroys the tie cells it frees in the order of their sorted Tcl
  handles, which name the objects' addresses. Each run therefore left another order of free
  entries in the database, and global placement saw the instances in another order. Sorting by
  name makes two floorplan runs equal (branch ``tie-order``, commit deb4643). It is not in release
  1.1, because it moves every later stage of the signed-off layout.
* In the bank channels the floorplan places the pin cells FIRM, one site apart. Repair after global
  placement sized four ``nor2b_1`` cells up to ``nor2b_2``, two sites wider, and the legalizer does
  not move FIRM cells. A step before detailed placement now releases both cells of any FIRM overlap
  (``flow/detail_place_prepare.tcl``). The second checkout's placement then legalizes, and on
  ``rel``'s placement the step releases nothing and the database stays the same (digest
  fecc0dc96c12 in both).

Floorplan check
---------------

The W channel rule of the floorplan check matched ``sg13g2_dl`` to include latches, which also
matched the ``dlygate`` hold cells. Hold repair after the tree put four of them on W1's write-data
pins, 50 to 75 um west of its channel, and the check failed on ``rel``'s tree database. The rule now
names latches as ``dlh`` and ``dll``, the tree database passes, and the twelve negative cases fail as
before.

Routed timing against global route
----------------------------------

Global-route repair ended with setup met at +0.124 ns (repair's margin 0.1 ns), and the routed
database read -0.031 ns with extracted parasitics on two endpoints and -0.019 ns of hold on 100.
The difference of 0.155 ns is within the 0.2 ns that the fitted wire parasitics of release 1.0.1
aim at, and one repair round closed both.

Stages
------

The layout stages ran in the clean checkout ``rebuild_c`` on six threads, while other runs shared
the machine. Times are wall-clock minutes, and slacks are those that each next stage read on the
extracted parasitics of the run before it, with the flow's functional constraints::

   stage                           minutes   setup (slow)   hold (fast)   repaired
   synthesis to floorplan                1
   3_3_place_gp (one thread)            12
   4_1_cts                               4
   5_1_grt                              11   +0.124 after global-route repair
   5_2_route (with two antenna passes)  92
   rel, extracted                            -0.031 (2)     -0.019 (100)
   relr (round 1)                       36   +0.168         +0.036         2 slew pins
   relrr (round 2)                      32   +0.231         +0.034         2 slew pins
   relrrr (round 3)                     20   +0.227         +0.031         2 slew pins
   relf (pin buffers)                   20                                 C0 A_ADDR[3], A_DIN[63]
   rels (scan enable tree)              40   shift mode -11.068 to +0.043, 383 cells resized
   relt (clock stage)                   25   two clock roots split, one net renamed

Each repair round met setup and hold, and each left the same two slew pins, which the pin stage
buffers, as in release 1.0.1. GDS digests (SHA-256, first 16 hex digits): ``rel`` 2d64e2be149ca6de,
``relr`` ffc3719bb6a63296, ``relrrr`` 29a944a10c33b6d0, ``relf`` e958d897bcb7202a, ``rels``
e52cc9b936286b81, ``relt`` 515dc6d9cf222072.

The clock stage ``relt`` split the roots of C0's and C1's capture trees (11 loads into 6 and 5, and 12
into 6 and 6, the second half on a new buffer) and renamed ``pinbuf26507``, and rerouted 59 nets. The second
buffer loads the gate's output more, so the insertion delay rose from 2.923 to 2.970 ns and hold at
the fast corner fell from +0.045 to +0.009 ns; both still meet their limits.

Sign-off
--------

Sign-off on ``rels`` (its timing, layout and power groups) passed setup (+0.222 ns), hold
(+0.045 ns), clock slew (74.7 ps at the register pins), slew and capacitance, and failed fanout on
C0's and C1's capture tree roots and parasitics, IR and power on ``pinbuf26507``, a net of the pin
stage that carried the name of another buffer (row P10 of the review).

``signoff run --record`` on the same groups passed 16 checks on ``relt`` and 17 on ``rele`` (with
``frozen``), and wrote the record::

   figure                 relt        rele
   setup, slow (ns)       +0.224      +0.217 (beam_ready; beam outputs +1.706)
   hold, fast (ns)        +0.009      +0.006
   shift setup (ns)       +0.494
   clock slew (ps)        74.7        74.7
   IR drop                0.248%
   power (mW)             58.17       58.10
   cells changed                      148 of 66,977 (limit 2,679)

``make clock-check`` on ``relt`` passed (insertion 2.970 ns, skew 0.494 ns at slow). Revision B
keeps its beam output margin (+1.706 ns against +1.771 ns in release 1.0.1).

``make signoff-steps`` at commit 327bd7f, in the same checkout, passed all 14 steps: revision B's
ECO, its equivalence and frozen-list check, and on each revision the whole sign-off run, the
four-state run, the clock check, the scan flush, the floorplan check (base) and the view check.
Both whole runs end SIGNOFF OPEN, with 31 checks passed and mutants open on its pending row
(``runs/signoff_1_1.txt``)::

   SIGNOFF OPEN dbf (not signed off): 31 passed; open: mutants; not applicable: frozen, levels
   SIGNOFF OPEN dbf_eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults
   make signoff: 0 of 14 steps failed (base relt, revision B rele)

DRC took about 65 minutes of each run. The figures of these runs equal the recorded ones above, and
revision B's shift-mode setup reads +0.503 ns.

What failed or went unchecked
-----------------------------

* Mutants stay under the bar (25 of 30, against 26) and are listed as a pending 'tool:' row with
  each survivor's reason. The mutant run decides none of the five survivors (each proof ends with
  an empty log under its 20-second CPU limit), so release 1.1 is SIGNOFF OPEN, not SIGNOFF PASS.
  Our own proofs show survivors 25 and 31 equivalent (``make norm-fixed-proof``, ``make
  row-unit-proof``). Survivors 4 and 10 change only clock edges and are caught by ``make gates``,
  and survivor 26 needs an alignment shift above 63, where ``make align-reach`` reached 30.
* The placement of a fresh run is not repeatable until the tie order fix of branch ``tie-order``
  is taken, and the pin stage still names nets and buffers from separate counts.
* ``relt`` was made by ``make route-repair`` in the release checkout, not by an uninterrupted
  ``make signoff``, which now ends with that stage.
