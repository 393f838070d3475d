release-1.0: make signoff from a clean checkout, and the release run
====================================================================

The release of Ecossaise-PFE 1.0 is the layout of route-11, built and judged
from a clean checkout of commit f3e1e60 with ``build/`` an empty folder, at 8
threads for the flow and ``-j 4`` for sign-off. ``make signoff`` ran once (its
flow from the empty folder in a first call whose sign-off part stopped at once,
because ``--record`` and ``--release`` were given together, which sign-off
refuses; the second call found every stage built and ran the parts). Then
``signoff run signoff/pfe.toml --release`` ran on the same files, judging the
figures against the record that the first run wrote.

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

It took 90 minutes. runs/signoff.csv holds the 17 figures that it recorded.
The N/A reasons: the configuration freezes nothing, the kit has no antenna
rules, no view is listed under rebuilt, no macro is a hardened block, no fault
is listed, and the record was written, not compared.

Worst paths of the slack check
------------------------------

The worst setup path of each clock at SS in mode func, and the worst hold path
of each clock at FF in each mode (sign-off's ``timing/MODE/CORNER`` reports, in
ns)::

    [func SS setup, clk_core]

    Startpoint: u_fill.mode[2]$_DFFE_PP_
    Endpoint: u_fill.mode[0]$_DFFE_PP_
    Path Group: clk_core
                                            0.9461   data arrival time
                                            0.9869   data required time
                                            0.0407   slack (MET)

    [func SS setup, clk_csr]

    Startpoint: u_rst_csr.rst$_DFF_P_
    Endpoint: csr_rvalid (output port clocked by clk_csr)
    Path Group: clk_csr
                                            0.8228   data arrival time
                                            0.8934   data required time
                                            0.0706   slack (MET)

    [func SS setup, clk_fab]

    Startpoint: rr_in_data[196] (input port clocked by clk_fab)
    Endpoint: u_passthru.stage1_data[196]$_DFF_P_
    Path Group: clk_fab
                                            0.8166   data arrival time
                                            0.8356   data required time
                                            0.0190   slack (MET)

    [func FF hold, clk_core]

    Startpoint: u_funnel.s0_data[74]$_DFF_P_
    Endpoint: u_funnel.s0_data[45]$_DFF_P_
    Path Group: clk_core
                                            0.2237   data arrival time
                                            0.2158   data required time
                                            0.0078   slack (MET)

    [func FF hold, clk_csr]

    Startpoint: csr_awaddr[3] (input port clocked by clk_csr)
    Endpoint: u_csr.aw_word_held[1]$_DFFE_PP_
    Path Group: clk_csr
                                            0.2089   data arrival time
                                            0.2026   data required time
                                            0.0062   slack (MET)

    [func FF hold, clk_fab]

    Startpoint: u_rst_fab_core.stage1$_DFF_P_
    Endpoint: u_rst_fab_core.stage2$_DFF_P_
    Path Group: clk_fab
                                            0.2406   data arrival time
                                            0.2374   data required time
                                            0.0032   slack (MET)

    [shift FF hold, scan_clk]

    Startpoint: u_rst_fab_core.stage1$_DFF_P_
    Endpoint: u_rst_fab_core.stage2$_DFF_P_
    Path Group: scan_clk
                                            0.2556   data arrival time
                                            0.2525   data required time
                                            0.0032   slack (MET)

The worst setup path over all is a pass-through input (``rr_in_data[196]``,
+19.0 ps); the worst hold path is the data input of the fab reset
synchronizer's second stage (+3.2 ps), where the ECO's two delay buffers stand.

Electrical, IR drop and the rest
--------------------------------

::

    slew/func/SS | 0 pins over; worst u_mux_fab.u_mux/A2 0.266 ns (at most 0.32)
    capacitance/func/SS | 0 pins over; worst _144343_/Y 12.41 fF (at most 23.04)
    drop/VDD | 1.7726 % (at most 3), 12.4 mV at clkbuf_3_2__f_u_mux_fab_clk_out (64.746, 271.35)
    drop/VSS | 2.1839 % (at most 3), 15.3 mV at clkbuf_3_2__f_u_mux_fab_clk_out (64.746, 271.08)
    total | 294.2 mW on the run test=workload, mode func, corner TT
    all | 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside)
    control | 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    lines | 99.658 % (at least 90), 1458 of 1463 covered
    branches | 98.574 % (at least 90), 622 of 631 covered
    deck | ran 258 rules; markers in .../drc/violations.txt  (196 of the die's 980 windows)
    opens | 0 of 127068 nets open   (lvs)
    rules | 0 violations   (routing)

The power and the drop rest on the SRAMs' typical-only models and are
estimates. The DRC deck ran on 196 of 980 windows, and its 196,666 markers lie
in 14 rules that stock blocks break too, which sign-off does not judge.

Own checks on the same database
-------------------------------

====================================== ================================ ======
Check                                  Figure                           Result
====================================== ================================ ======
Insertion clk_core / clk_fab at SS     313.5 / 296.7 ps (limit 380)     pass
Unscheduled skew core / fab / csr, SS  44.4 / 30.0 / 8.1 ps (limit 60)  pass
SRAM clock pins at -60 ps, SS          -67.6 to -51.7 ps, error 8.3     pass
Loop flops at -10 ps, SS               -16.4 to -7.5 ps, error 6.4      pass
Hold buffers                           5.23% (10,955, 919.3 um2)        pass
SLVT cells                             12.76% (15,108 of 118,356)       pass
Outline                                61.69%, aspect 1.274             pass
Unknown control outputs after reset    none                             pass
Scan shift, 16 chains                  0 wrong bits                     pass
Equivalence, final netlist to RTL      equivalent, no x setting         pass
Hand-off views read back               GDS, LEF, Liberty SS and FF      pass
====================================== ================================ ======

Release run
-----------

``signoff run signoff/pfe.toml --release -j 4 --out build/signoff-release`` on
the same checkout and files, after the run above had written runs/signoff.csv,
took 91 minutes and ended::

    PASS  mutants      2 of 2 items passed, 5210 s
    PASS  drc          3 of 3 items passed, 5447 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure lay within the record's bounds, and no item was open.
