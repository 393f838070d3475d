route-04: synchronizers together, scan output buffers and a schedule ECO
=========================================================================

A sign-off run on the final files of route-02 failed on electrical checks
that the flow's own reports do not show, and route-03 left the loop flops
16.1 ps from their offset. Sign-off's ``slack,electrical,clocks`` on
route-03 (``make final`` redone from its routing) gave::

    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 16 pins over; worst u_rst_csr.stage2$_DFF_P_/SI 0.6059 ns (at most 0.32), _108715_/A 0.6055 ns (at most 0.32)
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[14], scan_out[1], scan_out[8], scan_out[9]
    PASS  slack        36 of 36 items passed

The setup miss of route-02 on ``rr_in_data[400]`` is gone with the 10 ps
margin of route-03's repair after global routing.

Causes and fixes
----------------

Global placement put ``u_rst_csr.stage1`` beside its pin at (175, 5) um and
``stage2`` at (244, 239) um, next to the control port that its reset feeds.
The net between them is kept from buffering, so one SDFHx1 drove 300 um of
wire. After global placement, ``flow/synchronizers.tcl`` now moves every
later stage of each synchronizer, with the inverters between, onto its first
stage (or onto a member that a port region holds), and detailed placement
legalizes them there. It moved 21 chains, and the farthest stage had been
317 um away.

The stitch drives each scan_out from the last flop of its chain. The ports
were still tied to a constant when the port buffers went in, so none had
one, and repair later put buffers or inverters in front of only twelve.
After stitching, each scan_out now gets a BUFx2 of its own beside its pin,
and the buffer and its net are kept from repair.

The schedule ECO (``make eco``, ``flow/eco_schedule.tcl``) reads the routing
and its SPEF, and sizes the schedule buffers again for the smallest worst
error of their pins. On route-03 it took the loop flops from 16.1 to 12.9 ps
and the SRAMs to 13.8 ps, and the router ended clean after rerouting 20 nets.

Results
-------

The whole flow ran again from the floorplan (the RTL with the assertion
changes of this revision, which synthesis reads as before).

=================================== ============ ============
Figure (extracted, SS unless noted) route-03     route-04
=================================== ============ ============
clk_core setup                      41.1         12.6
clk_csr setup                       72.3         97.6
clk_fab setup                       23.4         15.0
Hold, FF, worst clock               4.2          -0.1
clk_core skew                       47.4         60.3
SRAM offsets, farthest              14.0         14.8
Loop offsets, farthest              16.1         28.7
Hold buffers                        9,509        10,478
Router violations                   0            0
=================================== ============ ============

The ECO made things worse. Each schedule buffer hangs on an upper net of the
clock tree (``clknet_2_0__f_u_mux_core_clk_out`` feeds a quarter of the
die), and resizing a buffer reroutes that net. On route-04 the mean arrival
moved from 304.7 to 310.4 ps, skew rose to 60.3 ps, and one hold path at FF
went to -0.1 ps. The own clock check (``make check-clocks``) on
``build/final.odb`` fails on skew and the loop::

    clocks: FAIL   clk_core unscheduled skew 60.3 ps, limit 60 at ss
    clocks: FAIL   group fill_loop (clk_core, 23 pins) offset -10 ps, achieved -38.7 to -11.0, mean -27.4 ..., worst error 28.7, tolerance 15 at ss

Two loop clusters (4 and 9 flops) were 20 and 25 ps early at every size,
because the tree stage hung them on a net 188 um away.

The ECO now acts only on a buffer whose pins stray more than 10 ps from the
offset. An early cluster gets a delay buffer after its schedule buffer, on
the group's own net, so the tree nets keep their wires, and only a late
cluster has its schedule buffer resized. On the routing of route-04 it added
four delay buffers, rerouted eight nets and ended with no router violation.
The own clock check on that database passes every figure at SS::

    clocks: pass   clk_core unscheduled skew 49.7 ps, limit 60 at ss
    clocks: pass   group sram_clock (clk_core, 16 pins) offset -60 ps, achieved -69.5 to -56.8, ..., worst error 9.5, tolerance 15 at ss
    clocks: pass   group fill_loop (clk_core, 23 pins) offset -10 ps, achieved -19.7 to -9.0, ..., worst error 9.7, tolerance 15 at ss

That database did not go through the final stage or sign-off.

Sign-off
--------

Sign-off's ``slack,electrical,clocks`` on the final files of route-04 (with
the first ECO) no longer lists ``u_rst_csr`` or any scan_out, but shows new
misses::

    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 288 pins over; worst u_passthru.stage2_data[171]$_DFF_P_/SE 0.7515 ns (at most 0.32), ...
            fail port_buffers: 1 ports meet logic with no buffer or pad between: eg_ready
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.001564 ns (at least 0), u_funnel.fbA_data[201]$_DFF_P_/QN to g_slot[0].u_slot.u_trailer.offset[11][2]$_DFFE_PP_/SI; 2 of 49548 endpoints miss

The scan enable reaches the pass-through's second stage through a chain of
INVx1 repeaters that repair left (``rebuffer2973`` drives ten SE pins at a
slew of 718 ps). Repair also moved a NOR2 and an OR2 onto the ``eg_ready``
port net beside its port buffer. Neither was seen on route-03, and both are
open. The hold miss is the ECO's doing (clk_core moved by 5 ps). The clocks
group was stopped after 23 minutes without a result.
