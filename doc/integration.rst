Sorrento-CE integration notes
=============================

``sorrento_ce`` is one hard block that sits between the four DDR5 channel
controllers on its south edge, the CXL controller's header pipeline on its west
edge and the AHB-Lite fabric on the north edge of its west arm. Its northeast
quarter is left as a notch for the media-management processor. What the block
expects from each neighbour at the protocol level is listed in *Sorrento-CE
interface*, section Integration requirements. These notes cover the rest of
what you need to place the block in the chip and to test it there. Chip
integration takes the block from its hand-off views alone (section Hand-off
views).

Every figure below names the run that made it. The layout described here is
that of the RTL mended after release 1.1, laid out again from the RTL with the
outline and pins of releases 1.0 and 1.1 (*Closure of the mended RTL*). Run
main12 is ``make signoff SIGNOFF_FLAGS=--record`` on commit ``a758f71``:
layout, project checks, trigger sequence, views and the sign-off run, which was
stopped in its constraint audit and had failed its power and IR checks on the
testbench's chain-step check, since mended (*Sign-off runs*, section main12).
Runs rec15 (constraint audit) and rec17 (power and IR drop) judged main12's
layout again with the mended testbench, and both passed. Release 1.2 is this
layout: its release run rel12 rebuilt it byte for byte from a clean checkout of
commit ``3988fae`` and passed every sign-off and project check (*Sign-off
runs*, section rel12). The views were built
and read back in run views_main12 (*Block views for chip integration*, section
Run views_main12). Releases 1.0 (run rel1) and 1.1 (run rel11) were the
layout of the RTL before the mends, with the same outline and pins.

Outline and pins
----------------

The outline is an L with the notch in the northeast quarter. Its box is
297.216 by 293.76 um, fixed at RTL freeze, and the notch is the quarter of the
box north of y = 146.88 um and east of x = 148.608 um. The L covers 65,483 um2
and the die area of the box is 87,310 um2. The abstract gives the L by
obstructions on M1 to M7 over the L, with the notch open on every layer, and
its ``SIZE`` is the box.

Signal pins sit on these edges only:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Edge
     - Pins
   * - South
     - ``ch0_`` to ``ch3_`` from west to east, in the controller's channel
       order, each under its staging pair, on M3 and M5
   * - West
     - ``hdr_req_`` on the west arm, ``hdr_rwd_`` and ``hdr_ready`` on the
       south arm, on M4 and M6
   * - North of the west arm
     - ``ahb_``, ``test_mode``, ``test_trig_a``, ``test_trig_b``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``fclk``, ``tclk``,
       ``frst_n``, ``por_n``, on M3 and M5
   * - Notch's vertical edge, at the inner corner
     - ``mclk``, ``hclk``, ``mrst_n``, ``hrst_n`` on M4, standing
       0.1 um back from the edge, so the chip's wire runs 0.1 um into the box
       to reach them

The table below is written by ``make pin-table`` from the abstract of the
views of run main12, one row for each port and edge, with the span of its pins
along that edge. The ports keep the edges and layers of the table above, but
the spans of their pins, and which of the two layers some pins use, differ
from release 1.1's.

.. include:: integration_pins.rst

Signal routing inside the block uses M1 to M7. M8 and M9 carry the block's
power straps, so chip routing over the block must stay off them.

Clocks
------

mclk (1.4 GHz) and hclk (700 MHz) must come from the same PLL with their
rising edges aligned at the block's ports. fclk (400 MHz) is asynchronous to
both and all its crossings are inside the block. tclk (100 MHz) comes from the
chip test controller and clocks every domain in ``shift`` and the fclk domain
in ``capture``.

Each clock's tree starts at its port. Balance the chip's clocks to the
channel controllers and the CXL controller against these insertion delays from
the port to the block's registers and SRAMs (``make check-clock-tree``, run
main12, func mode):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS, earliest to latest
     - FF, earliest to latest
     - Limit
   * - mclk
     - 303.5 to 335.1 ps
     - 188.8 to 207.1 ps
     - 380 ps insertion, 60 ps skew
   * - hclk
     - 280.2 to 294.8 ps
     - 179.5 to 188.9 ps
     - 380 ps insertion, 60 ps skew

The Liberty models carry each tree's insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` on the clock pin, for each mode and corner, and the
chip must time them with propagated clocks.

Port budgets
------------

The budgets are the specification's, counted from the mean clock arrival at
the block's registers, not from the port: 290 ps each way on the channel
ports, 640 ps on the header ports, 1.25 ns on AHB-Lite in ``func``, and 4.0 ns
on ``scan_in`` and ``scan_out`` in ``shift``. The hand-off SDC of each mode
(section Hand-off views) names, for each clock, the register whose clock
arrival stands for the mean, so a chip-level timer reads the budgets as the
block's own sign-off does. The chip side of each port must fit in the period
less the budget.

Resets
------

The four reset inputs are active low and may be asserted asynchronously. Each
must be held low for at least 64 mclk cycles (45.7 ns) with the clocks running.
At power-up ``por_n`` must be asserted before anything else is used, and the
channel controllers must be reset with it or be idle. A channel command that the
block holds when ``por_n`` is asserted, at power-up too from release 1.1, is
withdrawn within 5 mclk cycles (*Sorrento-CE interface*, section Resets). ``mrst_n``, ``hrst_n``
and ``frst_n`` reset one domain each and can be driven by the resets of the
neighbour on that clock. ``frst_n`` is normally the fabric's own reset. An
mclk reset in mid-job needs the firmware recovery given in *Sorrento-CE
interface*, section Recovery after an mclk reset. A channel controller that
stays out of reset must still accept the second beat of a write whose first
beat it took before the block's mclk reset. The alias window survives
``mrst_n`` and ``frst_n``, so you set it again only after ``por_n``. What each
reset clears and keeps is tabled in *Sorrento-CE interface*, section Resets.

Power
-----

VDD and VSS come in on the block's M9 straps at bump footprints 16 um square,
48 um apart both ways on each rail, each centred between two M9 straps of its
net: 27 bumps a rail, 162 feed points a rail in ``power_sources.toml`` of the
views. The abstract gives the M8 and M9 straps as one power pin each and every
feed point as a pin of its own. The block's static drop limit of 2.5% a rail
is measured from those feed points, with ideal supplies there. The chip's
package and bump drop comes on top of it, so the chip budget must leave the
block its 2.5%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Static drop, VDD, at the feed points
     - 2.47% (17.3 mV of 0.7 V)
     - sign-off ir, rec17
   * - Static drop, VSS, at the feed points
     - 1.61% (11.2 mV)
     - sign-off ir, rec17
   * - Power at TT, workload test
     - 210.6 mW, of which the SRAMs 138.9 mW and the clock 17.7 mW
     - sign-off power, rec17 (*Sign-off runs*, section rec15 and rec17)

The SRAM figures in the power are estimates: the SRAMs' typical-only models and
the specification's per-SRAM estimates added on top of them (*Sorrento-CE
specification*, section Power).

Test
----

``test_mode`` is static: 0 in ``func``, 1 in ``shift`` and ``capture``.
``scan_en`` is 1 in ``shift`` and 0 in ``capture``, and the test controller
changes it only while tclk is low. The block has 16 scan chains on
``scan_in[15:0]`` and ``scan_out[15:0]``, each in one clock domain, stitched
by location in layout (run main12, ``make check-scan`` shifted all 16):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Domain
     - Flops a chain
     - Note
   * - 0 to 12
     - mclk
     - 2,032
     -
   * - 13
     - mclk
     - 2,025
     - inverting
   * - 14
     - hclk
     - 580
     -
   * - 15
     - fclk
     - 259
     - inverting

A load or unload takes 2,032 tclk cycles (20.3 us at 100 MHz). An inverting
chain gives out the complement of what was shifted in. The order of the cells
in a chain is known only from the final netlist of the views.

After test entry, each clock controller spends the first two cycles of its
test clock handing the root over from the functional clock, and they reach no
flop of its domain. In the first shift these are the first two tclk cycles, so
give the first load two more cycles. The fclk chain sees every cycle. A
trigger given before that shift gives no pulse, because its pair does the
handover instead.

Each pattern captures in one domain:

- mclk: shift in with ``scan_en`` = 1, lower ``scan_en`` while tclk is low,
  raise ``test_trig_a`` once. Controller A gives exactly two mclk pulses, one
  to launch and one to capture, 2.1 to 2.8 ns after the trigger at SS (run
  main12). Wait at least six mclk cycles after the trigger, then raise
  ``scan_en`` and shift out.
- hclk: as for mclk with ``test_trig_b``; its pair of hclk pulses comes 4.3 to
  5.7 ns after the trigger, and the wait is six hclk cycles.
- fclk: the fclk domain captures on a tclk pulse with ``scan_en`` = 0, through
  its scan clock mux.

The mclk and hclk domains capture in separate patterns. Triggers are
asynchronous and ignored in ``shift``. Keep a trigger low for at least three
cycles of its controller's clock after a rising edge, since a trigger that
arrives while the pair is still going is lost. ``test_mode`` and ``scan_en``
may rise together at test entry: capture counts only a cycle after the
synchronized ``test_mode``, so no pair comes at entry (run main12, trigger
sequence). Leave test mode from ``shift``, at least six cycles of each
controller's clock after its last trigger: ``test_mode`` falling while a pair
is under way cuts a pulse short (run main9 on release 1.0's layout, trigger sequence, recorded outside
the procedure), and ``scan_en`` rising within six cycles of a trigger merges
the pair with the first tclk pulse.

Hand-off views
--------------

``make views`` builds the views from the routed layout into one folder, and
``make views-check`` reads each of them back (*Block views for chip
integration*).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - routed block with fill, merged with the standard-cell layouts; the
       SRAMs stay abstract cells, since the kit has no layout for them
   * - LEF
     - abstract: the L by obstructions on M1 to M7, pins on their edges and
       layers, the M8 and M9 straps and the bump feed points as power pins
   * - Liberty
     - timing models for ``func``, ``shift`` and ``capture`` at SS, TT and FF,
       with each tree's insertion delay, padded where the model writer leaves
       out paths through the full adders' output-started arcs
   * - Netlist
     - routed netlist with and without supply pins
   * - SPEF
     - parasitics of the routed block; one file serves every corner, since the
       kit has one set of extraction rules
   * - SDC
     - one self-contained file for each mode, read by a chip-level timer
       without this repository
   * - Power sources
     - the bump feed points that sign-off took as the supplies

Read the models with propagated clocks, derate the block's instance as its SDC
derates every cell (0.95 early, 1.05 late), and bound or false-path the ports
that a mode does not run as the block's SDC does: ``scan_out`` in ``func``,
every functional port in ``shift``, and the AHB ports and ``scan_out`` in
``capture``.

What was not checked
--------------------

- No chip top has been built with the views: pin access is checked only by the
  clear lane from each pin to the edge, and the chip-level timing only by the
  wrapper that registers every port.
- The TT timing models are written but not compared with flat timing; SS and
  FF are.
- The SRAMs have typical-only timing and no layout; their timing, power and
  drop are estimates.
- The drop is static only, with ideal supplies at the feed points.
- The trigger sequence is simulated with the layout's delays, not in silicon,
  and without the chip's test controller.
- The scan chains were shifted in simulation; no ATPG patterns were written.
