Solver
------

The solver turns a block's covariance into MVDR weights. It adds the applied diagonal loading,
factors the loaded matrix as ``L L^H`` by Cholesky, and for each beam solves ``L y = a`` and
``L^H z = y`` and writes ``w = z / (y^H y)``. Everything runs on one complex multiply-accumulate
built from two 18x18 multipliers, plus a reciprocal square root (``dbf_rsqrt``). The factor lives
in C0 over the covariance terms, the vectors ``y`` and ``z`` live in C1 beside the steering
vectors, and the weights go to the shadow half of W0 and W1.

The matrix is scaled by one exponent taken from its largest loaded diagonal term (block floating
point), so the factor fits 18-bit fixed-point operands. The vectors ``y`` and ``z`` have an
exponent per element, because their range depends on the data and on the look direction. Every
sum is formed exactly in a wide accumulator, so the order of summation never changes a result, and
the model (``model/solver.py``) is bit-exact to this section.

Interface
~~~~~~~~~

The solver is clocked by a gated clock whose enable is ``start | clk_en``. It holds ``clk_en``
high while it works and for the cycle after ``done``, so that the done pulse clears.

============  ====  =====  =============================================================================
Port          Dir   Width  Meaning
============  ====  =====  =============================================================================
start         in    1      One-cycle pulse. C0 holds the 36 terms and all covariance writes are done.
beam_mask     in    4      Beams to solve. Held stable, like the next three, from start to done.
steer_copy    in    4      Steering copy (0 or 1) of each beam.
loading       in    32     Configured loading, unsigned, in covariance units.
max_diag      in    32     Largest diagonal term of R, unsigned.
clk_en        out   1      The solver needs the next clock edge.
c0_*          out   1..64  C0 request, write enable, address and write data (registered).
c0_rdata      in    64     C0 capture register, valid two cycles after the read request.
c1_*          out   1..64  The same for C1.
c1_rdata      in    64     C1 capture register.
c1_busy       out   1      Equal to ``c1_req``: the solver uses C1 in this cycle.
w_we          out   1      Shadow weight write.
w_beam        out   2      Beam of the write.
w_chan        out   3      Channel of the write.
w_data        out   32     Weight, I in [31:16] and Q in [15:0], value / 2^14.
done          out   1      One-cycle pulse at the end, whatever the result.
result        out   2      Valid with done: 0 solved, 1 aborted, 2 skipped.
abort_col     out   3      Valid with done: the column whose pivot was not positive, else 0.
============  ====  =====  =============================================================================

A steering commit may take C1 in any cycle in which ``c1_busy`` is low, during a solve too. The
solver reads only the steering copies that its block owns, so a commit never changes data that the
solver reads. Writes of the solver are never issued after ``done``. After an abort the solver
drives no request from the cycle of the abort check on.

Number formats
~~~~~~~~~~~~~~

=================  =========================  ======================================================
Quantity           Format                     Note
=================  =========================  ======================================================
R terms (input)    32-bit signed I and Q      C0 word [63:32] real, [31:0] imaginary
Applied loading    32-bit unsigned            ``lambda = max(loading, max_diag >> 15)``
Scaled terms       41-bit signed integers     Unit 2^-34 of ``2^E``, see below
Pivot              41-bit signed integer      Same unit, exact
Factor ``l``       18-bit signed I and Q      Q1.17, the value is ``l / 2^17``
Reciprocal ``r``   17-bit mantissa, exponent  ``r = rho * 2^(k - 16)``, rho in [2^16, 2^17 - 1], k in [0, 16]
Steering ``a``     16-bit signed I and Q      Value / 2^14
``y`` and ``z``    18-bit I and Q, exponent   Value ``M * 2^e``, e in [-127, 127], -128 marks zero
Weights            16-bit signed I and Q      Value / 2^14
=================  =========================  ======================================================

Rounding is always half up, ``round(x / 2^s) = (x + 2^(s-1)) >> s`` with an arithmetic shift.
``sat(x, n)`` clamps ``x`` to the n-bit two's complement range. Shifts by a computed amount clamp
the amount to [0, 63].

Loading and block floating point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The applied loading is ``lambda = max(loading, max_diag >> 15)``. The floor of 2^-15 of the
largest diagonal keeps every pivot of a positive semi-definite ``R + lambda I`` at least
``lambda``, about 2^-15 of the scale, while rounding the factor to 18 bits moves a pivot by at most a
few times 2^-18 of the scale. Take the clutter case of the design review (a return of 1,500 LSB over
noise of 2 LSB, ``D = 4``): the largest diagonal is about 1.4e8, the floor about 4,400, and the
second pivot about 4,900 against a rounding error below 2,000, so it stays positive.

With ``M = max_diag + lambda`` and ``E`` the bit length of ``M`` (``M < 2^E``), the matrix is read
as ``R~ = (R + lambda I) / 2^E`` and held in units of 2^-34, so a term is shifted left by
``left = 34 - E`` (1 to 34). The exponent cancels in ``w``, which does not change when ``R`` is
scaled.

Cholesky
~~~~~~~~

Columns ``j = 0 .. 7`` are processed in order, with ``l_jk`` the factor and ``(x, y)`` pairs the
real and imaginary parts.

#. Pivot: ``d_j = sat((Re R_jj + lambda) << left, 40) - sum_{k<j} (l_jk.re^2 + l_jk.im^2)``. The
   imaginary part of ``R_jj`` is ignored. If ``d_j <= 0`` the solve aborts with ``abort_col = j``.
#. Reciprocal: ``d' = min(d_j, 2^34 - 1)``, then ``(k_j + 3, m_j) = norm40(d')`` and
   ``rho_j = rsqrt(m_j)`` (both below).
#. Off-diagonal terms, ``i = j+1 .. 7``, with both parts computed alike:
   ``A = sat(R_ij << left, 40) - sum_{k<j} l_ik * conj(l_jk)``, then
   ``u = sat(A << k_j, 35)`` and ``l_ij = sat(round(u * rho_j / 2^33), 18)``.

The product ``u * rho_j`` is formed exactly from the two halves of ``u`` (18 high bits and 17 low
bits) on both multipliers, so ``l_ij`` is rounded once. Rounding twice (first ``u`` to 18 bits)
doubles the factor's error and measured 1.2 dB of SINR loss in the clutter case instead of 0.4 dB.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``norm40(x)`` for ``0 <= x < 2^40`` returns ``k = (40 - n) >> 1``, where ``n`` is the bit length of
``x``, and ``m = (x << 2k) >> 22``, so ``m`` lies in [2^16, 2^18) unless ``x = 0``. Then
``x ~ m * 2^(22 - 2k)``.

``rsqrt(m)`` is the largest ``rho <= 2^17 - 1`` with ``rho^2 * m <= 2^50``, which is
``min(2^17 - 1, isqrt(2^50 // m))``, and ``2^17 - 1`` for ``m = 0``. ``dbf_rsqrt`` finds it by a
digit recurrence, one bit a cycle: bit 16 is always set, and for ``b = 15 .. 0`` bit ``b`` is set
when ``rho^2 * m`` stays within 2^50. With the scaled remainder ``X = (2^50 - rho^2 m) / 2^b``,
``U = rho * m`` and ``V = m * 2^b``, the trial of bit ``b`` is ``T = X - 2U - V`` and the bit is
set when ``T`` is not negative. The result is exact, with no table.

The hardware keeps ``T`` itself in a register. A set bit makes the remainder ``2T``, grows ``U``
by ``V`` and halves ``V``, so the next trial is ``2T - 2U - 5V/2``, and a clear bit makes it
``2T + 2U + 3V/2``. Both are formed while the sign of ``T`` is decided, ``U`` is kept as a
carry-save pair, and ``5V/2`` and ``3V/2`` have registers of their own, so every cycle holds one
carry chain. Values wrap modulo 2^40, and the doubled trial modulo 2^39 after a set bit, which is
what gives ``2^17 - 1`` for ``m = 0``. The even shift takes two cycles (the count, then the
shift) and the start values a third, so the result is in its register 19 cycles after the start.

For a pivot, ``r_j = 1 / sqrt(d_j / 2^34) ~ rho_j * 2^(k_j - 16)``.

Forward substitution
~~~~~~~~~~~~~~~~~~~~

For each beam, rows ``i = 0 .. 7``. Each term of a row carries an integer and a unit exponent:

* the steering element, ``a << 19`` with unit -33;
* each product ``-(l_ik * y_k)`` (exact, 36 bits) with unit ``e_k - 17``.

The row unit is ``F = max(-33, max_{k<i} e_k - 17)``. Every term is shifted right (arithmetic) by
``F`` minus its unit, each part on its own, and the shifted terms are summed exactly into
``A = (A.re, A.im)``. The row result follows from ``A``, ``F`` and ``r_i``:

#. If ``A = 0`` the element is zero, ``(0, 0, -128)``.
#. ``s`` is the smaller count of redundant sign bits of the two 41-bit parts, the mantissas are
   ``M_u = (A << s) >> 23``.
#. ``M = sat(round(M_u * rho_i / 2^17), 18)`` for each part, and
   ``e = clamp(F - s + k_i + 24, -127, 127)``.

The squared norm ``y^H y`` is kept as a value and exponent ``(N, g)``, accumulated in row order.
The first element gives ``N = M.re^2 + M.im^2``, ``g = 2e``. A later element with square ``Q`` and
``2e <= g`` adds ``Q >> (g - 2e)``, otherwise ``N`` becomes ``(N >> (2e - g)) + Q`` and ``g = 2e``.
This is the only sum whose result depends on its order.

Back substitution and weights
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows ``i = 7 .. 0``. The terms are ``y_i`` as ``M_y << 17`` with unit ``e_y - 17`` and the products
``-(conj(l_ki) * z_k)`` for ``k > i`` with unit ``e_k - 17``. The row unit is
``F = max(e_y, max_{k>i} e_k) - 17``, and the row result is formed as in the forward pass with
``r_i``.

For the weights, ``(k, m) = norm40(N)``, ``rho = rsqrt(m)`` and
``q = min(2^17 - 1, round(rho^2 / 2^17))``, so ``1 / (y^H y) ~ q * 2^(2k - 55 - g)``. Each part of
each weight is ``sat(round(M_z * q / 2^h), 16)`` with ``h = clamp(41 + g - 2k - e_z, 0, 63)`` (no
rounding when ``h = 0``).

Memory use
~~~~~~~~~~

===============  ==========================================================  ==================
Address          Contents                                                    Written by
===============  ==========================================================  ==================
C0 t (off-diag)  ``R_ij`` until column j is done, then ``l_ij`` in the same      covariance, solver
                 layout, each part sign-extended to 32 bits
C0 t (diagonal)  ``R_jj``, read once                                           covariance
C1 0 .. 31       Steering copies, see Memories                               datapath
C1 32 + 8b + i   ``y_i`` of beam b, then ``z_i``: [17:0] re, [35:18] im,      solver
                 [43:36] exponent
===============  ==========================================================  ==================

The reciprocals ``rho_j`` and ``k_j`` stay in registers. The solver reads the steering copy
``steer_copy[b]`` of beam b at ``16 * copy + 4b + (i >> 1)``, element ``i`` in the low half of the
word when ``i`` is even.

Schedule
~~~~~~~~

The solver issues one op at a time, in a fixed program order, and an op waits (the stream stalls)
until its operands and its memory port are ready. Because the program and the waits do not depend
on the data, the cycle count is fixed for every solved block.

A generator walks the program and keeps the next op in a pending register. The op issues from
that register as soon as its waits are met, and the generator fills the register again in the
same cycle, so back-to-back issue is kept. The waits are decoded a cycle ahead into registers of
their own, so the issue decision looks only at registers and never at the generator's logic.

Every op goes down the same pipeline. Counted from its issue cycle ``t``:

==========  ===================================================================================
Offset      Stage
==========  ===================================================================================
t           C0 and C1 read requests (registered outputs)
t + 1       Second read of a row's first slot (the term ``R_ij``, the steering word or ``y_i``)
t + 2       Read data in the capture registers, loaded into the multiplier input registers
t + 3       Multipliers, first stage (Booth partial products and carry-save tree)
t + 4       Multipliers, second stage (carry-propagate add, sum of the two products), first-term
            shift
t + 5       Align a product by its exponent, add a square into the pivot, or round a scale result;
            a row's first term loads the accumulator
t + 6       Accumulate, add into a norm or round a weight; write of a ``y`` or ``z`` element to C1
t + 7       Write of a factor term to C0
t + 8       Write of a weight
==========  ===================================================================================

A complex multiply-accumulate (a slot) takes two cycles, the real part and then the imaginary part,
each a cycle behind the other down the pipeline, and reads C0 and C1 in its first cycle. The first
slot of a row also reads its first term in its second cycle, and that term loads the accumulator a
cycle ahead of the first product. A row with no products has one slot with the multipliers idle.
After a row's last slot the real part of the accumulator is held at ``t + 7``, the imaginary part
with the sign counts at ``t + 8``, and both parts are shifted at ``t + 9`` into one of two buffers
that alternate with every row.

The program is one stream of rows. After the slots of each row come the scale of the row before it
and the follow-on op of the row two before it, so that a scale finds its row normalised.

#. The pivot of column 0 is read, then for each column ``j``: the pivot of column ``j + 1`` is
   read, row ``j + 1`` runs with a square after each slot (its terms of the next pivot), then rows
   ``j + 2 .. 7``. The follow-on op of row ``j + 1`` squares the new ``l_(j+1) j`` and completes the
   pivot of column ``j + 1``, whose reciprocal starts at once.
#. After column ``j`` come forward rows ``j`` of the four beams, each with a square for its norm as
   its follow-on op, then the pivot row ``j + 1`` is read into registers (``j + 1`` reads, none after
   column 5).
#. The back pass runs rows 7 .. 0 for the four beams. The reciprocals of the four norms and their
   squares (``q``) are issued at the starts of the first rows.
#. Thirty-two weight ops of two cycles each read ``z``, scale it by ``q`` and write the weights.
   All four beams are always solved, but weights are written only for beams in ``beam_mask``.

An op waits for three conditions and no others:

================  ==========================================================================
Op                Waits until
================  ==========================================================================
Any reading op    No write of an earlier op falls on its read cycles (``t``, ``t + 1``)
Scale             8 cycles have passed since the last slot of its row
Cholesky scale    Also its reciprocal is loadable at ``t + 2``
================  ==========================================================================

A reciprocal is loadable 20 cycles after the accumulate that completes its pivot, and 20 cycles
after the issue of a norm's reciprocal op. The pivot sign is checked 6 cycles after the op that
completes it. Every other dependency is met by the program order alone: writes never collide, a
square finds its bypassed operand, the norms and their reciprocals are ready before they are used,
and no data is read before it is written. The schedule model (``model/solver_schedule.py``) asserts
each of these for the program.

``start`` is cycle 0. The solver takes the applied loading and the largest diagonal in that cycle,
has the scale shift ``left`` and its saturation mask from cycle 4, before the first pivot needs
them in cycle 6, and issues its first op in cycle 2. ``done`` is asserted in the cycle after the last weight write, in the cycle after a failed
pivot check, or in cycle 1 for an empty ``beam_mask``. From the cycle after an abort check on, the
solver drives no request. The count from start to done is:

==============  ======
Result          Cycles
==============  ======
Solved          951
Skipped         1
Aborted, col 0  9
Aborted, col 1  38
Aborted, col 2  95
Aborted, col 3  155
Aborted, col 4  225
Aborted, col 5  308
Aborted, col 6  399
Aborted, col 7  494
==============  ======

The count does not depend on the number of beams in ``beam_mask``. Our own budget for a solve is
1,000 cycles from ``start`` to ``done``, and four beams take 951, 49 under it. The specification's
limit is 1,100 cycles from a block's last training snapshot to its weights, which is what the status
beat's solver field counts. With two lanes the covariance drain before ``start`` adds three cycles,
so the field reads 954, 146 cycles inside that limit.

Ops occupy 871 of the 951 cycles. The rest are the wait for the first pivot's reciprocal, stalls in
short rows, whose scales must wait for normalisation, and the pipeline tail after the last op.

Accuracy
~~~~~~~~

``model/solver_check.py`` compares the model with a double-precision MVDR solve of the same loaded
matrix over random blocks of 64 snapshots of 12-bit data. Beams whose exact weights exceed the
16-bit range are left out, because they saturate.

==================================  ==============  ===============  ===============
Case (200 blocks, 4 beams each)     Worst relative  Worst element    Worst SINR loss
==================================  ==============  ===============  ===============
White noise, no loading             0.0003          0.8 LSB          0.000 dB
1 to 3 interferers, some loading    0.14            3,458 LSB        0.08 dB
Clutter 1,500 over 2 LSB, D = 4     0.32            5,957 LSB        0.42 dB
==================================  ==============  ===============  ===============

The relative error is ``|w - w_exact| / |w_exact|``. In the clutter case with minimum loading no
block aborts, and the weights stay within 0.32 relative and 0.5 dB of SINR of the exact solve. The
error sits in the noise subspace, where the loaded eigenvalues are about 2^-15 of the largest and
the 18-bit factor resolves them to a few parts in ten, so the null on the clutter itself is kept.
