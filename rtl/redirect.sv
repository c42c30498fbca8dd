// Header redirect

module redirect
  import sce_pkg::*;
(
  input  logic                   mclk,
  input  logic                   hclk,
  input  logic                   m_clear,
  input  logic                   m_stop,
  input  logic                   m_stop_next,
  input  logic                   h_clear,
  input  logic                   h_clear_next,

  // reset pins, for the header ready flag only
  input  logic                   por_n,
  input  logic                   mrst_n,
  input  logic                   hrst_n,

  // CXL headers
  output logic                   hdr_ready,
  input  logic                   hdr_req_valid,
  input  logic [39:0]            hdr_req_addr,
  output logic                   hdr_req_out_valid,
  output logic [39:0]            hdr_req_out_addr,
  output logic                   hdr_req_out_err,
  input  logic                   hdr_rwd_valid,
  input  logic [39:0]            hdr_rwd_addr,
  input  logic                   hdr_rwd_partial,
  output logic                   hdr_rwd_out_valid,
  output logic [39:0]            hdr_rwd_out_addr,
  output logic                   hdr_rwd_out_err,

  // window and job states
  input  logic [15:0]            win_base,
  input  logic                   win_en,
  input  logic [3:0][2:0]        job_state,

  // header slot phase
  output logic                   hphase,

  // location table reads, lane 0 Req and lane 1 RwD
  output logic [1:0]             tr_en,
  output logic [1:0][3:0]        tr_sel,
  output logic [1:0][3:0][7:0]   tr_row,
  input  logic [1:0][3:0][127:0] tr_data,

  // tracker queries
  output logic [1:0]             q_valid,
  output page_t [1:0]            q_page,
  output logic [1:0][63:0]       q_line_onehot,
  output logic                   q_full,
  input  logic [1:0]             r_hit,
  input  logic [1:0]             r_to_y,
  input  frame_t [1:0]           r_dst
);

  logic       htoggle;
  logic       mtoggle;
  logic       m_clear_q;
  logic [2:0] pins_sync;
  logic       domains_ok;
  logic [1:0] ready_delay;

  // Toggle on hclk and compare in mclk. The two clocks are edge aligned and timed
  // together, so no synchronizer is placed, and hphase is high in each mclk cycle that
  // starts at an hclk edge.
  always_ff @(posedge hclk) begin
    if (m_clear) begin
      htoggle <= 1'b0;
    end else begin
      htoggle <= !htoggle;
    end
  end

  // Hold the phase low for one more cycle after power-on reset, because mclk can leave
  // reset one edge before hclk and would otherwise see the stopped toggle as a slot.
  always_ff @(posedge mclk) begin
    mtoggle <= htoggle;
    m_clear_q <= m_clear;
    if (m_clear || m_clear_q) begin
      hphase <= 1'b0;
    end else begin
      hphase <= (htoggle == mtoggle);
    end
  end

  // Drop ready within three hclk edges of any reset pin, through a synchronizer of its
  // own, because the domain reset synchronizers take one edge more. Raise it two edges
  // after both domains are out of reset.
  sync_2ff #(
    .WIDTH (3)
  ) u_pins_sync (
    .clk (hclk),
    .d   ({hrst_n, mrst_n, por_n}),
    .q   (pins_sync)
  );

  assign domains_ok = (&pins_sync) && !h_clear && !m_stop;

  always_ff @(posedge hclk) begin
    ready_delay <= {ready_delay[0], domains_ok};
    hdr_ready <= domains_ok && (&ready_delay);
  end

  // Req lane
  redirect_lane #(
    .RWD (1'b0)
  ) u_req (
    .mclk          (mclk),
    .hclk          (hclk),
    .m_stop        (m_stop),
    .m_stop_next   (m_stop_next),
    .h_clear       (h_clear),
    .h_clear_next  (h_clear_next),
    .hphase        (hphase),
    .hdr_take      (hdr_req_valid && hdr_ready),
    .hdr_addr      (hdr_req_addr),
    .hdr_partial   (1'b0),
    .out_valid     (hdr_req_out_valid),
    .out_addr      (hdr_req_out_addr),
    .out_err       (hdr_req_out_err),
    .win_base      (win_base),
    .win_en        (win_en),
    .job_state     (job_state),
    .tr_en         (tr_en[0]),
    .tr_sel        (tr_sel[0]),
    .tr_row        (tr_row[0]),
    .tr_data       (tr_data[0]),
    .q_valid       (q_valid[0]),
    .q_page        (q_page[0]),
    .q_line_onehot (q_line_onehot[0]),
    .q_full        (),
    .r_hit         (r_hit[0]),
    .r_to_y        (r_to_y[0]),
    .r_dst         (r_dst[0])
  );

  // RwD lane
  redirect_lane #(
    .RWD (1'b1)
  ) u_rwd (
    .mclk          (mclk),
    .hclk          (hclk),
    .m_stop        (m_stop),
    .m_stop_next   (m_stop_next),
    .h_clear       (h_clear),
    .h_clear_next  (h_clear_next),
    .hphase        (hphase),
    .hdr_take      (hdr_rwd_valid && hdr_ready),
    .hdr_addr      (hdr_rwd_addr),
    .hdr_partial   (hdr_rwd_partial),
    .out_valid     (hdr_rwd_out_valid),
    .out_addr      (hdr_rwd_out_addr),
    .out_err       (hdr_rwd_out_err),
    .win_base      (win_base),
    .win_en        (win_en),
    .job_state     (job_state),
    .tr_en         (tr_en[1]),
    .tr_sel        (tr_sel[1]),
    .tr_row        (tr_row[1]),
    .tr_data       (tr_data[1]),
    .q_valid       (q_valid[1]),
    .q_page        (q_page[1]),
    .q_line_onehot (q_line_onehot[1]),
    .q_full        (q_full),
    .r_hit         (r_hit[1]),
    .r_to_y        (r_to_y[1]),
    .r_dst         (r_dst[1])
  );

endmodule
