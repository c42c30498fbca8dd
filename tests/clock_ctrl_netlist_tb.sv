// Clock controller netlist testbench

module clock_ctrl_netlist_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int MCLK_HALF = 357;
  localparam int HCLK_HALF = 714;
  localparam int TCLK_HALF = 5000;
  localparam int SETTLE = 20000;

  logic mclk = 1'b0;
  logic hclk = 1'b0;
  logic tclk = 1'b0;
  logic por_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b1;
  logic trig_a = 1'b0;
  logic trig_b = 1'b0;
  wire root_a = dut.\u_clock_ctrl_a.u_root_or .Y;
  wire root_b = dut.\u_clock_ctrl_b.u_root_or .Y;

  int errors = 0;
  int unknowns = 0;
  int edges_a = 0;
  int edges_b = 0;
  int edges_m = 0;
  int edges_h = 0;
  int edges_t = 0;
  time last_rise_a = 0;
  time prev_rise_a = 0;
  time last_rise_b = 0;
  time prev_rise_b = 0;
  time last_edge_a = 0;
  time last_edge_b = 0;
  bit check_known = 1'b0;
  bit check_shape = 1'b0;
  bit check_shift = 1'b0;

  // The core is held in reset and its data inputs idle, so only the controllers and the
  // scan chains move.
  sorrento_ce dut (
    .mclk              (mclk),
    .hclk              (hclk),
    .fclk              (1'b0),
    .tclk              (tclk),
    .por_n             (por_n),
    .mrst_n            (1'b0),
    .hrst_n            (1'b0),
    .frst_n            (1'b0),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .test_trig_a       (trig_a),
    .test_trig_b       (trig_b),
    .scan_in           ('0),
    .scan_out          (),
    .ch0_cmd_valid     (),
    .ch0_cmd_ready     (1'b0),
    .ch0_cmd_write     (),
    .ch0_cmd_last      (),
    .ch0_cmd_addr      (),
    .ch0_cmd_tag       (),
    .ch0_wdata         (),
    .ch0_rdata_valid   (1'b0),
    .ch0_rdata_last    (1'b0),
    .ch0_rdata_tag     ('0),
    .ch0_rdata         ('0),
    .ch0_wack_valid    (1'b0),
    .ch0_wack_tag      ('0),
    .ch1_cmd_valid     (),
    .ch1_cmd_ready     (1'b0),
    .ch1_cmd_write     (),
    .ch1_cmd_last      (),
    .ch1_cmd_addr      (),
    .ch1_cmd_tag       (),
    .ch1_wdata         (),
    .ch1_rdata_valid   (1'b0),
    .ch1_rdata_last    (1'b0),
    .ch1_rdata_tag     ('0),
    .ch1_rdata         ('0),
    .ch1_wack_valid    (1'b0),
    .ch1_wack_tag      ('0),
    .ch2_cmd_valid     (),
    .ch2_cmd_ready     (1'b0),
    .ch2_cmd_write     (),
    .ch2_cmd_last      (),
    .ch2_cmd_addr      (),
    .ch2_cmd_tag       (),
    .ch2_wdata         (),
    .ch2_rdata_valid   (1'b0),
    .ch2_rdata_last    (1'b0),
    .ch2_rdata_tag     ('0),
    .ch2_rdata         ('0),
    .ch2_wack_valid    (1'b0),
    .ch2_wack_tag      ('0),
    .ch3_cmd_valid     (),
    .ch3_cmd_ready     (1'b0),
    .ch3_cmd_write     (),
    .ch3_cmd_last      (),
    .ch3_cmd_addr      (),
    .ch3_cmd_tag       (),
    .ch3_wdata         (),
    .ch3_rdata_valid   (1'b0),
    .ch3_rdata_last    (1'b0),
    .ch3_rdata_tag     ('0),
    .ch3_rdata         ('0),
    .ch3_wack_valid    (1'b0),
    .ch3_wack_tag      ('0),
    .hdr_ready         (),
    .hdr_req_valid     (1'b0),
    .hdr_req_addr      ('0),
    .hdr_req_out_valid (),
    .hdr_req_out_addr  (),
    .hdr_req_out_err   (),
    .hdr_rwd_valid     (1'b0),
    .hdr_rwd_addr      ('0),
    .hdr_rwd_partial   (1'b0),
    .hdr_rwd_out_valid (),
    .hdr_rwd_out_addr  (),
    .hdr_rwd_out_err   (),
    .ahb_hsel          (1'b0),
    .ahb_haddr         ('0),
    .ahb_htrans        ('0),
    .ahb_hwrite        (1'b0),
    .ahb_hwdata        ('0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (),
    .ahb_hresp         (),
    .ahb_hrdata        (),
    .ahb_irq           ()
  );

  // drive the clocks, hclk rising with every other mclk edge
  always #(MCLK_HALF) mclk = ~mclk;
  always #(HCLK_HALF) hclk = ~hclk;

  bit tclk_run = 1'b0;

  initial begin
    #(1234);
    forever begin
      #(TCLK_HALF);
      if (tclk_run || tclk)
        tclk = ~tclk;
    end
  end

  // count edges
  always @(posedge mclk) edges_m++;
  always @(posedge hclk) edges_h++;
  always @(posedge tclk) edges_t++;

  always @(posedge root_a) begin
    edges_a++;
    prev_rise_a = last_rise_a;
    last_rise_a = $time;
  end

  always @(posedge root_b) begin
    edges_b++;
    prev_rise_b = last_rise_b;
    last_rise_b = $time;
  end

  // flag a root that is unknown once the power-up state is set
  always @(root_a or root_b or check_known) begin
    if (check_known && ($isunknown(root_a) || $isunknown(root_b))) begin
      unknowns++;
      if (unknowns <= 5)
        $display("clock_ctrl: FAIL unknown root at %0t (A %b, B %b)", $time, root_a, root_b);
      errors++;
    end
  end

  // flag any high or low phase shorter than the functional half period
  always @(root_a) begin
    if (check_shape && ($time - last_edge_a) < time'(MCLK_HALF)) begin
      $display("clock_ctrl: FAIL root A phase of %0t ps at %0t", $time - last_edge_a, $time);
      errors++;
    end
    last_edge_a = $time;
  end

  always @(root_b) begin
    if (check_shape && ($time - last_edge_b) < time'(HCLK_HALF)) begin
      $display("clock_ctrl: FAIL root B phase of %0t ps at %0t", $time - last_edge_b, $time);
      errors++;
    end
    last_edge_b = $time;
  end

  // in shift both roots must follow tclk exactly
  always @(tclk or root_a or root_b) begin
    #(1);
    if (check_shift && (root_a !== tclk || root_b !== tclk)) begin
      $display("clock_ctrl: FAIL root differs from tclk in shift at %0t (A %b, B %b, tclk %b)",
               $time, root_a, root_b, tclk);
      errors++;
    end
  end

  task automatic expect_count(input string what, input int got, input int want);
    if (got != want) begin
      $display("clock_ctrl: FAIL %s: %0d edges, expected %0d", what, got, want);
      errors++;
    end else begin
      $display("clock_ctrl:   %s: %0d edges", what, got);
    end
  endtask

  // compare each root with its functional clock over a window
  task automatic check_functional(input string what);
    int start_a;
    int start_b;
    int start_m;
    int start_h;
    start_a = edges_a;
    start_b = edges_b;
    start_m = edges_m;
    start_h = edges_h;
    #(100000);
    expect_count({what, ", root A"}, edges_a - start_a, edges_m - start_m);
    expect_count({what, ", root B"}, edges_b - start_b, edges_h - start_h);
  endtask

  // pulse a trigger and count what each root passes
  task automatic capture_trigger(input bit on_a, input int hold, input int want_a, input int want_b);
    int start_a;
    int start_b;
    start_a = edges_a;
    start_b = edges_b;
    if (on_a)
      trig_a = 1'b1;
    else
      trig_b = 1'b1;
    #(hold);
    trig_a = 1'b0;
    trig_b = 1'b0;
    #(40000);
    expect_count(on_a ? "capture trigger A, root A" : "capture trigger B, root A", edges_a - start_a, want_a);
    expect_count(on_a ? "capture trigger A, root B" : "capture trigger B, root B", edges_b - start_b, want_b);
    if (on_a && want_a == 2 && last_rise_a - prev_rise_a != 2 * MCLK_HALF) begin
      $display("clock_ctrl: FAIL root A pulses %0t ps apart", last_rise_a - prev_rise_a);
      errors++;
    end
    if (!on_a && want_b == 2 && last_rise_b - prev_rise_b != 2 * HCLK_HALF) begin
      $display("clock_ctrl: FAIL root B pulses %0t ps apart", last_rise_b - prev_rise_b);
      errors++;
    end
  endtask

  // change scan_en while tclk is low
  task automatic set_scan_en(input bit value);
    @(negedge tclk);
    #(1000);
    scan_en = value;
  endtask

  // hold a while in shift, checking the roots against tclk and giving triggers
  task automatic check_shift_window(input string what);
    int start_a;
    int start_b;
    int start_t;
    #(3 * 2 * TCLK_HALF);
    start_a = edges_a;
    start_b = edges_b;
    start_t = edges_t;
    check_shift = 1'b1;
    #(4321);
    trig_a = 1'b1;
    #(20000);
    trig_b = 1'b1;
    #(20000);
    trig_a = 1'b0;
    #(3000);
    trig_b = 1'b0;
    #(100000);
    check_shift = 1'b0;
    expect_count({what, ", root A"}, edges_a - start_a, edges_t - start_t);
    expect_count({what, ", root B"}, edges_b - start_b, edges_t - start_t);
  endtask

  // Hold the enable flops through their own set and reset inside the cell models, since the
  // state of a flop model cannot be written. The functional clocks run meanwhile and clear
  // the unknown pulse logic, so the state after release is the worst power-up state.
  task automatic hold_power_up_state(input int settle);
    force dut.\u_clock_ctrl_a.u_test_sel1 .int_fwire_r = 1'b1;
    force dut.\u_clock_ctrl_a.u_test_sel2 .int_fwire_s = 1'b1;
    force dut.\u_clock_ctrl_a.u_func_sel1 .int_fwire_s = 1'b1;
    force dut.\u_clock_ctrl_a.u_func_sel2 .int_fwire_r = 1'b1;
    force dut.\u_clock_ctrl_b.u_test_sel1 .int_fwire_r = 1'b1;
    force dut.\u_clock_ctrl_b.u_test_sel2 .int_fwire_s = 1'b1;
    force dut.\u_clock_ctrl_b.u_func_sel1 .int_fwire_s = 1'b1;
    force dut.\u_clock_ctrl_b.u_func_sel2 .int_fwire_r = 1'b1;
    #(settle);
    release dut.\u_clock_ctrl_a.u_test_sel1 .int_fwire_r;
    release dut.\u_clock_ctrl_a.u_test_sel2 .int_fwire_s;
    release dut.\u_clock_ctrl_a.u_func_sel1 .int_fwire_s;
    release dut.\u_clock_ctrl_a.u_func_sel2 .int_fwire_r;
    release dut.\u_clock_ctrl_b.u_test_sel1 .int_fwire_r;
    release dut.\u_clock_ctrl_b.u_test_sel2 .int_fwire_s;
    release dut.\u_clock_ctrl_b.u_func_sel1 .int_fwire_s;
    release dut.\u_clock_ctrl_b.u_func_sel2 .int_fwire_r;
  endtask

  initial begin
    int start_a;
    int start_b;

    // Power up outside test mode with tclk stopped, scan_en high and the test side enabled.
    // The functional clock stays blocked until por_n is asserted.
    $display("clock_ctrl: power-up with test-side enables at 1");
    #(1);
    hold_power_up_state(SETTLE);
    check_known = 1'b1;
    start_a = edges_a;
    start_b = edges_b;
    #(20000);
    expect_count("before por_n, root A", edges_a - start_a, 0);
    expect_count("before por_n, root B", edges_b - start_b, 0);
    #(777);
    por_n = 1'b0;
    #(20000);
    check_shape = 1'b1;
    check_functional("func under por_n");
    por_n = 1'b1;

    // the same state again, now released by scan_en falling
    $display("clock_ctrl: power-up state released by scan_en");
    check_shape = 1'b0;
    #(1111);
    hold_power_up_state(1000);
    start_a = edges_a;
    start_b = edges_b;
    #(20000);
    expect_count("blocked, root A", edges_a - start_a, 0);
    expect_count("blocked, root B", edges_b - start_b, 0);
    scan_en = 1'b0;
    #(20000);
    check_shape = 1'b1;
    check_functional("func after scan_en low");
    tclk_run = 1'b1;

    // triggers in func change nothing
    $display("clock_ctrl: func mode");
    fork
      check_functional("func with triggers");
      begin
        #(10000);
        trig_a = 1'b1;
        trig_b = 1'b1;
        #(20000);
        trig_a = 1'b0;
        trig_b = 1'b0;
      end
    join

    // enter shift
    $display("clock_ctrl: shift");
    @(negedge tclk);
    #(1000);
    test_mode = 1'b1;
    scan_en = 1'b1;
    check_shift_window("shift");

    // capture pulses, one domain at a time
    $display("clock_ctrl: capture");
    set_scan_en(1'b0);
    start_a = edges_a;
    start_b = edges_b;
    #(50000);
    expect_count("capture idle, root A", edges_a - start_a, 0);
    expect_count("capture idle, root B", edges_b - start_b, 0);
    capture_trigger(1'b1, 5000, 2, 0);
    capture_trigger(1'b0, 5000, 0, 2);
    capture_trigger(1'b1, 1500, 2, 0);
    capture_trigger(1'b0, 20000, 0, 2);

    // shift again, then capture once more
    $display("clock_ctrl: shift again");
    set_scan_en(1'b1);
    check_shift_window("shift again");
    $display("clock_ctrl: capture again");
    set_scan_en(1'b0);
    capture_trigger(1'b1, 3000, 2, 0);
    capture_trigger(1'b0, 3000, 0, 2);

    // leave test mode from shift, with tclk still running
    $display("clock_ctrl: back to func from shift");
    set_scan_en(1'b1);
    #(50000);
    @(negedge tclk);
    #(1000);
    test_mode = 1'b0;
    #(50000);
    set_scan_en(1'b0);
    #(20000);
    check_functional("func after shift");

    // leave test mode straight from capture, where the test clock is stopped
    $display("clock_ctrl: shift, capture, then back to func from capture");
    @(negedge tclk);
    #(1000);
    test_mode = 1'b1;
    scan_en = 1'b1;
    check_shift_window("shift third time");
    set_scan_en(1'b0);
    capture_trigger(1'b1, 3000, 2, 0);
    capture_trigger(1'b0, 3000, 0, 2);
    #(7777);
    test_mode = 1'b0;
    #(20000);
    check_functional("func after capture");

    if (errors == 0) begin
      $display("CLOCK_CTRL_NETLIST PASS");
    end else begin
      $display("CLOCK_CTRL_NETLIST FAIL (%0d errors)", errors);
      $error("clock controller netlist check failed");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #(20000000);
    $display("CLOCK_CTRL_NETLIST FAIL (timeout)");
    $error("clock controller netlist check timed out");
    $finish;
  end

endmodule
