Block views for chip integration
================================

Sorrento-CE goes into the chip as a hard block, and chip integration takes it from its
views alone. ``make views`` writes them from the routed layout, and ``make views-check``
reads each of them back and compares it with the flat routed block. Run views_dev built
and checked the views of the run main7 layout (``/var/cache/main7/layout``) in
``/var/cache/views_dev/views``, and every figure below comes from that run.

Building the views
------------------

The targets come from ``scripts/views.mk``, which the Makefile includes after
``tools/tools.mk``. You build and check the views of a layout folder with:

.. code-block:: text

   make views VIEWS_LAYOUT=/var/cache/main7/layout BUILD=/var/cache/views_dev
   make -j3 views-check VIEWS_LAYOUT=/var/cache/main7/layout BUILD=/var/cache/views_dev
   make views-bad-inputs VIEWS_LAYOUT=/var/cache/main7/layout BUILD=/var/cache/views_dev

``VIEWS_LAYOUT`` defaults to ``$(BUILD)/layout``, so without it the views follow the
flow's own layout and make finishes that layout first. ``VIEWS_DIR`` (``$(BUILD)/views``)
takes the views, ``work/`` beneath it the logs and inner files, and ``check/`` the read-back
tables. Each timing session of ``make views`` runs on ``VIEWS_THREADS`` (3) threads, one
after the other. The read-back sessions run on one thread each, so ``-j3`` keeps to three.

============== ======================================== ==========================================
View           File in ``views/``                       Written by
============== ======================================== ==========================================
GDS            ``sorrento_ce.gds``                      the flow's merge, copied
Abstract       ``sorrento_ce.lef``                      the router's abstract, reshaped for the L
Netlist        ``sorrento_ce.v``, ``sorrento_ce.pg.v``  the router, without and with supply pins
Parasitics     ``sorrento_ce.spef``                     OpenROAD's extraction of the routed DEF
Constraints    ``sorrento_ce_MODE.sdc``                 the mode's SDC, flattened and resolved
Timing models  ``lib/sorrento_ce_MODE_CORNER.lib``      the router, one session a mode and corner
Feed points    ``power_sources.toml``                   the floorplan's bump feed points, copied
Checksums      ``manifest.txt``                         SHA-256 of every view
============== ======================================== ==========================================

MODE is ``func``, ``shift`` or ``capture``, and CORNER is ``SS``, ``TT`` or ``FF``.

What the views hold
-------------------

The GDS is the flow's ``6_final.gds``, copied once it is newer than the DEF. The kit has no
layout for the fakeram SRAMs, so their 20 instances stay empty abstract cells, as in the
flow's own merge.

The abstract keeps the router's 2,650 signal pins as routed: 2,356 on M3 and M5 along the
south edge, 122 on M3 and M5 along the north edge of the west arm, 168 on M4 and M6 along
the west edge, and four on M4 on the notch's vertical edge. M1 to M7 are obstructed over
the L and the notch is left open on every layer. Each pin keeps a clearance of one track of
its layer and a lane out to the edge. The technology LEF defines no overlap layer, so the L
is given by these obstructions, and ``SIZE`` is its bounding box (297.216 by 293.76 um). VDD and VSS carry
their M8 and M9 straps as one port each (24 and 25 straps a layer), and every bump feed
point of ``power_sources.toml`` as a port of class ``BUMP`` of its own, the width of its
strap (117 for VDD, 54 for VSS).

``sorrento_ce.v`` has no supply pins and none of the fill, decap and tap cells, so a timer
links it with the Liberty files alone (133,513 instances, 20 of them SRAMs).
``sorrento_ce.pg.v`` has every cell and the VDD and VSS connections.

The kit has one set of extraction rules, so one SPEF serves SS, TT and FF. It is written
the way sign-off extracts, by OpenROAD from the DEF with the platform's via resistances,
and it equals sign-off's ``SS.spef`` of run main7 byte for byte below its date line. The
router's own extraction of the same database read 9.6% more capacitance on the median net
(1.5% to 17% between the 5th and 95th percentile), so it is not used.

Each SDC is the mode's file from ``constraints/`` with the files it sources written in,
only the branches of its mode kept, and the sign-off helper replaced. Every
``at_mean_arrival`` becomes the register clock pin that the helper picked with SS, TT and
FF loaded together, so one file serves every corner, and ``set_propagated_clock
[all_clocks]`` takes the place of the helper's own. The comments and reasons stay with
their lines. A chip-level timer reads the file with nothing else, and it still holds the
block's driving cell and load at its ports.

======= ===== ================================================ ===========================
Mode    Clock Reference pin                                    Mean arrival SS / TT / FF
======= ===== ================================================ ===========================
func    mclk  ``u_tracker_bank.g_trk[5].t_yfree[20]$_DFF_P_``  300.0 / 227.9 / 189.4 ps
func    hclk  ``u_redirect.u_rwd.p_addr[137]$_DFF_P_``         242.2 / 184.9 / 154.1 ps
func    fclk  ``u_ahb_regs.arg1[28]$_DFFE_PP_``                148.8 / 114.0 / 95.4 ps
shift   tclk  ``u_slice0.owned[3][6]$_DFF_P_``                 445.8 / 328.1 / 263.0 ps
capture mclk  ``u_tracker_bank.g_trk[5].t_yfree[20]$_DFF_P_``  319.6 / 240.0 / 197.5 ps
capture hclk  ``u_redirect.u_rwd.out_addr[25]$_DFFE_PP_``      264.1 / 199.3 / 164.7 ps
======= ===== ================================================ ===========================

The timing models are written by the router's ``write_timing_model``, one mode and corner
in a session of its own, from the routed database, the SPEF above and the flattened SDC
without its ``set_driving_cell`` line. The routed database carries the flow's aim at
sign-off, which lets coupling hasten early edges, and ``tools/views_hooks.tcl`` turns it
off first. The sessions read run-time copies of the sequential Liberty files in which the
clock gates' delay arc holds whatever the enables are, as sign-off reads them. With the
kit's files OpenSTA passes no rising edge through a gate whose enable is held at 1, as
every frame gate's test enable is in shift mode.

Each model holds the setup and hold arcs of every input, an early and a late clock-to-output
arc of every output, and the clock tree's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin. Read them as follows:

- Time the model with propagated clocks. With ideal clocks the timer also drops the block's
  insertion delay: the late clock-to-output of ``ch0_cmd_valid`` read 119 ps, against
  438 ps with propagated clocks.
- Derate the block's instance as the block's SDC derates every cell (0.95 early and 1.05
  late). The setup and hold arcs already hold the block's derates, while the delay arcs
  do not: without a derate the late clock-to-output of ``ch0_cmd_valid`` read 438.4 ps
  against 461.1 ps flat, and the early one 416.4 ps against 396.4 ps. With it they read
  460.3 and 395.5 ps.
- The router leaves out exceptions with ``-to``, so the outputs that a mode
  does not run are modelled as timed on its idle clock: ``scan_out`` on mclk in func, every
  functional output on tclk in shift, and the AHB outputs and ``scan_out`` on tclk in
  capture. Bound or false-path them at the top as the block's SDC does.

Reading the views back
----------------------

``make views-check`` runs these checks, and each of them fails, rather than skips, where a
file, a table column or a pin is missing:

- ``check_gds.py`` reads the GDS in KLayout: one top cell, every component of the DEF placed
  as often as the DEF has it, a layout for every cell but the SRAMs, and nothing drawn
  outside the L or in its notch.
- ``check_lef.py`` compares the abstract with the DEF: the box of the outline, every pin's
  direction, layer and shape, a clear lane from each pin to the edge, obstructions on M1 to
  M7 only, inside the L and clear of the pins, the M8 and M9 straps exactly as the DEF's
  stripes, and one bump port for each feed point.
- A wrapper instantiates the block and puts a flop on every port, on the port's related
  clock. OpenROAD reads the technology LEF, the abstract, the Liberty files and the model
  into it, and the script fails where a pin of the abstract and of the model differ. The
  wrapper's clocks are propagated and its cells derated as above, with no uncertainty.
- The flat block (netlist, SPEF, flattened SDC) is timed in sta with each input's arrival
  and slew taken from the wrapper, each output loaded with the wrapper's flop, and no
  uncertainty. ``compare.py`` then compares, at every port, the setup and hold slack of the
  inputs and the early and late clock-to-output arrival of the outputs. Ports that an
  exception names are listed and not compared, and a pin without arcs in the model must
  reach no check in the flat block either.
- The flat block is timed once more in each mode under the flattened SDC and under the
  sign-off SDC with the helper, in sta, one corner a session as sign-off does it.
  ``compare_endpoints.py`` compares every endpoint's slack and fails on any warning that
  the flattened SDC raises. Every driver without parasitics must drive no load (87
  drivers, all unloaded).

The GDS and the abstract passed:

.. code-block:: text

   check_gds: pass 250384 components of 291 masters placed as in the DEF
   check_gds: pass every placed cell has a layout; ['fakeram7_256x32', 'fakeram_256x128'] stay abstracts (20 instances)
   check_gds: pass no shape in the notch of the L (0 found)
   check_lef: pass every signal pin has the DEF's direction, layer and shape, inside the L, with a clear lane to the edge
   check_lef: 4 pins stand back from the edge: hclk 0.1 um, hrst_n 0.1 um, mclk 0.1 um, mrst_n 0.1 um
   check_lef: pass M5 obstruction lies in the L, clear of 1052 pins, and covers 99.98% of it
   check_lef: pass VDD: 117 bump ports hold the 117 feed points of power_sources.toml

Boundary timing
~~~~~~~~~~~~~~~

Each row gives the model's reading less the flat block's at every compared port, signed so
that a positive difference means the model reads better (more slack, an earlier late
arrival or a later early arrival). The check allows 3 ps better and 25 ps worse.

=======  ======  ======================  =====  =====  ========================  ========================
Mode     Corner  Check                   Ports  Mean   Lowest (port)             Highest (port)
=======  ======  ======================  =====  =====  ========================  ========================
func     SS      input setup             1,249  -0.06  -1.12 (ch1_cmd_ready)     +0.22 (ch1_wack_tag[7])
func     SS      input hold              1,249  +0.79  -4.53 (ch2_cmd_ready)     +1.55 (ahb_hwdata[15])
func     SS      clock to output, late   1,340  +0.67  -5.86 (ahb_hrdata[8])     +1.10 (ahb_irq)
func     SS      clock to output, early  1,340  -1.01  -17.63 (ahb_hrdata[12])   -0.18 (ch0_cmd_addr[28])
func     FF      input setup             1,249  +0.02  -0.26 (ch1_cmd_ready)     +0.23 (ch0_rdata_tag[6])
func     FF      input hold              1,249  +0.18  -2.47 (ch2_cmd_ready)     +0.44 (ahb_hwdata[13])
func     FF      clock to output, late   1,340  -0.08  -2.95 (ahb_hrdata[8])     +0.19 (ahb_hresp)
func     FF      clock to output, early  1,340  -0.44  -9.28 (ahb_hrdata[12])    -0.01 (ch0_cmd_addr[31])
shift    SS      input setup             16     +0.24  +0.02 (scan_in[14])       +0.78 (scan_in[7])
shift    SS      input hold              16     +1.01  +0.67 (scan_in[12])       +1.94 (scan_in[15])
shift    SS      clock to output, late   16     +0.52  +0.13 (scan_out[15])      +0.83 (scan_out[14])
shift    SS      clock to output, early  16     -0.55  -1.19 (scan_out[14])      -0.15 (scan_out[2])
shift    FF      input setup             16     +0.12  -0.04 (scan_in[1])        +0.39 (scan_in[12])
shift    FF      input hold              16     +0.19  -0.14 (scan_in[7])        +0.86 (scan_in[15])
shift    FF      clock to output, late   16     -0.17  -0.36 (scan_out[7])       +0.04 (scan_out[14])
shift    FF      clock to output, early  16     -0.19  -0.34 (scan_out[13])      -0.06 (scan_out[6])
capture  SS      input setup             1,203  +0.04  -1.04 (ch1_cmd_ready)     +0.30 (ch1_wack_tag[7])
capture  SS      input hold              1,203  +0.48  -4.82 (ch2_cmd_ready)     +0.60 (ch2_rdata[127])
capture  SS      clock to output, late   1,305  +0.36  +0.01 (ch0_cmd_addr[12])  +0.50 (ch2_cmd_tag[10])
capture  SS      clock to output, early  1,305  -0.80  -1.15 (ch1_cmd_last)      -0.08 (ch0_cmd_addr[28])
capture  FF      input setup             1,203  +0.06  -0.23 (ch1_cmd_ready)     +0.25 (ch0_rdata_tag[6])
capture  FF      input hold              1,203  +0.11  -2.53 (ch2_cmd_ready)     +0.22 (ch2_rdata[191])
capture  FF      clock to output, late   1,305  -0.15  -0.42 (ch1_cmd_write)     -0.07 (ch1_wdata[214])
capture  FF      clock to output, early  1,305  -0.35  -0.49 (ch2_wdata[147])    +0.02 (ch0_cmd_addr[31])
=======  ======  ======================  =====  =====  ========================  ========================

The ports that an exception names are not compared: 38 in func (the scan ports and the
asynchronous inputs), 2,593 in shift and 119 in capture. The largest difference is the
early clock-to-output of the AHB read data in func, where the model reads up to 17.6 ps
early at SS (``ahb_hrdata[12]``: 332.8 ps against 350.4 ps), which errs on the safe side
for hold at the top.

Constraints
~~~~~~~~~~~

The flattened SDC and the sign-off SDC gave the same endpoints, each constrained under both,
and the flattened one raised no warning. The table gives the worst slack in ps under each,
beside sign-off's own figure of run main7, and the largest change of any endpoint's slack
between the two SDCs in that mode and corner:

=======  ======  =====  =========  ============  =============  ==============  ============
Mode     Corner  Check  Endpoints  Sign-off SDC  Flattened SDC  Sign-off main7  Largest move
=======  ======  =====  =========  ============  =============  ==============  ============
func     SS      setup  58,918     +80.15        +79.37         +78.36          0.79
func     SS      hold   58,861     +33.20        +33.20         +33.20
func     FF      setup  58,918     +208.87       +208.87        +208.42         0.32
func     FF      hold   58,861     +12.47        +12.47         +12.47
shift    SS      setup  58,904     +175.91       +175.91        +175.91         0.35
shift    SS      hold   56,368     +33.20        +33.20         +33.20
shift    FF      setup  58,904     +454.89       +454.89        +454.89         0.46
shift    FF      hold   56,368     +12.47        +12.47         +12.47
capture  SS      setup  58,920     +76.36        +76.63         +76.12          0.48
capture  SS      hold   58,828     +33.20        +33.20         +33.20
capture  FF      setup  58,920     +207.26       +207.70        +207.25         0.45
capture  FF      hold   58,828     +12.20        +12.47         +12.18
=======  ======  =====  =========  ============  =============  ==============  ============

The worst hold of every mode and corner and the worst setup in shift equal sign-off's within
0.02 ps. The worst setup in func and capture is the input path from ``ch2_cmd_ready`` into
``u_slice2.rq_count[2]``, whose budget counts from the reference register, and it moves
with the register that the helper picks. In func at SS the per-corner session took
``u_tracker_bank.sd_trk[185]$_DFF_P_``, where sign-off main7 took
``u_slice3.g_wq[3].data[148]$_DFF_P_``, both as near the mean as any, and read +80.15 ps
against sign-off's +78.36 ps.

Bad inputs
~~~~~~~~~~

``make views-bad-inputs`` runs each check on its bad input under ``tests/bad_input`` and
fails if any of them passes:

================================ =====================================================================
Input                            What is wrong with it
================================ =====================================================================
``views_boundary/``              port tables of a func SS model written with ideal clocks
``views_boundary/``, at FF       the FF tables, which are missing
``views_endpoints/``             a slack moved by 7 ps and a warning of the flattened SDC
``views_abstract.sed``           an M4 obstruction over the whole box, pins and notch included
``views_gds.def``                two components that the GDS does not hold
================================ =====================================================================

.. code-block:: text

   views-bad-inputs: boundary refused its bad input: compare: FAIL func SS input setup: the model reads 277.2 ps worse at ch0_rdata[170]
   views-bad-inputs: boundary_missing refused its bad input: compare: FAIL tests/bad_input/views_boundary/func/wrapper_FF.tsv is missing
   views-bad-inputs: endpoints refused its bad input: compare_endpoints: FAIL func SS: Warning 363: sorrento_ce_func.sdc line 25, pin 'u_clock_ctrl_a.u_func_sel2/QN' not found.
   views-bad-inputs: abstract refused its bad input: check_lef: FAIL every signal pin has the DEF's direction, layer and shape, inside the L, with a clear lane to the edge (not so: ['hclk', 'hrst_n', 'mclk', 'mrst_n'], 4 in all)
   views-bad-inputs: gds refused its bad input: check_gds: FAIL 2 components of 2 masters placed as in the DEF (differ: {'fakeram_256x128': 1, 'BUFx2_ASAP7_75t_R': 1}, ...)

The port tables of ``views_boundary/`` are twelve rows of a real run: a func SS model written
from the SDC without ``set_propagated_clock``, put into the wrapper and compared with the
flat block. Its clock-to-output lacks the insertion delay, and the late arrival at
``ch1_cmd_tag[6]`` reads 325.2 ps early.

Run times
---------

The times are wall-clock seconds on the shared machine, with the two layout runs of the
other sessions beside it.

====================================== ======== ========== =====================
Step                                   Sessions Seconds    Tool
====================================== ======== ========== =====================
Netlists, abstract, straps             1        2          the router
Abstract reshaped                      1        1          Python
Extraction                             1        76         OpenROAD, 3 threads
Reference pins, SS, TT and FF together 3        271 to 296 sta, 3 threads
Timing models                          9        11 to 12   the router, 3 threads
``make views`` in all                           1,039
GDS and abstract checks                2        4 to 8     Python
Flat block, flattened SDC              6        95 to 106  sta, 1 thread
Flat block, sign-off SDC and helper    6        118 to 154 sta, 1 thread
Wrapper with the models                6        8 to 11    OpenROAD, 1 thread
Flat block, wrapper's port timing      6        136 to 182 sta, 1 thread
Comparisons                            2        1 to 6     Python
``make -j3 views-check`` in all                 814
``make views-bad-inputs`` in all                12
====================================== ======== ========== =====================

The three sessions that pick the reference pins take 82% of ``make views``, because each
loads the block at all three corners and the helper times it there.

Failures and open points
------------------------

The first abstract enclosed ``mclk``, ``hclk``, ``mrst_n`` and ``hrst_n`` in its M4
obstruction. These four pins stand 0.1 um back from the vertical edge of the notch (the
pin's M4 shape ends at x = 148.508 um, the edge is at 148.608 um), and a clearance of one
track did not reach the edge. The abstract now keeps a lane from every pin to the nearest
edge, and the check asks for one. The top's wire must still run 0.1 um into the block's
box to reach these pins, and moving them onto the edge is for the floorplan.

The first comparison failed 82 times on pins that the model has no arc for (the unread
``chN_wack_tag`` and ``ahb_htrans[0]``, ``scan_en``, ``test_mode``): the timer gives such a
port a slack of its own even where no path leaves it. The check now searches their paths.

*closing: tool traps between a stock flow and sign-off* (section asap7, at 20,000 cells and
more) says that ``write_timing_model`` counts the clock port's driving cell into every arc.
A func SS model written with the driving cell in its SDC gave the same differences from the
flat block as the one without it, within 0.1 ps, so that effect was not seen here. The
views still leave the driving cell out.

OpenSTA's own ``write_timing_model`` was also tried on func SS. It wrote a single
clock-to-output arc for each output (436.3 ps at ``ch0_cmd_valid``) and no early one, which
hides hold at the top, so the router writes the models.

Left open:

- The TT models are written but not read back: the comparison covers SS and FF.
- No top has routed to the abstract yet, so pin access is checked only by the lanes above.
- The SDCs keep the block's driving cell and 2 fF load at its ports. A top that times the
  block's netlist in place replaces them with its own drivers and loads.
- The SRAMs stay empty abstract cells in the GDS, because the kit has no layout for them.
- The reference pins of the SDCs belong to this layout. A new layout needs new views.

Run views_main8
---------------

``make views`` and ``make -j3 views-check`` on the layout of run main8
(``VIEWS_LAYOUT=build/layout``) built every view, and every read-back passed except the
boundary comparison, which fails twice:

.. code-block:: text

   compare: FAIL func SS input setup: the model reads 4.7 ps better at ch1_cmd_ready
   compare: FAIL capture SS input setup: the model reads 4.8 ps better at ch1_cmd_ready
   compare: FAIL, 2 findings

Every other port of every mode and corner reads within -8.6 to +1.2 ps of flat timing.
The cause, traced on the views of main8 in sessions of their own: the worst flat setup
path of ``ch1_cmd_ready`` (falling, into ``u_slice1.rq_count[0]``) runs through a full
adder's CON to SN arc, an arc that starts at a cell's output pin. The router's model
writer leaves out every path through such an arc, so the model kept the next worst path,
into ``u_slice1.rq_count[2]``, 4.76 ps shorter: 3.27 ps of data delay and 1.50 ps of
library setup, with 0.03 ps of table interpolation. With ``set_disable_timing -from CON
-to SN`` on all 215 full adders, flat timing moved this one value and no other, to the
model's. A one-adder netlist gave a model with no arc at all for the adder's input.

Models padded for output-started arcs
-------------------------------------

Each model session now records every port's setup and hold slack (inputs) and early and
late arrival (outputs), rise and fall, at input slews of 160 and 0 ps, once as timed and
once with every arc that starts at an output pin disabled (found in the loaded Liberty:
CON to SN of ``FAx1`` and ``HAxp5``). It enables them again and writes the model, which
comes out byte for byte as without the step. ``scripts/views/pad_model.py`` then adds the
larger of the two differences to the port's tables of that check, where the full timing
is worse, writes ``lib/sorrento_ce_MODE_CORNER.shifts.tsv``, and fails where a timed port
has no arc (new bad input ``views_pad/``). On main8's data the shifts were 4.76 ps on
``ch1_cmd_ready`` setup and 0.86 to 0.90 ps on ``ch3_cmd_ready`` at SS in func, capture and
shift, and the wrapper then read func SS setup within -0.5 to +0.2 ps of flat timing. On
main7 ``make views``, ``make -j3 views-check`` and ``make views-bad-inputs`` passed with
the padding (shifts up to 4.91 ps, on the fall side of ``ch1_cmd_ready`` hold at SS, which
the port-level comparison had not shown). A port with arcs to several clocks gets one
shift on every arc of the check.


Run views_main9
---------------

``make views`` and ``make -j3 views-check`` within ``make signoff`` in the clean checkout
of ``0623f60`` (the layout of run main9) built every view and passed every read-back: the
GDS and abstract checks, the boundary comparison, and the endpoints under the flattened
and the sign-off SDC. The models needed no padding on this layout (0 shifts in all nine).
The same views built from run r4's identical layout gave the same abstract byte for byte.
The boundary comparison, signed as above (positive: the model reads better):

======= ====== ====================== ===== ===== ========================== ==========================
Mode    Corner Check                  Ports Mean  Lowest (port)              Highest (port)
======= ====== ====================== ===== ===== ========================== ==========================
func    SS     input setup            1,249 +0.0  -1.5 (ch2_cmd_ready)       +0.6 (ch3_rdata[247])
func    SS     input hold             1,249 +0.6  -4.7 (ch1_cmd_ready)       +1.5 (ahb_hwdata[2])
func    SS     clock to output, late  1,340 +0.5  -0.3 (ahb_hrdata[5])       +1.3 (ahb_hreadyout)
func    SS     clock to output, early 1,340 -0.9  -13.4 (ahb_hrdata[8])      -0.1 (ch0_cmd_addr[23])
func    FF     input setup            1,249 +0.0  -2.8 (ch1_cmd_ready)       +0.5 (ch3_rdata[123])
func    FF     input hold             1,249 +0.2  -3.1 (ch0_cmd_ready)       +0.4 (ahb_hwdata[5])
func    FF     clock to output, late  1,340 -0.1  -0.3 (ch3_wdata[6])        +0.2 (ahb_hresp)
func    FF     clock to output, early 1,340 -0.4  -7.1 (ahb_hrdata[8])       +0.0 (ch1_cmd_addr[6])
shift   SS     input setup            16    +0.2  -0.1 (scan_in[10])         +0.6 (scan_in[6])
shift   SS     input hold             16    +1.1  +0.7 (scan_in[6])          +1.2 (scan_in[9])
shift   SS     clock to output, late  16    +0.8  +0.3 (scan_out[1])         +1.1 (scan_out[15])
shift   SS     clock to output, early 16    -0.7  -1.2 (scan_out[14])        -0.1 (scan_out[3])
shift   FF     input setup            16    +0.1  +0.0 (scan_in[2])          +0.6 (scan_in[6])
shift   FF     input hold             16    +0.2  -0.1 (scan_in[6])          +0.4 (scan_in[15])
shift   FF     clock to output, late  16    -0.1  -0.3 (scan_out[1])         +0.2 (scan_out[15])
shift   FF     clock to output, early 16    -0.2  -0.4 (scan_out[10])        +0.0 (scan_out[0])
capture SS     input setup            1,203 +0.0  -1.5 (ch2_cmd_ready)       +0.6 (ch3_rdata[247])
capture SS     input hold             1,203 +0.5  -4.8 (ch1_cmd_ready)       +0.7 (ch2_rdata[253])
capture SS     clock to output, late  1,305 +0.4  -0.1 (ch1_cmd_addr[25])    +0.6 (ch3_wdata[6])
capture SS     clock to output, early 1,305 -0.9  -1.2 (ch3_wdata[47])       -0.1 (ch0_cmd_addr[6])
capture FF     input setup            1,203 +0.0  -2.8 (ch1_cmd_ready)       +0.5 (ch3_rdata[123])
capture FF     input hold             1,203 +0.1  -3.2 (ch0_cmd_ready)       +0.2 (ch3_rdata[202])
capture FF     clock to output, late  1,305 -0.1  -0.4 (ch3_wdata[6])        +0.0 (ch0_wdata[254])
capture FF     clock to output, early 1,305 -0.4  -0.5 (ch2_wdata[41])       +0.0 (ch1_cmd_addr[6])
======= ====== ====================== ===== ===== ========================== ==========================

The largest differences are again the early clock-to-output of the AHB read data in func,
which the model reads early (safe for hold at the top), and ``ch1_cmd_ready`` hold at SS,
which it reads 4.7 ps worse than flat.

Run views_main12
----------------

``make views`` and ``make -j3 views-check`` within run main12 (``make signoff
SIGNOFF_FLAGS=--record`` on ``a758f71``, the mended RTL's layout with the controllers'
``scan_en`` branch) built every view and passed every read-back: the GDS and abstract
checks, the boundary comparison, and the endpoints under the flattened and the sign-off
SDC. ``make pin-table`` wrote a pin table that differs from the one that the integration
notes then held (release 1.1's, run main9): the ports keep their edges, but their spans
and layers along each edge moved. An earlier version of this record called the table
unchanged, which was wrong; the notes now include the table of these views. The models needed 1 shift in each SS and
TT model and 2 in each FF model. The endpoint comparison read the same worst slacks with
both SDCs within 1.0 ps:

.. code-block:: text

   compare_endpoints: func SS worst setup: 51.42 ps with the sign-off SDC, 52.42 ps with the resolved one
   compare_endpoints: func FF worst hold: 9.96 ps with the sign-off SDC, 9.96 ps with the resolved one
   compare_endpoints: shift SS worst setup: 143.99 ps with the sign-off SDC, 143.99 ps with the resolved one

These views are not released. The integration notes give this layout's figures.
