route-12: the new parity pipeline laid out
==========================================

The flow of commit ``75f7e86`` from synthesis to GDS (RTL of commit ``3ff9d94``),
built with 8 threads with the frozen outline, floorplan scripts, power grid, trees
and skew schedule. The parity unit reads a pair only once its bytes are in, through
a ring of six pair entries (runs/place-09.rst gives the placement trials).

What changed in the flow
------------------------

* No region for the parity unit: every region that held it in channel A either lost
  setup at placement or gave the channel's clock sinks 50 to 100 ps more insertion
  than the rest of the die (place-09).
* Each slot's clock gate moves to the centre of its registers before the scan enable
  tree is built. In the first run of this RTL, global placement had put the gates of
  slots 0 and 1 beside their enable logic in column pair C, and the tree builder
  moved them 165 to 175 um to their registers, so the flow stopped after global
  routing::

      enable tree: g_slot[1].u_slot.u_cg.u_cell/SE           399.1 ps, over 260 ps
      enable tree: 25676 pins, worst 399.1 ps at g_slot[1].u_slot.u_cg.u_cell/SE, limit 260 ps

  With the gates placed first the worst tree pin read 134.5 ps after global routing.
* The ECO sizes each chain's extra scan input buffer to the bound of 400 ps that the
  path has in mode func. With a BUFx4 on every chain, sign-off's timing of the
  layout read ``-0.0038 slack (VIOLATED)`` from ``scan_in[9]`` to
  ``u_extent.open_lba[2]``, whose path the repair had already filled with nine hold
  buffers. Four chains now take a BUFx2; that path has +8.0 ps in the flow.

Figures
-------

========================================= =========================== ===========================
Figure (flow report, own checks)          route-11 (release 1.0)      route-12
========================================= =========================== ===========================
Cells after routing                       118,356                     106,606
Setup at SS, clk_core / clk_csr / clk_fab +33.6 / +59.5 / +19.4 ps    +13.6 / +120.4 / +14.4 ps
Hold at FF, func / shift                  +6.4 / +4.3 ps              +6.6 / +6.6 ps
Insertion clk_core / clk_fab at SS        313.5 / 296.7 ps            327.6 / 282.3 ps
Skew clk_core / clk_fab / clk_csr at SS   44.4 / 30.0 / 8.1 ps        46.6 / 30.8 / 3.9 ps
SRAM group / loop group, worst error SS   8.3 / 6.4 ps                9.3 / 9.9 ps
Hold buffers                              5.23% (10,955, 919.3 um2)   3.00% (6,037, 502.8 um2)
SLVT share                                12.76%                      9.43%
Starting utilization                      61.69%                      61.51%
Router violations                         0                           0
========================================= =========================== ===========================

The worst clk_core path is the parity unit's write data: from ``cap_entry`` through
the ring's six-way select and the XOR into ``wr_data`` (+13.6 ps), launched from a
flop 45 ps later on the tree than the capture. The read path from the macros into
``cap`` is not among the worst, so no clock offset was added for the parity unit
and the schedule keeps its two groups.

Not checked here: sign-off's own timing, drop and DRC, which the release runs give
(runs/release-1.1.rst).
