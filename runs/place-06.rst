place-06: outline on the row and track grid
============================================

place-05's core height, 270.384 um, is no whole number of rows, so the flow cut
the core down to 1,001 rows (270.27 um). The north SRAMs, flush with that edge,
then stood 0.114 um off the M4 track grid, and their pins with them. The
outline is now 344.034 by 270.000 um: the height is a multiple of 2.16 um, the
least common multiple of the row height and the M4 pitch, and the width a whole
number of sites. The derivation is in the specification's floorplan section.

The same netlist (synth-02) placed in it:

=================================== ============= =============
Figure                              place-05      place-06
=================================== ============= =============
Core (um)                           343.4 x 270.3 344.0 x 270.0
clk_core worst setup slack          -113.0 ps     -19.7 ps
clk_csr worst setup slack           180.6 ps      166.8 ps
clk_fab worst setup slack           -102.1 ps     -74.9 ps
Total negative slack                -40,890 ps    -13,893 ps
Failing endpoints, clk_core         553           65
Failing endpoints, clk_fab          273           256
Utilization at global placement     62.0%         62.0%
Overflow at the end of global place 0.099         0.096
Hold buffers in the repair          85            73
=================================== ============= =============

The clk_core figure moved by 93 ps for an outline change of 0.2%. The placer's
result on the funnel to parity paths depends that much on small changes, so a
single run does not show that those paths are closed: they still want the RTL
change described in place-05. All 256 failing clk_fab endpoints start at
``eg_ready``.

Sign-off's early run on place-05's DEF passed lock, placement (taps), sdc and
exceptions, and failed constrained::

    fail crossings/func: clk_core to clk_fab: no bound on the paths to
      u_passthru.stage1_data[313]$_DFF_P_/SI; clk_core to clk_csr: no bound on
      the paths to u_rst_csr.stage1$_DFF_P_/SI

The scan inputs had an input delay on clk_core and a false path, and their
chains start in all three domains. In mode func they are now bounded like the
asynchronous inputs (``set_max_delay -ignore_clock_latency`` of 400 ps, with
hold cut), which place-07 checks.
