Placed timing and the RTL
=========================

The first placement of the 14-tracker netlist (84,491 cells, the RTL of commit
``5e8d72a``, 4 threads) missed mclk by 268 ps at SS with 5% OCV. The timer's path breakdown showed three causes, each of about the same
weight:

.. code-block:: text

   u_slice1.wq_rd_ptr  -> u_slice1.cmd_addr        -267.8  logic 443  buffer 164  wire 276  199 um
   u_tracker_bank.t_written -> u_redirect.u_rwd.st_to_y  -265.7  logic 396  buffer 155  wire 261
   u_job_ctrl.op       -> u_job_ctrl.rsp0          -263.7  logic 438  buffer 265  wire 173
   u_slice3.ac_valid   -> u_tracker_bank.ac_ok     -263.3  logic 254  buffer 404  wire 224
   u_mclk_reset.stop   -> u_tracker_bank.t_aborted  -83.3  buffer 466

Slices sit along the south edge under their staging pairs and the tracker bank in the hub,
up to 250 um apart, and every slice request was answered in the same or the next cycle.
The redirect compared the header's page with every tracker and selected one of 64 line
bits in one cycle. Job control decoded a command and selected its response in one cycle,
and the engine resets fanned out from one register to 27,000 flops.

The fixes went into the RTL (commit ``702c8ef``):

- Every slice-to-bank signal is registered at the bank and every answer comes from a bank
  register, so grants and accept results arrive two cycles after the request.
- The redirect registers the page match at E8 and samples the line at E9, which makes D
  3 and every engine wait 35 cycles. Each tracker reduces its 64 lines to two bits before
  the lanes' OR.
- Job control decodes a command a cycle ahead, and the tracker read is a bank register.
- Each unit keeps local registered copies of the engine resets.

The bank and redirect groups came to between -7 and -42 ps at placement, with draws
between placements moving single paths by 50 to 80 ps. The tracker read path, the last
one over -100 ps, closed once the bank registered it.

============================== ============ ============
Group                          Before (ps)  After (ps)
============================== ============ ============
redirect line select           -266         -7
slice accept to ``ac_ok``      -263         -22
slice port address             -268         -76
job control response           -264         met
tracker read into job control  n/a          met
============================== ============ ============

Routed
------

With these changes the flow routed both later builds without a router violation (run2 on
``702c8ef`` and main on ``864b5ee``). Global route read -102.9 and +2.2 ps of setup, and
extraction after detailed routing read +81.8 and +109.2 ps, with hold at -19.8 and
-22.8 ps, because the flow repaired hold only at global route. The flow now repairs on
the extracted wires after detailed routing and buffers every port, which sign-off's
electrical check asks for (run2 left 29 ports, most of them AHB inputs, with no buffer).

The sign-off run on run2 (see signoff.rst) passed setup and hold in func and capture at
SS, TT and FF. It failed hold in shift on 66 endpoints between the fclk and mclk domains,
which the shift constraints now bound like the other modes, and by 4 to 31 ps on
``scan_out[15]``.
