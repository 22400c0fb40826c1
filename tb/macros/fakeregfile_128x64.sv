// ============================================================================
// fakeregfile_128x64.sv  Model of the 128x64 two-clock register file
// ============================================================================

// Pins follow the macro's LEF. Reads and writes are synchronous to their own
// clocks; write masks are honoured per bit.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      igr_mem_log::note_write($sformatf("%m"), int'(waddr_in), wdata_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      igr_mem_log::note_read(memory[raddr_in]);
    end
  end

endmodule
