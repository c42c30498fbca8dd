Sorrento-CE interface
=====================

This is what you see at the ports and registers of ``sorrento_ce``. The
testbench, the reference model and firmware are written from it. Times are in
mclk cycles (714 ps) unless stated otherwise. The reasons behind the rules are
given in *Sorrento-CE specification*.

Addresses
---------

A device physical address (DPA) is 40 bits. Its frame number is DPA[39:12]
(28 bits) and its line DPA[11:6], so a 4 KB page has 64 lines of 64 bytes.
The channel of a line is DPA[9:8], and slice c serves the 16 lines L of every
page with L[3:2] = c. A line index inside a slice (``sline``, 4 bits) is
{L[5:4], L[1:0]}. A channel command carries the line address DPA[39:6]
(34 bits), which is {frame, line}. A line is two 256-bit beats, and beat 0
holds bytes 0 to 31.

The alias window is 16 MB. It holds a DPA when the window is enabled and
DPA[39:24] equals its base. A window DPA decodes as job DPA[23:22], kind
DPA[21] (0 for subpage j, 1 for the occupant displaced from slot s), slot
DPA[20:12] and line DPA[11:6]. The page id is {job, kind, slot} (12 bits), and
the location-table index is {kind, slot} (10 bits, 1,024 entries).

Every page has exactly one id. When the occupant of slot s is itself
subpage j of the same job, you must address it as subpage j (kind 0). A header
with the kind-1 id of slot s misses the page's tracker and can reach a stale
copy while the page moves.

Ports
-----

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 18 7 7 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``mclk``
     - in
     - 1
     -
     - DDR controller clock, 1,400 MHz
   * - ``hclk``
     - in
     - 1
     -
     - CXL controller clock, 700 MHz, rising edges aligned with mclk
   * - ``fclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to mclk and hclk
   * - ``tclk``
     - in
     - 1
     -
     - test clock, 100 MHz
   * - ``por_n``
     - in
     - 1
     - async
     - power-on reset, active low, clears every register of every domain
   * - ``mrst_n``
     - in
     - 1
     - async
     - mclk-domain reset, active low, stops the engine and freezes trackers
       and tables
   * - ``hrst_n``
     - in
     - 1
     - async
     - hclk-domain reset, active low
   * - ``frst_n``
     - in
     - 1
     - async
     - fclk-domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift`` and ``capture``
   * - ``scan_en``
     - in
     - 1
     - tclk
     - scan enable, 1 in ``shift``
   * - ``test_trig_a``
     - in
     - 1
     - async
     - capture trigger for mclk (controller A)
   * - ``test_trig_b``
     - in
     - 1
     - async
     - capture trigger for hclk (controller B)
   * - ``scan_in``
     - in
     - 16
     - tclk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - tclk
     - scan chain outputs, tied low in the RTL and driven by the chains
       stitched in layout

.. list-table:: Channel ports (c = 0 to 3, all on mclk)
   :header-rows: 1
   :widths: 24 7 7 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ch<c>_cmd_valid``
     - out
     - 1
     - command beat valid
   * - ``ch<c>_cmd_ready``
     - in
     - 1
     - the controller takes the beat
   * - ``ch<c>_cmd_write``
     - out
     - 1
     - 1 for a write, 0 for a read
   * - ``ch<c>_cmd_last``
     - out
     - 1
     - last beat of the command
   * - ``ch<c>_cmd_addr``
     - out
     - 34
     - line address {frame, line}
   * - ``ch<c>_cmd_tag``
     - out
     - 12
     - tag, echoed by the controller
   * - ``ch<c>_wdata``
     - out
     - 256
     - write data of the beat, don't care on reads
   * - ``ch<c>_rdata_valid``
     - in
     - 1
     - read data beat valid, no back-pressure
   * - ``ch<c>_rdata_last``
     - in
     - 1
     - second (last) beat of the line
   * - ``ch<c>_rdata_tag``
     - in
     - 12
     - the read's tag
   * - ``ch<c>_rdata``
     - in
     - 256
     - read data beat
   * - ``ch<c>_wack_valid``
     - in
     - 1
     - write acknowledge, no back-pressure
   * - ``ch<c>_wack_tag``
     - in
     - 12
     - the write's tag

.. list-table:: Header ports (all on hclk)
   :header-rows: 1
   :widths: 24 7 7 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``hdr_ready``
     - out
     - 1
     - both lanes take a header this cycle
   * - ``hdr_req_valid``
     - in
     - 1
     - M2S Req header valid, taken only while ``hdr_ready`` is high
   * - ``hdr_req_addr``
     - in
     - 40
     - DPA of the Req
   * - ``hdr_req_out_valid``
     - out
     - 1
     - rewritten Req valid, exactly 5 hclk cycles after it was taken
   * - ``hdr_req_out_addr``
     - out
     - 40
     - rewritten DPA
   * - ``hdr_req_out_err``
     - out
     - 1
     - error flag
   * - ``hdr_rwd_valid``
     - in
     - 1
     - M2S RwD header valid, taken only while ``hdr_ready`` is high
   * - ``hdr_rwd_addr``
     - in
     - 40
     - DPA of the RwD
   * - ``hdr_rwd_partial``
     - in
     - 1
     - 1 for a partial-line write, 0 for a full 64-byte line
   * - ``hdr_rwd_out_valid``
     - out
     - 1
     - rewritten RwD valid, exactly 5 hclk cycles after it was taken
   * - ``hdr_rwd_out_addr``
     - out
     - 40
     - rewritten DPA
   * - ``hdr_rwd_out_err``
     - out
     - 1
     - error flag

.. list-table:: AHB-Lite ports (all on fclk)
   :header-rows: 1
   :widths: 24 7 7 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 10
     - word address, HADDR[11:2]
   * - ``ahb_htrans``
     - in
     - 2
     - HTRANS, a transfer when bit 1 is set
   * - ``ahb_hwrite``
     - in
     - 1
     - HWRITE
   * - ``ahb_hwdata``
     - in
     - 32
     - HWDATA
   * - ``ahb_hready``
     - in
     - 1
     - HREADY from the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - HREADYOUT
   * - ``ahb_hresp``
     - out
     - 1
     - HRESP, OKAY (0) except for unmapped addresses
   * - ``ahb_hrdata``
     - out
     - 32
     - HRDATA
   * - ``ahb_irq``
     - out
     - 1
     - level interrupt, high while (IRQ_STATUS & IRQ_ENABLE) is not 0

Channel ports
-------------

A beat is taken at an mclk edge where ``cmd_valid`` and ``cmd_ready`` are both
high, and the beat's fields stay stable while it waits. A read is one beat
with ``cmd_last`` = 1. A write is beat 0 with ``cmd_last`` = 0 followed by
beat 1 with ``cmd_last`` = 1, with no other beat between them on that channel,
and it counts as accepted when beat 1 is taken. Read data returns as two
beats, beat 0 first and ``rdata_last`` on beat 1, and the beats of different
reads do not interleave. There is one acknowledge for each write. The block
takes read data and acknowledges in every cycle.

The tag is {epoch, kind (0 read, 1 write), tracker[5:0], sline[3:0]}. The
controller echoes it and must not depend on its layout, and tags in flight need
not be unique. The slice drops every response to a command issued before an
mclk reset, at any latency. The epoch toggles at each mclk reset, so the next
reset brings its earlier value back. If commands issued under that value are
still unanswered when that reset begins, the slice sends no command and drops
every response until they have all been answered. Every output of a channel
port comes straight from a register.

A slice issues a read only into reserved staging space. It writes line L of a
destination only while the rules of the move protocol allow it, so the order of
commands on a channel is the engine's choice and the bench checks the memory
image rather than the command order.

Header lanes
------------

A header is taken at an hclk edge where its ``valid`` and ``hdr_ready`` are
high. ``hdr_ready`` is one signal for both lanes, and it is low only during and
just after the resets listed under Resets. Each header taken is answered on
its lane's ``out`` ports at the fifth hclk edge after the edge that took it,
with ``out_valid`` high for one hclk cycle, unless the hclk domain is in reset
at that edge. The window G of the channel controller counts from this answer
edge. The answer is chosen as follows, in order.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Header
     - Address
     - err
   * - the mclk domain is in reset at any point of the header's slot
     - unchanged
     - 1
   * - outside the window, or the window disabled
     - unchanged
     - 0
   * - window, job FREE, LOADING or ABORTED
     - unchanged
     - 1
   * - window, job ACTIVE or DONE, no tracker holds the page
     - {table entry, DPA[11:0]}
     - 0
   * - window, job ACTIVE, a tracker holds the page, line not written
     - {X, DPA[11:0]}, X being the table entry
     - 0
   * - window, job ACTIVE, a tracker holds the page, line written
     - {Y, DPA[11:0]}
     - 0

An RwD whose line is held and not written goes to X and marks the line dirty,
so the engine reads it again. The one exception is a full-line RwD (partial =
0) to a line that is already dirty, whose line at Y is free and on which the
engine has no read, staged data or write outstanding. It goes to Y and sets the
line's written bit. A line at Y is free when the move that empties Y set its
written bit for that line at least 35 cycles earlier, or when no move empties
Y. This exception lets a line finish with at most one re-read only if the host
writes the full line more often than every 64 cycles. A slower or partial
writer can keep a line from finishing, and the re-read limit (REREAD_LIMIT) is
then your only warning. A header changes tracker state only when it is
answered normally,
so a header lost to an hclk reset or answered during an mclk reset changes
nothing.

For a header taken at hclk edge E0, the trackers' pages are matched at mclk
edge E0 + 8 and the line bits are sampled at E0 + 9. The header therefore
sees every tracker allocated at an edge up to E0 + 7 and every line update
committed at an edge up to E0 + 8. An RwD's own update is committed at
E0 + 9 and is seen by the next header on either lane.

Registers
---------

Every register access is a 32-bit transfer with no wait state, except an
unmapped address, which gets the two-cycle ERROR response. Writes to read-only
registers are ignored with OKAY, a read of CMD returns 0, and unused bits read
0.

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 14 55

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5C0E_0100
     - constant
   * - 0x004
     - CONFIG
     - RO
     - 0x0000_420E
     - [5:0] NTRK (14), [9:8] log2 of the job count (2), [15:12] channels
       (4)
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0
     - [3:0] job done, [7:4] job aborted, [8] re-read limit reached,
       [9] command error (a CMD write while busy, or a command that ends
       with CMD_STATUS.err = 1)
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x020
     - CMD
     - WO
     -
     - [3:0] op, [5:4] job. A write starts a command. A write while busy is
       ignored and sets IRQ_STATUS[9].
   * - 0x024
     - CMD_STATUS
     - RO
     - 0
     - [0] busy, [1] err of the last command
   * - 0x028
     - ARG0
     - RW
     - 0
     - argument 0
   * - 0x02C
     - ARG1
     - RW
     - 0
     - argument 1
   * - 0x030
     - RESP0
     - RO
     - 0
     - response word 0
   * - 0x034
     - RESP1
     - RO
     - 0
     - response word 1

A command takes some tens of fclk cycles, including a decode stage of 2 mclk
cycles. OPEN takes about 512 mclk cycles more, because it fills the 512
occupant entries. A command reads ARG0 and ARG1 while it runs, and you poll
CMD_STATUS.busy for the end. CMD_STATUS.busy reads 1 from the transfer after
the CMD write until the command ends, which includes the time that a command
waits for the handshake of one in flight at an fclk reset. ARG0 and ARG1
ignore writes, with OKAY and without an interrupt, while busy reads 1. Bits
outside a command's fields are ignored.
CMD_STATUS.err is set when the op is unknown or
not allowed in the job's state, and the command then changes nothing.
After a STATUS, TABLE_READ or TRACKER_READ that ends with err = 0, RESP0 and
RESP1 hold its response. After any other command their value is free.

.. list-table:: Commands
   :header-rows: 1
   :widths: 5 14 14 30 37

   * - op
     - Name
     - Allowed in
     - Arguments
     - Effect and response
   * - 1
     - WINDOW
     - any state
     - ARG0[15:0] = DPA[39:24], ARG0[31] = enable
     - sets the alias window for all jobs. The setting survives ``mrst_n``
       and ``frst_n`` and is cleared by ``por_n``.
   * - 2
     - OPEN
     - FREE
     - ARG0[27:0] = T (T[8:0] = 0), ARG1[27:0] = Z
     - goes to LOADING, sets entries (1, s) to T + s and clears the inverse
       map and the job's re-read count
   * - 3
     - SOURCE
     - LOADING
     - ARG0[8:0] = j, ARG1[27:0] = F[j]
     - sets entry (0, j) to F[j], and inverse map [F[j] - T] to j when F[j]
       lies in the target
   * - 4
     - START
     - LOADING
     -
     - goes to ACTIVE. You give all 512 SOURCE commands first, since the
       block does not count them.
   * - 5
     - STATUS
     - any state
     -
     - RESP0 = {[31:16] re-reads, [15:8] trackers held, [2:0] state},
       RESP1 = leftover free frame, valid in DONE reached from ACTIVE
   * - 6
     - TABLE_READ
     - any state, LOADING and ABORTED included
     - ARG0[9:0] = {kind, slot}
     - RESP0[27:0] = the entry's frame
   * - 7
     - TABLE_WRITE
     - ABORTED
     - ARG0[9:0] = {kind, slot}, ARG1[27:0] = frame
     - writes the entry in both table copies
   * - 8
     - TRACKER_READ
     - any state
     - ARG0[5:0] = tracker (below NTRK), ARG0[10:8] = field
     - RESP0 = field 0 {[27:16] page id, [3:2] job, [1] aborted, [0] valid},
       1 X, 2 Y, 3 written[31:0], 4 written[63:32]
   * - 9
     - REPAIRED
     - ABORTED
     -
     - goes to DONE and frees the job's trackers
   * - 10
     - RELEASE
     - DONE, ABORTED
     -
     - goes to FREE and frees the job's trackers
   * - 11
     - REREAD_LIMIT
     - any state
     - ARG0[15:0] = limit
     - sets the re-read limit of all jobs (0 for never) and lowers the
       re-read level, as described below

A job's states are FREE (0), LOADING (1), ACTIVE (2), DONE (3) and ABORTED (4).
ACTIVE goes to DONE when the walk has finished and the job holds no tracker.
LOADING and ACTIVE go to ABORTED on an mclk reset. IRQ_STATUS sets a job's
aborted bit when the job enters ABORTED. It sets the done bit when the job's
done level rises in the fclk domain, unless the job's aborted level was high
in that cycle or either of the two before. REPAIRED, which ends ABORTED in
DONE, therefore raises no done bit.

A job's re-read count (STATUS, RESP0[31:16]) is the number of times the engine
has read a line of the job again because a host write made its copy stale. A
re-read is counted at the mclk edge at which the channel port accepts its read
command. A write refused because of a host write and a copy that the engine
drops are not counted, nor is a re-read still queued at an mclk reset. The
count stops at 65,535 and does not wrap, and only OPEN clears it. Every
re-read counts, including those of several channels in one cycle. The mclk side
raises the re-read level 6 cycles after the port accepts every re-read that leaves a job's count
at or above a limit other than 0, a re-read at the stopped count of 65,535
included, and REREAD_LIMIT lowers the level. The level stays low until
REREAD_LIMIT's acknowledge has been taken by the AHB side, and a re-read at or
above the limit in that time raises it just after. IRQ_STATUS[8] is set when the
level rises, so after you clear it you give REREAD_LIMIT again to hear of
later re-reads.

Throughput
----------

A job needs at most 1,024 moves. With unstalled ports and the same latency for
every read, the target is one page every 64 cycles in steady state and, with a
read latency of up to 170 cycles, a full job within 66,000 cycles, from the
edge at which START executes to the done flag. The job's first writes wait for
its first reads, so the job's ramp grows with the read latency. With host reads
only and at each of 32 START phases, the 2 MB job took 65,690 to 65,966 cycles
at fixed latencies up to 171 cycles, 65,935 to 66,001 at 172 cycles and 67,021
to 67,175 at 420 cycles (run spread1 in *Throughput against the read latency*).
With a latency that varies from read to read it took 66,645 to 72,913 cycles.
The bench's workload run, at 16 cycles and with host writes, measures 65,735
cycles (run rel12).

Each move passes 32 read beats into the staging pair of every slice and 32
write beats out of it, so 64 cycles a move is the floor, and at that rate the
staging pair is busy in every cycle: a cycle in which no read data arrives and
no write is ready is lost. The eight staging blocks of a slice are each held
for a read latency and about 64 cycles of their own traffic, and at 64 cycles a
move they cover 512 cycles, which leaves about 448 cycles for the read latency.
For full rate, every read must return after the same latency, of at most 420
cycles (300 ns), which leaves room for queueing. Up to that latency, with the
same latency for every read, a job runs at no more than 65 cycles a move in
steady state, as long as no line is read again. A latency that varies from read
to read leaves the staging pair idle in some cycles and lowers the rate: a
spread of 4 cycles left it at 64 cycles a move, one of 8 cycles cost up to half
a cycle a move, and wider spreads within 420 cycles give about 66 cycles a move
when reads return in any order and up to about 74 when they return in the order
taken (second table below). A longer latency, or host writes that make the
engine read staged lines again, lowers the rate too. None of these affects
correctness.

The first table gives the steady rate at a fixed read latency, measured by the
bench's ``ratelat`` run. One job of 96 outside subpages (192 moves) runs with
write acknowledges after 16 cycles, and the rate is taken from channel 0's
writes between the first and the third quarter of the job. Without host writes
the run sends host reads only, so no line is read again (``+test=ratelat
+rate_only +read_latency=N``). With host writes it adds the workload's RwD
traffic (``+host_writes +seed=S`` for seeds 1, 2 and 3), and the job's re-reads
are given in parentheses. The listed ``ratelat`` run holds the rate at 420
cycles without host writes to the bound of 65 cycles a move. Without host
writes, run spread1 gave at most 64.09 cycles a move at every fixed latency
from 4 to 417 cycles, 64.24 at 418, 64.53 at 419 and 64.56 to 64.90 at 420
cycles, where the START phase moves it.

.. list-table:: Cycles a move against a fixed read latency (run ``ratelat``, ``make rate-table`` at commit ``07911c8``)
   :header-rows: 1
   :widths: 20 25 55

   * - Read latency
     - No host writes
     - With host writes, seeds 1, 2 and 3 (re-reads)
   * - 100 cycles
     - 64.00
     - 64.00 (1), 64.00 (1), 64.00 (1)
   * - 200 cycles
     - 64.00
     - 64.00 (1), 64.00 (2), 64.00 (2)
   * - 280 cycles
     - 64.00
     - 64.00 (1), 63.93 (2), 64.00 (2)
   * - 350 cycles
     - 64.00
     - 64.00 (1), 64.00 (2), 64.59 (2)
   * - 420 cycles
     - 64.59
     - 64.60 (1), 64.78 (2), 71.03 (2)
   * - 448 cycles
     - 68.00
     - 67.96 (1), 71.60 (2), 86.05 (5)

.. list-table:: Cycles a move with a read latency that varies from read to read (run spread1, ``ratelat`` without host writes, lowest and highest of seeds 1, 2 and 3)
   :header-rows: 1
   :widths: 30 35 35

   * - Read latency, drawn uniformly
     - Returned in the order taken
     - Returned in any order
   * - 100 to 104 cycles
     - 63.98 to 64.04
     - 63.98 to 64.04
   * - 100 to 108 cycles
     - 64.36 to 64.45
     - 64.33 to 64.42
   * - 100 to 116 cycles
     - 65.01 to 65.93
     - 64.53 to 65.25
   * - 300 to 304 cycles
     - 63.98 to 64.00
     - 63.98 to 64.00
   * - 300 to 308 cycles
     - 64.38 to 64.54
     - 64.24 to 64.36
   * - 300 to 316 cycles
     - 65.06 to 65.17
     - 64.72 to 64.81
   * - 40 to 60 cycles
     - 65.88 to 66.33
     - 65.20 to 65.48
   * - 100 to 130 cycles
     - 66.00 to 66.14
     - 64.68 to 66.14
   * - 211 to 274 cycles
     - 67.50 to 67.72
     - 65.15 to 65.46
   * - 100 to 200 cycles
     - 68.76 to 69.34
     - 65.28 to 66.05
   * - 16 to 200 cycles
     - 70.71 to 71.26
     - 65.81 to 66.10
   * - 87 to 297 cycles
     - 70.60 to 71.42
     - 65.64 to 65.86
   * - 157 to 325 cycles
     - 70.07 to 70.80
     - 65.61 to 66.20
   * - 303 to 408 cycles
     - 69.07 to 69.24
     - 65.46 to 65.70
   * - 200 to 420 cycles
     - 71.26 to 71.80
     - 65.38 to 65.84
   * - 236 to 420 cycles
     - 70.11 to 71.24
     - 65.79 to 66.10
   * - 40 to 420 cycles
     - 72.69 to 72.92
     - 65.68 to 66.36
   * - 16 to 420 cycles
     - 72.77 to 73.71
     - 66.05 to 66.35

A read returned in the order taken leaves no sooner than the read before it, so
it can take longer than its drawn latency.

At 420 cycles a staging block is held for nearly all the 512 cycles that full
rate allows, so a re-read, which holds its block for another read latency,
delays every later move of the chain. In the run with seed 2 its two re-reads
made the job take 14,310 cycles from START to the done flag, against 13,774
without host writes.

Moves form chains, each one writing the frame that the one before it emptied.
A move writes line L of its destination no sooner than 37 cycles after the
port accepted the previous move's write of line L, since the written bit is set
2 cycles after the acceptance and the next move's free bit 35 cycles after
that. The slice then learns of the free line when it queries the move's
tracker. It queries the oldest of its blocks that still wait for destination
lines every second cycle, the next one every fourth cycle, and each bound block
in turn in every fourth cycle, so at least every 32 cycles.

With unstalled ports, every read returned after the same latency of up to 120
cycles, and no host write to the line or to any move ahead of its move in the
chain, a line of a move after the job's first chain step whose data is already
staged when its destination becomes free has the first beat of its write taken
within 32 cycles of the end of the 37-cycle wait if its move is one of the two
oldest moves of the channel that still have lines to write, and within 60
cycles otherwise. The job's first chain step is its second move, whose
destinations the first move empties. Moves are old in the order in which the
tracker bank allocated them. At full rate in steady state a chain step takes 64
cycles, of which the wait and the write's second beat take 38, so a staged line
waits 26 cycles for the slice. The query interval adds up to 4 cycles for the
two oldest waiting blocks and up to 32 for the others, and the registered choice
of block up to 2.

The bounds were measured with host reads only, at 32 START phases for each
fixed latency, in the 2 MB job at every fourth latency from 4 to 120 cycles and
in the j XOR 1 job at every eighth from 8 to 120 (run spread1 in *Throughput
against the read latency*): after the first chain step the longest waits were
30 cycles for the two oldest moves and 27 for the others.
With host writes, in the workload runs with bench seeds 1 to 12 at 16 cycles,
the longest waits outside the reach of a host write were 30 cycles under the
32-cycle bound and 26 under the 60-cycle one, and in the swap run 26 under the
32-cycle bound (two-state simulator, run cs16 in *Chain-step waits in the
workload run*).

The bounds do not hold at the start of a job or with a varying latency. In the
job's first chain step the slice is still taking the first read data of its
bound blocks into the staging pair, and the second move's lines waited up to 26
cycles at fixed latencies up to 24 cycles, 43 at 40 cycles, 163 at 136 cycles
and 218 from 181 cycles on (run spread1). After the first chain step, at fixed
latencies from 124 to 320 cycles, lines waited up to 38 cycles within the job's
first 16 moves on a channel and up to 28 after them; from 330 cycles on, up to
117 within the first 16 moves and up to 82 after them. With a latency that varies from
read to read, waits of up to 287 cycles for the two oldest moves and 219 for
the others came throughout the job.

A host write holds back the claims of a move while its mark is young, and that
move's lines come late. The slice writes the oldest block's free lines first
and, at full rate, one line every 4 cycles, so each late line of an older move
that comes free ahead of a younger move's line adds 4 cycles to that line's
wait. The late lines also free the next move's destination late, so the delay
passes down the chain, and the bounds above do not hold for the moves behind a
host write. In the workload runs with bench seeds 7 and 11 such lines waited up
to 42 and 35 cycles (*Chain-step waits in the workload run*).

Where requests meet
-------------------

Every Req returns the newest data of its line, whichever of the two copies it
is sent to. The tables below give the route and the state change wherever two
requests can meet on one line, tracker or table row. Where the route is free,
both choices return the same data.

.. list-table:: A header against a move on one line
   :header-rows: 1
   :widths: 22 20 26 32

   * - Line state
     - Req
     - Partial RwD
     - Full-line RwD
   * - not held (no tracker holds the page)
     - table entry
     - table entry
     - table entry
   * - held, not written, not dirty
     - X
     - X, sets dirty, the engine's copy (staged or still being read) is
       dropped without being written, and the line is read again no sooner
       than 35 cycles after the header
     - as a partial RwD
   * - held and written
     - Y
     - Y
     - Y
   * - held, not written, dirty
     - X
     - X, line stays dirty, and its re-read comes no sooner than 35 cycles
       after this header
     - Y and sets written if the line at Y is free and the engine has nothing
       outstanding on it, otherwise as a partial RwD
   * - in the port window (the engine's write has left staging and is not
       yet accepted)
     - X
     - X, sets dirty, the engine's write when accepted does not set written,
       and the line is read again
     - X, as a partial RwD, because the engine has a write outstanding

The slice has each dirty mark at E0 + 12. A copy staged then, or arriving
later from a read issued before the mark, is dropped and never written, and a
write that the slice began by E0 + 13 is in the port window. No upper bound
holds for the re-read, which waits for the mark to age (35 to 70 cycles after
E0 + 9), for the slice's next query of the move, for its turn among claims and
reads, and for a read still outstanding. In the bench's dirty run, staged
copies were read again 56 to 127 cycles after the header and one still being
read 218 to 220 cycles after it.

A slice claims a line just before it queues the line's read, not when the
port takes that read. With a stalled port, up to four other reads of the slice
can be taken between the claim and the line's read. An RwD to the line after
the claim makes it dirty, and the line is read again even if the port takes
its read after the RwD.

When the engine's write counts, its written bit is set two mclk edges after
the edge at which the port accepts the write's last beat. A header whose
line-sample edge (E0 + 9) comes at least 3 cycles after the acceptance then
goes to Y, and an earlier one goes to X. If a dirty mark and the written bit
fall on the same edge, or a dirty mark and the slice's claim of the line, the
dirty mark wins and the line is read again.

**An RwD against the write still in the port.** The port-window row above
holds it. The engine's copy has left staging, so nothing is left to drop, and
the write is stopped from counting instead. Y may receive the stale data, but
no header is sent there until a later clean copy sets the written bit.

**A stale engine write against a newer host write.** A full-line RwD goes to Y
only when the slice has no read, staged data or port write outstanding on the
line. An engine write that waits in a stalled port can therefore never be
accepted after a host write that was sent to Y, so it cannot overwrite newer
data there.

**Both lanes on one tracker in one cycle.** Both lanes query every tracker in
the same mclk cycle and see the state before either lane's update. Only the
RwD lane updates. A Req and an RwD taken in the same hclk cycle on one line are
answered as if the Req came first. On different lines of one page they do not
interact.

**A table read-modify-write against a header read.** Header reads and table
updates use separate slots, and an update is a read slot and a write slot four
mclk cycles apart. A header that reads the row between them gets the old
entry. Its tracker is still valid at its query, because a tracker stays valid
for 8 cycles after both table copies are written, so the header goes to Y all
the same. The read half of an update reads only the Req copy.
At the ports the order of a table switch and a header is free.

**Loader, walker and AHB on one table row.** Every table and inverse-map access
other than a header read goes through the job's update slots, one
read-modify-write at a time, and both table copies are written in the same
slot. Each update is atomic, and a later one sees every earlier one. The
loader (OPEN, SOURCE) runs only in LOADING, the walker's reads and the table
switches only in ACTIVE, and TABLE_WRITE only in ABORTED, so only TABLE_READ
can meet another requester. A TABLE_READ that meets a table switch returns the
entry from before or after it, and the order is free.

**Four jobs on the tracker pool.** Job j may allocate a tracker only while the
free trackers outnumber the other ACTIVE jobs that hold none. Every ACTIVE job
therefore gets a tracker, and a job whose chain has stalled cannot take the
whole pool. Allocation among jobs is round-robin and otherwise free.

**A page in a cycle inside the target.** A page is held by at most one tracker.
A page parked in the hole gets its second move only after the first move's
tracker is released, so between the two moves its headers go to the table
entry, which names the frame where it is parked.

**Headers for a job aborted by an mclk reset.** After an mclk reset, every
window header for a job that the reset aborted passes unchanged with err = 1
until REPAIRED or RELEASE. The frozen trackers never steer a header. After
REPAIRED the job is DONE and its headers are served from the table.

Resets
------

Every reset input is asserted asynchronously, may be released at any time, and
must be held low for at least 64 mclk cycles (45.7 ns) with the clocks
running. Each input passes through a two-stage synchronizer in each clock that
it reaches, so a domain enters reset within 3 cycles of its clock after the
assertion and leaves it at the second or third rising edge of its clock after
the release. Resets may overlap in any order, and the block then behaves as
for their union. The alias window set by WINDOW is cleared only by
``por_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 28 24 38

   * - Reset
     - Clears
     - Keeps
     - Ports during and after the reset
   * - ``por_n``
     - every register of every domain, so no tracker is valid, every job is
       FREE and every register has its reset value
     - SRAM contents, which are undefined after power-up
     - ``hdr_ready`` low, no channel command after the bound below, AHB as
       for ``frst_n``. You must assert it at power-up before anything else is
       used.
   * - ``mrst_n``
     - walker, slices (staging, queues), redirect core, command handshake,
       and the epoch toggles
     - trackers (valid ones marked aborted), job parameters, tables, inverse
       maps, window, re-read counts and limit. Jobs in LOADING or ACTIVE go
       to ABORTED.
     - ``hdr_ready`` low, headers taken before it answered in their slots
       unchanged with err = 1, responses to earlier commands dropped, no new
       channel command. A command in flight or written during it ends with
       CMD_STATUS.err = 1.
   * - ``hrst_n``
     - header lanes
     - all mclk and fclk state
     - ``hdr_ready`` low, headers in flight not answered and without effect
   * - ``frst_n``
     - AHB-Lite slave and registers (IRQ_ENABLE = 0, IRQ_STATUS = 0,
       ``ahb_irq`` low)
     - the engine, which keeps running, all job state and the window
     - no transfer performed. A command in flight completes on the mclk side
       and its response is discarded.

``hdr_ready`` is high whenever no reset is asserted, apart from these
synchronizer delays. It falls within 3 hclk cycles of the assertion of
``por_n``, ``mrst_n`` or ``hrst_n``. It rises at least 2 and at most 6 hclk
cycles after the mclk and hclk domains have both left reset, and the first
header taken then is answered normally. After an mclk reset a channel slice
still sends the second beat of a write whose first beat was taken before the
reset, and the controller must accept it. The slice then sends nothing until
the domain leaves reset.

A channel slice that holds a command when ``por_n`` or ``mrst_n`` is asserted, or that
powers up holding one, presents it for at most 5 mclk cycles after the assertion, with
mclk running. Power-up is no exception, because ``por_n`` starts the functional clock
enable of each clock controller on outside test mode.

For the AHB-Lite port, a reset ends at the third rising edge of fclk after
``frst_n`` (or ``por_n``) rises. A transfer whose address phase starts at that
edge or later, so that the slave samples it at the fourth rising edge or later, is
taken normally, and one sampled at the third edge or earlier is not performed.
While the fclk domain is in reset the slave
samples no address phase and drives ``ahb_hreadyout`` high and ``ahb_hresp``
OKAY, so the fabric must present no transfer then. After ``frst_n``,
CMD_STATUS.busy reads 0 from the end of the reset. A command written then
starts once the handshake of a command that was in flight at the reset has
finished. IRQ_STATUS records only state changes that happen after the reset
ends. A job that is already DONE then does not set its done
bit, so you read each job's STATUS after an fclk reset.

Recovery after an mclk reset
----------------------------

An mclk reset in mid-job leaves each aborted move partly copied. The written
lines are at Y and the others at X, and the table still names X. You recover
as follows.

1. Wait until ``hdr_ready`` is high again, then give STATUS for each job. A
   job in ABORTED that holds no tracker has no move to repair. Give it
   REPAIRED if you wrote its START, even if START ended with err = 1, and
   otherwise RELEASE it and open it again.
2. For each tracker below NTRK (CONFIG[5:0]), read field 0 with TRACKER_READ,
   and keep those that are valid, aborted and of the job. Read their X, Y and
   written bits (fields 1 to 4).
3. Order the moves. Complete a move only after every move whose X is its Y,
   and roll moves back in the reverse order. Any other order can lose data.
   Two moves can have the same X when a cycle inside the target emptied that
   frame, parked a page in it and emptied it again. The one allocated first
   then has all 64 lines written, so complete it first. If both have all 64
   lines written, either can go first. Tracker numbers do not give the
   allocation order.
4. To complete a move, copy every line whose written bit is clear from X to Y
   outside the window, then set the page's entry ({kind, slot} from the page
   id) to Y with TABLE_WRITE. To roll a move back, copy each written line
   from Y back to X and leave the entry. A move with all 64 lines written is
   always completed and never rolled back.
5. Give REPAIRED. The job goes to DONE, its trackers are freed, and its window
   headers are served from the table again.

Pages that no tracker held are where their table entry says. The job is
consistent after REPAIRED but not finished, and its leftover free frame in
STATUS is not valid. You read the table with TABLE_READ and finish the
assembly with a new job or in firmware. Until REPAIRED, the host's accesses to
the job through the window fail with err = 1, so no host write can land on a
copy that the recovery overwrites.

Integration requirements
------------------------

The block relies on the following from its neighbours.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Neighbour
     - Requirement
   * - DDR channel controller
     - Serves accesses to one line in the order it accepts them, across its
       host and engine ports. A host access and an engine command accepted in
       the same cycle are served host first.
   * - DDR channel controller
     - Accepts a rewritten host access within G = 32 mclk cycles of the hclk
       edge at which the block answers it.
   * - DDR channel controller
     - Returns read data after the same latency for every read: within 420
       mclk cycles (300 ns) for full rate, and within 170 cycles for a 2 MB
       job within 66,000 cycles (see Throughput). A longer latency, or one that
       varies from read to read, lowers the rate and does not affect
       correctness.
   * - DDR channel controller
     - Returns the two beats of a read together, beat 0 first, and echoes
       every tag unchanged. Reads may return in any order.
   * - DDR channel controller
     - Accepts the second beat of a write within G = 32 mclk cycles of the
       first, also when an mclk reset is asserted between the two beats.
   * - DDR channel controller
     - Answers every engine command that it has accepted, with read data or an
       acknowledge, also commands accepted before an mclk reset. A command
       that is never answered stops its slice from the second mclk reset after
       it.
   * - DDR channel controller
     - Is reset with ``por_n``, or has no engine command outstanding when
       ``por_n`` is asserted.
   * - CXL controller
     - Sends headers only while ``hdr_ready`` is high, takes the answer 5 hclk
       cycles later, and performs no access whose err is 1 but completes it
       to the host with an error.
   * - Fabric
     - Presents no transfer to the block while ``frst_n`` or ``por_n`` is
       asserted, nor before the third fclk edge after its release.
   * - Firmware and host
     - Reach a LOADING, ACTIVE or ABORTED job's frames only through the
       window, except for the recovery copies.
