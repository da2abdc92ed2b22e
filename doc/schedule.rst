The sequencer runs one block at a time through covariance, solve and beamforming, and starts each
phase as the last one drains. The table follows one block at D = 4 with two lanes, four beams and
``beam_ready`` high. Cycle 0 is the cycle in which the block's last input beat is taken, and a cycle
number is the cycle in which the named register holds its value.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Step
     - Cycles
     - Cycle numbers
   * - Last beat in the skid register, written to the bank pin registers, block taken
     - 2
     - 1 to 2
   * - First covariance read in the issue register
     -
     - 3
   * - Covariance fill: bank pins, SRAM, capture, crossbar into operands, partial products, terms
     - 6
     - first accumulate in 9
   * - Covariance reads, 18 rounds of 64 snapshots with no gap between rounds
     - 1,152
     - issued 3 to 1,154, accumulated 9 to 1,160
   * - Last training accumulate, *T*
     -
     - 1,160
   * - Last round's two terms from the holding registers into C0
     - 2
     - 1,161 to 1,162
   * - Solver start
     - 1
     - 1,163 = *T* + 3
   * - Solve, start to done
     - *S* = |solve_cycles|
     - done = 1,163 + *S*
   * - Phase change and first gate issued
     - 2
     - done + 1, done + 2
   * - Beamforming, 256 gates of 16 cycles
     - 4,096
     - issued done + 2 to done + 4,097
   * - Last gate through accumulator, holding register, output buffer and output register
     - 10
     - last beam sample at done + 4,107
   * - Status beat
     - 1
     - done + 4,108

The status beat's solver field counts from *T* to done, so it reads *C* = *S* + 3 =
|solver_field|, within the 1,100 that the specification allows. The last beam sample comes
5,267 + *C* = |block_total| cycles after the block's last input beat, within the goal of 6,374.
The testbench's workload run measures both figures at the ports (``FIGURE block_cycles`` and
``FIGURE solver_cycles``).

Between rounds the lanes do not stop. At the first product of a round the accumulator loads
instead of adding, and its finished sum moves to a holding register. The holding registers form a
short chain that writes one term into C0 each cycle, so the two terms of a round reach C0 while
the next round accumulates. In beamforming the same chain hands the formatter beams 0 and 1 after
the first eight cycles of a gate and beams 2 and 3 after the second eight.

Other decimations and lane counts follow one formula, with beam 3 enabled, no back-pressure and no
steering commit among the block's last three beats:

   block cycles = 9216 / (LANES x D) + 8192 / LANES + LANES + 17 + *C*

.. list-table::
   :header-rows: 1

   * - LANES
     - D
     - Covariance reads
     - Block cycles
     - Block cycles at *S* = 951
     - Supported rate per channel
   * - 2
     - 1
     - 4,608
     - 8,723 + *C*
     - 9,677
     - 3.70 MS/s
   * - 2
     - 2
     - 2,304
     - 6,419 + *C*
     - 7,373
     - 4.86 MS/s
   * - 2
     - 4
     - 1,152
     - 5,267 + *C*
     - 6,221
     - 5.76 MS/s
   * - 2
     - 8
     - 576
     - 4,691 + *C*
     - 5,645
     - 6.35 MS/s
   * - 4
     - 4
     - 576
     - 2,645 + *C*
     - 3,601 (*C* = 956)
     - 9.95 MS/s

A block arrives every 256 gates, so the rate per channel at which blocks are processed as fast as
they arrive is 140 MHz x 256 / block cycles. With two lanes every decimation takes longer than the
4,480 cycles in which a block arrives at 8 MS/s, and faster input is slowed as the interface page
describes. The four-lane row is there for comparison, since ``LANES`` = 4 still builds (the
solver field is then *S* + 5, because four terms drain after the last round).

.. |solve_cycles| replace:: 951
.. |solver_field| replace:: 954
.. |block_total| replace:: 6,221
