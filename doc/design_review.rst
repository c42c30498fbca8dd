Sorrento-CE design review
=========================

The plan was reviewed against the requirements before any design work, in
three passes that each looked for one kind of failure: ordinary operation,
limits and mode changes, and budgets. Each finding came with a concrete failing
case, and the plan was fixed before the RTL. A second review of the plan worked
five more cases through it, and all five held for the plan as it then stood.
They are listed after the first fifteen and were fixed in the same way.

The last column names the test or run that is to show each case. The models
are under model/ and run with ``make model``, and the named bench runs are
runs of the top-level testbench. Status gives the state of that test when this
table was last updated.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 26 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - An RwD reaches a line whose copy has left staging but is not yet
       accepted. It goes to X, the stale copy is then accepted and sets the
       written bit, later Reqs read old data at Y, and the next move overwrites
       the new data at X.
     - high
     - The written bit means a clean copy is at Y. A dirty mark that arrives
       after the line's data left staging stops that write from counting.
     - message model (write in the port), bench run hazards (RwDs in the
       port window)
     - not run
   * - 2
     - Two subpages swapped inside the target. The move out of the hole reads
       it before the parking move has written it, and the parked page matches
       two trackers at once.
     - high
     - Reads wait for the filling move's written bit (rule 4), and a page is
       held by one tracker, its second move allocated after the first move's
       table switch (rule 6).
     - message model (three trackers), hazards (cycle inside the target)
     - not run
   * - 3
     - A tracker allocated at the edge where a header samples tracker state is
       missed. The header may be accepted at edge 42 while the move's first
       read goes out at 41 and copies the old line.
     - high
     - Every engine wait is at least G + D, with D = 2 the edges from the
       tracker query to the output register. The waits are implemented as 64
       cycles.
     - pipeline model (with D), hazards (header at the allocation boundary)
     - not run
   * - 4
     - Staging, not the trackers, bounds the hidden latency. With 0.7 us of
       read latency a slice moves one page every 126 cycles or so, whatever
       NTRK is.
     - medium
     - The read-latency bound of about 300 ns for full rate is an integration
       requirement, and the latency run splits 1.4 us into 250 ns of read and
       1.15 us to the acknowledge.
     - latency
     - not run
   * - 5
     - A single-port table macro cannot read and write an entry in one update
       slot.
     - medium
     - An update takes two update slots, and rule 5's drain counts from the
       write slot.
     - pipeline model
     - not run
   * - 6
     - The glitch-free mux, fed from the pulse gate, cannot switch between
       shift and capture. The tree gets no capture pulse, and back in shift
       15 of 16 chains cannot shift.
     - high
     - The mux selects on ``test_mode`` alone between the free-running clock
       and ``tclk AND scan_en`` ORed with the pulse-gated clock. The pulse
       gate's test enable is tied low.
     - tests/clock_ctrl_tb.sv (shift, capture, shift)
     - not run
   * - 7
     - An mclk reset drops up to 10 headers in flight, ``hdr_ready`` stays
       high during an hclk reset, and on a joint release ``hdr_ready`` rises
       before the input registers leave reset.
     - high
     - ``hdr_ready`` comes from an hclk register that falls on either reset,
       headers in flight are answered unchanged with the error flag, and each
       reset has a minimum length.
     - resets, resets_min
     - not run
   * - 8
     - An mclk reset in mid-job clears the trackers, and about 32 pages are
       left with table entries that name frames already overwritten.
     - high
     - The reset freezes trackers and tables and marks moves aborted, and
       firmware completes or rolls back each move.
     - recovery
     - not run
   * - 9
     - A line that the host writes more often than every 0.73 us never
       finishes copying, and its stalled job takes all 32 trackers.
     - high
     - A full-line write to a dirty line goes to Y when the line at Y is free,
       re-reads are counted with an interrupt at a limit, and each active job
       keeps one tracker in reserve.
     - hazards (hot line), jobs4, message model (progress)
     - not run
   * - 10
     - The capture SDC's ``tclk`` for the fclk domain, stopped only at the mux
       select, reaches both trees, and mclk to tclk paths get a 4 ps window.
     - medium
     - Case values sit on the mode pins and the mux enable registers, and
       crossing bounds are written between registers.
     - early sign-off run in every mode
     - not run
   * - 11
     - From a root at the middle of the south edge the far sinks are about
       400 um away, and the tree comes to 406 ps, 427 ps with the late derate,
       against 380 ps.
     - medium
     - Ports and controllers at the inner corner, an SS budget of 70 + 110 +
       160 + 40 ps, SLVT controllers and trunks, SRAM clock pins on the
       register tree.
     - insertion and skew check at both corners in ``make signoff``
     - not run
   * - 12
     - Twelve macros and six channels take 261 um of a 276 um box, and
       channel 0's staging pair lands over channel 1's pins.
     - medium
     - The box is derived from the row (296 by 257 um), and each channel's
       pins sit under its own staging pair.
     - floorplan check, placement run
     - not run
   * - 13
     - About 95 mW on 0.057 mm2 fed at single points 50 um apart reads about
       2.7% static drop against 2.5%.
     - medium
     - M8 and M9 straps about 1.6 um wide, bump footprints no more than 50 um
       apart as power sources, and a power estimate for each macro.
     - sign-off's ir check
     - not run
   * - 14
     - The latency run would measure staging rather than NTRK (finding 4 seen
       from the budget side).
     - medium
     - As for finding 4.
     - latency
     - not run
   * - 15
     - The units add to about 74,000 cells at 32 trackers, and 85,000 cells
       would need 43, beyond the range.
     - medium
     - NTRK is set within 12 to 40 by the first synthesis, and the planned
       size is corrected if the block is still short. No logic is added.
     - first synthesis record in runs/
     - not run
   * - S1
     - An engine write of a line waits in a stalled port. A full-line host
       write goes to X and marks the line dirty, a second one goes to Y, and
       the stale engine write is accepted after it and leaves Y older than
       both.
     - high
     - A full-line write goes to Y only when the slice has no read, staged
       data or port write outstanding on the line.
     - message model, hazards (full-line writes on a dirty line behind a
       stalled port)
     - not run
   * - S2
     - The mux's test-side enable powers up at 1 in ``func``. Its clock input
       is constantly low, nothing clears it, and mclk or hclk never starts.
     - high
     - The mux enables are non-scan flip-flops with asynchronous reset, and
       the test-side enable is cleared while the domain's reset is asserted
       and ``test_mode`` is low.
     - tests/clock_ctrl_tb.sv (power-up with the enable at 1)
     - not run
   * - S3
     - A job of 256 two-page cycles inside the target closes each cycle
       before opening the next. Rules 5 and 6 make each cycle wait for a full
       tracker life, and the job takes about 518,000 cycles against 66,000.
     - high
     - The walker leaves each cycle open, uses its last vacated slot as the
       next hole, and closes all cycles in reverse order.
     - hazards (a timed job of two-page cycles inside the target)
     - not run
   * - S4
     - At power-up the tracker valid bits and job states are random, and the
       only mclk reset freezes them. Stray valid trackers look like aborted
       moves, hold trackers that the first job needs, and steer window
       headers to random frames.
     - high
     - A power-on reset input, ``por_n``, clears tracker valid bits and job
       state, while ``mrst_n`` alone keeps them.
     - resets_min (``por_n`` from a random start state)
     - not run
   * - S5
     - The plan gave two answers for a window header of a job aborted by an
       mclk reset. Under the one that served it from the frozen state, a
       host write during recovery is lost when firmware copies the line.
     - high
     - One rule: every window header for an aborted job passes unchanged with
       the error flag until REPAIRED or RELEASE.
     - recovery, window
     - not run
