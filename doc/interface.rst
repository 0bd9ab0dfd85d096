Interface
=========

``crinum_slc`` takes a stream of sample beats on its west edge and gives a stream of beam beats
on its east edge, both on ``clk`` and neither with back-pressure. Software loads weights, reads
results and starts and stops processing through a request and acknowledge port on ``reg_clk`` on
the south edge, which also reaches the partitions' SRAMs. A testbench written from this page and
the number formats and latency in :doc:`specification` should need nothing else. C stands for
``MAC_COLUMNS``, which is 2 as built.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 12 11 46

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low, shared with the channelizer
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - a sample beat is on ``in_data``
   * - ``in_data``
     - in
     - 32
     - ``clk``
     - west
     - element 2i in bits 15:0 and element 2i+1 in bits 31:16 of beat i
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - a beam beat is on ``out_data``
   * - ``out_data``
     - out
     - 16
     - ``clk``
     - east
     - one science beam, 0 while ``out_valid`` is low
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - control clock, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - control reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - south
     - 32-bit word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data, valid while ``reg_ack`` is high, 0 after a write
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - reset pins drive the flops directly, 0 in functional operation
   * - ``scan_in``
     - in
     - 20
     - by chain
     - south
     - chain inputs, chains 0 to 18 on ``clk`` and chain 19 on ``reg_clk``
   * - ``scan_out``
     - out
     - 20
     - by chain
     - south
     - chain outputs

Every element and every output beam is 8-bit real in the low byte and 8-bit imaginary in the
high byte, two's complement. The clocks are given in :doc:`specification`, section Clocking, and
the pin timing in :doc:`integration`.

Sample stream
-------------

A channel-sample is 16 beats (elements 0 to 31 of one channel), and a frame is channel-samples
of channels 0 to 31 in order. The stream has no frame marker and no back-pressure. After a core
reset the first valid beat is taken as channel 0, beat 0 of a frame, and the block counts every
valid beat from there on, whether or not it is processing. A lost or extra beat therefore shifts
every later channel-sample, and only a core reset realigns the stream.

The channelizer shares ``clk`` and ``rst_n`` with the block. Counting the first rising edge of
``clk`` after ``rst_n`` rises as edge 1, the first beat must not be sampled before edge 8. The
block's reset release takes up to 3 edges, and the channelizer's own synchronizer may release one
cycle apart from the block's, so the rule leaves a few cycles of margin. A beat sampled earlier
may be lost. The testbench sends the first beat at exactly edge 8.

The rate rules are these, with beat 0 of a channel-sample sampled at edge t:

* Beat 0 of the next channel-sample must not be sampled before edge t + 96/C (t + 48 at two
  columns, a channel-sample rate of 2.45 M/s).
* Every beat of the channel-sample must be sampled by edge t + 23. The beats come in order, and
  gaps between them are allowed within that window.

Gaps between channel-samples and between frames may be any length. A channel-sample that breaks
either rule sets ``STATUS.OVERRUN`` and is processed anyway. A late beat sets ``OVERRUN`` when it
is sampled, so a stream that halts inside a channel-sample sets it only with its next beat. The
rules are checked whether or not the block is processing, and the first channel-sample after a
core reset has no earlier one to be checked against.

An overrun never moves or drops output. Every processed channel-sample, overruns included, gives
its 8 beats at the fixed latency. Two channel-samples are involved in an overrun: the one that came
too early or had a late beat, and the earlier one of the same partition whose schedule it cut
short, if there is one. A channel-sample that is not processed reaches no partition and cuts no
schedule short. A partition's channel-samples are four apart in the stream, so a schedule is cut
short when a channel-sample starts less than 384/C cycles (192 at two columns) after the
channel-sample four before it. One short interval can therefore cut short up to four earlier
channel-samples, even when the intervals after it keep the rule, because it moves the later ones
forward against their partitions. Their beats and their covariance products are undefined, and so
are the coefficients that the solver forms from that integration of their channels. Every other
channel-sample is processed exactly.

Processing
----------

The block is either stopped or running. While it is stopped, beats are counted and checked but
not processed, and they give no output. ``CTRL.RUN`` acts only at frame boundaries, which are the
cycles in which a frame's first beat (channel 0, beat 0) is in the input register. Changing
``RUN`` from 1 to 0 latches a stop request. At each frame boundary the block decides as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - State
     - Stop request
     - ``RUN``
     - Action at the boundary
   * - running
     - no
     - 1
     - this frame continues the current integration
   * - running
     - yes
     - 0
     - processing ends, this frame is not processed, the block stops
   * - running
     - yes
     - 1
     - processing ends and integration 0 starts with this frame
   * - stopped
     - any
     - 1
     - integration 0 starts with this frame
   * - stopped
     - any
     - 0
     - the block stays stopped

When processing ends the solver is aborted and every coefficient bank flag is cleared. The stop
request is cleared at every boundary. So clearing ``RUN`` and setting it again within one frame
restarts at integration 0 at the next boundary, and setting it and clearing it again while stopped
starts nothing and leaves no request behind. A frame that has begun is always finished with its
own tags.

Stopping needs the stream. Processing ends only at the next frame boundary, which is the next
frame's first beat, so the channelizer must keep sending for the block to stop. If the stream
halts, the block stays running and ``STATUS.STOPPED`` stays 0, so weights cannot be loaded, until
the stream resumes or a core reset stops the block.

Integration k covers frames 64k to 64k+63 after processing starts. ``INTEGRATION`` gives k while
running and the last k while stopped. The solve of integration k starts at the boundary of frame
64(k+1)+1, one frame into integration k+1, and runs while ``STATUS.SOLVING`` is high. It first
clears the flags of bank k mod 2, so only its own writes mark that bank. A channel-sample of
integration k is cancelled when the solve of integration k-2 has flagged its channel before the
channel-sample's first beat. Integrations 0 and 1 are therefore never cancelled, and from
integration 2 on every channel is cancelled while the solver keeps its deadline, given in
:doc:`specification`, section Solver.

``STATUS.STOPPED`` is high when the block is stopped and every partition is idle. The covariance
unit is the last to finish, so ``STOPPED`` rises in cycle 44 at either column count, counting the
cycle in which ``out_valid`` is high for the last beat of the last processed frame as cycle 0. If
processing ends at a frame boundary later than that, ``STOPPED`` rises in the cycle after the
boundary.

``CFG`` and ``SOLVE`` are static settings, which software changes only while ``STATUS.STOPPED``
is 1. Each channel-sample uses the ``CFG`` that it finds at its first beat for all its beams, so a
``CFG`` write while running takes effect whole, all fields together, from a channel-sample that
starts after the request is raised and no later than the first one that starts after ``reg_ack``
rises. A solve takes ``FLOOR`` and ``COEF_SHIFT`` when it starts and keeps them to its end, so a
write of either takes effect for the solver in the same way, from a solve that starts after the
request is raised and no later than the first one that starts after ``reg_ack`` rises.

Beam stream
-----------

Every processed channel-sample gives exactly 8 beats on consecutive cycles, science beams 0 to 7
in that order, with ``out_valid`` high. This holds for overruns too (section Sample stream). The
groups leave in the order of the channel-samples at the input, each at the fixed latency given in
:doc:`specification`, section Pipeline and latency (251 cycles at two columns), so they never
overlap. The stream carries no channel number, and the receiver tells the channel
from the order. The first group after processing starts is channel 0 of the first processed
frame. ``out_data`` is 0 whenever ``out_valid`` is low.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and keeps
   them stable until ``reg_ack`` rises.
2. The block carries out the access and raises ``reg_ack``, with ``reg_rdata`` valid for a read.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host raises the next request only after ``reg_ack`` is low.

Outside resets every request gets exactly one acknowledgement, and a refused or unmapped access
is acknowledged like any other. The request crosses to ``clk`` and back through two-flop
synchronizers, and the time to ``reg_ack`` varies by a cycle with the phase between the clocks,
so the host sees ``reg_ack`` at edge 7 or 8 (edges are numbered as in the example below). Memory
window accesses take longer, since they go to a partition (:doc:`specification`, section Partition
timing). The host sees ``reg_ack`` by edge 27 for a covariance read, which waits for a free cycle
of its bank, and by edge 10 for every other window access.

For example, a read of ``ID`` with a host that answers on the next edge runs as follows. Edge 1 is
the first ``reg_clk`` edge at which the block sees ``reg_req`` high.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Edge
     - ``reg_req``
     - ``reg_ack``
     - What happens
   * - 1
     - 1
     - 0
     - the block sees the request and holds the address and data
   * - 2
     - 1
     - 0
     - the request level starts across to ``clk``
   * - 3 to 4
     - 1
     - 0
     - the core side reads the register and returns its acknowledge level
   * - 5
     - 1
     - 0
     - ``reg_rdata`` takes the value of ``ID`` after this edge
   * - 6
     - 1
     - 0
     - ``reg_ack`` rises after this edge
   * - 7
     - 1
     - 1
     - the host sees ``reg_ack`` and drops ``reg_req`` after this edge
   * - 8
     - 0
     - 1
     - the block sees the request low
   * - 9
     - 0
     - 1
     - ``reg_ack`` falls after this edge
   * - 10
     - 0
     - 0
     - the host may raise the next request after this edge

Registers
---------

``reg_addr`` is a word address. Addresses 0x0000 to 0x7FFF hold the registers below, and every
other address in that range is acknowledged, has no effect and reads 0. Writes to read-only
registers and bits have no effect. Every register is in the core domain and is reset by
``rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - see below
     - bits 31:8 0x534C43, bits 7:4 the revision, bits 3:0 the MAC columns less one
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - 0x00000100
     - sticky bits 4:0, live bits 9:8, and in revision 1 sticky bits 15:12 (section Revision 1)
   * - 0x0003
     - ``CFG``
     - RW
     - 0
     - bits 2:0 ``BEAM_SHIFT``, 10:8 ``COEF_SHIFT``, 19:16 ``OUT_SHIFT``
   * - 0x0004
     - ``SOLVE``
     - RW
     - 1
     - bits 23:0 ``FLOOR`` in covariance accumulator units, a ``FLOOR`` of 0 stores 1
   * - 0x0005
     - ``SOLVE_CYCLES``
     - RO
     - 0
     - bits 15:0 ``clk`` cycles of the last complete solve
   * - 0x0006
     - ``INTEGRATION``
     - RO
     - 0
     - bits 15:0 integration count, bit 16 ``RUNNING``
   * - 0x8000 to 0xFFFF
     - memory window
     - RW
     -
     - see Memory window

.. list-table:: ``STATUS`` bits
   :header-rows: 1
   :widths: 10 16 16 58

   * - Bit
     - Name
     - Kind
     - Set when
   * - 0
     - ``OVERRUN``
     - sticky
     - a channel-sample breaks the spacing or the beat window
   * - 1
     - ``SINGULAR``
     - sticky
     - a solved channel had a pivot at or below ``SOLVE.FLOOR`` dropped
   * - 2
     - ``SATURATED``
     - sticky
     - a solver value or coefficient of a solved channel saturated
   * - 3
     - ``REFUSED``
     - sticky
     - a memory window access was refused
   * - 4
     - ``CLIPPED``
     - sticky
     - the beam register, the covariance input or an output beam saturated
   * - 8
     - ``STOPPED``
     - live
     - the block is stopped and every partition is idle
   * - 9
     - ``SOLVING``
     - live
     - a solve is in progress

Bits not named in the register table, and ``STATUS`` bits 15:12 before revision 1, read 0, and
writes to them have no effect. A sticky bit is cleared by writing 1 to it. The solver reports
``SINGULAR`` and ``SATURATED`` once for each channel, as it flags the channel's coefficients.
``RUN`` reads back as written. ``SOLVE_CYCLES`` counts from the solve's start to its last
coefficient write and holds its value until the next complete solve. It saturates at 65,535, which
no solve reaches. A solve with every pivot kept reads 26,048, the longest that a solve takes.
``INTEGRATION`` bit 16 is the processing state, which follows ``RUN`` only at frame boundaries, and
the count wraps after 65,535.

``ID`` tells the products apart by their MAC column count, which sets the channel-sample
interval. Bits 31:8 read 0x534C43 (ASCII "SLC") in every build. Bits 7:4 are a revision field
for changes made after the base masks, such as a metal-only change. They read 0 in 1.x and in
releases 2.0 and 2.1, and 1 in revision 1 of the full-rate product (release 2.2). Bits 3:0 are the
MAC columns less one.

.. list-table:: ``ID`` values
   :header-rows: 1
   :widths: 22 14 18 46

   * - Product
     - MAC columns
     - ``ID``
     - Channel-sample interval
   * - release 1.x
     - 2
     - 0x534C4301
     - 48 ``clk`` cycles
   * - full-rate derivative
     - 4
     - 0x534C4303
     - 24 ``clk`` cycles
   * - full-rate derivative, revision 1
     - 4
     - 0x534C4313
     - 24 ``clk`` cycles

Revision 1
~~~~~~~~~~

Revision 1 of the full-rate product adds a clip flag for each partition, so that an operator can
tell which group of channels clipped. Partition p serves the channels c with c mod 4 = p (p, p+4,
and so on to p+28), so a clip in channel 13 sets bit 13 and one in channel 22 sets bit 14.
Everything else reads and acts as in release 2.1, and ``CLIPPED`` itself is unchanged.

.. list-table:: Registers that differ between release 2.1 and revision 1
   :header-rows: 1
   :widths: 14 12 30 44

   * - Register
     - Bits
     - Release 2.1 (revision 0)
     - Revision 1
   * - ``ID``
     - 7:4
     - 0, so ``ID`` reads 0x534C4303
     - 1, so ``ID`` reads 0x534C4313
   * - ``STATUS``
     - 15:12
     - read 0, writes have no effect
     - ``CLIP_P3`` to ``CLIP_P0``, sticky, write 1 to clear
   * - ``STATUS``
     - reset value
     - 0x00000100
     - 0x00000100

Bit 12 + p of ``STATUS`` (``CLIP_Pp``) is set in the same cycle as ``CLIPPED`` when partition p is
one of the partitions whose saturation sets ``CLIPPED``. Several partitions that clip together set
their flags together. Software clears a flag by writing 1 to its bit, alone or with any other
sticky bits. ``CLIPPED`` and each flag are cleared independently of each other, writes to other
registers leave the flags alone, and a core reset clears them like every other ``STATUS`` bit.
After a clip in partition 1, say, the block reads 0x00002110 once it has stopped.

The flags follow the rules of the other sticky bits where requests meet on one of them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A partition clips in the cycle in which a write of 1 clears its flag
     - The set wins, and the flag stays 1. ``CLIPPED`` behaves the same way for a write to bit 4.
   * - A write of 1 to a flag that is not set
     - No effect. The other bits of the write act as usual.
   * - A read of ``STATUS`` in the cycle in which a flag is set
     - Returns the register as in one ``clk`` cycle, so the flag and ``CLIPPED`` read alike: both 0
       if the read is taken in the cycle in which they set, and both 1 from the next cycle on.
   * - Core reset alone, with flags set
     - Clears every flag with the rest of ``STATUS``. A request raised after ``rst_n`` rises, from
       the first cycle on, reads the flags as 0.
   * - Control reset alone, with flags set
     - Leaves the flags, like every other register. A request raised in the first ``reg_clk``
       cycle after ``reg_rst_n`` rises reads them as they were, apart from a flag whose clearing
       write the reset cut, which may or may not be cleared (section Resets).

Memory window
-------------

Addresses 0x8000 to 0xFFFF reach the partitions' SRAMs as 32-bit words.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``reg_addr`` bits
     - Meaning
   * - 15
     - 1 for the window
   * - 14:13
     - partition p
   * - 12:11
     - memory (0 weights, 1 covariance A, 2 covariance B, 3 coefficients)
   * - 10
     - broadcast, so that a write goes to all four partitions (a read uses bits 14:13)
   * - 9:0
     - offset in the memory

The 64-bit SRAMs (weights, covariance) appear as pairs of 32-bit words. Offset 2w + h reaches
SRAM word w, bits 31:0 for h = 0 and bits 63:32 for h = 1. A weight write changes only the
addressed half. The coefficient SRAM is 32 bits wide, and offset n is word n.

The accesses are carried out as follows:

* Weight reads and writes, and coefficient writes, are carried out only while
  ``STATUS.STOPPED`` is 1, that is while the block is stopped and every partition is idle.
  Otherwise they are refused. The rule follows this block-wide bit, never the state of one
  partition alone.
* Covariance and coefficient reads are carried out at any time. Each waits for a cycle that its
  SRAM port has free, which comes within 100 ``clk`` cycles.
* Covariance writes are always refused.
* Coefficient offsets 512 to 1023 are acknowledged, have no effect and read 0. A write there
  while ``STATUS.STOPPED`` is 0 is refused like any other coefficient write and so also sets
  ``REFUSED``.

A refused access is acknowledged, has no effect, reads 0 and sets ``STATUS.REFUSED``. A broadcast
write is acknowledged when all four partitions have finished it.

Weights
~~~~~~~

Weight pair m (0 to 3) of partition p serves local channels 2m and 2m+1, which are channels
8m + p and 8m + p + 4. Group j (0 to 2) holds beams 4j to 4j+3. The weight of beam 4j+i for
element e (0 to 31) of pair m is in SRAM word 96m + 3e + j, bits 16i+15:16i, with the real part in
the low byte. Beams 0 to 7 are science beams and 8 to 11 auxiliary beams. Words 384 to 511 are
not used by the block and read back what was written.

For example, the weight of beam 9 (auxiliary beam 1) for element 5 of channel 26 lies in
partition 2, pair 3 (26 = 8 x 3 + 2), group 2, lane 1. That is SRAM word 96 x 3 + 15 + 2 = 305,
bits 31:16, so window offset 610 (0x262) and ``reg_addr`` 0xC262.

Covariance
~~~~~~~~~~

The words of local channel l lie at SRAM words 64l + w, w from 0 to 41, with the real sum in bits
31:0 and the imaginary sum in bits 63:32. Words 64l + 42 to 64l + 63 are not written by the block.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - w
     - Sum over the integration's 64 channel-samples
   * - 0 to 9
     - R(i,j) = sum of a_i conj(a_j) for (i,j) = (0,0), (0,1), (0,2), (0,3), (1,1), (1,2), (1,3),
       (2,2), (2,3), (3,3)
   * - 10 + 8a + s
     - P(a,s) = sum of a_a conj(s_s), auxiliary beam a (0 to 3), science beam s (0 to 7)

Here a_i is auxiliary beam i (beam 8+i) and s_s science beam s, each as the 12-bit covariance
input. Integration k accumulates in bank A for even k and bank B for odd k. For example, the
imaginary part of P(1,3) of local channel 2 in bank B of partition 0 is SRAM word 128 + 21 = 149,
bits 63:32, window offset 299 and ``reg_addr`` 0x912B.

Coefficients
~~~~~~~~~~~~

Coefficient c_sa of local channel l in bank b is at offset 256b + 32l + 4s + a, with the real part
in bits 15:0 and the imaginary part in bits 31:16, each with the number of fraction bits given
by ``COEF_SHIFT``. Integration k reads bank k mod 2. For example, writing 0.5 + 0.25j with
``COEF_SHIFT`` = 0 as c_03 of local channel 1, bank 1, in every partition is a broadcast write of
0x08001000 at offset 256 + 32 + 3 = 291, ``reg_addr`` 0x9D23.

Requests that meet
------------------

The register port serves one request at a time, so two register port requests never meet. The
table gives the outcome wherever a register port request meets the block's own activity on one
address, SRAM or register, and where two of the block's own activities meet.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Meeting
     - Outcome
   * - Weight read or write while running
     - Refused.
   * - Weight access after ``RUN`` is cleared but before ``STATUS.STOPPED`` rises
     - Refused, also while a partition is momentarily empty between channel-samples of a slow
       input. An access needs the block stopped and every partition idle.
   * - Weight access as processing starts
     - Either carried out completely before the new frame's first weight read, or refused. It is
       never done in part.
   * - Broadcast weight write as processing starts
     - Carried out in all four partitions or refused in all four.
   * - Register read of the integrating covariance bank while the unit updates it
     - The read takes a free cycle and returns the addressed half as it stands, before or after
       one channel-sample's update and never partly updated. The two halves of a word are separate
       reads and may come from different channel-samples, so software reads the held bank for
       consistent sums.
   * - Register read of the held covariance bank while the solver reads it
     - The solver goes first, and the register read returns the same closed sum.
   * - Covariance write
     - Always refused.
   * - Register read of a coefficient while the solver writes it
     - The solver's write goes first. The read returns the whole word before or after that write,
       and the order is free.
   * - Register coefficient write while running or before ``STATUS.STOPPED``
     - Refused.
   * - Register coefficient read and canceller reads
     - They use different ports and do not interact.
   * - Solver write and register coefficient write
     - They cannot meet, because register writes need the block stopped and the solver's last
       write lands before ``STATUS.STOPPED`` can rise. The solver's write would go first.
   * - Canceller read and a solver write of the same coefficient in one cycle
     - They never meet in the block. The solve of integration k writes bank k mod 2 during
       integration k+1 while the canceller reads the other bank, and it ends within 26,048 cycles,
       against at least 32,256 before the canceller reads bank k mod 2 again. The port rule is
       there for a write that does meet the read: port B's read is dropped and the canceller uses
       the new word. Only the testbench's internal checks can make such a write, by forcing it
       onto the partition's ``slv_`` port.
   * - Solver read of the bank that the covariance unit integrates
     - Happens only if a solve overruns its deadline, and the word read is then undefined.
   * - Solver flag and the end of processing in one cycle
     - The flag stays clear.
   * - ``STATUS`` write of 1 to a sticky bit in the cycle that the bit is set again
     - The set wins and the bit stays 1.
   * - ``CTRL`` write at a frame boundary
     - ``RUN`` acts at this boundary or the next one, depending on the crossing's delay. Either
       way the change acts on whole frames.
   * - ``CTRL.RUN`` cleared and set again within one frame
     - Processing ends at the next boundary and integration 0 starts with that frame.
   * - ``CTRL.RUN`` set and cleared again within one frame while stopped
     - Nothing starts.
   * - ``CFG`` or ``SOLVE`` write while running
     - Takes effect whole from one channel-sample on, and for the solver from one solve on
       (section Processing).
   * - Read of ``STATUS``, ``INTEGRATION`` or ``SOLVE_CYCLES`` while it changes
     - Returns the whole register as it was in one ``clk`` cycle.
   * - Broadcast write
     - Carried out in all four partitions (or refused in all four), acknowledged once when the
       last has finished. Each refusing partition sets the same ``REFUSED`` bit.
   * - Broadcast read
     - Reads the partition in bits 14:13 only.
   * - Core reset during a register access
     - See Resets.
   * - Control reset during a register access
     - See Resets.

Resets
------

Each reset pin must be held low for at least 160 ns (4 ``reg_clk`` cycles), alone or together
with the other. That covers the reset synchronizer of its own domain and the synchronizer that
carries its state into the other domain. No port accepts a transfer while the logic behind it is
in reset. Beats are ignored while the core is in reset.

``reg_ack`` changes only at ``reg_clk`` edges, apart from its clear when ``reg_rst_n`` falls, and
no acknowledge rises while ``reg_rst_n`` is low. The control side sees a core reset through a
synchronizer on ``reg_clk``. An acknowledge that is already high stays high through a core reset
until the host drops ``reg_req``, since its read data is already held on the control side. One that
is not yet high can still rise at the first or second ``reg_clk`` edge after ``rst_n`` falls, for
an access done before the reset, and otherwise rises only after ``rst_n`` rises. Either way every
request gets exactly one acknowledgement, and none rises while ``reg_req`` is low.

A core reset (``rst_n``) alone does this:

* It clears ``CTRL.RUN``, ``CFG``, ``STATUS`` and ``INTEGRATION``, sets ``SOLVE.FLOOR`` to 1 and
  ``SOLVE_CYCLES`` to 0, and leaves the block stopped.
* It clears the beat, channel, frame and integration counters, the coefficient bank flags, the
  solver and every valid flag in the pipelines. Channel-samples in flight are lost and give no
  beats, and ``out_valid`` is low during the reset.
* It keeps the contents of every SRAM (weights, covariance and coefficients).
* The first valid beat after it is channel 0, beat 0, as given in Sample stream.
* The control side goes on working, and a register request in progress is acknowledged once.
  Counting edges as in the ``ID`` example of Register port, a request whose ``rst_n`` falls before
  edge 3 is carried out after the reset. From edge 3 on, the access may have been
  done before the reset. The block then acknowledges it with the read data from before the reset,
  and a register written that way returns to its reset value. Otherwise the access is carried out
  after the reset, whether or not it was done before it, so a write may take effect twice. A
  repeated write leaves the same result in every register and memory word, and for the
  write-1-to-clear bits of ``STATUS`` it does because the core reset has already cleared them.

A control reset (``reg_rst_n``) alone resets only the control half of the register crossing. It
drops ``reg_ack`` and leaves every register, the streams and the SRAMs alone. A request pending at
the reset may or may not take effect and is never acknowledged, and if it takes effect, it does so
with its own direction, address and data. If the core side had already taken it, for example a
memory read that a partition is still serving, the core side finishes that access, discards its
result, and only then takes the next request. The next request after the reset therefore gets its
own acknowledgement. The host holds ``reg_req`` low while ``reg_rst_n`` is low and raises a new
request only after ``reg_rst_n`` rises. A request raised in the first ``reg_clk`` cycle after
``reg_rst_n`` rises is carried out normally.

Both resets together have both effects. In test mode each reset pin drives its flops directly,
for scan.
