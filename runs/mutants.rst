Mutant runs
===========

The sign-off command draws 30 mutants over all modules and 20 more in control logic,
and needs the bench to catch 26 and 14 of them. Runs mut and mut2 were made with
``signoff run signoff/sorrento_ce.toml --only bench,mutants -j 4`` (the first with
``--only mutants``) on the frozen RTL; the later runs are described in their sections.

========= =========== =================== =================== ========= ==========
Run       Bench at    All modules         Control logic       Survivors Time
========= =========== =================== =================== ========= ==========
mut       ``4219a54`` 26 caught of 30     15 caught of 20     9         1,049 s
mut2      ``885b80d`` 29 caught of 30     19 caught of 20     2         875 s
mut3a     see mut3    30 caught of 30     19 caught of 20     1         1,591 s
mut3      see mut3    30 caught of 30     20 caught of 20     0         1,813 s
mut4      ``1e5f863`` 30 caught of 30     19 caught of 20     1         1,288 s
rel1      ``e428ba6`` 30 caught of 30     20 caught of 20     0         whole run
========= =========== =================== =================== ========= ==========

All pass the bars. In each run, a draw that changes only a RAM's idle pins, unused reads,
word order or scan mode was set aside by the command's own rule and drawn again (the
check's note names it by number, 10 in rel1).

mut
---

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1049 s
         note: survivor 4 (all): rtl/ahb_regs.sv:205: u_ahb_regs.f_clear stuck at 0 ...
         note: survivor 16 (all): rtl/chan_slice.sv:935: 'bind_go && bind_blk == b[2:0]' inverted ...
         note: survivor 25 (all): rtl/chan_slice.sv:395: u_slice0.stop inverted in 'watch_mask[1] <= watch_second' ...
         note: survivor 30 (all): rtl/tracker_bank.sv:799: u_tracker_bank.g_trk[1].t_aborted inverted ...
         note: survivor 99 (control): rtl/chan_slice.sv:947: 'q_live && q_blk[3] == b[2:0]' stuck at 0 ...
         note: survivor 102 (control): rtl/tracker_bank.sv:782: u_tracker_bank.g_trk[9].load inverted ...
         note: survivor 103 (control): rtl/job_ctrl.sv:514: 'reread_next != '0' stuck at 1 ...
         note: survivor 104 (control): rtl/job_ctrl.sv:565: 'cx_state == CX_EXEC' inverted ...
         note: survivor 108 (control): rtl/job_ctrl.sv:512: 'op == OP_OPEN' inverted ...

Each survivor got a test from the interface, not from the RTL's internals:

========= ============================================================ =================
Mutant    Test that now catches it                                     Run
========= ============================================================ =================
4         RESP0 and RESP1 read 0 after a reset of the fclk domain      resets, sweep
16        one job from all-zero flops, so a block that stays bound     rewrite
          holds tracker 0 and the job hangs
30        every tracker reads neither valid nor aborted after an mclk  window, resets,
          reset; the window run's abort reset is 65 cycles, an odd     sweep
          count, so a bit that toggles each cycle ends at 1
99        host writes to lines the engine has just read, slice after   rewrite
          slice, with few free trackers
102       with every port held, each job's trackers-held count equals  hazards (both)
          the trackers that name it, and stays
104       a refused OPEN leaves the job's state and leftover frame     hazards (both),
          unchanged                                                    workload
108       a released job keeps its re-read count until OPEN            hazards (both)
========= ============================================================ =================

mut2
----

.. code-block:: text

   PASS  bench        17 of 17 items passed, 254 s
   PASS  mutants      2 of 2 items passed, 875 s
         note: survivor 25 (all): rtl/chan_slice.sv:395: u_slice0.stop inverted in 'watch_mask[1] <= watch_second', in the logic of u_slice0.watch_mask
         note: survivor 103 (control): rtl/job_ctrl.sv:514: 'reread_next != '0' stuck at 1, in the logic of u_job_ctrl.reread_count

Two survivors stand, listed as weaknesses of the bench:

- Mutant 25 makes slice 0 poll its second-oldest waiting block less often. No function
  depends on the polling rate; the workload run takes 65,735 cycles in place of 65,700,
  and the latency run about 1% longer. No bound from the specification is that tight.
- Mutant 103 lets the 16-bit re-read count wrap past 65,535 instead of holding there. It
  shows only after 65,535 re-reads in one job (the runs make 70 to 240), which needs
  well over 131,000 mclk cycles of writes aimed at the window. The interface does not
  say whether the field holds or wraps, so there is no end value to check.

mut3
----

Runs mut3a and mut3 were made with ``signoff run signoff/sorrento_ce.toml --only
bench,coverage,mutants -j 3`` on the RTL of ``a16f537`` (read credit and the tracker
queue's head read by compares), with the bench changes of this record not yet committed.
Mutant 25 now sits on line 405 of the channel slice. Each survivor of mut2 got a bound in
*Sorrento-CE interface* and a check of it:

========= ============================================================ =================
Mutant    Test that now catches it                                     Run
========= ============================================================ =================
25        a line that is staged when its destination becomes free has  swap (caught),
          its write's first beat taken within 32 cycles of the end of  workload
          the 37-cycle wait if its move is one of the two oldest of
          the channel with lines to write (section Throughput)
103       partial writes after every engine read of job 3's lines      ratelat
          take its count past 65,535 re-reads; the count must never
          fall, must hold at 65,535, and a limit of 65,535 must raise
          the interrupt (section Registers)
========= ============================================================ =================

With mutant 25, slice 0 queries its second waiting block only in its turn, every 32
cycles, and the workload run's lines waited up to 45 cycles where the design's waited 30.
``tests/bad_input/poll_second_block.diff`` makes that change in slice 0 and fails the
workload run. The mutated count wraps at 65,536 re-reads; with
``tests/bad_input/reread_count_wrap.diff`` the ratelat run stops at "re-read count fell
from 65058 to 404". Each job keeps a count of its own, and mut3a, whose re-reads went
to job 0, left mutant 103 standing: sign-off draws it on job 3's copy of the compare
(``_29739_ = _18774_ | _29791_[103]`` in its mutated netlist, the fourth of four). The
ratelat run now uses job 3. A count that wraps for jobs 0 to 2 alone is not tested.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 834 s
         note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 838 s
         note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 1813 s
         note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Mutant 25 was caught by the swap run and mutant 103 by the ratelat run. The bench now
takes 55 s, over sign-off's guide of 40 s, most of the rise being the ratelat run's
re-read phase (*Workload assembly time*, section Bench run ratelat).

Two checks fail on the design. ``tests/run_bench.sh`` runs them after the list from
``tests/bench_open.txt`` and counts them as open, and sign-off does not run them:

- ``+test=ratelat +rearm``: once the count has stopped at 65,535, a REREAD_LIMIT given
  again is not followed by the interrupt at the next re-reads (753 in the two-state
  run). The job controller compares the limit with the count plus one, which is 0 at
  the stop.
- ``+test=ratelat +rereads=4000``: at the end of the job the count reads 4,545 where the
  job's lines were read again 4,696 times (two-state; 4,163 and 4,302 in four states).
  The tracker bank queues a re-read report of each channel in one bit, and a report
  that comes while the channel's last one still waits is lost. A probe bound into the
  bank in a scratch build counted 49 lost reports in a run with 49 missing re-reads
  (job 0, before the run moved to job 3).

mut4
----

Run mut4 is ``signoff run signoff/sorrento_ce.toml --only lock,design,bench,coverage,mutants
-j 5`` (CI's function run) in a clean checkout of ``1e5f863``: the RTL of run main9 (the
re-read count of ``c1d3236`` and the capture start of ``af9dd76``), the bench of
``0951327`` and the set-reset flop model of ``1e5f863``. Bench, coverage and mutants pass:
30 of 30 and 19 of 20, one draw of each group set aside by rule and one control draw
proved equivalent.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 416 s
   PASS  coverage     3 of 3 items passed, 445 s
   PASS  mutants      2 of 2 items passed, 1288 s
         note: survivor 110 (control): rtl/job_ctrl.sv:534: 'rr_add[j] != '0' stuck at 0, in the logic of u_job_ctrl.reread_count

The survivor stops one job's re-read count. The bench compares the count with the lines
read again only for the flooded job of ``+test=ratelat``; for the other jobs no run checks
the count. A check of every job's count against the lines that the channels saw read
again since START was tried and dropped: a swap or a rewrite reads a line twice without a
re-read (the swap run's job 0 read 16,385 lines again and counted one re-read), so the
bench needs the reference model to predict re-reads.

The better test (commit ``10184d8``) extends ``+test=ratelat`` after its figures: jobs 0,
1 and 2 each run a small plain job (16 outside pages, no swap) flooded to 200 re-reads, and
each job's count must equal the lines that the channels read again, which holds exactly
because nothing else reads a line twice there. Sign-off drew the mutant on job 2 (the
sum added to ``reread_count[2]`` in the mutated netlist). The same change was made by hand
in a copy of the RTL for each job in turn and built as sign-off builds its bench: ratelat
fails for every job (for job 2: "job 2 counts only 0 re-reads, and its lines were read
again 759 times"), and passes with no job stuck. Every listed run passes on the RTL with
the same figures. Sign-off's mutants check on this bench is the release run's (section rel1), which caught it.

Before the model fix, the whole run main9 (*Sign-off runs*) stopped its mutants check with
an error: with no mutant on, ``+test=sweep +verilator+rand+reset+2 +verilator+seed+7``
failed on the RTL as sign-off's synthesis front end reads it, with channels sending reads
for 15 mclk cycles into the power-on reset. The bench's model of ``DFFASRHQNx1`` acted on
the edges of its set and reset only, so a controller's test-side enable that powered up at
1 under a set held low from time 0 stayed at 1 and kept mclk off. The cell acts on the
level; the model now applies a held set or reset 1 ps in (commit ``1e5f863``). Rebuilt with
the fixed model, the same harness passes seed 7. Seeds 1 to 40 in that harness leave one
failure, seed 32: two channels hold a command one mclk cycle past the six that the bench
allows into the power-on reset.

Seed 32 was traced in a rebuild of that harness with waveforms. It is the design's
behaviour, and the cells would act the same way. The functional enable of the mclk
controller (``u_func_sel1`` and ``u_func_sel2``) has no reset, so it can power up off and
keep the gated mclk stopped for the first two mclk cycles. ``por_n`` then reaches
``cmd_valid`` through five registers on that clock (two synchronizer stages, the domain's
clear, the slice's own clear and the command register), and a slice that powered up
holding the last beat of a write, with ``cmd_ready`` low, drops ``cmd_valid`` at the
seventh mclk edge. With the enable on from time 0, the same state clears at the fifth
edge. Only power-up is affected, by one cycle. The seed's power-up state follows the
register names, so the bench's own build (RTL names) passes seed 32, and the harness's
netlist fails only at that seed. The interface specification now states the power-up
bound (*Sorrento-CE interface*, section Resets). Starting the functional enable on while
``por_n`` and ``test_mode`` are low would bring it back to five cycles; that is an RTL
change left for a later release.

rel1
----

The mutants check of the release run (*Sign-off runs*, section rel1) on commit
``e428ba6``, with the bench's re-read floods of jobs 0 to 2 (``10184d8``). It caught every
draw. Mutant 110, the survivor of mut4, was drawn again and caught by the new floods:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5093 s
         note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

   110,control,caught,test=ratelat,"rtl/job_ctrl.sv:534: 'rr_add[j] != '0' stuck at 0, in the logic of u_job_ctrl.reread_count"

One control draw (94, ``u_tracker_bank.sq_xfull[48]`` stuck at 1) was found equivalent and
redrawn. The time is the check's end within the whole run, which ran its checks side by
side.

rel11
-----

The mutants check of the release runs of 1.1 (*Sign-off runs*, sections rel11a and rel11)
on commits ``90a5a84`` and ``8c9c74b``, with the patched RTL and release 1.0's bench. Both
drew the same mutants with the same verdicts; the excerpt is rel11a's. It passed with 29 of 30 draws
caught over all modules and 20 of 20 in control logic (draw 10, a clock gate's test
enable, set aside by the command's rule; control draw 94 found equivalent and redrawn,
as in rel1). One draw survived:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4065 s
         note: survivor 7 (all): ../../var/cache/rel11_build/eco/rtl/clock_ctrl.sv:102: u_fclk_reset.u_sync.d[0] inverted at pin A of u_clock_ctrl_b.u_func_clear

The draw falls on the ECO's own gate in controller B (hclk): ``por_n`` inverted at its
input. The enable then gets no set at power-up (release 1.0's behaviour) and is instead
forced on whenever ``por_n`` is high and ``test_mode`` low, so at test exit the functional
hclk starts at once rather than through the enable's two falling-edge stages. The
top-level bench did not catch it: it reads only the block's ports, and none of its runs
checks the hclk side's start after a power-up from a random state or the functional
clock's first edges after test exit. The controllers'
testbench does: with the mutant applied to both controllers of a patched copy it fails
with 13 errors, among them edges of root B while blocked and short phases of root B at
test exit (162 to 485 ps). ``make eco-mutant-check`` (commit ``dca9801``, after rel11a,
and part of ``make eco-checks`` in the release run rel11) repeats this and must see controller B's items fail; with the mutant left out it
reports that the testbench passed and fails, as it should. It runs in ``make eco-checks``
and CI. The sign-off check still counts the draw as a survivor, since only a bench of the
top counts there; a run of the top-level bench that catches it is open.

dev_mutants and survivor 26
---------------------------

Run dev_mutants (``--only mutants -j 6`` on ``87829f1``, 1,145 s) drew the mended RTL's
mutants and passed both bars, 28 of 30 caught over all modules and 20 of 20 in control
logic. Survivor 8 is the clock controller draw of rel11, which ``make mutant-check``
catches. Survivor 26 needed a better test:

.. code-block:: text

   survivor 26 (all): rtl/tracker_bank.sv:753: u_tracker_bank.g_trk[4].yd[13] stuck at 1 (Yosys's $and, pin Y, bit 13 of 64)

With ``yd`` stuck at 1, a full-line RwD to line 13 of tracker 4's page takes the Y
exception (to Y, written bit set) whether or not the line is dirty, idle and free at Y.
The header driver accepted an answer in any frame of the job, X or Y, and when the line is
clean and free the host's whole line lands at Y with the right data, so neither the data
check nor the frames showed it. The window run's defect parts now end with a part
(``fullwrite``) that holds every channel port, starts a job of 64 chained moves, waits
until all 14 trackers are held and reads them with TRACKER_READ. It then sends a full-line
RwD to each of the 64 lines of every held page (896 headers), each of which must go to the
tracker's X and leave its written bit clear, and a second round to the now dirty lines,
which must go to X on the 13 moves whose Y is not free, while on the one move with a free Y
the written bits must equal exactly the lines answered at Y. The job then finishes and its
data are checked. The part adds about 50,000 mclk cycles and 2 to 3.5 s to the window run.

Shown on copies of the RTL with the draw applied by hand (window run, two-state, commit
``6cc745c``):

=============================== ======== =======================================================
RTL                             Result   First error
=============================== ======== =======================================================
tracker 4, line 13 stuck at 1   fail     full-line RwD to job 0 occupant 9 line 13 (tracker 4),
                                         neither dirty nor written, went to frame 02905bd, not
                                         to X at 0082009
tracker 9, line 40 stuck at 1   fail     full-line RwD to job 0 subpage 54 line 40 (tracker 9),
                                         neither dirty nor written, went to frame 0082036, not
                                         to X at 02666aa
as committed                    pass     896 full-line RwDs to clean lines checked; second
                                         full-line RwDs: 48 of 896 lines went to Y
=============================== ======== =======================================================

The four-state build gives the same verdicts, and ``tests/run_bench_bad_inputs.sh`` has the
first copy as its case ``clean_line_to_y``. The throughput runs' figures are unchanged
(workload 65,735 cycles, latency 155 a move, ratelat 64.59, swap 50,760). Not covered: on
the move with a free Y the second round cannot tell which lines the engine has claimed,
so a fault that never sends such a line to Y is caught only if no line at all goes there.
Sign-off's mutants check of run main12 (*Sign-off runs*, section main12), with the new
part, passed both bars with survivor 8 alone, which ``make mutant-check`` catches.

rel12 and survivor 28
---------------------

Sign-off's mutants check of run rel12 (release 1.2, *Sign-off runs*, section rel12) passed
both bars with two survivors: survivor 8, which ``make mutant-check`` catches, and survivor
28, ``rtl/chan_slice.sv:480``, ``u_slice0.stop`` inverted in ``watch_mask[1] <=
watch_second``. That mutant keeps slice 0 from querying its second waiting block outside a
stop, which lengthens the waits of the second-oldest move's lines. The bench's chain-step
check judges no wait behind a host write since ``fa5d3df``, and sign-off's runs of the
mutant passed. The bad input ``poll_second_block.diff``, a like change, fails the two-state
workload run of ``tests/run_bench_bad_inputs.sh``. Survivor 28 has no better test yet: it is
open, and the design is unchanged.
