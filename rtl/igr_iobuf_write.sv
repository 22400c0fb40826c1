// ============================================================================
// igr_iobuf_write.sv  io staging FIFO, io buffer writes and partitions
// ============================================================================

module igr_iobuf_write #(
  parameter int         FRAMERS  = 2,
  parameter logic [3:0] SP_BUILT = 4'b0101
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   io_rst,

  // Setting
  input  logic [3:0][2:0]        sp_width,
  input  logic [3:0]             sp_f256,
  input  logic [3:0][5:0]        io_base,
  input  logic [3:0][6:0]        io_size,

  // Entries
  input  logic [3:0][2:0]        io_valid,
  input  logic [3:0][2:0]        offered,
  input  logic [3:0]             offer_io,
  input  logic [3:0]             offer_first,
  input  logic [3:0]             offer_fail,
  input  logic [3:0]             io_first,
  input  logic [3:0][2:0][255:0] ent_data,

  // Flit results and link state
  input  logic [3:0]             sp_up,
  input  logic [3:0]             commit_io,
  input  logic [3:0]             rewind,
  input  logic [3:0]             link_down,

  // Read side
  input  logic [3:0][6:0]        io_rd,
  input  logic [3:0]             freeze_ack,
  input  logic [3:0]             zero_ack,
  input  logic [3:0]             io_idle,

  // Macro write port
  output logic                   io_wen,
  output logic [5:0]             io_waddr,
  output logic [255:0]           io_wdata,

  // To the read side
  output logic [3:0][6:0]        io_vis,
  output logic [3:0]             io_freeze,
  output logic [3:0]             io_zero,

  // Status
  output logic [3:0]             io_refused,
  output logic [3:0]             io_reads,
  output logic [3:0]             io_busy
);

  // ==========================================================================
  // Types and registers
  // ==========================================================================

  // Pointers are {lap, offset} within the partition
  typedef struct packed {
    logic [255:0] data;
    logic [1:0]   sp;
    logic [5:0]   phys;
    logic [6:0]   noff;
    logic [2:0]   tag;
    logic         tent;
  } item_t;

  localparam logic [2:0] ST_IDLE    = 3'd0;
  localparam logic [2:0] ST_SETTLE  = 3'd1;
  localparam logic [2:0] ST_FREEZE  = 3'd2;
  localparam logic [2:0] ST_RETRACT = 3'd3;
  localparam logic [2:0] ST_DRAIN   = 3'd4;
  localparam logic [2:0] ST_ZERO    = 3'd5;
  localparam logic [2:0] ST_RELEASE = 3'd6;

  // One write port per engine, and two for subport 0 at x16. The staging
  // banks interleave the slots, so that each slot has a single source.
  localparam int LANES = FRAMERS;
  localparam int BANKS = (LANES <= 2) ? 2 : 4;

  // Non-x16 lane l carries the l-th subport that is built
  function automatic int lane_subport(input int lane);
    int count;
    int found;
    count = 0;
    found = 0;
    for (int s = 0; s < 4; s++) begin
      if (SP_BUILT[s]) begin
        if (count == lane) begin
          found = s;
        end
        count++;
      end
    end
    return found;
  endfunction

  item_t [15:0]     slot_q;
  logic  [15:0]     live_q;
  logic  [4:0]      count_q;
  logic  [3:0]      rd_q;
  logic  [3:0]      wr_q;
  item_t [3:0]      carry_q;
  logic  [3:0]      carry_valid_q;

  logic  [3:0][6:0] tent_ptr_q;
  logic  [3:0][5:0] tent_phys_q;
  logic  [3:0][6:0] com_ptr_q;
  logic  [3:0][6:0] wr_ptr_q;
  logic  [3:0][6:0] vis_q;
  logic  [3:0][6:0] free_q;
  logic  [3:0][2:0] free_low_q;
  logic  [3:0][6:0] held_q;
  logic  [3:0][2:0] tag_cur_q;
  logic  [3:0][2:0] tag_com_q;
  logic  [3:0]      refused_q;
  logic  [3:0][6:0] rd_shadow_q;
  logic  [3:0][2:0] state_q;
  logic  [3:0][2:0] wait_q;
  logic  [3:0]      freeze_q;
  logic  [3:0]      zero_q;

  function automatic logic [6:0] advance(input logic [6:0] ptr, input logic [6:0] step, input logic [6:0] size);
    logic [6:0] off;
    off = {1'b0, ptr[5:0]} + step;
    if (off >= size) begin
      return {~ptr[6], 6'd0};
    end
    return {ptr[6], off[5:0]};
  endfunction

  // At most 2, 1 or 0 free places
  function automatic logic [2:0] low_flags(input logic [6:0] free);
    return {free <= 7'd2, free <= 7'd1, free == 7'd0};
  endfunction

  // ==========================================================================
  // New entries, refusal and carry
  // ==========================================================================

  logic  [3:0]           kill;
  logic  [3:0][2:0]      live_new;
  logic  [3:0][1:0]      accepted;
  logic  [3:0][3:0][6:0] ahead_ptr;
  item_t [LANES-1:0]     lane;
  logic  [LANES-1:0]     lane_valid;
  item_t [3:0]           carry_d;
  logic  [3:0]           carry_valid_d;

  always_comb begin
    item_t [3:0][2:0] fresh;
    item_t [3:0][2:0] order;
    logic  [3:0][2:0] order_valid;
    logic             dual;

    for (int s = 0; s < 4; s++) begin
      logic [2:0] tag_new;
      logic       carry_live;

      kill[s] = rewind[s] | link_down[s] | io_rst;

      // A partition with fewer free places than entries refuses the flit.
      // free_low_q[s][k] is set while at most k places are free.
      io_refused[s] = (io_valid[s][0] & free_low_q[s][0]) |
                      (io_valid[s][1] & free_low_q[s][1]) |
                      (io_valid[s][2] & free_low_q[s][2]);
      for (int k = 0; k < 3; k++) begin
        live_new[s][k] = io_valid[s][k] & ~io_refused[s] & ~(refused_q[s] & ~io_first[s]) & ~kill[s];
      end
      accepted[s] = {1'b0, live_new[s][0]} + {1'b0, live_new[s][1]} + {1'b0, live_new[s][2]};

      for (int k = 0; k < 4; k++) begin
        ahead_ptr[s][k] = advance(tent_ptr_q[s], 7'(k), io_size[s]);
      end

      // Entries of one clock never cross the partition end
      tag_new = io_first[s] ? tag_cur_q[s] + 3'd1 : tag_cur_q[s];
      for (int k = 0; k < 3; k++) begin
        fresh[s][k].data = ent_data[s][k];
        fresh[s][k].sp   = 2'(s);
        fresh[s][k].phys = tent_phys_q[s] + 6'(k);
        fresh[s][k].noff = ahead_ptr[s][k + 1];
        fresh[s][k].tag  = tag_new;
        fresh[s][k].tent = 1'b1;
      end

      // Carried entry goes first
      carry_live = carry_valid_q[s] & ~kill[s];
      if (carry_valid_q[s]) begin
        order[s][0]       = carry_q[s];
        order[s][1]       = fresh[s][0];
        order[s][2]       = fresh[s][1];
        order_valid[s][0] = carry_live;
        order_valid[s][1] = live_new[s][0];
        order_valid[s][2] = live_new[s][1];
      end else begin
        order[s]       = fresh[s];
        order_valid[s] = live_new[s];
      end
    end

    // Lanes: one entry a subport, two for subport 0 at x16
    dual          = sp_width[0][2];
    lane[0]       = order[0][0];
    lane_valid[0] = order_valid[0][0];
    for (int l = 1; l < LANES; l++) begin
      lane[l]       = order[lane_subport(l)][0];
      lane_valid[l] = order_valid[lane_subport(l)][0];
      if ((l == 1) & dual) begin
        lane[l]       = order[0][1];
        lane_valid[l] = order_valid[0][1];
      end
    end

    carry_d[0]       = dual ? order[0][2] : order[0][1];
    carry_valid_d[0] = dual ? order_valid[0][2] : order_valid[0][1];
    for (int s = 1; s < 4; s++) begin
      carry_d[s]       = order[s][1];
      carry_valid_d[s] = order_valid[s][1];
    end
  end

  // ==========================================================================
  // Staging FIFO, bypassed when empty
  // ==========================================================================

  logic                  pop;
  logic                  bypass;
  logic [1:0]            bypass_lane;
  logic [LANES-1:0]      push;
  logic [LANES-1:0][1:0] rank;
  logic [2:0]            pushes;
  item_t [BANKS-1:0]     bank_in;
  item_t                 wr_item;
  logic                  wr_valid;
  logic [4:0]            count_d;

  always_comb begin
    logic [4:0] room;

    pop    = (count_q != 5'd0);
    bypass = ~pop & (lane_valid != '0);
    bypass_lane = 2'd0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_valid[l]) begin
        bypass_lane = 2'(l);
      end
    end

    if (pop) begin
      wr_item  = slot_q[rd_q];
      wr_valid = live_q[rd_q];
    end else begin
      wr_item  = lane[bypass_lane];
      wr_valid = bypass;
    end

    // Compact the pushed lanes behind the write pointer
    room   = 5'd16 - count_q + {4'd0, pop};
    pushes = '0;
    for (int l = 0; l < LANES; l++) begin
      push[l] = lane_valid[l] & ~(bypass & (bypass_lane == 2'(l))) & ({2'd0, pushes} < room);
      rank[l] = pushes[1:0];
      pushes  = pushes + {2'd0, push[l]};
    end
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] want;
      want = 2'(b) - wr_q[1:0];
      if (BANKS == 2) begin
        want[1] = 1'b0;
      end
      bank_in[b] = lane[0];
      for (int l = 0; l < LANES; l++) begin
        if (push[l] & (rank[l] == want)) begin
          bank_in[b] = lane[l];
        end
      end
    end

    count_d = count_q - {4'd0, pop} + {2'd0, pushes};
  end

  // Slot contents
  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      logic [3:0] ahead;
      ahead = 4'(j) - wr_q;
      if ({1'b0, ahead} < {2'd0, pushes}) begin
        slot_q[j] <= bank_in[j % BANKS];
      end else if (commit_io[slot_q[j].sp] & (slot_q[j].tag == tag_com_q[slot_q[j].sp])) begin
        slot_q[j].tent <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || io_rst) begin
      live_q  <= '0;
      count_q <= '0;
      rd_q    <= '0;
      wr_q    <= '0;
    end else begin
      for (int j = 0; j < 16; j++) begin
        logic [3:0] ahead;
        ahead = 4'(j) - wr_q;
        if ({1'b0, ahead} < {2'd0, pushes}) begin
          live_q[j] <= 1'b1;
        end else if ((pop & (rd_q == 4'(j))) | (kill[slot_q[j].sp] & slot_q[j].tent)) begin
          live_q[j] <= 1'b0;
        end
      end
      count_q <= count_d;
      rd_q    <= rd_q + {3'd0, pop};
      wr_q    <= wr_q + {1'b0, pushes};
    end
  end

  // The macro pins come from the FIFO head or the steer-stage lanes through
  // a shallow mux, so the first entry of a lone flit is written at k+3
  assign io_wen   = wr_valid & ~io_rst;
  assign io_waddr = wr_item.phys;
  assign io_wdata = wr_item.data;

  // ==========================================================================
  // Partition pointers and drain
  // ==========================================================================

  logic [3:0]       pending;
  logic [3:0][6:0]  tent_ptr_d;
  logic [3:0][6:0]  com_ptr_d;
  logic [3:0][6:0]  wr_ptr_d;
  logic [3:0][6:0]  round_d;
  logic [3:0][6:0]  round_q;
  logic [3:0][6:0]  vis_d;
  logic [3:0][6:0]  free_d;
  logic [3:0][2:0]  free_low_d;
  logic [3:0][6:0]  held_d;
  logic [3:0][2:0]  tag_cur_d;
  logic [3:0][2:0]  tag_com_d;
  logic [3:0][2:0]  state_d;
  logic [3:0][2:0]  wait_d;
  logic [3:0]       freeze_d;
  logic [3:0]       zero_d;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [6:0]      n;
      logic            read;
      logic [3:0][1:0][6:0] free_after;
      logic [3:0][1:0][2:0] low_after;

      n    = sp_f256[s] ? 7'd8 : 7'd2;
      read = (io_rd[s] != rd_shadow_q[s]);

      // Committed entries not yet written
      pending[s] = carry_valid_q[s] & ~carry_q[s].tent;
      for (int j = 0; j < 16; j++) begin
        if (live_q[j] & ~slot_q[j].tent & (slot_q[j].sp == 2'(s))) begin
          pending[s] = 1'b1;
        end
      end

      // Free places and their low flags for each count of accepted entries
      // and each read, chosen late
      for (int k = 0; k < 4; k++) begin
        for (int r = 0; r < 2; r++) begin
          free_after[k][r] = free_q[s] - 7'(k) + 7'(r);
          low_after[k][r]  = low_flags(free_after[k][r]);
        end
      end

      tent_ptr_d[s] = ahead_ptr[s][accepted[s]];
      com_ptr_d[s]  = commit_io[s] ? advance(com_ptr_q[s], n, io_size[s]) : com_ptr_q[s];
      wr_ptr_d[s]   = (wr_valid & (wr_item.sp == 2'(s))) ? wr_item.noff : wr_ptr_q[s];
      vis_d[s]      = pending[s] ? wr_ptr_q[s] : com_ptr_q[s];
      free_d[s]     = free_after[accepted[s]][read];
      free_low_d[s] = low_after[accepted[s]][read];
      held_d[s]     = held_q[s] + {5'd0, accepted[s]} - (commit_io[s] ? n : 7'd0);
      tag_cur_d[s]  = io_first[s] ? tag_cur_q[s] + 3'd1 : tag_cur_q[s];
      tag_com_d[s]  = commit_io[s] ? tag_com_q[s] + 3'd1 : tag_com_q[s];
      state_d[s]    = state_q[s];
      wait_d[s]     = wait_q[s];
      freeze_d[s]   = freeze_q[s];
      zero_d[s]     = zero_q[s];
      // Rewind drops the tentative entries
      if (rewind[s] | link_down[s]) begin
        tent_ptr_d[s] = com_ptr_q[s];
        wr_ptr_d[s]   = pending[s] ? wr_ptr_d[s] : com_ptr_q[s];
        free_d[s]     = free_q[s] + held_q[s] + {6'd0, read};
        free_low_d[s] = low_flags(free_d[s]);
        held_d[s]     = '0;
        tag_com_d[s]  = tag_cur_q[s] + 3'd1;
      end

      // Drain after link down
      // The read pointer is rounded up to a flit boundary a clock ahead. The
      // reader is already frozen when the retract step uses it.
      round_d[s] = io_rd[s];
      if ((io_rd[s][5:0] & (n[5:0] - 6'd1)) != 6'd0) begin
        round_d[s] = advance(io_rd[s] | {1'b0, n[5:0] - 6'd1}, 7'd1, io_size[s]);
      end
      case (state_q[s])
        ST_IDLE: begin
          if (link_down[s]) begin
            state_d[s] = ST_SETTLE;
          end
        end
        ST_SETTLE: begin
          if (~pending[s] & ~carry_valid_q[s]) begin
            state_d[s]  = ST_FREEZE;
            freeze_d[s] = 1'b1;
          end
        end
        ST_FREEZE: begin
          if (freeze_ack[s]) begin
            state_d[s] = ST_RETRACT;
          end
        end
        ST_RETRACT: begin
          state_d[s]    = ST_DRAIN;
          freeze_d[s]   = 1'b0;
          wait_d[s]     = 3'd7;
          tent_ptr_d[s] = round_q[s];
          com_ptr_d[s]  = round_q[s];
          wr_ptr_d[s]   = round_q[s];
          vis_d[s]      = round_q[s];
        end
        ST_DRAIN: begin
          if (wait_q[s] != 3'd0) begin
            wait_d[s] = wait_q[s] - 3'd1;
          end else if (io_idle[s]) begin
            state_d[s] = ST_ZERO;
            zero_d[s]  = 1'b1;
          end
        end
        ST_ZERO: begin
          if (zero_ack[s]) begin
            state_d[s]    = ST_RELEASE;
            zero_d[s]     = 1'b0;
            tent_ptr_d[s] = '0;
            com_ptr_d[s]  = '0;
            wr_ptr_d[s]   = '0;
            vis_d[s]      = '0;
          end
        end
        default: begin
          if (~zero_ack[s]) begin
            state_d[s] = ST_IDLE;
          end
        end
      endcase

      // A down subport holds nothing once drained, and io reset empties all
      if ((~sp_up[s] & (state_q[s] == ST_IDLE)) | io_rst) begin
        free_d[s]     = io_size[s];
        free_low_d[s] = low_flags(io_size[s]);
        held_d[s]     = '0;
        tag_cur_d[s]  = '0;
        tag_com_d[s]  = 3'd1;
      end
      if (io_rst) begin
        tent_ptr_d[s] = '0;
        com_ptr_d[s]  = '0;
        wr_ptr_d[s]   = '0;
        vis_d[s]      = '0;
        state_d[s]    = ST_IDLE;
        freeze_d[s]   = 1'b0;
        zero_d[s]     = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Staging FIFO room
  // ==========================================================================

  // An entry that finds no place in the staging FIFO is refused with its
  // flit, through the same flags as a full partition. Entries of rewound
  // flits keep their places until popped, so the credit caps alone do not
  // bound the FIFO after a CRC failure. The flags are set a clock ahead, so
  // that they add nothing to the refusal path.
  logic [3:0][2:0] room_low;
  logic [3:0][2:0] room_live;
  logic [3:0]      carry_live;
  logic [3:0]      offer_room;

  // Entries refused now, or killed by a rewind or a link down, take no
  // place, and the later entries of a flit refused now or before are
  // dropped in the next clock. An io reset empties the FIFO, so the room
  // leaves it out and stays clear of its slow net.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic room_kill;

      room_kill     = rewind[s] | link_down[s];
      carry_live[s] = carry_valid_q[s] & ~room_kill;
      for (int k = 0; k < 3; k++) begin
        room_live[s][k] = io_valid[s][k] & ~io_refused[s] & ~(refused_q[s] & ~io_first[s]) & ~room_kill;
      end
      offer_room[s] = offer_io[s] & ~(~offer_first[s] & ((refused_q[s] & ~io_first[s]) | io_refused[s]));
    end
  end

  igr_iobuf_room #(
    .SP_BUILT (SP_BUILT)
  ) u_room (
    .dual         (sp_width[0][2]),
    .count        (count_q),
    .carry        (carry_live),
    .entering     (room_live),
    .offered      (offered),
    .offered_io   (offer_room),
    .offered_fail (offer_fail),
    .room_low     (room_low)
  );

  for (genvar s = 0; s < 4; s++) begin : g_subport
    if (SP_BUILT[s]) begin : g_built
      logic [5:0] phys_d;

      assign phys_d = io_base[s] + tent_ptr_d[s][5:0];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          tent_ptr_q[s]  <= '0;
          tent_phys_q[s] <= '0;
          com_ptr_q[s]   <= '0;
          wr_ptr_q[s]    <= '0;
          vis_q[s]       <= '0;
          free_q[s]      <= '0;
          free_low_q[s]  <= '1;
          held_q[s]      <= '0;
          tag_cur_q[s]   <= '0;
          tag_com_q[s]   <= 3'd1;
          refused_q[s]   <= 1'b0;
          state_q[s]     <= '0;
          wait_q[s]      <= '0;
          freeze_q[s]    <= 1'b0;
          zero_q[s]      <= 1'b0;
        end else begin
          tent_ptr_q[s]  <= tent_ptr_d[s];
          tent_phys_q[s] <= phys_d;
          com_ptr_q[s]   <= com_ptr_d[s];
          wr_ptr_q[s]    <= wr_ptr_d[s];
          vis_q[s]       <= vis_d[s];
          free_q[s]      <= free_d[s];
          free_low_q[s]  <= free_low_d[s] | room_low[s];
          held_q[s]      <= held_d[s];
          tag_cur_q[s]   <= tag_cur_d[s];
          tag_com_q[s]   <= tag_com_d[s];
          refused_q[s]   <= ((refused_q[s] & ~io_first[s]) | io_refused[s]) & ~io_rst;
          state_q[s]     <= state_d[s];
          wait_q[s]      <= wait_d[s];
          freeze_q[s]    <= freeze_d[s];
          zero_q[s]      <= zero_d[s];
        end
      end

      always_ff @(posedge clk) begin
        rd_shadow_q[s] <= io_rd[s];
        round_q[s]     <= round_d[s];
      end

      // Carry register
      always_ff @(posedge clk) begin
        if (!rst_n || io_rst) begin
          carry_valid_q[s] <= 1'b0;
        end else begin
          carry_valid_q[s] <= carry_valid_d[s];
        end
      end

      always_ff @(posedge clk) begin
        if (carry_valid_d[s]) begin
          carry_q[s] <= carry_d[s];
        end else if (commit_io[s] & (carry_q[s].tag == tag_com_q[s])) begin
          carry_q[s].tent <= 1'b0;
        end
      end
    end else begin : g_absent
      assign tent_ptr_q[s]    = '0;
      assign tent_phys_q[s]   = '0;
      assign com_ptr_q[s]     = '0;
      assign wr_ptr_q[s]      = '0;
      assign vis_q[s]         = '0;
      assign free_q[s]        = '0;
      assign free_low_q[s]    = '1;
      assign held_q[s]        = '0;
      assign tag_cur_q[s]     = '0;
      assign tag_com_q[s]     = 3'd1;
      assign refused_q[s]     = 1'b0;
      assign state_q[s]       = '0;
      assign wait_q[s]        = '0;
      assign freeze_q[s]      = 1'b0;
      assign zero_q[s]        = 1'b0;
      assign rd_shadow_q[s]   = '0;
      assign round_q[s]       = '0;
      assign carry_valid_q[s] = 1'b0;
      assign carry_q[s]       = '0;
    end
  end

  assign io_vis    = vis_q;
  assign io_freeze = freeze_q;
  assign io_zero   = zero_q;
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      io_reads[s] = (io_rd[s] != rd_shadow_q[s]);
      io_busy[s]  = (state_q[s] != ST_IDLE);
    end
  end

endmodule
