route-09: the scan enable tree from the floorplan
=================================================

The flow from synthesis to GDS with the parity unit's decoded read index
(RTL of commit ba3d436) and a new scan enable tree, built with 8 threads. It
decided the tree's shape, and showed two faults of the ECO stage that the next
run (route-10) mends.

Scan enable tree
----------------

route-08's whole sign-off run failed electrical on two tree inputs (364 and
335 ps against 320 ps at SS): one third-level buffer fed ten second-level
buffers across half the die. The tree is now built from the floorplan
(specification, Floorplan, Scan enable tree): fifteen tiles of five columns by
three macro tiers, levels inside each tile under a fanout and a span, then one
buffer per tile, per column and per side, and the root. The first version had
three columns (each band joined to its outer column pair), and the placement
estimate read::

    enable tree: column       worst input slew  228.4 ps
    enable tree: root         worst input slew  179.7 ps
    enable tree: 24185 pins, worst 228.4 ps at scan_en_tree_tile_WS/A, limit 260 ps

The column net of the west band and pair A spanned both, 151 um from its buffer
to the farthest tile buffer. With a buffer for each of the five columns and
one for each side, the flow's own reads were:

=============== ============= ============== ==================
Worst input     Placement     Global route   Extracted routing
=============== ============= ============== ==================
Leaf (l0)       120.5 ps      144.6 ps       130.5 ps
Second (l1)     63.5 ps       72.0 ps        72.8 ps
Third (l2)      78.1 ps       83.9 ps        79.0 ps
Tile            63.6 ps       54.5 ps        55.5 ps
Column          99.6 ps       114.4 ps       105.4 ps
Side            40.5 ps       34.6 ps        29.9 ps
Root loads      179.7 ps      120.5 ps       103.9 ps
Trunk           155.3 ps      104.7 ps       110.0 ps
=============== ============= ============== ==================

The ECO's repeaters on long tree nets are gone; the ECO stage now only checks
the tree on the extracted routing and stops above 280 ps. The per-chain
scan input buffers stay, since they mend a hold path of mode shift, not the
tree.

The ECO moved the clock tree
----------------------------

After routing the flow read skew 41.4 ps and hold +6.2 ps (func, FF). After
the ECO stage::

    final: func  fast clk_core  hold  worst   -17.5 ps, total     -250.2 ps,    44 failing endpoints
    final: clock clk_core  slow 20702 registers, insertion 263.3 to 329.4 ps, mean 284.9 ps, skew 66.1 ps
    final: schedule fill_loop  slow  23 pins, offset -10 ps, achieved -13.6 to +23.6 ps, farthest 33.6 ps from schedule
    final: shift fast scan_clk  hold  worst   -17.4 ps, total     -467.7 ps,    81 failing endpoints

A comparison of the nets' routing in route.def and eco.def showed eight clock
nets rerouted, among them ``clknet_2_0_0_u_mux_core_clk_out``, a second-level
net of the ``clk_core`` tree. The ECO resized three schedule buffers and
dropped the wires of every net on them, including the tree net that feeds
each buffer, and routing such a net anew from scratch changed its shape. Routing
only the touched nets without rounds against overflow did not change the
result (the same figures to 0.1 ps), so that change was dropped. The ECO now keeps the wires of a resized
buffer's tree net and lets the incremental routing join them to the new pin;
then the final report read skew 42.4 ps, the SRAM group 8.6 ps and the loop
group 7.9 ps from schedule, and hold +6.2 ps (func, FF).

Hold left
---------

Two thin hold figures remained::

    final: func  fast clk_fab   hold  worst     2.3 ps
    final: shift fast scan_clk  hold  worst    -1.5 ps, total       -3.1 ps,     3 failing endpoints

The shift misses are pass-through inputs (``rr_in_data[344]`` to
``u_passthru.stage1_data[344]/D``), which global routing had read at +5.1 ps.
Sign-off's extraction read hold about 4 ps worse than the flow's on route-08,
so both would fail there. The repair after global routing now keeps 10 ps of
hold (was 5), and the ECO buffers each register input within 6 ps of a hold
miss at FF (was 2). Those go into route-10.

Figures
-------

========================================= ======================== ========================
Figure (flow report)                      After routing            After the ECO
========================================= ======================== ========================
Setup clk_core / clk_csr / clk_fab at SS  +51.4 / +101.7 / +29.7   +51.4 / +101.7 / +29.7
Hold at FF, func / shift                  -2.2 / +5.1 ps           +2.3 / -1.5 ps
Skew clk_core at SS                       41.4 ps                  42.4 ps
Router violations                         0                        0
Cells                                     116,408                  116,426
========================================= ======================== ========================

The ECO column is the run with the tree net kept. Nothing was run by sign-off
on this layout.
