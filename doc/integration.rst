Integration notes
=================

``pfe`` is a hard block of 348.354 by 274.320 um (core 344.034 by 270.000 um) that you
place between the compression engine, the flash fabric and the DRAM controller. It
comes as the views listed under Hand-off views, built from one final layout. The ports
and registers are described in the interface description and the behaviour in the
specification. Figures marked *est.* rest on the SRAM macros' timing and power models,
which exist only at the typical corner, and are estimates.

Outline and pins
----------------

The origin is the lower left corner of the die, and every pin sits on the die edge.
Pin positions are given in um along the edge (x for north and south, y for west and
east).

======= ===================================================== ===== ===================
Edge    Pins                                                  Layer Position
======= ===================================================== ===== ===================
West    ``in_valid``, ``in_ready``, ``in_last``, ``in_data``    M4    99.9 to 174.2
West    ``rr_in_data``, ``rr_in_side``                         M6    12.0 to 262.4
East    ``eg_valid``, ``eg_ready``, ``eg_last``, ``eg_data``,   M4    99.0 to 175.0
        ``eg_die``, ``eg_kind``
East    ``rr_out_data``, ``rr_out_side``                       M6    12.0 to 262.4
North   ``csr_*``, ``pfail_req``                               M5    245.1 to 296.5
South   ``clk_core``, ``clk_csr``, ``clk_fab``, ``scan_clk``,    M5    169.8 to 177.5
        ``rst_*_n``, ``test_mode``, ``scan_en``
South   ``scan_in[15:0]``, ``scan_out[15:0]``                  M5    12.6 to 335.8
Top     VDD and VSS straps over the whole block               M9
======= ===================================================== ===== ===================

The exact shapes are in the abstract LEF. ``rr_out_*`` sits opposite ``rr_in_*`` at
the same heights, so the read-return bus can run straight across the block.

Signals of the block use M1 to M7. M8 and M9 carry the block's power mesh, which your
grid feeds from above as described under Power feed, so you must keep every chip
signal off M8 and M9 over the block. The abstract blocks M1 to M9 over the whole
outline and gives the VDD and VSS straps as M9 pins, so your router keeps out of the
block and your grid lands on those straps.

Clocks
------

============ ============== ============================== ==============================
Clock        Period         Register arrival at SS         Register arrival at FF
============ ============== ============================== ==============================
``clk_core`` 714.2857 ps    247.9 to 285.3 ps              156.8 to 192.3 ps
``clk_csr``  1428.5714 ps   244.7 to 252.5 ps              167.3 to 176.6 ps
``clk_fab``  625 ps         252.2 to 268.0 ps              169.7 to 183.1 ps
``scan_clk`` 10 ns          through the three clock muxes  not used by the budgets
============ ============== ============================== ==============================

The arrivals are those of the release database (run release-1.4), from the clock
pin to the registers, read by the project's clock check on the extracted routing.
The SRAM clock pins are scheduled 60 ps before the mean ``clk_core`` arrival, as the
specification's skew schedule states.

Every port budget counts from the block's own clock arrival at its registers, not from
the clock pin. You must therefore deliver each clock to its pin early by the block's
insertion, so that the block's registers and your registers at the other end of each
port see the same edge. The timing models carry this insertion as clock tree paths of
the clock pins, so your timing tool adds it once you propagate the clocks.

``clk_csr`` must come from the same generator as ``clk_core``, at exactly half its
frequency (2:1) with rising edges aligned, because paths between the two are timed as
synchronous with one ``clk_core`` period. The skew that you add between the two pins
comes straight off those paths. ``clk_fab`` is asynchronous to both.

Port budgets
------------

The budgets of mode func are the constraints' input and output delays. An input
budget is the time that your side may take from its clock edge to the pin (max) and at
least (min). An output budget is the time that your side needs from the pin to its
register, setup included.

=============================== ============ ========= ========== =========
Ports                           Clock        Input max Output max Min, both
=============================== ============ ========= ========== =========
``in_*``                        ``clk_core`` 290 ps    290 ps     0 ps
``rr_in_*``, ``rr_out_*``       ``clk_fab``  310 ps    310 ps     0 ps
``eg_*``                        ``clk_fab``  280 ps    280 ps     0 ps
``csr_*``                       ``clk_csr``  780 ps    780 ps     0 ps
=============================== ============ ========= ========== =========

The block leaves you the rest of each period. Your clock uncertainty is not part of
these figures, because the block already counts 20 ps (40 ps on ``clk_csr``) for setup
and 8 ps for hold. With a minimum of 0 ps you need no hold delay on your side. The
block was built with each input driven by a ``BUFx4_ASAP7_75t_R`` and with 4 fF on each
output. A weaker driver or a larger load costs you the difference.

``pfail_req`` and the three resets enter synchronizers. They have no clock budget,
only a bound of 400 ps from the pin to the first synchronizer stage, and no hold
check. ``scan_in`` has the same bound in mode func. ``scan_out`` is not timed in mode
func.

Resets
------

``rst_core_n``, ``rst_csr_n`` and ``rst_fab_n`` are active low and asynchronous at
their pins. Each must be held low for at least 24 ns, so that every synchronizer sees
it and every handshake between the domains clears. They may be applied in any order
and alone. After ``rst_fab_n`` alone the egress sends the oldest page not yet
accepted again from row 0, so the fabric must reset its own receive state with the
same reset. Beats that are taken after ``rst_fab_n`` falls, before the block's
synchronized reset acts (up to 4 beats), count as taken, and a page that they
complete is not sent again. Your side must keep them, or hold ``eg_ready`` low while
``rst_fab_n`` is low. The specification (section Resets) gives what each reset does
alone.

Test
----

In mode shift you hold ``test_mode`` and ``scan_en`` at 1, and ``scan_clk`` clocks
every domain through the clock muxes. In mode func both must be 0.

=================== =============================================================
Item                Value
=================== =============================================================
Chains              16, from ``scan_in[15:0]`` to ``scan_out[15:0]``
Shift clock         ``scan_clk``, 10 ns (100 MHz)
Port budgets        every port 3 ns max and 0 ns min against ``scan_clk``
Chain order         ``build/flow/results/asap7/pfe/base/scan_chains.txt``
Not scanned         the 16 SRAMs, whose enables are held off while ``scan_en`` is 1
=================== =============================================================

The flow writes the chain order file during placement, and it is not part of the
hand-off directory, so you take it from the same build. Every scan flop has only an
inverting output, so a chain inverts its data once per flop. A chain never leaves its
functional clock domain.

Power feed
----------

The block's M9 straps must be fed from a flip-chip bump array of 50 um pitch, centred
on the block, in which VDD and VSS alternate along rows and columns. Each bump lands
on a 16 um pad and feeds the M9 straps of its net under the pad. Each rail has 21
bumps. The bump centres below are approximate, and the exact feed points are the
sign-off configuration's power sources.

===== ================================= =================================
Row   VDD bumps, x (um)                 VSS bumps, x (um)
===== ================================= =================================
y 12  24, 127, 224, 321                 74, 177, 274
y 62  73, 175, 278                      26, 123, 226, 323
===== ================================= =================================

The two rows repeat at y 112 and 162, and again at 212 and 262.

With this feed the static drop of the release sign-off run was 2.06% on VDD
and 2.10% on VSS, against a limit of 3% per rail (*est.*). Sign-off adds each macro's
Liberty power to the stated 9 and 5 mW of the two SRAM types, so this figure is
conservative. A sparser bump array gives more drop, about as the square of the pitch.

Hand-off views
--------------

``make handoff`` writes the views of the final database to ``build/handoff/``.

========================== ====================================================
File                       Contents
========================== ====================================================
``pfe.gds``                the layout, top cell ``pfe``
``pfe.lef``                abstract of the outline, pins and blockages
``pfe_slow.lib``           timing model at SS
``pfe_fast.lib``           timing model at FF
``pfe.v``                  the final netlist
``pfe_slow.spef``          parasitics of the routed wires, for SS
``pfe_fast.spef``          parasitics of the routed wires, for FF
``pfe_func.sdc``           the constraints of mode func
``pfe_shift.sdc``          the constraints of mode shift
========================== ====================================================

The flow has only the SS and FF corners, so there is no TT timing model. The two SPEF
files are the same, because the platform's extraction rules have one corner. Each
corner's views are written in a session of their own. The models are written in mode
func from the constraints without their ``set_driving_cell`` lines, so that no arc
includes the delay of the assumed driver. The models hold no exception that names a
``-through`` or ``-to`` point, so they may be tighter than the block.

The target then reads each view back: the GDS (top cell and die size), the LEF
(macro size and every pin) and each Liberty file (every port, then the comparison
below). The logs and tables are in ``build/handoff/check/``.

Timing models against flat timing
---------------------------------

The hand-off target compares the models with flat timing of the final database with
its SPEF, at the same arrivals at the pins. Inputs are compared by slack, outputs by
the clock-to-output time from the ideal edge at the clock pin. The figures below come
from that comparison on the release database (run release-1.4) and are in ps. The
worst port of each group is shown.

================= ============ ================ ===== ===== ================
Group             Check        Corner           Flat  Model Model with OCV
================= ============ ================ ===== ===== ================
Intake in         setup slack  SS               110.3 110.3 110.3
Intake in         hold slack   FF               22.6  22.6  22.6
Intake out        to output    SS, max          597.4 568.9 597.4
Intake out        to output    FF, min          284.7 299.4 284.4
Pass-through in   setup slack  SS               28.1  28.1  28.1
Pass-through in   hold slack   FF               6.6   6.6   6.6
Pass-through out  to output    SS, max          535.5 509.6 535.1
Pass-through out  to output    FF, min          228.4 240.4 228.4
Egress in         setup slack  SS               47.0  47.1  47.1
Egress in         hold slack   FF               33.1  31.4  31.4
Egress out        to output    SS, max          548.7 522.5 548.6
Egress out        to output    FF, min          233.7 246.0 233.7
CSR in            setup slack  SS               157.1 157.1 157.1
CSR in            hold slack   FF               28.2  28.2  28.2
CSR out           to output    SS, max          728.1 694.7 729.4
CSR out           to output    FF, min          254.5 267.9 254.5
================= ============ ================ ===== ===== ================

The input checks of the models equal flat timing within 0.1 ps, but for the egress
input's hold at FF, which the model reads 1.7 ps smaller. The clock-to-output arcs
hold no OCV derate: read alone, they are 26 to 34 ps early at SS for max and 12 to
15 ps late at FF for min, which hides setup and hold misses at your registers. You must
time the block's instance with the same 5% cell derates as your own cells (late
1.05, early 0.95). The models then stay within 2 ps of flat timing.

The pass-through inputs keep only 6.6 ps of hold at FF here because the comparison
has no input driver. Your driver and wire add to it, and the block's sign-off, with
its ``BUFx4_ASAP7_75t_R`` driver, reads at least +7.2 ps of hold over all paths (in
the egress FIFO's read pointer synchronizer) and more at every input port.

Port margins at sign-off
------------------------

The table gives the worst slack of each port group in flat timing of the release
database (run release-1.4), at SS for setup and FF for hold, without input drivers.
Sign-off, with its input driver, read the worst setup slack over all paths at
+2.5 ps (a pass-through input), +84.3 ps on the bound of a scan input in mode func,
and the worst hold slack at +7.2 ps (inside the block).

=================== ============= ============
Group               Setup, SS     Hold, FF
=================== ============= ============
Intake in / out     110.3 / 56.5  22.6 / 103.8
Pass-through in/out 28.1 / 5.1    6.6 / 45.3
Egress in / out     47.0 / 22.0   33.1 / 50.6
CSR in / out        157.1 / 118.9 28.2 / 85.5
=================== ============= ============
