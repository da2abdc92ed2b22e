Integration notes
=================

Aweigh-DBF is delivered as one hard block, ``dbf``, with its GDS, LEF, Liberty, netlist, SPEF and
SDC, built by ``make views`` from this repository. These notes give what the top level must
provide and what it can rely on. The port behaviour is in the interface page, and the floorplan
section of the specification gives the reasons for the pin positions listed here.

Views
-----

``make views RUN=<run>`` writes the hand-off views of a routed run under ``build/views/dbf``,
and ``make views RUN=<run> REVISION=dbf_eco`` those of revision B under ``build/views/dbf_eco``. It
needs the run's final database, GDS and netlist, and the parasitics that ``make spef RUN=<run>``
extracts at each corner.

============================ ===================================================================
File                         Contents
============================ ===================================================================
``dbf.lef``                  Abstract with the signal pins, obstructions over the whole outline on
                             Metal1 to Metal5 and TopMetal1, and the supply pins on TopMetal1
``dbf_<corner>.lib``         Timing model in functional mode at the slow, typ and fast corners
``dbf_shift_<corner>.lib``   Timing model in scan shift mode at the slow and fast corners
``*_min.lib``                Hold view of each model, read with ``read_liberty -min``
``dbf_scan.def``             The six scan chains in order, traced on the routed database
``<revision>_func.sdc``,     The revision's constraints for functional and shift mode, standing alone
``<revision>_shift.sdc``
``dbf.v``                    The final netlist with scan and the antenna diodes
``dbf.gds``                  The routed block with the kit's cells and SRAMs
``dbf_<corner>.spef``        Parasitics of the routed block at each corner
============================ ===================================================================

The view SDCs are the project's constraints with the port budgets' reference resolved. The
project's own constraints take every port delay from the register nearest the clock tree's mean
arrival, found by a procedure of the sign-off command. ``make views`` picks that register for the
revision and mode on the routed block with all three corners' parasitics loaded, names its clock
pin in ``-reference_pin`` and leaves out every reference to the sign-off command, so that any STA
reads the view SDC with the netlist, the kit's Liberty and the SPEF alone. The first lines of each
view SDC name the run that gave it. In functional mode the view holds ``scan_en`` low, while the
flow's own constraints leave it free for hold repair.

Each Liberty model is written in an OpenROAD session of its own with only that corner's libraries
loaded, because with several corners loaded the fast model took the slow corner's clock-to-output
times. The model is made from the mode's view SDC without its driving cell and loads, which the top
level supplies, and the inputs keep the edges that the sign-off drivers give them. It carries each
clock-to-output arc at its latest arrival only, which would let hold at the outputs pass by the
spread of the launching clocks, so the ``_min`` copy moves each of those arcs down to the earliest
arrival. No view carries an OCV derate, and the top level applies its own. The comment of each
Liberty file gives the early and late clock arrival at the block's reference register, which the
port budgets below count from. The command also prints the size and SHA-256 digest of the GDS,
netlist and SPEF files.

``make check-views`` holds the views of a revision to the routed block. It compares the LEF's
outline, obstructions and pins with the GDS, every signal pin by its label, layer and rectangle,
checks that each expected view file is there and that no view SDC names a file outside the views
folder, and then times every port group in both modes at each corner three ways: the flat routed
block with its SPEF, the view netlist with the SPEF in a plain ``sta`` session, and a stand-in top
that instantiates the block from its LEF and Liberty. None of these sessions loads anything of the
sign-off command. A difference over 20 ps from the flat block fails. ``make check-views-selftest``
plants a moved pin, a dropped functional arc, a dropped shift arc, a missing view and a view SDC
that sources the sign-off procedure, and each must fail.

The view netlist keeps the antenna diodes, which the flow's own final netlist drops as physical
cells while the SPEF names their pins. Without them a top-level STA that reads the netlist with the
SPEF loses those pins' parts of the wire trees, which made ``beam_ready`` 161 ps slow on run
``rels``.

Outline and pins
----------------

The block is 2,352.96 by 1,470.42 um in both revisions, with a core of 2,315.52 by 1,447.74 um
from (18.72, 11.34). Coordinates below are in micrometres from the block's lower left corner. The
element input stream and ``dac_out`` leave on the west edge, the beam output stream and ``dac_in``
on the east edge, and ``clk``, ``rst_n`` and the scan ports on the south edge. Signal pins on the
east and west edges are Metal3 rectangles 1.0 um deep and 0.2 um tall, and those on the south edge
Metal2 rectangles 0.2 um wide and 1.0 um deep, each centred on a routing track at the position
given. Buses run in bit order, south to north or west to east.

================================ ===== ======================================================
Pins                             Edge  Centre
================================ ===== ======================================================
``dac_out[0..127]``              west  y = 65.10 (bit 0) to 660.66 (bit 127), see below
``elem_valid``                   west  y = 870.24
``elem_ready``                   west  y = 875.28
``elem_cfg``                     west  y = 880.32
``elem_data[0..95]``             west  y = 885.36 to 1,369.62, about 5.1 um apart
``dac_in[0..127]``               east  At the height of ``dac_out`` of the same bit
``beam_valid``                   east  y = 874.44
``beam_ready``                   east  y = 887.46
``beam_status[0]``, ``[1]``      east  y = 900.90, 913.92
``beam_index[0]``, ``[1]``       east  y = 927.36, 940.80
``beam_data[0..31]``             east  y = 953.82 to 1,365.42, about 13.3 um apart
``rst_n``, ``scan_en``           south x = 1,166.88, 1,171.68
``clk``                          south x = 1,176.48, the middle of the edge
``scan_mode``                    south x = 1,181.28
``scan_in[k]``, k = 0 to 5       south x = 193.92 + 392.16 k
``scan_out[k]``, k = 0 to 5      south x = 198.72 + 392.16 k
================================ ===== ======================================================

Bit *i* of the DAC bus enters and leaves at one height, so the bus crosses the block on one
Metal5 track a bit. The heights are those at which Metal5 runs clear over the block's SRAMs and
off the via pads of the rails between them, taken evenly in bit order, so they are not equally
spaced. They crowd toward the south, some on adjacent tracks 0.42 um apart, and none lies between
bit 125 and bit 126. The centres of ``dac_in[i]`` and ``dac_out[i]`` are at these heights (y, um):

========== ====== ====== ====== ====== ====== ====== ====== ======
Bits       +0     +1     +2     +3     +4     +5     +6     +7
========== ====== ====== ====== ====== ====== ====== ====== ======
0 to 7     65.10  65.94  66.78  72.66  73.08  77.28  78.12  84.00
8 to 15    84.84  88.62  89.46  95.34  96.18  99.96  100.80 106.68
16 to 23   107.52 111.30 112.14 118.02 122.22 122.64 123.48 129.36
24 to 31   133.56 134.40 134.82 140.70 144.90 145.74 146.16 150.36
32 to 39   152.46 156.66 157.08 157.92 163.38 168.00 168.42 169.26
40 to 47   174.72 178.92 179.76 180.18 184.38 189.84 190.68 191.10
48 to 55   195.30 197.40 201.60 202.02 202.86 207.06 212.94 213.36
56 to 63   214.20 218.40 224.28 225.12 225.54 229.74 235.62 236.46
64 to 71   240.66 246.54 247.38 251.58 252.00 257.88 258.72 262.92
72 to 79   263.76 269.22 270.06 274.26 275.10 280.56 281.40 286.02
80 to 87   291.90 292.32 296.52 297.36 303.24 303.66 307.86 308.70
88 to 95   314.58 315.42 319.20 320.04 325.92 330.54 330.96 331.80
96 to 103  337.68 341.88 342.30 352.80 382.62 386.82 387.24 388.08
104 to 111 393.96 399.00 405.30 409.92 410.76 420.84 421.68 422.10
112 to 119 428.40 432.60 433.44 433.86 455.70 456.54 466.20 466.62
120 to 127 467.46 477.12 477.96 478.80 482.58 484.68 659.82 660.66
========== ====== ====== ====== ====== ====== ====== ====== ======

These positions are read from the placed database of run ``f3``, and the abstracts of release 1.0.1
(run ``rels``), release 1.2 (run ``r12bt``) and release 1.2.1 (run ``r121bt``) give every pin at
the same place. Every other pin is where run ``f1`` had it. The DAC heights of ``f1`` differ,
since its pins were placed before the rails' via pads were avoided.

Revision B moves the beam output stream to the north edge, into the gap of the C row between x =
803.20 and 973.44 um, and keeps every other pin. In runs ``e6``, ``rele``, ``r12be`` and ``r121be`` the 38 beam
pins stand at y = 1,469.92 um on Metal2, in the order ``beam_valid`` (x = 815.04), ``beam_ready``
(819.36), ``beam_status[0:1]``, ``beam_index[0:1]`` and ``beam_data[0]`` (839.04) to
``beam_data[31]`` (961.44), about 3.84 um apart.

The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole outline, so the top level routes
over the block only on TopMetal2 and reaches each signal pin from outside its edge. The block needs
no halo of its own. Its SRAMs and their keep-outs lie inside the core, and the margins between the
core and the die edges hold no cells. The DAC pins are the densest, 128 on each side edge between
y = 65 and 661, and the top level should leave routing room outside both edges there.

Timing
------

The budgets count from the clock arrival at the block's reference register, the one nearest the
mean arrival of its clock tree. The Liberty comment gives that arrival at each corner, and the top
level should balance its own registers at the ports to it.

================================ ================== ============================================
Ports                            Budget (outside)   Note
================================ ================== ============================================
``elem_*``                       2.86 ns            3.57 ns in revision B
``beam_*``                       2.86 ns            3.93 ns in revision B, both directions
``dac_in``, ``dac_out``          3.57 ns            Two register stages inside the block
``scan_*``                       40% of the period  Shift mode at 50 MHz
================================ ================== ============================================

Every input is driven in the sign-off as by an sg13g2_buf_4 and every output loaded with 15 fF.
The handshakes have no combinational path through the block: ``elem_ready``, ``beam_valid`` and
every other output come straight from registers.

Input rate
----------

The block is built with two lanes and keeps up with at least 5.62 MS/s per channel at the default
decimation (D = 4), as the interface page derives. Faster input is held off with ``elem_ready`` low
and nothing is lost, so a source that cannot wait must stay within that rate. A smaller decimation
lowers the rate, and the block schedule in the specification gives it for each decimation.

Clock and reset
---------------

``clk`` enters at the middle of the south edge. The block's insertion delay is at most 3.0 ns and
its skew at most 0.6 ns, as measured on the final layout by ``make clock-check``. On run ``r121bt``
of release 1.2.1 the insertion delay is 2.744 ns at the slow corner, 1.769 ns at typical and 1.227 ns
at fast, and the skew 0.535, 0.345 and 0.248 ns. The top level balances its own tree against these
figures, or against the reference arrival that each Liberty view states. ``rst_n`` may be asserted
at any time. It is released inside the block through a two-stage synchroniser and must be low for at
least 4 cycles. In scan mode the synchroniser is bypassed. The two DAC stages have no reset, so the
DAC bus keeps passing ``dac_in`` to ``dac_out`` two cycles late while ``rst_n`` is low, and the top
level may reset the beamformer while the transmitter runs.

Power
-----

The supply pins ``VDD`` and ``VSS`` are TopMetal1 straps, 2.2 um wide and running north-south. The
block uses no TopMetal2. There are two kinds:

* Core straps over the whole height of the block (y = 0 to 1,470.42), 33 of each supply at a pitch
  of 69.60 um, VDD from x = 64.52 and VSS from 99.32.
* Five single straps over the height of the core (y = 10.7 to 1,459.3), which reach the supply pins
  of the weight memories and the DAC stage column by the west edge: VSS at x = 32.02, 84.00 and
  2,238.00, and VDD at 76.00 and 2,264.00.

The top level must cross them with TopMetal2 straps of each supply every 200 um and connect them
by TopVia2 at every crossing. In the block's coordinates the crossings are:

====== ================================================ ============================= =========
Supply TopMetal1 strap centres, x (um)                  TopMetal2 straps, y (um)      Crossings
====== ================================================ ============================= =========
VDD    64.52 + k x 69.60, k = 0 to 32 (2,291.72), and   50, 250, ... 1,450 (8)        280
       76.00 and 2,264.00
VSS    99.32 + k x 69.60, k = 0 to 32 (2,326.52), and   150, 350, ... 1,350 (7)       252
       32.02, 84.00 and 2,238.00
====== ================================================ ============================= =========

Metal density is checked after fill at the top level, since the block has no fill of its own.
The block's drawn density over its outline, macros included, is the top's input (``make density``
on run ``r121bt``, ``scripts/metal_density.py``):

========== =========== ========
Layer      Drawn um2   Density
========== =========== ========
Metal1         891,855    25.8%
Metal2         504,970    14.6%
Metal3         643,638    18.6%
Metal4         476,658    13.8%
Metal5         230,335     6.7%
TopMetal1      229,439     6.6%
TopMetal2            0     0.0%
========== =========== ========

The kit's global limits are 35 to 60% on Metal1 to Metal5 and 25 to 70% on TopMetal1 and TopMetal2,
so the top level's fill must bring every layer over the block up to them.

The block's static IR drop is judged with the supply fed only at these crossings, which sign-off
takes as its power sources (``make power-sources`` writes them from the floorplan database, single
straps included). The block keeps its own drop within half of the 3% limit so that the top level's
grid has the rest. The measured drop of the present floorplan is in the run record of the
turned-W floorplan.

Scan
----

Six chains run from ``scan_in[k]`` to ``scan_out[k]``, balanced within one register. They shift
at 50 MHz with ``scan_en`` and ``scan_mode`` high, and ``scan_mode`` makes every clock gate
transparent. The top level holds both low in operation.

Clock gates
-----------

From release 1.1 the block has 34 clock gates (``dbf_clock_gate`` around sg13g2_slgcp_1): the two
lanes and the solver as before, and 31 on register groups that load seldom, such as the memories'
read capture registers and the output ring's entries. Every gate passes the clock while
``scan_mode`` is high. The gated branches are balanced with the rest of the tree inside the block,
so the insertion delay and skew above include them. The block's Liberty views time the ports
against the reference register as before, and no port register sits behind a gate.
