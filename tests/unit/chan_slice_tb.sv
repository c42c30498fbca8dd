// Channel slice smoke test

`timescale 1ps / 1ps

module tb;
  import sce_pkg::*;

  localparam int NTRK = 32;
  localparam int CHANNEL = 2;
  localparam int NMOVE = 200;

  logic clk = 1'b0;
  logic m_clear;
  logic m_stop;
  logic scan_en = 1'b0;

  logic            new_valid;
  logic [TRKW-1:0] new_trk;
  frame_t          new_src;
  frame_t          new_dst;
  logic [TRKW-1:0] sq_trk;
  logic            sq_valid;
  logic            sq_aborted;
  frame_t          sq_src;
  frame_t          sq_dst;
  logic [15:0]     sq_written;
  logic [15:0]     sq_xfull;
  logic [15:0]     sq_yfree;
  logic [15:0]     sq_busy;
  logic            sq_recent;
  logic            cl_valid;
  logic [TRKW-1:0] cl_trk;
  logic [3:0]      cl_sline;
  logic            cl_grant;
  logic            ac_valid;
  logic [TRKW-1:0] ac_trk;
  logic [3:0]      ac_sline;
  logic            ac_ok;
  logic            ak_valid;
  logic [TRKW-1:0] ak_trk;
  logic            mark_valid;
  logic [TRKW-1:0] mark_trk;
  logic [3:0]      mark_sline;
  logic            drop_valid;
  logic [TRKW-1:0] drop_trk;
  logic [3:0]      drop_sline;
  logic            reread_valid;
  logic [TRKW-1:0] reread_trk;
  logic            cmd_valid;
  logic            cmd_ready;
  logic            cmd_write;
  logic            cmd_last;
  logic [33:0]     cmd_addr;
  logic [11:0]     cmd_tag;
  logic [255:0]    wdata;
  logic            rdata_valid;
  logic            rdata_last;
  logic [11:0]     rdata_tag;
  logic [255:0]    rdata;
  logic            wack_valid;
  logic [11:0]     wack_tag;

  always #357 clk = ~clk;

  chan_slice #(
    .NTRK    (NTRK),
    .CHANNEL (CHANNEL)
  ) dut (
    .clk         (clk),
    .m_clear     (m_clear),
    .m_stop      (m_stop),
    .scan_en     (scan_en),
    .new_valid   (new_valid),
    .new_trk     (new_trk),
    .new_src     (new_src),
    .new_dst     (new_dst),
    .sq_trk      (sq_trk),
    .sq_valid    (sq_valid),
    .sq_aborted  (sq_aborted),
    .sq_src      (sq_src),
    .sq_dst      (sq_dst),
    .sq_written  (sq_written),
    .sq_xfull    (sq_xfull),
    .sq_yfree    (sq_yfree),
    .sq_busy     (sq_busy),
    .sq_recent   (sq_recent),
    .cl_valid    (cl_valid),
    .cl_trk      (cl_trk),
    .cl_sline    (cl_sline),
    .cl_grant    (cl_grant),
    .ac_valid    (ac_valid),
    .ac_trk      (ac_trk),
    .ac_sline    (ac_sline),
    .ac_ok       (ac_ok),
    .ak_valid    (ak_valid),
    .ak_trk      (ak_trk),
    .mark_valid  (mark_valid),
    .mark_trk    (mark_trk),
    .mark_sline  (mark_sline),
    .drop_valid  (drop_valid),
    .drop_trk    (drop_trk),
    .drop_sline  (drop_sline),
    .reread_valid (reread_valid),
    .reread_trk  (reread_trk),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_write   (cmd_write),
    .cmd_last    (cmd_last),
    .cmd_addr    (cmd_addr),
    .cmd_tag     (cmd_tag),
    .wdata       (wdata),
    .rdata_valid (rdata_valid),
    .rdata_last  (rdata_last),
    .rdata_tag   (rdata_tag),
    .rdata       (rdata),
    .wack_valid  (wack_valid),
    .wack_tag    (wack_tag)
  );

  // test settings
  int    cycle;
  int    errors;
  int    ready_pct;
  int    read_latency;
  int    jitter;
  int    dirty_pct;
  bit    chained;
  bit    allow_alloc;

  // tracker bank model
  bit          t_valid [NTRK];
  frame_t      t_src [NTRK];
  frame_t      t_dst [NTRK];
  bit [15:0]   t_written [NTRK];
  bit [15:0]   t_xfull [NTRK];
  bit [15:0]   t_yfree [NTRK];
  bit [15:0]   t_busy [NTRK];
  bit [15:0]   t_dirty [NTRK];
  int          t_recent_until [NTRK];
  int          t_wtime [NTRK][16];
  int          t_outstanding [NTRK];
  int          t_pred_w [NTRK];
  int          t_pred_r [NTRK];
  int          t_move [NTRK];

  // moves
  frame_t      m_src [NMOVE];
  frame_t      m_dst [NMOVE];
  int          moves_total;
  int          moves_alloc;
  int          moves_done;
  int          done_cycle [NMOVE];
  int          rereads;
  int          refusals;
  int          drops;
  int          reread_reports;
  bit [15:0]   t_granted [NTRK];

  // channel memory, keyed by {line address, beat}
  logic [255:0] mem [bit [34:0]];

  function automatic logic [255:0] initial_data(input bit [34:0] key);
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = {key[34:3], 3'(i)} ^ 32'h5a5a_0000 ^ (32'(key) * 32'h9e37_79b9);
    end
    return value;
  endfunction

  function automatic logic [255:0] read_mem(input bit [34:0] key);
    if (mem.exists(key)) begin
      return mem[key];
    end
    return initial_data(key);
  endfunction

  function automatic bit [33:0] line_addr(input frame_t frame, input int sline);
    bit [3:0] s;
    s = 4'(sline);
    return {frame, s[3:2], 2'(CHANNEL), s[1:0]};
  endfunction

  // The model updates its state at the rising edge; copy it at the falling edge so each
  // answer shows the state of the cycle before it is registered.
  bit          s_valid [NTRK];
  frame_t      s_src [NTRK];
  frame_t      s_dst [NTRK];
  bit [15:0]   s_written [NTRK];
  bit [15:0]   s_xfull [NTRK];
  bit [15:0]   s_yfree [NTRK];
  bit [15:0]   s_busy [NTRK];
  bit          s_recent [NTRK];

  always @(negedge clk) begin
    for (int t = 0; t < NTRK; t++) begin
      s_valid[t] = t_valid[t];
      s_src[t] = t_src[t];
      s_dst[t] = t_dst[t];
      s_written[t] = t_written[t];
      s_xfull[t] = t_xfull[t];
      s_yfree[t] = t_yfree[t];
      s_busy[t] = t_busy[t];
      s_recent[t] = cycle < t_recent_until[t];
    end
  end

  // register every request at the bank's inputs
  logic [TRKW-1:0] sq_trk_r;
  logic            cl_valid_r;
  logic [TRKW-1:0] cl_trk_r;
  logic [3:0]      cl_sline_r;
  logic            ac_valid_r;
  logic [TRKW-1:0] ac_trk_r;
  logic [3:0]      ac_sline_r;
  logic            ak_valid_r;
  logic [TRKW-1:0] ak_trk_r;
  logic            drop_valid_r;
  logic [TRKW-1:0] drop_trk_r;
  logic [3:0]      drop_sline_r;

  always @(posedge clk) begin
    sq_trk_r <= sq_trk;
    cl_valid_r <= cl_valid && !m_stop;
    cl_trk_r <= cl_trk;
    cl_sline_r <= cl_sline;
    ac_valid_r <= ac_valid && !m_stop;
    ac_trk_r <= ac_trk;
    ac_sline_r <= ac_sline;
    ak_valid_r <= ak_valid && !m_stop;
    ak_trk_r <= ak_trk;
    drop_valid_r <= drop_valid && !m_stop;
    drop_trk_r <= drop_trk;
    drop_sline_r <= drop_sline;
  end

  // answer queries from registers, two cycles after the query
  always @(posedge clk) begin
    sq_valid <= s_valid[sq_trk_r];
    sq_aborted <= 1'b0;
    sq_src <= s_src[sq_trk_r];
    sq_dst <= s_dst[sq_trk_r];
    sq_written <= s_written[sq_trk_r];
    sq_xfull <= s_xfull[sq_trk_r];
    sq_yfree <= s_yfree[sq_trk_r];
    sq_busy <= s_busy[sq_trk_r];
    sq_recent <= s_recent[sq_trk_r];
  end

  // grant claims and take write reports two cycles after they were raised
  always @(posedge clk) begin
    int t;
    int l;
    cl_grant <= 1'b0;
    ac_ok <= 1'b0;
    if (cl_valid_r) begin
      t = cl_trk_r;
      l = cl_sline_r;
      if (t_valid[t] && !t_written[t][l] && !t_busy[t][l] && t_xfull[t][l] && cycle >= t_recent_until[t]) begin
        cl_grant <= 1'b1;
        t_busy[t][l] = 1'b1;
        t_dirty[t][l] = 1'b0;
        if (t_granted[t][l]) begin
          rereads++;
        end
        t_granted[t][l] = 1'b1;
      end
    end
    if (ac_valid_r) begin
      t = ac_trk_r;
      l = ac_sline_r;
      if (!t_busy[t][l]) begin
        $error("ac for line %0d of tracker %0d that was not claimed", l, t);
        errors++;
      end
      t_busy[t][l] = 1'b0;
      t_outstanding[t]++;
      if (!t_dirty[t][l]) begin
        // the copy at Y must equal the current content of X
        for (int b = 0; b < 2; b++) begin
          if (read_mem({line_addr(t_dst[t], l), 1'(b)}) !== read_mem({line_addr(t_src[t], l), 1'(b)})) begin
            $error("move %0d line %0d beat %0d copied wrong data", t_move[t], l, b);
            errors++;
          end
        end
        t_written[t][l] = 1'b1;
        t_wtime[t][l] = cycle;
        ac_ok <= 1'b1;
      end else begin
        refusals++;
      end
    end
    if (drop_valid_r) begin
      t = drop_trk_r;
      l = drop_sline_r;
      if (!t_busy[t][l] || !t_dirty[t][l]) begin
        $error("line %0d of tracker %0d dropped, busy %0d and dirty %0d", l, t, t_busy[t][l], t_dirty[t][l]);
        errors++;
      end
      t_busy[t][l] = 1'b0;
      drops++;
    end
    if (reread_valid && !m_stop) begin
      reread_reports++;
    end
    if (ak_valid_r) begin
      t_outstanding[ak_trk_r]--;
    end
  end

  // age the written bits into successors and release finished trackers
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int t = 0; t < NTRK; t++) begin
      if (t_valid[t]) begin
        for (int l = 0; l < 16; l++) begin
          if (t_pred_w[t] >= 0) begin
            if (t_written[t_pred_w[t]][l] && cycle - t_wtime[t_pred_w[t]][l] >= AGE_CYCLES) begin
              t_yfree[t][l] = 1'b1;
            end
          end
          if (t_pred_r[t] >= 0) begin
            if (t_written[t_pred_r[t]][l]) begin
              t_xfull[t][l] = 1'b1;
            end
          end
        end
      end
    end
    for (int t = 0; t < NTRK; t++) begin
      bit aged;
      aged = 1'b1;
      for (int l = 0; l < 16; l++) begin
        if (cycle - t_wtime[t][l] < AGE_CYCLES) begin
          aged = 1'b0;
        end
      end
      if (t_valid[t] && (&t_written[t]) && aged && t_outstanding[t] == 0 && cycle > 10) begin
        t_valid[t] = 1'b0;
        done_cycle[t_move[t]] = cycle;
        moves_done++;
        for (int u = 0; u < NTRK; u++) begin
          if (t_pred_w[u] == t) begin
            t_pred_w[u] = -1;
            t_yfree[u] = '1;
          end
          if (t_pred_r[u] == t) begin
            t_pred_r[u] = -1;
            t_xfull[u] = '1;
          end
        end
      end
    end
  end

  // allocate moves in order while trackers are free
  always @(posedge clk) begin
    int t;
    new_valid <= 1'b0;
    t = -1;
    for (int u = NTRK - 1; u >= 0; u--) begin
      if (!t_valid[u]) begin
        t = u;
      end
    end
    if (allow_alloc && moves_alloc < moves_total && t >= 0 && !m_stop) begin
      t_valid[t] = 1'b1;
      t_src[t] = m_src[moves_alloc];
      t_dst[t] = m_dst[moves_alloc];
      t_written[t] = '0;
      t_busy[t] = '0;
      t_dirty[t] = '0;
      t_granted[t] = '0;
      t_xfull[t] = '1;
      t_yfree[t] = '1;
      t_pred_w[t] = -1;
      t_pred_r[t] = -1;
      t_recent_until[t] = cycle + AGE_CYCLES;
      t_outstanding[t] = 0;
      t_move[t] = moves_alloc;
      for (int l = 0; l < 16; l++) begin
        t_wtime[t][l] = cycle;
      end
      for (int u = 0; u < NTRK; u++) begin
        if (t_valid[u] && u != t && t_src[u] == t_dst[t]) begin
          t_pred_w[t] = u;
          t_yfree[t] = '0;
        end
        if (t_valid[u] && u != t && t_dst[u] == t_src[t]) begin
          t_pred_r[t] = u;
          t_xfull[t] = '0;
        end
      end
      new_valid <= 1'b1;
      new_trk <= TRKW'(t);
      new_src <= t_src[t];
      new_dst <= t_dst[t];
      moves_alloc++;
    end
  end

  // Write host data to lines that are not yet at Y, and pass each dirty mark to the slice
  // a cycle later, as the bank does.
  logic            mark_next;
  logic [TRKW-1:0] mark_next_trk;
  logic [3:0]      mark_next_sline;

  always @(posedge clk) begin
    int t;
    int l;
    mark_next <= 1'b0;
    if (dirty_pct > 0 && $urandom_range(999) < dirty_pct && !m_stop) begin
      t = $urandom_range(NTRK - 1);
      l = $urandom_range(15);
      if (t_valid[t] && !t_written[t][l]) begin
        for (int b = 0; b < 2; b++) begin
          mem[{line_addr(t_src[t], l), 1'(b)}] = {8{$urandom()}};
        end
        t_dirty[t][l] = 1'b1;
        t_recent_until[t] = cycle + AGE_CYCLES;
        mark_next <= 1'b1;
        mark_next_trk <= TRKW'(t);
        mark_next_sline <= 4'(l);
      end
    end
    mark_valid <= mark_next;
    mark_trk <= mark_next_trk;
    mark_sline <= mark_next_sline;
  end

  // channel controller model
  typedef struct {
    int          due;
    bit [11:0]   tag;
    bit [34:0]   key;
  } read_rsp_t;

  read_rsp_t    read_q [$];
  int           wack_due [$];
  bit [11:0]    wack_q [$];
  bit           pair_open;
  bit [33:0]    pair_addr;
  bit [11:0]    pair_tag;
  logic [255:0] pair_data;
  int           rsp_beat;
  int           reads_taken;
  int           writes_taken;
  int           port_beats;

  always @(posedge clk) begin
    cmd_ready <= ($urandom_range(99) < ready_pct);
  end

  // accept commands
  always @(posedge clk) begin
    read_rsp_t rsp;
    if (cmd_valid && cmd_ready && !m_clear) begin
      port_beats++;
      if (cmd_addr[3:2] != 2'(CHANNEL)) begin
        $error("command for line %h is outside channel %0d", cmd_addr[5:0], CHANNEL);
        errors++;
      end
      if (cmd_tag[3:0] != {cmd_addr[5:4], cmd_addr[1:0]}) begin
        $error("tag line %h does not match address line %h", cmd_tag[3:0], cmd_addr[5:0]);
        errors++;
      end
      if (pair_open && !(cmd_write && cmd_last && cmd_addr == pair_addr && cmd_tag == pair_tag)) begin
        $error("second write beat missing for %h", pair_addr);
        errors++;
      end
      if (!cmd_write) begin
        if (!cmd_last) begin
          $error("read without last");
          errors++;
        end
        rsp.due = cycle + read_latency + $urandom_range(jitter);
        rsp.tag = cmd_tag;
        rsp.key = {cmd_addr, 1'b0};
        read_q.push_back(rsp);
        reads_taken++;
        pair_open = 1'b0;
      end else if (!cmd_last) begin
        pair_open = 1'b1;
        pair_addr = cmd_addr;
        pair_tag = cmd_tag;
        pair_data = wdata;
      end else begin
        if (!pair_open) begin
          $error("second write beat without a first");
          errors++;
        end
        mem[{cmd_addr, 1'b0}] = pair_data;
        mem[{cmd_addr, 1'b1}] = wdata;
        wack_due.push_back(cycle + read_latency + $urandom_range(jitter));
        wack_q.push_back(cmd_tag);
        pair_open = 1'b0;
        writes_taken++;
      end
    end
  end

  // return read data, one beat a cycle, and write acknowledges
  always @(posedge clk) begin
    rdata_valid <= 1'b0;
    rdata_last <= 1'b0;
    rdata_tag <= 'x;
    rdata <= 'x;
    wack_valid <= 1'b0;
    wack_tag <= 'x;
    if (read_q.size() > 0) begin
      if (read_q[0].due <= cycle && (rsp_beat == 1 || $urandom_range(99) < 90)) begin
        rdata_valid <= 1'b1;
        rdata_last <= 1'(rsp_beat);
        rdata_tag <= read_q[0].tag;
        rdata <= read_mem({read_q[0].key[34:1], 1'(rsp_beat)});
        if (rsp_beat == 1) begin
          void'(read_q.pop_front());
          rsp_beat = 0;
        end else begin
          rsp_beat = 1;
        end
      end
    end
    if (wack_due.size() > 0) begin
      if (wack_due[0] <= cycle) begin
        wack_valid <= 1'b1;
        wack_tag <= wack_q.pop_front();
        void'(wack_due.pop_front());
      end
    end
  end

  // set up a list of moves
  task automatic plan_moves(input int count, input bit chain, input frame_t base);
    for (int m = 0; m < count; m++) begin
      if (chain) begin
        m_dst[m] = base + 28'(m);
        m_src[m] = base + 28'(m) + 28'd1;
      end else begin
        m_dst[m] = base + 28'(2 * m);
        m_src[m] = base + 28'(2 * m) + 28'd1;
      end
      done_cycle[m] = 0;
    end
    moves_total = count;
    moves_alloc = 0;
    moves_done = 0;
  endtask

  task automatic clear_bank();
    for (int t = 0; t < NTRK; t++) begin
      t_valid[t] = 1'b0;
      t_pred_w[t] = -1;
      t_pred_r[t] = -1;
      t_recent_until[t] = 0;
      t_outstanding[t] = 0;
    end
  endtask

  task automatic wait_moves(input int limit);
    int start;
    start = cycle;
    while (moves_done < moves_total && cycle - start < limit) begin
      @(posedge clk);
    end
    if (moves_done < moves_total) begin
      $error("only %0d of %0d moves finished in %0d cycles", moves_done, moves_total, limit);
      errors++;
    end
  endtask

  initial begin
    int first;
    int last;
    errors = 0;
    cycle = 0;
    rereads = 0;
    refusals = 0;
    drops = 0;
    reread_reports = 0;
    ready_pct = 100;
    read_latency = 24;
    jitter = 0;
    dirty_pct = 0;
    allow_alloc = 1'b0;
    rsp_beat = 0;
    pair_open = 1'b0;
    clear_bank();
    m_clear = 1'b1;
    m_stop = 1'b1;
    repeat (8) @(posedge clk);
    m_clear <= 1'b0;
    m_stop <= 1'b0;
    repeat (4) @(posedge clk);
    if ($isunknown({cmd_valid, cmd_write, cmd_last, cl_valid, ac_valid, ak_valid, sq_trk})) begin
      $error("control output unknown after reset");
      errors++;
    end

    // run independent moves on an open port
    $display("[%0d] throughput: %0d independent moves, ready always, latency %0d", cycle, 200, read_latency);
    plan_moves(200, 1'b0, 28'h100_0000);
    allow_alloc = 1'b1;
    wait_moves(40000);
    first = done_cycle[39];
    last = done_cycle[199];
    $display("[%0d] throughput: %0.2f cycles a move over moves 40 to 199 (%0d port beats)",
             cycle, real'(last - first) / 160.0, port_beats);
    if (last - first > 65 * 160) begin
      $error("slice takes %0.2f cycles a move", real'(last - first) / 160.0);
      errors++;
    end

    // run a chain with a stalling port, jitter and host writes
    $display("[%0d] chain: %0d dependent moves, ready 70%%, latency 40..80, host writes", cycle, 80);
    ready_pct = 70;
    read_latency = 40;
    jitter = 40;
    dirty_pct = 30;
    plan_moves(80, 1'b1, 28'h200_0000);
    wait_moves(60000);
    $display("[%0d] chain: %0d moves done, %0d lines read again, %0d copies dropped, %0d writes refused, %0d re-reads reported",
             cycle, moves_done, rereads, drops, refusals, reread_reports);
    if (rereads == 0 || drops == 0) begin
      $error("no staged copy was dropped and read again");
      errors++;
    end
    if (reread_reports != rereads) begin
      $error("%0d re-reads reported, and %0d lines were read again", reread_reports, rereads);
      errors++;
    end
    dirty_pct = 0;

    // Stop the engine just after a first write beat is taken, with reads in flight that
    // return while the next moves run, then run again.
    $display("[%0d] stop: engine stopped in mid-traffic", cycle);
    ready_pct = 100;
    read_latency = 250;
    jitter = 0;
    plan_moves(40, 1'b0, 28'h300_0000);
    repeat (400) @(posedge clk);
    @(negedge clk);
    while (!(cmd_valid && cmd_ready && cmd_write && !cmd_last)) begin
      @(negedge clk);
    end
    m_stop = 1'b1;
    ready_pct = 0;
    allow_alloc = 1'b0;
    repeat (6) @(posedge clk);
    ready_pct = 100;
    repeat (64) @(posedge clk);
    clear_bank();
    m_stop <= 1'b0;
    repeat (2) @(posedge clk);
    read_latency = 20;
    plan_moves(24, 1'b0, 28'h400_0000);
    allow_alloc = 1'b1;
    wait_moves(20000);
    $display("[%0d] stop: %0d moves done after the stop", cycle, moves_done);

    repeat (200) @(posedge clk);
    if (read_q.size() != 0) begin
      $error("%0d reads still unanswered", read_q.size());
      errors++;
    end
    if (errors == 0) begin
      $display("chan_slice_tb: 1 passed, 0 failed");
    end else begin
      $display("chan_slice_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #200ms;
    $error("watchdog expired");
    $finish;
  end

endmodule
