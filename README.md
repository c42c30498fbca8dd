# Sorrento-CE

Sorrento-CE is the huge-page assembly copy engine of a CXL memory expander. Firmware
posts a job over AHB-Lite (512 scattered 4 KB source frames, an aligned 2 MB target and
one free frame), a walker orders the page moves so that every displaced page leaves its
slot before the slot is filled, four channel slices copy the pages through their own
staging buffers on the four DDR5 channels, and a redirect pipeline rewrites every
CXL.mem M2S Req and RwD header so that host accesses during the job reach the current
copy of each line. It is one flat ASAP7 block, `sorrento_ce`, with 14 move trackers,
about 100,000 cells and 20 SRAM macros, timed at 1.4 GHz in the functional, scan shift
and at-speed capture modes. There is no hierarchy, so no flat-timing script is needed.

![Routed layout](doc/sorrento_ce.png)

The block is **not signed off**. The open items are listed in `signoff/pending`, each
with its figure and cause, and summarized under Status below.

## Targets and results

Figures are from the sign-off run **main3** (`signoff run signoff/sorrento_ce.toml`
on the layout that `make finish` built from commit `7f46323`, excerpts in
runs/signoff.rst), the project checks on the same layout, and the bench at the same
commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, func / capture / shift | 0 ps | +357 / +176 / +176 ps | main3 slack |
| Hold at SS and FF, func | 0 ps | +50 / +14 ps | main3 slack |
| Hold at SS and FF, capture | 0 ps | +52 / **-8 ps** (one scan input) | main3 slack, open |
| Hold at SS and FF, shift | 0 ps | **-45 / -36 ps** (scan ports to chain ends) | main3 slack, open |
| mclk insertion from the port, func and capture, SS | 380 ps | 283 to 347 ps | `make check-clock-tree` on main3 |
| mclk skew, func and capture, SS / FF | 60 ps | 44.4 / 33.2 ps | `make check-clock-tree` |
| hclk insertion and skew, SS | 380 / 60 ps | 236 to 267 ps, 8.4 ps | `make check-clock-tree` |
| Static IR drop per rail | 2.5% | passes | main3 ir |
| SLVT share of cells | 28% | 13.4% | `make check-vt-share` on main3 |
| Starting utilization | 63% | 63% (placed 65.3% of the L) | `make check-floorplan` |
| Header rewrite | 6 hclk cycles | 5 hclk cycles | bench, every run |
| 2 MB assembly, unstalled ports | 66,000 mclk cycles | 65,700 | bench `+test=workload` |
| j XOR 1 permutation (768 moves) | 66,000 mclk cycles | 50,760 | bench `+test=swap` |
| Trackers | 12 to 40 | 14 | first synthesis (runs/synth_first.rst) |
| Cells | 85,000 planned | 101,664 synthesized, 133,370 placed with buffers | `make synth`, main3 |
| Router violations, LVS, routing checks | 0 | 0, pass, pass | main3 |
| Coverage of lines and branches | 90% | pass | main3 coverage |
| Bench on the synthesized and final netlists | pass | 20 of 20 runs pass | main3 gatesim |

## Status

What passes in run main3: functional and capture setup at every corner, functional hold,
the clock trees, LVS, routing, the grid, static IR drop, power, electrical limits,
crossings, structure, equivalence of the final netlist with the synthesized one and with
the RTL, the bench on the RTL and on both netlists from random and all-ones starts, and
line and branch coverage. The project checks pass on
the same layout: floorplan and scan targets, clock insertion and skew, SLVT share, a scan
shift through all 16 chains, and the four-state reset check.

Open, each in `signoff/pending`:

- Hold on scan paths in shift (up to 45 ps) and on one scan input in capture (8 ps). The
  flow repairs hold under the functional constraints only. The next step is a scripted hold
  repair on the routed database under the shift and capture constraints.
- The equivalence check of the routed netlist against the RTL gives no answer within its
  budget. Sign-off's own comparisons (equiv and rtl) pass.

Not completed in run main3 when this was written, so not yet judged: mutants, DRC, the
clocks, sdc, constrained and exceptions checks of the whole run (the early run on the
placed layout passes the last three), and the goals, faults and record checks. CI runs lock, design, bench and
coverage, the flow through detailed routing, the equivalence check (held to the pending
list) and the early sign-off; mutants are not yet in CI.

The testbench's assembly figure has 300 cycles of margin. An earlier RTL gave different
assembly figures in the two-state and four-state simulators for the same stimulus. The
cause was not found, and at the frozen RTL both give 65,700.

RTL freeze: commit `864b5ee`. After it, an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | unit tests, clock controller testbench, four-state reset check and the testbench in four states (the test command that CI runs) |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make floorplan place cts route finish` | the layout flow, one database a stage in `build/layout/` |
| `make ci-flow` | the flow through detailed routing, failing on a router violation, then the floorplan and scan check |
| `make equivalence` | proves the routed netlist equal to the RTL |
| `make check-clock-tree check-vt-share check-scan check-clock-ctrl-netlist check-xprop` | the project's own checks of what sign-off does not measure |
| `make model`, `make model-faults` | the protocol models, and their deliberately broken variants (outside CI) |
| `make picture` | the layout picture (`PICTURE_WIDTH=440` made doc/sorrento_ce.png, a generated file) |
| `make signoff` | rebuilds everything from a clean checkout and runs sign-off and the project checks |

The design is described in doc/: *Sorrento-CE specification* (plan.rst), *Sorrento-CE
interface* (interface.rst), the design review table and the integration notes. Run
records are in runs/.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of this
design: only its SIGNOFF PASS signs the block off. Synthesis, place and route,
simulation and the equivalence check use installed tools that are named, with their
versions and the step each one runs, in [tools/README.rst](tools/README.rst). OpenROAD
draws the layout picture and KLayout merges the GDS. The protocol models need the Debian
package rumur.
