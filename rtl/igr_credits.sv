// ============================================================================
// igr_credits.sv  Credit counters and returns per subport
// ============================================================================

module igr_credits #(
  parameter logic [3:0] SP_BUILT = 4'b0101
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_rst,
  input  logic                   io_rst,

  // Setting
  input  logic [3:0]             sp_f256,
  input  logic [3:0][8:0]        cm_allot,
  input  logic [3:0][7:0]        io_allot,

  // Events
  input  logic [3:0]             sp_up_now,
  input  logic [3:0]             sp_up,
  input  logic [3:0]             link_up,
  input  logic [3:0]             commit_cm,
  input  logic [3:0]             drop_cm,
  input  logic [3:0]             commit_io,
  input  logic [3:0]             drop_io,
  input  logic [3:0][2:0]        cm_reads,
  input  logic [3:0]             io_reads,

  // Returns
  output logic [3:0]             lnk_crd_cm_o,
  output logic [3:0]             lnk_crd_io_o
);

  // Q counts allotment less P in flits. R counts (A - P) x n less the places
  // from the oldest unread one to the committed pointer, so a credit goes
  // back while R >= n.
  logic [3:0][8:0]  cm_q;
  logic [3:0][10:0] cm_r;
  logic [3:0][7:0]  io_q;
  logic [3:0][8:0]  io_r;
  logic [3:0]       cm_ret_q;
  logic [3:0]       io_ret_q;

  logic [3:0]       cm_ret;
  logic [3:0]       io_ret;
  logic [3:0][8:0]  cm_q_d;
  logic [3:0][10:0] cm_r_d;
  logic [3:0][7:0]  io_q_d;
  logic [3:0][8:0]  io_r_d;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [10:0] n_cm;
      logic [8:0]  n_io;

      n_cm = sp_f256[s] ? 11'd8 : 11'd2;
      n_io = sp_f256[s] ? 9'd8 : 9'd2;

      // Return rule. The subport state here is a clock late, so the
      // unregistered one stops returns in the clock of a link down.
      cm_ret[s] = sp_up_now[s] & sp_up[s] & ~link_up[s] & (sp_f256[s] ? (cm_r[s][10:3] != '0) : (cm_r[s][10:1] != '0));
      io_ret[s] = sp_up_now[s] & sp_up[s] & ~link_up[s] & (sp_f256[s] ? (io_r[s][8:3] != '0) : (io_r[s][8:1] != '0));

      // cm class
      cm_q_d[s] = cm_q[s] - {8'd0, cm_ret[s]} + {8'd0, commit_cm[s] | drop_cm[s]};
      cm_r_d[s] = cm_r[s] + {8'd0, cm_reads[s]} - (cm_ret[s] ? n_cm : 11'd0) + (drop_cm[s] ? n_cm : 11'd0);
      if (core_rst) begin
        cm_r_d[s] = sp_f256[s] ? {cm_q_d[s][7:0], 3'b000} : {1'b0, cm_q_d[s], 1'b0};
      end
      if (link_up[s]) begin
        cm_q_d[s] = cm_allot[s];
        cm_r_d[s] = sp_f256[s] ? {cm_allot[s][7:0], 3'b000} : {1'b0, cm_allot[s], 1'b0};
      end

      // io class
      io_q_d[s] = io_q[s] - {7'd0, io_ret[s]} + {7'd0, commit_io[s] | drop_io[s]};
      io_r_d[s] = io_r[s] + {8'd0, io_reads[s]} - (io_ret[s] ? n_io : 9'd0) + (drop_io[s] ? n_io : 9'd0);
      if (io_rst) begin
        io_r_d[s] = sp_f256[s] ? {io_q_d[s][5:0], 3'b000} : {io_q_d[s], 1'b0};
      end
      if (link_up[s]) begin
        io_q_d[s] = io_allot[s];
        io_r_d[s] = sp_f256[s] ? {io_allot[s][5:0], 3'b000} : {io_allot[s], 1'b0};
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_subport
    if (SP_BUILT[s]) begin : g_built
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          cm_q[s]     <= '0;
          cm_r[s]     <= '0;
          io_q[s]     <= '0;
          io_r[s]     <= '0;
          cm_ret_q[s] <= 1'b0;
          io_ret_q[s] <= 1'b0;
        end else begin
          cm_q[s]     <= cm_q_d[s];
          cm_r[s]     <= cm_r_d[s];
          io_q[s]     <= io_q_d[s];
          io_r[s]     <= io_r_d[s];
          cm_ret_q[s] <= cm_ret[s];
          io_ret_q[s] <= io_ret[s];
        end
      end
    end else begin : g_absent
      assign cm_q[s]     = '0;
      assign cm_r[s]     = '0;
      assign io_q[s]     = '0;
      assign io_r[s]     = '0;
      assign cm_ret_q[s] = 1'b0;
      assign io_ret_q[s] = 1'b0;
    end
  end

  assign lnk_crd_cm_o = cm_ret_q;
  assign lnk_crd_io_o = io_ret_q;

endmodule
