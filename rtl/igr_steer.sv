// ============================================================================
// igr_steer.sv  Link state, protocol steering and discard window
// ============================================================================

module igr_steer
  import igr_pkg::*;
#(
  parameter logic [15:0] CFG_VENDOR = 16'hABCD,
  parameter logic [3:0]  SP_BUILT   = 4'b0101
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Framer outputs by subport
  input  logic [3:0][2:0]        fr_valid,
  input  logic [3:0][2:0][255:0] fr_data,
  input  logic [3:0]             fr_sof,
  input  logic [3:0][15:0]       fr_pid,
  input  logic [3:0]             fr_replay,
  input  logic [3:0][1:0]        fr_dom_rst,
  input  logic [3:0]             fr_res_valid,
  input  logic [3:0]             fr_res_ok,

  // Link and domain state
  input  logic [3:0]             lnk_up_q,
  input  logic [3:0]             sp_present,
  input  logic [3:0]             sp_busy,
  input  logic                   core_rst,
  input  logic                   io_rst,
  input  logic [3:0]             cm_refused,
  input  logic [3:0]             io_refused,

  // Subport state (sp_up unregistered, for the engines)
  output logic [3:0]             sp_up,
  output logic [3:0]             sub_up,
  output logic [3:0]             link_down,
  output logic [3:0]             link_up,
  output logic [3:0]             mark_open,

  // Entries to the writers
  output logic [3:0][2:0]        cm_valid,
  output logic [3:0]             cm_mem,
  output logic [3:0]             cm_first,
  output logic [3:0][2:0]        io_valid,
  output logic [3:0]             io_first,
  output logic [3:0][2:0][255:0] ent_data,

  // Class of the entries that the engines offer now, for the io room
  output logic [3:0]             offer_io,
  output logic [3:0]             offer_first,
  output logic [3:0]             offer_fail,

  // Flit results, with the cm commit also unregistered for the flit buffer
  output logic [3:0]             commit_cm_now,
  output logic [3:0]             commit_cm,
  output logic [3:0]             commit_io,
  output logic [3:0]             rewind,
  output logic [3:0]             drop_cm,
  output logic [3:0]             drop_io,
  output logic [3:0]             lnk_crc_err_o,

  // Configuration capture
  output logic                   cfg_load,
  output logic [111:0]           cfg_bytes
);

  // ==========================================================================
  // Flit classes and pending-result queue
  // ==========================================================================

  localparam logic [1:0] CLS_NONE = 2'd0;
  localparam logic [1:0] CLS_CM   = 2'd1;
  localparam logic [1:0] CLS_IO   = 2'd2;
  localparam logic [1:0] CLS_CFG  = 2'd3;

  typedef struct packed {
    logic [1:0] cls;
    logic       win;
    logic       ddrop;
    logic       refused;
  } pend_t;

  logic [3:0]              armed_q;
  logic [3:0]              up_q;
  logic [3:0]              down_q;
  logic [3:0]              rise_q;
  logic [3:0]              window_q;
  logic [3:0]              mark_open_q;
  logic [3:0]              fail_q;
  logic [3:0]              cur_keep_q;
  logic [3:0][1:0]         cur_cls_q;
  logic [3:0]              cur_mem_q;
  logic [3:0][2:0]         qcount_q;
  pend_t [3:0][3:0]        queue_q;
  logic [3:0][111:0]       capture_q;

  logic [3:0]              window_d;
  logic [3:0]              mark_open_d;
  logic [3:0]              cur_keep_d;
  logic [3:0][1:0]         cur_cls_d;
  logic [3:0]              cur_mem_d;
  logic [3:0][2:0]         qcount_d;
  pend_t [3:0][3:0]        queue_d;
  logic [3:0]              fail;
  logic [3:0]              clean;
  logic [3:0]              capture_en;
  logic [3:0]              cfg_clean;
  logic [3:0]              down_now;
  logic [3:0]              rise_now;

  logic [3:0][2:0]         cm_valid_d;
  logic [3:0]              cm_mem_d;
  logic [3:0]              cm_first_d;
  logic [3:0][2:0]         io_valid_d;
  logic [3:0]              io_first_d;
  logic [3:0]              commit_cm_d;
  logic [3:0]              commit_io_d;
  logic [3:0]              drop_cm_d;
  logic [3:0]              drop_io_d;

  // ==========================================================================
  // Per-subport decisions
  // ==========================================================================

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic        sof;
      logic        take;
      logic [1:0]  cls_new;
      logic        win_new;
      logic        ddrop_new;
      logic        keep_new;
      logic        cur_keep;
      logic        keep;
      logic [1:0]  cls;
      logic        mem;
      logic        cfg_match;
      logic [2:0]  count;
      logic [2:0]  youngest;
      pend_t       head;
      pend_t       entry;

      // Link state. The writers see a link down a clock late, so the clock
      // after it must not take the subport up before their busy rises.
      sp_up[s]    = lnk_up_q[s] & sp_present[s] & (up_q[s] | (armed_q[s] & ~sp_busy[s] & ~down_q[s])) &
                    SP_BUILT[s];
      down_now[s] = up_q[s] & ~sp_up[s];
      rise_now[s] = ~up_q[s] & sp_up[s];

      // Result of the oldest flit
      head     = queue_q[s][0];
      // A non-empty queue means that the subport was up a clock ago and only
      // its link bit can take it down now, which keeps the commit shallow.
      take     = lnk_up_q[s] & sp_present[s] & SP_BUILT[s] & fr_res_valid[s] & (qcount_q[s] != 3'd0);
      fail[s]  = take & ~head.win & (~fr_res_ok[s] | head.refused);
      clean[s] = take & ~head.win & fr_res_ok[s] & ~head.refused;

      commit_cm_d[s] = clean[s] & (head.cls == CLS_CM) & ~head.ddrop & ~core_rst;
      drop_cm_d[s]   = clean[s] & (head.cls == CLS_CM) & (head.ddrop | core_rst);
      commit_io_d[s] = clean[s] & (head.cls == CLS_IO) & ~head.ddrop & ~io_rst;
      drop_io_d[s]   = clean[s] & (((head.cls == CLS_IO) & (head.ddrop | io_rst)) | (head.cls == CLS_CFG));
      cfg_clean[s]   = clean[s] & (head.cls == CLS_CFG);

      // Class of a new flit
      cfg_match = (fr_data[s][0][7:0] == 8'h74) & (fr_data[s][0][63:56] == 8'h7F) &
                  (fr_data[s][0][87:80] == CFG_VENDOR[15:8]) & (fr_data[s][0][95:88] == CFG_VENDOR[7:0]);
      if (fr_pid[s] == PID_IO) begin
        cls_new = cfg_match ? CLS_CFG : CLS_IO;
      end else if ((fr_pid[s] == PID_CACHE) | (fr_pid[s] == PID_MEM)) begin
        cls_new = CLS_CM;
      end else begin
        cls_new = CLS_NONE;
      end

      // The engines pass on only marks sampled while mark_open_q was set,
      // and drop the marks that they hold when fail is set
      sof       = sp_up[s] & fr_sof[s];
      win_new   = fail[s] | (window_q[s] & ~fr_replay[s]);
      ddrop_new = ((cls_new == CLS_CM) & (core_rst | fr_dom_rst[s][0])) |
                  ((cls_new == CLS_IO) & (io_rst | fr_dom_rst[s][1]));
      keep_new  = ~win_new & (cls_new != CLS_NONE) & ~ddrop_new;
      cur_keep  = cur_keep_q[s] & ~fail[s] & ~((cur_cls_q[s] == CLS_CM) & core_rst) &
                  ~((cur_cls_q[s] == CLS_IO) & io_rst);

      keep = sof ? keep_new : cur_keep;
      cls  = sof ? cls_new : cur_cls_q[s];
      mem  = sof ? (fr_pid[s] == PID_MEM) : cur_mem_q[s];

      // Entries to the writers
      cm_valid_d[s] = fr_valid[s] & {3{sp_up[s] & keep & (cls == CLS_CM)}};
      io_valid_d[s] = fr_valid[s] & {3{sp_up[s] & keep & (cls == CLS_IO)}};
      cm_mem_d[s]   = mem;
      cm_first_d[s] = sof & keep_new & (cls_new == CLS_CM);
      io_first_d[s] = sof & keep_new & (cls_new == CLS_IO);
      capture_en[s] = sof & keep_new & (cls_new == CLS_CFG);

      // The io room reads the class from registers alone. A configuration
      // message, a domain reset and a falling link still count as io there.
      if (fr_sof[s]) begin
        offer_io[s] = (fr_pid[s] == PID_IO) & ~(window_q[s] & ~fr_replay[s]);
      end else begin
        offer_io[s] = cur_keep_q[s] & (cur_cls_q[s] == CLS_IO);
      end
      offer_first[s] = fr_sof[s];
      offer_fail[s]  = fail[s];

      // Current flit
      cur_keep_d[s] = sp_up[s] & keep;
      cur_cls_d[s]  = cls;
      cur_mem_d[s]  = mem;

      // Discard window
      window_d[s] = window_q[s];
      if (fail[s]) begin
        window_d[s] = 1'b1;
      end else if (sof & window_q[s] & fr_replay[s]) begin
        window_d[s] = 1'b0;
      end
      if (~sp_up[s]) begin
        window_d[s] = 1'b0;
      end

      // The link layer samples the pulse a clock after fail_q, and only a
      // mark sampled from that edge on is a replay
      mark_open_d[s] = window_d[s] & ~fail[s] & (mark_open_q[s] | fail_q[s]);

      // Queue pop
      queue_d[s] = queue_q[s];
      count      = qcount_q[s];
      if (take) begin
        queue_d[s][0] = queue_q[s][1];
        queue_d[s][1] = queue_q[s][2];
        queue_d[s][2] = queue_q[s][3];
        queue_d[s][3] = '0;
        count         = count - 3'd1;
      end

      // A refusal in the writers concerns the flit whose entries left the
      // engine a clock ago, the youngest before this clock's push.
      youngest = count - 3'd1;
      if ((cm_refused[s] | io_refused[s]) & (count != 3'd0)) begin
        queue_d[s][youngest[1:0]].refused = 1'b1;
      end

      // Flits in flight join the window
      for (int q = 0; q < 4; q++) begin
        if (fail[s]) begin
          queue_d[s][q].win = 1'b1;
        end
        if (core_rst & (queue_d[s][q].cls == CLS_CM)) begin
          queue_d[s][q].ddrop = 1'b1;
        end
        if (io_rst & (queue_d[s][q].cls == CLS_IO)) begin
          queue_d[s][q].ddrop = 1'b1;
        end
      end

      // Queue push
      entry.cls     = cls_new;
      entry.win     = win_new;
      entry.ddrop   = ddrop_new;
      entry.refused = 1'b0;
      if (sof & (count != 3'd4)) begin
        queue_d[s][count[1:0]] = entry;
        count                  = count + 3'd1;
      end

      qcount_d[s] = sp_up[s] ? count : 3'd0;
    end
  end

  // ==========================================================================
  // State and steer-stage registers
  // ==========================================================================

  logic [3:0][2:0] cm_valid_q;
  logic [3:0]      cm_mem_q;
  logic [3:0]      cm_first_q;
  logic [3:0][2:0] io_valid_q;
  logic [3:0]      io_first_q;
  logic [3:0]      commit_cm_q;
  logic [3:0]      commit_io_q;
  logic [3:0]      drop_cm_q;
  logic [3:0]      drop_io_q;

  for (genvar s = 0; s < 4; s++) begin : g_subport
    if (SP_BUILT[s]) begin : g_built
      localparam int SLOTS = (s == 0) ? 3 : 2;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          armed_q[s]     <= 1'b0;
          up_q[s]        <= 1'b0;
          down_q[s]      <= 1'b0;
          rise_q[s]      <= 1'b0;
          window_q[s]    <= 1'b0;
          mark_open_q[s] <= 1'b0;
          cur_keep_q[s]  <= 1'b0;
          cur_cls_q[s]   <= '0;
          cur_mem_q[s]   <= 1'b0;
          qcount_q[s]    <= '0;
          queue_q[s]     <= '0;
          cm_valid_q[s]  <= '0;
          cm_mem_q[s]    <= 1'b0;
          cm_first_q[s]  <= 1'b0;
          io_valid_q[s]  <= '0;
          io_first_q[s]  <= 1'b0;
          commit_cm_q[s] <= 1'b0;
          commit_io_q[s] <= 1'b0;
          drop_cm_q[s]   <= 1'b0;
          drop_io_q[s]   <= 1'b0;
          fail_q[s]      <= 1'b0;
        end else begin
          armed_q[s]     <= armed_q[s] | ~lnk_up_q[s];
          up_q[s]        <= sp_up[s];
          down_q[s]      <= down_now[s];
          rise_q[s]      <= rise_now[s];
          window_q[s]    <= window_d[s];
          mark_open_q[s] <= mark_open_d[s];
          cur_keep_q[s]  <= cur_keep_d[s];
          cur_cls_q[s]   <= cur_cls_d[s];
          cur_mem_q[s]   <= cur_mem_d[s];
          qcount_q[s]    <= qcount_d[s];
          queue_q[s]     <= queue_d[s];
          cm_valid_q[s]  <= cm_valid_d[s];
          cm_mem_q[s]    <= cm_mem_d[s];
          cm_first_q[s]  <= cm_first_d[s];
          io_valid_q[s]  <= io_valid_d[s];
          io_first_q[s]  <= io_first_d[s];
          commit_cm_q[s] <= commit_cm_d[s];
          commit_io_q[s] <= commit_io_d[s];
          drop_cm_q[s]   <= drop_cm_d[s];
          drop_io_q[s]   <= drop_io_d[s];
          fail_q[s]      <= fail[s];
        end
      end

      // Entry data, qualified by the valids
      for (genvar k = 0; k < 3; k++) begin : g_slot
        if (k < SLOTS) begin : g_used
          always_ff @(posedge clk) begin
            ent_data[s][k] <= fr_data[s][k];
          end
        end else begin : g_unused
          assign ent_data[s][k] = '0;
        end
      end

      // Configuration payload bytes 16 to 29
      always_ff @(posedge clk) begin
        if (capture_en[s]) begin
          capture_q[s] <= fr_data[s][0][239:128];
        end
      end
    end else begin : g_absent
      assign armed_q[s]     = 1'b0;
      assign up_q[s]        = 1'b0;
      assign down_q[s]      = 1'b0;
      assign rise_q[s]      = 1'b0;
      assign window_q[s]    = 1'b0;
      assign mark_open_q[s] = 1'b0;
      assign cur_keep_q[s]  = 1'b0;
      assign cur_cls_q[s]   = '0;
      assign cur_mem_q[s]   = 1'b0;
      assign qcount_q[s]    = '0;
      assign queue_q[s]     = '0;
      assign cm_valid_q[s]  = '0;
      assign cm_mem_q[s]    = 1'b0;
      assign cm_first_q[s]  = 1'b0;
      assign io_valid_q[s]  = '0;
      assign io_first_q[s]  = 1'b0;
      assign commit_cm_q[s] = 1'b0;
      assign commit_io_q[s] = 1'b0;
      assign drop_cm_q[s]   = 1'b0;
      assign drop_io_q[s]   = 1'b0;
      assign fail_q[s]      = 1'b0;
      assign ent_data[s]    = '0;
      assign capture_q[s]   = '0;
    end
  end

  assign sub_up        = up_q;
  assign link_down     = down_q;
  assign link_up       = rise_q;
  assign mark_open     = mark_open_q;
  assign cm_valid      = cm_valid_q;
  assign cm_mem        = cm_mem_q;
  assign cm_first      = cm_first_q;
  assign io_valid      = io_valid_q;
  assign io_first      = io_first_q;
  assign commit_cm_now = commit_cm_d;
  assign commit_cm     = commit_cm_q;
  assign commit_io     = commit_io_q;
  assign drop_cm       = drop_cm_q;
  assign drop_io       = drop_io_q;
  assign rewind        = fail_q;
  assign lnk_crc_err_o = fail_q;

  // ==========================================================================
  // Configuration load, lowest subport first
  // ==========================================================================

  logic         cfg_load_q;
  logic [111:0] cfg_bytes_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_load_q <= 1'b0;
    end else begin
      cfg_load_q <= |cfg_clean;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 3; s >= 0; s--) begin
      if (cfg_clean[s]) begin
        cfg_bytes_q <= capture_q[s];
      end
    end
  end

  assign cfg_load  = cfg_load_q;
  assign cfg_bytes = cfg_bytes_q;

endmodule
