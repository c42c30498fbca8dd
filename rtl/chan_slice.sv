// Channel slice

module chan_slice
  import sce_pkg::*;
#(
  parameter int NTRK = 32,
  parameter int CHANNEL = 0
) (
  input  logic            clk,
  input  logic            m_clear,
  input  logic            m_stop,
  input  logic            scan_en,

  // allocation broadcast
  input  logic            new_valid,
  input  logic [TRKW-1:0] new_trk,
  input  frame_t          new_src,
  input  frame_t          new_dst,

  // tracker query
  output logic [TRKW-1:0] sq_trk,
  input  logic            sq_valid,
  input  logic            sq_aborted,
  input  frame_t          sq_src,
  input  frame_t          sq_dst,
  input  logic [15:0]     sq_written,
  input  logic [15:0]     sq_xfull,
  input  logic [15:0]     sq_yfree,
  input  logic [15:0]     sq_busy,
  input  logic            sq_recent,

  // line claim
  output logic            cl_valid,
  output logic [TRKW-1:0] cl_trk,
  output logic [3:0]      cl_sline,
  input  logic            cl_grant,

  // write accepted by the port
  output logic            ac_valid,
  output logic [TRKW-1:0] ac_trk,
  output logic [3:0]      ac_sline,
  input  logic            ac_ok,

  // write acknowledged
  output logic            ak_valid,
  output logic [TRKW-1:0] ak_trk,

  // dirty marks, dropped copies and re-reads
  input  logic            mark_valid,
  input  logic [TRKW-1:0] mark_trk,
  input  logic [3:0]      mark_sline,
  output logic            drop_valid,
  output logic [TRKW-1:0] drop_trk,
  output logic [3:0]      drop_sline,
  output logic            reread_valid,
  output logic [TRKW-1:0] reread_trk,

  // channel port
  output logic            cmd_valid,
  input  logic            cmd_ready,
  output logic            cmd_write,
  output logic            cmd_last,
  output logic [33:0]     cmd_addr,
  output logic [11:0]     cmd_tag,
  output logic [255:0]    wdata,
  input  logic            rdata_valid,
  input  logic            rdata_last,
  input  logic [11:0]     rdata_tag,
  input  logic [255:0]    rdata,
  input  logic            wack_valid,
  input  logic [11:0]     wack_tag
);

  localparam int NBLK = 8;
  localparam int WQ_DEPTH = 4;
  localparam int RQ_DEPTH = 4;
  localparam logic [1:0] CHAN = CHANNEL[1:0];

  // bits of a tracker queue index
  function automatic int index_width(input int depth);
    index_width = 1;
    while ((1 << index_width) < depth) begin
      index_width++;
    end
  endfunction

  localparam int QW = index_width(NTRK);

  // Commands unanswered in one epoch: a read for every line of the blocks and at most the
  // 127 writes a tracker's acknowledge count holds, for each tracker.
  localparam int UW = index_width(NBLK * 16 + NTRK * 127 + 1);

  // lowest set bit of a line mask
  function automatic logic [3:0] first_line(input logic [15:0] mask);
    first_line = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        first_line = i[3:0];
      end
    end
  endfunction

  // lowest set bit of a block mask
  function automatic logic [2:0] first_block(input logic [NBLK-1:0] mask);
    first_block = 3'd0;
    for (int i = NBLK - 1; i >= 0; i--) begin
      if (mask[i]) begin
        first_block = i[2:0];
      end
    end
  endfunction

  // index of the set bit of a one-hot block mask
  function automatic logic [2:0] onehot_block(input logic [NBLK-1:0] mask);
    onehot_block = 3'd0;
    for (int i = 0; i < NBLK; i++) begin
      onehot_block = onehot_block | ({3{mask[i]}} & i[2:0]);
    end
  endfunction

  // more than one bit of a block mask set
  function automatic logic several(input logic [NBLK-1:0] mask);
    several = 1'b0;
    for (int i = 0; i < NBLK; i++) begin
      for (int j = i + 1; j < NBLK; j++) begin
        several = several | (mask[i] & mask[j]);
      end
    end
  endfunction

  // local resets and epoch
  logic stop;
  logic clear;
  logic stop_q;
  logic epoch;
  logic drain;
  logic sent;
  logic sent_epoch;
  logic read_back;
  logic ack_back;
  logic ack_epoch;
  logic [UW-1:0] unanswered [2];

  // allocation broadcast
  logic            nv_valid;
  logic [TRKW-1:0] nv_trk;

  // tracker queue
  logic [TRKW-1:0] trk_queue [NTRK];
  logic [QW-1:0]   tq_wr_ptr;
  logic [QW-1:0]   tq_rd_ptr;
  logic [QW:0]     tq_count;
  logic [TRKW-1:0] tq_head;

  // blocks
  logic [NBLK-1:0] bound;
  logic [TRKW-1:0] blk_trk [NBLK];
  frame_t          blk_src [NBLK];
  frame_t          blk_dst [NBLK];
  logic [NBLK-1:0] blk_recent;
  logic [15:0]     blk_xfull [NBLK];
  logic [15:0]     blk_yfree [NBLK];
  logic [15:0]     done [NBLK];
  logic [15:0]     owned [NBLK];
  logic [15:0]     staged [NBLK];
  logic [15:0]     sending [NBLK];
  logic [15:0]     stale [NBLK];
  logic [15:0]     again [NBLK];
  logic [NBLK-1:0] blk_finished;
  logic [NBLK-1:0] older [NBLK];
  logic [NBLK-1:0] claim_oldest;
  logic [NBLK-1:0] write_oldest;

  // query pipeline, stage 0 on sq_trk and stage 3 beside the registered answer
  logic            bind_go;
  logic [2:0]      bind_blk;
  logic [2:0]      poll_ptr;
  logic [1:0]      poll_phase;
  logic [NBLK-1:0] watch_want;
  logic [NBLK-1:0] watch_ahead [NBLK];
  logic [NBLK-1:0] watch_first;
  logic [NBLK-1:0] watch_second;
  logic [NBLK-1:0] watch_mask [2];
  logic            watch_go;
  logic [NBLK-1:0] watch_pick;
  logic [TRKW-1:0] watch_trk;
  logic            q0_valid;
  logic            q0_bind;
  logic [2:0]      q0_blk;
  logic [3:1]      q_valid;
  logic [3:1]      q_bind;
  logic [2:0]      q_blk [1:3];
  logic [TRKW-1:0] q_trk [1:3];
  logic            q_live;
  logic [NBLK-1:0] dup_bound;
  logic            q_dup;
  logic            q_kill;
  logic            kill_valid;
  logic [2:0]      kill_blk;
  logic            src_load [NBLK];
  logic            src_gclk [NBLK];

  // registered answer
  logic            r_valid;
  logic            r_aborted;
  frame_t          r_src;
  frame_t          r_dst;
  logic [15:0]     r_written;
  logic [15:0]     r_xfull;
  logic [15:0]     r_yfree;
  logic            r_recent;

  // claims, stage 3 beside the registered grant
  logic [15:0]     claim_cand [NBLK];
  logic [NBLK-1:0] claim_pick_valid;
  logic [3:0]      claim_pick_line [NBLK];
  logic [3:0]      claim_open;
  logic            rq_popped;
  logic            claim_credit;
  logic            claim_go;
  logic [2:0]      claim_blk;
  logic [3:0]      claim_line;
  logic [2:0]      cl_blk;
  logic [3:1]      gr_valid;
  logic [2:0]      gr_blk [1:3];
  logic [3:0]      gr_sline [1:3];
  logic            grant;
  logic            deny;

  // read command queue of {frame, tracker, line}
  logic [37:0]     read_queue [RQ_DEPTH];
  logic [1:0]      rq_wr_ptr;
  logic [1:0]      rq_rd_ptr;
  logic [2:0]      rq_count;
  logic            rq_push;
  logic            rq_pop;
  frame_t          rq_head_frame;
  logic [TRKW-1:0] rq_head_trk;
  logic [3:0]      rq_head_sline;
  logic            rq_again [RQ_DEPTH];

  // write-out sequencer
  logic [NBLK-1:0] q_hit;
  logic [15:0]     fresh_yfree [NBLK];
  logic [15:0]     write_cand [NBLK];
  logic [NBLK-1:0] write_pick_valid;
  logic [3:0]      write_pick_line [NBLK];
  logic            w_valid;
  logic [2:0]      w_blk;
  logic [3:0]      w_sline;
  logic            w_beat;
  logic            w_load;
  logic [2:0]      w_next_blk;
  logic [3:0]      w_next_line;

  // dirty marks and dropped copies
  logic            mark_in;
  logic [TRKW-1:0] mark_in_trk;
  logic [3:0]      mark_in_sline;
  logic [NBLK-1:0] mark_hit;
  logic [15:0]     drop_cand [NBLK];
  logic [NBLK-1:0] drop_pick_valid;
  logic [3:0]      drop_pick_line [NBLK];
  logic [NBLK-1:0] drop_ok;
  logic            drop_go;
  logic [2:0]      drop_blk;
  logic [3:0]      drop_line;

  // read data input
  logic            rx_slot;
  logic            rx_write;
  logic            rx_accept;
  logic            rx_last;
  logic [11:0]     rx_tag;
  logic [255:0]    rx_data;
  logic [NBLK-1:0] rx_hit;
  logic [2:0]      rx_blk;

  // staging pair
  logic            stage_rd;
  logic            stage_ce;
  logic [7:0]      stage_addr;
  logic [255:0]    stage_rdata;
  logic            rd_valid;
  logic [2:0]      rd_blk;
  logic [3:0]      rd_sline;
  logic            rd_beat;

  // write beat queue, data and {frame, tracker, block, line, beat}
  logic [255:0]    wq_data [WQ_DEPTH];
  logic [41:0]     wq_meta [WQ_DEPTH];
  logic [1:0]      wq_wr_ptr;
  logic [1:0]      wq_rd_ptr;
  logic [2:0]      wq_count;
  logic            wq_pop;
  frame_t          wq_head_frame;
  logic [TRKW-1:0] wq_head_trk;
  logic [2:0]      wq_head_blk;
  logic [3:0]      wq_head_sline;
  logic            wq_head_beat;
  logic            wq_load [WQ_DEPTH];
  logic            wq_gclk [WQ_DEPTH];

  // port output stage
  logic            out_free;
  logic            out_take;
  logic            out_load;
  logic            out_pair;
  logic            pair_ready;
  logic [2:0]      read_wait;
  logic [2:0]      read_wait_d;
  logic            read_due;
  logic            write_busy;
  logic            read_paced;
  logic            take_read;
  logic            take_write;
  logic [2:0]      out_blk;
  frame_t          pick_frame;
  logic [TRKW-1:0] pick_trk;
  logic [3:0]      pick_sline;
  logic            out_data_load;
  logic            out_gclk;
  logic            cmd_gclk;
  logic            cmd_again;

  // accept reports, stage 3 beside the registered answer
  logic [2:0]      ac_blk;
  logic [3:1]      acp_valid;
  logic [2:0]      acp_blk [1:3];
  logic [3:0]      acp_sline [1:3];
  logic            ac_clean;

  // line update masks
  logic [15:0]     claim_set [NBLK];
  logic [15:0]     deny_clr [NBLK];
  logic [15:0]     ack_clr [NBLK];
  logic [15:0]     ack_set [NBLK];
  logic [15:0]     stage_set [NBLK];
  logic [15:0]     send_set [NBLK];
  logic [15:0]     stale_set [NBLK];
  logic [15:0]     drop_set [NBLK];
  logic [15:0]     refuse_set [NBLK];
  logic [15:0]     push_clr [NBLK];

  // oldest requesting block
  function automatic logic [NBLK-1:0] oldest(input logic [NBLK-1:0] request);
    for (int b = 0; b < NBLK; b++) begin
      oldest[b] = request[b] && !(|(request & older[b]));
    end
  endfunction

  // Take the engine resets into local registers, so the shared reset nets end at one flop
  // per unit rather than at every register of the slice.
  always_ff @(posedge clk) begin
    stop <= m_stop;
    clear <= m_clear;
    stop_q <= stop;
  end

  // Toggle the epoch once at the start of every engine stop, so responses tagged before it
  // fail the compare afterwards. Power-on reset also fixes its value for simulation.
  always_ff @(posedge clk) begin
    if (clear) begin
      epoch <= 1'b0;
    end else if (stop && !stop_q) begin
      epoch <= ~epoch;
    end
  end

  // Count the commands still unanswered under each epoch value. Only the power-on reset
  // clears the counts, since the controller also answers commands from before a stop.
  always_ff @(posedge clk) begin
    sent <= cmd_valid && cmd_ready && cmd_last;
    sent_epoch <= cmd_tag[11];
    read_back <= rdata_valid && rdata_last && !rdata_tag[10];
    ack_back <= wack_valid && wack_tag[10];
    ack_epoch <= wack_tag[11];
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (clear) begin
        unanswered[e] <= '0;
      end else begin
        unanswered[e] <= unanswered[e] + UW'(sent && (sent_epoch == e[0]))
                         - UW'(read_back && (rx_tag[11] == e[0])) - UW'(ack_back && (ack_epoch == e[0]));
      end
    end
  end

  // A stop takes the epoch back to its value before the previous stop. While commands tagged
  // with that value are unanswered, every response is stale, so drop them all and claim nothing.
  always_ff @(posedge clk) begin
    if (clear) begin
      drain <= 1'b0;
    end else if (stop && !stop_q) begin
      drain <= unanswered[~epoch] != '0;
    end else if (unanswered[epoch] == '0) begin
      drain <= 1'b0;
    end
  end

  // register the allocation broadcast
  always_ff @(posedge clk) begin
    if (stop) begin
      nv_valid <= 1'b0;
    end else begin
      nv_valid <= new_valid;
    end
    nv_trk <= new_trk;
  end

  // queue every allocated tracker
  // The head is read by one compare per entry, so the read stays inside the 14 entries by
  // construction: a pointer past the last entry, which the wrap at NTRK - 1 never gives,
  // reads zero instead of an element that does not exist.
  always_comb begin
    tq_head = '0;
    for (int i = 0; i < NTRK; i++) begin
      if (tq_rd_ptr == QW'(i)) begin
        tq_head = trk_queue[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (nv_valid) begin
      trk_queue[tq_wr_ptr] <= nv_trk;
    end
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      tq_wr_ptr <= '0;
      tq_rd_ptr <= '0;
      tq_count <= '0;
    end else begin
      if (nv_valid) begin
        tq_wr_ptr <= (tq_wr_ptr == QW'(NTRK - 1)) ? '0 : tq_wr_ptr + 1'b1;
      end
      if (bind_go) begin
        tq_rd_ptr <= (tq_rd_ptr == QW'(NTRK - 1)) ? '0 : tq_rd_ptr + 1'b1;
      end
      tq_count <= tq_count + (QW + 1)'(nv_valid) - (QW + 1)'(bind_go);
    end
  end

  // bind the oldest queued tracker to a free block
  assign bind_go = (tq_count != '0) && !(&bound);
  assign bind_blk = first_block(~bound);

  // Watch the two oldest blocks that still wait on the bank, either for free destination
  // lines or for the end of the young period. The choice is registered twice and may be
  // stale, which the query pipeline tolerates because it drops queries of unbound blocks.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NBLK; b++) begin
      if (stop) begin
        watch_want[b] <= 1'b0;
      end else begin
        watch_want[b] <= bound[b] && (blk_recent[b] || (|(~blk_yfree[b] & ~done[b])));
      end
    end
  end

  // find the oldest and second oldest watched blocks
  always_comb begin
    for (int b = 0; b < NBLK; b++) begin
      watch_ahead[b] = watch_want & older[b];
      watch_first[b] = watch_want[b] && (watch_ahead[b] == '0);
      watch_second[b] = watch_want[b] && (watch_ahead[b] != '0) && !several(watch_ahead[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      watch_mask[0] <= '0;
      watch_mask[1] <= '0;
    end else begin
      watch_mask[0] <= watch_first;
      watch_mask[1] <= watch_second;
    end
  end

  // Query the oldest watched block every second cycle, the next one every fourth cycle and
  // every block in turn in the remaining cycles.
  assign watch_go = (watch_mask[0] != '0) && (poll_phase != 2'd3);
  assign watch_pick = (poll_phase == 2'd1 && watch_mask[1] != '0) ? watch_mask[1] : watch_mask[0];

  always_comb begin
    watch_trk = '0;
    for (int b = 0; b < NBLK; b++) begin
      watch_trk = watch_trk | (blk_trk[b] & {TRKW{watch_pick[b]}});
    end
  end

  // choose the query of the next cycle
  always_ff @(posedge clk) begin
    if (stop) begin
      q0_valid <= 1'b0;
      q0_bind <= 1'b0;
      q0_blk <= '0;
      sq_trk <= '0;
      poll_ptr <= '0;
      poll_phase <= '0;
    end else if (bind_go) begin
      q0_valid <= 1'b1;
      q0_bind <= 1'b1;
      q0_blk <= bind_blk;
      sq_trk <= tq_head;
    end else if (watch_go) begin
      q0_valid <= |(bound & watch_pick);
      q0_bind <= 1'b0;
      q0_blk <= onehot_block(watch_pick);
      poll_phase <= poll_phase + 1'b1;
      sq_trk <= watch_trk;
    end else begin
      q0_valid <= bound[poll_ptr];
      q0_bind <= 1'b0;
      q0_blk <= poll_ptr;
      poll_ptr <= poll_ptr + 1'b1;
      poll_phase <= poll_phase + 1'b1;
      if (bound[poll_ptr]) begin
        sq_trk <= blk_trk[poll_ptr];
      end
    end
  end

  // Follow each query to its answer. A query of a block that is bound again meanwhile
  // describes the block's previous tracker and is dropped.
  always_ff @(posedge clk) begin
    if (stop) begin
      q_valid <= '0;
    end else begin
      q_valid[1] <= q0_valid && !(bind_go && bind_blk == q0_blk);
      for (int s = 2; s <= 3; s++) begin
        q_valid[s] <= q_valid[s-1] && !(bind_go && bind_blk == q_blk[s-1]);
      end
    end
    q_bind[1] <= q0_bind;
    q_blk[1] <= q0_blk;
    q_trk[1] <= sq_trk;
    for (int s = 2; s <= 3; s++) begin
      q_bind[s] <= q_bind[s-1];
      q_blk[s] <= q_blk[s-1];
      q_trk[s] <= q_trk[s-1];
    end
  end

  // register the answer
  always_ff @(posedge clk) begin
    r_valid <= sq_valid;
    r_aborted <= sq_aborted;
    r_src <= sq_src;
    r_dst <= sq_dst;
    r_written <= sq_written;
    r_xfull <= sq_xfull;
    r_yfree <= sq_yfree;
    r_recent <= sq_recent;
  end

  assign q_live = q_valid[3] && bound[q_blk[3]];

  // A stale queue entry can name a tracker that was released and allocated again while it
  // waited, so a bind that finds its tracker in another block is undone.
  always_comb begin
    for (int b = 0; b < NBLK; b++) begin
      dup_bound[b] = bound[b] && (blk_trk[b] == q_trk[3]) && (q_blk[3] != b[2:0]);
    end
  end

  assign q_dup = q_live && q_bind[3] && (|dup_bound);

  // finish a block whose tracker is gone, unless it still has a line in flight
  assign q_kill = q_live && (!r_valid || r_aborted) && (owned[q_blk[3]] == '0);

  always_ff @(posedge clk) begin
    if (stop) begin
      kill_valid <= 1'b0;
    end else begin
      kill_valid <= q_kill;
    end
    kill_blk <= q_blk[3];
  end

  // pick a claim candidate in each block
  always_comb begin
    for (int b = 0; b < NBLK; b++) begin
      if (bound[b] && !blk_recent[b]) begin
        claim_cand[b] = blk_xfull[b] & ~done[b] & ~owned[b];
      end else begin
        claim_cand[b] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NBLK; b++) begin
      if (stop) begin
        claim_pick_valid[b] <= 1'b0;
      end else begin
        claim_pick_valid[b] <= (|claim_cand[b]) && !(claim_go && claim_oldest[b]);
      end
      claim_pick_line[b] <= first_line(claim_cand[b]);
    end
  end

  // Count claims from issue until their read leaves the queue or they are refused, so the
  // read queue cannot overflow with claims in flight. A read leaving the queue is counted a
  // cycle late to keep the port ready off the counter.
  always_ff @(posedge clk) begin
    if (stop) begin
      rq_popped <= 1'b0;
      claim_open <= '0;
    end else begin
      rq_popped <= rq_pop;
      claim_open <= claim_open + 4'(claim_go) - 4'(deny) - 4'(rq_popped);
    end
  end

  assign claim_credit = claim_open < 4'(RQ_DEPTH);
  assign claim_go = (|claim_pick_valid) && claim_credit && !drain;
  assign claim_oldest = oldest(claim_pick_valid);
  assign claim_blk = first_block(claim_oldest);
  assign claim_line = claim_pick_line[claim_blk];

  // issue the claim
  always_ff @(posedge clk) begin
    if (stop) begin
      cl_valid <= 1'b0;
    end else begin
      cl_valid <= claim_go;
    end
    cl_trk <= blk_trk[claim_blk];
    cl_sline <= claim_line;
    cl_blk <= claim_blk;
  end

  // follow each claim to its registered grant
  always_ff @(posedge clk) begin
    if (stop) begin
      gr_valid <= '0;
    end else begin
      gr_valid <= {gr_valid[2:1], cl_valid};
    end
    gr_blk[1] <= cl_blk;
    gr_sline[1] <= cl_sline;
    for (int s = 2; s <= 3; s++) begin
      gr_blk[s] <= gr_blk[s-1];
      gr_sline[s] <= gr_sline[s-1];
    end
    grant <= cl_grant;
  end

  assign deny = gr_valid[3] && !grant;

  // queue a read for every granted line
  assign rq_push = gr_valid[3] && grant;
  assign rq_head_frame = read_queue[rq_rd_ptr][37:10];
  assign rq_head_trk = read_queue[rq_rd_ptr][9:4];
  assign rq_head_sline = read_queue[rq_rd_ptr][3:0];

  always_ff @(posedge clk) begin
    if (rq_push) begin
      read_queue[rq_wr_ptr] <= {blk_src[gr_blk[3]], blk_trk[gr_blk[3]], gr_sline[3]};
      rq_again[rq_wr_ptr] <= again[gr_blk[3]][gr_sline[3]];
    end
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      rq_wr_ptr <= '0;
      rq_rd_ptr <= '0;
      rq_count <= '0;
    end else begin
      if (rq_push) begin
        rq_wr_ptr <= rq_wr_ptr + 1'b1;
      end
      if (rq_pop) begin
        rq_rd_ptr <= rq_rd_ptr + 1'b1;
      end
      rq_count <= rq_count + 3'(rq_push) - 3'(rq_pop);
    end
  end

  // Take free lines from the registered answer as well, a cycle before they reach the
  // block state.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NBLK; b++) begin
      if (stop) begin
        q_hit[b] <= 1'b0;
      end else begin
        q_hit[b] <= q_valid[2] && !(bind_go && bind_blk == q_blk[2]) && (q_blk[2] == b[2:0]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NBLK; b++) begin
      fresh_yfree[b] = r_yfree & {16{q_hit[b]}};
    end
  end

  // pick a staged line with a free destination in each block
  always_comb begin
    for (int b = 0; b < NBLK; b++) begin
      if (bound[b]) begin
        write_cand[b] = staged[b] & ~sending[b] & ~stale[b] & (blk_yfree[b] | fresh_yfree[b]);
      end else begin
        write_cand[b] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NBLK; b++) begin
      if (stop) begin
        write_pick_valid[b] <= 1'b0;
      end else begin
        write_pick_valid[b] <= (|write_cand[b]) && !(w_load && write_oldest[b]);
      end
      write_pick_line[b] <= first_line(write_cand[b]);
    end
  end

  // register the dirty marks
  always_ff @(posedge clk) begin
    if (stop) begin
      mark_in <= 1'b0;
    end else begin
      mark_in <= mark_valid;
    end
    mark_in_trk <= mark_trk;
    mark_in_sline <= mark_sline;
  end

  // find the marked block
  always_comb begin
    for (int b = 0; b < NBLK; b++) begin
      mark_hit[b] = mark_in && bound[b] && (blk_trk[b] == mark_in_trk);
    end
  end

  // A dirty mark makes the copy of a claimed line stale, whether it is staged or still being
  // read, so the copy is dropped once staged and never written. One line a cycle is dropped.
  // A copy whose write has left staging is refused by the bank at acceptance instead.
  always_comb begin
    for (int b = 0; b < NBLK; b++) begin
      drop_cand[b] = stale[b] & staged[b] & ~sending[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NBLK; b++) begin
      if (stop) begin
        drop_pick_valid[b] <= 1'b0;
      end else begin
        drop_pick_valid[b] <= (|drop_cand[b]) && !(drop_go && drop_blk == b[2:0]);
      end
      drop_pick_line[b] <= first_line(drop_cand[b]);
    end
  end

  // Check the pick again, because the write sequencer may have taken the line just before
  // it turned stale.
  always_comb begin
    for (int b = 0; b < NBLK; b++) begin
      drop_ok[b] = drop_pick_valid[b] && !sending[b][drop_pick_line[b]];
    end
  end

  assign drop_go = |drop_ok;
  assign drop_blk = first_block(drop_ok);
  assign drop_line = drop_pick_line[drop_blk];

  // report dropped copies
  always_ff @(posedge clk) begin
    if (stop) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= drop_go;
    end
    drop_trk <= blk_trk[drop_blk];
    drop_sline <= drop_line;
  end

  // Register read data as it arrives. The epoch check is made on the way in, so the staging
  // pair is reserved from a register, with a copy of its own beside the macros.
  always_ff @(posedge clk) begin
    if (stop) begin
      rx_slot <= 1'b0;
      rx_write <= 1'b0;
    end else begin
      rx_slot <= rdata_valid && (rdata_tag[11] == epoch) && !rdata_tag[10] && !drain;
      rx_write <= rdata_valid && (rdata_tag[11] == epoch) && !rdata_tag[10] && !drain;
    end
    rx_last <= rdata_last;
    rx_tag <= rdata_tag;
    rx_data <= rdata;
  end

  // find the block of the tagged tracker
  always_comb begin
    for (int b = 0; b < NBLK; b++) begin
      rx_hit[b] = bound[b] && (blk_trk[b] == rx_tag[9:4]);
    end
  end

  assign rx_blk = first_block(rx_hit);

  // Write every beat of the current epoch without waiting for the tracker compare, which is
  // too slow for the macro enables. Its line is claimed and not yet acknowledged, so its
  // block stays bound and always matches.
  assign rx_accept = rx_slot && (|rx_hit);

  // schedule the staging pair, read data first
  assign stage_rd = !rx_slot && w_valid && ((3'(wq_count) + 3'(rd_valid)) < 3'(WQ_DEPTH));
  assign stage_ce = rx_write || stage_rd;
  assign stage_addr = rx_slot ? {rx_blk, rx_tag[3:0], rx_last} : {w_blk, w_sline, w_beat};

  sram_256x128 u_stage_lo (
    .clk   (clk),
    .ce    (stage_ce),
    .we    (rx_write),
    .addr  (stage_addr),
    .wdata (rx_data[127:0]),
    .rdata (stage_rdata[127:0])
  );

  sram_256x128 u_stage_hi (
    .clk   (clk),
    .ce    (stage_ce),
    .we    (rx_write),
    .addr  (stage_addr),
    .wdata (rx_data[255:128]),
    .rdata (stage_rdata[255:128])
  );

  // step through the two beats of the current line
  assign write_oldest = oldest(write_pick_valid);
  assign w_next_blk = first_block(write_oldest);
  assign w_next_line = write_pick_line[w_next_blk];
  assign w_load = (!w_valid || (stage_rd && w_beat)) && (|write_pick_valid);

  always_ff @(posedge clk) begin
    if (stop) begin
      w_valid <= 1'b0;
      w_beat <= 1'b0;
    end else if (w_load) begin
      w_valid <= 1'b1;
      w_beat <= 1'b0;
    end else if (stage_rd) begin
      w_valid <= !w_beat;
      w_beat <= !w_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      w_blk <= w_next_blk;
      w_sline <= w_next_line;
    end
  end

  // track the staging read for one cycle
  always_ff @(posedge clk) begin
    if (stop) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= stage_rd;
    end
    rd_blk <= w_blk;
    rd_sline <= w_sline;
    rd_beat <= w_beat;
  end

  // queue staged beats for the port, each entry on its own gated clock
  for (genvar i = 0; i < WQ_DEPTH; i++) begin : g_wq
    assign wq_load[i] = rd_valid && (wq_wr_ptr == i[1:0]);

    clock_gate u_gate (
      .clk     (clk),
      .en      (wq_load[i]),
      .test_en (scan_en),
      .gclk    (wq_gclk[i])
    );

    logic [255:0] data;

    always_ff @(posedge wq_gclk[i]) begin
      data <= stage_rdata;
    end

    assign wq_data[i] = data;

    always_ff @(posedge clk) begin
      if (wq_load[i]) begin
        wq_meta[i] <= {blk_dst[rd_blk], blk_trk[rd_blk], rd_blk, rd_sline, rd_beat};
      end
    end
  end

  assign wq_head_frame = wq_meta[wq_rd_ptr][41:14];
  assign wq_head_trk = wq_meta[wq_rd_ptr][13:8];
  assign wq_head_blk = wq_meta[wq_rd_ptr][7:5];
  assign wq_head_sline = wq_meta[wq_rd_ptr][4:1];
  assign wq_head_beat = wq_meta[wq_rd_ptr][0];

  always_ff @(posedge clk) begin
    if (stop) begin
      wq_wr_ptr <= '0;
      wq_rd_ptr <= '0;
      wq_count <= '0;
    end else begin
      if (rd_valid) begin
        wq_wr_ptr <= wq_wr_ptr + 1'b1;
      end
      if (wq_pop) begin
        wq_rd_ptr <= wq_rd_ptr + 1'b1;
      end
      wq_count <= wq_count + 3'(rd_valid) - 3'(wq_pop);
    end
  end

  // Choose the next port beat. The second beat of a write always follows the first, so a
  // first beat is taken only when its second is queued or leaving the staging pair now.
  assign out_free = !cmd_valid || cmd_ready;
  assign out_pair = cmd_valid && cmd_write && !cmd_last;
  assign pair_ready = (wq_count != '0) && ((wq_count != 3'd1) || rd_valid);

  // Send a write as soon as both beats are at hand, because a later move of a chain can
  // wait on it. While writes are pending, a read goes every fourth cycle, ahead of a ready
  // write, so reads keep their full-rate share at any read latency.
  assign write_busy = w_valid || (|write_pick_valid);
  assign read_paced = !write_busy || read_due;
  assign take_read = !out_pair && (rq_count != '0) && read_paced && (!pair_ready || read_due);
  assign take_write = out_pair || (pair_ready && !take_read);
  assign rq_pop = out_free && take_read;
  assign wq_pop = out_free && take_write;

  // keep the late ready to the last gate of the load enables
  assign out_take = !stop && (take_read || take_write);
  assign out_load = (cmd_ready || !cmd_valid) && out_take;
  assign out_data_load = (cmd_ready || !cmd_valid) && take_write && (out_pair || !stop);
  assign pick_frame = take_read ? rq_head_frame : wq_head_frame;
  assign pick_trk = take_read ? rq_head_trk : wq_head_trk;
  assign pick_sline = take_read ? rq_head_sline : wq_head_sline;

  // load the port registers
  always_ff @(posedge clk) begin
    if (clear) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
      cmd_last <= 1'b0;
    end else if (stop) begin
      // Finish a write whose first beat the port takes, so the controller sees whole writes.
      if (out_pair && cmd_ready) begin
        cmd_last <= 1'b1;
      end else if (!(cmd_write && cmd_last) || cmd_ready) begin
        cmd_valid <= 1'b0;
      end
    end else if (out_free) begin
      cmd_valid <= take_read || take_write;
      cmd_write <= !take_read;
      cmd_last <= take_read || (take_write && wq_head_beat);
    end
  end

  // Load address and tag on a gated clock, so the late ready drives one gate enable rather
  // than a hold multiplexer in every bit.
  clock_gate u_cmd_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (cmd_gclk)
  );

  always_ff @(posedge cmd_gclk) begin
    out_blk <= wq_head_blk;
    cmd_addr <= {pick_frame, pick_sline[3:2], CHAN, pick_sline[1:0]};
    cmd_tag <= {epoch, !take_read, pick_trk, pick_sline};
    cmd_again <= take_read && rq_again[rq_rd_ptr];
  end

  // load the write data on its own gated clock
  clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_data_load),
    .test_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    wdata <= wq_data[wq_rd_ptr];
  end

  // Count read credit, four cycles a read. A read held a cycle by the second beat of a
  // write keeps that cycle, and at most two reads' credit builds up. The due bit is the
  // credit compare registered, to keep it off the port choice.
  always_comb begin
    if (rq_pop) begin
      read_wait_d = read_due ? read_wait - 3'd3 : 3'd0;
    end else if (read_wait != '1) begin
      read_wait_d = read_wait + 1'b1;
    end else begin
      read_wait_d = read_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      read_wait <= '0;
      read_due <= 1'b0;
    end else begin
      read_wait <= read_wait_d;
      read_due <= read_wait_d >= 3'd3;
    end
  end

  // Report accepted writes and their acknowledges. A write finished across an engine stop
  // carries the old epoch and is not reported.
  always_ff @(posedge clk) begin
    if (stop) begin
      ac_valid <= 1'b0;
      ak_valid <= 1'b0;
    end else begin
      ac_valid <= cmd_valid && cmd_ready && cmd_write && cmd_last && (cmd_tag[11] == epoch);
      ak_valid <= wack_valid && (wack_tag[11] == epoch) && wack_tag[10] && !drain;
    end
    ac_trk <= cmd_tag[9:4];
    ac_sline <= cmd_tag[3:0];
    ac_blk <= out_blk;
    ak_trk <= wack_tag[9:4];
  end

  // Report a re-read when the port takes it, so that a read lost from the queue to an engine
  // stop is not counted.
  always_ff @(posedge clk) begin
    if (stop) begin
      reread_valid <= 1'b0;
    end else begin
      reread_valid <= cmd_valid && cmd_ready && !cmd_write && cmd_again;
    end
    reread_trk <= cmd_tag[9:4];
  end

  // follow each accept report to its registered answer
  always_ff @(posedge clk) begin
    if (stop) begin
      acp_valid <= '0;
    end else begin
      acp_valid <= {acp_valid[2:1], ac_valid};
    end
    acp_blk[1] <= ac_blk;
    acp_sline[1] <= ac_sline;
    for (int s = 2; s <= 3; s++) begin
      acp_blk[s] <= acp_blk[s-1];
      acp_sline[s] <= acp_sline[s-1];
    end
    ac_clean <= ac_ok;
  end

  // form the line update masks
  always_comb begin
    for (int b = 0; b < NBLK; b++) begin
      for (int l = 0; l < 16; l++) begin
        claim_set[b][l] = claim_go && claim_oldest[b] && (claim_line == l[3:0]);
        deny_clr[b][l] = deny && (gr_blk[3] == b[2:0]) && (gr_sline[3] == l[3:0]);
        ack_clr[b][l] = acp_valid[3] && (acp_blk[3] == b[2:0]) && (acp_sline[3] == l[3:0]);
        ack_set[b][l] = ack_clr[b][l] && ac_clean;
        stage_set[b][l] = rx_accept && rx_last && rx_hit[b] && (rx_tag[3:0] == l[3:0]);
        send_set[b][l] = w_load && write_oldest[b] && (w_next_line == l[3:0]);
        stale_set[b][l] = mark_hit[b] && (mark_in_sline == l[3:0]) && owned[b][l];
        drop_set[b][l] = drop_go && (drop_blk == b[2:0]) && (drop_line == l[3:0]);
        refuse_set[b][l] = ack_clr[b][l] && !ac_clean;
        push_clr[b][l] = rq_push && (gr_blk[3] == b[2:0]) && (gr_sline[3] == l[3:0]);
      end
    end
  end

  // A block is finished once every line is done; acknowledged lines stay owned until ac_ok.
  always_comb begin
    for (int b = 0; b < NBLK; b++) begin
      blk_finished[b] = bound[b] && (&done[b]);
    end
  end

  // update the block state
  always_ff @(posedge clk) begin
    for (int b = 0; b < NBLK; b++) begin
      if (stop) begin
        bound[b] <= 1'b0;
        done[b] <= '0;
        owned[b] <= '0;
        staged[b] <= '0;
        sending[b] <= '0;
        stale[b] <= '0;
        again[b] <= '0;
      end else if (bind_go && bind_blk == b[2:0]) begin
        bound[b] <= 1'b1;
        done[b] <= '0;
        owned[b] <= '0;
        staged[b] <= '0;
        sending[b] <= '0;
        stale[b] <= '0;
        again[b] <= '0;
      end else begin
        if (blk_finished[b] || (q_dup && q_blk[3] == b[2:0])) begin
          bound[b] <= 1'b0;
        end
        if (kill_valid && kill_blk == b[2:0]) begin
          done[b] <= '1;
        end else if (q_live && q_blk[3] == b[2:0]) begin
          done[b] <= done[b] | ack_set[b] | r_written;
        end else begin
          done[b] <= done[b] | ack_set[b];
        end
        owned[b] <= (owned[b] | claim_set[b]) & ~deny_clr[b] & ~ack_clr[b] & ~drop_set[b];
        staged[b] <= (staged[b] | stage_set[b]) & ~ack_clr[b] & ~drop_set[b];
        sending[b] <= (sending[b] | send_set[b]) & ~ack_clr[b];
        stale[b] <= (stale[b] | stale_set[b]) & ~deny_clr[b] & ~ack_clr[b] & ~drop_set[b];
        again[b] <= (again[b] | drop_set[b] | refuse_set[b]) & ~push_clr[b];
      end
    end
  end

  // Record bind order: every block bound earlier is older than the new one.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NBLK; b++) begin
      for (int c = 0; c < NBLK; c++) begin
        if (bind_go && bind_blk == b[2:0]) begin
          older[b][c] <= bound[c];
        end else if (bind_go && bind_blk == c[2:0]) begin
          older[b][c] <= 1'b0;
        end
      end
    end
  end

  // keep the bank's line state of each block
  always_ff @(posedge clk) begin
    for (int b = 0; b < NBLK; b++) begin
      if (bind_go && bind_blk == b[2:0]) begin
        blk_trk[b] <= tq_head;
        blk_recent[b] <= 1'b1;
        blk_xfull[b] <= '0;
        blk_yfree[b] <= '0;
      end else if (q_live && q_blk[3] == b[2:0]) begin
        blk_recent[b] <= r_recent;
        blk_xfull[b] <= r_xfull;
        blk_yfree[b] <= r_yfree;
      end else begin
        blk_xfull[b] <= blk_xfull[b] & ~deny_clr[b];
      end
    end
  end

  // take each block's frames on its own gated clock
  for (genvar b = 0; b < NBLK; b++) begin : g_frames
    assign src_load[b] = q_live && q_bind[3] && (q_blk[3] == b[2:0]);

    clock_gate u_gate (
      .clk     (clk),
      .en      (src_load[b]),
      .test_en (scan_en),
      .gclk    (src_gclk[b])
    );

    frame_t src;
    frame_t dst;

    always_ff @(posedge src_gclk[b]) begin
      src <= r_src;
      dst <= r_dst;
    end

    assign blk_src[b] = src;
    assign blk_dst[b] = dst;
  end

endmodule
