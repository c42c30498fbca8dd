// Clock controller testbench

module clock_ctrl_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int MCLK_HALF = 357;
  localparam int HCLK_HALF = 714;
  localparam int TCLK_HALF = 5000;

  logic mclk = 1'b0;
  logic hclk = 1'b0;
  logic tclk = 1'b0;
  logic por_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b1;
  logic trig_a = 1'b0;
  logic trig_b = 1'b0;
  logic root_a;
  logic root_b;

  int errors = 0;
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
  bit check_shape = 1'b0;
  bit check_shift = 1'b0;

  clock_ctrl u_ctrl_a (
    .func_clk  (mclk),
    .tclk      (tclk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .trigger   (trig_a),
    .por_n     (por_n),
    .root_clk  (root_a)
  );

  clock_ctrl u_ctrl_b (
    .func_clk  (hclk),
    .tclk      (tclk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .trigger   (trig_b),
    .por_n     (por_n),
    .root_clk  (root_b)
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

  // flag any high or low phase shorter than the functional half period
  always @(root_a) begin
    if (check_shape && ($time - last_edge_a) < time'(MCLK_HALF)) begin
      $display("FAIL: root A phase of %0t ps at %0t", $time - last_edge_a, $time);
      errors++;
    end
    last_edge_a = $time;
  end

  always @(root_b) begin
    if (check_shape && ($time - last_edge_b) < time'(HCLK_HALF)) begin
      $display("FAIL: root B phase of %0t ps at %0t", $time - last_edge_b, $time);
      errors++;
    end
    last_edge_b = $time;
  end

  // in shift both roots must follow tclk exactly
  always @(tclk or root_a or root_b) begin
    #(1);
    if (check_shift && (root_a !== tclk || root_b !== tclk)) begin
      $display("FAIL: root differs from tclk in shift at %0t (A %b, B %b, tclk %b)", $time, root_a, root_b, tclk);
      errors++;
    end
  end

  task automatic expect_count(input string what, input int got, input int want);
    if (got != want) begin
      $display("FAIL: %s: %0d edges, expected %0d", what, got, want);
      errors++;
    end else begin
      $display("  %s: %0d edges", what, got);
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
      $display("FAIL: root A pulses %0t ps apart", last_rise_a - prev_rise_a);
      errors++;
    end
    if (!on_a && want_b == 2 && last_rise_b - prev_rise_b != 2 * HCLK_HALF) begin
      $display("FAIL: root B pulses %0t ps apart", last_rise_b - prev_rise_b);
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

  // put both controllers into the worst power-up state
  task automatic force_power_up_state();
    u_ctrl_a.u_test_sel1.QN = 1'b0;
    u_ctrl_a.u_test_sel2.QN = 1'b1;
    u_ctrl_a.u_func_sel1.QN = 1'b1;
    u_ctrl_a.u_func_sel2.QN = 1'b0;
    u_ctrl_b.u_test_sel1.QN = 1'b0;
    u_ctrl_b.u_test_sel2.QN = 1'b1;
    u_ctrl_b.u_func_sel1.QN = 1'b1;
    u_ctrl_b.u_func_sel2.QN = 1'b0;
    force u_ctrl_a.gate_open = 1'b0;
    force u_ctrl_a.pulse_pending = 1'b0;
    force u_ctrl_b.gate_open = 1'b0;
    force u_ctrl_b.pulse_pending = 1'b0;
    #(1);
    release u_ctrl_a.gate_open;
    release u_ctrl_a.pulse_pending;
    release u_ctrl_b.gate_open;
    release u_ctrl_b.pulse_pending;
  endtask

  initial begin
    int start_a;
    int start_b;

    // Power up outside test mode with tclk stopped, scan_en high and the test side enabled.
    // The functional clock stays blocked until por_n is asserted.
    $display("power-up with test-side enables at 1");
    #(1);
    force_power_up_state();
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
    $display("power-up state released by scan_en");
    check_shape = 1'b0;
    #(1111);
    force_power_up_state();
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
    $display("func mode");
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
    $display("shift");
    @(negedge tclk);
    #(1000);
    test_mode = 1'b1;
    scan_en = 1'b1;
    check_shift_window("shift");

    // capture pulses, one domain at a time
    $display("capture");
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
    $display("shift again");
    set_scan_en(1'b1);
    check_shift_window("shift again");
    $display("capture again");
    set_scan_en(1'b0);
    capture_trigger(1'b1, 3000, 2, 0);
    capture_trigger(1'b0, 3000, 0, 2);

    // leave test mode from shift, with tclk still running
    $display("back to func from shift");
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
    $display("shift, capture, then back to func from capture");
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

    if (errors == 0)
      $display("CLOCK_CTRL PASS");
    else
      $display("CLOCK_CTRL FAIL (%0d errors)", errors);
    $finish;
  end

  // stop a hung run
  initial begin
    #(20000000);
    $display("CLOCK_CTRL FAIL (timeout)");
    $finish;
  end

endmodule
