route-08: the flow from the placement to GDS with the electrical fixes
======================================================================

The flow of commit 5527df4 from the placement to GDS (RTL of commit 1a9c004),
built with 8 threads: the scan enable tree, kept port buffers and the strong
scan clock driver of route-07's fixes, a buffer before each scan input that a
kept synchronizer net drove from far away, and the ECO on the routed design
(schedule buffers, tap moves, repeaters on long scan enable nets, a buffer on
each scan input port's path, hold delay buffers). The whole sign-off run and
the project's own checks ran on its files.

How it got there
----------------

The first placement with route-07's fixes (all other settings as here) gave,
after the ECO as in route-06:

    final: func  fast clk_core  hold  worst    -4.1 ps, total       -4.1 ps,     1 failing endpoints
    final: clock clk_core  slow 20702 registers, insertion 294.7 to 355.7 ps, mean 319.7 ps, skew 61.0 ps
    final: schedule sram_clock slow  16 pins, offset -60 ps, achieved -70.6 to -43.6 ps, farthest 16.4 ps from schedule

The hold miss was a scan input (``u_intake.lba[15]`` to ``u_parity.acc[0][397]/SI``,
captured 58 ps after launch) whose clock the ECO's rerouting of a schedule net
had moved; the schedule miss was one SRAM buffer hung on a tree net 18 ps too
late. The ECO now extracts the routing again after its own routing and puts a
delay buffer before each register input within 2 ps of a hold miss at FF, and
moves a late schedule buffer that no size mends to an earlier tree net
(runs/eco-01.rst). With those, all own checks passed, and sign-off's electrical
check read::

    fail slew/func/SS: 6 pins over; worst u_csr.done_seen$_DFF_P_/SI 0.6485 ns (at most 0.32), _106412_/A 0.5943 ns (at most 0.32)

The stitch had taken ``u_rst_csr.stage2``'s output, a net kept from repair, to
the scan input of ``u_csr.done_seen`` 140 um away. Such a scan input now hangs
behind a buffer beside the stage (5 of them: the last stage of each reset
synchronizer). A whole run on that layout then failed::

    fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": scan_en_port_buffer.A
    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_en
    fail slew/func/SS: 2 pins over; worst scan_en_tree_l2_0/A 0.3591 ns (at most 0.32), scan_en_tree_l2_1/A 0.3345 ns (at most 0.32)
    fail hold/shift/FF: -0.006157 ns (at least 0), scan_in[1] to u_parity.acc[0][36]$_DFF_P_/SI; 2 of 49553 endpoints miss, by 0.007413 ns in all

(stopped after 22 minutes, once these had shown). The tree script had moved
the port to a new net and left the old net, named ``scan_en``, as the trunk:
a netlist read from the layout takes the net named as a port for the port's
net. The port now keeps its net and the sinks move to ``scan_en_tree_trunk``;
placement and routing came out the same. Two inputs of the tree's second level
hung on one 10-load net across half the die; the ECO now lifts the case
analysis on scan_en and puts a buffer halfway along each tree net whose loads
exceed 280 ps at SS (one net: 372 ps at the far load in the flow's own
extraction). The shift hold miss came from the extraction: sign-off put the
mean scan_clk arrival, from which the scan inputs count, 4.5 ps earlier and
the first flop of the chain 4.7 ps later than the flow's; each chain's first
scan input now gets one more buffer (about 15 ps at FF) on a path bounded to
400 ps in mode func and 3 ns in mode shift.

Results
-------

Flow figures from ``build/final.rpt`` and ``make measure`` on ``build/final.odb``:

=================================== ============ ============
Figure                              route-06     route-08
=================================== ============ ============
Cells                               118,206      117,513
Setup at SS, clk_core               +20.3        +20.0
Setup at SS, clk_csr / clk_fab      +97.6 / +15.0 +62.5 / +6.9
Hold at FF, mode func               +4.0         +5.8
Hold at FF, mode shift              met          +6.2
clk_core insertion and skew at SS   325.8, 49.7  350.0, 55.0
clk_fab insertion and skew at SS    298.1, 15.2  315.7, 19.9
clk_csr skew at SS                  8.0          4.9
SRAM clock pins (offset -60 ps)     9.5 ps       -72.0 to -52.6 ps, 12.0 ps
Loop flops (offset -10 ps)          9.7 ps       -16.1 to -2.7 ps, 7.3 ps
Hold buffers                        4.93%        4.88% (10,289)
SLVT share                          9.70%        8.46%
Router violations                   0            0 (also after the ECO)
Scan shift, 16 chains               pass         pass (final netlist)
Equivalence to the RTL              no answer    equivalent, 27 s
=================================== ============ ============

Sign-off
--------

The whole run ``signoff run signoff/pfe.toml -j 4 --record`` on the final
files (93 minutes) ended::

    SIGNOFF FAIL pfe (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, design, structure, grid, equiv,
placement, crossings, lvs, rtl, bench, coverage (lines 99.7%, branches 98.6%),
parasitics, slack (36 of 36; setup 6.8 ps, hold 2.0 ps), corners, macros,
power (293 mW), ir (VDD 2.89%, VSS 2.59%), routing, gatesim, exceptions,
constrained, clocks, sdc, mutants (28 of 30, control 17 of 20), drc (0
violations in the 196 windows drawn) and goals. ``--record`` wrote the 17
figures to runs/signoff.csv. The one miss::

    FAIL  electrical   9 of 13 items passed, 1416 s
            fail slew/func/SS: 2 pins over; worst scan_en_tree_l2_3/A 0.3638 ns (at most 0.32), scan_en_tree_l2_0/A 0.3346 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst scan_en_tree_l2_3/A 0.327 ns (at most 0.32)

Both pins hang on the net of the ECO's repeater, which drives five of the ten
second-level buffers that one third-level buffer fed across half the die.
signoff/pending lists it (the run had the list empty, so it reads FAIL, not
OPEN).

Trials after the run, not adopted
---------------------------------

- One repeater per far load, each halfway from the driver: the flow's
  extraction read 382 ps at a repeater's input and 390 ps at another
  second-level input, worse than before.
- Double width and spacing on the upper tree nets (``create_ndr``,
  ``assign_ndr``) and on the repeater's net: the two pins read 366 and 339 ps
  in the flow's extraction, as before (a first reading of 259 ps had left the
  repeater's net out of the list of pins measured).

The cause is the tree's shape: its third level has two buffers for twelve
second-level buffers spread over the die. The next step is a tree with a
smaller fanout at the upper levels, built after global placement, which needs
the flow from the placement again.
