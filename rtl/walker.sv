// Schedule walker

module walker
  import sce_pkg::*;
(
  input  logic           clk,
  input  logic           m_stop,

  // job start and parameters
  input  logic           wk_start,
  input  logic [1:0]     wk_start_job,
  input  frame_t [3:0]   job_T,
  input  frame_t [3:0]   job_Z,

  // table and inverse map port
  output logic           wk_req_valid,
  input  logic           wk_req_ready,
  output logic [1:0]     wk_req_op,
  output logic [1:0]     wk_req_job,
  output logic [9:0]     wk_req_index,
  output logic [15:0]    wk_req_wdata,
  input  logic           wk_rsp_valid,
  input  logic [31:0]    wk_rsp_data,

  // move allocation
  output logic           alloc_valid,
  output page_t          alloc_page,
  output frame_t         alloc_src,
  output frame_t         alloc_dst,
  input  logic           alloc_ready,

  // walk finished
  output logic           wk_fin_valid,
  output logic [1:0]     wk_fin_job,
  output frame_t         wk_fin_hole
);

  // Each wait step is one below the step that takes its result, so a response or an
  // allocation answer moves the waiting job on by adding one.
  localparam logic [3:0] S_SCAN    = 4'd0;
  localparam logic [3:0] S_SCAN_W  = 4'd1;
  localparam logic [3:0] S_SCAN_R  = 4'd2;
  localparam logic [3:0] S_TAB     = 4'd3;
  localparam logic [3:0] S_TAB_W   = 4'd4;
  localparam logic [3:0] S_TAB_R   = 4'd5;
  localparam logic [3:0] S_MARK    = 4'd6;
  localparam logic [3:0] S_MARK_W  = 4'd7;
  localparam logic [3:0] S_MARK_D  = 4'd8;
  localparam logic [3:0] S_CLOSE   = 4'd9;
  localparam logic [3:0] S_CLOSE_W = 4'd10;
  localparam logic [3:0] S_CLOSE_R = 4'd11;
  localparam logic [3:0] S_ALLOC   = 4'd12;
  localparam logic [3:0] S_ALLOC_W = 4'd13;
  localparam logic [3:0] S_ALLOC_D = 4'd14;
  localparam logic [3:0] S_FIN     = 4'd15;

  localparam logic [1:0] P_CHAIN = 2'd0;
  localparam logic [1:0] P_CYCLE = 2'd1;
  localparam logic [1:0] P_CLOSE = 2'd2;

  localparam logic [1:0] A_TAB   = 2'd0;
  localparam logic [1:0] A_FILL  = 2'd1;
  localparam logic [1:0] A_CLOSE = 2'd2;

  localparam logic [1:0] OP_TAB_RD = 2'd0;
  localparam logic [1:0] OP_INV_RD = 2'd1;
  localparam logic [1:0] OP_INV_WR = 2'd2;

  // job contexts
  logic [3:0]            act;
  logic [3:0]            seen_inside;
  logic                  cur_seen_inside;
  logic [3:0][3:0]       step;
  logic [3:0][1:0]       phase;
  logic [3:0][1:0]       after;
  logic [3:0][9:0]       scan;
  logic [3:0][8:0]       slot;
  logic [3:0][8:0]       park;
  logic [3:0][8:0]       top;
  logic [3:0]            bottom;
  logic [3:0]            link_bottom;
  logic [3:0]            in_target;
  frame_t [3:0]          hole;
  frame_t [3:0]          first_hole;
  logic [3:0]            mv_kind;
  logic [3:0][8:0]       mv_slot;
  frame_t [3:0]          mv_src;
  frame_t [3:0]          mv_dst;
  logic [3:0][15:0]      spare;
  logic [3:0]            spare_ok;

  // engine
  logic [1:0]            cur;
  logic [1:0]            cur_next;
  logic [3:0]            cur_onehot;
  logic [3:0]            cur_step;
  logic [1:0]            cur_phase;
  logic [1:0]            cur_after;
  logic [9:0]            cur_scan;
  logic [8:0]            cur_slot;
  logic [8:0]            cur_park;
  logic [8:0]            cur_top;
  logic                  cur_bottom;
  logic                  cur_link_bottom;
  logic                  cur_in_target;
  frame_t                cur_hole;
  frame_t                cur_first_hole;
  logic                  cur_mv_kind;
  logic [8:0]            cur_mv_slot;
  frame_t                cur_mv_src;
  frame_t                cur_mv_dst;
  logic [15:0]           cur_spare;
  logic                  cur_spare_ok;
  logic                  cur_act;
  logic                  run;
  logic                  port_busy;
  logic [31:0]           rsp_data;
  logic [15:0]           rsp_entry;
  logic [15:0]           scan_entry;
  logic                  decide;
  logic                  pair_skip;
  logic [9:0]            scan_next_row;
  logic [18:0]           base;
  logic [3:0]            n_step;
  logic [1:0]            n_phase;
  logic [1:0]            n_after;
  logic [9:0]            n_scan;
  logic [8:0]            n_slot;
  logic [8:0]            n_park;
  logic [8:0]            n_top;
  logic                  n_bottom;
  logic                  n_link_bottom;
  logic                  n_in_target;
  frame_t                n_hole;
  frame_t                n_first_hole;
  logic                  n_mv_kind;
  logic [8:0]            n_mv_slot;
  frame_t                n_mv_src;
  frame_t                n_mv_dst;
  logic [15:0]           n_spare;
  logic                  n_spare_ok;
  logic                  issue;
  logic [1:0]            issue_op;
  logic [9:0]            issue_index;
  logic [15:0]           issue_wdata;
  logic                  consume;
  logic                  present;
  logic                  finish;
  logic                  alloc_load;
  logic                  alloc_job_valid;
  logic [1:0]            alloc_job;
  logic                  alloc_seen;
  logic                  alloc_took;
  logic [1:0]            alloc_seen_job;
  logic                  stop;

  // read the current context through the one-hot pointer
  always_comb begin
    cur_step = '0;
    cur_phase = '0;
    cur_after = '0;
    cur_scan = '0;
    cur_slot = '0;
    cur_park = '0;
    cur_top = '0;
    cur_bottom = 1'b0;
    cur_link_bottom = 1'b0;
    cur_in_target = 1'b0;
    cur_hole = '0;
    cur_first_hole = '0;
    cur_mv_kind = 1'b0;
    cur_mv_slot = '0;
    cur_mv_src = '0;
    cur_mv_dst = '0;
    cur_spare = '0;
    cur_spare_ok = 1'b0;
    cur_act = 1'b0;
    base = '0;
    for (int j = 0; j < 4; j++) begin
      if (cur_onehot[j]) begin
        cur_step = cur_step | step[j];
        cur_phase = cur_phase | phase[j];
        cur_after = cur_after | after[j];
        cur_scan = cur_scan | scan[j];
        cur_slot = cur_slot | slot[j];
        cur_park = cur_park | park[j];
        cur_top = cur_top | top[j];
        cur_bottom = cur_bottom | bottom[j];
        cur_link_bottom = cur_link_bottom | link_bottom[j];
        cur_in_target = cur_in_target | in_target[j];
        cur_hole = cur_hole | hole[j];
        cur_first_hole = cur_first_hole | first_hole[j];
        cur_mv_kind = cur_mv_kind | mv_kind[j];
        cur_mv_slot = cur_mv_slot | mv_slot[j];
        cur_mv_src = cur_mv_src | mv_src[j];
        cur_mv_dst = cur_mv_dst | mv_dst[j];
        cur_spare = cur_spare | spare[j];
        cur_spare_ok = cur_spare_ok | spare_ok[j];
        cur_act = cur_act | act[j];
        base = base | job_T[j][27:9];
      end
    end
  end
  assign rsp_entry = rsp_data[15:0];

  // Only the two scan steps decide, and bit 1 of the step tells them apart.
  assign scan_entry = cur_step[1] ? rsp_entry : cur_spare;

  // pass over both slots of a row read at its even slot
  always_comb begin
    logic even_start;
    logic odd_start;
    even_start = ((cur_phase == P_CHAIN) && !rsp_data[15])
              || ((cur_phase == P_CYCLE) && rsp_data[15] && !rsp_data[14]
                  && (rsp_data[8:0] != cur_scan[8:0]));
    odd_start = ((cur_phase == P_CHAIN) && !rsp_data[31])
             || ((cur_phase == P_CYCLE) && rsp_data[31] && !rsp_data[30]
                 && (rsp_data[24:16] != {cur_scan[8:1], 1'b1}));
    pair_skip = !cur_scan[0] && !even_start && !odd_start;
    scan_next_row = cur_scan + 10'd2;
  end

  // pick the next active job after the current one
  always_comb begin
    cur_next = cur;
    for (int k = 3; k >= 1; k--) begin
      if (act[2'(cur + 2'(k))]) begin
        cur_next = 2'(cur + 2'(k));
      end
    end
  end

  // step the current job
  always_comb begin
    n_step = cur_step;
    n_phase = cur_phase;
    n_after = cur_after;
    n_scan = cur_scan;
    n_slot = cur_slot;
    n_park = cur_park;
    n_top = cur_top;
    n_bottom = cur_bottom;
    n_link_bottom = cur_link_bottom;
    n_in_target = cur_in_target;
    n_hole = cur_hole;
    n_first_hole = cur_first_hole;
    n_mv_kind = cur_mv_kind;
    n_mv_slot = cur_mv_slot;
    n_mv_src = cur_mv_src;
    n_mv_dst = cur_mv_dst;
    n_spare = cur_spare;
    n_spare_ok = cur_spare_ok;
    issue = 1'b0;
    issue_op = OP_TAB_RD;
    issue_index = '0;
    issue_wdata = '0;
    consume = 1'b0;
    present = 1'b0;
    finish = 1'b0;
    decide = 1'b0;

    case (cur_step)
      // scan the next slot, or end the pass
      S_SCAN: begin
        if (cur_scan[9]) begin
          n_spare_ok = 1'b0;
          if ((cur_phase == P_CHAIN) && cur_seen_inside) begin
            n_phase = P_CYCLE;
            n_scan = '0;
            n_first_hole = cur_hole;
          end else if (cur_phase == P_CHAIN) begin
            n_phase = P_CLOSE;
            n_step = S_CLOSE;
            n_first_hole = cur_hole;
          end else begin
            n_phase = P_CLOSE;
            n_step = S_CLOSE;
          end
        end else if (cur_scan[0] && cur_spare_ok) begin
          decide = 1'b1;
        end else if (!port_busy) begin
          issue = 1'b1;
          issue_op = OP_INV_RD;
          issue_index = {1'b0, cur_scan[8:0]};
          n_step = S_SCAN_W;
        end
      end

      // Keep the odd neighbour of an even slot, so the next scan step needs no read. When
      // both slots of the row are passed over, read the next row at once.
      S_SCAN_R: begin
        consume = 1'b1;
        n_spare = rsp_data[31:16];
        n_spare_ok = !cur_scan[0];
        if (pair_skip) begin
          n_spare_ok = 1'b0;
          n_scan = scan_next_row;
          if (scan_next_row[9]) begin
            n_step = S_SCAN;
          end else begin
            issue = 1'b1;
            issue_op = OP_INV_RD;
            issue_index = scan_next_row;
            n_step = S_SCAN_W;
          end
        end else begin
          decide = 1'b1;
        end
      end

      // read where the slot's subpage is
      S_TAB: begin
        if (!port_busy) begin
          issue = 1'b1;
          issue_op = OP_TAB_RD;
          issue_index = {1'b0, cur_slot};
          n_step = S_TAB_W;
        end
      end

      // fill the slot, and follow to the slot it empties
      S_TAB_R: begin
        consume = 1'b1;
        n_mv_kind = 1'b0;
        n_mv_slot = cur_slot;
        n_mv_src = rsp_data[27:0];
        n_mv_dst = {base, cur_slot};
        n_in_target = (rsp_data[27:9] == base);
        n_slot = rsp_data[8:0];
        n_after = A_FILL;
        n_step = S_ALLOC;
      end

      // Mark the emptied slot as handled. Its subpage index is no longer needed, so it
      // keeps the closing link to the previous cycle instead.
      S_MARK: begin
        if (!port_busy) begin
          issue = 1'b1;
          issue_op = OP_INV_WR;
          issue_index = {1'b0, cur_slot};
          issue_wdata = {2'b11, 4'd0, cur_bottom, cur_top};
          n_step = S_MARK_W;
          // keep the held neighbour in step with the write
          if (cur_slot == {cur_scan[8:1], 1'b1}) begin
            n_spare = issue_wdata;
          end
        end
      end

      // end a cycle at the parked page's home, which becomes the next hole
      S_MARK_D: begin
        if ((cur_phase == P_CYCLE) && (cur_slot == cur_park)) begin
          n_hole = {base, cur_park};
          n_top = cur_park;
          n_bottom = 1'b0;
          n_scan = cur_scan + 1'b1;
          n_step = S_SCAN;
        end else begin
          n_step = S_TAB;
        end
      end

      // close the last open cycle, or finish
      S_CLOSE: begin
        if (cur_bottom) begin
          n_step = S_FIN;
        end else if (!port_busy) begin
          issue = 1'b1;
          issue_op = OP_INV_RD;
          issue_index = {1'b0, cur_top};
          n_step = S_CLOSE_W;
        end
      end

      // bring the parked page home from the hole below it
      S_CLOSE_R: begin
        consume = 1'b1;
        n_mv_kind = 1'b0;
        n_mv_slot = cur_top;
        n_mv_src = rsp_entry[9] ? cur_first_hole : {base, rsp_entry[8:0]};
        n_mv_dst = {base, cur_top};
        n_slot = rsp_entry[8:0];
        n_link_bottom = rsp_entry[9];
        n_after = A_CLOSE;
        n_step = S_ALLOC;
      end

      // offer the move
      S_ALLOC: begin
        if (!alloc_load && !alloc_job_valid) begin
          present = 1'b1;
          n_step = S_ALLOC_W;
        end
      end

      // go on after the move is allocated
      S_ALLOC_D: begin
        case (cur_after)
          A_TAB: begin
            n_step = S_TAB;
          end
          A_FILL: begin
            if (cur_in_target) begin
              n_step = S_MARK;
            end else begin
              n_hole = cur_mv_src;
              n_scan = cur_scan + 1'b1;
              n_step = S_SCAN;
            end
          end
          default: begin
            n_top = cur_slot;
            n_bottom = cur_link_bottom;
            n_step = S_CLOSE;
          end
        endcase
      end

      S_FIN: begin
        finish = 1'b1;
      end

      default: begin
      end
    endcase

    // start a chain at a foreign occupant, or a cycle at a displaced subpage
    if (decide) begin
      if ((cur_phase == P_CHAIN) && !scan_entry[15]) begin
        n_mv_kind = 1'b1;
        n_mv_slot = cur_scan[8:0];
        n_mv_src = {base, cur_scan[8:0]};
        n_mv_dst = cur_hole;
        n_after = A_TAB;
        n_slot = cur_scan[8:0];
        n_step = S_ALLOC;
      end else if ((cur_phase == P_CYCLE) && scan_entry[15] && !scan_entry[14]
                   && (scan_entry[8:0] != cur_scan[8:0])) begin
        n_park = scan_entry[8:0];
        n_mv_kind = 1'b0;
        n_mv_slot = scan_entry[8:0];
        n_mv_src = {base, cur_scan[8:0]};
        n_mv_dst = cur_hole;
        n_after = A_TAB;
        n_slot = cur_scan[8:0];
        n_step = S_ALLOC;
      end else begin
        n_scan = cur_scan + 1'b1;
        n_step = S_SCAN;
      end
    end
  end

  // Note a job with any source inside its target. Without one it has no cycle to close, so
  // the cycle pass over the 512 slots is skipped.
  assign cur_seen_inside = |(seen_inside & cur_onehot);

  always_ff @(posedge clk) begin
    if (wk_start) begin
      seen_inside[wk_start_job] <= 1'b0;
    end
    if (run && consume && (cur_step == S_SCAN_R) && (cur_phase == P_CHAIN) && (rsp_data[15] || rsp_data[31])) begin
      seen_inside[cur] <= 1'b1;
    end
  end

  // Take the engine stop into a local register, so the shared reset net ends at one flop.
  always_ff @(posedge clk) begin
    stop <= m_stop;
  end

  // Wait steps belong to the port and allocation handlers below, so the engine leaves them.
  assign run = cur_act && (cur_step != S_SCAN_W) && (cur_step != S_TAB_W)
            && (cur_step != S_MARK_W) && (cur_step != S_CLOSE_W) && (cur_step != S_ALLOC_W);

  // Write the current context back every cycle, unchanged when the engine holds, so the
  // late step decode stays off the wide write enables.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (cur_onehot[j]) begin
        step[j] <= run ? n_step : cur_step;
        phase[j] <= n_phase;
        after[j] <= n_after;
        scan[j] <= n_scan;
        slot[j] <= n_slot;
        park[j] <= n_park;
        top[j] <= n_top;
        bottom[j] <= n_bottom;
        link_bottom[j] <= n_link_bottom;
        in_target[j] <= n_in_target;
        hole[j] <= n_hole;
        first_hole[j] <= n_first_hole;
        mv_kind[j] <= n_mv_kind;
        mv_slot[j] <= n_mv_slot;
        mv_src[j] <= n_mv_src;
        mv_dst[j] <= n_mv_dst;
        spare[j] <= n_spare;
        spare_ok[j] <= n_spare_ok;
      end
    end

    // move a waiting job on
    if (wk_req_valid && wk_req_ready && (wk_req_op == OP_INV_WR)) begin
      step[wk_req_job] <= step[wk_req_job] + 1'b1;
    end
    if (wk_rsp_valid) begin
      step[wk_req_job] <= step[wk_req_job] + 1'b1;
    end
    if (alloc_seen) begin
      step[alloc_seen_job] <= alloc_took ? S_ALLOC_D : S_ALLOC;
    end

    // start a job
    if (wk_start) begin
      step[wk_start_job] <= S_SCAN;
      phase[wk_start_job] <= P_CHAIN;
      scan[wk_start_job] <= '0;
      top[wk_start_job] <= '0;
      bottom[wk_start_job] <= 1'b1;
      hole[wk_start_job] <= job_Z[wk_start_job];
      spare_ok[wk_start_job] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      act <= '0;
      cur <= '0;
      cur_onehot <= 4'd1;
    end else begin
      if (run && finish) begin
        act[cur] <= 1'b0;
      end
      if (wk_start) begin
        act[wk_start_job] <= 1'b1;
      end
      cur <= cur_next;
      cur_onehot <= 4'd1 << cur_next;
    end
  end

  // port requests, one outstanding
  always_ff @(posedge clk) begin
    if (stop) begin
      wk_req_valid <= 1'b0;
      port_busy <= 1'b0;
    end else begin
      if (run && issue) begin
        wk_req_valid <= 1'b1;
        port_busy <= 1'b1;
      end else if (wk_req_ready) begin
        wk_req_valid <= 1'b0;
      end
      if (wk_req_valid && wk_req_ready && (wk_req_op == OP_INV_WR)) begin
        port_busy <= 1'b0;
      end
      if (run && consume && !issue) begin
        port_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run && issue) begin
      wk_req_op <= issue_op;
      wk_req_job <= cur;
      wk_req_index <= issue_index;
      wk_req_wdata <= issue_wdata;
    end
    if (wk_rsp_valid) begin
      rsp_data <= wk_rsp_data;
    end
  end

  // Offer one move at a time for one cycle. The move is loaded a cycle before it is
  // offered, so the tracker bank checks it from registers, and the answer is registered
  // before the waiting job moves on.
  always_ff @(posedge clk) begin
    if (stop) begin
      alloc_load <= 1'b0;
      alloc_job_valid <= 1'b0;
      alloc_seen <= 1'b0;
    end else begin
      alloc_load <= run && present;
      alloc_job_valid <= alloc_load;
      alloc_seen <= alloc_job_valid;
    end
    alloc_took <= alloc_ready;
    alloc_seen_job <= alloc_job;
    if (run && present) begin
      alloc_job <= cur;
      alloc_page <= {cur, cur_mv_kind, cur_mv_slot};
      alloc_src <= cur_mv_src;
      alloc_dst <= cur_mv_dst;
    end
  end

  assign alloc_valid = alloc_job_valid;

  // report the leftover free frame
  always_ff @(posedge clk) begin
    if (stop) begin
      wk_fin_valid <= 1'b0;
    end else begin
      wk_fin_valid <= run && finish;
    end
    if (run && finish) begin
      wk_fin_job <= cur;
      wk_fin_hole <= cur_first_hole;
    end
  end

endmodule
