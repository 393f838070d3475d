route-06: the flow of commit 74efe2c from the floorplan to GDS
==============================================================

The whole flow as committed in 74efe2c (synchronizers kept together, buffered
scan outputs, the schedule ECO between routing and the final stage), built with
8 threads from the RTL of commit 1a9c004. Sign-off's ``routing``, ``slack``,
``electrical`` and ``clocks`` checks ran on its final files, and the project's
own measurements on ``build/final.odb``.

Results
-------

=================================== ==============================================
Figure                              Value
=================================== ==============================================
Setup slack at SS (flow, extracted) clk_core +20.3, clk_csr +97.6, clk_fab +15.0 ps
Hold slack at FF (flow, extracted)  +4.0 ps (clk_core)
Sign-off slack, routing              PASS, 36 of 36 and 6 of 6 items
Sign-off electrical                 FAIL, 6 of 13 items
Router violations                   0 (also after the ECO's reroute)
Global route edges over capacity    4, all with free tracks
clk_core insertion and skew at SS   325.8 ps, 49.7 ps
clk_fab insertion and skew at SS    298.1 ps, 15.2 ps
SRAM clock pins (offset -60 ps)     -69.5 to -56.8 ps, worst error 9.5 ps
Loop flops (offset -10 ps)          -19.7 to -9.0 ps, worst error 9.7 ps
Hold buffers                        10,478, 4.93% of cell area
SLVT share                          9.70% of 118,206 cells
=================================== ==============================================

Sign-off's electrical check::

    FAIL  electrical   6 of 13 items passed, 559 s
            fail slew/func/SS: 288 pins over; worst u_passthru.stage2_data[171]$_DFF_P_/SE 0.7515 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: eg_ready

The slew of route-02 at the csr reset synchronizer and the four unbuffered
scan outputs are gone. Two misses are new since route-03: the scan enable
reaches 288 flops through a chain of small inverters that repair left, and
repair moved two gates of the egress port onto the ``eg_ready`` net beside its
buffer. Both stand open in the list of open items.

The placement check found the 16 new scan output buffers with their supply pins
unconnected in ``build/place.odb`` (later stages connect them), so the hook
after global placement now connects supplies after it inserts them.

Sign-off's ``routing`` check passed (6 of 6 items, 1,216 s). Its ``clocks``
check had not ended when this record was written.
