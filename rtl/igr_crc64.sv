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

  localparam int          BITS   = 8 * BYTES;
  localparam int          GROUPS = BYTES / 16;
  localparam int          WIDTHS = (BYTES >= 64) ? 3 : (BYTES >= 32) ? 2 : 1;
  localparam logic [63:0] POLY   = 64'h42F0E1EBA9EA3693;

  // Row b of the data matrix over the whole vector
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
  // Stage 1  masked copy of the slice
  // ==========================================================================

  // The slice stays in the low bytes of the vector and the bytes above its
  // width are masked, so no alignment mux sits in front of the XOR trees.
  // The state then runs multiplied by x^(8 * (BYTES - width)) modulo the
  // polynomial. That factor is invertible and fixed for a flit, so the state
  // is zero exactly when the true remainder is.

  logic [GROUPS-1:0][127:0] mask;
  logic [BITS-1:0]          copy_q;
  logic                     valid_1_q;
  logic                     first_1_q;
  logic                     last_1_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_mask
    logic used;
    logic top;

    if (g == 0) begin : g_first
      assign used = 1'b1;
      assign top  = !width_64 && !width_32;
    end else if (g == 1) begin : g_second
      assign used = width_64 || width_32;
      assign top  = width_32 && !width_64;
    end else begin : g_upper
      assign used = width_64;
      assign top  = width_64 && (g == 3);
    end

    // FEC bytes 250 to 255 are bytes 10 to 15 of the top group in the last slice
    assign mask[g] = {{48{used && !(last && top)}}, {80{used}}};
  end

  always_ff @(posedge clk) begin
    copy_q <= data & mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_1_q <= 1'b0;
    end else begin
      valid_1_q <= valid;
    end
  end

  always_ff @(posedge clk) begin
    first_1_q <= first;
    last_1_q  <= last;
  end

  // ==========================================================================
  // Stage 2  partial data terms per 16-byte group
  // ==========================================================================

  logic [GROUPS-1:0][63:0] partial_q;
  logic                    valid_2_q;
  logic                    first_2_q;
  logic                    last_2_q;

  for (genvar b = 0; b < 64; b++) begin : g_term
    localparam logic [BITS-1:0] ROW = data_row(b);
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      always_ff @(posedge clk) begin
        partial_q[g][b] <= ^(copy_q[128*g +: 128] & ROW[128*g +: 128]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_2_q <= 1'b0;
    end else begin
      valid_2_q <= valid_1_q;
    end
  end

  always_ff @(posedge clk) begin
    first_2_q <= first_1_q;
    last_2_q  <= last_1_q;
  end

  // ==========================================================================
  // Stage 3  state update
  // ==========================================================================

  // Copy w of the state feeds only the shift by 16 << w bytes, to keep the
  // fan-out of each state register low. Every copy takes the same value.

  logic [WIDTHS-1:0][63:0] state_q;
  logic [WIDTHS-1:0][63:0] shifted;
  logic [WIDTHS-1:0]       width_sel;
  logic [63:0]             term;
  logic [63:0]             state_next;
  logic                    run;
  logic                    hold;
  logic                    add;
  logic                    step;

  for (genvar w = 0; w < WIDTHS; w++) begin : g_shift
    for (genvar b = 0; b < 64; b++) begin : g_bit
      localparam logic [63:0] ROW = state_row(b, 128 << w);
      assign shifted[w][b] = ^(state_q[w] & ROW);
    end
  end

  assign width_sel[0] = !width_64 && !width_32;
  if (WIDTHS > 1) begin : g_sel_32
    assign width_sel[1] = width_32 && !width_64;
  end
  if (WIDTHS > 2) begin : g_sel_64
    assign width_sel[2] = width_64;
  end

  always_comb begin
    term = '0;
    for (int g = 0; g < GROUPS; g++) begin
      term = term ^ partial_q[g];
    end
  end

  // Reset, hold and the first slice fold into the selects of the state mux
  assign run  = rst_n && !clear;
  assign hold = run && !valid_2_q;
  assign add  = run && valid_2_q;
  assign step = add && !first_2_q;

  always_comb begin
    state_next = {64{hold}} & state_q[0];
    for (int w = 0; w < WIDTHS; w++) begin
      state_next = state_next | ({64{step && width_sel[w]}} & shifted[w]);
    end
    state_next = state_next ^ ({64{add}} & term);
  end

  always_ff @(posedge clk) begin
    state_q <= {WIDTHS{state_next}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      done <= 1'b0;
    end else begin
      done <= valid_2_q && last_2_q;
    end
  end

  // Zero test on the final state, registered by the framer
  assign zero = ~|state_q[0];

endmodule
