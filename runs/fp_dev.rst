Layout bring-up on the first full netlist
=========================================

This run takes the netlist of ``NTRK`` = 14 (84,491 cells, 22,000 flip-flops, 20 SRAMs,
file digest beginning ``14880496a562``) through the floorplan, placement, the clock trees
and global routing at SS with 5% OCV. It set the placement density and the routing
reserve of the flow. Detailed routing was not started, because setup still misses by
far more than the flow allows for it.

The floorplan sized the L from the netlist: 14,028 um2 of cells with their scan flops and
23,876 um2 of macros give a box of 297.2 by 272.2 um and an L of 60,668 um2, 62.5% used at
the start. Scan insertion swapped 21,975 flops and left 17 plain ones (the controllers'
own flops and the synchronizers' first stages). The floorplan check passes on the placed
design.

Placement density
-----------------

At the flow's first target density of 0.65 the placer spread the tracker bank, the
redirect lanes and job control over the whole hub, and the worst paths crossed it several
times. ``report_failing_paths`` gave wire and repeaters about as much time as logic:

.. code-block:: text

   {"register": "u_job_ctrl.rsp0", ... "slack": -505.5, "logic": 429.2, "buffer": 425.1,
    "wire": 258.6, "distance": 15.72, "length": 484.74, "detour": 30.846, ...}

The same floorplan was placed at three densities:

======== ========== =========== ===========
Density  WNS (ps)   TNS (ns)    Area (um2)
======== ========== =========== ===========
0.65     -267.8     -174.5      39,432
0.85     -196.2     -25.3       39,394
0.92     -224.6     -32.8       39,287
======== ========== =========== ===========

The flow now places at 0.85. Repair may also rebuild logic cones (pin swapping is no
longer skipped), which the equivalence proof has to follow. Note that the spread between
draws is large: after the scan chains were renumbered by clock root, the same netlist
placed at 0.85 gave -233.7 ps and -110.3 ns.

Clock trees
-----------

With the SRAM clock pins hung on leaf buffers of their own beside each macro, the trees
measure as follows at placement (mean of early and late arrival, from the port):

====== ======= ====================== ======================
Clock  Corner  Registers (ps)         SRAM clock pins (ps)
====== ======= ====================== ======================
mclk   SS      308.0 to 348.6         324 to 349
mclk   FF      194.8 to 223.4         204 to 223
hclk   SS      230.9 to 261.6         none
hclk   FF      149.5 to 163.0         none
====== ======= ====================== ======================

The first attempt copied the nearest net that drove any sink, which took a branch net
above two clock gates and put one table about 60 ps ahead of the registers. Leaves are now
only nets that drive registers and no further buffers.

Behind the trees setup misses by 121 ps (TNS -120.6 ns), and hold repair added 12,585
buffers, most of them on input ports (their budgets count from the mean clock arrival)
and on scan inputs. Hold still misses by 56.6 ps at the address pins of the Req tables,
whose setup path is the worst of the design:

.. code-block:: text

   [INFO LPN-0116] The worst path runs from u_redirect.u_req.p_addr[137]$_DFF_P_/CLK to
   u_job_ctrl.g_table[3].u_tab_req.u_ram/addr_in[3], with slack -121.128.

Routing reserve
---------------

Global routing with the platform's reserve of a quarter of every layer overflowed 1,537
gcells over the tracker bank (x 25 to 125 um, y 100 to 175 um), while the die used under
a third of its tracks. Before repair, on the same tree:

============ ==================
Reserve      Overflowed gcells
============ ==================
0.25         1,537
0.20         185
0.15         87
0.10         10
============ ==================

The flow now keeps a tenth. After repair on the global routes, 17 gcells overflow, setup
misses by 85.6 ps and hold by 38.5 ps, and the flow stops before detailed routing.

Not checked
-----------

Detailed routing, extraction and every sign-off check were not run on this netlist.
Stage times were 3 s for the floorplan, 65 s for placement, 126 s for the trees and about
3 minutes for global routing and its repair, on 8 threads. The SRAMs have a typical view
only, so the figures at their pins are estimates.
