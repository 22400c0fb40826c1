// ============================================================================
// igr_fbuf_write.sv  Flit buffer bank writes, pointers and drain
// ============================================================================

module igr_fbuf_write #(
  parameter logic [3:0] SP_BUILT  = 4'b0101,
  parameter logic [3:0] SP_NARROW = 4'b0000
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_rst,

  // Setting
  input  logic [3:0]             sp_present,
  input  logic [3:0][2:0]        sp_width,
  input  logic [3:0]             sp_f256,
  input  logic [3:0][1:0]        bank_owner,
  input  logic [3:0][1:0]        bank_index,

  // Entries
  input  logic [3:0][2:0]        cm_valid,
  input  logic [3:0]             cm_mem,
  input  logic [3:0]             cm_first,
  input  logic [3:0][2:0][255:0] ent_data,

  // Flit results and link state
  input  logic [3:0]             commit_cm,
  input  logic [3:0]             rewind,
  input  logic [3:0]             link_down,
  input  logic [3:0]             restart,

  // Read side
  input  logic [3:0][7:0]        rd_ptr,
  input  logic [3:0]             freeze_ack,
  input  logic [3:0]             zero_ack,
  input  logic [3:0]             bank_idle,

  // Macro write ports
  output logic [3:0]             bank_wen,
  output logic [3:0][6:0]        bank_waddr,
  output logic [3:0][255:0]      bank_wdata,

  // To the read side
  output logic [3:0][127:0]      mem_bits,
  output logic [3:0][7:0]        com_ptr,
  output logic [3:0][7:0]        com_next,
  output logic [3:0]             com_now,
  output logic [3:0]             cm_freeze,
  output logic [3:0]             cm_zero,

  // Status
  output logic [3:0]             cm_refused,
  output logic [3:0][2:0]        cm_reads,
  output logic [3:0]             cm_busy
);

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [3:0] ST_IDLE    = 4'd0;
  localparam logic [3:0] ST_FREEZE  = 4'd1;
  localparam logic [3:0] ST_PAIR    = 4'd2;
  localparam logic [3:0] ST_MIN     = 4'd3;
  localparam logic [3:0] ST_RETRACT = 4'd4;
  localparam logic [3:0] ST_SET     = 4'd5;
  localparam logic [3:0] ST_DRAIN   = 4'd6;
  localparam logic [3:0] ST_ZERO    = 4'd7;
  localparam logic [3:0] ST_RELEASE = 4'd8;

  logic [3:0][7:0]   tent_q;
  logic [3:0][7:0]   com_q;
  logic [3:0][9:0]   place_q;
  logic [3:0][1:0]   rot_q;
  logic [3:0]        hold_valid_q;
  logic [3:0][255:0] hold_data_q;
  logic [3:0]        hold_mem_q;
  logic [3:0]        refused_q;
  logic [3:0][3:0]   state_q;
  logic [3:0][2:0]   wait_q;
  logic [3:0][9:0]   dist_q;
  logic [3:0][9:0]   min_q;
  logic [3:0][9:0]   place_early_q;
  logic [3:0][9:0]   place_late_q;
  logic [1:0][9:0]   far_pair_q;
  logic [3:0][9:0]   far_single_q;
  logic [3:0][9:0]   oldest_q;
  logic [3:0][9:0]   oldest_prev_q;
  logic [3:0][3:0]   quiet_q;
  logic [3:0][2:0]   reads_q;
  logic [3:0][127:0] mem_q;
  logic [3:0][1:0]   sel_q;
  logic [3:0][7:0]   next_q;

  // ==========================================================================
  // Bank candidates and refusal
  // ==========================================================================

  logic [3:0][2:0]   width;
  logic [3:0]        cand_valid;
  logic [3:0][255:0] cand_data;
  logic [3:0]        cand_mem;
  logic [3:0]        full;
  logic [3:0]        block;
  logic [3:0]        wen;
  logic [3:0][2:0]   written;

  // Bank c can belong to subport 0, to subport c, or to subport 2 (bank 3)
  function automatic logic owner_allowed(input int c, input int s);
    return SP_BUILT[s] & ((s == 0) | (s == c) | ((c == 3) & (s == 2)));
  endfunction

  // Widths that the engine count rules out are constant
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      width[s] = sp_width[s] & {(s == 0), SP_BUILT[s], SP_NARROW[s]};
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      cand_valid[c] = 1'b0;
      cand_data[c]  = '0;
      cand_mem[c]   = 1'b0;
      for (int s = 0; s < 4; s++) begin
        logic [1:0] slot;
        slot = sel_q[c];
        if (owner_allowed(c, s) && (bank_owner[c] == 2'(s))) begin
          if (width[s] == 3'd1) begin
            cand_valid[c] = hold_valid_q[s] | cm_valid[s][0];
            cand_data[c]  = hold_valid_q[s] ? hold_data_q[s] : ent_data[s][0];
            cand_mem[c]   = hold_valid_q[s] ? hold_mem_q[s] : cm_mem[s];
          end else if (s == 0) begin
            cand_valid[c] = (slot != 2'd3) & cm_valid[s][{slot[1], slot[0] & ~slot[1]}];
            cand_data[c]  = ent_data[s][{slot[1], slot[0] & ~slot[1]}];
            cand_mem[c]   = cm_mem[s];
          end else begin
            cand_valid[c] = cm_valid[s][{1'b0, slot[0]}];
            cand_data[c]  = ent_data[s][{1'b0, slot[0]}];
            cand_mem[c]   = cm_mem[s];
          end
          cand_valid[c] = cand_valid[c] & sp_present[s];
        end
      end
      full[c] = (tent_q[c][7] != rd_ptr[c][7]) & (tent_q[c][6:0] == rd_ptr[c][6:0]);
    end

    // A full bank refuses the rest of the flit
    for (int s = 0; s < 4; s++) begin
      cm_refused[s] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if ((bank_owner[c] == 2'(s)) & cand_valid[c] & full[c]) begin
          cm_refused[s] = 1'b1;
        end
      end
      block[s] = cm_refused[s] | (refused_q[s] & ~cm_first[s]) | core_rst;
    end

    for (int s = 0; s < 4; s++) begin
      written[s] = '0;
    end
    for (int c = 0; c < 4; c++) begin
      wen[c] = cand_valid[c] & ~block[bank_owner[c]];
      written[bank_owner[c]] = written[bank_owner[c]] + {2'd0, wen[c]};
    end
  end

  // ==========================================================================
  // Macro write pins and mem bits
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (wen[c]) begin
        mem_q[c][tent_q[c][6:0]] <= cand_mem[c];
      end
    end
  end

  // The macro pins come straight from the steer-stage and pointer registers
  // through the bank mux, so the macro still captures at k+3
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      bank_wen[c]   = wen[c];
      bank_waddr[c] = tent_q[c][6:0];
      bank_wdata[c] = cand_data[c];
    end
  end

  assign mem_bits   = mem_q;
  assign com_ptr    = com_q;
  assign com_next   = next_q;

  // ==========================================================================
  // Pointers and drain
  // ==========================================================================

  logic [3:0][7:0]   tent_d;
  logic [3:0][7:0]   com_d;
  logic [3:0][9:0]   place_d;
  logic [3:0][1:0]   rot_d;
  logic [3:0]        hold_valid_d;
  logic [3:0][3:0]   state_d;
  logic [3:0][2:0]   wait_d;
  logic [3:0][9:0]   dist_d;
  logic [3:0][9:0]   min_d;
  logic [1:0][9:0]   pair_d;
  logic [1:0][9:0]   pair_q;
  logic [3:0]        freeze_d;
  logic [3:0]        zero_d;
  logic [3:0][1:0]   sel_d;
  logic [3:0][7:0]   step_d;
  logic [3:0][7:0]   next_d;
  logic [3:0]        freeze_q;
  logic [3:0]        zero_q;

  always_comb begin
    tent_d       = tent_q;
    com_d        = com_q;
    place_d      = place_q;
    rot_d        = rot_q;
    hold_valid_d = hold_valid_q;
    state_d      = state_q;
    wait_d       = wait_q;
    dist_d       = dist_q;
    min_d        = min_q;
    freeze_d     = freeze_q;
    zero_d       = zero_q;

    // Writes
    for (int c = 0; c < 4; c++) begin
      tent_d[c] = tent_q[c] + {7'd0, wen[c]};
    end
    for (int s = 0; s < 4; s++) begin
      rot_d[s] = (rot_q[s] + written[s][1:0]) & (width[s][2] ? 2'b11 : width[s][1] ? 2'b01 : 2'b00);
      if (width[s] == 3'd1) begin
        hold_valid_d[s] = cm_valid[s][1] & ~hold_valid_q[s] & ~block[s];
      end else begin
        hold_valid_d[s] = 1'b0;
      end
    end

    // Commit of a clean flit, shown to the read side in its own clock
    // because the macro captured the last entry at least one clock before
    for (int c = 0; c < 4; c++) begin
      com_now[c] = commit_cm[bank_owner[c]];
      if (com_now[c]) begin
        com_d[c] = next_q[c];
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (commit_cm[s]) begin
        place_d[s] = (place_q[s] + (sp_f256[s] ? 10'd8 : 10'd2)) &
                     (width[s][2] ? 10'h3FF : width[s][1] ? 10'h1FF : 10'h0FF);
      end
    end

    // Rewind to the committed pointer
    for (int c = 0; c < 4; c++) begin
      if (rewind[bank_owner[c]] | link_down[bank_owner[c]]) begin
        tent_d[c] = com_q[c];
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (rewind[s] | link_down[s]) begin
        rot_d[s]        = place_q[s][1:0] & (width[s][2] ? 2'b11 : width[s][1] ? 2'b01 : 2'b00);
        hold_valid_d[s] = 1'b0;
      end
    end

    // Drain after link down, restart on a new setting
    // The drain leaves the pointers at the end of the last delivered flit, so
    // the channels keep their turn. Only a new setting zeroes them.
    for (int s = 0; s < 4; s++) begin
      logic [9:0] cut;
      logic [9:0] place_new;
      logic       idle;

      cut       = '0;
      place_new = place_q[s];
      idle      = 1'b1;
      case (state_q[s])
        ST_IDLE: begin
          if (link_down[s]) begin
            state_d[s]  = ST_FREEZE;
            freeze_d[s] = 1'b1;
          end else if (restart[s]) begin
            state_d[s] = ST_ZERO;
            zero_d[s]  = 1'b1;
          end
        end
        ST_FREEZE: begin
          if (freeze_ack[s]) begin
            state_d[s] = ST_PAIR;
          end
        end
        ST_PAIR: begin
          state_d[s] = ST_MIN;
        end
        ST_MIN: begin
          state_d[s] = ST_RETRACT;
          if (width[s][2]) begin
            min_d[s] = (pair_q[0] < pair_q[1]) ? pair_q[0] : pair_q[1];
          end else if (width[s][1]) begin
            min_d[s] = (s == 0) ? pair_q[0] : pair_q[1];
          end else begin
            min_d[s] = dist_q[s];
          end
        end
        ST_RETRACT: begin
          state_d[s] = ST_SET;
          cut        = min_q[s] & (sp_f256[s] ? 10'h3F8 : 10'h3FE);
          place_d[s] = (place_q[s] - cut) & (width[s][2] ? 10'h3FF : width[s][1] ? 10'h1FF : 10'h0FF);
        end
        ST_SET: begin
          state_d[s]  = ST_DRAIN;
          freeze_d[s] = 1'b0;
          wait_d[s]   = 3'd7;
          rot_d[s]    = place_q[s][1:0] & (width[s][2] ? 2'b11 : width[s][1] ? 2'b01 : 2'b00);
          for (int c = 0; c < 4; c++) begin
            if (bank_owner[c] == 2'(s)) begin
              if (width[s][2]) begin
                com_d[c] = place_new[9:2] + {7'd0, bank_index[c] < place_new[1:0]};
              end else if (width[s][1]) begin
                com_d[c] = place_new[8:1] + {7'd0, bank_index[c][0] < place_new[0]};
              end else begin
                com_d[c] = place_new[7:0];
              end
              tent_d[c] = com_d[c];
            end
          end
        end
        ST_DRAIN: begin
          if (wait_q[s] != 3'd0) begin
            wait_d[s] = wait_q[s] - 3'd1;
          end else begin
            for (int c = 0; c < 4; c++) begin
              if ((bank_owner[c] == 2'(s)) & ~bank_idle[c]) begin
                idle = 1'b0;
              end
            end
            if (idle) begin
              state_d[s] = ST_IDLE;
            end
          end
        end
        ST_ZERO: begin
          if (zero_ack[s]) begin
            state_d[s] = ST_RELEASE;
            zero_d[s]  = 1'b0;
            place_d[s] = '0;
            rot_d[s]   = '0;
            for (int c = 0; c < 4; c++) begin
              if (bank_owner[c] == 2'(s)) begin
                com_d[c]  = '0;
                tent_d[c] = '0;
              end
            end
          end
        end
        default: begin
          if (~zero_ack[s]) begin
            state_d[s] = ST_IDLE;
          end
        end
      endcase
    end

    // Unread distance per bank, in places, then the nearer of each bank pair
    for (int c = 0; c < 4; c++) begin
      logic [1:0] s;
      logic [7:0] unread;
      logic [1:0] delta;

      s      = bank_owner[c];
      unread = com_q[c] - rd_ptr[c];
      delta  = (bank_index[c] - place_q[s][1:0]);
      if (width[s][2]) begin
        dist_d[c] = {unread, ~delta};
      end else if (width[s][1]) begin
        dist_d[c] = {1'b0, unread, ~delta[0]};
      end else begin
        dist_d[c] = {2'b00, unread};
      end
    end
    for (int p = 0; p < 2; p++) begin
      pair_d[p] = (dist_q[2*p] < dist_q[2*p+1]) ? dist_q[2*p] : dist_q[2*p+1];
    end

    // Core reset empties the buffer
    if (core_rst) begin
      tent_d       = '0;
      com_d        = '0;
      place_d      = '0;
      rot_d        = '0;
      hold_valid_d = '0;
      state_d      = '0;
      freeze_d     = '0;
      zero_d       = '0;
    end

    // Slot of each bank and committed pointer after the next commit, a
    // clock ahead, so that the read side sees a commit through a mux
    for (int c = 0; c < 4; c++) begin
      logic [1:0] s;

      s        = bank_owner[c];
      sel_d[c] = (bank_index[c] - rot_d[s]) & (width[s][2] ? 2'b11 : width[s][1] ? 2'b01 : 2'b00);
      if (sp_f256[s]) begin
        step_d[c] = width[s][2] ? 8'd2 : width[s][1] ? 8'd4 : 8'd8;
      end else if (width[s][2]) begin
        step_d[c] = (bank_index[c][1] == place_d[s][1]) ? 8'd1 : 8'd0;
      end else begin
        step_d[c] = width[s][1] ? 8'd1 : 8'd2;
      end
      next_d[c] = com_d[c] + step_d[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tent_q      <= '0;
      com_q       <= '0;
      dist_q      <= '0;
      pair_q      <= '0;
      sel_q       <= '0;
      next_q      <= '0;
    end else begin
      sel_q       <= sel_d;
      next_q      <= next_d;
      tent_q      <= tent_d;
      com_q       <= com_d;
      dist_q      <= dist_d;
      pair_q      <= pair_d;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_subport
    if (SP_BUILT[s]) begin : g_built
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          place_q[s]   <= '0;
          rot_q[s]     <= '0;
          refused_q[s] <= 1'b0;
          state_q[s]   <= '0;
          wait_q[s]    <= '0;
          min_q[s]     <= '0;
          freeze_q[s]  <= 1'b0;
          zero_q[s]    <= 1'b0;
        end else begin
          place_q[s]   <= place_d[s];
          rot_q[s]     <= rot_d[s];
          refused_q[s] <= (refused_q[s] & ~cm_first[s]) | cm_refused[s];
          state_q[s]   <= state_d[s];
          wait_q[s]    <= wait_d[s];
          min_q[s]     <= min_d[s];
          freeze_q[s]  <= freeze_d[s];
          zero_q[s]    <= zero_d[s];
        end
      end
    end else begin : g_absent
      assign place_q[s]   = '0;
      assign rot_q[s]     = '0;
      assign refused_q[s] = 1'b0;
      assign state_q[s]   = '0;
      assign wait_q[s]    = '0;
      assign min_q[s]     = '0;
      assign freeze_q[s]  = 1'b0;
      assign zero_q[s]    = 1'b0;
    end

    // Second entry of a single-bank subport
    if (SP_NARROW[s]) begin : g_narrow
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          hold_valid_q[s] <= 1'b0;
        end else begin
          hold_valid_q[s] <= hold_valid_d[s];
        end
      end

      always_ff @(posedge clk) begin
        if (cm_valid[s][1] & ~hold_valid_q[s]) begin
          hold_data_q[s] <= ent_data[s][1];
          hold_mem_q[s]  <= cm_mem[s];
        end
      end
    end else begin : g_wide
      assign hold_valid_q[s] = 1'b0;
      assign hold_data_q[s]  = '0;
      assign hold_mem_q[s]   = 1'b0;
    end
  end

  // ==========================================================================
  // Oldest unread place for credits
  // ==========================================================================

  // A credit needs a place in every bank of the subport, so the credits
  // follow the oldest unread place, not the reads of each channel. From the
  // unread distances it is the committed place less the farthest distance,
  // a pipeline of three clocks, and each advance of it frees that many
  // places. Pointer moves of a drain, a restart or a core reset are not
  // reads, so no advance counts until four quiet clocks have passed.
  logic [1:0][9:0] far_pair_d;
  logic [3:0][9:0] oldest_d;
  logic [3:0][2:0] reads_d;
  logic [3:0]      quiet;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      far_pair_d[p] = (dist_q[2*p] < dist_q[2*p+1]) ? dist_q[2*p+1] : dist_q[2*p];
    end

    for (int s = 0; s < 4; s++) begin
      logic [9:0] far;
      logic [9:0] advance;

      if (width[s][2]) begin
        far         = (far_pair_q[0] < far_pair_q[1]) ? far_pair_q[1] : far_pair_q[0];
        oldest_d[s] = (place_late_q[s] + 10'd3 - far) & 10'h3FF;
      end else if (width[s][1]) begin
        far         = (s == 0) ? far_pair_q[0] : far_pair_q[1];
        oldest_d[s] = (place_late_q[s] + 10'd1 - far) & 10'h1FF;
      end else begin
        far         = far_single_q[s];
        oldest_d[s] = (place_late_q[s] - far) & 10'h0FF;
      end

      advance = (oldest_q[s] - oldest_prev_q[s]) & (width[s][2] ? 10'h3FF : width[s][1] ? 10'h1FF : 10'h0FF);
      quiet[s] = ~core_rst & (state_q[s] == ST_IDLE);
      if (quiet[s] & (&quiet_q[s]) & (advance <= 10'd4)) begin
        reads_d[s] = advance[2:0];
      end else begin
        reads_d[s] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_early_q <= '0;
      place_late_q  <= '0;
      far_pair_q    <= '0;
      far_single_q  <= '0;
      oldest_q      <= '0;
      oldest_prev_q <= '0;
      quiet_q       <= '0;
      reads_q       <= '0;
    end else begin
      place_early_q <= place_q;
      place_late_q  <= place_early_q;
      far_pair_q    <= far_pair_d;
      far_single_q  <= dist_q;
      oldest_q      <= oldest_d;
      oldest_prev_q <= oldest_q;
      for (int s = 0; s < 4; s++) begin
        quiet_q[s] <= {quiet_q[s][2:0], quiet[s]};
      end
      reads_q       <= reads_d;
    end
  end

  assign cm_reads = reads_q;

  assign cm_freeze = freeze_q;
  assign cm_zero   = zero_q;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      cm_busy[s] = (state_q[s] != ST_IDLE);
    end
  end

endmodule
