// ============================================================================
// igr_sync_reset.sv  Three-stage reset synchronizer
// ============================================================================

// async_rst_n asserts at once, sampled_rst_n on a clock edge, and both
// release on a clock edge
module igr_sync_reset (
  input  logic clk,
  input  logic async_rst_n,
  input  logic sampled_rst_n,
  output logic sync_rst_n
);

  logic [2:0] stage_q;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage_q <= 3'b000;
    end else begin
      stage_q <= {stage_q[1:0], sampled_rst_n};
    end
  end

  assign sync_rst_n = stage_q[2];

endmodule
