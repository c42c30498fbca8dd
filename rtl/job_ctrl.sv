// Job control and table memories

module job_ctrl
  import sce_pkg::*;
#(
  parameter int NTRK = 32
) (
  input  logic            clk,
  input  logic            m_clear,
  input  logic            m_stop,
  input  logic            hphase,

  // command port
  input  logic            cmd_req,
  input  logic [3:0]      cmd_op,
  input  logic [1:0]      cmd_job,
  input  logic [31:0]     cmd_arg0,
  input  logic [31:0]     cmd_arg1,
  output logic            cmd_ack,
  output logic            rsp_err,
  output logic [31:0]     rsp0,
  output logic [31:0]     rsp1,

  // status levels
  output logic [3:0]      job_done_lvl,
  output logic [3:0]      job_abort_lvl,
  output logic            reread_lvl,

  // job state, parameters and window
  output logic [3:0][2:0] job_state,
  output frame_t [3:0]    job_T,
  output frame_t [3:0]    job_Z,
  output logic [15:0]     win_base,
  output logic            win_en,

  // header table reads, lane 0 Req and lane 1 RwD
  input  logic [1:0]      tr_en,
  input  logic [1:0][3:0] tr_sel,
  input  logic [1:0][3:0][7:0] tr_row,
  output logic [1:0][3:0][127:0] tr_data,

  // tracker bank
  input  logic            sw_valid,
  output logic            sw_ready,
  input  page_t           sw_page,
  input  frame_t          sw_frame,
  input  logic [TRKW-1:0] sw_trk,
  output logic            sw_done,
  output logic [TRKW-1:0] sw_done_trk,
  input  logic [3:0]      job_busy,
  input  logic [3:0][7:0] job_count,
  output logic            free_job_valid,
  output logic [1:0]      free_job,
  output logic [TRKW-1:0] trk_rd_idx,
  output logic [2:0]      trk_rd_field,
  input  logic [31:0]     trk_rd_data,
  input  logic [3:0]      reread_pulse,
  input  logic [3:0][1:0] reread_job,

  // walker
  input  logic            wk_req_valid,
  output logic            wk_req_ready,
  input  logic [1:0]      wk_req_op,
  input  logic [1:0]      wk_req_job,
  input  logic [9:0]      wk_req_index,
  input  logic [15:0]     wk_req_wdata,
  output logic            wk_rsp_valid,
  output logic [31:0]     wk_rsp_data,
  input  logic            wk_fin_valid,
  input  logic [1:0]      wk_fin_job,
  input  frame_t          wk_fin_hole,
  output logic            wk_start,
  output logic [1:0]      wk_start_job
);

  // commands
  localparam logic [3:0] OP_WINDOW = 4'd1;
  localparam logic [3:0] OP_OPEN = 4'd2;
  localparam logic [3:0] OP_SOURCE = 4'd3;
  localparam logic [3:0] OP_START = 4'd4;
  localparam logic [3:0] OP_STATUS = 4'd5;
  localparam logic [3:0] OP_TABLE_READ = 4'd6;
  localparam logic [3:0] OP_TABLE_WRITE = 4'd7;
  localparam logic [3:0] OP_TRACKER_READ = 4'd8;
  localparam logic [3:0] OP_REPAIRED = 4'd9;
  localparam logic [3:0] OP_RELEASE = 4'd10;
  localparam logic [3:0] OP_REREAD_LIMIT = 4'd11;

  // walker operations
  localparam logic [1:0] WK_TABLE_READ = 2'd0;
  localparam logic [1:0] WK_INV_READ = 2'd1;
  localparam logic [1:0] WK_INV_WRITE = 2'd2;

  // table and inverse-map clients
  localparam logic [1:0] CL_SWITCH = 2'd0;
  localparam logic [1:0] CL_WALKER = 2'd1;
  localparam logic [1:0] CL_COMMAND = 2'd2;

  typedef enum logic [2:0] {
    CX_IDLE,
    CX_DECODE,
    CX_EXEC,
    CX_WAIT,
    CX_DONE,
    CX_ACK
  } cx_state_t;

  typedef enum logic [2:0] {
    TU_IDLE,
    TU_READ,
    TU_CAPTURE,
    TU_WRITE,
    TU_FINISH
  } tu_state_t;

  typedef enum logic [1:0] {
    IV_IDLE,
    IV_READ,
    IV_CAPTURE,
    IV_WRITE
  } iv_state_t;

  // local resets
  logic            stop;
  logic            clear;

  // command executor
  logic            req_sync;
  logic            armed;
  cx_state_t       cx_state;
  logic [3:0]      op;
  logic [1:0]      job;
  logic            arg0_top;
  logic [27:0]     arg0;
  logic [27:0]     arg1;
  logic [2:0]      cur_state;
  logic            in_target;
  logic [31:0]     status0;
  logic [31:0]     status1;
  logic            cx_finish;
  logic            cx_err;
  logic [31:0]     cx_rsp0;
  logic [31:0]     cx_rsp1;
  logic            err_next;
  logic [31:0]     rsp0_next;
  logic [31:0]     rsp1_next;
  logic            cmd_tab_req;
  logic            cmd_inv_req;
  logic            fill_tab;
  logic            fill_inv;
  logic [6:0]      fill_tab_row;
  logic [7:0]      fill_inv_row;
  logic            cmd_tab_busy;
  logic            cmd_inv_busy;

  // job slots
  logic [3:0]      set_state;
  logic [2:0]      new_state;
  frame_t          job_hole [4];
  logic [3:0]      fin_seen;
  logic [3:0]      fin_settled;
  logic [15:0]     reread_count [4];
  logic [15:0]     reread_limit;
  logic [3:0]      rr_valid;
  logic [3:0][1:0] rr_job;
  logic [3:0][2:0] rr_add;
  logic [16:0]     rr_sum [4];
  logic [3:0]      rr_check;
  logic [3:0]      rr_over;
  logic            rr_hit;
  logic            rr_hold;
  logic            rr_wait;

  // table unit
  tu_state_t       tu_state;
  logic            tu_free;
  logic [1:0]      tu_client;
  logic            tu_rmw;
  logic [1:0]      tu_job;
  logic [7:0]      tu_row;
  logic [1:0]      tu_entry;
  logic [31:0]     tu_value;
  logic [TRKW-1:0] tu_trk;
  logic [127:0]    tu_data;
  logic [31:0]     tu_entry_data;
  tu_state_t       tu_next;
  logic [6:0]      fill_next_row;
  logic            take_switch;
  logic            take_walk_tab;
  logic            take_cmd_tab;
  logic            fill_tab_issue;
  logic            upd_ce;
  logic            upd_we;
  logic [7:0]      upd_row;
  logic [1:0]      upd_job;
  logic [127:0]    upd_wdata;
  logic [127:0]    fill_row_data;
  logic [127:0]    req_rdata [4];
  logic [127:0]    rwd_rdata [4];
  logic [127:0]    tu_rdata;

  // inverse-map unit
  iv_state_t       iv_state;
  logic            iv_free;
  logic [1:0]      iv_client;
  logic            iv_rmw;
  logic [1:0]      iv_job;
  logic [7:0]      iv_row;
  logic            iv_entry;
  logic [15:0]     iv_value;
  logic [31:0]     iv_data;
  logic            take_walk_inv;
  logic            take_cmd_inv;
  logic            fill_inv_issue;
  logic            inv_ce;
  logic            inv_we;
  logic [1:0]      inv_job;
  logic [7:0]      inv_addr;
  logic [31:0]     inv_wdata;
  logic [31:0]     inv_rdata [4];
  logic [31:0]     iv_rdata;

  // walker port
  logic            wk_pend;
  logic            wk_take;
  logic            wk_rsp_inv;

  // Take the engine resets into local registers, so the shared reset nets end at one flop
  // per unit.
  always_ff @(posedge clk) begin
    stop <= m_stop;
    clear <= m_clear;
  end

  // bring the request into this domain
  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (cmd_req),
    .q   (req_sync)
  );

  // Accept a command only after the request has been seen low since the last engine stop,
  // so a request left high across the stop is not run twice.
  always_ff @(posedge clk) begin
    if (stop) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  // latch the command
  always_ff @(posedge clk) begin
    if (cx_state == CX_IDLE) begin
      op <= cmd_op;
      job <= cmd_job;
      arg0_top <= cmd_arg0[31];
      arg0 <= cmd_arg0[27:0];
      arg1 <= cmd_arg1[27:0];
    end
  end

  assign trk_rd_idx = arg0[TRKW-1:0];
  assign trk_rd_field = arg0[10:8];

  // Look up the job's state and the read answers one cycle ahead of execution. Only commands
  // change a state that a command tests, and ACTIVE, which can end meanwhile, tests false in every
  // command.
  always_ff @(posedge clk) begin
    if (cx_state == CX_DECODE) begin
      cur_state <= job_state[job];
      in_target <= (arg1[27:9] == job_T[job][27:9]);
      status0 <= {reread_count[job], job_count[job], 5'd0, job_state[job]};
      status1 <= {4'd0, job_hole[job]};
    end
  end

  // decide each command in its first cycle
  always_comb begin
    cx_finish = 1'b0;
    cx_err = 1'b0;
    cx_rsp0 = '0;
    cx_rsp1 = '0;
    set_state = '0;
    new_state = JOB_FREE;
    if (cx_state == CX_EXEC) begin
      case (op)
        OP_WINDOW: begin
          cx_finish = 1'b1;
        end
        OP_OPEN: begin
          cx_finish = (cur_state != JOB_FREE);
          cx_err = (cur_state != JOB_FREE);
          set_state[job] = (cur_state == JOB_FREE);
          new_state = JOB_LOADING;
        end
        OP_SOURCE: begin
          cx_finish = (cur_state != JOB_LOADING);
          cx_err = (cur_state != JOB_LOADING);
        end
        OP_START: begin
          cx_finish = 1'b1;
          cx_err = (cur_state != JOB_LOADING);
          set_state[job] = (cur_state == JOB_LOADING);
          new_state = JOB_ACTIVE;
        end
        OP_STATUS: begin
          cx_finish = 1'b1;
          cx_rsp0 = status0;
          cx_rsp1 = status1;
        end
        OP_TABLE_READ: begin
          cx_finish = 1'b0;
        end
        OP_TABLE_WRITE: begin
          cx_finish = (cur_state != JOB_ABORTED);
          cx_err = (cur_state != JOB_ABORTED);
        end
        OP_TRACKER_READ: begin
          cx_finish = 1'b1;
          cx_err = (arg0[TRKW-1:0] >= TRKW'(NTRK));
          cx_rsp0 = trk_rd_data;
        end
        OP_REPAIRED: begin
          cx_finish = 1'b1;
          cx_err = (cur_state != JOB_ABORTED);
          set_state[job] = (cur_state == JOB_ABORTED);
          new_state = JOB_DONE;
        end
        OP_RELEASE: begin
          cx_finish = 1'b1;
          cx_err = (cur_state != JOB_DONE) && (cur_state != JOB_ABORTED);
          set_state[job] = (cur_state == JOB_DONE) || (cur_state == JOB_ABORTED);
          new_state = JOB_FREE;
        end
        OP_REREAD_LIMIT: begin
          cx_finish = 1'b1;
        end
        default: begin
          cx_finish = 1'b1;
          cx_err = 1'b1;
        end
      endcase
    end else if (cx_state == CX_WAIT) begin
      cx_finish = !cmd_tab_busy && !cmd_inv_busy && !fill_tab && !fill_inv;
      if (op == OP_TABLE_READ) begin
        cx_rsp0 = {4'd0, tu_entry_data[27:0]};
      end
    end
  end

  // step the executor
  always_ff @(posedge clk) begin
    if (stop) begin
      cx_state <= CX_IDLE;
      cmd_ack <= 1'b0;
      cmd_tab_req <= 1'b0;
      cmd_inv_req <= 1'b0;
      fill_tab <= 1'b0;
      fill_inv <= 1'b0;
    end else begin
      case (cx_state)
        CX_IDLE: begin
          if (armed && req_sync) begin
            cx_state <= CX_DECODE;
          end
        end
        CX_DECODE: begin
          cx_state <= CX_EXEC;
        end
        CX_EXEC: begin
          if (cx_finish) begin
            cx_state <= CX_DONE;
          end else begin
            cx_state <= CX_WAIT;
          end
          if (op == OP_OPEN && cur_state == JOB_FREE) begin
            fill_tab <= 1'b1;
            fill_inv <= 1'b1;
          end
          if (op == OP_SOURCE && cur_state == JOB_LOADING) begin
            cmd_tab_req <= 1'b1;
            cmd_inv_req <= in_target;
          end
          if (op == OP_TABLE_READ || (op == OP_TABLE_WRITE && cur_state == JOB_ABORTED)) begin
            cmd_tab_req <= 1'b1;
          end
        end
        CX_WAIT: begin
          if (cx_finish) begin
            cx_state <= CX_DONE;
          end
        end
        CX_DONE: begin
          cx_state <= CX_ACK;
          cmd_ack <= 1'b1;
        end
        default: begin
          if (!req_sync) begin
            cx_state <= CX_IDLE;
            cmd_ack <= 1'b0;
          end
        end
      endcase
      if (take_cmd_tab) begin
        cmd_tab_req <= 1'b0;
      end
      if (take_cmd_inv) begin
        cmd_inv_req <= 1'b0;
      end
      if (fill_tab_issue && fill_tab_row == '1) begin
        fill_tab <= 1'b0;
      end
      if (fill_inv_issue && fill_inv_row == '1) begin
        fill_inv <= 1'b0;
      end
    end
  end

  // Stage the response, then hold it while the acknowledge is up.
  always_ff @(posedge clk) begin
    err_next <= cx_err;
    rsp0_next <= cx_rsp0;
    rsp1_next <= cx_rsp1;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      rsp_err <= 1'b0;
    end else if (cx_state == CX_DONE && !stop) begin
      rsp_err <= err_next;
      rsp0 <= rsp0_next;
      rsp1 <= rsp1_next;
    end
  end

  // step the fill counters
  always_ff @(posedge clk) begin
    if (cx_state == CX_EXEC) begin
      fill_tab_row <= '0;
      fill_inv_row <= '0;
    end else begin
      if (fill_tab_issue) begin
        fill_tab_row <= fill_tab_row + 1'b1;
      end
      if (fill_inv_issue) begin
        fill_inv_row <= fill_inv_row + 1'b1;
      end
    end
  end

  // apply the window and the re-read limit
  always_ff @(posedge clk) begin
    if (clear) begin
      win_base <= '0;
      win_en <= 1'b0;
      reread_limit <= '0;
    end else if (cx_state == CX_EXEC && !stop) begin
      if (op == OP_WINDOW) begin
        win_base <= arg0[15:0];
        win_en <= arg0_top;
      end
      if (op == OP_REREAD_LIMIT) begin
        reread_limit <= arg0[15:0];
      end
    end
  end

  // start the walker and free trackers
  always_ff @(posedge clk) begin
    if (stop) begin
      wk_start <= 1'b0;
      free_job_valid <= 1'b0;
    end else begin
      wk_start <= (cx_state == CX_EXEC) && (op == OP_START) && (cur_state == JOB_LOADING);
      free_job_valid <= (cx_state == CX_EXEC) && ((op == OP_REPAIRED) || (op == OP_RELEASE)) && (|set_state);
    end
    wk_start_job <= job;
    free_job <= job;
  end

  // note the walker's finish
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (stop || (|set_state && job == j[1:0])) begin
        fin_seen[j] <= 1'b0;
        fin_settled[j] <= 1'b0;
      end else begin
        if (wk_fin_valid && wk_fin_job == j[1:0]) begin
          fin_seen[j] <= 1'b1;
        end
        fin_settled[j] <= fin_seen[j];
      end
    end
  end

  // register the re-read reports, one a channel
  always_ff @(posedge clk) begin
    if (clear) begin
      rr_valid <= '0;
    end else begin
      rr_valid <= reread_pulse;
    end
    rr_job <= reread_job;
  end

  // Add each job's reports of the cycle to its count, which stops at 65,535. The new count
  // is compared with the limit a cycle later, so a re-read at the stopped count is compared too.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      rr_add[j] = '0;
      for (int c = 0; c < 4; c++) begin
        rr_add[j] = rr_add[j] + {2'd0, rr_valid[c] && rr_job[c] == j[1:0]};
      end
      rr_sum[j] = {1'b0, reread_count[j]} + {14'd0, rr_add[j]};
      rr_over[j] = reread_count[j] >= reread_limit;
    end
    rr_hit = reread_limit != '0 && |(rr_check & rr_over);
  end

  // REREAD_LIMIT holds the level low until the AHB side has taken its acknowledge, which
  // crosses after the low level, so that the AHB side sees the level fall and rise again
  // however soon the next re-read comes. A re-read at the limit meanwhile raises it after.
  assign rr_hold = op == OP_REREAD_LIMIT && cx_state != CX_IDLE && cx_state != CX_DECODE;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (clear) begin
        reread_count[j] <= '0;
      end else if (cx_state == CX_EXEC && op == OP_OPEN && job == j[1:0] && cur_state == JOB_FREE) begin
        reread_count[j] <= '0;
      end else if (rr_add[j] != '0) begin
        reread_count[j] <= rr_sum[j][16] ? 16'hffff : rr_sum[j][15:0];
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (clear) begin
        rr_check[j] <= 1'b0;
      end else begin
        rr_check[j] <= rr_add[j] != '0;
      end
    end
    if (clear) begin
      reread_lvl <= 1'b0;
      rr_wait <= 1'b0;
    end else if (cx_state == CX_EXEC && op == OP_REREAD_LIMIT) begin
      reread_lvl <= 1'b0;
      rr_wait <= 1'b0;
    end else if (rr_hold) begin
      rr_wait <= rr_wait | rr_hit;
    end else if (rr_hit || rr_wait) begin
      reread_lvl <= 1'b1;
      rr_wait <= 1'b0;
    end
  end

  // step the job states
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (clear) begin
        job_state[j] <= JOB_FREE;
      end else if (stop) begin
        if (job_state[j] == JOB_LOADING || job_state[j] == JOB_ACTIVE) begin
          job_state[j] <= JOB_ABORTED;
        end
      end else if (set_state[j]) begin
        job_state[j] <= new_state;
      end else if (job_state[j] == JOB_ACTIVE && fin_settled[j] && !job_busy[j]) begin
        job_state[j] <= JOB_DONE;
      end
      if (clear) begin
        job_done_lvl[j] <= 1'b0;
        job_abort_lvl[j] <= 1'b0;
      end else begin
        job_done_lvl[j] <= (job_state[j] == JOB_DONE);
        job_abort_lvl[j] <= (job_state[j] == JOB_ABORTED);
      end
    end
  end

  // keep the job parameters
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (clear) begin
        job_T[j] <= '0;
        job_Z[j] <= '0;
        job_hole[j] <= '0;
      end else begin
        if (cx_state == CX_EXEC && op == OP_OPEN && job == j[1:0] && cur_state == JOB_FREE && !stop) begin
          job_T[j] <= arg0;
          job_Z[j] <= arg1;
          job_hole[j] <= arg1;
        end
        if (wk_fin_valid && wk_fin_job == j[1:0] && !stop) begin
          job_hole[j] <= wk_fin_hole;
        end
      end
    end
  end

  // serve the walker's requests in order, one read outstanding
  always_comb begin
    case (wk_req_op)
      WK_TABLE_READ: wk_req_ready = tu_free && !sw_valid && !wk_pend;
      WK_INV_READ: wk_req_ready = iv_free && !wk_pend;
      WK_INV_WRITE: wk_req_ready = iv_free;
      default: wk_req_ready = 1'b1;
    endcase
  end

  assign wk_take = wk_req_valid && wk_req_ready;

  // Arbitrate the table unit: switch, walker, then command. The occupant fill takes every free
  // update slot, so no request from outside reaches the macro pins in the same cycle.
  assign fill_tab_issue = (tu_state == TU_IDLE) && !hphase && fill_tab;
  assign tu_free = ((tu_state == TU_IDLE) && !fill_tab_issue) || (tu_state == TU_FINISH);
  assign sw_ready = tu_free;
  assign take_switch = tu_free && sw_valid;
  assign take_walk_tab = wk_take && (wk_req_op == WK_TABLE_READ);
  assign take_cmd_tab = tu_free && cmd_tab_req && !sw_valid && !take_walk_tab;

  always_comb begin
    tu_next = tu_state;
    case (tu_state)
      TU_READ: begin
        if (!hphase) begin
          tu_next = TU_CAPTURE;
        end
      end
      TU_CAPTURE: begin
        tu_next = tu_rmw ? TU_WRITE : TU_IDLE;
      end
      TU_WRITE: begin
        if (!hphase) begin
          tu_next = TU_FINISH;
        end
      end
      default: begin
        if (take_switch || take_walk_tab || take_cmd_tab) begin
          tu_next = TU_READ;
        end else begin
          tu_next = TU_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      tu_state <= TU_IDLE;
    end else begin
      tu_state <= tu_next;
    end
  end

  // row that the fill writes next
  assign fill_next_row = (cx_state == CX_EXEC) ? '0 : fill_tab_row + 7'(fill_tab_issue);

  // load the table request
  always_ff @(posedge clk) begin
    if (take_switch) begin
      tu_client <= CL_SWITCH;
      tu_rmw <= 1'b1;
      tu_job <= sw_page[11:10];
      tu_row <= sw_page[9:2];
      tu_entry <= sw_page[1:0];
      tu_value <= {1'b1, 3'd0, sw_frame};
      tu_trk <= sw_trk;
    end else if (take_walk_tab) begin
      tu_client <= CL_WALKER;
      tu_rmw <= 1'b0;
      tu_job <= wk_req_job;
      tu_row <= wk_req_index[9:2];
      tu_entry <= wk_req_index[1:0];
    end else if (take_cmd_tab) begin
      tu_client <= CL_COMMAND;
      tu_rmw <= (op != OP_TABLE_READ);
      tu_job <= job;
      if (op == OP_SOURCE) begin
        tu_row <= {1'b0, arg0[8:2]};
        tu_entry <= arg0[1:0];
      end else begin
        tu_row <= arg0[9:2];
        tu_entry <= arg0[1:0];
      end
      tu_value <= {1'b1, 3'd0, arg1};
    end else if (tu_next == TU_IDLE) begin
      tu_job <= job;
      tu_row <= {1'b1, fill_next_row};
    end
  end

  // merge the new entry into the row read back
  always_comb begin
    tu_rdata = req_rdata[tu_job];
  end

  // Hold the fill row in the write register while the unit is idle, so the macro pins see
  // only registers.
  always_ff @(posedge clk) begin
    if (tu_state == TU_CAPTURE && tu_rmw) begin
      for (int e = 0; e < 4; e++) begin
        if (tu_entry == e[1:0]) begin
          tu_data[32*e +: 32] <= tu_value;
        end else begin
          tu_data[32*e +: 32] <= tu_rdata[32*e +: 32];
        end
      end
    end else if (tu_next == TU_IDLE) begin
      tu_data <= fill_row_data;
    end
    if (tu_state == TU_CAPTURE) begin
      tu_entry_data <= tu_rdata[32*tu_entry +: 32];
    end
  end

  // A command's table access is over once its write slot or read capture has passed.
  assign cmd_tab_busy = cmd_tab_req || (!tu_free && tu_client == CL_COMMAND);

  // report both copies written
  always_ff @(posedge clk) begin
    if (stop) begin
      sw_done <= 1'b0;
    end else begin
      sw_done <= (tu_state == TU_WRITE) && !hphase && (tu_client == CL_SWITCH);
    end
    sw_done_trk <= tu_trk;
  end

  // fill the occupant rows, entry (1, s) = T + s, with T still in the OPEN argument
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      fill_row_data[32*e +: 32] = {1'b1, 3'd0, arg0[27:9], fill_next_row, e[1:0]};
    end
  end

  // Drive the update slot from registers, so hphase reaches just the enables.
  assign upd_ce = ((tu_state == TU_READ) || (tu_state == TU_WRITE) || fill_tab_issue) && !hphase;
  assign upd_we = (tu_state == TU_WRITE) || ((tu_state == TU_IDLE) && fill_tab);
  assign upd_job = tu_job;
  assign upd_row = tu_row;
  assign upd_wdata = tu_data;

  // location tables, Req copy then RwD copy
  for (genvar j = 0; j < 4; j++) begin : g_table
    logic req_ce;
    logic rwd_ce;

    assign req_ce = hphase ? (tr_en[0] && tr_sel[0][j]) : (upd_ce && upd_job == j);
    assign rwd_ce = hphase ? (tr_en[1] && tr_sel[1][j]) : (upd_ce && upd_we && upd_job == j);

    sram_256x128 u_tab_req (
      .clk   (clk),
      .ce    (req_ce),
      .we    (!hphase && upd_we),
      .addr  (hphase ? tr_row[0][j] : upd_row),
      .wdata (upd_wdata),
      .rdata (req_rdata[j])
    );

    sram_256x128 u_tab_rwd (
      .clk   (clk),
      .ce    (rwd_ce),
      .we    (!hphase && upd_we),
      .addr  (hphase ? tr_row[1][j] : upd_row),
      .wdata (upd_wdata),
      .rdata (rwd_rdata[j])
    );

    assign tr_data[0][j] = req_rdata[j];
    assign tr_data[1][j] = rwd_rdata[j];
  end

  // Arbitrate the inverse-map unit: walker, then command. Clearing takes every other cycle,
  // which leaves the walker of another job a cycle in two.
  assign fill_inv_issue = (iv_state == IV_IDLE) && !hphase && fill_inv;
  assign iv_free = (iv_state == IV_IDLE) && !fill_inv_issue;
  assign take_walk_inv = wk_take && (wk_req_op == WK_INV_READ || wk_req_op == WK_INV_WRITE);
  assign take_cmd_inv = iv_free && cmd_inv_req && !take_walk_inv;

  always_ff @(posedge clk) begin
    if (stop) begin
      iv_state <= IV_IDLE;
    end else begin
      case (iv_state)
        IV_IDLE: begin
          if (take_walk_inv || take_cmd_inv) begin
            iv_state <= IV_READ;
          end
        end
        IV_READ: begin
          iv_state <= IV_CAPTURE;
        end
        IV_CAPTURE: begin
          iv_state <= iv_rmw ? IV_WRITE : IV_IDLE;
        end
        default: begin
          iv_state <= IV_IDLE;
        end
      endcase
    end
  end

  // load the inverse-map request
  always_ff @(posedge clk) begin
    if (take_walk_inv) begin
      iv_client <= CL_WALKER;
      iv_rmw <= (wk_req_op == WK_INV_WRITE);
      iv_job <= wk_req_job;
      iv_row <= wk_req_index[8:1];
      iv_entry <= wk_req_index[0];
      iv_value <= wk_req_wdata;
    end else if (take_cmd_inv) begin
      iv_client <= CL_COMMAND;
      iv_rmw <= 1'b1;
      iv_job <= job;
      iv_row <= arg1[8:1];
      iv_entry <= arg1[0];
      iv_value <= {1'b1, 6'd0, arg0[8:0]};
    end
  end

  assign cmd_inv_busy = cmd_inv_req || (iv_state != IV_IDLE && iv_client == CL_COMMAND);

  // merge the new entry into the row read back
  assign iv_rdata = inv_rdata[iv_job];

  // A walker read returns the asked entry in the low half and its row neighbour above.
  always_ff @(posedge clk) begin
    if (iv_state == IV_CAPTURE) begin
      if (iv_rmw) begin
        iv_data <= iv_entry ? {iv_value, iv_rdata[15:0]} : {iv_rdata[31:16], iv_value};
      end else begin
        iv_data <= iv_entry ? {iv_rdata[15:0], iv_rdata[31:16]} : iv_rdata;
      end
    end
  end

  // drive the inverse maps, clearing from the idle state
  assign inv_ce = (iv_state == IV_READ) || (iv_state == IV_WRITE) || fill_inv_issue;
  assign inv_we = (iv_state == IV_WRITE) || (iv_state == IV_IDLE);
  assign inv_job = (iv_state == IV_IDLE) ? job : iv_job;
  assign inv_addr = (iv_state == IV_IDLE) ? fill_inv_row : iv_row;
  assign inv_wdata = (iv_state == IV_IDLE) ? '0 : iv_data;

  for (genvar j = 0; j < 4; j++) begin : g_inv
    sram_256x32 u_inv (
      .clk   (clk),
      .ce    (inv_ce && inv_job == j),
      .we    (inv_we),
      .addr  (inv_addr),
      .wdata (inv_wdata),
      .rdata (inv_rdata[j])
    );
  end

  // answer walker reads
  always_ff @(posedge clk) begin
    if (stop) begin
      wk_pend <= 1'b0;
      wk_rsp_valid <= 1'b0;
      wk_rsp_inv <= 1'b0;
    end else begin
      wk_rsp_valid <= ((tu_state == TU_CAPTURE) && (tu_client == CL_WALKER))
                   || ((iv_state == IV_CAPTURE) && (iv_client == CL_WALKER) && !iv_rmw);
      wk_rsp_inv <= (iv_state == IV_CAPTURE) && (iv_client == CL_WALKER) && !iv_rmw;
      if (wk_take && wk_req_op != WK_INV_WRITE) begin
        wk_pend <= 1'b1;
      end else if (wk_rsp_valid) begin
        wk_pend <= 1'b0;
      end
    end
  end

  assign wk_rsp_data = wk_rsp_inv ? iv_data : tu_entry_data;

endmodule
