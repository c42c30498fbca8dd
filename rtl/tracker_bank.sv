// Move tracker bank

module tracker_bank
  import sce_pkg::*;
#(
  parameter int NTRK = 32
) (
  input  logic                 clk,
  input  logic                 m_clear,
  input  logic                 m_stop,
  input  logic                 m_stop_next,

  // allocation from the walker
  input  logic                 alloc_valid,
  input  page_t                alloc_page,
  input  frame_t               alloc_src,
  input  frame_t               alloc_dst,
  output logic                 alloc_ready,

  // allocation broadcast
  output logic                 new_valid,
  output logic [TRKW-1:0]      new_trk,
  output frame_t               new_src,
  output frame_t               new_dst,

  // slice queries
  input  logic [3:0][TRKW-1:0] sq_trk,
  output logic [3:0][TRKW-1:0] sq_trk_echo,
  output logic [3:0]           sq_valid,
  output logic [3:0]           sq_aborted,
  output frame_t [3:0]         sq_src,
  output frame_t [3:0]         sq_dst,
  output logic [3:0][15:0]     sq_written,
  output logic [3:0][15:0]     sq_xfull,
  output logic [3:0][15:0]     sq_yfree,
  output logic [3:0][15:0]     sq_busy,
  output logic [3:0]           sq_recent,

  // line claims
  input  logic [3:0]           cl_valid,
  input  logic [3:0][TRKW-1:0] cl_trk,
  input  logic [3:0][3:0]      cl_sline,
  output logic [3:0]           cl_grant,

  // writes accepted by the ports
  input  logic [3:0]           ac_valid,
  input  logic [3:0][TRKW-1:0] ac_trk,
  input  logic [3:0][3:0]      ac_sline,
  output logic [3:0]           ac_ok,

  // write acknowledges
  input  logic [3:0]           ak_valid,
  input  logic [3:0][TRKW-1:0] ak_trk,

  // dirty marks, dropped copies and re-reads
  output logic [3:0]           mark_valid,
  output logic [TRKW-1:0]      mark_trk,
  output logic [3:0]           mark_sline,
  input  logic [3:0]           drop_valid,
  input  logic [3:0][TRKW-1:0] drop_trk,
  input  logic [3:0][3:0]      drop_sline,
  input  logic [3:0]           reread_valid,
  input  logic [3:0][TRKW-1:0] reread_trk,

  // header queries, lane 0 Req and lane 1 RwD
  input  logic [1:0]           q_valid,
  input  page_t [1:0]          q_page,
  input  logic [1:0][63:0]     q_line_onehot,
  input  logic                 q_full,
  output logic [1:0]           r_hit,
  output logic [1:0]           r_to_y,
  output frame_t [1:0]         r_dst,

  // job control
  input  logic [3:0][2:0]      job_state,
  output logic                 sw_valid,
  input  logic                 sw_ready,
  output page_t                sw_page,
  output frame_t               sw_frame,
  output logic [TRKW-1:0]      sw_trk,
  input  logic                 sw_done,
  input  logic [TRKW-1:0]      sw_done_trk,
  output logic [3:0]           job_busy,
  output logic [3:0][7:0]      job_count,
  input  logic                 free_job_valid,
  input  logic [1:0]           free_job,
  input  logic [TRKW-1:0]      trk_rd_idx,
  input  logic [2:0]           trk_rd_field,
  output logic [31:0]          trk_rd_data,
  output logic [3:0]           reread_pulse,
  output logic [3:0][1:0]      reread_job
);

  logic [31:0] trk_rd_next;

  localparam int SWEEP = (AGE_CYCLES > NTRK) ? AGE_CYCLES : NTRK;
  localparam int SWW = bits_for(SWEEP);
  localparam int IDW = bits_for(NTRK);
  localparam int DRAIN = 8;

  // width of a counter that holds 0 to n-1
  function automatic int bits_for(input int n);
    bits_for = 1;
    while ((1 << bits_for) < n) begin
      bits_for = bits_for + 1;
    end
  endfunction

  // line of slice c's sub-line i
  function automatic logic [5:0] line_of(input int c, input int i);
    line_of = {2'(i >> 2), 2'(c), 2'(i)};
  endfunction

  // the 16 lines of slice c out of a page vector
  function automatic logic [15:0] slice_lines(input logic [63:0] vec, input int c);
    for (int i = 0; i < 16; i++) begin
      slice_lines[i] = vec[line_of(c, i)];
    end
  endfunction

  // index of a one-hot tracker vector
  function automatic logic [IDW-1:0] index_of(input logic [NTRK-1:0] onehot);
    index_of = '0;
    for (int t = 0; t < NTRK; t++) begin
      index_of = index_of | (IDW'(t) & {IDW{onehot[t]}});
    end
  endfunction

  // index of a one-hot line vector
  function automatic logic [5:0] line_index(input logic [63:0] onehot);
    line_index = '0;
    for (int l = 0; l < 64; l++) begin
      line_index = line_index | (6'(l) & {6{onehot[l]}});
    end
  endfunction

  // local copies of the engine stop
  logic                       stop_q;

  // tracker fields, gathered from the tracker blocks
  logic [NTRK-1:0]            valid;
  logic [NTRK-1:0]            aborted;
  logic [NTRK-1:0]            recent;
  logic [NTRK-1:0]            claim_ok;
  logic [NTRK-1:0]            rel_ready;
  logic [NTRK-1:0]            sw_want;
  logic [NTRK-1:0]            succ_valid;
  logic [NTRK-1:0]            refilled;
  logic [NTRK-1:0][NTRK-1:0]  succ;
  page_t [NTRK-1:0]           page;
  logic [NTRK-1:0][3:0]       job_hot;
  frame_t [NTRK-1:0]          src;
  frame_t [NTRK-1:0]          dst;
  logic [NTRK-1:0][63:0]      written;
  logic [NTRK-1:0][63:0]      aged;
  logic [NTRK-1:0][63:0]      dirty;
  logic [NTRK-1:0][63:0]      busy;
  logic [NTRK-1:0][63:0]      yfree;
  logic [NTRK-1:0]            setw_q;
  logic [NTRK-1:0]            marked;

  // slice requests, one cycle after the slices drove them
  logic [3:0][NTRK-1:0]       cl_sel;
  logic [3:0][15:0]           cl_line;
  logic [3:0][15:0]           cl_pick_line;
  logic [3:0][NTRK-1:0]       ac_sel;
  logic [3:0][15:0]           ac_line;
  logic [3:0][15:0]           ac_pick_line;
  logic [3:0][IDW-1:0]        ac_idx;
  logic [3:0][3:0]            ac_sline_q;
  logic [3:0][IDW-1:0]        ok_idx;
  logic [3:0][3:0]            ok_sline;
  logic [3:0][NTRK-1:0]       drop_sel;
  logic [3:0][15:0]           drop_line;
  logic [3:0][NTRK-1:0]       rr_sel;
  logic [3:0]                 cl_clash;
  logic [3:0]                 ac_clash;
  logic [3:0][NTRK-1:0]       ac_count;
  logic [3:0][NTRK-1:0]       ak_sel;
  logic [3:0][NTRK-1:0]       sq_sel;
  logic [3:0][NTRK-1:0]       sq_frame_sel;
  logic [3:0][TRKW-1:0]       sq_trk_q;
  logic [3:0]                 grant_d;
  frame_t [3:0]               sel_src;
  frame_t [3:0]               sel_dst;
  logic [3:0][15:0]           sel_written;
  logic [3:0][15:0]           sel_yfree;
  logic [3:0][15:0]           sel_busy;
  logic [3:0]                 ok_d;

  // header query
  logic [1:0]                 qv;
  page_t [1:0]                qpage;
  logic [63:0]                qline0;
  logic [1:0][63:0]           qline1;
  logic [1:0][63:0]           qline1_upd;
  logic [5:0]                 qindex1;
  logic                       qfull;
  logic [5:0]                 setw_line;
  logic [1:0][NTRK-1:0]       qm;
  logic [1:0][NTRK-1:0]       qm_dst;
  logic [1:0][NTRK-1:0]       hit;
  logic [NTRK-1:0]            l1_hit;
  logic [1:0][NTRK-1:0]       toy;
  logic [1:0][NTRK-1:0]       hit_y;
  logic [NTRK-1:0]            line_w0;
  logic [NTRK-1:0]            line_w1;
  logic [NTRK-1:0]            line_yd1;
  frame_t [1:0]               hit_dst;

  // aging delay lines, one a slice and one for the RwD lane
  logic [3:0][AGE_CYCLES-2:0]            sd_valid;
  logic [3:0][AGE_CYCLES-2:0][IDW-1:0]   sd_trk;
  logic [3:0][AGE_CYCLES-2:0][3:0]       sd_sline;
  logic [AGE_CYCLES-2:0]                 ld_valid;
  logic [AGE_CYCLES-2:0][IDW-1:0]        ld_trk;
  logic [AGE_CYCLES-2:0][5:0]            ld_line;
  logic [3:0][NTRK-1:0]                  sd_out;
  logic [NTRK-1:0]                       ld_out;
  logic [3:0][15:0]                      sd_out_line;
  logic [63:0]                           ld_out_line;
  logic [3:0][NTRK-1:0]                  sd_succ;
  logic [NTRK-1:0]                       ld_succ;

  // sweep
  logic [SWW-1:0]             sweep_cnt;
  logic [SWW-1:0]             sweep_next;
  logic [NTRK-1:0]            visit;
  logic                       release_now;
  logic                       sw_load;
  page_t                      visit_page;
  frame_t                     visit_dst;
  logic [NTRK-1:0]            visit_d;
  page_t                      next_page;
  frame_t                     next_dst;

  // allocation
  logic [NTRK-1:0]            cand;
  logic [4:0][NTRK-1:0]       cand_line;
  logic                       cand_any;
  logic [IDW-1:0]             cand_idx;
  logic                       alloc_fire;
  logic                       alloc_fire_q;
  logic [TRKW:0]              free_count;
  logic [TRKW:0]              held_count;
  logic [3:0][7:0]            job_held;
  logic [3:0]                 job_busy_q;
  logic [3:0]                 job_room;
  logic                       page_held;
  logic                       page_held_q;
  logic [NTRK-1:0]            predw;
  logic [NTRK-1:0]            new_onehot;
  logic [NTRK-1:0]            pred_hit;
  logic [NTRK-1:0]            pred_live;
  logic                       link_fire;
  logic                       link_q;
  logic                       link_q2;
  logic [NTRK-1:0]            link_pred;
  logic [NTRK-1:0]            link_new;
  logic [NTRK-1:0]            link_new2;
  logic [63:0]                link_lines;
  logic [63:0]                pred_aged;
  logic [NTRK-1:0]            open_y;
  logic                       release_q;
  logic [NTRK-1:0]            release_onehot;
  logic [NTRK-1:0]            release_succ;

  // release, drain and freeing
  logic [NTRK-1:0]            free_hit;
  logic [NTRK-1:0]            drain_hit;
  logic [DRAIN-1:0]           drain_valid;
  logic [DRAIN-1:0][TRKW-1:0] drain_trk;

  // re-read reports
  logic [3:0]                 rr_event;
  logic [3:0][1:0]            rr_job;
  logic [3:0]                 rr_stage;
  logic [3:0][1:0]            rr_stage_job;

  // The engine stop and power-on reset are far away and fan out to the whole block, so the
  // bank acts on a registered copy. It stops and freezes one cycle later than the slices.
  always_ff @(posedge clk) begin
    stop_q <= m_stop;
  end

  // register the slice requests, decoded
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int t = 0; t < NTRK; t++) begin
        if (stop_q) begin
          cl_sel[c][t] <= 1'b0;
          ac_sel[c][t] <= 1'b0;
          ac_count[c][t] <= 1'b0;
          ak_sel[c][t] <= 1'b0;
          drop_sel[c][t] <= 1'b0;
          rr_sel[c][t] <= 1'b0;
        end else begin
          cl_sel[c][t] <= cl_valid[c] && (cl_trk[c] == TRKW'(t));
          ac_sel[c][t] <= ac_valid[c] && (ac_trk[c] == TRKW'(t));
          ac_count[c][t] <= ac_valid[c] && (ac_trk[c] == TRKW'(t));
          ak_sel[c][t] <= ak_valid[c] && (ak_trk[c] == TRKW'(t));
          drop_sel[c][t] <= drop_valid[c] && (drop_trk[c] == TRKW'(t));
          rr_sel[c][t] <= reread_valid[c] && (reread_trk[c] == TRKW'(t));
        end
        sq_sel[c][t] <= (sq_trk[c] == TRKW'(t));
        sq_frame_sel[c][t] <= (sq_trk[c] == TRKW'(t));
      end
      for (int i = 0; i < 16; i++) begin
        cl_line[c][i] <= (cl_sline[c] == 4'(i));
        ac_line[c][i] <= (ac_sline[c] == 4'(i));
        cl_pick_line[c][i] <= cl_valid[c] && (cl_sline[c] == 4'(i));
        ac_pick_line[c][i] <= ac_valid[c] && (ac_sline[c] == 4'(i));
        drop_line[c][i] <= (drop_sline[c] == 4'(i));
      end
      ac_idx[c] <= IDW'(ac_trk[c]);
      ac_sline_q[c] <= ac_sline[c];
      sq_trk_q[c] <= sq_trk[c];
    end
  end

  // The lanes hold page, line and write kind from E6 to E8, so each is copied here a cycle
  // before it is used. The RwD line has two copies for the line selects and two for the
  // line updates, each for half of the trackers, because one register cannot drive them all
  // in time.
  always_ff @(posedge clk) begin
    qpage <= q_page;
    qline0 <= q_line_onehot[0];
    qline1 <= {2{q_line_onehot[1]}};
    qfull <= q_full;
    if (q_valid[1]) begin
      qline1_upd <= {2{q_line_onehot[1]}};
      qindex1 <= line_index(q_line_onehot[1]);
    end
  end

  // Match the header pages a cycle ahead of the line sample. The registered match is masked
  // with the valid bit again in the sample cycle, which drops a tracker released meanwhile.
  // The destination select has a copy of the match of its own, to keep its load off the hit.
  // The valid also drops a header that will see the engine stop at E9 and be answered with
  // err. That stop comes a cycle early from the synchronizer, into these two registers only.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (stop_q) begin
        qv[k] <= 1'b0;
      end else begin
        qv[k] <= q_valid[k] && !m_stop_next;
      end
      for (int t = 0; t < NTRK; t++) begin
        qm[k][t] <= q_valid[k] && valid[t] && (page[t] == qpage[k]);
        qm_dst[k][t] <= q_valid[k] && valid[t] && (page[t] == qpage[k]);
      end
    end
  end

  // sample the line bits
  always_comb begin
    for (int t = 0; t < NTRK; t++) begin
      hit[0][t] = qv[0] && qm[0][t] && valid[t];
      hit[1][t] = qv[1] && qm[1][t] && valid[t];
      l1_hit[t] = hit[1][t] && !aborted[t];
      toy[0][t] = line_w0[t];
      toy[1][t] = line_w1[t] || (qfull && line_yd1[t]);
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      hit_dst[k] = '0;
      for (int t = 0; t < NTRK; t++) begin
        hit_dst[k] = hit_dst[k] | (dst[t] & {FRAMEW{qm_dst[k][t]}});
      end
    end
  end

  // Answer the header lanes at the end of the sample cycle. The route to Y is kept for each
  // tracker and gathered on the way to the lane, because the lane's output register has time
  // to spare and the sample cycle has none.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      r_hit[k] <= |hit[k];
      hit_y[k] <= hit[k] & toy[k];
      if (qv[k]) begin
        r_dst[k] <= hit_dst[k];
      end
    end
  end

  assign r_to_y[0] = |hit_y[0];
  assign r_to_y[1] = |hit_y[1];

  // step the sweep
  assign sweep_next = (sweep_cnt == SWW'(SWEEP - 1)) ? '0 : sweep_cnt + 1'b1;

  always_ff @(posedge clk) begin
    if (m_clear) begin
      sweep_cnt <= '0;
      visit <= NTRK'(1);
    end else begin
      sweep_cnt <= sweep_next;
      visit <= visit_d;
    end
  end

  always_comb begin
    for (int t = 0; t < NTRK; t++) begin
      visit_d[t] = (sweep_next == SWW'(t));
    end
  end

  // Release and table switch requests are made only at a visit, from conditions registered
  // a cycle earlier, so at most one tracker is released a cycle.
  assign release_now = |(visit & rel_ready & valid & ~aborted);
  assign sw_load = (|(visit & sw_want & valid & ~aborted)) && (!sw_valid || sw_ready);

  // Read the next visited tracker's page and Y a cycle ahead. Both are fixed while it is
  // valid, and only a valid tracker asks for a switch.
  always_ff @(posedge clk) begin
    visit_page <= next_page;
    visit_dst <= next_dst;
  end

  always_comb begin
    next_page = '0;
    next_dst = '0;
    for (int t = 0; t < NTRK; t++) begin
      next_page = next_page | (page[t] & {12{visit_d[t]}});
      next_dst = next_dst | (dst[t] & {FRAMEW{visit_d[t]}});
    end
  end

  // request table switches
  always_ff @(posedge clk) begin
    if (stop_q) begin
      sw_valid <= 1'b0;
    end else if (sw_load) begin
      sw_valid <= 1'b1;
    end else if (sw_ready) begin
      sw_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sw_load) begin
      sw_trk <= TRKW'(sweep_cnt);
      sw_page <= visit_page;
      sw_frame <= visit_dst;
    end
  end

  // delay switch completions by the header drain
  always_ff @(posedge clk) begin
    if (stop_q) begin
      drain_valid <= '0;
    end else begin
      drain_valid <= {drain_valid[DRAIN-2:0], sw_done};
    end
    drain_trk <= {drain_trk[DRAIN-2:0], sw_done_trk};
  end

  always_comb begin
    for (int t = 0; t < NTRK; t++) begin
      drain_hit[t] = drain_valid[DRAIN-1] && (drain_trk[DRAIN-1] == TRKW'(t));
      free_hit[t] = free_job_valid && (page[t][11:10] == free_job);
    end
  end

  // Pick the next free tracker. The candidate is one cycle old, so allocation pauses for a
  // cycle after each transfer, and a tracker freed at an edge keeps its page for the next
  // cycle, which the header match relies on.
  always_ff @(posedge clk) begin
    if (m_clear) begin
      cand <= '0;
      cand_line <= '0;
      cand_any <= 1'b0;
      alloc_fire_q <= 1'b0;
      free_count <= '0;
      job_busy_q <= '0;
    end else begin
      cand <= ~valid & (valid + 1'b1);
      cand_line <= {5{~valid & (valid + 1'b1)}};
      cand_any <= |(~valid);
      alloc_fire_q <= alloc_fire;
      free_count <= (TRKW + 1)'(NTRK) - held_count;
      job_busy_q <= job_busy;
    end
  end

  assign cand_idx = index_of(cand);

  // The walker loads a move a cycle before it offers it, so rule 6 and the predecessor are
  // checked on registers. A tracker released in between only makes the check stricter.
  always_ff @(posedge clk) begin
    page_held_q <= page_held;
    pred_hit <= predw;
  end

  always_comb begin
    page_held = 1'b0;
    for (int t = 0; t < NTRK; t++) begin
      page_held = page_held || (valid[t] && (page[t] == alloc_page));
    end
  end

  // Check the reserve on the counts of the previous cycle. Both counts are one cycle old
  // together, and no allocation can happen in the cycle after a transfer.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [2:0] need;
      need = '0;
      for (int o = 0; o < 4; o++) begin
        if ((o != j) && (job_state[o] == JOB_ACTIVE) && !job_busy_q[o]) begin
          need = need + 1'b1;
        end
      end
      job_room[j] = free_count > (TRKW + 1)'(need);
    end
  end

  assign alloc_ready = cand_any && !alloc_fire_q && !page_held_q && !stop_q
                    && job_room[alloc_page[11:10]];
  assign alloc_fire = alloc_valid && alloc_ready;

  // Find the move that empties Y. No held move can fill X, because the frame would then
  // hold the same page and rule 6 keeps that allocation back until the filling move is
  // released, so every line of X counts as full. A cycle inside the target can empty a
  // frame, park a page there and empty it again while the first move still waits for its
  // acknowledges, so only the held move whose X has not been filled since empties Y.
  always_comb begin
    for (int t = 0; t < NTRK; t++) begin
      predw[t] = valid[t] && !aborted[t] && !refilled[t] && (src[t] == alloc_dst);
    end
  end

  // Link a new move to its predecessor one cycle after allocation. Lines that the
  // predecessor aged up to the link are copied two cycles later, and every later aged line
  // reaches the successor through the link. A predecessor released meanwhile had every
  // line aged, so the new move opens them all.
  always_ff @(posedge clk) begin
    if (alloc_fire) begin
      new_onehot <= cand;
    end
  end

  assign link_fire = alloc_fire_q && !stop_q;
  assign pred_live = pred_hit & valid & ~aborted & ~(release_onehot & {NTRK{release_q}});

  always_ff @(posedge clk) begin
    if (m_clear) begin
      link_q <= 1'b0;
      link_q2 <= 1'b0;
    end else begin
      link_q <= link_fire && (|pred_live);
      link_q2 <= link_q;
    end
    link_pred <= pred_live;
    link_new <= new_onehot;
    link_new2 <= link_new;
    link_lines <= pred_aged;
  end

  always_comb begin
    pred_aged = '0;
    for (int t = 0; t < NTRK; t++) begin
      pred_aged = pred_aged | (aged[t] & {64{link_pred[t]}});
    end
  end

  // Release a tracker the cycle after its visit decides it, and open every line of Y of
  // the move that waits on it.
  always_ff @(posedge clk) begin
    if (stop_q) begin
      release_q <= 1'b0;
    end else begin
      release_q <= release_now;
    end
    release_onehot <= visit;
  end

  always_comb begin
    release_succ = '0;
    for (int t = 0; t < NTRK; t++) begin
      if (release_onehot[t] && succ_valid[t]) begin
        release_succ = release_succ | succ[t];
      end
    end
    for (int t = 0; t < NTRK; t++) begin
      open_y[t] = (new_onehot[t] && link_fire && !(|pred_live)) || (release_q && release_succ[t]);
    end
  end

  // announce new trackers to the slices
  always_ff @(posedge clk) begin
    if (stop_q) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= alloc_fire;
    end
    if (alloc_fire) begin
      new_trk <= TRKW'(cand_idx);
      new_src <= alloc_src;
      new_dst <= alloc_dst;
    end
  end

  // Age each written bit exactly AGE_CYCLES after it was set. A slice sets at most one bit
  // a cycle and the RwD lane one every second cycle, so each has a delay line of its own,
  // fed from the registers loaded at the edge that set the bit.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      ok_idx[c] <= ac_idx[c];
      ok_sline[c] <= ac_sline_q[c];
    end
    setw_line <= qindex1;
  end

  always_ff @(posedge clk) begin
    if (stop_q) begin
      sd_valid <= '0;
      ld_valid <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        sd_valid[c] <= {sd_valid[c][AGE_CYCLES-3:0], ac_ok[c]};
      end
      ld_valid <= {ld_valid[AGE_CYCLES-3:0], |setw_q};
    end
    for (int c = 0; c < 4; c++) begin
      sd_trk[c] <= {sd_trk[c][AGE_CYCLES-3:0], ok_idx[c]};
      sd_sline[c] <= {sd_sline[c][AGE_CYCLES-3:0], ok_sline[c]};
    end
    ld_trk <= {ld_trk[AGE_CYCLES-3:0], index_of(setw_q)};
    ld_line <= {ld_line[AGE_CYCLES-3:0], setw_line};
  end

  // decode the aged events and find their successors
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int t = 0; t < NTRK; t++) begin
        sd_out[c][t] = sd_valid[c][AGE_CYCLES-2] && (sd_trk[c][AGE_CYCLES-2] == IDW'(t));
      end
      for (int i = 0; i < 16; i++) begin
        sd_out_line[c][i] = (sd_sline[c][AGE_CYCLES-2] == 4'(i));
      end
    end
    for (int t = 0; t < NTRK; t++) begin
      ld_out[t] = ld_valid[AGE_CYCLES-2] && (ld_trk[AGE_CYCLES-2] == IDW'(t));
    end
    for (int l = 0; l < 64; l++) begin
      ld_out_line[l] = (ld_line[AGE_CYCLES-2] == 6'(l));
    end
    sd_succ = '0;
    ld_succ = '0;
    for (int t = 0; t < NTRK; t++) begin
      for (int c = 0; c < 4; c++) begin
        if (sd_out[c][t] && succ_valid[t]) begin
          sd_succ[c] = sd_succ[c] | succ[t];
        end
      end
      if (ld_out[t] && succ_valid[t]) begin
        ld_succ = ld_succ | succ[t];
      end
    end
  end

  // trackers
  for (genvar t = 0; t < NTRK; t++) begin : g_trk
    logic            t_clear;
    logic            t_stop;
    logic            take;
    logic            load;
    logic [4:0]      load_line;
    logic [3:0]      t_job;
    logic            t_valid;
    logic            t_aborted;
    logic            rec_new;
    logic            rec_old;
    logic            mark_q;
    logic            t_sent;
    logic            t_drained;
    logic            t_succ_valid;
    logic            t_refilled;
    logic [NTRK-1:0] t_succ;
    logic [6:0]      t_outst;
    page_t           t_page;
    frame_t          t_src;
    frame_t          t_dst;
    logic [63:0]     t_written;
    logic [63:0]     t_aged;
    logic [63:0]     t_dirty;
    logic [63:0]     t_busy;
    logic [63:0]     t_yfree;
    logic [63:0]     cl_vec;
    logic [63:0]     ac_vec;
    logic [63:0]     drop_vec;
    localparam int HALF = (t < NTRK / 2) ? 0 : 1;
    logic [63:0]     upd_line;
    logic [63:0]     l1_vec;
    logic [63:0]     l1_full;
    logic [63:0]     yd;
    logic            hit_full;
    logic [3:0]      ac_inc;
    logic [3:0]      ak_dec;
    logic            t_all_written;
    logic            t_all_aged;
    logic [63:0]     grant;
    logic [63:0]     okw;
    logic [63:0]     setw;
    logic [63:0]     mark;
    logic [63:0]     grant_free;
    logic [63:0]     okw_free;
    logic [63:0]     age_set;
    logic [63:0]     free_set;

    // copy the resets next to the tracker
    always_ff @(posedge clk) begin
      t_clear <= m_clear;
      t_stop <= m_stop;
    end

    // The free candidate loads every move the walker offers, so only the valid bit waits
    // for the allocation handshake.
    assign take = alloc_fire && cand[t];
    assign load = (alloc_valid && cand[t] && !t_valid) || t_clear;

    // Each line vector loads from a candidate copy of its own, because one register cannot
    // drive every line flop of the tracker in time.
    always_comb begin
      for (int v = 0; v < 5; v++) begin
        load_line[v] = (alloc_valid && cand_line[v][t] && !t_valid) || t_clear;
      end
    end

    // spread this tracker's slice events over its lines
    always_comb begin
      cl_vec = '0;
      ac_vec = '0;
      drop_vec = '0;
      age_set = '0;
      free_set = '0;
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 16; i++) begin
          cl_vec[line_of(c, i)] = cl_sel[c][t] && claim_ok[t] && cl_line[c][i];
          ac_vec[line_of(c, i)] = ac_sel[c][t] && ac_line[c][i];
          drop_vec[line_of(c, i)] = drop_sel[c][t] && drop_line[c][i];
          age_set[line_of(c, i)] = sd_out[c][t] && sd_out_line[c][i];
          free_set[line_of(c, i)] = sd_succ[c][t] && sd_out_line[c][i];
        end
      end
      age_set = age_set | (ld_out_line & {64{ld_out[t]}});
      free_set = free_set | (ld_out_line & {64{ld_succ[t]}});
    end

    // select the queried lines
    assign yd = t_dirty & ~t_busy & t_yfree;
    assign line_w0[t] = |(t_written & qline0);
    assign line_w1[t] = |(t_written & qline1[HALF]);
    assign line_yd1[t] = |(yd & qline1[HALF]);

    // A claim or an accept that meets an RwD on the same line loses to the RwD. The write
    // kind gates the tracker's hit, not each line.
    assign upd_line = qline1_upd[HALF];
    assign hit_full = l1_hit[t] && qfull;
    assign l1_vec = upd_line & {64{l1_hit[t]}};
    assign l1_full = upd_line & {64{hit_full}};
    assign grant_free = cl_vec & ~t_written & ~t_busy;
    assign grant = grant_free & ~l1_vec;
    assign okw_free = ac_vec & ~t_dirty;
    assign okw = okw_free & ~l1_vec;
    assign setw = l1_full & yd & ~t_written;
    assign mark = l1_vec & ~t_written & ~(l1_full & yd);

    // update the line state
    always_ff @(posedge clk) begin
      if (load_line[0]) begin
        t_written <= '0;
      end else begin
        t_written <= t_written | okw | setw;
      end
      if (load_line[1]) begin
        t_aged <= '0;
      end else begin
        t_aged <= t_aged | age_set;
      end
      if (load_line[2]) begin
        t_dirty <= '0;
      end else begin
        t_dirty <= (t_dirty & ~grant) | mark;
      end
      if (load_line[3]) begin
        t_busy <= '0;
      end else begin
        t_busy <= (t_busy | grant) & ~ac_vec & ~drop_vec;
      end
      if (load_line[4]) begin
        t_yfree <= '0;
      end else begin
        t_yfree <= t_yfree | free_set | (link_lines & {64{link_q2 && link_new2[t]}}) | {64{open_y[t]}};
      end
    end

    // load the move
    always_ff @(posedge clk) begin
      if (load) begin
        t_page <= t_clear ? '0 : alloc_page;
        t_job <= t_clear ? 4'd1 : (4'd1 << alloc_page[11:10]);
        t_src <= t_clear ? '0 : alloc_src;
        t_dst <= t_clear ? '0 : alloc_dst;
      end
    end

    // hold, abort and release
    always_ff @(posedge clk) begin
      if (t_clear) begin
        t_valid <= 1'b0;
        t_aborted <= 1'b0;
      end else if (take) begin
        t_valid <= 1'b1;
        t_aborted <= 1'b0;
      end else if (t_stop) begin
        t_aborted <= t_aborted || t_valid;
      end else if ((release_q && release_onehot[t]) || free_hit[t]) begin
        t_valid <= 1'b0;
      end
    end

    // Age the young and dirty marks. A dirty mark is registered before it reaches the
    // marks, and blocks claims in between.
    always_ff @(posedge clk) begin
      mark_q <= l1_hit[t] && !line_w1[t] && !(qfull && line_yd1[t]);
      setw_q[t] <= hit_full && line_yd1[t] && !line_w1[t];
      if (t_clear) begin
        rec_new <= 1'b0;
        rec_old <= 1'b0;
      end else if (take) begin
        rec_new <= !visit[t];
        rec_old <= visit[t];
      end else if (visit[t]) begin
        rec_new <= 1'b0;
        rec_old <= rec_new || mark_q;
      end else begin
        rec_new <= rec_new || mark_q;
      end
    end

    // track the table switch
    always_ff @(posedge clk) begin
      if (load) begin
        t_sent <= 1'b0;
        t_drained <= 1'b0;
      end else begin
        t_sent <= t_sent || (visit[t] && sw_load);
        t_drained <= t_drained || drain_hit[t];
      end
    end

    // count writes waiting for acknowledge
    always_comb begin
      ac_inc = '0;
      ak_dec = '0;
      for (int c = 0; c < 4; c++) begin
        ac_inc = ac_inc + 4'(ac_count[c][t]);
        ak_dec = ak_dec + 4'(ak_sel[c][t]);
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        t_outst <= '0;
      end else begin
        t_outst <= t_outst + 7'(ac_inc) - 7'(ak_dec);
      end
    end

    // register the release and switch conditions
    always_ff @(posedge clk) begin
      if (load) begin
        t_all_written <= 1'b0;
        t_all_aged <= 1'b0;
      end else begin
        t_all_written <= &t_written;
        t_all_aged <= &t_aged;
      end
    end

    assign rel_ready[t] = t_all_written && t_all_aged && t_drained && (t_outst == '0);
    assign sw_want[t] = t_all_written && !t_sent;

    // link to the move that waits on this one
    always_ff @(posedge clk) begin
      if (load) begin
        t_succ_valid <= 1'b0;
      end else if (link_fire && pred_live[t]) begin
        t_succ_valid <= 1'b1;
      end else if (alloc_fire && (|(t_succ & cand))) begin
        t_succ_valid <= 1'b0;
      end
      if (link_fire && pred_live[t]) begin
        t_succ <= new_onehot;
      end
    end

    // Mark X as filled again once a successor is linked. Unlike the successor link, the
    // mark stays after the successor's tracker is taken by another move.
    always_ff @(posedge clk) begin
      if (load) begin
        t_refilled <= 1'b0;
      end else if (link_fire && pred_live[t]) begin
        t_refilled <= 1'b1;
      end
    end

    assign valid[t] = t_valid;
    assign aborted[t] = t_aborted;
    assign recent[t] = rec_new || rec_old || mark_q;
    assign claim_ok[t] = t_valid && !t_aborted && !recent[t];
    assign succ_valid[t] = t_succ_valid;
    assign refilled[t] = t_refilled;
    assign succ[t] = t_succ;
    assign page[t] = t_page;
    assign job_hot[t] = t_job;
    assign src[t] = t_src;
    assign dst[t] = t_dst;
    assign written[t] = t_written;
    assign aged[t] = t_aged;
    assign dirty[t] = t_dirty;
    assign marked[t] = mark_q;
    assign busy[t] = t_busy;
    assign yfree[t] = t_yfree;
  end

  // Take the RwD conflict out of the wide OR trees and apply it at the end, because the
  // lane match arrives late in the cycle.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      cl_clash[c] = (|(l1_hit & cl_sel[c])) && (|(slice_lines(qline1[0], c) & cl_pick_line[c]));
      ac_clash[c] = (|(l1_hit & ac_sel[c])) && (|(slice_lines(qline1[0], c) & ac_pick_line[c]));
    end
  end

  // Gather the slice results from line copies of their own, apart from the line updates.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      grant_d[c] = 1'b0;
      ok_d[c] = 1'b0;
      for (int t = 0; t < NTRK; t++) begin
        grant_d[c] = grant_d[c] | (cl_sel[c][t] && claim_ok[t]
                                   && (|(slice_lines(~written[t] & ~busy[t], c) & cl_pick_line[c])));
        ok_d[c] = ok_d[c] | (ac_sel[c][t] && (|(slice_lines(~dirty[t], c) & ac_pick_line[c])));
      end
    end
  end

  // register grants and accept results
  always_ff @(posedge clk) begin
    if (stop_q) begin
      cl_grant <= '0;
      ac_ok <= '0;
    end else begin
      cl_grant <= grant_d & ~cl_clash;
      ac_ok <= ok_d & ~ac_clash;
    end
  end

  // Pass every dirty mark to the line's slice, which drops the staged copy. A page is held
  // by one tracker, so a mark names at most one.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (stop_q) begin
        mark_valid[c] <= 1'b0;
      end else begin
        mark_valid[c] <= (|marked) && (setw_line[3:2] == 2'(c));
      end
    end
    mark_trk <= TRKW'(index_of(marked));
    mark_sline <= {setw_line[5:4], setw_line[1:0]};
  end

  // Report re-reads, one a channel a cycle. Each channel has its own report line, so reports
  // from several channels in one cycle all reach the count.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rr_event[c] = |rr_sel[c];
      rr_job[c] = '0;
      for (int t = 0; t < NTRK; t++) begin
        rr_job[c] = rr_job[c] | (page[t][11:10] & {2{rr_sel[c][t]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stop_q) begin
      rr_stage <= '0;
      reread_pulse <= '0;
    end else begin
      rr_stage <= rr_event;
      reread_pulse <= rr_stage;
    end
    rr_stage_job <= rr_job;
    reread_job <= rr_stage_job;
  end

  // select the queried trackers
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sel_src[c] = '0;
      sel_dst[c] = '0;
      sel_written[c] = '0;
      sel_yfree[c] = '0;
      sel_busy[c] = '0;
      for (int t = 0; t < NTRK; t++) begin
        sel_src[c] = sel_src[c] | (src[t] & {FRAMEW{sq_frame_sel[c][t]}});
        sel_dst[c] = sel_dst[c] | (dst[t] & {FRAMEW{sq_frame_sel[c][t]}});
        sel_written[c] = sel_written[c] | (slice_lines(written[t], c) & {16{sq_sel[c][t]}});
        sel_yfree[c] = sel_yfree[c] | (slice_lines(yfree[t], c) & {16{sq_sel[c][t]}});
        sel_busy[c] = sel_busy[c] | (slice_lines(busy[t], c) & {16{sq_sel[c][t]}});
      end
    end
  end

  // answer the slice queries
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      sq_trk_echo[c] <= sq_trk_q[c];
      sq_valid[c] <= |(sq_sel[c] & valid);
      sq_aborted[c] <= |(sq_sel[c] & aborted);
      sq_recent[c] <= |(sq_sel[c] & recent);
      sq_xfull[c] <= '1;
      sq_src[c] <= sel_src[c];
      sq_dst[c] <= sel_dst[c];
      sq_written[c] <= sel_written[c];
      sq_yfree[c] <= sel_yfree[c];
      sq_busy[c] <= sel_busy[c];
    end
  end

  // count trackers by job
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      job_busy[j] = 1'b0;
      for (int t = 0; t < NTRK; t++) begin
        job_busy[j] = job_busy[j] || (valid[t] && job_hot[t][j]);
      end
    end
  end

  always_comb begin
    held_count = '0;
    for (int j = 0; j < 4; j++) begin
      job_held[j] = '0;
      for (int t = 0; t < NTRK; t++) begin
        job_held[j] = job_held[j] + 8'(valid[t] && job_hot[t][j]);
      end
    end
    for (int t = 0; t < NTRK; t++) begin
      held_count = held_count + (TRKW + 1)'(valid[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (m_clear) begin
      job_count <= '0;
    end else begin
      job_count <= job_held;
    end
  end

  // Read one tracker field into a register. Job control holds the index and field for the whole
  // command and takes the word two cycles after setting them.
  always_comb begin
    trk_rd_next = '0;
    for (int t = 0; t < NTRK; t++) begin
      if (trk_rd_idx == TRKW'(t)) begin
        case (trk_rd_field)
          3'd0: trk_rd_next = {4'd0, page[t], 12'd0, page[t][11:10], aborted[t], valid[t]};
          3'd1: trk_rd_next = {4'd0, src[t]};
          3'd2: trk_rd_next = {4'd0, dst[t]};
          3'd3: trk_rd_next = written[t][31:0];
          3'd4: trk_rd_next = written[t][63:32];
          default: trk_rd_next = '0;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    trk_rd_data <= trk_rd_next;
  end

endmodule
