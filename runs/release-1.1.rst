release-1.1: make signoff from a clean checkout, and the release run
====================================================================

Release 1.1 of Ecossaise-PFE is the layout of route-12 with the new parity
pipeline, built and judged from a clean checkout of commit ``75f7e86`` with
``build/`` an empty folder, at 8 threads for the flow and ``-j 4`` for sign-off.
``make signoff`` ran once, with ``--record``; then ``signoff run signoff/pfe.toml
--release`` ran on the same files, judging the figures against the record that the
first run wrote. The flow from the empty folder gave the same final report as
route-12 line for line.

make signoff
------------

::

    signoff-all: results
      sign-off      PASS  SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0, build/signoff-all/signoff.log)
      measure       PASS  build/signoff-all/measure.log
      scan-shift    PASS  build/signoff-all/scan-shift.log
      equiv         FAIL  exit 2, build/signoff-all/equiv.log
      handoff       PASS  build/signoff-all/handoff.log
    signoff-all: FAIL

The verdict line of the sign-off part::

    SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off took 103 minutes. runs/signoff.csv holds the 17 figures that it recorded.
The N/A reasons: the configuration freezes nothing, the kit has no antenna rules, no
view is listed under rebuilt, no macro is a hardened block, no fault is listed, and
the record was written, not compared.

``make signoff`` failed as a whole, on its equivalence part. The equivalence checker
found no relation between the registers of the final netlist and the RTL within its
budget of 1800 s, and ended without an answer (exit 2)::

    diagnosis: registers without partner (none found): golden _13846_[0], golden _13846_[1], golden _13846_[2]
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1426 s;
      no-proof no relation between the registers was found; the reset leaves registers unset, so it may hold
      with unset_registers: chosen_after_reset

``_13846_`` is ``u_parity.seen_row``, whose three low bits synthesis drops because
the hold rule compares the row with 504 only. Release 1.0's netlist was proved in
about 20 s under the same job. The new ring's 3,072 data flops have no reset, and the
job lets no register without a reset power up as any value.

The job was run again outside the flow on the same inputs (4 to 6 threads, 1800 s
each): with ``unset_registers: chosen_after_reset`` it again found no relation
(exit 2 at 1488 s); in mode settled it reported runs in which paired registers
differed without any output showing it, with 2,406 registers of the RTL left
unknown (exit 2); in mode reset with ``unset_registers: unseen`` it showed the
parity macro's write enable taking a power-up value in the first frame, before the
reset has passed the synchronizers, which that setting does not allow (exit 1, a
difference of the setting, not of the designs). A last run with ``golden_x: dont_care`` proved
the netlist equal in about 70 s, which shows the cause: the parity unit reads its
ring's pair address and page-2 flag at ``read_ptr``, and a ring of six entries
indexed with three bits gives the RTL reference an x at indices 6 and 7, which the
register never takes. The checker takes that x as a free value unless told
otherwise, and so finds no relation; release 1.0 had met the same fault at its
``read_index`` and mended it with a decode (commit ``ba3d436``). The project does
not accept a proof with an x setting, so the item stays open in signoff/pending
until the RTL reads both fields through a decode and the result is laid out and
signed off again.

Worst paths of the slack check
------------------------------

The worst setup path of each group at SS in mode func, and the worst hold path of
each clock at FF in each mode (sign-off's ``timing/MODE/CORNER`` reports, in ns)::

    [func SS setup, path delay]

    Startpoint: scan_in[9] (input port)
    Endpoint: u_extent.open_lba[2]$_DFFE_PP_
    Path Group: path delay
                                      0.3845   data arrival time
                                      0.3917   data required time
                                      0.0073   slack (MET)

    [func SS setup, clk_core]

    Startpoint: u_extent.command_lba[26]$_DFF_P_
    Endpoint: u_extent.open_lba[10]$_DFFE_PP_
    Path Group: clk_core
                                      0.9667   data arrival time
                                      0.9916   data required time
                                      0.0249   slack (MET)

    [func SS setup, clk_csr]

    Startpoint: csr_awvalid (input port clocked by clk_csr)
    Endpoint: u_csr.start_tgl$_DFFE_PP_
    Path Group: clk_csr
                                      1.4962   data arrival time
                                      1.6201   data required time
                                      0.1240   slack (MET)

    [func SS setup, clk_fab]

    Startpoint: rr_in_data[226] (input port clocked by clk_fab)
    Endpoint: u_passthru.stage1_data[226]$_DFF_P_
    Path Group: clk_fab
                                      0.8381   data arrival time
                                      0.8522   data required time
                                      0.0141   slack (MET)

    [func FF hold, clk_core]

    Startpoint: u_fifo.u_sync_rd_ptr.meta[2]$_DFF_P_
    Endpoint: u_fifo.u_sync_rd_ptr.q[2]$_DFF_P_
    Path Group: clk_core
                                      0.2086   data arrival time
                                      0.2028   data required time
                                      0.0058   slack (MET)

    [func FF hold, clk_csr]

    Startpoint: u_csr.csr_rdata[10]$_DFFE_PP_
    Endpoint: u_csr.arready_q$_DFF_P_
    Path Group: clk_csr
                                      0.2046   data arrival time
                                      0.1923   data required time
                                      0.0122   slack (MET)

    [func FF hold, clk_fab]

    Startpoint: u_passthru.stage1_data[253]$_DFF_P_
    Endpoint: u_passthru.stage1_data[273]$_DFF_P_
    Path Group: clk_fab
                                      0.2220   data arrival time
                                      0.2188   data required time
                                      0.0033   slack (MET)

    [shift FF hold, scan_clk]

    Startpoint: u_passthru.stage1_data[253]$_DFF_P_
    Endpoint: u_passthru.stage1_data[273]$_DFF_P_
    Path Group: scan_clk
                                      0.2533   data arrival time
                                      0.2500   data required time
                                      0.0033   slack (MET)

The worst setup path over all is the 400 ps bound from ``scan_in[9]`` to the first
flop of its chain in mode func (+7.3 ps), whose path the repair filled with hold
buffers for mode shift; the worst clock path is in clk_fab, a pass-through input
(+14.1 ps). The worst hold path is a scan input of the first pass-through stage
(+3.3 ps in both modes).

Electrical, IR drop and the rest
--------------------------------

::

    slew/func/SS | 0 pins over; worst rebuffer30410/A 0.2642 ns (at most 0.32)
    capacitance/func/SS | 0 pins over; worst _140610_/Y 13.16 fF (at most 23.04)
    drop/VDD | 1.8706 % (at most 3), 13.1 mV at clkbuf_leaf_2_u_mux_core_clk_out (258.498, 164.43)
    drop/VSS | 1.9881 % (at most 3), 13.9 mV at clkbuf_leaf_2_u_mux_core_clk_out (258.498, 164.7)
    total | 291 mW on the run test=workload, mode func, corner TT
    all | 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
    control | 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    lines | 99.854 % (at least 90), 1372 of 1374 covered
    branches | 98.553 % (at least 90), 613 of 622 covered
    deck | ran 258 rules; markers in .../drc/violations.txt  (196 of the die's 980 windows)
    opens | 0 of 112316 nets open   (lvs)
    rules | 0 violations   (routing)

The power and the drop rest on the SRAMs' typical-only models and are estimates. The
DRC deck ran on 196 of 980 windows, and its 198,483 markers lie in the 14 rules that
stock blocks break too, which sign-off does not judge. The three surviving mutants of
the draw over all code are the parity unit's ``slots_read`` pass term (caught by the
parity unit testbench), the extent ring's ``held == 2'd2`` and a slot's clock enable,
as listed in the verification document.

Own checks on the same database
-------------------------------

====================================== ================================ ======
Check                                  Figure                           Result
====================================== ================================ ======
Insertion clk_core / clk_fab at SS     327.6 / 282.3 ps (limit 380)     pass
Unscheduled skew core / fab / csr, SS  46.6 / 30.8 / 3.9 ps (limit 60)  pass
SRAM clock pins at -60 ps, SS          -68.7 to -50.7 ps, error 9.3     pass
Loop flops at -10 ps, SS               -19.9 to -5.1 ps, error 9.9      pass
Hold buffers                           3.00% (6,037, 502.8 um2)         pass
SLVT cells                             9.43% (10,049 of 106,606)        pass
Outline                                61.51%, aspect 1.274             pass
Unknown control outputs after reset    none                             pass
Scan shift, 16 chains                  0 wrong bits                     pass
Equivalence, final netlist to RTL      no answer in 1800 s (exit 2)     FAIL
Hand-off views read back               GDS, LEF, Liberty SS and FF      pass
====================================== ================================ ======

Before and after
----------------

=================================== ========================== ==========================
Figure (sign-off and own checks)    release-1.0                release-1.1
=================================== ========================== ==========================
Parity read-modify-write turn       6 to 7 cycles (up to 58)   3 cycles in every run
Setup at SS, clk_core / fab / csr   +40.7 / +19.0 / +70.6 ps   +24.9 / +14.1 / +124.0 ps
Worst setup over all                +19.0 ps                   +7.3 ps (scan input bound)
Hold at FF, func / shift            +3.2 / +3.2 ps             +3.3 / +3.3 ps
Insertion clk_core / clk_fab        313.5 / 296.7 ps           327.6 / 282.3 ps
Skew core / fab / csr               44.4 / 30.0 / 8.1 ps       46.6 / 30.8 / 3.9 ps
SRAM / loop group error at SS       8.3 / 6.4 ps               9.3 / 9.9 ps
Hold buffers                        5.23%                      3.00%
SLVT share                          12.76%                     9.43%
Cells after routing                 118,356                    106,606
Starting utilization                61.69%                     61.51%
IR drop VDD / VSS                   1.77% / 2.18%              1.87% / 1.99%
Worst slew                          266 ps                     264 ps
Power at TT on the workload         294.2 mW                   291.0 mW
Sustained intake                    38.381 GB/s                38.39 GB/s
Mutants all / control               28 of 30 / 17 of 20        27 of 30 / 17 of 20
Coverage lines / branches           99.7% / 98.6%              99.9% / 98.6%
Equivalence (own)                   proved, about 20 s         no answer in 1800 s
=================================== ========================== ==========================

Release run
-----------

``signoff run signoff/pfe.toml --release -j 4 --out build/signoff-release`` on the
same checkout and files, after the run above had written runs/signoff.csv, took 119
minutes (it shared the machine with the equivalence runs above) and ended::

    PASS  mutants      2 of 2 items passed, 6853 s
    PASS  drc          3 of 3 items passed, 7120 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure lay within the record's bounds. The project's own equivalence item is
not one of sign-off's and stays open in signoff/pending.

