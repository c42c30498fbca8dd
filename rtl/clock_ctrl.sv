// On-chip clock controller

module clock_ctrl (
  input  logic func_clk,
  input  logic tclk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic trigger,
  input  logic por_n,
  output logic root_clk
);

  logic scan_en_sync;
  logic test_mode_sync;
  logic test_mode_late;
  logic trigger_sync;
  logic trigger_last;
  logic capture;
  logic start;
  logic gate_open;
  logic pulse_pending;
  logic pulse_clk;
  logic shift_clk;
  logic test_clk;
  logic func_clk_n;
  logic test_clk_n;
  logic func_request;
  logic func_clear_n;
  logic func_sel1_n;
  logic func_enable;
  logic test_request;
  logic test_clear_n;
  logic test_sel1_n;
  logic test_enable;
  logic func_gated;
  logic test_gated;

  // bring trigger, scan enable and test mode into the functional clock
  sync_2ff #(
    .WIDTH (3)
  ) u_trigger_sync (
    .clk (func_clk),
    .d   ({test_mode, scan_en, trigger}),
    .q   ({test_mode_sync, scan_en_sync, trigger_sync})
  );

  // Capture starts a cycle after the synchronized test mode, so that test_mode and scan_en
  // rising together never read as capture, whichever way their first stages resolve. It ends
  // as soon as test_mode falls.
  always_ff @(posedge func_clk) begin
    test_mode_late <= test_mode_sync;
  end

  // start a pulse pair on a trigger edge in capture
  assign capture = test_mode & test_mode_late & ~scan_en_sync;
  assign start = capture & trigger_sync & ~trigger_last & ~gate_open;

  // open the gate for two cycles
  always_ff @(posedge func_clk) begin
    trigger_last <= trigger_sync;
    gate_open <= start | pulse_pending;
    pulse_pending <= start;
  end

  // The pulse gate has its test enable tied low, so shift never opens it.
  clock_gate u_pulse_gate (
    .clk     (func_clk),
    .en      (gate_open),
    .test_en (1'b0),
    .gclk    (pulse_clk)
  );

  // form the test clock
  AND2x2_ASAP7_75t_R u_test_gate (
    .Y (shift_clk),
    .A (tclk),
    .B (scan_en)
  );

  OR2x2_ASAP7_75t_R u_test_or (
    .Y (test_clk),
    .A (shift_clk),
    .B (pulse_clk)
  );

  // The enable flops run on the falling edge, so each AND input changes only while its clock is low.
  INVx1_ASAP7_75t_R u_func_inv (
    .Y (func_clk_n),
    .A (func_clk)
  );

  INVx1_ASAP7_75t_R u_test_inv (
    .Y (test_clk_n),
    .A (test_clk)
  );

  // functional side enable
  assign func_request = ~test_mode & ~test_enable;

  // Force the functional side on outside test mode while por_n is low. The enable has no
  // other reset, so without this it can power up off and start the gated clock late.
  OR2x2_ASAP7_75t_R u_func_clear (
    .Y (func_clear_n),
    .A (por_n),
    .B (test_mode)
  );

  DFFASRHQNx1_ASAP7_75t_R u_func_sel1 (
    .QN     (func_sel1_n),
    .D      (func_request),
    .RESETN (1'b1),
    .SETN   (func_clear_n),
    .CLK    (func_clk_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_func_sel2 (
    .QN     (func_enable),
    .D      (func_sel1_n),
    .RESETN (func_clear_n),
    .SETN   (1'b1),
    .CLK    (func_clk_n)
  );

  // Clear the test side outside test mode while por_n is low or scan_en is low. Its clock is
  // stopped then, so a test enable that powered up high or was left high on leaving capture
  // would otherwise block the functional clock for good.
  AO21x1_ASAP7_75t_R u_test_clear (
    .Y  (test_clear_n),
    .A1 (scan_en),
    .A2 (por_n),
    .B  (test_mode)
  );

  // test side enable
  assign test_request = test_mode & ~func_enable;

  DFFASRHQNx1_ASAP7_75t_R u_test_sel1 (
    .QN     (test_sel1_n),
    .D      (test_request),
    .RESETN (test_clear_n),
    .SETN   (1'b1),
    .CLK    (test_clk_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_test_sel2 (
    .QN     (test_enable),
    .D      (test_sel1_n),
    .RESETN (1'b1),
    .SETN   (test_clear_n),
    .CLK    (test_clk_n)
  );

  // gate and merge
  AND2x2_ASAP7_75t_R u_func_and (
    .Y (func_gated),
    .A (func_clk),
    .B (func_enable)
  );

  AND2x2_ASAP7_75t_R u_test_and (
    .Y (test_gated),
    .A (test_clk),
    .B (test_enable)
  );

  OR2x2_ASAP7_75t_R u_root_or (
    .Y (root_clk),
    .A (func_gated),
    .B (test_gated)
  );

endmodule
