Sign-off runs
=============

Nine whole runs of the sign-off command were made, with four to eight cores, and partial runs
(``--only``) between layouts.

run2
----

The layout that the flow built from the RTL of commit ``702c8ef`` (NTRK = 14, routed
with no router violation, the first to reach GDS). It showed what the flow and the
configuration still lacked. The RTL had moved on by then, so its rtl, gatesim, power and
ir checks judged an older netlist and failed or could not run for that reason alone.

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail unread_input: 16 unread inputs not listed: ch0_wack_tag[0] ... ch3_wack_tag[3]
   FAIL  crossings    2 of 4 items passed
         fail unlisted/func: 153 crossings with no [[crossing]] entry
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 29 ports meet logic with no buffer or pad between: ahb_haddr[0] ...
   FAIL  slack        48 of 54 items passed
         fail hold/shift/SS: -0.21819 ns, u_ahb_regs.cmd_req to u_job_ctrl.u_req_sync.meta; 66 endpoints
         fail output_hold/shift/FF: -0.031316 ns, u_ahb_regs.error_first to scan_out[15]
   PASS  lock, size, design, placement, equiv, grid, lvs, coverage, bench, macros,
         parasitics, corners, routing

Fixes that followed: the write acknowledge's line bits are listed as unread with their
reason, every crossing has an entry with its scheme and reason, placement buffers every
port, routing ends with a repair on the extracted wires, and the shift constraints bound
the fclk-mclk paths as the other modes do. Setup and hold in func and capture already
passed at SS, TT and FF.

main3
-----

The layout of commit ``7f46323`` (``make finish``: 101,664 synthesized cells, routed with
no router violation). Every check that was run passes except slack:

.. code-block:: text

   PASS  size, design, structure, grid, equiv, crossings, lvs, placement, rtl, power,
         macros, bench, coverage, ir, parasitics, electrical, corners, routing, gatesim
   FAIL  slack        47 of 54 items passed
         fail hold/shift/SS: -0.044518 ns, scan_in[13] to u_tracker_bank.g_trk[5].t_aged[59]/SI
         fail output_hold/shift/FF: -0.035781 ns, u_ahb_regs.error_first to scan_out[15]
         fail hold/capture/FF: -0.007806 ns, u_ahb_regs.cmd_arg1[12] to u_ahb_regs.cmd_arg1[11]/SI

============================= ============= ============= =============
Mode                          Setup SS (ps) Hold SS (ps)  Hold FF (ps)
============================= ============= ============= =============
func                          +357          +50           +14
capture                       +176          +52           -8
shift                         +176          -45           -36
============================= ============= ============= =============

The checks clocks, sdc, constrained, exceptions, drc, mutants, goals, faults and record
had not finished when these figures were taken. The remaining misses are all on scan paths: scan ports and scan inputs, which the flow
repairs with the functional constraints only. They are listed in signoff/pending with the
next step, a hold repair on the routed database under the shift and capture constraints.
The ir and power figures rest on the typical-only SRAM views and the macro power
estimates, so they are estimates.

Scan hold repair (eco_slack)
----------------------------

The test modes were first repaired in all six scenes at once (functional, shift and
capture at both corners). At the clock tree that took 15 minutes in place of 2, and the
repair took its hold buffers back because setup still missed before routing, leaving
capture setup 72 ps short. After routing, the routed repair's rounds in all six scenes
were each taken back, because capture reads setup on its idle AHB outputs as a miss
(about 11 ps by the router's reading, met in sign-off) and every round lost a check.

The stage that now follows routing pads only scan endpoints (scan inputs and scan
outputs) that miss hold in a test mode, with one delay cell per endpoint and round, where
setup at that endpoint keeps 150 ps. On the routed layout of main3 it added 123 cells in
three rounds (115, then 8, then none), routed their 244 nets with no router violation,
and gave ``scan_out[15]`` no third cell (81.8 ps of setup left, by the router's reading). Sign-off's
slack check on the result (``--only slack``):

.. code-block:: text

   FAIL  slack        54 of 57 items passed, 732 s
         fail pending/hold/shift/*: nothing fails under the pending row sorrento_ce:slack:hold/shift/*: remove the row
         fail pending/output_hold/shift/*: nothing fails under the pending row ...: remove the row
         fail pending/hold/capture/*: nothing fails under the pending row ...: remove the row
   figures: period_ns=0.714 setup_slack_ns=0.076117 hold_slack_ns=0.012184

Every slack item passed, and the three rows left signoff/pending. The output hold of
``scan_out[15]`` (36 ps short in main3) passed with the two delay cells of the first two
rounds (``hold_scan59875`` and ``hold_scan59987`` in the final netlist). In main4 sign-off
reads +40.1 ps of output hold there in shift at FF (``timing/shift/FF/sta.tsv``), the
least of the 16 scan outputs. An earlier version of this record said that the port had
no delay cell of its own, which the netlist does not bear out.

main4
-----

The layout that ``make finish`` built with the flow of commit ``10f8e12``: main3's
placement, trees and routes, which repeated exactly, and the hold stage after routing
(123 delay cells, no router violation). The run was made at commit ``0dcc959`` with
``--record``, which wrote runs/signoff.csv (a file the command generates; its figures are
those of this run). It took 8,506 s with four cores.

.. code-block:: text

   PASS  lock, size, design, structure, equiv, placement, grid, lvs, crossings,
         parasitics, electrical, slack, corners, power, rtl, bench, coverage, macros,
         ir, routing, gatesim, drc, mutants, goals
   PASS  slack        54 of 54 items passed, 1453 s
   PASS  drc          3 of 3 items passed, 6262 s
         note: the deck ran on 180 of the die's 900 windows; --seed draws others
         note: 165767 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6432 s
         note: survivor 25 (all): rtl/chan_slice.sv:395: u_slice0.stop inverted ...
         note: survivor 103 (control): rtl/job_ctrl.sv:514: 'reread_next != '0' stuck at 1 ...
   ERROR sdc          0 of 1 items passed, 8506 s
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR exceptions, clocks, constrained (the same audit)
   figures: bench_assembly_cycles=65700 synth_cells=1.0166e+05 core_area_um2=86038
            cell_area_um2=19548 power_mw=200.66 period_ns=0.714 setup_slack_ns=0.076117
            hold_slack_ns=0.012184
   SIGNOFF FAIL sorrento_ce (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions

Worst slack by mode and corner, over all paths (timing/MODE/CORNER/setup.rpt and
hold.rpt of the run):

============== ============= ============= ============= ============= =============
Mode           Setup SS (ps) Setup FF (ps) Hold SS (ps)  Hold TT (ps)  Hold FF (ps)
============== ============= ============= ============= ============= =============
func           +78           +208          +33           +22           +12.5
capture        +76           +207          +33           +22           +12.2
shift          +176          +455          +33           +22           +12.5
============== ============= ============= ============= ============= =============

The worst setup paths start at the channels' command-ready inputs (``ch2_cmd_ready`` to
``u_slice2.rq_count[2]``), whose budget counts from the mean clock arrival. The constraint
audit ran one mode at a time: shift took 5 minutes and func 64, and capture passed the
60-minute time-out. Both long modes warn that mclk has no common period with fclk (func)
or tclk (capture); the cause of their length was not traced further. The configuration now sets ``patience = 3``. A rerun of the four checks on the same
layout (main4_audit) was stopped unfinished, so they remain unjudged on the routed block.

The early run on the same placed layout (main4_early, ``--early build/layout/3_place.def``,
as CI runs it) judges the constraints with ideal clocks and no parasitics:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 1033 s
   PASS  constrained  26 of 26 items passed, 1034 s
   PASS  sdc          32 of 32 items passed, 1035 s

main7
-----

The layout that ``make finish`` built at commit ``b06281d`` from an empty build folder,
on a new machine. It repeats main4 in every figure read: 101,664 synthesized cells, the
same 123 delay cells of the hold stage, no router violation, the flow's final reading
(+100.3 ps setup, -32.0 ps hold at an SRAM pin, 43,787 um2), the clock tree check and
sign-off's slack figures. An earlier whole run on main4's layout (main5) was stopped with
its machine before its drc, mutants and constraint checks ended; every check that had
ended then passed. The run was made at ``b06281d`` with ``--record`` (runs/signoff.csv is
its output) and an empty ``signoff/pending``. It took 11,636 s.

.. code-block:: text

   PASS  lock, size, structure, design, equiv, crossings, lvs, grid, placement,
         parasitics, electrical, slack, corners, rtl, macros, power, bench, coverage,
         ir, routing, gatesim, drc, mutants, goals
   PASS  slack        54 of 54 items passed, 2872 s
   PASS  drc          3 of 3 items passed, 8519 s
   PASS  mutants      2 of 2 items passed, 8743 s
   PASS  exceptions   3 of 3 items passed, 11630 s
         note: not proved here, and so in need of the project's proof or assertion: the
         multicycle paths, or false paths inside one clock, at constraints/crossings.sdc:11,
         constraints/crossings.sdc:18, constraints/crossings.sdc:24, constraints/crossings.sdc:32
   PASS  clocks       24 of 24 items passed, 11631 s
   PASS  constrained  26 of 26 items passed, 11632 s
   PASS  sdc          32 of 32 items passed, 11636 s
         note: [[timing.port]] ch?_* matches no port
   SIGNOFF PASS sorrento_ce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack over all paths by mode and corner (``worst`` rows of timing/MODE/CORNER/sta.tsv):

============== ============= ============= ============= ============= ============= =============
Mode           Setup SS (ps) Setup TT (ps) Setup FF (ps) Hold SS (ps)  Hold TT (ps)  Hold FF (ps)
============== ============= ============= ============= ============= ============= =============
func           +78.4         +164.6        +208.4        +33.2         +22.2         +12.5
capture        +76.1         +162.3        +207.3        +33.2         +22.2         +12.2
shift          +175.9        +355.5        +454.9        +33.2         +22.2         +12.5
============== ============= ============= ============= ============= ============= =============

The constraint audits finished within the tripled time-outs: func in 72 minutes, capture
in 75 and shift in 91, each beside other checks. The audit walks every data pin
and port of the routed block one by one (136,128 rows in the functional audit's table),
which is what takes the time.

The four lines that the exceptions check names drop hold between the fclk and mclk
domains. In shift every domain runs on tclk, so they lie inside one clock. The new check
``make check-shift-exceptions`` reads those lines from the constraints and holds the
routed layout to their reason: every endpoint loads its scan input while ``scan_en`` is
high, or is a synchronizer first stage that reaches only such endpoints.

.. code-block:: text

   shift_exceptions: 4 hold false paths, 470 endpoints: 467 load their scan input in shift, 3 are first stages that feed only those
   shift_exceptions: PASS

Given ``tests/bad_input/shift_hold_exception.sdc``, a hold false path into a clock
controller's flops, it fails on 11 endpoints as it should.

The same reading showed that 18 synchronizer first stages are scan flops on chains,
every one with a vector name (``u_ahb_regs.u_status_sync.meta[0]`` to ``[8]``,
``meta[0]`` and ``[1]`` of the three reset synchronizers of fclk, hclk and mclk, and
``u_redirect.u_pins_sync.meta[0]`` to ``[2]``). The flow means every first stage to stay a
plain flop, but its name pattern expects a bracket right after ``meta``, where the layout
writes an escaped one. The floorplan and scan check shared the pattern and passed. It now
matches names without their escapes, tests that no chain ends on a first stage (none
does), and fails on the 18, which stand in signoff/pending. The fix to the flow's pattern
changes the layout, so it waits for the next layout and its whole run.

Project checks on the same layout (``make check-floorplan check-clock-tree check-vt-share
check-scan check-clock-ctrl-netlist check-xprop equivalence check-shift-exceptions``):
all pass but the floorplan and scan check's item above. mclk reads 282.4 to 326.8 ps of
insertion with 44.4 ps of skew in func at SS, and 33.2 ps of skew at FF, as in main4.

main8
-----

The layout of the read-credit RTL (``a16f537``) with the flow of *Closure of the
read-credit RTL*, built by ``make finish`` at commit ``f6b597a``. A second build from an
empty folder at the same commit gave the same DEF, netlist, SPEF, GDS and bump points
byte for byte. The run was made with ``--record -j 5`` in a clean checkout of
``f6b597a`` (runs/signoff.csv is its output), with an empty ``signoff/pending``, and
took 9,617 s. It is the first whole run with the bump feed points as the power sources.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, placement, lvs, crossings, grid,
         parasitics, electrical, slack, corners, coverage, bench, rtl, macros, routing,
         gatesim, power, ir, drc, mutants, exceptions, constrained, clocks, sdc, goals
   PASS  slack        54 of 54 items passed, 2014 s
   PASS  ir           2 of 2 items passed, 4294 s
         note: static, with ideal supplies: VDD at the 162 points of power.sources; VSS at the 162 points of power.sources
   PASS  drc          3 of 3 items passed, 5864 s
   PASS  mutants      2 of 2 items passed, 6103 s
         note: survivor 25 (all): rtl/chan_slice.sv:405: u_slice0.stop inverted in 'watch_mask[1] <= watch_second', in the logic of u_slice0.watch_mask
         note: survivor 103 (control): rtl/job_ctrl.sv:514: 'reread_next != '0' stuck at 1, in the logic of u_job_ctrl.reread_count
   PASS  exceptions   3 of 3 items passed, 9611 s
   PASS  sdc          32 of 32 items passed, 9617 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... synth_cells=1.0016e+05 die_area_um2=87310 cell_area_um2=19448 power_mw=202.41
            setup_slack_ns=0.063619 hold_slack_ns=0.009579 ...
   SIGNOFF PASS sorrento_ce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack over all paths by mode and corner (``worst`` rows of timing/MODE/CORNER/sta.tsv):

============== ============= ============= ============= ============= ============= =============
Mode           Setup SS (ps) Setup TT (ps) Setup FF (ps) Hold SS (ps)  Hold TT (ps)  Hold FF (ps)
============== ============= ============= ============= ============= ============= =============
func           +63.6         +162.4        +209.5        +28.0         +17.0         +9.6
capture        +67.2         +164.4        +211.3        +28.0         +17.0         +9.6
shift          +194.6        +364.8        +459.5        +28.0         +17.0         +9.6
============== ============= ============= ============= ============= ============= =============

Against main7, setup lost 9 to 15 ps at SS in func and capture and hold lost 2.9 ps at
FF, with 2,214 fewer hold cells. The goals check now holds the die area to the fixed
outline's 87,320 um2 as well as the assembly time. The sdc check no longer notes the
channel budget, which the locked limits now name port by port. The functional audit took
62 minutes, the shift audit 96 and the capture audit 67, the last after the first ended.

The bench in this run is that of ``f6b597a``, so the two mutants of main7 survive again.
The bench of ``14e0649``, with the run ratelat, passed sign-off's bench, coverage and
mutants checks in run mut3 (*Mutant runs*), and its gatesim check on the netlists of
main8 in run gatesim_newbench (``--only gatesim -j 6``): ``PASS gatesim 24 of 24 items
passed, 1232 s``.

The project checks on the same layout, from the same clean checkout:

.. code-block:: text

   check: ok   starting utilization 62.5% (target 63%, within 2 points)
   check: ok   placed utilization of the L 65.0% (cells 18708 um2, macros 23876 um2, L 65483 um2)
   check: ok   27578 scan flops, all chained; only controller flops and synchronizer first stages left out
   check: floorplan and scan targets met
   clock_tree: func slow: mclk     26834     20     330.6     372.7    42.1      73.4  not limited
   clock_tree: func fast: mclk     26834     20     200.7     228.4    27.7      42.2  not limited
   clock_tree: capture slow: mclk  26834     20     312.4     354.5    42.1      73.4  not limited
   check-clock-tree: PASS
   vt: PASS SLVT share 13.1%, limit 28%
   SCAN_SHIFT PASS: 16 chains shift
   shift_exceptions: 4 hold false paths, 470 endpoints: 458 load their scan input in shift, 12 are first stages that feed only those
   power_sources: PASS 324 feed points agree with the layout
   equiv: the reference holds x at Const in sorrento_ce
   equiv: build/layout/5_2_hold.v equals the RTL

The clock controllers' testbench on the routed netlist and the four-state reset check
pass too. Outside ``make signoff``, the trigger sequence with the layout's delays fails
(*Capture trigger sequence with layout delays*, run trigger_main8) and the boundary
comparison of the block's views fails by 4.8 ps (*Block views for chip integration*, run
views_main8).

main9
-----

The layout of the RTL with the re-read count and capture-start changes (``c1d3236``,
``af9dd76``) and the flow of *Closure of the read-credit RTL*, section Re-read count and
controller fixes, built by ``make signoff`` in a clean checkout of ``0623f60`` with an
empty build folder: the layout to GDS (the same DEF as run r4 at every stage), the
pictures, every project check, the trigger sequence and the views with their read-back,
which all pass (``MAKE_SIGNOFF_EXIT 0``). The whole run was then made in the same
checkout with ``signoff run signoff/sorrento_ce.toml --record -j 6``, beside the views.
It was stopped at the end of the session while the capture-mode constraint audit was
still running, so its constraint checks, goals and record did not report; the figures of
its size, placement, routing, slack and bench checks were recorded by a second run with
``--only size,placement,routing,slack,bench --record`` in the same checkout.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 66 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  grid         7 of 7 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 751 s
   PASS  lvs          7 of 7 items passed, 1176 s
   PASS  crossings    12 of 12 items passed, 1316 s
   PASS  rtl          6 of 6 items passed, 1756 s
   PASS  bench        18 of 18 items passed, 2032 s
   ERROR mutants      0 of 1 items passed, 2222 s
           error run: with no mutant on, run test=sweep,verilator+rand+reset+2,verilator+seed+7 of sorrento_ce_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR at mclk cycle 6: cha...
   PASS  macros       11 of 11 items passed, 2222 s
   PASS  parasitics   3 of 3 items passed, 2621 s
   PASS  electrical   19 of 19 items passed, 2622 s
   PASS  slack        54 of 54 items passed, 2639 s
   PASS  corners      14 of 14 items passed, 2640 s
   PASS  power        5 of 5 items passed, 3035 s
   PASS  coverage     3 of 3 items passed, 3485 s
   PASS  ir           2 of 2 items passed, 4413 s
           note: static, with ideal supplies: VDD at the 162 points of power.sources; VSS at the 162 points of power.sources
   PASS  gatesim      24 of 24 items passed, 4514 s
   PASS  routing      6 of 6 items passed, 4572 s
   PASS  drc          3 of 3 items passed, 5352 s
   (stopped after 3 h 3 min, during the capture audit: clocks, sdc, constrained,
   exceptions, levels, goals and faults did not report)

Worst slack over all paths by mode and corner (``worst`` rows of timing/MODE/CORNER/sta.tsv):

============== ============= ============= ============= ============= ============= =============
Mode           Setup SS (ps) Setup TT (ps) Setup FF (ps) Hold SS (ps)  Hold TT (ps)  Hold FF (ps)
============== ============= ============= ============= ============= ============= =============
func           +40.8         +152.8        +200.3        +23.2         +15.3         +9.8
capture        +40.8         +149.9        +198.7        +23.2         +15.3         +9.8
shift          +69.8         +287.6        +406.9        +23.2         +15.3         +9.8
============== ============= ============= ============= ============= ============= =============

Against main8, setup lost 22.8 ps at SS in func and capture, at the SRAM address paths
that the hold padding and the Req tables' shared address nets set (*Closure of the
read-credit RTL*), and hold held at +9.8 ps. The static drop at the bump feed points is
2.26% on VDD and 1.40% on VSS (main8: 2.45% and 1.46%).

The mutants check stopped with an error before drawing a mutant: with no mutant on, the
bench run ``+test=sweep +verilator+rand+reset+2 +verilator+seed+7`` failed on the RTL as
the check reads it, from a fault of the bench's model of the set-reset flop at power-up
(*Mutant runs*, section mut4). With the model fixed (``1e5f863``), run mut4 passes bench,
coverage and mutants on the same RTL: 30 of 30 and 19 of 20.

The project checks in ``make signoff`` of the same checkout:

.. code-block:: text

   check: ok   starting utilization 62.6% (target 63%, within 2 points)
   check: ok   placed utilization of the L 65.1% (cells 18737 um2, macros 23876 um2, L 65483 um2)
   clock_tree: func slow: mclk: latest sink u_job_ctrl.g_table[1].u_tab_rwd.u_ram/clk at 337.7 ps, earliest u_slice0.wq_meta[2][21]$_DFFE_PP_/CLK at 304.9 ps
   clock_tree: func fast: mclk: latest sink u_tracker_bank.release_q$_DFF_P_/CLK at 212.1 ps, earliest u_slice0.wq_meta[2][21]$_DFFE_PP_/CLK at 191.2 ps
   check-clock-tree: PASS
   vt: PASS SLVT share 16.9%, limit 28%
   SCAN_SHIFT PASS: 16 chains shift
   CLOCK_CTRL_NETLIST PASS
   XCHECK PASS: no control output unknown in 200 mclk cycles after reset
   shift_exceptions: 4 hold false paths, 470 endpoints: 458 load their scan input in shift, 12 are first stages that feed only those
   power_sources: PASS 324 feed points agree with the layout
   equiv: build/layout/5_2_hold.v equals the RTL
   trigger-sequence: PASS at slow fast
   views-check: PASS

rel1: release 1.0
-----------------

The release run, from a clean checkout with an empty build folder. ``make signoff``
started in a checkout of ``e38fb3d``; while it was routing, the checkout was moved to
``e428ba6``, which adds the bench's re-read floods of jobs 0 to 2 (``10184d8``) and
documents, and no file that a target of ``make signoff`` reads. ``make signoff`` ended
with exit 0: the layout to GDS (the same DEF as main9), the pictures, every project check,
the trigger sequence (0 failures at SS and FF, the same reports as trigger_main9) and the
views with their read-back (the same boundary and endpoint tables as views_main9). Once
the layout was written, ``signoff run signoff/sorrento_ce.toml --release -j 8`` ran in the
same checkout, beside the project checks and the views, in 2 h 15 min (22:29 to 00:44 by the machine's clock).

.. code-block:: text

   signoff 1.6d: sorrento_ce (block, asap7); logs in /var/cache/rel1_build/signoff/sorrento_ce
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 66 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 87 s
           note: unread inputs that are listed: 17
   PASS  design       14 of 14 items passed, 102 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  crossings    12 of 12 items passed, 652 s
           note: declared related, and left to timing where the SDC times them together: mclk, hclk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/ahb_*, other/u_*
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  rtl          6 of 6 items passed, 956 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  lvs          7 of 7 items passed, 969 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 1011 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  parasitics   3 of 3 items passed, 1622 s
   PASS  electrical   19 of 19 items passed, 1623 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        54 of 54 items passed, 1634 s
           note: paths that touch fakeram7_256x32, fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 1635 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  bench        18 of 18 items passed, 1684 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1774 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       11 of 11 items passed, 2623 s
   PASS  power        5 of 5 items passed, 3076 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x32, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  gatesim      24 of 24 items passed, 3409 s
   PASS  routing      6 of 6 items passed, 3729 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 3867 s
           note: static, with ideal supplies: VDD at the 162 points of power.sources; VSS at the 162 points of power.sources
   PASS  drc          3 of 3 items passed, 4942 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: the deck ran on 180 of the die's 900 windows; --seed draws others
           note: 175635 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5093 s
           note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  exceptions   3 of 3 items passed, 8088 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/crossings.sdc:11, constraints/crossings.sdc:18, constraints/crossings.sdc:24, constraints/crossings.sdc:32
   PASS  clocks       24 of 24 items passed, 8090 s
   PASS  constrained  26 of 26 items passed, 8090 s
           note: timed by set_max_delay alone, with no port budget: frst_n, hrst_n, mrst_n, por_n, test_trig_a and 1 more
   PASS  sdc          32 of 32 items passed, 8093 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_assembly_cycles=65700 bench_move_cycles=155 bench_latency_job_cycles=50448 bench_ratelat_move_cycles=64.59 bench_ratelat_job_cycles=1.9154e+05 bench_swap_assembly_cycles=50760 synth_cells=1.0076e+05 die_area_um2=87310 core_area_um2=86038 cell_area_um2=19790 wire_length_um=1.2147e+06 power_mw=202.06 period_ns=0.714 setup_slack_ns=0.040773 hold_slack_ns=0.009793 timed_endpoints=1.7671e+05 exceptions=27 excepted_endpoints=6728 max_delays_ns=0.714
   SIGNOFF PASS sorrento_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst slack over all paths by mode and corner (``worst`` rows of timing/MODE/CORNER/sta.tsv),
equal to main9's:

============== ============= ============= ============= ============= ============= =============
Mode           Setup SS (ps) Setup TT (ps) Setup FF (ps) Hold SS (ps)  Hold TT (ps)  Hold FF (ps)
============== ============= ============= ============= ============= ============= =============
func           +40.8         +152.8        +200.3        +23.2         +15.3         +9.8
capture        +40.8         +149.9        +198.7        +23.2         +15.3         +9.8
shift          +69.8         +287.6        +406.9        +23.2         +15.3         +9.8
============== ============= ============= ============= ============= ============= =============

The release bars compare the main figures with ``runs/signoff.csv`` (record check, 21 of
21 within 2%). Power read 202.06 mW against main8's 202.41 in the record, and timed
endpoints 176,708 against 176,664; the others equal main9's. The static drop at the bump
feed points is 2.26% on VDD (15.8 mV, at ``u_job_ctrl.g_inv[2].u_inv.u_ram``) and 1.40%
on VSS. The goals hold the 2 MB assembly at 65,700 of 66,000 cycles and the die at 87,310
of 87,320 um2. The four constraint audits ran side by side from about 22:56 and ended
together at 8,093 s.

The mutants check caught 30 of 30 mutants over all modules and 20 of 20 in control logic
(one set aside by the command's rule, one found equivalent and redrawn). Mutant 110, the
survivor of run mut4, was drawn again and caught by ``+test=ratelat`` with its new floods.

rel11a: first release run of 1.1
--------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=8`` from a clean checkout of
``90a5a84`` with an empty build folder (07:56 to 09:58 by the machine's clock; an earlier
start from ``1fee3d8`` on another machine was cut off by its shutdown and left no result).
The layout of 1.0 came out with the same floorplan picture as release 1.0, byte for byte,
and the ECO's floorplan picture equalled the committed one. Every project check passed
(3,216 s, beside the sign-off run). The sign-off run of ``signoff/sorrento_ce_eco.toml
--release -j 8`` took 5,524 s and failed on one item of the record check:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 305 s
   PASS  slack        57 of 57 items passed, 1497 s
   PASS  mutants      2 of 2 items passed, 4065 s
           note: survivor 7 (all): ../../var/cache/rel11_build/eco/rtl/clock_ctrl.sv:102: u_fclk_reset.u_sync.d[0] inverted at pin A of u_clock_ctrl_b.u_func_clear
   PASS  exceptions   3 of 3 items passed, 5492 s
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 6, with no bound
   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 6744, recorded as 6728 (within 0.02)
   SIGNOFF FAIL sorrento_ce (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record holds counts of exceptions to one part in fifty of one endpoint, so any change
in the number of excepted endpoints fails it. The ECO brings 16 more endpoints under the
constraints' existing exceptions: the four set and reset pins that it connects are reached
from ``por_n``, whose paths the constraints bound by ``set_max_delay`` and except from
hold (the constraints are unchanged, and the 27 exceptions with them). The
count was read from the run's figures; the endpoints were not listed one by one. As the command's help asks after a change that moves
a recorded figure, ``signoff run signoff/sorrento_ce_eco.toml --only exceptions --record``
on rel11a's build renewed the exceptions figures in ``runs/signoff.csv`` (run rec11), and
the release was run again (section rel11). Its survivor is answered in *Mutant runs*,
section rel11.

rel11: release 1.1
------------------

The release run of 1.1: ``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=8``
from a clean checkout of ``8c9c74b`` with an empty build folder (11:20 to 13:23 by the
machine's clock, exit 0 after 7,386 s). The commit is rel11a's with the controllers'
testbench run on the surviving mutant (``dca9801``), an executable CI script and the
renewed record. 1.0's routed DEF and the ECO's DEF came out byte for byte equal to
rel11a's, and the floorplan pictures equal release 1.0's and the committed ECO picture.
Every project check passed, the controllers' testbench failing on the mutant as it must.
Its first 8 minutes shared the machine with the end of a CI run. The sign-off run of ``signoff/sorrento_ce_eco.toml --release -j
8`` started at 11:58 and took 5,377 s:

.. code-block:: text

   signoff 1.6d: sorrento_ce (block, asap7); logs in /var/cache/rel11b_build/signoff/sorrento_ce
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 101 s
           note: unread inputs that are listed: 17
   PASS  grid         7 of 7 items passed, 103 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  frozen       6 of 6 items passed, 319 s
   PASS  equiv        6 of 6 items passed, 403 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  lvs          7 of 7 items passed, 535 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    12 of 12 items passed, 773 s
           note: declared related, and left to timing where the SDC times them together: mclk, hclk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/ahb_*, other/u_*
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  parasitics   3 of 3 items passed, 1076 s
   PASS  electrical   19 of 19 items passed, 1077 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        57 of 57 items passed, 1089 s
           note: paths that touch fakeram7_256x32, fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 1089 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  rtl          6 of 6 items passed, 1617 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  bench        18 of 18 items passed, 1959 s
   PASS  power        5 of 5 items passed, 2063 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x32, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       11 of 11 items passed, 2410 s
   PASS  ir           2 of 2 items passed, 2585 s
           note: static, with ideal supplies: VDD at the 162 points of power.sources; VSS at the 162 points of power.sources
   PASS  coverage     3 of 3 items passed, 3232 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  gatesim      24 of 24 items passed, 3436 s
   PASS  routing      6 of 6 items passed, 3612 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 4259 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: the deck ran on 180 of the die's 900 windows; --seed draws others
           note: 175635 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4346 s
           note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 7 (all): ../../var/cache/rel11b_build/eco/rtl/clock_ctrl.sv:102: u_fclk_reset.u_sync.d[0] inverted at pin A of u_clock_ctrl_b.u_func_clear
   PASS  exceptions   3 of 3 items passed, 5339 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/crossings.sdc:11, constraints/crossings.sdc:18, constraints/crossings.sdc:24, constraints/crossings.sdc:32
   PASS  constrained  26 of 26 items passed, 5340 s
           note: timed by set_max_delay alone, with no port budget: frst_n, hrst_n, mrst_n, por_n, test_trig_a and 1 more
   PASS  clocks       24 of 24 items passed, 5340 s
   PASS  sdc          32 of 32 items passed, 5352 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 6, with no bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_assembly_cycles=65700 bench_move_cycles=155 bench_latency_job_cycles=50448 bench_ratelat_move_cycles=64.59 bench_ratelat_job_cycles=1.9154e+05 bench_swap_assembly_cycles=50760 synth_cells=1.0102e+05 die_area_um2=87310 core_area_um2=86038 cell_area_um2=19790 wire_length_um=1.2147e+06 power_mw=202.07 period_ns=0.714 setup_slack_ns=0.040773 hold_slack_ns=0.009793 timed_endpoints=1.7672e+05 exceptions=27 excepted_endpoints=6744 max_delays_ns=0.714
   SIGNOFF PASS sorrento_ce: 30 passed; not applicable: antenna, rebuilt, levels, faults

Worst slack over all paths by mode and corner (``worst`` rows of timing/MODE/CORNER/sta.tsv),
equal to rel1's in every cell but setup of func at FF (+200.4 against +200.3):

============== ============= ============= ============= ============= ============= =============
Mode           Setup SS (ps) Setup TT (ps) Setup FF (ps) Hold SS (ps)  Hold TT (ps)  Hold FF (ps)
============== ============= ============= ============= ============= ============= =============
func           +40.8         +152.8        +200.4        +23.2         +15.3         +9.8
capture        +40.8         +149.9        +198.7        +23.2         +15.3         +9.8
shift          +69.8         +287.6        +406.9        +23.2         +15.3         +9.8
============== ============= ============= ============= ============= ============= =============

The frozen check compared the ECO's DEF with 1.0's routed DEF of the same run: ports, pins,
pin order, outline, placement and clock tree unchanged; 2 cells added, 0 removed, 0
resized, 0 moved and 6 nets rerouted, within the goals. The record check passed 21 of 21
against ``runs/signoff.csv`` with the count of excepted endpoints renewed by run rec11
(6,744). The static drop at the bump feed points is 2.26% on VDD (15.8 mV, at
``u_job_ctrl.g_inv[2].u_inv.u_ram``) and 1.40% on VSS, power at TT on the workload is
202.1 mW, and the bench's 12 runs took 28.0 s. The mutants check drew the same
set as rel11a, with the same survivor (*Mutant runs*, section rel11).

main12: the mended RTL's layout with every project check
---------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in the main checkout at ``a758f71``:
the layout of t7b with the finish stage's ``scan_en`` branch for the clock controllers,
the whole sign-off run with ``--record``, and ``make project-checks`` beside it. It is not
a release run, and its build folder was not empty, so only the finish stage was built
again. Every project check passed (exit 0 after 4,485 s), among them the floorplan and scan
check, the clock tree, the trigger sequence at SS and FF, the equivalence check of the
routed netlist, the power-up probes and the views. The sign-off run, in the order its
checks ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 73 s
   PASS  placement    4 of 4 items passed, 75 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  structure    7 of 7 items passed, 112 s
           note: unread inputs that are listed: 17
   PASS  grid         7 of 7 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 593 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  crossings    12 of 12 items passed, 631 s
           note: declared related, and left to timing where the SDC times them together: mclk, hclk
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/ahb_*, other/u_*
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 701 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  coverage     3 of 3 items passed, 1687 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  rtl          7 of 7 items passed, 2359 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 3 of 91725 compare points rest on 20000 random cycles (u_tracker_bank.job_count[17], u_tracker_bank.job_count[25], u_tracker_bank.job_count[9])
   OPEN  power        0 of 1 items passed, 3041 s
   ERROR ir           0 of 1 items passed, 3041 s
   PASS  parasitics   3 of 3 items passed, 3372 s
   PASS  electrical   19 of 19 items passed, 3372 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        57 of 57 items passed, 3384 s
           note: paths that touch fakeram7_256x32, fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 3385 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  bench        18 of 18 items passed, 3482 s
           note: the runs took 86 s in all; over 40 s makes gatesim and mutants slow
   PASS  macros       11 of 11 items passed, 3798 s
   PASS  routing      6 of 6 items passed, 5377 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 5921 s
   PASS  drc          3 of 3 items passed, 7339 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: the deck ran on 180 of the die's 900 windows; --seed draws others
           note: 171577 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 7525 s
           note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 8 (all): rtl/clock_ctrl.sv:102: u_fclk_reset.u_sync.d[0] inverted at pin A of u_clock_ctrl_b.u_func_clear

The four checks of the constraint audit (exceptions, constrained, clocks and sdc) had run
for over two hours without an answer when the run was stopped at 19:49 by the machine's clock, after 12,400 s, so run main12
has no verdict and wrote no record. The power check is OPEN on its row in
``signoff/pending``: the workload on the final netlist fails the bench's chain-step check
(*Chain-step waits in the workload run*). The ir check ended in ERROR at the same time,
since it takes the same activity. Run rec14 (``--only placement,routing,slack --record -j
4``, on the same layout) recorded cell area 22,409 um2, wire length 1,298,780 um, setup
+48.6 ps and hold +9.4 ps.

Worst slack over all paths by mode and corner (``worst`` rows of timing/MODE/CORNER/sta.tsv):

============== ============= ============= ============= ============= ============= =============
Mode           Setup SS (ps) Setup TT (ps) Setup FF (ps) Hold SS (ps)  Hold TT (ps)  Hold FF (ps)
============== ============= ============= ============= ============= ============= =============
func           +52.1         +158.1        +206.1        +25.0         +17.3         +10.0
capture        +48.6         +156.1        +204.7        +18.8         +15.6         +9.4
shift          +144.0        +327.5        +427.5        +18.8         +15.6         +10.0
============== ============= ============= ============= ============= ============= =============

The bench's runs took 86 s here, on a machine shared with the project checks, against 57 s
in run rec_bench. The mutants check drew 11 replacements for mutants set aside by rule and
left survivor 8 alone (*Mutant runs*).

rec15 and rec17: the constraint audit, power and IR drop of main12's layout
---------------------------------------------------------------------------

Both ran on main12's build folder, unchanged (the layout of ``a758f71``). Run rec15 was ``signoff run signoff/sorrento_ce.toml --only
exceptions,constrained,clocks,sdc --record -j 8`` and took 6,206 s. The audit's openroad
run took 56 minutes in func mode, 59 in capture and 103 in shift, one thread each, so the
shift audit sets the length of a whole sign-off run. Every item passed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 6206 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/crossings.sdc:11, constraints/crossings.sdc:18, constraints/crossings.sdc:24, constraints/crossings.sdc:32
   PASS  clocks       24 of 24 items passed, 6206 s
   PASS  constrained  26 of 26 items passed, 6207 s
           note: timed by set_max_delay alone, with no port budget: frst_n, hrst_n, mrst_n, por_n, test_trig_a and 1 more
   PASS  sdc          32 of 32 items passed, 6209 s
   figures: timed_endpoints=1.8689e+05 exceptions=27 excepted_endpoints=6792 max_delays_ns=0.714

The mended RTL has more timed endpoints than 1.1 (186,886 against 176,664) and 48 more
excepted ones (6,792 against 6,744), under the same 27 exceptions.

Run rec16 (``--only power,ir --record -j 6``) ran with a first form of the mended
chain-step check in the working tree, and passed power (210.6 mW) with
both rows still in ``signoff/pending``, which failed both checks as listed items that pass.
The rows were removed and run rec17, the same command with the committed check of
``fa5d3df``, passed both:

.. code-block:: text

   PASS  power        5 of 5 items passed, 1856 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x32, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2183 s
           note: static, with ideal supplies: VDD at the 162 points of power.sources; VSS at the 162 points of power.sources
   figures: power_mw=210.58

The power at TT on the workload is 210.6 mW (internal 127.5, switching 19.9, leakage 3.2),
of which the SRAMs 138.9 mW and the clock 17.7 mW; release 1.1 read 202.4 mW. The static
drop is 2.474% (17.3 mV) on VDD, at an SRAM clock buffer, and 1.605% (11.2 mV) on VSS,
against 2.5% each: VDD has 0.026 points of margin. Both runs wrote their figures to
``runs/signoff.csv``.
