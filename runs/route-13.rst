route-13 to route-15: the decoded parity read laid out
=====================================================

The RTL of commit ``db0438b`` reads the parity ring's head entry through a decode
(runs/release-1.1.rst gives the reason: the equivalence check). These runs laid it
out from synthesis with the frozen outline, floorplan scripts, power grid, trees
and skew schedule, at 8 threads. Synthesis gave 54,354 um2 against 54,357 um2 for
release 1.1, and the netlist starts global placement at the same utilization, yet
the clock trees came out far from release 1.1's. The flow changes of commit
``65eb5f9`` came from reading these trees.

route-13: the flow of release 1.1
---------------------------------

The flow of ``75f7e86`` unchanged. Figures at the slow corner from the flow's reports::

    cts:   clock clk_core  slow 22095 registers, insertion 352.8 to 428.3 ps, mean 387.6 ps, skew 75.5 ps
    route: clock clk_core  slow 22095 registers, insertion 334.6 to 428.6 ps, mean 381.5 ps, skew 94.0 ps
    route: schedule sram_clock slow  16 pins, offset -60 ps, achieved -79.4 to -43.2 ps, farthest 19.4 ps from schedule
    route: schedule fill_loop  slow  23 pins, offset -10 ps, achieved -32.7 to -8.3 ps, farthest 22.7 ps from schedule
    route: cells 113674, cell area 17438.6 um2, SLVT 14.1%, hold buffers 12964 with 1076.2 um2 (6.17% of cell area)

Insertion, skew and both groups missed their targets. A walk of the built tree
(arrival at each buffer's input, placement parasitics) against release 1.1's showed
three causes:

* The tree builder's own latency was 359.5 to 375.5 ps, against 287.4 to 305.0 ps
  on release 1.1's placement: 871 leaf buffers (632 of them BUFx4, about 23
  registers each) and one more level.
* Repair after the tree resized ``u_mux_core.u_mux`` from AO22x2 SLVT, which
  pre_cts.tcl had set, to AO22x1 RVT, since its select pins are data pins: the mux
  took 65 ps where release 1.1's took 31, before every clk_core register.
* The SRAM schedule buffers, each placed beside its macro, took their input from
  upper tree nets up to 120 um away. The long wires loaded those nets, so that
  everything below them arrived later.

cts-06: tree builder trials
---------------------------

The tree was built again in sessions of its own on the placed databases, with the
flow's libraries, constraints and pre_cts.tcl, and only the tree builder's options
changed. With the flow's list of cells not to use loaded, it repeats the flow's
tree exactly; without the list it builds 492 leaves (280.1 to 297.7 ps), which
shows how close the leaf sizing stands to a step. With BUFx8 and BUFx12f only:

================================ ====================== ======================
Placement                        BUFx4, BUFx8, BUFx12f  BUFx8, BUFx12f
================================ ====================== ======================
route-13 (RTL ``db0438b``)       871 leaves, 359.5 to   514 leaves, 296.4 to
                                 375.5 ps, skew 16.0    320.2 ps, skew 23.8
release 1.1 (RTL ``3ff9d94``)    762 leaves, 287.4 to   479 leaves, 287.8 to
                                 305.0 ps, skew 17.6    314.7 ps, skew 26.9
================================ ====================== ======================

route-14: BUFx8 and BUFx12f, clock muxes kept
---------------------------------------------

With the tree of BUFx8 and BUFx12f, and the three clock muxes set dont_touch before
repair::

    cts:   clock clk_core  slow 22095 registers, insertion 294.4 to 355.8 ps, mean 314.8 ps, skew 61.5 ps
    route: clock clk_core  slow 22095 registers, insertion 289.7 to 359.0 ps, mean 310.0 ps, skew 69.2 ps
    route: func  slow clk_core  setup worst    -4.7 ps
    route: cells 111520, cell area 17234.0 um2, SLVT 8.9%, hold buffers 12074 with 999.7 um2 (5.80% of cell area)

The late registers were the slots' (340 to 384 ps against 316 to 352 ps for the
rest). Eight SRAM schedule buffers hung on the upper net ``clknet_2_1__f`` through
wires of up to 92 um, and the clock gates of slots 2, 3 and 4 sit below that net.

route-15: schedule buffers beside their tap nets
------------------------------------------------

post_cts.tcl now places each schedule buffer at the point of its tap net's box
nearest to its pins, so that the long wire hangs on the buffer's output::

    cts:   clock clk_core  slow 22095 registers, insertion 291.3 to 319.3 ps, mean 300.2 ps, skew 28.0 ps
    route: clock clk_core  slow 22095 registers, insertion 281.2 to 320.7 ps, mean 296.3 ps, skew 39.5 ps
    route: func  slow clk_core  setup worst    28.7 ps
    route: func  slow clk_fab   setup worst   -12.7 ps, total      -40.5 ps,    12 failing endpoints
    route: cells 110393, cell area 17087.5 um2, SLVT 8.8%, hold buffers 10622 with 853.8 um2 (5.00% of cell area)

The twelve clk_fab misses were pass-through inputs (``rr_in_data`` to
``u_passthru.stage1_data``), each behind three to nine hold buffers that repair had
put in for mode shift, where the inputs count from an ideal clock. Timed with both
modes at FF, their hold kept 36 to 84 ps, for example::

    BIT 377 setup_ss -12.6 hold_ff 55.3 shift_hold_ff 43.7
    BIT 168 setup_ss -0.7 hold_ff 66.6 shift_hold_ff 55.0

The ECO stage now times mode shift at FF beside mode func and takes hold buffers
out of each register input whose setup at SS keeps under 10 ps, nearest the
register first, while the hold at FF in both modes keeps 15 ps after them. Run on
route-15's routed database, it took 119 hold buffers out of pass-through inputs,
one each; timed afterwards with fresh extraction, clk_fab setup read +10.0 ps,
clk_core +12.0 ps and hold at FF +8.2 ps in both modes. That ECO run was made by
hand on route-15's database; the release runs it as the flow's own stage
(runs/release-1.2.rst).

Equivalence
-----------

The project's equivalence check (``make equiv``) proved route-15's final netlist
equal to the RTL of ``db0438b`` in 23 s without any x setting.

The parity unit in channel A, again
-----------------------------------

The region of place-09 (every parity register and the logic cells that serve only
them, in channel A) was tried again on this RTL with both tree changes above. The
tree still missed:

===================================== ===========================================
Flow                                  clk_core at SS after the tree
===================================== ===========================================
BUFx8 and BUFx12f                     insertion 282.0 to 408.7 ps, skew 126.7 ps
and the schedule buffers at their     insertion 274.1 to 391.3 ps, skew 117.2 ps;
tap nets                              SRAM group up to 72.0 ps from its offset
===================================== ===========================================

The walk of that tree gives the cause. The parity registers arrive at 269 to
425 ps (mean 358) against about 310 for the rest, and the leaf buffers that drive
them stand a median 47.6 um from the centre of their registers, against 1.4 um
without the region. The channel is full of the region's 16,046 cells, so the tree
builder's buffers, which join no region, are legalized outside it, and each leaf
reaches its registers through a long wire. One more trial moved the 141 clock
buffers whose loads are mostly region members to the centre of their loads and
made them members before the legalization after the tree::

    post cts: 141 clock buffers joined their registers' region
    cts: func  slow clk_core  setup worst   -35.4 ps, total      -56.9 ps,     5 failing endpoints
    cts: clock clk_core  slow 22095 registers, insertion 275.2 to 358.7 ps, mean 300.0 ps, skew 83.5 ps
    cts: schedule sram_clock slow  16 pins, offset -60 ps, achieved -69.5 to +15.5 ps, farthest 75.5 ps from schedule

The skew fell from 117.2 to 83.5 ps but stayed over 60, setup was lost, and repair
reported the rows around the hold fixes packed. A channel that holds the unit, its
leaf buffers and its repair needs more room than channel A has beside slots 0
and 1; the flow keeps no region, and the item stays open.
