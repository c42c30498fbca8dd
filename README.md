# Sorrento-CE

Sorrento-CE is the huge-page assembly copy engine of a CXL memory expander. Firmware
posts a job over AHB-Lite (512 scattered 4 KB source frames, an aligned 2 MB target and
one free frame), a walker orders the page moves so that every displaced page leaves its
slot before the slot is filled, four channel slices copy the pages through their own
staging buffers on the four DDR5 channels, and a redirect pipeline rewrites every
CXL.mem M2S Req and RwD header so that host accesses during the job reach the current
copy of each line. It is one flat ASAP7 block, `sorrento_ce`, with 14 move trackers,
about 100,000 synthesized cells and 20 SRAM macros, timed at 1.4 GHz in the functional,
scan shift and at-speed capture modes. There is no hierarchy, so no flat-timing script is
needed.

![Floorplan of the routed block: SRAMs, cells by module, clock buffers and pins](doc/sorrento_ce.png)

**Release 1.0** is commit `e428ba6`. From a clean checkout with an empty build folder,
`make signoff` passed (the layout to GDS, the pictures, every project check, the
controllers' trigger sequence with the layout's delays and the hand-off views with their
read-back), and `signoff run signoff/sorrento_ce.toml --release` ended in **SIGNOFF PASS**
(run rel1, *Sign-off runs*, section rel1). The block is signed off.

## Targets and results

Figures are from the release run rel1 in a clean checkout of `e428ba6`: the sign-off run
(`signoff run signoff/sorrento_ce.toml --release -j 8`), `make signoff` and the bench of
that commit. The layout is the same as run main9's at every stage. Excerpts are in
*Sign-off runs*, section rel1, and the closure in *Closure of the read-credit RTL*.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, func / capture / shift | 0 ps | +40.8 / +40.8 / +69.8 ps | rel1 slack |
| Hold at SS and FF, every mode | 0 ps | +23.2 / +9.8 ps in each mode | rel1 slack |
| mclk insertion from the port, func, SS / FF | 380 ps | 304.9 to 337.7 / 191.2 to 212.1 ps | `make check-clock-tree`, rel1 |
| hclk insertion, func, SS / FF | 380 ps | 247.5 to 256.5 / 156.1 to 166.1 ps | `make check-clock-tree`, rel1 |
| Static IR drop per rail, at the bump feed points | 2.5% | VDD 2.26%, VSS 1.40% | rel1 ir |
| Power at TT, workload test | estimate | 202.1 mW (SRAMs 138.9, clock 16.2) | rel1 power |
| SLVT share of cells | 28% | 16.9% | `make check-vt-share`, rel1 |
| Starting utilization | 63% | 62.6% of the fixed L (placed 65.1%) | `make check-floorplan`, rel1 |
| Die area of the fixed outline | 87,320 um2 | 87,310 um2 | rel1 goals |
| Header rewrite | 6 hclk cycles | 5 hclk cycles | bench, every run |
| 2 MB assembly, unstalled ports | 66,000 mclk cycles | 65,700 | bench `+test=workload` |
| j XOR 1 permutation (768 moves) | 66,000 mclk cycles | 50,760 | bench `+test=swap` |
| Steady rate at 420 cycles of read latency | 65 mclk cycles a move, no host writes | 64.59 | bench `+test=ratelat` |
| Trackers | 12 to 40 | 14 | *First synthesis at full size* |
| Cells | 85,000 planned | 100,764 synthesized, 135,152 in the final layout | `make synth`, `make cell-breakdown` |
| Scan chains, none ending on a synchronizer first stage | 16 | 16, none | `make check-floorplan`, `make check-scan`, rel1 |
| Router violations, LVS, routing checks | 0 | 0, pass, pass | rel1 |
| Coverage of lines and branches | 90% | pass | rel1 coverage |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | rel1 mutants (*Mutant runs*) |
| Equivalence of the routed netlist with the RTL | proved | proved | `make equivalence`, rel1 |
| Controllers' trigger sequence with layout delays, SS and FF | two pulses a trigger, none in shift | 0 failures | `make trigger-sequence`, rel1 |
| Boundary timing of the Liberty models against flat timing | 3 ps better, 25 ps worse | within -13.4 to +1.3 ps | `make views-check`, rel1 |

## Status

`make signoff` in the clean checkout of the release passes: the layout to GDS with no
router violation, the floorplan and scan check, clock insertion and skew, SLVT share, a
scan shift through all 16 chains, the controllers on the routed netlist, the four-state
reset check, the shift-mode hold exceptions (470 endpoints), the bump feed points, the
equivalence of the routed netlist with the RTL, the controllers' trigger sequence with the
layout's delays at SS and FF (0 failures; *Capture trigger sequence with layout delays*,
run trigger_main9, whose reports rel1 repeated exactly), and the hand-off views with every
read-back (*Block views for chip integration*, run views_main9, whose tables rel1 repeated
exactly). `signoff/pending` and `tests/bench_open.txt` are empty, and the whole sign-off
run with `--release` passes every check (*Sign-off runs*, section rel1).

Since main8 the RTL has two post-freeze changes, each for a failing test or check and
named in its commit: the re-read count (`c1d3236`: every channel's report counts, the
count stops at 65,535 and is still compared, REREAD_LIMIT holds the level low until
acknowledged), and capture from the synchronized `test_mode` (`af9dd76`). The flow puts
each controller's enable inverters on their AND gate's net after the tree (the runt pulse
at test entry), keeps the port budgets as given, prices speed higher with the die fixed,
lets 12 overflowed gcells through to detailed routing, and pads SRAM inputs with the
smallest delay cell (*Closure of the read-credit RTL*, runs r1 to r3 and r3b). The views
pad their timing models where the model writer leaves out paths through the full adders'
output-started arcs (*Block views for chip integration*). The bench's run ratelat also
floods jobs 0 to 2 and compares each job's re-read count exactly (`10184d8`), which
catches the control mutant that survived run mut4 (*Mutant runs*, section mut4).

Open and known weaknesses:

- Setup margin is +40.8 ps at SS, against +63.6 ps on main8: the four Req tables' shared
  address paths and the SRAM inputs' hold padding set it, and the placement moves it by
  tens of ps from run to run (*Closure of the read-credit RTL*).
- At power-up the functional mclk enable has no reset and can start off, so a channel
  slice that powers up holding a command can present it for up to 7 mclk cycles after
  `por_n` is asserted (5 for a later reset). Found by a probe of random power-up states
  (seed 32 of `+test=sweep +verilator+rand+reset+2` in sign-off's netlist harness), traced,
  and stated in *Sorrento-CE interface*, section Resets. An RTL change that starts the
  enable on during `por_n` is left for a later release (*Mutant runs*, section mut4).
- The scan enable's tree holds about 2,000 cells; the repair builds it for slew and
  capacitance (*Layout review of run main7*).
- The bench's 12 runs took 46 s in rel1's sign-off (about 58 s in main9, under a heavier
  load), over the 40 s above which it notes that gatesim and mutants slow down.
- Sign-off's power adds the specification's per-SRAM estimates to what the SRAM models
  already state (*Power of the routed block*).
- The equivalence check holds `scan_en` at 0 and does not check glitches or clock
  crossings.
- An earlier RTL gave different assembly figures in the two-state and four-state
  simulators for the same stimulus. The cause was not found.

CI runs, on a clean checkout: sign-off's lock, design, bench, coverage and mutants checks;
the README's test command; the flow at full size through detailed routing and the hold
stage, failing on a router violation, then the floorplan and scan check; the equivalence
check of the routed netlist; the shift-mode exceptions check, the bump feed points and
sign-off's slack, macros, grid, routing and placement checks on the routed layout; and the
early run (sdc, constrained, exceptions, taps) on the placed layout.

RTL freeze: commit `864b5ee`. After it, an RTL change needs a reason from a report, a
review or a failing test, named in its commit: `c525f4c`, `a16f537`, `c1d3236` and
`af9dd76` so far.

## Release notes

### 1.0 (commit `e428ba6`)

The first release, signed off by run rel1. Against the frozen RTL it brings read pacing
by credit (full rate up to 420 cycles of read latency), the tracker queue's head read by
compares, a re-read count that counts every report and can be heard again at its stopped
value, and a capture start that ignores triggers while test mode is entered. The hand-off
adds the views (GDS, LEF abstract, Liberty models for three modes at SS, TT and FF,
netlists, SPEF, self-contained SDCs, bump feed points) and the controllers' trigger
sequence with the layout's delays, described in the *Sorrento-CE integration notes*.

Known limits of 1.0: at power-up a channel command can be presented for up to 7 mclk
cycles after `por_n` is asserted (*Sorrento-CE interface*, section Resets), and the setup
margin at SS is +40.8 ps.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | unit tests, clock controller testbench, four-state reset check and the testbench in four states (the test command that CI runs) |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make floorplan place cts route hold finish` | the layout flow, one database a stage in `build/layout/`; `hold` pads scan paths and SRAM inputs that miss hold |
| `make ci-flow` | the flow through the hold stage, failing on a router violation, then the floorplan and scan check |
| `make equivalence` | proves the routed netlist equal to the RTL |
| `make check-clock-tree check-vt-share check-scan check-clock-ctrl-netlist check-xprop check-shift-exceptions check-power-sources` | the project's own checks of what sign-off does not measure |
| `make trigger-sequence` | the clock controllers' trigger sequence on the routed netlist with the layout's delays at SS and FF |
| `make views`, `make views-check`, `make pin-table` | the hand-off views and their read-back, and the integration notes' pin table |
| `make signoff` | from a clean checkout: the layout to GDS, the pictures, every project check, the trigger sequence and the views; then run `signoff run signoff/sorrento_ce.toml` (`--release` for a release) |
| `make power-sources` | copies the flow's bump feed points into `signoff/power_sources.toml`, the sign-off power sources (a generated file) |
| `make cell-breakdown`, `make power-split POWER_SIGNOFF=<run folder>` | the layout's cells by kind, and sign-off's power by kind of cell |
| `make model`, `make model-faults` | the protocol models, and their deliberately broken variants (outside CI) |
| `make picture` | the floorplan picture (doc/sorrento_ce.png, 440 pixels wide), the clock tree picture and the congestion map, generated files |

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
