signoff-01: the whole run on route-10 from a clean checkout
============================================================

``make signoff`` from a clean checkout of commit d5bb87c with ``build/`` empty
(8 threads for the flow, ``-j 4`` for sign-off, ``--record``). The flow rebuilt
route-10 bit for bit (``final.def`` has the same SHA-256 as route-10's).

Sign-off
--------

Every check that had finished when the run was stopped passed but one::

    FAIL  ir           1 of 2 items passed, 2138 s
            fail drop/VDD: 3.1213 % (at most 3), 21.8 mV at clkbuf_4_5__f_u_mux_fab_clk_out (322.11, 130.41)

lock, size, design, placement, structure, grid, crossings, equiv, lvs,
coverage, macros, bench, electrical (13 of 13, with the pending row gone),
parasitics, power, slack (36 of 36), corners, rtl, gatesim, routing,
exceptions, clocks, constrained and sdc passed. VSS read 2.96%. The run was
stopped after 74 minutes, once the next layout was built, so its figures were
not recorded and drc, mutants and the remaining small checks did not finish.

Cause
-----

A map of the VDD drop in 20 um squares read 11 to 17 mV over most of the core
and two spots of 20.0 and 21.8 mV, both at the west end of rows in the east band,
beside the slot 5 macro of the middle tier (x 319.47 um). Rows stop 2 um short
of a macro, so the first M5 strap of VDD at x 321.25 um lies over no row and has
no vias down; the rail from the row end at 321.47 um to the next strap at
326.65 um is fed from one side. Two clock tree buffers (``clkbuf_4_5__f`` of
``clk_fab`` and ``clkbuf_5_20__f`` of ``clk_core``) stand at those row ends.
About 8 mV of the 21.8 mV came from that rail, the rest from the grid above and
the distance to the bumps, so the upper layers' share was cut: M8 and M9 now
stand at a 5.4 um pitch (each strap 1.6 um wide, the widest allowed being 2 um),
and the feed points of the configuration come from ``scripts/power_sources.py``
for the new straps (route-11).
