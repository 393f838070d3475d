synth-01: first synthesis at six slots
=======================================

The first synthesis of the complete RTL, at ``SLOTS = 6``, with the constraints
of mode func, every RTL register kept under its own name and polarity, and LVT
as the only flavour that synthesis may map to.

Two port names of the control unit did not match its instance in the top
(``rst`` and ``csr_irq``), so this run and the placement runs that follow used a
copy of the top with those two connections renamed. The inputs ``fb_close`` of
the six slot instances are left open in the top, and synthesis warns of it.

Results
-------

========================== ============
Figure                     Value
========================== ============
Cells                      87,214
Registers                  21,041
Cell area, SRAMs included  54,034 um2
Standard cell area         12,756 um2
SRAM area (Liberty)        41,278 um2
========================== ============

The count is 6% above the planned 82,000 cells. Synthesis reported the worst
estimated path from ``u_funnel.fbA_split[3]`` to ``u_parity.hold`` and missed
its clock by 3.6% by its own estimate of the layout.

Vt choice
---------

A trial synthesis of the units written by then, with stand-ins for the rest,
let synthesis mix LVT, RVT and SLVT. It mapped 11,844 of 11,856 flops to RVT,
because leakage weighs on the choice. Synthesis now maps to LVT
alone and reads RVT and SLVT only for the cells that the RTL and the
constraints name. The layout's repair then swaps flavours by slack. In the
floorplan step it moved 80,283 cells off LVT, most flops to RVT, where slack
allowed, which the limits permit.
