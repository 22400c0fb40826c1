// ============================================================================
// igr_clocks.sv  Root clock mux, clock dividers and reset synchronizers
// ============================================================================

module igr_clocks (
  input  logic clk_lnk,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic rst_lnk_n,
  input  logic rst_core_n,
  input  logic rst_io_n,
  output logic clk_lnk_g,
  output logic clk_core,
  output logic clk_io,
  output logic rst_lnk_sync_n,
  output logic rst_core_sync_n,
  output logic rst_io_sync_n,
  output logic lnk_core_ph_o,
  output logic io_clk_o
);

  logic [1:0] phase_q;
  logic       core_enable;
  logic       io_enable;
  logic       core_phase_q;

  // Root clock
  igr_clk_mux u_root_mux (
    .clk_func_i    (clk_lnk),
    .clk_scan_i    (clk_scan),
    .select_scan_i (scan_mode),
    .clk_o         (clk_lnk_g)
  );

  // Phase counter
  // It has no reset on purpose: every state is legal and the divided clocks
  // must keep their rates through every reset. Four-state simulation gives it
  // a start value.
  always_ff @(posedge clk_lnk_g) begin
    phase_q <= phase_q + 2'd1;
  end

  // Gate enables, latched by the gates while clk_lnk is low
  assign core_enable = phase_q[0];
  assign io_enable   = phase_q[0] & phase_q[1];

  // Divided clocks
  igr_clk_gate u_gate_core (
    .clk_i         (clk_lnk_g),
    .enable_i      (core_enable),
    .test_enable_i (scan_mode),
    .clk_o         (clk_core)
  );

  igr_clk_gate u_gate_io (
    .clk_i         (clk_lnk_g),
    .enable_i      (io_enable),
    .test_enable_i (scan_mode),
    .clk_o         (clk_io)
  );

  // Core phase for the fabric stub
  always_ff @(posedge clk_lnk_g) begin
    core_phase_q <= core_enable;
  end

  assign lnk_core_ph_o = core_phase_q;
  assign io_clk_o      = clk_io;

  // Reset synchronizers
  // The link side reads the core and io resets as synchronous inputs, so
  // rst_core_n and rst_io_n are sampled and assert on a clock edge. An
  // asynchronous assert could fall between the link flops that take one
  // flit's result. The master reset clears every domain at once.
  igr_sync_reset u_sync_lnk (
    .clk           (clk_lnk_g),
    .async_rst_n   (rst_lnk_n),
    .sampled_rst_n (1'b1),
    .sync_rst_n    (rst_lnk_sync_n)
  );

  igr_sync_reset u_sync_core (
    .clk           (clk_core),
    .async_rst_n   (rst_lnk_n),
    .sampled_rst_n (rst_core_n),
    .sync_rst_n    (rst_core_sync_n)
  );

  igr_sync_reset u_sync_io (
    .clk           (clk_io),
    .async_rst_n   (rst_lnk_n),
    .sampled_rst_n (rst_io_n),
    .sync_rst_n    (rst_io_sync_n)
  );

endmodule
