Sorrento-CE specification
=========================

Sorrento-CE assembles a 2 MB huge page in place inside a CXL memory
expander. You post a job over AHB-Lite, the engine copies 4 KB pages between
DDR frames through four channel slices, and a redirect pipeline rewrites the
address of every CXL.mem M2S Req and RwD header so that host accesses made
during the job reach the current copy of each 64-byte line. The block is one
flat level, ``sorrento_ce``, in ASAP7 at 1.4 GHz, with 14 move trackers,
about 100,000 cells and 20 SRAM macros. It is signed off in the modes
``func``, ``shift`` and
``capture``.

The ports, registers and commands are given in *Sorrento-CE interface*, which
is the contract that the testbench and the reference model are written from.
This document explains the design behind it and derives its sizes and margins.

Jobs
----

A job is 512 source frames F[j], an aligned 2 MB target T and one free frame
Z. Subpage j belongs in slot j of the target, which is frame T + j. Device
physical addresses are 40 bits, so a frame number is DPA[39:12] (28 bits) and
a line is DPA[11:6]. Up to four jobs run at once, each in its own job slot.

You open a job with its target and free frame, give the 512 sources and start
it. The walker then orders the page moves, the move-tracker bank holds each
move in flight, and the job becomes DONE when the walk has finished and the
job's last tracker has been released. You then read each displaced occupant's
new frame from the location table, remap your page tables and release the
job. The frame left free at the end is reported in the job's status.

The host's view
---------------

While a job is active, the host reaches the job's pages only through a 16 MB
alias window. You set its base (DPA[39:24]) and enable with the WINDOW
command. A window address decodes as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Field
     - DPA bits
     - Meaning
   * - job
     - 23:22
     - job slot 0 to 3
   * - kind
     - 21
     - 0 for subpage j, 1 for the occupant displaced from slot s
   * - slot
     - 20:12
     - j or s
   * - line
     - 11:6
     - line of the page

The page id is {job, kind, slot} (12 bits). The pair {kind, slot} indexes the
job's 1,024-entry location table directly, so no search by frame number is
needed. The answer is {frame, DPA[11:0]}, where frame is the table entry,
unless a tracker holds the page and the line's written bit is set, in which
case it is the tracker's destination frame. A header outside the window passes
unchanged. A window header for a job that is FREE, LOADING or ABORTED passes
unchanged with its error flag set.

A page has one id. When the occupant of slot s is itself subpage j of the job,
it is held under its kind-0 id {job, 0, j}, and a header with the kind-1 id
{job, 1, s} misses the page's tracker. Firmware must therefore reach such a
page with its kind-0 id, and *Sorrento-CE interface* forbids the other one.

Accesses that name a job's frames directly, rather than through the window,
are not redirected. Firmware must keep the host away from T, Z and every F[j]
except through the window while the job is LOADING, ACTIVE or ABORTED.

Move protocol
-------------

Channels interleave at 256 bytes on DPA[9:8]. Slice c therefore copies the 16
lines L with L[3:2] = c of every page inside its own channel, and a move never
carries data between slices. A move X to Y holds a tracker from allocation to
its last write acknowledge. For each of the 64 lines the tracker keeps a
written bit, which means that a clean copy of the line has been accepted at Y
by the channel port, and a dirty bit, which means that the host wrote the line
at X after the engine last claimed it.

The protocol rests on two properties of the system, which *Sorrento-CE
interface* states as integration requirements. The DDR controller serves
accesses to one line in the order it accepts them, across its host and engine
ports. A rewritten host access is accepted within G = 32 mclk cycles of
leaving the redirect pipeline, counted from the hclk edge of its answer. D is
the number of mclk edges from the earliest
pipeline stage that reads tracker state to the hclk output register. The
tracker page match is registered at E8, the line bits are sampled at E9 and
the output register loads at E10 (see Redirect pipeline), so D = 3. A header
that reads tracker state just before an update can still be accepted by the
controller G + D = 35 cycles after that update (``AGE_CYCLES``), and every
engine wait below must be at least that long. The message model checks the
boundary exactly. A host access sampled at edge e is accepted no later than
e + G + D - 1, and an engine access that waits G + D after e is accepted no
earlier than e + G + D.

1. A header for a line whose written bit is clear goes to X, and otherwise
   to Y.
2. A move makes its first read at least G + D cycles after its tracker is
   allocated. Every host write to the page that missed the new tracker has
   then reached the controller.
3. An RwD for a line whose written bit is clear goes to X and sets the dirty
   bit. If the line's data has already left staging when the mark arrives, that
   write does not count, and the slice sets the written bit at the write's
   acceptance only when no such mark arrived. The bank passes every mark to the
   line's slice, which drops the staged data of a dirty line without writing
   it, and the line is read again at least G + D cycles after the header.
   A full-line RwD (not a partial one) to a dirty line goes to Y instead and
   sets the written bit, provided that the move that empties Y has finished
   that line and the slice has no read, staged data or port write outstanding
   on it. Otherwise it goes to X and the line stays dirty. This exception
   completes a line with at most one re-read only when the host writes the
   full line more often than every 64 cycles. A slower or partial writer can
   starve the line, and the only defence is the re-read count of each job,
   which raises an interrupt at a limit that you set.
4. A move writes line L of Y only after the move that empties Y has set its
   written bit for L at least G + D cycles earlier, so that host reads routed
   to the old content have reached the controller. A cycle inside the target
   can leave two held moves with the same X, so the move that empties Y is
   the one whose X has not been filled again since. Moves along one chain
   therefore overlap line by line rather than page by page. A move must also
   read line L of X only after the move that fills X has set its written bit
   for L. Rule 6 makes this hold without a check, because no live move fills
   a frame that another live move reads, and the RTL keeps the tracker's
   ``xfull`` vector at all ones.
5. When all 64 lines are written, the location entry is switched to Y in both
   table copies. The tracker stays valid until at least G + D cycles after its
   last written bit, until 8 cycles after both table copies are written, and
   until all its write acknowledges have arrived. The pipeline model shows
   that the drain must be at least the query edge minus the table-read edge
   minus 2, and a drain of 3 fails.
6. A page is held by at most one tracker. The second move of a page that
   passes through the hole (a cycle inside the target) is allocated only after
   the first move's tracker is released. The message model shows that the
   table switch is too early, since the page is then held by two trackers.

The waits on written bits are exact. Each slice keeps a delay line of 34
stages for the writes it has accepted, and the RwD lane keeps one for its
Y-exception writes. The last stage sets the tracker's aged bit and the
successor's ``yfree`` bit for the line exactly 35 cycles after the written bit
was set. Rule 4's wait lies on the job's critical path (see Throughput), which
is why it gets this precision. The young mark of rule 2 and the dirty recency
of rule 3 use an aging sweep of the tracker bank instead, with a period of
max(35, NTRK) = 35 cycles, so those waits last between 35 and 70 cycles. They
overlap the traffic of other moves.

Each active job keeps one tracker in reserve. Job j may allocate only while
the free trackers outnumber the other ACTIVE jobs that hold none, so a stalled
job cannot take every tracker from the others.

The protocol is model-checked. The message model has two lines, three frames
(T + a, T + b and Z) and the three moves of a cycle inside the target. It
checks that a page is held by at most one tracker, that a read returns the
latest write, that older data never overwrites the current copy, that the
table holds the latest data at rest, and that the job and the recovery
complete. The pipeline model follows the redirect and the table slots cycle by
cycle. You run both with ``make model`` (about 3.5 minutes), and
``make model-faults`` shows that each broken variant of the protocol fails.
The results are listed in *Sorrento-CE design review*.

The models leave out write acknowledges, beats, other jobs and the tracker
reserve, the latency of the aging sweep, and more than one host line per run.
The walker order is fixed, and the header lookup is atomic in the message
model. The pipeline model has one line per page, RwDs for one page only and
no resets. These are left to the testbench.

Walker order
------------

The walker keeps a context for each ACTIVE job and serves the jobs
round-robin. It allocates moves in dependency order, so the move that empties
a frame is allocated before the move that fills it.

It first follows the chains that start at foreign slots. Slot s is foreign
when its occupant T + s is not one of the job's subpages, which the job's
inverse map shows. The walker moves the occupant into the current hole and
then moves subpage s from F[s] into T + s. If F[s] lies inside the target, the
slot it vacated is filled next through the inverse map, and so on until a
source outside the target is vacated. That frame becomes the hole. Subpages
already in place cost nothing.

Cycles that lie wholly inside the target come next. For each cycle the walker
parks the content of its first slot in the hole, fills the slots along the
cycle, and leaves the last vacated slot open as the next cycle's hole. When
every cycle is open, the walker closes them in reverse order. Closing a cycle
moves its parked page home into the slot that was left open for it, which
frees the previous cycle's open slot, where that page was parked. The hole at
the start of the cycles is the job's leftover free frame. The link back to the
previous cycle is kept in the inverse-map entry of the slot just handled, with
the previous parked slot in bits [8:0] and a first-cycle flag in bit [9]. An
inverse-map read returns the row neighbour (slot XOR 1) as well.

A cycle of k slots costs k + 1 moves where k foreign slots would cost 2k, so
a job never takes more than 1,024 moves. Closing each cycle at once would
make every cycle wait on rule 6 for its first move's release, which comes
after the last acknowledge. With the latency run's 250 ns read and 1.15 us
acknowledge, each two-page cycle would then take at least 2,024 mclk cycles,
and a job of 256 of them about 518,000. In reverse order each closing move finds its first
move switched long before, and only the turn from opening to closing waits
once for one tracker's life.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 46 18

   * - Module
     - Clock
     - Contents
     - Cells (estimate)
   * - ``tracker_bank``
     - mclk
     - NTRK trackers (page id, source and destination frames, 64 written and
       64 dirty bits and their aging), aging delay lines, two match ports,
       slice update ports
     - 30,000 at 32 (measured about 2,800 a tracker)
   * - ``chan_slice`` (x4)
     - mclk
     - command sequencer, read-ahead within staging space, staging pair,
       write-data path, tags
     - 6,000 each
   * - ``redirect`` (two lanes)
     - hclk ends, mclk core
     - window decode, table read, tracker match, line select, rewrite
     - 3,000 a lane
   * - ``walker``
     - mclk
     - chain and cycle following, move issue
     - 4,000
   * - ``job_ctrl``
     - mclk
     - four job slots, table loader, table and inverse-map access slots,
       command executor
     - 6,000
   * - ``ahb_regs``
     - fclk
     - AHB-Lite slave, registers, interrupt, crossings to mclk
     - 4,000
   * - ``clock_ctrl`` (x2), ``scan_clock_mux``
     - root
     - pulse gate and glitch-free mux, fclk scan mux
     - 300

The estimates above add up to about 74,000 cells at 32 trackers, with about
940 cells a tracker. The first synthesis (see the record *First synthesis at
full size*) measured 2,700 to 2,800 cells a tracker, three times the estimate,
and 85,400 cells at NTRK = 14, which is the value nearest the planned 85,000.
NTRK is therefore 14. Later timing work grew the block to about 98,000 to
100,000 cells at the same NTRK, through the registered interface between the
slices and the tracker bank and the exact aging delay lines, and the planned
size is corrected here to that figure. No logic was added to reach it.
Sign-off fits about 110,000 cells on this machine.

Every signal from a slice to the tracker bank is registered at the bank's
inputs, and every result comes from a bank register. A claim is granted and a
write acceptance is answered 2 cycles after the request, and a query result
arrives 2 cycles after the query.

SRAMs, clock gates and synchronizers sit behind the wrappers
``sram_256x128``, ``sram_256x32``, ``clock_gate`` and ``sync_2ff``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 10 30 22

   * - Group
     - Macro
     - Count
     - Organization
     - Access
   * - Location tables
     - ``fakeram_256x128``
     - 8
     - one per job and header lane, four 32-bit entries a row, row
       {kind, slot}[9:2]
     - header read slot and update slot in each hclk cycle
   * - Inverse maps
     - ``fakeram7_256x32``
     - 4
     - one per job, two 16-bit slot entries a row, both returned on a read
     - update slots (walker and loader)
   * - Staging buffers
     - ``fakeram_256x128``
     - 8
     - a pair a slice, used as one 256-entry by 256-bit store
     - one access a cycle

A table entry is {valid, three reserved bits, frame}. The Req lane reads the
first copy of the addressed job's table and the RwD lane the second. Both
copies are written in the same update slot, so they never differ at a header
read. Neither macro has a write mask, so an entry update is a read-modify-write
that reads only the Req copy and writes both copies in one write slot. It
takes two update slots, one update every four mclk cycles, and no update reads
in the write slot of the one before it.

A slice's staging pair holds 256 beats, which is eight blocks of 16 lines and
two beats. One block holds one move's share of a page in that slice, so a
slice can stage eight moves at once.

Both macros have only a typical timing view. They carry a 10% derate, and every
figure here that rests on them (the 240 ps clock-to-output used for pipelining,
the macro clock pins' share of the insertion budget and the macro power) is an
estimate.

Redirect pipeline
-----------------

A header is taken on hclk, looked up in the mclk core and driven out on hclk
exactly 5 hclk cycles later, inside the 6-cycle slot that the CXL controller's
pipeline fixes. The edges below are mclk edges, with E0 the hclk edge that
takes the header, so hclk edges are the even ones. The signal ``hphase`` marks
the mclk cycles that start at an hclk edge. Those cycles are the header read
slots and the others are update slots.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - E0
     - hclk input register takes the header, which then moves on hclk
       registers at E2, E4, E6 and E8
   * - E5
     - window decode registered
   * - E7
     - job state checked, the lane's table SRAMs read in the slot that ends
       at E7
   * - E8
     - table entry captured, tracker page match registered
   * - E9
     - line bits sampled in the cycle that ends at E9, result registered, RwD
       updates committed for a header that will be answered normally
   * - E10
     - hclk output register loads the answer

The header's own address travels on hclk registers beside the core, so the
slot is answered even while the core is in reset. The table is read one edge
before the tracker page match, so a tracker that stays valid for 8 cycles
after both table copies are written (rule 5) is still found by every header
that read the old entry. A header that reads a row between the two slots of a
read-modify-write also gets the old entry, which is why the drain counts from
the write slot.

A tracker allocated at an edge up to E7 is matched by the header taken at E0.
Line bits are sampled in the last mclk stage, so a line update committed at
any edge up to E8 is seen, and an RwD's own update at E9 is seen by the next
header on either lane (taken at E2). Both lanes match against every tracker
in the same cycle, and only
the RwD lane updates tracker state.

Throughput
----------

Each page move costs every slice 32 read beats into staging and 32 write beats
out of it. The staging pair takes one access a cycle, so the floor is 64 mclk
cycles a move. A job of 1,024 moves takes at least 65,536 cycles, which leaves
about 460 cycles for the ramp within the 66,000-cycle target. The first writes
wait for the first reads, so the ramp grows with the read latency, and the
target holds with every read taking the same time, of up to 170 cycles
(*Sorrento-CE interface*, section Throughput). The bench workload is one full
job with unstalled ports at a short fixed latency (16 cycles), and it prints
``FIGURE assembly_cycles N`` from the START command's edge to the done flag.

With one hole, every move fills the frame that the move before it emptied, so
the whole job is one chain and the wait of rule 4 sits between every two
moves. A move's line L is accepted at Y no sooner than 35 cycles after the
predecessor's written bit for L, plus the slice's own time from the end of the
wait to the port's acceptance, which is why the rule 4 wait is exact rather
than swept. With 35 cycles of aging and 47 cycles in the slice a step took 82
cycles and a job 84,400. The slice now takes a line for writing within a few
cycles of its free bit, lets a ready write pass a read and paces its reads, so
a move takes 64 cycles and the workload run measures 65,735 cycles a job (run rel12,
*Sign-off runs*).

Staging, not the trackers, bounds the read latency that full rate can hide. A
read is issued only into reserved staging space, which is free again when the
write data leaves. At one move every 64 cycles, the eight blocks of a slice
cover 512 cycles, and a block is held for about 64 cycles of its own traffic
plus the read latency. Full rate therefore needs every read to take the same
time, of at most about 448 cycles (320 ns), and the interface sets the bound at
about 300 ns to leave room for queueing. At full rate the staging pair is busy
in every cycle, so a latency that varies from read to read, which leaves it
idle in some cycles, lowers the rate. The rest of the latency goes on the write
acknowledge, where only trackers are held. The frozen slice held full rate only up to
about 100 cycles of read latency, because its read pacing left the staging pair idle
while reads caught up with the writes. The slice now paces its reads by credit, four
cycles a read while writes are pending, and a read whose credit is due goes ahead of a
ready write. The bench run ratelat holds the steady rate at a fixed read latency of 420
cycles, without host writes, to at most 65 cycles a move: the slice gives 64.59, where the frozen
slice gave 80.29 (*Workload assembly time*, section Read latency and full rate). The
interface gives the rate against a fixed read latency, with and without host re-reads,
and with a latency that varies from read to read.

A tracker is held for 35 to 70 cycles before its first read, then the read
latency, about 64 cycles of transfer and the acknowledge latency. With the
latency run's 250 ns (350 cycles) and 1.15 us (1,611 cycles) that is about
2,100 cycles, so NTRK trackers sustain one move every max(64, 2,100 / NTRK)
cycles, about 150 cycles a move at NTRK = 14 (an estimate). The latency run
prints the steady cycles per move.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 35 35

   * - Clock
     - Period
     - Source
     - Domain
   * - mclk
     - 714 ps (1.4 GHz)
     - DDR PLL, through clock controller A
     - trackers, walker, slices, tables, redirect core
   * - hclk
     - 1,428 ps
     - the same PLL, rising edges aligned with mclk, through controller B
     - header input and output registers
   * - fclk
     - 2,500 ps
     - fabric, asynchronous
     - AHB-Lite slave and registers
   * - tclk
     - 10 ns
     - chip test controller
     - every register in ``shift``, the fclk domain in ``capture``

mclk and hclk are related (2:1, same phase) and are timed together in
``func`` and ``capture``. Paths between fclk and either of them pass through
two-flop synchronizers or the four-phase command handshake. They are bounded
with ``set_max_delay`` and ``set_false_path -hold`` written between registers,
each with its reason. In ``shift`` every domain runs on tclk, so the dropped
hold checks lie inside one clock. They are safe because every endpoint then
loads its scan input, or is a synchronizer first stage that feeds only such
endpoints, which ``make check-shift-exceptions`` checks on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - mclk, hclk, fclk
   * - ``shift``
     - 1
     - 1
     - tclk through every root
   * - ``capture``
     - 1
     - 0
     - mclk and hclk through their controllers' pulse gates, tclk on the fclk
       domain

The port budgets are taken from the mean clock arrival at the port registers.
After the external delay and the setup uncertainty, a channel port leaves
714 - 290 - 20 = 404 ps inside the block, a header port 1,428 - 640 - 30 =
758 ps and an AHB-Lite port 2,500 - 1,250 - 75 = 1,175 ps. Channel outputs come
straight from registers for this reason.

Clock controllers
-----------------

Each on-chip clock controller sits at its clock root. Its glitch-free mux
selects, on ``test_mode`` alone, between the free-running functional clock and
the test clock, so it switches only at test entry and exit while both inputs
run. The test clock is ``tclk AND scan_en``, ORed with the functional clock
through a pulse gate. ``scan_en`` changes only while tclk is low and the pulse
gate is shut, so the OR needs no further protection. The pulse gate's test
enable is tied low. The fclk root has a scan clock mux selected by
``test_mode``, built from an inverter and an AO22 because the kit has no mux
cell.

In ``capture``, a rising edge on the controller's trigger (``test_trig_a`` for
mclk, ``test_trig_b`` for hclk, asynchronous) is synchronized into its own
clock and opens the pulse gate for exactly two pulses, one to launch and one
to capture. Triggers in ``shift`` are ignored, and the two domains capture in
separate patterns. Capture, in which a trigger counts, is ``test_mode`` high,
``test_mode`` synchronized and delayed one more cycle high, and ``scan_en``
synchronized low, so that ``test_mode`` and ``scan_en`` rising together never
read as capture whichever way their first stages resolve, and capture ends as
soon as ``test_mode`` falls. Each mode's SDC makes one path through each root live by
case analysis on the mode pins and on the mux's enable registers.

The mux enables are non-scan flip-flops with asynchronous reset
(``DFFASRHQNx1``), the only asynchronous resets in the block. They run on the
falling edge of their clock, through the inverters ``u_func_inv`` and
``u_test_inv``. After the tree is built, each inverter takes its clock from the
same net as the AND gate that its enable drives, so that the enable changes
while that gate's clock is low; the tree builder had balanced them against the
registers with a chain of buffers, which let a runt pulse through at test entry. In ``func`` the mux's test input is constantly low, so a
test-side enable that powers up at 1 would get no edge to clear it and would
keep the functional clock off for good. The test-side enable is therefore
cleared asynchronously whenever ``test_mode`` is low and either ``por_n`` or
``scan_en`` is low, which holds throughout ``func``. The functional side then
turns on after two edges of its free-running clock. From release 1.1 the
functional-side enable is also forced on asynchronously while ``por_n`` and
``test_mode`` are both low (``u_func_clear``, an OR of the two), so a
functional enable that powers up off no longer starts the gated clock two
cycles late. Both sides are then forced at once, only during the power-on
reset, and in test mode the gate's output is high, so the mux switches as
before at test entry and exit. The controllers' trigger synchronizers, pulse
counters and mux enables are not scanned.

Resets
------

The block has four reset inputs, asserted asynchronously and synchronized by
two flip-flops in each clock that they reach. Flip-flops use synchronous
reset, since ASAP7 scan flops have no asynchronous reset.

``por_n`` is the power-on reset. It clears every register of every domain,
including the tracker valid bits, the job states and the channel epoch, and
outside test mode it clears the controllers' test-side enables and sets their
functional-side enables asynchronously. It must be asserted
at power-up before anything else is used, with the clocks running. SRAM
contents are not cleared. No other input can tell a power-up from a later
reset that must keep state, which is why the power-on reset is a separate pin.

``mrst_n`` resets the mclk domain's sequencing and keeps its state. The units
act on local registered copies of the stop and clear signals, one cycle after
the synchronizer. The walker, the slices (staging, block bindings and queues),
the redirect core and the command handshake are cleared, and the channel
epoch toggles, so responses tagged before the reset are dropped. A slice whose
epoch returns to a value with commands still unanswered sends nothing until
they have been answered and dropped. The trackers, the job parameters, the
tables and the inverse maps are frozen. Valid trackers are marked aborted, and
jobs in LOADING or ACTIVE go to ABORTED. ``hdr_ready`` falls, and headers
already taken are answered in their slots, unchanged with the error flag set.
After the reset every window header for an aborted job passes with its error
flag set until you give REPAIRED or RELEASE, and the frozen trackers are used
only by the recovery commands. A reset that cleared the trackers would leave
tables pointing at frames that half-finished moves had overwritten, and a
redirect that kept answering from the frozen state would let a host write land
on a copy that the recovery later overwrites.

``hrst_n`` empties the header lanes and ``frst_n`` resets the AHB-Lite slave
and its registers. A header queries the trackers only when its answer will be
given normally, so the lanes and the tracker bank also read the reset
synchronizers a cycle ahead of the registered stop. Neither touches the mclk state. Their effects on the ports
are given in *Sorrento-CE interface*, section Resets.

Every reset must be held low for at least 64 mclk cycles (45.7 ns). The
length covers, in series, the work that a reset must finish before the domain
leaves it.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Item
     - Worst case
     - mclk cycles
   * - Reset synchronizer in the slowest clock (fclk), two stages and the
       edge of arrival
     - 3 fclk
     - 10.5
   * - Header drain, every header taken before the reset answered in its
       slot
     - 5 hclk
     - 10
   * - Four-phase command handshake back to idle, two crossings into fclk and
       two into mclk at 3 cycles of the receiving clock each
     - 6 fclk + 6 mclk
     - 27
   * - Sum
     -
     - 47.5
   * - Minimum length
     -
     - 64

The length also covers the second beat of an engine write whose first beat
the port accepted before the reset. The slice still sends that beat during the
reset and then sends nothing. The controller accepts it within G = 32 cycles
of the first, so no half-accepted write remains when the domain leaves
reset.

Test
----

The block is full scan with 16 chains, and each chain stays in one clock
domain, so no chain needs a lockup latch. Scan flops replace every flip-flop
after the floorplan, and the chains are stitched by location after the first
global placement. In ``shift`` the scan ports are budgeted 4.0 ns each way,
40% of the tclk period, which is a project choice. No chain ends on
the first stage of a synchronizer. Clock gates are the kit's ICG with the test
enable tied to ``scan_en``, except the controllers' pulse gates.

A testbench of each controller probes the root clock across shift, capture and
shift again, and must show exactly two pulses per trigger and none during
shift. It starts one power-up with the test-side enable at 1. It runs on the
RTL and on the routed netlist. A scan shift simulation flushes a pattern
through every chain of the routed netlist.

Floorplan
---------

The outline is an L whose northeast quarter is a notch for the neighbouring
media-management processor. The bounding box is derived from the south macro
row. The row holds twelve upright ``fakeram_256x128`` (16.72 um by 84 um), the
four RwD tables at the west end and then the four staging pairs in channel
order. Each pair is mirrored so that its pin edges face each other across a
10 um channel, above its slice's port logic.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Quantity
     - Derivation
     - Value
   * - Macro row width
     - 12 x 16.72 + 6 x 10 um
     - 261 um
   * - Slack in the row (RwD lane strip and back-to-back edges)
     -
     - 35 um
   * - Bounding box width
     -
     - 296 um
   * - Cell area (plan estimate at 85,000 cells)
     -
     - 11,500 um2
   * - Macro area
     - 16 x 1,404 + 4 x 351 um2
     - 23,900 um2
   * - L area needed at 63%
     - 35,400 / 0.63
     - 56,200 um2
   * - Box height for that area
     - 56,200 / (0.75 x 296)
     - 253 um
   * - Box height drawn
     -
     - 257 um
   * - L area drawn
     - 0.75 x 296 x 257
     - 57,050 um2

The drawn height rounds each arm to 128.5 um and gives 62% at the estimated
cell area, which is 63% with 12,000 um2 of cells. The layout bring-up sized the
L from the netlist's cell area instead, and at the frozen RTL (101,664 cells,
17,178 um2 of cells with their scan flops) drew a box of 297.216 by 293.76 um,
an L of 65,483 um2 that was 62.7% used at the start. That box is the final
outline, fixed at RTL freeze: a netlist change moves the utilization, not the
outline. The die is 87,310 um2 of the bounding box, under the goal of
87,320 um2. The floorplan and scan check holds the starting utilization to
within 2 points of 63%, and the placed utilization of the L to 50 to 75%.

The south arm holds, from the south edge up, a strip of about 20 um for the
four slices' port logic, the 84 um macro row, and a band of about 24 um that
joins the hub. Of the row's 35 um of slack, about 15 um is a strip at the west
edge for the RwD lane and the rest spaces the five places where pairs stand
back to back. The west arm holds the Req table group (two mirrored pairs,
87 um wide) behind a 15 um strip for the Req lane on the west edge, with the
inverse maps (two mirrored pairs of 27 um by 42 um, stacked) east of it. About
35 um is left under the north edge for the AHB slave and the test logic. The
tracker bank, walker and job control fill the hub at the inner corner, between
the row and the west arm, where both lanes and all four slices reach them.
Macro pin edges face logic, channels between facing pin edges are at least
10 um, and macros are only placed upright or mirrored, never turned.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Edge
     - Pins
     - Contents
   * - South (south arm)
     - 2,356
     - four channels of 589 pins (305 out, 284 in), each under its staging pair
   * - West (both arms)
     - 168
     - Req lane (83) on the west arm, RwD lane (84) and ``hdr_ready`` on the
       south arm, each beside its table group
   * - North of the west arm
     - 122
     - AHB-Lite (82), test (36), ``fclk``, ``tclk``, ``frst_n``, ``por_n``
   * - Notch's west edge, at the inner corner
     - 4
     - ``mclk``, ``hclk``, ``mrst_n``, ``hrst_n``
   * - East edges and the notch's south edge
     - 0
     -

A staging pair is 43.4 um wide, so a channel's 589 pins come to about 13.6 a
micron. As built, the south and north pins stand on M3 and M5 and the west and
notch pins on M4 and M6 (the abstract of the views; *Sorrento-CE integration
notes*, section Outline and pins).

Clock trees
-----------

The mclk and hclk ports and their controllers sit at the inner corner, the
centre of the L. The three far corners of the L are then each about 277 um of
wire away, where a root at the middle of the south edge would be 405 um from
the northwest corner. Each tree must reach every register and macro clock pin
within 380 ps of its port with at most 60 ps of skew, in ``func`` and
``capture``, at both corners.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the tree (SS)
     - Budget
   * - Controller (pulse gate and glitch-free mux)
     - 70 ps
   * - Trunk from the inner corner
     - 110 ps
   * - Branches and clock gates
     - 160 ps
   * - Margin
     - 40 ps
   * - Limit
     - 380 ps

The 5% late derate on the 340 ps of delay takes 17 ps of the margin, which
leaves 23 ps. To stay within the budget, the controllers and trunks are SLVT,
and the trunks run on M5 to M7 with double spacing. The SRAM clock pins hang
on the register tree rather than on a separate macro tree, which would spread
them from the registers by much more than the skew limit. The macro pins'
share of the tree rests on the typical-only SRAM model and is an estimate.

As built, the tree step detaches the 20 SRAM clock pins, builds both trees of
SLVT buffers (BUFx4 to BUFx12f, a BUFx16f root) to a 45 ps skew target, and then
gives each SRAM a leaf buffer of its own beside its clock pin, a copy of the
nearest register leaf driven from the same branch. Each controller's enable
inverters then take their clock from the net of the AND gate that their enable
drives (section Clock controllers). In run main9 (``make check-clock-tree``,
func) mclk reaches its sinks in 304.9 to 337.7 ps at SS and 191.2 to 212.1 ps at
FF, and hclk in 247.5 to 256.5 ps and 156.1 to 166.1 ps.

Power
-----

Sign-off measures power on the bench's workload test over its whole run (101,580 mclk
cycles: loading a job over AHB, the 2 MB assembly and the check), in functional mode at
the typical corner (0.7 V, 25 C), with the extracted parasitics of the routed block. The
figures below are from run main8.

.. list-table::
   :header-rows: 1
   :widths: 46 18 14 22

   * - Load
     - Each
     - Count
     - Total
   * - SRAMs, by their models (staging buffers, location tables, inverse maps)
     - 3.9 to 4.0 mW
     - 20
     - 78.9 mW
   * - SRAM estimates that sign-off adds to the models
     - 3.5 / 1.0 mW
     - 16 / 4
     - 60.0 mW
   * - Registers
     -
     - 27,621
     - 38.9 mW
   * - Clock trees and clock gates
     -
     - 1,539
     - 16.8 mW
   * - Logic, repair and port buffers
     -
     - 100,898
     - 7.9 mW
   * - Block
     -
     -
     - 202.4 mW

Clocks set the figure. Every SRAM clock pin hangs on the register tree and sees every
mclk edge, and the SRAM models charge 1.345 pJ for each edge whether or not the SRAM is
accessed, so an idle inverse map costs as much as a busy staging buffer. 19,715 registers
are clocked on every mclk cycle, and their clock pins and the trees take about 56 mW, while
the data, whose register outputs toggle 0.04 times a cycle, takes under 8 mW. Sign-off
adds the specification's per-SRAM estimates (``power.macro_mw``) to what the models
state, so 60 mW of the figure is the estimate counted on top of the models. The SRAM
figures rest on the typical-only models and are estimates. The plan's earlier estimate of
92 mW left out the models' per-edge energy and the register clocking. Over the L of
65,483 um2, 202.4 mW is about 3.1 W/mm2, or 289 mA at 0.7 V.

Signal routing uses M1 to M7, and M8 and M9 carry power. The grid uses the rails,
stacked vias and M8 and M9 straps 1.6 um wide at a 12 um pitch for each net. It is fed at
bump footprints of 16 um, 48 um apart both ways on each rail, each centred between two
M9 straps of its net, with VSS midway between VDD in x: 27 bumps and 162 feed points for
each rail over the L. Sign-off takes these points as its power sources. Static drop must
stay within 2.5% on each rail. Run main8 reads 2.45% on VDD and 1.46% on VSS, the worst
VDD point being an SRAM's clock buffer among the inverse maps. A lattice that ignored the
straps left most VSS bumps on one strap and dropped 3.6% on VSS.

Sign-off
--------

The one level, ``sorrento_ce``, has a sign-off configuration that includes
the specification's limits and the bump feed points as power sources. Setup
is signed off at SS with maximum RC and hold at SS and FF, in all three modes, with 5% OCV. The setup
uncertainty is 20 ps on mclk, 30 ps on hclk, 75 ps on fclk and 300 ps on tclk,
and the hold uncertainty is 8 ps. The project's own scripts
measure what the sign-off command does not: the utilization of the L, the
insertion delay and skew of mclk and hclk, the SLVT share (at most 28% of
cells), pin sides and macro orientation, the scan chains and routing layers,
the shift-mode hold exceptions, and the controllers' pulses. Until the block signs off, every miss stands in
``signoff/pending`` with its figure.
