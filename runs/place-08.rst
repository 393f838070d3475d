place-08: RTL timing fixes and held port registers
===================================================

The RTL after the timing fixes of the parity unit, the slots, the egress port,
the extent and the flush sequencer, synthesized and placed in the outline of
place-07. One flow change came with it: the registers that a port reaches only
through a gate (the first pass-through stage of the side band behind its reset
gate, and the core reset synchronizer that gates ``in_ready``) are now held in
the region of their pins, by name. In place-05 and place-07 the 32 side-band
flops lay 166 to 297 um from their pins, and ``u_rst_core`` 232 to 300 um from
``in_ready``.

Results
-------

Slacks at the slow corner with placement parasitics, ideal clocks, 5% derates
(10% on the SRAMs) and the uncertainties of the constraints.

=================================== ============ ============
Figure                              place-07     place-08
=================================== ============ ============
Synthesized cells                   93,126       89,320
clk_core worst setup slack          +15.9 ps     +33.7 ps
clk_csr worst setup slack           +213.9 ps    +115.5 ps
clk_fab worst setup slack           +23.9 ps     +39.7 ps
Total negative slack                0            0
Placed cells, taps and SRAMs aside  112,249      106,273
SLVT cells                          --           6,961 (6.6%)
Utilization after repair            64%          63%
=================================== ============ ============

The west port region now holds 804 registers against 769 before: the 32
side-band flops and the three flops of ``u_rst_core``.

Unchecked here: hold (ideal clocks) and anything after placement.
