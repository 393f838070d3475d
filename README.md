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
at full size (six slots, 16 SRAMs, 118,206 placed cells), and the flow reaches GDS
with no router violation. The first whole sign-off run (on the route-02 layout)
passed lock, size, design, bench, coverage, rtl, equiv, gatesim, grid, placement,
macros, lvs, power, ir, routing, parasitics, corners, clocks, sdc, constrained and
exceptions, and DRC in a run of its own; it failed structure and crossings on
settings that the configuration now holds (not yet run again), and failed
electrical and slack. On the newer route-06 layout sign-off's slack check passes
and electrical still fails. The
open items are listed below and in `signoff/pending`.

**RTL freeze:** the RTL is frozen at commit `1a9c004`. The outline at 62% starting
utilization is a core of 344.034 by 270.000 um inside a die of 348.354 by 274.320 um
(aspect 1.274); the current netlist starts global placement at 61.7%. A later RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from run route-06 (flow of commit `74efe2c`, RTL of `1a9c004`) unless
the run column says otherwise; runs/ holds each run's record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core 1.40 GHz, setup at SS | slack >= 0 | +20.3 ps (flow), sign-off slack PASS | route-06 |
| clk_fab 1.60 GHz, clk_csr 700 MHz, setup at SS | slack >= 0 | +15.0 ps, +97.6 ps | route-06 |
| Hold at FF with 5% OCV | slack >= 0 | +4.0 ps | route-06 |
| Insertion delay, clk_core / clk_fab | <= 380 ps | 325.8 / 298.1 ps | route-06 |
| Unscheduled skew, clk_core / clk_fab / clk_csr | <= 60 ps | 49.7 / 15.2 / 8.0 ps | route-06 |
| SRAM clock pins at -60 ps | within 15 ps at SS | -69.5 to -56.8 ps (9.5 ps) | route-06 |
| Loop flops at -10 ps | within 15 ps at SS | -19.7 to -9.0 ps (9.7 ps) | route-06 |
| Hold buffers | < 7% of cell area | 4.93% | route-06 |
| SLVT cells | <= 32% | 9.70% | route-06 |
| Starting utilization | 62% | 61.69% | route-06 |
| Aspect ratio | 1:1 to 1.3:1 | 1.274 | route-06 |
| Signal layers | M1 to M7, M8/M9 power only | as required | route-06 |
| Static IR drop | <= 3% per rail | VDD 2.50%, VSS 2.20% | route-02 |
| Sustained intake | >= 0.999 x 51.2 x 6/8 GB/s | 38.381 GB/s (0.9995) | bench workload |
| Synthesized cells | <= 246,000 (1.5 x 164,000) | 89,320 | synth-04 |
| Router violations | 0 | 0 | route-06 |
| DRC, LVS | no class beyond stock / clean | DRC PASS (196 of 980 windows), LVS PASS | route-02 |
| Equivalence | proved | sign-off equiv and rtl PASS; the equivalence checker gives no answer (open) | route-02 |
| Scan | 16 chains, full scan | 16 chains, shift simulation PASS | route-06 |

## Open items

| Item | Figure and cause |
|---|---|
| electrical, slew | 288 scan-enable pins over 320 ps at SS (worst 751 ps): a chain of small inverters that repair left on the scan_en net |
| electrical, port buffers | eg_ready: repair moved two gates of the egress port onto the port net beside its buffer |
| record | no whole run has finished on the final layout, so runs/signoff.csv is empty |
| equiv (own) | the equivalence checker gives no answer (exit 2) within its budget; sign-off's equiv and rtl checks pass |
| mutants | the bars pass; five survivors remain, each unreachable from the ports or a long counter (doc/verification.rst) |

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
