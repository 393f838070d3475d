place-01 to place-04: port registers held at their pins
=======================================================

These runs placed the netlist of synth-01 in the first outline (340.362 by
268.032 um core) and judged setup at the slow corner with placement
parasitics and ideal clocks. Scan flops were swapped in all of them. The chains
were not stitched, because the stitch stopped on synchronizer nets that the
placer had buffered (see below).

Cause
-----

In place-01 the placer set the pass-through's first stage far from the west
pins, pulled by the second stage across the die, and the 245 ps left after the
310 ps input budget went to six buffers::

    310.00  310.00 ^ input external delay
     25.70  335.70 ^ rr_in_data[427] (in)
    103.34  439.04 ^ load_slew27481/Y (BUFx3_ASAP7_75t_R)
    ...
    111.17  935.07 ^ load_slew27578/Y (BUFx3_ASAP7_75t_R)
     42.74  977.81 ^ u_passthru.stage1_data[427]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -422.81   slack (VIOLATED)

place-02 held whole units in the bands by instance name (intake and first
stage west, egress port and second stage east, control registers north). The
bands filled up, the egress registers followed the FIFO south, and the port
buffers stayed among them, far from the pins::

    151.55  151.55 v u_passthru.stage2_data[235]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    102.45  337.56 ^ output1764/Y (BUFx2_ASAP7_75t_SL)      62.86 fF
    302.07  639.63 ^ rr_out_data[235] (out)
   -344.63   slack (VIOLATED)

Fix
---

``flow/regions.tcl`` now finds the registers that each pin reaches through at
most one buffer or inverter, data pins only, and holds them in a region between
the pin run and the band behind it. place-03 added the setup repair after
placement at both corners. place-04 narrowed the regions to 8 um, so that each
register stays beside its own pin, barred the platform's unused cells in the
floorplan's and the post-placement repair (they had used ``INVxp33``), and kept
the synchronizer nets from buffering.

========= ================================== ========= ======== ========= ===========
Run       Change                             clk_core  clk_csr  clk_fab   TNS
========= ================================== ========= ======== ========= ===========
place-01  no regions, no repair              -149.2    198.6    -422.8    -48,714
place-02  units held in the bands            -305.0    21.7     -344.6    -406,627
place-03  port registers by pin, repair      6.9       187.2    -160.9    -36,649
place-04  8 um regions, cells barred         -21.4     210.5    -88.4     -17,355
========= ================================== ========= ======== ========= ===========

Slacks are in ps. Overflow at the end of global placement was 0.094 to 0.099.

What is left
------------

In place-04 all 258 failing clk_fab endpoints but two start at ``eg_ready``
and end at the egress port's registers (``u_egress.eg_data[*]`` and one in
``u_fifo``). The input budget leaves 280 ps, and the ready signal fans out to
every data register through four levels of logic, so this needs a register
stage on ``eg_ready`` in the RTL, as the intake has. The 118 failing clk_core
endpoints, within 5% of the period, run from the funnel's stage A registers
(``u_funnel.fbA_*``) to the parity unit's write data (``u_parity.wr_data[*]``).

The scan stitch stopped in place-03's first attempt because the placer had put
three inverters between ``u_rst_csr.stage1`` and ``u_rst_csr.stage2``, and the
stitch looks for the second stage behind at most two gates.
