place-05: second RTL in the final outline, chains stitched
===========================================================

The netlist of synth-02 in an outline of 343.386 by 270.384 um, derived from
the synthesized area, with the scan flops swapped after the
floorplan, the chains stitched after global placement, and setup repair at the
slow and fast corners after detailed placement. Slacks are at the slow corner,
with placement parasitics, ideal clocks, 5% derates (10% on the SRAMs) and the
uncertainties of the constraints.

Stitching had stopped in place-04's setup because the stitch connects each
synchronizer's second stage to its first stage's net, which the floorplan now
keeps from buffering. The hook frees those nets for the stitch and keeps them
again after it.

Results
-------

=================================== =============
Figure                              Value
=================================== =============
clk_core worst setup slack          -113.0 ps
clk_csr worst setup slack           180.6 ps
clk_fab worst setup slack           -102.1 ps
Total negative slack                -40,890 ps
Utilization at global placement     62.0%
Utilization after repair            63%
Overflow at the end of global place 0.099
Placed cells, taps and SRAMs aside  112,828
Tap and end cells                   12,071
SLVT share of placed cells          11.6%
=================================== =============

Failing endpoints by the units at both ends::

    place: clk_core    514 failing endpoints u_funnel -> u_parity
    place: clk_core     20 failing endpoints u_parity -> u_parity
    place: clk_core      7 failing endpoints u_intake -> u_flush
    place: clk_core      4 failing endpoints u_fill -> u_extent
    place: clk_core      4 failing endpoints u_funnel -> g_slot[0]
    place: clk_fab     257 failing endpoints eg_ready -> u_egress
    place: clk_fab       1 failing endpoints u_passthru -> rr_out_data[417]

and one failing endpoint from each of 15 bits of ``rr_in_side`` to its
first-stage register in ``u_passthru``, where the side band's reset gate
stands between the pin and the register.

Worst clk_core path: ``u_funnel.fbA_row[7]`` to ``u_parity.wr_data[216]``,
18 levels of logic (420 ps) that decide the write, then an inverter tree of ten
stages that takes the decision to every bit of the write data (344 ps)::

      58.77   58.77 v u_funnel.fbA_row[7]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
     ...
      11.30  420.02 v rebuffer19839/Y (INVx5_ASAP7_75t_SL)
     ...
      80.76  717.21 ^ rebuffer19722/Y (INVx1_ASAP7_75t_SL)
      13.97  764.25 ^ _169767_/Y (AOI21x1_ASAP7_75t_SL)
    -113.00   slack (VIOLATED)

Worst clk_fab path: ``eg_ready`` to ``u_egress.eg_data[105]``. After the
280 ps input budget, the ready signal passes four levels of logic and a fan-out
tree to every data register of the egress port.

Diagnosis
---------

Both misses are in the RTL, not in the placement: the parity unit decides its
write from the funnel's stage A row and page fields in the same cycle in which
it uses the decision for 512 bits, and the egress port loads all its data
registers from ``eg_ready`` combinationally. The target of -36 ps on clk_core
and -31 ps on clk_fab is not met. The first needs the write decision registered
one stage earlier (or computed in the funnel), the second a register stage on
``eg_ready``, as the intake has on ``in_valid``.

Unchecked: hold (ideal clocks), routing, and the SLVT share after the clock
tree. Repair swapped 67% of the placed cells to RVT where slack allowed.
