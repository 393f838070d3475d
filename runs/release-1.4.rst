release-1.4: make signoff from a clean checkout, and the release run
====================================================================

Release 1.4 of Ecossaise-PFE is the layout of the RTL of commit ``a6dd387``: a
``pfail_req`` level held through a ``clk_core`` reset starts no flush, and no event
toggle to ``clk_csr`` changes twice within one ``clk_csr`` cycle. The two mends are
one change of the netlist, laid out from synthesis with the frozen outline by the flow
of commits ``50b56ec`` and ``9cf5f70`` (runs/route-18.rst), and built and judged from
a clean checkout of commit ``9cf5f70`` with ``build/`` an empty folder, at 8 threads
for the flow.

First attempt
-------------

A clean checkout of ``6ff0c5a`` (the flow of route-20) passed ``make signoff`` as a
whole in 62 minutes (sign-off PASS with 28 checks, setup at SS +20.0 / +18.7 / +64.6 ps,
hold at FF +5.1 ps, IR drop 2.21% / 2.47%, power 295.0 mW), but the floorplan check of
``make test`` failed on its placed design: one parity register stood 0.9 um over
channel A's east edge. Its release run was stopped. Commit ``9cf5f70`` mended the
placement and the weak-driver path that the mend uncovered (route-21 and route-22 in
runs/route-18.rst).

Flow
----

The flow from the empty folder gave route-22's figures line for line::

    channel strays: u_parity.parity_done$_DFF_P_ from 91.908 184.950 to 88.668 184.140
    eco: sram_clock   farthest pin 9.3 ps from its offset at slow, on the extracted routing
    eco: 8 long wires to repeat
    final: func  slow clk_core  setup worst     7.1 ps, total        0.0 ps,     0 failing endpoints
    final: func  slow clk_fab   setup worst     6.5 ps, total        0.0 ps,     0 failing endpoints
    final: func  fast clk_core  hold  worst     7.4 ps, total        0.0 ps,     0 failing endpoints
    final: clock clk_core  slow 22098 registers, insertion 247.9 to 285.3 ps, mean 268.9 ps, skew 37.4 ps
    final: cells 109274, cell area 17125.6 um2, SLVT 17.4%, hold buffers 6949 with 573.3 um2 (3.35% of cell area)

The netlist starts global placement at 61.53% (the outline check's band is 61% to 63%).

make signoff
------------

``make signoff SIGNOFF_COMMAND="signoff run signoff/pfe.toml -j 6 --record"`` (the
Makefile's command at ``-j 6`` in place of 4), 49 minutes in all::

    signoff-all: results
      sign-off      PASS  SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0, build/signoff-all/signoff.log)
      measure       PASS  build/signoff-all/measure.log
      scan-shift    PASS  build/signoff-all/scan-shift.log
      equiv         PASS  build/signoff-all/equiv.log
      handoff       PASS  build/signoff-all/handoff.log
    signoff-all: PASS

runs/signoff.csv holds the 17 figures that it recorded. The N/A reasons: the
configuration freezes nothing, the kit has no antenna rules, no view is listed under
rebuilt, no macro is a hardened block, no fault is listed, and the record was written,
not compared. The equivalence part proved the final netlist equal to the RTL with no x
setting in 12 s. The floorplan and placement checks of ``make test`` pass on its
placed design (every register of the three channel units in channel A).

Release run
-----------

``signoff run signoff/pfe.toml --release -j 8`` on the files of the same checkout
(its kept ``build/``, and runs/signoff.csv as ``--record`` wrote it), from the start,
35 minutes::

    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.002459 hold_slack_ns=0.007234 ... power_mw=296.09 ...
    SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of the make signoff run.

Worst paths of the slack check
------------------------------

The worst setup path of each clock at SS in mode func, and the worst hold paths at FF
(sign-off's ``timing/MODE/CORNER`` reports, in ns)::

    [func SS setup]
    Startpoint: u_gather.e_first$_DFFE_PP_
    Endpoint: u_gather.u_crc.part[27]$_DFF_P_
    Path Group: clk_core
                                            0.0185   slack (MET)
    Startpoint: rr_in_data[127] (input port clocked by clk_fab)
    Endpoint: u_passthru.stage1_data[127]$_DFF_P_
    Path Group: clk_fab
                                            0.0025   slack (MET)
    Startpoint: u_rst_core.rst$_DFF_P_
    Endpoint: u_csr.status_order_err$_DFF_P_
    Path Group: clk_csr
                                            0.1190   slack (MET)

    [func FF hold]
    Startpoint: u_fifo.u_sync_rd_ptr.meta[0]$_DFF_P_
    Endpoint: u_fifo.u_sync_rd_ptr.q[0]$_DFF_P_
    Path Group: clk_core
                                            0.0072   slack (MET)
    Startpoint: u_passthru.stage2_data[228]$_DFF_P_
    Endpoint: u_passthru.stage2_data[102]$_DFF_P_
    Path Group: clk_fab
                                            0.0102   slack (MET)

Release 1.3 and release 1.4
---------------------------

=========================================== ======================== ========================
Figure (sign-off unless named)              release 1.3              release 1.4
=========================================== ======================== ========================
setup at SS, clk_core / clk_fab / clk_csr   +43.2 / +18.9 / +75.6 ps +18.5 / +2.5 / +119.0 ps
bounded paths at SS                         +66.6 ps                 +84.3 ps
hold at FF, mode func / mode shift          +8.1 / +8.1 ps           +7.2 / +7.2 ps
insertion, clk_core / clk_fab (own check)   302.1 / 284.2 ps         285.3 / 268.0 ps
skew, clk_core / clk_fab / clk_csr (own)    33.6 / 23.8 / 11.9 ps    37.4 / 15.8 / 7.8 ps
SRAM group / loop group from schedule (own) 9.0 / 9.0 ps             9.4 / 9.9 ps
clock slew at TT                            48.2 ps                  55.8 ps
hold buffers (own)                          4.35%                    3.35%
SLVT cells (own)                            10.04%                   17.44%
cells                                       110,480                  109,274
starting utilization                        61.47%                   61.53%
IR drop, VDD / VSS                          1.91 / 1.84%             2.06 / 2.10%
worst slew, capacitance                     246 ps, 9.75 fF          265 ps, 14.49 fF
power at TT on the workload (estimate)      295.8 mW                 296.1 mW
wire length                                 1,756,079 um             1,816,270 um
mutants, all / control                      27 of 30, 17 of 20       27 of 30, 17 of 20
coverage, lines / branches                  99.855 / 98.558%         99.854 / 98.539%
DRC markers in stock rules, 196 windows     203,304 in 15 rules      203,419 in 13 rules
=========================================== ======================== ========================

Setup at clk_fab keeps 2.5 ps, at a pass-through input whose port budget counts from
the mean ``clk_fab`` arrival while its register's clock comes earlier, and hold at FF
keeps 7.2 ps in a synchronizer of the egress FIFO. Both pass. The clock slew at TT
rose to 55.8 ps of the 60 ps limit, at an egress FIFO register. The IR drop rose by
0.15 and 0.26 points and stays under the 3% limit.
