Timing budgets
==============

Every signal that crosses the edge of ``slc_partition`` runs from a flop on one side to a flop on
the other, with only wire and buffers between them. The scan pins are the exception, since they
come straight from the chip pins, and they are covered at the end. The top delivers ``clk`` to the
four partition clock pins together and delays its own flops by the partition's insertion target,
so both ends of a crossing see the clock at the same mean time. A crossing therefore has one whole
core period, and we split it at the partition pin.

Partition ports
---------------

The worst crossings are the shared request buses (``mem_``, ``slv_wr_``, ``slv_rd_addr``), which
run up the west column from the register file at the south end to the partition in the top row,
about 1,900 um, and the returns that come back the same way. Inside the partition, an input
register sits near its pin, while an output register may sit by the covariance SRAMs in the
middle, up to 1,300 um from the west edge. The figures below are for the slow corner
(``slow_1p08V_125C``) with the approved cells: ``sg13g2_sdfrbpq_2`` flops, repeaters of
``sg13g2_buf_4`` every 400 um on the Metal2 to Metal4 wire figures of the flow, and 5% OCV on data
and on the clock insertion.

========================================================  ==============  ===============
Item (ns)                                                 Top to          Partition to
                                                          partition       top
========================================================  ==============  ===============
Core period                                               8.50            8.50
Setup uncertainty                                         0.25            0.25
Top launch flop, clock to output                          0.44
Top wire, 1,900 um in five repeated stages                1.50            1.50
Top capture flop, setup                                                   0.39
Top OCV on data and clock                                 0.15            0.14
Top total                                                 2.09            2.03
Budget outside the partition (port delay)                 4.25            4.25
Partition launch flop, clock to output                                    0.44
Partition wire, pin to register or register to pin        0.22            1.00
Partition hold buffers at inputs                          0.20
Partition capture flop, setup                             0.39
Partition OCV on data and clock                           0.09            0.12
Partition total                                           0.90            1.56
Budget inside the partition                               4.00            4.00
Top spare                                                 2.16            2.22
Partition spare                                           3.10            2.44
========================================================  ==============  ===============

The boundary sits at half the period: the top owns the first 4.25 ns after the clock edge, and
the partition owns the rest less the 0.25 ns of setup uncertainty. Both sides keep more than 2 ns
spare, which covers a repeater chain that detours round a macro or a register that the placer pulls
towards its loads. The earliest arrival is taken as 0 ns on both sides, so each side repairs hold
at its own flops whatever the other side does.

The same rule holds in scan shift, where the period is 40 ns and each side owns 20 ns. Scan
inputs come straight from the chip pins, whose budget is 40% of the period, and the 10% left
before the partition pin is ample for the wire across the die.

======================  ========  ==========  ==========  ========  ============
Mode                    Period    Input       Output      Driver    Output load
                        (ns)      -max (ns)   -max (ns)               (fF)
======================  ========  ==========  ==========  ========  ============
``func``                8.5       4.25        4.25        buf_4     20
``shift``               40.0      20.0        20.0        buf_4     20
======================  ========  ==========  ==========  ========  ============

Every ``-min`` is 0 ns. The clock pin is driven by ``sg13g2_buf_8``, as at the top.
