route-16 and route-17: slots 0 and 1 and the parity unit in channel A
=====================================================================

The RTL of commit ``db0438b`` (release 1.2) laid out again so that the logic of
column pair A stands in the pair's channel. The flow of commits ``a68f788`` and
``17b95b6`` came from these runs, built from release 1.2's synthesis with the
frozen outline, floorplan scripts, power grid, trees and skew schedule. place-10
ran at 4 threads to the clock tree, route-16 at 8 threads from the floorplan to
the final stage.

Why earlier regions failed
--------------------------

place-09 and cts-07 (runs/place-09.rst, runs/route-13.rst) kept a region over
channel A through the whole flow and lost the clock targets, because the tree's
leaf buffers stood far from their registers. The cause is the legalizer, which
keeps every cell that is not a member out of a region's box. On release 1.2's
placed database, a region over the channel with the parity registers found there
as members, and one detailed placement::

    nonmembers moved 18690, now outside channel 18690

Every other cell in the channel, slot logic, clock buffers and repair buffers
alike, was moved out of it. Global placement does the same (place-10 below). A
region that lasts past global placement therefore also keeps the clock tree and
every later repair out of the channel.

place-10: the parity unit alone, region released after global placement
-----------------------------------------------------------------------

The region of place-09 (every parity register and the 16,046 cells that serve
only them) is released right after global placement. All 5,158 parity registers
stand in channel A, but global placement had pushed slots 0 and 1 out: 3 of their
2,018 registers stayed in the channel, the rest went to channel B and the bands.
After the tree::

    cts: func  slow clk_core  setup worst    -1.8 ps, total       -1.8 ps,     1 failing endpoints
    cts: clock clk_core  slow 22095 registers, insertion 291.5 to 334.8 ps, mean 307.1 ps, skew 43.4 ps

route-16: slots 0 and 1 and the parity unit, region released
------------------------------------------------------------

The region takes the registers of slot 0, the parity unit and slot 1 with the
cells that serve only them (23,056 cells), as the specification's floorplan
table puts the three units' macros in column pair A. After global placement all
7,176 registers stand in the channel. Inside it the placer put slot 0 in the north
tier (median y 233.6 um), the parity unit over the whole height (median 102.9 um,
beside its macros) and slot 1 between the middle and north tiers (median 182.8 um),
much as the free placement of release 1.2 had put the slots. After the tree::

    cts: func  slow clk_core  setup worst     2.0 ps, total        0.0 ps,     0 failing endpoints
    cts: clock clk_core  slow 22095 registers, insertion 275.6 to 302.8 ps, mean 287.4 ps, skew 27.2 ps

After routing, four gather chain inputs missed setup::

    route: func  slow clk_core  setup worst  -130.3 ps, total     -183.5 ps,     4 failing endpoints

Each worst path starts at an SRAM's read data pin and crosses a long wire to a
gather chain mux (sign-off parasitics of the flow's extraction, ps)::

    g_slot[2].u_slot.u_ram_odd.u_macro/rd_out[149] -> _107996_/A2 438.2   chain_b[405] -130.2
    g_slot[2].u_slot.u_ram_odd.u_macro/rd_out[152] -> _109589_/A2 344.2   chain_b[408]  -38.1
    g_slot[0].u_slot.u_ram_even.u_macro/rd_out[137] -> _109131_/A1 328.5  chain_a[137]  -11.0
    g_slot[0].u_slot.u_ram_even.u_macro/rd_out[155] -> _107793_/A1 320.4  chain_a[155]   -3.6

The mux of chain_b[405] stood 165 um south of slot 2's pin, and the routed net
wandered over M2 to M7 along channel B. After its repair, global routing had read every
path at +22.4 ps or better, so no repair saw them. Commit ``17b95b6`` adds a step to
the ECO stage: each wire of over 100 ps on a register path within 10 ps of a setup
miss gets a BUFx6f halfway between driver and load::

    eco: 6 long wires to repeat
    eco: wire wire_eco_1639889 BUFx6f_ASAP7_75t_L: g_slot[2].u_slot.u_ram_odd.u_macro/rd_out[149] to _107996_/A2 437.1 ps on a path to u_gather.chain_b[405]$_DFF_P_/D at -129.0 ps
    final: func  slow clk_core  setup worst    14.7 ps, total        0.0 ps,     0 failing endpoints

Results
-------

Flow figures at the final stage, and sign-off's slack, electrical and routing
checks (``--only slack,electrical,clocks,routing -j 4``) on route-16's final
database:

================================== ====================== ======================
Figure                             release 1.2            route-16
================================== ====================== ======================
Parity registers in channel A      3,036 of 5,158         5,158 of 5,158
Slot 0 / slot 1 registers in A     1,000 / 725 of 1,009   1,009 / 1,009 of 1,009
clk_core insertion at SS           281.2 to 320.6 ps      266.3 to 303.0 ps
Skew clk_core / clk_fab / clk_csr  39.5 / 23.2 / 16.8 ps  36.7 / 19.5 / 8.9 ps
SRAM group, loop group (error)     8.9, 3.7 ps            7.8, 2.3 ps
Cells, hold buffers                110,075, 4.84%         110,742, 4.45%
SLVT cells                         8.9%                   9.2%
Setup at SS, sign-off              +22.4 / +15.7 /        +28.9 / +18.0 /
(core / fab / csr)                 +106.8 ps              +77.7 ps
Bounded paths, sign-off            +34.7 ps               +29.0 ps
Hold at FF, sign-off (func/shift)  +7.8 / +7.8 ps         +7.3 / +7.3 ps
Sign-off electrical, routing       pass                   pass
================================== ====================== ======================

The worst hold path is now ``u_funnel.s0_data[142]`` to ``u_funnel.s0_data[46]``
(+7.3 ps at FF in both modes), the worst setup path ``u_parity.cap_entry[0]`` to
``u_parity.wr_data[362]`` (+28.9 ps at SS). Sign-off's other checks ran on the same layout in the first release attempt
(runs/release-1.3.rst), whose clock check failed on the loop flops.

route-17: the loop cluster's clock
----------------------------------

make signoff on a clean checkout of ``df7ce08`` rebuilt route-16 line for line,
and sign-off's clock check failed::

    fail slew/func/TT: 86.661 ps (at most 60), u_fill.row[8]$_DFFE_PP_/CLK; 23 of 24183 pins over

The 23 pins are the fill pointer's loop flops. With slots 0 and 1 in channel A they
form one cluster in channel B (release 1.2 had four), and its schedule buffer had
taken a tree net 78 um away::

    post cts: fill_loop    u_fill.fc_split\[0\]$_DFF_P_                  23 pins on clknet_5_14_0_u_mux_core_clk_out           78.3 um away, BUFx12f_ASAP7_75t_L   +4.8 ps from 271.0
    eco: fill_loop    fill_loop_127296     23 pins, -26.8 to -22.5 ps from the offset, delayed by BUFx6f_ASAP7_75t_L, worst error 26.8 to 2.3 ps

The buffer stands on its tree net, so the flops hung at the end of a 70 um wire,
and the ECO's delay buffer beside it drove that wire. A first ECO-only trial that
sized the delay buffer for slew found no size within 65 ps at SS (BUFx24 read
74.4 ps, 72 ps at TT in the flow's extraction): the wire sets the slew. Commit
``04b068e`` makes a loop cluster take a tree net within 20 um where one fits, and
keeps the ECO's slew bound on buffer sizes as a guard. route-17 reran the flow from
the tree::

    post cts: fill_loop    u_fill.fc_split\[0\]$_DFF_P_                  23 pins on clknet_5_29_0_u_mux_core_clk_out            4.6 um away, BUFx4_ASAP7_75t_L     +0.4 ps from 271.0
    eco: fill_loop    fill_loop_127296     23 pins,  -9.0 to  -5.2 ps from the offset, kept
    eco: 5 long wires to repeat
    final: func  slow clk_core  setup worst    32.7 ps, total        0.0 ps,     0 failing endpoints
    final: func  fast clk_core  hold  worst     8.4 ps, total        0.0 ps,     0 failing endpoints
    final: schedule fill_loop  slow  23 pins, offset -10 ps, achieved -19.0 to -15.3 ps, farthest 9.0 ps from schedule

The register clock pins then read at most 50.4 ps at TT in the flow's extraction
(a timing session of its own with the TT libraries). The release run of this flow
is runs/release-1.3.rst.
