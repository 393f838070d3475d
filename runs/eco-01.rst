eco-01: schedule ECO on the routed tree of the second route-08 placement
=========================================================================

Three trials of ``flow/eco_schedule.tcl`` on one routed database (the flow of
route-08 before the scan input buffers of the synchronizers were added; its
final stage, with the ECO as in route-06, read):

    final: clock clk_core  slow 20702 registers, insertion 282.3 to 343.8 ps, mean 307.7 ps, skew 61.5 ps
    final: schedule sram_clock slow  16 pins, offset -60 ps, achieved -68.9 to -36.7 ps, farthest 23.3 ps from schedule

The ECO log showed why the SRAM group missed::

    eco: sram_clock   sram_clock_329392     1 pins, +21.2 to +21.2 ps from the offset, kept at BUFx12f_ASAP7_75t_L, worst error 21.2 to 21.2 ps
    eco: sram_clock   sram_clock_429393     1 pins, +24.0 to +24.0 ps from the offset, kept at BUFx12f_ASAP7_75t_L, worst error 24.0 to 24.0 ps

Two schedule buffers hung on a tree net (``clknet_4_0_0``) that came out
21 to 24 ps too late after routing, where no size makes them earlier, and
clk_core's unscheduled skew was 1.5 ps over its limit of 60.

Trials
------

============ ==================================================== ============ ===============
Trial        Change in the ECO                                    Skew, final  SRAM, farthest
============ ==================================================== ============ ===============
eco-09       a late buffer that no size mends takes its input     61.0 ps      9.2 ps
             from the tree net that brings it nearest the offset
             (``clknet_3_0_0``, 15 and 44 um away); leaf buffers
             above the latest registers step up one size while
             the estimate improves (66.7 to 63.2 ps estimated)
eco-10       as eco-09, with the nets above the latest registers  not run to    --
             barred as taps, and before the sizing of the delay   the end
             buffers was done: the fill-loop buffers were moved
             up to 178 um, so it was stopped
eco-11       sizing first; then one tree buffer above the latest  74.0 ps      34.4 ps
             registers steps up per round (``clkbuf_3_0_0``,
             BUFx8 to BUFx12f, 61.5 to 50.4 ps estimated); then
             the taps
============ ==================================================== ============ ===============

The estimates hold for a buffer's own size on the extracted wires, but the
ECO routes the input net of every resized buffer again. In eco-11 that net is
an upper tree net with six loads, and after routing the latest registers came
13 ps later instead of 11 ps earlier. Resizing tree buffers is therefore not
kept. The tap move of eco-09 is kept, for late schedule buffers that no size
mends only, within 80 um (150 um from route-08 on, where one SRAM buffer 18.3 ps late found no tap within 80 um).
