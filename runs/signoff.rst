Sign-off runs
=============

Three whole runs of the sign-off command were made, each with four cores, and partial
runs (``--only``) between layouts.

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
