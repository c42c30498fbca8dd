// CXL header driver and checker
`timescale 1ns/100fs

module header_driver (
  input  logic        mclk,
  input  logic        hclk,
  input  logic        por_n,
  input  logic        mrst_n,
  input  logic        hrst_n,
  input  logic        hdr_ready,
  output logic        hdr_req_valid,
  output logic [39:0] hdr_req_addr,
  input  logic        hdr_req_out_valid,
  input  logic [39:0] hdr_req_out_addr,
  input  logic        hdr_req_out_err,
  output logic        hdr_rwd_valid,
  output logic [39:0] hdr_rwd_addr,
  output logic        hdr_rwd_partial,
  input  logic        hdr_rwd_out_valid,
  input  logic [39:0] hdr_rwd_out_addr,
  input  logic        hdr_rwd_out_err
);

  import sce_tb_pkg::*;
  import sce_ref_pkg::*;

  localparam int REQ = 0;
  localparam int RWD = 1;

  localparam int RESULT_ACCESS  = 0;
  localparam int RESULT_ERROR   = 1;
  localparam int RESULT_PASS    = 2;
  localparam int RESULT_DROPPED = 3;
  localparam int RESULT_REWRITE = 4;

  // traffic settings, changed by the test
  bit       enabled;
  int       req_percent;
  int       rwd_percent;
  int       partial_percent;
  int       outside_percent;
  int       focus_percent;
  int       write_focus_percent;
  int       pair_percent;
  int       aim_percent;
  int       boundary_percent;
  int       access_delay;
  bit [3:0] job_mask;

  // hot lines, each locked onto a line that the engine has just read
  bit        hammer_on [2];
  int        hammer_job [2];
  bit        hammer_partial [2];
  int        hammer_interval [2];
  bit        hammer_locked [2];
  bit [11:0] hammer_page [2];
  bit [5:0]  hammer_line [2];
  int        hammer_wait [2];
  longint    hammer_writes [2];
  longint    hammer_since [2];
  int        hammer_burst [2];
  int        hammer_count [2];
  int        hammer_slice [2];
  longint    aimed_writes;

  // re-read flood, one partial write to each fresh engine read of a job
  bit          flood_on;
  int          flood_job;
  int          flood_reach;
  longint      flood_writes;
  int unsigned flood_done [bit [17:0]];

  typedef struct {
    int        lane;
    bit [39:0] addr;
    bit        partial;
    bit        sweep;
    int        tag;
  } directed_t;

  typedef struct {
    int             lane;
    bit [39:0]      addr;
    bit             partial;
    header_expect_t outcome;
    bit             tracked;
    bit             may_drop;
    bit             sweep;
    int             tag;
    longint         slot;
  } pending_t;

  directed_t directed [2][$];
  pending_t  pending [2][$];

  // the header on each lane, held until taken
  bit        drive_valid [2];
  bit [39:0] drive_addr [2];
  bit        drive_partial [2];
  bit        drive_tracked [2];
  bit        drive_sweep [2];
  int        drive_tag [2];

  // results of directed headers
  int        next_tag;
  int        result_of [int];
  bit [39:0] answer_of [int];
  longint    taken_at [int];
  longint    taken_cycle [int];
  longint    last_due [bit [17:0]];

  // reset bookkeeping in hclk samples
  longint hcycle;
  int     assert_age;
  int     release_age;
  bit     had_reset;
  bit     prev_hold;
  bit     prev_hclk_reset;
  bit     prev_mrst;
  longint ready_rise;
  bit     ready_low_reported;

  // statistics
  longint taken_count;
  longint rewrite_count;
  longint error_count_answers;
  longint pass_count;
  longint drop_count;

  initial begin
    enabled = 0;
    req_percent = 0;
    rwd_percent = 0;
    partial_percent = 0;
    outside_percent = 0;
    focus_percent = 0;
    write_focus_percent = 0;
    pair_percent = 0;
    aim_percent = 0;
    boundary_percent = 30;
    access_delay = 0;
    job_mask = 0;
    for (int h = 0; h < 2; h++) begin
      hammer_on[h] = 0;
      hammer_job[h] = 0;
      hammer_partial[h] = 0;
      hammer_interval[h] = 16;
      hammer_locked[h] = 0;
      hammer_page[h] = 0;
      hammer_line[h] = 0;
      hammer_wait[h] = 0;
      hammer_writes[h] = 0;
      hammer_since[h] = 0;
      hammer_burst[h] = 0;
      hammer_count[h] = 0;
      hammer_slice[h] = 0;
    end
    aimed_writes = 0;
    flood_on = 0;
    flood_job = 0;
    flood_reach = 0;
    flood_writes = 0;
    next_tag = 1;
    hcycle = 0;
    assert_age = 0;
    release_age = 0;
    had_reset = 0;
    prev_hold = 0;
    prev_hclk_reset = 0;
    prev_mrst = 0;
    ready_rise = -1;
    ready_low_reported = 0;
    taken_count = 0;
    rewrite_count = 0;
    error_count_answers = 0;
    pass_count = 0;
    drop_count = 0;
    for (int lane = 0; lane < 2; lane++) begin
      drive_valid[lane] = 0;
      drive_addr[lane] = 0;
      drive_partial[lane] = 0;
      drive_tracked[lane] = 0;
      drive_sweep[lane] = 0;
      drive_tag[lane] = 0;
    end
    hdr_req_valid = 0;
    hdr_req_addr = 0;
    hdr_rwd_valid = 0;
    hdr_rwd_addr = 0;
    hdr_rwd_partial = 0;
  end

  function automatic int unsigned host_below(int unsigned n);
    return stream_below(STREAM_HOST, n);
  endfunction

  function automatic bit host_percent(int percent);
    return stream_percent(STREAM_HOST, percent);
  endfunction

  // queue a directed header
  function automatic int push(int lane, bit [39:0] addr, bit partial, bit sweep);
    directed_t item;
    item.lane = lane;
    item.addr = addr;
    item.partial = partial;
    item.sweep = sweep;
    item.tag = next_tag;
    next_tag++;
    directed[lane].push_back(item);
    return item.tag;
  endfunction

  function automatic bit finished_tag(int tag);
    return result_of.exists(tag);
  endfunction

  task automatic wait_tag(int tag);
    int waited;
    waited = 0;
    while (!result_of.exists(tag)) begin
      @(posedge hclk);
      waited++;
      if (waited > 20000)
        fatal($sformatf("directed header %0d not finished after 20000 hclk cycles", tag));
    end
  endtask

  function automatic bit quiet();
    return directed[REQ].size() == 0 && directed[RWD].size() == 0 &&
           pending[REQ].size() == 0 && pending[RWD].size() == 0 &&
           !drive_valid[REQ] && !drive_valid[RWD];
  endfunction

  // wait until every header has been answered and every access applied
  task automatic drain();
    int waited;
    waited = 0;
    while (!quiet() || model.line_busy.size() != 0) begin
      @(posedge hclk);
      waited++;
      if (waited > 20000)
        fatal("host accesses still outstanding after 20000 hclk cycles");
    end
  endtask

  // finish one header
  function automatic void close_entry(pending_t entry, int result, bit [39:0] answer);
    if (entry.tracked)
      model.release_line(entry.outcome.page, entry.outcome.line);
    if (entry.tag != 0) begin
      result_of[entry.tag] = result;
      answer_of[entry.tag] = answer;
    end
  endfunction

  // schedule a host access at its acceptance cycle
  function automatic void schedule_access(pending_t entry, bit [27:0] frame);
    host_access_t access;
    bit [17:0]    key;
    longint       due;
    int           delay;

    // The answer left the redirect two mclk edges before this sample, so a
    // delay of 29 puts the acceptance at the far end of the 32-cycle window.
    // A test can fix the delay instead.
    if (access_delay > 0)
      delay = access_delay;
    else
      delay = host_percent(boundary_percent) ? 29 : 1 + int'(host_below(29));
    due = mcycle + longint'(delay);
    key = line_key(entry.outcome.page, entry.outcome.line);
    if (last_due.exists(key) && last_due[key] > due)
      due = last_due[key];
    last_due[key] = due;

    access.write = entry.lane == RWD;
    access.partial = entry.partial;
    access.page = entry.outcome.page;
    access.line = entry.outcome.line;
    access.address = {frame, entry.outcome.line};
    access.leave = due;
    access.tag = entry.tag;
    host_ring[due % 64].push_back(access);
  endfunction

  // judge one answer
  function automatic void judge(pending_t entry, bit [39:0] out_addr, bit out_err);
    string     lane_name;
    bit [27:0] frame;
    lane_name = entry.lane == REQ ? "Req" : "RwD";
    frame = out_addr[39:12];

    if (out_err) begin
      error_count_answers++;
      if (!entry.outcome.allow_error)
        fail($sformatf("%s %h answered with the error flag", lane_name, entry.addr));
      else if (out_addr != entry.addr)
        fail($sformatf("%s %h answered with the error flag and address %h", lane_name, entry.addr, out_addr));
      close_entry(entry, RESULT_ERROR, out_addr);
    end else if (out_addr == entry.addr && entry.outcome.allow_pass) begin
      pass_count++;
      close_entry(entry, RESULT_PASS, out_addr);
    end else if (entry.outcome.allow_rewrite) begin
      rewrite_count++;
      if (out_addr[11:0] != entry.addr[11:0]) begin
        fail($sformatf("%s %h rewritten to %h changes the offset", lane_name, entry.addr, out_addr));
        close_entry(entry, RESULT_REWRITE, out_addr);
      end else if (!model.frame_of_job(frame, entry.outcome.job)) begin
        fail($sformatf("%s for %s line %0d rewritten to frame %h, outside its job",
                       lane_name, page_name(entry.outcome.page), entry.outcome.line, frame));
        close_entry(entry, RESULT_REWRITE, out_addr);
      end else begin
        if (entry.outcome.exact && frame != entry.outcome.exact_frame)
          fail($sformatf("%s for %s rewritten to frame %h, its table entry is %h",
                         lane_name, page_name(entry.outcome.page), frame, entry.outcome.exact_frame));
        if (entry.sweep)
          model.note_location(entry.outcome.page, frame);
        if (entry.tracked) begin
          schedule_access(entry, frame);
        end else begin
          close_entry(entry, RESULT_REWRITE, out_addr);
        end
      end
    end else begin
      fail($sformatf("%s %h answered %h err %0d, expected %s%s%s", lane_name, entry.addr, out_addr, out_err,
                     entry.outcome.allow_pass ? "pass " : "", entry.outcome.allow_error ? "error " : "",
                     entry.outcome.allow_rewrite ? "rewrite" : ""));
      close_entry(entry, RESULT_PASS, out_addr);
    end
  endfunction

  // collect the answers due in this sample
  function automatic void collect(int lane, bit out_valid, bit [39:0] out_addr, bit out_err);
    pending_t entry;
    string    lane_name;
    lane_name = lane == REQ ? "Req" : "RwD";

    if (checks_on && $isunknown(out_valid))
      fail($sformatf("%s out_valid unknown", lane_name));
    if (checks_on && out_valid === 1'b1 && $isunknown({out_addr, out_err}))
      fail($sformatf("%s answer unknown", lane_name));

    while (pending[lane].size() != 0 && pending[lane][0].slot < hcycle) begin
      entry = pending[lane].pop_front();
      drop_count++;
      if (!entry.may_drop)
        fail($sformatf("%s %h was never answered", lane_name, entry.addr));
      close_entry(entry, RESULT_DROPPED, 0);
    end

    if (pending[lane].size() != 0 && pending[lane][0].slot == hcycle) begin
      entry = pending[lane].pop_front();
      if (out_valid === 1'b1) begin
        judge(entry, out_addr, out_err);
      end else begin
        drop_count++;
        if (!entry.may_drop)
          fail($sformatf("%s %h not answered 5 hclk cycles after it was taken", lane_name, entry.addr));
        close_entry(entry, RESULT_DROPPED, 0);
      end
    end else if (checks_on && out_valid === 1'b1) begin
      fail($sformatf("%s answer %h with no header taken 5 hclk cycles before", lane_name, out_addr));
    end
  endfunction

  // choose a line of a page for random traffic
  function automatic bit choose_page(int focus, output bit [11:0] page, output bit [5:0] line);
    sce_job job;
    bit [17:0] key;
    for (int attempt = 0; attempt < 4; attempt++) begin
      if (focus > 0 && recent_lines.size() != 0 && host_percent(focus)) begin
        key = recent_lines[host_below(recent_lines.size())];
        page = key[17:6];
        line = key[5:0];
      end else begin
        job = model.jobs[host_below(4)];
        if (job.pages.size() != 0)
          page = job.pages[host_below(job.pages.size())];
        else
          page = page_id(job.id, host_below(2), host_below(512));
        line = 6'(host_below(64));
      end
      if (!job_mask[page[11:10]])
        continue;
      if (!model.page_has_data(page) || !model.busy(page, line))
        return 1;
    end
    return 0;
  endfunction

  function automatic bit [39:0] outside_address();
    bit [15:0] high;
    do
      high = 16'(rng32_from(STREAM_HOST));
    while (high == model.window_base || high == model.prior_window_base);
    return {high, 24'(rng32_from(STREAM_HOST))};
  endfunction

  // load a header onto a lane
  function automatic void load(int lane, bit [39:0] addr, bit partial, bit sweep, int tag);
    header_expect_t probe;
    drive_valid[lane] = 1;
    drive_addr[lane] = addr;
    drive_partial[lane] = partial;
    drive_sweep[lane] = sweep;
    drive_tag[lane] = tag;
    drive_tracked[lane] = 0;
    probe = model.classify(addr);
    if (probe.window && model.page_has_data(probe.page)) begin
      drive_tracked[lane] = 1;
      model.claim(probe.page, probe.line);
    end
  endfunction

  function automatic bit directed_ready(int lane);
    header_expect_t probe;
    if (directed[lane].size() == 0)
      return 0;
    probe = model.classify(directed[lane][0].addr);
    return !(probe.window && model.page_has_data(probe.page) && model.busy(probe.page, probe.line));
  endfunction

  // pick the next header of each free lane
  function automatic void generate_headers();
    directed_t   item;
    bit [11:0]   page;
    bit [5:0]    line;
    bit [17:0]   key;
    port_stall_t stall;

    for (int lane = 0; lane < 2; lane++)
      if (!drive_valid[lane] && directed_ready(lane)) begin
        item = directed[lane].pop_front();
        load(lane, item.addr, item.partial, item.sweep, item.tag);
      end
    if (!enabled)
      return;

    // write the hot lines
    for (int h = 0; h < 2; h++) begin
      if (!hammer_on[h])
        continue;
      if (!hammer_locked[h]) begin
        for (int k = recent_reads.size() - 1; k >= 0; k--) begin
          key = recent_reads[k];
          if (int'(key[17:16]) == hammer_job[h] && model.page_has_data(key[17:6])
              && (hammer_burst[h] == 0 || int'(key[3:2]) == hammer_slice[h])) begin
            hammer_page[h] = key[17:6];
            hammer_line[h] = key[5:0];
            hammer_locked[h] = 1;
            hammer_since[h] = mcycle;
            break;
          end
        end
      end
      if (hammer_wait[h] > 0)
        hammer_wait[h]--;
      if (hammer_locked[h] && hammer_wait[h] == 0 && !drive_valid[RWD]
          && !model.busy(hammer_page[h], hammer_line[h])) begin
        load(RWD, model.window_address(hammer_page[h], hammer_line[h]), hammer_partial[h], 0, 0);
        hammer_wait[h] = hammer_interval[h];
        hammer_writes[h]++;

        // move on to a fresh line of the next slice after a burst
        hammer_count[h]++;
        if (hammer_burst[h] != 0 && hammer_count[h] >= hammer_burst[h]) begin
          hammer_locked[h] = 0;
          hammer_count[h] = 0;
          hammer_slice[h] = (hammer_slice[h] + 1) % 4;
        end
      end
    end

    // Write each line of the flooded job once after every engine read of it, oldest read
    // first, while the write can still mark the line dirty before its copy is accepted.
    if (flood_on && !drive_valid[RWD]) begin
      for (int k = 0; k < recent_reads.size(); k++) begin
        key = recent_reads[k];
        if (int'(key[17:16]) != flood_job || !model.page_has_data(key[17:6]) || model.busy(key[17:6], key[5:0]))
          continue;
        if (mcycle > line_read_at[key] + longint'(flood_reach))
          continue;
        if (flood_done.exists(key) && flood_done[key] == line_reads[key])
          continue;
        flood_done[key] = line_reads[key];
        load(RWD, model.window_address(key[17:6], key[5:0]), 1, 0, 0);
        flood_writes++;
        break;
      end
    end

    // aim writes at an engine write held in a stalled port
    if (aim_percent > 0 && port_stalls.size() != 0 && !drive_valid[REQ] && !drive_valid[RWD]) begin
      stall = port_stalls.pop_back();
      if (job_mask[stall.page[11:10]] && model.page_has_data(stall.page) && !model.busy(stall.page, stall.line)
          && host_percent(aim_percent)) begin
        load(RWD, model.window_address(stall.page, stall.line), host_percent(partial_percent), 0, 0);
        aimed_writes++;
        if (host_percent(50))
          load(REQ, model.window_address(stall.page, stall.line), 0, 0, 0);
      end
    end

    // send a Req and an RwD to one line in one cycle
    if (!drive_valid[REQ] && !drive_valid[RWD] && host_percent(pair_percent) && choose_page(write_focus_percent, page, line)) begin
      load(REQ, model.window_address(page, line), 0, 0, 0);
      load(RWD, model.window_address(page, line), host_percent(partial_percent), 0, 0);
    end

    // add random traffic
    if (!drive_valid[REQ] && host_percent(req_percent)) begin
      if (host_percent(outside_percent))
        load(REQ, outside_address(), 0, 0, 0);
      else if (choose_page(focus_percent, page, line))
        load(REQ, model.window_address(page, line), 0, 0, 0);
    end
    if (!drive_valid[RWD] && host_percent(rwd_percent)) begin
      if (host_percent(outside_percent))
        load(RWD, outside_address(), host_percent(partial_percent), 0, 0);
      else if (choose_page(write_focus_percent, page, line))
        load(RWD, model.window_address(page, line), host_percent(partial_percent), 0, 0);
    end
  endfunction

  // mark headers in flight when a reset arrives
  function automatic void reset_arrived(bit hclk_domain);
    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k < pending[lane].size(); k++) begin
        pending[lane][k].outcome.allow_error = 1;
        if (hclk_domain)
          pending[lane][k].may_drop = 1;
      end
  endfunction

  always @(posedge hclk) begin
    bit         hold;
    bit         hclk_reset;
    bit         ready;
    bit         out_valid [2];
    bit [39:0]  out_addr [2];
    bit         out_err [2];
    pending_t   entry;

    hcycle++;
    hclk_reset = !por_n || !hrst_n;
    hold = hclk_reset || !mrst_n;
    ready = hdr_ready === 1'b1;

    // track reset arrival and release
    if (hclk_reset && !prev_hclk_reset)
      reset_arrived(1);
    if (!mrst_n && !prev_mrst)
      reset_arrived(0);
    if (hold) begin
      assert_age++;
      release_age = 0;
      had_reset = 1;
      ready_low_reported = 0;
      ready_rise = -1;
    end else begin
      assert_age = 0;
      release_age++;
    end
    if (ready && !prev_hold && release_age > 0 && ready_rise < 0)
      ready_rise = hcycle;
    prev_hclk_reset = hclk_reset;
    prev_mrst = !mrst_n;

    // check hdr_ready against the resets
    if (checks_on) begin
      if ($isunknown(hdr_ready))
        fail("hdr_ready unknown");
      if (hold && assert_age > 3 && ready)
        fail("hdr_ready high more than 3 hclk cycles into a reset");
      if (!hold && had_reset && release_age <= 2 && ready)
        fail($sformatf("hdr_ready high %0d hclk cycle(s) after the reset was released", release_age));
      if (!hold && release_age > 40 && !ready && !ready_low_reported) begin
        fail("hdr_ready low with no reset asserted");
        ready_low_reported = 1;
      end
    end
    prev_hold = hold;

    // take headers
    for (int lane = 0; lane < 2; lane++) begin
      if (drive_valid[lane] && ready && checks_on) begin
        entry.lane = lane;
        entry.addr = drive_addr[lane];
        entry.partial = drive_partial[lane];
        entry.outcome = model.classify(drive_addr[lane]);
        entry.tracked = drive_tracked[lane];
        entry.sweep = drive_sweep[lane];
        entry.tag = drive_tag[lane];
        entry.slot = hcycle + 6;
        entry.may_drop = hclk_reset;
        if (hold)
          entry.outcome.allow_error = 1;
        pending[lane].push_back(entry);
        if (entry.tag != 0) begin
          taken_at[entry.tag] = hcycle;
          taken_cycle[entry.tag] = mcycle;
        end
        taken_count++;
        drive_valid[lane] = 0;
      end
    end

    // check the answers
    out_valid[REQ] = hdr_req_out_valid;
    out_addr[REQ] = hdr_req_out_addr;
    out_err[REQ] = hdr_req_out_err;
    out_valid[RWD] = hdr_rwd_out_valid;
    out_addr[RWD] = hdr_rwd_out_addr;
    out_err[RWD] = hdr_rwd_out_err;
    if (checks_on)
      for (int lane = 0; lane < 2; lane++)
        collect(lane, out_valid[lane], out_addr[lane], out_err[lane]);

    // drive the next headers
    if (checks_on)
      generate_headers();
    hdr_req_valid <= drive_valid[REQ];
    hdr_req_addr <= drive_addr[REQ];
    hdr_rwd_valid <= drive_valid[RWD];
    hdr_rwd_addr <= drive_addr[RWD];
    hdr_rwd_partial <= drive_partial[RWD];
  end

  // Host accesses are applied just before the mclk edge of their acceptance,
  // so on one line they are ordered ahead of engine commands accepted there.
  always @(negedge mclk) begin
    host_access_t access;
    bit [17:0]    key;
    int           slot;
    mcycle++;
    slot = int'(mcycle % 64);
    while (host_ring[slot].size() != 0) begin
      access = host_ring[slot].pop_front();
      if (access.leave != mcycle)
        fail("host access queue out of order");
      if (!access.write)
        model.check_read(access.page, access.line, access.address, "Req");
      else
        model.host_write(access.page, access.line, access.address, access.partial);
      key = line_key(access.page, access.line);
      if (last_due.exists(key) && last_due[key] <= mcycle)
        last_due.delete(key);
      model.release_line(access.page, access.line);
      if (access.tag != 0) begin
        result_of[access.tag] = RESULT_ACCESS;
        answer_of[access.tag] = {access.address, 6'd0};
      end
    end
  end

endmodule
