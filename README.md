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

**Release 1.1** is commit `8c9c74b`: release 1.0's routed database with one functional
ECO, which starts each clock controller's functional enable on during the power-on reset,
so that a channel command held at power-up clears within the same 5 mclk cycles as after
every later reset. From a clean checkout with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilt 1.0's layout (the same floorplan picture as release 1.0,
byte for byte, and the same slack as run rel1), applied the ECO,
ran every project check on the ECO's database and ran `signoff run
signoff/sorrento_ce_eco.toml --release`, which ended in **SIGNOFF PASS** (run rel11,
*Sign-off runs*, section rel11). The block is signed off. Release 1.0 was commit `e428ba6`
(run rel1).

## Targets and results

Figures are from the release run rel11 in a clean checkout of `8c9c74b`: the sign-off run
of the ECO's configuration (`signoff run signoff/sorrento_ce_eco.toml --release -j 8`), the
project checks of `make signoff` on the ECO's database, and the bench of that commit.
Excerpts are in *Sign-off runs*, section rel11, and the ECO in *ECO of release 1.1*.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, func / capture / shift | 0 ps | +40.8 / +40.8 / +69.8 ps | rel11 slack |
| Hold at SS and FF, every mode | 0 ps | +23.2 / +9.8 ps in each mode | rel11 slack |
| mclk insertion from the port, SS: func / capture | 380 ps | 304.9 to 337.7 / 324.4 to 357.2 ps | `make check-clock-tree`, rel11 |
| mclk insertion from the port, FF: func / capture | 380 ps | 191.2 to 212.1 / 199.4 to 220.3 ps | `make check-clock-tree`, rel11 |
| hclk insertion, SS: func / capture | 380 ps | 247.5 to 256.5 / 272.6 to 281.5 ps | `make check-clock-tree`, rel11 |
| hclk insertion, FF: func / capture | 380 ps | 156.1 to 166.2 / 167.5 to 177.6 ps | `make check-clock-tree`, rel11 |
| Clock skew, mclk / hclk, worst of modes and corners | 60 ps | 32.8 / 10.0 ps | `make check-clock-tree`, rel11 |
| Static IR drop per rail, at the bump feed points | 2.5% | VDD 2.26% (15.8 mV), VSS 1.40% | rel11 ir |
| Power at TT, workload test | estimate | 202.1 mW (SRAMs 138.9, clock 16.2) | rel11 power |
| SLVT share of cells | 28% | 16.9% | `make check-vt-share`, rel11 |
| Starting utilization | 63% | 62.6% of the fixed L (placed 65.1%) | `make check-floorplan`, rel11 |
| Die area of the fixed outline | 87,320 um2 | 87,310 um2 | rel11 goals |
| ECO: cells added / removed, resized or moved | 2 / 0 | 2 / 0, 0, 0 (6 nets routed again) | rel11 frozen and goals |
| Channel command after `por_n`, power-up included | 5 mclk cycles | 5 at most in 100 random power-ups | `make powerup-probe`, rel11 |
| Header rewrite | 6 hclk cycles | 5 hclk cycles | bench, every run |
| 2 MB assembly, unstalled ports | 66,000 mclk cycles | 65,700 | bench `+test=workload` |
| j XOR 1 permutation (768 moves) | 66,000 mclk cycles | 50,760 | bench `+test=swap` |
| Steady rate at 420 cycles of read latency | 65 mclk cycles a move, no host writes | 64.59 | bench `+test=ratelat` |
| Trackers | 12 to 40 | 14 | *First synthesis at full size* |
| Cells | 85,000 planned | 101,022 synthesized (patched RTL), 135,154 in the final layout | `make eco-synth`, rel11 size |
| Scan chains, none ending on a synchronizer first stage | 16 | 16, none | `make eco-check-floorplan`, `make check-scan`, rel11 |
| Router violations, LVS, routing checks | 0 | 0, pass, pass | rel11 |
| Coverage of lines and branches | 90% | pass | rel11 coverage |
| Mutants caught, all modules / control logic | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20; mutant 7 (the ECO's gate) survived the bench, and `make eco-mutant-check` catches it | rel11 mutants |
| Equivalence of the routed netlist with the RTL | proved | proved (the ECO's netlist with the patched RTL) | `make eco-equivalence`, rel11 |
| Controllers' trigger sequence with layout delays, SS and FF | two pulses a trigger, none in shift | 0 failures at SS and FF | `make trigger-sequence`, rel11 |
| Boundary timing of the Liberty models against flat timing | 3 ps better, 25 ps worse | within -13.4 to +1.5 ps (+1.47 at `ahb_hwdata[2]`, input hold, func SS) | `make views-check`, rel11 |

## Status

`make signoff SIGNOFF_FLAGS=--release` in the clean checkout of the release passed in
2 h 3 min (7,386 s, 11:20 to 13:23 by the machine's clock). It builds 1.0's layout to GDS with the pictures, applies the ECO and, side by side
with the sign-off run, runs the project's checks on the ECO's database: the floorplan and
scan check on 1.0's placement and on the ECO's routed layout, clock insertion and skew,
SLVT share, a scan shift through all 16 chains, the controllers on the routed netlist and
their testbench on the patched RTL and on the mutant that survived the bench (which it
must fail), the four-state reset check of the patched RTL, the
shift-mode hold exceptions, the bump feed points, the equivalence of the ECO's routed
netlist with the patched RTL and of 1.0's routed netlist against it (different at the four
edited pins alone), the power-up probe on the patched synthesized and the ECO's routed
netlists, the controllers' trigger sequence with the layout's delays at SS and FF, and the
hand-off views with every read-back. `signoff/pending` and `tests/bench_open.txt` are
empty, and the sign-off run with `--release` passes every check, the frozen comparison
with 1.0's routed database included (*Sign-off runs*, section rel11). The first release
run, rel11a, failed only the record check: the ECO brings 16 more endpoints under the
constraints' existing exceptions, and the record holds that count exactly. The figure was
recorded again with `--only exceptions --record` (run rec11) and the release run repeated
(*Sign-off runs*, section rel11a).

Since 1.0 the design changed by one ECO, and nothing else in it changed. The patch
(`eco/func_enable_power_up.patch`) adds an OR of `por_n` and `test_mode` in each clock
controller that sets the first stage of the functional enable and clears the second while
`por_n` is low outside test mode. `make eco` synthesizes the patched copy, takes the
edits from the changed pins of the enable registers, and applies them to 1.0's routed
database with every other cell locked: 2 cells added, 4 pins reconnected, 6 nets routed
again, 0 router violations, and slack, clock insertion and skew within 0.2 ps of 1.0
(*ECO of release 1.1*). The power-up probe that found the defect is now a project run:
release 1.0's synthesized netlist fails 8 of 100 random power-ups (a command at the sixth
mclk edge), and the patched and the ECO's routed netlists pass all 100.

The two simulators' different figures, an open item of 1.0, were traced on the patched
RTL: all 24 runs pass, `assembly_cycles` agrees (65,700), and the other figures differ
because the bench's stimulus differs, through the order in which the simulators evaluate
two random draws given as arguments of one call and through same-edge reads of the channel
models' notes. No unknown value or race of the RTL was found, and a bench with both causes
removed gave equal figures in 10 of the 12 runs (*ECO of release 1.1*, section Two-state
and four-state figures). That bench change is proposed and not part of 1.1.

Open and known weaknesses:

- Setup margin is +40.8 ps at SS, set by the four Req tables' shared address paths and
  the SRAM inputs' hold padding; the placement moves it by tens of ps from run to run
  (*Closure of the read-credit RTL*).
- The power-up probe draws random start states, and about 5% of 1.0's fail, so 100 seeds
  find a defect of that kind with high odds but not with certainty. It covers power-up
  with the other resets high, in zero delay.
- The bench's stimulus is not the same in the two simulators (above), so their figures
  are not compared in CI.
- The scan enable's tree holds about 2,000 cells; the repair builds it for slew and
  capacitance (*Layout review of run main7*).
- The bench's 12 runs took 28.0 s in rel11's sign-off on this machine, against 46 s in
  rel1 on an earlier, slower one; 40 s is where sign-off notes that gatesim and mutants
  slow down, so the margin depends on the machine.
- Mutant 7 of rel11 (the ECO's gate in controller B with `por_n` inverted) survives the
  top-level bench, which reads only the block's ports. The controllers' testbench catches
  it (`make eco-mutant-check`), but sign-off counts only the top's bench, so a run of
  that bench which catches it is still to be written (*Mutant runs*, section rel11).
- Sign-off's power adds the specification's per-SRAM estimates to what the SRAM models
  already state (*Power of the routed block*).
- The equivalence check holds `scan_en` at 0 and does not check glitches or clock
  crossings.

CI runs, on a clean checkout: sign-off's lock, design, bench, coverage and mutants checks,
and beside them its lock, design and bench checks on the ECO's patched copy; the README's
test command and the controllers' testbench on the surviving mutant, which it must fail;
the flow at full size through detailed routing and the hold stage, failing
on a router violation, then the floorplan and scan check; the early run (sdc,
constrained, exceptions, taps) on the placed layout; the power-up probe on the patched
synthesized netlist, and on 1.0's, which must fail it; the equivalence check of the routed
netlist; the shift-mode exceptions check, the bump feed points and sign-off's slack,
macros, grid, routing and placement checks on the routed layout; and the ECO stage,
failing on a router violation, with the equivalence of its routed netlist with the
patched RTL. Sign-off's checks of the ECO's layout (frozen, slack, routing and the
rest) run in `make signoff`, not in CI, for time. A CI run of commit `dca9801` on this
machine took 83 minutes (4,988 s), beside a sign-off run of the exceptions check.

RTL freeze: commit `864b5ee`. After it, an RTL change needs a reason from a report, a
review or a failing test, named in its commit: `c525f4c`, `a16f537`, `c1d3236` and
`af9dd76` up to release 1.0, and the ECO patch of 1.1 (`24515f1`, for the power-up probe).

## Release notes

### 1.1 (commit `8c9c74b`)

A functional ECO on 1.0's routed database, signed off by run rel11 with its own
configuration (`signoff/sorrento_ce_eco.toml`: the same limits, the patched copy, a frozen
comparison with 1.0's routed database, and goals of 2 cells added and none removed,
resized or moved). Each clock controller's functional enable is forced on during the
power-on reset outside test mode, so a channel command that a slice holds at power-up
clears within 5 mclk cycles of the assertion of `por_n`, as after every later reset
(*Sorrento-CE interface*, section Resets). Integration needs no change: the views, pins,
outline and timing are those of 1.0 within 0.2 ps, and the DDR controllers no longer need
to ignore the command ports beyond that bound. `make signoff` now runs the sign-off
command itself, and the power-up probe runs in CI. The two simulators' different figures
are traced to the bench's stimulus.

Known limits of 1.1: the setup margin at SS is +40.8 ps, the bench's stimulus differs
between the two simulators, and one mutant of the ECO's gate survives the top-level bench
(the controllers' testbench catches it). The ECO moved the recorded count of excepted
endpoints from 6,728 to 6,744, and `runs/signoff.csv` now holds 1.1's count.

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
| `make test` | unit tests, clock controller testbench, four-state reset check, the testbench in four states, the testbench with its first access after a reset one fclk edge early (which must fail) and the testbench on known defects (each must fail); the test command that CI runs |
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make floorplan place cts route hold finish` | the layout flow, one database a stage in `build/layout/`; `hold` pads scan paths and SRAM inputs that miss hold |
| `make ci-flow` | the flow through the hold stage, failing on a router violation, then the floorplan and scan check |
| `make equivalence` | proves the routed netlist equal to the RTL |
| `make check-clock-tree check-vt-share check-scan check-clock-ctrl-netlist check-xprop check-shift-exceptions check-power-sources` | the project's own checks of what sign-off does not measure |
| `make mutant-check` | the controllers' testbench on the clock controller mutant that survived release 1.1's bench, which it must fail |
| `make trigger-sequence` | the clock controllers' trigger sequence on the routed netlist with the layout's delays at SS and FF |
| `make views`, `make views-check`, `make pin-table` | the hand-off views and their read-back, and the integration notes' pin table |
| `make powerup-probe PROBE_NETLIST=<netlist>`, `make powerup-probe-bad` | 100 random power-ups of a netlist, each held to the 5-cycle bound on channel commands after `por_n`; the same on the RTL without the enable's power-up set, which must fail |
| `make rate-table` | the interface's table of cycles a move against read latency, from the bench's ratelat run |
| `make project-checks` | every project check above on the routed layout |
| `make signoff` | from a clean checkout: the layout to GDS with the pictures, then side by side the sign-off run of `signoff/sorrento_ce.toml` and `make project-checks`; `SIGNOFF_FLAGS=--release` for a release run |
| `make power-sources` | copies the flow's bump feed points into `signoff/power_sources.toml`, the sign-off power sources (a generated file) |
| `make cell-breakdown`, `make power-split POWER_SIGNOFF=<run folder>` | the layout's cells by kind, and sign-off's power by kind of cell |
| `make model`, `make model-faults` | the protocol models, and their deliberately broken variants (outside CI) |
| `make picture` | the floorplan picture of the layout (440 pixels wide, copied to doc/sorrento_ce.png), its clock tree picture and congestion map (generated files) |

The functional ECO of release 1.1 is no longer part of the build or CI, since its change
is now in the RTL. Its patch, scripts and configuration stay in the tree (`eco/`,
`flow/eco.tcl`, `scripts/eco_edits.py`, `scripts/cut_pins.py`, `tools/eco_tools.mk`,
`tools/eco_points.py`, `signoff/sorrento_ce_eco.toml`) and run at commit `8c9c74b`, with
`make eco` and `make signoff` there. `scripts/eco_copy.py` still makes the patched copies
of the mutant and power-up checks.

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
