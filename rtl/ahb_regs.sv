// AHB-Lite register slave

module ahb_regs #(
  parameter int NTRK = 32
) (
  input  logic        clk,
  input  logic        f_clear,
  input  logic        f_por,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [9:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // command handshake toward the mclk domain
  output logic        cmd_req,
  output logic [3:0]  cmd_op,
  output logic [1:0]  cmd_job,
  output logic [31:0] cmd_arg0,
  output logic [31:0] cmd_arg1,
  input  logic        cmd_ack,
  input  logic        rsp_err,
  input  logic [31:0] rsp0,
  input  logic [31:0] rsp1,

  // mclk-domain levels
  input  logic        m_stop,
  input  logic [3:0]  job_done_lvl,
  input  logic [3:0]  job_abort_lvl,
  input  logic        reread_lvl
);

  localparam logic [31:0] ID_VALUE = 32'h5C0E_0100;

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CONFIG = 4'd1;
  localparam logic [3:0] REG_IRQ_STATUS = 4'd4;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'd5;
  localparam logic [3:0] REG_CMD = 4'd8;
  localparam logic [3:0] REG_CMD_STATUS = 4'd9;
  localparam logic [3:0] REG_ARG0 = 4'd10;
  localparam logic [3:0] REG_ARG1 = 4'd11;
  localparam logic [3:0] REG_RESP0 = 4'd12;
  localparam logic [3:0] REG_RESP1 = 4'd13;

  localparam logic [31:0] CONFIG_VALUE = {16'd0, 4'd4, 2'd0, 2'd2, 2'd0, 6'(NTRK)};

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } handshake_t;

  logic        ack_sync;
  logic        mclk_reset;
  logic [3:0]  done_sync;
  logic [3:0]  abort_sync;
  logic        reread_sync;
  logic [8:0]  level_last;
  logic [8:0]  level_rise;
  logic [3:0]  abort_older;
  logic [3:0]  done_event;

  logic        address_valid;
  logic        address_mapped;
  logic        data_valid;
  logic        data_write;
  logic [3:0]  data_addr;
  logic        error_first;
  logic        error_second;
  logic        write_cmd;
  logic        write_irq_status;

  logic [9:0]  irq_status;
  logic [9:0]  irq_enable;
  logic [9:0]  irq_set;
  logic [31:0] arg0;
  logic [31:0] arg1;
  logic [31:0] resp0;
  logic [31:0] resp1;
  logic        cmd_err;
  logic        pending;
  logic [3:0]  pending_op;
  logic [1:0]  pending_job;
  logic        launch;
  logic        response_taken;
  logic        launched;
  logic        busy;
  logic        cmd_rejected;
  logic        cmd_failed;
  handshake_t  handshake;

  // synchronize every mclk-domain level bit by bit
  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (cmd_ack),
    .q   (ack_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_mclk_reset_sync (
    .clk (clk),
    .d   (m_stop),
    .q   (mclk_reset)
  );

  sync_2ff #(
    .WIDTH (9)
  ) u_status_sync (
    .clk (clk),
    .d   ({reread_lvl, job_abort_lvl, job_done_lvl}),
    .q   ({reread_sync, abort_sync, done_sync})
  );

  // Track the levels during reset as well. A job that finished before the reset then raises no new event.
  assign level_rise = {reread_sync, abort_sync, done_sync} & ~level_last;

  always_ff @(posedge clk) begin
    level_last <= {reread_sync, abort_sync, done_sync};
    abort_older <= level_last[7:4];
  end

  // The done and aborted levels of one job can reach this domain a cycle apart, so a done
  // level that follows an aborted one within two cycles comes from REPAIRED and raises no event.
  assign done_event = level_rise[3:0] & ~abort_sync & ~level_last[7:4] & ~abort_older;

  // decode the address phase
  assign address_valid = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_comb begin
    case (ahb_haddr)
      10'd0,
      10'd1,
      10'd4,
      10'd5,
      10'd8,
      10'd9,
      10'd10,
      10'd11,
      10'd12,
      10'd13: address_mapped = 1'b1;
      default: address_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (f_clear) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_addr <= 4'd0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_valid <= address_valid & address_mapped;
      if (address_valid) begin
        data_write <= ahb_hwrite;
        data_addr <= ahb_haddr[3:0];
      end
      error_first <= address_valid & ~address_mapped;
      error_second <= error_first;
    end
  end

  // answer unmapped addresses with the two-cycle error response
  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp = error_first | error_second;

  // write strobes of the data phase
  assign write_cmd = data_valid & data_write & (data_addr == REG_CMD);
  assign write_irq_status = data_valid & data_write & (data_addr == REG_IRQ_STATUS);

  // Plain registers. A command copies the arguments at its launch, which can wait for the
  // handshake of a command from before an fclk reset, so they take no write while busy.
  always_ff @(posedge clk) begin
    if (f_clear) begin
      irq_enable <= 10'd0;
      arg0 <= 32'd0;
      arg1 <= 32'd0;
    end else if (data_valid & data_write) begin
      case (data_addr)
        REG_IRQ_ENABLE: irq_enable <= ahb_hwdata[9:0];
        REG_ARG0: begin
          if (~busy) begin
            arg0 <= ahb_hwdata;
          end
        end
        REG_ARG1: begin
          if (~busy) begin
            arg1 <= ahb_hwdata;
          end
        end
        default: ;
      endcase
    end
  end

  // command launch and completion
  assign busy = pending | launched;
  assign cmd_rejected = write_cmd & busy;
  assign cmd_failed = busy & mclk_reset;
  assign response_taken = launched & (handshake == REQUEST) & ack_sync & ~mclk_reset;

  always_ff @(posedge clk) begin
    if (f_clear) begin
      pending <= 1'b0;
      launched <= 1'b0;
      cmd_err <= 1'b0;
      resp0 <= 32'd0;
      resp1 <= 32'd0;
    end else begin
      if (write_cmd & ~busy) begin
        pending <= 1'b1;
        pending_op <= ahb_hwdata[3:0];
        pending_job <= ahb_hwdata[5:4];
      end else if (cmd_failed) begin
        pending <= 1'b0;
        launched <= 1'b0;
        cmd_err <= 1'b1;
      end else if (launch) begin
        pending <= 1'b0;
        launched <= 1'b1;
      end else if (response_taken) begin
        launched <= 1'b0;
        cmd_err <= rsp_err;
        resp0 <= rsp0;
        resp1 <= rsp1;
      end
    end
  end

  // Keep the four-phase handshake through an fclk reset, because the mclk side finishes a
  // command it has seen. Its acknowledge then finds launched low and the response is dropped.
  assign launch = pending & (handshake == IDLE) & ~mclk_reset;

  always_ff @(posedge clk) begin
    if (launch) begin
      cmd_op <= pending_op;
      cmd_job <= pending_job;
      cmd_arg0 <= arg0;
      cmd_arg1 <= arg1;
    end
  end

  always_ff @(posedge clk) begin
    if (f_por) begin
      handshake <= IDLE;
      cmd_req <= 1'b0;
    end else begin
      case (handshake)
        IDLE: begin
          if (launch & ~f_clear) begin
            handshake <= REQUEST;
            cmd_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync | mclk_reset) begin
            handshake <= RELEASE;
            cmd_req <= 1'b0;
          end
        end
        default: begin
          if (~ack_sync) begin
            handshake <= IDLE;
          end
        end
      endcase
    end
  end

  // interrupt status, set wins over clear
  assign irq_set = {cmd_rejected | cmd_failed | (response_taken & rsp_err), level_rise[8:4], done_event};

  always_ff @(posedge clk) begin
    if (f_clear) begin
      irq_status <= 10'd0;
    end else if (write_irq_status) begin
      irq_status <= (irq_status & ~ahb_hwdata[9:0]) | irq_set;
    end else begin
      irq_status <= irq_status | irq_set;
    end
  end

  assign ahb_irq = |(irq_status & irq_enable);

  // read data of the data phase
  always_comb begin
    case (data_addr)
      REG_ID: ahb_hrdata = ID_VALUE;
      REG_CONFIG: ahb_hrdata = CONFIG_VALUE;
      REG_IRQ_STATUS: ahb_hrdata = {22'd0, irq_status};
      REG_IRQ_ENABLE: ahb_hrdata = {22'd0, irq_enable};
      REG_CMD_STATUS: ahb_hrdata = {30'd0, cmd_err, busy};
      REG_ARG0: ahb_hrdata = arg0;
      REG_ARG1: ahb_hrdata = arg1;
      REG_RESP0: ahb_hrdata = resp0;
      REG_RESP1: ahb_hrdata = resp1;
      default: ahb_hrdata = 32'd0;
    endcase
  end

endmodule
