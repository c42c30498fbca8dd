// Unknown control outputs after reset

`timescale 1ps/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 64;
  localparam int CHECK_CYCLES = 200;

  // clocks and resets
  logic         mclk = 1'b0;
  logic         hclk = 1'b0;
  logic         fclk = 1'b0;
  logic         tclk = 1'b0;
  logic         por_n = 1'b0;
  logic         mrst_n = 1'b0;
  logic         hrst_n = 1'b0;
  logic         frst_n = 1'b0;

  // test
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_trig_a = 1'b0;
  logic         test_trig_b = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // channels
  logic         ch0_cmd_valid;
  logic         ch0_cmd_ready = 1'b1;
  logic         ch0_cmd_write;
  logic         ch0_cmd_last;
  logic [33:0]  ch0_cmd_addr;
  logic [11:0]  ch0_cmd_tag;
  logic [255:0] ch0_wdata;
  logic         ch0_rdata_valid = 1'b0;
  logic         ch0_rdata_last = 1'b0;
  logic [11:0]  ch0_rdata_tag = '0;
  logic [255:0] ch0_rdata = '0;
  logic         ch0_wack_valid = 1'b0;
  logic [11:0]  ch0_wack_tag = '0;

  logic         ch1_cmd_valid;
  logic         ch1_cmd_ready = 1'b1;
  logic         ch1_cmd_write;
  logic         ch1_cmd_last;
  logic [33:0]  ch1_cmd_addr;
  logic [11:0]  ch1_cmd_tag;
  logic [255:0] ch1_wdata;
  logic         ch1_rdata_valid = 1'b0;
  logic         ch1_rdata_last = 1'b0;
  logic [11:0]  ch1_rdata_tag = '0;
  logic [255:0] ch1_rdata = '0;
  logic         ch1_wack_valid = 1'b0;
  logic [11:0]  ch1_wack_tag = '0;

  logic         ch2_cmd_valid;
  logic         ch2_cmd_ready = 1'b1;
  logic         ch2_cmd_write;
  logic         ch2_cmd_last;
  logic [33:0]  ch2_cmd_addr;
  logic [11:0]  ch2_cmd_tag;
  logic [255:0] ch2_wdata;
  logic         ch2_rdata_valid = 1'b0;
  logic         ch2_rdata_last = 1'b0;
  logic [11:0]  ch2_rdata_tag = '0;
  logic [255:0] ch2_rdata = '0;
  logic         ch2_wack_valid = 1'b0;
  logic [11:0]  ch2_wack_tag = '0;

  logic         ch3_cmd_valid;
  logic         ch3_cmd_ready = 1'b1;
  logic         ch3_cmd_write;
  logic         ch3_cmd_last;
  logic [33:0]  ch3_cmd_addr;
  logic [11:0]  ch3_cmd_tag;
  logic [255:0] ch3_wdata;
  logic         ch3_rdata_valid = 1'b0;
  logic         ch3_rdata_last = 1'b0;
  logic [11:0]  ch3_rdata_tag = '0;
  logic [255:0] ch3_rdata = '0;
  logic         ch3_wack_valid = 1'b0;
  logic [11:0]  ch3_wack_tag = '0;

  // CXL headers
  logic         hdr_ready;
  logic         hdr_req_valid = 1'b0;
  logic [39:0]  hdr_req_addr = '0;
  logic         hdr_req_out_valid;
  logic [39:0]  hdr_req_out_addr;
  logic         hdr_req_out_err;
  logic         hdr_rwd_valid = 1'b0;
  logic [39:0]  hdr_rwd_addr = '0;
  logic         hdr_rwd_partial = 1'b0;
  logic         hdr_rwd_out_valid;
  logic [39:0]  hdr_rwd_out_addr;
  logic         hdr_rwd_out_err;

  // AHB-Lite
  logic         ahb_hsel = 1'b0;
  logic [9:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;

  sorrento_ce dut (.*);

  // Run every clock, with hclk rising on every second mclk edge
  initial begin
    #357;
    forever begin
      mclk = 1'b1;
      #357 mclk = 1'b0;
      #357;
    end
  end

  initial begin
    #357;
    forever begin
      hclk = 1'b1;
      #714 hclk = 1'b0;
      #714;
    end
  end

  always #1250 fclk = ~fclk;
  always #5000 tclk = ~tclk;

  // Unknown outputs by name
  int cycle;
  int first_cycle [string];
  int cycles_unknown [string];

  task automatic check(input string name, input logic [255:0] value, input int width);
    int unknown_bits;
    unknown_bits = 0;
    for (int index = 0; index < width; index++) begin
      if ($isunknown(value[index])) begin
        unknown_bits++;
      end
    end
    if (unknown_bits != 0) begin
      if (!first_cycle.exists(name)) begin
        first_cycle[name] = cycle;
        cycles_unknown[name] = 0;
        $display("xcheck: cycle %0d: %s has %0d of %0d bits unknown", cycle, name, unknown_bits, width);
      end
      cycles_unknown[name]++;
    end
  endtask

  // A command's address, tag and data are its payload, so they are checked only while its valid
  // is high, like the rewritten header addresses. ahb_hrdata carries read data and is never checked.
  task automatic check_outputs();
    check("scan_out", scan_out, 16);

    check("ch0_cmd_valid", ch0_cmd_valid, 1);
    check("ch0_cmd_write", ch0_cmd_write, 1);
    check("ch0_cmd_last", ch0_cmd_last, 1);
    if (ch0_cmd_valid !== 1'b0) check("ch0_cmd_addr", ch0_cmd_addr, 34);
    if (ch0_cmd_valid !== 1'b0) check("ch0_cmd_tag", ch0_cmd_tag, 12);
    if (ch0_cmd_valid !== 1'b0) check("ch0_wdata", ch0_wdata, 256);

    check("ch1_cmd_valid", ch1_cmd_valid, 1);
    check("ch1_cmd_write", ch1_cmd_write, 1);
    check("ch1_cmd_last", ch1_cmd_last, 1);
    if (ch1_cmd_valid !== 1'b0) check("ch1_cmd_addr", ch1_cmd_addr, 34);
    if (ch1_cmd_valid !== 1'b0) check("ch1_cmd_tag", ch1_cmd_tag, 12);
    if (ch1_cmd_valid !== 1'b0) check("ch1_wdata", ch1_wdata, 256);

    check("ch2_cmd_valid", ch2_cmd_valid, 1);
    check("ch2_cmd_write", ch2_cmd_write, 1);
    check("ch2_cmd_last", ch2_cmd_last, 1);
    if (ch2_cmd_valid !== 1'b0) check("ch2_cmd_addr", ch2_cmd_addr, 34);
    if (ch2_cmd_valid !== 1'b0) check("ch2_cmd_tag", ch2_cmd_tag, 12);
    if (ch2_cmd_valid !== 1'b0) check("ch2_wdata", ch2_wdata, 256);

    check("ch3_cmd_valid", ch3_cmd_valid, 1);
    check("ch3_cmd_write", ch3_cmd_write, 1);
    check("ch3_cmd_last", ch3_cmd_last, 1);
    if (ch3_cmd_valid !== 1'b0) check("ch3_cmd_addr", ch3_cmd_addr, 34);
    if (ch3_cmd_valid !== 1'b0) check("ch3_cmd_tag", ch3_cmd_tag, 12);
    if (ch3_cmd_valid !== 1'b0) check("ch3_wdata", ch3_wdata, 256);

    check("hdr_ready", hdr_ready, 1);
    check("hdr_req_out_valid", hdr_req_out_valid, 1);
    check("hdr_req_out_err", hdr_req_out_err, 1);
    if (hdr_req_out_valid !== 1'b0) check("hdr_req_out_addr", hdr_req_out_addr, 40);
    check("hdr_rwd_out_valid", hdr_rwd_out_valid, 1);
    check("hdr_rwd_out_err", hdr_rwd_out_err, 1);
    if (hdr_rwd_out_valid !== 1'b0) check("hdr_rwd_out_addr", hdr_rwd_out_addr, 40);

    check("ahb_hreadyout", ahb_hreadyout, 1);
    check("ahb_hresp", ahb_hresp, 1);
    check("ahb_irq", ahb_irq, 1);
  endtask

  initial begin
    // hold every reset for its minimum length
    $display("xcheck: func mode, every clock running, all four resets asserted for %0d mclk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge mclk);
    @(negedge mclk);
    por_n = 1'b1;
    mrst_n = 1'b1;
    hrst_n = 1'b1;
    frst_n = 1'b1;
    $display("xcheck: resets released at %0t ps", $time);

    // check the control outputs on every mclk cycle
    for (cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge mclk);
      check_outputs();
      if (cycle % 50 == 0) begin
        $display("xcheck: %0d of %0d cycles checked, %0d outputs unknown so far", cycle, CHECK_CYCLES,
                 first_cycle.num());
      end
    end

    // report
    if (first_cycle.num() != 0) begin
      foreach (first_cycle[name]) begin
        $display("xcheck: %-18s unknown from cycle %0d, in %0d of %0d cycles", name, first_cycle[name],
                 cycles_unknown[name], CHECK_CYCLES);
      end
      $display("XCHECK FAIL: %0d control outputs unknown after reset", first_cycle.num());
      $error("unknown control outputs");
    end else begin
      $display("XCHECK PASS: no control output unknown in %0d mclk cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
