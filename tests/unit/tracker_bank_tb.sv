// Tracker bank unit test

module tb;
  import sce_pkg::*;

  localparam int NTRK = 32;

  logic                 clk = 1'b0;
  logic                 m_clear = 1'b1;
  logic                 m_stop = 1'b1;
  logic                 m_stop_next = 1'b0;
  logic                 alloc_valid = 1'b0;
  page_t                alloc_page = '0;
  frame_t               alloc_src = '0;
  frame_t               alloc_dst = '0;
  logic                 alloc_ready;
  logic                 new_valid;
  logic [TRKW-1:0]      new_trk;
  frame_t               new_src;
  frame_t               new_dst;
  logic [3:0][TRKW-1:0] sq_trk = '0;
  logic [3:0][TRKW-1:0] sq_trk_echo;
  logic [3:0]           sq_valid;
  logic [3:0]           sq_aborted;
  frame_t [3:0]         sq_src;
  frame_t [3:0]         sq_dst;
  logic [3:0][15:0]     sq_written;
  logic [3:0][15:0]     sq_xfull;
  logic [3:0][15:0]     sq_yfree;
  logic [3:0][15:0]     sq_busy;
  logic [3:0]           sq_recent;
  logic [3:0]           cl_valid = '0;
  logic [3:0][TRKW-1:0] cl_trk = '0;
  logic [3:0][3:0]      cl_sline = '0;
  logic [3:0]           cl_grant;
  logic [3:0]           ac_valid = '0;
  logic [3:0][TRKW-1:0] ac_trk = '0;
  logic [3:0][3:0]      ac_sline = '0;
  logic [3:0]           ac_ok;
  logic [3:0]           ak_valid = '0;
  logic [3:0][TRKW-1:0] ak_trk = '0;
  logic [3:0]           mark_valid;
  logic [TRKW-1:0]      mark_trk;
  logic [3:0]           mark_sline;
  logic [3:0]           drop_valid = '0;
  logic [3:0][TRKW-1:0] drop_trk = '0;
  logic [3:0][3:0]      drop_sline = '0;
  logic [3:0]           reread_valid = '0;
  logic [3:0][TRKW-1:0] reread_trk = '0;
  logic [1:0]           q_valid = '0;
  page_t [1:0]          q_page = '0;
  logic [1:0][63:0]     q_line_onehot = '0;
  logic                 q_full = 1'b0;
  logic [1:0]           r_hit;
  logic [1:0]           r_to_y;
  frame_t [1:0]         r_dst;
  logic [3:0][2:0]      job_state = '0;
  logic                 sw_valid;
  logic                 sw_ready = 1'b0;
  page_t                sw_page;
  frame_t               sw_frame;
  logic [TRKW-1:0]      sw_trk;
  logic                 sw_done = 1'b0;
  logic [TRKW-1:0]      sw_done_trk = '0;
  logic [3:0]           job_busy;
  logic [3:0][7:0]      job_count;
  logic                 free_job_valid = 1'b0;
  logic [1:0]           free_job = '0;
  logic [TRKW-1:0]      trk_rd_idx = '0;
  logic [2:0]           trk_rd_field = '0;
  logic [31:0]          trk_rd_data;
  logic [3:0]           reread_pulse;
  logic [3:0][1:0]      reread_job;

  tracker_bank #(.NTRK(NTRK)) dut (.*);

  always #357 clk = !clk;

  int cycle = 0;
  int errors = 0;
  int rereads = 0;
  int marks = 0;
  int mark_line = -1;
  int mark_tracker = -1;
  int reread_owner = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (|reread_pulse) begin
      rereads <= rereads + $countones(reread_pulse);
      for (int c = 0; c < 4; c++) begin
        if (reread_pulse[c]) begin
          reread_owner <= reread_job[c];
        end
      end
    end
    if (|mark_valid) begin
      marks <= marks + $countones(mark_valid);
      for (int c = 0; c < 4; c++) begin
        if (mark_valid[c]) begin
          mark_line <= (mark_sline[3:2] << 4) | (c << 2) | mark_sline[1:0];
          mark_tracker <= mark_trk;
        end
      end
    end
  end

  task automatic fail(input string what);
    $error("tracker_bank_tb: %s", what);
    errors++;
  endtask

  task automatic tick(input int n = 1);
    repeat (n) @(negedge clk);
  endtask

  function automatic int slice_of(input int line);
    return (line >> 2) & 3;
  endfunction

  function automatic int sline_of(input int line);
    return ((line >> 4) << 2) | (line & 3);
  endfunction

  // allocate a move and return its tracker
  task automatic allocate(input page_t page, input frame_t x, input frame_t y, output int trk);
    int waited;
    waited = 0;
    alloc_page = page;
    alloc_src = x;
    alloc_dst = y;
    tick();
    alloc_valid = 1'b1;
    #1;
    while (!alloc_ready) begin
      tick();
      #1;
      waited++;
      if (waited > 200) begin
        fail($sformatf("page %h never allocated", page));
        alloc_valid = 1'b0;
        trk = -1;
        return;
      end
    end
    tick();
    alloc_valid = 1'b0;
    if (!new_valid || new_src != x || new_dst != y) begin
      fail("no allocation broadcast");
    end
    trk = new_trk;
  endtask

  // Query one lane as the redirect does: the page a cycle ahead of the valid, line and write
  // kind with the valid, and the answer from the registers after the following edge.
  task automatic query(input int lane, input page_t page, input int line, input bit full,
                       output bit hit, output bit to_y, output frame_t dst);
    q_page[lane] = page;
    q_line_onehot[lane] = 64'd1 << line;
    q_full = full;
    tick();
    q_valid[lane] = 1'b1;
    tick();
    q_valid[lane] = 1'b0;
    tick();
    hit = r_hit[lane];
    to_y = r_to_y[lane];
    dst = r_dst[lane];
  endtask

  // claim a line and return the grant, two cycles later
  task automatic claim(input int trk, input int line, output bit granted);
    int c;
    c = slice_of(line);
    cl_valid[c] = 1'b1;
    cl_trk[c] = TRKW'(trk);
    cl_sline[c] = 4'(sline_of(line));
    tick();
    cl_valid[c] = 1'b0;
    tick();
    granted = cl_grant[c];
  endtask

  // report a write accepted by the port and return ok, two cycles later
  task automatic accept(input int trk, input int line, output bit ok);
    int c;
    c = slice_of(line);
    ac_valid[c] = 1'b1;
    ac_trk[c] = TRKW'(trk);
    ac_sline[c] = 4'(sline_of(line));
    tick();
    ac_valid[c] = 1'b0;
    tick();
    ok = ac_ok[c];
  endtask

  // report a staged copy dropped by the slice
  task automatic drop(input int trk, input int line);
    int c;
    c = slice_of(line);
    drop_valid[c] = 1'b1;
    drop_trk[c] = TRKW'(trk);
    drop_sline[c] = 4'(sline_of(line));
    tick();
    drop_valid[c] = 1'b0;
    tick();
  endtask

  // report a re-read taken by the port
  task automatic reread(input int trk, input int line);
    int c;
    c = slice_of(line);
    reread_valid[c] = 1'b1;
    reread_trk[c] = TRKW'(trk);
    tick();
    reread_valid[c] = 1'b0;
  endtask

  task automatic acknowledge(input int trk);
    ak_valid[0] = 1'b1;
    ak_trk[0] = TRKW'(trk);
    tick();
    ak_valid[0] = 1'b0;
    tick();
  endtask

  // look at one line of a tracker through a slice query, answered two cycles later
  task automatic peek(input int trk, input int line, output bit written, output bit yfree,
                      output bit xfull, output bit busy, output bit recent, output bit valid);
    int c;
    int i;
    c = slice_of(line);
    i = sline_of(line);
    sq_trk[c] = TRKW'(trk);
    tick(2);
    if (sq_trk_echo[c] != TRKW'(trk)) begin
      fail("query answer names another tracker");
    end
    written = sq_written[c][i];
    yfree = sq_yfree[c][i];
    xfull = sq_xfull[c][i];
    busy = sq_busy[c][i];
    recent = sq_recent[c];
    valid = sq_valid[c];
  endtask

  int    ta;
  int    tb_;
  int    tc;
  int    tx;
  int    alloc_cycle;
  int    written_cycle;
  int    last_written;
  int    link_cycle;
  int    due;
  int    done_cycle;
  int    held;
  bit    hit;
  bit    to_y;
  bit    ok;
  bit    granted;
  bit    w;
  bit    yf;
  bit    xf;
  bit    bz;
  bit    rc;
  bit    vl;
  frame_t dst;

  initial begin
    $display("tracker_bank_tb: reset");
    tick(4);
    m_clear = 1'b0;
    m_stop = 1'b0;
    job_state[0] = JOB_ACTIVE;
    tick(2);

    // allocate and query
    $display("tracker_bank_tb: allocation and rule 6");
    allocate(12'h005, 28'h100, 28'h200, ta);
    alloc_cycle = cycle;
    alloc_page = 12'h005;
    alloc_valid = 1'b0;
    tick(2);
    if (alloc_ready) begin
      fail("a held page can be allocated again");
    end
    query(0, 12'h005, 3, 1'b0, hit, to_y, dst);
    if (!hit || to_y || dst != 28'h200) begin
      fail("Req on an unwritten line is not sent to X");
    end
    query(0, 12'h045, 3, 1'b0, hit, to_y, dst);
    if (hit) begin
      fail("another job's page hits");
    end

    // a young tracker refuses claims for the aging time
    $display("tracker_bank_tb: claims wait for the aging time");
    claim(ta, 3, granted);
    if (granted) begin
      fail("claim granted on a young tracker");
    end
    do begin
      peek(ta, 3, w, yf, xf, bz, rc, vl);
      tick();
    end while (rc);
    if (cycle - alloc_cycle < AGE_CYCLES) begin
      fail($sformatf("young mark cleared after %0d cycles", cycle - alloc_cycle));
    end
    claim(ta, 3, granted);
    peek(ta, 3, w, yf, xf, bz, rc, vl);
    if (!granted || !bz) begin
      fail("claim refused on an old tracker");
    end
    claim(ta, 3, granted);
    if (granted) begin
      fail("second claim of a busy line granted");
    end
    accept(ta, 3, ok);
    written_cycle = cycle;
    peek(ta, 3, w, yf, xf, bz, rc, vl);
    if (!ok || !w || bz) begin
      fail("clean write not recorded");
    end
    query(0, 12'h005, 3, 1'b0, hit, to_y, dst);
    if (!hit || !to_y) begin
      fail("Req on a written line is not sent to Y");
    end

    // two claims of one line in flight: the second is refused
    $display("tracker_bank_tb: claims in flight");
    cl_valid[1] = 1'b1;
    cl_trk[1] = TRKW'(ta);
    cl_sline[1] = 4'(sline_of(5));
    tick(2);
    cl_valid[1] = 1'b0;
    if (!cl_grant[1]) begin
      fail("first of two claims in flight refused");
    end
    tick();
    if (cl_grant[1]) begin
      fail("second of two claims in flight granted");
    end
    accept(ta, 5, ok);
    if (!ok) begin
      fail("write of line 5 refused");
    end

    // An RwD in the write's way marks the line dirty, tells its slice and refuses the write.
    // Only the read that follows counts as a re-read.
    $display("tracker_bank_tb: dirty line and re-read");
    claim(ta, 7, granted);
    if (!granted) begin
      fail("claim of line 7 refused");
    end
    query(1, 12'h005, 7, 1'b1, hit, to_y, dst);
    if (!hit || to_y) begin
      fail("RwD on a busy line is not sent to X");
    end
    tick(2);
    if (marks != 1 || mark_line != 7 || mark_tracker != ta) begin
      fail($sformatf("%0d dirty marks passed on, the last for line %0d of tracker %0d", marks, mark_line, mark_tracker));
    end
    accept(ta, 7, ok);
    if (ok) begin
      fail("write of a dirtied line accepted as clean");
    end
    tick(3);
    if (rereads != 0) begin
      fail($sformatf("%0d re-reads reported for a refused write", rereads));
    end
    reread(ta, 7);
    tick(3);
    if (rereads != 1 || reread_owner != 0) begin
      fail($sformatf("%0d re-reads reported, expected 1 for job 0", rereads));
    end
    peek(ta, 7, w, yf, xf, bz, rc, vl);
    if (w || bz || !rc) begin
      fail("dirty line state wrong");
    end

    // a partial RwD to the dirty line stays with X, a full one completes it at Y
    $display("tracker_bank_tb: full-line write exception");
    query(1, 12'h005, 7, 1'b0, hit, to_y, dst);
    if (!hit || to_y) begin
      fail("partial RwD took the Y exception");
    end
    query(1, 12'h005, 7, 1'b1, hit, to_y, dst);
    if (!hit || !to_y) begin
      fail("full RwD to a dirty free line not sent to Y");
    end
    peek(ta, 7, w, yf, xf, bz, rc, vl);
    if (!w) begin
      fail("full RwD did not set the written bit");
    end

    // successors wait for aged lines
    $display("tracker_bank_tb: successor links");
    allocate(12'h006, 28'h300, 28'h100, tb_);
    link_cycle = cycle;
    allocate(12'h007, 28'h200, 28'h400, tc);
    peek(tb_, 5, w, yf, xf, bz, rc, vl);
    if (yf) begin
      fail("line 5 of Y free before its predecessor wrote it");
    end
    peek(tc, 5, w, yf, xf, bz, rc, vl);
    if (!xf) begin
      fail("line 5 of X not full");
    end
    sq_trk[slice_of(3)] = TRKW'(tb_);
    do begin
      tick();
      yf = sq_yfree[slice_of(3)][sline_of(3)];
    end while (!yf && cycle - written_cycle < 300);
    $display("tracker_bank_tb: line 3 seen free for the successor %0d cycles after it was written, %0d after the link",
             cycle - written_cycle, cycle - link_cycle);
    // allow for the two-cycle query latency
    due = written_cycle + AGE_CYCLES;
    if (link_cycle + 4 > due) begin
      due = link_cycle + 4;
    end
    if (!yf || cycle - written_cycle < AGE_CYCLES || cycle > due + 4) begin
      fail($sformatf("line 3 free for the successor after %0d cycles", cycle - written_cycle));
    end

    // A dropped copy leaves the line free of the engine, so a full RwD completes it at Y.
    $display("tracker_bank_tb: dropped copy and full-line write");
    do begin
      peek(ta, 9, w, yf, xf, bz, rc, vl);
      tick();
    end while (rc);
    claim(ta, 9, granted);
    if (!granted) begin
      fail("claim of line 9 refused");
    end
    query(1, 12'h005, 9, 1'b0, hit, to_y, dst);
    query(1, 12'h005, 9, 1'b1, hit, to_y, dst);
    if (!hit || to_y) begin
      fail("full RwD to a dirty line with a copy outstanding took the Y exception");
    end
    drop(ta, 9);
    peek(ta, 9, w, yf, xf, bz, rc, vl);
    if (w || bz) begin
      fail("dropped line still busy");
    end
    query(1, 12'h005, 9, 1'b1, hit, to_y, dst);
    if (!hit || !to_y) begin
      fail("full RwD to a dropped dirty line not sent to Y");
    end
    peek(ta, 9, w, yf, xf, bz, rc, vl);
    if (!w) begin
      fail("full RwD to a dropped line did not set the written bit");
    end

    // finish the first move and watch its release
    $display("tracker_bank_tb: completion, table switch and release");
    do begin
      peek(ta, 0, w, yf, xf, bz, rc, vl);
      tick();
    end while (rc);
    held = 3;
    for (int line = 0; line < 64; line++) begin
      peek(ta, line, w, yf, xf, bz, rc, vl);
      if (!w) begin
        claim(ta, line, granted);
        if (!granted) begin
          fail($sformatf("claim of line %0d refused", line));
        end
        accept(ta, line, ok);
        if (!ok) begin
          fail($sformatf("write of line %0d refused", line));
        end
        held++;
      end
    end
    last_written = cycle;
    while (!sw_valid && cycle - last_written < 200) begin
      tick();
    end
    if (!sw_valid || sw_trk != TRKW'(ta) || sw_page != 12'h005 || sw_frame != 28'h200) begin
      fail("no table switch request for the finished move");
    end
    sw_ready = 1'b1;
    tick();
    sw_ready = 1'b0;
    tick(5);
    sw_done = 1'b1;
    sw_done_trk = TRKW'(ta);
    tick();
    sw_done = 1'b0;
    done_cycle = cycle;
    for (int n = 0; n < held - 1; n++) begin
      acknowledge(ta);
    end
    tick(300);
    peek(ta, 0, w, yf, xf, bz, rc, vl);
    if (!vl) begin
      fail("released with a write unacknowledged");
    end
    acknowledge(ta);
    do begin
      peek(ta, 0, w, yf, xf, bz, rc, vl);
      tick();
    end while (vl && cycle - done_cycle < 1000);
    if (vl) begin
      fail("finished move never released");
    end
    if (cycle - last_written < AGE_CYCLES) begin
      fail("released before its last line aged");
    end
    for (int line = 0; line < 64; line++) begin
      peek(tb_, line, w, yf, xf, bz, rc, vl);
      if (!yf) begin
        fail($sformatf("line %0d of the successor's Y still not free", line));
      end
    end

    // each active job keeps a tracker in reserve
    $display("tracker_bank_tb: reserve rule");
    job_state[1] = JOB_ACTIVE;
    for (int n = 0; n < NTRK; n++) begin
      int waited;
      alloc_page = 12'(12'h100 + n);
      alloc_src = 28'h1000 + 28'(n);
      alloc_dst = 28'h2000 + 28'(n);
      tick();
      alloc_valid = 1'b1;
      waited = 0;
      #1;
      while (!alloc_ready && waited < 10) begin
        tick();
        #1;
        waited++;
      end
      if (!alloc_ready) begin
        break;
      end
      tick();
      alloc_valid = 1'b0;
    end
    alloc_valid = 1'b0;
    tick(2);
    if (job_count[0] != 8'(NTRK - 1)) begin
      fail($sformatf("job 0 holds %0d trackers, expected %0d", job_count[0], NTRK - 1));
    end
    allocate(12'h405, 28'h5000, 28'h6000, tx);
    if (tx < 0 || !job_busy[1]) begin
      fail("job 1 could not take the reserved tracker");
    end

    // an engine stop freezes the trackers and marks them aborted
    $display("tracker_bank_tb: freeze on engine stop");
    m_stop = 1'b1;
    tick(10);
    m_stop = 1'b0;
    tick(2);
    trk_rd_idx = TRKW'(tc);
    trk_rd_field = 3'd0;
    tick(1);
    #1;
    if (trk_rd_data[1:0] != 2'b11 || trk_rd_data[27:16] != 12'h007) begin
      fail($sformatf("frozen tracker reads %h", trk_rd_data));
    end
    trk_rd_field = 3'd2;
    tick(1);
    #1;
    if (trk_rd_data != 32'h400) begin
      fail("frozen tracker lost its destination");
    end
    trk_rd_idx = TRKW'(tb_);
    trk_rd_field = 3'd3;
    tick(1);
    #1;
    if (trk_rd_data != 32'd0) begin
      fail("frozen tracker shows written lines");
    end

    // firmware frees the jobs
    $display("tracker_bank_tb: free by job");
    free_job_valid = 1'b1;
    free_job = 2'd0;
    tick();
    free_job_valid = 1'b0;
    tick();
    if (job_busy[0] || !job_busy[1]) begin
      fail("freeing job 0 went wrong");
    end
    m_clear = 1'b1;
    m_stop = 1'b1;
    tick(2);
    m_clear = 1'b0;
    m_stop = 1'b0;
    tick(2);
    if (job_busy != 4'd0) begin
      fail("power-on reset left trackers");
    end

    if (errors == 0) begin
      $display("tracker_bank_tb: PASS");
    end else begin
      $error("tracker_bank_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50000000;
    $error("tracker_bank_tb: timeout");
    $finish;
  end

endmodule
