// ============================================================================
// igr_config.sv  Active and pending setting, checks and apply
// ============================================================================

module igr_config
  import igr_pkg::*;
#(
  parameter int         FRAMERS  = 2,
  parameter logic [3:0] SP_BUILT = 4'b0101
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Captured message
  input  logic                   cfg_load,
  input  logic [111:0]           cfg_bytes,

  // Subport state
  input  logic [3:0]             sp_up,
  input  logic [3:0]             link_fall,
  input  logic [3:0]             link_down,
  input  logic [3:0]             cm_busy,
  input  logic [3:0]             io_busy,

  // Active setting, decoded
  output logic [1:0]             cfg_bif,
  output logic [3:0][2:0]        eng_quarters,
  output logic [3:0]             sp_present,
  output logic [3:0][2:0]        sp_width,
  output logic [3:0][2:0]        fbuf_width,
  output logic [3:0]             sp_f256,
  output logic [3:0]             fbuf_f256,
  output logic [3:0]             iobuf_f256,
  output logic [3:0]             credit_f256,
  output logic [3:0][1:0]        bank_owner,
  output logic [3:0][1:0]        bank_index,
  output logic [3:0][5:0]        io_base,
  output logic [3:0][6:0]        io_size,
  output logic [3:0][8:0]        cm_allot,
  output logic [3:0][7:0]        io_allot,

  // Busy and apply
  output logic [3:0]             sp_busy,
  output logic [3:0]             restart,
  output logic [3:0]             lnk_busy_o
);

  // Subport widths of a bifurcation, in quarters
  function automatic logic [3:0][2:0] widths(input logic [1:0] bif);
    logic [3:0][2:0] w;
    w[0] = engine_quarters(bif, 0);
    w[1] = engine_quarters(bif, 3);
    w[2] = engine_quarters(bif, 1);
    w[3] = engine_quarters(bif, 2);
    for (int s = 0; s < 4; s++) begin
      if (!SP_BUILT[s]) begin
        w[s] = 3'd0;
      end
    end
    return w;
  endfunction

  // Bank owner and index within the owner
  function automatic logic [3:0][3:0] banks(input logic [1:0] bif);
    logic [3:0][3:0] b;
    for (int c = 0; c < 4; c++) begin
      b[c] = {2'd0, 2'(c)};
      if ((bif == BIF_2X8) && (c >= 2)) begin
        b[c] = {2'd2, 2'(c - 2)};
      end else if (((bif == BIF_X8X4) && (c >= 2)) || (bif == BIF_4X4)) begin
        b[c] = {2'(c), 2'd0};
      end
    end
    return b;
  endfunction

  // ==========================================================================
  // Capture and sanitize
  // ==========================================================================

  logic [1:0]      raw_bif_q;
  logic [3:0]      raw_f256_q;
  logic [3:0][3:0] raw_psize_q;
  logic [3:0][7:0] raw_cm_q;
  logic [3:0][7:0] raw_io_q;
  logic            raw_valid_q;
  logic            raw_ok_q;

  logic [3:0][2:0] load_width;
  logic            load_ok;

  always_comb begin
    load_width = widths(cfg_bytes[1:0]);
    load_ok    = (cfg_bytes[7:2] == 6'd0) & bif_supported(cfg_bytes[1:0], FRAMERS);
    for (int s = 0; s < 4; s++) begin
      load_ok = load_ok & (cfg_bytes[20 + 8*s +: 4] == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid_q <= 1'b0;
      raw_ok_q    <= 1'b0;
      raw_bif_q   <= '0;
    end else begin
      raw_valid_q <= cfg_load;
      raw_ok_q    <= load_ok;
      if (cfg_load) begin
        raw_bif_q <= cfg_bytes[1:0];
      end
    end
  end

  // ==========================================================================
  // Caps of each subport, sums and bases
  // ==========================================================================

  logic [1:0]      cand_bif_q;
  logic [3:0]      cand_f256_q;
  logic [3:0][3:0] cand_psize_q;
  logic [3:0][7:0] cand_cm_q;
  logic [3:0][7:0] cand_io_q;
  logic [3:0][5:0] cand_base_q;
  logic            cand_valid_q;
  logic            cand_ok_q;
  logic [4:0]      cand_psum_q;
  logic [10:0]     cand_iosum_q;

  logic [3:0][2:0] raw_width;
  logic            raw_caps_ok;
  logic [4:0]      raw_psum;
  logic [10:0]     raw_iosum;
  logic [3:0][5:0] raw_base;

  always_comb begin
    logic [10:0] cm_entries;
    logic [10:0] io_entries;

    raw_width   = widths(raw_bif_q);
    raw_caps_ok = raw_ok_q;
    raw_psum    = '0;
    raw_iosum   = '0;
    for (int s = 0; s < 4; s++) begin
      raw_base[s] = {raw_psum[2:0], 3'b000};
      cm_entries  = raw_f256_q[s] ? {raw_cm_q[s], 3'b000} : {2'b00, raw_cm_q[s], 1'b0};
      io_entries  = raw_f256_q[s] ? {raw_io_q[s], 3'b000} : {2'b00, raw_io_q[s], 1'b0};
      raw_psum    = raw_psum + {1'b0, raw_psize_q[s]};
      raw_iosum   = raw_iosum + io_entries;
      if (raw_width[s] != 3'd0) begin
        raw_caps_ok = raw_caps_ok & (raw_psize_q[s] != 4'd0) & (raw_psize_q[s] <= 4'd8);
        raw_caps_ok = raw_caps_ok & (cm_entries <= {1'b0, raw_width[s], 7'd0});
        raw_caps_ok = raw_caps_ok & (io_entries <= {4'd0, raw_psize_q[s], 3'b000});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid_q <= 1'b0;
      cand_ok_q    <= 1'b0;
      cand_psum_q  <= '0;
      cand_iosum_q <= '0;
      cand_bif_q   <= '0;
    end else begin
      cand_valid_q <= raw_valid_q;
      cand_ok_q    <= raw_caps_ok;
      cand_psum_q  <= raw_psum;
      cand_iosum_q <= raw_iosum;
      cand_bif_q   <= raw_bif_q;
    end
  end

  // ==========================================================================
  // Pending setting
  // ==========================================================================

  logic [1:0]      pend_bif_q;
  logic [3:0]      pend_f256_q;
  logic [3:0][3:0] pend_psize_q;
  logic [3:0][7:0] pend_cm_q;
  logic [3:0][7:0] pend_io_q;
  logic [3:0][5:0] pend_base_q;
  logic            pend_valid_q;
  logic            aff_valid_q;
  logic [3:0]      affected_q;
  logic            accept;
  logic            apply;
  logic [3:0]      busy_q;
  logic [3:0]      busy_seen_q;

  assign accept = cand_valid_q & cand_ok_q & (cand_psum_q <= 5'd8) & (cand_iosum_q <= 11'd32);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_bif_q <= '0;
    end else if (accept) begin
      pend_bif_q <= cand_bif_q;
    end
  end

  // ==========================================================================
  // Active setting
  // ==========================================================================

  logic [1:0]      act_bif_q;
  logic [3:0]      act_f256_q;
  logic [2:0][3:0] act_f256_copy_q;
  logic [3:0][3:0] act_psize_q;
  logic [3:0][7:0] act_io_q;
  logic [3:0][5:0] act_base_q;
  logic [3:0][8:0] act_cm_allot_q;
  logic [3:0][2:0] act_width_q;
  logic [3:0][2:0] act_fbuf_width_q;
  logic [3:0]      act_present_q;
  logic [3:0][3:0] act_bank_q;
  logic [3:0][2:0] act_quarters_q;

  logic [3:0][2:0] pend_width;
  logic [3:0][3:0] pend_bank;

  assign pend_width = widths(pend_bif_q);
  assign pend_bank  = banks(pend_bif_q);

  // Default: x16, 68-byte flits, io buffer in partition 0, allotments 256 and 16
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_bif_q <= BIF_X16;
      for (int c = 0; c < 4; c++) begin
        act_bank_q[c] <= {2'd0, 2'(c)};
      end
    end else if (apply) begin
      act_bif_q  <= pend_bif_q;
      act_bank_q <= pend_bank;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_engine
    if (e < FRAMERS) begin : g_built
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          act_quarters_q[e] <= engine_quarters(BIF_X16, e);
        end else if (apply) begin
          act_quarters_q[e] <= engine_quarters(pend_bif_q, e);
        end
      end
    end else begin : g_absent
      assign act_quarters_q[e] = 3'd0;
    end
  end

  // ==========================================================================
  // Per-subport setting registers
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_subport
    if (SP_BUILT[s]) begin : g_built
      logic [7:0] cm_field;
      logic [7:0] io_field;

      // Fields of a subport that the bifurcation leaves out load as zero
      assign cm_field = cfg_bytes[48 + 8*s +: 8];
      assign io_field = cfg_bytes[80 + 8*s +: 8];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          raw_f256_q[s]  <= 1'b0;
          raw_psize_q[s] <= '0;
          raw_cm_q[s]    <= '0;
          raw_io_q[s]    <= '0;
        end else if (cfg_load) begin
          raw_f256_q[s]  <= cfg_bytes[8 + s] & (load_width[s] != 3'd0);
          raw_psize_q[s] <= (load_width[s] != 3'd0) ? cfg_bytes[16 + 8*s +: 4] : 4'd0;
          raw_cm_q[s]    <= (load_width[s] != 3'd0) ? cm_field : 8'd0;
          raw_io_q[s]    <= (load_width[s] != 3'd0) ? io_field : 8'd0;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          cand_f256_q[s]  <= 1'b0;
          cand_psize_q[s] <= '0;
          cand_cm_q[s]    <= '0;
          cand_io_q[s]    <= '0;
          cand_base_q[s]  <= '0;
        end else begin
          cand_f256_q[s]  <= raw_f256_q[s];
          cand_psize_q[s] <= raw_psize_q[s];
          cand_cm_q[s]    <= raw_cm_q[s];
          cand_io_q[s]    <= raw_io_q[s];
          cand_base_q[s]  <= raw_base[s];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pend_f256_q[s]  <= 1'b0;
          pend_psize_q[s] <= '0;
          pend_cm_q[s]    <= '0;
          pend_io_q[s]    <= '0;
          pend_base_q[s]  <= '0;
        end else if (accept) begin
          pend_f256_q[s]  <= cand_f256_q[s];
          pend_psize_q[s] <= cand_psize_q[s];
          pend_cm_q[s]    <= cand_cm_q[s];
          pend_io_q[s]    <= cand_io_q[s];
          pend_base_q[s]  <= cand_base_q[s];
        end
      end

      // The cm allotment of 256 exists only as the default. The flit mode
      // and the width have copies for groups of consumers to keep their
      // fan-out low.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          act_f256_q[s]         <= 1'b0;
          for (int k = 0; k < 3; k++) begin
            act_f256_copy_q[k][s] <= 1'b0;
          end
          act_psize_q[s]        <= (s == 0) ? 4'd8 : 4'd0;
          act_cm_allot_q[s]     <= (s == 0) ? 9'd256 : 9'd0;
          act_io_q[s]           <= (s == 0) ? 8'd16 : 8'd0;
          act_base_q[s]         <= '0;
          act_width_q[s]        <= (s == 0) ? 3'd4 : 3'd0;
          act_fbuf_width_q[s]   <= (s == 0) ? 3'd4 : 3'd0;
          act_present_q[s]      <= (s == 0);
        end else if (apply) begin
          act_f256_q[s]         <= pend_f256_q[s];
          for (int k = 0; k < 3; k++) begin
            act_f256_copy_q[k][s] <= pend_f256_q[s];
          end
          act_psize_q[s]        <= pend_psize_q[s];
          act_cm_allot_q[s]     <= {1'b0, pend_cm_q[s]};
          act_io_q[s]           <= pend_io_q[s];
          act_base_q[s]         <= pend_base_q[s];
          act_width_q[s]        <= pend_width[s];
          act_fbuf_width_q[s]   <= pend_width[s];
          act_present_q[s]      <= pend_width[s] != 3'd0;
        end
      end
    end else begin : g_absent
      assign raw_f256_q[s]         = 1'b0;
      assign raw_psize_q[s]        = '0;
      assign raw_cm_q[s]           = '0;
      assign raw_io_q[s]           = '0;
      assign cand_f256_q[s]        = 1'b0;
      assign cand_psize_q[s]       = '0;
      assign cand_cm_q[s]          = '0;
      assign cand_io_q[s]          = '0;
      assign cand_base_q[s]        = '0;
      assign pend_f256_q[s]        = 1'b0;
      assign pend_psize_q[s]       = '0;
      assign pend_cm_q[s]          = '0;
      assign pend_io_q[s]          = '0;
      assign pend_base_q[s]        = '0;
      assign act_f256_q[s]         = 1'b0;
      for (genvar k = 0; k < 3; k++) begin : g_copy
        assign act_f256_copy_q[k][s] = 1'b0;
      end
      assign act_psize_q[s]        = '0;
      assign act_cm_allot_q[s]     = '0;
      assign act_io_q[s]           = '0;
      assign act_base_q[s]         = '0;
      assign act_width_q[s]        = '0;
      assign act_fbuf_width_q[s]   = '0;
      assign act_present_q[s]      = 1'b0;
    end
  end

  // ==========================================================================
  // Affected subports and apply
  // ==========================================================================

  logic [3:0] affected_d;

  // The default cm allotment of 256 differs from any message value
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      affected_d[s] = (pend_bif_q != act_bif_q) |
                      (pend_f256_q[s] != act_f256_q[s]) |
                      (pend_psize_q[s] != act_psize_q[s]) |
                      (pend_base_q[s] != act_base_q[s]) |
                      ({1'b0, pend_cm_q[s]} != act_cm_allot_q[s]) |
                      (pend_io_q[s] != act_io_q[s]);
      affected_d[s] = affected_d[s] & SP_BUILT[s];
    end
  end

  // Apply once every affected subport is down with its drain finished, and
  // not before the link layer has sampled its busy, so that no link comes
  // up in the clock of the apply
  always_comb begin
    apply = pend_valid_q & aff_valid_q;
    for (int s = 0; s < 4; s++) begin
      if (affected_q[s] & (sp_up[s] | link_down[s] | cm_busy[s] | io_busy[s] | ~busy_seen_q[s])) begin
        apply = 1'b0;
      end
    end
  end

  // The buffers restart the affected subports at the apply edge, so that
  // their busy follows the pending setting's without a gap
  assign restart = {4{apply}} & affected_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid_q <= 1'b0;
      aff_valid_q  <= 1'b0;
      affected_q   <= '0;
    end else begin
      aff_valid_q <= pend_valid_q & ~apply & ~accept;
      affected_q  <= affected_d;
      if (accept) begin
        pend_valid_q <= 1'b1;
      end else if (apply) begin
        pend_valid_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Busy
  // ==========================================================================

  logic [3:0] setting_busy_d;
  logic [3:0] setting_busy_q;

  // A pending setting raises busy only on the subports that it affects, once
  // they are known. While a newer message's set is worked out, the older
  // set stays busy.
  always_comb begin
    if (~pend_valid_q) begin
      setting_busy_d = '0;
    end else if (aff_valid_q) begin
      setting_busy_d = affected_q;
    end else begin
      setting_busy_d = setting_busy_q;
    end
  end

  // The drains start two clocks after the link falls, so the fall itself
  // raises busy to have it high at the second edge after the fall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q         <= '0;
      setting_busy_q <= '0;
      busy_seen_q    <= '0;
    end else begin
      busy_q         <= (link_fall | link_down | cm_busy | io_busy | setting_busy_d) & SP_BUILT;
      setting_busy_q <= setting_busy_d & SP_BUILT;
      busy_seen_q    <= busy_q;
    end
  end

  // The link layer samples lnk_busy_o a clock after it is registered, and a
  // subport comes up against that sampled value
  assign sp_busy    = busy_seen_q;
  assign lnk_busy_o = busy_q;

  // ==========================================================================
  // Decoded outputs
  // ==========================================================================

  always_comb begin
    cfg_bif      = act_bif_q;
    eng_quarters = act_quarters_q;
    sp_width     = act_width_q;
    fbuf_width   = act_fbuf_width_q;
    sp_present   = act_present_q;
    sp_f256      = act_f256_q;
    fbuf_f256    = act_f256_copy_q[0];
    iobuf_f256   = act_f256_copy_q[1];
    credit_f256  = act_f256_copy_q[2];
    for (int s = 0; s < 4; s++) begin
      io_base[s]    = act_base_q[s];
      io_size[s]    = {act_psize_q[s], 3'b000};
      cm_allot[s]   = act_cm_allot_q[s];
      io_allot[s]   = act_io_q[s];
    end
    for (int c = 0; c < 4; c++) begin
      bank_owner[c] = act_bank_q[c][3:2];
      bank_index[c] = act_bank_q[c][1:0];
    end
  end

endmodule
