Solver
======

The solver turns each channel's held covariance into the 32 cancellation
coefficients of that channel. For science beam *s* it finds

.. math::

   c_s = R^{-1} P(:, s)

where *R* is the 4 x 4 covariance of the auxiliary beams (words 0 to 9) and
*P(a, s)* the covariance of auxiliary beam *a* with science beam *s* (words
10 to 41). The canceller then forms y_s = b_s - sum_a conj(c_sa) b_a, which
removes from every science beam the part that the auxiliary beams predict in
the least-squares sense.

We factor *R* as U^H D U, with *U* unit upper triangular and *D* diagonal.
This is sequential Gram-Schmidt on the auxiliary beams written in covariance
form. Pivot *i* is the power left in auxiliary beam *i* once beams 0 to i-1
are taken out of it, and u(i, j) is the share of beam *i* in beam *j*. Each
pivot needs one reciprocal, and everything else is multiply and add. The
arithmetic is fixed point throughout, and the RTL and the reference model
(``model/slc_solver.py``, ``solve_channel``) agree bit for bit.

Channels are solved one after another in the order 0 to 31. A channel is read
twice from its partition's held covariance bank, once to find a block exponent
and once more, normalised, into the solver's working registers. The solver
writes each coefficient into the coefficient bank of the same integration as
soon as it is formed, and sets that channel's bank flag after its 32nd write.


Number formats
--------------

Rounding and saturation are those of the specification, section Numbers.
round(x, n) adds half an LSB and shifts right arithmetically by *n*, and
sat_w clamps to the signed range of *w* bits. Every saturation that clips
marks the channel as saturated.

.. list-table::
   :header-rows: 1
   :widths: 30 14 22 34

   * - Quantity
     - Bits
     - Fraction bits
     - Notes
   * - Covariance word (input)
     - 32 + 32
     - 0
     - accumulator units
   * - Block exponent *e*
     - 5
     - n/a
     - -22 to 9, held as B = e + 22
   * - Normalised word R'(i, j), P'(a, s)
     - 24
     - 0
     - units of 2^e, within +-2^22
   * - Working value X(i, j), z(i)
     - 24
     - 0
     - units of 2^e, saturated
   * - u(i, j)
     - 24
     - 16
     - range +-128
   * - Reciprocal mantissa m(i)
     - 23
     - see below
     - 2^22 to 2^23 - 1, or 0 for a dropped pivot
   * - Reciprocal shift k(i)
     - 5
     - n/a
     - 0 to 22, 1/X(i, i) = m(i) 2^(k(i) - 45)
   * - Intermediate coefficient w(i), c(i)
     - 24
     - F + 8
     - range +-2^(2 + COEF_SHIFT)
   * - Coefficient c_sa
     - 16 + 16
     - F = 13 - COEF_SHIFT
     - as the canceller reads it
   * - Accumulator
     - 50
     - n/a
     - exact for every sum below

The intermediate coefficients carry eight guard bits over the final format, so
their 24-bit range matches the coefficient range that ``CFG.COEF_SHIFT``
selects. The diagonal words 0, 4, 7 and 9 are real, and their imaginary
halves are ignored everywhere, also in the block exponent.


Algorithm
---------

Block exponent
~~~~~~~~~~~~~~

The solver reads the 42 words and forms the bit length *B* of the largest
magnitude among the 80 components that it uses, where the magnitude of a
negative value *x* is taken as -x - 1. The block exponent is e = B - 22, and
every component is normalised to

.. math::

   x' = x \cdot 2^{-e} \text{ exactly for } e \le 0, \qquad
   x' = \mathrm{round}(x, e) \text{ for } e > 0

so the largest component lands in 2^21 to 2^22 and every other one within
+-2^22. One bit of headroom is left for the growth of the forward sums. An
all-zero channel gives B = 0 and e = -22, which needs no special case.

The floor is compared in the same units. ``SOLVE.FLOOR`` is given in
covariance accumulator units, and the solver turns it into the threshold

.. math::

   T = \min(\lfloor \mathrm{FLOOR} \cdot 2^{-e} \rfloor, 2^{23} - 1)

A pivot X(i, i) is dropped when X(i, i) <= T, so a pivot at or below zero is
always dropped.

Factoring R
~~~~~~~~~~~

For rows i = 0 to 3, and for each column j >= i,

.. math::

   X(i, j) = \mathrm{sat}_{24}\Big(\mathrm{round}\big(2^{16} R'(i, j)
             - \sum_{k<i} \overline{u(k, i)}\, X(k, j),\ 16\big)\Big)

taking only the real part on the diagonal. The pivot is X(i, i). If it is kept,
the reciprocal is formed from its bit length *L*:

.. math::

   k(i) = 23 - L, \qquad m(i) = \Big\lfloor \frac{2^{45} - 1}{X(i, i) \cdot 2^{k(i)}} \Big\rfloor

If the pivot is dropped, m(i) = 0 and k(i) = 0. Then, for j > i,

.. math::

   u(i, j) = \mathrm{sat}_{24}\big(\mathrm{round}(X(i, j)\, m(i),\ 29 - k(i))\big)

per component. A dropped pivot therefore gives u(i, j) = 0, and beam *i* adds
nothing to the later rows or to any coefficient, which is exactly the solution
without that auxiliary beam.

Solving for the coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each science beam *s*, with z(0) = P'(0, s):

.. math::

   z(i) = \mathrm{sat}_{24}\Big(\mathrm{round}\big(2^{16} P'(i, s)
          - \sum_{k<i} \overline{u(k, i)}\, z(k),\ 16\big)\Big), \quad i = 1, 2, 3

   w(i) = \mathrm{sat}_{24}\big(\mathrm{round}(z(i)\, m(i),\ 24 + \mathrm{COEF\_SHIFT} - k(i))\big)

   c(3) = w(3), \qquad
   c(i) = \mathrm{sat}_{24}\Big(\mathrm{round}\big(2^{16} w(i)
          - \sum_{j>i} u(i, j)\, c(j),\ 16\big)\Big), \quad i = 2, 1, 0

   c_{sa} = \mathrm{sat}_{16}(\mathrm{round}(c(a), 8))

Real and imaginary parts are rounded and saturated separately. Each sum is
formed exactly before its single rounding, so the order of its terms does not
change the result.

Flags
~~~~~

A channel is *singular* when any of its pivots was dropped, and *saturated*
when any value above clipped, including the final coefficients. Both flags
are reported with the channel's flag pulse and set ``STATUS.SINGULAR`` and
``STATUS.SATURATED``. A channel with no usable auxiliary beam (all pivots
dropped) gets all-zero coefficients, so its science beams pass unchanged.

Choosing the floor and the coefficient range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floor guards against auxiliary beams that carry only rounding noise. A
pivot carries a rounding error of up to about 2^-17 of the largest normalised
word, that is some tens of units of 2^e, because each u(k, i) is rounded to
16 fraction bits before it multiplies a row of R. With the reset value of 1, a
pivot that rounding leaves slightly positive is kept, and its coefficients
mostly saturate, which the flag shows. A floor above that rounding error, in
accumulator units, and below the residual power of the weakest auxiliary beam
that should still be used avoids it.

A science beam much stronger than the auxiliary beams that predict it needs a
large coefficient. An auxiliary beam of 16 LSB against a correlated science
beam of 2047 LSB gives c = 128, which saturates at COEF_SHIFT = 0 (range +-4)
and is held at COEF_SHIFT = 7 (range +-512, 6 fraction bits). The single block
exponent also means that R is normalised by the size of P in such a scene, so
the pivots keep fewer significant bits.


Worked example
--------------

Take a channel with R(0, 0) = 6,000,000, R(0, 1) = 2,000,000 + 1,000,000j,
R(1, 1) = 5,000,000, R(2, 2) = 4,000,000, R(3, 3) = 3,000,000, the other R
words 0, P(0, 0) = 3,000,000, P(1, 0) = 1,500,000 - 500,000j, the other P words 0,
FLOOR = 1000 and COEF_SHIFT = 0. The exact answer for science beam 0 is
c(0) = 0.46 - 0.02j and c(1) = 0.12.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Value
   * - Largest magnitude, bit length, exponent
     - 6,000,000, B = 23, e = 1
   * - Threshold
     - T = 1000 >> 1 = 500
   * - R'(0, 0), R'(0, 1), R'(1, 1)
     - 3,000,000, 1,000,000 + 500,000j, 2,500,000
   * - Pivot 0, its shift and mantissa
     - 3,000,000, k = 1, m = floor((2^45 - 1) / 6,000,000) = 5,864,062
   * - u(0, 1)
     - round(1,000,000 x 5,864,062, 28) = 21,845 and 10,923 (0.33333 + 0.16667j)
   * - Pivot 1
     - 2,500,000 - 416,664 = 2,083,336, k = 2, m = 4,222,119
   * - z(1) for science beam 0
     - 750,000 - 250,000j - conj(u(0, 1)) x 1,500,000 = 250,008 + 8j
   * - w(0), w(1) with 21 fraction bits
     - 1,048,576 (0.5), 251,666 + 8j (0.12000)
   * - c(0) with 21 fraction bits
     - 964,690 - 41,948j
   * - Coefficients c_00 and c_01 as written
     - 3768 - 164j and 983 (0.45996 - 0.02002j and 0.11999)


Micro-operation order
---------------------

A *job* forms one 24-bit result (one real or imaginary part) as a sum of
products, one product a cycle. Its first term multiplies the value being
updated by the constant 2^16 (the R', P' or w term of the formulas), and its
later terms are the products of the sum. A *scale* job is a single product
with m(i). Jobs issue strictly in the order below, and the terms of a job
in the order given.

The factor list, for one channel:

#. Row 0: X(0, 0) (one term, which starts reciprocal 0), then u(0, 1),
   u(0, 2), u(0, 3), each real then imaginary.
#. Row i = 1, 2: X(i, i) first, then X(i, j) for j = i+1 to 3 (real, then
   imaginary), then u(i, j) for j = i+1 to 3 (real, then imaginary).
#. Row 3: X(3, 3).

In row *i* a forward job has 2i + 1 terms. The 2^16 term comes first, then
for k = 0 to i-1 the product with u(k, i) real and then with u(k, i)
imaginary. Row 0 needs no forward jobs off the diagonal because
X(0, j) = R'(0, j).

The pair list, once for science beams 0 and 1, then 2 and 3, 4 and 5, 6 and 7.
Each step runs over four lanes, the even beam's real and imaginary parts and
then the odd beam's:

#. z(1), z(2), z(3) (forward jobs of 3, 5 and 7 terms).
#. w(3), w(2), w(1), w(0) (scale jobs).
#. c(2), c(1), c(0) (back jobs of 3, 5 and 7 terms, the 2^16 w(i) term
   first, then for j = 3 down to i+1 the products with u(i, j) real and
   imaginary).

A factor list has 50 terms and a pair list 136. The coefficients of a pair
leave in the order of auxiliary beams 3, 2, 1, 0, each for the even and then
the odd science beam, as w(3) and then each c(i) is written back.


Implementation
--------------

Datapath
~~~~~~~~

The engine issues one term a cycle into a five-stage pipeline.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Stage
   * - t
     - issue, with the operand addresses from the sequencer and the read of
       the working registers
   * - t + 1
     - operand registers
   * - t + 2
     - two partial products of 24 x 12 bits
   * - t + 3
     - 48-bit product
   * - t + 4
     - accumulator, which starts each job at half an LSB of its result so that
       the final shift rounds
   * - t + 5
     - arithmetic shift right by the job's shift, and the overflow test
   * - t + 6
     - result in the working registers, saturated on the way in, and readable
       by a term issued in this cycle

A term that needs a result waits until six cycles after the last term of the
job that forms it. Busy bits on the destination slots and a valid flag on each
reciprocal make these waits, so the order above is the whole schedule.

The working registers hold 16 slots of 24 bits for X (the upper triangle of R
while factoring, the two science columns of a pair after that), 12 slots for
u, and the four reciprocals. A pair of science columns is read into the slots
of R once every factor job has issued, because the solve of a pair needs only
u and m.

The reciprocal unit takes a pivot as it is written back. In the next cycle it
compares the pivot with the threshold and shifts it left until bit 22 is set,
then forms m(i) in 23 restoring steps of one quotient bit each, and writes it
25 cycles after the pivot. A dropped pivot writes m(i) = 0 two cycles after.

Reciprocal chain
~~~~~~~~~~~~~~~~

Pivot i+1 cannot be formed before u(i, i+1), which needs m(i). From the write
of one pivot to the write of the next takes 39 cycles. The reciprocal takes
25 of them, and the rest go to the scale job of u(i, i+1) and the last two
terms of X(i+1, i+1), each waiting out the six-cycle pipeline. Deeper
pipelining of the multiplier or the divider would lengthen this chain. From the write of pivot 0 to the last
reciprocal takes 142 cycles of each channel, during which the other forward
and scale jobs of the factor list fill some of the multiplier's free cycles.

Cycles per channel
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step (every pivot kept)
     - Cycles
   * - 42 reads for the exponent, bit length and threshold
     - 51
   * - 10 reads of R
     - 17
   * - Factor list, to the last term of X(3, 3)
     - 118
   * - Four pairs, each 8 reads, then 136 terms and their waits
     - 4 x 155
   * - Last write-backs, coefficient write and flag pulse
     - 8
   * - Total
     - 814

A channel takes 814 cycles with every pivot kept, and fewer for each dropped
pivot. A solve of 32 channels therefore takes at most 26,048 cycles, about 26%
of an integration of 98,304 cycles at two columns (53% of 49,152 at four),
against the deadline in the specification, section Solver. ``SOLVE_CYCLES``
counts from the cycle of the start pulse to the cycle in which the last
coefficient write enable is high. The reference model gives the exact count of
a solve from the pivots that it drops (``solve_cycles``), and the unit
testbench checks it. These figures assume the partition's SLV_RD_LATENCY of 4.
Each cycle more of read latency adds 6 cycles a channel, one for each of its
six rounds of reads.

Link and control
~~~~~~~~~~~~~~~~

The solver reads one word a cycle from partition c mod 4 at local address
(c div 4) x 64 + w of the bank given with the start pulse, and relies only on
the words coming back in request order. Coefficient words go to the address
bank x 256 + (c div 4) x 32 + s x 4 + a of the same partition, real part in
bits 15:0.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Event
     - Behaviour
   * - ``start``
     - Samples ``bank``, ``floor`` and ``coef_shift``, which hold for the whole
       solve, and starts channel 0. ``solving`` rises in the next cycle.
   * - ``start`` while solving
     - The solve in progress is abandoned at once and the new one starts.
       Coefficients already written stay, and no flag is set for the
       abandoned channel.
   * - ``abort``
     - Stops the solver in the same cycle. No read request or coefficient
       write is made after the cycle of the abort. An ``abort`` wins over a
       ``start`` in the same cycle.
   * - Words in flight at an abort or restart
     - The solver counts the read requests still outstanding and drops that
       many returned words before it takes any for the next solve.
   * - ``flag_set``
     - A one-cycle pulse in the cycle after the channel's 32nd coefficient
       write, with ``flag_channel``, ``flag_bank``, and the channel's
       ``singular`` and ``saturated`` flags, which pulse only then.
   * - ``solving``
     - High from the cycle after the start pulse, and low again from the
       cycle of channel 31's flag pulse or the cycle after an abort.

The arithmetic registers run on a clock gated by ``solving`` (through
``slc_clock_gate``), so they stop between solves, about three quarters of the
time at two columns.
The control registers, the link's capture of the returned valid bits and all
outputs stay on ``clk``.

Verification
~~~~~~~~~~~~

The unit testbench (``tb/unit/slc_solver_tb.sv``) feeds the solver from four
partition stand-ins with the link's latency, and compares every coefficient
write and every flag with the model. Its cases, in ``tests/cases/solver``,
hold four solves of 32 channels with both banks and four floor and
COEF_SHIFT settings. The scenes are well-conditioned and interferer channels,
all-zero channels, near-singular auxiliary pairs, science-dominated channels,
random and extreme words, tiny words that normalise by left shift, and
diagonals with nonzero imaginary parts. It also aborts with reads in flight,
restarts twice, and resets the core in mid-solve.
