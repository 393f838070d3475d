place-07: all clocks met after placement
========================================

The RTL authors changed the egress port, the parity unit, the extent unit, the
flush sequencer and the gather unit after place-06, in answer to its failing
paths. Synthesis of that RTL gave 93,126 cells with 22,626 registers and
54,901 um2, and the scan inputs of mode func were bounded as described in
place-06. The outline and the flow settings are those of place-06.

=================================== ============= =============
Figure                              place-06      place-07
=================================== ============= =============
Synthesized cells                   94,016        93,126
clk_core worst setup slack          -19.7 ps      15.9 ps
clk_csr worst setup slack           166.8 ps      213.9 ps
clk_fab worst setup slack           -74.9 ps      23.9 ps
Total negative slack                -13,893 ps    0 ps
Utilization at global placement     62.0%         62.1%
Utilization after repair            63%           64%
Overflow at the end of global place 0.096         0.096
Placed cells, taps and SRAMs aside  112,828       112,249
SLVT share of placed cells          11.6%         6.6%
Hold buffers in the repair          73            1,517
=================================== ============= =============

Slacks are at the slow corner with placement parasitics, ideal clocks, 5%
derates (10% on the SRAMs) and the constraints' uncertainties, after setup and
hold repair at both corners.

Unchecked: hold is repaired against ideal clocks, so the 1,517 hold buffers say
little about the count after the clock tree. Routing is not run. The RTL of
this run was the authors' working copy when synthesis read it.

Sign-off's early run on this DEF (``build/place.def``) passed every check that
it runs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 43 s
    PASS  exceptions   3 of 3 items passed, 526 s
    PASS  constrained  19 of 19 items passed, 527 s
    PASS  sdc          23 of 23 items passed, 530 s
    SIGNOFF PARTIAL pfe (not signed off): 5 passed
