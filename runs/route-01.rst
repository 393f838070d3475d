route-01: routing and GDS of the place-07 design
=================================================

The trees of cts-04 were routed on M2 to M7 and streamed to GDS, to try the
route and final stages before the RTL of place-08 arrived. The repair after
global routing worked on both modes at both corners, with the hold margin of
5 ps.

Global routing
--------------

With the platform's capacity adjustment of a quarter on every layer, global
routing ended over capacity, nearly all of it on M6::

    [INFO GRT-9010] 938 gcell edges exceed the adjusted capacity by 942 tracks; all have free tracks.
    M6             1495929        711147           47.54%             2 /  0 / 745
    [INFO GRT-9011] Tightest area (91.2, 87.8) (93.5, 90.1) um: 111% of what detailed routing can fill

The overflow lay over the macros of column pairs B and C and in the gaps
between their rows, where the west-to-east buses cross on M5 to M7 and no cell
has a pin. There the power straps already take their share of M5 and M6, and
the quarter on top left M6 short. The hook before global routing now keeps a
tenth on M5 to M7 and the quarter on M2 to M4::

    [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.

The ten edges left are single tracks in the gcells at macro corners (for
example at 92.3, 94.6 and 189.2, 19.4 um), where a macro's halo cuts the
gcell's capacity. Neither 100 rounds of global routing nor a fifth in place of
the quarter on M2 to M4 removed them, and the router reports free tracks on
every one. The repair after global routing left nine.

Detailed routing
----------------

Detailed routing ended clean after six rounds, in under a minute::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Results
-------

Timing with parasitics extracted from the routing (``build/final.rpt``):

=================================== ============ ============
Figure                              SS           FF
=================================== ============ ============
clk_core setup / hold               26.2 / 22.3  206.4 / 7.1
clk_csr setup / hold                40.4 / 34.6  314.4 / 11.8
clk_fab setup / hold                -0.8 / 18.1  112.6 / 9.5
scan_clk hold (mode shift)          -2.1         3.8
clk_core insertion, skew            313-358, 45  205-232, 27
SRAM offsets (schedule -60)         -68 to -51   -46 to -32
Loop offsets (schedule -35)         -40 to -33   -29 to -16
=================================== ============ ============

Cells 122,029 (taps and fill aside), of which 11.4% SLVT; hold buffers 9,338
with 4.4% of the cell area. The one clk_fab miss is a pass-through output
(``rr_out_data[318]``), whose path carries three hold buffers for the output's
zero minimum delay, and the shift miss is one scan input.

Unchecked: sign-off's own timing, DRC and LVS on this GDS. The residual
global-route overflow above is open.
