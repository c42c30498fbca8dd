Capture trigger sequence with layout delays
===========================================

Each clock controller answers a rising edge on its trigger in ``capture`` with two pulses
of its functional clock at the root of its tree, and passes no at-speed pulse in
``shift`` (*Sorrento-CE specification*, section Clock controllers). Run trigger_main7
simulates both controllers on the routed netlist of run main7 with the layout's delays at
SS and FF. It counts the pulses at the root pins ``u_clock_ctrl_a.u_root_or/Y`` and
``u_clock_ctrl_b.u_root_or/Y`` and at the tree input that each of them drives.

Run trigger_main9 passed at both corners on the layout of run main9, with both defects
below fixed; the sections up to it describe main7 and main8. The layout of the mended RTL
(run t7b) failed at SS on the controllers' scan_en branch, and run trigger_t8 (last
section) passes at both corners on the layout that mends it.

The pairs are right at every trigger phase, back to back and around ``scan_en``, at both
corners. The run still fails at both corners, for two reasons that the check without
delays (``make check-clock-ctrl-netlist``) cannot see. At SS controller A passes a runt
pulse into the mclk tree at every test entry and a late, short first pulse at every exit.
At both corners a trigger that arrives as ``test_mode`` rises opens the pulse gate in
``shift``.

Running the check
-----------------

``make trigger-sequence LAYOUT=<folder>`` runs both corners and writes into
``$(BUILD)/trigger/slow`` and ``$(BUILD)/trigger/fast``. For each corner the router's
timer reads the routed DEF, that corner's libraries and the layout's SPEF in a session of
its own and writes the SDF (``scripts/trigger_sdf.tcl``). The simulator then runs
``tests/trigger_seq_tb.sv`` on ``6_final.v`` with that SDF, SS at the maximum and FF at the
minimum of each delay, and ``scripts/trigger_check.py`` judges the recorded edges.
``report.txt`` in each folder holds the figures, the outcomes, a waveform of each
controller and the first failure of each. ``tests/run_trigger_seq.sh`` runs the failing
inputs below and then the layout.

The testbench opens a window of expected behaviour at each step, and the checker holds
every pulse at the root to the rule of the window that it starts in.

============ =================================================================================
Window       Rule at the root pin
============ =================================================================================
pair         exactly two pulses one period apart, each high for half a period, the pulse gate
             passing the same two
either       a pair as above or no pulse, where the trigger and ``scan_en`` reach the
             synchronizer within a cycle of each other
pairs        one pair as above for each trigger of a train
none         no pulse
shift        each tclk pulse once, with its width, within 600 ps, and nothing else
func         each functional clock pulse once, with its width, and nothing else
switch       ``test_mode`` changing: no pulse from the pulse gate
exit         leaving test mode: none or a pair as the timing asks, then the functional clock
============ =================================================================================

The first 40 ns after power-up are not judged. Every other window also fails on an
unknown value, on a high or low phase more than 20 ps shorter than half the controller's
period, and on a timing check failing in a controller. The phase tolerance covers the rise
and fall mismatch of the path, which is at most 10 ps here. The synchronizer first stages (``u_trigger_sync.meta[*]``, ``u_func_sel1`` and
``u_test_sel1``) have their timing checks taken out of the SDF, because their data moves
against their clock by design and the simulator would hold each miss as an unknown. The
phase sweep gives both ways such a stage resolves. Steps that the test procedure does not
allow are recorded without a rule. The check also fails when the SDF is missing, times
none of the controllers' cells, or gives delays that the simulation does not show.

Coverage
--------

Run trigger_main7 gives 683 triggers at each corner.

================================ ============================================================
Step                             Triggers
================================ ============================================================
phase sweep                      one every 5 ps over a period, 143 for A and 286 for B
back to back                     trains of 4 at 6, 4, 3 and 2 cycles, three phases each, and
                                 A with B 0, 350 and 700 ps apart
in shift                         6 for each controller across the tclk period, and one held
                                 high from ``shift`` into ``capture``
``scan_en`` falling              from 3 cycles before to 3 cycles after, in quarter cycles
``scan_en`` rising               from 2 cycles before to 8 cycles after, in half cycles
``test_mode`` rising             from 1 cycle before to 4 cycles after, in half cycles
``test_mode`` falling            from 2 cycles before to 8 cycles after, in cycles
================================ ============================================================

Results
-------

Figures of run trigger_main7. Delays count from the port edge.

================================= =========== =========== =========== ===========
Figure                            A, SS       B, SS       A, FF       B, FF
================================= =========== =========== =========== ===========
port to root, functional (ps)     103         105         57          57
same path summed in the SDF (ps)  102.9       105.2       57.6        58.0
tclk to root in shift (ps)        266         268         130         131
same path summed in the SDF (ps)  265.9       268.7       130.5       131.3
root pin to tree input (ps)       5           7           5           7
pair period (ps)                  714         1,428       714         1,428
high, low, high (ps)              366/348/366 724/704/724 360/354/360 717/711/717
trigger to first pulse (ps)       2,094-2,803 4,262-5,685 2,078-2,787 4,246-5,670
phases giving edge 3 (ps)         0-170       0-150       0-130       0-105
pair windows passed               161 of 161  304 of 304  161 of 161  304 of 304
trains of 3 cycles or more        9 of 9      9 of 9      9 of 9      9 of 9
failures                          25          1           2           3
================================= =========== =========== =========== ===========

A trigger up to the phase given after the clock edge at the port gives its first pulse
on the third clock edge after it, and a later one on the fourth. At trains two cycles
apart half the triggers reach the synchronizer while the gate is open and are lost, so
four triggers give two pairs. Pairs never merge into a longer burst, and the trigger
spacing must be at least three cycles of the controller's clock.

Runt at test entry on controller A at SS
----------------------------------------

When ``test_mode`` rises, the root of controller A passes an 84 ps pulse, and when it
falls, the first functional pulse starts 58 ps late and is 299 ps high. The edges from
``report.txt`` at the first entry:

.. code-block:: text

       92234  test_mode 1
       93177  mclk     1
       93280  root_a   1
       93364  root_a   0

The mux enables are clocked on the falling edge through ``u_func_inv``, which hangs at
the end of a chain of 12 ``BUFx4`` (``clkbuf_1_0_0_mclk`` to ``clkbuf_12_0__f_mclk``) that
the tree builder inserted, while the AND that they enable takes its clock from
``clkbuf_leaf_0_mclk``, near the port. The timer gives these late arrivals for controller
A, in the capture constraints:

============================== ================================== ======= =======
Pin                            Edge                               SS (ps) FF (ps)
============================== ================================== ======= =======
``u_func_and/A``               rising, from the port's rising     66.3    39.5
``u_func_sel1/CLK``            rising, from the port's falling    402.2   228.5
============================== ================================== ======= =======

At SS the enable flops are clocked 21 ps before the next rising edge reaches
``u_func_and/A``, and ``func_enable`` changes 81 ps later, while the clock at the AND is
high. At FF they are clocked 168 ps ahead of it. Controller B has a half period of 714 ps
and keeps 478 ps at SS. The timer cannot report it, because every mode holds the mux
enables constant by case analysis. To fix it, clock ``u_func_inv`` from the same leaf as
``u_func_and`` and keep the enable flops out of the tree's balancing, or time the AND's
enable with a clock gating check in a constraint set that leaves the enables free.

Pulse gate open at test entry
-----------------------------

A trigger that reaches the synchronizer in the first two cycles after ``test_mode``
rises gives a pair in ``shift``. ``capture`` is formed from ``test_mode`` directly and
from ``scan_en`` through the synchronizer, so it reads 1 for two cycles after both rise
together. At SS the gate opened for controller A with triggers 714 and 357 ps before and
0 ps after ``test_mode`` rose, and for B with one 1,428 ps before. The pulses clock the
test-side mux enables, which are still shut, so they did not reach the root. At FF the
second pulse of B met the first tclk edge, ``u_clock_ctrl_b.u_test_sel2`` saw a 26 ps
clock pulse and failed its width check, and root B was unknown for 4.9 ns:

.. code-block:: text

    12892234  test_mode 1
    12895582  gate_b   1
    12896296  gate_b   0
    12896479  root_b   x
    12897010  gate_b   1
    12901373  root_b   0

Either the controller synchronizes ``test_mode`` with ``scan_en`` and forms ``capture``
from both, or *Sorrento-CE integration notes*, section Test, requires the triggers to stay
low from two cycles before test entry until ``scan_en`` falls. The windows of these
triggers then become recorded steps.

Outside the procedure
---------------------

These outcomes are recorded and not judged.

* ``scan_en`` rising half a cycle to two cycles after ``test_trig_b`` lets the pair out
  after ``scan_en``, and its pulses merge with the first tclk pulse into one of 5.2 to
  5.4 ns at both corners. Controller A's pair ends before the first tclk edge. The
  interface says only that ``scan_en`` changes while the gate is shut, and it should say
  that ``scan_en`` rises no earlier than six cycles after a trigger, when the pair has
  ended.
* ``test_mode`` falling during a pair cuts a pulse of B to 105 or 177 ps at SS and to
  39 ps at FF, and at SS ``u_clock_ctrl_a.u_test_sel2`` failed a setup check when
  ``test_mode`` fell 5 cycles after a trigger. ``test_mode`` is static during a pattern.

Waveforms
---------

Controller A at SS, trigger on the clock edge, one column every 89 ps:

.. code-block:: text

   mclk       #####____####____####____####____####____####____####____####____####___
   trig_a     _________################################_______________________________
   gate_a     _________________________________####____####___________________________
   root_a     __________________________________####____####__________________________
   tree_a     __________________________________####____####__________________________

       332367  trig_a   1
       334631  root_a   1
       334997  root_a   0
       335345  root_a   1
       335711  root_a   0

Controller B at SS, trigger on the clock edge, one column every 178 ps:

.. code-block:: text

   hclk       #####____####____####____####____####____####____####____####____####___
   trig_b     _________################################_______________________________
   gate_b     _________________________________####____####___________________________
   root_b     _________________________________####____####___________________________
   tree_b     _________________________________####____####___________________________

      1660050  trig_b   1
      1664462  root_b   1
      1665186  root_b   0
      1665890  root_b   1
      1666614  root_b   0

Failing inputs
--------------

Each file is under ``tests/bad_input/`` and was run at FF.

============================== =================================== ===========================================
Input                          What it does                        First failure reported
============================== =================================== ===========================================
``trigger_extra_pulses.edit``  ties A's edge detector flop's D low 4 pulses in 2 trains, expected one pair
``trigger_shift_pulses.edit``  gives A's pulse gate ``scan_en`` as root pulse follows no source edge (in shift)
                               its test enable
``trigger_no_delays.sdf``      SDF header without cells            the SDF has no delays for 40 controller
                                                                   cells
============================== =================================== ===========================================

With the cell paths taken out of the simulation (the simulator's option that drops
specify blocks), the same layout failed on ``func insertion 8 to 8 ps, the SDF gives
57.6 ps``. A missing DEF fails before the simulation with ``no file``.

Run times
---------

With 3 simulator threads and 2 timer threads, on the shared machine.

=================================== ====== ======
Step                                SS (s) FF (s)
=================================== ====== ======
SDF from DEF and SPEF               8      6
netlist, models, SDF copy and check 16     15
simulation of 14.8 us               38     42
whole corner                        62     63
=================================== ====== ======

The open timer (OpenROAD) wrote the SS SDF in 88 s, with the same delays on the four
measured paths to within 0.1 ps. The simulation on it failed on the same 26 lines, one of
them a cycle later. ``tests/run_trigger_seq.sh`` took 7 minutes.

Not covered
-----------

* One SPEF, extracted once, serves both corners, and no OCV, derate or crosstalk is
  applied.
* The first stages resolve as the simulator orders their edges. Metastability that lasts
  into the second stage is not modelled.
* Power-up with the test-side enables at 1 is left to ``make check-clock-ctrl-netlist``,
  which runs without delays.
* The fclk scan mux, the core's data and the core's own timing checks (1,773 at SS and
  1,440 at FF, from data that starts unknown and from ``scan_en`` moving against mclk)
  are not judged.
* The phase of tclk against mclk and hclk is not swept, so the pulse gate opening at
  entry does not always reach the root.

Run trigger_main8
-----------------

The same check on the layout of run main8 (``make trigger-sequence
LAYOUT=build/layout``, 122 s for both corners) fails in the same two ways. At SS,
controller A's root again shows a high phase of 72 ps at each test entry and of 305 ps at
the first functional pulse after each exit, and three pulses instead of two where
``test_mode`` falls during a pair. At both corners the pulse gate again passes a pair when
a trigger arrives within about two cycles of ``test_mode`` rising. Controller B fails only
that second item. Both stay open: the first needs the tree builder kept off the input of
each controller's enable inverter, the second a rule in the integration notes or a
synchronized ``test_mode``, and both a new layout and sign-off run.

Trial ctrl_inv: the controllers' inverters on their AND gate's net
------------------------------------------------------------------

The runt pulse comes from the tree builder, which balances each controller's
falling-edge enable flops against the registers with a chain of buffers ahead of the
enable inverter (16 buffers from the port to ``u_clock_ctrl_a.u_func_inv/A`` against 3 to
``u_func_and/A``). The builder's option that stops one tree waiting for another left the
tree unchanged, as did leaving the inverters' output nets out of the tree. A trial step
after the tree (in a scratch copy of the flow, not committed) connects each of the four
inverters to the net of its AND gate's clock input, removes the buffers that then drive
nothing, and sets the inverter back to a small cell. From the placement of main8, two
builds gave:

======================================= ============ ================= =================
Figure                                  main8        Trial, inverter   Trial, INVx2
                                                     as grown (INVx11)
======================================= ============ ================= =================
Trigger failures at SS / FF             28 / 4       6 / 4             6 / 4
Runt and late-pulse items at SS         22           0                 0
Sign-off setup (ps)                     +63.6        +59.5             +56.6
Sign-off hold (ps)                      +9.6         +8.5              -6.4
mclk insertion, func SS (ps)            330.6-372.7  339.6-379.9       332.2-373.9
======================================= ============ ================= =================

Both builds clear every runt and late-pulse item; the failures left are the trigger
window at test entry. Neither build is fit to sign off: the first leaves 0.1 ps of the
380 ps insertion limit, because the grown inverter's 6.3 fF input slows the whole mclk
tree, and the second misses hold by 6.4 ps at FF on ``u_redirect.u_req.p_addr[142]`` to
``u_job_ctrl.g_table[0].u_tab_req.u_ram/ce_in``, an SRAM input that the flow's timer
reads short in every build. The step, recorded in ``runs/controller_inverter_cts.diff``,
is the candidate fix for the next layout, together
with closing that path.

Run trigger_main9
-----------------

``make trigger-sequence`` within ``make signoff`` on the layout of run main9 (a clean
checkout of ``0623f60``, 74 s at SS and about as long at FF) passes at both corners with 0
failures, and ``tests/run_trigger_seq.sh`` on the same layout (run r3b's, whose
controllers the hold stage of main9 left as they were) refused its four bad inputs. Two
changes closed the two defects of main7 and main8:

* After the tree, each controller's enable inverters take their clock from the net of the
  AND gate that their enable drives, and the buffers left driving nothing are removed
  (2 and 10 for controller A, 2 and 8 for B). At SS controller A's enables now change
  while the AND gate's clock is low, and every window of test entry and exit passes; the
  runt and late-pulse items are gone.
* Capture counts a trigger only a cycle after the synchronized ``test_mode``, so
  ``test_mode`` and ``scan_en`` rising together never read as capture. The 12 windows of
  triggers from one cycle before to four after ``test_mode`` rises (rule switch) pass at
  both corners for both controllers.

================================= =========== =========== =========== ===========
Figure                            A, SS       B, SS       A, FF       B, FF
================================= =========== =========== =========== ===========
port to root, functional (ps)     111         108         60          59
same path summed in the SDF (ps)  112.1       108.6       61.1        59.2
tclk to root in shift (ps)        296         291         142         140
pair period (ps)                  714         1,428       714         1,428
high, low, high (ps)              365/349/365 725/703/725 360/354/360 716/712/716
trigger to first pulse (ps)       2,088-2,797 4,302-5,725 2,081-2,790 4,265-5,688
pair windows passed               161 of 161  304 of 304  161 of 161  304 of 304
failures                          0           0           0           0
================================= =========== =========== =========== ===========

Outside the procedure, recorded only: ``scan_en`` rising within six cycles of a trigger
still merges the pair with the first tclk pulse (pulses of 5.3 to 5.4 ns for B), and
``test_mode`` falling 3 to 4 cycles after a trigger of B cuts a pulse to 144 or 216 ps at
SS. *Sorrento-CE integration notes*, section Test, asks for six cycles after the last
trigger before either.

Controller A at SS, trigger on the clock edge, one column every 89 ps:

.. code-block:: text

   mclk       #####____####____####____####____####____####____####____####____####___
   trig_a     _________################################_______________________________
   gate_a     _________________________________####____####___________________________
   root_a     __________________________________####____####__________________________
   tree_a     __________________________________####____####__________________________

       332367  trig_a   1
       334640  root_a   1
       335005  root_a   0
       335354  root_a   1
       335719  root_a   0

Controller B at SS, trigger on the clock edge, one column every 178 ps:

.. code-block:: text

   hclk       #####____####____####____####____####____####____####____####____####___
   trig_b     _________################################_______________________________
   gate_b     _________________________________####____####___________________________
   root_b     _________________________________####____####___________________________
   tree_b     _________________________________####____####___________________________

      1660050  trig_b   1
      1664467  root_b   1
      1665192  root_b   0
      1665895  root_b   1
      1666620  root_b   0

Runs trigger_t7b and trigger_t8: the controllers' scan_en branch
---------------------------------------------------------------

``make trigger-sequence`` on the layout of run t7b (the mended RTL's layout, rebuilt byte for
byte in the main build folder) passed at FF and failed at SS with 6 failures, all in
controller A:

.. code-block:: text

   controller A: 0 pulses in 0 trains, expected one pair (trigger 714 ps after scan_en falls at 8212234 ps)
   controller A: 1 pulses, expected none, first at 9815129 ps (scan_en rises 714 ps before the trigger at 9796234 ps)
   controller A: the pulse gate passes 1 pulses, first at 9815052 ps (scan_en rises 714 ps before the trigger at 9796234 ps)
   controller A: root pulse at 9815843 ps follows no source edge (shift after capture at 9815734 ps)
   controller A: the pulse gate passes 1 pulses, first at 9815766 ps (shift after capture at 9815734 ps)
   controller A: the pulse gate passes 2 pulses, first at 13435032 ps (trigger 357 ps after test_mode rises at 13432234 ps)

The router's timer, reading t7b's DEF and SPEF at SS with the ports driven as in the SDF
step, gave these unconstrained arrivals at controller A's synchronizer stage
(``u_trigger_sync.meta``; controller B's are within 3 ps of them):

=============== ================ ================
Port            t7b (ps)         t8 (ps)
=============== ================ ================
``test_mode``   162.4            162.4
``scan_en``     1,178.6          164.1
``test_trig_a`` 230.2            230.2
=============== ================ ================

On t7b, ``scan_en`` reached the synchronizer, the test gate and the test-side clear of both
controllers through a chain of 20 repair buffers, since every mode holds ``scan_en``
constant by case analysis and no check times its tree. Its fall arrived 950 ps after a
trigger raised at the same moment, more than controller A's period, so a trigger a cycle
after ``scan_en`` fell found capture still shut, and ``scan_en`` rising reached the gate too
late to stop the pair in shift. Controller B's period of 1,428 ps covered the difference.
In run trigger_t7b every trigger from 535 ps before to 535 ps after ``scan_en`` falls gave no
pulse at controller A (rule either).

Since ``7fb5771`` the finish stage moves the six controller loads of the ``scan_en`` tree
onto the port's net behind two new buffers, one halfway and one at the loads, and routes
only the four nets it touched. Run t8 applied it to t7b's hold stage in a scratch folder
(0 router violations), and run trigger_t8 on that layout passed at both corners:

================================= =========== =========== =========== ===========
Figure                            A, SS       B, SS       A, FF       B, FF
================================= =========== =========== =========== ===========
port to root, functional (ps)     109         100         60          55
same path summed in the SDF (ps)  110.2       100.2       60.8        56.3
tclk to root in shift (ps)        364         355         171         169
pair period (ps)                  714         1,428       714         1,428
high, low, high (ps)              366/348/366 722/706/722 360/354/360 716/712/716
trigger to first pulse (ps)       2,075-2,784 4,285-5,708 2,070-2,779 4,260-5,683
pair windows passed               161 of 161  304 of 304  161 of 161  304 of 304
failures                          0           0           0           0
================================= =========== =========== =========== ===========

With the branch, every trigger from 535 ps before to 535 ps after ``scan_en`` falls gives
its pair at controller A, and ``scan_en`` rising up to 357 ps after a trigger stops it in
shift (recorded outside the procedure). The other outcomes outside the procedure are as in
run trigger_main9.

