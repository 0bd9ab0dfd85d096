Design review
=============

Before any design work the plan was reviewed against the requirements by reviewers who had no
part in it. They worked concrete cases through it and reported only faults they could show, each
with its failing case, and the plan was then fixed. Rows R1 to R12 are those findings. Rows S1
to S4 came from a second reading of the fixed plan and were fixed the same way. Rows D1 to D6
came from a reading of the full-rate derivative, the same block at four MAC columns, after
release 1.1, and release 2.0 covers every one of them. Rows E1 to E8 came from a reading of the
plan's spare cells and its first metal-only change, after release 2.0. Release 2.1 covers those
that concern the spares themselves. E2, E3 and E5 concern the metal-only change of release 2.2,
and run records *Release 2.2: a metal-only change* and *Release 2.2: all five configurations from a
fresh clone with the release bars* cover them.

Tests named in the last column by a bare name are runs of the top-level testbench,
``tb/crinum_slc_tb.sv`` with ``+test=NAME``. Unit testbenches are named by their files in
``tb/unit``, and runs of the flow by the title of their record in ``runs/``. ``make
bench-internal`` builds the top-level testbench together with the checks bound inside the design
(``tb/slc_tb_internal_checks.sv``) and runs it, and ``make bench-internal-bad`` shows that those
checks fail on bad copies of the RTL. These checks stand outside the sign-off testbench because
that testbench must not reach inside the design, while port B's enable, the forwarding term and
the held request fields show at no port of the block.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frames counted from the first beat after ``RUN`` is set. ``RUN`` lands mid-frame on a
       running stream (say after beat 10 of channel 7), and from then on every channel-sample is
       split across two channels, with wrong weights, covariance and coefficients and no flag.
     - serious
     - Counting starts at the first beat after a core reset, which the channelizer makes channel
       0, beat 0. ``RUN`` acts only at frame boundaries.
     - ``run_toggle``, ``tb/unit/slc_top_units_tb.sv`` (``RUN`` at random cycles and at the frame
       boundary)
   * - R2
     - At the rated input each accumulator group is final for one cycle, so loading the beam
       register at cycle 108 takes beams 0 to 3 after the next channel-sample's first product.
       Tests with gaps pass. The beam register was also held for 24 cycles, where the canceller
       needs 32 and the covariance unit 84.
     - serious
     - Each group is loaded in the cycle its last product lands, the tags move with the last
       group, and the register holds for 384/C cycles.
     - ``workload`` at exactly 96/C spacing, ``tb/unit/slc_beamformer_tb.sv`` with the buffer
       assertion of ``tb/unit/slc_buffer_checker.sv``, ``tb/unit/slc_partition_tb.sv`` (latency
       at the pins)
   * - R3
     - A control reset while a partition still serves a covariance read (up to about 100
       cycles). The late acknowledge answers the next request, which then reports a write that
       was never done or returns the old word.
     - serious
     - The core side finishes an access it has taken, drops the result and acknowledges nothing
       until then. A request pending at a control reset may or may not take effect.
     - ``reg_reset``, ``reset_sweep``, ``tb/unit/slc_top_units_tb.sv`` (each reset in every
       phase of a transfer)
   * - R4
     - With a floor of 0 an all-zero channel divides by zero. Above the floor, an auxiliary beam
       of 16 LSB correlated with a science beam of 2047 LSB gives c = 128, far outside 16 bits
       with 13 fraction bits, and the coefficient wraps.
     - serious
     - The floor is held at 1 or more, a pivot at or below it is dropped, every value saturates
       and sets ``SATURATED``, and ``COEF_SHIFT`` sets the coefficient range.
     - ``workload`` (all-zero, near-singular and science-dominated channels),
       ``tb/unit/slc_solver_tb.sv``
   * - R5
     - The covariance input rounded from 16 to 12 bits without saturation. +32767 rounds to 2048,
       which wraps to -2048, so saturated beams, the interference case the block exists for,
       enter the sums with the wrong sign.
     - serious
     - Rounded and saturated.
     - ``workload`` (full-scale channel), ``tb/unit/slc_covariance_tb.sv``
   * - R6
     - A 160 um west column. The top's 14,000 cells would fill 79% to 94% of it (the solver's
       half over 100%), and 420 to 550 vertical nets would cross it beside the input unit, 63%
       to 83% of its Metal2 and Metal4 tracks.
     - serious
     - Column widened to 270 um, die 3,015 x 2,154 um, partitions 2,655 x 508 um. The request
       buses to the partitions are shared.
     - the top placement run record in ``runs/`` (utilization and routing overflow in the
       column)
   * - R7
     - ``RUN`` = 0 taken as idle. A weight write just after ``RUN`` clears meets the beamformer,
       which reads for about 100 more cycles, and a quick restart lets a stale solve mark a bank
       valid and cancel integration 0 with mixed data.
     - serious
     - Weight accesses and coefficient writes wait until ``STATUS.STOPPED`` is 1. Ending
       processing aborts the solver and clears every bank flag, a starting solve clears its own
       bank's flags, and only solves of integrations counted since the start mark a bank.
     - ``stop`` (weight write right after ``RUN`` clears), ``workload`` (restart in mid-solve),
       ``tb/unit/slc_top_units_tb.sv`` (restart in mid-solve with a stale flag pulse)
   * - R8
     - A beat later than cycle 23 of its channel-sample is multiplied before it is written, and
       nothing flags it.
     - minor
     - ``OVERRUN`` also flags late beats.
     - ``overrun``, ``tb/unit/slc_top_units_tb.sv``
   * - R9
     - The two-port SRAM had no rule for a register write on port A to the word that port B reads
       in the same cycle.
     - minor
     - Register coefficient writes only while ``STATUS.STOPPED`` is 1. A port-A write never
       shares a cycle with a port-B read of its word, because the read is dropped and the word
       forwarded.
     - ``workload`` (coefficient reads while the canceller and the solver use the SRAM),
       ``tb/unit/slc_canceller_tb.sv``, and ``make bench-internal`` with ``coef_meeting`` (a
       solver write forced onto the word that the canceller reads in that cycle) and the check of
       every SRAM port's cycles. ``make bench-internal-bad`` fails with port B's enable held on
       and with the forwarding term stuck at 0.
   * - R10
     - An asynchronous reset during a weight write moves the SRAM's enable and address inside
       their setup or hold window.
     - minor
     - SRAM enables are cleared synchronously.
     - ``weight_reset`` (each reset in every cycle of a weight write)
   * - R11
     - The ``slv_`` link had no coefficient write enable and no read request or return valid.
     - minor
     - Added.
     - ``workload`` (solver traffic), ``tb/unit/slc_solver_tb.sv``
   * - R12
     - The plan called the early SRAM clock the read path's only slack, but the read leaves about
       1.1 ns without it.
     - minor
     - Statement corrected. The early clock stays for margin and for hold into the SRAM.
     - run record *Partition at four columns, floorplan to sign-off timing* (setup at the slow
       corner with the early SRAM clock)
   * - S1
     - The channelizer sends beat 0 before the block has left its core reset. The first beats
       are lost and every later frame is misaligned.
     - serious
     - At least 8 cycles from ``rst_n`` rising to the first beat, agreed with the channelizer.
     - ``core_reset``, with the first beat at exactly that gap, ``tb/unit/slc_top_units_tb.sv``
   * - S2
     - A slow input with ``RUN`` cleared. A partition is momentarily empty between
       channel-samples, and a weight write is accepted in the middle of the last frame.
     - serious
     - Accesses only when ``STATUS.STOPPED`` is 1, that is when the input unit has ended the
       stopping frame and every partition is idle.
     - ``stop`` (slow input), ``tb/unit/slc_top_units_tb.sv`` (refusal rules)
   * - S3
     - Clearing ``RUN`` had effects at the write and at the frame boundary that conflicted within
       the frame, and clearing and setting it quickly was undefined.
     - serious
     - The stop request is latched and acted on at the frame boundary. If ``RUN`` is set again by
       then, integration 0 starts with that frame.
     - ``run_toggle``, ``workload`` (restart in mid-solve), ``run_edge`` (the clear a cycle
       either side of a frame boundary)
   * - S4
     - A control reset while the core side is about to take the held request fields (direction,
       address and write data). If ``reg_rst_n`` cleared them, the clear would reach the core
       side's capture flops at any point of a ``clk`` cycle, and the access could be taken with a
       mix of old and cleared bits. A write of 1 to ``CFG`` (0x0003) that loses address bit 1
       becomes a write of 1 to ``CTRL`` and sets ``RUN``. Fields that a new request loaded while
       the core side could still take the old one would mix two requests in the same way.
     - serious
     - The fields have no reset and change only when a request starts, which needs the earlier
       request's handshake to have ended (request, capture and acknowledge low, and the
       acknowledge level back across). A control reset lasts at least 160 ns (4 ``reg_clk``
       cycles), so the core side's copy of the request level has fallen before a new request
       can load the fields. A request pending at the reset takes effect as it was made or not at
       all.
     - ``reset_sweep`` and ``reg_reset`` (control reset in every ``reg_clk`` cycle of a transfer,
       the write at every ``clk`` cycle, then an access in the first cycle after it, and a write
       held over a core reset dropped round the cycle in which the core side takes it, with a new
       address already on the port). Under ``make
       bench-internal`` the crossing check also holds that the fields never change in a ``clk``
       cycle ending at an edge where the synchronized request level is high, and that the sweep
       puts a control reset in such a cycle. ``make bench-internal-bad`` fails with the fields
       reset by ``control_rst_n``.
   * - D1
     - The testbench read its scenes from the one folder ``tests/cases/crinum_slc``, whose setup
       files carry two columns (word 13). A four-column build run by it is driven at 48 cycles a
       channel-sample and reports an interval of 48 against 24, and the 84-of-96 covariance
       schedule and the register reads beside it never run. Writing the scenes again at four
       columns in the same folder breaks two columns instead: every schedule is cut short and
       the latency of 251 fails against 176.
     - serious
     - The testbench takes its scene folder from ``+scenes=FOLDER``, ``tests/cases/crinum_slc``
       by default, and stops at the first scene whose column count differs from the compiled
       package's. The four-column scenes are in ``tests/cases/crinum_slc_full_rate``, written by
       the same generator. The derivative gets design files of its own that name a four-column
       package.
     - run record *Testbench for either column count, and a first look at four columns*
       (sign-off's design, bench, coverage, gate simulation and mutant checks of both levels give
       run 012's figures with the changed testbench, and every run passes on a four-column build
       with a channel-sample every 24 cycles); ``make bench-columns-bad`` (two-column scenes
       against a four-column build, in CI). The derivative's design files
       ``designs/slc_partition_full_rate.json`` and ``designs/crinum_slc_full_rate.json`` define
       ``SLC_MAC_COLUMNS`` as 4 and run every bench on the four-column scenes: run record *Full-rate
       product: configurations, power, floorplan and a first full pass* (sign-off's bench,
       coverage, gate simulation and mutants at both levels, interval 24, latency 155), and CI.
   * - D2
     - A solver goal of 49,152 cycles. Channel c's cancel flag is taken 48,383 + 24c cycles after
       the solve starts, so a solve of 49,140 cycles meets the goal and leaves channel 31
       uncancelled for one channel-sample.
     - minor
     - The deadline is per channel, and the derivative's goal is 49,120 cycles.
     - run record *Testbench for either column count, and a first look at four columns* (26,048
       solver cycles at four columns, and ``workload`` compares the cancelled beams of all 32
       channels). The goal in sign-off: the derivative's ``goals`` check, 26,048 against
       49,120 cycles, in run record *Full-rate product: configurations, power, floorplan and a
       first full pass*.
   * - D3
     - The plan said that release 1.x reads the weight SRAM every second cycle. It reads it every
       cycle and uses each word twice.
     - minor
     - Statement corrected. The weight SRAM's power does not rise at four columns.
     - none needed (a statement)
   * - D4
     - Power at four columns was put at 1.5 times release 1.x's, from the columns and covariance
       alone, while nearly every unit whose work follows the rate does twice as much. The top's
       drop scales with power times height over width, 0.76k%, so at k = 2 it is 1.52%, over the
       1.5% share.
     - minor
     - Power is measured on the four-column RTL workload before the floorplan, and the top's
       straps or feed points are sized for it.
     - ``make power-estimate`` before the floorplan (k = 1.33 on the synthesized netlists), the
       TopMetal1 straps widened to 4.0 um for k = 2, and sign-off's power and static drop on the
       first full-rate layout (41.9 mW a partition and 180.0 mW in all, k = 1.15; drop 0.05% and
       0.49%): run record *Full-rate product: configurations, power, floorplan and a first full
       pass*
   * - D5
     - Both products would hand off a block named ``crinum_slc`` of different sizes, with the
       same Liberty cell and GDS structure names, and ``ID`` read 0x534C4301 on both, so
       software could not tell a die that needs 48 cycles a channel-sample from one that takes
       24.
     - minor
     - ``ID`` carries the column count: 0x534C4301 at two columns, 0x534C4303 at four
       (:doc:`interface`). The derivative's hand-off views get a block name of their own.
     - the ``ID`` reads of every top-level testbench run, whose expected value follows the
       compiled count, at four columns in run record *Testbench for either column count, and a
       first look at four columns*, where both levels' two-column netlists also synthesize byte
       for byte as run 012's. The block name ``crinum_slc_full_rate`` is set in the
       specification's section on the full-rate product. Its hand-off set under these names,
       with the view checks, the name-map check (renamed GDS and netlists equal to the signed-off
       layout) and the suffix and clash check against 1.x's set: ``make signoff`` in run record
       *Release 2.0: both products from a fresh clone with the release bars*, where each check
       also fails on its bad input.
   * - D6
     - The partition outline was quoted as 2,870 x 548 um, which is off the 3.78 um row grid.
     - minor
     - 145 rows, about 2,865 x 550 um, and a top of about 3,226 x 2,317 um.
     - ``make check-floorplan PRODUCT=full_rate`` in CI (142 rows, 2,825.76 x 538.44 um, 1.403:1
       for the top drawn around it, 51.5% at placement, pins in 1.x's order) and the routed top's
       floorplan check in run record *Full-rate product: configurations, power, floorplan and a
       first full pass*
   * - E1
     - Spares inserted before the placement stage's own repair: that stage splits ties that several pins share, one to
       one a pin and removes buffers, so a group's 36 tied pins would become 36 tie cells (3.7% of
       cell area), its ``buf_4`` would be removed, and sign-off's record check would fail on cell
       area.
     - serious
     - Spares placed after the stage's repair, at grid sites, FIRM and dont_touch with their tie
       nets; the spare check counts the ties of each group; the full-rate record rows written
       again before the release run.
     - ``make check-spares`` on the routed layouts of both levels (each group with its own two
       ties and its ``buf_4``), in run record *Release 2.1: spare cells*; the release run's
       record check (18 and 19 items within 2%), in run record *Release 2.1: both products from a
       fresh clone with the release bars*
   * - E2
     - After the metal-only change the used spares keep their ``spare_`` names. An exception by
       name pattern would cover a used gate left with one input on its tie, and equivalence
       would leave the new flag registers unmatched.
     - serious
     - The change writes which spares it used and the RTL names they stand for; exceptions cover
       only the free spares of the list; equivalence gets the map.
     - Sign-off of the revision 1 top in run record *Release 2.2: a metal-only change*:
       structure and equivalence with no entry for any spare, the four flag registers matched to
       the spare flops, and frozen (no cell added, removed, resized or moved). The stage writes
       ``spares_used.tsv``, and the free list drops the used spares; the spare check, the scan,
       hold-buffer and cell checks read both, and the spare check fails on a used spare put back
       on its tie net.
   * - E3
     - A new ``clk`` flop joined to the ``reg_clk`` chain takes scan-in from a ``reg_clk`` flop,
       about 1.7 ns short of hold at slow, which neither sign-off nor a zero-delay shift
       simulation sees.
     - serious
     - New flops join a ``clk`` chain next to a flop on the same clock branch, and the chain
       file gives the new order and length.
     - The scan shift check of the revision 1 top against its chain file (chain 18, a ``clk``
       chain, takes the four flops between flops of their own clock leaves; the check fails on the
       file with two flops swapped), and sign-off's ``shift`` mode hold at slow and fast
       (+0.414 and +0.136 ns, as 2.1): run record *Release 2.2: a metal-only change*
   * - E4
     - Spare flops with a tied clock are scan flops on no chain and registers with no clock, so
       the placement stage's endpoint guard fails and CI's equivalence proof has no exception.
     - serious
     - One list of spare instances, written at insertion, read with its reason by every check
       that sees them; nothing wider than the list.
     - the placement stage's endpoint and clock guards (``make check-stage-guards-bad`` fails
       on a spare flop left out of the list), the scan shift check, the hold-buffer figure, the
       spare check on the placed partition and the proof on the placed partition in CI; sign-off
       at both levels, whose structure, equivalence and scan items accept the tied spares
       without an entry: run record *Release 2.1: spare cells*, and every one of these again in
       run record *Release 2.1: both products from a fresh clone with the release bars*
   * - E5
     - The metal-only change alters what software reads while the model and the locked
       testbench expect the old ``STATUS``, and ``ID`` would not tell the changed part from
       2.1.
     - serious
     - The change's patch carries the model, the testbench's ``STATUS`` model and a scene that
       clips one partition at a time; ``ID`` bits 7:4 become a revision field, 0 so far.
     - The testbench on the patched copy (``eco/``), with the run ``clip_flags`` and the scenes
       ``partition_clip`` and ``clip_meeting``, its coverage and mutants (no mutant of the draw
       fell in the new logic), and five faults in the new logic that only the run
       ``clip_flags`` catches (``make bench-eco1-bad``, which fails each); ``ID`` reads
       0x534C4313: run record *Release 2.2: a metal-only change*
   * - E6
     - The group was counted as 15 cells and 279 um², where the Liberty gives 17 and 268.5.
     - minor
     - Corrected, with an antenna diode added: 18 cells, 273.97 um².
     - ``make check-spares`` (the mix of every group) in run record *Release 2.1: spare cells*
   * - E7
     - 150 um is reachable by straight-line distance with about 30 partition groups, but not
       by routed distance.
     - minor
     - Counts come from a cover at 150 um Manhattan distance to each group's furthest cell, and
       the check states its metric.
     - ``make check-spares``: 46 groups and 142.9 um in the partition, 34 and 142.6 um in the
       top, in run record *Release 2.1: spare cells*; 47 and 140.1 um, 33 and 142.3 um in run
       record *Releases 1.2 and 2.3*
   * - E8
     - Groups held no antenna diode and an ECO can add no cell, while the 1.x top needed 1,120
       diodes.
     - minor
     - A diode in each group; the change repairs antennas by layer changes or with those diodes.
     - ``make check-spares`` (a diode with its pin open in every group) in run record *Release
       2.1: spare cells*. Its use is release 2.2's antenna check.

Mutants that no port shows
--------------------------

Sign-off's mutant check plants faults in the synthesized netlist and wants a testbench run to
fail on each. Three of the faults it drew cannot change anything at the block's pins under the
rules of :doc:`interface`, and no test was written for them.

* Top, ``rtl/slc_recip.sv`` line 93, the dropped pivot's shift of 0 made 1. The shift is read
  only as the rounding shift of that row's scale jobs. A dropped pivot always has a zero
  mantissa, because both are set from ``below_floor`` in the same cycle, so the scale job's
  product is 0, and (2^(s-1)) >>> s is 0 without overflow for every s of 1 or more. Values, the
  ``SATURATED`` flag and timing are the same for any input.
* Top, ``rtl/slc_solver_link.sv`` line 81, bit 3 of ``pending_next`` stuck at 0. A read sent in
  cycle s always returns in cycle s + 6 (a cycle to the partition, the read latency of 4 and a
  cycle to capture), at most one read is sent a cycle, and the link and the partitions share the
  core reset. The count never exceeds 6, so bit 3 is never 1.
* Partition, ``rtl/slc_partition.sv`` line 97, ``in_slv_rd_req`` without its reset. Its only
  driver is the top's solver link, which the same core reset clears, and every reset lasts at
  least two ``clk`` edges, so the flop loads 0 at the first edge in reset. Everything that reads
  it is reset by that edge, apart from an SRAM address register whose enable is then low.

An RTL copy with all three faults, and a check that bit 3 of ``pending_next`` never rises, passed
every run of the sign-off testbench. That supports the arguments but does not prove them.

The full-rate product's sign-off (run record *Full-rate product: configurations, power,
floorplan and a first full pass*) drew the same survivors under other numbers: the top's 11 and
95 are the two faults above, and the partition's 11, 13, 16 and 97 are 1.x's 11, 13, 19 and 97.
No survivor is new at four columns, so no unit testbench was added for one.

On the RTL of releases 1.2 and 2.3 (run record *Releases 1.2 and 2.3*), the top's survivors are
12 and 94 at two columns and 11 and 94 at four, the first two faults above. The partition's are 11, 13 and 20
at two columns and 11, 13 and 17 at four: the coefficient SRAM's port-B enable held on, the
write-forwarding conflict held off and the covariance schedule's first-sample read held on,
which change no pin and which the checks inside the design catch (``make bench-internal-bad``).
The draw did not pick the third fault above.
