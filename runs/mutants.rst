Mutant runs
===========

The sign-off command draws 30 mutants over all modules and 20 more in control logic,
and needs the bench to catch 26 and 14 of them. Both runs below were made with
``signoff run signoff/sorrento_ce.toml --only bench,mutants -j 4`` (the first with
``--only mutants``) on the frozen RTL.

========= ========== =================== =================== ========= ==========
Run       Bench at   All modules         Control logic       Survivors Time
========= ========== =================== =================== ========= ==========
mut       ``4219a54`` 26 caught of 30    15 caught of 20     9         1,049 s
mut2      ``885b80d`` 29 caught of 30    19 caught of 20     2         875 s
========= ========== =================== =================== ========= ==========

Both pass the bars. Ten draws of each run were set aside by the command's own rule (a
change only to a RAM's idle pins, unused reads, word order or scan mode) and drawn
again.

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
