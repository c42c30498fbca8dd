// Sorrento-CE testbench package
`timescale 1ns/100fs

package sce_tb_pkg;

  // register offsets
  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_CONFIG     = 12'h004;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h010;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam bit [11:0] REG_CMD        = 12'h020;
  localparam bit [11:0] REG_CMD_STATUS = 12'h024;
  localparam bit [11:0] REG_ARG0       = 12'h028;
  localparam bit [11:0] REG_ARG1       = 12'h02C;
  localparam bit [11:0] REG_RESP0      = 12'h030;
  localparam bit [11:0] REG_RESP1      = 12'h034;

  localparam bit [31:0] ID_VALUE = 32'h5C0E_0100;

  // command codes
  localparam int OP_WINDOW       = 1;
  localparam int OP_OPEN         = 2;
  localparam int OP_SOURCE       = 3;
  localparam int OP_START        = 4;
  localparam int OP_STATUS       = 5;
  localparam int OP_TABLE_READ   = 6;
  localparam int OP_TABLE_WRITE  = 7;
  localparam int OP_TRACKER_READ = 8;
  localparam int OP_REPAIRED     = 9;
  localparam int OP_RELEASE      = 10;
  localparam int OP_REREAD_LIMIT = 11;

  // job states
  localparam int ST_FREE    = 0;
  localparam int ST_LOADING = 1;
  localparam int ST_ACTIVE  = 2;
  localparam int ST_DONE    = 3;
  localparam int ST_ABORTED = 4;

  // interrupt bits
  localparam int IRQ_DONE     = 0;
  localparam int IRQ_ABORTED  = 4;
  localparam int IRQ_REREAD   = 8;
  localparam int IRQ_CMD_ERR  = 9;

  // protocol constants
  localparam int HOST_WINDOW_G = 32;
  localparam int ERROR_LIMIT   = 40;

  // Wait of a staged line after its destination became free, for the two oldest waiting
  // moves of a channel and for the others (Sorrento-CE interface, Throughput)
  localparam int CHAIN_WAIT_FIRST = 32;
  localparam int CHAIN_WAIT_REST  = 60;

  // run state shared by every bench component
  longint mcycle;
  int     error_count;
  bit     checks_on;
  bit     finished;

  // Print and count failed checks and go on: a simulator that stops at the
  // first $error would hide every later check.
  function automatic void fail(string msg);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at mclk cycle %0d: %s", mcycle, msg);
  endfunction

  // end the run with its verdict
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("bench: %0d error(s) at mclk cycle %0d", error_count, mcycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d check(s) failed", error_count);
    end
    $finish;
  endfunction

  // stop at once on a fault that blocks the run
  function automatic void fatal(string msg);
    fail(msg);
    finish_run();
  endfunction

  // Bench random numbers, one stream a component, so that a seed gives the
  // same run in every simulator whatever order processes wake in.
  localparam int STREAM_TEST    = 0;
  localparam int STREAM_HOST    = 1;
  localparam int STREAM_CHANNEL = 2;
  localparam int STREAM_STALLS  = 6;

  longint unsigned rng_state [7];

  function automatic void rng_seed(int unsigned seed);
    for (int k = 0; k < 7; k++) begin
      rng_state[k] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9) ^ (64'(k + 1) * 64'h94D0_49BB_1331_11EB);
      if (rng_state[k] == 0)
        rng_state[k] = 1;
    end
  endfunction

  function automatic int unsigned rng32_from(int stream);
    longint unsigned state;
    longint unsigned product;
    state = rng_state[stream];
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    rng_state[stream] = state;
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int unsigned rng32();
    return rng32_from(STREAM_TEST);
  endfunction

  function automatic int unsigned rng_below(int unsigned n);
    if (n == 0)
      return 0;
    return rng32() % n;
  endfunction

  function automatic bit rng_percent(int percent);
    return rng_below(100) < percent;
  endfunction

  function automatic int unsigned stream_below(int stream, int unsigned n);
    if (n == 0)
      return 0;
    return rng32_from(stream) % n;
  endfunction

  function automatic bit stream_percent(int stream, int percent);
    return stream_below(stream, 100) < percent;
  endfunction

  // line data patterns
  function automatic bit [31:0] mix32(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Word 0 carries the page and line, and a partial write never touches beat 0,
  // so every copy of a line can be traced back to its page.
  function automatic bit [511:0] line_pattern(bit [11:0] page, bit [5:0] line, int unsigned version);
    bit [511:0] data;
    bit [31:0]  head;
    head = {8'hC5, page, line, 6'd0};
    data[31:0]  = head;
    data[63:32] = version;
    for (int k = 2; k < 16; k++)
      data[k*32 +: 32] = mix32(head ^ (version * 32'h9E37_79B9) ^ (k * 32'h85EB_CA6B));
    return data;
  endfunction

  function automatic bit [511:0] filler_pattern(bit [33:0] address);
    bit [511:0] data;
    data[31:0] = {8'h3A, address[23:0]};
    for (int k = 1; k < 16; k++)
      data[k*32 +: 32] = mix32(address[31:0] ^ {address[33:32], 30'd0} ^ (k * 32'hC2B2_AE35));
    return data;
  endfunction

  function automatic bit decode_line(bit [255:0] beat0, output bit [11:0] page, output bit [5:0] line);
    page = beat0[23:12];
    line = beat0[11:6];
    return beat0[31:24] == 8'hC5;
  endfunction

  // memory image of every line, kept as the DDR controllers accept accesses
  bit [511:0] image [bit [33:0]];

  function automatic bit [511:0] mem_read(bit [33:0] address);
    if (image.exists(address))
      return image[address];
    return filler_pattern(address);
  endfunction

  function automatic void mem_write(bit [33:0] address, bit [511:0] data);
    image[address] = data;
  endfunction

  // page and line keys
  function automatic bit [11:0] page_id(int job, int kind, int slot);
    return {2'(job), 1'(kind), 9'(slot)};
  endfunction

  function automatic bit [17:0] line_key(bit [11:0] page, bit [5:0] line);
    return {page, line};
  endfunction

  function automatic string page_name(bit [11:0] page);
    return $sformatf("job %0d %s %0d", page[11:10], page[9] ? "occupant" : "subpage", page[8:0]);
  endfunction

  // engine activity seen at the channel ports
  bit [17:0]   recent_lines [$];
  bit [17:0]   recent_reads [$];
  int unsigned line_reads [bit [17:0]];
  longint      line_read_at [bit [17:0]];
  longint      line_written_at [bit [17:0]];
  longint      repeat_reads [4];

  // A line that a job moves once is read again only for a re-read.
  function automatic void note_engine_line(bit [511:0] data, bit read);
    bit [11:0] page;
    bit [5:0]  line;
    bit [17:0] key;
    if (!decode_line(data[255:0], page, line))
      return;
    key = line_key(page, line);
    recent_lines.push_back(key);
    if (recent_lines.size() > 64)
      void'(recent_lines.pop_front());
    if (read) begin
      recent_reads.push_back(key);
      if (recent_reads.size() > 64)
        void'(recent_reads.pop_front());
      line_read_at[key] = mcycle;
      if (line_reads.exists(key)) begin
        line_reads[key]++;
        repeat_reads[page[11:10]]++;
      end else begin
        line_reads[key] = 1;
      end
    end else begin
      line_written_at[key] = mcycle;
    end
  endfunction

  // engine writes held in a stalled channel port
  typedef struct {
    int        channel;
    bit [33:0] address;
    bit [11:0] page;
    bit [5:0]  line;
    longint    cycle;
  } port_stall_t;

  port_stall_t port_stalls [$];

  // frames whose writes every controller acknowledges after a latency of their own
  int ack_latency_of [bit [27:0]];

  // host accesses waiting for their acceptance cycle
  typedef struct {
    bit        write;
    bit        partial;
    bit [11:0] page;
    bit [5:0]  line;
    bit [33:0] address;
    longint    leave;
    int        tag;
  } host_access_t;

  host_access_t host_ring [64][$];

endpackage
