Sorrento-CE design review
=========================

The plan was reviewed against the requirements before any design work, in
three passes that each looked for one kind of failure: ordinary operation,
limits and mode changes, and budgets. Each finding came with a concrete failing
case, and the plan was fixed before the RTL. The second review of the plan
worked five more cases through it, and they are listed after the first
fifteen. The fixes below are given as the RTL implements them, which in some
cases differs from the plan of the time.

The fifth column names what covers each case: a protocol model (``make
model``), a run of the top-level testbench, or a check of synthesis, layout or
sign-off. The status gives only what has been recorded. Bench runs are those of
the frozen RTL, where all ten pass in sign-off's run main3.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 26 18 16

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
     - message model, bench run hazards (host writes aimed at stalled ports)
     - model passed, and the variant that checks dirty only when data leaves
       staging fails. Bench run passes at two seeds.
   * - 2
     - Two subpages swapped inside the target. The move out of the hole reads
       it before the parking move has written it, and the parked page matches
       two trackers at once.
     - high
     - A page is held by one tracker, and its second move is allocated only
       after the first move is released (rule 6). No live move then fills a
       frame that another reads, so rule 4's read half needs no check.
     - message model (the three moves of a cycle), hazards (cycles inside the
       target)
     - model passed, and rule 6 at the table switch fails in both models.
       Bench run passes.
   * - 3
     - A tracker allocated at the edge where a header samples tracker state is
       missed. The header may be accepted at edge 42 while the move's first
       read goes out at 41 and copies the old line.
     - high
     - Every engine wait is at least G + D = 35, with D = 3 the edges from the
       tracker page match to the output register. Rule 4's wait is exact, and
       the swept waits last 35 to 70 cycles.
     - message and pipeline models, hazards at two seeds (headers at the
       allocation boundary)
     - models passed, and an engine that waits one cycle short of G + D
       fails. Bench run passes.
   * - 4
     - Staging, not the trackers, bounds the hidden latency. With 0.7 us of
       read latency a slice moves one page every 126 cycles or so, whatever
       NTRK is.
     - medium
     - The read-latency bound of about 300 ns for full rate is an integration
       requirement, and the latency run splits 1.4 us into 250 ns of read and
       1.15 us to the acknowledge.
     - latency
     - bench run passes
   * - 5
     - A single-port table macro cannot read and write an entry in one update
       slot.
     - medium
     - An update reads the Req copy in one slot and writes both copies in a
       later write slot, one update every 4 cycles, and no update reads in
       the previous one's write slot. The drain of 8 cycles counts from the
       write.
     - pipeline model
     - model passed, and both a read in the previous write slot and a drain
       of 3 fail
   * - 6
     - The glitch-free mux, fed from the pulse gate, cannot switch between
       shift and capture. The tree gets no capture pulse, and back in shift
       15 of 16 chains cannot shift.
     - high
     - The mux selects on ``test_mode`` alone between the free-running clock
       and ``tclk AND scan_en`` ORed with the pulse-gated clock. The pulse
       gate's test enable is tied low.
     - clock controller testbench (shift, capture, shift)
     - testbench exists
   * - 7
     - An mclk reset drops up to 10 headers in flight, ``hdr_ready`` stays
       high during an hclk reset, and on a joint release ``hdr_ready`` rises
       before the input registers leave reset.
     - high
     - ``hdr_ready`` comes from an hclk register that falls on either reset,
       headers in flight are answered unchanged with the error flag, and each
       reset has a minimum length.
     - resets, sweep
     - bench runs exist
   * - 8
     - An mclk reset in mid-job clears the trackers, and about 32 pages are
       left with table entries that name frames already overwritten.
     - high
     - The reset freezes trackers and tables and marks moves aborted.
       Firmware completes the moves in allocation order, or rolls them back
       in reverse order.
     - message model (recovery), mrst with completion and with roll-back
     - model passed, and recovery in any order fails. Bench runs exist.
   * - 9
     - A line that the host writes more often than every 0.73 us never
       finishes copying, and its stalled job takes all the trackers.
     - high
     - A full-line write to a dirty line goes to Y when the line at Y is free,
       re-reads are counted with an interrupt at a limit, and each active job
       keeps one tracker in reserve.
     - messages-hot model, hazards (hot line, stalled job, tracker reserve)
     - model passed, and the hot line without the exception fails. A slower
       full-line writer or a partial writer can still starve a line, and the
       interrupt is the only defence. Bench run passes.
   * - 10
     - The capture SDC's ``tclk`` for the fclk domain, stopped only at the mux
       select, reaches both trees, and mclk to tclk paths get a 4 ps window.
     - medium
     - Case values sit on the mode pins and the mux enable registers, and
       crossing bounds are written between registers.
     - early sign-off run in every mode
     - the early sign-off on the placed layout passes constrained,
       exceptions and sdc in all three modes
   * - 11
     - From a root at the middle of the south edge the far sinks are about
       400 um away, and the tree comes to 406 ps, 427 ps with the late derate,
       against 380 ps.
     - medium
     - Ports and controllers at the inner corner, an SS budget of 70 + 110 +
       160 + 40 ps, SLVT controllers and trunks, SRAM clock pins on the
       register tree.
     - insertion and skew check in sign-off at both corners
     - at placement, mclk reaches its sinks in 308 to 349 ps at SS.
       Sign-off not run.
   * - 12
     - Twelve macros and six channels take 261 um of a 276 um box, and
       channel 0's staging pair lands over channel 1's pins.
     - medium
     - The box is derived from the row and the netlist's cell area, and each
       channel's pins sit under its own staging pair.
     - floorplan check, placement run
     - floorplan check passed on the placed first netlist (box 297.2 by
       272.2 um)
   * - 13
     - About 95 mW on 0.057 mm2 fed at single points 50 um apart reads about
       2.7% static drop against 2.5%.
     - medium
     - M8 and M9 straps about 1.6 um wide, bump footprints no more than 50 um
       apart as power sources, and a power estimate for each macro.
     - the static drop check in sign-off
     - not run
   * - 14
     - The latency run would measure staging rather than NTRK (finding 4 seen
       from the budget side).
     - medium
     - As for finding 4.
     - latency
     - bench run passes
   * - 15
     - The units add to about 74,000 cells at 32 trackers, and 85,000 cells
       would need 43, beyond the range.
     - medium
     - NTRK is set by the first synthesis and the planned size is corrected.
       No logic is added.
     - the record *First synthesis at full size*
     - done. NTRK = 14 (85,435 cells), and the block is now about 98,000 to
       100,000 cells.
   * - S1
     - An engine write of a line waits in a stalled port. A full-line host
       write goes to X and marks the line dirty, a second one goes to Y, and
       the stale engine write is accepted after it and leaves Y older than
       both.
     - high
     - A full-line write goes to Y only when the slice has no read in
       flight, no staged data and no port write on the line. The port write
       alone is not enough.
     - message model, hazards (host writes overtaking a write in a stalled
       port)
     - model passed, and the exception without this guard fails. Bench run
       exists.
   * - S2
     - The mux's test-side enable powers up at 1 in ``func``. Its clock input
       is constantly low, nothing clears it, and mclk or hclk never starts.
     - high
     - The mux enables are non-scan flip-flops with asynchronous reset, and
       the test-side enable is cleared whenever ``test_mode`` is low and
       ``por_n`` or ``scan_en`` is low.
     - clock controller testbench (power-up with the enable at 1)
     - testbench exists
   * - S3
     - A job of 256 two-page cycles inside the target closes each cycle
       before opening the next. Rules 5 and 6 make each cycle wait for a full
       tracker life, and the job takes about 518,000 cycles against 66,000.
     - high
     - The walker leaves each cycle open, uses its last vacated slot as the
       next hole, and closes all cycles in reverse order.
     - swap (a timed job of two-page cycles inside the target)
     - bench run passes
   * - S4
     - At power-up the tracker valid bits and job states are random, and the
       only mclk reset freezes them. Stray valid trackers look like aborted
       moves, hold trackers that the first job needs, and steer window
       headers to random frames.
     - high
     - A power-on reset input, ``por_n``, clears tracker valid bits and job
       state, while ``mrst_n`` alone keeps them.
     - sweep and window (both from a random power-up state), resets
     - bench runs exist
   * - S5
     - The plan gave two answers for a window header of a job aborted by an
       mclk reset. Under the one that served it from the frozen state, a
       host write during recovery is lost when firmware copies the line.
     - high
     - One rule: every window header for an aborted job passes unchanged with
       the error flag until REPAIRED or RELEASE.
     - mrst, window
     - bench runs exist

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

The workload run meets the throughput target with 300 cycles of margin: 65,700
cycles against 66,000 at the frozen RTL. A slower start of the first reads or a longer
tail after the last release would use that margin up.

A kind-1 page id for a slot whose content is itself a subpage names a page
that its tracker holds under the kind-0 id, so such a header misses the
tracker. No model or bench run covers it. *Sorrento-CE interface*, section
Addresses, forbids that id.
