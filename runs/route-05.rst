route-05: no hold repair after placement (not adopted)
======================================================

Sign-off read route-02's ``rr_in_data[400]`` to ``u_passthru.stage1_data[400]``
4.5 ps short at SS, on a path with a 96 ps repeater on the wire from the pin
and an 88 ps hold buffer. The SDC gives the pass-through inputs a minimum
delay of 0 from the mean clock arrival. Against the built tree that takes
little hold padding, but the repair after placement times hold against ideal
clocks, where every such input looks short. On the placement of route-04 it
reported::

    [INFO RSZ-0046] Found 946 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1819 hold buffers.

with ``u_passthru.stage1_data[0]`` as the worst endpoint. This run gave that
step's session a hold exception on every clock (a hook in place of
``dont_use.tcl`` for PRE_REPAIR_TIMING_POST_PLACE_TCL), so that hold was first
repaired after the tree. Everything else was as in route-04, with the ECO that
leaves the tree nets alone.

=================================== ============ ============
Figure (extracted, SS unless noted) route-04     route-05
=================================== ============ ============
Hold buffers after the tree stage   8,536        5,887
Hold buffers, final                 10,478       8,878 (4.3%)
Cells                               118,202      116,802
clk_core setup                      12.6         14.7
clk_fab setup                       15.0         16.4
Hold, FF, worst clock               -0.1         5.9
clk_core skew after routing         49.7         69.8
clk_core skew, final                60.3         74.4
SRAM offsets, farthest              14.8         21.9
Loop offsets, farthest              28.7         17.4
=================================== ============ ============

Setup and hold met in both modes at both corners, with 1,600 fewer hold
buffers. The routed clock tree came out with 70 ps of skew at SS against
50 ps in route-04 (latest register ``u_parity.u_trailer.offset[16][13]``,
earliest ``u_funnel.s0_data[69]``), and the own clock check fails::

    clocks: FAIL   clk_core unscheduled skew 74.4 ps, limit 60 at ss
    clocks: FAIL   group sram_clock (clk_core, 16 pins) ... worst error 21.9, tolerance 15 at ss
    clocks: FAIL   group fill_loop (clk_core, 23 pins) ... worst error 17.4, tolerance 15 at ss

Six SRAM buffers were 11 to 18 ps late after routing, which no size mends,
and the ECO still resized three of them to the size that they had, so their
tree nets were routed again. The script now leaves such a buffer alone. One
run cannot tell whether the skew follows from the change or from the
different placement, so the hook is not kept.

Sign-off's ``slack,electrical,clocks`` on these final files::

    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 291 pins over; worst u_passthru.stage2_data[110]$_DFF_P_/SE 0.7345 ns (at most 0.32), ...
            fail port_buffers: 1 ports meet logic with no buffer or pad between: eg_ready
    PASS  slack        36 of 36 items passed

The synchronizer slew and the scan_out ports stay mended, and setup and hold
pass at every corner. The scan enable slew and ``eg_ready`` fail as in
route-04. The clocks group had not ended when this record was written.
