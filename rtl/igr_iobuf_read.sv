// ============================================================================
// igr_iobuf_read.sv  io buffer reads and the io channel
// ============================================================================

module igr_iobuf_read #(
  parameter logic [3:0] SP_BUILT = 4'b0101
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Setting
  input  logic [3:0]             sp_present,
  input  logic [3:0]             sp_f256,
  input  logic [3:0][5:0]        io_base,
  input  logic [3:0][6:0]        io_size,

  // Write side
  input  logic [3:0][6:0]        io_vis,
  input  logic [3:0]             io_freeze,
  input  logic [3:0]             io_zero,

  // Macro read port
  output logic                   io_ren,
  output logic [5:0]             io_raddr,
  input  logic [255:0]           io_rdata,

  // To the write side
  output logic [3:0][6:0]        io_rd,
  output logic [3:0]             freeze_ack,
  output logic [3:0]             zero_ack,
  output logic [3:0]             io_idle,

  // io channel
  output logic                   io_valid_o,
  input  logic                   io_ready_i,
  output logic [255:0]           io_data_o,
  output logic                   io_sof_o,
  output logic                   io_eof_o,
  output logic [1:0]             io_subport_o
);

  // Tag is {subport, eof, sof}
  logic [3:0][6:0] rd_q;
  logic            lock_q;
  logic [1:0]      lock_sp_q;
  logic [1:0]      last_sp_q;
  logic            held_q;
  logic [3:0]      held_tag_q;
  logic            out_valid_q;
  logic [255:0]    out_data_q;
  logic [3:0]      out_tag_q;
  logic [3:0]      freeze_ack_q;
  logic [3:0]      zero_ack_q;
  logic [3:0]      idle_q;

  // ==========================================================================
  // Partition choice, whole flits in turn
  // ==========================================================================

  logic [3:0] avail;
  logic [1:0] sel;
  logic       issue;
  logic       fire;
  logic       load;
  logic [3:0] tag;
  logic [6:0] rd_next;

  always_comb begin
    logic [5:0] low_mask;
    logic [1:0] cand;

    cand = last_sp_q;
    for (int s = 0; s < 4; s++) begin
      avail[s] = sp_present[s] & (io_vis[s] != rd_q[s]) & ~io_freeze[s] & ~io_zero[s];
    end

    sel = lock_sp_q;
    if (~lock_q) begin
      sel = last_sp_q;
      for (int k = 4; k >= 1; k--) begin
        cand = last_sp_q + 2'(k);
        if (avail[cand]) begin
          sel = cand;
        end
      end
    end

    // Read data waits in the macro, which holds it until the next read
    fire  = out_valid_q & io_ready_i;
    load  = held_q & (~out_valid_q | fire);
    issue = avail[sel] & (~held_q | load);

    low_mask = sp_f256[sel] ? 6'd7 : 6'd1;
    tag[0]   = (rd_q[sel][5:0] & low_mask) == 6'd0;
    tag[1]   = (rd_q[sel][5:0] & low_mask) == low_mask;
    tag[3:2] = sel;

    rd_next = {rd_q[sel][6], rd_q[sel][5:0] + 6'd1};
    if ({1'b0, rd_q[sel][5:0]} + 7'd1 >= io_size[sel]) begin
      rd_next = {~rd_q[sel][6], 6'd0};
    end

    io_ren   = issue;
    io_raddr = io_base[sel] + rd_q[sel][5:0];
  end

  // ==========================================================================
  // Pointers and handshakes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_q     <= 1'b0;
      lock_sp_q  <= '0;
      last_sp_q  <= 2'd3;
      held_q     <= 1'b0;
      held_tag_q <= '0;
    end else begin
      if (issue) begin
        lock_q     <= ~tag[1];
        lock_sp_q  <= sel;
        held_tag_q <= tag;
        if (tag[1]) begin
          last_sp_q <= sel;
        end
      end
      held_q <= issue | (held_q & ~load);
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_subport
    if (SP_BUILT[s]) begin : g_built
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          rd_q[s]         <= '0;
          freeze_ack_q[s] <= 1'b0;
          zero_ack_q[s]   <= 1'b0;
          idle_q[s]       <= 1'b0;
        end else begin
          if (io_zero[s]) begin
            rd_q[s] <= '0;
          end else if (issue & (sel == 2'(s))) begin
            rd_q[s] <= rd_next;
          end
          idle_q[s] <= (rd_q[s] == io_vis[s]) & ~(lock_q & (lock_sp_q == 2'(s))) &
                       ~(held_q & (held_tag_q[3:2] == 2'(s))) &
                       ~(out_valid_q & (out_tag_q[3:2] == 2'(s)));
          freeze_ack_q[s] <= io_freeze[s];
          zero_ack_q[s]   <= io_zero[s];
        end
      end
    end else begin : g_absent
      assign rd_q[s]         = '0;
      assign freeze_ack_q[s] = 1'b0;
      assign zero_ack_q[s]   = 1'b0;
      assign idle_q[s]       = 1'b0;
    end
  end

  // ==========================================================================
  // Channel output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_tag_q   <= '0;
    end else begin
      out_valid_q <= load | (out_valid_q & ~fire);
      if (load) begin
        out_tag_q <= held_tag_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data_q <= io_rdata;
    end
  end

  assign io_valid_o   = out_valid_q;
  assign io_data_o    = out_data_q;
  assign io_sof_o     = out_tag_q[0];
  assign io_eof_o     = out_tag_q[1];
  assign io_subport_o = out_tag_q[3:2];
  assign io_rd        = rd_q;
  assign freeze_ack   = freeze_ack_q;
  assign zero_ack     = zero_ack_q;
  assign io_idle      = idle_q;

endmodule
