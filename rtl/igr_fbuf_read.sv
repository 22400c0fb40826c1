// ============================================================================
// igr_fbuf_read.sv  Flit buffer bank reads and fabric channels
// ============================================================================

module igr_fbuf_read #(
  parameter logic [3:0] SP_BUILT = 4'b0101
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Setting
  input  logic [3:0]             sp_present,
  input  logic [3:0][2:0]        sp_width,
  input  logic [3:0]             sp_f256,
  input  logic [3:0][1:0]        bank_owner,
  input  logic [3:0][1:0]        bank_index,

  // Write side
  input  logic [3:0][7:0]        com_ptr,
  input  logic [3:0][7:0]        com_next,
  input  logic [3:0]             com_now,
  input  logic [3:0][127:0]      mem_bits,
  input  logic [3:0]             cm_freeze,
  input  logic [3:0]             cm_zero,

  // Macro read ports
  output logic [3:0]             bank_ren,
  output logic [3:0][6:0]        bank_raddr,
  input  logic [3:0][255:0]      bank_rdata,

  // To the write side
  output logic [3:0][7:0]        rd_ptr,
  output logic [3:0]             freeze_ack,
  output logic [3:0]             zero_ack,
  output logic [3:0]             bank_idle,

  // Fabric channels
  output logic [3:0]             fab_valid,
  input  logic [3:0]             fab_ready,
  output logic [3:0][255:0]      fab_data,
  output logic [3:0]             fab_sof,
  output logic [3:0]             fab_eof,
  output logic [3:0]             fab_mem
);

  logic [3:0][7:0]   rd_q;
  logic [3:0]        held_q;
  logic [3:0][2:0]   held_tag_q;
  logic [3:0]        out_valid_q;
  logic [3:0][255:0] out_data_q;
  logic [3:0][2:0]   out_tag_q;
  logic [3:0]        freeze_ack_q;
  logic [3:0]        zero_ack_q;
  logic [3:0]        idle_q;

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic [3:0]      issue;
  logic [3:0]      fire;
  logic [3:0]      load;
  logic [3:0][2:0] tag;

  // The macro holds its read data until the next read, so that data waits
  // there while the channel register is full and no skid register is needed
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [1:0] s;
      logic [2:0] low;
      logic       can_read;

      s        = bank_owner[c];
      can_read = sp_present[s] & (com_now[c] ? (rd_q[c] != com_next[c]) : (rd_q[c] != com_ptr[c])) &
                 ~cm_freeze[s] & ~cm_zero[s];
      fire[c]  = out_valid_q[c] & fab_ready[c];
      load[c]  = held_q[c] & (~out_valid_q[c] | fire[c]);
      issue[c] = can_read & (~held_q[c] | load[c]);

      // Place within the flit
      if (sp_width[s][2]) begin
        low = {rd_q[c][0], bank_index[c]};
      end else if (sp_width[s][1]) begin
        low = {rd_q[c][1:0], bank_index[c][0]};
      end else begin
        low = rd_q[c][2:0];
      end
      if (sp_f256[s]) begin
        tag[c][0] = (low == 3'd0);
        tag[c][1] = (low == 3'd7);
      end else begin
        tag[c][0] = ~low[0];
        tag[c][1] = low[0];
      end
      tag[c][2] = mem_bits[c][rd_q[c][6:0]];

      bank_ren[c]   = issue[c];
      bank_raddr[c] = rd_q[c][6:0];
    end
  end

  // ==========================================================================
  // Pointers and handshakes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_q         <= '0;
      held_q       <= '0;
      idle_q       <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (cm_zero[bank_owner[c]]) begin
          rd_q[c] <= '0;
        end else begin
          rd_q[c] <= rd_q[c] + {7'd0, issue[c]};
        end
        idle_q[c] <= (rd_q[c] == com_ptr[c]) & ~held_q[c] & ~out_valid_q[c];
      end
      held_q       <= issue | (held_q & ~load);
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_subport
    if (SP_BUILT[s]) begin : g_built
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          freeze_ack_q[s] <= 1'b0;
          zero_ack_q[s]   <= 1'b0;
        end else begin
          freeze_ack_q[s] <= cm_freeze[s];
          zero_ack_q[s]   <= cm_zero[s];
        end
      end
    end else begin : g_absent
      assign freeze_ack_q[s] = 1'b0;
      assign zero_ack_q[s]   = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (issue[c]) begin
        held_tag_q[c] <= tag[c];
      end
    end
  end

  // ==========================================================================
  // Channel output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= '0;
    end else begin
      out_valid_q <= load | (out_valid_q & ~fire);
    end
  end

  // Tags are reset so that sof, eof and mem are known after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tag_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (load[c]) begin
          out_tag_q[c] <= held_tag_q[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (load[c]) begin
        out_data_q[c] <= bank_rdata[c];
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      fab_sof[c] = out_tag_q[c][0];
      fab_eof[c] = out_tag_q[c][1];
      fab_mem[c] = out_tag_q[c][2];
    end
  end

  assign fab_valid  = out_valid_q;
  assign fab_data   = out_data_q;
  assign rd_ptr     = rd_q;
  assign freeze_ack = freeze_ack_q;
  assign zero_ack   = zero_ack_q;
  assign bank_idle  = idle_q;

endmodule
