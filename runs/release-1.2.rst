release-1.2: make signoff from a clean checkout, and the release run
====================================================================

Release 1.2 of Ecossaise-PFE is the layout of the decoded parity read (RTL of
commit ``db0438b``) with the flow of commits ``65eb5f9`` and ``c9f73bc``, built and
judged from a clean checkout of commit ``c9f73bc`` with ``build/`` an empty folder,
at 8 threads for the flow and ``-j 4`` for sign-off. ``make signoff`` ran once, with
``--record``; then ``signoff run signoff/pfe.toml --release`` ran on the same files.

A first attempt, from a clean checkout of ``2754d1b`` (the flow of ``65eb5f9``),
laid out the same design as route-15 and read two misses in sign-off's electrical
and slack checks::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_mux_fab.u_mux/A2 0.3718 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.000594 ns (at least 0), rr_in_data[361] to u_passthru.stage1_data[361]$_DFF_P_/D; 2 of 52371 endpoints miss, by 0.000791 ns in all

Its other parts passed (measure, scan shift, equivalence in 23 s, hand-off). Its
sign-off process was then stopped by the machine's memory limit, since the next
flow ran beside it, after 21 of its checks had passed and before routing, clocks,
gate simulation, mutants and DRC had run. Commit ``c9f73bc`` mended both misses in
the ECO stage (runs/route-13.rst gives the stage's first version): hold buffers now
come out of register inputs that keep under 25 ps of setup in the flow's timing
(sign-off read these inputs about 11 ps worse), and a buffer that drives a clock
mux's select input from afar becomes a BUFx12f, since both modes hold test_mode
constant and no repair sees the edge on those nets. On the same routed database
sign-off's slack and electrical checks then passed, and the release checkout was
taken.

Flow
----

The flow from the empty folder gave route-15's figures up to routing, line for
line, and then::

    eco: select u_mux_fab.u_mux/A2 driven by load_slew49711 150.7 um away, BUFx2_ASAP7_75t_R to BUFx12f_ASAP7_75t_R
    eco: 340 hold buffers taken out
    final: func  slow clk_core  setup worst    11.9 ps
    final: func  slow clk_fab   setup worst    23.4 ps
    final: func  fast clk_core  hold  worst     8.2 ps
    final: clock clk_core  slow 22095 registers, insertion 281.2 to 320.6 ps, mean 296.3 ps, skew 39.5 ps
    final: cells 110075, cell area 17063.4 um2, SLVT 8.9%, hold buffers 10282 with 825.4 um2 (4.84% of cell area)

make signoff
------------

::

    signoff-all: results
      sign-off      PASS  SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0, build/signoff-all/signoff.log)
      measure       PASS  build/signoff-all/measure.log
      scan-shift    PASS  build/signoff-all/scan-shift.log
      equiv         PASS  build/signoff-all/equiv.log
      handoff       PASS  build/signoff-all/handoff.log
    signoff-all: PASS

The verdict line of the sign-off part::

    SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off took 102 minutes. runs/signoff.csv holds the 17 figures that it recorded.
The N/A reasons: the configuration freezes nothing, the kit has no antenna rules, no
view is listed under rebuilt, no macro is a hardened block, no fault is listed, and
the record was written, not compared. The equivalence part proved the final netlist
equal to the RTL with no x setting::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    equiv: equivalent (exit 0) after 30 s

Worst paths of the slack check
------------------------------

The worst setup path of each group at SS in mode func, and the worst hold path of
each clock at FF in each mode (sign-off's ``timing/MODE/CORNER`` reports, in ns)::

    [func SS setup, path delay]

    Startpoint: scan_in[0] (input port)
    Endpoint: u_passthru.stage1_data[207]$_DFF_P_
    Path Group: path delay
                                      0.3552   data arrival time
                                      0.3900   data required time
                                      0.0347   slack (MET)

    [func SS setup, clk_core]

    Startpoint: g_slot[0].u_slot.u_ram_even.u_macro
    Endpoint: u_gather.chain_a[123]$_DFF_P_
    Path Group: clk_core
                                      0.9320   data arrival time
                                      0.9545   data required time
                                      0.0224   slack (MET)

    [func SS setup, clk_csr]

    Startpoint: csr_araddr[6] (input port clocked by clk_csr)
    Endpoint: u_csr.csr_rdata[24]$_DFFE_PP_
    Path Group: clk_csr
                                      1.5315   data arrival time
                                      1.6383   data required time
                                      0.1068   slack (MET)

    [func SS setup, clk_fab]

    Startpoint: rr_in_data[144] (input port clocked by clk_fab)
    Endpoint: u_passthru.stage1_data[144]$_DFF_P_
    Path Group: clk_fab
                                      0.8519   data arrival time
                                      0.8676   data required time
                                      0.0157   slack (MET)

    [func FF hold, clk_core]

    Startpoint: g_slot[4].u_slot.part[44]$_DFFE_PP_
    Endpoint: g_slot[4].u_slot.part[42]$_DFFE_PP_
    Path Group: clk_core
                                      0.2226   data arrival time
                                      0.2147   data required time
                                      0.0078   slack (MET)

    [func FF hold, clk_csr]

    Startpoint: u_csr.order0[5]$_DFFE_PP_
    Endpoint: u_csr.order0[6]$_DFFE_PP_
    Path Group: clk_csr
                                      0.2065   data arrival time
                                      0.1965   data required time
                                      0.0100   slack (MET)

    [func FF hold, clk_fab]

    Startpoint: u_passthru.stage2_data[331]$_DFF_P_
    Endpoint: u_passthru.stage2_data[332]$_DFF_P_
    Path Group: clk_fab
                                      0.2135   data arrival time
                                      0.2044   data required time
                                      0.0092   slack (MET)

    [shift FF hold, scan_clk]

    Startpoint: g_slot[4].u_slot.part[44]$_DFFE_PP_
    Endpoint: g_slot[4].u_slot.part[42]$_DFFE_PP_
    Path Group: scan_clk
                                      0.2493   data arrival time
                                      0.2414   data required time
                                      0.0078   slack (MET)

The worst clock setup path is in clk_fab, a pass-through input (+15.7 ps); clk_core's
is an SRAM read into the gather chain (+22.4 ps). The 400 ps bound of the scan
inputs keeps +34.7 ps. The worst hold path is a scan shift path inside slot 4
(+7.8 ps in both modes).

Electrical, IR drop and the rest
--------------------------------

::

    slew/func/SS | 0 pins over; worst _097872_/Y 0.2675 ns (at most 0.32)
    capacitance/func/SS | 0 pins over; worst _121495_/Y 14.24 fF (at most 23.04)
    drop/VDD | 1.8584 % (at most 3), 13 mV at sram_clock_1325822 (258.498, 86.13)
    drop/VSS | 2.0464 % (at most 3), 14.3 mV at clkbuf_3_3_0_u_mux_core_clk_out (322.11, 116.1)
    total | 292.7 mW on the run test=workload, mode func, corner TT
    all | 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
    control | 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    lines | 99.855 % (at least 90), 1379 of 1381 covered
    branches | 98.558 % (at least 90), 615 of 624 covered
    deck | ran 258 rules (196 of the die's 980 windows)
    opens | 0 of 115827 nets open   (lvs)
    rules | 0 violations   (routing)

The power and the drop rest on the SRAMs' typical-only models and are estimates. The
DRC deck ran on 196 of 980 windows, and its 195,407 markers lie in the 14 rules that
stock blocks break too, which sign-off does not judge. The six surviving mutants are
those of release 1.1, listed in the verification document.

Own checks on the same database
-------------------------------

====================================== ================================ ======
Check                                  Figure                           Result
====================================== ================================ ======
Insertion clk_core / clk_fab at SS     320.6 / 301.5 ps (limit 380)     pass
Unscheduled skew core / fab / csr, SS  39.5 / 23.2 / 16.8 ps (limit 60) pass
SRAM clock pins at -60 ps, SS          -68.9 to -54.3 ps, error 8.9     pass
Loop flops at -10 ps, SS               -9.5 to -6.3 ps, error 3.7       pass
Hold buffers                           4.84% (10,282, 825.4 um2)        pass
SLVT cells                             8.87% (9,759 of 110,075)         pass
Outline                                61.47%, aspect 1.274             pass
Unknown control outputs after reset    none                             pass
Scan shift, 16 chains                  0 wrong bits                     pass
Equivalence, final netlist to RTL      equivalent, 30 s                 pass
Hand-off views read back               GDS, LEF, Liberty SS and FF      pass
====================================== ================================ ======

The netlist starts global placement at 61.47% (61.69% at the freeze, 61.51% for
release 1.1), inside the outline check's band. Synthesized alone with the flow's
script, the parity unit has 19,961 cells and 5,158 flops (release 1.1: 20,090 and
5,158).

Before and after
----------------

=================================== ========================== ==========================
Figure (sign-off and own checks)    release-1.1                release-1.2
=================================== ========================== ==========================
Equivalence of the final netlist    no answer in 1800 s        equivalent in 30 s
Setup at SS, core / fab / csr       +24.9 / +14.1 / +124.0 ps  +22.4 / +15.7 / +106.8 ps
Bounded paths at SS                 +7.3 ps                    +34.7 ps
Hold at FF, func / shift            +3.3 / +3.3 ps             +7.8 / +7.8 ps
Insertion clk_core / clk_fab        327.6 / 282.3 ps           320.6 / 301.5 ps
Skew clk_core / clk_fab / clk_csr   46.6 / 30.8 / 3.9 ps       39.5 / 23.2 / 16.8 ps
SRAM group / loop group, error      9.3 / 9.9 ps               8.9 / 3.7 ps
Hold buffers                        3.00% (6,037)              4.84% (10,282)
SLVT share                          9.43%                      8.87%
Cells after routing                 106,606                    110,075
Starting utilization                61.51%                     61.47%
IR drop VDD / VSS                   1.87% / 1.99%              1.86% / 2.05%
Worst slew, capacitance             264 ps, 13.2 fF            268 ps, 14.2 fF
Power at TT                         291.0 mW                   292.7 mW
Parity turn                         3 cycles                   3 cycles
=================================== ========================== ==========================

Release run
-----------

``signoff run signoff/pfe.toml --release -j 6`` ran on the same files once the
record had been written, and took 78 minutes::

    PASS  drc          3 of 3 items passed, 4580 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with runs/signoff.csv as the first run
wrote it.
