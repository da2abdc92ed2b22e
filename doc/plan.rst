Aweigh-DBF specification
========================

Aweigh-DBF is the adaptive beamformer of a phased-array weather-radar receiver. It takes range-gate
snapshots of the eight subarray channels of one antenna tile, estimates their covariance over each
block of 256 gates, solves for minimum-variance distortionless-response (MVDR) weights for up to four
beams and applies those weights to the same block. It is one flat block in IHP SG13G2 with one
clock, ``clk``, at 140 MHz, about 31,000 standard cells and twelve SRAM macros.

The ports, beat formats, configuration registers and the outcome of every meeting of requests are
in the interface page. This page gives the design behind them: the data flow and its schedule, the
number formats, the memories, reset and clocking, the floorplan and the power grid, and how the
design is verified.

.. contents::
   :local:
   :depth: 1

Data flow
---------

A snapshot arrives as two 96-bit beats. Ingest writes it into the writing half of eight 256x48
sample banks. Bank *k* of a half holds channels 2\ *k* and 2\ *k* + 1 of every gate, so the four
banks of one half hold one block, and all eight channels of a gate can be read in one cycle. When
the last beat of a block has been written, the block's settings are captured, the halves swap, and
the sequencer processes the full half while the next block arrives.

Processing runs three phases one after the other.

#. Covariance. The two lanes read the training snapshots (gates 0, D, 2D and so on) from all four
   banks of the processing half, one snapshot a cycle. The crossbar hands each lane the two channels
   of one of the 36 lower-triangle terms, ``R_pq = sum x_p conj(x_q)`` with p >= q. Terms are the
   outer loop and snapshots the inner loop, so each lane needs one accumulator. In round *r* lane
   *l* forms term 2\ *r* + *l*, and 18 rounds of two terms take 1,152 cycles at D = 4.
#. Solve. The solver adds the diagonal loading, factors the loaded 8x8 matrix by Cholesky, and for
   each beam to be solved computes ``w = R^-1 a / (a^H R^-1 a)`` by forward and back substitution.
   It writes the weights into the shadow half of the weight memories and then swaps the halves.
#. Beamforming. A beam is ``sum conj(w_bc) x_c`` over the eight channels, one channel a cycle. In
   the first eight cycles of a gate lane *l* forms beam *l*, and in the second eight beam *l* + 2,
   so a gate takes 16 cycles and the block 4,096. The formatter rounds, saturates and serializes
   the enabled beams, and ends the block with a status beat.

The goal is 6,374 cycles from a block's last input beat to its last beam sample. It is the 3,750
cycles that four lanes were given for 8 MS/s per channel (4,480 cycles a block), plus the 2,048
beamforming and 576 covariance cycles that two lanes add. The supported sample rate per channel is
140 MHz x 256 / block cycles, which is at least 5.62 MS/s at the goal. Up to that rate a block's
processing ends before the next block has fully arrived, so sample beats never wait for a free
half. Above it, at 8 MS/s for example, the next block fills the free half before the processing
half is done, and sample beats are then held off with ``elem_ready`` low until that half is free
again. No beat is lost. The interface page states the rate and the outcome of faster input.

Units
-----

================== =====================================================================================
Unit               Function
================== =====================================================================================
``dbf_ingest``     Input skid register, beat and gate counting, START alignment, configuration decode and
                   staging, capture at the block boundary, steering assembly and its commit to C1
``dbf_bank_pair``  Bank *k* of both halves, their capture registers, half select and write registers
``dbf_xbar``       Operand crossbar from the 192 captured bits to two channels per lane
``dbf_lane``       Complex multiply of a sample by a sample or a weight, accumulate with saturation
``dbf_sequencer``  Block schedule, half swap, training selection, phase control, copy ownership,
                   weights valid bits, block and solver cycle counters
``dbf_solver``     Cholesky, substitutions and normalization on one complex multiply-accumulate
``dbf_rsqrt``      Reciprocal square root for the solver
``dbf_weights``    The two weight memories, active and shadow selection
``dbf_formatter``  Rounding, saturation, beam serialization, status beats, output buffer
``dbf_dac_pipe``   The DAC bus's two register stages
Wrappers           ``dbf_sram_256x48``, ``dbf_sram_64x64`` (macro and its capture register),
                   ``dbf_clock_gate`` (sg13g2_slgcp_1), ``dbf_sync`` (two-stage synchroniser)
================== =====================================================================================

``LANES`` on the top module sets the lane count, and the block is built with two, which form two
beams each. ``LANES`` = 4 still builds, with one beam a lane in 8 cycles a gate. Three lanes would
split a beam's sum over two lanes and are not offered. With two lanes ``u_lane_2`` and ``u_lane_3``
stay in the RTL as empty instances, so that the floorplan scripts find the same names at
either count. The RTL freeze section gives the reason for two lanes.

Memories
--------

========================= ====================================================================== ==========
Memory                    Contents                                                               Words used
========================= ====================================================================== ==========
8 sample banks, 256x48    Two channels of 12-bit I and Q per word, one gate per address          256 each
C0, 64x64                 The 36 covariance terms (32-bit I and Q), overwritten by the factor    36
C1, 64x64                 Two copies of each beam's steering vector (addresses 0 to 31), and     64
                          the solver's vectors y and z (addresses 32 to 63)
W0, 64x64                 Active and shadow weights of beams 0 and 1, one channel per word       16
W1, 64x64                 The same for beams 2 and 3                                             16
========================= ====================================================================== ==========

Each memory has one port, so every access has its phase. Ingest writes only the writing half of the
banks. The lanes write C0 only during covariance. The solver owns C0 and C1 during the solve, and
the shadow half of the weights. The lanes read only the active weights. A steering commit writes C1
in cycles that the solver leaves free. Every read goes straight from the macro's data output into a
capture register, and a read requested in cycle *t* is usable in cycle *t* + 2. The capture register
is clocked only in the cycle after a read, through a clock gate whose enable is the read request
registered one cycle late. The macro holds its output between reads, so the register would load the
same word in any other cycle.

Term *t* = p(p+1)/2 + q of the covariance lives at C0 address *t*, with the real part in bits
[63:32]. Steering copy *k* of beam *b*, part *p*, lives at C1 address 16\ *k* + 4\ *b* + *p*. The
weights of channel *c* in half *h* live at address 8\ *h* + *c* of W0 and W1, the even beam in
bits [31:0] and the odd beam in [63:32]. The weight memories write one beam at a time through the
macro's bit mask. The byte masks of the other memories are tied high, the BIST ports are off, and
``A_DLY`` is tied to 1 as the macro's datasheet asks.

The lanes use the memories as follows with two lanes.

============= ========================================== ==============================================
Memory        Covariance                                 Beamforming
============= ========================================== ==============================================
Sample banks  The banks of the processing half whose     The four banks of the processing half, once a
              pair holds a channel of the round's        gate. The capture registers hold the gate for
              terms, one training snapshot a cycle       its 16 cycles
C0            Two terms a round, one a cycle, lane 0's   Not used
              term first
W0            Not used                                   Beam 0 (bits [31:0]) to lane 0 and beam 1
                                                         (bits [63:32]) to lane 1, in cycles 0 to 7 of
                                                         a gate
W1            Not used                                   Beam 2 to lane 0 and beam 3 to lane 1, in
                                                         cycles 8 to 15 of a gate
============= ========================================== ==============================================

With two lanes a weight read requests only the memory of the beam group in progress, W0 in cycles 0
to 7 of a gate and W1 in cycles 8 to 15. The group bit is registered in the step that issues the
read, beside the weight address. With four lanes every step forms all four beams, so each read
requests both memories.

In covariance, bank pair *k* holds channels 2\ *k* and 2\ *k* + 1. A round's read requests only the
pairs that hold channel *p* or *q* of one of the round's terms. The mask comes from the round counter
through the term's channel table and is registered with the request, so it holds at either lane
count. The crossbar's select lags the issue by four cycles and would miss the first reads of a round.

Number formats
--------------

================================ ============================================================================
Quantity                         Format
================================ ============================================================================
Samples                          12-bit I and Q, two's complement, input LSBs
Covariance terms                 32-bit I and Q, saturating at every addition (reached only at D = 1)
Steering elements                16-bit I and Q, 16384 = 1.0
Weights                          16-bit I and Q, 16384 = 1.0, saturated
Beam sums                        36-bit I and Q, exact
Beam samples                     16-bit, ``sat16((sum + 2^11) >>> 12)``, four times the beam in input LSBs
Solver                           Block floating point, see the solver section
================================ ============================================================================

Block schedule
--------------

.. include:: schedule.rst

.. include:: solver.rst

Reset
-----

``rst_n`` resets every register asynchronously except the two DAC stages, which have no reset, so
that a reset of the beamformer leaves the transmitted waveform as it is. Its release passes a
two-stage synchroniser (``dbf_sync``), so the logic leaves reset on the second clock edge after
``rst_n`` rises. The synchroniser's own registers are reset with the rest, so a pulse of any length
clears every pipeline, counter and handshake of the beamformer at once. We set the minimum pulse at
4 clock cycles, which leaves the reset network time to settle at every register before the release
is counted. The memories are not reset. Nothing reads them before it has written them: ingest writes
a bank half before the lanes read it, the covariance pass writes every C0 term before the solver
reads it, a steering valid bit guards each vector in C1, and a weights valid bit guards each beam's
weights.

In scan mode (``scan_mode`` high) the synchroniser is bypassed so that ``rst_n`` reaches the
registers directly, and every clock gate passes the clock.

Clocking and test
-----------------

There is one clock and no asynchronous input but ``rst_n``. Clock gates with a test enable
(``dbf_clock_gate`` around sg13g2_slgcp_1) stop each lane when it has no work and the solver outside
its solve. Every lane works in covariance. In beamforming lane *l* works when beam *l* or beam *l* + 2
is enabled, and then forms both beams, since the formatter drops the samples of a disabled beam.

Register groups whose load enable comes from registers and is mostly off have a clock gate of their
own, from the ungated clock. The group keeps its load enable in front of the registers, because
``scan_mode`` opens every gate and the block must then work as before.

=========================== ===================================================== ==========
Group                       Gate enable                                           Registers
=========================== ===================================================== ==========
Memory read capture (12)    Read request, one cycle late                          640
Sample bank write data (4)  Bank pair write                                       192
W write data                Solver's weight write                                 32
Staged settings             Configuration beat taken                              38
Captured settings (2)       Block done, for the writing half                      92
Steering assembly           Steering beat taken, or a commit to C1                256
Output ring entries (8)     Ring write at the entry                               288
Lane hold registers (2)     Lane enable, with a last term or a drain shift        192
=========================== ===================================================== ==========

Port registers stay ungated (element entry, formatter spare and output register). They load in
almost every cycle, and a gate on ``out_q`` would move the clock of revision B's worst path. The
DAC pipe has no gate. The macros' clock pins stay on ungated leaves.

Full scan has six chains, balanced within one register, stitched by placement and shifted at
50 MHz in the ``shift`` mode with ``scan_en`` and ``scan_mode`` high. Each chain ends on a staged
setting register (LOADING, DECIM or BEAMS), which reset clears and only configuration beats load,
so ``scan_out`` holds a value that reset defines in operation, whatever the data inputs carry.

The clock tree targets are an insertion delay of at most 3.0 ns and a skew of at most 0.6 ns,
measured by the project's own script, and a clock slew of at most 150 ps at the typical corner with
the registers at ports within the sign-off window around the mean arrival. The leaf plan for the
SRAMs and their capture registers is part of the floorplan section.

The tree builder makes the tree from the clock pin at the middle of the south edge, with leaves of
at most 8 sinks and a buffer every 200 um on the trunk. The 34 clock gates get a tree of their own,
in clusters of at most four gates within 60 um, and the builder delays the register tree and the
shallower gated branches to the deepest one, the solver's (2,907 registers, ten levels below its
gate). Four steps of our own follow it (``flow/clock_balance.tcl``):

* A leaf buffer more than 300 um from the branch buffer that drives it gets a buffer near it. The
  builder moves branch buffers out of the banks, and a leaf a millimetre away then sees a slow edge
  and comes out up to 0.65 ns late.
* A buffer beside the clock pin drives the wire to the root buffer, which the builder puts in the
  middle of the sinks.
* Every leaf whose earliest sink is clocked more than 0.4 ns before the latest sink gets a buffer
  between its driver and its sinks, for up to three rounds, on placement parasitics.
* On the routed database, the repair stage measures the leaves again on extracted parasitics and
  delays those more than 0.45 ns early by one to three buffers. Extraction spread the leaves of run
  ``m4`` from 0.40 to 0.81 ns.

All of these use sg13g2_buf_4 or sg13g2_buf_16. Before the leaves are measured, each SRAM clock pin
moves onto an ungated leaf beside its macro: a pin register's leaf where one has room, else the
nearest ungated register's.

.. include:: floorplan.rst

Verification
------------

The reference model (``model/``) follows this specification bit for bit. Its generator writes the
testbench's input streams and expected output beats into ``tests/cases/``. The top-level testbench
``tb/dbf_tb.sv`` is written from the interface page and the model's vectors and never looks inside
the design. It checks every output beat in order, the DAC bus in every cycle and the handshake rules.

============== ===========================================================================================
Run            Purpose
============== ===========================================================================================
workload       Sustained input at one snapshot every 24.87 cycles (5.63 MS/s, at which a D = 4
               block with the solver at the specification's limit of 1,100 cycles ends as the next
               one arrives), four beams, ``beam_ready`` high, the clutter case. Prints
               ``FIGURE block_cycles`` and ``FIGURE solver_cycles`` and gives the activity for power
backpressure   Input at full rate, long and random output stalls, settings changed in the next block
first_block    A zero first block at zero loading, reset in mid-solve, a beam never solved before
decimation     Each value of D, with the input held off at D = 1 and D = 2
beams          All beams disabled, subsets, a failing solve, a beam without a steering vector
steering       Held steering commits, a vector split over a block boundary, configuration beats between
               the beats of a snapshot
reset          Reset in mid-traffic, a beat offered in the first cycle after reset, reset at its minimum
               length, reset between the two beats of a snapshot, reset from a random state, and a
               release and a reset in mid-solve with ``scan_mode`` high
stress         Random settings, rates, START beats and resets
solver         Sixteen generated blocks over a wide range of magnitudes, conditioning, loading and
               steering
============== ===========================================================================================

The project's own scripts cover what the sign-off command does not measure: scan shift through
every chain, a four-state Icarus run in which no control output is unknown after reset, clock
insertion delay and skew, utilization, and the floorplan and pin checks.

RTL freeze
~~~~~~~~~~

The RTL was first frozen from commit fb3f282, at four lanes. The routed runs called for one last
change there. In the first floorplan, with W0 and W1 in a row across the middle of the core,
lane 0's hold register fed the formatter below that row and C0 and the sequencer above it, so the
logic between was placed behind W0 and missed setup by 1.2 ns even after repair (run ``m4r``).
Lane 0 now keeps a copy of that register for C0 and the sequencer. The other misses of those runs
(detours across the bank row, hold at the SRAM pins, the clock skew and the unknown ``scan_out``
bit from the order of a scan chain) are matters of the flow.

After that freeze the lane count changed from four to two. The lane count is set after trial
synthesis, within two to four, at the count that comes nearest the estimated size of about 31,000
standard cells. With the flow's settings the trial synthesis gave 48,362 logic cells at two lanes
and 62,977 at four, so two lanes come nearer. We had kept four lanes for 8 MS/s per channel, but
the specification gives 8 MS/s only as the rate that four lanes support, not as a target. The
block-cycle goal and the supported rate follow the lane count, as the data flow section derives.

The same change gives each bank pair its own copy of the read half. In the routed timing of the
four-lane run ``m6rr``, the sequencer's ``proc_half`` fanned out across the bank row to the bank
address registers and missed setup by 0.237 ns on 9 endpoints. Each pair now loads its copy on the
sequencer's half swap, so no single register drives the address registers of all four pairs. The
copies are stored inverted, which keeps synthesis from merging them with each other or with the
sequencer's register.

The freeze is declared again from the two-lane commit dbcf53b. From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, and its commit names that reason.
Coverage (90% of lines and branches) is part of every CI run.

Revision B
----------

The next top-level floorplan moves the output serializer north of this block and tightens the
front end. As an ECO on the routed base database, with the logic, the clock tree, the SRAMs and the
power grid unchanged, the beam pins move to the window in the west half of the north edge at
3.93 ns output delay, and the element input delay rises to 3.57 ns. At most 4% of the standard
cells may be added, resized or moved. The base floorplan places the formatter and the beam output
registers at the foot of the window and the element pins and ingest above W0 near the west edge, so
that both revisions can close from one placement. The revision's budgets as timed on the base
placement are under Placement of run f3 in the floorplan section.
