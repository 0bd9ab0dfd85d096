First synthesis and the number of MAC columns
=============================================

The first synthesis of the full RTL counted each level, and the partition was counted at four,
three and two MAC columns to set ``MAC_COLUMNS``. Synthesis used the approved library at the
slow corner, kept every module and kept every register by name. Counts include buffers and tie
cells, and the partition counts include its four SRAMs.

Cell counts
-----------

========================================  =========  ===========================
Netlist                                   Cells      Without buffers and ties
========================================  =========  ===========================
Partition, 4 columns, first RTL           24,147     23,111
Partition, 3 columns, first RTL           22,723     21,758
Partition, 2 columns, first RTL           20,684     19,812
Partition, 4 columns, overrun-safe RTL    23,208     22,227
Partition, 2 columns, overrun-safe RTL    19,501     18,667
Partition, 2 columns, three-multiply      19,008     18,183
canceller (as built)
Top, partitions as black boxes            13,645
========================================  =========  ===========================

The plan sets ``MAC_COLUMNS`` within 2 to 4 to the value that brings a partition nearest 18,000
cells. Two columns does, at 19,008, and the plan's partition outline of about 2,655 um then
holds too: at four columns and 52% utilization the core came out 3,190 um long, which would
have made the die about 1.6:1 instead of 1.4:1. Two columns halve the rate to a channel-sample
every 48 cycles and add 96 cycles of latency, both within the specification's limits for
fewer columns.

The partition's overrun is mostly the canceller (7,187 cells against about 4,500 planned with
the serializer), whose four real 16x16 products a cycle are needed to keep the latency, and
which without a full-adder or four-input cell costs more than the estimate assumed. The
three-multiply form of the complex product saved 910 cells. The top comes to 13,645 cells
against 14,000, with the solver at about 11,600 (plan 8,500) and the rest at about 2,100.

Timing by synthesis
-------------------

By synthesis's own estimate of the layout, the partition at two columns meets 8.5 ns with
0.23 ns to spare and the top with margin. Before repair, with ideal clocks and fan-out wires,
the partition reads -0.97 ns and the top -0.89 ns. Placement decides between these figures
(see the partition placement record).
