// Walker unit test

module tb;
  import sce_pkg::*;


  logic         clk = 1'b0;
  logic         m_stop = 1'b1;
  logic         wk_start = 1'b0;
  logic [1:0]   wk_start_job = '0;
  frame_t [3:0] job_T = '0;
  frame_t [3:0] job_Z = '0;
  logic         wk_req_valid;
  logic         wk_req_ready = 1'b0;
  logic [1:0]   wk_req_op;
  logic [1:0]   wk_req_job;
  logic [9:0]   wk_req_index;
  logic [15:0]  wk_req_wdata;
  logic         wk_rsp_valid = 1'b0;
  logic [31:0]  wk_rsp_data = '0;
  logic         alloc_valid;
  page_t        alloc_page;
  frame_t       alloc_src;
  frame_t       alloc_dst;
  logic         alloc_ready = 1'b0;
  logic         wk_fin_valid;
  logic [1:0]   wk_fin_job;
  frame_t       wk_fin_hole;

  walker dut (.*);

  always #357 clk = !clk;

  // job tables as the loader leaves them
  int unsigned table_mem [4][1024];
  logic [15:0] inv_mem [4][512];
  int          content [int unsigned];
  int          moves [4];
  int          cycles [4];
  bit          finished [4];
  frame_t      fin_hole [4];
  int          errors = 0;
  int          expected [4];

  // build a job: a random mix of foreign subpages, chains and cycles
  task automatic build_job(input int j, input frame_t t_base, input frame_t z_frame, input int seed,
                          input bit short_loops);
    int perm [512];
    int slot_of [512];
    int foreign;
    int r;
    int k;
    int tmp;
    int loops;
    bit seen [512];
    for (int s = 0; s < 512; s++) begin
      perm[s] = s;
    end
    r = seed;
    for (int s = 511; s > 0; s--) begin
      r = r * 1103515245 + 12345;
      k = (r >>> 8) % (s + 1);
      if (k < 0) begin
        k = -k;
      end
      tmp = perm[s];
      perm[s] = perm[k];
      perm[k] = tmp;
    end
    for (int s = 0; s < 512; s++) begin
      inv_mem[j][s] = '0;
    end
    foreign = 0;
    if (short_loops) begin
      // groups of up to four slots, each a cycle or a chain from a foreign frame
      k = 0;
      while (k < 512) begin
        int n;
        r = r * 1103515245 + 12345;
        n = 1 + ((r >>> 12) & 3);
        if (n > 512 - k) begin
          n = 512 - k;
        end
        for (int m = 0; m < n; m++) begin
          if (((r >>> 20) & 7) == 0) begin
            slot_of[k + m] = (m == 0) ? -1 : k + m - 1;
          end else begin
            slot_of[k + m] = k + ((m + 1) % n);
          end
        end
        k += n;
      end
    end else begin
      for (int i = 0; i < 512; i++) begin
        r = r * 1103515245 + 12345;
        // subpage i sits in slot perm[i], in place, or in a foreign frame
        if (((r >>> 10) & 7) < 2) begin
          slot_of[i] = -1;
        end else if (((r >>> 10) & 7) == 2) begin
          slot_of[i] = i;
        end else begin
          slot_of[i] = perm[i];
        end
      end
    end
    // keep each slot used by at most one subpage
    for (int s = 0; s < 512; s++) begin
      perm[s] = -1;
    end
    for (int i = 0; i < 512; i++) begin
      if (slot_of[i] >= 0) begin
        if (perm[slot_of[i]] >= 0) begin
          slot_of[i] = -1;
        end else begin
          perm[slot_of[i]] = i;
        end
      end
    end
    for (int i = 0; i < 512; i++) begin
      frame_t f;
      if (slot_of[i] >= 0) begin
        f = t_base + frame_t'(slot_of[i]);
        inv_mem[j][slot_of[i]] = {1'b1, 1'b0, 5'd0, 9'(i)};
      end else begin
        f = frame_t'(28'h100_0000 + j * 28'h1_0000 + foreign * 3 + 7);
        foreign++;
      end
      table_mem[j][i] = {1'b1, 3'b0, f};
      content[int'(f)] = {2'(j), 1'b0, 9'(i)};
    end
    for (int s = 0; s < 512; s++) begin
      table_mem[j][512 + s] = {1'b1, 3'b0, t_base + frame_t'(s)};
      if (perm[s] < 0) begin
        content[int'(t_base) + s] = {2'(j), 1'b1, 9'(s)};
      end
    end
    job_T[j] = t_base;
    job_Z[j] = z_frame;

    // count the moves the walk needs: one per displaced page and one more per cycle
    expected[j] = 0;
    loops = 0;
    for (int i = 0; i < 512; i++) begin
      seen[i] = 1'b0;
      if (slot_of[i] != i) begin
        expected[j]++;
      end
      if (perm[i] < 0) begin
        expected[j]++;
      end
    end
    for (int i = 0; i < 512; i++) begin
      if (seen[i]) begin
        continue;
      end
      k = i;
      while ((k >= 0) && !seen[k] && (slot_of[k] != k)) begin
        seen[k] = 1'b1;
        k = slot_of[k];
      end
      if (k == i && slot_of[i] != i) begin
        loops++;
      end
    end
    expected[j] += loops;
    $display("walker_tb: job %0d built, %0d foreign subpages, %0d cycles in the target", j, foreign, loops);
  endtask

  // port of the table and inverse maps
  int          rsp_q_data [$];
  int          rsp_q_time [$];
  int          now = 0;

  always @(posedge clk) begin
    now <= now + 1;
    wk_req_ready <= ($urandom % 4) != 0;
    if (wk_req_valid && wk_req_ready) begin
      int j;
      int idx;
      j = wk_req_job;
      idx = wk_req_index;
      case (wk_req_op)
        2'd0: begin
          rsp_q_data.push_back(table_mem[j][idx]);
          rsp_q_time.push_back(now + 2 + ($urandom % 4));
        end
        2'd1: begin
          rsp_q_data.push_back({inv_mem[j][idx[8:0] ^ 9'd1], inv_mem[j][idx[8:0]]});
          rsp_q_time.push_back(now + 2 + ($urandom % 4));
        end
        2'd2: begin
          inv_mem[j][idx[8:0]] = wk_req_wdata;
        end
        default: begin
          $error("walker_tb: bad op %0d", wk_req_op);
          errors++;
        end
      endcase
    end
    wk_rsp_valid <= 1'b0;
    if ((rsp_q_time.size() > 0) && (rsp_q_time[0] <= now)) begin
      wk_rsp_valid <= 1'b1;
      wk_rsp_data <= rsp_q_data.pop_front();
      void'(rsp_q_time.pop_front());
    end
  end

  // tracker bank stand-in: apply each allocated move in order
  always @(posedge clk) begin
    alloc_ready <= ($urandom % 3) != 0;
    if (alloc_valid && alloc_ready) begin
      int j;
      j = alloc_page[11:10];
      if (!content.exists(int'(alloc_src)) || (content[int'(alloc_src)] != int'(alloc_page))) begin
        $error("walker_tb: job %0d move of page %h from %h, which does not hold it", j, alloc_page, alloc_src);
        errors++;
      end
      if (content.exists(int'(alloc_dst))) begin
        $error("walker_tb: job %0d move of page %h into %h, which is not free", j, alloc_page, alloc_dst);
        errors++;
      end
      content.delete(int'(alloc_src));
      content[int'(alloc_dst)] = alloc_page;
      moves[j]++;
    end
    if (wk_fin_valid) begin
      finished[wk_fin_job] = 1'b1;
      fin_hole[wk_fin_job] = wk_fin_hole;
    end
  end

  // check where every page ended
  task automatic check_job(input int j);
    int wrong;
    wrong = 0;
    for (int i = 0; i < 512; i++) begin
      if (!content.exists(int'(job_T[j]) + i) || (content[int'(job_T[j]) + i] != {2'(j), 1'b0, 9'(i)})) begin
        wrong++;
      end
    end
    if (wrong != 0) begin
      $error("walker_tb: job %0d has %0d subpages out of place", j, wrong);
      errors++;
    end
    if (content.exists(int'(fin_hole[j]))) begin
      $error("walker_tb: job %0d leftover frame %h is not free", j, fin_hole[j]);
      errors++;
    end
    if (moves[j] != expected[j]) begin
      $error("walker_tb: job %0d took %0d moves, expected %0d", j, moves[j], expected[j]);
      errors++;
    end
    $display("walker_tb: job %0d done, %0d moves, leftover frame %h", j, moves[j], fin_hole[j]);
  endtask

  initial begin
    build_job(0, 28'h000_0200, 28'h0ff_0000, 11, 1'b0);
    build_job(1, 28'h004_0000, 28'h0ff_0001, 23, 1'b1);
    build_job(3, 28'h010_0e00, 28'h0ff_0003, 37, 1'b1);
    repeat (4) @(posedge clk);
    m_stop <= 1'b0;
    @(posedge clk);

    // start the jobs a few cycles apart
    foreach (finished[j]) begin
      if (j != 2) begin
        wk_start <= 1'b1;
        wk_start_job <= 2'(j);
        @(posedge clk);
        wk_start <= 1'b0;
        repeat (5) @(posedge clk);
      end
    end

    fork
      begin
        wait (finished[0] && finished[1] && finished[3]);
      end
      begin
        repeat (400000) @(posedge clk);
        $error("walker_tb: timeout");
        errors++;
      end
    join_any
    disable fork;
    repeat (4) @(posedge clk);

    check_job(0);
    check_job(1);
    check_job(3);
    if (errors == 0) begin
      $display("walker_tb: PASS, %0d moves in %0d cycles", moves[0] + moves[1] + moves[3], now);
    end else begin
      $error("walker_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
