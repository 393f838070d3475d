place-09: the parity unit in channel A
======================================

Placement trials of the new parity unit (RTL of commits ``38b23a4`` and ``3ff9d94``,
a ring of six pair entries in place of three accumulators), built with 6 to 8
threads from synthesis with the frozen floorplan, power grid and scan. The aim was
to keep the unit's logic in the channel of column pair A, beside its two macros and
slots 0 and 1, where release 1.0 had it spread over the channels of pairs A and B.

Synthesis
---------

Synthesized alone with the flow's script and libraries, the unit has 16,775 cells and
5,158 flops (2,877 um2 of standard cells before scan), against 22,768 cells and 3,765
flops for release 1.0's unit. The whole design has 83,911 cells and 54,371 um2
(macros included) against 89,391 and 54,652.

Trials
------

Left free, the placer put 1,824 of the ring's 3,072 data flops in channel A and 1,248
in channel B, together with the read order, pointers and counters, which it drew
towards the funnel's row and page registers in column pair C. Three regions were
tried, each an inclusive region over the whole channel of pair A (62.13 to 92.49 um):

============================================== ============= =============== ==========
Trial                                          Members       Worst setup at  Area after
                                                             placement       repair
============================================== ============= =============== ==========
No region                                      none          +27.2 ps        58,431 um2
Every parity register                          5,160         -132.7 ps       60,080 um2
The data registers (ring, cap, write register, 3,904         about -270 ps   stopped
input stage)                                                 in repair
Every parity register and the logic cells that 16,609        +23.5 ps        58,694 um2
drive only parity cells
============================================== ============= =============== ==========

Held alone, the registers sat in channel A while their input logic stayed where the
free placement had wanted it, so every data input crossed the channels; repair then
spent area and still missed by 130 to 470 ps. With the logic cone included (cells
whose every load is a parity cell, traced up to eight levels back from the
registers), all 5,160 registers and their logic stand in channel A and placement
timing is as good as without a region. The flow keeps that region
(flow/regions.tcl, "Parity unit region"). The three region trials ran on the RTL of
``38b23a4``, the free placement on ``3ff9d94``; the two differ only in the read issue
and the hold sum width.

Not judged here: routing, the clock tree and hold, which the next route run gives.
