release-1.3: make signoff from a clean checkout
===============================================

Release 1.3 of Ecossaise-PFE is the layout of the decoded parity read (RTL of
commit ``db0438b``, as release 1.2) with slots 0 and 1 and the parity unit held in
the channel of column pair A, by the flow of commits ``a68f788``, ``17b95b6`` and
``04b068e`` (runs/route-16.rst). It was built and judged from a clean checkout of
commit ``04b068e`` with ``build/`` an empty folder, at 8 threads for the flow.

First attempt
-------------

``make signoff`` on a clean checkout of ``df7ce08`` (sign-off at ``-j 4``) rebuilt
route-16 line for line. Every own part passed (measurements, scan shift,
equivalence in 22 s, hand-off), and sign-off failed one check::

    SIGNOFF FAIL pfe (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/TT: 86.661 ps (at most 60), u_fill.row[8]$_DFFE_PP_/CLK; 23 of 24183 pins over
    fail slew/shift/TT: 86.661 ps (at most 60), u_fill.row[8]$_DFFE_PP_/CLK; 23 of 24183 pins over

The 23 pins are the fill pointer's loop flops, at the end of a 70 um wire from
their schedule buffer's tree net. Commit ``04b068e`` mended it (route-17 in
runs/route-16.rst). The attempt's other figures: setup at SS +28.9 / +18.0 /
+77.7 ps (core / fab / csr), bounded paths +29.0 ps, hold at FF +7.3 ps in both
modes, IR drop 1.81% / 1.77%, power 296.2 mW, worst slew 254 ps, DRC 202,456
markers in the 14 stock rules on 196 of 980 windows.

Flow
----

The flow from the empty folder gave route-17's figures line for line::

    post global placement: channel A region released, 24882 members placed
    eco: 5 long wires to repeat
    final: func  slow clk_core  setup worst    32.7 ps, total        0.0 ps,     0 failing endpoints
    final: func  fast clk_core  hold  worst     8.4 ps, total        0.0 ps,     0 failing endpoints
    final: clock clk_core  slow 22095 registers, insertion 268.4 to 302.1 ps, mean 283.8 ps, skew 33.6 ps
    final: cells 110480, cell area 17125.1 um2, SLVT 10.0%, hold buffers 9353 with 744.8 um2 (4.35% of cell area)

make signoff
------------

``make signoff SIGNOFF_COMMAND="signoff run signoff/pfe.toml -j 6 --record"`` (the
Makefile's command at ``-j 6`` in place of 4)::

    signoff-all: results
      sign-off      PASS  SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0, build/signoff-all/signoff.log)
      measure       PASS  build/signoff-all/measure.log
      scan-shift    PASS  build/signoff-all/scan-shift.log
      equiv         PASS  build/signoff-all/equiv.log
      handoff       PASS  build/signoff-all/handoff.log
    signoff-all: PASS

Sign-off took 90 minutes. runs/signoff.csv holds the 17 figures that it recorded.
The N/A reasons: the configuration freezes nothing, the kit has no antenna rules, no
view is listed under rebuilt, no macro is a hardened block, no fault is listed, and
the record was written, not compared. The equivalence part proved the final netlist
equal to the RTL with no x setting in 27 s.

Worst paths of the slack check
------------------------------

The worst setup path of each group at SS in mode func, and the worst hold path of
each clock at FF in each mode (sign-off's ``timing/MODE/CORNER`` reports, in ns)::

    [func SS setup, path delay]

    Startpoint: scan_in[4] (input port)
    Endpoint: u_parity.entry_data[4][404]$_DFFE_PP_
    Path Group: path delay
                                            0.3225   data arrival time
                                            0.3891   data required time
                                            0.0666   slack (MET)

    [func SS setup, clk_core]

    Startpoint: g_slot[0].u_slot.u_ram_even.u_macro
    Endpoint: u_gather.chain_a[147]$_DFF_P_
    Path Group: clk_core
                                            0.8896   data arrival time
                                            0.9328   data required time
                                            0.0432   slack (MET)

    [func SS setup, clk_csr]

    Startpoint: u_rst_csr.rst$_DFF_P_
    Endpoint: csr_rvalid (output port clocked by clk_csr)
    Path Group: clk_csr
                                            0.8203   data arrival time
                                            0.8960   data required time
                                            0.0756   slack (MET)

    [func SS setup, clk_fab]

    Startpoint: rr_in_data[184] (input port clocked by clk_fab)
    Endpoint: u_passthru.stage1_data[184]$_DFF_P_
    Path Group: clk_fab
                                            0.7922   data arrival time
                                            0.8110   data required time
                                            0.0189   slack (MET)

    [func FF hold, clk_core]

    Startpoint: u_fifo.entry_data[2][430]$_DFFE_PP_
    Endpoint: u_fifo.entry_data[7][438]$_DFFE_PP_
    Path Group: clk_core
                                            0.2074   data arrival time
                                            0.1993   data required time
                                            0.0081   slack (MET)

    [func FF hold, clk_csr]

    Startpoint: u_csr.order0[22]$_DFFE_PP_
    Endpoint: u_csr.w_data_held[28]$_DFFE_PP_
    Path Group: clk_csr
                                            0.1987   data arrival time
                                            0.1875   data required time
                                            0.0112   slack (MET)

    [func FF hold, clk_fab]

    Startpoint: u_passthru.stage2_data[395]$_DFF_P_
    Endpoint: u_passthru.stage2_data[285]$_DFF_P_
    Path Group: clk_fab
                                            0.2080   data arrival time
                                            0.1996   data required time
                                            0.0084   slack (MET)

    [shift FF hold, scan_clk]

    Startpoint: u_fifo.entry_data[2][430]$_DFFE_PP_
    Endpoint: u_fifo.entry_data[7][438]$_DFFE_PP_
    Path Group: scan_clk
                                            0.2297   data arrival time
                                            0.2216   data required time
                                            0.0081   slack (MET)

The worst clock setup path is in clk_fab, a pass-through input (+18.9 ps); clk_core's
is an SRAM read into the gather chain (+43.2 ps), beside the parity write data
(+44.1 ps). The 400 ps bound of the scan inputs keeps +66.6 ps. The worst hold path
lies inside the egress FIFO (+8.1 ps in both modes).

Clocks, electrical, IR drop and the rest
----------------------------------------

::

    slew/func/TT | 48.243 ps (at most 60), u_fill.page[0]$_DFFE_PP_/CLK; 0 of 24183 pins over
    slew/func/SS | 0 pins over; worst _123582_/B1 0.2457 ns (at most 0.32)
    capacitance/func/SS | 0 pins over; worst _133040_/Y 9.751 fF (at most 23.04)
    drop/VDD | 1.9077 % (at most 3), 13.4 mV at clkbuf_3_3_0_u_mux_fab_clk_out (322.11, 179.01)
    drop/VSS | 1.8373 % (at most 3), 12.9 mV at clkbuf_leaf_159_u_mux_core_clk_out (225.234, 19.44)
    total | 295.8 mW on the run test=workload, mode func, corner TT
    all | 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
    control | 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    lines | 99.855 % (at least 90), 1379 of 1381 covered
    branches | 98.558 % (at least 90), 615 of 624 covered
    deck | ran 258 rules (196 of the die's 980 windows)
    opens | 0 of 116215 nets open   (lvs)
    rules | 0 violations   (routing)

The loop flops now read 48.2 ps of clock slew at TT (86.7 ps in the first attempt).
The power and the drop rest on the SRAMs' typical-only models and are estimates. The
DRC deck ran on 196 of 980 windows, and its 203,304 markers lie in 15 rules that
stock blocks break too (14 rules on release 1.2), which sign-off does not judge. The
six surviving mutants are those of release 1.2, listed in the verification document.

Own checks on the same database
-------------------------------

====================================== ================================ ======
Check                                  Figure                           Result
====================================== ================================ ======
Insertion clk_core / clk_fab at SS     302.1 / 284.2 ps (limit 380)     pass
Unscheduled skew core / fab / csr, SS  33.6 / 23.8 / 11.9 ps (limit 60) pass
SRAM clock pins at -60 ps, SS          -69.0 to -55.9 ps, error 9.0     pass
Loop flops at -10 ps, SS               -19.0 to -15.3 ps, error 9.0     pass
Hold buffers                           4.35% (9,353, 744.8 um2)         pass
SLVT cells                             10.04% (11,092 of 110,480)       pass
Outline                                61.47%, aspect 1.274             pass
Channel A units (floorplan check)      5,158 / 1,009 / 1,009 registers  pass
Unknown control outputs after reset    none                             pass
Scan shift, 16 chains                  0 wrong bits                     pass
Equivalence, final netlist to RTL      equivalent, 27 s                 pass
Hand-off views read back               GDS, LEF, Liberty SS and FF      pass
====================================== ================================ ======

Before and after
----------------

=================================== ========================== ==========================
Figure (sign-off and own checks)    release-1.2                release-1.3
=================================== ========================== ==========================
Parity registers in channel A       3,036 of 5,158             5,158 of 5,158
Setup at SS, core / fab / csr       +22.4 / +15.7 / +106.8 ps  +43.2 / +18.9 / +75.6 ps
Bounded paths at SS                 +34.7 ps                   +66.6 ps
Hold at FF, func / shift            +7.8 / +7.8 ps             +8.1 / +8.1 ps
Insertion clk_core / clk_fab        320.6 / 301.5 ps           302.1 / 284.2 ps
Skew clk_core / clk_fab / clk_csr   39.5 / 23.2 / 16.8 ps      33.6 / 23.8 / 11.9 ps
SRAM group / loop group, error      8.9 / 3.7 ps               9.0 / 9.0 ps
Clock slew at TT                    42.0 ps                    48.2 ps
Hold buffers                        4.84% (10,282)             4.35% (9,353)
SLVT share                          8.87%                      10.04%
Cells after routing                 110,075                    110,480
Wire length                         1,670,117 um               1,756,079 um
Starting utilization                61.47%                     61.47%
IR drop VDD / VSS                   1.86% / 2.05%              1.91% / 1.84%
Worst slew, capacitance             268 ps, 14.2 fF            246 ps, 9.8 fF
Power at TT                         292.7 mW                   295.8 mW
Parity turn                         3 cycles                   3 cycles
=================================== ========================== ==========================

Release run
-----------

A first ``signoff run signoff/pfe.toml --release -j 6 --out build/signoff-release``
on the same files was stopped unfinished after 56 minutes by the end of a working
session (19 checks passed, none failed). The files of that clean checkout of
``04b068e`` (its ``build/`` and its runs/signoff.csv as the record wrote it, equal
line for line to the committed one) were kept, and
``signoff run signoff/pfe.toml --release -j 8 --out build/signoff-release`` ran on
them again from the start, in 97 minutes. Excerpt of its output (notes left out)::

    signoff 1.6d: pfe (block, asap7); logs in /var/cache/pfe-rel15/signoff-release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1260 s
    PASS  ir           2 of 2 items passed, 2233 s
    PASS  gatesim      24 of 24 items passed, 2286 s
    PASS  rtl          7 of 7 items passed, 3592 s
    PASS  mutants      2 of 2 items passed, 4087 s
    PASS  drc          3 of 3 items passed, 4142 s
    PASS  exceptions   3 of 3 items passed, 5824 s
    PASS  clocks       16 of 16 items passed, 5827 s
    PASS  constrained  19 of 19 items passed, 5827 s
    PASS  sdc          23 of 23 items passed, 5829 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.018865 hold_slack_ns=0.008117 ... power_mw=295.81 ...
    SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check (size, design, placement, structure, bench, coverage, grid,
crossings, equiv, macros, lvs, parasitics, electrical, corners, power, routing)
passed as well. The record check, which compares the run with runs/signoff.csv,
passed all 19 of its items.
Release 1.3 has both runs.
