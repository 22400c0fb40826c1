// ============================================================================
// igr_pkg.sv  Shared sizes, codes and mode decoding
// ============================================================================

package igr_pkg;

  // Buffer sizes
  localparam int ENTRY_W     = 256;
  localparam int BANKS       = 4;
  localparam int BANK_DEPTH  = 128;
  localparam int IO_DEPTH    = 64;
  localparam int STAGE_DEPTH = 16;
  localparam int SUBPORTS    = 4;

  // Protocol IDs
  localparam logic [15:0] PID_IO    = 16'hFFFF;
  localparam logic [15:0] PID_CACHE = 16'h5555;
  localparam logic [15:0] PID_MEM   = 16'hAAAA;
  localparam logic [15:0] PID_NULL  = 16'h9999;

  // Bifurcation codes
  localparam logic [1:0] BIF_X16   = 2'd0;
  localparam logic [1:0] BIF_2X8   = 2'd1;
  localparam logic [1:0] BIF_X8X4  = 2'd2;
  localparam logic [1:0] BIF_4X4   = 2'd3;

  // Slice widths in quarters (1, 2 or 4); 0 for an absent engine
  function automatic logic [2:0] engine_quarters(input logic [1:0] bif, input int engine);
    logic [2:0] quarters;
    quarters = 3'd0;
    case (engine)
      0: quarters = (bif == BIF_X16) ? 3'd4 : (bif == BIF_4X4) ? 3'd1 : 3'd2;
      1: quarters = (bif == BIF_X16) ? 3'd0 : (bif == BIF_4X4) ? 3'd1 : (bif == BIF_2X8) ? 3'd2 : 3'd1;
      2: quarters = (bif == BIF_X8X4 || bif == BIF_4X4) ? 3'd1 : 3'd0;
      3: quarters = (bif == BIF_4X4) ? 3'd1 : 3'd0;
      default: quarters = 3'd0;
    endcase
    return quarters;
  endfunction

  // Subport served by each engine
  function automatic logic [1:0] engine_subport(input int engine);
    logic [1:0] subport;
    case (engine)
      0: subport = 2'd0;
      1: subport = 2'd2;
      2: subport = 2'd3;
      default: subport = 2'd1;
    endcase
    return subport;
  endfunction

  // First byte of each engine's slice
  function automatic int engine_first_byte(input int engine);
    int first;
    case (engine)
      0: first = 0;
      1: first = 32;
      2: first = 48;
      default: first = 16;
    endcase
    return first;
  endfunction

  // Largest slice of each engine, in bytes
  function automatic int engine_max_bytes(input int engine);
    int bytes;
    case (engine)
      0: bytes = 64;
      1: bytes = 32;
      default: bytes = 16;
    endcase
    return bytes;
  endfunction

  // Bifurcation allowed by the engine count
  function automatic logic bif_supported(input logic [1:0] bif, input int framers);
    logic supported;
    case (bif)
      BIF_X16:  supported = 1'b1;
      BIF_2X8:  supported = framers >= 2;
      BIF_X8X4: supported = framers >= 3;
      default:  supported = framers >= 4;
    endcase
    return supported;
  endfunction

endpackage
