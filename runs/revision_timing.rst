Revision constraints on the base placement
==========================================

The revision moves the beam pins to the window between C0 and C1 on the north edge, at 3.93 ns of
output and input delay, and raises the element input delay to 3.57 ns. The base placement has to
close both, since the ECO may touch at most 4% of the cells and never the clock tree.
``make revision-sta`` reads the placed base database (commit 76efbb7, ``run base``), moves the
beam pins into the window in their base order, applies the revision's delays on top of the
functional SDC, and times it with placement parasitics at both corners (``flow/revision_sta.tcl``).
The element ready output was held to 3.57 ns as well.

================== ============== ==============
Port group         Base (ns)      Revision (ns)
================== ============== ==============
Element input      +0.422         -0.288
Element ready      +3.419         +2.709
Beam output        +2.138         +1.477
Beam ready         +0.371         -0.245
Design WNS, slow   -0.723         -0.723
Design TNS, slow   -2.0           -7.5
================== ============== ==============

The design's worst path is the lane product in both (see the first placement record). The beam
outputs close easily from the formatter at the foot of the window. The two handshake inputs do
not, and neither miss comes from distance. ``beam_ready`` reaches ``u_formatter.out_q[5]`` through
four gates, a fanout tree and the register's enable logic::

   3.930    3.930 ^ input external delay
   0.193    4.289 ^ input1966/X (sg13g2_buf_1)
   0.254    4.544 ^ _119873_/Y (sg13g2_nand2b_1)
   0.370    4.914 v _119875_/Y (sg13g2_nand2_1)
   0.201    5.115 ^ _190773_/Y (sg13g2_inv_1)
   0.288    5.403 ^ place34209/X (sg13g2_buf_4)
   0.313    5.716 ^ place34208/X (sg13g2_buf_1)
   0.787    6.503 v _191991_/Y (sg13g2_nand3_1)
   0.290    6.793 ^ _191993_/Y (sg13g2_o21ai_1)
           -0.245   slack (VIOLATED)

``elem_valid`` drives the load enable of the 96 ``u_ingest.bank_data`` registers through an
``a21oi_1`` and three ``buf_1`` cells at fanouts of 5 to 8, and misses by 0.288 ns::

   3.570    3.570 ^ input external delay
   0.101    3.680 ^ input2192/X (sg13g2_buf_1)
   0.303    3.983 v _211044_/Y (sg13g2_nand2_1)
   0.730    4.713 ^ _211814_/Y (sg13g2_a21oi_1)
   0.691    5.403 ^ place32621/X (sg13g2_buf_1)
   0.701    6.104 ^ place32620/X (sg13g2_buf_1)
   0.500    6.604 ^ place32619/X (sg13g2_buf_1)
   0.212    6.816 v _212132_/Y (sg13g2_o21ai_1)
           -0.288   slack (VIOLATED)

Both inputs reach dozens of registers in the cycle they arrive. The base had the slack to leave
those trees at ``buf_1``, so the revision's extra 0.71 ns and 1.07 ns are spent there. Registering
both handshake inputs before they fan out (or moving the fanout behind the skid register that
ingest already has) would close both revisions from one placement. Upsizing the two trees in the
ECO touches about 20 cells and may recover part of it, but cannot be counted on for 0.29 ns.

Not checked here: clock skew (ideal clocks), routing, hold after the tree.

Two-lane base placement (run t1)
--------------------------------

We timed the revision again on the first two-lane placement (commit dbcf53b, run ``t1``, refit
outline). The script now also moves each beam port's buffer beside its moved pin, below C0's
keep-out, as the ECO does. Without that step the beam output read -1.606 ns, all of it in the
output buffer left beside the base pin on the east edge driving 1.4 mm of wire to the window.

================== ==============
Port group         Revision (ns)
================== ==============
Element input      +2.112
Element ready      +2.569
Beam output        +0.500
Beam ready         +0.302
Design WNS, slow   0.000
================== ==============

At two lanes the element inputs close with 2 ns to spare. The worst element input path now ends
at ``u_ingest.elem_ready`` through its skid register, so the fanout trees that missed at four
lanes are gone. The beam output's worst path is ``u_formatter.beam_valid`` (fanout 4, 0.985 ns
clock to output) through a ``buf_4`` and the port buffer, and it closes with 0.5 ns. Clock skew,
routing and hold after the tree are not checked here, as before.
