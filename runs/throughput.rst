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
the bound that the interface gives, although the plan derives up to 448 cycles from the
staging size. The cause has not been traced; it is listed as open in the README. No
bench run bounds it, so no run fails on it today.
