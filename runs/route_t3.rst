Two lanes, RTL to GDS, repair on the routed database
====================================================

Run ``t3`` takes the two-lane RTL (commit dbcf53b, frozen from there) from synthesis to GDS on the
refit outline, with the flow of commit 8fb6ebd. ``t3r`` and ``t3q`` each repair it once on its
extracted parasitics, with and without buffers in the W row's openings, and ``t3q`` is the run
signed off. ``make signoff RUN=t3`` now builds ``t3`` and its ``t3q`` round under the name
``t3r``. ``t1`` is the first two-lane placement that the outline was checked on, ``t2`` and ``t5``
are placement trials that stopped, and ``t3rr`` is a second round of repair that stopped.

.. image:: t3_routed.png
   :width: 100%

Synthesis, outline and placement
--------------------------------

Synthesis gives 53,987 logic cells and 6,127 flip-flops (744,092 um2), against 72,968 and 6,962 at
four lanes. The outline was fit for 972,000 um2 of routed cells, which is the synthesis area times
the growth of ``m6`` to ``m6rr`` (1.306), at 52% with the macros. ``t1`` placed at 50.0% with setup
met on ideal clocks (+0.088 ns), and the floorplan check passed on it.

``t2`` opened the zones east and west of the bank row to placement at half density. Detailed
placement stopped on the DAC registers that the floorplan places there::

   [WARNING DPL-0004] Placed in rows check failed (256).
   [ERROR DPL-0033] detailed placement checks failed.

so the zones stay soft-blocked (the floorplan page gives the reason). ``t5`` tried to keep the
lane and solver registers in their bands with two placement regions, after ``t3`` showed lane 0's
logic on both sides of the W row. Global placement refused it at once::

   [ERROR FLW-0024] Place density exceeds 1.0 (current PLACE_DENSITY_LB_ADDON = 0.36).

This version of the placer gives cells outside a region only the area outside every region, so a
region that holds only the registers of a flat netlist leaves the unnamed logic no room.

Clock tree and routing
----------------------

The tree and its repair met setup and hold on placement parasitics (0.000 ns). Global routing had
no overflow, with 23.5% of the resources used. The 888 diodes placed beside the SRAM inputs before
global routing held, and after the router's own 641 the antenna check is clean (``m6rr`` had one
net over). Repair at global route started from -3.995 ns on lane 0's hold register and ended at
-0.051 ns. Detailed routing ended with no violation. Extracted, ``t3`` read -1.595 ns.

The worst ``t3`` paths end in a small gate driving a long net::

     1    0.274    3.119    9.143 ^ _172883_/Y (sg13g2_o21ai_1)            u_ingest.assembly_q[7]
     3    0.220    2.541    6.334 ^ _182360_/Y (sg13g2_o21ai_1)            u_solver.applied[3]
     1    0.212    2.274    9.356 v _166973_/Y (sg13g2_nand3_1)            u_lane_0.hold[15]

(fanout, capacitance in pF, delay and arrival in ns). Placement put registers of one unit on both
sides of the W row: of the named registers in ``t3``, u_lane_0 has 443 below the row and 88 above,
u_solver 2,586 above and 324 below, u_ingest 451 below and 154 above, u_formatter 258 and 120.
Nets between them cross the row, which blocks Metal1 to Metal4, and detailed routing takes them
round it, while placement and global routing judged them as straight.

Repair on the routed database
-----------------------------

``t3r`` repaired ``t3`` to -0.161 ns on its own estimate, put 37 buffers into the openings of the W
row on nets it had changed, and routed 1,921 nets again. Extracted, it read -1.962 ns. Its worst
path crosses the W row four times, through four of those buffers::

     9    0.166    0.275    0.412    4.603 ^ crossing_48399/X (sg13g2_buf_4)
     2    0.144    0.909    0.771    7.244 ^ rebuffer26172/X (sg13g2_buf_1)
     3    0.160    1.014    1.021    8.265 ^ rebuffer26171/X (sg13g2_buf_1)
     3    0.172    0.296    0.693    8.957 ^ crossing_91496/X (sg13g2_buf_4)

(fanout, capacitance, slew, delay, arrival). The buffers give the routed detour its true delay, but
they cannot shorten it, and two ``buf_1`` cells that repair had sized for straight nets drive
0.15 pF each. The second round, ``t3rr``, stopped in setup repair::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

the same kind of fault as RSZ-0074 in ``m6rr``'s first try, so the flow now repairs once.

``t3q`` repeated the ``t3r`` round from ``t3`` with no crossing buffers
(``ROUTE_REPAIR_CROSSINGS=0``, now the default). It read -0.880 ns and -11.9 ns of TNS against
-1.962 ns and -33.2 ns, with 25 slew pins over against 27. The buffers in the openings do not
pay on paths that cross the row several times, so they are off. The worst ``t3q`` path is the
same lane 0 product into ``hold[12]``. The fix that remains is in placement, keeping each unit on
one side of the W row (``t5`` shows that regions of registers alone cannot do it here).

Sign-off
--------

``signoff run signoff/dbf.toml -D run=t3q`` and the project's own checks (the steps of ``make
signoff``) gave:

::

   SIGNOFF OPEN dbf (not signed off): 26 passed; open: slack, clocks, electrical, record;
   not applicable: frozen, rebuilt, levels, faults
   fail setup/func/slow_1p08V_125C: -0.87989 ns (at least 0), u_lane_0.g_built.term_im_q[17]$_DFF_PN0_/Q
        to u_lane_0.hold[12]$_DFFE_PN0P_/D; 71 of 13144 endpoints miss, by 11.94 ns in all
   fail slew/func/slow_1p08V_125C: 25 pins over; worst _172885_/A1 3.867 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_weights.u_w0.rdata[25]$_DFF_PN0_/Q 314.3 fF
   fail slew/func/typ_1p20V_25C: 194.51 ps (at most 150), u_lane_0.g_built.acc_im_q[28]$_DFF_PN0_/CLK
   pass total: 80.62 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   pass drop/VSS: 0.22433 % (at most 3)      pass drop/VDD: 0.20067 % (at most 3)
   pass top/dbf: compared 205031 instances, 67442 nets and 411 ports
   pass deck: ran 862 KLayout rules

The first whole run on ``t3q`` ended SIGNOFF FAIL only because the pending list still named the
antenna miss of ``m6rr``, which is gone, and not the new clock-slew pin. The run above is the one
after the list was brought up to date (build/flow/signoff_t3q_final). The clock-slew pin is a
lane 0 register placed above W0 whose leaf net comes from a branch buffer below the row
(``clkbuf_4_4__f_u_lane_0.g_built.lane_clk``, 7 loads) and is routed round W0.

The project's own checks on ``t3q`` all pass: the four-state run on the final netlist, the clock
check (insertion 2.454, 1.637 and 1.173 ns and skew 0.457, 0.348 and 0.273 ns at slow, typical and
fast), the scan flush (six chains of 1,021 or 1,022 flops) and the floorplan check (52.9%).

Cell area by class
------------------

``make area-classes`` on ``m6`` and ``m6rr``, and on ``t3`` and ``t3q`` (um2, instances in brackets). Synthesis buffers are removed at the
floorplan and left out of the totals. Hold repair at placement, on ideal clocks, is no longer run;
in ``m6`` its 336 buffers stayed to the end.

================================ ================= ================= ================= =================
Class                            ``m6`` synthesis  ``m6rr`` final    ``t3`` synthesis  ``t3q`` final
================================ ================= ================= ================= =================
Logic and registers              958,063           958,063           743,664           743,557
Scan flops over plain twins                        101,055 (6,962)                     88,935 (6,127)
Resizing of synthesis cells                        708 (251)                           441 (119)
Clock tree, gates and branches                     71,398 (1,823)                      61,077 (1,566)
Leaf delay buffers                                 7,417 (511)                         5,051 (348)
Port buffers                                       2,803 (371)                         2,794 (372)
Design repair buffers                              70,780 (8,195)                      60,973 (7,125)
Setup repair buffers                               914 (77)                            724 (62)
Hold buffers                                       24,870 (1,523)                      18,436 (1,129)
Antenna diodes                                     3,293 (605)                         8,519 (1,565)
Tie cells                                          14,675 (2,022)                      14,675 (2,022)
Total                            958,063           1,255,808         743,664           1,005,181
================================ ================= ================= ================= =================

Growth from synthesis to the final run is 31.1% at four lanes and 35.2% at two. The design repair
buffers come from Liberty's fanout limit of 8 (5,451 of ``m6rr``'s 8,195 had more than 1.5 ns of
setup slack). The tie cells are one a tied SRAM pin; sharing them would break the same fanout limit.
The diodes grew by the 888 placed beside the SRAM inputs, which closed the antenna miss.

Before and after
----------------

=========================================== ==================== ====================
Figure (slow corner unless stated)          ``m6rr`` (4 lanes)   ``t3q`` (2 lanes)
=========================================== ==================== ====================
Logic cells / flip-flops (synthesis)        72,968 / 6,962       53,987 / 6,127
Die (um)                                    2,536.32 x 1,583.82  2,352.96 x 1,470.42
Standard-cell area (um2)                    1,252,515            1,005,181
Utilization                                 51.9%                52.9%
Setup, func (extracted)                     -0.237 ns, 9         -0.880 ns, 71
Setup TNS                                   -0.74 ns             -11.94 ns
Hold                                        met                  met
Clock insertion / skew, slow                2.878 / 0.444 ns     2.454 / 0.457 ns
Clock slew at typical, pins over 150 ps     0                    1 (194.5 ps)
Slew / capacitance pins over                12 / 1               25 / 4
Antenna nets                                1                    0
Static IR, VDD / VSS                        0.19% / 0.18%        0.20% / 0.22%
Power (workload, typical)                   90.17 mW             80.62 mW
DRC, LVS                                    clean                clean
=========================================== ==================== ====================

The sequencer's ``proc_half`` path of ``m6rr`` is gone: with a copy of the read half in each bank
pair no path from it is among the 71. The antenna miss is gone with the diodes at the SRAM inputs.
The slew misses and the new setup and clock-slew misses all come from the placement across the W
row described above. Whether the lane band's smaller share of the height (half, against three
fifths at four lanes) adds to it was not tried.

``make views RUN=t3q`` wrote the hand-off views (LEF, a Liberty file for each corner from a
session of its own, netlist, GDS, SPEF and SDC) into build/views. They were written, not checked
against a top level.
