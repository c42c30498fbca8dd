// DDR channel controller model
`timescale 1ns/100fs

module ddr_channel_model #(
  parameter int CHANNEL = 0
) (
  input  logic         mclk,
  input  logic         por_n,
  input  logic         mrst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic         cmd_last,
  input  logic [33:0]  cmd_addr,
  input  logic [11:0]  cmd_tag,
  input  logic [255:0] wdata,
  output logic         rdata_valid,
  output logic         rdata_last,
  output logic [11:0]  rdata_tag,
  output logic [255:0] rdata,
  output logic         wack_valid,
  output logic [11:0]  wack_tag
);

  import sce_tb_pkg::*;
  import sce_ref_pkg::*;

  // settings, changed by the test
  int     read_latency;
  int     ack_latency;
  int     ready_percent;
  int     stall_length;
  int     stall_job;
  bit     stall_armed;
  bit     hold;
  bit     hold_next_read;
  bit     hold_next_ack;

  // Latency ranges, off at 0. Each read and acknowledge then draws its own latency up to
  // the maximum and returns when due, not in the order taken.
  int     read_latency_max;
  int     ack_latency_max;

  // check that an engine write lands only on a line that has been moved out
  bit     free_check;
  longint free_checks;

  // statistics
  longint reads;
  longint writes;
  longint write_cycles [$];
  bit     record_writes;

  // chain step check, set by the test
  bit     chain_check;
  longint chain_samples;
  longint chain_unjudged;
  int     chain_worst [2];

  typedef struct {
    longint     due;
    bit [11:0]  tag;
    bit [511:0] data;
  } read_return_t;

  typedef struct {
    longint    due;
    bit [11:0] tag;
  } write_ack_t;

  read_return_t read_queue [$];
  write_ack_t   ack_queue [$];
  read_return_t returning;

  // one read response and one write acknowledge kept back by the test
  read_return_t held_read;
  write_ack_t   held_ack;
  bit           read_held;
  bit           ack_held;
  bit           held_returned;

  // Follow each line from its read to its write, and each moved-out line to the write that
  // reuses its place. A move is one page's lines on this channel, in the order of their first
  // reads, which is the slice's order but where a host write held a move's reads back.
  typedef struct {
    bit [11:0] page;
    int        lines_left;
    longint    finished;
    longint    last_write;
  } chain_move_t;

  longint       staged_at [bit [17:0]];
  bit [33:0]    read_from [bit [17:0]];
  longint       freed_at [bit [33:0]];
  bit [17:0]    freed_line [bit [33:0]];
  chain_move_t  chain_moves [$];
  bit [11:0]    chain_pred [bit [11:0]];
  longint       half_cycle;
  longint       last_not_ready;
  bit           second_beat;
  bit           half_valid;
  bit [33:0]    half_addr;
  bit [11:0]    half_tag;
  bit [255:0]   half_data;
  int           stall_left;
  int           reset_age;
  bit           reset_seen;
  bit           ready_now;
  bit           trace;

  initial begin
    read_latency = 16;
    ack_latency = 16;
    ready_percent = 100;
    stall_length = 0;
    stall_job = -1;
    stall_armed = 0;
    hold = 0;
    read_latency_max = 0;
    ack_latency_max = 0;
    free_check = 0;
    free_checks = 0;
    hold_next_read = 0;
    hold_next_ack = 0;
    read_held = 0;
    ack_held = 0;
    held_returned = 0;
    reads = 0;
    writes = 0;
    record_writes = 0;
    chain_check = 0;
    chain_samples = 0;
    chain_unjudged = 0;
    chain_worst = '{0, 0};
    half_cycle = 0;
    last_not_ready = 0;
    second_beat = 0;
    half_valid = 0;
    half_addr = 0;
    half_tag = 0;
    half_data = 0;
    stall_left = 0;
    reset_age = 0;
    reset_seen = 0;
    ready_now = 0;
    trace = $test$plusargs("trace_channels");
    cmd_ready = 0;
    rdata_valid = 0;
    rdata_last = 0;
    rdata_tag = 0;
    rdata = 0;
    wack_valid = 0;
    wack_tag = 0;
  end

  // note the read of a line into staging
  function automatic void chain_read(bit [511:0] data, bit [33:0] address, longint now);
    bit [11:0] page;
    bit [5:0]  line;
    bit [17:0] key;
    bit        known;
    if (!decode_line(data[255:0], page, line))
      return;
    key = line_key(page, line);
    staged_at[key] = now + longint'(read_latency) + 3;
    read_from[key] = address;
    known = 0;
    foreach (chain_moves[m])
      if (chain_moves[m].page == page && chain_moves[m].lines_left > 0)
        known = 1;
    if (!known)
      chain_moves.push_back('{page, 16, -1, now});
  endfunction

  // Count the moves older than a page that still had lines to write at a cycle. A move
  // with every line written leaves the slice's list a few cycles later.
  function automatic int chain_rank(bit [11:0] page, longint cycle);
    int rank;
    rank = 0;
    foreach (chain_moves[m]) begin
      if (chain_moves[m].page == page && chain_moves[m].lines_left > 0)
        return rank;
      if (chain_moves[m].finished < 0 || chain_moves[m].finished + 6 > cycle)
        rank++;
    end
    return rank;
  endfunction

  // Tell whether a host write reached a page or one of its predecessors on this channel (the
  // moves whose lines last held the page's destinations), while those moves are still in the list.
  function automatic bit chain_written(bit [11:0] page);
    bit [17:0] key;
    bit [11:0] p;
    bit        present;
    p = page;
    for (int depth = 0; depth < 64; depth++) begin
      for (int l = 0; l < 64; l++) begin
        key = line_key(p, 6'(l));
        if (model.version.exists(key) && model.version[key] != 0)
          return 1;
      end
      if (!chain_pred.exists(p) || chain_pred[p] == page)
        return 0;
      p = chain_pred[p];
      present = 0;
      foreach (chain_moves[m])
        if (chain_moves[m].page == p)
          present = 1;
      if (!present)
        return 0;
    end
    return 0;
  endfunction

  // Tell whether a move still had lines to write at a cycle.
  function automatic bit chain_busy(bit [11:0] page, longint cycle);
    foreach (chain_moves[m])
      if (chain_moves[m].page == page && (chain_moves[m].finished < 0 || chain_moves[m].finished + 6 > cycle))
        return 1;
    return 0;
  endfunction

  // Tell whether the page's line can wait behind a host write at a cycle. A host write holds back
  // the claims of the move it reaches while its mark is young, the late lines of that move free
  // the next move's destinations late, and so the delay passes down the chain. The slice writes
  // the oldest move's free lines first, so late lines of an older move that still has lines to
  // write take the slice ahead of the page's line. The older moves are the ones ahead of the page
  // in the list and its predecessors. The list has the moves in the order of their first reads
  // on the channel, not in the tracker bank's allocation order, which the channel does not show:
  // a move that a host write held back can be read after a younger one, and is then found only
  // where it is one of the page's predecessors.
  function automatic bit behind_host_write(bit [11:0] page, longint cycle);
    bit [11:0] p;
    p = page;
    for (int depth = 0; depth < 64 && chain_pred.exists(p) && chain_pred[p] != page; depth++) begin
      p = chain_pred[p];
      if (!chain_busy(p, cycle))
        break;
      if (chain_written(p))
        return 1;
    end
    foreach (chain_moves[m]) begin
      if (chain_moves[m].page == page && chain_moves[m].lines_left > 0)
        return 0;
      if ((chain_moves[m].finished < 0 || chain_moves[m].finished + 6 > cycle)
          && chain_written(chain_moves[m].page))
        return 1;
    end
    return 0;
  endfunction

  // Check the wait of a staged line for its destination, from the end of the 37-cycle wait
  // behind the write that moved the old content out to the first beat of its own write.
  function automatic void chain_write(bit [511:0] data, bit [33:0] address, longint now);
    bit [11:0] page;
    bit [5:0]  line;
    bit [17:0] key;
    bit [17:0] prior;
    longint    free_cycle;
    longint    wait_cycles;
    int        rank;
    int        bound;
    if (!decode_line(data[255:0], page, line))
      return;
    key = line_key(page, line);

    // the move whose line last held the destination is the page's predecessor
    if (freed_line.exists(address) && freed_line[address][17:6] != page)
      chain_pred[page] = freed_line[address][17:6];

    // the write frees the line's old place 2 + 35 cycles after its acceptance
    if (read_from.exists(key)) begin
      freed_at[read_from[key]] = now + 37;
      freed_line[read_from[key]] = key;
    end

    if (chain_check && freed_at.exists(address) && staged_at.exists(key) && staged_at[key] <= freed_at[address]) begin
      free_cycle = freed_at[address];
      prior = freed_line[address];
      // leave out lines that a host write touched or the engine read twice, and stalls
      if (model.version.exists(key) && model.version[key] == 0 && model.version.exists(prior)
          && model.version[prior] == 0 && line_reads[key] == 1 && line_reads[prior] == 1
          && last_not_ready < free_cycle) begin
        wait_cycles = half_cycle - free_cycle;
        rank = chain_rank(page, free_cycle);
        if (behind_host_write(page, free_cycle)) begin
          // the bounds do not hold behind a host write: the wait is counted, not judged
          chain_unjudged++;
        end else begin
          bound = (rank < 2) ? CHAIN_WAIT_FIRST : CHAIN_WAIT_REST;
          chain_samples++;
          if (wait_cycles > chain_worst[bound == CHAIN_WAIT_FIRST ? 0 : 1])
            chain_worst[bound == CHAIN_WAIT_FIRST ? 0 : 1] = int'(wait_cycles);
          if (wait_cycles > bound)
            fail($sformatf("channel %0d: %s line %0d waited %0d cycles after its destination %h became free, over %0d with %0d older moves waiting",
                           CHANNEL, page_name(page), line, wait_cycles, address, bound, rank));
        end
      end
    end
    if (freed_at.exists(address)) begin
      freed_at.delete(address);
      freed_line.delete(address);
    end

    // retire the move's line, and forget moves long finished
    foreach (chain_moves[m])
      if (chain_moves[m].page == page && chain_moves[m].lines_left > 0) begin
        chain_moves[m].lines_left--;
        chain_moves[m].last_write = now;
        if (chain_moves[m].lines_left == 0)
          chain_moves[m].finished = now;
        break;
      end
    while (chain_moves.size() != 0 && ((chain_moves[0].finished >= 0 && chain_moves[0].finished + 200 < now)
                                       || chain_moves[0].last_write + 20000 < now))
      void'(chain_moves.pop_front());
  endfunction

  // Check the first beat of an engine write against rule 4 of the move protocol. When the
  // line at the address holds the current data of another page, the move that emptied it
  // must have had its own write of that line accepted at least 37 cycles earlier. A stale
  // copy is left alone, because the host no longer reads it.
  function automatic void check_free_line(bit [33:0] address, bit [255:0] beat0, longint now);
    bit [511:0] old;
    bit [11:0]  page;
    bit [5:0]   line;
    bit [11:0]  old_page;
    bit [5:0]   old_line;
    bit [17:0]  old_key;
    if (!decode_line(beat0, page, line))
      return;
    old = mem_read(address);
    if (!decode_line(old[255:0], old_page, old_line) || old_page == page)
      return;
    old_key = line_key(old_page, old_line);
    if (!model.logical.exists(old_key) || model.logical[old_key] != old)
      return;
    free_checks++;
    if (!freed_at.exists(address) || freed_line[address] != old_key)
      fail($sformatf("channel %0d: %s line %0d written to frame %h over %s line %0d, which no move has copied out, against rule 4 of the move protocol",
                     CHANNEL, page_name(page), line, address[33:6], page_name(old_page), old_line));
    else if (now < freed_at[address])
      fail($sformatf("channel %0d: %s line %0d written to frame %h %0d cycles after the port accepted the copy of %s line %0d, under the 37 of rule 4 of the move protocol",
                     CHANNEL, page_name(page), line, address[33:6], now - freed_at[address] + 37, page_name(old_page),
                     old_line));
  endfunction

  // draw one latency from a range
  function automatic longint draw_latency(int low, int high);
    if (high <= low)
      return longint'(low);
    return longint'(low) + longint'(stream_below(STREAM_CHANNEL + CHANNEL, high - low + 1));
  endfunction

  // Pick the entry due first. Without a range the oldest one is due first.
  function automatic int next_read(longint now);
    int pick;
    pick = -1;
    if (read_latency_max <= read_latency)
      return (read_queue.size() != 0 && read_queue[0].due <= now) ? 0 : -1;
    foreach (read_queue[k])
      if (read_queue[k].due <= now && (pick < 0 || read_queue[k].due < read_queue[pick].due))
        pick = k;
    return pick;
  endfunction

  function automatic int next_ack(longint now);
    int pick;
    pick = -1;
    if (ack_latency_max <= ack_latency)
      return (ack_queue.size() != 0 && ack_queue[0].due <= now) ? 0 : -1;
    foreach (ack_queue[k])
      if (ack_queue[k].due <= now && (pick < 0 || ack_queue[k].due < ack_queue[pick].due))
        pick = k;
    return pick;
  endfunction

  // return the held responses now, behind those already queued
  function automatic void return_held_read(longint now);
    if (!read_held)
      return;
    held_read.due = now;
    read_queue.push_back(held_read);
    read_held = 0;
    held_returned = 1;
    if (trace)
      $display("[mclk %0d] channel %0d returns the held read tag %h", now, CHANNEL, held_read.tag);
  endfunction

  function automatic void return_held_ack(longint now);
    if (!ack_held)
      return;
    held_ack.due = now;
    ack_queue.push_back(held_ack);
    ack_held = 0;
    if (trace)
      $display("[mclk %0d] channel %0d returns the held acknowledge tag %h", now, CHANNEL, held_ack.tag);
  endfunction

  // accept one command beat
  function automatic void accept_beat(longint now);
    bit [27:0]  frame;
    bit [511:0] data;
    bit [11:0]  page;
    bit [5:0]   line;
    port_stall_t stall;

    frame = cmd_addr[33:6];
    if (trace)
      $display("[mclk %0d] channel %0d %s %h tag %h", now, CHANNEL, cmd_write ? (cmd_last ? "write1" : "write0") : "read",
               cmd_addr, cmd_tag);
    if (cmd_addr[3:2] != 2'(CHANNEL))
      fail($sformatf("channel %0d got line %h of another channel", CHANNEL, cmd_addr));
    if (!model.engine_frame_ok(frame))
      fail($sformatf("channel %0d: engine %s of frame %h, which no running job owns",
                     CHANNEL, cmd_write ? "write" : "read", frame));

    if (!cmd_write) begin
      if (cmd_last !== 1'b1)
        fail($sformatf("channel %0d: read without last", CHANNEL));
      if (half_valid && !reset_seen)
        fail($sformatf("channel %0d: read between the beats of a write", CHANNEL));
      half_valid = 0;
      data = mem_read(cmd_addr);

      // A later read with the held read's tracker and line gets the held response first, and
      // one with the held write's tracker sends the held acknowledge. The matches leave out
      // the epoch bit, so they hold whatever epoch the slice has reached.
      if (ack_held && cmd_tag[9:4] == held_ack.tag[9:4])
        return_held_ack(now);
      if (hold_next_read) begin
        hold_next_read = 0;
        read_held = 1;
        held_read = '{now, cmd_tag, data};
      end else begin
        if (read_held && cmd_tag[9:0] == held_read.tag[9:0])
          return_held_read(now);
        read_queue.push_back('{now + draw_latency(read_latency, read_latency_max), cmd_tag, data});
      end
      reads++;
      note_engine_line(data, 1);
      chain_read(data, cmd_addr, now);
    end else if (cmd_last !== 1'b1) begin
      if (half_valid && !reset_seen)
        fail($sformatf("channel %0d: write beat 0 repeated", CHANNEL));
      half_valid = 1;
      half_cycle = now;
      half_addr = cmd_addr;
      half_tag = cmd_tag;
      half_data = wdata;
      if (free_check)
        check_free_line(cmd_addr, wdata, now);
      if (stall_armed && decode_line(wdata, page, line) && (stall_job < 0 || int'(page[11:10]) == stall_job)) begin
        stall_armed = 0;
        stall_left = stall_length;
        stall.channel = CHANNEL;
        stall.address = cmd_addr;
        stall.page = page;
        stall.line = line;
        stall.cycle = now;
        port_stalls.push_back(stall);
      end
    end else begin
      if (!half_valid)
        fail($sformatf("channel %0d: write beat 1 without beat 0", CHANNEL));
      else if (half_addr != cmd_addr || half_tag != cmd_tag)
        fail($sformatf("channel %0d: write beats disagree (%h/%h, %h/%h)", CHANNEL,
                       half_addr, half_tag, cmd_addr, cmd_tag));
      else begin
        data = {wdata, half_data};
        if (held_returned && data == held_read.data)
          fail($sformatf("channel %0d: write of %h carries the response to a read issued before the mclk resets, which the slice must drop",
                         CHANNEL, cmd_addr));
        mem_write(cmd_addr, data);
        if (hold_next_ack) begin
          hold_next_ack = 0;
          ack_held = 1;
          held_ack = '{now, cmd_tag};
        end else begin
          if (ack_latency_of.exists(frame))
            ack_queue.push_back('{now + longint'(ack_latency_of[frame]), cmd_tag});
          else
            ack_queue.push_back('{now + draw_latency(ack_latency, ack_latency_max), cmd_tag});
        end
        writes++;
        if (record_writes)
          write_cycles.push_back(now);
        note_engine_line(data, 0);
        chain_write(data, cmd_addr, now);
      end
      half_valid = 0;
    end
    if (reset_age == 0)
      reset_seen = 0;
  endfunction

  always @(posedge mclk) begin
    longint now;
    bit     in_reset;
    bit     finishing;
    int     pick;
    now = mcycle;
    in_reset = !por_n || !mrst_n;
    reset_age = in_reset ? reset_age + 1 : 0;
    if (in_reset)
      reset_seen = 1;


    // sample the command port
    if (checks_on && $isunknown(cmd_valid))
      fail($sformatf("channel %0d: cmd_valid unknown", CHANNEL));
    // A write whose first beat was taken may finish during a reset, so the
    // controller is never left with half a line; nothing else may start.
    if (cmd_valid === 1'b1) begin
      finishing = half_valid && cmd_write === 1'b1 && cmd_last === 1'b1 && cmd_addr == half_addr;
      if (reset_age > 6 && !finishing)
        fail($sformatf("channel %0d: %s more than 3 hclk cycles into an mclk reset", CHANNEL,
                       cmd_write === 1'b1 ? "write" : "read"));
      else if (checks_on && $isunknown({cmd_write, cmd_last, cmd_addr, cmd_tag}))
        fail($sformatf("channel %0d: command fields unknown", CHANNEL));
      else if (ready_now && checks_on)
        accept_beat(now);
    end

    // drive ready for the next cycle
    if (stall_left > 0) begin
      stall_left--;
      ready_now = 0;
    end else if (!checks_on) begin
      ready_now = 0;
    end else if (hold && !half_valid) begin
      ready_now = 0;
    end else begin
      ready_now = ready_percent >= 100 ? 1'b1 : stream_percent(STREAM_CHANNEL + CHANNEL, ready_percent);
    end
    cmd_ready <= ready_now;
    if (!ready_now)
      last_not_ready = now + 1;

    // return read data, two beats a line
    if (second_beat) begin
      rdata_valid <= 1;
      rdata_last <= 1;
      rdata_tag <= returning.tag;
      rdata <= returning.data[511:256];
      second_beat = 0;
    end else if (next_read(now) >= 0) begin
      pick = next_read(now);
      returning = read_queue[pick];
      read_queue.delete(pick);
      rdata_valid <= 1;
      rdata_last <= 0;
      rdata_tag <= returning.tag;
      rdata <= returning.data[255:0];
      second_beat = 1;
    end else begin
      rdata_valid <= 0;
      rdata_last <= 0;
    end

    // return write acknowledges
    pick = next_ack(now);
    if (pick >= 0) begin
      wack_valid <= 1;
      wack_tag <= ack_queue[pick].tag;
      ack_queue.delete(pick);
    end else begin
      wack_valid <= 0;
    end
  end

  // report outstanding work
  function automatic bit idle();
    return read_queue.size() == 0 && ack_queue.size() == 0 && !second_beat;
  endfunction

endmodule
