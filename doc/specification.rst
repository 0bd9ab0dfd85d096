Specification
=============

crinum-slc is a sidelobe-cancelling multi-beam former for one polarization of a phased-array
feed. It sits between the channelizer and the beam packetizer of a radio-telescope backend and
handles 32 frequency channels. In each channel it forms 8 science beams and 4 auxiliary beams
from the 32 feed elements, measures how the auxiliary beams correlate with each other and with
the science beams, and subtracts the correlated part from every science beam. The auxiliary
beams look into the sidelobes of the science beams, so what they share with a science beam is
interference, and removing it leaves the science beam cleaner. The backend tiles 64 of these
chips per polarization across a 300 MHz band.

The block is built on IHP SG13G2 with the yield-approved cell list and timed for 117.6 MHz
(8.5 ns). The top level, ``crinum_slc``, holds the input distribution, the output merge, the
register port and a solver shared by all channels. It also holds four placements of one hardened partition,
``slc_partition``, and each partition carries four SRAMs, 16 in all. Everything seen at the
ports and registers is specified in :doc:`interface`.

Function and data flow
----------------------

Samples arrive on the west edge as a valid-only stream of 32-bit beats, two elements a beat, in
channel-major order. A channel-sample is the 32 elements of one channel at one instant (16
beats), and a frame is one channel-sample of every channel in channel order (512 beats). The
stream carries no frame marker. The input unit counts beats, channels and frames from the first
beat after a core reset and sends every beat to the partition of its channel with its tags
(channel, first sample of an integration, bank, cancel). The partitions' outputs never overlap in
time, and the east column merges them into one 16-bit beam stream.

Channel c (0 to 31) is served by partition c mod 4 as its local channel c div 4, so a partition
receives every fourth channel-sample. Channels 8m+p and 8m+p+4 of partition p (local channels 2m
and 2m+1) form weight pair m and share weights. These two channels follow each other in the
partition's own order.

Inside a partition each channel-sample passes three units:

* The beamformer writes the 32 elements into a sample buffer and then runs one schedule, element
  by element. Each of the C MAC columns (C is ``MAC_COLUMNS``, 2 as built) multiplies the element
  by one weight a cycle for 12/C cycles, and column k forms beams k, k+C, k+2C and so on. A
  channel-sample therefore takes 32 x 12/C = 384/C cycles (192 at two columns), which is exactly
  the interval at which a partition receives channel-samples at the rated input, so at that rate
  the columns never rest. A word of the weight SRAM holds the weights of four beams for one
  element, and at two columns each word is read in two consecutive cycles, once for each group of
  two beams. Beams 0 to 7 are the science beams and beams 8 to 11 the auxiliary beams.
* The covariance unit adds 42 products into the integrating covariance bank, 10 for the upper
  triangle of the auxiliary covariance R(i,j) and 32 for the auxiliary-science products P(a,s).
  It does one read-modify-write every two cycles, 84 SRAM cycles of each 192 at two columns.
* The canceller forms y_s = b_s - sum over a of conj(c_sa) b_a for the 8 science beams, with one
  complex multiply-accumulate a cycle (32 a channel-sample), reading the coefficients from port B
  of the coefficient SRAM. The 8 results leave as 8 consecutive beats.

With the next channel-sample's schedule following at once, each group of C beam sums is final
for one cycle only. Each group therefore moves into the beam register in the cycle its last
product lands, and the channel-sample's tags move with the last group. The beam register then
holds the beams for 384/C cycles, enough for the canceller's 32 cycles and the covariance unit's
84.

The block is built with two columns. The plan allowed 2 to 4 and left the choice to the first
synthesis, which was to set ``MAC_COLUMNS`` to the value that brings a partition nearest 18,000
cells. That synthesis counted a partition at 23,208 cells with four columns and 19,501 with two,
and 19,004 once the canceller formed each complex product with three real multiplies. The price
of two columns is input rate. The block takes a channel-sample every 48 cycles at the pins
(2.45 M/s), half the rate of four columns, and the latency and the solver's deadline grow as
given below.

The plan's counts (18,000 cells a partition, 14,000 at the top, about 86,000 in all) were
estimates made before synthesis. The built design has the sizes below, SRAMs and partitions
aside. Placement removes synthesis's buffer trees, which it builds anew by place, and adds tie
cells (one at each constant SRAM pin), port and scan-output buffers, the clock trees, timing
repair, hold buffers and antenna diodes; the run record *Top at 1.4:1 and a top tree balanced
on extracted wires* counts each class.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Planned
     - Synthesized
     - Placed and routed
   * - ``slc_partition``, each
     - 18,000
     - 19,004
     - 24,377
   * - ``crinum_slc``, its own cells
     - 14,000
     - 13,707
     - 18,926
   * - Block, four partitions and the top
     - 86,000
     - 89,723
     - 116,434

An integration is 64 frames of processing. Integration k (counted from 0 each time processing
starts) accumulates into covariance bank k mod 2 (bank A for even k), while the other bank holds
the closed sums of integration k-1 for the solver. The first channel-sample of an integration
writes its products without reading, so no clearing pass is needed. The solve of integration k
writes coefficient bank k mod 2, which the channel-samples of integration k+2 read. In
integrations 0 and 1 no solve has yet written a bank, so the cancel tag is low and the science
beams pass unchanged.

For example, channel 13 is local channel 3 of partition 1 and shares weight pair 1 with channel
9. In integration 6 its covariance goes to bank A, words 192 to 233. The solve of integration 6
runs during integration 7, writes channel 13's coefficients into coefficient bank 0, and the
channel-samples of integration 8 read them.

Processing is started and stopped with ``CTRL.RUN``, which acts only at frame boundaries, so
every frame is processed whole with its own tags. The counting of the stream goes on whatever
``RUN`` does. The exact rules are in :doc:`interface`, section Processing.

Numbers
-------

All values are two's complement, and each real and imaginary part is treated on its own.

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - Quantity
     - Bits (real + imaginary)
     - Formed as
   * - Element x, weight w
     - 8 + 8
     - input, register port
   * - Beam accumulator
     - 22 + 22
     - acc_k = sum over e of w_ke x_e, exact over 32 elements
   * - Beam register b
     - 16 + 16
     - sat16(round(acc, ``CFG.BEAM_SHIFT``))
   * - Covariance input v
     - 12 + 12
     - sat12(round(b, 4))
   * - Covariance word
     - 32 + 32
     - sum of v_i conj(v_j), exact over 64 samples
   * - Coefficient c
     - 16 + 16
     - F = 13 - ``CFG.COEF_SHIFT`` fraction bits, saturated by the solver
   * - Canceller sum Y
     - 36 + 36
     - (b_s << F) - sum over a of conj(c_sa) b_a, exact
   * - Output beam o
     - 8 + 8
     - sat8(round(Y, F + ``CFG.OUT_SHIFT``))

The rules are these:

* round(x, n) = (x + 2^(n-1)) >> n with an arithmetic shift for n > 0, and x for n = 0. A half
  always rounds up, so 1.5 becomes 2 and -1.5 becomes -1.
* sat_w(x) clamps x to the range -2^(w-1) to 2^(w-1) - 1.
* The beam product is the plain complex product w x, with no conjugate.
* The covariance product v_i conj(v_j) has real part vr_i vr_j + vi_i vi_j and imaginary part
  vi_i vr_j - vr_i vi_j. R(i,j) uses auxiliary beams i and j, and P(a,s) auxiliary beam a and
  science beam s.
* The canceller's conj(c) b has real part cr br + ci bi and imaginary part cr bi - ci br. With the
  cancel tag low, Y_s = b_s << F.
* Only the beam register, the covariance input and the output can clip, and each clip sets
  ``STATUS.CLIPPED``. Y is exact and the covariance sums cannot wrap. The solver saturates its
  own values and coefficients and reports it in ``STATUS.SATURATED``.

A worked example, with ``BEAM_SHIFT`` = 3, ``COEF_SHIFT`` = 0 (F = 13) and ``OUT_SHIFT`` = 4,
follows one science beam s and one auxiliary beam a through the block. The other three
auxiliary beams have zero coefficients.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Step
     - Science beam s
     - Auxiliary beam a
   * - Accumulator
     - (10000, -1600)
     - (8000, 4000)
   * - Beam register, round by 3
     - (1250, -200)
     - (1000, 500)
   * - Covariance input, round by 4
     - (78, -12)
     - (63, 31)
   * - P(a,s) added by this sample
     - (4542, 3174)
     -
   * - Coefficient c_sa (0.5 + 0.25j)
     - (4096, 2048)
     -
   * - Y_s
     - (5120000, -1638400)
     -
   * - Output, round by 17
     - (39, -12)
     -

In plain numbers the output is (1250 - 625, -200 - 0) / 16 = (39.06, -12.5), and -12.5 rounds
up to -12. The output beat is ``0xF427`` (imaginary byte high). A beam register of +32767 gives a
covariance input of (32767 + 8) >> 4 = 2048, which saturates to 2047 and sets ``CLIPPED``.

The reference model follows these rules bit for bit, the solver included.

The accumulators and the canceller sum are exact, so precision is lost only in the beam register,
the covariance input, the solver's own steps, the coefficient and the output. Their widths are
set so that this loss stays well below the error that the block cannot avoid, which comes from
estimating each channel's covariance from 64 samples. The reference model's precision check
(``model/precision_check.py``, about 5 s) shows this on one scene, run through the bit-exact model
and through the same chain in double precision with the same 8-bit elements and weights. A line
of 32 elements at half-wavelength spacing carries complex noise of 1 LSB² on each element and one
interferer 40 dB above it at u = sin(angle) = 0.40625, on a sidelobe of every beam. The science
beams point at u = -0.25 to 0.1875 in steps of 0.0625 and the auxiliary beams at u = ±0.5 and
±0.75, with steering-vector weights of amplitude 127, and the settings are ``BEAM_SHIFT`` = 3,
``COEF_SHIFT`` = 0, ``OUT_SHIFT`` = 4 and ``SOLVE.FLOOR`` = 1. The interference is the part of
each science beam that is coherent with the interferer, in dB above the beam noise, averaged over
32 channels and 8 beams in integrations 2 to 5 of six (seed 1).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Chain
     - Before (dB)
     - After (dB)
     - Cancelled (dB)
   * - Fixed point, as built
     - 30.4
     - -17.0
     - 47.3
   * - Double precision
     - 30.4
     - -17.0
     - 47.4

Both chains stop at the same residual, so it is set by the 64-sample estimate and not by the word
widths. The fixed-point coefficients differ from the double-precision ones by an amount that would
leave interference 35.9 dB below the beam noise, about 19 dB under the residual, and their largest
part (0.430) uses about a tenth of the ±4 range that ``COEF_SHIFT`` = 0 gives. ``SINGULAR`` and
``SATURATED`` stay clear. The outputs clip only in integrations 0 and 1, which are not cancelled.

Pipeline and latency
--------------------

The table follows the first channel-sample of a frame (channel 0, partition 0) at two columns,
with the figures for four columns beside them. Cycle 0 is the cycle in which its first beat is in
the input register, so that beat was sampled at the pins by the clock edge that starts cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Event
     - Cycle, two columns
     - Cycle, four columns
   * - input register in the west column
     - 0
     - 0
   * - distribution register of the partition
     - 1
     - 1
   * - partition input register, schedule started
     - 2
     - 2
   * - first weight address at the SRAM
     - 6
     - 6
   * - first multiply (element 0, first group)
     - 8
     - 8
   * - last multiply (element 31, last group)
     - 199
     - 103
   * - beam register loaded one group a cycle
     - 197 to 202
     - 104 to 106
   * - canceller and covariance unit start
     - 202
     - 106
   * - eight beats in the partition output register
     - 241 to 248
     - 145 to 152
   * - beam capture registers in the east column
     - 242 to 249
     - 146 to 153
   * - output register, ``out_valid`` high
     - 243 to 250
     - 147 to 154

The receiver samples the last beat at the edge that ends cycle 250, 251 edges after the edge that
sampled the first input beat, and the top-level testbench measures exactly 251. This latency is
fixed whatever the beat pattern, because every step after the first beat runs on a fixed count.
The limit is 176 cycles at four columns, and fewer columns add the 384/C - 96 cycles by which
their schedule is longer, so the limit at two columns is 272. At either size we keep 21 cycles of
margin for registers that closure may add.

The schedule starts at a fixed time, so it must never read an element before it arrives. The
16 beats of a channel-sample come in order within 24 cycles of the first, so beat i is in the
input register by cycle 8 + i and can be read from the sample buffer from cycle 11 + i. At two
columns the schedule reads beat i's first element in cycle 7 + 12i (7 + 6i at four), which is no
earlier for every i from 1 up, and beat 0 is there from cycle 3. One sample buffer is enough
because the next channel-sample of the partition starts at least 384/C cycles later (192 at two
columns). It writes slot i no earlier than cycle 194 + i, after the last read of that slot in
cycle 18 + 12i (98 + i and 12 + 6i at four columns). A testbench assertion checks this reuse.

Partition timing
~~~~~~~~~~~~~~~~

Each figure below counts from the edge that loads a request, or ``smp_start``, into the partition
input register to the edge that loads the answer into the partition output register. Only the
first two depend on C.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Cycles
   * - ``smp_start`` to the first beam beat (``PARTITION_LATENCY``)
     - 239 (143 at four columns)
   * - ``smp_start`` to the full beam register (``br_valid``)
     - 200 (104 at four columns)
   * - solver covariance read (``SLV_RD_LATENCY``)
     - 4
   * - ``mem_`` weight read or write
     - 4
   * - ``mem_`` coefficient write
     - 5
   * - ``mem_`` coefficient read
     - 5, plus one for each solver write to the partition that it meets
   * - ``mem_`` covariance read
     - 5 to about 85, waiting for a cycle that its bank has free
   * - ``mem_`` access refused, or to coefficient offsets 512 to 1023
     - 2

The solver's reads of the held bank go ahead of register reads and never wait. A register read of
the bank that the covariance unit is integrating waits longest, for up to about 80 cycles of the
unit's read-modify-write schedule.

Solver
------

The solver in the top serves every channel in turn. The solve of integration k starts one frame
into integration k+1, when every channel of integration k has closed. It first clears the flags
of coefficient bank k mod 2, so a solve that runs late never leaves old flags over coefficients
that it is rewriting. Then for channels 0 to 31 in order it reads the channel's covariance
words from the held bank, factors the 4x4 auxiliary covariance by sequential Gram-Schmidt
(LDL^H) with one reciprocal a pivot, solves for the 8x4 coefficients and writes them. After the
channel's 32nd write it sets the channel's flag for that bank, and from then on the channel's
samples of integration k+2 are cancelled. A pivot at or below ``SOLVE.FLOOR`` drops that
auxiliary beam from the channel's solution and sets ``STATUS.SINGULAR``. The arithmetic, the
scaling and the cycle count are in :doc:`solver`.

The deadline follows from the stream. At two columns an integration is 64 frames of 32
channel-samples 48 cycles apart, 64 x 1,536 = 98,304 cycles. Channel c must be flagged before its
first channel-sample of integration k+2, which comes 63 frames and 48c cycles after the solve
starts, 96,768 + 48c cycles. If the channels are solved in order at a steady rate, the last
channel sets the bound, 32 solves in 98,256 cycles or 3,070 cycles a channel. The sign-off goal
for ``SOLVE_CYCLES`` is one integration, 98,304 cycles, which is 48 cycles looser than that bound.
At C columns every one of these figures scales by 2/C, so an integration is 49,152 cycles at four
columns.

The solver has one 24x24 real multiplier, one iterative reciprocal and the working values in
flops. It takes 814 cycles a channel with every pivot kept, so a solve takes at most 26,048
cycles, which the top-level testbench also measures. That is about a quarter of the integration
at two columns and about half at four. The reciprocal of pivot j gates every step of pivot j+1,
so a deeper pipeline lengthens that chain and does not shorten it.

A solve still running when the next one is due is abandoned, and the new one starts. The solver
is also aborted when processing ends (:doc:`interface`, section Processing). A solve that
overruns into integration k+2 can meet the covariance unit on the bank it reads and the canceller
on the bank it writes, so its results are undefined, and clearing the bank's flags at its start
keeps them from being used.

Memories
--------

Each partition holds four SRAMs, each behind a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 18 30 20 32

   * - Memory
     - Kit macro
     - Words used
     - Port use at two columns
   * - Weights
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 384 of 512
     - read every cycle while samples flow, register access only while stopped
   * - Covariance A, B
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (2)
     - 336 of 512
     - integrating bank read-modify-write in 84 of 192 cycles, held bank read by the solver, register reads in free cycles
   * - Coefficients
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 512
     - port B canceller reads (32 of 192 cycles), port A solver writes first and register accesses in the other cycles

A weight word holds the weights of four beams (4j to 4j+3) for one element of one weight pair.
It feeds two columns for two cycles, or four columns for one, and the layout does not depend on
C. A covariance word holds one 32+32-bit sum, and each local channel has a block of 64 words of
which it uses 42. A coefficient word holds one 16+16-bit coefficient, and the address carries the bank, the
local channel, the science beam and the auxiliary beam. The addresses and bit fields of all
three are given in :doc:`interface`, section Memory window.

The wrappers (``slc_sram_sp_512x64``, ``slc_sram_tp_512x32``) tie ``A_DLY`` and ``B_DLY`` to 1, tie
off the BIST pins and hold the memory enables low while ``scan_en`` is high, so scan shift never
writes an array. Every enable into an SRAM comes from a flop that is cleared synchronously, so an
asynchronous reset never moves an SRAM input inside its setup or hold window and the contents
survive a core reset. SRAM outputs go straight into a register with no logic before it.

A single-port weight SRAM has no free cycle while samples flow at the rated interval, so weight
accesses from the register port, and coefficient writes with them, are carried out only while
``STATUS.STOPPED`` is 1. If port A of
the coefficient SRAM writes the word that port B reads in the same cycle, the read is dropped and
the written word is forwarded to the canceller.

SRAM port cycles
~~~~~~~~~~~~~~~~

Each SRAM port is enabled in exactly the cycles below and in no other, so a testbench can hold
the macro pins to them. Cycles count as in section Partition timing: cycle 0 is the cycle in which
a request, or a channel-sample's ``smp_start`` with ``smp_valid``, is in the partition input
register. For a channel-sample of local channel l, weight pair m = l div 2 and bank tag t, the
beam register loads in cycle b = 384/C + 8 (200 at two columns), and a column takes G = 12/C
groups of beams (6 at two columns).

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Port
     - Enabled in
     - Access
   * - Weights
     - cycle 4 + Ge + g for element e (0 to 31) and group g (0 to G - 1) of every channel-sample,
       so cycles 4 to 195 at two columns
     - read of word 96m + 3e + (gC + C - 1) div 4, each word twice at two columns
   * -
     - cycle 1 of a register weight access that is not refused
     - read, or write of the addressed half under the bit mask
   * - Integrating covariance bank (A for t = 0)
     - cycle b + 4 + 2w for w = 0 to 41, except in the first channel-sample of an integration
     - read of word 64l + w
   * -
     - cycle b + 7 + 2w for w = 0 to 41
     - write of word 64l + w
   * - Covariance bank A or B
     - cycle 1 of a solver read of that bank, unless the schedule uses the bank in that cycle
     - read of ``slv_rd_addr``
   * -
     - for a register read of that bank, the first cycle from cycle 2 on in which neither the
       schedule nor a solver read uses the bank
     - read of the addressed word
   * - Coefficients, port B
     - cycle b + 1 + k for step k = 4s + a (0 to 31) of every channel-sample with the cancel tag
       set, except a cycle in which port A writes the same word
     - read of word 256t + 32l + k
   * - Coefficients, port A
     - cycle 1 of a solver write
     - write of ``slv_wr_data`` to ``slv_wr_addr``
   * -
     - for a register read, or a register write that is not refused, the first cycle from cycle 2
       on without a solver write
     - read or write of the addressed word

A covariance write, a coefficient offset from 512 up and a refused access enable nothing. A
channel-sample that starts while the previous one's schedule still runs, which only an overrun
allows, takes the weight SRAM over from its own cycle 4 and the covariance banks from its own
cycle b + 2, and the accesses that the earlier one had left after those cycles are dropped. The
enables are cleared at a clock edge that finds the partition in reset, so no port is enabled in a
cycle that begins with ``rst_n`` low, and a core reset drops every access that has not yet reached
its port. While ``scan_en`` is high the wrappers hold every enable low.

For example, the canceller reads c_52 of local channel 2 in bank 0 (word 86, step 22) in cycle
223. A solver write to word 86 that is in the input register in cycle 222 is written by port A in
cycle 223, port B stays off, and the canceller takes the written word.

Clocking
--------

The core clock ``clk`` (8.5 ns) enters on the west edge and the control clock ``reg_clk``
(40 ns, asynchronous to ``clk``) on the south edge. In scan shift both run at 40 ns. The only
crossing is the register port's, through two-flop synchronizers (``slc_sync``). The paths into its
held fields are bounded by one core period with a written reason in the constraints, and hold
between the two clocks is not checked.

The top builds one ``clk`` tree from the west pin to its own flops and the four partition clock
pins. Each partition builds its own tree with no insertion target, and its timing views carry
the routed tree's mean insertion at each corner, measured on extracted wires with a 0.14 ns edge
at the pin, since the top delivers no sharper one. For the two-column partition that is
1.50 ns at the slow corner, 0.99 ns at typical and 0.70 ns at fast (run 009). The top delivers
``clk`` to the four partition pins together and brings its own flops to the pins' arrival plus
that mean, so every flop-to-flop path across a partition edge sees balanced clocks. The tree
builder balances the top on the placement estimate, and routing moves its branches by up to
0.2 ns either way, so the top's ECO stage resizes tree buffers on extracted wires until its
flops sit on that aim. Every partition
port except the clock, reset and scan pins meets a flop on both sides, so such a path has a whole
cycle for the wire.

Every pin of both trees, clock gates and SRAM clock pins included, is held to a slew of 0.150 ns
at every corner. The partition's tree is built to 0.130 ns and the top's to 0.120 ns at the slow
corner on the placement estimate,
which reads 0.01 to 0.03 ns under the routed slew. A clock gate, which the approved list has in
one size, gets a buffer beside it wherever its wire to the gated branch is too long.

Inside a partition the SRAM clock pins are driven from an earlier tap of the tree, about 0.4 ns
ahead of the flops at the slow corner. Where the tap lies more than 150 um from the SRAM, a
second buffer beside the pins drives them. The read
takes 6.5 ns at the slow corner and 6.84 ns with the 5% derate. Of the 8.25 ns that the 0.25 ns
uncertainty leaves, that is 1.41 ns, and about 1.1 ns once the capture flop's setup and the derate
on the clock paths are counted. The SRAM outputs therefore go into a register within about 100 um
of the pins. The early clock adds to that margin and eases hold into the SRAM inputs, which need
up to about 0.85 ns on the address pins at the slow corner.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the control domain. Each is asserted
asynchronously and released through its own synchronizer (``slc_reset_sync``), which releases on
the second clock edge after the pin rises, or the third if the first edge meets the pin's rise.
In test mode the pin drives the flops directly. Each side of the register crossing sees the other
side's reset only as the output of a two-flop synchronizer on its own clock, and no reset of one
domain clears a flop of the other. The core side takes no request while it sees the control side
in reset. The control side raises no new acknowledge while it sees the core in reset, and keeps an
acknowledge already raised until the host drops ``reg_req``, so ``reg_ack`` changes only at
``reg_clk`` edges (apart from the control reset's clear) and is never raised twice for one
request.

``CTRL``, ``CFG``, ``SOLVE``, ``STATUS`` and every counter of the core are reset by ``rst_n``
only. ``reg_rst_n`` resets only the control half of the register crossing. What each reset does
at the ports, and each reset's minimum length, are given in :doc:`interface`, section Resets.

Power grid
----------

Each partition has Metal1 rails, Metal5 straps across its SRAMs' Metal4 supply pins, and
TopMetal1 straps, which are its supply pins. The top draws TopMetal1 straps at the same pitch and
offset over the whole die height, so they lie on the partitions' pins, and adds Metal5 straps
in the columns and the channels between partitions. The block uses no
TopMetal2.

The static drop limit of 3% per rail is shared between the levels because their drops add. Each
partition and the top get 1.5%, which is 18 mV at the 1.2 V supply.

Scan and clock gating
---------------------

Full scan uses the approved scan flops in 20 chains of at most about 1,100 flops. Each partition
has 4 (``scan_in[4p+3:4p]`` for partition p), the top's core domain 3 (chains 16 to 18) and the
control domain 1 (chain 19). No chain mixes clocks or ends on a synchronizer's first
stage, because no lockup latch is approved. ``test_mode`` makes every asynchronous reset
controllable from its pin. Chains are stitched after synthesis, so the RTL ties ``scan_out`` low.

Clock gates (``sg13g2_slgcp_1`` behind ``slc_clock_gate``, test enable on ``scan_en``) stop the MAC
columns, the covariance datapath and the solver when idle. Gates also stand in for load enables
on the sample buffer slots and the beam register groups.

Floorplan
---------

The outline is 3,104 x 2,226 um (6.91 mm², 1.39:1), long side west to east. Samples enter on the
west edge at mid height, beams leave on the east edge at mid height and the register port sits on
the south edge at its west end.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Region
     - Place
     - Contents
   * - West column
     - x 15 to 285 um, full height
     - input unit at mid height by the ``in_`` pins, solver above it, register port, register file and control domain at the south end
   * - Partitions
     - x 295 to 3,038 um, four rows of 2,743 x 527 um, all R0
     - one ``slc_partition`` each, 28.56 um channels between rows
   * - East column
     - x 3,048 to 3,089 um
     - beam capture, merge and output registers by the ``out_`` pins

The partition's width follows from its cells and its height from the outline. Across the die
the columns, gaps and margins add 15 + 270 + 10 + 10 + 40 + 15 = 360 um to the partition's
width, and up the die the three channels and two margins add about 116 um to four partition
heights. At a fixed partition area A, a height h gives a top of (A/h + 360) x (4h + 116), which
is 1.4:1 near h = 527 um. The floorplan script tries every row count from the least that the
SRAMs need and keeps the one that brings the top nearest 1.40:1, with the top's outline drawn by
the same procedure that draws the top, and the floorplan check holds the result to within 0.03.

The west column is 270 um wide because the review found that 160 um would have been 79% to 94%
full. The top's cells take about 0.34 mm² once placed, a little over half of the column's
0.59 mm².

Inside a partition the order is also west to east. The weight SRAM lies on the north edge at the
west end, pins facing south, over the sample buffer and the MAC columns. The two covariance SRAMs
face each other across a band in the middle, A on the north edge (R0) and B on the south edge
(MX), and the covariance unit sits in that band between their pins. The coefficient SRAM lies on
the south edge at the east end (MX), under the beam register and the canceller, and ``beam_``
leaves by the east edge. All other partition pins are on the west edge below the weight SRAM.
Nothing has to cross the channels between partitions.

The SRAM sizes from the kit's LEF are 784.48 x 191.34 um for the 512x64 and 685.49 x 219.77 um
for the two-port 512x32, with every signal pin on one long edge. The main sizes follow from
them:

* Utilization. The SRAMs take 0.601 mm² and their halos 0.043 mm². The synthesized cells take
  0.387 mm², and the ties and buffer trees that placement adds another 0.028 mm². At the
  starting utilization of 52% these need 0.797 mm² beside the SRAMs, so the core is 1.440 mm².
* Height. The two covariance SRAMs and a band of at least 125 um take 134 rows of 3.78 um. The
  outline's 1.4:1 takes 139 rows (525.42 um), and with 0.84 um inside the north and south edges
  the partition is 527.10 um tall. The band between the SRAM faces is then 142.74 um, or
  122.74 um between the 10 um halos.
* Width. The core is 2,741.28 um wide, and the die 2,743.20 um. Along the edges the SRAMs take
  784.48 + 784.48 + 685.49 = 2,254.45 um of it. The covariance pair starts at x = 978.24 um, the
  centre rounded down to the site grid, which leaves 193.76 um between it and the weight SRAM
  and 293.07 um between it and the coefficient SRAM.
* Cell rows. Under the weight SRAM 324 um of height is left for the sample buffer and columns,
  and over the coefficient SRAM 296 um for the beam register and canceller.

Partition signals use Metal1 to Metal5, and the top routes up to TopMetal1.

Approved cells
--------------

Product engineering approves only cells with yield data from the predecessor part, because the
product has a fifteen-year deployment. A script in the flow writes the approved library from the
kit's Liberty and LEF, and every netlist and routed database is audited against it. It removes
these cells:

* the delay cells (``sg13g2_dlygate4sd*``)
* every cell with four or more logic inputs except flops and ``sg13g2_mux2_*`` (``and4``, ``nand4``,
  ``nor4``, ``or4``, ``a22oi``, ``a221oi``)
* ``sg13g2_mux4_1``
* the tristate drivers (``ebufn``, ``einvn``)
* the latches (``dlhq``, ``dlhr``, ``dlhrq``, ``dllr``, ``dllrq``), but not the clock gates ``lgcp`` and
  ``slgcp``
* the lowest drive of each inverter and buffer (``sg13g2_inv_1``, ``sg13g2_buf_1``)

Without four-input gates, wide decodes cost logic depth, so the RTL keeps about 20 to 25 levels
of simple cells in a stage. Without delay cells, hold is repaired with ``sg13g2_buf_2`` and larger,
and hold buffers must stay under 10% of standard-cell area at each level.

Full-rate product
-----------------

The backend needs a channel-sample every 24 cycles from each chip (4.69 M/s across 64 chips), and
release 1.x takes one every 48. The full-rate product is the same block at four MAC columns,
built beside 1.x from the same RTL. The package reads the column count from the define
``SLC_MAC_COLUMNS``, two when it is not set, so 1.x builds exactly as released. The full-rate
design files (``designs/slc_partition_full_rate.json`` and ``designs/crinum_slc_full_rate.json``)
define it as 4, and every testbench run reads the four-column scenes in
``tests/cases/crinum_slc_full_rate``. Pins, clocks, modes, the register map, the SRAMs and the
solver are those of 1.x. ``ID`` reads 0x534C4303, so software can tell the products apart.

Inside the build every module and instance keeps its 1.x name. The full-rate hand-off set
carries its own names so that one chip library can hold both products: the top is
``crinum_slc_full_rate`` (LEF macro, Liberty cell, netlist top and GDS top structure), the
partition ``slc_partition_full_rate``, and every other module or structure of the set that is
not a kit cell or SRAM takes the suffix ``_full_rate`` as well. ``make handoff PRODUCT=full_rate``
renames the views as it copies them and writes the map of old to new names beside them, and its
checks map the names back and compare the GDS and netlists with the signed-off layout.

Synthesis
~~~~~~~~~

Both partitions and 1.x's top are synthesized at medium effort. The full-rate top is synthesized
at high effort, which builds at medium as well and keeps the better netlist. At medium, its draw
gave the solver's normalise units a worst path 33 cells deep where 1.x's has 15, and after
layout that path, from the solver link's valid flags to ``load_im_q``, had 0.456 ns of setup
slack against 1.x's worst of 1.072 ns. At high effort synthesis's estimate misses the clock by
1.11 ns instead of 1.25 ns, with 13,218 cells, and the solver's worst path after layout has
1.18 ns.

Power
~~~~~

At four columns the columns, covariance unit, canceller, buffers, output merge and solver all
work twice as often, while the weight SRAM, the ungated clocks and leakage stay. We measured the
ratio before the floorplan on the testbench's sustained workload (``make power-estimate``), with
the register activity of an RTL simulation on the synthesized netlists at the typical corner and
no wires. Both products read 17% to 20% below their routed figures in this way, so the ratio
is the useful number.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Power on the workload
     - 1.x estimate
     - Full-rate estimate
     - Ratio k
   * - A partition
     - 30.1 mW
     - 40.0 mW
     - 1.33
   * - Top level in all
     - 125.6 mW
     - 167.1 mW
     - 1.33

Scaled onto 1.x's routed 36.4 and 156.0 mW, the full-rate block should draw about 48 mW a
partition and 208 mW in all. The ratio is well under 2, because the macros and the flops' clock
pins, which change little with the rate, take most of the power. The first routed full-rate
layout drew 41.9 mW a partition and 180.0 mW in all in sign-off, 1.15 times 1.x's, since its
clock trees, wires and hold buffers, which the estimate lacks, change little with the rate too.

Power grid
~~~~~~~~~~

The top feeds its TopMetal1 straps only at their north and south ends, so its drop follows the
current per strap over the strap's width and grows with the die's height. 1.x dropped 0.76% in
the top with straps 2.2 um wide. At k times the power and the full-rate outline it would drop
0.76% x k x (2,272 / 2,226) / (3,187 / 3,104), or 0.76k%, which is 1.0% at the measured k and
1.5% at the bound k = 2. The full-rate straps are 4.0 um wide, in the partition and in the top,
which puts the bound at 0.84% and the estimated ratio at about 0.55%, inside the top's 1.5% share
with room for the rest of closure. Sign-off measured 0.49% on the first routed layout. The pitch (76.8 um) and the VDD-VSS spacing (38.4 um) are
1.x's. Where a strap would lie within a quarter spacing of the partition's east edge, its via
stacks would short the beam pins there, so the pattern then starts 9.6 um later. The full-rate
partition starts it at 28.8 um, and 1.x keeps 19.2 um.

Floorplan
~~~~~~~~~

The partition's outline follows the same rules as 1.x's. At four columns the synthesized cells
with scan flops take 0.425 mm², and the ties and buffer trees that placement adds another
0.029 mm². At 52% these need 0.872 mm² beside the SRAMs (0.601 mm²) and their halos
(0.043 mm²), so the core is 1.516 mm².

* Height. The outline nearest 1.4:1 for the top takes 142 rows (536.76 um), and with 0.84 um
  inside the north and south edges the partition is 538.44 um tall. The covariance band is then
  154.08 um.
* Width. 1.516 mm² over 536.76 um gives a core of 2,823.84 um on the site grid, and a die of
  2,825.76 um. The covariance pair starts at x = 1,019.52 um, which leaves 235.04 um to the
  weight SRAM and 334.35 um to the coefficient SRAM.
* Pins. Each edge keeps 1.x's pins in 1.x's order, north to south, on the same layers
  (``flow/partition/pin_order.txt``), spread evenly over the same stretches of the west and
  east edges.

The top is drawn around four of these by the same rules as 1.x: 3,186.72 x 2,271.78 um
(7.24 mm², 1.403:1), the partitions at x = 295.20 um with channels of 28.56 um, the west column
270 um wide and the east column 40 um. The top keeps 1.x's pins as well: each of its 179 pins
stands on 1.x's edge and layer, in 1.x's order, at 1.x's distance from the die's middle on the
west and east edges and from its west edge on the south edge (``flow/top/pin_order.txt``, written
from 1.x's top floorplan). A chip routed to 1.x therefore reaches the full-rate block through the
same pin sequence, shifted by half the difference in height (22.68 um) on the west and east
edges. At the first placement the weight SRAM's 64 outputs reach
their capture registers with 0.88 ns to spare and the weight register reaches the four columns
with 2.0 ns, and the sample buffer's fan-out to the four columns leaves 4.6 ns, all with ideal
clocks at the slow corner. The closest paths were inside the canceller and the fourth column
(-0.04 and +0.02 ns before any repair), which timing repair closes as in 1.x.

At four columns the traffic between the columns and the canceller crowds the covariance band's
west mouth, so the full-rate partition's global routing reserves 30% of Metal3 instead of 45%.

Spare cells
~~~~~~~~~~~

The block is deployed for fifteen years, so a fault found after the base masks are made must be
mended with metal masks alone. From release 2.1 the full-rate product carries groups of spare
cells at both levels, placed and tied in the base layers, which a metal-only change can wire into
the logic. 1.x keeps none. The spares serve no function until such a change connects them, so
every report gives cell counts and area with and without them, and the cell ceilings and the
synthesis figures do not count them.

A group holds 18 cells, 72.48 um of row and 273.97 um² in all:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Tied as
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - ``RESET_B`` high, ``D``, ``CLK``, ``SCD`` and ``SCE`` low, ``Q`` open
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``
     - 2 each
     - inputs low, output open
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_buf_4``
     - 1 each
     - inputs low, output open
   * - ``sg13g2_antennanp``
     - 1
     - pin open, for an ECO's antenna repair
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - the group's own ties: 2 pins high and 34 low

The flops are the design's own scan type, so a change that adds registers can put them in a
chain. The gates cover the usual small fixes: a flag, a gated set or clear, a read-back mux and
an inverted sense. The cells sit in four rows of at most 18.72 um, so every cell centre lies
within 14.1 um (Manhattan) of the group's middle.

Cover and count
^^^^^^^^^^^^^^^

The count comes from a cover of each level's registers, not from a share of the area. Every flip-
flop of the level must lie within 150 um (Manhattan) of a complete group, where the distance to
a group is that to its furthest cell, so that a change near any register finds all 18 cells
within that wire length. The placement stage lists candidate places on a grid of 10 um along
every fourth row, where all four rows of a group have room (in the top, in the west and east
columns only), and picks them greedily: each time the place whose group reaches the most
registers not yet reached, then drops any group that the others make redundant. It aims at
140 um, because registers still move after the stage. The first attempt aimed at 145 um, and
the routed top then reached 149.1 um, with registers moved by up to 4 um by the clock tree's and
the repairs' legalization.

A group reaches a diamond of about 126 um radius around its middle, about 31,800 um². The
partition's core outside its SRAMs is 0.915 mm², so no cover can take fewer than 29 groups, and
the SRAM edges and the 537 um strip's own edges make the greedy cover take 47. In the top the
west column is 270 um wide: two groups side by side reach about 58 um up and down from their
row, so a column full of registers would need about 39, and its registers fill only part of it.
The cover takes 30 there and 3 in the east column. Run record *Releases 1.2 and 2.3* gives the
figures of the routed layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - Partition
     - Top
   * - Groups
     - 47
     - 33
   * - Spare cells
     - 846
     - 594
   * - Spare area
     - 12,877 um²
     - 9,041 um²
   * - Standard-cell area without spares
     - 485,844 um²
     - 331,919 um²
   * - Spares' share of it
     - 2.7%
     - 2.7%
   * - Largest distance from a register to a complete group
     - 140.1 um
     - 142.3 um

Placement and marking
^^^^^^^^^^^^^^^^^^^^^

The groups are placed by the placement stage after its repair, whose buffer removal and tie
handling would otherwise give each of a group's 36 tied pins a tie cell of its own and remove its
buffer. They take grid sites before the last legalization, so that the clock tree, routing,
timing and sign-off see them. Each spare and each tie net is then marked dont_touch and the
spares FIRM, so that no later repair resizes, removes, splits or moves them. Instance names are
``spare_NN_SUFFIX`` (``spare_07_mux2``), tie nets ``spare_NN_high`` and ``spare_NN_low``.

The stage writes the spare list, ``spares.tsv`` beside each level's databases: one line a spare
with its instance, cell, place (lower left, um) and orientation. Every check that sees the spares
reads it, and takes out exactly the listed instances, because they serve no function:

* the placement stage's guards against unconstrained endpoints and unclocked register pins
  (the spare flops' clock pins are tied)
* the project's scan shift check, which lets off exactly the listed flops from its chains
* the hold-buffer figure, taken against the standard-cell area without spares and fill
* the equivalence proof in CI, on the placed partition, which removes the listed groups from a
  copy of the netlist and fails on a spare that is unlisted or wired to anything else

Sign-off's structure, equivalence and scan items accept the tied spares without an entry, as
its documentation says they should. The spare check (``make check-spares``) reads each routed
database with its list. It checks each group's count and mix with its ties and diode, that every
input is on its own group's tie net and every output open, that no spare shares a net with
anything but its own group (so none is in a chain) and no clock reaches one, that the marks
hold, and the largest distance from a register to a complete group. It fails on a layout with
one group removed and on one with a spare input left untied.

Sizing against a change
^^^^^^^^^^^^^^^^^^^^^^^

The mix was checked against the first change that was planned, the clip flags of revision 1
(section Revision 1). Made as a metal-only change of release 2.1's top, it took 4 flops and 23
gates from the three groups nearest the register file, four gates more than the mix foresaw,
because the released netlist lacked two decode nets (run record *Release 2.2: a metal-only
change*). A change of that size near the register file therefore fits in three groups.

Revision 1
~~~~~~~~~~

The full-rate product is revision 1. ``STATUS`` bits 15:12 hold a sticky clip flag for each
partition and ``ID`` bits 7:4 read 1 (:doc:`interface`, section Revision 1), because operators
need to know which group of channels clipped and software must tell the part from release 2.1.
The register file builds the flags when ``SLC_REVISION`` is 1, which the full-rate design files
define beside ``SLC_MAC_COLUMNS``. 1.x is revision 0 and has neither. For partition p the flag
is set by ``clipped_captured[p]`` and cleared by a ``STATUS`` write with bit 12 + p set, and a set
wins over a clear in the same cycle, as for the other sticky bits.

Release 2.2 made revision 1 as a metal-only change of release 2.1's routed top, from patches in
``eco/`` and the stage ``flow/top/eco_metal.tcl``, which still build at tag ``2.2``. From release
2.3 the full-rate product is laid out with revision 1 in its RTL, so its partitions and top are
new layouts and its spare groups are all free again.

RTL freeze
----------

The RTL was frozen at commit c202c67, after the partition and the top both passed sign-off's
function checks with coverage above 90% of lines and branches and the mutant bars met. A later
change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit
message and in the run record that follows it.
