# Sorrento-CE

Sorrento-CE is the huge-page assembly copy engine of a CXL memory expander. Firmware
posts a job over AHB-Lite (512 scattered 4 KB source frames, an aligned 2 MB target and
one free frame), a walker orders the page moves so that every displaced page leaves its
slot before the slot is filled, four channel slices copy the pages through their own
staging buffers on the four DDR5 channels, and a redirect pipeline rewrites every
CXL.mem M2S Req and RwD header so that host accesses during the job reach the current
copy of each line. It is one flat ASAP7 block, `sorrento_ce`, with 14 move trackers,
about 109,000 synthesized cells and 20 SRAM macros, timed at 1.4 GHz in the functional,
scan shift and at-speed capture modes. There is no hierarchy, so no flat-timing script is
needed.

![Floorplan of the routed block: SRAMs, cells by module, clock buffers and pins](doc/sorrento_ce.png)

**Release 1.2** is commit `3988fae` (run rel12): the RTL with five defects of release 1.1
mended, laid out again from the RTL, and signed off with **SIGNOFF PASS** by `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout with an empty build folder, with every
project check passing beside it (*Sign-off runs*, section rel12). Release 1.1 was commit
`8c9c74b` (run rel11), release 1.0's routed database with one functional ECO, and release
1.0 was commit `e428ba6` (run rel1).

## Targets and results

The second column is release 1.1 (run rel11, *Sign-off runs*, section rel11). The third is
release 1.2: run rel12, its sign-off run and project checks (the layout of run main12, byte
for byte), with the bench figures of run rec_bench.

| Target | Limit | Release 1.1 (rel11) | Release 1.2 (rel12) |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, func / capture / shift | 0 ps | +40.8 / +40.8 / +69.8 ps | +52.1 / +48.6 / +144.0 ps |
| Hold at SS and FF, every mode | 0 ps | +23.2 / +9.8 ps in each mode | func +25.0 / +10.0, capture +18.8 / +9.4, shift +18.8 / +10.0 ps |
| mclk insertion from the port, SS / FF, func | 380 ps | 304.9 to 337.7 / 191.2 to 212.1 ps | 303.5 to 335.1 / 188.8 to 207.1 ps |
| hclk insertion, SS / FF, func | 380 ps | 247.5 to 256.5 / 156.1 to 166.2 ps | 280.2 to 294.8 / 179.5 to 188.9 ps |
| Clock skew, mclk / hclk, worst of modes and corners | 60 ps | 32.8 / 10.0 ps | 31.7 / 14.6 ps (`make check-clock-tree`) |
| Static IR drop per rail, at the bump feed points | 2.5% | VDD 2.26%, VSS 1.40% | VDD 2.47%, VSS 1.61% |
| Power at TT, workload test | estimate | 202.1 mW | 210.6 mW |
| SLVT share of cells | 28% | 16.9% | 21.5% (`make check-vt-share`) |
| Starting utilization | 63% | 62.6% of the fixed L (placed 65.1%) | 64.7%, within the check's 2 points (placed 67.8%) (`make check-floorplan`) |
| Scan chains, none ending on a synchronizer first stage | 16 | 16, none | 16, none, and a shift through all 16 (`make check-floorplan`, `make check-scan`) |
| Die area of the fixed outline | 87,320 um2 | 87,310 um2 | 87,310 um2 (the outline is unchanged) |
| Header rewrite | 6 hclk cycles | 5 hclk cycles | 5 hclk cycles, bench, every run |
| 2 MB assembly, unstalled ports, fixed read latency up to 170 cycles | 66,000 mclk cycles | 65,700 | 65,735 (bench `+test=workload`, 16 cycles) |
| j XOR 1 permutation (768 moves) | 66,000 mclk cycles | 50,760 | 50,760 (bench `+test=swap`) |
| Steady rate at a fixed read latency of 420 cycles | 65 mclk cycles a move, no host writes | 64.59 | 64.59 (bench `+test=ratelat`) |
| Trackers | 12 to 40 | 14 | 14 |
| Cells | 85,000 planned | 101,022 synthesized | 109,034 synthesized |
| Router violations | 0 | 0 | 0 |
| Coverage, mutants, equivalence, LVS, trigger sequence, views | as in sign-off and the project checks | all passed | all passed (mutants: survivors 8, which `make mutant-check` catches, and 28, open) |

## Status

Release 1.2 is signed off (run rel12). What it changed is in the release notes below.

Open:

- Sign-off's mutants check of run rel12 left survivor 28 (slice 0's second block queried
  only in a stop), which no test catches yet; the bench's chain-step check, which caught
  the like bad input, judges no wait behind a host write (*Mutant runs*, section rel12 and
  survivor 28).
- The bench's chain-step check judges no wait of a line behind a host write, since the
  interface bounds none, and in the default workload and swap runs every wait of a third or
  later move lies behind one, so the 60-cycle bound is judged on few waits. The check orders
  moves by their first reads, not by allocation, which the channel does not show, and can
  still report a move held back by a host write that is not a predecessor of the waiting
  move (*Chain-step waits in the workload run*). No proof bounds how far down a chain the
  delay of a host write can pass.
- The interface's chain-step bounds and the read latency up to which a 2 MB job meets
  66,000 cycles are measured, not proved: host reads only, 32 START phases, every fourth
  or eighth fixed latency and every one from 160 to 199 cycles (run spread1 in *Throughput
  against the read latency*). The bench's chain-step check also judges the job's first
  chain step, which the bounds leave out; at the bench's 16 cycles of read latency those
  waits were at most 26 cycles at every START phase in that run.
- The static drop on VDD is 2.474% against the 2.5% limit (run rec17).
- The bench's stimulus is not the same in the two simulators, nor between the RTL and a
  netlist in the same simulator (the bench samples at the clock edge), so their figures are
  not compared in CI.
- The bench's 12 runs take 57 s in sign-off (run rec_bench), and sign-off notes over 40 s
  as slowing its gatesim and mutants checks. The constraint audit's shift mode alone takes
  about 100 minutes (run rec15), which sets the length of a whole sign-off run.
- Sign-off's rtl check leaves 3 compare points (`u_tracker_bank.job_count[9,17,25]`) on
  random cycles, not proved.
- Sign-off's power adds the specification's per-SRAM estimates to what the SRAM models
  already state (*Power of the routed block*).
- The equivalence check holds `scan_en` at 0 and does not check glitches or clock
  crossings. Every mode holds `scan_en` constant by case analysis, so no timing check
  bounds its tree; the trigger sequence with the layout's delays is the check of the
  controllers' branch.
- The weaknesses listed in *RTL mends after release 1.1*, section Not run or open.

CI runs, on a clean checkout: sign-off's lock, design, bench, coverage and mutants checks;
the README's test command and the controllers' testbench on the clock controller mutant,
which it must fail; the flow at full size through detailed routing and the hold stage,
failing on a router violation, then the floorplan and scan check; the early run (sdc,
constrained, exceptions, taps) on the placed layout; the power-up probe on the synthesized
netlist, and on the RTL without the enable's power-up set, which must fail it; the
equivalence check of the routed netlist; and the shift-mode exceptions check, the bump
feed points and sign-off's slack, macros, grid, routing and placement checks on the routed
layout.

RTL freeze: commit `864b5ee`. After it, an RTL change needs a reason from a report, a
review or a failing test, named in its commit: `c525f4c`, `a16f537`, `c1d3236` and
`af9dd76` up to release 1.0, the ECO patch of 1.1 (`24515f1`, for the power-up probe), and
after 1.1 the mends merged at `1ef3ba9`, `de4b42f`, `72cba4b` and `4186997`, and the table
copies of `39f463a` (run b0).

## Release notes

### 1.2 (commit `3988fae`)

The RTL of 1.1 with five defects mended, laid out again from the RTL, since the changes are
too wide for an ECO (*RTL mends after release 1.1*, *Closure of the mended RTL*), and
signed off by run rel12:

- A new move is linked only to the held move that last emptied its Y, so that closing
  cycles inside the target no longer overwrites a slot before its parked page has left.
- A header lost to an hclk reset, or answered with err during an mclk reset, no longer
  changes tracker state.
- A slice drops the staged copy of a dirty line instead of writing it, and a re-read
  counts when the port accepts its read.
- ARG0 and ARG1 take no write while a command is busy.
- A response held across two mclk resets is dropped at any latency.

Each defect has a part of the testbench, run behind the window run (`+defects`, since
sign-off allows twelve runs), and a bad input in `tests/run_bench_bad_inputs.sh` that puts
release 1.1's code back and must fail it. The testbench's first access after `frst_n` and
`por_n` is taken at the third fclk edge. Its chain-step check now judges a wait only where
no host write is ahead of the line in the chain, as the interface's bound reads
(*Chain-step waits in the workload run*). Mutant 26, which survived the bench, is caught by
a route check of full-line RwDs to every held line (*Mutant runs*). The throughput figures
were measured again, and the interface's rate table changed where host writes cause
re-reads (`make rate-table`).

The layout (*Closure of the mended RTL*): each lane's table has its own registered select
and row, synthesis runs at the higher effort, the hclk tree is delayed by three buffers to
mclk's insertion, the hold stage times extracted wires and pads scan ends short of setup
room with the small delay cell, and the finish stage gives the clock controllers'
`scan_en` loads a branch of their own (*Capture trigger sequence with layout delays*).

For integration: the outline, the pins' edges and layers and the clock ports are
unchanged, but the pins' spans along each edge moved and some pins changed between their
edge's two layers (the pin table of the *Sorrento-CE integration notes*); the scan chains
are 2,032 flops long; clock insertion, power and IR drop are given there for this layout.
Use 1.2's views. The interface and specification were corrected where they disagreed with
the design, the interface's chain-step bounds no longer claim waits behind a host write,
and the power is 210.6 mW at TT.

Known limits of 1.2: the static drop on VDD has 0.026 points of margin, the bench's
chain-step check is weak behind host writes, and mutant 28 of slice 0 survives the bench
(see Status).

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
by credit (full rate up to a fixed read latency of 420 cycles), the tracker queue's head read by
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
