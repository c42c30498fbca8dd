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

The sign-off command gives **SIGNOFF PASS** on the routed block (run main7), but the
block is **not signed off**, because one of the project's own checks still fails. The
open item is listed in `signoff/pending` with its figure and cause, and summarized under
Status below.

## Targets and results

Figures are from the sign-off run **main7** (`signoff run signoff/sorrento_ce.toml
--record` at commit `b06281d`, on the layout that `make finish` built from a clean build
folder at the same commit, excerpts in *Sign-off runs*), the project checks on the same
layout, and the bench at the same commit. The layout repeats that of run main4 in every
figure read here.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, func / capture / shift | 0 ps | +78 / +76 / +176 ps | main7 slack |
| Hold at SS and FF, func | 0 ps | +33 / +12.5 ps | main7 slack |
| Hold at SS and FF, capture | 0 ps | +33 / +12.2 ps | main7 slack |
| Hold at SS and FF, shift | 0 ps | +33 / +12.5 ps | main7 slack |
| mclk insertion from the port, func and capture, SS | 380 ps | 282 to 347 ps | `make check-clock-tree` on main7 |
| mclk skew, func and capture, SS / FF | 60 ps | 44.4 / 33.2 ps | `make check-clock-tree` |
| hclk insertion and skew, SS | 380 / 60 ps | 236 to 267 ps, 8.4 ps | `make check-clock-tree` |
| Static IR drop per rail | 2.5% | passes | main7 ir |
| SLVT share of cells | 28% | 13.4% | `make check-vt-share` on main7 |
| Starting utilization | 63% | 63% (placed 65.3% of the L) | `make check-floorplan` |
| Header rewrite | 6 hclk cycles | 5 hclk cycles | bench, every run |
| 2 MB assembly, unstalled ports | 66,000 mclk cycles | 65,700 | bench `+test=workload` |
| j XOR 1 permutation (768 moves) | 66,000 mclk cycles | 50,760 | bench `+test=swap` |
| Trackers | 12 to 40 | 14 | *First synthesis at full size* |
| Cells | 85,000 planned | 101,664 synthesized, 133,493 in the final layout with buffers | `make synth`, main7 |
| Scan chains, none ending on a synchronizer first stage | 16 | 16, none (18 first stages chained, open) | `make check-floorplan` on main7 |
| Router violations, LVS, routing checks | 0 | 0, pass, pass | main7 |
| Coverage of lines and branches | 90% | pass | main7 coverage |
| Bench on the synthesized and final netlists | pass | 22 of 22 runs pass | main7 gatesim |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | main7 mutants |
| Equivalence of the routed netlist with the RTL | proved | proved | `make equivalence` on main7 |

## Status

The whole run main7 gives SIGNOFF PASS: 28 checks pass and six do not apply (frozen,
antenna, rebuilt, levels, faults, record). They include size, design, structure,
equivalence of the final netlist with the synthesized one and with the RTL, placement,
the grid, LVS, crossings, parasitics, electrical limits, slack in all three modes at SS,
TT and FF, corners, power, static IR drop, macros, routing, DRC (on 180 of the die's 900
windows, as the command draws them), the bench, coverage, the bench on both netlists from
random and all-ones starts, mutants, the assembly goal, and the constraint audits of the
routed block (clocks, sdc, constrained and exceptions) in all three modes. The audits,
unjudged in run main4 by a time-out, finished within the tripled time-outs (the capture
audit took about 75 minutes). The run took 11,636 s with four cores.

The project checks on the same layout pass, except one item of the floorplan and scan
check: clock insertion and skew, SLVT share, a scan shift through all 16 chains, the
clock controllers' testbench on the routed netlist, the four-state reset check, the
shift-mode hold exceptions, and every floorplan target. The open item is that 18
synchronizer first stages with vector names are scan flops on chains. The flow means
every first stage to stay a plain flop, but its name pattern misses the layout's escaped
brackets, and so did the check's until this run. No chain ends on a first stage, which
is the specification's rule, so the item costs nothing in shift. The fix (the pattern)
changes the layout and needs a new whole sign-off run. CI and `make signoff` report the
item as open while `signoff/pending` lists it.

The exceptions check names the four hold false paths of the crossing constraints as
lying inside one clock in shift, where every domain runs on tclk, and so in need of the
project's proof. `make check-shift-exceptions` gives it from the routed layout: all 470
endpoints of those paths are scan flops whose scan enable comes from `scan_en` without
inversion (467), so they load their scan input in shift, or synchronizer first stages
whose output reaches only such flops' data pins (3).

The scan paths' hold in shift and capture, open after run main3, is closed by the flow's
hold stage after routing (123 delay cells). The equivalence check of the routed netlist
with the RTL now decides, because it lets an x of the RTL take any value (*Tools*,
section Equivalence).

Known weaknesses, none of them a failing check:

- Two mutants survive (the bars are met). One slows slice 0's polling of a waiting block
  by 35 cycles a job, which no bound from the specification detects; the other changes the
  re-read count only past 65,535 re-reads in one job (*Mutant runs*).
- Full rate holds only up to about 100 cycles of read latency, and a move takes 81 cycles
  at 300 ns, against the plan's derivation of up to 448 cycles. The interface states the
  measured bound. The cause is the channel slice's read pacing, which leaves the staging
  pair idle while reads catch up with the writes; a 30-line change to the pacing kept full
  rate up to 350 cycles in trial bench runs and is not applied to the frozen RTL
  (*Workload assembly time*, section Read latency and full rate).
- The testbench's assembly figure has 300 cycles of margin (65,700 of 66,000).
- The equivalence check takes the RTL's x on trust: `tq_head` reads past the 14 entries of
  `trk_queue` when its pointer is 14 or 15. The pointer is reset to 0 and wraps at 13,
  so it should never get there, but that was read from the RTL, not proved.
  Glitches and clock crossings are not checked there, and `scan_en` is held at 0.
- Sign-off's rtl check rests 2 of 86,613 compare points on 20,000 random cycles
  (`u_tracker_bank.job_count[1]` and `[25]`) rather than a proof.
- An earlier RTL gave different assembly figures in the two-state and four-state
  simulators for the same stimulus. The cause was not found; at the frozen RTL both give
  65,700.
- The clock controllers' gate-level testbench runs without cell delays, so glitches from
  real delays are not looked for.

CI runs, on a clean checkout: sign-off's lock, design, bench, coverage and mutants checks;
the README's test command; the flow at full size through detailed routing and the hold
stage, failing on a router violation, then the floorplan and scan check (a failure that
`signoff/pending` lists is reported as open); the equivalence check of the routed netlist;
the shift-mode exceptions check and sign-off's slack, macros, grid, routing and placement
checks on the routed layout; and the early run (sdc, constrained, exceptions, taps) on
the placed layout.

RTL freeze: commit `864b5ee`. After it, an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | unit tests, clock controller testbench, four-state reset check and the testbench in four states (the test command that CI runs) |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make floorplan place cts route hold finish` | the layout flow, one database a stage in `build/layout/`; `hold` pads the scan paths that miss hold in shift or capture |
| `make ci-flow` | the flow through the hold stage, failing on a router violation, then the floorplan and scan check |
| `make equivalence` | proves the routed netlist equal to the RTL |
| `make check-clock-tree check-vt-share check-scan check-clock-ctrl-netlist check-xprop check-shift-exceptions` | the project's own checks of what sign-off does not measure |
| `make model`, `make model-faults` | the protocol models, and their deliberately broken variants (outside CI) |
| `make picture` | the layout picture (`PICTURE_WIDTH=440` made doc/sorrento_ce.png, a generated file) |
| `make signoff` | rebuilds everything from a clean checkout and runs sign-off and the project checks |

The design is described in doc/: the *Sorrento-CE specification*, the *Sorrento-CE
interface*, the *Sorrento-CE design review* and the *Sorrento-CE integration notes*. Run
records are in runs/, indexed in *Runs*.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of this
design: only its SIGNOFF PASS signs the block off. Synthesis, place and route,
simulation and the equivalence check use installed tools that are named, with their
versions and the step each one runs, in [tools/README.rst](tools/README.rst). OpenROAD
draws the layout picture and KLayout merges the GDS. The protocol models need the Debian
package rumur.
