// ============================================================================
// igr_crc64.sv  CRC-64 check of 256-byte flits, slice per clock
// ============================================================================

module igr_crc64 #(
  parameter int BYTES = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 width_64,
  input  logic                 width_32,
  input  logic                 valid,
  input  logic                 first,
  input  logic                 last,
  input  logic [8*BYTES-1:0]   data,
  output logic                 done,
  output logic                 zero
);

  localparam int          BITS = 8 * BYTES;
  localparam logic [63:0] POLY = 64'h42F0E1EBA9EA3693;

  // Row b of the data matrix, right-aligned vector
  function automatic logic [BITS-1:0] data_row(input int bit_index);
    logic [63:0]     power;
    logic [BITS-1:0] row;
    power = POLY;
    row   = '0;
    for (int t = BITS - 1; t >= 0; t--) begin
      row[8 * (t / 8) + 7 - (t % 8)] = power[bit_index];
      power = {power[62:0], 1'b0} ^ (power[63] ? POLY : 64'd0);
    end
    return row;
  endfunction

  // Row b of the state matrix for a shift of the given bits
  function automatic logic [63:0] state_row(input int bit_index, input int shift);
    logic [63:0] power;
    logic [63:0] row;
    power = 64'd1;
    for (int i = 0; i < shift; i++) begin
      power = {power[62:0], 1'b0} ^ (power[63] ? POLY : 64'd0);
    end
    for (int j = 0; j < 64; j++) begin
      row[j] = power[bit_index];
      power  = {power[62:0], 1'b0} ^ (power[63] ? POLY : 64'd0);
    end
    return row;
  endfunction

  // ==========================================================================
  // Right alignment and FEC mask
  // ==========================================================================

  logic [BYTES-1:0][7:0] aligned;

  for (genvar p = 0; p < BYTES; p++) begin : g_align
    logic [7:0] from_64;
    logic [7:0] from_32;
    logic [7:0] from_16;
    logic       fec;

    if (BYTES == 64) begin : g_64
      assign from_64 = data[8*p +: 8];
    end else begin : g_no_64
      assign from_64 = 8'h00;
    end

    if (BYTES >= 32 && p >= BYTES - 32) begin : g_32
      assign from_32 = data[8*(p-BYTES+32) +: 8];
    end else begin : g_no_32
      assign from_32 = 8'h00;
    end

    if (p >= BYTES - 16) begin : g_16
      assign from_16 = data[8*(p-BYTES+16) +: 8];
    end else begin : g_no_16
      assign from_16 = 8'h00;
    end

    // FEC bytes 250 to 255 are the last six of the vector
    assign fec = last && (p >= BYTES - 6);

    always_comb begin
      if (fec) begin
        aligned[p] = 8'h00;
      end else if (width_64) begin
        aligned[p] = from_64;
      end else if (width_32) begin
        aligned[p] = from_32;
      end else begin
        aligned[p] = from_16;
      end
    end
  end

  // ==========================================================================
  // Stage 1  data term
  // ==========================================================================

  logic [63:0] term_q;
  logic        valid_q;
  logic        first_q;
  logic        last_q;

  for (genvar b = 0; b < 64; b++) begin : g_term
    localparam logic [BITS-1:0] ROW = data_row(b);
    always_ff @(posedge clk) begin
      term_q[b] <= ^(aligned & ROW);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid;
    end
  end

  always_ff @(posedge clk) begin
    first_q <= first;
    last_q  <= last;
  end

  // ==========================================================================
  // Stage 2  state update
  // ==========================================================================

  logic [63:0] state_q;
  logic [63:0] shifted_64;
  logic [63:0] shifted_32;
  logic [63:0] shifted_16;
  logic [63:0] shifted;
  logic        last_state_q;

  for (genvar b = 0; b < 64; b++) begin : g_state
    localparam logic [63:0] ROW_64 = state_row(b, 512);
    localparam logic [63:0] ROW_32 = state_row(b, 256);
    localparam logic [63:0] ROW_16 = state_row(b, 128);
    assign shifted_64[b] = ^(state_q & ROW_64);
    assign shifted_32[b] = ^(state_q & ROW_32);
    assign shifted_16[b] = ^(state_q & ROW_16);
  end

  always_comb begin
    if (first_q) begin
      shifted = '0;
    end else if (width_64) begin
      shifted = shifted_64;
    end else if (width_32) begin
      shifted = shifted_32;
    end else begin
      shifted = shifted_16;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state_q <= '0;
    end else if (valid_q) begin
      state_q <= shifted ^ term_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      last_state_q <= 1'b0;
    end else begin
      last_state_q <= valid_q && last_q;
    end
  end

  // ==========================================================================
  // Stage 3  zero test
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      done <= 1'b0;
    end else begin
      done <= last_state_q;
    end
  end

  always_ff @(posedge clk) begin
    zero <= ~|state_q;
  end

endmodule
