route-18 to route-20: the power-fail and toggle mend laid out
==============================================================

The RTL of commit ``a6dd387`` (the ``pfail_req`` synchronizer without reset and the
spaced event toggles) laid out from synthesis with the frozen outline, by the flow of
release 1.3 (commit ``04b068e``) and then by the two changes of commit ``50b56ec``.
Every run went from synthesis, or from the stage that changed, to the final stage at
8 threads. The new netlist starts global placement at 61.53% (61.47% for release 1.3,
61.69% at the freeze).

route-18: release 1.3's flow on the new netlist
-----------------------------------------------

Placement, routing and timing were met, and the clock schedule was not::

    route: schedule sram_clock slow  16 pins, offset -60 ps, achieved -86.4 to -30.1 ps, farthest 29.9 ps from schedule
    eco: sram_clock   sram_clock_328496    +29.9 ps late, no earlier tree net serves
    eco: sram_clock   sram_clock_428497    +22.6 ps late, input moved from clknet_leaf_1_u_mux_core_clk_out (168.9 ps) to clknet_leaf_0_u_mux_core_clk_out (147.0 ps, 21.3 um away), about +6.0 ps after routing
    final: clock clk_core  slow 22098 registers, insertion 266.2 to 330.8 ps, mean 291.8 ps, skew 64.6 ps
    final: schedule sram_clock slow  16 pins, offset -60 ps, achieved -72.2 to +5.1 ps, farthest 65.1 ps from schedule
    final: shift fast scan_clk  hold  worst   -33.4 ps, total      -76.3 ps,     7 failing endpoints

Slot 1's two SRAM pins (in the south-west corner of channel A) came out 34 and 57 ps
late already at the tree stage. The tree stage took each ungated tree net as one tap,
at its driver's arrival, and put the schedule buffer on the edge of the net's box. The
upper nets that serve the SRAM target span up to 170 by 90 um, so the box's edge lay
away from the net's wires, and the far end of the wire came much later than the driver.
The ECO then moved slot 1's odd buffer onto another upper net. Routed again, that net
took a longer path to ``clkbuf_3_0_0``, whose stage went from 58.4 to 91.2 ps, and the
2,071 registers below it (most of the parity unit) came 32 ps later. The timing report
of one of them, before and after the ECO::

     7   57.9   65.2   44.5  850.5 ^ clkbuf_leaf_0_u_mux_core_clk_out/Y (BUFx12f_ASAP7_75t_SL)
     2    8.3   24.0   58.4  908.8 ^ clkbuf_3_0_0_u_mux_core_clk_out/Y (BUFx8_ASAP7_75t_SL)

     8   64.3   65.9   43.9  849.9 ^ clkbuf_leaf_0_u_mux_core_clk_out/Y (BUFx12f_ASAP7_75t_SL)
     2    8.3   28.3   91.2  941.1 ^ clkbuf_3_0_0_u_mux_core_clk_out/Y (BUFx8_ASAP7_75t_SL)

route-19: taps on the pins of the tree nets
-------------------------------------------

The tree stage now takes every pin of those nets (the driver's output and each load)
as a tap with its own arrival, and puts the buffer beside the tap pin. A first trial
of this stopped after the tree stage: the search for the best tap tries up to five taps
and then goes back to the best one, but it compared only net and size, and taps on one
net differ in place, so four buffers stayed at the last tap tried, beside the driver of
``clknet_leaf_1``, and one SRAM pin came 121 ps late. With the place compared as well::

    cts: schedule sram_clock slow  16 pins, offset -60 ps, achieved -66.9 to -40.5 ps, farthest 19.5 ps from schedule
    route: schedule sram_clock slow  16 pins, offset -60 ps, achieved -92.3 to -54.6 ps, farthest 32.3 ps from schedule
    eco: sram_clock   farthest pin 12.7 ps from its offset at slow, on the extracted routing
    final: schedule sram_clock slow  16 pins, offset -60 ps, achieved -72.7 to -21.7 ps, farthest 38.3 ps from schedule

Most pins came out early after routing (up to 32.3 ps), and the ECO gave seven of them a
delay buffer.
Six landed within 13 ps. Slot 1's odd SRAM landed 38.3 ps late where the ECO had sized
it 9.7 ps early. The delay buffer stood beside the schedule buffer and took over the
routed wire to the SRAM, which the ECO routed again: the extraction read that net at
18.9 fF and 2,206 ohm, where the routing stage had 13.4 fF and 1,172 ohm. No ECO move
of a tree net was needed, and the clock skew stayed at 45.7 ps.

route-20: a lone pin's delay buffer beside the pin
--------------------------------------------------

The ECO now puts the delay buffer of a lone pin (an SRAM clock pin) beside that pin, on
a net of its own, so the routed wire stays on the schedule buffer's net and ends at the
delay buffer. Clusters of loop flops keep their delay buffer beside the schedule
buffer. The final stage::

    final: func  slow clk_core  setup worst    16.7 ps, total        0.0 ps,     0 failing endpoints
    final: func  slow clk_fab   setup worst    10.4 ps, total        0.0 ps,     0 failing endpoints
    final: func  fast clk_fab   hold  worst     7.4 ps, total        0.0 ps,     0 failing endpoints
    final: clock clk_core  slow 22098 registers, insertion 264.7 to 310.4 ps, mean 287.3 ps, skew 45.8 ps
    final: schedule sram_clock slow  16 pins, offset -60 ps, achieved -69.0 to -54.6 ps, farthest 9.0 ps from schedule
    final: schedule fill_loop  slow  23 pins, offset -10 ps, achieved -11.0 to -6.5 ps, farthest 3.5 ps from schedule
    final: cells 109867, cell area 17068.3 um2, SLVT 14.2%, hold buffers 6491 with 542.6 um2 (3.18% of cell area)

Sign-off's slack, electrical and routing checks passed on this database (a run with
``--only``): setup at SS +20.0 / +18.7 / +64.6 ps (core, fab, csr), bounded paths
+112.8 ps, hold at FF +6.9 / +5.1 / +10.8 ps (core, fab, csr) and +6.9 ps in mode shift.

route-21 and route-22: a parity register over the channel's edge
----------------------------------------------------------------

A clean checkout's ``make signoff`` passed on route-20, but the floorplan check of
``make test`` failed on its placed design::

    FAIL  channel A units: u_parity 5157 of 5158 registers, g_slot[0].u_slot 1009 of 1009 registers, g_slot[1].u_slot 1009 of 1009 registers inside 62.13 to 92.49 um (among them u_parity.parity_done$_DFF_P_ at x 91.91)

The channel region is released after global placement, and the legalizer of the
placement repair had pushed ``u_parity.parity_done`` 0.9 um over the channel's east
edge, into the gap between the middle and north macro tiers. A step after the
placement repair (flow/channel_strays.tcl) now moves such a register back into the
channel and legalizes it alone, with every other cell locked, and stops the flow if it
stays outside::

    channel strays: 1 registers of the channel units outside 62.13 to 92.49 um
    channel strays: u_parity.parity_done$_DFF_P_ from 91.908 184.950 to 88.668 184.140

That one move gave the clock tree stage another tree (clk_core mean insertion 268.9 ps
where route-20 had 287.3), and on route-21 sign-off's slack check failed by 1.8 ps at
one pass-through input::

    Startpoint: rr_in_data[193] (input port clocked by clk_fab)
     1   19.7497    0.0890    0.0654    0.6662 ^ input1084/Y (BUFx4_ASAP7_75t_R)
     1   21.7283    0.1765    0.1299    0.7962 ^ rebuffer12693/Y (BUFx2_ASAP7_75t_R)
                    0.1837    0.0203    0.8164 ^ u_passthru.stage1_data[193]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                       -0.0018   slack (VIOLATED)

A BUFx2 of the repair drove 22 fF of wire in 130 ps, whose own wire delay (20 ps) the
ECO's long-wire rule did not count. The ECO now also repeats the wire of a logic driver
whose stage takes over 120 ps into over 15 fF, on paths within 10 ps of a setup miss.
On route-22 it put one BUFx6f on that wire, beside the seven SRAM read data wires::

    eco: wire wire_eco_2345165 BUFx6f_ASAP7_75t_L: rebuffer12693/Y to u_passthru.stage1_data[193]$_DFF_P_/D 15.0 ps on a path to u_passthru.stage1_data[193]$_DFF_P_/D at +2.6 ps
    final: func  slow clk_core  setup worst     7.1 ps, total        0.0 ps,     0 failing endpoints
    final: func  slow clk_fab   setup worst     6.5 ps, total        0.0 ps,     0 failing endpoints
    final: clock clk_core  slow 22098 registers, insertion 247.9 to 285.3 ps, mean 268.9 ps, skew 37.4 ps
    final: schedule sram_clock slow  16 pins, offset -60 ps, achieved -69.4 to -51.5 ps, farthest 9.4 ps from schedule
    final: schedule fill_loop  slow  23 pins, offset -10 ps, achieved -19.9 to -2.2 ps, farthest 9.9 ps from schedule

======================== =========== ======== ======== ======== ========
Figure (flow, SS)        release 1.3 route-18 route-19 route-20 route-22
======================== =========== ======== ======== ======== ========
clk_core setup           +32.7       +9.7     +16.8    +16.7    +7.1
clk_fab setup            +25.4       +3.1     +10.4    +10.4    +6.5
worst hold (FF)          +8.4        -33.4    +7.4     +7.4     +7.4
clk_core skew            33.6        64.6     45.7     45.8     37.4
SRAM group from schedule 9.0         65.1     38.3     9.0      9.4
loop group from schedule 9.0         8.6      3.5      3.5      9.9
cells                    110,480     108,321  109,867  109,867  109,274
======================== =========== ======== ======== ======== ========

The setup margins at SS are smaller than release 1.3's (clk_fab +6.5 ps in the flow on
route-22, +2.5 ps at sign-off); no path was mended by hand.
