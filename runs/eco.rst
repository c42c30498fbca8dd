ECO of release 1.1
==================

Release 1.0 (commit ``e428ba6``, run rel1) states one known defect in *Sorrento-CE
interface*, section Resets: the functional enable of each clock controller
(``u_func_sel1``, ``u_func_sel2``) has no reset, so at power-up the gated mclk can start two
cycles late, and a channel slice that powers up holding a command presents it for up to 7
mclk cycles after ``por_n`` is asserted, against 5 for every later reset. Release 1.1 fixes
it as a functional ECO on 1.0's routed database. The frozen design (``rtl/``, the bench,
constraints and flow scripts) is unchanged, so ``make`` rebuilds 1.0's routed database, and
the change lives in ``eco/func_enable_power_up.patch``, which ``make eco`` applies to a copy.

Run eco1 is the ECO on run rel1's layout, copied into this session's build folder, with
``make eco`` and ``signoff run signoff/sorrento_ce_eco.toml --only
frozen,placement,routing,slack,goals -j 4`` (commit ``24515f1``, the ECO as committed).
Run rel11 is the release run (section rel11).

The failing test
----------------

``make powerup-probe`` holds a netlist to the bound of 1.1. It runs 100 seeds, each with
every register of the netlist started from random two-state values, ``por_n`` low from time
0 for 64 mclk cycles, the other resets high and every ``ch?_cmd_ready`` low. A command seen
at the sixth mclk edge after the assertion of ``por_n`` or later fails the seed. The first
version built the bench in Verilator (``+verilator+rand+reset+2``, as sign-off's gate
simulation starts a netlist), and the probe now runs in the team's simulator, which needs no
model build.

=================================== =============== ======================================= ============
Netlist                             Simulator       Seeds failing (channel, last edge)      Time
=================================== =============== ======================================= ============
1.0 synthesized                     Verilator       6 of 100: 1, 9, 13, 20 (ch0 and ch1 to  233 s
                                                    edge 7), 38 (ch3 to edge 7), 97
1.0 routed (rel1)                   Verilator       3 of 100: 1, 18, 38 (ch3 to edge 7)     328 s
patched synthesized                 Verilator       none; a command at edge 5 at most       258 s
1.0 synthesized                     team simulator  8 of 100: 4, 7, 16, 22, 28, 54, 79, 85,  81 s
                                                    each to edge 6
patched synthesized                 team simulator  none; a command at edge 5 at most       72 s
1.0 routed (rel1)                   team simulator  9 of 100: 4, 7, 20 (ch1 to edge 7), 22, 175 s
                                                    28, 38 (ch2 and ch3 to edge 7), 79, 85,
                                                    90
ECO routed (eco1)                   team simulator  none; a command at edge 5 at most       176 s
=================================== =============== ======================================= ============

The two routed runs ran side by side with a layout run, so their times are longer. The
failing seeds differ between netlists and simulators, because each draws the start
state by its own register names. About 5% of the random starts of 1.0 fail, so 100 seeds
find the defect with high odds but not with certainty. The probe covers power-up with the
other resets high, in zero delay. CI runs it on the patched netlist and expects release
1.0's to fail.

The change
----------

Each controller gets an OR of ``por_n`` and ``test_mode`` (``u_func_clear``) that sets
``u_func_sel1`` and clears ``u_func_sel2``, the state that both hold in functional
operation, while ``por_n`` is low outside test mode. In test mode the OR's output is high,
so the glitch-free mux switches as before at test entry and exit. The flops stay off the
scan chains, like the controllers' other flops. The testbench of the controllers
(``CLOCK_CTRL=build/eco/rtl/clock_ctrl.sv tests/run_clock_ctrl.sh``) passes on the patched
RTL.

Edits and the ECO stage
-----------------------

``scripts/eco_edits.py`` compares the synthesized netlists of 1.0 and of the patched copy
at the pins of the registers in ``ECO_SCOPE`` (``u_clock_ctrl_?.u_func_sel?``) and writes
the edits. A wider scope (every cell of the two controllers) also listed the gates of the
capture pulse, which synthesis had built again in another form, so the scope names the
changed registers alone.

.. code-block:: text

   add OR2x2_ASAP7_75t_R u_clock_ctrl_a.u_func_clear: A from por_n, B from test_mode
   reconnect u_clock_ctrl_a.u_func_sel1/SETN to u_clock_ctrl_a.u_func_clear (was the tie cell)
   reconnect u_clock_ctrl_a.u_func_sel2/RESETN to u_clock_ctrl_a.u_func_clear (was the tie cell)
   add OR2x2_ASAP7_75t_R u_clock_ctrl_b.u_func_clear: A from por_n, B from test_mode
   reconnect u_clock_ctrl_b.u_func_sel1/SETN to u_clock_ctrl_b.u_func_clear (was the tie cell)
   reconnect u_clock_ctrl_b.u_func_sel2/RESETN to u_clock_ctrl_b.u_func_clear (was the tie cell)

The new gates take ``por_n`` and ``test_mode`` from the nets at their own controller's
``u_test_clear``. ``flow/eco.tcl`` reads 1.0's ``6_final.odb``, applies the edits, frees the
18 fill cells within 2 um of the new gates, legalizes the new gates with every other cell
locked, routes the 6 nets whose pins changed (the two new nets, the two tie nets and the
``por_n`` and ``test_mode`` nets that gained a load), refills the freed sites and writes the
database under the flow's final names into ``build/eco/layout``. The tie cells keep their
other loads (the other set or reset pin of each flop), so none was removed. The stage took
106 s with 8 threads, and the router reported 0 violations. Against the base, three fill
cells differ (one removed, one resized, one moved).

Frozen figures
--------------

Sign-off's frozen check of run eco1 compares the ECO's DEF with 1.0's routed DEF as
rebuilt by ``make``. It keeps ports, pin shapes, pin order, outline, placement and the clock
tree.

================ =====
Figure           eco1
================ =====
cells_added      2
cells_removed    0
cells_resized    0
cells_moved      0
nets_rerouted    6
================ =====

Timing before and after
-----------------------

Worst slack from sign-off's slack check, before (run rel1) and after (run eco1), in ps:

======== ====== ============== ============== ============== ==============
Mode     Corner Setup before   Setup after    Hold before    Hold after
======== ====== ============== ============== ============== ==============
func     SS     +40.8          +40.8          +23.2          +23.2
func     TT     +152.8         +152.8         +15.3          +15.3
func     FF     +200.3         +200.4         +9.8           +9.8
shift    SS     +69.8          +69.8          +23.2          +23.2
shift    TT     +287.6         +287.6         +15.3          +15.3
shift    FF     +406.9         +406.9         +9.8           +9.8
capture  SS     +40.8          +40.8          +23.2          +23.2
capture  TT     +149.9         +149.9         +15.3          +15.3
capture  FF     +198.7         +198.7         +9.8           +9.8
======== ====== ============== ============== ============== ==============

Clock insertion (earliest and latest sink) and skew from ``make check-clock-tree``, before
(rel1's build) and after (eco1), in ps. mclk is unchanged to 0.1 ps. hclk moves by 0.2 ps
at most in capture, where its tree runs through controller B beside the rerouted nets.

======== ====== ======================== ======================== ================
Mode     Corner mclk before              mclk after               hclk before/after
======== ====== ======================== ======================== ================
func     SS     304.9 to 337.7, 32.8     304.9 to 337.7, 32.8     247.5 to 256.5 / same
func     FF     191.2 to 212.1, 20.9     191.2 to 212.1, 20.9     156.1 to 166.1 / 156.1 to 166.2
capture  SS     324.4 to 357.2, 32.8     324.4 to 357.2, 32.8     272.4 to 281.3 / 272.6 to 281.5
capture  FF     199.4 to 220.3, 20.9     199.4 to 220.3, 20.9     167.5 to 177.5 / 167.5 to 177.6
======== ====== ======================== ======================== ================

Equivalence
-----------

``make eco-equivalence`` proved the ECO's routed netlist equal to the patched RTL
(EQUIVALENT, exit 0, in about 2 minutes). ``make eco-equivalence-base`` showed release 1.0's
routed netlist not equal to the patched RTL (NOT-EQUIVALENT, exit 1, 6 min 40 s). Compared
as a whole design that run lists 992 differing points, because the change sits at the mclk
and hclk roots and every clock pin behind them differs while ``por_n`` is low. Compared
with the ECO's routed netlist register by register, the two differ at exactly four points,
``u_clock_ctrl_a.u_func_sel1:clear``, ``u_clock_ctrl_a.u_func_sel2:preset`` and the same
two of controller B, each with ``por_n`` and ``test_mode`` at 0. With those four pins cut
free in both netlists and driven by the same new inputs, the two are EQUIVALENT.

Two-state and four-state figures
--------------------------------

Release 1.0 listed as open that an earlier RTL gave different assembly figures in the
two-state and four-state simulators for the same stimulus. The 12 listed bench runs were
run in both on the patched RTL (``DESIGN_JSON=build/eco/design.json tests/run_bench.sh``)
and compared with ``scripts/compare_sims.py``. All 24 runs print ``BENCH PASS``.
``assembly_cycles`` is 65700 in both, but 232 of 652 printed figures differ, for example
``latency_job_cycles`` 50448 against 50483 and ``ratelat_job_cycles`` 191537 against 177118.
Every port of the design was sampled at each falling mclk edge in both simulators, and the
first difference was always a header that the bench sent in, with identical outputs up to
it. So the stimulus was not the same, and the causes are in the bench:

- ``tb/header_driver.sv`` passes two random draws from one stream as arguments of one call
  (``load(RWD, outside_address(), host_percent(partial_percent), 0, 0)``, and likewise
  ``page_id`` with two draws). The order of argument evaluation is left to the simulator,
  and the two evaluate them in opposite orders.
- mclk and hclk rise together, and the channel models write shared notes of the lines they
  read on mclk while the header driver and the test thread read them on the same edge.

A copy of the bench with both removed (reading the draws into temporaries, publishing the
channel notes in channel order at the falling mclk edge, and a 50 ps step after each wait
of the test thread) gave equal figures in both simulators in 10 of the 12 runs, with the
same Verilator figures as now for workload, latency, ratelat and swap. The other two
(sweep and window) differ only in when the bench's queue check starts, because Verilator's
random start gives a register a value where the four-state simulator holds it at X until
reset. With the port traces equal at every sampled edge after power-up, no unknown value
or race of the RTL was found. The bench change is kept as a proposal
(``runs/bench_race_fix.diff``) and not applied in 1.1, whose bench stays as released; it was
run in the four-state simulator only in its last form. With the copied design description
``tests/run_bench.sh`` lists every cell model twice (``tb/models`` and the copy's), so it
marks the four-state runs failed on the simulator's warning after ``BENCH PASS``; the
figures above are read from the logs.

Release runs rel11a and rel11
-----------------------------

``make signoff SIGNOFF_FLAGS=--release`` rebuilt 1.0's layout from a clean checkout with an
empty build folder and applied the ECO (*Sign-off runs*, sections rel11a and rel11). The
figures below are rel11a's (commit ``90a5a84``). Run rel11 (commit ``8c9c74b``) repeated
them: the same DEFs before and after the ECO, byte for byte, the same slack, frozen
figures, clock insertion, probe results and boundary table, and the same trigger
reports at SS and FF.

- The ECO stage took 76 s with 8 threads and wrote the same edits as eco1 (2 gates added,
  4 pins reconnected, 6 nets routed again, 0 router violations). The new gates were
  placed at (132.894, 156.6) and (134.028, 155.79) um. The ECO's floorplan picture
  (``make eco-picture``) equals the committed ``doc/sorrento_ce.png``, byte for byte.
- Frozen figures: cells added 2, removed 0, resized 0, moved 0, nets rerouted 6; ports,
  pins, pin order, outline, placement and clock tree with 0 changes. The goals (2 cells
  added, none removed, resized or moved) pass.
- Worst slack in every mode and corner equals eco1's "after" column above (setup +40.8,
  +40.8 and +69.8 ps at SS in func, capture and shift; hold +23.2, +15.3 and +9.8 ps at
  SS, TT and FF), and clock insertion and skew equal eco1's (``make check-clock-tree``:
  hclk capture SS 272.6 to 281.5 ps, func FF 156.1 to 166.2 ps, capture FF 167.5 to
  177.6 ps).
- ``make eco-equivalence``: EQUIVALENT. ``make eco-equivalence-base``: the released
  routed netlist is NOT-EQUIVALENT to the patched RTL (3,942 points compared); paired with
  the ECO's routed netlist it differs at exactly the four edited pins of 114,376 points, and
  with those cut free the two are EQUIVALENT.
- ``make powerup-probe`` passed all 100 seeds on the patched synthesized netlist (a command
  at edge 5 at most, in 7 seeds; 49 s) and on the ECO's routed netlist (edge 5 at most, in
  9 seeds; 64 s). ``make signoff`` does not run the probe on 1.0's netlist; CI does, and
  expects it to fail.
- ``make trigger-sequence`` on the ECO's routed netlist with the layout's delays: 0
  failures at SS and FF, with controller A's figures equal to those of run trigger_main9
  (*Capture trigger sequence with layout delays*) and controller B's within 0.1 ps of
  them (functional insertion summed in the SDF 108.7 ps at SS, against 108.6).
- ``make eco-check-floorplan`` on the ECO's routed database: 16 chains, each on one clock
  root, and 27,584 scan flops, all chained, with only the controllers' flops (the ECO's
  enable flops among them) and synchronizer first stages left out. ``make check-scan`` on
  the ECO's netlist shifted through all 16 chains with 0 wrong bits.
