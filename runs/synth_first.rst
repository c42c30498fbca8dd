First synthesis at full size
============================

This run takes the whole RTL of ``sorrento_ce`` through synthesis at the slow corner
(SS, 0.63 V, 100 C) with ``NTRK`` = 32, the default of the RTL, against a 714 ps
``mclk``. It gives the cell count from which ``NTRK`` is set, and the longest paths while
they are still cheap to mend in the RTL.

The RTL was still being edited during the run, so it was copied first, and every figure
below comes from that copy (``build/synth/first/rtl``, file hashes in
``build/synth/first/rtl.sha256``, whose own digest begins ``6fe2149664ce``). The command
was:

.. code-block:: sh

   make synth BUILD=build/synth/first RTL_FILES="build/synth/first/rtl/sce_pkg.sv ..."

It took 16 s of wall time on 8 threads (40 s of CPU) and 1.2 GB of memory. Synthesis read
the RVT, LVT and SLVT libraries together and the functional SDC with its 5% derates.

Size
----

====================== =====================
Figure                 NTRK = 32
====================== =====================
Standard cells         136,066
Logic (with inverters) 105,356
Buffers                881
Flip-flops             29,771
Clock gates            58
SRAM macros            20
SLVT share             11.6%
Area                   42,212 um2 with macros
====================== =====================

The specification plans 85,000 cells, and sign-off on this machine fits about 110,000.
The tracker bank dominates. Each tracker costs about 2,800 cells, three times the plan's
estimate (30,000 for 32 trackers), because every tracker holds its own 64-bit written,
dirty, busy and free vectors with match and update logic for two header lanes and four
slices. The same RTL copy was therefore also synthesized at other values of ``NTRK``:

====== ======== ======= ====== ========== ============================
NTRK   Cells    Flops   SLVT   Area um2   Clock by the estimate
====== ======== ======= ====== ========== ============================
12     79,871   21,039  8.5%   35,175     met, 9 ps to spare
14     85,435   21,911  7.4%   35,860     met, 1 ps to spare
16     91,789   22,783  9.1%   36,632     met, 7 ps to spare
24     110,783  26,283  9.5%   39,329     met, 5 ps to spare
32     136,066  29,771  11.6%  42,212     met, 14 ps to spare
====== ======== ======= ====== ========== ============================

``NTRK`` = 14 comes nearest 85,000 cells (85,435). Values above 24 exceed what sign-off
fits on this machine. Counts move by about 2% from one run to the next for the same RTL,
because any change of the script or the text draws the cells anew.

Timing at SS
------------

Three timings of the netlist at 714 ps agree that no path misses by much, and disagree on
how much the wires will take:

============================================== ========== ======================
Timing                                         mclk WNS   Failing endpoints
============================================== ========== ======================
Layout estimate of synthesis (FLOW-040)        +14 ps     none
Synthesis timer, wires by fan-out, no repair   -240 ps    8,283 (TNS -335 ns)
OpenSTA, no wires, ideal clocks, derates       +8 ps      none
============================================== ========== ======================

No ``hclk`` or ``fclk`` endpoint fails in any of the three, and OpenSTA leaves them
281 ps and 661 ps. The synthesis timer places no buffers, so its figure bounds what
placement repair has to mend. The worst path shows why:

.. code-block:: text

   Endpoint u_tracker_bank.g_trk[12].t_dirty[4]$_SDFF_PP0_/D, slack -239.8
   Startpoint u_redirect.u_rwd.p_addr[177]$_DFF_P_/CLK, rising edge of hclk
    175.2  175.2 ^  34  28.7  290.7  ... -> QN (DFFHQNx1_ASAP7_75t_SL)
     94.1  269.3 v  46  36.8  161.9  _162314_/A -> Y (INVx3_ASAP7_75t_SL)
    ...
     67.8  534.0 ^  69  58.4  103.9  _205658_/A -> Y (AND2x6_ASAP7_75t_SL)
    110.1  644.1 v  53  46.4  181.4  _205659_/A -> Y (INVx2_ASAP7_75t_SL)
    ...
           903.9   arrival
           664.1   required

Longest paths and their RTL
---------------------------

The failing endpoints of the synthesis timer fall into a few groups:

.. list-table::
   :header-rows: 1

   * - Launching registers
     - Worst
     - Endpoints
     - RTL origin
   * - ``u_redirect.u_rwd.p_addr`` (``hclk``)
     - -240 ps
     - 3,873
     - The RwD page id leaves the last header stage unregistered (``redirect_lane.sv:139``),
       is compared with the page of all 32 trackers (``tracker_bank.sv:232-234``) and
       marks the line dirty in every tracker's 64-bit vector (``tracker_bank.sv:488``),
       all in one ``mclk`` cycle.
   * - ``u_tracker_bank.visit``
     - -112 ps
     - 1,795
     - The one-hot sweep read of the visited tracker (``tracker_bank.sv:261-276``) feeds
       the free-line update of every tracker.
   * - ``u_mclk_reset.clear``
     - -97 ps
     - 644
     - The registered clear of the ``mclk`` domain reaches every tracker. Its buffer tree
       is left to placement, so the timer sees one flop driving it all.
   * - ``u_redirect.u_req``
     - -95 ps
     - 29
     - The Req lane chooses the destination frame from the tracker answer
       (``st_dst``).
   * - ``u_walker.cur``
     - -65 ps
     - 409
     - The per-job walker state is chosen by ``cur`` and stepped in the same cycle.
   * - ``u_walker.alloc_job_valid``
     - -56 ps
     - 212
     - One allocation valid bit reaches the vectors of all 32 trackers.
   * - ``u_job_ctrl.tu_state``
     - -42 ps
     - 864
     - The table update state selects the write data of the location-table SRAMs.

The first two groups grow with ``NTRK``, since one register fans out to every tracker.
Registering ``q_page`` and ``q_line_onehot`` in the ``mclk`` domain beside the tracker bank
would cut the first group, at the cost of one ``mclk`` stage of the redirect pipeline.

Before and after the crossing fix
---------------------------------

The first run, on an earlier state of the RTL, missed ``fclk``. The response error bit
of the command handshake goes straight into ``u_ahb_regs.irq_status[9]`` as well as into
``cmd_err``, and only the latter was bounded, so the path was timed as an ``mclk`` to
``fclk`` path at the nearest edges:

.. code-block:: text

   Note: [FLOW-040] 153581 cells, ...; the clock of 2500 ps is missed by 192 ps, at fclk
   Note: [FLOW-046] the latest path runs from u_job_ctrl.rsp_err$_SDFFE_PP0P_/QN
         to u_ahb_regs.irq_status[9]$_DFF_P_/D

``irq_status`` was added to the registers that take the response words in
``constraints/crossings.sdc``. On the same RTL:

================================ ============== ============
Figure                           Before         After
================================ ============== ============
Cells                            153,561        153,489
``fclk`` by the estimate         -192 ps        met
``mclk`` by the estimate         not aimed at   met, 0 ps
================================ ============== ============

Checks
------

``make equiv`` proved the netlist equal to its RTL copy in 22 s, with the scan outputs
removed, ``scan_en`` held at 0 and all 20 macros compared at their pins. An earlier proof
against the live ``rtl/`` folder failed at ``ch0_cmd_last``, because the RTL changed
between synthesis and the reference. Prove a netlist only against the RTL that made it.

The three SDC files passed the early sign-off run (lock, sdc, constrained, exceptions)
on this netlist in all three modes. That run took port limits for ``ch0_*`` to
``ch3_*``, for the scan ports in shift, and a driver and load for every other port from
a trial configuration, since the locked pattern ``ch?_*`` matches no port in sign-off.

Not checked here: hold, the fast corner, timing in capture and shift, and any figure
after placement. The fakeram timing rests on a typical view only, so paths into and out
of the SRAMs are estimates.
