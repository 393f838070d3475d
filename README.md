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

**Signed off.** Release 1.0 is the layout of run route-11, built from a clean checkout
of commit `f3e1e60` (RTL of `ba3d436`) with `build/` empty. `make signoff` on it gave
SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable, each with its reason) and every own part passed: the measurements, the scan
shift simulation through all 16 chains, equivalence and the hand-off views
(runs/release-1.0.rst). The release run (`signoff run signoff/pfe.toml --release`) on
the same files also gave SIGNOFF PASS (29 passed, the record among them; frozen, antenna,
rebuilt, levels and faults not applicable).

**RTL freeze:** the RTL was frozen at commit `1a9c004`. The outline at 62% starting
utilization is a core of 344.034 by 270.000 um inside a die of 348.354 by 274.320 um
(aspect 1.274); the netlist starts global placement at 61.69%. One change followed,
at commit `ba3d436`: the parity unit reads its three accumulators through a decode
of `read_index`, so that index 3, which the register never takes, matches nothing
instead of giving x in simulation. The reason was a review of the landed design: the
equivalence check had to treat that x as any value, and so proved nothing there. The
behaviour at indices 0 to 2 is unchanged, the assertion on `read_index` stays, and
the checker now proves the final netlist equal to the RTL without any x setting.

## Targets and results

Figures come from run release-1.0 (commit `f3e1e60`): sign-off's whole run and the
project's own checks on the same final database. runs/ holds each run's record, and
runs/signoff.csv the figures that sign-off recorded.

| Target | Limit | Measured |
|---|---|---|
| clk_core 1.40 GHz, setup at SS | slack >= 0 | +40.7 ps (sign-off, mode func) |
| clk_fab 1.60 GHz, clk_csr 700 MHz, setup at SS | slack >= 0 | +19.0 ps, +70.6 ps (sign-off) |
| Hold at FF with 5% OCV, modes func and shift | slack >= 0 | +3.2 / +3.2 ps (sign-off) |
| Insertion delay, clk_core / clk_fab | <= 380 ps | 313.5 / 296.7 ps |
| Unscheduled skew, clk_core / clk_fab / clk_csr | <= 60 ps | 44.4 / 30.0 / 8.1 ps |
| SRAM clock pins at -60 ps | within 15 ps at SS | -67.6 to -51.7 ps (worst error 8.3 ps) |
| Fill-pointer loop flops at -10 ps | within 15 ps at SS | -16.4 to -7.5 ps (worst error 6.4 ps) |
| Hold buffers | < 7% of cell area | 5.23% (10,955 buffers, 919.3 of 17,585.7 um2) |
| SLVT cells | <= 32% | 12.76% (15,108 of 118,356) |
| Starting utilization | 62% | 61.69% |
| Aspect ratio, die area | 1:1 to 1.3:1, 95,560 to 95,561 um2 | 1.274, 95,560.5 um2 |
| Signal layers | M1 to M7, M8/M9 power only | as required (sign-off routing) |
| Static IR drop | <= 3% per rail | VDD 1.77%, VSS 2.18% (estimate: typical-only SRAM models) |
| Slew, capacitance | <= 320 ps, Liberty limits | worst slew 266 ps (clk_fab mux input), cap 12.4 of 23.0 fF |
| Sustained intake | >= 0.999 x 51.2 x 6/8 GB/s | 38.381 GB/s (0.9995), bench workload |
| Router violations | 0 | 0 |
| DRC, LVS | no class beyond stock / clean | pass (DRC on 196 of 980 windows), pass |
| Equivalence | proved | sign-off equiv and rtl pass; the equivalence checker proves the final netlist equal to the RTL with no x setting |
| Scan | 16 chains, full scan | 16 chains; shift simulation of the final netlist passes |
| Unknown control outputs after reset | none | none (four-state simulation) |
| Mutants, coverage | sign-off bars | 28 of 30 and 17 of 20 caught; lines 99.7%, branches 98.6% |
| Power | reported | 294.2 mW at TT on the workload (estimate) |

## Open items

| Item | Figure and cause |
|---|---|
| parity read-modify-write turn | 6 to 7 cycles at full rate, from the read at the macro pins to the write, against the 4 cycles of the statement of work. No read meets an open read-modify-write (the next read of an address comes at least 508 cycles after its write), so nothing needs forwarding, but the figure is not met (specification, Parity) |
| mutants | the bars pass; the two survivors are listed with their reasons in doc/verification.rst |
| hold margin | the worst hold path, +3.2 ps at FF, is the fab reset synchronizer's second stage behind two ECO delay buffers; the ECO's margin is 6 ps in the flow's extraction |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs through `.ci/run`: the function checks of sign-off (lock, design, bench, coverage, mutants), the parity spacing check and its test on a bad input, the flow through placement with the checks of the placed design and their tests on bad inputs, the scan shift simulation, the early sign-off run, the flow through routing with sign-off's routing and slack checks, and the equivalence check |
| `make synth` ... `make final` | the flow stages (synth, floorplan, place, cts, route, eco, final), each rerun only when the content of its inputs changes |
| `make signoff` | the whole sign-off run (with `--record`), the own measurements, the scan shift simulation, equivalence and the hand-off views; one line a part, and it fails unless the verdict is SIGNOFF PASS and every part passes |
| `make measure`, `make measure-fail` | the own measurements of insertion, skew, the skew schedule, hold buffers, SLVT share, outline and unknown outputs after reset, and their tests on bad inputs |
| `make parity-check`, `make parity-check-fail` | the parity read and write spacing in every bench run, and its test on an RTL copy whose reads come too early |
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
| `tb/` | the reference model, the self-checking top-level bench and the parity spacing check |
| `constraints/` | the SDC of modes func and shift |
| `flow/` | the flow settings and hooks: floorplan, pins, macros, power grid, scan and its enable tree, placement, clock trees and schedule, routing, ECO, hand-off |
| `scripts/`, `tests/cases/` | the project's own checks and their tests on bad inputs |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, interface, microarchitecture, verification, integration notes and design review |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names a tool |
