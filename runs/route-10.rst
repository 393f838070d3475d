route-10: the layout that closed
=================================

The flow of commit 8e72150 from synthesis to GDS (RTL of commit ba3d436), built
with 8 threads: the scan enable tree from the floorplan (route-09), the ECO
that keeps a resized schedule buffer's tree net, a hold margin of 10 ps in the
repair after global routing, and the ECO's hold buffers on register inputs
within 6 ps of a hold miss. Sign-off's slack and electrical checks ran on its
files (``--only slack,electrical``), and the project's own checks ran on its
database.

What changed against route-09
-----------------------------

With the larger hold margin, global routing's repair spent its buffers on
hold, and setup came out lower than route-09's (clk_core +22.4 ps against
+51.4 ps, clk_fab +17.8 ps against +29.7 ps). The ECO put 4 hold buffers and
the 16 scan input buffers in, and the mode shift port inputs that route-09
left at -1.5 ps read +4.6 ps.

Sign-off's slack and electrical checks
--------------------------------------

::

    FAIL  electrical   13 of 14 items passed, 707 s
            fail pending/slew/*: nothing fails under the pending row pfe:electrical:slew/*: remove the row
    PASS  slack        36 of 36 items passed, 711 s
    figures: period_ns=0.71429 setup_slack_ns=0.01757 hold_slack_ns=0.006694

Every slew and capacitance item passed; the only failure was the pending row
of route-08's tree, which was then removed. The worst slew is the ``clk_fab``
mux input ``u_mux_fab.u_mux/A2`` at 0.3098 ns (limit 0.32), on the clock pin's
own net, not the tree. The worst tree pin in the flow's extraction is
129.6 ps.

Figures
-------

========================================= ======================== ==========================
Figure                                    route-09 (ECO fixed)     route-10
========================================= ======================== ==========================
Setup at SS, clk_core / clk_csr / clk_fab +51.4 / +101.7 / +29.7   +22.4 / +95.5 / +17.8 ps
Hold at FF, func / shift (flow)           +2.3 / -1.5 ps           +6.1 / +4.6 ps
Sign-off setup / hold (worst)             not run                  +17.6 / +6.7 ps
Insertion clk_core / clk_fab at SS        305.7 / 288.6 ps         306.6 / 285.4 ps
Skew clk_core / clk_fab / clk_csr at SS   42.4 / 27.2 / 6.8 ps     42.6 / 25.8 / 6.8 ps
SRAM group / loop group, worst error SS   8.6 / 7.9 ps             8.9 / 7.3 ps
Hold buffers                              4.75%                    4.84% (10,196, 841.9 um2)
SLVT cells                                13.7%                    12.49%
Cells                                     116,426                  116,544
Router violations                         0                        0
Worst scan enable tree pin (extracted)    130.5 ps                 129.6 ps
========================================= ======================== ==========================

``make measure`` and ``make scan-shift`` passed on ``build/final.odb`` and
``build/final.v``, and the equivalence checker proved the final netlist equal
to the RTL in 20 s with no x setting. ``make handoff`` wrote and read back
every view. The whole sign-off run followed from a clean checkout (runs/release-1.0.rst).
