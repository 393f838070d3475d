place-09: the parity unit in channel A
======================================

Placement trials of the new parity unit (RTL of commits ``38b23a4`` and ``3ff9d94``,
a ring of six pair entries in place of three accumulators), built with 6 to 8
threads from synthesis with the frozen floorplan, power grid and scan. The aim was
to keep the unit's logic in the channel of column pair A, beside its two macros and
slots 0 and 1, where release 1.0 had it spread over the channels of pairs A and B.

Synthesis
---------

Synthesized alone with the flow's script and libraries, the unit of ``3ff9d94`` has
20,090 cells and 5,158 flops (2,932 um2 of standard cells before scan), against 22,768
cells, 3,765 flops and 3,152 um2 for release 1.0's unit (``38b23a4`` gave 16,775
cells). The whole design has 83,911 cells and 54,371 um2
(macros included) against 89,391 and 54,652.

Trials
------

Left free, the placer put 1,824 of the ring's 3,072 data flops in channel A and 1,248
in channel B, together with the read order, pointers and counters, which it drew
towards the funnel's row and page registers in column pair C. Inclusive regions over
channel A (x 62.13 to 92.49 um) were tried, each from synthesis:

================================================ ============= ========================================
Region and members                               Placement     Clock tree (clk_core at SS) or stop
================================================ ============= ========================================
None                                             +27.2 ps      insertion 286.7 to 339.7 ps, skew 53.0
Whole channel: every parity register             -132.7 ps     not built
Whole channel: ring, cap, write register and     about -270 ps not built (repair stopped)
input stage registers
Whole channel: every parity register and the     +62.3 ps      insertion 329.7 to 436.3 ps, skew 106.6;
logic cells whose every load is a parity cell                  slot 1 clock gate enable -129 ps
(about 16,500 cells)
Whole channel: the same for the parity unit and  -19.5 ps      not built: pass-through wire of clk_fab
slots 0 and 1 (23,352 cells)                     (fab -132.2)  -132 ps, no room for its repeaters
Parity unit with its logic, y 55.1 to 219.1 um   +44.3 ps      insertion 288.4 to 414.6 ps, skew 126.2
(40 um beyond its macros)
Three bands: slot 0 north, parity middle, slot 1 -24.2 ps      not built: slot 1 to flush sequencer
south, each with its logic
================================================ ============= ========================================

Held alone, the registers sat in channel A while their input logic stayed where the
free placement had wanted it, so every data input crossed the channels. With the
logic cone included, placement timing was as good as free, but the channel then
held about 5,200 parity clock sinks besides its share of slots 0 and 1, and the clock
tree builder gave them 50 to 100 ps more insertion than the rest of the die, beyond
the 380 ps insertion and 60 ps skew targets. Holding the whole channel also pushed the
slots into the west band and channel B, away from their clock gates, and taking the
slots in as well left no room for the repeaters of the pass-through bus. Bands along
the channel kept the tree's problem and moved slot 1 away from the flush sequencer.

The flow therefore keeps no region for the parity unit: it spreads over the channels
of column pairs A and B as in release 1.0. The target of keeping it in channel A is
not met, and is listed as open in the README.

The region trials ran on the RTL of ``38b23a4`` (whole channel, parity alone) and
``3ff9d94`` (the others); the two differ only in the read issue and the hold sum width.
