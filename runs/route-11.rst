route-11: the denser power mesh
================================

The flow of commit f3e1e60 from synthesis to GDS (RTL of commit ba3d436), built
with 8 threads: route-10's flow with the M8 and M9 straps of each net at a
5.4 um pitch (runs/signoff-01.rst gives the drop that asked for it), and the
ECO's hold buffers allowed on kept synchronizer nets.

The mesh changed the placement
------------------------------

M8 and M9 carry no signals, but the layout did not come out as route-10's: the
placement and repair took a different course (118,356 cells against 116,544,
hold buffers 5.23% against 4.84%). After the ECO of route-10's flow the final
report read::

    final: func  fast clk_fab   hold  worst   -19.6 ps, total      -30.1 ps,     2 failing endpoints
    eco: hold u_rst_fab_core.stage2$_DFF_P_/SI                   -20.1 ps, on a kept net, left
    eco: hold u_rst_fab_core.stage2$_DFF_P_/D                    -11.2 ps, on a kept net, left

The two stages of the fab reset synchronizer stand 13 um apart in the top row of
column pair B's channel, but on far branches of the ``clk_fab`` tree (launch
170.2 ps, capture 224.0 ps at FF with OCV). The flow keeps the nets between
synchronizer stages from repair, so nothing had mended the miss. The ECO now
buffers such pins as well, with a chain of delay buffers of about 9 ps each
(3 on the scan input, 2 on the data input). The two on the data path take
about 30 ps at SS from the synchronizer's settling time of one 625 ps period.

Figures
-------

========================================= =========================== ===========================
Figure (flow report, own checks)          route-10                    route-11
========================================= =========================== ===========================
Setup at SS, clk_core / clk_csr / clk_fab +22.4 / +95.5 / +17.8 ps    +33.6 / +59.5 / +19.4 ps
Hold at FF, func / shift                  +6.1 / +4.6 ps              +6.4 / +4.3 ps
Insertion clk_core / clk_fab at SS        306.6 / 285.4 ps            313.5 / 296.7 ps
Skew clk_core / clk_fab / clk_csr at SS   42.6 / 25.8 / 6.8 ps        44.4 / 30.0 / 8.1 ps
SRAM group / loop group, worst error SS   8.9 / 7.3 ps                8.3 / 6.4 ps
Hold buffers                              4.84%                       5.23% (10,955, 919.3 um2)
SLVT cells                                12.49%                      12.76%
Cells                                     116,544                     118,356
Router violations                         0                           0
Worst scan enable tree pin (extracted)    129.6 ps                    135.6 ps
========================================= =========================== ===========================

``make measure`` (clocks, cells, outline, known outputs) and ``make scan-shift``
passed on this database. Sign-off's results are in runs/release-1.0.rst.
