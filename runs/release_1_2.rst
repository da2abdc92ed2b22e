Release 1.2: DAC bus through a reset, and revision B's floorplan check
======================================================================

Release 1.2 makes two repairs and lays out both revisions again. The first layouts, ``r12t`` and
``r12e`` (commit 4e5c165), showed a third fault: with the DAC stages free of reset, the scan
chains' last registers no longer held a value that reset defines. The release layouts ``r12bt``
and ``r12be`` are built from commit 66b387c, which mends the chain ends. Every figure below names
its run.

.. image:: r12bt_routed.png
   :width: 100%

Repairs
-------

**DAC bus through a beamformer reset.** The specification gives the transmit generator's 128-bit
DAC bus exactly two register stages of its own across the block, and the block never reads it, so
a reset of the beamformer must leave the bus as it is. Both stages of ``dbf_dac_pipe`` had an
asynchronous clear from the block's synchronised reset. With a new random ``dac_in`` word every
cycle and ``rst_n`` low for four cycles, ``dac_out`` went to zero when ``rst_n`` fell and stayed zero
up to the third rising edge after the release: at least 8 cycles of the transmitted waveform
replaced by zeros at the minimum pulse, and more for a longer one. The locked testbench now checks
the bus in every checked cycle, in reset too, once two cycles of ``dac_in`` have been driven. Every
one of its twelve runs failed at cycle 3 on the release 1.1 RTL.

Both stages are now plain registers without a reset (``rtl/dbf_dac_pipe.sv``), and ``dbf`` no
longer takes them to the reset. At commit 4e5c165, ``signoff run --only design,bench`` passed all
15 items of the bench on the RTL, and the synthesised netlist of run ``r12`` passed all twelve runs
of ``gatesim`` from its three random starts and from all ones. Synthesis maps each stage to the
kit's scan flop with its reset pin on a tie cell, as for every register without a reset
(``sg13g2_sdfrbpq_1`` and ``sg13g2_tiehi`` in the final netlist of ``r12t``).

**Revision B's floorplan check.** ``make signoff`` ran the floorplan and pin check on the base
only, and ``check-floorplan`` never passed ``--revision``, so the rules that hold revision B's beam
pins in the north window were never run by make or CI. Revision B's steps now include
``signoff-floorplan``, and ``check-floorplan`` passes ``--revision eco`` when ``REVISION`` is
``dbf_eco``. The check passed on ``r12e``. As its negative test, ``make
check-floorplan-eco-selftest`` (a CI step) runs revision B's rules on the base's placed database,
whose beam pins stand on the east edge, and must fail by name; it does so with "beam_data[0] is on
the east edge, expected north".

**Thread count.** Every flow run now uses twelve threads instead of six. The base's layout stages
took two hours, where release 1.1's took about five. A run at another thread count gives another
layout, so the release is tied to twelve.

**Scan chain ends.** A chain's last register drives ``scan_out`` in operation too, and the stitch
ended every chain on a DAC register, chosen because its two stages held only what ``dac_in`` gave
them and were known after reset. Without a reset they carry ``dac_in``, which the four-state run
leaves unknown until the release, so on the final netlists of ``r12t`` and ``r12e`` that run read
``scan_out`` unknown from the reset's assertion to two cycles after ``dac_in`` became known, in
both of its runs (``runs/signoff_1_2_r12.txt``). Every control output stayed known. The stitch
(``flow/scan_stitch.tcl``) now ends each chain on the nearest staged LOADING, DECIM or BEAMS
register, which reset clears and only configuration beats load. On the placed database of
``r12b`` the chains end on ``loading_q[22]``, ``decim_q[1]``, ``decim_q[0]``, ``loading_q[3]``,
``beams_q[3]`` and ``beams_q[0]``, and the four-state run on a netlist written from it passed both
runs.

First layouts
-------------

The picture of ``r12t`` is ``runs/r12t_routed.png``. ``make signoff`` ran in a clean checkout of
commit 4e5c165 (``rb12``, outside the repository)
and built the base from synthesis through the clock stage. It was stopped when it reached its
sign-off steps, so that the record, revision B's frozen list and the committed views could follow
the new layout before sign-off compared them. In the same checkout ``make eco``, ``make
eco-frozen``, ``make views``, ``make check-floorplan`` and ``make clock-check`` ran on the results,
and ``signoff run --record`` with the timing, layout and size checks. Times are wall-clock
minutes on twelve threads, with a CI run beside the first 20 minutes. Slacks are those that each next
stage read on the extracted parasitics of the run before it, with the flow's functional
constraints::

   stage                             minutes   setup (slow)   hold (fast)   repaired
   r12: synthesis to floorplan            1
        3_3_place_gp (one thread)         8
        4_1_cts                           3
        5_1_grt                           5   +0.103 after global-route repair, no overflow
        5_2_route (two antenna passes)   29
        report, GDS and extraction        7
   r12, extracted                             -0.127 (1)     -0.020 (9)
   r12r (round 1)                        19   +0.090         +0.042         19 buffers, 4 resized, 120 hold buffers, 15 diodes
   r12rr, r12rrr (rounds 2 and 3)      4 + 4   nothing to repair, database kept
   r12f (pin buffers)                     4   nothing to repair, database kept
   r12s (scan enable tree)               20   shift mode -10.268 to +0.002, 413 cells resized
   r12t (clock stage)                    14   +0.128         +0.045         three clock drivers split
   r12e (revision B on r12t)             16   131 of 67,320 cells moved or resized

The routed database read 0.230 ns worse than global-route repair left it (+0.103 to -0.127 ns
on one endpoint), a little more than the 0.2 ns that the fitted wire parasitics aim at, and one
round of repair closed setup and hold. The pin buffer stage found no load pin over its slew limit,
where release 1.1 buffered two. The clock stage split three clock drivers over the fanout limit
of 8: the roots of C0's and C1's capture trees (11 loads into 6 and 5 each) and the root of lane
1's hold register tree (16 into 8 and 8). It renamed no net. GDS digests (SHA-256, first 16 hex
digits): ``r12`` ca39e2a4f797b01f, ``r12r`` to ``r12f`` 39ccf906ccafe30f, ``r12s``
dd215a0cda068f5d, ``r12t`` dbe8fa89a976ccce.

``signoff run --record`` with the timing, layout and size checks passed 16 checks on ``r12t`` and
17 on ``r12e`` (``frozen`` included)::

   figure                 relt (1.1)   r12t        r12e
   setup, slow (ns)       +0.224       +0.128      +0.128 (beam outputs +1.695)
   hold, fast (ns)        +0.009       +0.028      +0.014
   shift setup (ns)       +0.494       +0.539      +0.539
   clock slew (ps)        74.7         84.6        84.6
   IR drop                0.248%       0.236%      0.236%
   power (mW)             58.17        59.03       58.97
   cell area (um2)        1,001,260    1,013,220   1,013,230
   wire length (m)        4.115        4.161       4.111
   cells changed                                   131 of 67,320 (limit 2,692)

``make clock-check`` on ``r12t`` passed: insertion delay 2.987 ns and skew 0.559 ns at slow, 1.929
and 0.361 ns at typical, 1.341 and 0.254 ns at fast, against limits of 3.0 and 0.6 ns. The tree is
rebuilt by every run, and this one came 17 ps nearer the insertion limit than ``relt``.

``make signoff-steps`` at commit 3401d02, in the same checkout, failed 2 of its 15 steps: the
four-state run on each revision's netlist, as above. The whole sign-off runs read SIGNOFF OPEN on
both revisions with 31 checks passed and mutants open, DRC, LVS, gate-level runs, equivalence,
record and the committed views among the passed, and revision B's floorplan check with
``--revision eco`` passed (``runs/signoff_1_2_r12.txt``).

Release layouts
---------------

``make signoff`` ran in a clean checkout of commit 66b387c (``rb12b``) and built the base from
synthesis through the clock stage. As before, it was stopped at its sign-off steps. In the same
checkout ``make eco`` built revision B, ``make eco-frozen`` and ``make views`` wrote its frozen list
and the views of both revisions into the checkout, ``signoff run --record`` with the timing, layout
and size checks wrote the record, and every step of ``make signoff-steps`` then ran with the make
target that it runs, side by side, on those files (committed afterwards). Times are wall-clock
minutes on twelve threads, with a CI run beside the detailed routing of ``r12b``::

   stage                             minutes   setup (slow)   hold (fast)   repaired
   r12b: synthesis to floorplan           1
         3_3_place_gp (one thread)        8
         4_1_cts                          3
         5_1_grt                          5   +0.120 after global-route repair, no overflow
         5_2_route (two antenna passes)  32
         report, GDS and extraction       4
   r12b, extracted                            -0.048 (1)     -0.061 (17)    1 slew pin
   r12br (round 1)                       22   +0.146         +0.016         42 leaf delay buffers, 28 buffers, 36 drivers sized up, 10 hold buffers
   r12brr (round 2)                      22   +0.237         +0.026         2 buffers, 6 resized; 1 slew pin left
   r12brrr (round 3)                     11   +0.237         +0.048         1 buffer; 1 slew pin left
   r12bf (pin buffers)                   11   +0.237         +0.048         C0 A_DIN[63] buffered
   r12bs (scan enable tree)              19   +0.237         +0.044         shift mode -11.795 to +0.109, 455 cells resized
   r12bt (clock stage)                   11   +0.236         +0.011         two clock drivers split (sign-off's slacks)
   r12be (revision B on r12bt)           19   133 of 66,705 cells moved or resized

Each row's slacks are those that the next stage read on the row's extracted parasitics. The
routed database read 0.168 ns worse than global-route repair left it (+0.120 to -0.048 ns), and
the first round closed setup and hold; the load pin on C0's ``A_DIN[63]`` stayed over its slew
limit through the three rounds, and the pin stage buffered it, as in release 1.1. The clock stage
split the roots of C1's and C0's capture trees (12 loads into 6 and 6, 11 into 6 and 5) and
renamed no net. GDS digests (SHA-256, first 16 hex digits): ``r12b`` 1b46d34a0bc3f75c, ``r12br``
a79f6d3f44c9b9e8, ``r12brr`` 8ef84bf4bb5d0cbc, ``r12brrr`` 820a303a3f377a02, ``r12bf``
042eadea0843b76c, ``r12bs`` 62e8009861324621, ``r12bt`` 998a4826650346ee.

``signoff run --record`` with the timing, layout and size checks passed 16 checks on ``r12bt`` and
17 on ``r12be`` (``frozen`` included), and wrote ``runs/signoff.csv``::

   figure                 relt (1.1)   r12t        r12bt       r12be
   setup, slow (ns)       +0.224       +0.128      +0.236      +0.237 (beam outputs +1.665)
   hold, fast (ns)        +0.009       +0.028      +0.011      +0.011
   shift setup (ns)       +0.494       +0.539      +0.739      +0.733
   clock slew (ps)        74.7         84.6        101.1       101.1
   IR drop                0.248%       0.236%      0.179%      0.179%
   power (mW)             58.17        59.03       57.96       57.90
   cell area (um2)        1,001,260    1,013,220   998,900     998,910
   wire length (m)        4.115        4.161       4.117       4.066
   cells changed                                               133 of 66,705 (limit 2,668)

``make clock-check`` on ``r12bt`` passed: insertion delay 2.810 ns and skew 0.456 ns at slow, 1.830
and 0.319 ns at typical, 1.295 and 0.250 ns at fast, against limits of 3.0 and 0.6 ns. The
four-state run passed on the final netlists of ``r12bt`` and ``r12be`` in both its runs, as did the
scan flush, the clock check (revision B: 2.810 and 0.457 ns at slow), the floorplan check (on
``r12be`` with ``--revision eco``) and, on the base, the views check. Power stays 14.7 mW under the
target of 72.7 mW.

Revision B's equivalence to the base (``make eco-equiv``) and its views check passed. The whole
sign-off runs read SIGNOFF OPEN on both revisions, with 31 checks passed on each and mutants open,
and every one of the 15 steps passed (``runs/signoff_1_2.txt``)::

   SIGNOFF OPEN dbf (not signed off): 31 passed; open: mutants; not applicable: frozen, levels
   SIGNOFF OPEN dbf_eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults
   make signoff: 0 of 15 steps failed (base r12bt, revision B r12be)

Their record check found every recorded figure within 2%. Coverage reads 98.64% of lines and
98.243% of branches, ``gatesim`` passed 24 of 24 items on each revision (the twelve runs on the
synthesised and the final netlist), and DRC took about 39 minutes of each run.

What failed or went unchecked
-----------------------------

* Mutants stay under the bar (25 of 30, against 26) on the release 1.2 RTL, with the same draw and
  survivors as release 1.1 (``runs/mutants_1_2.txt``), so neither revision can end SIGNOFF PASS.
  The pending 'tool:' row and the project's own checks for each survivor are as in release 1.1.
* The first layouts ``r12t`` and ``r12e`` failed the four-state run, as above; they are not the
  release.
* The layouts were built by ``make signoff`` up to its sign-off steps, and those steps ran as
  their make targets in the same checkout, with the record, frozen list and views that the layouts
  gave. No uninterrupted ``make signoff`` has run at one commit since the clock stage was added.
* Placement is still not repeatable from one checkout to the next (the tie order of branch
  ``tie-order``), so a second clean checkout would give another layout.
