// ============================================================================
// xstate_tb.sv  Control outputs known after reset from all-X
// ============================================================================

module xstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime LINK_PERIOD  = 0.709ns;
  localparam int      CHECK_CLOCKS = 256;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_lnk;
  logic         rst_lnk_n;
  logic         rst_core_n;
  logic         rst_io_n;
  logic [3:0]   crc_err;
  logic [3:0]   crd_cm;
  logic [3:0]   crd_io;
  logic [3:0]   busy;
  logic         core_phase;
  logic [3:0]   fab_valid;
  logic [3:0]   fab_sof;
  logic [3:0]   fab_eof;
  logic [3:0]   fab_mem;
  logic [255:0] fab_data [4];
  logic         io_clk;
  logic         io_valid;
  logic [255:0] io_data;
  logic         io_sof;
  logic         io_eof;
  logic [1:0]   io_subport;
  logic [15:0]  scan_out;

  // Data inputs stay unknown, since nothing may depend on them without a valid
  cxl_ingress dut (
    .clk_lnk       (clk_lnk),
    .clk_scan      (1'b0),
    .rst_lnk_n     (rst_lnk_n),
    .rst_core_n    (rst_core_n),
    .rst_io_n      (rst_io_n),
    .rx_data_i     ('x),
    .rx_valid_i    (4'h0),
    .lnk_up_i      (4'h0),
    .lnk_replay_i  (4'h0),
    .lnk_crc_err_o (crc_err),
    .lnk_crd_cm_o  (crd_cm),
    .lnk_crd_io_o  (crd_io),
    .lnk_busy_o    (busy),
    .lnk_core_ph_o (core_phase),
    .fab0_valid_o  (fab_valid[0]),
    .fab0_ready_i  (1'b1),
    .fab0_data_o   (fab_data[0]),
    .fab0_sof_o    (fab_sof[0]),
    .fab0_eof_o    (fab_eof[0]),
    .fab0_mem_o    (fab_mem[0]),
    .fab1_valid_o  (fab_valid[1]),
    .fab1_ready_i  (1'b1),
    .fab1_data_o   (fab_data[1]),
    .fab1_sof_o    (fab_sof[1]),
    .fab1_eof_o    (fab_eof[1]),
    .fab1_mem_o    (fab_mem[1]),
    .fab2_valid_o  (fab_valid[2]),
    .fab2_ready_i  (1'b1),
    .fab2_data_o   (fab_data[2]),
    .fab2_sof_o    (fab_sof[2]),
    .fab2_eof_o    (fab_eof[2]),
    .fab2_mem_o    (fab_mem[2]),
    .fab3_valid_o  (fab_valid[3]),
    .fab3_ready_i  (1'b1),
    .fab3_data_o   (fab_data[3]),
    .fab3_sof_o    (fab_sof[3]),
    .fab3_eof_o    (fab_eof[3]),
    .fab3_mem_o    (fab_mem[3]),
    .io_clk_o      (io_clk),
    .io_valid_o    (io_valid),
    .io_ready_i    (1'b1),
    .io_data_o     (io_data),
    .io_sof_o      (io_sof),
    .io_eof_o      (io_eof),
    .io_subport_o  (io_subport),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    clk_lnk = 1'b0;
    forever begin
      #(LINK_PERIOD / 2) clk_lnk = 1'b1;
      #(LINK_PERIOD / 2) clk_lnk = 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors;
  bit checking;

  function automatic void expect_known(input string name, input logic [3:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 40) $error("%s is %b at %0t", name, value, $realtime);
    end
  endfunction

  // Sampled a quarter period after each edge, so io_clk_o is seen high too
  always @(clk_lnk) begin
    #(LINK_PERIOD / 4);
    if (checking) begin
      expect_known("lnk_crc_err_o", crc_err);
      expect_known("lnk_crd_cm_o", crd_cm);
      expect_known("lnk_crd_io_o", crd_io);
      expect_known("lnk_busy_o", busy);
      expect_known("lnk_core_ph_o", core_phase);
      expect_known("fab_valid_o", fab_valid);
      expect_known("fab_sof_o", fab_sof);
      expect_known("fab_eof_o", fab_eof);
      expect_known("fab_mem_o", fab_mem);
      expect_known("io_clk_o", io_clk);
      expect_known("io_valid_o", io_valid);
      expect_known("io_sof_o", io_sof);
      expect_known("io_eof_o", io_eof);
      expect_known("io_subport_o", io_subport);
    end
  end

  // The first io clock edge shows the divider's start phase
  int link_edges = 0;
  int first_io_edge = -1;

  always @(posedge clk_lnk) begin
    link_edges++;
  end

  always @(posedge io_clk) begin
    if (first_io_edge < 0) first_io_edge = link_edges;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset is low from the start for its minimum length in link clocks,
  // unless +master_only leaves the domain resets high.
  int lnk_clocks;
  int core_clocks;
  int io_clocks;
  int phase;

  initial begin
    errors      = 0;
    checking    = 1'b0;
    lnk_clocks  = 32;
    core_clocks = 16;
    io_clocks   = 32;
    void'($value$plusargs("lnk_clocks=%d", lnk_clocks));
    void'($value$plusargs("core_clocks=%d", core_clocks));
    void'($value$plusargs("io_clocks=%d", io_clocks));
    rst_lnk_n  = 1'bx;
    rst_core_n = 1'bx;
    rst_io_n   = 1'bx;

    // The phase counter has no reset and powers up in any state. Its start
    // state is set here, and every state is run, so that its four-state X
    // does not stand in for a real fault. A netlist gets its start state
    // from the simulator instead.
    phase = 0;
    void'($value$plusargs("phase=%d", phase));
`ifdef NETLIST
    #(LINK_PERIOD / 8);
`else
    force dut.u_clocks.phase_q = 2'(phase);
    #(LINK_PERIOD / 8);
    release dut.u_clocks.phase_q;
`endif

    rst_lnk_n  = 1'b0;
    rst_core_n = $test$plusargs("master_only") ? 1'b1 : 1'b0;
    rst_io_n   = $test$plusargs("master_only") ? 1'b1 : 1'b0;
    for (int clock = 1; !(rst_lnk_n && rst_core_n && rst_io_n); clock++) begin
      @(posedge clk_lnk);
      if (clock == lnk_clocks) rst_lnk_n = 1'b1;
      if (clock == core_clocks) rst_core_n = 1'b1;
      if (clock == io_clocks) rst_io_n = 1'b1;
    end

    // Reset has ended
    checking = 1'b1;
    repeat (CHECK_CLOCKS) @(posedge clk_lnk);
    checking = 1'b0;
    if (errors == 0) begin
      if ($test$plusargs("master_only")) begin
        $display("x-state: master reset %0d link clocks, first io edge at link edge %0d, outputs known for %0d link clocks",
                 lnk_clocks, first_io_edge, CHECK_CLOCKS);
      end else begin
        $display("x-state: resets %0d, %0d and %0d link clocks, first io edge at link edge %0d, outputs known for %0d link clocks",
                 lnk_clocks, core_clocks, io_clocks, first_io_edge, CHECK_CLOCKS);
      end
    end else begin
      $error("x-state: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
