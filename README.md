# Ecossaise-PFE

Ecossaise-PFE (`pfe`) is the power-fail flush engine of a computational-storage SSD
controller. On power loss it packs compressed chunks from the compression engine
byte by byte into 16 KiB NAND pages, protects each stripe of six data pages with a
parity page and a map page, and sends the pages to the flash fabric on a 256-bit
egress. It also carries the fabric's 544-bit read-return bus across its outline at
a fixed latency of two cycles. It is one flat level in ASAP7 with 16 SRAM macros,
built for 1.40 GHz at the slow corner.

![Floorplan of pfe](doc/floorplan.png)

The floorplan of the release layout: the SRAMs as grey outlines, standard cells
coloured by unit (a register by the unit in its name, every other logic cell by the
nearest register in the netlist), clock and scan enable trees, fill and tap cells
not drawn. From west to east: the west band (intake, fill pointer, funnel stage 0,
pass-through), the three column pairs with their logic channels, and the east band
(egress FIFO and port, pass-through). `make floorplan-picture` draws it; the routed
view is [doc/layout.png](doc/layout.png) (`make picture`).

## Status

**Signed off.** Release 1.4 is the layout of the RTL of commit `a6dd387`, in which a
`pfail_req` level held through a `clk_core` reset starts no flush and no event toggle
to `clk_csr` changes twice within one `clk_csr` cycle. The two mends are one change of
the netlist, laid out from synthesis with the frozen outline, and the release was built
from a clean checkout of commit `9cf5f70`
with `build/` empty. `make signoff` on it passed as a whole: sign-off gave SIGNOFF PASS
(28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable,
each with its reason), and the measurements, the scan shift simulation through all 16
chains, the equivalence check (the final netlist proved equal to the RTL in 12 s,
with no x setting) and the hand-off views passed (runs/release-1.4.rst). The release
run (`signoff run signoff/pfe.toml --release`) on the same files gave SIGNOFF PASS as
well (29 checks passed, the comparison with runs/signoff.csv among them; frozen,
antenna, rebuilt, levels and faults not applicable). The figures below come from
those runs.

The new netlist placed differently, and release 1.3's flow missed the clock schedule
on it (slot 1's SRAM pins up to 57 ps late, and after the ECO a clock skew of 64.6 ps).
The tree stage now hangs each schedule buffer beside a pin of its tree net, with that
pin's own arrival, where it took the net's box and its driver's arrival, and the ECO
puts an SRAM pin's delay buffer beside the pin, so that the routed wire to it is not
routed again (commit `50b56ec`). A placement step now pulls back a channel A register
that the placement repair pushed over the channel's edge, and the ECO repeats the wire
of a weak driver on a path near a setup miss (commit `9cf5f70`); runs/route-18.rst has
the runs.

Release 1.3 is commit `04b068e` (the same frozen outline with the logic of column pair
A held in its channel, RTL of `db0438b`, runs/release-1.3.rst); its `make signoff` and
release run both gave SIGNOFF PASS. The flow of release 1.4 keeps release 1.3's channel
region, and the floorplan check holds every register of the parity unit and of slots 0
and 1 in channel A.

Release 1.2 is commit `c9f73bc` (layout of the same RTL with every unit placed
freely, runs/release-1.2.rst). It kept release 1.1's parity read-modify-write turn
of 3 cycles and closed release 1.1's open equivalence item.

Release 1.1 is commit `75f7e86` (layout of run route-12, runs/release-1.1.rst); its
equivalence part failed. To rebuild a release, check its commit out into an empty
folder with `build/` empty and run `make signoff`; its record is the runs/signoff.csv
of that commit.

Release 1.0 is commit `f3e1e60` (layout of run route-11, runs/release-1.0.rst). To
rebuild it, check that commit out into an empty folder with `build/` empty and run
`make signoff`; its record is the runs/signoff.csv of that commit.

**RTL freeze:** the RTL was frozen at commit `1a9c004`. The outline at 62% starting
utilization is a core of 344.034 by 270.000 um inside a die of 348.354 by 274.320 um
(aspect 1.274); the netlist started global placement at 61.69%. Four changes followed:

* Commit `ba3d436` (release 1.0): the parity unit reads its three accumulators through
  a decode of `read_index`, so that index 3, which the register never takes, matches
  nothing instead of giving x in simulation. The reason was a review of the landed
  design: the equivalence check had to treat that x as any value, and so proved
  nothing there.
* Commits `38b23a4`, `4d2dfe5` and `3ff9d94` (release 1.1): the parity unit's three
  accumulators, which read each pair ahead of its bytes, are replaced by a ring of six
  pair entries whose reads are issued only once a pair is complete. The reason was a
  review of release 1.0 that found the read-modify-write turn at 6 to 7 cycles (up to
  58 with intake gaps) against the 4 of the statement of work. `4d2dfe5` widens the
  hold sum, which the parity unit testbench found wrapping, and `3ff9d94` issues a read
  in the cycle its pair completes, from the review of the new pipeline (doc/design_review.rst,
  P5). The outline is unchanged, and the new netlist starts global placement at 61.51%,
  inside the band of 61% to 63% that the project's outline check allows.
* Commit `db0438b` (release 1.2): the parity unit reads its ring's head entry (pair
  address and page-2 flag) through a decode of `read_ptr`, as it already read the
  entry's bytes, so that indices 6 and 7, which a ring of six entries never takes,
  match nothing instead of giving x. The reason was the equivalence check of release
  1.1's final netlist, which found no answer in its 1800 s budget because of that x
  (runs/release-1.1.rst). The parity checks pass unchanged (largest turn 3 cycles),
  and the netlist starts global placement at 61.47%.
* Commits `bd4a5fc` (bench) and `a6dd387` (RTL), release 1.4: the `pfail_req`
  synchronizer has no reset, so a level held through a `clk_core` reset is no rising
  edge when it ends, and an event toggle to `clk_csr` that changed in the last cycle
  holds a new event one cycle, so two events in adjacent cycles no longer cancel. The
  reason was two faults seen at the ports of release 1.3 (a flush started by a
  power-fail level held through the reset, and FRAME_ERR left clear by a bad header and
  an early `in_last` in adjacent cycles); the bench runs `reset_core` and `frames` now
  check both, and failed on the RTL of `db0438b` at six and eight slots. The netlist
  starts global placement at 61.53%.

Release 1.3 changed no RTL, only the flow, and its netlist started global placement
at 61.47% as release 1.2's did.

## Targets and results

Figures come from run release-1.4 (commit `9cf5f70`): sign-off's whole run and the
project's own checks on the same final database, which the release run passed again. runs/ holds each run's record, and
runs/signoff.csv the figures that sign-off recorded.

| Target | Limit | Measured |
|---|---|---|
| clk_core 1.40 GHz, setup at SS | slack >= 0 | +18.5 ps (sign-off, mode func) |
| clk_fab 1.60 GHz, clk_csr 700 MHz, setup at SS | slack >= 0 | +2.5 ps, +119.0 ps (sign-off) |
| Bounded paths (asynchronous and scan inputs), setup at SS | slack >= 0 | +84.3 ps (scan_in[2] to its first flop, 400 ps bound) |
| Hold at FF with 5% OCV, modes func and shift | slack >= 0 | +7.2 / +7.2 ps (sign-off) |
| Parity read-modify-write turn | <= 4 cycles | 3 cycles in every run (`make parity-check`) |
| Parity unit in channel A, beside its macros | every register in the channel | 5,158 of 5,158 (slots 0 and 1: 1,009 and 1,009 of 1,009), floorplan check |
| Insertion delay, clk_core / clk_fab | <= 380 ps | 285.3 / 268.0 ps |
| Unscheduled skew, clk_core / clk_fab / clk_csr | <= 60 ps | 37.4 / 15.8 / 7.8 ps |
| SRAM clock pins at -60 ps | within 15 ps at SS | -69.4 to -51.5 ps (worst error 9.4 ps) |
| Fill-pointer loop flops at -10 ps | within 15 ps at SS | -19.9 to -2.1 ps (worst error 9.9 ps) |
| Hold buffers | < 7% of cell area | 3.35% (6,949 buffers, 573.3 of 17,125.6 um2) |
| SLVT cells | <= 32% | 17.44% (19,053 of 109,274) |
| Starting utilization | 62% | 61.53% (61.69% at the freeze) |
| Aspect ratio, die area | 1:1 to 1.3:1, 95,560 to 95,561 um2 | 1.274, 95,560.5 um2 |
| Signal layers | M1 to M7, M8/M9 power only | as required (sign-off routing) |
| Static IR drop | <= 3% per rail | VDD 2.06%, VSS 2.10% (estimate: typical-only SRAM models) |
| Slew, capacitance | <= 320 ps, Liberty limits | worst slew 265 ps, cap 14.5 of 23.0 fF; clock slew at TT 55.8 of 60 ps |
| Sustained intake: data-page bytes (16,384 a page) per second over whole stripes, from the second stripe of a flush on, with the host keeping up and `eg_ready` high. The payload rate is lower by the trailers and cannot reach 51.2 x 6/8 GB/s | >= 0.999 x 51.2 x 6/8 GB/s | 38.39 GB/s (0.9997), bench workload |
| Router violations | 0 | 0 |
| DRC, LVS | no class beyond stock / clean | pass (DRC on 196 of 980 windows), pass |
| Equivalence | proved | proved: the final netlist equal to the RTL with no x setting (12 s); sign-off equiv and rtl pass |
| Scan | 16 chains, full scan | 16 chains; shift simulation of the final netlist passes |
| Unknown control outputs after reset | none | none (four-state simulation) |
| Mutants, coverage | sign-off bars | 27 of 30 and 17 of 20 caught; lines 99.9%, branches 98.5% |
| Power | reported | 296.1 mW at TT on the workload (estimate) |

## Open items

| Item | Figure and cause |
|---|---|
| mutants | the bars pass; the six survivors are listed with their reasons in doc/verification.rst. The one in the parity unit (`slots_read` after a short stripe) cannot be seen from the ports, and the parity unit testbench catches it |
| setup and hold margins | sign-off's worst setup slack is +2.5 ps, at a pass-through input (`rr_in_data[127]`), and its worst hold slack +7.2 ps at FF in both modes, in the egress FIFO's read pointer synchronizer. The flow repairs setup and hold with 10 ps of margin after global routing, and sign-off's extraction reads a few ps either side of the flow's |
| SRAM read data wires | global routing reads the wires from the SRAMs' read data pins to the gather chain muxes as short enough, while routed they took up to 438 ps at SS (runs/route-16.rst). The ECO stage repeats every such wire of over 100 ps on a path within 10 ps of a setup miss (seven on this layout, and one wire of a weak repair buffer to a pass-through input); the placement itself does not hold those muxes near the pins |
| sensitivity of the clock tree | the tree builder's result moves with small changes of its input: on one placement it built 871 leaves and 70 ps more latency than on another (runs/route-13.rst), and on release 1.4's netlist a single register moved 3.2 um at placement changed the clk_core mean insertion from 287.3 to 268.9 ps and the worst setup path (runs/route-18.rst). Each new netlist or placement needs the schedule and slack checks again |
| DRC sampling | sign-off's deck ran on 196 of the die's 980 windows; its 203,419 markers lie in 13 rules that stock blocks break too, which sign-off does not judge |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs through `.ci/run`: the function checks of sign-off (lock, design, bench, coverage, mutants), the parity checker and its tests on bad inputs, the flow through placement with the checks of the placed design and their tests on bad inputs, the scan shift simulation, the early sign-off run, the flow through routing with sign-off's routing and slack checks, and the equivalence check |
| `make synth` ... `make final` | the flow stages (synth, floorplan, place, cts, route, eco, final), each rerun only when the content of its inputs changes |
| `make signoff` | the whole sign-off run (with `--record`), the own measurements, the scan shift simulation, equivalence and the hand-off views; one line a part, and it fails unless the verdict is SIGNOFF PASS and every part passes |
| `make measure`, `make measure-fail` | the own measurements of insertion, skew, the skew schedule, hold buffers, SLVT share, outline and unknown outputs after reset, and their tests on bad inputs |
| `make parity-check`, `make parity-check-fail` | the parity checker (turn, port, ring, issue timing and spacing) in every bench run and every case of the parity unit testbench, and its tests on RTL copies that read a pair twice, write late, issue a read late or drop `slots_read` |
| `make handoff`, `make handoff-fail` | GDS, abstract LEF, Liberty at SS and FF, SPEF of each corner, the netlist and both SDCs in `build/handoff/`, each read back once and the models compared with flat timing; and the read back's test on broken views |
| `make floorplan-picture`, `make picture` | the two pictures in `doc/` |

The project needs the sign-off command `signoff` (only its SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenSTA,
KLayout, ImageMagick for the floorplan picture, and the synthesis, layout,
simulation and equivalence tools named with their versions in
[tools/README.rst](tools/README.rst). `build/` holds every result and is never
committed.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `models/` the macro and cell models |
| `tb/` | the reference model, the self-checking top-level bench, the parity checker and the parity unit testbench |
| `constraints/` | the SDC of modes func and shift |
| `flow/` | the flow settings and hooks: floorplan, pins, macros, power grid, scan and its enable tree, placement, clock trees and schedule, routing, ECO, hand-off |
| `scripts/`, `tests/cases/` | the project's own checks and their tests on bad inputs |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, interface, microarchitecture, verification, integration notes and design review |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names a tool |
