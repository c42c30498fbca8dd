// Sorrento-CE copy engine

module sorrento_ce
  import sce_pkg::*;
#(
  parameter int NTRK = 14
) (
  // clocks and resets
  input  logic         mclk,
  input  logic         hclk,
  input  logic         fclk,
  input  logic         tclk,
  input  logic         por_n,
  input  logic         mrst_n,
  input  logic         hrst_n,
  input  logic         frst_n,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         test_trig_a,
  input  logic         test_trig_b,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // channel 0
  output logic         ch0_cmd_valid,
  input  logic         ch0_cmd_ready,
  output logic         ch0_cmd_write,
  output logic         ch0_cmd_last,
  output logic [33:0]  ch0_cmd_addr,
  output logic [11:0]  ch0_cmd_tag,
  output logic [255:0] ch0_wdata,
  input  logic         ch0_rdata_valid,
  input  logic         ch0_rdata_last,
  input  logic [11:0]  ch0_rdata_tag,
  input  logic [255:0] ch0_rdata,
  input  logic         ch0_wack_valid,
  input  logic [11:0]  ch0_wack_tag,

  // channel 1
  output logic         ch1_cmd_valid,
  input  logic         ch1_cmd_ready,
  output logic         ch1_cmd_write,
  output logic         ch1_cmd_last,
  output logic [33:0]  ch1_cmd_addr,
  output logic [11:0]  ch1_cmd_tag,
  output logic [255:0] ch1_wdata,
  input  logic         ch1_rdata_valid,
  input  logic         ch1_rdata_last,
  input  logic [11:0]  ch1_rdata_tag,
  input  logic [255:0] ch1_rdata,
  input  logic         ch1_wack_valid,
  input  logic [11:0]  ch1_wack_tag,

  // channel 2
  output logic         ch2_cmd_valid,
  input  logic         ch2_cmd_ready,
  output logic         ch2_cmd_write,
  output logic         ch2_cmd_last,
  output logic [33:0]  ch2_cmd_addr,
  output logic [11:0]  ch2_cmd_tag,
  output logic [255:0] ch2_wdata,
  input  logic         ch2_rdata_valid,
  input  logic         ch2_rdata_last,
  input  logic [11:0]  ch2_rdata_tag,
  input  logic [255:0] ch2_rdata,
  input  logic         ch2_wack_valid,
  input  logic [11:0]  ch2_wack_tag,

  // channel 3
  output logic         ch3_cmd_valid,
  input  logic         ch3_cmd_ready,
  output logic         ch3_cmd_write,
  output logic         ch3_cmd_last,
  output logic [33:0]  ch3_cmd_addr,
  output logic [11:0]  ch3_cmd_tag,
  output logic [255:0] ch3_wdata,
  input  logic         ch3_rdata_valid,
  input  logic         ch3_rdata_last,
  input  logic [11:0]  ch3_rdata_tag,
  input  logic [255:0] ch3_rdata,
  input  logic         ch3_wack_valid,
  input  logic [11:0]  ch3_wack_tag,

  // CXL headers
  output logic         hdr_ready,
  input  logic         hdr_req_valid,
  input  logic [39:0]  hdr_req_addr,
  output logic         hdr_req_out_valid,
  output logic [39:0]  hdr_req_out_addr,
  output logic         hdr_req_out_err,
  input  logic         hdr_rwd_valid,
  input  logic [39:0]  hdr_rwd_addr,
  input  logic         hdr_rwd_partial,
  output logic         hdr_rwd_out_valid,
  output logic [39:0]  hdr_rwd_out_addr,
  output logic         hdr_rwd_out_err,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [9:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq
);

  // clock roots
  logic m_clk;
  logic h_clk;
  logic f_clk;

  // domain resets
  logic m_clear;
  logic m_stop;
  logic m_stop_next;
  logic h_clear;
  logic h_clear_next;
  logic f_clear;
  logic f_por;

  // allocation
  logic                 alloc_valid;
  page_t                alloc_page;
  frame_t               alloc_src;
  frame_t               alloc_dst;
  logic                 alloc_ready;
  logic                 new_valid;
  logic [TRKW-1:0]      new_trk;
  frame_t               new_src;
  frame_t               new_dst;

  // slice to tracker bank
  logic [3:0][TRKW-1:0] sq_trk;
  logic [3:0]           sq_valid;
  logic [3:0]           sq_aborted;
  frame_t [3:0]         sq_src;
  frame_t [3:0]         sq_dst;
  logic [3:0][15:0]     sq_written;
  logic [3:0][15:0]     sq_xfull;
  logic [3:0][15:0]     sq_yfree;
  logic [3:0][15:0]     sq_busy;
  logic [3:0]           sq_recent;
  logic [3:0]           cl_valid;
  logic [3:0][TRKW-1:0] cl_trk;
  logic [3:0][3:0]      cl_sline;
  logic [3:0]           cl_grant;
  logic [3:0]           ac_valid;
  logic [3:0][TRKW-1:0] ac_trk;
  logic [3:0][3:0]      ac_sline;
  logic [3:0]           ac_ok;
  logic [3:0]           ak_valid;
  logic [3:0][TRKW-1:0] ak_trk;
  logic [3:0]           mark_valid;
  logic [TRKW-1:0]      mark_trk;
  logic [3:0]           mark_sline;
  logic [3:0]           drop_valid;
  logic [3:0][TRKW-1:0] drop_trk;
  logic [3:0][3:0]      drop_sline;
  logic [3:0]           reread_valid;
  logic [3:0][TRKW-1:0] reread_trk;

  // header queries
  logic [1:0]           q_valid;
  page_t [1:0]          q_page;
  logic [1:0][63:0]     q_line_onehot;
  logic                 q_full;
  logic [1:0]           r_hit;
  logic [1:0]           r_to_y;
  frame_t [1:0]         r_dst;

  // table reads
  logic                 hphase;
  logic [1:0]           tr_en;
  logic [1:0][3:0]      tr_sel;
  logic [1:0][3:0][7:0] tr_row;
  logic [1:0][3:0][127:0] tr_data;

  // job control
  logic [15:0]          win_base;
  logic                 win_en;
  logic [3:0][2:0]      job_state;
  logic                 sw_valid;
  logic                 sw_ready;
  page_t                sw_page;
  frame_t               sw_frame;
  logic [TRKW-1:0]      sw_trk;
  logic                 sw_done;
  logic [TRKW-1:0]      sw_done_trk;
  logic [3:0]           job_busy;
  logic [3:0][7:0]      job_count;
  logic                 free_job_valid;
  logic [1:0]           free_job;
  logic [TRKW-1:0]      trk_rd_idx;
  logic [2:0]           trk_rd_field;
  logic [31:0]          trk_rd_data;
  logic [3:0]           reread_pulse;
  logic [3:0][1:0]      reread_job;

  // walker
  logic                 wk_start;
  logic [1:0]           wk_start_job;
  frame_t [3:0]         job_T;
  frame_t [3:0]         job_Z;
  logic                 wk_req_valid;
  logic                 wk_req_ready;
  logic [1:0]           wk_req_op;
  logic [1:0]           wk_req_job;
  logic [9:0]           wk_req_index;
  logic [15:0]          wk_req_wdata;
  logic                 wk_rsp_valid;
  logic [31:0]          wk_rsp_data;
  logic                 wk_fin_valid;
  logic [1:0]           wk_fin_job;
  frame_t               wk_fin_hole;

  // command port and status
  logic                 cmd_req;
  logic [3:0]           cmd_op;
  logic [1:0]           cmd_job;
  logic [31:0]          cmd_arg0;
  logic [31:0]          cmd_arg1;
  logic                 cmd_ack;
  logic                 rsp_err;
  logic [31:0]          rsp0;
  logic [31:0]          rsp1;
  logic [3:0]           job_done_lvl;
  logic [3:0]           job_abort_lvl;
  logic                 reread_lvl;

  // Scan chains are stitched in layout, so scan_in is unread here.
  assign scan_out = 16'd0;

  // clock controllers and scan mux
  clock_ctrl u_clock_ctrl_a (
    .func_clk  (mclk),
    .tclk      (tclk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .trigger   (test_trig_a),
    .por_n     (por_n),
    .root_clk  (m_clk)
  );

  clock_ctrl u_clock_ctrl_b (
    .func_clk  (hclk),
    .tclk      (tclk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .trigger   (test_trig_b),
    .por_n     (por_n),
    .root_clk  (h_clk)
  );

  scan_clock_mux u_scan_clock_mux (
    .fclk      (fclk),
    .tclk      (tclk),
    .test_mode (test_mode),
    .clk_out   (f_clk)
  );

  // reset synchronizers
  reset_sync u_mclk_reset (
    .clk       (m_clk),
    .por_n     (por_n),
    .rst_n     (mrst_n),
    .clear     (m_clear),
    .stop      (m_stop),
    .stop_next (m_stop_next)
  );

  reset_sync u_hclk_reset (
    .clk       (h_clk),
    .por_n     (por_n),
    .rst_n     (hrst_n),
    .clear     (),
    .stop      (h_clear),
    .stop_next (h_clear_next)
  );

  reset_sync u_fclk_reset (
    .clk       (f_clk),
    .por_n     (por_n),
    .rst_n     (frst_n),
    .clear     (f_por),
    .stop      (f_clear),
    .stop_next ()
  );

  // register slave
  ahb_regs #(
    .NTRK (NTRK)
  ) u_ahb_regs (
    .clk           (f_clk),
    .f_clear       (f_clear),
    .f_por         (f_por),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .cmd_req       (cmd_req),
    .cmd_op        (cmd_op),
    .cmd_job       (cmd_job),
    .cmd_arg0      (cmd_arg0),
    .cmd_arg1      (cmd_arg1),
    .cmd_ack       (cmd_ack),
    .rsp_err       (rsp_err),
    .rsp0          (rsp0),
    .rsp1          (rsp1),
    .m_stop        (m_stop),
    .job_done_lvl  (job_done_lvl),
    .job_abort_lvl (job_abort_lvl),
    .reread_lvl    (reread_lvl)
  );

  // job control
  job_ctrl #(
    .NTRK (NTRK)
  ) u_job_ctrl (
    .clk            (m_clk),
    .m_clear        (m_clear),
    .m_stop         (m_stop),
    .hphase         (hphase),
    .cmd_req        (cmd_req),
    .cmd_op         (cmd_op),
    .cmd_job        (cmd_job),
    .cmd_arg0       (cmd_arg0),
    .cmd_arg1       (cmd_arg1),
    .cmd_ack        (cmd_ack),
    .rsp_err        (rsp_err),
    .rsp0           (rsp0),
    .rsp1           (rsp1),
    .job_done_lvl   (job_done_lvl),
    .job_abort_lvl  (job_abort_lvl),
    .reread_lvl     (reread_lvl),
    .job_state      (job_state),
    .job_T          (job_T),
    .job_Z          (job_Z),
    .win_base       (win_base),
    .win_en         (win_en),
    .tr_en          (tr_en),
    .tr_sel         (tr_sel),
    .tr_row         (tr_row),
    .tr_data        (tr_data),
    .sw_valid       (sw_valid),
    .sw_ready       (sw_ready),
    .sw_page        (sw_page),
    .sw_frame       (sw_frame),
    .sw_trk         (sw_trk),
    .sw_done        (sw_done),
    .sw_done_trk    (sw_done_trk),
    .job_busy       (job_busy),
    .job_count      (job_count),
    .free_job_valid (free_job_valid),
    .free_job       (free_job),
    .trk_rd_idx     (trk_rd_idx),
    .trk_rd_field   (trk_rd_field),
    .trk_rd_data    (trk_rd_data),
    .reread_pulse   (reread_pulse),
    .reread_job     (reread_job),
    .wk_req_valid   (wk_req_valid),
    .wk_req_ready   (wk_req_ready),
    .wk_req_op      (wk_req_op),
    .wk_req_job     (wk_req_job),
    .wk_req_index   (wk_req_index),
    .wk_req_wdata   (wk_req_wdata),
    .wk_rsp_valid   (wk_rsp_valid),
    .wk_rsp_data    (wk_rsp_data),
    .wk_fin_valid   (wk_fin_valid),
    .wk_fin_job     (wk_fin_job),
    .wk_fin_hole    (wk_fin_hole),
    .wk_start       (wk_start),
    .wk_start_job   (wk_start_job)
  );

  // tracker bank
  tracker_bank #(
    .NTRK (NTRK)
  ) u_tracker_bank (
    .clk            (m_clk),
    .m_clear        (m_clear),
    .m_stop         (m_stop),
    .m_stop_next    (m_stop_next),
    .alloc_valid    (alloc_valid),
    .alloc_page     (alloc_page),
    .alloc_src      (alloc_src),
    .alloc_dst      (alloc_dst),
    .alloc_ready    (alloc_ready),
    .new_valid      (new_valid),
    .new_trk        (new_trk),
    .new_src        (new_src),
    .new_dst        (new_dst),
    .sq_trk         (sq_trk),
    .sq_valid       (sq_valid),
    .sq_aborted     (sq_aborted),
    .sq_src         (sq_src),
    .sq_dst         (sq_dst),
    .sq_written     (sq_written),
    .sq_xfull       (sq_xfull),
    .sq_yfree       (sq_yfree),
    .sq_busy        (sq_busy),
    .sq_recent      (sq_recent),
    .cl_valid       (cl_valid),
    .cl_trk         (cl_trk),
    .cl_sline       (cl_sline),
    .cl_grant       (cl_grant),
    .ac_valid       (ac_valid),
    .ac_trk         (ac_trk),
    .ac_sline       (ac_sline),
    .ac_ok          (ac_ok),
    .ak_valid       (ak_valid),
    .ak_trk         (ak_trk),
    .mark_valid     (mark_valid),
    .mark_trk       (mark_trk),
    .mark_sline     (mark_sline),
    .drop_valid     (drop_valid),
    .drop_trk       (drop_trk),
    .drop_sline     (drop_sline),
    .reread_valid   (reread_valid),
    .reread_trk     (reread_trk),
    .q_valid        (q_valid),
    .q_page         (q_page),
    .q_line_onehot  (q_line_onehot),
    .q_full         (q_full),
    .r_hit          (r_hit),
    .r_to_y         (r_to_y),
    .r_dst          (r_dst),
    .job_state      (job_state),
    .sw_valid       (sw_valid),
    .sw_ready       (sw_ready),
    .sw_page        (sw_page),
    .sw_frame       (sw_frame),
    .sw_trk         (sw_trk),
    .sw_done        (sw_done),
    .sw_done_trk    (sw_done_trk),
    .job_busy       (job_busy),
    .job_count      (job_count),
    .free_job_valid (free_job_valid),
    .free_job       (free_job),
    .trk_rd_idx     (trk_rd_idx),
    .trk_rd_field   (trk_rd_field),
    .trk_rd_data    (trk_rd_data),
    .reread_pulse   (reread_pulse),
    .reread_job     (reread_job)
  );

  // header redirect
  redirect u_redirect (
    .mclk              (m_clk),
    .hclk              (h_clk),
    .m_clear           (m_clear),
    .m_stop            (m_stop),
    .m_stop_next       (m_stop_next),
    .h_clear           (h_clear),
    .h_clear_next      (h_clear_next),
    .por_n             (por_n),
    .mrst_n            (mrst_n),
    .hrst_n            (hrst_n),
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
    .win_base          (win_base),
    .win_en            (win_en),
    .job_state         (job_state),
    .hphase            (hphase),
    .tr_en             (tr_en),
    .tr_sel            (tr_sel),
    .tr_row            (tr_row),
    .tr_data           (tr_data),
    .q_valid           (q_valid),
    .q_page            (q_page),
    .q_line_onehot     (q_line_onehot),
    .q_full            (q_full),
    .r_hit             (r_hit),
    .r_to_y            (r_to_y),
    .r_dst             (r_dst)
  );

  // schedule walker
  walker u_walker (
    .clk          (m_clk),
    .m_stop       (m_stop),
    .wk_start     (wk_start),
    .wk_start_job (wk_start_job),
    .job_T        (job_T),
    .job_Z        (job_Z),
    .wk_req_valid (wk_req_valid),
    .wk_req_ready (wk_req_ready),
    .wk_req_op    (wk_req_op),
    .wk_req_job   (wk_req_job),
    .wk_req_index (wk_req_index),
    .wk_req_wdata (wk_req_wdata),
    .wk_rsp_valid (wk_rsp_valid),
    .wk_rsp_data  (wk_rsp_data),
    .alloc_valid  (alloc_valid),
    .alloc_page   (alloc_page),
    .alloc_src    (alloc_src),
    .alloc_dst    (alloc_dst),
    .alloc_ready  (alloc_ready),
    .wk_fin_valid (wk_fin_valid),
    .wk_fin_job   (wk_fin_job),
    .wk_fin_hole  (wk_fin_hole)
  );

  // channel slices
  chan_slice #(
    .NTRK    (NTRK),
    .CHANNEL (0)
  ) u_slice0 (
    .clk         (m_clk),
    .scan_en     (scan_en),
    .m_clear     (m_clear),
    .m_stop      (m_stop),
    .new_valid   (new_valid),
    .new_trk     (new_trk),
    .new_src     (new_src),
    .new_dst     (new_dst),
    .sq_trk      (sq_trk[0]),
    .sq_valid    (sq_valid[0]),
    .sq_aborted  (sq_aborted[0]),
    .sq_src      (sq_src[0]),
    .sq_dst      (sq_dst[0]),
    .sq_written  (sq_written[0]),
    .sq_xfull    (sq_xfull[0]),
    .sq_yfree    (sq_yfree[0]),
    .sq_busy     (sq_busy[0]),
    .sq_recent   (sq_recent[0]),
    .cl_valid    (cl_valid[0]),
    .cl_trk      (cl_trk[0]),
    .cl_sline    (cl_sline[0]),
    .cl_grant    (cl_grant[0]),
    .ac_valid    (ac_valid[0]),
    .ac_trk      (ac_trk[0]),
    .ac_sline    (ac_sline[0]),
    .ac_ok       (ac_ok[0]),
    .ak_valid    (ak_valid[0]),
    .ak_trk      (ak_trk[0]),
    .mark_valid  (mark_valid[0]),
    .mark_trk    (mark_trk),
    .mark_sline  (mark_sline),
    .drop_valid  (drop_valid[0]),
    .drop_trk    (drop_trk[0]),
    .drop_sline  (drop_sline[0]),
    .reread_valid (reread_valid[0]),
    .reread_trk  (reread_trk[0]),
    .cmd_valid   (ch0_cmd_valid),
    .cmd_ready   (ch0_cmd_ready),
    .cmd_write   (ch0_cmd_write),
    .cmd_last    (ch0_cmd_last),
    .cmd_addr    (ch0_cmd_addr),
    .cmd_tag     (ch0_cmd_tag),
    .wdata       (ch0_wdata),
    .rdata_valid (ch0_rdata_valid),
    .rdata_last  (ch0_rdata_last),
    .rdata_tag   (ch0_rdata_tag),
    .rdata       (ch0_rdata),
    .wack_valid  (ch0_wack_valid),
    .wack_tag    (ch0_wack_tag)
  );

  chan_slice #(
    .NTRK    (NTRK),
    .CHANNEL (1)
  ) u_slice1 (
    .clk         (m_clk),
    .scan_en     (scan_en),
    .m_clear     (m_clear),
    .m_stop      (m_stop),
    .new_valid   (new_valid),
    .new_trk     (new_trk),
    .new_src     (new_src),
    .new_dst     (new_dst),
    .sq_trk      (sq_trk[1]),
    .sq_valid    (sq_valid[1]),
    .sq_aborted  (sq_aborted[1]),
    .sq_src      (sq_src[1]),
    .sq_dst      (sq_dst[1]),
    .sq_written  (sq_written[1]),
    .sq_xfull    (sq_xfull[1]),
    .sq_yfree    (sq_yfree[1]),
    .sq_busy     (sq_busy[1]),
    .sq_recent   (sq_recent[1]),
    .cl_valid    (cl_valid[1]),
    .cl_trk      (cl_trk[1]),
    .cl_sline    (cl_sline[1]),
    .cl_grant    (cl_grant[1]),
    .ac_valid    (ac_valid[1]),
    .ac_trk      (ac_trk[1]),
    .ac_sline    (ac_sline[1]),
    .ac_ok       (ac_ok[1]),
    .ak_valid    (ak_valid[1]),
    .ak_trk      (ak_trk[1]),
    .mark_valid  (mark_valid[1]),
    .mark_trk    (mark_trk),
    .mark_sline  (mark_sline),
    .drop_valid  (drop_valid[1]),
    .drop_trk    (drop_trk[1]),
    .drop_sline  (drop_sline[1]),
    .reread_valid (reread_valid[1]),
    .reread_trk  (reread_trk[1]),
    .cmd_valid   (ch1_cmd_valid),
    .cmd_ready   (ch1_cmd_ready),
    .cmd_write   (ch1_cmd_write),
    .cmd_last    (ch1_cmd_last),
    .cmd_addr    (ch1_cmd_addr),
    .cmd_tag     (ch1_cmd_tag),
    .wdata       (ch1_wdata),
    .rdata_valid (ch1_rdata_valid),
    .rdata_last  (ch1_rdata_last),
    .rdata_tag   (ch1_rdata_tag),
    .rdata       (ch1_rdata),
    .wack_valid  (ch1_wack_valid),
    .wack_tag    (ch1_wack_tag)
  );

  chan_slice #(
    .NTRK    (NTRK),
    .CHANNEL (2)
  ) u_slice2 (
    .clk         (m_clk),
    .scan_en     (scan_en),
    .m_clear     (m_clear),
    .m_stop      (m_stop),
    .new_valid   (new_valid),
    .new_trk     (new_trk),
    .new_src     (new_src),
    .new_dst     (new_dst),
    .sq_trk      (sq_trk[2]),
    .sq_valid    (sq_valid[2]),
    .sq_aborted  (sq_aborted[2]),
    .sq_src      (sq_src[2]),
    .sq_dst      (sq_dst[2]),
    .sq_written  (sq_written[2]),
    .sq_xfull    (sq_xfull[2]),
    .sq_yfree    (sq_yfree[2]),
    .sq_busy     (sq_busy[2]),
    .sq_recent   (sq_recent[2]),
    .cl_valid    (cl_valid[2]),
    .cl_trk      (cl_trk[2]),
    .cl_sline    (cl_sline[2]),
    .cl_grant    (cl_grant[2]),
    .ac_valid    (ac_valid[2]),
    .ac_trk      (ac_trk[2]),
    .ac_sline    (ac_sline[2]),
    .ac_ok       (ac_ok[2]),
    .ak_valid    (ak_valid[2]),
    .ak_trk      (ak_trk[2]),
    .mark_valid  (mark_valid[2]),
    .mark_trk    (mark_trk),
    .mark_sline  (mark_sline),
    .drop_valid  (drop_valid[2]),
    .drop_trk    (drop_trk[2]),
    .drop_sline  (drop_sline[2]),
    .reread_valid (reread_valid[2]),
    .reread_trk  (reread_trk[2]),
    .cmd_valid   (ch2_cmd_valid),
    .cmd_ready   (ch2_cmd_ready),
    .cmd_write   (ch2_cmd_write),
    .cmd_last    (ch2_cmd_last),
    .cmd_addr    (ch2_cmd_addr),
    .cmd_tag     (ch2_cmd_tag),
    .wdata       (ch2_wdata),
    .rdata_valid (ch2_rdata_valid),
    .rdata_last  (ch2_rdata_last),
    .rdata_tag   (ch2_rdata_tag),
    .rdata       (ch2_rdata),
    .wack_valid  (ch2_wack_valid),
    .wack_tag    (ch2_wack_tag)
  );

  chan_slice #(
    .NTRK    (NTRK),
    .CHANNEL (3)
  ) u_slice3 (
    .clk         (m_clk),
    .scan_en     (scan_en),
    .m_clear     (m_clear),
    .m_stop      (m_stop),
    .new_valid   (new_valid),
    .new_trk     (new_trk),
    .new_src     (new_src),
    .new_dst     (new_dst),
    .sq_trk      (sq_trk[3]),
    .sq_valid    (sq_valid[3]),
    .sq_aborted  (sq_aborted[3]),
    .sq_src      (sq_src[3]),
    .sq_dst      (sq_dst[3]),
    .sq_written  (sq_written[3]),
    .sq_xfull    (sq_xfull[3]),
    .sq_yfree    (sq_yfree[3]),
    .sq_busy     (sq_busy[3]),
    .sq_recent   (sq_recent[3]),
    .cl_valid    (cl_valid[3]),
    .cl_trk      (cl_trk[3]),
    .cl_sline    (cl_sline[3]),
    .cl_grant    (cl_grant[3]),
    .ac_valid    (ac_valid[3]),
    .ac_trk      (ac_trk[3]),
    .ac_sline    (ac_sline[3]),
    .ac_ok       (ac_ok[3]),
    .ak_valid    (ak_valid[3]),
    .ak_trk      (ak_trk[3]),
    .mark_valid  (mark_valid[3]),
    .mark_trk    (mark_trk),
    .mark_sline  (mark_sline),
    .drop_valid  (drop_valid[3]),
    .drop_trk    (drop_trk[3]),
    .drop_sline  (drop_sline[3]),
    .reread_valid (reread_valid[3]),
    .reread_trk  (reread_trk[3]),
    .cmd_valid   (ch3_cmd_valid),
    .cmd_ready   (ch3_cmd_ready),
    .cmd_write   (ch3_cmd_write),
    .cmd_last    (ch3_cmd_last),
    .cmd_addr    (ch3_cmd_addr),
    .cmd_tag     (ch3_cmd_tag),
    .wdata       (ch3_wdata),
    .rdata_valid (ch3_rdata_valid),
    .rdata_last  (ch3_rdata_last),
    .rdata_tag   (ch3_rdata_tag),
    .rdata       (ch3_rdata),
    .wack_valid  (ch3_wack_valid),
    .wack_tag    (ch3_wack_tag)
  );

endmodule
