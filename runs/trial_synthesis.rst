Trial synthesis at two and four lanes
=====================================

We synthesized the RTL of commit 76efbb7 at both lane counts that the specification allows, with
the flow's own settings (slang front end, ABC area script, the kit SRAMs as macros). The lane count
was overridden for the trial only (``make synth LANES=2``). The design keeps its default of four.
Cells are counted as the size check counts them, without buffers and ties
(``flow/synth_cells.sh`` on Yosys's report).

======================== ============ ============ ==================
Figure                   LANES = 4    LANES = 2    Specification
======================== ============ ============ ==================
Logic cells              59,050       44,825       about 31,000
Buffers and ties         58,930       44,682
Flip-flops               6,004        5,415
Logic area (um2)         785,015      623,411      about 600,000 [#]_
Synthesis time           6 min 9 s    50 s
======================== ============ ============ ==================

.. [#] The plan's figure includes scan, the clock tree and repair, which the synthesized netlist
   does not.

Both counts stay under the size check's bound (1.5 times the planned 62,000), but both lie far
above the estimate of 31,000. A hierarchical pass over the same RTL shows where the logic goes
(generic gates before mapping):

================== ===============
Unit               Generic gates
================== ===============
``u_solver``       23,400 (with its two multipliers and the reciprocal square root)
``u_lane_0..3``    6,680 each
``u_ingest``       2,610
``u_xbar``         1,620
Everything else    about 3,700
================== ===============

Two lanes save 14,200 cells, a quarter of the logic, but bring the supported rate down to about
5.7 MS/s per channel. The design stays at four lanes until the outline is settled, because the
placed utilization (see the first placement record) is over the target at either count.

Synthesis time
--------------

At four lanes, 341 s of the 369 s went into Yosys's generic ``abc -fast`` inside ``synth``
(``Time spent: 90% 2x abc (341 sec)``). The same step took seconds at two lanes. With
``SYNTH_ARGS = -noabc`` the step is skipped and the library mapping does all the work:

======================== ============ ============== ============ ==============
Figure                   LANES = 4    LANES = 4      LANES = 2    LANES = 2
                         stock        ``-noabc``     stock        ``-noabc``
======================== ============ ============== ============ ==============
Synthesis time           6 min 9 s    1 min 0 s      50 s         44 s
Logic cells              59,050       62,977         44,825       48,362
Flip-flops               6,004        6,014          5,415        5,425
Logic area (um2)         785,015      823,998        623,411      661,643
======================== ============ ============== ============ ==============

Placed, the ``-noabc`` netlist needs much less repair and closes 1.2 ns better (see the first
placement record), so it is the flow's setting. The design count to compare with the estimate is
therefore 62,977 logic cells at four lanes and 48,362 at two.

Lane count chosen
-----------------

The lane count is set at the count nearest the estimated size, and two lanes come nearer, so the
design's default became two (commit dbcf53b). The four-lane rate of 8 MS/s was never a target.
With the read-half copies of that commit, synthesis at two lanes gives 53,987 logic cells and
6,127 flip-flops (run ``t3``). The figures above are the trial's, at commit 76efbb7.
