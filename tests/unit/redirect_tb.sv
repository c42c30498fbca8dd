// Redirect unit test

module tb;
  import sce_pkg::*;

  // edge-aligned clocks, mclk rising every 714 ps and hclk on every second mclk edge
  logic mclk = 1'b1;
  logic hclk = 1'b1;

  always #357 mclk = !mclk;
  always #714 hclk = !hclk;

  logic                   por_n = 1'b0;
  logic                   mrst_n = 1'b0;
  logic                   hrst_n = 1'b0;
  logic                   m_clear;
  logic                   m_stop;
  logic                   m_stop_next;
  logic                   h_clear;
  logic                   h_clear_next;
  logic                   h_unused;
  logic                   hdr_ready;
  logic                   hdr_req_valid = 1'b0;
  logic [39:0]            hdr_req_addr = '0;
  logic                   hdr_req_out_valid;
  logic [39:0]            hdr_req_out_addr;
  logic                   hdr_req_out_err;
  logic                   hdr_rwd_valid = 1'b0;
  logic [39:0]            hdr_rwd_addr = '0;
  logic                   hdr_rwd_partial = 1'b0;
  logic                   hdr_rwd_out_valid;
  logic [39:0]            hdr_rwd_out_addr;
  logic                   hdr_rwd_out_err;
  logic [15:0]            win_base = 16'h00c3;
  logic                   win_en = 1'b1;
  logic [3:0][2:0]        job_state = '0;
  logic                   hphase;
  logic [1:0]             tr_en;
  logic [1:0][3:0]        tr_sel;
  logic [1:0][3:0][7:0]   tr_row;
  logic [1:0][3:0][127:0] tr_data;
  logic [1:0]             q_valid;
  page_t [1:0]            q_page;
  logic [1:0][63:0]       q_line_onehot;
  logic                   q_full;
  logic [1:0]             r_hit;
  logic [1:0]             r_to_y;
  frame_t [1:0]           r_dst;

  reset_sync u_msync (
    .clk       (mclk),
    .por_n     (por_n),
    .rst_n     (mrst_n),
    .clear     (m_clear),
    .stop      (m_stop),
    .stop_next (m_stop_next)
  );

  reset_sync u_hsync (
    .clk       (hclk),
    .por_n     (por_n),
    .rst_n     (hrst_n),
    .clear     (h_unused),
    .stop      (h_clear),
    .stop_next (h_clear_next)
  );

  redirect dut (.*);

  int errors = 0;
  int answered = 0;
  int hcount = 0;
  int mcount = 0;
  bit started = 1'b0;
  int stopped_answers = 0;

  task automatic fail(input string what);
    $error("redirect_tb: %s", what);
    errors++;
  endtask

  // location tables of both lanes
  logic [31:0] table_mem [2][4][1024];

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 1024; i++) begin
          table_mem[lane][j][i] = {1'b1, 3'b0, 28'(28'h0a0_0000 + lane * 28'h10_0000 + j * 28'h1_0000 + i)};
        end
      end
    end
  end

  // The table macros capture the row at the edge that ends a header slot and hold the
  // data for the one cycle after it.
  always @(posedge mclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (tr_en[lane] && !hphase) begin
        fail("table read outside a header slot");
      end
      if (tr_en[lane]) begin
        for (int j = 0; j < 4; j++) begin
          for (int e = 0; e < 4; e++) begin
            tr_data[lane][j][32 * e +: 32] <= table_mem[lane][j][{tr_row[lane][j], 2'(e)}];
          end
        end
      end else begin
        tr_data[lane] <= 'x;
      end
    end
  end

  // One tracker holds page 0x205 (job 0, occupant slot 5): lines below 32 are written.
  // The RwD lane moves a line to written when a full write meets a dirty free line.
  logic [63:0] trk_written = {32'd0, 32'hffff_ffff};
  logic [63:0] trk_dirty = 64'h0000_0100_0000_0000;
  int          queries [2];
  int          normal_queries [2];

  logic [1:0]       model_qv;
  logic [1:0]       model_match;
  logic [1:0][63:0] model_line;
  logic             model_full;

  // Match the page in the first cycle and sample the line in the second, with the line
  // and write kind copied at the end of the first, as the bank does.
  always @(posedge mclk) begin
    model_line <= q_line_onehot;
    model_full <= q_full;
    for (int lane = 0; lane < 2; lane++) begin
      model_qv[lane] <= q_valid[lane];
      model_match[lane] <= q_valid[lane] && (q_page[lane] == 12'h205);
      r_hit[lane] <= model_qv[lane] && model_match[lane];
      r_to_y[lane] <= model_qv[lane] && model_match[lane] && (|(trk_written & model_line[lane])
                      || (lane == 1 && model_full && |(trk_dirty & model_line[lane])));
      r_dst[lane] <= 28'h777_7000;
    end
  end

  // count the queries that the trackers take, without one whose stop is seen at E9
  always @(posedge mclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (q_valid[lane]) begin
        if (!m_stop_next) begin
          queries[lane]++;
        end
        if (hphase) begin
          fail("tracker page match outside the cycle that ends at an even edge");
        end
      end
    end
  end

  // expected answers
  typedef struct {
    logic [39:0] addr;
    logic [39:0] orig;
    logic        err;
    int          due;
    int          taken;
    bit          stopped;
    bit          query;
  } answer_t;

  answer_t expect_q [2][$];

  function automatic answer_t predict(input int lane, input logic [39:0] addr, input bit partial);
    answer_t a;
    logic [1:0] job;
    logic [9:0] index;
    logic [5:0] line;
    a.addr = addr;
    a.orig = addr;
    a.err = 1'b0;
    a.due = hcount + 6;
    a.taken = mcount;
    a.stopped = 1'b0;
    a.query = 1'b0;
    job = addr[23:22];
    index = addr[21:12];
    line = addr[11:6];
    if (win_en && addr[39:24] == win_base) begin
      if (job_state[job] == JOB_ACTIVE || job_state[job] == JOB_DONE) begin
        a.query = 1'b1;
        if ({job, index} == 12'h205 && (trk_written[line]
            || (lane == 1 && !partial && trk_dirty[line]))) begin
          a.addr = {28'h777_7000, addr[11:0]};
        end else begin
          a.addr = {table_mem[lane][job][index][27:0], addr[11:0]};
        end
      end else begin
        a.err = 1'b1;
      end
    end
    return a;
  endfunction

  // record takes and check answers on hclk
  always @(posedge hclk) begin
    hcount <= hcount + 1;
    if (hdr_ready && hdr_req_valid) begin
      expect_q[0].push_back(predict(0, hdr_req_addr, 1'b0));
    end
    if (hdr_ready && hdr_rwd_valid) begin
      expect_q[1].push_back(predict(1, hdr_rwd_addr, hdr_rwd_partial));
    end
    check_lane(0, hdr_req_out_valid, hdr_req_out_addr, hdr_req_out_err);
    check_lane(1, hdr_rwd_out_valid, hdr_rwd_out_addr, hdr_rwd_out_err);
    if (h_clear) begin
      expect_q[0].delete();
      expect_q[1].delete();
    end
  end

  // a header in flight during an engine stop is answered unchanged with the error flag
  // The stop counts at the edges from E1 to E9, where the core holds the header.
  always @(posedge mclk) begin
    mcount <= mcount + 1;
    if (m_stop) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int n = 0; n < expect_q[lane].size(); n++) begin
          if (mcount - expect_q[lane][n].taken >= 1 && mcount - expect_q[lane][n].taken <= 9) begin
            expect_q[lane][n].stopped = 1'b1;
          end
        end
      end
    end
  end

  task automatic check_lane(input int lane, input logic valid, input logic [39:0] addr, input logic err);
    answer_t a;
    if (!started) begin
      return;
    end
    if (!valid) begin
      if (expect_q[lane].size() > 0 && expect_q[lane][0].due < hcount) begin
        fail($sformatf("lane %0d header missed its slot", lane));
        void'(expect_q[lane].pop_front());
      end
      return;
    end
    if (expect_q[lane].size() == 0) begin
      fail($sformatf("lane %0d answer with no header", lane));
      return;
    end
    a = expect_q[lane].pop_front();
    answered++;
    if (a.due != hcount) begin
      fail($sformatf("lane %0d answer after %0d hclk cycles", lane, hcount - a.due + 6));
    end
    if (a.stopped) begin
      if (err !== 1'b1 || addr !== a.orig) begin
        fail($sformatf("lane %0d header in flight at an engine stop answered %h err %b", lane, addr, err));
      end
      stopped_answers++;
    end else if (addr !== a.addr || err !== a.err) begin
      fail($sformatf("lane %0d answer %h err %b, expected %h err %b", lane, addr, err, a.addr, a.err));
    end
    if (a.query && !a.stopped) begin
      normal_queries[lane]++;
    end
  endtask

  // Check the header slot phase. The first slot after power-on reset may be missed.
  int since_clear = 0;

  always @(posedge mclk) begin
    since_clear <= m_clear ? 0 : since_clear + 1;
  end

  always @(posedge hclk) begin
    #1;
    if (since_clear > 3 && !hphase) begin
      fail("hphase low in a cycle that starts at an hclk edge");
    end
  end

  // drive random headers for n hclk cycles
  task automatic traffic(input int cycles, input int percent);
    repeat (cycles) begin
      @(negedge hclk);
      hdr_req_valid = ($urandom % 100) < percent;
      hdr_rwd_valid = ($urandom % 100) < percent;
      hdr_req_addr = random_addr();
      hdr_rwd_addr = random_addr();
      hdr_rwd_partial = $urandom % 2;
    end
    @(negedge hclk);
    hdr_req_valid = 1'b0;
    hdr_rwd_valid = 1'b0;
  endtask

  function automatic logic [39:0] random_addr();
    logic [39:0] a;
    a = {$urandom, $urandom};
    case ($urandom % 4)
      0: a[39:24] = 16'h1234;
      1: a[39:12] = 28'h00c_3205;
      default: a[39:24] = win_base;
    endcase
    return a;
  endfunction

  int drop_edge;

  initial begin
    $display("redirect_tb: power-on reset");
    repeat (20) @(negedge hclk);
    por_n = 1'b1;
    mrst_n = 1'b1;
    hrst_n = 1'b1;
    job_state[0] = JOB_ACTIVE;
    job_state[1] = JOB_DONE;
    job_state[2] = JOB_LOADING;
    job_state[3] = JOB_ABORTED;
    wait (hdr_ready);
    started = 1'b1;
    $display("redirect_tb: ready after %0d hclk cycles", hcount);

    $display("redirect_tb: random traffic on both lanes");
    traffic(400, 70);
    repeat (8) @(negedge hclk);
    $display("redirect_tb: %0d answers, %0d Req and %0d RwD tracker queries", answered, queries[0], queries[1]);

    $display("redirect_tb: window disabled");
    win_en = 1'b0;
    repeat (2) @(negedge hclk);
    traffic(50, 100);
    repeat (8) @(negedge hclk);
    win_en = 1'b1;

    // Assert each reset several times, in both mclk cycles of an hclk cycle, so that it
    // meets headers at every stage of the pipeline.
    for (int episode = 0; episode < 8; episode++) begin
      $display("redirect_tb: engine reset %0d in mid-traffic", episode);
      fork
        traffic(200, 80);
        begin
          repeat (60) @(negedge hclk);
          #(100 + 714 * (episode % 2));
          mrst_n = 1'b0;
          drop_edge = hcount;
          wait (!hdr_ready);
          if (hcount - drop_edge > 3) begin
            fail($sformatf("ready fell %0d hclk cycles after mrst_n", hcount - drop_edge));
          end
          repeat (40) @(negedge hclk);
          mrst_n = 1'b1;
          wait (hdr_ready);
          $display("redirect_tb: ready back at %0d", hcount);
        end
      join
      repeat (8) @(negedge hclk);
    end

    for (int episode = 0; episode < 8; episode++) begin
      $display("redirect_tb: header reset %0d in mid-traffic", episode);
      fork
        traffic(200, 80);
        begin
          repeat (60) @(negedge hclk);
          #(100 + 714 * (episode % 2));
          hrst_n = 1'b0;
          drop_edge = hcount;
          wait (!hdr_ready);
          if (hcount - drop_edge > 3) begin
            fail($sformatf("ready fell %0d hclk cycles after hrst_n", hcount - drop_edge));
          end
          repeat (40) @(negedge hclk);
          hrst_n = 1'b1;
          wait (hdr_ready);
        end
      join
      repeat (8) @(negedge hclk);
    end

    if (expect_q[0].size() != 0 || expect_q[1].size() != 0) begin
      fail("headers left unanswered");
    end

    // A header lost to an hclk reset or answered during an engine stop must not reach the
    // trackers, and every window header answered normally must.
    for (int lane = 0; lane < 2; lane++) begin
      if (queries[lane] != normal_queries[lane]) begin
        fail($sformatf("lane %0d made %0d tracker queries for %0d window headers answered normally",
                       lane, queries[lane], normal_queries[lane]));
      end
    end
    if (errors == 0) begin
      $display("redirect_tb: PASS, %0d answers, %0d of them in flight at an engine stop", answered, stopped_answers);
    end else begin
      $error("redirect_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $error("redirect_tb: timeout");
    $finish;
  end

endmodule
