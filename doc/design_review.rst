Sorrento-CE design review
=========================

The plan was reviewed against the requirements before any design work, in
three passes that each looked for one kind of failure: ordinary operation,
limits and mode changes, and budgets. Each finding came with a concrete failing
case, and the plan was fixed before the RTL. The second review of the plan
worked five more cases through it, and they are listed after the first
fifteen. The fixes below are given as the RTL implements them, which in some
cases differs from the plan of the time.

The fifth column names what covers each case: a protocol model run of ``make
model`` or ``make model-faults``, a run of the top-level testbench by its
plusargs, a project check of the Makefile, or a check of the sign-off command.
The status gives only what a run record holds. Run rel1 (*Sign-off runs*,
section rel1) is release 1.0: ``make signoff`` and ``signoff run --release``
from a clean checkout of commit ``e428ba6``, and every check passed. Run rel11 is
release 1.1, the same layout with the ECO of the clock controllers' functional enable,
signed off the same way from commit ``8c9c74b`` (*Sign-off runs*, section rel11). Rel1's layout
is run main9's at every stage (main9 was built from a clean checkout of
``0623f60``, with the same RTL and flow), and its project checks, trigger
sequence and view tables came out equal to main9's, so where a status below
names main9 or mut4, rel1 repeated it. Sign-off's bench, coverage, gatesim and
mutants checks in rel1 ran the twelve bench runs of ``e428ba6``, whose ratelat
also floods jobs 0 to 2 and compares their re-read counts (commit
``10184d8``); its mutants check caught 30 of 30 and 20 of 20. The RTL is the
read-credit RTL with the re-read count (commit ``c1d3236``) and the clock
controllers' capture start (``af9dd76``), and the flow puts the controllers'
inverters on their AND gate's net (``c14413a``). The bench's model of the
set-reset flop was fixed in ``1e5f863`` after main9's mutants check stopped on
it (*Mutant runs*, section mut4). Setup and hold slacks come from run r4, a
slack-only run on an identical layout, and rel1 read the same (*Closure of the
read-credit RTL*, section r3b and the SRAM padding). Figures of earlier runs
(main8 and mut3, both of the read-credit RTL) are kept where no later record
gives them. The unit tests under ``tests/unit``
and the clock controller testbench on the RTL run in ``make test``, and no run
record gives their results.

.. list-table::
   :header-rows: 1
   :widths: 4 20 7 20 25 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - An RwD reaches a line whose copy has left staging but is not yet
       accepted. It goes to X, the stale copy is then accepted and sets the
       written bit, later Reqs read old data at Y, and the next move overwrites
       the new data at X.
     - high
     - The written bit means a clean copy is at Y. A dirty mark that arrives
       after the line's data left staging stops that write from counting.
     - Model runs messages-a and messages-b, and the variant
       messages-port-window. Bench runs ``+test=hazards`` and ``+test=hazards
       +seed=2 +boundary=100``, which aim host writes at lines held in stalled
       ports. The reference model checks every host read and partial write
       against the line's latest version (``check_read``) and every page at
       the end of the job (``check_layout``).
     - Both models pass, and messages-port-window fails (section Model
       results). Both bench runs pass in the bench and gatesim checks of
       main9.
   * - 2
     - Two subpages swapped inside the target. The move out of the hole reads
       it before the parking move has written it, and the parked page matches
       two trackers at once.
     - high
     - A page is held by one tracker, and its second move is allocated only
       after the first move is released (rule 6). No live move then fills a
       frame that another reads, so rule 4's read half needs no check.
     - Model runs messages-a and messages-b (the three moves of a cycle),
       with the variants messages-second-move-early and
       pipeline-second-move-early. Bench run ``+test=hazards``, whose job 1
       has cycles of 3 and 7 subpages inside the target. With every port
       held, each tracker must name the job of the page it holds, and at the
       end no two pages may share a frame.
     - The models pass, and both variants fail (section Model results). The
       bench run passes in main9.
   * - 3
     - A tracker allocated at the edge where a header samples tracker state is
       missed. The header may be accepted at edge 42 while the move's first
       read goes out at 41 and copies the old line.
     - high
     - Every engine wait is at least G + D = 35, with D = 3 the edges from the
       tracker page match to the output register. Rule 4's wait is exact, and
       the swept waits last 35 to 70 cycles.
     - Model runs messages-a, messages-b and pipeline, with the variant
       messages-short-aging. Bench run ``+test=hazards +seed=2 +boundary=100``
       puts every host access at the far end of its 32-cycle window (30% of
       them in ``+test=hazards``), where the reference model checks the data.
       ``tests/unit/tracker_bank_tb.sv``: a young tracker refuses claims for
       the aging time.
     - The models pass, and messages-short-aging fails (section Model
       results). Both hazards runs pass in main9.
   * - 4
     - Staging, not the trackers, bounds the hidden latency. With 0.7 us of
       read latency a slice moves one page every 126 cycles or so, whatever
       NTRK is.
     - medium
     - Full rate needs every read to take the same latency, of at most 300 ns
       (420 cycles): an integration requirement. The latency run splits 1.4 us
       into 250 ns of read and 1.15 us to the acknowledge.
     - Bench run ``+test=latency``, which fails when its job takes longer than
       NTRK trackers allow at 1.4 us. Bench run ``+test=ratelat``, which fails
       above 65 cycles a move at a fixed read latency of 420 cycles without
       host writes.
     - Both runs pass in main9. The latency job took 50,448 cycles in main8.
       On the read-credit RTL the run ratelat gave 64.59 cycles a move, and
       the slice of the frozen RTL fails it with 80.29 (*Workload assembly
       time*, section Bench run ratelat).
   * - 5
     - A single-port table macro cannot read and write an entry in one update
       slot.
     - medium
     - An update reads the Req copy in one slot and writes both copies in a
       later write slot, one update every 4 cycles, and no update reads in
       the previous one's write slot. The drain of 8 cycles counts from the
       write.
     - Model run pipeline, with the variants pipeline-rmw-one-slot and
       pipeline-short-drain. In every bench run, each rewritten header must
       name a frame of its job, and the reference model checks the data
       there. ``tests/unit/job_ctrl_tb.sv``: table switches, one against a
       walker read.
     - The model passes, and a read in the previous write slot and a drain of
       3 both fail (section Model results). Every bench run passes in main9.
   * - 6
     - The glitch-free mux, fed from the pulse gate, cannot switch between
       shift and capture. The tree gets no capture pulse, and back in shift
       15 of 16 chains cannot shift.
     - high
     - The mux selects on ``test_mode`` alone between the free-running clock
       and ``tclk AND scan_en`` ORed with the pulse-gated clock. The pulse
       gate's test enable is tied low.
     - ``tests/clock_ctrl_tb.sv`` on the RTL: shift, capture, shift again,
       capture again, and back to func from shift and from capture, with two
       root pulses for each trigger, the roots following tclk in shift and
       no short phase. ``make check-clock-ctrl-netlist``: the same on the
       routed netlist without delays. ``make trigger-sequence``: the routed
       netlist with the layout's delays at SS and FF, over a phase sweep,
       back-to-back triggers and changes of ``scan_en`` and ``test_mode``.
     - ``make check-clock-ctrl-netlist`` passes on main9. ``make
       trigger-sequence`` passes on main9 at SS and FF with no failure, with
       161 of 161 pair windows for controller A and 304 of 304 for B at each
       corner, and the 12 windows of test entry pass (*Capture trigger
       sequence with layout delays*, section Run trigger_main9). On main7
       and main8 it failed with a runt pulse on controller A at test entry at
       SS, and a pair in shift for a trigger at test entry at both corners,
       which commits ``af9dd76`` and ``c14413a`` fix.
   * - 7
     - An mclk reset drops up to 10 headers in flight, ``hdr_ready`` stays
       high during an hclk reset, and on a joint release ``hdr_ready`` rises
       before the input registers leave reset.
     - high
     - ``hdr_ready`` comes from an hclk register that falls on either reset,
       headers in flight are answered unchanged with the error flag, and each
       reset has a minimum length.
     - Bench runs ``+test=resets`` (hclk, fclk and power-on resets in
       mid-job), ``+test=mrst`` and ``+test=sweep +verilator+rand+reset+2
       +verilator+seed+7`` (each reset and their joint releases at minimum
       length, over every offset after a command crosses). Headers held
       through a reset must be taken when ``hdr_ready`` rises, and the header
       driver fails ``hdr_ready`` high more than 3 hclk cycles into a reset
       or within 2 of its release, and any answer not 5 hclk cycles after
       its header. ``make check-xprop``: no unknown control output after
       reset.
     - The three runs pass in the bench and gatesim checks of main9. ``make
       check-xprop`` passes on main9.
   * - 8
     - An mclk reset in mid-job clears the trackers, and about 32 pages are
       left with table entries that name frames already overwritten.
     - high
     - The reset freezes trackers and tables and marks moves aborted.
       Firmware completes the moves in allocation order, or rolls them back
       in reverse order.
     - Model runs messages-a and messages-b (recovery), with the variant
       messages-recovery-order. Bench runs ``+test=mrst`` and ``+test=mrst
       +seed=3 +rollback``: every frozen tracker of the job must read
       aborted, the moves must have a recovery order, and each page is
       checked after REPAIRED. ``tests/unit/tracker_bank_tb.sv``: an engine
       stop freezes the trackers and marks them aborted.
     - The models pass, and recovery in any order fails (section Model
       results). Both bench runs pass in main9.
   * - 9
     - A line that the host writes more often than every 0.73 us never
       finishes copying, and its stalled job takes all the trackers.
     - high
     - A full-line write to a dirty line goes to Y when the line at Y is free,
       re-reads are counted with an interrupt at a limit, and each active job
       keeps one tracker in reserve.
     - Model runs messages-hot, messages-hot-no-exception and
       messages-slow-hot-writer. Bench run ``+test=hazards``: a partial hot
       line stalls job 0, a full hot line of job 2 must finish, no job may
       hold more trackers than the reserve allows, and re-reads must raise
       the interrupt at a limit of 4. Bench run ``+test=rewrite +verilator+rand+reset+0``:
       full-line writes to moving lines with few trackers free. Bench run
       ``+test=ratelat``: partial writes take job 3's count to 65,535, and
       the count must never fall, stay within 64 of the lines read again
       below 65,535, hold there, raise the interrupt at a limit of 65,535, and raise it
       again when the limit is given at the stopped count. Jobs 0 to 2 then
       each run a small plain job flooded to 200 re-reads, and each count
       must equal the lines read again.
     - messages-hot passes, and both variants fail (section Model results).
       A slower full-line writer or a partial writer can still starve a
       line, and the interrupt is the only defence. The three bench runs pass
       in the bench and gatesim checks of main9, whose RTL has the re-read
       count of ``c1d3236``. The run ratelat of ``0951327`` failed on the
       read-credit RTL in four states, with 1,453 re-reads counted against
       1,524 (commit ``0951327``). The floods of jobs 0 to 2 (``10184d8``)
       pass in the bench, gatesim and mutants checks of rel1.
   * - 10
     - The capture SDC's ``tclk`` for the fclk domain, stopped only at the mux
       select, reaches both trees, and mclk to tclk paths get a 4 ps window.
     - medium
     - Case values sit on the mode pins and the mux enable registers, and
       crossing bounds are written between registers.
     - Sign-off's clocks, sdc, constrained and exceptions checks on the
       routed block in func, shift and capture. ``make
       check-shift-exceptions``: every endpoint of the shift-mode hold false
       paths loads its scan input in shift.
     - All four checks passed in main8 in every mode; in main9 the run was stopped
       before they reported (*Sign-off runs*, section main9). ``make
       check-shift-exceptions`` passes on main9 with 470
       endpoints, 458 scan inputs and 12 synchronizer first stages.
   * - 11
     - From a root at the middle of the south edge the far sinks are about
       400 um away, and the tree comes to 406 ps, 427 ps with the late derate,
       against 380 ps.
     - medium
     - Ports and controllers at the inner corner, an SS budget of 70 + 110 +
       160 + 40 ps, SLVT controllers and trunks, SRAM clock pins on the
       register tree.
     - ``make check-clock-tree``: insertion from the port of at most 380 ps
       and skew of at most 60 ps, in func and capture at SS and FF.
       Sign-off's clocks and slack checks.
     - ``make check-clock-tree`` passes on main9. In func mclk reaches its
       sinks in 304.9 to 337.7 ps at SS and 191.2 to 212.1 ps at FF, and
       hclk in 247.5 to 256.5 ps and 156.1 to 166.1 ps. The clocks and slack
       checks pass in main9 (*Sign-off runs*, section main9), with setup
       +40.8 ps and hold +9.8 ps as the worst over all modes and corners in
       run r4.
   * - 12
     - Twelve macros and six channels take 261 um of a 276 um box, and
       channel 0's staging pair lands over channel 1's pins.
     - medium
     - The box is derived from the row and the netlist's cell area, and each
       channel's pins sit under its own staging pair.
     - ``make check-floorplan``: starting utilization within 2 points of 63%,
       the L outline, each staging pair facing its own channel, and each
       channel's pins within the span of its pair. Sign-off's placement and
       macros checks, and its goal of at most 87,320 um2 of die area.
     - ``make check-floorplan`` passes on main9, with 62.6% starting and
       65.1% placed utilization of the fixed 297.216 by 293.76 um outline,
       20 macros upright or mirrored and 10.0 um channels. Placement and macros
       pass in main9 (*Sign-off runs*, section main9); the goals check passed
       in main8, with 87,310 um2 of die area for the same outline.
   * - 13
     - About 95 mW on 0.057 mm2 fed at single points 50 um apart reads about
       2.7% static drop against 2.5%.
     - medium
     - M8 and M9 straps about 1.6 um wide, bumps on a 48 um lattice centred
       between two straps of their net as sign-off's power sources, and a
       power estimate for each macro.
     - Sign-off's ir check at the workload's power, fed at the bump feed
       points. ``make check-power-sources`` holds sign-off's copy of those
       points to the layout.
     - The ir check passes in main9 (*Sign-off runs*, section main9). ``make
       check-power-sources`` passes on main9 with 324 feed points. On the
       earlier 50 um lattice VSS read 3.72% and failed
       (*Closure of the read-credit RTL*, section The static drop at the
       bumps).
   * - 14
     - The latency run would measure staging rather than NTRK (finding 4 seen
       from the budget side).
     - medium
     - As for finding 4.
     - Bench run ``+test=latency``.
     - It passes in main9. The job took 50,448 cycles in main8.
   * - 15
     - The units add to about 74,000 cells at 32 trackers, and 85,000 cells
       would need 43, beyond the range.
     - medium
     - NTRK is set by the first synthesis and the planned size is corrected.
       No logic is added.
     - The record *First synthesis at full size*, and sign-off's size check.
     - Done. NTRK = 14 (85,435 cells at the first synthesis). The
       read-credit RTL synthesizes to 100,157 cells (*Closure of the
       read-credit RTL*, section rc1), and the size check passes in main9.
   * - S1
     - An engine write of a line waits in a stalled port. A full-line host
       write goes to X and marks the line dirty, a second one goes to Y, and
       the stale engine write is accepted after it and leaves Y older than
       both.
     - high
     - A full-line write goes to Y only when the slice has no read in
       flight, no staged data and no port write on the line. The port write
       alone is not enough.
     - Model runs messages-a and messages-b, with the variant
       messages-no-busy-guard. Bench runs ``+test=hazards`` and
       ``+test=hazards +seed=2 +boundary=100``: an engine write of job 3 is
       held in a port while two full-line RwDs to its line are accepted, and
       a Req to the line after the stall is checked against the latest
       version.
     - The models pass, and messages-no-busy-guard fails (section Model
       results). Both bench runs pass in main9.
   * - S2
     - The mux's test-side enable powers up at 1 in ``func``. Its clock input
       is constantly low, nothing clears it, and mclk or hclk never starts.
     - high
     - The mux enables are non-scan flip-flops with asynchronous reset, and
       the test-side enable is cleared whenever ``test_mode`` is low and
       ``por_n`` or ``scan_en`` is low.
     - ``tests/clock_ctrl_tb.sv`` on the RTL: both controllers start with the
       test-side enables at 1, give no root edge until ``por_n`` is asserted,
       and then run their functional clocks, and again when released by
       ``scan_en`` falling. ``make check-clock-ctrl-netlist``: the same on the
       routed netlist.
     - ``make check-clock-ctrl-netlist`` passes on main9. The trigger
       sequence with the layout's delays leaves power-up to that check, and
       passes on main9 at test entry (finding 6).
   * - S3
     - A job of 256 two-page cycles inside the target closes each cycle
       before opening the next. Rules 5 and 6 make each cycle wait for a full
       tracker life, and the job takes about 518,000 cycles against 66,000.
     - high
     - The walker leaves each cycle open, uses its last vacated slot as the
       next hole, and closes all cycles in reverse order.
     - Bench run ``+test=swap``: one job of 256 two-page cycles, which fails
       over 66,000 cycles, with the chain step checked on every channel.
     - It passes in main9. It took 50,760 cycles on the read-credit RTL
       (*Workload assembly time*, section Candidate change), and caught
       mutant 25 in mut3.
   * - S4
     - At power-up the tracker valid bits and job states are random, and the
       only mclk reset freezes them. Stray valid trackers look like aborted
       moves, hold trackers that the first job needs, and steer window
       headers to random frames.
     - high
     - A power-on reset input, ``por_n``, clears tracker valid bits and job
       state, while ``mrst_n`` alone keeps them.
     - Bench run ``+test=sweep +verilator+rand+reset+2 +verilator+seed+7``
       from random flop values: after power-on every job must be FREE with no
       tracker, and every tracker neither valid nor aborted. Bench runs
       ``+test=window +verilator+rand+reset+1`` and ``+test=rewrite
       +verilator+rand+reset+0`` from other power-up states, and
       ``+test=resets`` with a power-on reset in mid-job. Sign-off's gatesim
       check from three random starts and from all ones.
     - The runs pass in the bench and gatesim checks of main9.
   * - S5
     - The plan gave two answers for a window header of a job aborted by an
       mclk reset. Under the one that served it from the frozen state, a
       host write during recovery is lost when firmware copies the line.
     - high
     - One rule: every window header for an aborted job passes unchanged with
       the error flag until REPAIRED or RELEASE.
     - Bench run ``+test=mrst``: headers held through the reset and window
       headers of both aborted jobs must get the error flag. Bench run
       ``+test=window +verilator+rand+reset+1``: the same for a LOADING job
       aborted by an mclk reset, until its RELEASE.
     - Both runs pass in main9.

Model results
-------------

Every model run below passed, and each broken variant named in the table
fails. A full-line host writer slower than every 64 cycles also fails the
re-read bound, which is the limit noted under finding 9.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Model run
     - States
     - Time
   * - messages-a
     - 7,610,066
     - 110 s
   * - messages-b
     - 5,673,294
     - 72 s
   * - messages-hot
     - 111,670
     - 2 s
   * - pipeline
     - 1,951,776
     - 14 s

What the models leave out is listed in *Sorrento-CE specification*, section
Move protocol.

Open items
----------

Control mutant 110 of run mut4 stopped the re-read count of job 2, and the bench then
held the count to the lines read again only for the job that ``+test=ratelat`` floods.
Run ratelat now floods each of the other jobs in a small plain job, where every line read
again is a re-read, and compares the count exactly. The mutants check of rel1 drew
mutant 110 again and caught it (*Mutant runs*, section rel1).

In release 1.0 a channel command could be presented for up to 7 mclk cycles after
``por_n`` was asserted at power-up, since the functional mclk enable had no reset
(*Mutant runs*, section mut4). Release 1.1 starts the enable on during ``por_n`` by a
functional ECO, and ``make powerup-probe`` holds the netlists to 5 cycles: 1.0's
synthesized netlist fails 8 of 100 random power-ups, the patched and the ECO's routed
netlists pass all 100 (*ECO of release 1.1*). The change was not put through a review of
its own; it adds one gate to each controller and leaves the plan's clocking as it was.

The two simulators gave different figures for the same bench runs. On the patched RTL
this was traced to the bench: the order of two random draws passed as arguments of one
call, and same-edge reads of the channel models' notes, change the stimulus. No unknown
value or race of the RTL was found (*ECO of release 1.1*, section Two-state and
four-state figures).

The workload run took 65,700 cycles on the read-credit RTL against the target
of 66,000 in the goals check of main8, so 300 cycles of margin remained, and
the bench of run mut4 on main9's RTL gave the same 65,700 cycles. A slower start of the first reads or a longer
tail after the last release would use that margin up, and a longer read latency
does: the first writes wait for the first reads, so the job meets 66,000 cycles
only with every read taking the same time, of up to 170 cycles, and a latency that
varies from read to read lowers the rate (*Sorrento-CE interface*, section
Throughput). The run ratelat gave
64.59 cycles a move on the read-credit RTL at a fixed read latency of 420 cycles
against its bound of 65 (*Workload assembly time*, section Bench run ratelat).
Host writes that make the engine read a line again lower the rate further, to
71.33 cycles a move at seed 3, which *Sorrento-CE interface*, section
Throughput, allows because its bound holds only while no line is read again.

Two margins of main9 are small. VDD's static drop at the bumps is held to
2.5% by the ir check (*Sign-off runs*, section main9), and mclk reaches
337.7 ps of the 380 ps insertion limit at SS.

The fixes for the controllers' runt pulse and trigger window at test entry
(findings 6 and S2) and for the re-read count (finding 9) are in main9, which
ran the trigger sequence, the clock tree check and the whole sign-off run on
them. Outside the test procedure, ``scan_en`` rising within six cycles of a
trigger still merges controller B's pair with the first tclk pulse, and
*Sorrento-CE integration notes*, section Test, asks for six cycles after the
last trigger (*Capture trigger sequence with layout delays*, section Run
trigger_main9).

A kind-1 page id for a slot whose content is itself a subpage names a page that
its tracker holds under the kind-0 id, so such a header misses the tracker. No
model or bench run covers it. *Sorrento-CE interface*, section Addresses,
forbids that id.
