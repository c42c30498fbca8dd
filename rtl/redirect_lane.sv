// Header redirect lane

module redirect_lane
  import sce_pkg::*;
#(
  parameter bit RWD = 1'b0
) (
  input  logic            mclk,
  input  logic            hclk,
  input  logic            m_stop,
  input  logic            m_stop_next,
  input  logic            h_clear,
  input  logic            h_clear_next,
  input  logic            hphase,

  // headers on hclk
  input  logic            hdr_take,
  input  logic [39:0]     hdr_addr,
  input  logic            hdr_partial,
  output logic            out_valid,
  output logic [39:0]     out_addr,
  output logic            out_err,

  // window and job states
  input  logic [15:0]     win_base,
  input  logic            win_en,
  input  logic [3:0][2:0] job_state,

  // location table read
  output logic            tr_en,
  output logic [3:0]      tr_sel,
  output logic [3:0][7:0] tr_row,
  input  logic [3:0][127:0] tr_data,

  // tracker query
  output logic            q_valid,
  output page_t           q_page,
  output logic [63:0]     q_line_onehot,
  output logic            q_full,
  input  logic            r_hit,
  input  logic            r_to_y,
  input  frame_t          r_dst
);

  // hclk stages, loaded at E0, E2, E4, E6 and E8
  logic [4:0]       p_valid;
  logic [4:0][39:0] p_addr;
  logic             p3_partial;
  logic [3:0]       tab_sel;
  logic [3:0][7:0]  tab_row;

  // mclk core
  logic [5:1]       core_ok;
  logic             in_window;
  logic             in_window2;
  logic             job_ok;
  logic [2:0]       state;
  logic [3:0][3:0]  entry_sel;
  frame_t           entry_pick;
  frame_t           entry;
  logic             st_pass;
  logic             st_err;
  logic             rewrite;

  // carry the header beside the core
  always_ff @(posedge hclk) begin
    if (h_clear) begin
      p_valid <= '0;
    end else begin
      p_valid <= {p_valid[3:0], hdr_take};
    end
    p_addr <= {p_addr[3:0], hdr_addr};
  end

  // Give each table its own copy of the job decode and row of stage 3. One register that
  // drove all four tables' pins from the lane missed setup by up to 160 ps after the tree.
  always_ff @(posedge hclk) begin
    for (int j = 0; j < 4; j++) begin
      tab_sel[j] <= p_addr[2][23:22] == 2'(j);
      tab_row[j] <= p_addr[2][21:14];
    end
  end

  if (RWD) begin : g_partial
    logic [3:0] p_partial;

    always_ff @(posedge hclk) begin
      p_partial <= {p_partial[2:0], hdr_partial};
    end

    assign p3_partial = p_partial[3];
  end else begin : g_no_partial
    assign p3_partial = 1'b1;
  end

  // Mark the header at every odd edge it passes without an engine stop. A header that misses
  // one is answered unchanged with the error flag, even after the stop has ended.
  always_ff @(posedge mclk) begin
    if (m_stop) begin
      core_ok <= '0;
    end else if (hphase) begin
      core_ok <= {core_ok[4:1], 1'b1};
    end
  end

  // decode the window at E5
  always_ff @(posedge mclk) begin
    if (hphase) begin
      in_window <= p_valid[2] && win_en && (p_addr[2][39:24] == win_base);
    end
  end

  // Read the table in the slot that ends at E7, one edge before the tracker page match, so a
  // table switch drains from the trackers well inside their hold time.
  assign tr_en = in_window && core_ok[3] && hphase;
  assign tr_sel = tab_sel;
  assign tr_row = tab_row;

  // check the job at E7
  assign state = job_state[p_addr[3][23:22]];

  always_ff @(posedge mclk) begin
    if (hphase) begin
      in_window2 <= in_window;
      job_ok <= (state == JOB_ACTIVE) || (state == JOB_DONE);
    end
  end

  // Decode the job and entry at E7 from the header held since E6, so that the entry
  // capture at E8 selects on a local register.
  always_ff @(posedge mclk) begin
    for (int j = 0; j < 4; j++) begin
      for (int e = 0; e < 4; e++) begin
        entry_sel[j][e] <= (p_addr[3][23:22] == 2'(j)) && (p_addr[3][13:12] == 2'(e));
      end
    end
  end

  always_comb begin
    entry_pick = '0;
    for (int j = 0; j < 4; j++) begin
      for (int e = 0; e < 4; e++) begin
        entry_pick = entry_pick | (tr_data[j][32 * e +: FRAMEW] & {FRAMEW{entry_sel[j][e]}});
      end
    end
  end

  // capture the table entry at E8
  always_ff @(posedge mclk) begin
    if (!hphase) begin
      entry <= entry_pick;
    end
  end

  // Match the tracker pages in the cycle that ends at E8, only for a header that will be
  // answered normally, because the RwD update at E9 is final. The hclk clear at E8 and the
  // engine stop seen at E8 are taken a cycle early from the reset synchronizers, and the
  // trackers drop a query whose stop is seen at E9.
  always_ff @(posedge mclk) begin
    if (m_stop) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= hphase && in_window && ((state == JOB_ACTIVE) || (state == JOB_DONE)) && core_ok[3]
                 && p_valid[3] && !h_clear && !h_clear_next && !m_stop_next;
    end
  end

  assign q_page = p_addr[3][23:12];

  // Page, line and write kind hold from E6 to E8. The trackers copy them, sample the line
  // in the cycle that ends at E9 and answer from registers.
  assign q_line_onehot = 64'd1 << p_addr[3][11:6];
  assign q_full = !p3_partial;

  // hold the window result for the output register
  always_ff @(posedge mclk) begin
    if (hphase) begin
      st_pass <= !in_window2;
      st_err <= in_window2 && !job_ok;
    end
  end

  // answer at E10
  assign rewrite = core_ok[5] && !st_pass && !st_err;

  always_ff @(posedge hclk) begin
    if (h_clear) begin
      out_valid <= 1'b0;
      out_err <= 1'b0;
      out_addr <= '0;
    end else begin
      out_valid <= p_valid[4];
      if (p_valid[4]) begin
        out_err <= !core_ok[5] || st_err;
        if (rewrite) begin
          out_addr <= {(r_hit && r_to_y) ? r_dst : entry, p_addr[4][11:0]};
        end else begin
          out_addr <= p_addr[4];
        end
      end
    end
  end

endmodule
