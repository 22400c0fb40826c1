// ============================================================================
// igr_rx.sv  Ingress word and link control registers
// ============================================================================

module igr_rx (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] rx_data_i,
  input  logic [3:0]   rx_valid_i,
  input  logic [3:0]   lnk_up_i,
  input  logic [3:0]   lnk_replay_i,

  output logic [511:0] rx_data_q,
  output logic [3:0]   rx_valid_q,
  output logic [3:0]   lnk_up_q,
  output logic [3:0]   lnk_replay_q
);

  // Word
  always_ff @(posedge clk) begin
    rx_data_q <= rx_data_i;
  end

  // Valids and link state
  // lnk_up_q resets high, so that its reset value never counts as the low
  // sample that arms a subport after a master reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q   <= '0;
      lnk_up_q     <= '1;
      lnk_replay_q <= '0;
    end else begin
      rx_valid_q   <= rx_valid_i;
      lnk_up_q     <= lnk_up_i;
      lnk_replay_q <= lnk_replay_i;
    end
  end

endmodule
