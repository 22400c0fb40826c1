// ============================================================================
// igr_framer.sv  Flit boundary tracking and payload extraction
// ============================================================================

module igr_framer
  import igr_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic                clk,
  input  logic                rst_n,

  // Registered word
  input  logic [511:0]        rx_data_q,
  input  logic [3:0]          rx_valid_q,
  input  logic [3:0]          lnk_replay_q,
  input  logic                flit_fail,

  // Setting and state
  input  logic [2:0]          cfg_quarters,
  input  logic                cfg_flit256,
  input  logic                eng_up,
  input  logic [1:0]          dom_rst,

  // Entries
  output logic [2:0]          ent_valid,
  output logic [2:0][255:0]   ent_data,
  output logic                flit_sof,
  output logic                flit_eof,
  output logic [15:0]         flit_pid,
  output logic                flit_replay,
  output logic [1:0]          flit_dom_rst,

  // CRC result
  output logic                res_valid,
  output logic                res_ok
);

  localparam int FIRST_BYTE  = engine_first_byte(ENGINE);
  localparam int MAX_BYTES   = engine_max_bytes(ENGINE);
  localparam int SUBPORT     = int'(engine_subport(ENGINE));
  localparam int FIRST_QUART = FIRST_BYTE / 16;
  localparam int SLICE_WORDS = MAX_BYTES / 4;
  localparam int COPIES      = MAX_BYTES / 8;
  localparam int RING        = 17;

  // ==========================================================================
  // Slice and width
  // ==========================================================================

  logic                  width_64;
  logic                  width_32;
  logic                  width_16;
  logic [3:0]            quarter_mask;
  logic                  up;
  logic                  take;
  logic                  replay_in;
  logic [15:0][31:0]     slice_words;
  logic [63:0][7:0]      slice_bytes;

  assign width_64 = (MAX_BYTES >= 64) && cfg_quarters[2];
  assign width_32 = (MAX_BYTES >= 32) && cfg_quarters[1] && !width_64;
  assign width_16 = !width_64 && !width_32;

  always_comb begin
    if (width_64) begin
      quarter_mask = 4'b1111 << FIRST_QUART;
    end else if (width_32) begin
      quarter_mask = 4'b0011 << FIRST_QUART;
    end else begin
      quarter_mask = 4'b0001 << FIRST_QUART;
    end
  end

  assign up        = eng_up && (cfg_quarters != 3'd0);
  assign take      = up && (&(rx_valid_q | ~quarter_mask));
  assign replay_in = lnk_replay_q[SUBPORT];

  for (genvar i = 0; i < 16; i++) begin : g_slice
    if (i < SLICE_WORDS) begin : g_used
      assign slice_words[i] = rx_data_q[8*FIRST_BYTE + 32*i +: 32];
    end else begin : g_unused
      assign slice_words[i] = 32'h0;
    end
  end

  assign slice_bytes = slice_words;

  // ==========================================================================
  // Boundary offset, one copy per 64-bit group
  // ==========================================================================

  // The offset counts the dwords of the current 68-byte flit already held
  // (0 to 16). Each copy drives the rotator and merge selects of its own
  // output dwords only, so the copies must not be merged. A copy is held
  // one-hot so that its register drives the rotator selects without a
  // decoder, and it steps by a rotation modulo 17.

  logic [COPIES-1:0][16:0] select;
  logic [COPIES-1:0][16:0] below;
  logic [COPIES-1:0]       full;
  logic [COPIES-1:0]       empty;

  for (genvar g = 0; g < COPIES; g++) begin : g_offset
    logic [16:0] offset_q;
    logic [16:0] offset_next;

    assign select[g] = offset_q;
    assign empty[g]  = offset_q[0];

    // The flit completes when offset plus step reaches 17
    always_comb begin
      if (width_64) begin
        full[g] = |offset_q[16:1];
      end else if (width_32) begin
        full[g] = |offset_q[16:9];
      end else begin
        full[g] = |offset_q[16:13];
      end
    end

    for (genvar k = 0; k < RING; k++) begin : g_below
      if (k < RING - 1) begin : g_some
        assign below[g][k] = |offset_q[16:k+1];
      end else begin : g_none
        assign below[g][k] = 1'b0;
      end
    end

    // Step by 16, 8 or 4 dwords
    // The default is overwritten bit by bit below. Without it, elaboration
    // reads the per-bit writes as a loop through offset_next.
    always_comb begin
      offset_next = offset_q;
      for (int k = 0; k < RING; k++) begin
        if (width_64) begin
          offset_next[(k + 16) % RING] = offset_q[k];
        end else if (width_32) begin
          offset_next[(k + 8) % RING] = offset_q[k];
        end else begin
          offset_next[(k + 4) % RING] = offset_q[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !up) begin
        offset_q <= 17'd1;
      end else if (take && !cfg_flit256) begin
        offset_q <= offset_next;
      end
    end
  end

  // ==========================================================================
  // Dword rotator and carry merge
  // ==========================================================================

  logic [15:0][31:0] carry_q;
  logic [16:0][31:0] rotated;
  logic [16:0][31:0] merged;
  logic [15:0][31:0] carry_next;
  logic [63:0][7:0]  carry_bytes;
  logic [67:0][7:0]  flit_bytes;

  for (genvar j = 0; j < RING; j++) begin : g_rotate
    localparam int OWNER = (j * COPIES / 16 < COPIES) ? j * COPIES / 16 : COPIES - 1;
    logic [31:0] word;

    // Slice dword i lands on dword (i + offset) mod 17
    always_comb begin
      word = 32'h0;
      for (int k = 0; k < RING; k++) begin
        if ((j - k + RING) % RING < SLICE_WORDS) begin
          word = word | ({32{select[OWNER][k]}} & slice_words[(j - k + RING) % RING]);
        end
      end
    end

    assign rotated[j] = word;

    if (j < 16) begin : g_carry
      assign merged[j] = below[OWNER][j] ? carry_q[j] : rotated[j];

      // 256-byte flits shift the carry by one slice
      always_comb begin
        if (!cfg_flit256) begin
          carry_next[j] = (below[OWNER][j] && !full[OWNER]) ? carry_q[j] : rotated[j];
        end else if (width_64) begin
          carry_next[j] = slice_words[j];
        end else if (width_32) begin
          carry_next[j] = (j < 8) ? carry_q[(j + 8) % 16] : slice_words[(j + 8) % 16];
        end else begin
          carry_next[j] = (j < 12) ? carry_q[(j + 4) % 16] : slice_words[(j + 4) % 16];
        end
      end
    end else begin : g_tail
      assign merged[j] = rotated[j];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      carry_q <= carry_next;
    end
  end

  assign carry_bytes = carry_q;
  assign flit_bytes  = merged;

  // ==========================================================================
  // Chunk count and replay mark
  // ==========================================================================

  logic [3:0] chunk_q;
  logic       first_chunk;
  logic       last_chunk;
  logic       replay_hold_q;
  logic       start;

  assign first_chunk = chunk_q == 4'd0;

  always_comb begin
    if (width_64) begin
      last_chunk = chunk_q == 4'd3;
    end else if (width_32) begin
      last_chunk = chunk_q == 4'd7;
    end else begin
      last_chunk = chunk_q == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !up) begin
      chunk_q <= 4'd0;
    end else if (take && cfg_flit256) begin
      chunk_q <= last_chunk ? 4'd0 : chunk_q + 4'd1;
    end
  end

  // A slice starts a flit at offset zero or after a completed one
  assign start = cfg_flit256 ? first_chunk : empty[0] || full[0];

  // A mark still held here when the subport's steer stage fails a flit was
  // sampled before the link layer sees that pulse, so it is dropped rather
  // than close the new window
  always_ff @(posedge clk) begin
    if (!rst_n || !up || flit_fail) begin
      replay_hold_q <= 1'b0;
    end else if (take && start) begin
      replay_hold_q <= replay_in;
    end
  end

  // Core and io reset seen since the flit's first byte
  logic [1:0] rst_hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !up) begin
      rst_hold_q <= 2'b00;
    end else if (take && start) begin
      rst_hold_q <= dom_rst;
    end else begin
      rst_hold_q <= rst_hold_q | dom_rst;
    end
  end

  // ==========================================================================
  // Entry slots
  // ==========================================================================

  logic [2:0]        valid_68;
  logic [2:0]        valid_256;
  logic              sof_256;
  logic [31:0][7:0]  slot0_256;
  logic [31:0][7:0]  slot1_256;
  logic [31:0][7:0]  slot2_256;
  logic [2:0][255:0] slot;
  logic [15:0]       pid;

  assign valid_68 = {1'b0, full[0], full[0]};

  always_comb begin
    if (width_64) begin
      valid_256 = {last_chunk, !first_chunk, 1'b1};
      sof_256   = first_chunk;
    end else if (width_32) begin
      valid_256 = {1'b0, last_chunk, !first_chunk};
      sof_256   = chunk_q == 4'd1;
    end else begin
      valid_256 = {2'b00, (!chunk_q[0] && !first_chunk) || last_chunk};
      sof_256   = chunk_q == 4'd2;
    end
  end

  // Entry 7 sits in the low half with zeros above
  always_comb begin
    if (width_16 && last_chunk) begin
      slot0_256 = {128'h0, slice_bytes[1:0], carry_bytes[63:50]};
    end else if (width_64 && first_chunk) begin
      slot0_256 = slice_bytes[33:2];
    end else begin
      slot0_256 = {slice_bytes[1:0], carry_bytes[63:34]};
    end
  end

  assign slot1_256 = {(width_32 ? 128'h0 : 128'(slice_bytes[33:18])), slice_bytes[17:2]};
  assign slot2_256 = {128'h0, slice_bytes[49:34]};

  always_comb begin
    if (cfg_flit256) begin
      slot[0] = slot0_256;
      slot[1] = slot1_256;
      slot[2] = slot2_256;
      pid     = width_64 ? {slice_bytes[0], slice_bytes[1]} : {carry_bytes[32], carry_bytes[33]};
    end else begin
      slot[0] = flit_bytes[33:2];
      slot[1] = flit_bytes[65:34];
      slot[2] = 256'h0;
      pid     = {flit_bytes[0], flit_bytes[1]};
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic [2:0]        valid_q;
  logic [1:0][255:0] entry_q;
  logic [127:0]      entry_2_q;
  logic [15:0]       crc_field_q;
  logic              crc16_go_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !take) begin
      valid_q     <= 3'b000;
      flit_sof    <= 1'b0;
      flit_eof    <= 1'b0;
      flit_replay <= 1'b0;
      flit_dom_rst <= 2'b00;
      crc16_go_q  <= 1'b0;
    end else if (cfg_flit256) begin
      valid_q     <= valid_256;
      flit_sof    <= sof_256;
      flit_eof    <= last_chunk;
      flit_replay <= (width_64 ? replay_in : replay_hold_q) && !flit_fail;
      flit_dom_rst <= width_64 ? dom_rst : rst_hold_q | dom_rst;
      crc16_go_q  <= 1'b0;
    end else begin
      valid_q     <= valid_68;
      flit_sof    <= full[0];
      flit_eof    <= full[0];
      flit_replay <= replay_hold_q && !flit_fail;
      flit_dom_rst <= rst_hold_q | dom_rst;
      crc16_go_q  <= full[0];
    end
  end

  always_ff @(posedge clk) begin
    entry_q     <= slot[1:0];
    flit_pid    <= pid;
    crc_field_q <= {flit_bytes[66], flit_bytes[67]};
  end

  // Slot 2 is used by 64-byte slices only, and its high half is always zero,
  // so the constant bits take no register
  if (MAX_BYTES >= 64) begin : g_slot_2
    always_ff @(posedge clk) begin
      entry_2_q <= slot[2][127:0];
    end

    assign ent_valid = valid_q;
  end else begin : g_no_slot_2
    assign entry_2_q = 128'h0;
    assign ent_valid = {1'b0, valid_q[1:0]};
  end

  assign ent_data = {128'h0, entry_2_q, entry_q};

  // ==========================================================================
  // CRC checks
  // ==========================================================================

  logic crc16_done;
  logic crc16_zero;
  logic crc64_done;
  logic crc64_zero;

  igr_crc16 u_crc16 (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (!up),
    .valid (crc16_go_q),
    .data  ({crc_field_q[7:0], crc_field_q[15:8], ent_data[1], ent_data[0], flit_pid[7:0], flit_pid[15:8]}),
    .done  (crc16_done),
    .zero  (crc16_zero)
  );

  igr_crc64 #(
    .BYTES (MAX_BYTES)
  ) u_crc64 (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (!up),
    .width_64 (width_64),
    .width_32 (width_32),
    .valid    (take && cfg_flit256),
    .first    (first_chunk),
    .last     (last_chunk),
    .data     (rx_data_q[8*FIRST_BYTE +: 8*MAX_BYTES]),
    .done     (crc64_done),
    .zero     (crc64_zero)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !up) begin
      res_valid <= 1'b0;
      res_ok    <= 1'b0;
    end else begin
      res_valid <= crc16_done || crc64_done;
      res_ok    <= crc64_done ? crc64_zero : crc16_zero;
    end
  end

endmodule
