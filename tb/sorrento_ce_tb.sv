// Sorrento-CE top-level testbench
`timescale 1ns/100fs

module sorrento_ce_tb;

  import sce_tb_pkg::*;
  import sce_ref_pkg::*;

  // Clocks start at 0 with no event at time 0, so a four-state simulator
  // does not see an edge that a two-state one misses.
  logic        mclk = 1'b0;
  logic        hclk = 1'b0;
  logic        fclk = 1'b0;
  logic        tclk = 1'b0;

  // resets and test pins
  logic        por_n;
  logic        mrst_n;
  logic        hrst_n;
  logic        frst_n;
  logic        test_mode;
  logic        scan_en;
  logic        test_trig_a;
  logic        test_trig_b;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // channel ports
  wire         cmd_valid [4];
  wire         cmd_ready [4];
  wire         cmd_write [4];
  wire         cmd_last [4];
  wire [33:0]  cmd_addr [4];
  wire [11:0]  cmd_tag [4];
  wire [255:0] wdata [4];
  wire         rdata_valid [4];
  wire         rdata_last [4];
  wire [11:0]  rdata_tag [4];
  wire [255:0] rdata [4];
  wire         wack_valid [4];
  wire [11:0]  wack_tag [4];

  // header ports
  wire         hdr_ready;
  wire         hdr_req_valid;
  wire [39:0]  hdr_req_addr;
  wire         hdr_req_out_valid;
  wire [39:0]  hdr_req_out_addr;
  wire         hdr_req_out_err;
  wire         hdr_rwd_valid;
  wire [39:0]  hdr_rwd_addr;
  wire         hdr_rwd_partial;
  wire         hdr_rwd_out_valid;
  wire [39:0]  hdr_rwd_out_addr;
  wire         hdr_rwd_out_err;

  // AHB-Lite ports
  wire         ahb_hsel;
  wire [9:0]   ahb_haddr;
  wire [1:0]   ahb_htrans;
  wire         ahb_hwrite;
  wire [31:0]  ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         ahb_irq;

  // one slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  sorrento_ce dut (
    .mclk              (mclk),
    .hclk              (hclk),
    .fclk              (fclk),
    .tclk              (tclk),
    .por_n             (por_n),
    .mrst_n            (mrst_n),
    .hrst_n            (hrst_n),
    .frst_n            (frst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .test_trig_a       (test_trig_a),
    .test_trig_b       (test_trig_b),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .ch0_cmd_valid     (cmd_valid[0]),
    .ch0_cmd_ready     (cmd_ready[0]),
    .ch0_cmd_write     (cmd_write[0]),
    .ch0_cmd_last      (cmd_last[0]),
    .ch0_cmd_addr      (cmd_addr[0]),
    .ch0_cmd_tag       (cmd_tag[0]),
    .ch0_wdata         (wdata[0]),
    .ch0_rdata_valid   (rdata_valid[0]),
    .ch0_rdata_last    (rdata_last[0]),
    .ch0_rdata_tag     (rdata_tag[0]),
    .ch0_rdata         (rdata[0]),
    .ch0_wack_valid    (wack_valid[0]),
    .ch0_wack_tag      (wack_tag[0]),
    .ch1_cmd_valid     (cmd_valid[1]),
    .ch1_cmd_ready     (cmd_ready[1]),
    .ch1_cmd_write     (cmd_write[1]),
    .ch1_cmd_last      (cmd_last[1]),
    .ch1_cmd_addr      (cmd_addr[1]),
    .ch1_cmd_tag       (cmd_tag[1]),
    .ch1_wdata         (wdata[1]),
    .ch1_rdata_valid   (rdata_valid[1]),
    .ch1_rdata_last    (rdata_last[1]),
    .ch1_rdata_tag     (rdata_tag[1]),
    .ch1_rdata         (rdata[1]),
    .ch1_wack_valid    (wack_valid[1]),
    .ch1_wack_tag      (wack_tag[1]),
    .ch2_cmd_valid     (cmd_valid[2]),
    .ch2_cmd_ready     (cmd_ready[2]),
    .ch2_cmd_write     (cmd_write[2]),
    .ch2_cmd_last      (cmd_last[2]),
    .ch2_cmd_addr      (cmd_addr[2]),
    .ch2_cmd_tag       (cmd_tag[2]),
    .ch2_wdata         (wdata[2]),
    .ch2_rdata_valid   (rdata_valid[2]),
    .ch2_rdata_last    (rdata_last[2]),
    .ch2_rdata_tag     (rdata_tag[2]),
    .ch2_rdata         (rdata[2]),
    .ch2_wack_valid    (wack_valid[2]),
    .ch2_wack_tag      (wack_tag[2]),
    .ch3_cmd_valid     (cmd_valid[3]),
    .ch3_cmd_ready     (cmd_ready[3]),
    .ch3_cmd_write     (cmd_write[3]),
    .ch3_cmd_last      (cmd_last[3]),
    .ch3_cmd_addr      (cmd_addr[3]),
    .ch3_cmd_tag       (cmd_tag[3]),
    .ch3_wdata         (wdata[3]),
    .ch3_rdata_valid   (rdata_valid[3]),
    .ch3_rdata_last    (rdata_last[3]),
    .ch3_rdata_tag     (rdata_tag[3]),
    .ch3_rdata         (rdata[3]),
    .ch3_wack_valid    (wack_valid[3]),
    .ch3_wack_tag      (wack_tag[3]),
    .hdr_ready         (hdr_ready),
    .hdr_req_valid     (hdr_req_valid),
    .hdr_req_addr      (hdr_req_addr),
    .hdr_req_out_valid (hdr_req_out_valid),
    .hdr_req_out_addr  (hdr_req_out_addr),
    .hdr_req_out_err   (hdr_req_out_err),
    .hdr_rwd_valid     (hdr_rwd_valid),
    .hdr_rwd_addr      (hdr_rwd_addr),
    .hdr_rwd_partial   (hdr_rwd_partial),
    .hdr_rwd_out_valid (hdr_rwd_out_valid),
    .hdr_rwd_out_addr  (hdr_rwd_out_addr),
    .hdr_rwd_out_err   (hdr_rwd_out_err),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_irq           (ahb_irq)
  );

  // channel controllers
  ddr_channel_model #(.CHANNEL(0)) u_channel0 (
    .mclk (mclk), .por_n (por_n), .mrst_n (mrst_n),
    .cmd_valid (cmd_valid[0]), .cmd_ready (cmd_ready[0]), .cmd_write (cmd_write[0]), .cmd_last (cmd_last[0]),
    .cmd_addr (cmd_addr[0]), .cmd_tag (cmd_tag[0]), .wdata (wdata[0]),
    .rdata_valid (rdata_valid[0]), .rdata_last (rdata_last[0]), .rdata_tag (rdata_tag[0]), .rdata (rdata[0]),
    .wack_valid (wack_valid[0]), .wack_tag (wack_tag[0])
  );

  ddr_channel_model #(.CHANNEL(1)) u_channel1 (
    .mclk (mclk), .por_n (por_n), .mrst_n (mrst_n),
    .cmd_valid (cmd_valid[1]), .cmd_ready (cmd_ready[1]), .cmd_write (cmd_write[1]), .cmd_last (cmd_last[1]),
    .cmd_addr (cmd_addr[1]), .cmd_tag (cmd_tag[1]), .wdata (wdata[1]),
    .rdata_valid (rdata_valid[1]), .rdata_last (rdata_last[1]), .rdata_tag (rdata_tag[1]), .rdata (rdata[1]),
    .wack_valid (wack_valid[1]), .wack_tag (wack_tag[1])
  );

  ddr_channel_model #(.CHANNEL(2)) u_channel2 (
    .mclk (mclk), .por_n (por_n), .mrst_n (mrst_n),
    .cmd_valid (cmd_valid[2]), .cmd_ready (cmd_ready[2]), .cmd_write (cmd_write[2]), .cmd_last (cmd_last[2]),
    .cmd_addr (cmd_addr[2]), .cmd_tag (cmd_tag[2]), .wdata (wdata[2]),
    .rdata_valid (rdata_valid[2]), .rdata_last (rdata_last[2]), .rdata_tag (rdata_tag[2]), .rdata (rdata[2]),
    .wack_valid (wack_valid[2]), .wack_tag (wack_tag[2])
  );

  ddr_channel_model #(.CHANNEL(3)) u_channel3 (
    .mclk (mclk), .por_n (por_n), .mrst_n (mrst_n),
    .cmd_valid (cmd_valid[3]), .cmd_ready (cmd_ready[3]), .cmd_write (cmd_write[3]), .cmd_last (cmd_last[3]),
    .cmd_addr (cmd_addr[3]), .cmd_tag (cmd_tag[3]), .wdata (wdata[3]),
    .rdata_valid (rdata_valid[3]), .rdata_last (rdata_last[3]), .rdata_tag (rdata_tag[3]), .rdata (rdata[3]),
    .wack_valid (wack_valid[3]), .wack_tag (wack_tag[3])
  );

  // host side
  header_driver u_header (
    .mclk (mclk), .hclk (hclk), .por_n (por_n), .mrst_n (mrst_n), .hrst_n (hrst_n),
    .hdr_ready (hdr_ready),
    .hdr_req_valid (hdr_req_valid), .hdr_req_addr (hdr_req_addr),
    .hdr_req_out_valid (hdr_req_out_valid), .hdr_req_out_addr (hdr_req_out_addr), .hdr_req_out_err (hdr_req_out_err),
    .hdr_rwd_valid (hdr_rwd_valid), .hdr_rwd_addr (hdr_rwd_addr), .hdr_rwd_partial (hdr_rwd_partial),
    .hdr_rwd_out_valid (hdr_rwd_out_valid), .hdr_rwd_out_addr (hdr_rwd_out_addr), .hdr_rwd_out_err (hdr_rwd_out_err)
  );

  // firmware bus
  ahb_driver u_ahb (
    .fclk (fclk),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
    .ahb_hwdata (ahb_hwdata), .ahb_hready (ahb_hready), .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp), .ahb_hrdata (ahb_hrdata)
  );

  localparam int RWD = 1;
  localparam int REQ = 0;

  // read latency and steady rate of the interface's full-rate bound
  localparam int  RATE_LATENCY = 420;
  localparam real RATE_BOUND = 65.0;

  // Each job keeps a count of its own, so a count that goes wrong for one job alone is
  // seen only on that job. The rate run uses the last job.
  localparam int RATE_JOB = 3;

  // end value of a job's re-read count
  localparam int REREAD_END = 65535;

  // Acknowledge latency of the writes of the last fill of each cycle in the cycles run,
  // above the others' range of 1 to 267 cycles
  localparam int SLOW_ACK_LATENCY = 600;

  // short flood on each of the other jobs, and the size of their jobs
  localparam int SHORT_REREADS = 200;
  localparam int SHORT_OUTSIDE = 16;

  int     none [$];
  real    mclk_half;
  bit     tclk_run;
  int     ntrk;
  bit     stall_loop_on;
  bit     stall_loop_pause;
  bit     irq_high;
  longint irq_rise;
  bit     reread_irq_seen;
  bit     dirty_picked [bit [17:0]];

  // mclk and hclk share rising edges
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.714;
    mclk_half = period / 2.0;
    forever begin
      #(mclk_half);
      mclk = 1;
      hclk = ~hclk;
      #(mclk_half);
      mclk = 0;
    end
  end

  // An fclk phase of a whole number of ps plus half a step never meets an
  // mclk edge, so no simulator has to order the two domains within one step.
  initial begin
    #0.9115;
    forever #1.25 fclk = ~fclk;
  end

  initial begin
    tclk_run = 0;
    #0.1235;
    forever begin
      #5;
      tclk = tclk_run ? ~tclk : 1'b0;
    end
  end

  // time the interrupt edge for cycle counts
  always @(posedge fclk) begin
    if (ahb_irq === 1'b1 && !irq_high)
      irq_rise = mcycle;
    irq_high = ahb_irq === 1'b1;
    if (checks_on && $isunknown(ahb_irq))
      fail("ahb_irq unknown");
    if (error_count > ERROR_LIMIT)
      finish_run();
  end

  // print progress
  function automatic void note(string text);
    $display("[mclk %0d] %s", mcycle, text);
  endfunction

  function automatic string op_name(int op);
    case (op)
      OP_WINDOW:       return "WINDOW";
      OP_OPEN:         return "OPEN";
      OP_SOURCE:       return "SOURCE";
      OP_START:        return "START";
      OP_STATUS:       return "STATUS";
      OP_TABLE_READ:   return "TABLE_READ";
      OP_TABLE_WRITE:  return "TABLE_WRITE";
      OP_TRACKER_READ: return "TRACKER_READ";
      OP_REPAIRED:     return "REPAIRED";
      OP_RELEASE:      return "RELEASE";
      OP_REREAD_LIMIT: return "REREAD_LIMIT";
      default:         return $sformatf("op %0d", op);
    endcase
  endfunction

  // Arming the watchdog again replaces the earlier limit, so that the parts of one run keep
  // their own limits.
  process watchdog;

  task automatic arm_watchdog(real limit_us);
    if (watchdog != null)
      watchdog.kill();
    fork
      begin
        watchdog = process::self();
        #(limit_us * 1000.0);
        fatal($sformatf("watchdog: run still going after %0.1f us", limit_us));
      end
    join_none
    #0;
  endtask

  // set every channel
  function automatic void set_channels(int read_latency, int ack_latency, int ready_percent);
    u_channel0.read_latency = read_latency;
    u_channel1.read_latency = read_latency;
    u_channel2.read_latency = read_latency;
    u_channel3.read_latency = read_latency;
    u_channel0.ack_latency = ack_latency;
    u_channel1.ack_latency = ack_latency;
    u_channel2.ack_latency = ack_latency;
    u_channel3.ack_latency = ack_latency;
    u_channel0.ready_percent = ready_percent;
    u_channel1.ready_percent = ready_percent;
    u_channel2.ready_percent = ready_percent;
    u_channel3.ready_percent = ready_percent;
  endfunction

  // draw each read and acknowledge latency of every channel from a range
  function automatic void set_latency_ranges(int read_max, int ack_max);
    u_channel0.read_latency_max = read_max;
    u_channel1.read_latency_max = read_max;
    u_channel2.read_latency_max = read_max;
    u_channel3.read_latency_max = read_max;
    u_channel0.ack_latency_max = ack_max;
    u_channel1.ack_latency_max = ack_max;
    u_channel2.ack_latency_max = ack_max;
    u_channel3.ack_latency_max = ack_max;
  endfunction

  // check every engine write against the line it overwrites
  function automatic void free_line_checks(bit on);
    u_channel0.free_check = on;
    u_channel1.free_check = on;
    u_channel2.free_check = on;
    u_channel3.free_check = on;
  endfunction

  function automatic longint free_lines_checked();
    return u_channel0.free_checks + u_channel1.free_checks + u_channel2.free_checks + u_channel3.free_checks;
  endfunction

  // Acknowledge late the writes of the last fill of each cycle of a job. That move empties
  // the slot where the next cycle's page is parked, which is emptied again when that cycle
  // is closed. The first slot of a cycle is its lowest, and its occupant's home is the slot
  // left open.
  function automatic void slow_last_fills(int j, int latency);
    sce_job job;
    bit     seen [512];
    int     open_slot;
    int     slot;
    job = model.jobs[j];
    for (int s = 0; s < 512; s++)
      seen[s] = 0;
    for (int s = 0; s < 512; s++) begin
      if (seen[s] || job.slot_content[s] == s)
        continue;
      slot = s;
      while (slot >= 0 && !seen[slot]) begin
        seen[slot] = 1;
        slot = job.slot_content[slot];
      end
      if (slot != s)
        continue;
      open_slot = job.slot_content[s];
      ack_latency_of[job.target + 28'(job.slot_content[open_slot])] = latency;
    end
  endfunction

  // check the chain step on every channel
  function automatic void chain_checks(bit on);
    u_channel0.chain_check = on;
    u_channel1.chain_check = on;
    u_channel2.chain_check = on;
    u_channel3.chain_check = on;
  endfunction

  function automatic void report_chain_steps();
    note($sformatf("chain step: %0d waits checked (%0d behind a host write not judged), longest %0d, %0d, %0d and %0d cycles for the two oldest moves, %0d, %0d, %0d and %0d for the others",
                   u_channel0.chain_samples + u_channel1.chain_samples + u_channel2.chain_samples + u_channel3.chain_samples,
                   u_channel0.chain_unjudged + u_channel1.chain_unjudged + u_channel2.chain_unjudged + u_channel3.chain_unjudged,
                   u_channel0.chain_worst[0], u_channel1.chain_worst[0], u_channel2.chain_worst[0], u_channel3.chain_worst[0],
                   u_channel0.chain_worst[1], u_channel1.chain_worst[1], u_channel2.chain_worst[1], u_channel3.chain_worst[1]));
    if (u_channel0.chain_samples == 0 || u_channel1.chain_samples == 0 || u_channel2.chain_samples == 0 ||
        u_channel3.chain_samples == 0)
      fail("no chain step was checked on some channel");
  endfunction

  function automatic longint engine_writes();
    return u_channel0.writes + u_channel1.writes + u_channel2.writes + u_channel3.writes;
  endfunction

  // hold the next write of a job in one channel port
  function automatic void arm_stall(int channel, int length, int job);
    case (channel)
      0: begin
        u_channel0.stall_length = length;
        u_channel0.stall_job = job;
        u_channel0.stall_armed = 1;
      end
      1: begin
        u_channel1.stall_length = length;
        u_channel1.stall_job = job;
        u_channel1.stall_armed = 1;
      end
      2: begin
        u_channel2.stall_length = length;
        u_channel2.stall_job = job;
        u_channel2.stall_armed = 1;
      end
      default: begin
        u_channel3.stall_length = length;
        u_channel3.stall_job = job;
        u_channel3.stall_armed = 1;
      end
    endcase
  endfunction

  function automatic bit stalls_busy();
    return u_channel0.stall_armed || u_channel1.stall_armed || u_channel2.stall_armed || u_channel3.stall_armed ||
           u_channel0.stall_left != 0 || u_channel1.stall_left != 0 || u_channel2.stall_left != 0 ||
           u_channel3.stall_left != 0;
  endfunction

  function automatic void disarm_stalls();
    u_channel0.stall_armed = 0;
    u_channel1.stall_armed = 0;
    u_channel2.stall_armed = 0;
    u_channel3.stall_armed = 0;
  endfunction

  // hold every port, apart from the second beat of a write
  function automatic void hold_ports(bit on);
    u_channel0.hold = on;
    u_channel1.hold = on;
    u_channel2.hold = on;
    u_channel3.hold = on;
  endfunction

  // set the host traffic
  function automatic void traffic(int req, int rwd, int partial, int outside, int focus, int write_focus, int pair,
                                  bit [3:0] mask);
    u_header.req_percent = req;
    u_header.rwd_percent = rwd;
    u_header.partial_percent = partial;
    u_header.outside_percent = outside;
    u_header.focus_percent = focus;
    u_header.write_focus_percent = write_focus;
    u_header.pair_percent = pair;
    u_header.job_mask = mask;
    u_header.enabled = !$test$plusargs("host_off");
  endfunction

  // firmware commands
  task automatic command_ok(int op, int job, bit [31:0] arg0, bit [31:0] arg1,
                            output bit [31:0] resp0, output bit [31:0] resp1);
    bit err;
    u_ahb.command(op, job, arg0, arg1, err, resp0, resp1);
    if (err)
      fail($sformatf("%s on job %0d ended with an error", op_name(op), job));
  endtask

  task automatic command_refused(int op, int job, bit [31:0] arg0, bit [31:0] arg1, string state);
    bit        err;
    bit [31:0] resp0;
    bit [31:0] resp1;
    u_ahb.command(op, job, arg0, arg1, err, resp0, resp1);
    if (!err)
      fail($sformatf("%s on job %0d was accepted in state %s", op_name(op), job, state));
  endtask

  task automatic job_status(int job, output int state, output int held, output int rereads, output bit [27:0] leftover);
    bit [31:0] resp0;
    bit [31:0] resp1;
    command_ok(OP_STATUS, job, 0, 0, resp0, resp1);
    state = resp0[2:0];
    held = resp0[15:8];
    rereads = resp0[31:16];
    leftover = resp1[27:0];
    if ((state == ST_FREE || state == ST_LOADING || state == ST_DONE) && held != 0)
      fail($sformatf("job %0d in state %0d holds %0d trackers", job, state, held));
  endtask

  task automatic expect_state(int job, int state);
    int        got;
    int        held;
    int        rereads;
    bit [27:0] leftover;
    job_status(job, got, held, rereads, leftover);
    if (got != state)
      fail($sformatf("job %0d is in state %0d, expected %0d", job, got, state));
  endtask

  task automatic table_read(int job, int index, output bit [27:0] frame);
    bit [31:0] resp0;
    bit [31:0] resp1;
    command_ok(OP_TABLE_READ, job, index, 0, resp0, resp1);
    frame = resp0[27:0];
  endtask

  task automatic read_identity();
    bit [31:0] value;
    u_ahb.read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %h", value));
    u_ahb.read(REG_CONFIG, value);
    ntrk = value[5:0];
    if (ntrk < 12 || ntrk > 40 || value[9:8] != 2 || value[15:12] != 4)
      fail($sformatf("CONFIG reads %h", value));
    if (ntrk < 12)
      ntrk = 12;
    note($sformatf("%0d trackers", ntrk));
  endtask

  task automatic set_window(bit [15:0] base, bit enable);
    bit [31:0] resp0;
    bit [31:0] resp1;
    model.begin_window(base, enable);
    command_ok(OP_WINDOW, 0, {enable, 15'd0, base}, 0, resp0, resp1);
    model.settle_window();
  endtask

  // job life cycle
  task automatic open_job(int j);
    bit [31:0] resp0;
    bit [31:0] resp1;
    sce_job    job;
    job = model.jobs[j];
    job.begin_change(ST_LOADING);
    command_ok(OP_OPEN, j, {4'd0, job.target}, {4'd0, job.free_frame}, resp0, resp1);
    job.settle();
  endtask

  task automatic load_sources(int j, int count);
    bit [31:0] resp0;
    bit [31:0] resp1;
    sce_job    job;
    job = model.jobs[j];
    for (int s = 0; s < count; s++)
      command_ok(OP_SOURCE, j, s, {4'd0, job.source[s]}, resp0, resp1);
  endtask

  task automatic start_job(int j);
    bit [31:0] resp0;
    bit [31:0] resp1;
    sce_job    job;
    job = model.jobs[j];
    job.engine_may_run = 1;
    job.begin_change(ST_ACTIVE);
    command_ok(OP_START, j, 0, 0, resp0, resp1);
    job.start_cycle = u_ahb.issued_cycle;
    if (job.state == ST_ACTIVE)
      job.settle();
    note($sformatf("job %0d started: %0d moves", j, job.moves));
  endtask

  task automatic post_job(int j);
    open_job(j);
    load_sources(j, 512);
    note($sformatf("job %0d loaded", j));
  endtask

  // take interrupts until the jobs of the mask are done
  task automatic service_irq(inout bit [3:0] done_mask);
    bit [31:0] status;
    sce_job    job;
    if (!irq_high)
      return;
    u_ahb.read(REG_IRQ_STATUS, status);
    for (int j = 0; j < 4; j++)
      if (status[IRQ_DONE + j]) begin
        job = model.jobs[j];
        if (job.state != ST_ACTIVE)
          fail($sformatf("done interrupt from job %0d in state %0d", j, job.state));
        job.done_cycle = irq_rise;
        job.state = ST_DONE;
        job.settle();
        job.engine_may_run = 0;
        done_mask[j] = 1;
        note($sformatf("job %0d done after %0d mclk cycles", j, job.done_cycle - job.start_cycle));
      end
    if (status[IRQ_REREAD])
      reread_irq_seen = 1;
    u_ahb.write(REG_IRQ_STATUS, status);
  endtask

  task automatic wait_jobs(bit [3:0] mask, longint bound, string what);
    bit [3:0] done_mask;
    longint   limit;
    longint   report;
    int       patience;
    if ($value$plusargs("patience=%d", patience))
      bound = bound * patience;
    done_mask = 0;
    limit = mcycle + bound;
    report = mcycle + 20000;
    while ((done_mask & mask) != mask) begin
      @(posedge fclk);
      service_irq(done_mask);
      if (mcycle > report) begin
        note($sformatf("%s: %0d line writes so far", what, engine_writes()));
        report = report + 20000;
      end
      if (mcycle > limit)
        fatal($sformatf("%s: jobs %b not done within %0d mclk cycles", what, mask & ~done_mask, bound));
    end
  endtask

  // find every page of a job through the window
  task automatic sweep_job(int j);
    sce_job job;
    int     tags [$];
    job = model.jobs[j];
    job.located.delete();
    foreach (job.pages[p])
      tags.push_back(u_header.push(REQ, model.window_address(job.pages[p], 6'(p % 64)), 0, 1));
    foreach (tags[t]) begin
      u_header.wait_tag(tags[t]);
      if (u_header.result_of[tags[t]] != 0)
        fail($sformatf("window read of %s was not rewritten", page_name(job.pages[t])));
    end
  endtask

  // check a job at its end
  task automatic check_job(int j, bit complete);
    int        state;
    int        held;
    int        rereads;
    bit [27:0] leftover;
    bit [27:0] frame;
    bit [11:0] page;
    sce_job    job;
    job = model.jobs[j];
    job_status(j, state, held, rereads, leftover);
    if (state != ST_DONE)
      fail($sformatf("job %0d ends in state %0d", j, state));
    if (held != 0)
      fail($sformatf("job %0d still holds %0d trackers", j, held));
    job.leftover = leftover;
    job.rereads = rereads;
    sweep_job(j);
    model.check_layout(j, complete);

    // compare table reads with the window
    for (int k = 0; k < 6; k++) begin
      page = job.pages[rng_below(job.pages.size())];
      table_read(j, page[9:0], frame);
      if (job.located.exists(page) && frame != job.located[page])
        fail($sformatf("TABLE_READ of %s gives %h, the window gave %h", page_name(page), frame, job.located[page]));
    end
    note($sformatf("job %0d checked: %0d pages, %0d re-reads, leftover frame %h", j, job.pages.size(), rereads, leftover));
  endtask

  // expect window headers for a job that is not loaded to be refused
  task automatic expect_refused_window(int j, string what);
    sce_job    job;
    bit [11:0] page;
    int        tags [$];
    job = model.jobs[j];
    for (int k = 0; k < 4; k++) begin
      page = job.pages.size() != 0 ? job.pages[rng_below(job.pages.size())] : page_id(j, k % 2, rng_below(512));
      tags.push_back(u_header.push(k % 2, model.window_address(page, 6'(rng_below(64))), k == 3, 0));
    end
    foreach (tags[t]) begin
      u_header.wait_tag(tags[t]);
      if (u_header.result_of[tags[t]] != 1)
        fail($sformatf("window header for %s job %0d was not refused", what, j));
    end
  endtask

  // Refuse an OPEN of a finished job, issued after a command on a free job,
  // and check that it left the job and its leftover frame alone.
  task automatic refuse_open(int j, int free_job);
    int        state;
    int        held;
    int        rereads;
    bit [27:0] leftover;
    sce_job    job;
    job = model.jobs[j];
    expect_state(free_job, ST_FREE);
    command_refused(OP_OPEN, j, {4'd0, job.target}, {4'd0, job.leftover ^ 28'h000_0401}, "DONE");
    job_status(j, state, held, rereads, leftover);
    if (state != ST_DONE || leftover != job.leftover)
      fail($sformatf("after a refused OPEN job %0d is in state %0d with leftover frame %h, expected %h",
                     j, state, leftover, job.leftover));
  endtask

  task automatic release_job(int j);
    bit [31:0] resp0;
    bit [31:0] resp1;
    sce_job    job;
    job = model.jobs[j];
    job.begin_change(ST_FREE);
    command_ok(OP_RELEASE, j, 0, 0, resp0, resp1);
    job.settle();
    job.engine_may_run = 0;
    expect_refused_window(j, "released");
  endtask

  // resets
  function automatic void settle_all();
    for (int j = 0; j < 4; j++)
      model.jobs[j].settle();
    model.settle_window();
  endfunction

  function automatic void abort_running_jobs();
    sce_job job;
    for (int j = 0; j < 4; j++) begin
      job = model.jobs[j];
      if (job.state == ST_LOADING || job.state == ST_ACTIVE ||
          (!job.settled && (job.prior_state == ST_LOADING || job.prior_state == ST_ACTIVE)))
        job.begin_change(ST_ABORTED);
    end
  endfunction

  task automatic assert_resets(bit por, bit mrst, bit hrst, bit frst);
    if (por || frst)
      u_ahb.hold = 1;
    if (por)
      model.power_on_reset();
    else if (mrst)
      abort_running_jobs();
    if (por)
      por_n = 0;
    if (mrst)
      mrst_n = 0;
    if (hrst)
      hrst_n = 0;
    if (frst)
      frst_n = 0;
  endtask

  task automatic release_resets(bit por, bit mrst, bit hrst, bit frst);
    if (por)
      por_n = 1;
    if (mrst)
      mrst_n = 1;
    if (hrst)
      hrst_n = 1;
    if (frst)
      frst_n = 1;
    if (por || mrst)
      for (int j = 0; j < 4; j++)
        if (por || model.jobs[j].state == ST_ABORTED)
          model.jobs[j].engine_may_run = 0;
    if (por || frst)
      fork
        open_bus();
      join_none
    fork
      begin
        repeat (12) @(posedge hclk);
        settle_all();
      end
    join_none
  endtask

  // Open the bus between the second and third fclk edges after the release, so that the
  // first address phase starts at the third edge, where the fclk domain leaves reset.
  // +first_access_early opens it an edge sooner, and the slave then samples that address
  // phase inside the reset.
  task automatic open_bus();
    repeat ($test$plusargs("first_access_early") ? 1 : 2) @(posedge fclk);
    @(negedge fclk);
    if (por_n === 1'b1 && frst_n === 1'b1)
      u_ahb.hold = 0;
  endtask

  // release an fclk-domain reset just after an fclk edge with a read queued as its first access
  task automatic release_with_access(bit por, bit mrst, bit hrst, bit frst, bit [11:0] addr, output int id);
    id = u_ahb.post(0, addr, 0);
    @(posedge fclk);
    #0.05;
    release_resets(por, mrst, hrst, frst);
  endtask

  task automatic check_first_read(int id, bit [31:0] expected, string what);
    u_ahb.wait_for(id);
    if (u_ahb.read_data[id] != expected || u_ahb.response[id])
      fail($sformatf("%s gives %h, expected %h", what, u_ahb.read_data[id], expected));
  endtask

  task automatic power_on(int length);
    int id;
    checks_on = 0;
    u_ahb.hold = 1;
    por_n = 0;
    mrst_n = 1;
    hrst_n = 1;
    frst_n = 1;
    test_mode = 0;
    scan_en = 0;
    test_trig_a = 0;
    test_trig_b = 0;
    scan_in = 0;
    model.power_on_reset();
    repeat (length) @(posedge mclk);
    #(mclk_half * 0.37);
    checks_on = 1;
    id = u_ahb.post(0, REG_CMD_STATUS, 0);
    release_resets(1, 0, 0, 0);
    repeat (40) @(posedge hclk);
    if (hdr_ready !== 1'b1)
      fatal("hdr_ready did not rise after the power-on reset");
    check_first_read(id, 0, "first read after power-on");
  endtask

  // hold headers through a reset, to be taken in the first cycle after it
  task automatic first_headers(int job, output int req_tag, output int rwd_tag);
    sce_job    record;
    bit [11:0] page;
    record = model.jobs[job];
    page = record.pages.size() != 0 ? record.pages[5] : page_id(job, 0, 5);
    req_tag = u_header.push(REQ, model.window_address(page, 6'd3), 0, 0);
    rwd_tag = u_header.push(RWD, {~model.window_base, 24'h12_3440}, 1, 0);
  endtask

  task automatic check_first_headers(int req_tag, int rwd_tag, int req_result, string what);
    u_header.wait_tag(req_tag);
    u_header.wait_tag(rwd_tag);
    if (u_header.taken_at[req_tag] != u_header.ready_rise || u_header.taken_at[rwd_tag] != u_header.ready_rise)
      fail($sformatf("headers held through the %s were not taken when hdr_ready rose", what));
    if (u_header.result_of[req_tag] != req_result)
      fail($sformatf("window header after the %s ended with result %0d, expected %0d", what,
                     u_header.result_of[req_tag], req_result));
    if (u_header.result_of[rwd_tag] != 2)
      fail($sformatf("outside header after the %s was not passed", what));
  endtask

  // quiet the lanes so that held headers go first after a reset
  task automatic quiet_headers();
    int waited;
    u_header.enabled = 0;
    waited = 0;
    while (u_header.drive_valid[REQ] || u_header.drive_valid[RWD]) begin
      @(posedge hclk);
      waited++;
      if (waited > 1000)
        fatal("header lanes still busy after 1000 hclk cycles");
    end
  endtask

  task automatic wait_writes(longint count, longint bound);
    longint limit;
    limit = mcycle + bound;
    while (engine_writes() < count) begin
      repeat (16) @(posedge mclk);
      if (mcycle > limit)
        fatal($sformatf("only %0d of %0d engine writes within %0d cycles", engine_writes(), count, bound));
    end
  endtask

  // Hold every port with the host quiet until no tracker can finish, then
  // compare each job's count of trackers held with the trackers read one by one.
  task automatic audit_trackers();
    int        earlier [4];
    int        later [4];
    int        named [4];
    int        state;
    int        rereads;
    int        valid_count;
    bit [27:0] leftover;
    bit [31:0] resp0;
    bit [31:0] resp1;

    quiet_headers();
    hold_ports(1);
    repeat (2000) @(posedge mclk);

    // read the counts, every tracker, then the counts again
    for (int j = 0; j < 4; j++) begin
      job_status(j, state, earlier[j], rereads, leftover);
      named[j] = 0;
    end
    valid_count = 0;
    for (int t = 0; t < ntrk; t++) begin
      command_ok(OP_TRACKER_READ, 0, t, 0, resp0, resp1);
      if (!resp0[0])
        continue;
      valid_count++;
      named[resp0[3:2]]++;
      if (resp0[27:26] != resp0[3:2])
        fail($sformatf("tracker %0d holds %s but names job %0d", t, page_name(resp0[27:16]), resp0[3:2]));
    end
    for (int j = 0; j < 4; j++) begin
      job_status(j, state, later[j], rereads, leftover);
      if (later[j] != earlier[j])
        fail($sformatf("job %0d held %0d, then %0d trackers with every port held", j, earlier[j], later[j]));
      else if (later[j] != named[j])
        fail($sformatf("job %0d reports %0d trackers held, and %0d trackers name it", j, later[j], named[j]));
    end
    note($sformatf("%0d trackers held with the ports stopped: %0d, %0d, %0d and %0d by jobs 0 to 3",
                   valid_count, named[0], named[1], named[2], named[3]));

    hold_ports(0);
    u_header.enabled = !$test$plusargs("host_off");
  endtask

  // recover an aborted job as firmware does
  typedef struct {
    int        tracker;
    bit [11:0] page;
    bit [27:0] from_frame;
    bit [27:0] to_frame;
    bit [63:0] written;
  } move_t;

  task automatic recover_job(int j, bit rollback);
    move_t     moves [$];
    move_t     move;
    bit [31:0] resp0;
    bit [31:0] resp1;
    int        order [$];
    int        indegree [$];
    bit        taken [$];
    bit        undo [$];
    bit        progress;
    int        copied;

    // read the frozen trackers
    for (int t = 0; t < ntrk; t++) begin
      command_ok(OP_TRACKER_READ, j, {21'd0, 3'd0, 2'd0, 6'(t)}, 0, resp0, resp1);
      if (!resp0[0] || resp0[3:2] != 2'(j))
        continue;
      if (!resp0[1])
        fail($sformatf("tracker %0d of aborted job %0d is not marked aborted", t, j));
      move.tracker = t;
      move.page = resp0[27:16];
      command_ok(OP_TRACKER_READ, j, {21'd0, 3'd1, 2'd0, 6'(t)}, 0, resp0, resp1);
      move.from_frame = resp0[27:0];
      command_ok(OP_TRACKER_READ, j, {21'd0, 3'd2, 2'd0, 6'(t)}, 0, resp0, resp1);
      move.to_frame = resp0[27:0];
      command_ok(OP_TRACKER_READ, j, {21'd0, 3'd3, 2'd0, 6'(t)}, 0, resp0, resp1);
      move.written[31:0] = resp0;
      command_ok(OP_TRACKER_READ, j, {21'd0, 3'd4, 2'd0, 6'(t)}, 0, resp0, resp1);
      move.written[63:32] = resp0;
      moves.push_back(move);
    end
    note($sformatf("job %0d: %0d aborted moves", j, moves.size()));

    // A move with every line written is finished whichever way firmware
    // recovers, because its entry may already point at the destination.
    foreach (moves[a]) begin
      indegree.push_back(0);
      taken.push_back(0);
      undo.push_back(rollback && moves[a].written != '1);
    end

    // order the moves so that no copy overwrites a line still needed
    foreach (moves[a])
      foreach (moves[b])
        if (a != b && undo[a] == undo[b] && must_precede(moves[a], moves[b], undo[a]))
          indegree[b]++;
    do begin
      progress = 0;
      foreach (moves[a])
        if (!taken[a] && indegree[a] == 0) begin
          taken[a] = 1;
          order.push_back(a);
          progress = 1;
          foreach (moves[b])
            if (a != b && undo[a] == undo[b] && must_precede(moves[a], moves[b], undo[a]))
              indegree[b]--;
        end
    end while (progress);
    if (order.size() != moves.size())
      fail($sformatf("job %0d: the aborted moves have no recovery order", j));

    // roll back the unfinished moves first, then finish the others
    copied = 0;
    for (int pass = 1; pass >= 0; pass--)
      foreach (order[k]) begin
        move = moves[order[k]];
        if (undo[order[k]] != pass)
          continue;
        for (int l = 0; l < 64; l++)
          if (pass == 1 && move.written[l]) begin
            mem_write({move.from_frame, 6'(l)}, mem_read({move.to_frame, 6'(l)}));
            copied++;
          end else if (pass == 0 && !move.written[l]) begin
            mem_write({move.to_frame, 6'(l)}, mem_read({move.from_frame, 6'(l)}));
            copied++;
          end
        if (pass == 0)
          command_ok(OP_TABLE_WRITE, j, {22'd0, move.page[9:0]}, {4'd0, move.to_frame}, resp0, resp1);
      end
    if (rollback)
      note($sformatf("job %0d: %0d lines rolled back by firmware", j, copied));
    else
      note($sformatf("job %0d: %0d lines copied by firmware", j, copied));

    model.jobs[j].begin_change(ST_DONE);
    command_ok(OP_REPAIRED, j, 0, 0, resp0, resp1);
    model.jobs[j].settle();
  endtask

  // Completing a move needs the move that empties its destination done
  // first. Rolling back needs the move that refilled its source undone first,
  // and a page moved twice is undone in reverse.
  function automatic bit must_precede(move_t first, move_t second, bit rollback);
    if (!rollback && first.page == second.page)
      return second.from_frame == first.to_frame;
    if (!rollback)
      return second.written != '1 && first.from_frame == second.to_frame;
    if (first.page == second.page)
      return first.from_frame == second.to_frame;
    return first.to_frame == second.from_frame;
  endfunction

  // runs
  task automatic run_workload();
    longint cycles;
    arm_watchdog(200.0);
    set_channels(16, 16, 100);
    power_on(80);
    read_identity();
    set_window(16'hA5C3, 1);
    u_ahb.write(REG_IRQ_ENABLE, 32'h1);
    model.plan_job(0, 512, 0, none, none);
    model.load_memory(0);
    traffic(25, 2, 30, 20, 30, 0, 1, 4'b0001);
    chain_checks(1);
    post_job(0);
    start_job(0);
    wait_jobs(4'b0001, 150000, "workload");
    report_chain_steps();
    cycles = model.jobs[0].done_cycle - model.jobs[0].start_cycle;
    $display("FIGURE assembly_cycles %0d", cycles);
    if (cycles > 66000)
      fail($sformatf("assembly took %0d mclk cycles, over 66000", cycles));
    check_job(0, 1);
    refuse_open(0, 1);
    release_job(0);
  endtask

  task automatic run_latency();
    longint cycles;
    longint bound;
    longint per_move;
    int     n;
    int     low;
    int     high;
    arm_watchdog(150.0);
    set_channels(350, 1610, 100);
    u_channel0.record_writes = 1;
    power_on(80);
    read_identity();
    set_window(16'hA5C3, 1);
    u_ahb.write(REG_IRQ_ENABLE, 32'h1);
    model.plan_job(0, 96, 32, '{3, 5}, '{4});
    model.load_memory(0);
    traffic(20, 2, 30, 10, 30, 0, 1, 4'b0001);
    post_job(0);
    start_job(0);

    // Thirty-two trackers hide 1.4 us at one move in 64 cycles, and fewer
    // trackers slow the rate in proportion.
    per_move = ntrk >= 32 ? 74 : (64 * 32 * 115) / (100 * ntrk);
    bound = longint'(model.jobs[0].moves) * per_move + 4000;
    wait_jobs(4'b0001, bound, "latency");
    cycles = model.jobs[0].done_cycle - model.jobs[0].start_cycle;
    n = u_channel0.write_cycles.size();
    low = n / 4;
    high = (3 * n) / 4;
    if (high > low)
      $display("FIGURE move_cycles %0d", ((u_channel0.write_cycles[high] - u_channel0.write_cycles[low]) * 16) / (high - low));
    $display("FIGURE latency_job_cycles %0d", cycles);
    note($sformatf("%0d moves in %0d cycles, bound %0d", model.jobs[0].moves, cycles, bound));
    check_job(0, 1);
    release_job(0);
  endtask

  // Time channel 0's writes over the middle half of a job at a long read latency,
  // without host writes, so that no line is read again.
  task automatic run_ratelat();
    real    per_move;
    int     latency;
    int     outside;
    int     lines;
    int     low;
    int     high;
    int     target;
    bit     host_writes;
    if (!$value$plusargs("read_latency=%d", latency))
      latency = RATE_LATENCY;
    if (!$value$plusargs("outside=%d", outside))
      outside = 96;
    host_writes = $test$plusargs("host_writes");
    arm_watchdog(400.0);
    set_channels(latency, 16, 100);
    u_channel0.record_writes = 1;
    power_on(80);
    read_identity();
    set_window(16'hA5C3, 1);
    u_ahb.write(REG_IRQ_ENABLE, 32'h1 << RATE_JOB);
    model.plan_job(RATE_JOB, outside, 0, none, none);
    model.load_memory(RATE_JOB);
    if (host_writes)
      traffic(25, 2, 30, 20, 30, 0, 1, 4'(1 << RATE_JOB));
    else
      traffic(25, 0, 0, 20, 30, 0, 0, 4'(1 << RATE_JOB));
    post_job(RATE_JOB);
    start_job(RATE_JOB);

    // measure from the first to the third quarter of channel 0's lines
    lines = model.jobs[RATE_JOB].moves * 16;
    low = lines / 4;
    high = (3 * lines) / 4;
    wait_channel0_writes(high + 1, 400000);
    per_move = real'(u_channel0.write_cycles[high] - u_channel0.write_cycles[low]) * 16.0 / real'(high - low);
    $display("FIGURE ratelat_move_cycles %0.2f", per_move);
    note($sformatf("%0.2f cycles a move at %0d cycles of read latency, from line %0d to %0d of channel 0",
                   per_move, latency, low, high));
    if (!host_writes && latency <= RATE_LATENCY && per_move > RATE_BOUND)
      fail($sformatf("%0.2f cycles a move at %0d cycles of read latency, over %0.1f", per_move, latency, RATE_BOUND));

    // count re-reads to the end value, or to a given count to compare it exactly
    if (!$value$plusargs("rereads=%d", target))
      target = REREAD_END;
    if (!$test$plusargs("rate_only"))
      flood_rereads(RATE_JOB, target);
    wait_jobs(4'(1 << RATE_JOB), 400000, "ratelat");
    $display("FIGURE ratelat_job_cycles %0d", model.jobs[RATE_JOB].done_cycle - model.jobs[RATE_JOB].start_cycle);
    check_job(RATE_JOB, 1);
    if (!$test$plusargs("rate_only")) begin
      if (target >= REREAD_END && (model.jobs[RATE_JOB].rereads != REREAD_END || repeat_reads[RATE_JOB] <= REREAD_END))
        fail($sformatf("job %0d reports %0d re-reads after %0d, expected the count to hold at %0d", RATE_JOB,
                       model.jobs[RATE_JOB].rereads, repeat_reads[RATE_JOB], REREAD_END));
      if (target < REREAD_END && model.jobs[RATE_JOB].rereads != repeat_reads[RATE_JOB])
        fail($sformatf("job %0d reports %0d re-reads, and its lines were read again %0d times", RATE_JOB,
                       model.jobs[RATE_JOB].rereads, repeat_reads[RATE_JOB]));
    end
    release_job(RATE_JOB);

    // count the re-reads of every other job too, after the figures
    if (!$test$plusargs("rate_only"))
      for (int j = 0; j < 4; j++)
        if (j != RATE_JOB)
          flood_short_job(j);
  endtask

  // Flood a small job to a short count. With no other host write and no swap, every
  // line read again is a re-read, so the job's count must equal the lines read again.
  task automatic flood_short_job(int j);
    u_ahb.write(REG_IRQ_ENABLE, 32'h1 << j);
    model.plan_job(j, SHORT_OUTSIDE, 0, none, none);
    model.load_memory(j);
    traffic(0, 0, 0, 0, 0, 0, 0, 4'(1 << j));
    post_job(j);
    start_job(j);
    flood_rereads(j, SHORT_REREADS);
    wait_jobs(4'(1 << j), 100000, "short flood");
    check_job(j, 1);
    if (model.jobs[j].rereads != repeat_reads[j] || repeat_reads[j] < SHORT_REREADS)
      fail($sformatf("job %0d reports %0d re-reads after a flood of %0d, and its lines were read again %0d times", j,
                     model.jobs[j].rereads, SHORT_REREADS, repeat_reads[j]));
    release_job(j);
  endtask

  task automatic wait_channel0_writes(longint count, longint bound);
    longint limit;
    limit = mcycle + bound;
    while (u_channel0.writes < count) begin
      @(posedge mclk);
      if (mcycle > limit)
        fatal($sformatf("channel 0 took fewer than %0d writes within %0d cycles", count, bound));
    end
  endtask

  // Make the engine read lines of a running job again with a partial write after every
  // engine read of them, until the lines were read again a given number of times. At the
  // end value, check that the count holds and raises the limit interrupt.
  task automatic flood_rereads(int j, int target);
    bit [31:0] status;
    bit [31:0] resp0;
    bit [31:0] resp1;
    int        state;
    int        held;
    int        rereads;
    int        last_rereads;
    bit [27:0] leftover;
    longint    report;
    longint    limit;
    longint    rearm_reads;
    bit        reached;
    bit        rearmed;
    int        latency;

    // shorten each line's loop and set the limit at the end value
    if (!$value$plusargs("flood_latency=%d", latency))
      latency = 60;
    set_channels(latency, 16, 100);
    command_ok(OP_REREAD_LIMIT, 0, REREAD_END, 0, resp0, resp1);
    u_ahb.write(REG_IRQ_STATUS, 32'h100);
    traffic(0, 0, 0, 0, 0, 0, 0, 4'(1 << j));
    u_header.flood_job = j;
    u_header.flood_reach = latency - 12;
    u_header.flood_on = 1;

    // read the interrupt before the count, so a set bit must come with the end value
    last_rereads = 0;
    reached = 0;
    rearmed = 0;
    rearm_reads = 0;
    report = mcycle + 20000;
    limit = mcycle + 600000;
    forever begin
      repeat (2000) @(posedge mclk);
      u_ahb.read(REG_IRQ_STATUS, status);
      job_status(j, state, held, rereads, leftover);
      if (rereads < last_rereads)
        fatal($sformatf("job %0d re-read count fell from %0d to %0d", j, last_rereads, rereads));
      if (status[IRQ_REREAD] && rereads != REREAD_END && !rearmed)
        fail($sformatf("re-read interrupt at a count of %0d, below the limit of %0d", rereads, REREAD_END));
      if (rereads > repeat_reads[j] + 64)
        fail($sformatf("job %0d counts %0d re-reads, and its lines were read again %0d times", j, rereads,
                       repeat_reads[j]));
      // below the end value the count follows the lines read again, less those still on their way
      if (rereads < REREAD_END && repeat_reads[j] > rereads + 64)
        fail($sformatf("job %0d counts only %0d re-reads, and its lines were read again %0d times", j, rereads,
                       repeat_reads[j]));
      last_rereads = rereads;
      if (mcycle > report) begin
        note($sformatf("%0d re-reads counted, lines read again %0d times", rereads, repeat_reads[j]));
        report = report + 20000;
      end
      if (mcycle > limit)
        fatal($sformatf("re-read count of job %0d still at %0d", j, rereads));

      // stop at the target, or some re-reads after the end value
      if (target < REREAD_END) begin
        if (repeat_reads[j] >= target)
          break;
        continue;
      end
      if (rereads == REREAD_END && !reached) begin
        reached = 1;
        repeat (40) @(posedge fclk);
        u_ahb.read(REG_IRQ_STATUS, status);
        if (!status[IRQ_REREAD])
          fail($sformatf("no re-read interrupt with the count at the limit of %0d", REREAD_END));

        // set the limit again, so that the next re-read at the held count raises it again
        if (!$test$plusargs("no_rearm")) begin
          u_ahb.write(REG_IRQ_STATUS, 32'h100);
          command_ok(OP_REREAD_LIMIT, 0, REREAD_END, 0, resp0, resp1);
          rearm_reads = repeat_reads[j];
          rearmed = 1;
        end
      end
      if (reached && repeat_reads[j] >= longint'(REREAD_END) + 200 && (!rearmed || repeat_reads[j] >= rearm_reads + 200))
        break;
    end
    if (rearmed) begin
      u_ahb.read(REG_IRQ_STATUS, status);
      if (!status[IRQ_REREAD])
        fail($sformatf("no re-read interrupt after the limit was set again at the held count, %0d re-reads later",
                       repeat_reads[j] - rearm_reads));
    end
    u_header.flood_on = 0;
    note($sformatf("%0d partial writes: %0d re-reads counted, lines read again %0d times", u_header.flood_writes,
                   rereads, repeat_reads[j]));
  endtask

  // Write lines of moving pages in full a few times each, slice by slice and
  // with the trackers scarce, so that full-line writes to dirty lines go to Y.
  task automatic run_rewrite();
    arm_watchdog(150.0);
    set_channels(40, 500, 90);
    power_on(80);
    read_identity();
    set_window(16'hA5C3, 1);
    u_ahb.write(REG_IRQ_ENABLE, 32'h1);
    model.plan_job(0, 128, 8, '{3}, '{4});
    model.load_memory(0);
    traffic(20, 4, 30, 10, 30, 30, 2, 4'b0001);
    post_job(0);
    start_job(0);
    u_header.hammer_job[0] = 0;
    u_header.hammer_partial[0] = 0;
    u_header.hammer_interval[0] = 12;
    u_header.hammer_burst[0] = 8;
    u_header.hammer_on[0] = 1;
    wait_jobs(4'b0001, 100000, "rewrite");
    u_header.hammer_on[0] = 0;
    note($sformatf("%0d full-line writes to moving lines", u_header.hammer_writes[0]));
    check_job(0, 1);
    release_job(0);
  endtask

  // Close cycles inside the target with random read and acknowledge latencies, first in a
  // job of four cycles of three slots at a fixed target, then in random jobs of 2 to 7
  // cycles of 2 to 5 slots (+random_jobs). Every engine write must find its line moved
  // out (rule 4).
  task automatic run_cycles();
    int lengths [$];
    int random_jobs;
    if (!$value$plusargs("random_jobs=%d", random_jobs))
      random_jobs = 0;
    arm_watchdog(40.0 + 30.0 * random_jobs);
    set_channels(37, 1, 85);
    set_latency_ranges(326, 267);
    free_line_checks(1);
    power_on(80);
    read_identity();
    set_window(16'hA5C3, 1);
    u_ahb.write(REG_IRQ_ENABLE, 32'h1);
    traffic(25, 4, 30, 10, 40, 40, 2, 4'b0001);

    model.plan_cycle_job(0, 28'h010_0000, 28'h010_0A01, '{491, 8, 121, 487, 62, 457, 398, 79, 174, 477, 162, 272},
                         '{3, 3, 3, 3});
    run_cycle_job();
    for (int n = 0; n < random_jobs; n++) begin
      lengths.delete();
      repeat (2 + rng_below(6))
        lengths.push_back(2 + rng_below(4));
      model.plan_job(0, 0, 0, lengths, none);
      run_cycle_job();
    end

    note($sformatf("%0d engine writes found their line moved out", free_lines_checked()));
    if (free_lines_checked() == 0)
      fail("no engine write was checked against the line it overwrites");
  endtask

  // Run the job planned in slot 0 alone, so that its moves get trackers as the walker
  // offers them, with the last fill of each cycle acknowledged late.
  task automatic run_cycle_job();
    model.load_memory(0);
    slow_last_fills(0, SLOW_ACK_LATENCY);
    post_job(0);
    start_job(0);
    wait_jobs(4'b0001, 20000, "cycles");
    check_job(0, 1);
  endtask

  // Wait for a line of a job's outside subpage that the engine has read once, and staged
  // unless just_read is set, and whose destination still holds a line of the occupant, so
  // that its write is at least 37 cycles away. The bench's notes are read half a phase after
  // the edge, so that both simulators see the same state.
  task automatic find_held_line(int j, int latency, bit just_read, output bit [11:0] page, output bit [5:0] line,
                                output bit found);
    bit [17:0] key;
    bit [17:0] occupant;
    bit        picked;
    longint    wait_until;
    longint    limit;
    found = 0;
    limit = mcycle + 4000;
    while (!found && mcycle < limit && model.jobs[j].state == ST_ACTIVE) begin
      @(posedge mclk);
      #(mclk_half * 0.5);
      picked = 0;
      for (int k = recent_reads.size() - 1; k >= 0 && !picked; k--) begin
        key = recent_reads[k];
        occupant = line_key(page_id(j, 1, key[14:6]), key[5:0]);
        picked = int'(key[17:16]) == j && !key[15] && model.page_has_data(occupant[17:6]) && !dirty_picked.exists(key)
                 && line_reads[key] == 1 && !line_written_at.exists(occupant)
                 && (!just_read || mcycle <= line_read_at[key] + 4);
      end
      if (!picked)
        continue;
      if (just_read) begin
        dirty_picked[key] = 1;
        found = !model.busy(key[17:6], key[5:0]);
        page = key[17:6];
        line = key[5:0];
        continue;
      end

      // wait for its data and up to 95 cycles more, then check that neither write has happened
      dirty_picked[key] = 1;
      wait_until = line_read_at[key] + longint'(latency) + 8 + longint'(rng_below(96));
      while (mcycle < wait_until)
        @(posedge mclk);
      #(mclk_half * 0.5);
      occupant = line_key(page_id(j, 1, key[14:6]), key[5:0]);
      found = !line_written_at.exists(key) && !line_written_at.exists(occupant) && line_reads[key] == 1
              && !model.busy(key[17:6], key[5:0]);
      page = key[17:6];
      line = key[5:0];
    end
    if (!found)
      fail($sformatf("no staged line of job %0d waited for its destination", j));
  endtask

  // Write part of a staged line, or of one whose read is still outstanding, and check that the
  // engine drops its copy. The line must not be written before it is read again, and the read
  // must come no sooner than 35 cycles after the header (Sorrento-CE interface, Where requests
  // meet). With full_after set, full-line writes follow, at least 12 cycles apart, until one
  // completes the line at Y, after which the engine must leave the line alone.
  task automatic dirty_staged_case(int j, int latency, bit just_read, bit full_after, output longint reread_at);
    bit [11:0] page;
    bit [5:0]  line;
    bit [17:0] key;
    bit [27:0] target_frame;
    bit        found;
    bit        at_y;
    bit        written;
    int        tag;
    int        full_tag;
    int        full_writes;
    longint    taken;
    longint    next_full;
    longint    limit;
    reread_at = -1;
    find_held_line(j, latency, just_read, page, line, found);
    if (!found)
      return;
    key = line_key(page, line);
    target_frame = model.jobs[j].target + 28'(page[8:0]);
    tag = u_header.push(RWD, model.window_address(page, line), 1, 0);
    while (!u_header.taken_cycle.exists(tag)) begin
      @(posedge mclk);
      #(mclk_half * 0.5);
    end
    taken = u_header.taken_cycle[tag];
    if (just_read)
      note($sformatf("partial RwD to %s line %0d, read %0d cycles before", page_name(page), line,
                     taken - line_read_at[key]));
    else
      note($sformatf("partial RwD to %s line %0d, staged %0d cycles before", page_name(page), line,
                     taken - line_read_at[key] - latency));

    // follow the line until it is read again or completed at Y
    at_y = 0;
    written = 0;
    full_tag = 0;
    full_writes = 0;
    next_full = taken + 12;
    limit = taken + 3000;
    while (line_reads[key] == 1 && !at_y && mcycle < limit) begin
      @(posedge mclk);
      #(mclk_half * 0.5);
      if (line_written_at.exists(key) && !written) begin
        fail($sformatf("staged data of a dirty line was written: %s line %0d written %0d cycles after a partial RwD, before the line was read again (Sorrento-CE interface, Where requests meet)",
                       page_name(page), line, line_written_at[key] - taken));
        written = 1;
      end
      if (full_tag != 0 && u_header.finished_tag(full_tag)) begin
        at_y = u_header.answer_of[full_tag][39:12] == target_frame;
        full_tag = 0;
      end
      if (full_after && full_tag == 0 && !at_y && mcycle >= next_full) begin
        full_tag = u_header.push(RWD, model.window_address(page, line), 0, 0);
        full_writes++;
        next_full = mcycle + 12;
      end
    end
    if (full_tag != 0)
      u_header.wait_tag(full_tag);

    if (at_y) begin
      note($sformatf("%s line %0d completed at Y by full-line RwD %0d, %0d cycles after the partial one",
                     page_name(page), line, full_writes, mcycle - taken));
      repeat (400) @(posedge mclk);
      if (line_reads[key] != 1)
        fail($sformatf("%s line %0d was read again after a full-line RwD completed it at Y", page_name(page), line));
    end else if (line_reads[key] == 1) begin
      fail($sformatf("%s line %0d was not read again within 3000 cycles of a partial RwD", page_name(page), line));
    end else begin
      reread_at = line_read_at[key];
      note($sformatf("%s line %0d read again %0d cycles after the partial RwD", page_name(page), line, reread_at - taken));
      if (reread_at - taken < 35)
        fail($sformatf("%s line %0d read again %0d cycles after a partial RwD, sooner than 35 (Sorrento-CE interface, Where requests meet)",
                       page_name(page), line, reread_at - taken));
    end
  endtask

  // Write part of a line whose engine write waits in a stalled port, after its first beat. The
  // write must not count, and the line must be read again no sooner than 35 cycles after the header.
  task automatic dirty_port_case(int j);
    port_stall_t stall;
    bit [17:0]   key;
    int          tag;
    int          reads_before;
    longint      taken;
    longint      limit;
    port_stalls.delete();
    arm_stall(rng_below(4), 150, j);
    limit = mcycle + 4000;
    while (port_stalls.size() == 0 && mcycle < limit) begin
      @(posedge mclk);
      #(mclk_half * 0.5);
    end
    if (port_stalls.size() == 0) begin
      fail($sformatf("no write of job %0d reached a stalled port", j));
      disarm_stalls();
      return;
    end
    stall = port_stalls.pop_front();
    key = line_key(stall.page, stall.line);
    reads_before = line_reads[key];
    tag = u_header.push(RWD, model.window_address(stall.page, stall.line), 1, 0);
    u_header.wait_tag(tag);
    taken = u_header.taken_cycle[tag];
    if (!stalls_busy())
      fail("the port stall ended before the partial RwD was accepted");
    limit = mcycle + 3000;
    while (line_reads[key] == reads_before && mcycle < limit) begin
      @(posedge mclk);
      #(mclk_half * 0.5);
    end
    if (line_reads[key] == reads_before)
      fail($sformatf("%s line %0d, written in the port window, was not read again", page_name(stall.page), stall.line));
    else
      note($sformatf("%s line %0d, written in the port window, read again %0d cycles after the partial RwD",
                     page_name(stall.page), stall.line, line_read_at[key] - taken));
    if (line_reads[key] != reads_before && line_read_at[key] - taken < 35)
      fail($sformatf("%s line %0d read again %0d cycles after a partial RwD, sooner than 35 (Sorrento-CE interface, Where requests meet)",
                     page_name(stall.page), stall.line, line_read_at[key] - taken));
  endtask

  // Run a chain at a long read latency with host writes only from the cases: partial writes to
  // staged lines that wait for their destination and to a line whose read is outstanding, the
  // same followed by full-line writes, and a partial write to a line in the port window. The
  // re-read limit is 1, so the first re-read raises the interrupt, which must come after it.
  task automatic run_dirty();
    bit [31:0] resp0;
    bit [31:0] resp1;
    longint    reread_at;
    longint    first_reread;
    int        latency;
    int        state;
    int        held;
    int        rereads;
    bit [27:0] leftover;
    if (!$value$plusargs("read_latency=%d", latency))
      latency = 200;
    arm_watchdog(80.0);
    set_channels(latency, 16, 100);
    power_on(80);
    read_identity();
    set_window(16'hA5C3, 1);
    command_ok(OP_REREAD_LIMIT, 0, 1, 0, resp0, resp1);
    u_ahb.write(REG_IRQ_ENABLE, 32'h1 << IRQ_REREAD);
    model.plan_job(0, 64, 0, none, none);
    model.load_memory(0);
    traffic(20, 0, 0, 20, 30, 0, 0, 4'b0001);
    post_job(0);
    start_job(0);

    // partial writes alone, then followed by full-line writes
    first_reread = -1;
    for (int k = 0; k < 3; k++) begin
      dirty_staged_case(0, latency, k == 2, 0, reread_at);
      if (first_reread < 0)
        first_reread = reread_at;
    end
    if (first_reread >= 0) begin
      repeat (100) @(posedge mclk);
      if (!irq_high)
        fail("no re-read interrupt within 100 cycles of a re-read at the limit of 1");
      else if (irq_rise <= first_reread)
        fail($sformatf("re-read interrupt at mclk %0d, before the first line was read again at %0d", irq_rise,
                       first_reread));
    end
    for (int k = 0; k < 2; k++)
      dirty_staged_case(0, latency, 0, 1, reread_at);
    dirty_port_case(0);

    // finish the job and compare the count with the lines read again
    u_ahb.write(REG_IRQ_STATUS, 32'h1 << IRQ_REREAD);
    u_ahb.write(REG_IRQ_ENABLE, 32'h1);
    wait_jobs(4'b0001, 60000, "dirty");
    check_job(0, 1);
    job_status(0, state, held, rereads, leftover);
    $display("FIGURE dirty_rereads %0d", rereads);
    if (rereads != repeat_reads[0])
      fail($sformatf("job 0 counts %0d re-reads, and its lines were read again %0d times (Sorrento-CE interface, Registers)",
                     rereads, repeat_reads[0]));
    release_job(0);
  endtask

  task automatic run_swap();
    longint cycles;
    arm_watchdog(200.0);
    set_channels(16, 16, 100);
    power_on(80);
    read_identity();
    set_window(16'hA5C3, 1);
    u_ahb.write(REG_IRQ_ENABLE, 32'h1);
    model.plan_swap_job(0);
    model.load_memory(0);
    traffic(25, 2, 30, 10, 40, 0, 1, 4'b0001);
    chain_checks(1);
    post_job(0);
    start_job(0);
    wait_jobs(4'b0001, 150000, "swap");
    report_chain_steps();
    cycles = model.jobs[0].done_cycle - model.jobs[0].start_cycle;
    $display("FIGURE swap_assembly_cycles %0d", cycles);
    if (cycles > 66000)
      fail($sformatf("the j XOR 1 assembly took %0d mclk cycles, over 66000", cycles));
    check_job(0, 1);
    release_job(0);
  endtask

  // overtake an engine write held in a stalled port with two host writes
  task automatic stale_write_case(int j);
    port_stall_t stall;
    int          tag;
    int          channel;
    longint      limit;
    u_header.aim_percent = 0;
    stall_loop_pause = 1;
    while (stalls_busy())
      @(posedge mclk);
    port_stalls.delete();
    channel = rng_below(4);
    arm_stall(channel, 400, j);
    limit = mcycle + 40000;
    while (port_stalls.size() == 0) begin
      @(posedge mclk);
      if (mcycle > limit || model.jobs[j].state == ST_DONE) begin
        fail($sformatf("no engine write of job %0d reached channel %0d", j, channel));
        disarm_stalls();
        stall_loop_pause = 0;
        return;
      end
    end
    stall = port_stalls.pop_front();
    note($sformatf("stalled write of %s line %0d on channel %0d", page_name(stall.page), stall.line, channel));
    tag = u_header.push(RWD, model.window_address(stall.page, stall.line), 0, 0);
    u_header.wait_tag(tag);
    tag = u_header.push(RWD, model.window_address(stall.page, stall.line), 0, 0);
    u_header.wait_tag(tag);
    if (!stalls_busy())
      fail("the port stall ended before both host writes were accepted");
    while (stalls_busy())
      @(posedge mclk);
    repeat (8) @(posedge mclk);
    tag = u_header.push(REQ, model.window_address(stall.page, stall.line), 0, 0);
    u_header.wait_tag(tag);
    u_header.aim_percent = 100;
    stall_loop_pause = 0;
  endtask

  task automatic run_hazards();
    bit [3:0]  done_mask;
    longint    limit;
    int        state;
    int        held;
    int        rereads;
    int        total_rereads;
    int        others;
    int        first;
    int        reopened;
    bit [27:0] leftover;
    bit [31:0] resp0;
    bit [31:0] resp1;

    arm_watchdog(300.0);
    set_channels(40, 500, 80);
    power_on(80);
    read_identity();
    set_window(16'hA5C3, 1);
    command_ok(OP_REREAD_LIMIT, 0, 4, 0, resp0, resp1);
    u_ahb.write(REG_IRQ_ENABLE, 32'h10F);

    // plan four jobs: a stalled one, cycles inside the target, a hot line, a stalled port
    model.plan_job(0, 24, 0, none, '{3});
    model.plan_job(1, 16, 8, '{3, 7}, none);
    model.plan_job(2, 32, 0, '{2}, '{5});
    model.plan_job(3, 32, 4, none, '{2});
    for (int j = 0; j < 4; j++)
      model.load_memory(j);
    traffic(20, 8, 30, 10, 40, 40, 4, 4'b1111);
    for (int j = 0; j < 4; j++)
      post_job(j);
    for (int j = 0; j < 4; j++)
      start_job(j);

    // Partial writes keep a line of job 0 dirty, so that job stalls and
    // fills its share of trackers; full writes on a line of job 2 must
    // still let that line finish.
    u_header.hammer_job[0] = 0;
    u_header.hammer_partial[0] = 1;
    u_header.hammer_interval[0] = 10;
    u_header.hammer_on[0] = 1;
    u_header.hammer_job[1] = 2;
    u_header.hammer_partial[1] = 0;
    u_header.hammer_interval[1] = 24;
    u_header.hammer_on[1] = 1;

    // stall ports at random and aim host writes into them
    u_header.aim_percent = 100;
    stall_loop_on = 1;
    fork
      while (stall_loop_on) begin
        repeat (300) @(posedge mclk);
        if (!stall_loop_pause && !stalls_busy())
          arm_stall(stream_below(STREAM_STALLS, 4), 60, -1);
      end
    join_none

    stale_write_case(3);
    audit_trackers();

    // check the tracker reserve while jobs run
    done_mask = 0;
    first = 0;
    limit = mcycle + 200000;
    while (done_mask != 4'b1111) begin
      if (u_header.hammer_on[0] && u_header.hammer_locked[0] && mcycle > u_header.hammer_since[0] + 8000) begin
        u_header.hammer_on[0] = 0;
        note($sformatf("hot partial line released after %0d writes", u_header.hammer_writes[0]));
      end
      if (!done_mask[first]) begin
        job_status(first, state, held, rereads, leftover);
        others = 0;
        for (int j = 0; j < 4; j++) begin
          int other_state;
          int other_held;
          if (j == first || done_mask[j])
            continue;
          job_status(j, other_state, other_held, rereads, leftover);
          if (other_state == ST_ACTIVE)
            others++;
        end
        if (state == ST_ACTIVE && held > ntrk - others)
          fail($sformatf("job %0d holds %0d of %0d trackers with %0d other jobs active", first, held, ntrk, others));
      end
      first = (first + 1) % 4;
      service_irq(done_mask);
      repeat (200) @(posedge mclk);
      if (mcycle > limit)
        fatal($sformatf("hazard jobs %b not done", ~done_mask));
    end
    stall_loop_on = 0;
    u_header.hammer_on[1] = 0;
    note($sformatf("hot full line took %0d writes, %0d writes aimed at stalled ports",
                   u_header.hammer_writes[1], u_header.aimed_writes));

    // check re-reads and their interrupt
    total_rereads = 0;
    for (int j = 0; j < 4; j++) begin
      job_status(j, state, held, rereads, leftover);
      total_rereads += rereads;
    end
    if (u_header.aimed_writes >= 3 && total_rereads == 0)
      fail("host writes hit lines in the port, yet no line was read again");
    if (total_rereads >= 4 && !reread_irq_seen) begin
      u_ahb.read(REG_IRQ_STATUS, resp0);
      if (!resp0[IRQ_REREAD])
        fail($sformatf("%0d re-reads with a limit of 4 raised no interrupt", total_rereads));
    end

    for (int j = 0; j < 4; j++)
      check_job(j, 1);
    release_job(0);
    for (int j = 1; j < 4; j++)
      refuse_open(j, 0);
    for (int j = 1; j < 4; j++)
      release_job(j);

    // check that only OPEN clears a re-read count, not RELEASE or later commands
    reopened = -1;
    for (int j = 0; j < 4; j++)
      for (int k = 0; k < 2; k++) begin
        job_status(j, state, held, rereads, leftover);
        if (rereads != model.jobs[j].rereads)
          fail($sformatf("released job %0d reports %0d re-reads, %0d when it was done", j, rereads,
                         model.jobs[j].rereads));
        if (rereads != 0)
          reopened = j;
      end
    if (reopened >= 0) begin
      open_job(reopened);
      job_status(reopened, state, held, rereads, leftover);
      if (state != ST_LOADING || rereads != 0)
        fail($sformatf("job %0d opened again is in state %0d with %0d re-reads", reopened, state, rereads));
    end
  endtask

  task automatic run_mrst();
    bit [31:0] status;
    bit [31:0] resp0;
    bit [31:0] resp1;
    bit [27:0] frame;
    int        id;
    int        req_tag;
    int        rwd_tag;
    int        polls;
    int        in_place;
    sce_job    job;

    arm_watchdog(120.0);
    set_channels(40, 300, 85);
    power_on(80);
    read_identity();
    set_window(16'hA5C3, 1);
    u_ahb.write(REG_IRQ_ENABLE, 32'h31);
    model.plan_job(0, 128, 12, '{3, 6}, '{4});
    model.load_memory(0);
    model.plan_job(1, 8, 0, none, none);
    traffic(25, 8, 30, 15, 40, 40, 3, 4'b0011);
    post_job(0);
    open_job(1);
    load_sources(1, 8);
    start_job(0);
    job = model.jobs[0];
    in_place = 0;
    while (job.source[in_place] != job.target + 28'(in_place))
      in_place++;

    // abort in mid-job with a table read crossing to mclk
    wait_writes(longint'(job.moves) * 64 * 4 / 10, 60000);
    quiet_headers();
    id = u_ahb.post(1, REG_ARG0, in_place);
    id = u_ahb.post(1, REG_CMD, {26'd0, 2'd0, 4'(OP_TABLE_READ)});
    u_ahb.wait_for(id);
    #(mclk_half * 0.61);
    note("mclk reset asserted");
    assert_resets(0, 1, 0, 0);
    repeat (8) @(posedge hclk);
    first_headers(0, req_tag, rwd_tag);
    repeat (64) @(posedge mclk);
    #(mclk_half * 1.3);
    release_resets(0, 1, 0, 0);
    check_first_headers(req_tag, rwd_tag, 1, "mclk reset");
    traffic(25, 8, 30, 15, 0, 0, 3, 4'b0011);

    // check that the command in flight ends, with an error or its answer
    polls = 0;
    do begin
      u_ahb.read(REG_CMD_STATUS, status);
      polls++;
    end while (status[0] && polls < 400);
    if (status[0])
      fail("command in flight at the mclk reset never ended");
    if (!status[1]) begin
      u_ahb.read(REG_RESP0, resp0);
      if (resp0[27:0] != job.target + 28'(in_place))
        fail($sformatf("TABLE_READ in flight at the reset answered %h", resp0));
    end
    expect_state(0, ST_ABORTED);
    expect_state(1, ST_ABORTED);
    repeat (20) @(posedge fclk);
    u_ahb.read(REG_IRQ_STATUS, status);
    if (status[IRQ_ABORTED + 0] != 1 || status[IRQ_ABORTED + 1] != 1 || status[IRQ_DONE + 0] != 0)
      fail($sformatf("IRQ_STATUS after the abort reads %h", status));
    u_ahb.write(REG_IRQ_STATUS, status);
    expect_refused_window(0, "aborted");
    expect_refused_window(1, "aborted");
    table_read(0, in_place, frame);
    if (frame != job.target + 28'(in_place))
      fail($sformatf("entry of subpage %0d reads %h after the abort", in_place, frame));

    // firmware completes every aborted move
    quiet_headers();
    u_header.drain();
    recover_job(0, $test$plusargs("rollback"));
    expect_state(0, ST_DONE);
    check_job(0, 0);
    traffic(25, 8, 30, 15, 0, 0, 3, 4'b0011);
    repeat (2000) @(posedge mclk);
    command_refused(OP_TABLE_WRITE, 0, 5, 0, "DONE");
    release_job(1);
    release_job(0);
  endtask

  task automatic run_resets();
    bit [31:0] value;
    bit [31:0] status;
    bit [3:0]  done_mask;
    longint    writes_before;
    int        id;
    int        req_tag;
    int        rwd_tag;
    int        state;
    int        held;
    int        rereads;
    bit [27:0] leftover;
    sce_job    job;

    arm_watchdog(200.0);
    set_channels(24, 120, 90);
    power_on(80);
    read_identity();
    set_window(16'hA5C3, 1);
    u_ahb.write(REG_IRQ_ENABLE, 32'h1);
    model.plan_job(0, 160, 8, '{4}, '{3});
    model.load_memory(0);
    traffic(25, 8, 30, 15, 40, 40, 3, 4'b0001);
    post_job(0);
    start_job(0);
    job = model.jobs[0];

    // reset hclk alone in mid-job
    wait_writes(longint'(job.moves) * 64 * 3 / 10, 60000);
    quiet_headers();
    writes_before = engine_writes();
    #(mclk_half * 0.28);
    note("hclk reset asserted");
    assert_resets(0, 0, 1, 0);
    repeat (4) @(posedge hclk);
    first_headers(0, req_tag, rwd_tag);
    repeat (64) @(posedge mclk);
    #(mclk_half * 0.83);
    release_resets(0, 0, 1, 0);
    if (engine_writes() == writes_before)
      fail("the engine stopped during the hclk reset");
    check_first_headers(req_tag, rwd_tag, 0, "hclk reset");
    traffic(25, 8, 30, 15, 40, 40, 3, 4'b0001);

    // reset fclk alone in mid-job, while a command runs in the mclk domain
    wait_writes(longint'(job.moves) * 64 * 6 / 10, 60000);
    id = u_ahb.post(1, REG_CMD, {26'd0, 2'd0, 4'(OP_STATUS)});
    u_ahb.wait_for(id);
    repeat (3) @(posedge mclk);
    note("fclk reset asserted");
    assert_resets(0, 0, 0, 1);
    repeat (64) @(posedge mclk);
    release_with_access(0, 0, 0, 1, REG_CMD_STATUS, id);
    check_first_read(id, 0, "first read after the fclk reset");
    u_ahb.read(REG_IRQ_ENABLE, value);
    u_ahb.read(REG_IRQ_STATUS, status);
    if (value != 0 || status != 0)
      fail($sformatf("IRQ_ENABLE %h and IRQ_STATUS %h after the fclk reset", value, status));
    u_ahb.read(REG_CMD_STATUS, status);
    if (status[0])
      fail("CMD_STATUS busy after the fclk reset");
    u_ahb.read(REG_RESP0, value);
    u_ahb.read(REG_RESP1, status);
    if (value != 0 || status != 0)
      fail($sformatf("RESP0 %h and RESP1 %h after the fclk reset", value, status));
    job_status(0, state, held, rereads, leftover);
    if (state != ST_ACTIVE && state != ST_DONE)
      fail($sformatf("job 0 in state %0d after the fclk reset", state));

    // A job that ended during the reset lost its done bit with IRQ_STATUS.
    if (state == ST_DONE) begin
      job.state = ST_DONE;
      job.settle();
      job.engine_may_run = 0;
    end else begin
      u_ahb.write(REG_IRQ_ENABLE, 32'h1);
      wait_jobs(4'b0001, 60000, "resets");
    end
    check_job(0, 1);
    release_job(0);

    // apply the power-on reset in mid-job
    model.plan_job(1, 96, 8, '{3}, none);
    model.load_memory(1);
    traffic(25, 8, 30, 15, 40, 40, 3, 4'b0010);
    post_job(1);
    start_job(1);
    wait_writes(engine_writes() + longint'(model.jobs[1].moves) * 64 * 3 / 10, 60000);
    quiet_headers();
    note("power-on reset asserted");
    assert_resets(1, 0, 0, 0);
    repeat (6) @(posedge hclk);
    first_headers(1, req_tag, rwd_tag);
    repeat (64) @(posedge mclk);
    // write ARG0 first, so that a dropped write reads back as its reset value
    id = u_ahb.post(1, REG_ARG0, 32'hA5C3_5A3C);
    release_with_access(1, 0, 0, 0, REG_ARG0, id);
    check_first_read(id, 32'hA5C3_5A3C, "ARG0 written first after the power-on reset");
    u_header.wait_tag(req_tag);
    u_header.wait_tag(rwd_tag);
    if (u_header.taken_at[req_tag] != u_header.ready_rise || u_header.taken_at[rwd_tag] != u_header.ready_rise)
      fail("headers held through the power-on reset were not taken when hdr_ready rose");
    if (u_header.result_of[req_tag] != 2 || u_header.result_of[rwd_tag] != 2)
      fail("headers after the power-on reset were not passed with the window cleared");
    traffic(25, 8, 30, 15, 0, 0, 3, 4'b1111);
    for (int j = 0; j < 4; j++) begin
      job_status(j, state, held, rereads, leftover);
      if (state != ST_FREE || held != 0)
        fail($sformatf("after the power-on reset job %0d is in state %0d with %0d trackers", j, state, held));
    end
    for (int t = 0; t < ntrk; t++) begin
      bit [31:0] resp0;
      bit [31:0] resp1;
      command_ok(OP_TRACKER_READ, 0, t, 0, resp0, resp1);
      if (resp0[1:0] != 0)
        fail($sformatf("tracker %0d reads valid %0d and aborted %0d after the power-on reset", t, resp0[0], resp0[1]));
    end
    set_window(16'hA5C3, 1);
    expect_refused_window(1, "reset");
  endtask

  // assert one reset at its minimum length, a set number of mclk cycles
  // after a command crossed from fclk
  localparam int KIND_MRST = 0;
  localparam int KIND_FRST = 1;
  localparam int KIND_HRST = 2;
  localparam int KIND_POR  = 3;
  localparam int KIND_ALL  = 4;
  localparam int KIND_DOMAINS = 5;

  task automatic sweep_iteration(int kind, int offset, int index);
    bit        por;
    bit        mrst;
    bit        hrst;
    bit        frst;
    bit [31:0] status;
    bit [31:0] value;
    bit [31:0] resp0;
    bit [31:0] resp1;
    bit [27:0] frame;
    int        id;
    int        polls;
    int        slot_a;
    int        slot_b;
    int        req_tag;
    int        rwd_tag;
    sce_job    job;

    por = kind == KIND_POR || kind == KIND_ALL;
    mrst = kind == KIND_MRST || kind == KIND_ALL || kind == KIND_DOMAINS;
    hrst = kind == KIND_HRST || kind == KIND_ALL || kind == KIND_DOMAINS;
    frst = kind == KIND_FRST || kind == KIND_ALL || kind == KIND_DOMAINS;
    job = model.jobs[1];
    slot_a = index % 512;
    slot_b = (index + 7) % 512;
    if (frst || por)
      u_ahb.write(REG_IRQ_ENABLE, 32'h3FF);

    if (index % 4 == 0 && (mrst || hrst))
      quiet_headers();

    // send a table read across to mclk
    id = u_ahb.post(1, REG_ARG0, {22'd0, 1'b1, 9'(slot_a)});
    id = u_ahb.post(1, REG_CMD, {26'd0, 2'd1, 4'(OP_TABLE_READ)});
    u_ahb.wait_for(id);
    repeat (offset) @(posedge mclk);
    #(0.001 * (1 + rng_below(355)));
    assert_resets(por, mrst, hrst, frst);
    if (index % 4 == 0 && (mrst || hrst)) begin
      repeat (6) @(posedge hclk);
      first_headers(1, req_tag, rwd_tag);
    end
    repeat (64) @(posedge mclk);
    if (por || frst) begin
      release_with_access(por, mrst, hrst, frst, REG_CMD_STATUS, id);
    end else begin
      #(0.001 * (1 + rng_below(355)));
      release_resets(por, mrst, hrst, frst);
      id = u_ahb.post(0, REG_CMD_STATUS, 0);
    end
    u_ahb.wait_for(id);
    status = u_ahb.read_data[id];
    if (index % 4 == 0 && (mrst || hrst) && !por) begin
      check_first_headers(req_tag, rwd_tag, 1, kind == KIND_MRST ? "mclk reset" : "hclk reset");
      u_header.enabled = 1;
    end

    // check the interrupted command
    if (por || frst) begin
      if (status != 0)
        fail($sformatf("CMD_STATUS reads %h after a reset of the fclk domain", status));
    end else begin
      polls = 0;
      while (status[0] && polls < 400) begin
        u_ahb.read(REG_CMD_STATUS, status);
        polls++;
      end
      if (status[0])
        fail("command never ended after the reset");
      if (hrst && status[1])
        fail("an hclk reset ended a command with an error");
      if (!status[1]) begin
        u_ahb.read(REG_RESP0, resp0);
        if (resp0[27:0] != job.target + 28'(slot_a))
          fail($sformatf("TABLE_READ of occupant %0d answered %h after a reset at offset %0d", slot_a, resp0, offset));
      end
    end
    if (frst || por) begin
      u_ahb.read(REG_IRQ_ENABLE, value);
      u_ahb.read(REG_IRQ_STATUS, status);
      if (value != 0 || status != 0)
        fail($sformatf("IRQ_ENABLE %h and IRQ_STATUS %h after a reset of the fclk domain", value, status));
      u_ahb.read(REG_RESP0, resp0);
      u_ahb.read(REG_RESP1, resp1);
      if (resp0 != 0 || resp1 != 0)
        fail($sformatf("RESP0 %h and RESP1 %h after a reset of the fclk domain", resp0, resp1));
    end

    // check that the next command runs normally
    if (por) begin
      expect_state(1, ST_FREE);
      set_window(16'hA5C3, 1);
      open_job(1);
    end else begin
      table_read(1, {1'b1, 9'(slot_b)}, frame);
      if (frame != job.target + 28'(slot_b))
        fail($sformatf("TABLE_READ after a reset at offset %0d answered %h", offset, frame));
    end
  endtask

  task automatic run_sweep();
    bit [31:0] value;
    bit [31:0] status;
    bit [27:0] frame;
    bit [31:0] resp0;
    bit [31:0] resp1;
    int        state;
    int        held;
    int        rereads;
    bit [27:0] leftover;
    longint    begin_cycle;
    int        length;
    int        index;
    int        last;
    string     kind_name [6];

    arm_watchdog(150.0);
    kind_name = '{"mrst", "frst", "hrst", "por", "por with every domain reset", "mrst, hrst and frst together"};
    set_channels(16, 16, 100);

    // clear whatever state power-up left
    power_on(64);
    read_identity();
    u_ahb.read(REG_IRQ_STATUS, status);
    u_ahb.read(REG_IRQ_ENABLE, value);
    u_ahb.read(REG_CMD_STATUS, resp0);
    if (status != 0 || value != 0 || resp0[1:0] != 0)
      fail($sformatf("after power-on IRQ_STATUS %h, IRQ_ENABLE %h, CMD_STATUS %h", status, value, resp0));
    for (int j = 0; j < 4; j++) begin
      job_status(j, state, held, rereads, leftover);
      if (state != ST_FREE || held != 0)
        fail($sformatf("after power-on job %0d is in state %0d with %0d trackers", j, state, held));
    end
    for (int t = 0; t < ntrk; t++) begin
      command_ok(OP_TRACKER_READ, 0, t, 0, resp0, resp1);
      if (resp0[1:0] != 0)
        fail($sformatf("tracker %0d reads valid %0d and aborted %0d after power-on", t, resp0[0], resp0[1]));
    end
    note("power-on state clean");

    model.plan_job(1, 4, 0, none, none);
    set_window(16'hA5C3, 1);
    traffic(40, 30, 40, 40, 0, 0, 5, 4'b1111);
    open_job(1);

    // measure one command from its write to the idle status
    begin_cycle = mcycle;
    table_read(1, 10'h205, frame);
    length = int'(mcycle - begin_cycle);
    note($sformatf("a command takes about %0d mclk cycles", length));

    index = 0;
    for (int kind = 0; kind < 6; kind++) begin
      last = kind == KIND_HRST ? 12 : (3 * length) / 2 + 8;
      for (int offset = 0; offset <= last; offset += (kind >= KIND_POR ? 4 : 1)) begin
        sweep_iteration(kind, offset, index);
        index++;
      end
      note($sformatf("%s at minimum length swept over %0d offsets", kind_name[kind], last + 1));
    end
  endtask

  task automatic run_window();
    bit [31:0] value;
    bit [31:0] status;
    bit [31:0] resp0;
    bit [31:0] resp1;
    bit [27:0] frame;
    bit        error;
    int        id;
    int        req_tag;
    int        rwd_tag;
    int        tags [$];
    sce_job    job;

    arm_watchdog(60.0);
    tclk_run = 1;
    set_channels(16, 16, 100);
    power_on(64);
    read_identity();

    // check the two-cycle error of unmapped offsets
    u_ahb.read_response(12'h100, value, error);
    if (!error)
      fail("read of unmapped offset 0x100 was not refused");
    u_ahb.read_response(12'hFFC, value, error);
    if (!error)
      fail("read of unmapped offset 0xFFC was not refused");
    u_ahb.read(REG_ID, value);
    if (value != ID_VALUE)
      fail("ID unreadable after an error response");

    // pass headers with the window disabled, then place it
    traffic(40, 30, 40, 30, 0, 0, 5, 4'b1111);
    repeat (400) @(posedge mclk);
    set_window(16'hA5C3, 1);
    repeat (400) @(posedge mclk);
    tags.push_back(u_header.push(REQ, {16'hA5C2, 24'hFF_FFC0}, 0, 0));
    tags.push_back(u_header.push(RWD, {16'hA5C4, 24'h00_0000}, 0, 0));
    tags.push_back(u_header.push(REQ, {16'hA5C3, 24'h00_0000}, 0, 0));
    tags.push_back(u_header.push(RWD, {16'hA5C3, 24'hFF_FFC0}, 1, 0));
    foreach (tags[t]) begin
      u_header.wait_tag(tags[t]);
      if (u_header.result_of[tags[t]] != (t < 2 ? 2 : 1))
        fail($sformatf("window edge header %0d ended with result %0d", t, u_header.result_of[tags[t]]));
    end

    // read back the argument registers
    u_ahb.write(REG_ARG0, 32'hA5F0_0F5A);
    u_ahb.write(REG_ARG1, 32'h5A0F_F0A5);
    u_ahb.read(REG_ARG0, value);
    u_ahb.read(REG_ARG1, status);
    if (value != 32'hA5F0_0F5A || status != 32'h5A0F_F0A5)
      fail($sformatf("ARG0 and ARG1 read back %h and %h", value, status));

    // check the interrupt registers
    u_ahb.write(REG_IRQ_ENABLE, 32'h3FF);
    u_ahb.read(REG_IRQ_ENABLE, value);
    if (value[9:0] != 10'h3FF)
      fail($sformatf("IRQ_ENABLE reads %h", value));
    u_ahb.write(REG_IRQ_ENABLE, 0);

    // try commands that a free job refuses
    command_refused(OP_START, 3, 0, 0, "FREE");
    command_refused(OP_SOURCE, 3, 1, 28'h010_0000, "FREE");
    command_refused(OP_TABLE_WRITE, 3, 1, 28'h010_0000, "FREE");
    command_refused(OP_REPAIRED, 3, 0, 0, "FREE");
    command_refused(OP_RELEASE, 3, 0, 0, "FREE");
    expect_refused_window(3, "unloaded");

    // open a job and leave it loading
    model.plan_job(2, 4, 0, none, none);
    job = model.jobs[2];
    open_job(2);
    command_refused(OP_OPEN, 2, {4'd0, job.target}, {4'd0, job.free_frame}, "LOADING");
    load_sources(2, 4);
    table_read(2, 10'h205, frame);
    if (frame != job.target + 28'h5)
      fail($sformatf("occupant entry 5 reads %h after OPEN", frame));
    table_read(2, 3, frame);
    if (frame != job.source[3])
      fail($sformatf("subpage entry 3 reads %h after SOURCE", frame));
    command_refused(OP_TABLE_WRITE, 2, 3, 28'h010_0000, "LOADING");
    command_refused(OP_REPAIRED, 2, 0, 0, "LOADING");
    command_refused(OP_RELEASE, 2, 0, 0, "LOADING");
    expect_refused_window(2, "loading");
    command_ok(OP_REREAD_LIMIT, 0, 8, 0, resp0, resp1);

    // write a command while another is busy
    u_ahb.write(REG_IRQ_STATUS, 32'h3FF);
    id = u_ahb.post(1, REG_CMD, {26'd0, 2'd2, 4'(OP_STATUS)});
    id = u_ahb.post(1, REG_CMD, {26'd0, 2'd3, 4'(OP_START)});
    u_ahb.wait_for(id);
    do
      u_ahb.read(REG_CMD_STATUS, status);
    while (status[0]);
    if (status[1])
      fail("the command before a dropped write ended with an error");
    u_ahb.read(REG_RESP0, resp0);
    if (resp0[2:0] != ST_LOADING)
      fail($sformatf("STATUS answered %h while another command was dropped", resp0));
    u_ahb.read(REG_IRQ_STATUS, status);
    if (!status[IRQ_CMD_ERR])
      fail("a command written while busy did not set IRQ_STATUS[9]");
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high with IRQ_ENABLE clear");
    u_ahb.write(REG_IRQ_ENABLE, 32'h200);
    repeat (3) @(posedge fclk);
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with IRQ_STATUS[9] enabled");
    u_ahb.write(REG_IRQ_STATUS, 32'h200);
    repeat (3) @(posedge fclk);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq still high after IRQ_STATUS[9] was cleared");
    expect_state(3, ST_FREE);

    // Abort the loading job with a reset one cycle past the minimum, so that
    // the runs hold an mclk reset for both an even and an odd cycle count.
    u_ahb.write(REG_IRQ_ENABLE, 32'h40);
    quiet_headers();
    assert_resets(0, 1, 0, 0);
    repeat (5) @(posedge hclk);
    first_headers(2, req_tag, rwd_tag);
    repeat (65) @(posedge mclk);
    release_resets(0, 1, 0, 0);
    check_first_headers(req_tag, rwd_tag, 1, "mclk reset");
    traffic(40, 30, 40, 30, 0, 0, 5, 4'b1111);
    repeat (40) @(posedge fclk);
    if (ahb_irq !== 1'b1)
      fail("no interrupt for the aborted job");
    u_ahb.read(REG_IRQ_STATUS, status);
    if (!status[IRQ_ABORTED + 2])
      fail($sformatf("IRQ_STATUS reads %h after job 2 was aborted", status));
    u_ahb.write(REG_IRQ_STATUS, status);
    expect_state(2, ST_ABORTED);
    table_read(2, 3, frame);
    if (frame != job.source[3])
      fail($sformatf("subpage entry 3 reads %h after the abort", frame));
    expect_refused_window(2, "aborted");

    // check that the reset marked no tracker aborted, since none was ever taken
    for (int t = 0; t < ntrk; t++) begin
      command_ok(OP_TRACKER_READ, 0, t, 0, resp0, resp1);
      if (resp0[1:0] != 0)
        fail($sformatf("tracker %0d reads valid %0d and aborted %0d after the mclk reset", t, resp0[0], resp0[1]));
    end
    release_job(2);
    expect_state(2, ST_FREE);

    // move the window, then close it
    set_window(16'h5A3C, 1);
    repeat (300) @(posedge mclk);
    tags.delete();
    tags.push_back(u_header.push(REQ, {16'hA5C3, 24'h40_0000}, 0, 0));
    tags.push_back(u_header.push(REQ, {16'h5A3C, 24'h40_0000}, 0, 0));
    foreach (tags[t]) begin
      u_header.wait_tag(tags[t]);
      if (u_header.result_of[tags[t]] != (t == 0 ? 2 : 1))
        fail($sformatf("header %0d after the window moved ended with result %0d", t, u_header.result_of[tags[t]]));
    end
    set_window(16'h5A3C, 0);
    repeat (300) @(posedge mclk);

    // run scan shift, capture and shift again, then return to functional mode
    quiet_headers();
    u_header.drain();
    checks_on = 0;
    u_ahb.hold = 1;
    note("test mode");
    @(negedge tclk);
    test_mode = 1;
    scan_en = 1;
    scan_in = 16'hA5A5;
    repeat (16) @(posedge tclk);
    @(negedge tclk);
    #1;
    scan_en = 0;
    #20;
    test_trig_a = 1;
    #60;
    test_trig_a = 0;
    #20;
    test_trig_b = 1;
    #60;
    test_trig_b = 0;
    #40;
    @(negedge tclk);
    #1;
    scan_en = 1;
    repeat (16) @(posedge tclk);
    test_mode = 0;
    #40;
    @(negedge tclk);
    #1;
    scan_en = 0;
    scan_in = 0;
    note("functional mode");

    power_on(64);
    read_identity();
    for (int j = 0; j < 4; j++)
      expect_state(j, ST_FREE);
    traffic(40, 30, 40, 30, 0, 0, 5, 4'b1111);
    set_window(16'hA5C3, 1);
    repeat (400) @(posedge mclk);
    expect_refused_window(0, "unloaded");
  endtask

  // read CMD_STATUS until busy falls, as firmware polls it
  task automatic wait_not_busy(output bit [31:0] status);
    int polls;
    polls = 0;
    do begin
      u_ahb.read(REG_CMD_STATUS, status);
      polls++;
      if (polls > 400)
        fatal("command still busy after 400 polls");
    end while (status[0] === 1'b1);
  endtask

  // Write the arguments while a command is busy: first while an OPEN runs, then while a
  // TABLE_READ waits for the handshake of an OPEN that was in flight at an fclk reset.
  task automatic run_arguments();
    bit [31:0] status;
    bit [31:0] value;
    int        id [4];
    int        delay;
    int        length;
    bit [27:0] frame;
    sce_job    first;
    sce_job    second;

    arm_watchdog(40.0);
    set_channels(16, 16, 100);
    power_on(80);
    read_identity();
    model.plan_job(0, 0, 0, none, none);
    model.plan_job(1, 0, 0, none, none);
    first = model.jobs[0];
    second = model.jobs[1];

    // write both arguments back to back with the OPEN of job 0
    first.begin_change(ST_LOADING);
    void'(u_ahb.post(1, REG_ARG0, {4'd0, first.target}));
    void'(u_ahb.post(1, REG_ARG1, {4'd0, first.free_frame}));
    void'(u_ahb.post(1, REG_CMD, {26'd0, 2'd0, 4'(OP_OPEN)}));
    id[0] = u_ahb.post(0, REG_CMD_STATUS, 0);
    void'(u_ahb.post(1, REG_ARG0, 32'h1234_5678));
    void'(u_ahb.post(1, REG_ARG1, 32'h0ABC_DEF0));
    id[1] = u_ahb.post(0, REG_CMD_STATUS, 0);
    id[2] = u_ahb.post(0, REG_ARG0, 0);
    id[3] = u_ahb.post(0, REG_ARG1, 0);
    u_ahb.wait_for(id[3]);
    if (u_ahb.read_data[id[0]][0] !== 1'b1 || u_ahb.read_data[id[1]][0] !== 1'b1)
      fail("CMD_STATUS.busy reads 0 just after the OPEN was written");
    if (u_ahb.read_data[id[2]] != {4'd0, first.target})
      fail($sformatf("ARG0 reads %h after it was written while busy, expected %h", u_ahb.read_data[id[2]], first.target));
    if (u_ahb.read_data[id[3]] != {4'd0, first.free_frame})
      fail($sformatf("ARG1 reads %h after it was written while busy, expected %h", u_ahb.read_data[id[3]],
                     first.free_frame));
    wait_not_busy(status);
    if (status[1])
      fail("OPEN of job 0 ended with an error");
    first.settle();
    for (int s = 0; s < 512; s += 73) begin
      table_read(0, 512 + s, frame);
      if (frame != first.target + 28'(s))
        fail($sformatf("entry (1, %0d) of job 0 reads %h, expected %h", s, frame, first.target + 28'(s)));
    end
    note("arguments written while the OPEN ran checked");

    // start the OPEN of job 1 and reset the fclk domain while it runs in mclk
    second.begin_change(ST_LOADING);
    void'(u_ahb.post(1, REG_ARG0, {4'd0, second.target}));
    void'(u_ahb.post(1, REG_ARG1, {4'd0, second.free_frame}));
    id[0] = u_ahb.post(1, REG_CMD, {26'd0, 2'd1, 4'(OP_OPEN)});
    u_ahb.wait_for(id[0]);
    delay = 5 + rng_below(61);
    length = 64 + rng_below(41);
    repeat (delay) @(posedge mclk);
    note($sformatf("fclk reset asserted %0d mclk cycles after the OPEN, for %0d cycles", delay, length));
    assert_resets(0, 0, 0, 1);
    repeat (length) @(posedge mclk);
    release_resets(0, 0, 0, 1);
    repeat (4) @(posedge fclk);

    // Queue a TABLE_READ behind the handshake and write the arguments while it waits, ARG1
    // in the transfer right after the CMD write. The fclk reset cleared ARG1 to 0.
    wait_not_busy(status);
    void'(u_ahb.post(1, REG_ARG0, 32'h200 | 412));
    void'(u_ahb.post(1, REG_CMD, {26'd0, 2'd0, 4'(OP_TABLE_READ)}));
    void'(u_ahb.post(1, REG_ARG1, 32'h0555_5555));
    id[0] = u_ahb.post(0, REG_CMD_STATUS, 0);
    void'(u_ahb.post(1, REG_ARG0, 32'h200 | 166));
    id[1] = u_ahb.post(0, REG_CMD_STATUS, 0);
    id[2] = u_ahb.post(0, REG_ARG1, 0);
    u_ahb.wait_for(id[2]);
    if (u_ahb.read_data[id[0]][0] !== 1'b1 || u_ahb.read_data[id[1]][0] !== 1'b1)
      fail("CMD_STATUS.busy reads 0 just after the TABLE_READ was written");
    if (u_ahb.read_data[id[2]] != 0)
      fail($sformatf("ARG1 reads %h after it was written while busy, expected 0", u_ahb.read_data[id[2]]));
    wait_not_busy(status);
    if (status[1])
      fail("TABLE_READ after the fclk reset ended with an error");
    u_ahb.read(REG_RESP0, value);
    if (value[27:0] != first.target + 28'd412)
      fail($sformatf("TABLE_READ of entry (1, 412) answered %h, expected %h: ARG0 written while busy changed the waiting command",
                     value, first.target + 28'd412));
    expect_state(1, ST_LOADING);
    second.settle();
    note("arguments written while the TABLE_READ waited checked");
  endtask

  // Hold the response to a read of job 0 and the acknowledge of a write across two mclk
  // resets, and return them when job 1 reads on their tracker, the read on its line too.
  task automatic run_heldread();
    bit [3:0] done_mask;
    longint   quiet;
    longint   limit;
    longint   returned;

    arm_watchdog(150.0);
    set_channels(40, 40, 100);
    power_on(80);
    read_identity();
    set_window(16'hA5C3, 1);
    u_ahb.write(REG_IRQ_ENABLE, 32'h2);
    model.plan_job(0, 16, 0, none, none);
    model.load_memory(0);
    post_job(0);
    u_channel1.hold_next_read = 1;
    u_channel1.hold_next_ack = 1;
    start_job(0);
    limit = mcycle + 5000;
    while (!u_channel1.read_held || !u_channel1.ack_held) begin
      @(posedge mclk);
      if (mcycle > limit)
        fatal("job 0 made no read and write on channel 1");
    end
    note($sformatf("channel 1 holds the response to read tag %h and the acknowledge of write tag %h",
                   u_channel1.held_read.tag, u_channel1.held_ack.tag));
    repeat (400) @(posedge mclk);

    // two mclk resets, each at its minimum length
    for (int r = 0; r < 2; r++) begin
      note("mclk reset asserted");
      assert_resets(0, 1, 0, 0);
      repeat (64) @(posedge mclk);
      #(mclk_half * 1.3);
      release_resets(0, 1, 0, 0);
      repeat (40) @(posedge hclk);
      if (hdr_ready !== 1'b1)
        fatal("hdr_ready did not rise after the mclk reset");
    end
    expect_state(0, ST_ABORTED);
    release_job(0);

    // run job 1 on the freed trackers
    model.plan_job(1, 16, 0, none, none);
    model.load_memory(1);
    post_job(1);
    start_job(1);

    // A slice that sends nothing until the held responses are back gets them after a quiet
    // spell on the channel. The controller may return them at any time.
    done_mask = 0;
    quiet = mcycle;
    returned = -1;
    limit = mcycle + 60000;
    while (!done_mask[1]) begin
      @(posedge fclk);
      service_irq(done_mask);
      if (cmd_valid[1] === 1'b1)
        quiet = mcycle;
      if ((u_channel1.read_held || u_channel1.ack_held) && mcycle > quiet + 1000) begin
        note("channel 1 quiet for 1000 cycles, held responses returned");
        u_channel1.return_held_read(mcycle);
        u_channel1.return_held_ack(mcycle);
      end
      if (returned < 0 && !u_channel1.read_held && !u_channel1.ack_held)
        returned = mcycle;
      if (returned >= 0 && mcycle > returned + 20000)
        fatal("job 1 not done 20000 mclk cycles after the held responses were returned: the acknowledge of a write issued before the mclk resets must be dropped");
      if (mcycle > limit)
        fatal("job 1 not done within 60000 mclk cycles");
    end
    if (returned < 0)
      fail("job 1 ended with responses still held in channel 1");
    check_job(1, 1);
    release_job(1);
  endtask

  // read latency of the runs with headers lost in flight, long enough that a read
  // outlasts the header taken just after it
  localparam int LOST_LATENCY = 40;

  bit [17:0] lost_lines [$];

  function automatic longint channel_writes(int channel);
    case (channel)
      0:       return u_channel0.writes;
      1:       return u_channel1.writes;
      2:       return u_channel2.writes;
      default: return u_channel3.writes;
    endcase
  endfunction

  // wait for the engine's first read of a line of a job
  task automatic fresh_read(int j, output bit [11:0] page, output bit [5:0] line);
    bit [17:0] key;
    longint    limit;
    limit = mcycle + 20000;
    forever begin
      @(posedge mclk);
      #(mclk_half * 0.5);
      if (recent_reads.size() != 0) begin
        key = recent_reads[recent_reads.size() - 1];
        if (int'(key[17:16]) == j && line_read_at[key] == mcycle && line_reads[key] == 1) begin
          page = key[17:6];
          line = key[5:0];
          return;
        end
      end
      if (mcycle > limit)
        fatal($sformatf("no first read of a line of job %0d within 20000 cycles", j));
    end
  endtask

  // assert a reset a set number of mclk cycles after the hclk edge that takes a header
  task automatic reset_after_take(int tag, real offset, bit mrst, output longint taken_cycle);
    realtime edge_time;
    int      waited;
    waited = 0;
    do begin
      @(posedge hclk);
      edge_time = $realtime;
      #(mclk_half * 0.1);
      waited++;
      if (waited > 2000)
        fatal($sformatf("directed header %0d not taken after 2000 hclk cycles", tag));
    end while (!u_header.taken_at.exists(tag));
    taken_cycle = mcycle;
    #(edge_time + offset * 2.0 * mclk_half - $realtime);
    note($sformatf("%s reset asserted %0.1f cycles after the header was taken", mrst ? "mclk" : "hclk", offset));
    if (mrst)
      assert_resets(0, 1, 0, 0);
    else
      assert_resets(0, 0, 1, 0);
  endtask

  // release the reset at its minimum length and wait for hdr_ready
  task automatic end_reset(bit mrst);
    int waited;
    repeat (64) @(posedge mclk);
    #(mclk_half * 0.83);
    if (mrst)
      release_resets(0, 1, 0, 0);
    else
      release_resets(0, 0, 1, 0);
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (waited > 40)
        fatal("hdr_ready did not rise after the reset");
    end while (hdr_ready !== 1'b1);
  endtask

  // find the move of a page and read its source and the written bit of a line
  task automatic read_move(int j, bit [11:0] page, bit [5:0] line, output int tracker, output bit [27:0] from_frame,
                           output bit written);
    bit [31:0] resp0;
    bit [31:0] resp1;
    tracker = -1;
    from_frame = 0;
    written = 0;
    for (int t = 0; t < ntrk && tracker < 0; t++) begin
      command_ok(OP_TRACKER_READ, j, {21'd0, 3'd0, 2'd0, 6'(t)}, 0, resp0, resp1);
      if (resp0[0] && resp0[27:16] == page)
        tracker = t;
    end
    if (tracker < 0)
      return;
    command_ok(OP_TRACKER_READ, j, {21'd0, 3'd1, 2'd0, 6'(tracker)}, 0, resp0, resp1);
    from_frame = resp0[27:0];
    command_ok(OP_TRACKER_READ, j, {21'd0, line[5] ? 3'd4 : 3'd3, 2'd0, 6'(tracker)}, 0, resp0, resp1);
    written = resp0[line[4:0]];
  endtask

  // Send a partial RwD to a line whose engine read is in flight and lose it to an hclk
  // reset. The line must not be read again.
  task automatic lost_partial(int j, real offset);
    bit [11:0] page;
    bit [5:0]  line;
    int        tag;
    longint    taken_cycle;
    longint    read_cycle;
    fresh_read(j, page, line);
    read_cycle = mcycle;
    tag = u_header.push(RWD, model.window_address(page, line), 1, 0);
    reset_after_take(tag, offset, 0, taken_cycle);
    if (taken_cycle + 9 >= read_cycle + LOST_LATENCY)
      fail($sformatf("partial RwD to %s line %0d taken %0d cycles after the read, too late for a read in flight",
                     page_name(page), line, taken_cycle - read_cycle));
    end_reset(0);
    u_header.wait_tag(tag);
    if (u_header.result_of[tag] != 3)
      fail($sformatf("partial RwD to %s line %0d ended with result %0d, and hrst_n was asserted %0.1f cycles after its take",
                     page_name(page), line, u_header.result_of[tag], offset));
    lost_lines.push_back(line_key(page, line));
  endtask

  // Make a line dirty while the engine's write of it waits in a stalled port, then send a
  // full-line RwD once the write is accepted, when the line could go to Y, and lose it to an
  // hclk reset or have it answered with err in an mclk reset. Its written bit must stay clear.
  task automatic lost_full(int j, real offset, bit mrst);
    port_stall_t stall;
    bit [27:0]   from_frame;
    bit          written;
    int          tracker;
    int          partial_tag;
    int          full_tag;
    int          req_tag;
    longint      taken_cycle;
    longint      writes_before;
    longint      limit;
    string       what;

    port_stalls.delete();
    arm_stall(rng_below(4), 20, j);
    limit = mcycle + 20000;
    while (port_stalls.size() == 0) begin
      @(posedge mclk);
      #(mclk_half * 0.5);
      if (mcycle > limit)
        fatal($sformatf("no engine write of job %0d within 20000 cycles", j));
    end
    stall = port_stalls.pop_front();
    writes_before = channel_writes(stall.channel);
    partial_tag = u_header.push(RWD, model.window_address(stall.page, stall.line), 1, 0);

    // hold every port once the write is accepted, so that the engine cannot copy the line again
    limit = mcycle + 200;
    while (channel_writes(stall.channel) == writes_before) begin
      @(posedge mclk);
      #(mclk_half * 0.5);
      if (mcycle > limit)
        fatal($sformatf("stalled write of %s line %0d never accepted", page_name(stall.page), stall.line));
    end
    hold_ports(1);
    full_tag = u_header.push(RWD, model.window_address(stall.page, stall.line), 0, 0);
    reset_after_take(full_tag, offset, mrst, taken_cycle);
    end_reset(mrst);

    // check the answers and the line's written bit
    u_header.wait_tag(partial_tag);
    u_header.wait_tag(full_tag);
    if (u_header.result_of[partial_tag] != 0)
      fail($sformatf("partial RwD to %s line %0d ended with result %0d before the reset", page_name(stall.page),
                     stall.line, u_header.result_of[partial_tag]));
    if (u_header.result_of[full_tag] != (mrst ? 1 : 3))
      fail($sformatf("full-line RwD to %s line %0d ended with result %0d, and %s was asserted %0.1f cycles after its take",
                     page_name(stall.page), stall.line, u_header.result_of[full_tag], mrst ? "mrst_n" : "hrst_n", offset));
    if (mrst)
      expect_state(j, ST_ABORTED);
    read_move(j, stall.page, stall.line, tracker, from_frame, written);
    what = mrst ? "answered with err during an mclk reset" : "lost to an hclk reset";
    if (tracker < 0)
      fail($sformatf("no tracker holds %s after the reset", page_name(stall.page)));
    else if (written)
      fail($sformatf("full-line RwD to %s line %0d %s (%0.1f cycles after its take) set the written bit: a header %s changes no tracker state",
                     page_name(stall.page), stall.line, what, offset, what));

    // check that the first header after an hclk reset is answered normally and goes to X
    if (!mrst && tracker >= 0) begin
      req_tag = u_header.push(REQ, model.window_address(stall.page, stall.line), 0, 0);
      u_header.wait_tag(req_tag);
      if (u_header.result_of[req_tag] != 0 || u_header.answer_of[req_tag][39:12] != from_frame)
        fail($sformatf("Req to %s line %0d after the lost RwD ended with result %0d at frame %h, and the line is at X, frame %h",
                       page_name(stall.page), stall.line, u_header.result_of[req_tag],
                       u_header.answer_of[req_tag][39:12], from_frame));
    end
    hold_ports(0);
  endtask

  // headers lost to an hclk reset or answered during an mclk reset
  task automatic run_unanswered();
    arm_watchdog(100.0);
    set_channels(LOST_LATENCY, 40, 100);
    power_on(80);
    read_identity();
    set_window(16'hA5C3, 1);
    u_ahb.write(REG_IRQ_ENABLE, 32'h1);
    traffic(0, 0, 0, 0, 0, 0, 0, 4'b0011);
    u_header.access_delay = 1;

    // lose headers to hclk resets while the job runs on
    model.plan_job(0, 32, 0, none, none);
    model.load_memory(0);
    post_job(0);
    start_job(0);
    lost_full(0, 1.3, 0);
    lost_full(0, 3.3, 0);
    lost_lines.delete();
    for (int k = 0; k < 3; k++)
      lost_partial(0, 1.3 + k);
    wait_jobs(4'b0001, 60000, "unanswered");
    foreach (lost_lines[k])
      if (line_reads[lost_lines[k]] != 1)
        fail($sformatf("%s line %0d was read %0d times after a partial RwD to it was lost to an hclk reset: a header lost to an hclk reset changes no tracker state",
                       page_name(lost_lines[k][17:6]), lost_lines[k][5:0], line_reads[lost_lines[k]]));
    check_job(0, 1);
    release_job(0);

    // Answer a header with err in an mclk reset whose stop is first seen at E9, which aborts
    // the job, and recover the job. A stop seen earlier also drops the query at E9, because
    // the reset lasts 64 cycles.
    model.plan_job(1, 8, 0, none, none);
    model.load_memory(1);
    post_job(1);
    start_job(1);
    lost_full(1, 5.3, 1);
    quiet_headers();
    u_header.drain();
    recover_job(1, 0);
    expect_state(1, ST_DONE);
    check_job(1, 0);
    release_job(1);
  endtask

  move_t held_moves [$];

  // read the written bits of one tracker
  task automatic read_written(int j, int tracker, output bit [63:0] written);
    bit [31:0] resp0;
    bit [31:0] resp1;
    command_ok(OP_TRACKER_READ, j, {21'd0, 3'd3, 2'd0, 6'(tracker)}, 0, resp0, resp1);
    written[31:0] = resp0;
    command_ok(OP_TRACKER_READ, j, {21'd0, 3'd4, 2'd0, 6'(tracker)}, 0, resp0, resp1);
    written[63:32] = resp0;
  endtask

  // read every valid tracker of a job into held_moves
  task automatic read_held_moves(int j);
    move_t     move;
    bit [31:0] resp0;
    bit [31:0] resp1;
    held_moves.delete();
    for (int t = 0; t < ntrk; t++) begin
      command_ok(OP_TRACKER_READ, j, {21'd0, 3'd0, 2'd0, 6'(t)}, 0, resp0, resp1);
      if (!resp0[0] || resp0[3:2] != 2'(j))
        continue;
      move.tracker = t;
      move.page = resp0[27:16];
      command_ok(OP_TRACKER_READ, j, {21'd0, 3'd1, 2'd0, 6'(t)}, 0, resp0, resp1);
      move.from_frame = resp0[27:0];
      command_ok(OP_TRACKER_READ, j, {21'd0, 3'd2, 2'd0, 6'(t)}, 0, resp0, resp1);
      move.to_frame = resp0[27:0];
      read_written(j, t, move.written);
      held_moves.push_back(move);
    end
  endtask

  // Send a full-line RwD to every line of every page that the trackers hold, twice, with
  // every port held so that the engine writes no line. The first write finds its line neither
  // dirty nor written and must go to X without setting the written bit. The second finds it
  // dirty: where another held move still empties its Y, the line at Y is not free and the
  // write must go to X again. On a move whose Y is free it may go to Y, and the written bits
  // must then name exactly the lines sent there (Sorrento-CE interface, Where requests meet).
  task automatic run_fullwrite();
    int        state;
    int        held;
    int        rereads;
    int        tags [$];
    int        tag;
    int        first;
    int        to_y_count;
    int        free_moves;
    bit        y_taken [$];
    bit [63:0] to_y [$];
    bit [63:0] written;
    bit [27:0] leftover;
    bit [27:0] frame;
    longint    limit;

    arm_watchdog(60.0);
    set_channels(16, 16, 100);
    power_on(80);
    read_identity();
    set_window(16'hA5C3, 1);
    u_ahb.write(REG_IRQ_ENABLE, 32'h1);
    traffic(0, 0, 0, 0, 0, 0, 0, 4'b0001);
    model.plan_job(0, 32, 0, none, none);
    model.load_memory(0);
    post_job(0);

    // start with every port held, so that the trackers fill and no line is copied
    hold_ports(1);
    start_job(0);
    limit = mcycle + 4000;
    do begin
      repeat (200) @(posedge mclk);
      job_status(0, state, held, rereads, leftover);
    end while (held < ntrk && mcycle < limit);
    if (held < ntrk)
      fail($sformatf("job 0 holds %0d of %0d trackers with every port held", held, ntrk));
    read_held_moves(0);
    free_moves = 0;
    foreach (held_moves[m]) begin
      y_taken.push_back(0);
      to_y.push_back(0);
      foreach (held_moves[k])
        if (k != m && held_moves[k].from_frame == held_moves[m].to_frame)
          y_taken[m] = 1;
      if (!y_taken[m])
        free_moves++;
      if (held_moves[m].written != 0)
        fail($sformatf("tracker %0d reads written bits %h before any write was accepted", held_moves[m].tracker,
                       held_moves[m].written));
    end
    note($sformatf("%0d trackers held with every port held, %0d of them with a free Y", held_moves.size(), free_moves));

    // first write of each line, to X
    tags.delete();
    foreach (held_moves[m])
      for (int l = 0; l < 64; l++)
        tags.push_back(u_header.push(RWD, model.window_address(held_moves[m].page, 6'(l)), 0, 0));
    foreach (held_moves[m])
      for (int l = 0; l < 64; l++) begin
        tag = tags[64 * m + l];
        u_header.wait_tag(tag);
        frame = u_header.answer_of[tag][39:12];
        if (u_header.result_of[tag] != 0)
          fail($sformatf("full-line RwD to %s line %0d ended with result %0d", page_name(held_moves[m].page), l,
                         u_header.result_of[tag]));
        else if (frame != held_moves[m].from_frame)
          fail($sformatf("full-line RwD to %s line %0d (tracker %0d), neither dirty nor written, went to frame %h, not to X at %h",
                         page_name(held_moves[m].page), l, held_moves[m].tracker, frame, held_moves[m].from_frame));
      end
    foreach (held_moves[m]) begin
      read_written(0, held_moves[m].tracker, written);
      if (written != 0)
        fail($sformatf("tracker %0d reads written bits %h after full-line RwDs to clean lines", held_moves[m].tracker,
                       written));
    end
    note($sformatf("%0d full-line RwDs to clean lines checked", tags.size()));

    // Write each line again, the moves whose Y is still to be emptied first. A line sent to Y
    // on a move with a free Y frees that line of the next move 35 cycles later.
    for (int pass = 1; pass >= 0; pass--) begin
      tags.delete();
      foreach (held_moves[m])
        if (y_taken[m] == pass)
          for (int l = 0; l < 64; l++)
            tags.push_back(u_header.push(RWD, model.window_address(held_moves[m].page, 6'(l)), 0, 0));
      first = 0;
      foreach (held_moves[m]) begin
        if (y_taken[m] != pass)
          continue;
        for (int l = 0; l < 64; l++) begin
          tag = tags[first + l];
          u_header.wait_tag(tag);
          frame = u_header.answer_of[tag][39:12];
          if (u_header.result_of[tag] != 0)
            fail($sformatf("full-line RwD to %s line %0d ended with result %0d", page_name(held_moves[m].page), l,
                           u_header.result_of[tag]));
          else if (frame == held_moves[m].to_frame && !y_taken[m])
            to_y[m][l] = 1;
          else if (frame != held_moves[m].from_frame && y_taken[m])
            fail($sformatf("full-line RwD to dirty %s line %0d (tracker %0d), whose Y at %h is still to be emptied, went to frame %h, not to X at %h",
                           page_name(held_moves[m].page), l, held_moves[m].tracker, held_moves[m].to_frame, frame,
                           held_moves[m].from_frame));
          else if (frame != held_moves[m].from_frame)
            fail($sformatf("full-line RwD to dirty %s line %0d (tracker %0d) went to frame %h, neither X at %h nor Y at %h",
                           page_name(held_moves[m].page), l, held_moves[m].tracker, frame, held_moves[m].from_frame,
                           held_moves[m].to_frame));
        end
        first += 64;
      end
    end

    // the written bits name the lines sent to Y
    to_y_count = 0;
    foreach (held_moves[m]) begin
      read_written(0, held_moves[m].tracker, written);
      if (written != to_y[m])
        fail($sformatf("tracker %0d reads written bits %h, and full-line RwDs went to Y on lines %h", held_moves[m].tracker,
                       written, to_y[m]));
      to_y_count += $countones(to_y[m]);
    end
    note($sformatf("second full-line RwDs: %0d of %0d lines went to Y", to_y_count, 64 * held_moves.size()));
    if (to_y_count == 0 && free_moves != 0)
      fail("no full-line RwD to a dirty line of a move with a free Y went to Y");

    // let the job finish and check its pages
    hold_ports(0);
    wait_jobs(4'b0001, 60000, "fullwrite");
    check_job(0, 1);
    release_job(0);
  endtask

  // Run the checks of the release 1.1 defects, then the routing of full-line writes, one after
  // another in one run. Each part powers the block on again, and the settings of the models
  // that a part changes are put back.
  task automatic end_part();
    quiet_headers();
    u_header.access_delay = 0;
    set_latency_ranges(0, 0);
    free_line_checks(0);
    ack_latency_of.delete();
    u_channel1.hold_next_read = 0;
    u_channel1.hold_next_ack = 0;
    u_channel1.read_held = 0;
    u_channel1.ack_held = 0;
    u_channel1.held_returned = 0;
    recent_lines.delete();
    recent_reads.delete();
    line_reads.delete();
    line_read_at.delete();
    line_written_at.delete();
    for (int j = 0; j < 4; j++)
      repeat_reads[j] = 0;
  endtask

  task automatic run_defects();
    note("part cycles");
    run_cycles();
    end_part();
    note("part dirty");
    run_dirty();
    end_part();
    note("part arguments");
    run_arguments();
    end_part();
    note("part heldread");
    run_heldread();
    end_part();
    note("part unanswered");
    run_unanswered();
    end_part();
    note("part fullwrite");
    run_fullwrite();
  endtask

  initial begin
    string test;
    int    seed;
    int    boundary;
    finished = 0;
    error_count = 0;
    checks_on = 0;
    mcycle = 0;
    stall_loop_on = 0;
    stall_loop_pause = 0;
    irq_high = 0;
    irq_rise = 0;
    reread_irq_seen = 0;
    ntrk = 32;
    por_n = 0;
    mrst_n = 1;
    hrst_n = 1;
    frst_n = 1;
    test_mode = 0;
    scan_en = 0;
    test_trig_a = 0;
    test_trig_b = 0;
    scan_in = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_seed(seed);
    model = new();
    $display("bench: run %s, seed %0d", test, seed);

    // let every component set its defaults before the run changes them
    #0.2;
    if ($value$plusargs("boundary=%d", boundary))
      u_header.boundary_percent = boundary;

    case (test)
      "workload": run_workload();
      "latency":  run_latency();
      "ratelat":  run_ratelat();
      "swap":     run_swap();
      "rewrite":  run_rewrite();
      "hazards":  run_hazards();
      "mrst":     run_mrst();
      "resets":   run_resets();
      "sweep":    run_sweep();
      "window":   run_window();
      "defects":  ;
      default:    fatal($sformatf("unknown run %s", test));
    endcase

    // The defect checks run alone (+test=defects) or after another run (+defects), which
    // keeps the sign-off bench at twelve runs. The simulator copies a task into each place
    // that calls it, so they are called from this one place.
    if (test == "defects" || $test$plusargs("defects")) begin
      if (test != "defects")
        end_part();
      run_defects();
    end

    u_header.enabled = 0;
    u_header.drain();
    note($sformatf("%0d headers taken, %0d rewritten, %0d refused, %0d passed, %0d host reads and %0d host writes checked",
                   u_header.taken_count, u_header.rewrite_count, u_header.error_count_answers, u_header.pass_count,
                   model.reads_checked, model.writes_applied));
    finish_run();
  end

endmodule
