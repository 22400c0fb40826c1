// ============================================================================
// cxl_ingress.sv  x16 CXL port bifurcation ingress, top level
// ============================================================================

module cxl_ingress
  import igr_pkg::*;
#(
  parameter int          FRAMERS    = 2,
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

  // ==========================================================================
  // Subports that the engine count can build
  // ==========================================================================

  function automatic logic [3:0] built_subports(input int framers);
    logic [3:0] built;
    built = '0;
    for (int e = 0; e < framers; e++) begin
      built[engine_subport(e)] = 1'b1;
    end
    return built;
  endfunction

  // Subports that a supported bifurcation makes a single quarter wide
  function automatic logic [3:0] narrow_subports(input int framers);
    logic [3:0] narrow;
    narrow = '0;
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < framers; e++) begin
        if (bif_supported(2'(b), framers) && (engine_quarters(2'(b), e) == 3'd1)) begin
          narrow[engine_subport(e)] = 1'b1;
        end
      end
    end
    return narrow;
  endfunction

  localparam logic [3:0] SP_BUILT  = built_subports(FRAMERS);
  localparam logic [3:0] SP_NARROW = narrow_subports(FRAMERS);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_lnk_g;
  logic clk_core;
  logic clk_io;
  logic rst_lnk_sync_n;
  logic rst_core_sync_n;
  logic rst_io_sync_n;
  logic core_rst;
  logic io_rst;

  igr_clocks u_clocks (
    .clk_lnk         (clk_lnk),
    .clk_scan        (clk_scan),
    .scan_mode       (scan_mode),
    .rst_lnk_n       (rst_lnk_n),
    .rst_core_n      (rst_core_n),
    .rst_io_n        (rst_io_n),
    .clk_lnk_g       (clk_lnk_g),
    .clk_core        (clk_core),
    .clk_io          (clk_io),
    .rst_lnk_sync_n  (rst_lnk_sync_n),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_io_sync_n   (rst_io_sync_n),
    .lnk_core_ph_o   (lnk_core_ph_o),
    .io_clk_o        (io_clk_o)
  );

  // The link side reads the other domains' resets as synchronous signals
  assign core_rst = ~rst_core_sync_n;
  assign io_rst   = ~rst_io_sync_n;

  assign scan_out = '0;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [511:0] rx_data_q;
  logic [3:0]   rx_valid_q;
  logic [3:0]   lnk_up_q;
  logic [3:0]   lnk_replay_q;
  logic [3:0]   mark_open;
  logic [3:0]   offer_fail;

  igr_rx u_rx (
    .clk          (clk_lnk_g),
    .rst_n        (rst_lnk_sync_n),
    .rx_data_i    (rx_data_i),
    .rx_valid_i   (rx_valid_i),
    .lnk_up_i     (lnk_up_i),
    .lnk_replay_i (lnk_replay_i),
    .rx_data_q    (rx_data_q),
    .rx_valid_q   (rx_valid_q),
    .lnk_up_q     (lnk_up_q),
    .lnk_replay_q (lnk_replay_q)
  );

  // ==========================================================================
  // Setting
  // ==========================================================================

  logic [1:0]       cfg_bif;
  logic [3:0][2:0]  eng_quarters;
  logic [3:0]       sp_present;
  logic [3:0][2:0]  sp_width;
  logic [3:0][2:0]  fbuf_width;
  logic [3:0]       sp_f256;
  logic [3:0]       fbuf_f256;
  logic [3:0]       iobuf_f256;
  logic [3:0]       credit_f256;
  logic [3:0][1:0]  bank_owner;
  logic [3:0][1:0]  bank_index;
  logic [3:0][5:0]  io_base;
  logic [3:0][6:0]  io_size;
  logic [3:0][8:0]  cm_allot;
  logic [3:0][7:0]  io_allot;
  logic [3:0]       sp_busy;
  logic [3:0]       restart;
  logic             cfg_load;
  logic [111:0]     cfg_bytes;
  logic [3:0]       sp_up;
  logic [3:0]       sub_up;
  logic [3:0]       link_fall;
  logic [3:0]       link_down;
  logic [3:0]       cm_busy;
  logic [3:0]       io_busy;

  igr_config #(
    .FRAMERS  (FRAMERS),
    .SP_BUILT (SP_BUILT)
  ) u_config (
    .clk          (clk_lnk_g),
    .rst_n        (rst_lnk_sync_n),
    .cfg_load     (cfg_load),
    .cfg_bytes    (cfg_bytes),
    .sp_up        (sub_up),
    .link_fall    (link_fall),
    .link_down    (link_down),
    .cm_busy      (cm_busy),
    .io_busy      (io_busy),
    .cfg_bif      (cfg_bif),
    .eng_quarters (eng_quarters),
    .sp_present   (sp_present),
    .sp_width     (sp_width),
    .fbuf_width   (fbuf_width),
    .sp_f256      (sp_f256),
    .fbuf_f256    (fbuf_f256),
    .iobuf_f256   (iobuf_f256),
    .credit_f256  (credit_f256),
    .bank_owner   (bank_owner),
    .bank_index   (bank_index),
    .io_base      (io_base),
    .io_size      (io_size),
    .cm_allot     (cm_allot),
    .io_allot     (io_allot),
    .sp_busy      (sp_busy),
    .restart      (restart),
    .lnk_busy_o   (lnk_busy_o)
  );

  // ==========================================================================
  // Framing engines
  // ==========================================================================

  logic [3:0][2:0]        eng_valid;
  logic [3:0][2:0][255:0] eng_data;
  logic [3:0]             eng_sof;
  logic [3:0][15:0]       eng_pid;
  logic [3:0]             eng_replay;
  logic [3:0][1:0]        eng_dom_rst;
  logic [3:0]             eng_eof;
  logic [3:0]             eng_res_valid;
  logic [3:0]             eng_res_ok;
  logic [3:0]             eng_up;
  logic [3:0]             eng_f256;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      eng_f256[e]     = sp_f256[engine_subport(e)];
      eng_up[e]       = sp_up[engine_subport(e)];
    end
  end

  for (genvar e = 0; e < 4; e++) begin : gen_engine
    if (e < FRAMERS) begin : gen_framer
      igr_framer #(
        .ENGINE (e)
      ) u_framer (
        .clk          (clk_lnk_g),
        .rst_n        (rst_lnk_sync_n),
        .rx_data_q    (rx_data_q),
        .rx_valid_q   (rx_valid_q),
        .lnk_replay_q (lnk_replay_q & mark_open),
        .flit_fail    (offer_fail[engine_subport(e)]),
        .cfg_quarters (eng_quarters[e]),
        .cfg_flit256  (eng_f256[e]),
        .eng_up       (eng_up[e]),
        .dom_rst      ({io_rst, core_rst}),
        .ent_valid    (eng_valid[e]),
        .ent_data     (eng_data[e]),
        .flit_sof     (eng_sof[e]),
        .flit_pid     (eng_pid[e]),
        .flit_replay  (eng_replay[e]),
        .flit_dom_rst (eng_dom_rst[e]),
        .flit_eof     (eng_eof[e]),
        .res_valid    (eng_res_valid[e]),
        .res_ok       (eng_res_ok[e])
      );
    end else begin : gen_absent
      assign eng_valid[e]     = '0;
      assign eng_data[e]      = '0;
      assign eng_sof[e]       = 1'b0;
      assign eng_pid[e]       = '0;
      assign eng_replay[e]    = 1'b0;
      assign eng_dom_rst[e]   = 2'b00;
      assign eng_eof[e]       = 1'b0;
      assign eng_res_valid[e] = 1'b0;
      assign eng_res_ok[e]    = 1'b0;
    end
  end

  // Engine outputs by subport
  logic [3:0][2:0]        fr_valid;
  logic [3:0][2:0][255:0] fr_data;
  logic [3:0]             fr_sof;
  logic [3:0][15:0]       fr_pid;
  logic [3:0]             fr_replay;
  logic [3:0][1:0]        fr_dom_rst;
  logic [3:0]             fr_res_valid;
  logic [3:0]             fr_res_ok;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      fr_valid[engine_subport(e)]     = eng_valid[e];
      fr_data[engine_subport(e)]      = eng_data[e];
      fr_sof[engine_subport(e)]       = eng_sof[e];
      fr_pid[engine_subport(e)]       = eng_pid[e];
      fr_replay[engine_subport(e)]    = eng_replay[e];
      fr_dom_rst[engine_subport(e)]   = eng_dom_rst[e];
      fr_res_valid[engine_subport(e)] = eng_res_valid[e];
      fr_res_ok[engine_subport(e)]    = eng_res_ok[e];
    end
  end

  // ==========================================================================
  // Steering
  // ==========================================================================

  logic [3:0]      link_up;
  logic [3:0][2:0][255:0] ent_data;
  logic [3:0][2:0] cm_valid;
  logic [3:0]      cm_mem;
  logic [3:0]      cm_first;
  logic [3:0][2:0] io_valid;
  logic [3:0]      io_first;
  logic [3:0]      commit_cm_now;
  logic [3:0]      commit_cm;
  logic [3:0]      commit_io;
  logic [3:0]      rewind;
  logic [3:0]      drop_cm;
  logic [3:0]      drop_io;
  logic [3:0]      cm_refused;
  logic [3:0]      io_refused;
  logic [3:0]      offer_io;
  logic [3:0]      offer_first;

  igr_steer #(
    .CFG_VENDOR (CFG_VENDOR),
    .SP_BUILT   (SP_BUILT)
  ) u_steer (
    .clk           (clk_lnk_g),
    .rst_n         (rst_lnk_sync_n),
    .fr_valid      (fr_valid),
    .fr_data       (fr_data),
    .fr_sof        (fr_sof),
    .fr_pid        (fr_pid),
    .fr_replay     (fr_replay),
    .fr_dom_rst    (fr_dom_rst),
    .fr_res_valid  (fr_res_valid),
    .fr_res_ok     (fr_res_ok),
    .lnk_up_q      (lnk_up_q),
    .sp_present    (sp_present),
    .sp_busy       (sp_busy),
    .core_rst      (core_rst),
    .io_rst        (io_rst),
    .cm_refused    (cm_refused),
    .io_refused    (io_refused),
    .sp_up         (sp_up),
    .sub_up        (sub_up),
    .link_down     (link_down),
    .link_up       (link_up),
    .mark_open     (mark_open),
    .cm_valid      (cm_valid),
    .cm_mem        (cm_mem),
    .cm_first      (cm_first),
    .io_valid      (io_valid),
    .io_first      (io_first),
    .ent_data      (ent_data),
    .offer_io      (offer_io),
    .offer_first   (offer_first),
    .offer_fail    (offer_fail),
    .commit_cm_now (commit_cm_now),
    .commit_cm     (commit_cm),
    .commit_io     (commit_io),
    .rewind        (rewind),
    .drop_cm       (drop_cm),
    .drop_io       (drop_io),
    .lnk_crc_err_o (lnk_crc_err_o),
    .cfg_load      (cfg_load),
    .cfg_bytes     (cfg_bytes)
  );

  // Link fall, a clock before the writers see it
  assign link_fall = sub_up & ~sp_up;

  // ==========================================================================
  // Flit buffer
  // ==========================================================================

  logic [3:0]        fbuf_wen;
  logic [3:0][6:0]   fbuf_waddr;
  logic [3:0][255:0] fbuf_wdata;
  logic [3:0]        fbuf_ren;
  logic [3:0][6:0]   fbuf_raddr;
  logic [3:0][255:0] fbuf_rdata;
  logic [3:0][127:0] mem_bits;
  logic [3:0][7:0]   fbuf_com;
  logic [3:0][7:0]   fbuf_next;
  logic [3:0]        fbuf_now;
  logic [3:0][7:0]   fbuf_rd;
  logic [3:0]        cm_freeze;
  logic [3:0]        cm_zero;
  logic [3:0]        cm_freeze_ack;
  logic [3:0]        cm_zero_ack;
  logic [3:0]        bank_idle;
  logic [3:0][2:0]   cm_reads;

  igr_fbuf_write #(
    .SP_BUILT  (SP_BUILT),
    .SP_NARROW (SP_NARROW)
  ) u_fbuf_write (
    .clk        (clk_lnk_g),
    .rst_n      (rst_lnk_sync_n),
    .core_rst   (core_rst),
    .sp_present (sp_present),
    .sp_width   (fbuf_width),
    .sp_f256    (fbuf_f256),
    .bank_owner (bank_owner),
    .bank_index (bank_index),
    .cm_valid   (cm_valid),
    .cm_mem     (cm_mem),
    .cm_first   (cm_first),
    .ent_data   (ent_data),
    .commit_cm  (commit_cm_now),
    .rewind     (rewind),
    .link_down  (link_down),
    .restart    (restart),
    .rd_ptr     (fbuf_rd),
    .freeze_ack (cm_freeze_ack),
    .zero_ack   (cm_zero_ack),
    .bank_idle  (bank_idle),
    .bank_wen   (fbuf_wen),
    .bank_waddr (fbuf_waddr),
    .bank_wdata (fbuf_wdata),
    .mem_bits   (mem_bits),
    .com_ptr    (fbuf_com),
    .com_next   (fbuf_next),
    .com_now    (fbuf_now),
    .cm_freeze  (cm_freeze),
    .cm_zero    (cm_zero),
    .cm_refused (cm_refused),
    .cm_reads   (cm_reads),
    .cm_busy    (cm_busy)
  );

  logic [3:0]        fab_valid;
  logic [3:0]        fab_ready;
  logic [3:0][255:0] fab_data;
  logic [3:0]        fab_sof;
  logic [3:0]        fab_eof;
  logic [3:0]        fab_mem;

  igr_fbuf_read #(
    .SP_BUILT (SP_BUILT)
  ) u_fbuf_read (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .sp_present (sp_present),
    .sp_width   (sp_width),
    .sp_f256    (fbuf_f256),
    .bank_owner (bank_owner),
    .bank_index (bank_index),
    .com_ptr    (fbuf_com),
    .com_next   (fbuf_next),
    .com_now    (fbuf_now),
    .mem_bits   (mem_bits),
    .cm_freeze  (cm_freeze),
    .cm_zero    (cm_zero),
    .bank_ren   (fbuf_ren),
    .bank_raddr (fbuf_raddr),
    .bank_rdata (fbuf_rdata),
    .rd_ptr     (fbuf_rd),
    .freeze_ack (cm_freeze_ack),
    .zero_ack   (cm_zero_ack),
    .bank_idle  (bank_idle),
    .fab_valid  (fab_valid),
    .fab_ready  (fab_ready),
    .fab_data   (fab_data),
    .fab_sof    (fab_sof),
    .fab_eof    (fab_eof),
    .fab_mem    (fab_mem)
  );

  // Fabric ports
  assign fab_ready = {fab3_ready_i, fab2_ready_i, fab1_ready_i, fab0_ready_i};

  assign fab0_valid_o = fab_valid[0];
  assign fab0_data_o  = fab_data[0];
  assign fab0_sof_o   = fab_sof[0];
  assign fab0_eof_o   = fab_eof[0];
  assign fab0_mem_o   = fab_mem[0];

  assign fab1_valid_o = fab_valid[1];
  assign fab1_data_o  = fab_data[1];
  assign fab1_sof_o   = fab_sof[1];
  assign fab1_eof_o   = fab_eof[1];
  assign fab1_mem_o   = fab_mem[1];

  assign fab2_valid_o = fab_valid[2];
  assign fab2_data_o  = fab_data[2];
  assign fab2_sof_o   = fab_sof[2];
  assign fab2_eof_o   = fab_eof[2];
  assign fab2_mem_o   = fab_mem[2];

  assign fab3_valid_o = fab_valid[3];
  assign fab3_data_o  = fab_data[3];
  assign fab3_sof_o   = fab_sof[3];
  assign fab3_eof_o   = fab_eof[3];
  assign fab3_mem_o   = fab_mem[3];

  // Flit buffer macros, bank b macro k holds bits 64k to 64k+63

  igr_ram_128x64 u_fbuf_bank0_ram0 (
    .wclk  (clk_lnk_g),
    .wen   (fbuf_wen[0]),
    .waddr (fbuf_waddr[0]),
    .wdata (fbuf_wdata[0][63:0]),
    .rclk  (clk_core),
    .ren   (fbuf_ren[0]),
    .raddr (fbuf_raddr[0]),
    .rdata (fbuf_rdata[0][63:0])
  );

  igr_ram_128x64 u_fbuf_bank0_ram1 (
    .wclk  (clk_lnk_g),
    .wen   (fbuf_wen[0]),
    .waddr (fbuf_waddr[0]),
    .wdata (fbuf_wdata[0][127:64]),
    .rclk  (clk_core),
    .ren   (fbuf_ren[0]),
    .raddr (fbuf_raddr[0]),
    .rdata (fbuf_rdata[0][127:64])
  );

  igr_ram_128x64 u_fbuf_bank0_ram2 (
    .wclk  (clk_lnk_g),
    .wen   (fbuf_wen[0]),
    .waddr (fbuf_waddr[0]),
    .wdata (fbuf_wdata[0][191:128]),
    .rclk  (clk_core),
    .ren   (fbuf_ren[0]),
    .raddr (fbuf_raddr[0]),
    .rdata (fbuf_rdata[0][191:128])
  );

  igr_ram_128x64 u_fbuf_bank0_ram3 (
    .wclk  (clk_lnk_g),
    .wen   (fbuf_wen[0]),
    .waddr (fbuf_waddr[0]),
    .wdata (fbuf_wdata[0][255:192]),
    .rclk  (clk_core),
    .ren   (fbuf_ren[0]),
    .raddr (fbuf_raddr[0]),
    .rdata (fbuf_rdata[0][255:192])
  );

  igr_ram_128x64 u_fbuf_bank1_ram0 (
    .wclk  (clk_lnk_g),
    .wen   (fbuf_wen[1]),
    .waddr (fbuf_waddr[1]),
    .wdata (fbuf_wdata[1][63:0]),
    .rclk  (clk_core),
    .ren   (fbuf_ren[1]),
    .raddr (fbuf_raddr[1]),
    .rdata (fbuf_rdata[1][63:0])
  );

  igr_ram_128x64 u_fbuf_bank1_ram1 (
    .wclk  (clk_lnk_g),
    .wen   (fbuf_wen[1]),
    .waddr (fbuf_waddr[1]),
    .wdata (fbuf_wdata[1][127:64]),
    .rclk  (clk_core),
    .ren   (fbuf_ren[1]),
    .raddr (fbuf_raddr[1]),
    .rdata (fbuf_rdata[1][127:64])
  );

  igr_ram_128x64 u_fbuf_bank1_ram2 (
    .wclk  (clk_lnk_g),
    .wen   (fbuf_wen[1]),
    .waddr (fbuf_waddr[1]),
    .wdata (fbuf_wdata[1][191:128]),
    .rclk  (clk_core),
    .ren   (fbuf_ren[1]),
    .raddr (fbuf_raddr[1]),
    .rdata (fbuf_rdata[1][191:128])
  );

  igr_ram_128x64 u_fbuf_bank1_ram3 (
    .wclk  (clk_lnk_g),
    .wen   (fbuf_wen[1]),
    .waddr (fbuf_waddr[1]),
    .wdata (fbuf_wdata[1][255:192]),
    .rclk  (clk_core),
    .ren   (fbuf_ren[1]),
    .raddr (fbuf_raddr[1]),
    .rdata (fbuf_rdata[1][255:192])
  );

  igr_ram_128x64 u_fbuf_bank2_ram0 (
    .wclk  (clk_lnk_g),
    .wen   (fbuf_wen[2]),
    .waddr (fbuf_waddr[2]),
    .wdata (fbuf_wdata[2][63:0]),
    .rclk  (clk_core),
    .ren   (fbuf_ren[2]),
    .raddr (fbuf_raddr[2]),
    .rdata (fbuf_rdata[2][63:0])
  );

  igr_ram_128x64 u_fbuf_bank2_ram1 (
    .wclk  (clk_lnk_g),
    .wen   (fbuf_wen[2]),
    .waddr (fbuf_waddr[2]),
    .wdata (fbuf_wdata[2][127:64]),
    .rclk  (clk_core),
    .ren   (fbuf_ren[2]),
    .raddr (fbuf_raddr[2]),
    .rdata (fbuf_rdata[2][127:64])
  );

  igr_ram_128x64 u_fbuf_bank2_ram2 (
    .wclk  (clk_lnk_g),
    .wen   (fbuf_wen[2]),
    .waddr (fbuf_waddr[2]),
    .wdata (fbuf_wdata[2][191:128]),
    .rclk  (clk_core),
    .ren   (fbuf_ren[2]),
    .raddr (fbuf_raddr[2]),
    .rdata (fbuf_rdata[2][191:128])
  );

  igr_ram_128x64 u_fbuf_bank2_ram3 (
    .wclk  (clk_lnk_g),
    .wen   (fbuf_wen[2]),
    .waddr (fbuf_waddr[2]),
    .wdata (fbuf_wdata[2][255:192]),
    .rclk  (clk_core),
    .ren   (fbuf_ren[2]),
    .raddr (fbuf_raddr[2]),
    .rdata (fbuf_rdata[2][255:192])
  );

  igr_ram_128x64 u_fbuf_bank3_ram0 (
    .wclk  (clk_lnk_g),
    .wen   (fbuf_wen[3]),
    .waddr (fbuf_waddr[3]),
    .wdata (fbuf_wdata[3][63:0]),
    .rclk  (clk_core),
    .ren   (fbuf_ren[3]),
    .raddr (fbuf_raddr[3]),
    .rdata (fbuf_rdata[3][63:0])
  );

  igr_ram_128x64 u_fbuf_bank3_ram1 (
    .wclk  (clk_lnk_g),
    .wen   (fbuf_wen[3]),
    .waddr (fbuf_waddr[3]),
    .wdata (fbuf_wdata[3][127:64]),
    .rclk  (clk_core),
    .ren   (fbuf_ren[3]),
    .raddr (fbuf_raddr[3]),
    .rdata (fbuf_rdata[3][127:64])
  );

  igr_ram_128x64 u_fbuf_bank3_ram2 (
    .wclk  (clk_lnk_g),
    .wen   (fbuf_wen[3]),
    .waddr (fbuf_waddr[3]),
    .wdata (fbuf_wdata[3][191:128]),
    .rclk  (clk_core),
    .ren   (fbuf_ren[3]),
    .raddr (fbuf_raddr[3]),
    .rdata (fbuf_rdata[3][191:128])
  );

  igr_ram_128x64 u_fbuf_bank3_ram3 (
    .wclk  (clk_lnk_g),
    .wen   (fbuf_wen[3]),
    .waddr (fbuf_waddr[3]),
    .wdata (fbuf_wdata[3][255:192]),
    .rclk  (clk_core),
    .ren   (fbuf_ren[3]),
    .raddr (fbuf_raddr[3]),
    .rdata (fbuf_rdata[3][255:192])
  );

  // ==========================================================================
  // io buffer
  // ==========================================================================

  logic             iobuf_wen;
  logic [5:0]       iobuf_waddr;
  logic [255:0]     iobuf_wdata;
  logic             iobuf_ren;
  logic [5:0]       iobuf_raddr;
  logic [255:0]     iobuf_rdata;
  logic [3:0][6:0]  io_vis;
  logic [3:0][6:0]  io_rd;
  logic [3:0]       io_freeze;
  logic [3:0]       io_zero;
  logic [3:0]       io_freeze_ack;
  logic [3:0]       io_zero_ack;
  logic [3:0]       io_idle;
  logic [3:0]       io_reads;

  igr_iobuf_write #(
    .FRAMERS  (FRAMERS),
    .SP_BUILT (SP_BUILT)
  ) u_iobuf_write (
    .clk          (clk_lnk_g),
    .rst_n        (rst_lnk_sync_n),
    .io_rst       (io_rst),
    .sp_width     (sp_width),
    .sp_f256      (iobuf_f256),
    .io_base      (io_base),
    .io_size      (io_size),
    .io_valid     (io_valid),
    .offered      (fr_valid),
    .offer_io     (offer_io),
    .offer_first  (offer_first),
    .offer_fail   (offer_fail),
    .io_first     (io_first),
    .ent_data     (ent_data),
    .sp_up        (sub_up),
    .commit_io    (commit_io),
    .rewind       (rewind),
    .link_down    (link_down),
    .io_rd        (io_rd),
    .freeze_ack   (io_freeze_ack),
    .zero_ack     (io_zero_ack),
    .io_idle      (io_idle),
    .io_wen       (iobuf_wen),
    .io_waddr     (iobuf_waddr),
    .io_wdata     (iobuf_wdata),
    .io_vis       (io_vis),
    .io_freeze    (io_freeze),
    .io_zero      (io_zero),
    .io_refused   (io_refused),
    .io_reads     (io_reads),
    .io_busy      (io_busy)
  );

  igr_iobuf_read #(
    .SP_BUILT (SP_BUILT)
  ) u_iobuf_read (
    .clk          (clk_io),
    .rst_n        (rst_io_sync_n),
    .sp_present   (sp_present),
    .sp_f256      (iobuf_f256),
    .io_base      (io_base),
    .io_size      (io_size),
    .io_vis       (io_vis),
    .io_freeze    (io_freeze),
    .io_zero      (io_zero),
    .io_ren       (iobuf_ren),
    .io_raddr     (iobuf_raddr),
    .io_rdata     (iobuf_rdata),
    .io_rd        (io_rd),
    .freeze_ack   (io_freeze_ack),
    .zero_ack     (io_zero_ack),
    .io_idle      (io_idle),
    .io_valid_o   (io_valid_o),
    .io_ready_i   (io_ready_i),
    .io_data_o    (io_data_o),
    .io_sof_o     (io_sof_o),
    .io_eof_o     (io_eof_o),
    .io_subport_o (io_subport_o)
  );

  // io buffer macros, macro k holds bits 64k to 64k+63

  igr_ram_64x64 u_iobuf_ram0 (
    .wclk  (clk_lnk_g),
    .wen   (iobuf_wen),
    .waddr (iobuf_waddr),
    .wdata (iobuf_wdata[63:0]),
    .rclk  (clk_io),
    .ren   (iobuf_ren),
    .raddr (iobuf_raddr),
    .rdata (iobuf_rdata[63:0])
  );

  igr_ram_64x64 u_iobuf_ram1 (
    .wclk  (clk_lnk_g),
    .wen   (iobuf_wen),
    .waddr (iobuf_waddr),
    .wdata (iobuf_wdata[127:64]),
    .rclk  (clk_io),
    .ren   (iobuf_ren),
    .raddr (iobuf_raddr),
    .rdata (iobuf_rdata[127:64])
  );

  igr_ram_64x64 u_iobuf_ram2 (
    .wclk  (clk_lnk_g),
    .wen   (iobuf_wen),
    .waddr (iobuf_waddr),
    .wdata (iobuf_wdata[191:128]),
    .rclk  (clk_io),
    .ren   (iobuf_ren),
    .raddr (iobuf_raddr),
    .rdata (iobuf_rdata[191:128])
  );

  igr_ram_64x64 u_iobuf_ram3 (
    .wclk  (clk_lnk_g),
    .wen   (iobuf_wen),
    .waddr (iobuf_waddr),
    .wdata (iobuf_wdata[255:192]),
    .rclk  (clk_io),
    .ren   (iobuf_ren),
    .raddr (iobuf_raddr),
    .rdata (iobuf_rdata[255:192])
  );

  // ==========================================================================
  // Credits
  // ==========================================================================

  igr_credits #(
    .SP_BUILT (SP_BUILT)
  ) u_credits (
    .clk          (clk_lnk_g),
    .rst_n        (rst_lnk_sync_n),
    .core_rst     (core_rst),
    .io_rst       (io_rst),
    .sp_f256      (credit_f256),
    .cm_allot     (cm_allot),
    .io_allot     (io_allot),
    .sp_up_now    (sp_up),
    .sp_up        (sub_up),
    .link_up      (link_up),
    .commit_cm    (commit_cm),
    .drop_cm      (drop_cm),
    .commit_io    (commit_io),
    .drop_io      (drop_io),
    .cm_reads     (cm_reads),
    .io_reads     (io_reads),
    .lnk_crd_cm_o (lnk_crd_cm_o),
    .lnk_crd_io_o (lnk_crd_io_o)
  );

endmodule
