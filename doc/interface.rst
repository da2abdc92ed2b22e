Aweigh-DBF interface
====================

Aweigh-DBF takes range-gate snapshots of eight subarray channels on a valid/ready input stream,
forms up to four adaptive beams per 256-gate block and returns one beam sample per beat on a
valid/ready output stream. A 128-bit DAC bus from the transmit generator crosses the block through
two register stages of its own. This page gives everything that can be seen at the ports. The
testbench and the reference model are written from it.

Ports
-----

All ports are synchronous to ``clk`` except ``rst_n``, which is asserted asynchronously.

============== ===== ===== ===========================================================
Port           Dir   Width Function
============== ===== ===== ===========================================================
clk            in    1     Clock, 140 MHz in operation, 50 MHz in scan shift
rst_n          in    1     Reset, active low
elem_valid     in    1     Input beat offered
elem_ready     out   1     Input beat taken when both are high
elem_cfg       in    1     1 for a configuration beat, 0 for a sample beat
elem_data      in    96    Beat payload
beam_valid     out   1     Output beat offered
beam_ready     in    1     Output beat taken when both are high
beam_data      out   32    Beam sample (I in [31:16], Q in [15:0]) or status fields
beam_index     out   2     Beam number, 0 on a status beat
beam_status    out   2     Kind of beat, see below
dac_in         in    128   DAC bus from the transmit generator
dac_out        out   128   DAC bus, ``dac_in`` two cycles later
scan_in        in    6     Scan chain inputs
scan_out       out   6     Scan chain outputs
scan_en        in    1     Scan shift enable
scan_mode      in    1     Test mode: clock gates transparent, reset synchroniser bypassed
============== ===== ===== ===========================================================

Both streams follow the usual valid/ready rules. A beat moves on a rising edge of ``clk`` where
valid and ready are both high. The block never lowers ``beam_valid`` or changes ``beam_data``,
``beam_index`` or ``beam_status`` while a beat waits for ``beam_ready``. The source must do the
same on the input side. ``elem_ready`` and every other output come from registers, so no output
depends combinationally on an input in the same cycle.

Reset
-----

``rst_n`` low resets every register of the block at once, except the two DAC stages, which have no
reset, so the DAC bus passes through while ``rst_n`` is low too. The release goes through a
two-stage synchroniser, so the logic leaves reset on the second rising edge of ``clk`` after
``rst_n`` rises. The minimum reset pulse is 4 cycles of ``clk``. While the logic is in reset
``elem_ready`` and ``beam_valid`` are low, so no beat moves in either direction. ``elem_ready``
first rises at the third rising edge of ``clk`` after ``rst_n`` rises, and a beat offered earlier,
in the first cycle after the release for example, waits until then.

Reset does not clear the SRAMs. It clears everything that says whether their contents are usable:

============================== ======================================================
State                          After reset
============================== ======================================================
Alignment                      Lost. Sample beats are taken and dropped until START
Staged LOADING, DECIM, BEAMS   0, 2 (D = 4), 0
Steering valid bits            0 for every beam, so every vector must be written again
Steering copy pointers         0
Steering assembly register     Empty
Weights valid bits             0 for both halves and every beam
Pending and processing blocks  Dropped, together with their output not yet delivered
============================== ======================================================

A block that was being processed is lost, and so is its status beat. The first block after reset
is the first one whose 512 sample beats all follow a START.

Input beats
-----------

A sample beat (``elem_cfg`` = 0) carries four channels of one range gate. A snapshot takes two
beats, channels 0 to 3 and then channels 4 to 7. Channel slot *s* of a beat is
``elem_data[24s+23:24s]``, with I in the upper 12 bits and Q in the lower 12 bits, both two's
complement.

============= ================= ================= ================= =================
Beat          [95:72]           [71:48]           [47:24]           [23:0]
============= ================= ================= ================= =================
Beat 0        channel 3         channel 2         channel 1         channel 0
Beat 1        channel 7         channel 6         channel 5         channel 4
============= ================= ================= ================= =================

A block is 256 snapshots, or 512 sample beats, counted from the last START. The block's last
beat is beat 1 of gate 255.

A configuration beat (``elem_cfg`` = 1) carries one register write. ``elem_data[95:92]`` holds the
register code. Codes 5 to 15 are taken and ignored. Bits outside the code and the register's fields
are ignored.

==== ======== ========================================================== ==========
Code Register Fields                                                     Reset
==== ======== ========================================================== ==========
0    START    None. The next sample beat is beat 0 of gate 0             \-
1    LOADING  [31:0] diagonal loading, unsigned, in covariance units     0
2    DECIM    [1:0] training decimation: D = 1, 2, 4, 8 for codes 0 to 3 2 (D = 4)
3    BEAMS    [3:0] beam enables, bit *b* for beam *b*                   0
4    STEER    [81:80] beam, [65:64] part, [63:0] two steering elements   \-
==== ======== ========================================================== ==========

A steering vector holds eight complex elements of 16-bit I and Q in two's complement, where 16384
stands for 1.0. It is written as four STEER beats. Part *p* carries element 2\ *p* in bits [31:0]
and element 2\ *p* + 1 in bits [63:32], each with I in the upper and Q in the lower 16 bits.
The parts may come in any order and may be separated by other beats. A part written again replaces
the earlier one. Only a part for another beam, a commit and reset empty the assembly register.

LOADING is in the units of the covariance sums, which are the plain sums of ``x_p conj(x_q)`` over
the block's training snapshots in input LSBs. The solver applies the larger of LOADING and a floor
derived from the largest diagonal term, as the specification's solver section gives.

Output beats
------------

Every enabled beam gives one sample per gate. The samples come gate by gate, and within a gate in
ascending beam number. After gate 255 the block ends with one status beat.

=========== ==============================================================================
beam_status Beat
=========== ==============================================================================
0           Beam sample
1           Beam sample in which I or Q saturated
2           Status beat, ``beam_index`` = 0
3           Zero sample, because the beam has no valid steering vector or no valid weights
=========== ==============================================================================

A beam sample is ``y = sum over c of conj(w_c) x_c`` with 16-bit weights (16384 = 1.0) and
12-bit samples, rounded half up after a shift of 12 bits and saturated to 16 bits. A sample is
therefore four times the beam's value in input LSBs, and a look-direction signal of amplitude *A*
comes out at 4\ *A*.

The status beat describes the block:

======= ========================================================================================
Bits    Field
======= ========================================================================================
[11:0]  Solver cycles, from the cycle in which the block's last training snapshot is accumulated
        to the end of the solve, saturating at 4095
[13:12] Solve result: 0 solved, 1 aborted on a pivot that is not positive, 2 skipped
[16:14] Column of the failing pivot, 0 unless the solve aborted
[17]    Some beam sample of this block saturated
[19:18] DECIM code used for this block
[23:20] Beam enables used for this block
[27:24] Steering valid bits captured for this block
[31:28] Weights valid bits of the active weights after this block's solve, unchanged by an abort or
        a skip
======= ========================================================================================

Processing order and settings
-----------------------------

The sample banks have two halves. Ingest fills one while the other block is processed. A full block
starts processing as soon as the previous block's status beat has been written into the output
buffer, so blocks come out in the order they went in. With one block processing and the next one
full, sample beats wait with ``elem_ready`` low.

When the last beat of a block is taken, the block captures the staged LOADING, DECIM and BEAMS,
each beam's steering valid bit and the steering copy that holds the beam's newest complete vector.
Everything about that block uses the captured values, however late it is processed. Writes that
arrive after its last beat apply to later blocks.

For each block and each enabled beam:

#. If the captured steering valid bit is clear, the beam gives zero samples with status 3.
#. Otherwise the beam is solved. If the solve succeeds, the new weights are applied to this same
   block.
#. If the solve aborts, the weights of the last successful solve stay in use, for each beam whose
   weights valid bit they carry. A beam without that bit gives zero samples with status 3.

A successful solve sets the weights valid bit of each beam it solved and clears the others. The
solve is skipped when no enabled beam has a valid steering vector. Disabled beams give no beats.

Rates
-----

The block processes one block while the next one arrives, so the input rate that it keeps up with
is set by its processing time *N*, the cycles from a block's last input beat to its last beam
sample. The supported sample rate per channel is 140 MHz x 256 / *N*. With two lanes and D = 4 the
specification's goal is *N* of at most 6,374 cycles, so the block supports at least 5.62 MS/s per
channel. The measured *N* is the ``FIGURE block_cycles`` of the testbench's workload run, and the
specification's block schedule gives *N* for every decimation. Faster input is not lost but held
off, as the table below gives.

Output buffer
-------------

The block holds up to 10 output beats, in an eight-beat ring and the two registers of the output
skid buffer (the output register and one spare). A beat is owed from the start of its gate until
it is taken at the port, and a taken beat stops counting one cycle after its transfer. A gate
starts only while at most 10 beats are owed, and it then owes one beat for each enabled beam at
once. Beams 2 and 3 of a gate are formed in its second eight cycles, which start under the same
rule. The status beat is written only while at most 9 beats are owed, and is then owed itself. A
beam sample that finds the ring full waits in its lane.

With ``beam_ready`` held low the beamformer therefore stops within one gate, with at most 10 beats
in the output buffer and at most one more in each lane. When ``beam_ready`` rises again, these
beats leave one a cycle for as long as it stays high, and processing resumes as they are taken. On
the input side the block goes on taking beats until the free half is full, holds up to two more in
its input buffer and then lowers ``elem_ready``.

Where requests meet
-------------------

=========================================================== ===========================================================
Case                                                        Outcome
=========================================================== ===========================================================
A configuration beat between the two beats of a snapshot    It is applied in stream order. The snapshot is not
                                                            disturbed and the next sample beat is still beat 1
A configuration beat between the last beat of a block and   It applies to the next block, since the earlier block
the processing of that block                                captured its settings at its last beat
START while a block is partly written                       The partial block is dropped and the next sample beat is
                                                            beat 0 of gate 0. Full blocks are not affected
Sample beats after reset and before START                   Taken and dropped
STEER parts of two beams interleaved                        A part for another beam empties the assembly register and
                                                            becomes the first part of that beam's vector, so only the
                                                            beam written last can complete
A vector completed while the block it should apply to is    The commit is written before the block's last beat, so the
still arriving                                              block gets the whole new vector. A last beat among the two
                                                            beats after the commit waits for it in the input buffer,
                                                            and the block then ends up to 5 cycles later than the block
                                                            schedule gives
A vector started before a block's last beat and completed   The block captures the older complete vector. The new one
after it                                                    applies from the next block
A vector completed while a solve uses C1                    The commit waits for a cycle that the solver leaves C1
                                                            free. Later beats wait meanwhile. Every commit holds the
                                                            beats behind it for 5 cycles, and for at most 16 while a
                                                            solve uses C1
A vector completed while both copies of that beam belong    The commit and all later beats wait until the older block's
to blocks whose solves have not ended                       solve has ended, whatever its result, and whether or not
                                                            the beam was enabled in either block. The input buffer
                                                            takes up to two beats after the commit, then ``elem_ready``
                                                            stays low
Input faster than the supported rate of its decimation      The input slows down: sample beats wait with ``elem_ready``
(8 MS/s, for example)                                       low, and nothing is lost
All beams disabled                                          Only the status beat of each block comes out, with result 2
Long ``beam_ready`` low with input at full rate             The beamformer stops within one gate once 10 beats are
                                                            owed, as the output buffer section gives. Once both
                                                            halves hold blocks, ``elem_ready`` falls. Nothing is lost
An enabled beam without a steering vector                   Zero samples with status 3. The other beams are solved
A solve that aborts before any successful solve             Every enabled beam gives zero samples with status 3
Reset between the two beats of a snapshot                   The held beat is dropped with everything else until START,
                                                            so the channels stay aligned
=========================================================== ===========================================================

DAC bus
-------

``dac_out`` equals ``dac_in`` delayed by exactly two cycles of ``clk``, in every cycle, whatever
``rst_n`` does. The two registers have no reset. The bus carries no handshake, and the block does
not look at its contents.

Scan
----

The block holds six scan chains, balanced within one register, from ``scan_in[i]`` to
``scan_out[i]``. They shift at 50 MHz with ``scan_en`` and ``scan_mode`` high. ``scan_mode`` also
makes every clock gate pass the clock and takes the reset synchroniser out of the reset path, so
``rst_n`` then resets the logic directly. With ``scan_mode`` high the logic leaves reset as ``rst_n``
rises, and ``elem_ready`` first rises at the first rising edge of ``clk`` after that. In operation both are held low, and ``scan_out`` is then
undefined.
