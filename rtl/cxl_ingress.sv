// ============================================================================
// cxl_ingress.sv  x16 CXL port bifurcation ingress, top level
// ============================================================================

module cxl_ingress
  import igr_pkg::*;
#(
  parameter int          FRAMERS    = 4,
  parameter logic [15:0] CFG_VENDOR = 16'hABCD
) (
  // Clocks and resets
  input  logic         clk_lnk,
  input  logic         clk_scan,
  input  logic         rst_lnk_n,
  input  logic         rst_core_n,
  input  logic         rst_io_n,

  // Ingress word
  input  logic [511:0] rx_data_i,
  input  logic [3:0]   rx_valid_i,

  // Link layer
  input  logic [3:0]   lnk_up_i,
  input  logic [3:0]   lnk_replay_i,
  output logic [3:0]   lnk_crc_err_o,
  output logic [3:0]   lnk_crd_cm_o,
  output logic [3:0]   lnk_crd_io_o,
  output logic [3:0]   lnk_busy_o,
  output logic         lnk_core_ph_o,

  // Fabric channels
  output logic         fab0_valid_o,
  input  logic         fab0_ready_i,
  output logic [255:0] fab0_data_o,
  output logic         fab0_sof_o,
  output logic         fab0_eof_o,
  output logic         fab0_mem_o,
  output logic         fab1_valid_o,
  input  logic         fab1_ready_i,
  output logic [255:0] fab1_data_o,
  output logic         fab1_sof_o,
  output logic         fab1_eof_o,
  output logic         fab1_mem_o,
  output logic         fab2_valid_o,
  input  logic         fab2_ready_i,
  output logic [255:0] fab2_data_o,
  output logic         fab2_sof_o,
  output logic         fab2_eof_o,
  output logic         fab2_mem_o,
  output logic         fab3_valid_o,
  input  logic         fab3_ready_i,
  output logic [255:0] fab3_data_o,
  output logic         fab3_sof_o,
  output logic         fab3_eof_o,
  output logic         fab3_mem_o,

  // io channel
  output logic         io_clk_o,
  output logic         io_valid_o,
  input  logic         io_ready_i,
  output logic [255:0] io_data_o,
  output logic         io_sof_o,
  output logic         io_eof_o,
  output logic [1:0]   io_subport_o,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
