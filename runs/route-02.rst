route-02: the RTL of place-08 from clock trees to GDS
======================================================

The placed design of place-08 went through the clock tree, routing and final
stages of the Makefile (``make final``), with the settings of cts-04 and
route-01. The databases are ``build/cts.odb``, ``build/route.odb`` and
``build/final.odb``, with their DEF, and ``build/final.gds`` and
``build/final.v``.

Schedule
--------

The offsets were read again from the placed paths of place-08 (ideal clocks):

================================ ============ ===========================================
Paths                            Worst slack  Start and end
================================ ============ ===========================================
SRAM read, SS                    128.1 ps     ``g_slot[2]`` even macro to ``u_gather.chain_b``
SRAM input setup, SS             86.3 ps      ``u_gather.c_entry[2]`` to the extent's enable
SRAM input hold, FF              9.4 ps       ``g_slot[5].u_slot.wr_data[7]`` to its macro
Loop flops out, SS               72.9 ps      ``u_fill.page[0]`` to ``u_intake.ready_q``
Loop flops in, SS                50.0 ps      ``u_fill.mode[1]`` to ``u_fill.page[2]``
================================ ============ ===========================================

The SRAM offset stays at -60 ps: it lifts the macros' input hold at FF from
9 ps to about 70 ps, and the worst input keeps about 26 ps of setup. The RTL
change had moved the loop's tight paths from its outputs to its inputs, so the
loop's offset came down from -35 ps to -10 ps, which leaves 40 ps on the paths
in and moves 10 ps to the wide fan-out of the paths out.

Clock trees
-----------

After the tree stage (cts-05 in the table of runs) every clock met with
placement parasitics: clk_core +11.8 ps, clk_csr +71.6 ps and clk_fab +18.9 ps
of setup at SS, and +5.4 ps of hold at FF in mode func (+5.7 ps in mode shift),
with 6,668 hold buffers. The tree stage put 4,938 of them in, against 5,242 on
the design of cts-04.

Routing
-------

Global routing, with a tenth of M5 to M7 kept in hand, ended with single
tracks over capacity at macro corners::

    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (92.3, 109.4) (94.6, 111.7) um: 122% of what detailed routing can fill

and five after the repair. Detailed routing ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.

Results
-------

Timing with the parasitics extracted from the routing (``build/final.rpt``).
Every clock meets setup and hold in both modes at both corners, with no
failing endpoint.

=================== ============ ============ ============ ============
Clock               Setup, SS    Hold, SS     Setup, FF    Hold, FF
=================== ============ ============ ============ ============
clk_core (func)     21.8         12.8         122.1        4.7
clk_csr (func)      47.2         34.5         332.4        4.5
clk_fab (func)      1.9          30.2         120.7        9.4
scan_clk (shift)    6392.0       12.8         6649.9       4.7
=================== ============ ============ ============ ============

=================== ==================== ====================
Clock               SS                   FF
=================== ==================== ====================
clk_core            269 to 317, skew 48  180 to 211, skew 31
clk_csr             268 to 271, skew 3   181 to 187, skew 6
clk_fab             275 to 291, skew 17  189 to 201, skew 13
=================== ==================== ====================

=================== ======== ==================== ====================
Group               Offset   Achieved, SS         Achieved, FF
=================== ======== ==================== ====================
SRAM clock pins     -60      -70.1 to -45.1       -48.5 to -30.3
Loop flops          -10      -22.9 to +3.1        -9.4 to +1.7
=================== ======== ==================== ====================

All times are in ps, arrivals at the register clock pins with the scheduled
pins aside. The project's clock measurement (``make check-clocks``) on
``build/route.odb`` gives the same figures and passes at SS.

=================================== ============
Figure                              Value
=================================== ============
Cells, taps and fill aside          115,007
Hold buffers                        9,720 (800 um2, 4.7% of cell area)
SLVT share of cells                 7.9%
Design area, utilization            59,391 um2, 64%
Router violations                   0
=================================== ============

What is open
------------

The schedule holds with little to spare: the farthest SRAM pin is 14.9 ps
from its offset at SS against the 15 ps allowed, and the farthest loop flop
13.1 ps. The buffers are sized on placement estimates, and the routed tree
came out 10 ps faster than estimated, by different amounts on the long
branches to the SRAMs. Sizing them again after global routing would take this
up. At FF the offsets shrink with the tree (-39 ps for the SRAMs on average).
Five gcell edges stay one track over the adjusted capacity at macro corners.

Sign-off's timing (``--only slack,clocks``) on ``build/final.def`` failed on
three pass-through inputs at SS::

    FAIL  slack        35 of 36 items passed, 1068 s
            fail setup/func/SS: -0.004505 ns (at least 0), rr_in_data[400] to u_passthru.stage1_data[400]$_DFF_P_/D; 3 of 49585 endpoints miss, by 0.008937 ns in all

The flow's own extraction read that clock at +1.9 ps. The path is the input
pin, a BUFx4 repeater (96 ps on the long wire from the pin) and a BUFx2 hold
buffer (88 ps), which the zero minimum input delay against the mean arrival
asks for. route-03 repairs with a setup margin after global routing. The same
report shows ``u_rst_csr.stage2``'s scan input at a slew of 608 ps against the
320 ps limit: the net from ``u_rst_csr.stage1`` (placed at 175, 5 um, beside
its pin) to ``stage2`` (at 244, 239 um) is kept from buffering as a
synchronizer net, and the two stages want to stand together.

Sign-off's DRC check
--------------------

A run of sign-off's ``drc`` check alone on the final GDS of route-02 passed
after 2,650 s::

    PASS  drc          3 of 3 items passed, 2650 s
            note: the deck ran on 196 of the die's 980 windows; --seed draws others
            note: 148043 markers lie in 14 rules that stock blocks break too, and are not judged
