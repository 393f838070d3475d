cts-01 to cts-04: clock trees and the skew schedule
====================================================

These runs built the clock trees on the placed database of place-07 and
settled the tree, the schedule method, the hold margin and the timing of mode
shift. Each started from the same placement, so their figures compare
directly. Times are at the slow corner with placement parasitics unless a
line says otherwise.

Tree
----

The first tree (cts-01) used LVT buffers behind the RVT clock muxes, with the
clock wires estimated on M5. Its insertion was over the 380 ps limit::

    [INFO CTS-0901]  Latency 411.5 - 429.5 ps, skew 17.9 ps, largest slew at a register 60.1 ps

The mux alone took 82 ps, and each trunk level 40 to 75 ps. cts-02 swapped the
three muxes to SLVT before the tree and built it of SLVT buffers (BUFx4, BUFx8,
BUFx12f, a BUFx16f root)::

    [INFO CTS-0901]  Latency 335.9 - 350.5 ps, skew 14.6 ps, largest slew at a register 59.2 ps

The tree has 586 buffers on clk_core, 88 on clk_fab and 12 on clk_csr, so the
SLVT share of the cells hardly moves (7.5% after repair).

Schedule
--------

The SRAM clock pins and the loop flops are taken off the clock net before the
tree is built. Afterwards each SRAM pin gets a buffer of its own beside the
macro, and each cluster of loop flops (within 25 um) one buffer, driven from
the ungated tree net whose arrival comes nearest the target. The buffer's size
then trims the arrival. Both are kept from repair, and after repair they are
sized again, because the Vt swaps of repair move the mean arrival by about
5 ps. The first picks ranked the nets by arrival alone and took nets 300 um
away (+156 ps). The pick now weighs the distance and moves to an earlier or a
later net while the error exceeds 6 ps.

The offsets were read from the placed paths (ideal clocks, both corners). On
place-07 the worst SRAM read had 91 ps, the worst SRAM input 91 ps of setup and
10 ps of hold at the fast corner (write data, against the macros' 50 ps hold).
The loop flops launched the worst core path (``u_fill.page[1]`` to the intake
skid buffer, 15.9 ps) and captured with 85 ps to spare, so cts-01 to cts-04
used -60 ps for the SRAMs and -35 ps for the loop. The RTL of place-08 moved
the loop's paths (see route-02), and the loop's offset followed it.

No parity group is scheduled. The parity unit no longer forwards a pending
write, and at placement no parity register starts a path with less than the
slack that repair closes. The tightest parity endpoint (``u_parity.hold``,
21 ps on place-07) is a capture, which an early clock would cut further.

Hold margin
-----------

The placement's hold margin of 20 ps, used again after the tree, padded every
scan shift path::

    [INFO RSZ-0046] Found 16286 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 18306 hold buffers.

14,280 of those ends were scan inputs with 10 to 20 ps of hold slack. cts-03
repaired with a margin of 5 ps after the tree and after global routing.

Mode shift
----------

In mode shift scan_clk passes all three trees, and clk_fab's tree was 67 ps
shorter than clk_core's. Mode shift, which the repair did not see, failed hold
across the domains and at the scan ports::

    cts: shift fast scan_clk  hold  worst   -74.4 ps, total   -17259.0 ps,   885 failing endpoints

cts-04 delays the clk_fab tree after its mux as it does clk_csr's (3 and 7
buffers), drives the scan clock to the muxes with a BUFx16f, and adds mode
shift beside mode func, at both corners, for the repair.

============================== ========= ========= ========= =========
Figure                         cts-01    cts-02    cts-03    cts-04
============================== ========= ========= ========= =========
clk_core latency of the tree   412-430   336-351   336-351   336-351
Hold margin after the tree     --        20        5         5
Hold buffers after the tree    --        18,306    2,823     5,242
Setup slack after repair       --        -3.6      -3.0      0.2
clk_core setup, report         --        --        6.0       18.6
clk_fab setup, report          --        --        1.6       6.0
Hold, mode func, FF, report    --        --        2.3       2.5
Hold, mode shift, FF, report   --        --        -74.4     5.9
SRAM offsets at SS             --        --        -66/-56   -66/-56
Loop offsets at SS             --        --        -44/-34   -44/-34
============================== ========= ========= ========= =========

Times are in ps. The setup slack after repair is the repair's own figure, the
rest come from the stage report (``flow/report_timing.tcl``), which cts-01 and
cts-02 did not reach.

After cts-04 the unscheduled skew of clk_core is 33.8 ps, its mean arrival
341 ps, and clk_csr and clk_fab lie within 8 ps of it. Mode shift still misses
hold by 3.3 ps at one end at the slow corner, and the repair after global
routing takes it on (route-01).
