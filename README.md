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

**Signed off.** Release 1.1 is the layout of run route-12, built from a clean checkout
of commit `75f7e86` (RTL of `3ff9d94`) with `build/` empty. `make signoff` on it gave
SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable, each with its reason), and the measurements, the scan shift simulation
through all 16 chains and the hand-off views passed. Its equivalence part failed: the
project's equivalence checker found no answer for the final netlist within its 1800 s
budget (exit 2), so `make signoff` as a whole failed (runs/release-1.1.rst, and Open
items below). Sign-off's own equivalence and RTL checks passed. The release run (`signoff run signoff/pfe.toml --release`) on the same files also gave SIGNOFF PASS (29 passed, the record among them; frozen, antenna, rebuilt, levels and faults not applicable).

Release 1.1 meets the parity read-modify-write turn of at most 4 cycles, which release
1.0 missed (6 to 7 cycles): the parity unit now reads a row pair only once its bytes
are in, and every pair takes 3 cycles from its read to its write at the macro pins in
every bench run and every case of the parity unit testbench (specification, Parity).

Release 1.0 is commit `f3e1e60` (layout of run route-11, runs/release-1.0.rst). To
rebuild it, check that commit out into an empty folder with `build/` empty and run
`make signoff`; its record is the runs/signoff.csv of that commit.

**RTL freeze:** the RTL was frozen at commit `1a9c004`. The outline at 62% starting
utilization is a core of 344.034 by 270.000 um inside a die of 348.354 by 274.320 um
(aspect 1.274); the netlist started global placement at 61.69%. Two changes followed:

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

## Targets and results

Figures come from run release-1.1 (commit `75f7e86`): sign-off's whole run and the
project's own checks on the same final database. runs/ holds each run's record, and
runs/signoff.csv the figures that sign-off recorded.

| Target | Limit | Measured |
|---|---|---|
| clk_core 1.40 GHz, setup at SS | slack >= 0 | +24.9 ps (sign-off, mode func) |
| clk_fab 1.60 GHz, clk_csr 700 MHz, setup at SS | slack >= 0 | +14.1 ps, +124.0 ps (sign-off) |
| Bounded paths (asynchronous and scan inputs), setup at SS | slack >= 0 | +7.3 ps (scan_in[9] to its first flop, 400 ps bound) |
| Hold at FF with 5% OCV, modes func and shift | slack >= 0 | +3.3 / +3.3 ps (sign-off) |
| Parity read-modify-write turn | <= 4 cycles | 3 cycles in every run (`make parity-check`) |
| Insertion delay, clk_core / clk_fab | <= 380 ps | 327.6 / 282.3 ps |
| Unscheduled skew, clk_core / clk_fab / clk_csr | <= 60 ps | 46.6 / 30.8 / 3.9 ps |
| SRAM clock pins at -60 ps | within 15 ps at SS | -68.7 to -50.7 ps (worst error 9.3 ps) |
| Fill-pointer loop flops at -10 ps | within 15 ps at SS | -19.9 to -5.1 ps (worst error 9.9 ps) |
| Hold buffers | < 7% of cell area | 3.00% (6,037 buffers, 502.8 of 16,787.5 um2) |
| SLVT cells | <= 32% | 9.43% (10,049 of 106,606) |
| Starting utilization | 62% | 61.51% (61.69% at the freeze) |
| Aspect ratio, die area | 1:1 to 1.3:1, 95,560 to 95,561 um2 | 1.274, 95,560.5 um2 |
| Signal layers | M1 to M7, M8/M9 power only | as required (sign-off routing) |
| Static IR drop | <= 3% per rail | VDD 1.87%, VSS 1.99% (estimate: typical-only SRAM models) |
| Slew, capacitance | <= 320 ps, Liberty limits | worst slew 264 ps, cap 13.2 of 23.0 fF |
| Sustained intake | >= 0.999 x 51.2 x 6/8 GB/s | 38.39 GB/s (0.9997), bench workload |
| Router violations | 0 | 0 |
| DRC, LVS | no class beyond stock / clean | pass (DRC on 196 of 980 windows), pass |
| Equivalence | proved | sign-off equiv and rtl pass; the project's equivalence checker gives no answer on the final netlist in 1800 s (not met, see Open items) |
| Scan | 16 chains, full scan | 16 chains; shift simulation of the final netlist passes |
| Unknown control outputs after reset | none | none (four-state simulation) |
| Mutants, coverage | sign-off bars | 27 of 30 and 17 of 20 caught; lines 99.9%, branches 98.6% |
| Power | reported | 291.0 mW at TT on the workload (estimate) |

## Open items

| Item | Figure and cause |
|---|---|
| parity unit in channel A | the unit's logic spreads over the channels of column pairs A and B. Regions that held it in channel A, beside its macros, gave the channel's 5,200 parity clock sinks 50 to 100 ps more insertion than the rest of the die (skew up to 126 ps against 60) or lost setup at placement, so the flow has none (runs/place-09.rst) |
| mutants | the bars pass; the six survivors are listed with their reasons in doc/verification.rst. The one in the parity unit (`slots_read` after a short stripe) cannot be seen from the ports, and the parity unit testbench catches it |
| hold margin | the worst hold path, +3.3 ps at FF in both modes, is a scan input of the first pass-through stage; the flow repairs hold with 5 to 10 ps of margin, and sign-off's extraction reads a few ps less |
| equivalence of the final netlist | the project's equivalence checker found no relation between the registers of the final netlist and the RTL within 1800 s (exit 2). The cause is in the RTL: the parity unit reads its ring's pair address and page-2 flag at `read_ptr`, and a ring of six entries indexed with three bits gives the reference an x at indices 6 and 7, which the register never takes. With that x taken as any value (`golden_x: dont_care`, which the project does not accept as a proof) the checker proves the netlist equal in about 70 s. The fix, reading both through a decode as the write data already does, is an RTL change that needs a new layout and sign-off; it is not in release 1.1. Listed in signoff/pending, so `make test` passes with it open. Sign-off's equiv and rtl checks pass |
| setup margin of bounded paths | the scan input of chain 9 keeps +7.3 ps of its 400 ps bound in mode func behind the hold buffers of mode shift |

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
