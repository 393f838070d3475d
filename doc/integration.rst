Integration notes
=================

This page is for the chip team that places ``pfe`` between the flash fabric and the
DRAM controller. The ports and registers are in the interface description, and the
behaviour in the specification.

Placement in the chip
---------------------

The block is a rectangle of 348.354 by 274.320 um (core 344.034 by 270.000 um). Its
pins sit on all four edges, and the floorplan expects the neighbours on the matching
sides.

========== ==================================================== =======================
Edge       Pins                                                 Neighbour
========== ==================================================== =======================
West       ``in_*`` (compression engine), ``rr_in_*`` (fabric)  compression engine, fabric
East       ``rr_out_*`` (to the DRAM buffer), ``eg_*``           DRAM controller, fabric
North      ``csr_*``, ``pfail_req``                             control fabric
South      clocks, resets, ``test_mode``, ``scan_*``            clock and test control
========== ==================================================== =======================

Signals use M1 to M7 inside the block. M8 and M9 carry the block's power mesh, and
the chip's grid must feed it from above at the bump pattern that the specification
states, so no chip signal may cross the block on M8 or M9.

Clocks
------

``clk_csr`` must come from the same generator as ``clk_core``, at exactly half its
frequency with rising edges aligned, because paths between the two domains are timed
as synchronous. ``clk_fab`` is asynchronous to both. The port budgets count from the
mean clock arrival at the block's port registers, so the chip's clock tree should
deliver each clock to the block pin with the latency that the chip's own registers
at the other end of those ports see.

Resets
------

Each reset is active low and asynchronous at its pin and must stay low for at least
24 ns. The three resets may be applied in any order and alone. After ``rst_core_n``
alone the engine is idle and a cut page ends with an abort beat. After ``rst_fab_n``
alone the egress resends the oldest unaccepted page from row 0, so the fabric must
reset its own receive state with the same reset.

Test
----

In mode shift ``test_mode`` and ``scan_en`` are 1 and ``scan_clk`` clocks every
domain. There are 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, and every
scan flop has only an inverting output, so a chain inverts its data once per flop.
The chain order is written by the flow to ``scan_chains.txt`` beside the final
database. The SRAMs are not scanned, and their enables are held off while
``scan_en`` is 1.

Hand-off views
--------------

The Makefile builds the views that the chip needs from the final database: GDS,
abstract LEF, Liberty for each corner, the netlist, SPEF for each corner, and the
SDC of both modes.
