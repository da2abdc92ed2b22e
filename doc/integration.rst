Integration notes
=================

Aweigh-DBF is delivered as one hard block, ``dbf``, with its GDS, LEF, Liberty, netlist, SPEF and
SDC, built by ``make views`` from this repository. These notes give what the top level must
provide and what it can rely on. The port behaviour is in the interface page, and the floorplan
section of the specification gives the pin positions.

Views
-----

=============== =============================================================== ===============
View            Contents                                                        Made by
=============== =============================================================== ===============
GDS             The routed block with the kit's cells and SRAMs                 ``make gds``
LEF             Abstract with pins, obstructions on Metal1 to Metal5 and        ``make views``
                TopMetal1, supply pins on TopMetal1
Liberty         Timing views at the slow, typical and fast corners, each        ``make views``
                written in a session with one corner loaded
Netlist         The final netlist with scan                                     ``make views``
SPEF            Parasitics at each corner                                       ``make views``
SDC             ``constraints/dbf_func.sdc`` and ``constraints/dbf_shift.sdc``  committed
=============== =============================================================== ===============

Pins and timing
---------------

The block is 2,352.96 by 1,470.42 um in both revisions, with a core of 2,315.52 by 1,447.74 um
from (18.72, 11.34). The element input stream and ``dac_out`` leave on the west edge, the beam
output stream and ``dac_in`` on the east edge, and ``clk``, ``rst_n`` and the scan ports on the
south edge. Revision B moves the beam output stream to the north edge between x = 803.20 and
973.44 um and keeps everything else.

The budgets count from the mean clock arrival at the block's registers, so the top level should
balance its own registers at the ports to that arrival.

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
its skew at most 0.6 ns, as measured on the final layout by ``make clock-check``. ``rst_n`` may be
asserted at any time. It is released inside the block through a two-stage synchroniser and must be
low for at least 4 cycles. In scan mode the synchroniser is bypassed.

Power
-----

The supply pins ``VDD`` and ``VSS`` are TopMetal1 straps, 2.2 um wide, running north-south over
the whole height of the block at a pitch of 69.60 um for each supply. The block uses no TopMetal2.
The top level must cross them with TopMetal2 straps of each supply every 200 um and connect them
by TopVia2 at every crossing. In the block's coordinates the crossings are:

====== ========================================== ============================= =========
Supply TopMetal1 strap centres, x (um)            TopMetal2 straps, y (um)      Crossings
====== ========================================== ============================= =========
VDD    64.52 + k x 69.60, k = 0 to 32 (2,291.72)  50, 250, ... 1,450 (8)        264
VSS    99.32 + k x 69.60, k = 0 to 32 (2,326.52)  150, 350, ... 1,350 (7)       231
====== ========================================== ============================= =========

The block's static IR drop is judged with the supply fed only at these crossings, which sign-off
takes as its power sources (``make power-sources`` writes them from the floorplan database). The
block keeps its own drop within half of the 3% limit so that the top level's grid has the rest.

Scan
----

Six chains run from ``scan_in[k]`` to ``scan_out[k]``, balanced within one register. They shift
at 50 MHz with ``scan_en`` and ``scan_mode`` high, and ``scan_mode`` makes every clock gate
transparent. The top level holds both low in operation.
