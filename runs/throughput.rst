Workload assembly time
======================

The bench's workload run posts one 2 MB job whose 512 sources all lie outside the
target, so the walker issues 1,024 moves, and times it from the START command to the
done interrupt with unstalled channel ports and 16-cycle read and acknowledge
latencies. The specification allows 66,000 mclk cycles. All figures below are from
the two-state simulator build of the bench (``+test=workload``, seed 1) on the RTL of
the commit named.

Walker and trackers
-------------------

The first complete RTL took 86,215 cycles (commit ``e139cd1``). A probe bound into
the top counted, per 10,000 cycles, 122 allocations and 7,800 busy staging cycles in
slice 0, that is 82 cycles a move and 78% of the staging pair. With 32 trackers in
place of 14 the job took 84,706 cycles, so the tracker count was not the limit.

The walker then read inverse-map entries in pairs, which took its own pace to 11 to 15
cycles a move whenever a tracker was free. The job still took 84,387 cycles: all 14
trackers were held almost all the time, because every move of the job writes into the
frame that the previous move emptied and the moves form one chain.

Chain step in the slice
-----------------------

For line 0 of each move the chain step was measured as 35 cycles from the previous
move's write of the line to the next move's free bit (the G + D wait) and 47 cycles
from there to the next write's acceptance, 37 of them before the slice's write
sequencer took the line. The slice refreshed each of its eight blocks' free bits only
in turn, wrote a block's lines after its reads, and let a block's 32 read beats arrive
as one burst that held the staging pair.

The slice now queries its two oldest waiting blocks most often, starts a write from
the bank's registered answer, lets a write whose beats are ready go before a read, and
paces reads to one in four cycles while writes wait. The walker also skips its pass
over the 512 slots for cycles inside the target when the job has no source inside its
target, which had added about 1,290 cycles after the last move.

========================== ============ ============ ==================
Commit                     workload     j XOR 1      cycles a move
========================== ============ ============ ==================
``e139cd1``                86,215       66,229       82
``702c8ef``                84,387       64,443       82
``864b5ee``                65,700       50,760       64
========================== ============ ============ ==================

At ``864b5ee`` the last write is accepted about 65,600 cycles after START, so the
staging pairs are within 80 cycles of their floor over the job, and every other bench
run passes. The margin against the limit is 300 cycles, which a slower start of the
first reads or a longer tail after the last release would use up.

Not checked
-----------

The four-state simulator gave a different figure for the same stimulus on an earlier
RTL (66,120 against 74,415). The cause was not found. At ``864b5ee`` both simulators give
65,700, and sign-off runs the two-state build.

Read latency and full rate
--------------------------

The specification expects full rate (64 cycles a move) with read data back within
about 300 ns, and the interface states that bound to the integrator. A trial run of the
bench at ``885b80d`` (one job of 320 moves, write acknowledge after 16 cycles, not kept
in the bench) measured the steady rate against the read latency:

================= ================
Read latency      Cycles a move
================= ================
100 cycles        64
200 cycles        73
280 cycles        75
350 cycles        76
420 cycles        81
================= ================

At 420 cycles (300 ns) the rate is 27% below full rate, so the design falls short of
the bound that the interface first gave, although the plan derives up to 448 cycles from
the staging size. The interface states the measured bound. No bench run bounds it, so no
run fails on it today.

Cause
^^^^^

Run ratelat is a bench run outside the run list (``runs/rate_latency_bench.diff``): one
job of 160 outside subpages (320 moves), the workload's host traffic, write acknowledge
after 16 cycles, and the steady rate taken from channel 0's writes between the first and
third quarter of the job. On the RTL of ``864b5ee`` it gives 64.0, 73.0, 75.7 and 82.2
cycles a move at 100, 200, 280 and 420 cycles of read latency, which repeats the trial.
Probes bound into slice 0, the tracker bank and the walker (a scratch build, not kept)
showed where the time goes:

================= ================ ================ ======================= ==========
Read latency      Staging busy     Idle, no write   Block held, bind to     Held / 8
                                   ready            last write (cycles)
================= ================ ================ ======================= ==========
100 cycles        100%             0%               506                     63.3
200 cycles        87.7%            8.6%             580                     72.5
420 cycles        77.8%            19.6%            653                     81.7
================= ================ ================ ======================= ==========

The staging pair is the limit, not the trackers. Each move needs 32 read-data beats in and
32 write beats out of the single-ported pair, so full rate keeps it busy every cycle, and
the rate is the time a slice holds one of its 8 staging blocks divided by 8. All 14
trackers are held nearly all the time at every latency, 100 cycles included, where the
rate is full.

The slice's read pacing makes the idle cycles. While staged lines wait for their
destinations, a ready write always goes first and a read is forced only after 15 cycles
without one, so only 4 to 9 reads go in 32 cycles (full rate needs 8). Once the pair has
drained, the pacing flag drops and reads go unpaced, but their data is a read latency
away and the pair sits idle for 14 to 18 cycles in 32. The burst then returns, holds off
the writes, and the cycle repeats every 1,000 cycles or so at 200 cycles of latency. From
a block's binding to its first read issue, a block waited 120 cycles on average at 200
cycles of latency, against 26 at 100. A pacing counter that restarts at each read also
gives only one read in about 4.2 cycles while writes stream, because a read that falls due
during a write's second beat waits a cycle.

Candidate change
^^^^^^^^^^^^^^^^

``runs/read_credit_rtl.diff`` changes about 30 lines of the channel slice. A read goes
ahead of a ready write whenever its credit is due, reads are paced while writes are
pending whatever the staging holds, and read credit is kept at four cycles a read, up to
two reads, with the due bit registered. Leaving out any one of the three parts lost rate
at 280 cycles or more in trial builds. Run ratelat, seeds 1, 2 and 3 with host traffic
and then with the host traffic off:

================= ================================ ================================
Read latency      ``864b5ee``                      With the change
================= ================================ ================================
100 cycles        64.00 64.01 64.00 / 64.00        64.00 63.98 64.00 / 64.00
200 cycles        73.03 73.04 72.86 / 73.03        64.00 64.64 64.00 / 64.00
280 cycles        75.69 75.26 75.09 / 75.69        64.00 65.56 63.98 / 64.00
350 cycles        78.45 78.31 78.06 / 76.62        64.00 65.89 64.96 / 64.00
420 cycles        82.17 83.64 80.71 / 81.14        68.57 66.81 64.64 / 64.64
================= ================================ ================================

With the change, the workload run still gives 65,700 cycles and the swap run 50,760, and
the latency run's job takes 50,448 cycles (50,553 before). All 11 runs of the bench's list
pass with the change in both simulators. A synthesis of the channel slice alone at SS and
714 ps met timing by 4 ps by synthesis's own estimate (3 ps before), with the paths from
the new credit registers at least 144 ps inside the period.

At 420 cycles a block is held for 508 to 514 of the 512 cycles that 8 blocks allow, so
nothing is left for a host re-read, which costs about one read latency. In seed 1 one
re-read held a line 440 cycles late, and because the moves form one chain, the next 54
moves averaged 76.3 cycles. Full rate at 300 ns with host traffic would need more staging
or an earlier release of a block.

The change is applied at ``c525f4c``, and ``a16f537`` reads the tracker queue's head by
one compare per entry. Synthesis of the whole block, a new layout, the equivalence check
and a whole sign-off run are still to be run with it.

Bench run ratelat
^^^^^^^^^^^^^^^^^

The ratelat task is now part of the bench, and ``+test=ratelat`` is the twelfth run of
its list, the most that sign-off allows. Its job has 96 outside subpages (192 moves).
With no host traffic, on job 0, the rate between the first and third quarter of channel
0's lines came out the same as with 160 (64.59 against 64.64 at 420 cycles), and 64
gave 64.72 to 65.33 by seed. The run sends host reads but no host writes, so no line is
read again, and it fails above 65 cycles a move at 420 cycles of read latency, the bound
that *Sorrento-CE interface* (section Throughput) now gives with the table below. The
rest of the run takes the job's re-read count to its end (see *Mutant runs*, section
mut3). It uses job 3, because each job keeps a count of its own.

The listed run was taken on the slice of ``8e9b71d`` (before the change) and on the
slice with the change, in both simulators. For the first, a copy of ``design.json``
names a copy of that slice in place of ``rtl/chan_slice.sv``:

.. code-block:: text

   DESIGN_JSON=design_frozen.json BUILD=build/frozen BENCH_OPEN=/dev/null \
     RUNS=ratelat tests/run_bench.sh
   bench: verilator test=ratelat   FAIL  9.6 s ratelat_move_cycles 80.29 ratelat_job_cycles 216390
       ERROR at mclk cycle 45568: 80.29 cycles a move at 420 cycles of read latency, over 65.0
   bench: fourstate test=ratelat   FAIL  5.4 s ratelat_move_cycles 80.29 ratelat_job_cycles 183522
       ERROR at mclk cycle 45568: 80.29 cycles a move at 420 cycles of read latency, over 65.0

   BUILD=build tests/run_bench.sh
   bench: verilator test=ratelat   PASS 10.9 s ratelat_move_cycles 64.59 ratelat_job_cycles 191537
   bench: fourstate test=ratelat   PASS  4.1 s ratelat_move_cycles 64.59 ratelat_job_cycles 181215

``tests/run_bench_bad_inputs.sh`` repeats the first result from
``tests/bad_input/read_pacing_frozen.diff``, which takes the change out of the slice.

The rate against the read latency, from ``+test=ratelat +rate_only +read_latency=N``
without host writes and with ``+host_writes +seed=S`` for seeds 1, 2 and 3 (two-state
simulator, re-reads of the job in parentheses):

============ ============= ============= ========================================
Read latency ``8e9b71d``   Read credit   Read credit, host writes
============ ============= ============= ========================================
100 cycles   64.00         64.00         64.00 (1), 64.00 (1), 64.00 (2)
200 cycles   72.39         64.00         64.00 (2), 64.00 (2), 64.00 (2)
280 cycles   77.59         64.00         64.00 (1), 64.00 (2), 64.00 (2)
350 cycles   75.21         64.00         64.00 (2), 64.00 (1), 67.96 (3)
420 cycles   80.29         64.59         64.60 (2), 65.02 (1), 71.33 (3)
448 cycles   82.48         68.00         68.07 (1), 72.03 (2), 68.01 (2)
============ ============= ============= ========================================

The figures with host writes depend on whether a re-read falls in the measured half of
the job, so the listed run checks the rate without them. The run's cost is its re-read
phase, about 178,000 of its 191,537 job cycles: 10.9 s of the bench's 55.5 s in the
two-state simulator (4.1 s of 35.3 s in four states), with the machine at a load of 8 to
11. The rate phase alone (``+rate_only``) takes 1.5 to 2 s. The 11 runs before took
38.3 s in the two-state simulator at a load of 11, and sign-off's bench check now notes
55 s against its 40 s guide for gate simulation and mutants. The re-read phase needs at
least 131,072 cycles, since the header lane takes one RwD every hclk cycle and each
re-read needs one, and it reaches about 0.4 re-reads a cycle. The simulators' job
cycles differ in that phase (191,537 against 181,215, the cause not traced), and the
rates agree.
