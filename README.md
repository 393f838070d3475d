# Ecossaise-PFE

Ecossaise-PFE (`pfe`) is the power-fail flush engine of a computational-storage SSD
controller. On power loss it packs compressed chunks from the compression engine
byte by byte into 16 KiB NAND pages, protects each stripe of six data pages with a
parity page and a map page, and sends the pages to the flash fabric on a 256-bit
egress. It also carries the fabric's 544-bit read-return bus across its outline at
a fixed latency of two cycles. It is one flat level in ASAP7 with 16 SRAM macros,
built for 1.40 GHz at the slow corner.

![Routed layout of pfe](doc/layout.png)

## Status

The design is **not signed off**. The RTL, bench, constraints and flow are complete
at full size (six slots, 16 SRAMs, 117,513 cells in the final layout), and the flow
reaches GDS with no router violation. The whole sign-off run on the route-08 layout
(flow of commit `5527df4`, RTL of `1a9c004`) passed 27 checks, among them slack in
both modes at SS, TT and FF, clocks, crossings, structure, equiv, rtl, gatesim,
lvs, drc, ir, power, coverage and mutants, and failed one: electrical, on two
inputs of the scan enable tree (364 and 335 ps of slew against 320 ps at SS). That
item is open in `signoff/pending`. The run had the open list empty, so its verdict
reads SIGNOFF FAIL; with the row it would read SIGNOFF OPEN. Every target that the
project measures itself is met, and the equivalence checker proves the final
netlist equal to the RTL.

**RTL freeze:** the RTL is frozen at commit `1a9c004`. The outline at 62% starting
utilization is a core of 344.034 by 270.000 um inside a die of 348.354 by 274.320 um
(aspect 1.274); the current netlist starts global placement at 61.7%. A later RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from run route-08 (flow of commit `5527df4`, RTL of `1a9c004`): the
whole sign-off run and the project's own checks on its final files. runs/ holds
each run's record, and runs/signoff.csv the figures that sign-off recorded.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core 1.40 GHz, setup at SS | slack >= 0 | +20.0 ps (flow), sign-off slack PASS (worst setup +6.8 ps over all clocks) | route-08 |
| clk_fab 1.60 GHz, clk_csr 700 MHz, setup at SS | slack >= 0 | +6.9 ps, +62.5 ps (flow) | route-08 |
| Hold at FF with 5% OCV, modes func and shift | slack >= 0 | +5.8 / +6.2 ps (flow), sign-off +2.0 ps | route-08 |
| Insertion delay, clk_core / clk_fab | <= 380 ps | 350.0 / 315.7 ps | route-08 |
| Unscheduled skew, clk_core / clk_fab / clk_csr | <= 60 ps | 55.0 / 19.9 / 4.9 ps | route-08 |
| SRAM clock pins at -60 ps | within 15 ps at SS | -72.0 to -52.6 ps (12.0 ps) | route-08 |
| Loop flops at -10 ps | within 15 ps at SS | -16.1 to -2.7 ps (7.3 ps) | route-08 |
| Hold buffers | < 7% of cell area | 4.88% | route-08 |
| SLVT cells | <= 32% | 8.46% | route-08 |
| Starting utilization | 62% | 61.69% | route-08 |
| Aspect ratio | 1:1 to 1.3:1 | 1.274 | route-08 |
| Signal layers | M1 to M7, M8/M9 power only | as required | route-08 |
| Static IR drop | <= 3% per rail | VDD 2.89%, VSS 2.59% | route-08 |
| Slew | <= 320 ps | 2 scan enable tree pins at 364 and 335 ps (open) | route-08 |
| Sustained intake | >= 0.999 x 51.2 x 6/8 GB/s | 38.381 GB/s (0.9995) | bench workload |
| Synthesized cells | <= 246,000 (1.5 x 164,000) | 89,304 (sign-off count) | route-08 |
| Router violations | 0 | 0 | route-08 |
| DRC, LVS | no class beyond stock / clean | DRC PASS (196 of 980 windows), LVS PASS | route-08 |
| Equivalence | proved | sign-off equiv and rtl PASS; the equivalence checker proves the final netlist equal (27 s) | route-08 |
| Scan | 16 chains, full scan | 16 chains, shift simulation of the final netlist PASS | route-08 |

## Open items

| Item | Figure and cause |
|---|---|
| electrical, slew | 2 scan enable tree inputs over 320 ps at SS (364 and 335 ps; 327 ps at TT): a third-level tree net spans half the die on ten loads, and one repeater halfway is not enough. A tree with a smaller fanout at its upper levels is the next step (runs/route-08.rst) |
| sign-off verdict | the whole run on route-08 read SIGNOFF FAIL because the open list was empty during it; no whole run has yet ended SIGNOFF PASS |
| equivalence claim | the check takes an x of the RTL as any value: three reads in pfe_parity past their three entries give x in simulation (doc/verification.rst, Weaknesses) |
| mutants | the bars pass; the survivors are listed with their reasons in doc/verification.rst |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs through `.ci/run`: the function checks of sign-off (lock, design, bench, coverage, mutants), the flow through placement with the checks of the placed design and their tests on bad inputs, the scan shift simulation, the early sign-off run, the flow through routing with sign-off's routing and slack checks, and the equivalence check |
| `make synth` ... `make final` | the flow stages (synth, floorplan, place, cts, route, eco, final), each rerun only when the content of its inputs changes |
| `make signoff` | the whole sign-off run, the own measurements, the scan shift simulation and the hand-off views |
| `make measure`, `make measure-fail` | the own measurements of insertion, skew, the skew schedule, hold buffers, SLVT share, outline and unknown outputs after reset, and their tests on bad inputs |
| `make handoff` | GDS, abstract LEF, Liberty and SPEF of each corner, the netlist and both SDCs in `build/handoff/` |

The project needs the sign-off command `signoff` (only its SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, and the
synthesis, layout, simulation and equivalence tools named with their versions in
[tools/README.rst](tools/README.rst). `build/` holds every result and is never
committed.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `models/` the macro and cell models |
| `tb/` | the reference model and the self-checking top-level bench |
| `constraints/` | the SDC of modes func and shift |
| `flow/` | the flow settings and hooks: floorplan, pins, macros, power grid, scan, placement, clock trees and schedule, routing, ECO, hand-off |
| `scripts/`, `tests/cases/` | the project's own checks and their tests on bad inputs |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, interface, microarchitecture, verification, integration notes and design review |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names a tool |
