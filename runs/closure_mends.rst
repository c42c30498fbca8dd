Closure of the mended RTL
=========================

The mends after release 1.1 (*RTL mends after release 1.1*) change the RTL in the tracker
bank, the slices, the register slave and the redirect lanes, so the block is laid out again
from the RTL with the flow of release 1.0. All runs are from an empty layout folder with
``make finish``, eight threads unless noted, and the flow's timer reads the worst slack over
the slow and fast corners in functional mode.

===== ============ ================================================ ========== ========= ========
Run   Commit       Change                                           Tree (ps)  Global    Overflow
                                                                               route
                                                                               (ps)
===== ============ ================================================ ========== ========= ========
b0    ``53f2ecd``  release 1.1's RTL, flow of 1.0                   -158.5     -102.2    12
t1    ``39f463a``  b0 with one table select and row for each table  -94.5      -1.9      11
t2    ``1ef3ba9``  t1 with the predecessor mend                     -196.0     -108.3    6
t3    ``72cba4b``  t2 with the register and slice mends, and        -244.9     -397.6    2,710
                   regions for the slices' port cells (not kept)
t4    ``7abf298``  t3's RTL at the higher synthesis effort, no      -185.6     -69.6     5
                   regions
t5    ``6b0ab0b``  the merged RTL, hclk tree delayed to mclk's      -61.3      +1.1      10
                   (six threads)
===== ============ ================================================ ========== ========= ========

b0: the table reads
-------------------

Release 1.1's RTL, laid out from the RTL instead of by ECO, stopped before detailed routing
at -102.2 ps, on hclk to mclk paths from the lanes' ``p_addr[3]`` registers into the Req and
RwD tables' ``ce_in`` and ``addr_in`` pins. One register drove the same pin of all four
tables of a lane, so its net ran across the tables, and the hold padding on it added to
every table's path. This is the path class of run fz2 (*Closure of the read-credit RTL*).
Each lane now gives each table its own registered job decode and row (commit ``39f463a``).
Run t1 then reached global route at -1.9 ps, routed with 0 violations, and sign-off's slack
and electrical checks (``--only slack,electrical -j 4``) read setup +51.2 ps at SS. They
failed output hold in shift mode at ``scan_out[15]`` by 14 to 39 ps: the hold stage had
left that port unpadded, because its 146 ps of setup room was under the 150 ps that the
scan delay cell needs. The stage now pads such an end with the small delay cell when it
has 60 ps of room.

t2 and t3: the channel ports
----------------------------

With the predecessor mend (14 registers), run t2 placed slice 0's port registers up to
100 um from their pins: ``ch0_rdata_tag[2]`` into ``rx_tag`` read -196 ps after the tree,
and ``ch0_cmd_ready`` into slice 0's output clock gate -108.3 ps at global route. Run t3
kept each slice's port cells (921 a slice) in a region under its staging pair. That strip
is 23 um high, and global route overflowed 2,710 gcells with -397.6 ps, so the regions were
dropped.

t4 and t5: the hclk tree
------------------------

Run t4 (with every mend but the header gate) read -69.6 ps at global route on a lane's
table select into ``g_table[3].u_tab_req.u_ram/ce_in``. The path carried eight delay cells
(330 ps at SS) for hold. At FF the launching hclk register was clocked at 155.4 ps and the
SRAM at 241.8 ps, so the path needed 136 ps to meet the SRAM's 50 ps hold:

.. code-block:: text

   u_redirect.u_req.tab_sel[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   208.39  488.26 v
   hold48973/Y (HB1xp67_ASAP7_75t_R)                              56.82  545.08 v
   ...
   hold65928/Y (HB1xp67_ASAP7_75t_SL)                             56.86 1029.73 ^
   u_job_ctrl.g_table[3].u_tab_req.u_ram/ce_in (fakeram_256x128)        1045.72 ^
   -73.12   slack (VIOLATED)

The hclk tree has a fifth of mclk's sinks and came out about 70 ps shorter at SS. Three
BUFx12f after the hclk controller's root gate bring its insertion up to mclk's (commit
``6b0ab0b``). Run t5 read -61.3 ps after the tree and +1.1 ps at global route, and after
detailed routing (0 violations) +4.2 ps of setup and +4.6 ps of hold by the flow's timer.
Run t4 was routed anyway and read -30.5 ps after detailed routing, and was stopped in its
hold stage.

t5 at sign-off
--------------

The same commit with eight threads (run t6, the threads of CI and ``make signoff``) gave
t5's routed and final DEFs byte for byte. Sign-off's slack and electrical checks on t5
(``signoff run signoff/sorrento_ce.toml --only slack,electrical -j 4``, 1,501 s) passed
electrical and setup in every mode, and failed hold at one endpoint:

.. code-block:: text

   FAIL  slack        55 of 57 items passed, 1501 s
           fail hold/shift/FF: -0.00037 ns (at least 0), u_fclk_reset.u_sync.q[0]$_DFF_P_/QN to u_fclk_reset.clear$_DFF_P_/D; 1 of 59712 endpoints miss, by 0.00037 ns in all
           fail hold/capture/FF: -0.00037 ns (at least 0), u_fclk_reset.u_sync.q[0]$_DFF_P_/QN to u_fclk_reset.clear$_DFF_P_/D; 1 of 60903 endpoints miss, by 0.00037 ns in all

============ ============= ============= ============= ============= ============= =============
Mode         Setup SS (ps) Setup TT (ps) Setup FF (ps) Hold SS (ps)  Hold TT (ps)  Hold FF (ps)
============ ============= ============= ============= ============= ============= =============
func         +51.6         +158.2        +206.2        +25.0         +17.3         +9.3
capture      +50.0         +156.4        +204.7        +3.5          +2.4          -0.4
shift        +144.0        +327.5        +427.5        +3.5          +2.4          -0.4
============ ============= ============= ============= ============= ============= =============

The routed repair runs in the functional scenes, and the hold stage padded only scan ends
and SRAM inputs in the test scenes, so a functional register input that the test modes
clock differently was left 0.4 ps short. Two changes of the hold stage were tried from
t5's routed database, and neither was kept:

- Run t5b padded every register input under 1 ps of hold in a test scene, in every round,
  with the small delay cell where setup left 60 ps: 378 delay cells instead of 106, and
  setup then missed by 77.5 ps in func and 80.6 ps in capture at SS, from
  ``ch0_rdata[117]`` into ``u_slice0.rx_data[117]`` (25 endpoints). The later rounds read
  placement estimates, which put 261 functional ends under the margin.
- Run t5c took such inputs in the first round only and with the full setup room: 117 delay
  cells. The synchronizer stage was not among them, and still missed by 0.4 ps, and setup
  missed by 2.6 ps in capture at SS from ``ch1_rdata[226]``.

The project checks that ran on t5 passed: floorplan and scan (starting utilization 64.7%,
placed 67.8%, 16 chains), clock trees (mclk 303.9 to 335.1 ps and hclk 280.2 to 294.8 ps at
SS in func, skew 31.2 and 14.6 ps), SLVT share 21.5%, a scan shift through all 16 chains,
and the controllers on the routed netlist.

t7: the hold stage on extracted wires
-------------------------------------

The flow's timer read ``u_fclk_reset.clear`` 42 ps short of hold in capture at FF, where
sign-off read 0.4 ps short, and it read the channel input registers (``rx_data``) 4 to 6 ps
short where sign-off read them at +9.8 ps. That is why t5b's padding went to those inputs
and cost their setup. Two causes were found in the hold stage.

- Its extractions never reached the timer, which takes extracted wires only when they are
  handed over (*Tools*, section Extraction and the timer). The first round timed
  the routed layout with no wires, the later rounds on placement estimates. The finish
  stage's report had the same fault.
- The timer is aimed at sign-off and hastens every early edge by the worst coupling. Timed
  without that aim, the same endpoint read +1.1 ps, 1.5 ps from sign-off's reading. Paths
  from ports read differently, since the virtual clocks keep their latency.

Run t7 (``c717663`` without its last pass) handed every extraction to the timer. It padded
81 scan ends instead of 106, and sign-off still read the same 0.4 ps miss, since that
endpoint is neither a scan end nor an SRAM input. Run t7b added a last pass that times
without the aim and gives the small delay cell to every register path under 3 ps of hold
that has 60 ps of setup room, leaving out paths from ports:

.. code-block:: text

   hold_eco: 81 delay cells in all
   hold_eco: u_fclk_reset.clear$_DFF_P_/D reads 1.0 ps of hold without coupling margin
   hold_eco: u_ahb_regs.error_second$_DFF_P_/D reads 1.1 ps of hold without coupling margin
   hold_eco: 2 delay cells at register paths read without coupling margin
   hold_eco: detailed route with 0 violations

Both runs built every stage again in a build folder of their own, and their routed DEF is
t5's byte for byte.
Sign-off's slack check on t7b (``--only slack -j 4``, 1,646 s) passed every item in every
mode and corner:

============ ============= ============= ============= ============= ============= =============
Mode         Setup SS (ps) Setup TT (ps) Setup FF (ps) Hold SS (ps)  Hold TT (ps)  Hold FF (ps)
============ ============= ============= ============= ============= ============= =============
func         +52.1         +158.1        +206.1        +25.0         +17.3         +10.0
capture      +48.5         +156.2        +204.7        +18.8         +15.6         +9.4
shift        +144.0        +327.5        +427.5        +18.8         +15.6         +10.0
============ ============= ============= ============= ============= ============= =============

The shift row was first written as +219.7, +376.4 and +466.5 ps of setup. The slack check
of run rec13 on t7b's layout read +144.0, +327.5 and +427.5 ps, as t5 did, and so did run
main12 on the layout with the controllers' scan_en branch, so the row now gives those. The worst setup in capture mode is ``ch1_cmd_ready`` into ``u_slice1.read_wait[1]``, and the
worst hold ``ch1_rdata[74]`` into ``u_slice1.rx_data[74]`` at FF. The committed flow
(``c717663``), run again from the floorplan in another build folder, gave t7b's final DEF
byte for byte. The two rows of ``signoff/pending`` were removed. The final stage's own report,
now on extracted wires and with the aim on, reads -155.8 ps of setup and -54.2 ps of hold as
the worst over the six scenes, both at ports: ``u_ahb_regs.data_addr[0]`` to
``ahb_hrdata[11]``, which sign-off reads at +144.0 ps in shift mode at SS, and
``scan_out[15]``, which it reads at +25.1 ps of hold at FF.

t8: the controllers' scan_en branch
-----------------------------------

The trigger sequence failed at SS on t7b's layout: ``scan_en`` reached the clock
controllers through a chain of 20 repair buffers, 1,178.6 ps from the port at SS against
230.2 ps for ``test_trig_a`` (*Capture trigger sequence with layout delays*, section Runs
trigger_t7b and trigger_t8). Every mode holds ``scan_en`` constant by case analysis, so no
timing check bounds that tree. Since ``7fb5771`` the finish stage moves the controllers'
six loads of the tree onto the port's net behind two buffers and routes only the four nets
it touched:

.. code-block:: text

   scan_en_eco: buffers scan_en_ctrl_far114506 (BUFx6f_ASAP7_75t_R) and scan_en_ctrl_near114505 (BUFx4f_ASAP7_75t_R)
   scan_en_eco: 4 nets to route again
   scan_en_eco: detailed route with 0 violations
   scan_en_eco: scan_en_ctrl_far114506 at 105.408 223.29 um
   scan_en_eco: scan_en_ctrl_near114505 at 133.974 151.2 um

Run t8 is that finish stage on t7b's hold stage, in a scratch folder. The branch gives
164.1 ps at SS, and the trigger sequence passes at both corners. The finish stage's own
report reads the same worst slacks as t7b's (-155.8 ps of setup, -54.2 ps of hold, both at
ports), since the moved loads are untimed in every mode.
