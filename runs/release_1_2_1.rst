Release 1.2.1
=============

Release 1.2.1 has the RTL, constraints, floorplan and testbench of release 1.2. It changes three
steps of the flow so that ``make signoff`` in a clean checkout builds the layout that the record,
the views and revision B's frozen list describe, and runs to its end. Its base is ``r121bt`` and its revision B
``r121be``. The rows of the design review are S1 to S3 (its section "Release 1.2.1").

What release 1.2 left
---------------------

``make signoff`` in a clean checkout of release 1.2 (commit d31b0ef) on two other machines failed
three items that the pending list does not hold:

* ``dbf:record:excepted_endpoints``: 11,784, recorded as 11,780;
* ``dbf:record:power_mw``: 59.401 mW, recorded as 57.958 mW (within 1.16);
* ``dbf:faults:moved_view_pin``: the views check failed without the fault
  (``scripts/views.mk``, ``check-views``).

Each shows a layout other than the recorded one: the committed views and the record were written
from ``r12bt`` as built in the release checkout, and the views check compares the committed views
with the rebuilt block. The floorplan's tie sharing (``flow/tie_share.tcl``) destroyed the tie cells
that it freed in the order of their sorted Tcl handles, which name memory addresses. The database
reuses the entries that a destroyed instance frees, so each run put its later instances in another
order, and every stage from the tap cells on saw a different database.

Changes
-------

**Tie order.** Tie sharing destroys the freed tie cells in the order of their names.

**Slew at the last stage.** On the first ``r121bt``, built before this change, sign-off failed
electrical on one pin at the slow corner in both modes: C0's ``u_cov0.u_macro/A_ADDR[5]`` at
0.626 ns against its limit of 0.595 ns. The pin stage (``r121bf``) had buffered ``A_ADDR[0]``,
``[1]`` and ``[3]`` of the same memory, and the scan and clock stages after it counted one slew
miss and repaired none. The clock stage, the last on the routed database, now buffers the load
pins still over their slew limit as the pin stage does (``flow/pin_buffers.tcl``), before it splits
the clock drivers, since ``insert_buffer`` stopped with EST-0104 when it came after the split. It
renames a net that carries an instance's name after them. On ``r121bt`` it buffered ``A_ADDR[5]``
and renamed no net of its own buffer.

**Report and GDS merge.** The repair stages and revision B's ECO run the flow's report, which
writes the DEF, and the GDS merge, which reads it, as two make calls (under Sign-off below).

Layouts
-------

Two clean clones of commit f19b4c2, ``rb121a`` and ``rb121b`` (folders of different names outside
the repository), ran ``make signoff`` side by side on this machine, ``rb121b`` at the lowest
priority. ``rb121a`` was stopped at its sign-off steps, and its clock stage was run again with
``make route-repair RUN=r121bt REPAIR_SOURCE=r121bs ROUTE_REPAIR_STEPS=clock`` at commit 7c4b2bd,
which holds both changes. ``rb121b`` was moved to that commit during its scan stage, so its clock
stage ran the same script; the commits between change nothing else that the layout stages read.
Times are wall-clock minutes of ``rb121a`` on twelve threads, with ``rb121b`` and a CI run beside
it. Each row's slacks are those that the next stage read on the row's extracted parasitics, with
the flow's functional constraints::

   stage                             minutes   setup (slow)   hold (fast)   repaired
   r121b: synthesis to floorplan          2
          3_3_place_gp                    6
          4_1_cts                         2
          5_1_grt                         4   +0.124 after global-route repair
          5_2_route                      27
          report, GDS and extraction      4
   r121b, extracted                           -0.124 (1)     -0.038 (69)    3 slew pins
   r121br (round 1)                      22   +0.202         +0.030         17 buffers, 8 resized, 32 drivers sized up, 10 hold buffers
   r121brr (round 2)                     20   +0.202         +0.028         5 buffers, 6 resized, 9 drivers sized up, 4 hold buffers
   r121brrr (round 3)                    15   +0.167         +0.028         3 buffers, 2 resized, 7 drivers sized up
   r121bf (pin buffers)                  10   -13.124 (shift budget)   +0.031   C0 A_ADDR[0], [1] and [3] buffered
   r121bs (scan enable tree)             21   +0.156         +0.039         shift budget -13.124 to +0.105, 432 cells resized
   r121bt (clock stage, run again)       15   +0.157         +0.024         C0 A_ADDR[5] buffered, three clock drivers split (sign-off's slacks)
   r121be (revision B on r121bt)         19   133 of 66,603 cells moved or resized

The routed database read 0.248 ns worse than global-route repair left it (+0.124 to -0.124 ns on
one endpoint), and the first round closed setup and hold. Every round found misses on the
extracted parasitics, so none kept its database. The clock stage split the roots of C1's and C0's
capture trees (12 loads into 6 and 6, 11 into 6 and 5) and of lane 1's hold register tree (16 into
8 and 8), and renamed the pin stage's nets ``pinbuf26251`` and ``pinbuf26252``, which carried the
names of instances.

The two clones' results were compared file by file with ``sha256sum`` for every stage from
``r121b`` to ``r121bt`` (322 files): the synthesised netlist, every database, SDC, netlist and
route guide, and the final GDS of each stage were byte for byte the same. The extracted parasitics
differed only in the SPEF's date line. The merged GDS, before its dates are cleared, differed at
every stage; for ``r121b`` and ``r121bt``, compared again after ``scripts/gds_timestamps.py``, only
in its dates, and the other stages' were not compared that way. GDS digests (SHA-256, first 16 hex
digits): ``r121b`` 220f67bb07c575cd, ``r121br`` 1298176376207d28, ``r121brr`` d34ee9d99b0a6b90, ``r121brrr``
65c7c6fd2135b973, ``r121bf`` 5f14cb04ec2455f7, ``r121bs`` 21a571a88dfed04a, ``r121bt``
28dc53fc32a695b2, ``r121be`` c5352b0f3e5b65b9. Both clones ran on one machine, so this shows the
flow repeatable across checkouts and folders, not across machines.

Record, views and frozen list
-----------------------------

In ``rb121a``, ``make eco BASE=r121bt RUN=r121be``, ``make views`` of both revisions and ``make
eco-frozen RUN=r121be`` wrote revision B, the views and the frozen list, and ``signoff run
--record`` with the timing, layout and size checks (and ``frozen`` on revision B) wrote
``runs/signoff.csv``. It passed 16 checks on ``r121bt`` and 17 on ``r121be``. These files were
committed at 4596f61::

   figure                 r12bt (1.2)   r121bt      r121be
   setup, slow (ns)       +0.236        +0.157      +0.147 (beam outputs +1.776)
   hold, fast (ns)        +0.011        +0.024      +0.024
   shift setup (ns)       +0.739        +0.640      +0.133
   clock slew (ps)        101.1         87.6        87.6
   IR drop                0.179%        0.238%      0.238%
   power (mW)             57.96         57.22       57.16
   cell area (um2)        998,900       996,010     996,030
   wire length (m)        4.117         4.125       4.076
   excepted endpoints     11,780        11,756      11,756
   cells changed                                    133 of 66,603 (limit 2,664)

Revision B's worst shift-mode setup path runs from ``scan_en`` to the scan enable of
``u_solver.pivot_row_im[123]`` (+0.133 ns), where the base's ends at
``u_solver.u_rsqrt.step_clear[12]`` (+0.640 ns); in release 1.2 the two read +0.733 and +0.739 ns.
Both revisions' shift SDCs give ``scan_en`` the same budget, and the cause of the difference was
not looked into. ``make clock-check`` on ``r121bt`` passed: insertion
delay 2.744 ns and skew 0.535 ns at slow, 1.769 and 0.345 ns at typical, 1.227 and 0.248 ns at
fast, against limits of 3.0 and 0.6 ns. The LEF abstract of ``r121bt`` differs from that of
``r12bt`` in its first comment line only, so every pin stands where it stood.

Sign-off
--------

``rb121b``'s ``make signoff`` ran its sign-off steps on the layouts that it had built, with the
record, views and frozen list of 4596f61 in its checkout (``runs/signoff_1_2_1.txt``). The base's
six steps passed. Its whole sign-off run read SIGNOFF OPEN with 30 checks passed and mutants open
(the same draw, 25 of 30), DRC (38 minutes), LVS, gate-level runs (24 of 24), equivalence, the
committed views, the ``moved_view_pin`` fault and the record among the passed. The record check
found every figure equal to the recorded one: ``excepted_endpoints`` 11,756 and ``power_mw``
57.218 among them. Lock read not applicable, since the checkout has no lock beside it;
``signoff run --only lock`` passed in the working checkout. The views check of the fault passed
without the fault and failed with it ("FAIL pin elem_data[5] on Metal3: LEF"). The four-state run,
clock check, scan flush, floorplan check and views check passed on ``r121bt``.

Revision B's ECO step failed: under the sign-off steps' ``make -j2`` the flow's GDS merge of
``r121be`` started before its report had written the DEF, since the two flow targets, named in one
make call, do not depend on each other. The ECO and the repair stages now run them as two make
calls (commit 185f1e8). Releases 1.1 and 1.2 made the ECO before their steps, which kept it, so the
race had not shown. ``make signoff-eco-steps`` then ran revision B's steps at 185f1e8 in the same
checkout: the ECO passed and built the same ``r121be`` as ``rb121a``, byte for byte (database,
netlist, SDC, DEF, GDS and parasitics). All nine of its steps passed. Its whole sign-off run read SIGNOFF
OPEN with 30 checks passed (DRC in 31 minutes, LVS, gate-level runs 24 of 24, equivalence, frozen,
the committed views and the record among them), mutants open (the same draw) and lock not
applicable, as for the base. The four-state run, clock check (2.746 and 0.536 ns at slow), scan
flush, floorplan check with ``--revision eco`` and views check passed on ``r121be``.

What failed or went unchecked
-----------------------------

* Mutants stay under the bar (25 of 30, against 26) on this RTL, which is release 1.2's, so
  neither revision can end SIGNOFF PASS. The pending 'tool:' row and the project's own checks for
  each survivor are unchanged.
* Repeatability was shown for two checkouts on one machine. The failures above came from two other
  machines, and no run here was made on another machine.
* ``rb121b``'s ``make signoff`` was not one command at one commit: it started at f19b4c2, was moved
  to 8494966 during its pin stage and to 7c4b2bd during its scan stage, and was paused at the start
  of its sign-off steps until the record, views and frozen list of 4596f61 were in its checkout.
  The commits between f19b4c2 and 4596f61 change only the clock stage's branch of
  ``flow/route_repair.tcl``, the files that sign-off compares and comments. Its ECO step then
  failed on the merge race, and revision B's steps ran as ``make signoff-eco-steps`` at 185f1e8,
  whose change is to the Makefile's repair and ECO recipes only.
* The pin stage still names nets and buffers from separate counts; the clock stage renames the
  nets that clash.
