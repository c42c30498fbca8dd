Closure of the read-credit RTL
==============================

These runs take the channel slice's read-credit change and the tracker queue's in-range
head read (commits ``c525f4c`` and ``a16f537``) to a routed layout, with the scan settings'
name pattern corrected (the 18 vector-named synchronizer first stages stay plain flops)
and the outline fixed at 297.216 by 293.76 um. Runs fz1 and fz2 repeat the same flow on the
frozen RTL, as the fallback that the closure would use if the changed RTL did not close.
Each layout starts from an empty layout folder at eight threads (fz runs at six).

================ ============ =============== ========= ========= ========= ======== ===============
Run              RTL          Flow            Overflow  Setup at  Hold at   Detailed Flow final
                                                        global    global    route    setup / hold
                                                        route     route
================ ============ =============== ========= ========= ========= ======== ===============
rc1              ``a16f537``  as main7        1         -53.8 ps  -40.4 ps  stopped  n/a
fz1              ``b06281d``  as main7        3         -40.7 ps  -72.5 ps  stopped  n/a
rc2              ``a16f537``  channels closed 3         -5.2 ps   -66.5 ps  0 DRC    +93.0 / -2.6 ps
                              to the placer,
                              ports timed
                              against the
                              tree
fz2              ``b06281d``  as rc2          4         -102.1 ps -42.5 ps  stopped  n/a
rc3              ``a16f537``  rc2, hold       2         +0.2 ps   -58.6 ps  0 DRC    +72.0 / -20.0 ps
                              repaired to
                              zero slack
main8            ``f6b597a``  rc3, bumps on   2         +0.2 ps   -58.6 ps  0 DRC    +72.0 / -20.0 ps
                              the strap grid
================ ============ =============== ========= ========= ========= ======== ===============

The flow starts detailed routing only with at most four overflowed gcells and setup no
worse than -36 ps at global route, since in every run so far detailed routing cleared the
overflow and gained 20 to 100 ps of setup.

rc1: the late ready misses the output clock gate
------------------------------------------------

Synthesis gave 100,157 cells (101,664 on the frozen RTL). At global route four endpoints
missed setup, all of them the enable of a slice's output clock gate, fed from the channel
port's ``cmd_ready``:

.. code-block:: text

   route: global route with 1 overflowed gcells, setup -53.8 ps, hold -40.4 ps
   The worst path runs from ch0_cmd_ready to u_slice0.u_out_gate.u_icg/ENA, with slack -53.779.

   clock network delay (propagated)   322.1
   input external delay               290.0    612.1
   ch0_cmd_ready (in)                          621.2
   u_slice0.u_out_gate.u_icg/ENA               939.2   data arrival
   clock network delay at the gate    210.7
   library setup time                 -35.1            869.7 required
                                                       -69.5 slack (placement parasitics)

The port budget counts from the registers' clock arrival (322 ps), while the clock gate's
own clock arrives 111 ps earlier, ahead of the gated branch. The path also ran far: from
the pin at (115, 0) um it went to (80, 10), up to (79, 68) and (40, 68), back east to
(132, 68) and down to the gate at (137, 8), through four BUFx12f. The slice's port control
had been placed in the 10 um channels between the RwD tables, which belong to the job
controller. The same endpoint was the worst after setup repair in fz1 (-37.1 ps), so the
frozen RTL is as exposed; main7 passed it with 0.4 ps to spare.

Two changes went into the next run:

- The channels between facing macros are closed to the global placer by soft blockages
  (11 channels), which are taken out once the placement is global. Legalization and
  repair may still put cells there, as the SRAM pins' hold buffers need.
- The timing-driven global placement times the ports against the clock tree still to be
  built, so that it sees the port-to-gate paths as they will be behind the tree.

rc2: timing nearly met at global route
--------------------------------------

.. code-block:: text

   route: global route with 3 overflowed gcells, setup -5.2 ps, hold -66.5 ps
   route: detailed route with 0 violations
   hold_eco: 35 delay cells in all
   worst slack max 93.04      (flow, after the hold stage and extraction)
   worst slack min -2.55

The setup repair ended at +3.0 ps by its own reading, the worst endpoint moving to the
redirect's ``out_addr`` registers. Detailed routing left no violation. The flow's hold
reading at the SRAM pins stays short, as in main7 (its timer's coupling margin, *Tools*,
section Timer readings against sign-off).

Sign-off's slack and electrical checks on this layout (``signoff run ... --only
slack,electrical -j 6 --out build/signoff/rc2_slack``, 736 s) pass: setup +57.2 ps and
hold +10.6 ps as the worst over all modes and corners (main7: +76.1 and +12.2 ps).

The project checks on the same layout: floorplan and scan pass, with every synchronizer
first stage a plain flop and no chain ending on one; clock trees pass, mclk insertion 331.3
to 373.2 ps at SS in func (skew 41.8 ps) and 201.8 to 226.4 ps at FF (skew 24.6 ps), with
7 ps left to the 380 ps limit (main7: 282.4 to 326.8 ps); SLVT 13.1% of cells; scan shift
through 16 chains; the controllers on the routed netlist; the four-state reset check; the
routed netlist equals the RTL with the reference's x held to every value (33 s); shift
exceptions, with 458 scan endpoints and 12 first stages.

The shift exceptions check first failed on this layout: the first stage
``u_ahb_regs.u_status_sync.meta[4]`` reaches its second stage through a CKINVDCx14, an
inverter whose name the check did not know, so it took the inverter for a load used in
shift. The check now follows CKINV cells as inverters.

fz2: the frozen RTL with the same flow
--------------------------------------

The frozen RTL with the rc2 flow read -102.1 ps at global route, on an hclk to mclk path
from the redirect's ``p_addr`` registers into a Req table's address pins. Hold repair had
put seven delay cells on it, three of them on a net that fans out to the same address pin
of all four tables. The run shows how far one placement can move the result on this block;
it was not taken further, since rc2 closed.

The scan enable's tree
----------------------

The layout review (*Layout review*) counted 2,068 cells in the scan enable's tree and
traced them to the fanout limit of 24 that the flow sets for every net. A trial placement
with a limit of 64 while the scan enable was buffered, and its tree then kept from later
repair, still gave 1,967 buffers and inverters, with at most 32 loads a net: the repair
builds that tree for slew and capacitance over 27,600 pins spread across the die, not for
fanout. The trial was dropped. A tree built like a clock tree, with large buffers, is the
way left to shrink it, and was not tried.

rc3: hold repaired to zero slack
--------------------------------

The flow repaired hold with an 8 ps margin at the tree and at global route. The timer's
sign-off aim already lets coupling hasten early edges, and the repair said so at the
tree of rc2: 1,183 of its 2,518 hold ends met hold and missed only the margin. With the
margin at zero, the placement of rc2 (identical DEF) took 5,566 hold cells at the tree
instead of 7,991 and 4,206 at global route instead of 4,907, and global route read
+0.2 ps of setup instead of -5.2 ps. The hold stage then padded 213 scan endpoints (35 in
rc2). Sign-off's slack and electrical checks (``--only slack,electrical -j 3``, 1,057 s)
pass with setup +63.6 ps and hold +9.6 ps, against +57.2 and +10.6 ps on rc2. In the
final layout hold repair holds 9,769 cells, against 11,983 in main7.

The static drop at the bumps
----------------------------

Sign-off had fed each rail over the whole length of its M9 straps, while the
specification feeds the grid at bump footprints. With the floorplan's bump points named
as sign-off's power sources, VDD dropped 1.79% and VSS 3.72% on rc2 (``--only power,ir``,
1,411 s), against the 2.5% limit:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1411 s
         fail drop/VSS: 3.7206 % (at most 2.5), 26 mV at clkbuf_sram_70759 (126.522, 223.02)
         note: static, with ideal supplies: VDD at the 117 points of power.sources; VSS at the 54 points of power.sources

The VSS lattice was offset from VDD's by half a pitch both ways, which lost it a row and
a column of the L (16 bumps against 27). Offsetting it in x only gave 21 bumps and still
3.62% on rc3, at the same place. The mean VSS drop was about twice VDD's in every 50 um
tile, including the south arm where both rails had bumps in the same rows. The cause was
the bumps' place against the M9 straps: the straps of each net stand 12 um apart, and on
the 50 um lattice most VSS footprints covered one VSS strap (3 points), where VDD's
covered one or two (117 points at 27 bumps, 72 at 21 for VSS). The bumps now stand on a
48 um lattice, four strap pitches, each centred between two straps of its net, with VSS
midway between VDD in x: 27 bumps and 162 points on each rail. The floorplan and the
grid are unchanged by this (the DEF of the floorplan stage is identical), so the layout
of main8 is that of rc3.

Sign-off of main8
-----------------

The whole sign-off run main8 on this layout gives SIGNOFF PASS (*Sign-off runs*, main8):
setup +63.6 ps and hold +9.6 ps as the worst over all modes and corners, the static drop
2.45% on VDD and 1.46% on VSS at the bumps, and the die area of 87,310 um2 under the
outline goal. Every project check passes on the same layout, and ``signoff/pending`` is
empty. The changed RTL closed on the second attempt of the flow (rc2), and rc3 and main8
only improved on it, so the frozen RTL was not needed.

Re-read count and controller fixes: runs r1 to r3
-------------------------------------------------

Three post-freeze RTL changes, each for a failing test or check, went to a new layout:
the re-read count (commit ``c1d3236``: one report line a channel, a count that stops at
65,535 and is still compared, REREAD_LIMIT holding the level low until acknowledged), the
controllers' capture start from the synchronized ``test_mode`` (``af9dd76``), and with
them two flow changes: each controller's enable inverter on its AND gate's net after the
tree, and hold padding at the SRAM inputs in the hold stage (``c14413a``). Each run
starts from an empty layout folder at eight threads.

===== ====================================== ============ ============ ========= =========
Run   Flow                                   Place        Tree         Global    Overflow
                                             (worst)      (worst)      route     (gcells)
===== ====================================== ============ ============ ========= =========
r1    main8 with the two flow changes        -57.9 ps     -78.2 ps     -87.1 ps  9
r2    r1, port delays kept as given          -153.5 ps    -164.5 ps    -111.0 ps 12
r3    r2, speed priced at 10% of area for    -3.3 ps      -184.9 ps    -3.5 ps   11
      1% of period, reachable ends closed
===== ====================================== ============ ============ ========= =========

r1 stopped before detailed routing. Its tree repair ended at -78 ps on an hclk to mclk
path from the redirect's ``p_addr`` registers into a Req table's ``ce_in``, and the global
route repair gave up after a sizing round at -87 ps (``u_job_ctrl.arg0`` into the tracker
bank's read mux). The repair's own messages gave two causes. It grew the port delays by up
to 30% as the period that a missed clock would need (RSZ-9966), so the tree repair chased
the slices' ``cmd_ready`` paths into their output clock gates, which are fixed budgets
of the specification, not shares of the period. And it priced 1% of period at 1.2% of
area and stopped where "further steps gained less than they cost" (RSZ-9933), with about
14,000 um2 of the fixed die free.

r2 kept the port delays as given. The path report at the tree showed the Req tables'
address paths with three hold delay cells (285 ps at SS) ahead of one inverter that drives
the same address pin of all four tables over a 166 ps wire; the placement had spread
that net further than in rc3 (56 ps). r3 priced speed at 10% of area and let the repair
close the reachable ends. The tree stage's hold repair still took setup to -185 ps, since
the rows by the SRAM pins were full (RSZ-9481, 4,013 hold fixes wanting cells there), but
the global-route repair, now buffering in six rounds, reached -3.5 ps. The 11 overflowed
gcell edges, each one track over with free tracks on other layers, lie over the tracker
bank, where the detailed router had cleared every overflow so far; the flow's limit went
from 4 to 12 for it, and detailed routing left 0 violations.

r3b and the SRAM padding
~~~~~~~~~~~~~~~~~~~~~~~~

Run r3b is r3 with the overflow limit raised: detailed routing left 0 violations, the hold
stage padded 307 endpoints (172 scan inputs and ports, 150 SRAM inputs by its count of
load pins, 135 SRAM inputs in its first round), and the flow read +58.3 ps of setup at the
end. Sign-off's slack and electrical checks (``--only slack,electrical -j 6``, 819 s)
missed setup by 40.8 ps in func and capture at SS, at four SRAM address pins of slice 1's
staging pair, from ``u_slice1.rx_tag[7]``:

.. code-block:: text

   hold63383/Y (BUFx3_ASAP7_75t_SL)            0.0486   0.8225 v
   hold_sram87154/Y (HB4xp67_ASAP7_75t_R)     0.1794   1.0020 v
   u_slice1.u_stage_hi.u_ram/addr_in[6]                 1.0027 v
   -0.0408   slack (VIOLATED)

The hold stage had put its scan delay cell, an HB4, on the SRAM pin, which took 179 ps at
SS into the pin's 5.2 fF with setup room of 150 ps by the router's reading. An SRAM input
lacks a few ps of hold, so the stage now gives SRAM inputs the smallest delay cell, HB1
(commit ``0623f60``). Rerun from the routed database of r3b (run r4, the hold stage only),
sign-off's slack and electrical checks passed (936 s): setup +40.8 ps and hold +9.8 ps as
the worst over all modes and corners. The same commit built from an empty folder gave the
same DEF at global route and after routing, and is the layout of run main9.
