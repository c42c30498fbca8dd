// Move tracker bank

module tracker_bank
  import sce_pkg::*;
#(
  parameter int NTRK = 32
) (
  input  logic                 clk,
  input  logic                 m_clear,
  input  logic                 m_stop,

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
  output logic                 reread_pulse,
  output logic [1:0]           reread_job
);

  localparam int SWEEP = (AGE_CYCLES > NTRK) ? AGE_CYCLES : NTRK;
  localparam int SWW = bits_for(SWEEP);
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

  // tracker fields, gathered from the tracker blocks
  logic [NTRK-1:0]            valid;
  logic [NTRK-1:0]            aborted;
  logic [NTRK-1:0]            recent;
  logic [NTRK-1:0]            sw_sent;
  logic [NTRK-1:0]            drained;
  logic [NTRK-1:0]            idle;
  logic [NTRK-1:0]            all_written;
  logic [NTRK-1:0]            succw_valid;
  logic [NTRK-1:0][TRKW-1:0]  succw;
  page_t [NTRK-1:0]           page;
  frame_t [NTRK-1:0]          src;
  frame_t [NTRK-1:0]          dst;
  logic [NTRK-1:0][63:0]      written;
  logic [NTRK-1:0][63:0]      snap;
  logic [NTRK-1:0][63:0]      dirty;
  logic [NTRK-1:0][63:0]      busy;
  logic [NTRK-1:0][63:0]      yfree;
  logic [NTRK-1:0][63:0]      grant_base;
  logic [NTRK-1:0][63:0]      okw_base;
  logic [3:0]                 cl_clash;
  logic [3:0]                 ac_clash;
  logic [3:0]                 cl_free;
  logic [3:0]                 ac_clean;

  // slice events decoded by tracker and line
  logic [3:0][NTRK-1:0]       cl_hit;
  logic [3:0][NTRK-1:0]       ac_hit;
  logic [3:0][NTRK-1:0]       ak_hit;
  logic [3:0][63:0]           cl_line;
  logic [3:0][63:0]           ac_line;
  logic [3:0][63:0]           slice_mask;

  // header query
  logic [1:0][NTRK-1:0]       match;
  logic [NTRK-1:0]            wsel0;
  logic [NTRK-1:0]            wsel1;
  logic [NTRK-1:0]            ysel1;
  logic [NTRK-1:0]            cond1;
  logic [NTRK-1:0]            l1_hit;
  logic [NTRK-1:0]            l1_setw;
  logic [NTRK-1:0]            l1_mark;

  // aging sweep
  logic [SWW-1:0]             sweep_cnt;
  logic [SWW-1:0]             sweep_next;
  logic [NTRK-1:0]            visit;
  logic                       vs_all_written;
  logic [63:0]                vs_snap;
  page_t                      vs_page;
  frame_t                     vs_dst;
  logic                       vs_active;
  logic                       vs_sent;
  logic                       vs_drained;
  logic                       vs_idle;
  logic                       vs_succw_valid;
  logic [TRKW-1:0]            vs_succw;
  logic                       release_now;
  logic                       sw_load;
  logic [NTRK-1:0]            yprop;
  logic                       prop_valid;
  logic [TRKW-1:0]            prop_trk;
  logic [63:0]                prop_lines;

  // allocation
  logic [NTRK-1:0]            cand;
  logic                       cand_any;
  logic [TRKW-1:0]            cand_idx;
  logic                       alloc_fire;
  logic                       alloc_fire_q;
  logic [TRKW:0]              free_count;
  logic [TRKW:0]              held_count;
  logic [3:0][7:0]            job_held;
  logic [2:0]                 reserve_need;
  logic                       page_held;
  logic                       page_held_q;
  logic [NTRK-1:0]            predw;
  page_t                      load_page;
  frame_t                     load_src;
  frame_t                     load_dst;
  logic [NTRK-1:0]            new_onehot;
  logic [NTRK-1:0]            pred_hit;
  logic [NTRK-1:0]            pred_live;
  logic                       link_fire;
  logic [NTRK-1:0]            open_y;
  logic                       release_q;
  logic [NTRK-1:0]            release_onehot;
  logic [TRKW-1:0]            release_succw;
  logic                       release_succw_valid;

  // release, drain and freeing
  logic [NTRK-1:0]            free_hit;
  logic [NTRK-1:0]            drain_hit;
  logic [DRAIN-1:0]           drain_valid;
  logic [DRAIN-1:0][TRKW-1:0] drain_trk;

  // re-read reports
  logic [3:0]                 rr_event;
  logic [3:0][1:0]            rr_event_job;
  logic [3:0]                 rr_pend;
  logic [3:0][1:0]            rr_job;
  logic [3:0]                 rr_serve;

  // decode slice events
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      cl_line[c] = '0;
      ac_line[c] = '0;
      slice_mask[c] = '0;
      for (int i = 0; i < 16; i++) begin
        cl_line[c][line_of(c, i)] = (cl_sline[c] == 4'(i));
        ac_line[c][line_of(c, i)] = (ac_sline[c] == 4'(i));
        slice_mask[c][line_of(c, i)] = 1'b1;
      end
      for (int t = 0; t < NTRK; t++) begin
        cl_hit[c][t] = cl_valid[c] && (cl_trk[c] == TRKW'(t));
        ac_hit[c][t] = ac_valid[c] && (ac_trk[c] == TRKW'(t));
        ak_hit[c][t] = ak_valid[c] && (ak_trk[c] == TRKW'(t));
      end
    end
  end

  // match both header lanes
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < NTRK; t++) begin
        match[k][t] = valid[t] && (page[t] == q_page[k]);
      end
    end
    for (int t = 0; t < NTRK; t++) begin
      wsel0[t] = |(written[t] & q_line_onehot[0]);
      wsel1[t] = |(written[t] & q_line_onehot[1]);
      ysel1[t] = |(dirty[t] & ~busy[t] & yfree[t] & q_line_onehot[1]);
      cond1[t] = wsel1[t] || (q_full && ysel1[t]);
      l1_hit[t] = q_valid[1] && match[1][t] && !aborted[t];
      l1_setw[t] = l1_hit[t] && cond1[t];
      l1_mark[t] = l1_hit[t] && !cond1[t];
    end
  end

  // answer the header lanes
  always_comb begin
    r_dst = '0;
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < NTRK; t++) begin
        r_dst[k] = r_dst[k] | (dst[t] & {FRAMEW{match[k][t]}});
      end
      r_hit[k] = q_valid[k] && (|match[k]);
    end
    r_to_y[0] = q_valid[0] && (|(match[0] & wsel0));
    r_to_y[1] = q_valid[1] && (|(match[1] & cond1));
  end

  // step the sweep
  assign sweep_next = (sweep_cnt == SWW'(SWEEP - 1)) ? '0 : sweep_cnt + 1'b1;

  always_ff @(posedge clk) begin
    if (m_clear) begin
      sweep_cnt <= '0;
      visit <= NTRK'(1);
    end else begin
      sweep_cnt <= sweep_next;
      for (int t = 0; t < NTRK; t++) begin
        visit[t] <= (sweep_next == SWW'(t));
      end
    end
  end

  // read the visited tracker
  always_comb begin
    vs_snap = '0;
    vs_page = '0;
    vs_dst = '0;
    vs_succw = '0;
    for (int t = 0; t < NTRK; t++) begin
      vs_snap = vs_snap | (snap[t] & {64{visit[t]}});
      vs_page = vs_page | (page[t] & {12{visit[t]}});
      vs_dst = vs_dst | (dst[t] & {FRAMEW{visit[t]}});
      vs_succw = vs_succw | (succw[t] & {TRKW{visit[t]}});
    end
    vs_active = |(visit & valid & ~aborted);
    vs_all_written = |(visit & all_written);
    vs_sent = |(visit & sw_sent);
    vs_drained = |(visit & drained);
    vs_idle = |(visit & idle);
    vs_succw_valid = |(visit & succw_valid);
  end

  // Release and table switch requests are made only at a visit, so at most one tracker is
  // released a cycle.
  assign release_now = vs_active && vs_all_written && (&vs_snap) && vs_drained && vs_idle;
  assign sw_load = vs_active && vs_all_written && !vs_sent && (!sw_valid || sw_ready);

  // Apply the visit's aged lines to its successor one cycle later. A successor allocated
  // in that cycle is new, so it is skipped.
  always_ff @(posedge clk) begin
    if (m_clear) begin
      prop_valid <= 1'b0;
    end else begin
      prop_valid <= vs_active && vs_succw_valid;
    end
    prop_trk <= vs_succw;
    prop_lines <= vs_snap;
  end

  always_comb begin
    for (int t = 0; t < NTRK; t++) begin
      yprop[t] = prop_valid && (prop_trk == TRKW'(t)) && !(link_fire && new_onehot[t]);
    end
  end

  // request table switches
  always_ff @(posedge clk) begin
    if (m_stop) begin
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
      sw_page <= vs_page;
      sw_frame <= vs_dst;
    end
  end

  // delay switch completions by the header drain
  always_ff @(posedge clk) begin
    if (m_stop) begin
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

  // pick the next free tracker
  // The candidate is one cycle old, so allocation pauses for a cycle after each transfer.
  always_ff @(posedge clk) begin
    if (m_clear) begin
      cand <= '0;
      cand_any <= 1'b0;
      alloc_fire_q <= 1'b0;
      free_count <= '0;
    end else begin
      cand <= ~valid & (valid + 1'b1);
      cand_any <= |(~valid);
      alloc_fire_q <= alloc_fire;
      free_count <= (TRKW + 1)'(NTRK) - held_count;
    end
  end

  always_comb begin
    cand_idx = '0;
    for (int t = 0; t < NTRK; t++) begin
      cand_idx = cand_idx | (TRKW'(t) & {TRKW{cand[t]}});
    end
  end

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

  // check the reserve
  always_comb begin
    reserve_need = '0;
    for (int j = 0; j < 4; j++) begin
      if ((alloc_page[11:10] != 2'(j)) && (job_state[j] == JOB_ACTIVE) && !job_busy[j]) begin
        reserve_need = reserve_need + 1'b1;
      end
    end
  end

  assign alloc_ready = cand_any && !alloc_fire_q && !page_held_q && !m_stop
                    && (free_count > (TRKW + 1)'(reserve_need));
  assign alloc_fire = alloc_valid && alloc_ready;

  // Find the move that empties Y. No held move can fill X, because the frame would then
  // hold the same page and rule 6 keeps that allocation back until the filling move is
  // released, so every line of X counts as full.
  always_comb begin
    for (int t = 0; t < NTRK; t++) begin
      predw[t] = valid[t] && !aborted[t] && (src[t] == alloc_dst);
    end
  end

  // Power-on reset loads every tracker with zeros through the allocation path.
  assign load_page = m_clear ? '0 : alloc_page;
  assign load_src = m_clear ? '0 : alloc_src;
  assign load_dst = m_clear ? '0 : alloc_dst;

  // Link a new move to its predecessor one cycle after allocation, so the link does not
  // drive every line of the bank. Its lines of Y stay closed for that cycle. A predecessor
  // released meanwhile had every line aged, so the new move opens them all.
  always_ff @(posedge clk) begin
    if (alloc_fire) begin
      new_onehot <= cand;
    end
  end

  assign link_fire = alloc_fire_q && !m_stop;
  assign pred_live = pred_hit & valid & ~aborted & ~(release_onehot & {NTRK{release_q}});

  // Release a tracker the cycle after its visit decides it, and open every line of Y of
  // the move that waits on it, whichever link is current by then.
  always_ff @(posedge clk) begin
    if (m_stop) begin
      release_q <= 1'b0;
    end else begin
      release_q <= release_now;
    end
    release_onehot <= visit;
  end

  always_comb begin
    release_succw = '0;
    release_succw_valid = 1'b0;
    for (int t = 0; t < NTRK; t++) begin
      if (release_onehot[t]) begin
        release_succw = release_succw | succw[t];
        release_succw_valid = release_succw_valid | succw_valid[t];
      end
    end
    for (int t = 0; t < NTRK; t++) begin
      open_y[t] = (new_onehot[t] && link_fire && !(|pred_live))
               || (release_q && release_succw_valid && (release_succw == TRKW'(t)));
    end
  end

  // announce new trackers to the slices
  always_ff @(posedge clk) begin
    if (m_stop) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= alloc_fire;
    end
    if (alloc_fire) begin
      new_trk <= cand_idx;
      new_src <= alloc_src;
      new_dst <= alloc_dst;
    end
  end

  // trackers
  for (genvar t = 0; t < NTRK; t++) begin : g_trk
    logic            take;
    logic            load;
    logic            t_valid;
    logic            t_aborted;
    logic            rec_new;
    logic            rec_old;
    logic            t_sent;
    logic            t_drained;
    logic            t_succw_valid;
    logic [TRKW-1:0] t_succw;
    logic [6:0]      t_outst;
    logic [2:0]      acks_in;
    logic [2:0]      acks_out;
    page_t           t_page;
    frame_t          t_src;
    frame_t          t_dst;
    logic [63:0]     t_written;
    logic [63:0]     t_snap;
    logic [63:0]     t_dirty;
    logic [63:0]     t_busy;
    logic [63:0]     t_yfree;
    logic [63:0]     cl_vec;
    logic [63:0]     ac_vec;
    logic [63:0]     l1_vec;
    logic [63:0]     grant_free;
    logic [63:0]     grant;
    logic [63:0]     okw_free;
    logic [63:0]     okw;
    logic            claim_ok;

    // The free candidate loads every move the walker offers, so only the valid bit waits
    // for the allocation handshake.
    assign take = alloc_fire && cand[t];
    assign load = (alloc_valid && cand[t] && !t_valid) || m_clear;

    // gather this tracker's slice events
    always_comb begin
      cl_vec = '0;
      ac_vec = '0;
      acks_in = '0;
      acks_out = '0;
      for (int c = 0; c < 4; c++) begin
        cl_vec = cl_vec | (cl_line[c] & {64{cl_hit[c][t]}});
        ac_vec = ac_vec | (ac_line[c] & {64{ac_hit[c][t]}});
        acks_in = acks_in + 3'(ac_hit[c][t]);
        acks_out = acks_out + 3'(ak_hit[c][t]);
      end
    end

    // A claim or an accept that meets an RwD on the same line loses to the RwD.
    assign l1_vec = q_line_onehot[1] & {64{l1_hit[t]}};
    assign claim_ok = t_valid && !t_aborted && !(rec_new || rec_old);
    assign grant_free = cl_vec & ~t_written & ~t_busy & {64{claim_ok}};
    assign grant = grant_free & ~l1_vec;
    assign okw_free = ac_vec & ~t_dirty;
    assign okw = okw_free & ~l1_vec;

    // update the line state
    always_ff @(posedge clk) begin
      if (load) begin
        t_written <= '0;
        t_snap <= '0;
        t_dirty <= '0;
        t_busy <= '0;
        t_yfree <= '0;
      end else begin
        t_written <= t_written | okw | (q_line_onehot[1] & {64{l1_setw[t]}});
        if (visit[t]) begin
          t_snap <= t_written;
        end
        t_dirty <= (t_dirty & ~grant) | (q_line_onehot[1] & {64{l1_mark[t]}});
        t_busy <= (t_busy | grant) & ~ac_vec;
        t_yfree <= t_yfree | (prop_lines & {64{yprop[t]}}) | {64{open_y[t]}};
      end
    end

    // load the move
    always_ff @(posedge clk) begin
      if (load) begin
        t_page <= load_page;
        t_src <= load_src;
        t_dst <= load_dst;
      end
    end

    // hold, abort and release
    always_ff @(posedge clk) begin
      if (m_clear) begin
        t_valid <= 1'b0;
        t_aborted <= 1'b0;
      end else if (take) begin
        t_valid <= 1'b1;
        t_aborted <= 1'b0;
      end else if (m_stop) begin
        t_aborted <= t_aborted || t_valid;
      end else if ((release_q && release_onehot[t]) || free_hit[t]) begin
        t_valid <= 1'b0;
      end
    end

    // age the young and dirty marks
    always_ff @(posedge clk) begin
      if (m_clear) begin
        rec_new <= 1'b0;
        rec_old <= 1'b0;
      end else if (take) begin
        rec_new <= !visit[t];
        rec_old <= visit[t];
      end else if (visit[t]) begin
        rec_new <= 1'b0;
        rec_old <= rec_new || l1_mark[t];
      end else begin
        rec_new <= rec_new || l1_mark[t];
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
    always_ff @(posedge clk) begin
      if (load) begin
        t_outst <= '0;
      end else begin
        t_outst <= t_outst + 7'(acks_in) - 7'(acks_out);
      end
    end

    // link to the move that waits on this one
    always_ff @(posedge clk) begin
      if (load) begin
        t_succw_valid <= 1'b0;
      end else if (link_fire && pred_live[t]) begin
        t_succw_valid <= 1'b1;
      end else if (alloc_fire && (t_succw == cand_idx)) begin
        t_succw_valid <= 1'b0;
      end
      if (link_fire && pred_live[t]) begin
        t_succw <= new_trk;
      end
    end

    assign valid[t] = t_valid;
    assign aborted[t] = t_aborted;
    assign recent[t] = rec_new || rec_old;
    assign sw_sent[t] = t_sent;
    assign drained[t] = t_drained;
    assign idle[t] = (t_outst == '0);
    assign all_written[t] = &t_written;
    assign succw_valid[t] = t_succw_valid;
    assign succw[t] = t_succw;
    assign page[t] = t_page;
    assign src[t] = t_src;
    assign dst[t] = t_dst;
    assign written[t] = t_written;
    assign snap[t] = t_snap;
    assign dirty[t] = t_dirty;
    assign busy[t] = t_busy;
    assign yfree[t] = t_yfree;
    assign grant_base[t] = grant_free;
    assign okw_base[t] = okw_free;
  end

  // Take the RwD conflict out of the wide OR trees and apply it at the end, because the
  // lane match arrives late in the cycle.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      cl_clash[c] = (|(l1_hit & cl_hit[c])) && (|(q_line_onehot[1] & cl_line[c]));
      ac_clash[c] = (|(l1_hit & ac_hit[c])) && (|(q_line_onehot[1] & ac_line[c]));
      cl_free[c] = |(grant_base & {NTRK{slice_mask[c]}});
      ac_clean[c] = |(okw_base & {NTRK{slice_mask[c]}});
    end
  end

  // register grants and accept results
  always_ff @(posedge clk) begin
    if (m_stop) begin
      cl_grant <= '0;
      ac_ok <= '0;
    end else begin
      cl_grant <= cl_free & ~cl_clash;
      ac_ok <= ac_clean & ~ac_clash;
    end
  end

  // queue re-read reports, one a cycle
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rr_event[c] = ac_valid[c] && !(ac_clean[c] && !ac_clash[c]);
      rr_event_job[c] = '0;
      for (int t = 0; t < NTRK; t++) begin
        rr_event_job[c] = rr_event_job[c] | (page[t][11:10] & {2{ac_hit[c][t]}});
      end
    end
    rr_serve = rr_pend & (~rr_pend + 1'b1);
  end

  always_ff @(posedge clk) begin
    if (m_stop) begin
      rr_pend <= '0;
      reread_pulse <= 1'b0;
    end else begin
      rr_pend <= (rr_pend & ~rr_serve) | rr_event;
      reread_pulse <= |rr_pend;
    end
    for (int c = 0; c < 4; c++) begin
      if (rr_event[c]) begin
        rr_job[c] <= rr_event_job[c];
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (rr_serve[c]) begin
        reread_job <= rr_job[c];
      end
    end
  end

  // answer the slice queries
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sq_valid[c] = 1'b0;
      sq_aborted[c] = 1'b0;
      sq_recent[c] = 1'b0;
      sq_src[c] = '0;
      sq_dst[c] = '0;
      sq_written[c] = '0;
      sq_xfull[c] = '1;
      sq_yfree[c] = '0;
      sq_busy[c] = '0;
      for (int t = 0; t < NTRK; t++) begin
        if (sq_trk[c] == TRKW'(t)) begin
          sq_valid[c] = sq_valid[c] | valid[t];
          sq_aborted[c] = sq_aborted[c] | aborted[t];
          sq_recent[c] = sq_recent[c] | recent[t];
          sq_src[c] = sq_src[c] | src[t];
          sq_dst[c] = sq_dst[c] | dst[t];
          sq_written[c] = sq_written[c] | slice_lines(written[t], c);
          sq_yfree[c] = sq_yfree[c] | slice_lines(yfree[t], c);
          sq_busy[c] = sq_busy[c] | slice_lines(busy[t], c);
        end
      end
    end
  end

  // count trackers by job
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      job_busy[j] = 1'b0;
      for (int t = 0; t < NTRK; t++) begin
        job_busy[j] = job_busy[j] || (valid[t] && (page[t][11:10] == 2'(j)));
      end
    end
  end

  always_comb begin
    held_count = '0;
    for (int j = 0; j < 4; j++) begin
      job_held[j] = '0;
      for (int t = 0; t < NTRK; t++) begin
        job_held[j] = job_held[j] + 8'(valid[t] && (page[t][11:10] == 2'(j)));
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

  // read one tracker field
  always_comb begin
    trk_rd_data = '0;
    for (int t = 0; t < NTRK; t++) begin
      if (trk_rd_idx == TRKW'(t)) begin
        case (trk_rd_field)
          3'd0: trk_rd_data = {4'd0, page[t], 12'd0, page[t][11:10], aborted[t], valid[t]};
          3'd1: trk_rd_data = {4'd0, src[t]};
          3'd2: trk_rd_data = {4'd0, dst[t]};
          3'd3: trk_rd_data = written[t][31:0];
          3'd4: trk_rd_data = written[t][63:32];
          default: trk_rd_data = '0;
        endcase
      end
    end
  end

endmodule
