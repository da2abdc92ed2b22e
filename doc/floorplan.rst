Floorplan
---------

The floorplan follows the data flow from the south edge up. The eight sample banks stand in one
row along the south edge, turned so that each pair faces across a channel that holds its capture,
pin and half-select logic. The captured samples leave the channels at their north ends into the
lane band, where the crossbar bus runs east and west under the two lanes. W0 and W1 lie over the
lanes with their pins down, the solver band follows, and C0 and C1 close the block against the
north edge. The DAC bus crosses the bank row on Metal5 from its first register stage at the east
edge to its second at the west edge.

.. code-block:: text

                                north edge
     +---------------------------------------------------------------------------+
     |[ C0                          ]  gap  [ C1                          ]      | 1391.04
     |                 solver band (solver, sequencer)                           |
     |[ W0                          ]  gap  [ W1                          ]      |  990.36
     |elem  ingest     lane 0   lane 1  formatter                            beam|
     |pins       ======= 192-bit crossbar bus along the band =======         pins|  660.74
     |dac_out  | A |ch| B |gap| A |ch| B |gap| A |ch| B |gap| A |ch| B |   dac_in|
     |stage 2  | pair 0   |   | pair 1   |   | pair 2   |   | pair 3   |  stage 1|
     |         |          |   |    DAC bus on Metal5 over the row       |        |   64.26
     +---------------------------------------------------------------------------+
                   south edge: clk in the middle, rst_n and scan pins

All coordinates on this page are in micrometres from the lower left corner of the die.

Outline
~~~~~~~

The outline is set by 52% utilization, counted as standard cells and macros over the core, and an
aspect ratio of 1.6:1, long east-west. The twelve macros take 768,760 um2 (eight 256x48 banks of
70,850 um2 and four 64x64 memories of 50,490 um2). The plan estimated 600,000 um2 of standard cells
with scan, the clock tree and repair, for a core of 2.63 mm2. The full RTL needs more, so we size
the core for the cells of the routed database. At two lanes synthesis gives 744,092 um2 of logic.
In the four-lane runs the cell area grew 1.306 times from the synthesis of ``m6`` to the repaired
routed database of ``m6rr`` (958,924 to 1,252,515 um2, with scan, the tree, hold buffers and
antenna diodes), so we plan for 972,000 um2 of cells. The core is then (972,000 + 768,760) / 0.52 =
3,347,600 um2, or 2,314 x 1,446 um at 1.6:1. Sizing for the placed cells alone is not enough. Run
``m3``'s outline was sized that way and ended routing at 55.9%.

The core is then rounded to whole placement sites (0.48 um) and rows (3.78 um), at 4,824 sites by
383 rows, which holds the planned cells at 51.9%. The margins between die and core keep the core's
corner on the routing grid (0.48 um across, 0.42 um up) and bring the die to 1.600:1.

============== ================================ ==============================
Item           Core                             Die
============== ================================ ==============================
Size           2,315.52 x 1,447.74 um           2,352.96 x 1,470.42 um
Grid           4,824 sites by 383 rows          core plus 18.72 um east and
                                                west, 11.34 um north and south
Lower left     (18.72, 11.34)                   (0, 0)
Aspect ratio   1.599                            1.600
============== ================================ ==============================

The four-lane runs up to ``m6rr`` used a core of 2,498.88 x 1,561.14 um (die 2,536.32 x
1,583.82 um), sized in the same way for 1,260,000 um2 of cells.

When the outline is refit, only the die and core settings change. Every other position below is
computed from the core box (the bank row is centred, the memory rows are taken from the north and
west edges, and the bands share the height in between).

Macros
~~~~~~

Each 256x48 bank is 596.48 x 118.78 um with all its signal pins on one long edge. Turned by 90
degrees it stands 118.78 um wide and 596.48 um tall. Bank A of each pair is turned to R90, which
puts its pins on its east edge, and bank B to MXR90, which puts its pins on its west edge in the
same order. Bit *i* of both banks therefore sits at the same height on either side of the channel,
so the shared write-data register and the half-select multiplexer of that bit have both pins in one
row. The bank row is centred east-west on a south strip of 14 rows (52.92 um), which carries the
write bus, the reset and the scan pins.

The 64x64 memories are 784.48 x 64.36 um with their pins on the south edge and are not turned.
C0 and C1 lie against the north edge. W0 and W1 split the height between the bank row and the C row
in half, because at two lanes the lane band (two lanes, crossbar, ingest and formatter) and the
solver band (solver and sequencer) hold about the same cell area. The lane band then runs from the
top of the bank row (y = 660.74) to W0 (990.36), 330 um, and the solver band from the top of W0
(1,054.72) to C0 (1,391.04), 336 um. At four lanes the lane band took three fifths. Both rows start
at the west edge of the core and leave the same gap of 170.24 um, from x = 803.20 to 973.44, which
ends 203 um west of the middle of the die. The gap is the only way between the two bands besides
the east end, and in revision B it is the beam pin window.

======================= ===================== ============ ====================== ==========
Instance                Master                Orientation  Lower left (um)        Pins face
======================= ===================== ============ ====================== ==========
u_bank_pair_0.u_bank_a  256x48                R90          (385.92, 64.26)        east
u_bank_pair_0.u_bank_b  256x48                MXR90        (594.72, 64.26)        west
u_bank_pair_1.u_bank_a  256x48                R90          (803.52, 64.26)        east
u_bank_pair_1.u_bank_b  256x48                MXR90        (1012.32, 64.26)       west
u_bank_pair_2.u_bank_a  256x48                R90          (1221.12, 64.26)       east
u_bank_pair_2.u_bank_b  256x48                MXR90        (1429.92, 64.26)       west
u_bank_pair_3.u_bank_a  256x48                R90          (1638.72, 64.26)       east
u_bank_pair_3.u_bank_b  256x48                MXR90        (1847.52, 64.26)       west
u_cov0 (C0)             64x64                 R0           (18.72, 1391.04)       south
u_cov1 (C1)             64x64                 R0           (973.44, 1391.04)      south
u_weights.u_w0 (W0)     64x64                 R0           (18.72, 990.36)        south
u_weights.u_w1 (W1)     64x64                 R0           (973.44, 990.36)       south
======================= ===================== ============ ====================== ==========

The pairs stand 417.60 um apart (870 sites). Inside a pair, bank B starts 208.80 um (435 sites)
east of bank A, which leaves a channel of 90.02 um, and the gap to the next pair is 90.02 um as
well. The bank row runs from x = 385.92 to 1,966.30, so the zones beside it are about 367 um wide.
The pair pitch is a multiple of the power grid's strap pitch (see below). Every macro's lower left
corner lies on a site and row boundary of the core and on the 0.005 um manufacturing grid.

Keep-outs and blockages
~~~~~~~~~~~~~~~~~~~~~~~

============================== ======================================================================
Area                           Blockage
============================== ======================================================================
Around each bank               Hard. 10 sites (4.80 um) on the pin edge, 4 sites (1.92 um) on the back,
                               one row above and below
Around each 64x64 memory       Hard. Two rows below (the pin edge), one row above, 4 sites at the ends
Pair gaps (3)                  Soft, over the full gap. Only the clock trunk, the DAC repeaters and
                               other buffers may stand there.
Channels (4), the zones east   Soft, over the bank row's height. Global placement keeps out, and
and west of the row            the legalizer may still put buffers there.
Channel mouths (4)             Partial at 50% density, 6 rows deep over the channel's width, so that
                               the lane logic does not close the channel's exit
============================== ======================================================================

Keep-out edges are rounded outward to whole sites and rows, so no row is left partly blocked.

Over the banks only Metal5 runs east and west, so any net between a channel or zone and its
neighbour across a bank must use it. In run ``m3`` the lane logic had spilled into the channels and
the zones (about 200,000 um2 of it in the two zones), and the crossings overflowed Metal5 over the
middle of the row. Detailed routing then detoured such nets up to six times their length (a
158 um net of lane 3 was routed over 985 um). Since run ``m4`` the whole row is soft-blocked, and
the channels hold only the cells placed with the floorplan.

The two zones, each about 367 um wide and as tall as the row, hold the DAC bus's two register
stages and the repeaters beside them, stage 1 next to the ``dac_in`` pins in the east zone and
stage 2 next to the ``dac_out`` pins in the west zone. Their size is what the bank row leaves of a
core whose width is set by 52% utilization at 1.6:1, so they cannot be made smaller without
breaking one of those targets. Run ``t2`` opened them to placement at half density (partial
blockages at 50%) and stopped in detailed placement, because the 256 registers of the two DAC
stages failed the placed-in-rows check (DPL-0004, then DPL-0033). The zones therefore stay
soft-blocked.

Cells placed with the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A few groups of cells are placed by the floorplan itself and kept there (placement status FIRM).

* DAC stage 1 stands in a column 9.6 um inside the east edge of the core, each bit in the row at
  the height of its ``dac_in`` pin. Stage 2 stands in the same way at the west edge beside the
  ``dac_out`` pins. The two stages have no other pull, so the placer would otherwise leave them
  anywhere along the bus and let the bus cross the lane band. The port segments are then a few
  micrometres and the register-to-register segment takes the 2.3 mm between the columns.
* The registers that drive the beam outputs stand at the foot of the memory gap, just below W0's
  keep-out. The formatter follows them, and revision B's pins at the top of the gap are about
  0.5 mm away.
* Every cell on a bank pin's net stands in the channel at the height of its pin: the capture
  registers nearest the pin edge, then the address, request and write-enable registers and the tie
  cells of the mask, test and delay pins, and the shared write-data register in the middle of the
  channel. The read path has about 1 ns after the macro's clock-to-output, so the capture registers
  must sit beside their pins.

There are two tool reasons for placing these cells directly. The global placer takes each pin of a
macro turned by 90 degrees at the position it would have unturned, (596.48 - 118.78) / 2 = 239 um
off in x and y, and
drew the bank logic of a trial block into the pair gaps and the south strip. With every cell on a
bank pin already placed, no movable cell is pulled towards a bank pin. Placement regions would
otherwise be the natural way to hold the DAC stages and the formatter, but the global placer counts
a region's free area wrongly when the block also has placement blockages and stops (GPL-0304).

Pins
~~~~

Signal pins are on Metal3 on the east and west edges and on Metal2 on the south edge, each centred
on a routing track. Wide buses are spread evenly over their span in bit order, from south to north.

===================================================== ===== ======================= ==========
Pins                                                  Edge  Span (um)               Pitch (um)
===================================================== ===== ======================= ==========
``dac_out[0..127]``                                   west  64.26 to 660.74         4.66
``elem_valid``, ``elem_ready``, ``elem_cfg``,         west  660.74 to 990.36        3.33
``elem_data[0..95]``
``dac_in[0..127]``                                    east  64.26 to 660.74         4.66
``beam_valid``, ``beam_ready``, ``beam_status[1:0]``, east  660.74 to 990.36        8.67
``beam_index[1:0]``, ``beam_data[0..31]``
``clk``                                               south x = 1,176.48 (middle)
``rst_n``, ``scan_en``, ``scan_mode``                 south within 10 um of ``clk``
``scan_in[k]``, ``scan_out[k]``                       south middle of the k-th      4.8
                                                            sixth of the edge
===================================================== ===== ======================= ==========

``dac_in[i]`` and ``dac_out[i]`` stand at the same height, so bit *i* crosses the bank row on one
Metal5 track. The clock enters below the centre gap of the bank row (x = 1,131.10 to 1,221.12), where
the trunk runs north. In revision B the beam pins move to the north edge between x = 803.20 and
973.44.

Power grid
~~~~~~~~~~

========= ======================================== ======= ==========================================
Layer     Use                                      Width   Pitch and position
========= ======================================== ======= ==========================================
Metal1    Rails on every standard-cell row         0.44 um 3.78 um
Metal5    Straps over C0, C1, W0 and W1 only       2.0 um  VDD at 6, 28 and 50 um and VSS at 17,
                                                           39 and 61 um above the macro's bottom
TopMetal1 Straps over the whole block, VDD and VSS 2.2 um  69.60 um for each supply, the two 34.80 um
          alternating, the block's supply pins             apart, a VDD strap 26.6 um into bank A of
                                                           pair 0 (first VDD strap at x = 64.52)
========= ======================================== ======= ==========================================

Metal1 and Metal5 both run east-west in this kit, so Metal5 straps cannot feed the rails. The
TopMetal1 straps feed the rails through stacked vias at every crossing. Metal5 straps serve only the
unturned 64x64 memories, whose Metal4 supply pins run north-south under them, and connect to the
TopMetal1 straps above. The banks' Metal4 supply pins run east-west once the banks are turned, and
the TopMetal1 straps reach them through stacked vias. No Metal5 strap crosses the bank row, so only
the small Metal5 landing pads of those vias stand over it. TopMetal2 is left to the top level, which
feeds the block where its TopMetal2 straps cross the TopMetal1 pins.

A bank's supply pins are Metal4 stripes 2.81 um wide across the whole bank. VDD! covers the 38.8 um
nearest the pin edge and VDDARRAY! the 73.3 um at the back, so each bank needs a VDD strap over both
segments and a VSS strap anywhere over it. The strap pitch is a sixth of the pair pitch, and the
grid takes its phase from the bank row, not from the core, with a VDD strap 26.6 um into bank A of
pair 0. Every bank then has both and every channel and pair gap has a strap of each supply for its
rows, whatever the outline. Every strap lies at least 12 um inside the segment or space that it
serves. In the refit outline, for example, bank A of pair 0 spans x = 385.92 to 504.70, with its
VDD straps at 412.52 (VDDARRAY!) and 482.12 (VDD!) and a VSS strap at 447.32. Counting back five
pitches puts the first VDD strap at x = 64.52 and the first VSS strap at 99.32, and both supplies
have 33 straps, the last at 2,291.72 and 2,326.52.

Current estimate
^^^^^^^^^^^^^^^^

The block's current is an estimate made before the netlist existed, at the typical corner
(1.20 V, 25 C), at 140 MHz and in the busiest phase. Energies are the kit's Liberty figures.

====================== ====================================================== ======
Part                   Basis                                                  Power
====================== ====================================================== ======
Clock network          4,000 registers at 36 fJ a cycle each (clock pin), the 35 mW
                       same again in the tree, no gating
Registers and logic    4,000 registers and 27,000 gates at 20% and 15%        15 mW
                       activity, 30 fJ and 20 fJ a toggle
Sample banks           four reads a cycle at 37.8 pJ, ingest writes at 8 MS/s 23 mW
Weight memories        two reads a cycle at 39.1 pJ                           11 mW
C0 and C1              one access every second cycle                          3 mW
Total, with 15% margin                                                        100 mW
====================== ====================================================== ======

This is 83 mA in each supply. About 50 mA of it is drawn by the standard cells over 1.87 mm2, an
average of 27 nA/um2, and we design for twice that density (J = 50 nA/um2) where the lanes crowd.

Strap pitch and width
^^^^^^^^^^^^^^^^^^^^^

The specification allows a static drop of 3% per supply, 36 mV. The top level's own grid drops too,
so we keep half of it, 18 mV, for the block. The block is fed only where the top level's TopMetal2
straps cross its TopMetal1 pins. We assume TopMetal2 straps of each supply every 200 um, VDD and VSS
alternating 100 um apart, VDD from y = 50 to 1,450 um and VSS from 150 to 1,350 um. The integration
notes list these crossings and require them of the top level. The TopMetal1 straps run the whole
height of the die, so the longest strap end beyond a feed is the 150 um of each VSS strap below its
first feed. A TopMetal1 strap of width *w* has 0.021 / *w* ohm/um, a Metal1 rail 0.307 ohm/um, and
a stack of vias from a rail to a 2.2 um strap about 18 ohm (five cuts of 20 ohm on each of Via1 to
Via4, two of 4 ohm on TopVia1).

With straps of each supply *s* = 69.6 um apart and feeds *L* = 200 um apart, the worst drops are:

======================================== =================================== ============
Path                                     Formula                             Drop
======================================== =================================== ============
Rail between two straps                  J h r1 s^2 / 8, h = 3.78 um         0.04 mV
Rail beyond the last strap (81 um, west) J h r1 l^2 / 2                      0.19 mV
Via stack at a rail                      J h s x 18 ohm                      0.24 mV
TopMetal1 strap beyond the last feed     J s (0.021 / w) l^2 / 2, l = 150 um 0.37 mV
Bank on one strap (4.2 mA over 596 um)   i r L^2 / 8, plus its via stacks    0.6 mV
Worst sum (a bank at a strap end)                                            about 1.0 mV
======================================== =================================== ============

The drop is under a tenth of the budget, and the terms grow only with *s* (and *s* squared in the
rail), so the 3% limit alone would allow straps more than a millimetre apart. The pitch is set by
the banks instead, as above, at 69.60 um. The width follows from the vias and the current limits:
2.2 um takes two TopVia1 cuts in every stack and two TopVia2 cuts from the top level, and carries
33 mA at the kit's 15 mA/um against at most 5 mA on a strap over a bank. Wider straps would only
block more routing tracks under their via stacks.

We checked the estimate with OpenROAD's static analysis on a placed trial of the full netlist (its
first synthesis, 920,000 um2 of cells after placement repair), with the estimated power spread over
the cells by area and over the macros, fed only at the assumed crossings. The worst drop was
7.7 mV on VDD (0.64%) and 6.8 mV on VSS (0.56%), within the block's 18 mV. Most of the block stays
under 2 mV, as estimated. The peaks lie on rails that run beyond the last strap of their supply
into dense logic, at the west edge (the DAC stage 2 column and ingest, 90 um past the first VSS
strap) and at the east end of the memory gap (62 um past the last VDD strap), and they are larger
than the simple rail model gives there. With the cells west of x = 100 unpowered, the VSS peak fell
to 3.8 mV, so the drop follows the local load. Sign-off takes the crossings that the integration
notes list as its power sources, which ``make power-sources`` writes from the floorplan database.

Metal5 over the bank row
^^^^^^^^^^^^^^^^^^^^^^^^

Over the banks, Metal5 carries only the landing pads of the stacked vias from TopMetal1 to the
banks' Metal4 stripes. The floorplan check counts the Metal5 tracks that run clear across the whole
row: 412 of 1,420, where the DAC bus needs 128.

SRAM clock leaves
~~~~~~~~~~~~~~~~~

The fanout limit of 8 gives a bank and its 48 capture registers at least seven clock leaves. The
macro's clock pin is in the middle of its pin edge (292.5 um up the bank, y = 356.79), in the 58 um
between data bits 23 and 24. The plan is:

* Leaf 0 drives the macro's clock pin and the capture registers of bits 20 to 26, the seven nearest
  to it, so the launch and capture of these bits share one leaf.
* Six further leaves drive bits 13 to 19, 6 to 12, 0 to 5, 27 to 33, 34 to 40 and 41 to 47. Each
  spans about 80 um of the pin edge, since the capture registers stand in the channel at their pins'
  height.
* Leaves 1 to 6 arrive within 0.2 ns of leaf 0. A capture leaf that is late only helps the read
  path, and one that is early takes from the roughly 1 ns that the read path has.
* The pin registers of address, request, write enable and write data launch into the macro with
  about 5 ns to spare and stay on the ordinary tree.

In run ``m3`` only leaf 0 of this plan is built: the macros' clock pins are taken off the clock
before the tree and then put on the leaf of a nearby capture register (``flow/sram_clocks.tcl``).
The other capture registers sit on leaves that the tree builder made and balanced itself.

The two banks of a pair have their clock pins opposite each other across the channel, so one branch
from the centre trunk along the south strip and up the channel feeds both banks' 14 leaves. The
read-path budget allows 0.2 ns of local skew, and sign-off's setup check on the worst
SRAM-to-capture path at the slow corner covers it.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` holds a placed database or its DEF, with the flow's settings, to this
section. It reads a legalized placement (after detailed placement or later, since a global placement
still overlaps the keep-outs) and fails, naming the miss, on any of:

============ ===========================================================================================
Check        Rule
============ ===========================================================================================
outline      The die equals the flow's die setting and is 1.6:1 within 1%, long east-west.
utilization  Standard cells (no fill or decap) and macros over the core between 47% and 54%. The lower
             bound allows for a database from before the clock tree and repair.
macros       The orientations and pin sides above, channels of 85 to 95 um, pair gaps of 85 to 105 um,
             a shared bottom edge 45 to 60 um above the core, the row centred within two sites, C0 and
             C1 within a row of the north edge, W0 and W1 below them on the same west edges, equal
             gaps of 160 to 180 um ending west of the die's middle, and every corner on the site, row
             and manufacturing grids.
keepouts     A hard blockage covers each keep-out above, no cell stands inside one, the soft and
             partial blockages are in place, and only buffers, inverters, delay, antenna and filler
             cells stand in the pair gaps.
ports        Every port of the block has a pin and there is no other signal pin.
pins         Every signal pin is on its edge (table above), on Metal1 to Metal5, ``clk`` within 5 um of
             the middle of the south edge, ``dac_in[i]`` and ``dac_out[i]`` at one height within the
             bank row. With ``--revision eco`` the beam pins are checked in the north window instead.
layers       The flow's routing layers lie within Metal1 to Metal5, no signal wire is above Metal5,
             nothing is drawn on TopMetal2, and the supply pins are on TopMetal1 alone.
grid         TopMetal1 straps of 2.2 um at one pitch of a twelfth of the pair pitch, supply stripes only
             on Metal1, Metal5 and TopMetal1, no Metal5 strap over the bank row, one over each 64x64
             memory, and at least 256 Metal5 tracks clear across the bank row.
scan         Once the chains are stitched, six chains from ``scan_in[k]`` to ``scan_out[k]``, traced
             through buffers and lock-up latches, whose lengths differ by one register at most.
============ ===========================================================================================

``--self-test`` runs it on the committed bad inputs in ``tests/cases/floorplan/`` (a pin on the wrong
edge, and settings that route signals on TopMetal1) and passes only if each of them fails by name.
