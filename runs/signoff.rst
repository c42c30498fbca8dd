Sign-off runs
=============

Two whole runs of the sign-off command were made, each with four cores.

run2
----

The layout that the flow built from the RTL of commit ``702c8ef`` (NTRK = 14, routed
with no router violation, the first to reach GDS). It showed what the flow and the
configuration still lacked. The RTL had moved on by then, so its rtl, gatesim, power and
ir checks judged an older netlist and failed or could not run for that reason alone.

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail unread_input: 16 unread inputs not listed: ch0_wack_tag[0] ... ch3_wack_tag[3]
   FAIL  crossings    2 of 4 items passed
         fail unlisted/func: 153 crossings with no [[crossing]] entry
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 29 ports meet logic with no buffer or pad between: ahb_haddr[0] ...
   FAIL  slack        48 of 54 items passed
         fail hold/shift/SS: -0.21819 ns, u_ahb_regs.cmd_req to u_job_ctrl.u_req_sync.meta; 66 endpoints
         fail output_hold/shift/FF: -0.031316 ns, u_ahb_regs.error_first to scan_out[15]
   PASS  lock, size, design, placement, equiv, grid, lvs, coverage, bench, macros,
         parasitics, corners, routing

Fixes that followed: the write acknowledge's line bits are listed as unread with their
reason, every crossing has an entry with its scheme and reason, placement buffers every
port, routing ends with a repair on the extracted wires, and the shift constraints bound
the fclk-mclk paths as the other modes do. Setup and hold in func and capture already
passed at SS, TT and FF.

main3
-----

The layout of commit ``7f46323`` (``make finish``: 101,664 synthesized cells, routed with
no router violation). Every check that was run passes except slack:

.. code-block:: text

   PASS  size, design, structure, grid, equiv, crossings, lvs, placement, rtl, power,
         macros, bench, coverage, ir, parasitics, electrical, corners, routing, gatesim
   FAIL  slack        47 of 54 items passed
         fail hold/shift/SS: -0.044518 ns, scan_in[13] to u_tracker_bank.g_trk[5].t_aged[59]/SI
         fail output_hold/shift/FF: -0.035781 ns, u_ahb_regs.error_first to scan_out[15]
         fail hold/capture/FF: -0.007806 ns, u_ahb_regs.cmd_arg1[12] to u_ahb_regs.cmd_arg1[11]/SI

============================= ============= ============= =============
Mode                          Setup SS (ps) Hold SS (ps)  Hold FF (ps)
============================= ============= ============= =============
func                          +357          +50           +14
capture                       +176          +52           -8
shift                         +176          -45           -36
============================= ============= ============= =============

The checks clocks, sdc, constrained, exceptions, drc, mutants, goals, faults and record
had not finished when these figures were taken. The remaining misses are all on scan paths: scan ports and scan inputs, which the flow
repairs with the functional constraints only. They are listed in signoff/pending with the
next step, a hold repair on the routed database under the shift and capture constraints.
The ir and power figures rest on the typical-only SRAM views and the macro power
estimates, so they are estimates.
