// ============================================================================
// scan_shift_tb.sv  Shift a pattern through every scan chain
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int      CHAINS       = 16;
  localparam int      PATTERN_BITS = 96;
  localparam int      MAX_LENGTH   = 4096;
  localparam realtime SCAN_PERIOD  = 10ns;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_scan;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [3:0]   fab_ready;
  logic [3:0]   fab_valid;
  logic [3:0]   fab_sof;
  logic [3:0]   fab_eof;
  logic [3:0]   fab_mem;
  logic [255:0] fab_data [4];
  logic [3:0]   crc_err;
  logic [3:0]   crd_cm;
  logic [3:0]   crd_io;
  logic [3:0]   busy;
  logic         core_phase;
  logic         io_clk;
  logic         io_valid;
  logic [255:0] io_data;
  logic         io_sof;
  logic         io_eof;
  logic [1:0]   io_subport;

  // Shift mode: the root mux selects clk_scan and the gates pass it
  cxl_ingress dut (
    .clk_lnk       (1'b0),
    .clk_scan      (clk_scan),
    .rst_lnk_n     (1'b1),
    .rst_core_n    (1'b1),
    .rst_io_n      (1'b1),
    .rx_data_i     ('0),
    .rx_valid_i    ('0),
    .lnk_up_i      ('0),
    .lnk_replay_i  ('0),
    .lnk_crc_err_o (crc_err),
    .lnk_crd_cm_o  (crd_cm),
    .lnk_crd_io_o  (crd_io),
    .lnk_busy_o    (busy),
    .lnk_core_ph_o (core_phase),
    .fab0_valid_o  (fab_valid[0]),
    .fab0_ready_i  (fab_ready[0]),
    .fab0_data_o   (fab_data[0]),
    .fab0_sof_o    (fab_sof[0]),
    .fab0_eof_o    (fab_eof[0]),
    .fab0_mem_o    (fab_mem[0]),
    .fab1_valid_o  (fab_valid[1]),
    .fab1_ready_i  (fab_ready[1]),
    .fab1_data_o   (fab_data[1]),
    .fab1_sof_o    (fab_sof[1]),
    .fab1_eof_o    (fab_eof[1]),
    .fab1_mem_o    (fab_mem[1]),
    .fab2_valid_o  (fab_valid[2]),
    .fab2_ready_i  (fab_ready[2]),
    .fab2_data_o   (fab_data[2]),
    .fab2_sof_o    (fab_sof[2]),
    .fab2_eof_o    (fab_eof[2]),
    .fab2_mem_o    (fab_mem[2]),
    .fab3_valid_o  (fab_valid[3]),
    .fab3_ready_i  (fab_ready[3]),
    .fab3_data_o   (fab_data[3]),
    .fab3_sof_o    (fab_sof[3]),
    .fab3_eof_o    (fab_eof[3]),
    .fab3_mem_o    (fab_mem[3]),
    .io_clk_o      (io_clk),
    .io_valid_o    (io_valid),
    .io_ready_i    (1'b0),
    .io_data_o     (io_data),
    .io_sof_o      (io_sof),
    .io_eof_o      (io_eof),
    .io_subport_o  (io_subport),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  assign fab_ready = '0;

  // ==========================================================================
  // Expected lengths
  // ==========================================================================

  int lengths [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), lengths[c])) begin
        $fatal(1, "no +chain_length_%0d given", c);
      end
      if (lengths[c] < 1 || lengths[c] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: length %0d out of range", c, lengths[c]);
      end
      longest = (lengths[c] > longest) ? lengths[c] : longest;
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Every chain gets its own pseudo-random bits, so a chain joined to the
  // wrong input shows up as a mismatch too.
  bit          sent     [CHAINS][MAX_LENGTH + PATTERN_BITS];
  logic [31:0] lfsr     [CHAINS];
  logic        polarity [CHAINS];
  int          matched  [CHAINS];
  int          errors;

  initial begin
    clk_scan = 1'b0;
    scan_in  = '0;
    errors   = 0;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c]     = 32'h1d87_2b41 ^ (32'(c + 1) * 32'h9e37_79b9);
      polarity[c] = 1'bx;
      matched[c]  = 0;
    end
    #(SCAN_PERIOD / 2);

    // Sample before each rising edge, then drive the next bit. A bit
    // driven before edge s shows on scan_out before edge s + length.
    for (int s = 0; s < longest + PATTERN_BITS; s++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (s >= lengths[c] && s < lengths[c] + PATTERN_BITS) begin
          if ($isunknown(scan_out[c])) begin
            if (errors < 40) $error("chain %0d: scan_out unknown at shift %0d", c, s);
            errors++;
          end else if (s == lengths[c]) begin
            polarity[c] = scan_out[c] ^ sent[c][0];
            matched[c]++;
          end else if (scan_out[c] !== (sent[c][s - lengths[c]] ^ polarity[c])) begin
            if (errors < 40) $error("chain %0d: bit %0d of the pattern wrong at shift %0d", c, s - lengths[c], s);
            errors++;
          end else begin
            matched[c]++;
          end
        end
        sent[c][s] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
        lfsr[c]    = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
      end
      #(SCAN_PERIOD / 2) clk_scan = 1'b1;
      #(SCAN_PERIOD / 2) clk_scan = 1'b0;
    end

    // Summary
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d  %5d flops  %s  %0d of %0d bits", c, lengths[c],
               polarity[c] ? "inverting" : "in phase ", matched[c], PATTERN_BITS);
      if (matched[c] != PATTERN_BITS) errors++;
    end
    if (errors == 0) begin
      $display("scan shift: %0d chains passed", CHAINS);
    end else begin
      $error("scan shift: %0d errors", errors);
    end
    $finish;
  end

endmodule
