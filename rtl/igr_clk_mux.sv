// ============================================================================
// igr_clk_mux.sv  Scan clock mux wrapper
// ============================================================================

module igr_clk_mux (
  input  logic clk_func_i,
  input  logic clk_scan_i,
  input  logic select_scan_i,
  output logic clk_o
);

  logic select_func;

  // Static select, so a plain AND-OR mux serves
  INVx1_ASAP7_75t_L u_select_inv (
    .A (select_scan_i),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func_i),
    .A2 (select_func),
    .B1 (clk_scan_i),
    .B2 (select_scan_i),
    .Y  (clk_o)
  );

endmodule
