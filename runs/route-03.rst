route-03: a setup margin in the repair after global routing
=============================================================

Sign-off read three pass-through inputs of route-02 up to 4.5 ps short at SS,
where the flow's own extraction gave +1.9 ps (route-02). The repair after
global routing now aims at 10 ps of setup slack. The clock trees are those of
route-02, built again with the same settings.

=================================== ============ ============
Figure (extracted, SS unless noted) route-02     route-03
=================================== ============ ============
clk_core setup                      21.8         41.1
clk_csr setup                       47.2         72.3
clk_fab setup                       1.9          23.4
Hold, FF, worst clock               4.5          4.2
Hold, mode shift, FF                4.7          4.2
clk_core insertion, skew            269-317, 48  268-316, 47
SRAM offsets (schedule -60)         -70 to -45   -71 to -46
Loop offsets (schedule -10)         -23 to +3    -23 to +6
Hold buffers, share of cell area    9,720, 4.7%  9,509, 4.6%
SLVT share of cells                 7.9%         9.7%
Router violations                   0            0
Edges over capacity after repair    5            16
=================================== ============ ============

The repair bought the setup margin with Vt swaps (SLVT up from 7.9% to 9.7%)
and no new hold misses. Its changes left 16 gcell edges one track over the
adjusted capacity, all with free tracks, and detailed routing ended clean. The schedule moved by a few ps with it: the farthest
loop flop is now 16.1 ps from its offset, over the 15 ps allowed, while the
SRAMs stay within 14 ps. The loop's clusters come out of the tree stage
within 3 ps on placement estimates and spread to -23 and +6 ps once routed,
one cluster against another, so the buffers of the schedule need sizing again
on the extracted routing (an ECO stage on ``build/route.odb``), which is not
written yet.

Only the routing stage ran: ``build/final.*`` still holds route-02, because a
full sign-off run was reading those files, and ``make final`` redoes the final
stage from this routing.
