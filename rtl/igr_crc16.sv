// ============================================================================
// igr_crc16.sv  Pipelined CRC-16 check of a 68-byte flit
// ============================================================================

module igr_crc16 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         valid,
  input  logic [543:0] data,
  output logic         done,
  output logic         zero
);

  localparam int          BITS   = 544;
  localparam int          GROUPS = 8;
  localparam int          SPAN   = BITS / GROUPS;
  localparam logic [15:0] POLY   = 16'hF053;

  // Row b of the remainder matrix over the flit bits
  function automatic logic [BITS-1:0] remainder_row(input int bit_index);
    logic [15:0]     power;
    logic [BITS-1:0] row;
    power = POLY;
    row   = '0;
    for (int t = BITS - 1; t >= 0; t--) begin
      row[8 * (t / 8) + 7 - (t % 8)] = power[bit_index];
      power = {power[14:0], 1'b0} ^ (power[15] ? POLY : 16'h0000);
    end
    return row;
  endfunction

  // ==========================================================================
  // Stage 1  group parities
  // ==========================================================================

  logic [GROUPS-1:0][15:0] partial_q;
  logic                    valid_q;

  for (genvar b = 0; b < 16; b++) begin : g_row
    localparam logic [BITS-1:0] ROW = remainder_row(b);
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      always_ff @(posedge clk) begin
        partial_q[g][b] <= ^(data[g*SPAN +: SPAN] & ROW[g*SPAN +: SPAN]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid;
    end
  end

  // ==========================================================================
  // Stage 2  remainder and zero test
  // ==========================================================================

  logic [15:0] remainder;

  always_comb begin
    remainder = '0;
    for (int g = 0; g < GROUPS; g++) begin
      remainder = remainder ^ partial_q[g];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      done <= 1'b0;
    end else begin
      done <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    zero <= ~|remainder;
  end

endmodule
