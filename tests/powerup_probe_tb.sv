// Power-up probe of the channel commands
`timescale 1ns/100fs

module powerup_probe_tb;

  localparam real MCLK_HALF = 0.357;
  localparam real FCLK_HALF = 1.25;
  localparam real TCLK_HALF = 5.0;
  localparam int  MIN_RESET_CYCLES = 64;

  // start the clocks low, with no event at time 0
  logic        mclk = 1'b0;
  logic        hclk = 1'b0;
  logic        fclk = 1'b0;
  logic        tclk = 1'b0;

  // assert por_n from time 0 and hold the other resets high
  logic        por_n = 1'b0;
  logic        mrst_n = 1'b1;
  logic        hrst_n = 1'b1;
  logic        frst_n = 1'b1;

  wire  [15:0] scan_out;
  wire         cmd_valid [4];

  int          seed;
  int          bound;
  int          reset_cycles;
  int          rng;
  int          mclk_edge = 0;
  int          last_command [4] = '{0, 0, 0, 0};
  int          late_count [4] = '{0, 0, 0, 0};
  int          errors = 0;

  sorrento_ce dut (
    .mclk              (mclk),
    .hclk              (hclk),
    .fclk              (fclk),
    .tclk              (tclk),
    .por_n             (por_n),
    .mrst_n            (mrst_n),
    .hrst_n            (hrst_n),
    .frst_n            (frst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .test_trig_a       (1'b0),
    .test_trig_b       (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out),
    .ch0_cmd_valid     (cmd_valid[0]),
    .ch0_cmd_ready     (1'b0),
    .ch0_cmd_write     (),
    .ch0_cmd_last      (),
    .ch0_cmd_addr      (),
    .ch0_cmd_tag       (),
    .ch0_wdata         (),
    .ch0_rdata_valid   (1'b0),
    .ch0_rdata_last    (1'b0),
    .ch0_rdata_tag     (12'h000),
    .ch0_rdata         (256'h0),
    .ch0_wack_valid    (1'b0),
    .ch0_wack_tag      (12'h000),
    .ch1_cmd_valid     (cmd_valid[1]),
    .ch1_cmd_ready     (1'b0),
    .ch1_cmd_write     (),
    .ch1_cmd_last      (),
    .ch1_cmd_addr      (),
    .ch1_cmd_tag       (),
    .ch1_wdata         (),
    .ch1_rdata_valid   (1'b0),
    .ch1_rdata_last    (1'b0),
    .ch1_rdata_tag     (12'h000),
    .ch1_rdata         (256'h0),
    .ch1_wack_valid    (1'b0),
    .ch1_wack_tag      (12'h000),
    .ch2_cmd_valid     (cmd_valid[2]),
    .ch2_cmd_ready     (1'b0),
    .ch2_cmd_write     (),
    .ch2_cmd_last      (),
    .ch2_cmd_addr      (),
    .ch2_cmd_tag       (),
    .ch2_wdata         (),
    .ch2_rdata_valid   (1'b0),
    .ch2_rdata_last    (1'b0),
    .ch2_rdata_tag     (12'h000),
    .ch2_rdata         (256'h0),
    .ch2_wack_valid    (1'b0),
    .ch2_wack_tag      (12'h000),
    .ch3_cmd_valid     (cmd_valid[3]),
    .ch3_cmd_ready     (1'b0),
    .ch3_cmd_write     (),
    .ch3_cmd_last      (),
    .ch3_cmd_addr      (),
    .ch3_cmd_tag       (),
    .ch3_wdata         (),
    .ch3_rdata_valid   (1'b0),
    .ch3_rdata_last    (1'b0),
    .ch3_rdata_tag     (12'h000),
    .ch3_rdata         (256'h0),
    .ch3_wack_valid    (1'b0),
    .ch3_wack_tag      (12'h000),
    .hdr_ready         (),
    .hdr_req_valid     (1'b0),
    .hdr_req_addr      (40'h0),
    .hdr_req_out_valid (),
    .hdr_req_out_addr  (),
    .hdr_req_out_err   (),
    .hdr_rwd_valid     (1'b0),
    .hdr_rwd_addr      (40'h0),
    .hdr_rwd_partial   (1'b0),
    .hdr_rwd_out_valid (),
    .hdr_rwd_out_addr  (),
    .hdr_rwd_out_err   (),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (10'h000),
    .ahb_htrans        (2'b00),
    .ahb_hwrite        (1'b0),
    .ahb_hwdata        (32'h0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (),
    .ahb_hresp         (),
    .ahb_hrdata        (),
    .ahb_irq           ()
  );

  // draw a whole number of ps below the limit
  function automatic real random_ps(int limit);
    return 0.001 * ($unsigned($random(rng)) % limit);
  endfunction

  // Sample every command port just before the edge, as a controller registers it there.
  task automatic sample(int edge_number);
    for (int channel = 0; channel < 4; channel++) begin
      if (cmd_valid[channel] !== 1'b0) begin
        last_command[channel] = edge_number;
        if (edge_number > bound) begin
          late_count[channel]++;
          errors++;
          if (late_count[channel] <= 4)
            $display("probe: FAIL seed %0d channel %0d cmd_valid %b at edge %0d, over the bound of %0d",
                     seed, channel, cmd_valid[channel], edge_number, bound);
        end
      end
    end
  endtask

  initial begin
    real mclk_start;
    real fclk_start;
    real tclk_start;
    int  hclk_start;

    // read the run's settings
    if (!$value$plusargs("verilator+seed+%d", seed) && !$value$plusargs("seed=%d", seed))
      seed = 0;
    if (!$value$plusargs("bound=%d", bound))
      bound = 5;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = MIN_RESET_CYCLES;
    if (reset_cycles < MIN_RESET_CYCLES || bound < 1 || bound >= reset_cycles) begin
      $display("probe: FAIL seed %0d, bound %0d and %0d reset cycles make no probe", seed, bound, reset_cycles);
      $display("PROBE FAIL seed %0d", seed);
      $finish;
    end

    // Draw the clock phases from the seed. The first mclk edge comes 10 ps in at the
    // earliest, because the set and reset models apply a level held from time 0 at 1 ps.
    // fclk and tclk run on half-ps phases, so their edges never meet an mclk edge.
    rng = seed;
    mclk_start = random_ps(704) + 0.01;
    fclk_start = random_ps(2500) + 0.0105;
    tclk_start = random_ps(10000) + 0.0105;
    hclk_start = 1 + ($unsigned($random(rng)) % 2);
    $display("probe: seed %0d, por_n low for %0d mclk edges, commands allowed to edge %0d",
             seed, reset_cycles, bound);
    $display("probe: first mclk edge at %0.3f ns, hclk rises with edge %0d", mclk_start, hclk_start);

    // run fclk and tclk
    fork
      begin
        #(fclk_start);
        forever begin
          fclk = 1'b1;
          #(FCLK_HALF);
          fclk = 1'b0;
          #(FCLK_HALF);
        end
      end
      begin
        #(tclk_start);
        forever begin
          tclk = 1'b1;
          #(TCLK_HALF);
          tclk = 1'b0;
          #(TCLK_HALF);
        end
      end
    join_none

    // count mclk edges from the assertion of por_n, hclk rising with every other one
    #(mclk_start);
    while (mclk_edge < reset_cycles) begin
      mclk_edge++;
      sample(mclk_edge);
      mclk = 1'b1;
      if (mclk_edge >= hclk_start)
        hclk = ~hclk;
      #(MCLK_HALF);
      mclk = 1'b0;
      #(MCLK_HALF);
    end

    // check the ports once more as the reset ends
    for (int channel = 0; channel < 4; channel++)
      if (cmd_valid[channel] !== 1'b0) begin
        errors++;
        $display("probe: FAIL seed %0d channel %0d cmd_valid is %b at the end of reset (after edge %0d)",
                 seed, channel, cmd_valid[channel], reset_cycles);
      end
    por_n = 1'b1;

    // report each channel's last command and the verdict
    for (int channel = 0; channel < 4; channel++)
      $display("probe: seed %0d channel %0d last command at edge %0d", seed, channel, last_command[channel]);
    if (errors == 0)
      $display("PROBE PASS seed %0d", seed);
    else
      $display("PROBE FAIL seed %0d", seed);
    $finish;
  end

endmodule
