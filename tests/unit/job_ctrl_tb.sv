// Job control smoke test

`timescale 1ps / 1ps

module tb;
  import sce_pkg::*;

  localparam int NTRK = 32;

  logic mclk = 1'b0;
  logic fclk = 1'b0;
  logic m_clear;
  logic m_stop;
  logic hphase;

  logic                   cmd_req;
  logic [3:0]             cmd_op;
  logic [1:0]             cmd_job;
  logic [31:0]            cmd_arg0;
  logic [31:0]            cmd_arg1;
  logic                   cmd_ack;
  logic                   rsp_err;
  logic [31:0]            rsp0;
  logic [31:0]            rsp1;
  logic [3:0]             job_done_lvl;
  logic [3:0]             job_abort_lvl;
  logic                   reread_lvl;
  logic [3:0][2:0]        job_state;
  frame_t [3:0]           job_T;
  frame_t [3:0]           job_Z;
  logic [15:0]            win_base;
  logic                   win_en;
  logic [1:0]             tr_en;
  logic [1:0][3:0]        tr_sel;
  logic [1:0][3:0][7:0]   tr_row;
  logic [1:0][3:0][127:0] tr_data;
  logic                   sw_valid;
  logic                   sw_ready;
  page_t                  sw_page;
  frame_t                 sw_frame;
  logic [TRKW-1:0]        sw_trk;
  logic                   sw_done;
  logic [TRKW-1:0]        sw_done_trk;
  logic [3:0]             job_busy;
  logic [3:0][7:0]        job_count;
  logic                   free_job_valid;
  logic [1:0]             free_job;
  logic [TRKW-1:0]        trk_rd_idx;
  logic [2:0]             trk_rd_field;
  logic [31:0]            trk_rd_data;
  logic                   reread_pulse;
  logic [1:0]             reread_job;
  logic                   wk_req_valid;
  logic                   wk_req_ready;
  logic [1:0]             wk_req_op;
  logic [1:0]             wk_req_job;
  logic [9:0]             wk_req_index;
  logic [15:0]            wk_req_wdata;
  logic                   wk_rsp_valid;
  logic [31:0]            wk_rsp_data;
  logic                   wk_fin_valid;
  logic [1:0]             wk_fin_job;
  frame_t                 wk_fin_hole;
  logic                   wk_start;
  logic [1:0]             wk_start_job;

  always #357 mclk = ~mclk;
  always #1250 fclk = ~fclk;

  job_ctrl #(
    .NTRK (NTRK)
  ) dut (
    .clk            (mclk),
    .m_clear        (m_clear),
    .m_stop         (m_stop),
    .hphase         (hphase),
    .cmd_req        (cmd_req),
    .cmd_op         (cmd_op),
    .cmd_job        (cmd_job),
    .cmd_arg0       (cmd_arg0),
    .cmd_arg1       (cmd_arg1),
    .cmd_ack        (cmd_ack),
    .rsp_err        (rsp_err),
    .rsp0           (rsp0),
    .rsp1           (rsp1),
    .job_done_lvl   (job_done_lvl),
    .job_abort_lvl  (job_abort_lvl),
    .reread_lvl     (reread_lvl),
    .job_state      (job_state),
    .job_T          (job_T),
    .job_Z          (job_Z),
    .win_base       (win_base),
    .win_en         (win_en),
    .tr_en          (tr_en),
    .tr_sel         (tr_sel),
    .tr_row         (tr_row),
    .tr_data        (tr_data),
    .sw_valid       (sw_valid),
    .sw_ready       (sw_ready),
    .sw_page        (sw_page),
    .sw_frame       (sw_frame),
    .sw_trk         (sw_trk),
    .sw_done        (sw_done),
    .sw_done_trk    (sw_done_trk),
    .job_busy       (job_busy),
    .job_count      (job_count),
    .free_job_valid (free_job_valid),
    .free_job       (free_job),
    .trk_rd_idx     (trk_rd_idx),
    .trk_rd_field   (trk_rd_field),
    .trk_rd_data    (trk_rd_data),
    .reread_pulse   (reread_pulse),
    .reread_job     (reread_job),
    .wk_req_valid   (wk_req_valid),
    .wk_req_ready   (wk_req_ready),
    .wk_req_op      (wk_req_op),
    .wk_req_job     (wk_req_job),
    .wk_req_index   (wk_req_index),
    .wk_req_wdata   (wk_req_wdata),
    .wk_rsp_valid   (wk_rsp_valid),
    .wk_rsp_data    (wk_rsp_data),
    .wk_fin_valid   (wk_fin_valid),
    .wk_fin_job     (wk_fin_job),
    .wk_fin_hole    (wk_fin_hole),
    .wk_start       (wk_start),
    .wk_start_job   (wk_start_job)
  );

  int errors;
  int cycle;

  // expected table and inverse-map contents
  logic [31:0] ref_tab [4][1024];
  bit          ref_known [4][1024];
  logic [15:0] ref_inv [4][512];

  // counted pulses
  int starts;
  int frees;
  int switches_done;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // mclk phase and cycle count
  always @(posedge mclk) begin
    cycle <= cycle + 1;
    hphase <= ~hphase;
  end

  // tracker read data is a function of the index and field
  assign trk_rd_data = {8'ha5, 2'(0), trk_rd_idx, 13'(0), trk_rd_field};

  // Drive and check at the falling edge, where the design's outputs are settled. A handshake
  // looks at ready 1 ps after driving, once the design has answered the new request.
  // Header reads go out in hphase = 1 cycles and are checked in the next cycle.
  bit          hdr_check;
  logic [1:0]  hdr_job;
  logic [7:0]  hdr_row [2];
  bit          hdr_pend [2];
  int          hdr_reads;

  always @(negedge mclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (hdr_pend[lane]) begin
        for (int e = 0; e < 4; e++) begin
          if (ref_known[hdr_job][4 * hdr_row[lane] + e]) begin
            if (tr_data[lane][hdr_job][32*e +: 32] !== ref_tab[hdr_job][4 * hdr_row[lane] + e]) begin
              $error("lane %0d job %0d row %0d entry %0d reads %h, expected %h", lane, hdr_job, hdr_row[lane], e,
                     tr_data[lane][hdr_job][32*e +: 32], ref_tab[hdr_job][4 * hdr_row[lane] + e]);
              errors++;
            end
          end
        end
        hdr_reads++;
      end
    end
    if (hphase && hdr_check) begin
      tr_en = 2'b11;
      tr_sel = {2{4'b1 << hdr_job}};
      tr_row = {{4{8'($urandom)}}, {4{8'($urandom)}}};
    end else begin
      tr_en = 2'b00;
    end
    for (int lane = 0; lane < 2; lane++) begin
      hdr_pend[lane] = tr_en[lane];
      hdr_row[lane] = tr_row[lane][0];
    end
  end

  // count pulses
  always @(negedge mclk) begin
    if (wk_start) begin
      starts++;
    end
    if (free_job_valid) begin
      frees++;
    end
    if (sw_done) begin
      switches_done++;
    end
  end

  // Run one command through the four-phase handshake from the fclk side.
  task automatic command(input logic [3:0] op, input logic [1:0] job, input logic [31:0] arg0,
                         input logic [31:0] arg1, output bit err, output logic [31:0] r0,
                         output logic [31:0] r1);
    int waited;
    @(posedge fclk);
    cmd_op <= op;
    cmd_job <= job;
    cmd_arg0 <= arg0;
    cmd_arg1 <= arg1;
    @(posedge fclk);
    cmd_req <= 1'b1;
    waited = 0;
    while (cmd_ack !== 1'b1 && waited < 2000) begin
      @(posedge fclk);
      waited++;
    end
    check(cmd_ack === 1'b1, $sformatf("no acknowledge for op %0d", op));
    err = rsp_err;
    r0 = rsp0;
    r1 = rsp1;
    cmd_req <= 1'b0;
    while (cmd_ack !== 1'b0) begin
      @(posedge fclk);
    end
  endtask

  task automatic command_ok(input logic [3:0] op, input logic [1:0] job, input logic [31:0] arg0,
                            input logic [31:0] arg1);
    bit          err;
    logic [31:0] r0;
    logic [31:0] r1;
    command(op, job, arg0, arg1, err, r0, r1);
    check(err == 1'b0, $sformatf("op %0d on job %0d failed", op, job));
  endtask

  task automatic command_err(input logic [3:0] op, input logic [1:0] job, input logic [31:0] arg0,
                             input logic [31:0] arg1);
    bit          err;
    logic [31:0] r0;
    logic [31:0] r1;
    command(op, job, arg0, arg1, err, r0, r1);
    check(err == 1'b1, $sformatf("op %0d on job %0d was not refused", op, job));
  endtask

  task automatic table_read(input logic [1:0] job, input int index);
    bit          err;
    logic [31:0] r0;
    logic [31:0] r1;
    command(4'd6, job, index, 0, err, r0, r1);
    check(!err && r0 === {4'd0, ref_tab[job][index][27:0]},
          $sformatf("TABLE_READ job %0d index %0d gives %h, expected %h", job, index, r0, ref_tab[job][index]));
  endtask

  task automatic open_job(input logic [1:0] job, input frame_t target, input frame_t free_frame);
    command_ok(4'd2, job, {4'd0, target}, {4'd0, free_frame});
    for (int s = 0; s < 512; s++) begin
      ref_tab[job][512 + s] = {1'b1, 3'd0, target + 28'(s)};
      ref_known[job][512 + s] = 1'b1;
      ref_inv[job][s] = 16'd0;
      ref_known[job][s] = 1'b0;
    end
  endtask

  // Source frames: even subpages come from outside the target, odd ones from a slot inside.
  function automatic frame_t source_frame(input frame_t target, input int j);
    if (j % 2 == 0) begin
      return 28'h0800000 + 28'(j);
    end
    return target + 28'((j * 5) % 512);
  endfunction

  task automatic load_sources(input logic [1:0] job, input frame_t target);
    frame_t f;
    for (int j = 0; j < 512; j++) begin
      f = source_frame(target, j);
      command_ok(4'd3, job, j, {4'd0, f});
      ref_tab[job][j] = {1'b1, 3'd0, f};
      ref_known[job][j] = 1'b1;
      if (f[27:9] == target[27:9]) begin
        ref_inv[job][f[8:0]] = {1'b1, 6'd0, 9'(j)};
      end
    end
  endtask

  // walker port
  task automatic walker(input logic [1:0] op, input logic [1:0] job, input int index,
                        input logic [15:0] wdata, output logic [31:0] data);
    int waited;
    @(negedge mclk);
    wk_req_valid = 1'b1;
    wk_req_op = op;
    wk_req_job = job;
    wk_req_index = 10'(index);
    wk_req_wdata = wdata;
    #1;
    while (!wk_req_ready) begin
      @(negedge mclk);
      #1;
    end
    @(negedge mclk);
    wk_req_valid = 1'b0;
    data = 'x;
    if (op != 2'd2) begin
      waited = 0;
      while (!wk_rsp_valid && waited < 100) begin
        @(negedge mclk);
        waited++;
      end
      check(wk_rsp_valid === 1'b1, "walker read got no response");
      data = wk_rsp_data;
    end
  endtask

  // table switch from the bank
  task automatic switch_entry(input logic [1:0] job, input int index, input frame_t frame, input int trk);
    int waited;
    @(negedge mclk);
    sw_valid = 1'b1;
    sw_page = {job, 10'(index)};
    sw_frame = frame;
    sw_trk = TRKW'(trk);
    #1;
    while (!sw_ready) begin
      @(negedge mclk);
      #1;
    end
    @(negedge mclk);
    sw_valid = 1'b0;
    waited = 0;
    while (!sw_done && waited < 100) begin
      @(negedge mclk);
      waited++;
    end
    check(sw_done === 1'b1 && sw_done_trk == TRKW'(trk), "table switch not reported done");
    ref_tab[job][index] = {1'b1, 3'd0, frame};
    ref_known[job][index] = 1'b1;
  endtask

  task automatic reread(input logic [1:0] job);
    @(negedge mclk);
    reread_pulse = 1'b1;
    reread_job = job;
    @(negedge mclk);
    reread_pulse = 1'b0;
  endtask

  task automatic finish_walk(input logic [1:0] job, input frame_t hole);
    @(negedge mclk);
    wk_fin_valid = 1'b1;
    wk_fin_job = job;
    wk_fin_hole = hole;
    @(negedge mclk);
    wk_fin_valid = 1'b0;
  endtask

  task automatic expect_state(input logic [1:0] job, input logic [2:0] state);
    bit          err;
    logic [31:0] r0;
    logic [31:0] r1;
    command(4'd5, job, 0, 0, err, r0, r1);
    check(!err && r0[2:0] == state && job_state[job] == state,
          $sformatf("job %0d in state %0d, expected %0d", job, r0[2:0], state));
  endtask

  initial begin
    bit          err;
    logic [31:0] r0;
    logic [31:0] r1;
    logic [31:0] data;
    frame_t      target;

    errors = 0;
    cycle = 0;
    hphase = 1'b0;
    hdr_check = 1'b0;
    hdr_job = 2'd1;
    tr_en = 2'b00;
    cmd_req = 1'b0;
    sw_valid = 1'b0;
    job_busy = 4'd0;
    job_count = {8'd3, 8'd0, 8'd7, 8'd0};
    reread_pulse = 1'b0;
    wk_req_valid = 1'b0;
    wk_fin_valid = 1'b0;
    m_clear = 1'b1;
    m_stop = 1'b1;
    repeat (10) @(posedge mclk);
    m_clear <= 1'b0;
    m_stop <= 1'b0;
    @(posedge mclk);
    check(!$isunknown({cmd_ack, sw_ready, sw_done, wk_rsp_valid, wk_start, free_job_valid, job_state,
                       job_done_lvl, job_abort_lvl, reread_lvl, win_en}), "control output unknown after reset");

    // window and a first job
    $display("[%0d] window and OPEN", cycle);
    command_ok(4'd1, 2'd0, 32'h8000_1234, 0);
    check(win_en && win_base == 16'h1234, "window not set");
    target = 28'h0123400;
    open_job(2'd1, target, 28'h0777777);
    check(job_state[1] == JOB_LOADING && job_T[1] == target && job_Z[1] == 28'h0777777, "OPEN did not load job 1");
    command_err(4'd2, 2'd1, {4'd0, target}, 0);
    command_err(4'd4, 2'd2, 0, 0);

    // load the subpage entries while headers read both copies
    $display("[%0d] SOURCE 512 entries", cycle);
    hdr_check = 1'b1;
    load_sources(2'd1, target);
    for (int i = 0; i < 8; i++) begin
      table_read(2'd1, $urandom_range(1023));
    end
    check(hdr_reads > 1000, "too few header reads checked");
    $display("[%0d] %0d header reads checked", cycle, hdr_reads);

    // start the job
    command_ok(4'd4, 2'd1, 0, 0);
    repeat (2) @(posedge mclk);
    check(job_state[1] == JOB_ACTIVE && starts == 1, "START did not start the walker");

    // walker reads and writes
    $display("[%0d] walker port", cycle);
    for (int i = 0; i < 16; i++) begin
      int j;
      j = $urandom_range(1023);
      walker(2'd0, 2'd1, j, 0, data);
      check(data === ref_tab[1][j], $sformatf("walker table read %0d gives %h", j, data));
    end
    for (int i = 0; i < 16; i++) begin
      int s;
      s = $urandom_range(511);
      walker(2'd1, 2'd1, s, 0, data);
      check(data[15:0] === ref_inv[1][s], $sformatf("walker inverse read %0d gives %h, expected %h", s, data[15:0], ref_inv[1][s]));
      check(data[31:16] === ref_inv[1][s ^ 1], $sformatf("walker inverse read %0d gives neighbour %h, expected %h", s, data[31:16], ref_inv[1][s ^ 1]));
    end
    for (int i = 0; i < 16; i++) begin
      int s;
      s = 2 * $urandom_range(255) + (i % 2);
      walker(2'd2, 2'd1, s, 16'h4000 | 16'(i), data);
      ref_inv[1][s] = 16'h4000 | 16'(i);
      walker(2'd1, 2'd1, s ^ 1, 0, data);
      check(data[15:0] === ref_inv[1][s ^ 1], "inverse write disturbed its neighbour");
      walker(2'd1, 2'd1, s, 0, data);
      check(data[15:0] === ref_inv[1][s], "inverse write lost");
      check(data[31:16] === ref_inv[1][s ^ 1], "inverse read lost its neighbour");
    end

    // table switches, one against a walker read
    $display("[%0d] table switches", cycle);
    for (int i = 0; i < 8; i++) begin
      switch_entry(2'd1, $urandom_range(1023), 28'h0A00000 + 28'(i), i + 3);
    end
    fork
      switch_entry(2'd1, 5, 28'h0B00005, 9);
      walker(2'd0, 2'd1, 5, 0, data);
    join
    for (int i = 0; i < 4; i++) begin
      table_read(2'd1, $urandom_range(1023));
    end
    table_read(2'd1, 5);
    check(switches_done == 9, "switch count");

    // status, re-reads and tracker reads
    $display("[%0d] status and re-read limit", cycle);
    repeat (3) reread(2'd1);
    command_ok(4'd11, 2'd0, 5, 0);
    check(!reread_lvl, "re-read level set early");
    repeat (2) reread(2'd1);
    repeat (4) @(posedge mclk);
    check(reread_lvl, "re-read level not set at the limit");
    command(4'd5, 2'd1, 0, 0, err, r0, r1);
    check(!err && r0 == {16'd5, 8'd7, 5'd0, JOB_ACTIVE}, $sformatf("STATUS gives %h", r0));
    command(4'd8, 2'd0, {21'd0, 3'd2, 2'd0, 6'd17}, 0, err, r0, r1);
    check(!err && r0 == {8'ha5, 2'd0, 6'd17, 13'd0, 3'd2}, $sformatf("TRACKER_READ gives %h", r0));
    command_err(4'd8, 2'd0, 40, 0);
    command_err(4'd0, 2'd0, 0, 0);
    command_err(4'd13, 2'd0, 0, 0);
    command_ok(4'd11, 2'd0, 0, 0);
    check(!reread_lvl, "re-read level not cleared");

    // walk finishes, then the trackers drain
    $display("[%0d] job done", cycle);
    job_busy = 4'b0010;
    finish_walk(2'd1, 28'h0654321);
    repeat (8) @(posedge mclk);
    check(job_state[1] == JOB_ACTIVE, "job done while trackers held");
    job_busy = 4'b0000;
    repeat (4) @(posedge mclk);
    check(job_state[1] == JOB_DONE && job_done_lvl[1], "job not done");
    command(4'd5, 2'd1, 0, 0, err, r0, r1);
    check(r1 == 32'h0654321, "leftover frame");
    command_err(4'd9, 2'd1, 0, 0);
    command_ok(4'd10, 2'd1, 0, 0);
    expect_state(2'd1, JOB_FREE);
    check(frees == 1, "RELEASE did not free trackers");

    // set up jobs in every state, then stop the engine during an OPEN
    $display("[%0d] engine stop", cycle);
    hdr_check = 1'b0;
    open_job(2'd3, 28'h0200000, 28'h0300000);
    command_ok(4'd4, 2'd3, 0, 0);
    finish_walk(2'd3, 28'h0300000);
    repeat (4) @(posedge mclk);
    check(job_state[3] == JOB_DONE, "job 3 not done");
    open_job(2'd0, 28'h0400000, 28'h0500000);
    command_ok(4'd4, 2'd0, 0, 0);
    fork
      begin
        @(posedge fclk);
        cmd_op <= 4'd2;
        cmd_job <= 2'd2;
        cmd_arg0 <= 32'h0600000;
        cmd_arg1 <= 32'h0700000;
        @(posedge fclk);
        cmd_req <= 1'b1;
      end
      begin
        repeat (40) @(posedge mclk);
        m_stop <= 1'b1;
      end
    join
    repeat (4) @(posedge fclk);
    cmd_req <= 1'b0;
    repeat (70) @(posedge mclk);
    check(cmd_ack === 1'b0, "command acknowledged during the stop");
    m_stop <= 1'b0;
    repeat (4) @(posedge mclk);
    check(job_state[0] == JOB_ABORTED && job_state[2] == JOB_ABORTED, "active and loading jobs not aborted");
    check(job_state[3] == JOB_DONE && job_state[1] == JOB_FREE, "done or free job changed by the stop");
    check(job_abort_lvl == 4'b0101 && job_done_lvl == 4'b1000, "status levels after the stop");
    check(job_T[3] == 28'h0200000 && win_en, "parameters lost in the stop");

    // recover
    $display("[%0d] recovery", cycle);
    command_ok(4'd7, 2'd0, 700, 32'h0123456);
    ref_tab[0][700] = {1'b1, 3'd0, 28'h0123456};
    table_read(2'd0, 700);
    table_read(2'd0, 701);
    command_err(4'd7, 2'd3, 700, 32'h0123456);
    command_ok(4'd9, 2'd0, 0, 0);
    expect_state(2'd0, JOB_DONE);
    command_ok(4'd10, 2'd2, 0, 0);
    expect_state(2'd2, JOB_FREE);

    // power-on reset clears every job
    $display("[%0d] clear", cycle);
    m_clear <= 1'b1;
    m_stop <= 1'b1;
    repeat (70) @(posedge mclk);
    m_clear <= 1'b0;
    m_stop <= 1'b0;
    repeat (4) @(posedge mclk);
    check(job_state == '0 && !win_en && job_done_lvl == 4'd0, "clear left state behind");
    command_ok(4'd5, 2'd3, 0, 0);

    if (errors == 0) begin
      $display("job_ctrl_tb: 1 passed, 0 failed");
    end else begin
      $display("job_ctrl_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #100ms;
    $error("watchdog expired");
    $finish;
  end

endmodule
