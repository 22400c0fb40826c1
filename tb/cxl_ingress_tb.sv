// ============================================================================
// cxl_ingress_tb.sv  Self-checking top-level bench of cxl_ingress
// ============================================================================

module cxl_ingress_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import igr_pkg::*;
  import igr_tb_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  // Starts low, so that no falling edge is seen at time zero
  logic         clk_lnk = 1'b0;
  logic         clk_scan;
  logic         rst_lnk_n;
  logic         rst_core_n;
  logic         rst_io_n;
  logic [511:0] rx_data;
  logic [3:0]   rx_valid;
  logic [3:0]   lnk_up;
  logic [3:0]   lnk_replay;
  logic [3:0]   crc_err;
  logic [3:0]   crd_cm;
  logic [3:0]   crd_io;
  logic [3:0]   busy;
  logic         core_phase;
  logic [3:0]   fab_valid;
  logic [3:0]   fab_ready;
  logic [255:0] fab_data [4];
  logic [3:0]   fab_sof;
  logic [3:0]   fab_eof;
  logic [3:0]   fab_mem;
  logic         io_clk;
  logic         io_valid;
  logic         io_ready;
  logic [255:0] io_data;
  logic         io_sof;
  logic         io_eof;
  logic [1:0]   io_subport;
  logic [15:0]  scan_out;

  cxl_ingress dut (
    .clk_lnk       (clk_lnk),
    .clk_scan      (clk_scan),
    .rst_lnk_n     (rst_lnk_n),
    .rst_core_n    (rst_core_n),
    .rst_io_n      (rst_io_n),
    .rx_data_i     (rx_data),
    .rx_valid_i    (rx_valid),
    .lnk_up_i      (lnk_up),
    .lnk_replay_i  (lnk_replay),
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
    .io_ready_i    (io_ready),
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
  // Run control
  // ==========================================================================

  string  test_name;
  int     seed;
  real    period_ns;
  longint period_ps;
  longint low_ps;
  longint cyc;
  int     errors;
  bit     finished;
  event   tick_done;

  localparam int CM = 0;
  localparam int IO = 1;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL t=%0t cycle=%0d %s", $realtime, cyc, message);
    $error("%s", message);
    if (errors >= 8) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    clk_scan  = 1'b0;
    cyc       = -1;
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    low_ps    = period_ps - period_ps / 2;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk_lnk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      clk_lnk = 1'b0;
    end
  end

  always @(posedge clk_lnk) cyc = cyc + 1;

  function automatic longint edge_of_ps(input longint time_ps);
    return (time_ps - low_ps + period_ps / 2) / period_ps;
  endfunction

  // The simulator reads $realtime as whole ns inside this product, so the
  // time is taken into a real first.
  function automatic longint now_ps();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1000.0);
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  setting_t cur_set;
  setting_t pend_set;
  bit       pend_valid;
  int       seq_next;

  // Link model
  flit_c      to_send    [4][$];
  flit_c      replay_q   [4][$];
  flit_c      sent_hist  [4][$];
  flit_c      cur        [4];
  logic [7:0] cur_bytes  [4][256];
  int         cur_pos    [4];
  bit         cur_corrupt[4];
  bit         cur_mark   [4];
  bit         up_pin     [4];
  bit         link_ok    [4];
  bit         crd_ok     [4];
  longint     crd_grace  [4];
  longint     busy_due   [4];
  int         credit     [4][2];
  bit         window     [4];
  flit_c      pend_fail  [4];
  bit         fail_maybe [4];
  longint     fail_maybe_until[4];
  bit         replay_req [4];
  bit         replay_mark[4];
  int         gap_pct    [4];
  bit         hold       [4];
  bit         null_fill  [4];
  bit         junk       [4];
  bit         force_mark [4];
  flit_c      junk_flit  [4];
  int         junk_pos   [4];
  longint     captured_edge;
  int         captured_sub;

  // Credit accounting
  flit_c open_list [4][2][$];
  int    open_cnt  [4][2];
  int    open_dlv  [4][2];
  int    slack_entries;

  // Scoreboards
  flit_c  cm_exp [int];
  int     cm_order [4][$];
  int     cm_epoch [4];
  int     cm_ret_epoch [4];
  int     cm_ret_rot [4];
  longint ch_last [4];
  flit_c  io_exp [int];
  int     io_order [4][$];
  int     io_epoch [4];
  longint io_last_seq [4];
  int     io_served [4][4];
  int     io_key_seq [longint];
  longint io_written [int];
  int     io_served_written [4][4];
  longint io_ready_low_last;
  int     io_cur_seq;
  int     io_cur_entry;
  bit     io_in_flit;
  int     cm_beats;
  int     io_beats;
  longint last_activity;

  // Reset windows in link edges
  longint core_on;
  longint core_off;
  longint io_on;
  longint io_off;
  bit     core_held;
  bit     io_held;
  bit     lnk_held;
  longint fab_quiet_from;
  longint fab_quiet_to;
  longint fab_ignore_to;
  longint io_quiet_from;
  longint io_quiet_to;
  longint io_ignore_to;

  // Sinks
  int     ready_pct [4];
  int     io_ready_pct;
  bit     next_core;
  bit     phase_prev;
  int     phase_checks;

  // Figures
  flit_c  watch_flit [longint];
  int     watch_entry [longint];
  int     write_lat_max;
  int     fabric_lat_max;
  int     lone_io_wide_lat;
  bit     measure_on;
  bit     log_dump;
  longint measure_bytes;
  longint measure_cycles;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int kind_class(input kind_t kind);
    if (kind == KIND_CACHE || kind == KIND_MEM) return CM;
    if (kind == KIND_IO || kind == KIND_CONFIG) return IO;
    return -1;
  endfunction

  function automatic int allot(input int s, input int cls);
    return (cls == CM) ? cur_set.cm_allot[s] : cur_set.io_allot[s];
  endfunction

  function automatic bit present(input int s);
    return sub_width(cur_set.bif, s) != 0;
  endfunction

  function automatic int owner_of_channel(input int c);
    for (int s = 0; s < 4; s++) begin
      if (present(s) && c >= s && c < s + sub_width(cur_set.bif, s)) return s;
    end
    return -1;
  endfunction

  function automatic void open_add(input flit_c f, input int cls);
    f.open      = 1;
    f.delivered = 0;
    open_list[f.sub][cls].push_back(f);
    open_cnt[f.sub][cls]++;
  endfunction

  function automatic void open_close(input flit_c f);
    int cls;
    cls = kind_class(f.kind);
    if (!f.open || cls < 0) return;
    f.open = 0;
    open_cnt[f.sub][cls]--;
    open_dlv[f.sub][cls] -= f.delivered;
  endfunction

  // Close every open flit of a subport and class except those still owed
  function automatic void open_close_all(input int s, input int cls, input bit keep_owed);
    flit_c keep [$];
    foreach (open_list[s][cls][i]) begin
      flit_c f;
      f = open_list[s][cls][i];
      if (!f.open) continue;
      if (keep_owed && !f.optional &&
          ((cls == CM && cm_exp.exists(f.seq)) || (cls == IO && io_exp.exists(f.seq))) &&
          ((cls == CM && cm_exp[f.seq] == f) || (cls == IO && io_exp[f.seq] == f))) begin
        keep.push_back(f);
      end else begin
        open_close(f);
      end
    end
    open_list[s][cls] = keep;
  endfunction

  function automatic flit_c new_flit(input int s, input kind_t kind);
    flit_c f;
    if (!present(s)) fail($sformatf("bench: flit queued on subport %0d, absent from the setting", s));
    seq_next++;
    f = make_flit(s, kind, cur_set.wide[s], seq_next);
    return f;
  endfunction

  function automatic kind_t random_cm();
    return ($urandom % 2) ? KIND_MEM : KIND_CACHE;
  endfunction

  // ==========================================================================
  // Outcome of a clean flit outside a discard window
  // ==========================================================================

  function automatic bit in_reset_window(input flit_c f, input longint on_edge, input longint off_edge,
                                         input bit held, input int after, output bit dead);
    longint off;
    dead = 0;
    if (on_edge < 0) return 0;
    off = held ? 64'h3FFF_FFFF_FFFF : off_edge;
    if (f.last_edge < on_edge - 8 || f.first_edge > off + after) return 0;
    dead = (f.first_edge >= on_edge + 6 && f.first_edge <= off);
    return 1;
  endfunction

  function automatic void insert_expected(input int s, input flit_c f, input bit optional);
    f.optional = optional;
    f.got      = '0;
    f.rotation = -1;
    f.base     = s;
    f.width    = sub_width(cur_set.bif, s);
    if (kind_class(f.kind) == CM) begin
      if (cm_exp.exists(f.seq)) fail($sformatf("bench: flit %0d committed twice", f.seq));
      f.epoch       = cm_epoch[s];
      cm_exp[f.seq] = f;
      cm_order[s].push_back(f.seq);
    end else begin
      if (io_exp.exists(f.seq)) fail($sformatf("bench: flit %0d committed twice", f.seq));
      f.epoch       = io_epoch[s];
      io_exp[f.seq] = f;
      io_order[s].push_back(f.seq);
    end
    if (optional) open_close(f);
  endfunction

  function automatic void commit_outcome(input int s, input flit_c f);
    bit dead;
    bit windowed;
    case (f.kind)
      KIND_CACHE, KIND_MEM: begin
        windowed = in_reset_window(f, core_on, core_off, core_held, 30, dead);
        if (dead) open_close(f);
        else insert_expected(s, f, windowed);
      end
      KIND_IO: begin
        windowed = in_reset_window(f, io_on, io_off, io_held, 60, dead);
        if (dead) open_close(f);
        else insert_expected(s, f, windowed);
      end
      KIND_CONFIG: begin
        setting_t next;
        open_close(f);
        next.bif  = f.bytes[18][1:0];
        next.wide = f.bytes[19][3:0];
        for (int k = 0; k < 4; k++) begin
          next.part[k]     = f.bytes[20 + k];
          next.cm_allot[k] = f.bytes[24 + k];
          next.io_allot[k] = f.bytes[28 + k];
        end
        // Of two messages captured in one clock the lower subport wins
        if (f.last_edge == captured_edge && captured_sub < s) return;
        captured_edge = f.last_edge;
        captured_sub  = s;
        if (setting_legal(next)) begin
          pend_set   = held_setting(next);
          pend_valid = 1;
        end
      end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Link model
  // ==========================================================================

  function automatic bit start_next(input int s, input bit must, input longint edge_index);
    flit_c f;
    bit    mark;
    bit    corrupt;
    int    cls;
    f    = null;
    mark = 0;
    if (hold[s] && must) begin
      f = make_flit(s, KIND_NULL, cur_set.wide[s], 0);
    end else if (replay_req[s]) begin
      flit_c merged [$];
      merged = sent_hist[s];
      foreach (replay_q[s][i]) merged.push_back(replay_q[s][i]);
      replay_q[s]    = merged;
      sent_hist[s]   = {};
      replay_req[s]  = 0;
      replay_mark[s] = 1;
    end
    if (f != null) begin
    end else if (replay_q[s].size() != 0) begin
      f    = replay_q[s].pop_front();
      mark = replay_mark[s];
      replay_mark[s] = 0;
    end else if (to_send[s].size() != 0) begin
      cls = kind_class(to_send[s][0].kind);
      if (cls < 0 || credit[s][cls] > 0) begin
        f = to_send[s].pop_front();
        if (cls >= 0 && !f.charged) begin
          credit[s][cls]--;
          f.charged = 1;
          open_add(f, cls);
        end
      end
    end
    if (f == null) begin
      if (!must && !null_fill[s]) return 0;
      f = make_flit(s, KIND_NULL, cur_set.wide[s], 0);
    end
    if (force_mark[s] && !mark && f.kind != KIND_NULL) begin
      mark          = 1;
      force_mark[s] = 0;
    end
    corrupt = f.corrupt_left > 0;
    if (corrupt) f.corrupt_left--;
    f.sent_copy(corrupt, cur_bytes[s]);

    // Entries of a 256-byte flit are written before the flit ends
    if (!corrupt && f.lone && (f.kind == KIND_CACHE || f.kind == KIND_MEM || f.kind == KIND_IO)) begin
      for (int e = 0; e < f.n; e++) begin
        logic [255:0] data;
        data = f.entry(e);
        for (int part = 0; part < 2; part++) begin
          watch_flit[longint'(data[64*part +: 64])]  = f;
          watch_entry[longint'(data[64*part +: 64])] = e;
        end
      end
    end
    if (f.kind == KIND_IO) begin
      logic [255:0] first;
      first = f.entry(0);
      io_key_seq[longint'(first[63:0])] = f.seq;
      io_written.delete(f.seq);
    end
    cur[s]         = f;
    cur_pos[s]     = 0;
    cur_corrupt[s] = corrupt;
    cur_mark[s]    = mark;
    f.first_edge   = edge_index;
    if (mark) window[s] = 0;
    return 1;
  endfunction

  function automatic bit fec_only(input flit_c f);
    if (!f.wide || f.pid_swap != 16'h0000) return 0;
    foreach (f.corrupt_pos[i]) if (f.corrupt_pos[i] < 250) return 0;
    return 1;
  endfunction

  function automatic void finish_flit(input int s, input longint edge_index);
    flit_c f;
    bit    bad;
    f         = cur[s];
    cur[s]    = null;
    f.last_edge = edge_index;
    if (f.kind == KIND_NULL || f.kind == KIND_UNKNOWN) return;
    bad = cur_corrupt[s] && !fec_only(f);
    if (window[s]) begin
      sent_hist[s].push_back(f);
      return;
    end
    if (bad) begin
      window[s]    = 1;
      pend_fail[s] = f;
      sent_hist[s] = {f};
      return;
    end
    commit_outcome(s, f);
  endfunction

  // One slice of subport s for link edge edge_index
  function automatic void build_slice(input int s, input longint edge_index, inout logic [511:0] data,
                                      inout logic [3:0] valid, inout logic [3:0] replay);
    int width;
    int bytes;
    bit mark;
    width = sub_width(cur_set.bif, s);
    bytes = 16 * width;
    mark  = 0;
    if (!up_pin[s] || !link_ok[s]) begin
      if (junk[s] && ($urandom % 2)) begin
        for (int b = 0; b < bytes; b++) begin
          if (junk_flit[s] == null || junk_pos[s] == junk_flit[s].length) begin
            junk_flit[s] = make_flit(s, random_cm(), cur_set.wide[s], 0);
            junk_pos[s]  = 0;
          end
          data[8*(16*s + b) +: 8] = junk_flit[s].bytes[junk_pos[s]];
          junk_pos[s]++;
        end
        for (int q = s; q < s + width; q++) valid[q] = 1'b1;
      end
      return;
    end
    if (cur[s] == null) begin
      if (hold[s]) return;
      if (!start_next(s, 0, edge_index)) return;
    end else if (gap_pct[s] != 0 && ($urandom % 100) < gap_pct[s]) begin
      return;
    end
    for (int b = 0; b < bytes; b++) begin
      if (cur[s] == null) void'(start_next(s, 1, edge_index));
      if (cur_pos[s] == 0 && cur_mark[s]) mark = 1;
      data[8*(16*s + b) +: 8] = cur_bytes[s][cur_pos[s]];
      if (measure_on && kind_class(cur[s].kind) == CM) measure_bytes++;
      for (int e = 0; e < cur[s].n; e++) begin
        if (cur[s].entry_last_byte(e) == cur_pos[s]) cur[s].entry_edge[e] = edge_index;
      end
      cur_pos[s]++;
      if (cur_pos[s] == cur[s].length) finish_flit(s, edge_index);
    end
    for (int q = s; q < s + width; q++) valid[q] = 1'b1;
    replay[s] = mark;
  endfunction

  // ==========================================================================
  // Fabric sink
  // ==========================================================================

  function automatic void cm_retire(input int s, input bit final_pass);
    while (cm_order[s].size() != 0) begin
      int    seq;
      flit_c f;
      int    expect_rot;
      seq = cm_order[s][0];
      if (!cm_exp.exists(seq)) begin
        void'(cm_order[s].pop_front());
        continue;
      end
      f = cm_exp[seq];
      if (f.got != 8'((1 << f.n) - 1)) begin
        if (!final_pass) break;
        if (f.got != 0) fail($sformatf("subport %0d flit %0d only partly delivered (entries %b)", s, seq, f.got));
        else if (!f.optional) fail($sformatf("subport %0d flit %0d never delivered on the fabric", s, seq));
        cm_exp.delete(seq);
        void'(cm_order[s].pop_front());
        continue;
      end
      expect_rot = (f.epoch != cm_ret_epoch[s]) ? 0 : (cm_ret_rot[s] + f.n) % f.width;
      if (f.rotation != expect_rot)
        fail($sformatf("subport %0d flit %0d starts on channel %0d, expected channel %0d",
                       s, seq, f.base + f.rotation, f.base + expect_rot));
      cm_ret_epoch[s] = f.epoch;
      cm_ret_rot[s]   = f.rotation;
      cm_exp.delete(seq);
      void'(cm_order[s].pop_front());
    end
  endfunction

  function automatic void fab_beat(input int c, input logic [255:0] data, input bit sof, input bit eof,
                                   input bit mem, input longint edge_index);
    int     s;
    int     e;
    int     seq;
    int     rot;
    longint key;
    flit_c  f;
    cm_beats++;
    last_activity = edge_index;
    if (data[7:6] != 2'b10) begin
      fail($sformatf("fab%0d beat carries no flit tag: %h", c, data[63:0]));
      return;
    end
    s   = data[5:4];
    e   = data[3:1];
    seq = {data[15:8], data[23:16], data[31:24]};
    if (!cm_exp.exists(seq)) begin
      fail($sformatf("fab%0d beat of flit %0d entry %0d (subport %0d) that is not owed: failed, discarded, dropped or duplicated",
                     c, seq, e, s));
      return;
    end
    f = cm_exp[seq];
    if (c < f.base || c >= f.base + f.width) begin
      fail($sformatf("fab%0d beat of flit %0d of subport %0d, outside its channels", c, seq, f.base));
      return;
    end
    if (e >= f.n || f.got[e]) begin
      fail($sformatf("fab%0d entry %0d of flit %0d delivered twice or out of range", c, e, seq));
      return;
    end
    if (data != f.entry(e)) fail($sformatf("fab%0d flit %0d entry %0d payload: expected %h seen %h", c, seq, e, f.entry(e), data));
    if (sof != (e == 0) || eof != (e == f.n - 1) || mem != (f.kind == KIND_MEM))
      fail($sformatf("fab%0d flit %0d entry %0d sof/eof/mem %b%b%b, expected %b%b%b", c, seq, e, sof, eof, mem,
                     e == 0, e == f.n - 1, f.kind == KIND_MEM));
    rot = ((c - f.base - e) % f.width + f.width) % f.width;
    if (rot % ((f.n < f.width) ? f.n : f.width) != 0)
      fail($sformatf("fab%0d flit %0d entry %0d on a channel off the place rule", c, seq, e));
    if (f.rotation < 0) f.rotation = rot;
    else if (f.rotation != rot) fail($sformatf("fab%0d flit %0d entry %0d not on its bank (entries not in turn)", c, seq, e));
    key = longint'(seq) * 8 + e;
    if (key <= ch_last[c]) fail($sformatf("fab%0d flit %0d entry %0d out of order", c, seq, e));
    ch_last[c] = key;
    f.got[e] = 1'b1;
    if (f.open) begin
      f.delivered++;
      open_dlv[f.sub][CM]++;
    end
    if (e == 0 && f.lone) begin
      int latency;
      latency = int'((edge_index - f.last_edge + 1) / 2);
      if (latency > fabric_lat_max) fabric_lat_max = latency;
      if (latency > 6) fail($sformatf("fabric latency of flit %0d is %0d core clocks, limit 6", seq, latency));
    end
    if (f.got == 8'((1 << f.n) - 1)) open_close(f);
    cm_retire(f.sub, 0);
  endfunction

  // ==========================================================================
  // io sink
  // ==========================================================================

  function automatic void io_retire(input int s, input bit final_pass);
    while (io_order[s].size() != 0) begin
      int    seq;
      flit_c f;
      seq = io_order[s][0];
      if (!io_exp.exists(seq)) begin
        void'(io_order[s].pop_front());
        continue;
      end
      f = io_exp[seq];
      if (f.got != 8'((1 << f.n) - 1)) begin
        if (!final_pass) break;
        if (f.got != 0) fail($sformatf("io flit %0d of subport %0d only partly delivered", seq, s));
        else if (!f.optional) fail($sformatf("io flit %0d of subport %0d never delivered", seq, s));
      end
      io_exp.delete(seq);
      void'(io_order[s].pop_front());
    end
  endfunction

  // A committed io flit is surely visible this many link clocks after its
  // last word: commit at k+4, a full staging FIFO of 16 entries, one io clock
  localparam int IO_VISIBLE = 48;

  function automatic bit io_waiting(input int s);
    foreach (io_order[s][i]) begin
      flit_c f;
      if (!io_exp.exists(io_order[s][i])) continue;
      f = io_exp[io_order[s][i]];
      if (f.got != 0) return 0;
      if (f.optional) continue;
      return cyc >= f.last_edge + IO_VISIBLE;
    end
    return 0;
  endfunction

  // Partitions in turn: a subport that waits with a visible flit sees at
  // most one flit of each other subport start
  function automatic void io_turn(input int s);
    for (int other = 0; other < 4; other++) begin
      if (other == s || !io_waiting(other)) continue;
      io_served[s][other]++;
      if (io_served[s][other] > 1)
        fail($sformatf("io channel starts a second flit of subport %0d while subport %0d waits with a committed flit",
                       s, other));
    end
    for (int other = 0; other < 4; other++) io_served[other][s] = 0;
  endfunction

  function automatic void io_served_clear();
    for (int a = 0; a < 4; a++) for (int b = 0; b < 4; b++) io_served[a][b] = 0;
    for (int a = 0; a < 4; a++) for (int b = 0; b < 4; b++) io_served_written[a][b] = 0;
  endfunction

  // A committed io flit is visible once its entry 0 is in the macro. The
  // margin covers the commit at k+4, the crossing to the io clock and the
  // channel's two registers, so that a flit of another subport that started
  // before the flit became visible shows its first beat within it. The check
  // holds only while io_ready_i stays high, because a stalled channel shows
  // those first beats late.
  localparam int IO_SETTLE = 16;

  function automatic bit io_waiting_written(input int s);
    foreach (io_order[s][i]) begin
      flit_c  f;
      longint visible;
      if (!io_exp.exists(io_order[s][i])) continue;
      f = io_exp[io_order[s][i]];
      if (f.got != 0) return 0;
      if (f.optional) continue;
      if (!io_written.exists(f.seq)) return 0;
      visible = f.last_edge + 4;
      if (io_written[f.seq] > visible) visible = io_written[f.seq];
      return cyc >= visible + IO_SETTLE && io_ready_low_last < visible - IO_SETTLE;
    end
    return 0;
  endfunction

  // Partitions in turn, counted from the write of a flit's entry 0
  function automatic void io_turn_written(input int s);
    for (int other = 0; other < 4; other++) begin
      if (other == s || !io_waiting_written(other)) continue;
      io_served_written[s][other]++;
      if (io_served_written[s][other] > 1)
        fail($sformatf("io channel starts a second flit of subport %0d while a written flit of subport %0d waits",
                       s, other));
    end
    for (int other = 0; other < 4; other++) io_served_written[other][s] = 0;
  endfunction

  function automatic void io_beat(input logic [255:0] data, input bit sof, input bit eof, input int port);
    int    s;
    int    e;
    int    seq;
    flit_c f;
    io_beats++;
    last_activity = cyc;
    if (data[7:6] != 2'b10) begin
      fail($sformatf("io beat carries no flit tag: %h", data[63:0]));
      return;
    end
    s   = data[5:4];
    e   = data[3:1];
    seq = {data[15:8], data[23:16], data[31:24]};
    if (io_in_flit && (seq != io_cur_seq || e != io_cur_entry + 1))
      fail($sformatf("io channel interleaves flit %0d entry %0d into flit %0d", seq, e, io_cur_seq));
    if (!io_exp.exists(seq)) begin
      fail($sformatf("io beat of flit %0d entry %0d (subport %0d) that is not owed: failed, discarded, dropped or duplicated",
                     seq, e, s));
      io_in_flit = 0;
      return;
    end
    f = io_exp[seq];
    if (port != f.sub) fail($sformatf("io flit %0d on io_subport_o %0d, expected %0d", seq, port, f.sub));
    if (e >= f.n || f.got[e]) fail($sformatf("io flit %0d entry %0d delivered twice", seq, e));
    if (!io_in_flit && e != 0) fail($sformatf("io flit %0d starts at entry %0d", seq, e));
    if (data != f.entry(e)) fail($sformatf("io flit %0d entry %0d payload: expected %h seen %h", seq, e, f.entry(e), data));
    if (sof != (e == 0) || eof != (e == f.n - 1))
      fail($sformatf("io flit %0d entry %0d sof/eof %b%b", seq, e, sof, eof));
    if (e == 0) begin
      if (seq <= io_last_seq[f.sub]) fail($sformatf("io flit %0d of subport %0d out of order", seq, f.sub));
      io_last_seq[f.sub] = seq;
      io_turn(f.sub);
      io_turn_written(f.sub);
    end
    f.got[e] = 1'b1;
    if (f.open) begin
      f.delivered++;
      open_dlv[f.sub][IO]++;
    end
    io_in_flit   = (e != f.n - 1);
    io_cur_seq   = seq;
    io_cur_entry = e;
    if (f.got == 8'((1 << f.n) - 1)) open_close(f);
    io_retire(f.sub, 0);
  endfunction

  always @(posedge io_clk) begin
    longint edge_index;
    edge_index = edge_of_ps(now_ps());
    if (edge_index >= io_quiet_from && edge_index <= io_quiet_to && io_valid === 1'b1)
      fail("io_valid_o high while the io domain is in reset");
    if (edge_index > 2 && $isunknown({io_valid, io_sof, io_eof, io_subport}) && !lnk_held)
      fail("io channel outputs unknown");
    if (io_valid === 1'b1 && io_ready && edge_index > io_ignore_to && !finished)
      io_beat(io_data, io_sof, io_eof, io_subport);
    if (io_ready !== 1'b1) io_ready_low_last = edge_index;
    io_ready <= (($urandom % 100) < io_ready_pct);
  end

  // ==========================================================================
  // Link clock tick
  // ==========================================================================

  always @(negedge clk_lnk) begin
    logic [511:0] data;
    logic [3:0]   valid;
    logic [3:0]   replay;
    longint       edge_next;
    edge_next = cyc + 1;

    // Core phase
    next_core = !core_phase;
    if (cyc > 4) begin
      if (core_phase === phase_prev) fail("lnk_core_ph_o does not alternate");
    end
    phase_prev = core_phase;

    // Credits and CRC errors
    for (int s = 0; s < 4; s++) begin
      for (int cls = 0; cls < 2; cls++) begin
        logic pulse;
        pulse = (cls == CM) ? crd_cm[s] : crd_io[s];
        if (pulse !== 1'b1) continue;
        last_activity = cyc;
        if (!present(s)) begin
          if (!lnk_held && cyc > crd_grace[s]) fail($sformatf("credit returned on absent subport %0d", s));
        end else if (!crd_ok[s]) begin
          if (cyc > crd_grace[s]) fail($sformatf("%s credit returned on subport %0d while it is down",
                                                  cls == CM ? "cm" : "io", s));
        end else begin
          credit[s][cls]++;
          if (credit[s][cls] > allot(s, cls))
            fail($sformatf("subport %0d holds %0d %s credits, allotment %0d", s, credit[s][cls],
                           cls == CM ? "cm" : "io", allot(s, cls)));
        end
      end
      if (cyc == busy_due[s] && busy[s] !== 1'b1)
        fail($sformatf("lnk_busy_o[%0d] low at the second edge after its link down", s));
      if (crc_err[s] === 1'b1) begin
        if (pend_fail[s] != null) begin
          if (cyc - pend_fail[s].last_edge > 12)
            fail($sformatf("CRC error of subport %0d came %0d clocks after the flit", s, cyc - pend_fail[s].last_edge));
          pend_fail[s]  = null;
          replay_req[s] = 1;
        end else if (!(fail_maybe[s] && cyc <= fail_maybe_until[s]) && cyc > crd_grace[s]) begin
          // The same grace after a master reset as for credit returns: the
          // pulse register clears only at the first edges of the reset.
          fail($sformatf("lnk_crc_err_o[%0d] pulsed with no failed flit", s));
        end
      end
      if (pend_fail[s] != null) begin
        if (cyc - pend_fail[s].last_edge > 12) begin
          fail($sformatf("no CRC error for failed flit %0d of subport %0d", pend_fail[s].seq, s));
          pend_fail[s] = null;
        end
      end
    end

    // Fabric sampling before each core edge, ready changes between them
    if (next_core) begin
      for (int c = 0; c < 4; c++) begin
        if (fab_valid[c] === 1'b1 && edge_next >= fab_quiet_from && edge_next <= fab_quiet_to)
          fail($sformatf("fab%0d_valid_o high while the core domain is in reset", c));
        if (!lnk_held && cyc > 4 && $isunknown({fab_valid[c], fab_sof[c], fab_eof[c], fab_mem[c]}))
          fail($sformatf("fab%0d outputs unknown", c));
        if (fab_valid[c] === 1'b1 && fab_ready[c] && edge_next > fab_ignore_to)
          fab_beat(c, fab_data[c], fab_sof[c], fab_eof[c], fab_mem[c], edge_next);
      end
    end else begin
      for (int c = 0; c < 4; c++) fab_ready[c] = (($urandom % 100) < ready_pct[c]);
    end

    // Macro write log
    while (igr_mem_log::writes.size() != 0) begin
      igr_mem_log::write_record_t record;
      longint key;
      record = igr_mem_log::writes.pop_front();
      key    = longint'(record.data);
      if (log_dump) $display("bench: write %0d %s %0d %h", edge_of_ps(record.time_ps), record.instance_name, record.address, record.data);
      if (io_key_seq.exists(key)) io_written[io_key_seq[key]] = edge_of_ps(record.time_ps);
      if (watch_flit.exists(key)) begin
        flit_c  f;
        int     e;
        longint latency;
        f       = watch_flit[key];
        e       = watch_entry[key];
        latency = edge_of_ps(record.time_ps) - f.entry_edge[e];
        if (latency > write_lat_max) write_lat_max = int'(latency);
        if (f.kind == KIND_IO && f.wide && sub_width(cur_set.bif, f.sub) == 4 && latency > lone_io_wide_lat)
          lone_io_wide_lat = int'(latency);
        if (latency > 7) fail($sformatf("flit %0d entry %0d written %0d link clocks after its word, limit 7", f.seq, e, latency));
        watch_flit.delete(key);
        watch_entry.delete(key);
      end
    end

    // Credit conservation
    for (int s = 0; s < 4; s++) begin
      if (!present(s) || !crd_ok[s]) continue;
      for (int cls = 0; cls < 2; cls++) begin
        int n;
        int owed;
        n    = entries_per_flit(cur_set, s);
        owed = credit[s][cls] * n + open_cnt[s][cls] * n - open_dlv[s][cls];
        if (owed > allot(s, cls) * n + slack_entries * ((cls == CM) ? sub_width(cur_set.bif, s) : 1))
          fail($sformatf("subport %0d %s credits exceed the allotment: %0d entries held or owed, allotment %0d",
                         s, cls == CM ? "cm" : "io", owed, allot(s, cls) * n));
      end
    end

    // Link drive
    data   = '0;
    for (int i = 0; i < 16; i++) data[32*i +: 32] = $urandom;
    valid  = '0;
    replay = '0;
    for (int s = 0; s < 4; s++) begin
      if (present(s)) build_slice(s, edge_next, data, valid, replay);
    end
    if (measure_on) measure_cycles++;
    rx_data    = data;
    rx_valid   = valid;
    lnk_replay = replay;
    for (int s = 0; s < 4; s++) lnk_up[s] = up_pin[s];
    -> tick_done;
  end

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  task automatic tick(input int count);
    repeat (count) @(tick_done);
  endtask

  task automatic wait_busy_b(input int s, input bit level, input int limit, input string what);
    int waited;
    waited = 0;
    while (busy[s] !== level) begin
      tick(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("lnk_busy_o[%0d] not %0d after %0d clocks (%s)", s, level, limit, what));
        return;
      end
    end
  endtask

  function automatic void link_down(input int s);
    // The pin falls at the next tick, so busy must be seen three ticks on
    if (present(s) && up_pin[s] && link_ok[s]) busy_due[s] = cyc + 3;
    up_pin[s]  = 0;
    link_ok[s] = 0;
    crd_ok[s]  = 0;
    crd_grace[s] = cyc + 4;
    if (cur[s] != null) begin
      cur[s] = null;
    end
    replay_q[s]  = {};
    sent_hist[s] = {};
    replay_req[s] = 0;
    window[s]    = 0;
    if (pend_fail[s] != null) begin
      fail_maybe[s]       = 1;
      fail_maybe_until[s] = cyc + 16;
      pend_fail[s]        = null;
    end
    credit[s][CM] = 0;
    credit[s][IO] = 0;

    // Owed flits up to the last one started, the rest may be discarded
    begin
      int last_cm;
      int last_io;
      last_cm = -1;
      last_io = -1;
      foreach (cm_order[s][i]) if (cm_exp.exists(cm_order[s][i]) && cm_exp[cm_order[s][i]].got != 0) last_cm = cm_order[s][i];
      foreach (io_order[s][i]) if (io_exp.exists(io_order[s][i]) && io_exp[io_order[s][i]].got != 0) last_io = io_order[s][i];
      foreach (cm_order[s][i]) if (cm_exp.exists(cm_order[s][i]) && cm_order[s][i] > last_cm) cm_exp[cm_order[s][i]].optional = 1;
      foreach (io_order[s][i]) if (io_exp.exists(io_order[s][i]) && io_order[s][i] > last_io) io_exp[io_order[s][i]].optional = 1;
    end
    open_close_all(s, CM, 1);
    open_close_all(s, IO, 1);

    // The channels keep their turn across a link down, so the cm epoch
    // stays and the next flit follows the last one delivered
    io_epoch[s]++;
  endfunction

  task automatic link_up_b(input int s);
    tick(4);
    wait_busy_b(s, 0, 4000, "before link up");

    // Hold new flits until the whole allotment is back. Flits sent meanwhile
    // spend credits that the credit check counts, and a slow io channel can
    // then keep it short for longer than the check waits.
    hold[s]   = 1;
    up_pin[s] = 1;
    crd_ok[s] = 1;
    tick(4);
    link_ok[s] = 1;
  endtask

  task automatic wait_credits_b(input int s, input int limit);
    int waited;
    waited = 0;
    while (credit[s][CM] < cur_set.cm_allot[s] || credit[s][IO] < cur_set.io_allot[s]) begin
      tick(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("subport %0d holds %0d/%0d cm and %0d/%0d io credits %0d clocks after link up",
                       s, credit[s][CM], cur_set.cm_allot[s], credit[s][IO], cur_set.io_allot[s], limit));
        break;
      end
    end
    hold[s] = 0;
  endtask

  task automatic all_up_b();
    for (int s = 0; s < 4; s++) if (present(s) && !up_pin[s]) link_up_b(s);
  endtask

  task automatic all_credits_b();
    for (int s = 0; s < 4; s++) if (present(s)) wait_credits_b(s, 600);
  endtask

  function automatic bit link_idle();
    for (int s = 0; s < 4; s++) begin
      if (to_send[s].size() != 0 || replay_q[s].size() != 0 || sent_hist[s].size() != 0) return 0;
      if (cur[s] != null || pend_fail[s] != null || replay_req[s]) return 0;
    end
    return 1;
  endfunction

  function automatic int owed_count();
    int count;
    count = 0;
    foreach (cm_exp[seq]) if (cm_exp[seq].got != 8'((1 << cm_exp[seq].n) - 1) && !cm_exp[seq].optional) count++;
    foreach (io_exp[seq]) if (io_exp[seq].got != 8'((1 << io_exp[seq].n) - 1) && !io_exp[seq].optional) count++;
    return count;
  endfunction

  // Drain everything with every ready high, then check the books
  task automatic quiesce_b(input int limit);
    int saved [4];
    int saved_io;
    int waited;
    for (int c = 0; c < 4; c++) saved[c] = ready_pct[c];
    saved_io = io_ready_pct;
    for (int c = 0; c < 4; c++) ready_pct[c] = 100;
    io_ready_pct = 100;
    for (int s = 0; s < 4; s++) begin
      hold[s]    = 0;
      gap_pct[s] = 0;
    end
    waited = 0;
    while (!link_idle() || owed_count() != 0 || cyc - last_activity < 48 || !credits_full()) begin
      tick(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no quiescence after %0d clocks: link idle %0d, owed flits %0d, credits full %0d",
                       limit, link_idle(), owed_count(), credits_full()));
        break;
      end
    end
    for (int s = 0; s < 4; s++) begin
      cm_retire(s, 1);
      io_retire(s, 1);
      if (!present(s) || !crd_ok[s]) continue;
      for (int cls = 0; cls < 2; cls++) begin
        if (credit[s][cls] != allot(s, cls))
          fail($sformatf("subport %0d ends with %0d %s credits, allotment %0d", s, credit[s][cls],
                         cls == CM ? "cm" : "io", allot(s, cls)));
      end
    end
    for (int c = 0; c < 4; c++) ready_pct[c] = saved[c];
    io_ready_pct = saved_io;
  endtask

  function automatic bit credits_full();
    for (int s = 0; s < 4; s++) begin
      if (!present(s) || !crd_ok[s]) continue;
      if (credit[s][CM] != cur_set.cm_allot[s] || credit[s][IO] != cur_set.io_allot[s]) return 0;
    end
    return 1;
  endfunction

  function automatic void push(input int s, input kind_t kind, input int count);
    for (int i = 0; i < count; i++) to_send[s].push_back(new_flit(s, kind));
  endfunction

  function automatic void push_mix(input int s, input int count, input int io_pct);
    for (int i = 0; i < count; i++) begin
      if (($urandom % 100) < io_pct) push(s, KIND_IO, 1);
      else push(s, random_cm(), 1);
    end
  endfunction

  function automatic void push_config(input int s, input setting_t setting);
    for (int k = 0; k < 4; k++) begin
      if (setting.cm_allot[k] > 255 || setting.io_allot[k] > 255)
        fail("bench: configuration message cannot carry an allotment above 255");
    end
    if (!present(s)) fail($sformatf("bench: configuration message queued on subport %0d, absent from the setting", s));
    seq_next++;
    to_send[s].push_back(make_config(s, cur_set.wide[s], seq_next, setting));
  endfunction

  task automatic wait_link_idle_b(input int limit);
    int waited;
    waited = 0;
    while (!link_idle()) begin
      tick(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("link models still busy after %0d clocks", limit));
        return;
      end
    end
  endtask

  // Send a setting, take the affected subports down and bring the new ones up
  task automatic apply_setting_b(input setting_t next, input int via);
    bit affected [4];
    bit any;
    if (!setting_legal(next)) fail("bench: the setting to apply breaks a check of the configuration message");
    next = held_setting(next);
    wait_link_idle_b(4000);
    push_config(via, next);
    wait_link_idle_b(400);
    for (int i = 0; i < 24; i++) begin
      tick(1);
      if (log_dump) $display("bench: busy %b crc %b", busy, crc_err);
    end
    any = 0;
    for (int s = 0; s < 4; s++) begin
      affected[s] = sub_affected(cur_set, next, s);
      any |= affected[s];
      if (present(s) && up_pin[s] && busy[s] !== affected[s])
        fail($sformatf("lnk_busy_o[%0d] is %b (all %b, bifurcation %0d to %0d) with a pending setting that %s it", s, busy[s], busy,
                       cur_set.bif, next.bif,
                       affected[s] ? "affects" : "does not affect"));
    end
    for (int s = 0; s < 4; s++) if (affected[s] && up_pin[s]) link_down(s);
    for (int s = 0; s < 4; s++) if (affected[s] || sub_width(next.bif, s) != 0) wait_busy_b(s, 0, 4000, "setting");
    tick(4);
    cur_set    = next;
    pend_valid = 0;
    for (int s = 0; s < 4; s++) begin
      if (affected[s]) begin
        cm_epoch[s]++;
        io_epoch[s]++;
      end
    end
    all_up_b();
    all_credits_b();
  endtask

  function automatic setting_t full_setting(input logic [1:0] bif, input logic [3:0] wide);
    setting_t setting;
    int       count;
    int       n;
    // Only x16 and 2x8 are built (two framing engines), so the wider tests
    // run their mode changes between those two
    if (bif > BIF_2X8) begin
      bif = BIF_2X8;
    end
    setting.bif  = bif;
    setting.wide = wide;
    count = 0;
    for (int s = 0; s < 4; s++) if (sub_width(bif, s) != 0) count++;
    for (int s = 0; s < 4; s++) begin
      n = wide[s] ? 8 : 2;
      if (sub_width(bif, s) == 0) begin
        setting.part[s]     = 0;
        setting.cm_allot[s] = 0;
        setting.io_allot[s] = 0;
        setting.wide[s]     = 1'b0;
      end else begin
        setting.part[s]     = (bif == BIF_X8X4) ? ((s == 0) ? 4 : 2) : 8 / count;
        setting.cm_allot[s] = 128 * sub_width(bif, s) / n;
        if (setting.cm_allot[s] > 255) setting.cm_allot[s] = 255;
        setting.io_allot[s] = (bif == BIF_X8X4) ? ((s == 0) ? 16 : 8) / n : 32 / count / n;
      end
    end
    return setting;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void core_reset_on();
    core_on        = cyc + 1;
    core_held      = 1;
    rst_core_n     = 1'b0;
    fab_ignore_to  = cyc + 3;
    fab_quiet_from = cyc + 3;
    fab_quiet_to   = 64'h3FFF_FFFF_FFFF;
    for (int s = 0; s < 4; s++) begin
      int keep [$];
      foreach (cm_order[s][i]) begin
        int seq;
        seq = cm_order[s][i];
        if (!cm_exp.exists(seq)) continue;
        if (cm_exp[seq].last_edge >= core_on - 8 && cm_exp[seq].got == 0) begin
          cm_exp[seq].optional = 1;
          cm_exp[seq].epoch    = cm_epoch[s] + 1;
          keep.push_back(seq);
        end else begin
          cm_exp.delete(seq);
        end
      end
      cm_order[s] = keep;
      open_close_all(s, CM, 0);
      cm_epoch[s]++;
    end
  endfunction

  function automatic void core_reset_off();
    rst_core_n   = 1'b1;
    core_off     = cyc;
    core_held    = 0;
    fab_quiet_to = cyc + 4;
  endfunction

  function automatic void io_reset_on();
    io_on         = cyc + 1;
    io_held       = 1;
    rst_io_n      = 1'b0;
    io_ignore_to  = cyc + 5;
    io_quiet_from = cyc + 6;
    io_quiet_to   = 64'h3FFF_FFFF_FFFF;
    io_in_flit    = 0;
    io_served_clear();
    for (int s = 0; s < 4; s++) begin
      int keep [$];
      foreach (io_order[s][i]) begin
        int seq;
        seq = io_order[s][i];
        if (!io_exp.exists(seq)) continue;
        if (io_exp[seq].last_edge >= io_on - 8 && io_exp[seq].got == 0) begin
          io_exp[seq].optional = 1;
          io_exp[seq].epoch    = io_epoch[s] + 1;
          keep.push_back(seq);
        end else begin
          io_exp.delete(seq);
        end
      end
      io_order[s] = keep;
      open_close_all(s, IO, 0);
      io_epoch[s]++;
    end
  endfunction

  function automatic void io_reset_off();
    rst_io_n    = 1'b1;
    io_off      = cyc;
    io_held     = 0;
    io_quiet_to = cyc + 8;
  endfunction

  // Master reset kills everything and restores the default setting
  function automatic void lnk_reset_on();
    rst_lnk_n = 1'b0;
    lnk_held  = 1;
    fab_ignore_to  = cyc + 3;
    fab_quiet_from = cyc + 3;
    fab_quiet_to   = 64'h3FFF_FFFF_FFFF;
    io_ignore_to   = cyc + 5;
    io_quiet_from  = cyc + 6;
    io_quiet_to    = 64'h3FFF_FFFF_FFFF;
    io_in_flit     = 0;
    io_served_clear();
    for (int s = 0; s < 4; s++) begin
      link_ok[s]    = 0;
      crd_ok[s]     = 0;
      crd_grace[s]  = cyc + 4;
      cur[s]        = null;
      replay_q[s]   = {};
      sent_hist[s]  = {};
      replay_req[s] = 0;
      window[s]     = 0;
      pend_fail[s]  = null;
      fail_maybe[s] = 0;
      credit[s][CM] = 0;
      credit[s][IO] = 0;
      to_send[s]    = {};
      cm_order[s]   = {};
      io_order[s]   = {};
      open_close_all(s, CM, 0);
      open_close_all(s, IO, 0);
      cm_epoch[s]++;
      io_epoch[s]++;
    end
    cm_exp.delete();
    io_exp.delete();
    watch_flit.delete();
    watch_entry.delete();
  endfunction

  function automatic void lnk_reset_off();
    rst_lnk_n    = 1'b1;
    lnk_held     = 0;
    fab_quiet_to = cyc + 4;
    io_quiet_to  = cyc + 8;
    cur_set      = default_setting();
    pend_valid   = 0;
  endfunction

  // Master reset of the given length, then every present subport trained
  task automatic master_reset_b(input int length);
    for (int s = 0; s < 4; s++) up_pin[s] = 0;
    lnk_reset_on();
    tick(length);
    lnk_reset_off();
    tick(8);
    all_up_b();
    all_credits_b();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Stream helpers
  // --------------------------------------------------------------------------

  function automatic flit_c corrupt_flit(input int s, input kind_t kind, input int position, input int times);
    flit_c f;
    f = new_flit(s, kind);
    f.corrupt_pos.push_back(position);
    f.corrupt_left = times;
    return f;
  endfunction

  function automatic void random_traffic(input int count, input int io_pct, input int error_pct, input int gap);
    for (int s = 0; s < 4; s++) begin
      if (!present(s)) continue;
      gap_pct[s] = gap;
      for (int i = 0; i < count; i++) begin
        flit_c f;
        f = new_flit(s, (($urandom % 100) < io_pct) ? KIND_IO : random_cm());
        if (($urandom % 100) < error_pct) begin
          f.corrupt_pos.push_back($urandom % (f.wide ? 250 : 68));
          f.corrupt_left = 1 + ($urandom % 2);
        end
        if (($urandom % 50) == 0) f = new_flit(s, ($urandom % 2) ? KIND_NULL : KIND_UNKNOWN);
        to_send[s].push_back(f);
      end
    end
  endfunction

  function automatic void random_readies(input int low);
    for (int c = 0; c < 4; c++) ready_pct[c] = low + ($urandom % (101 - low));
    io_ready_pct = low + ($urandom % (101 - low));
  endfunction

  function automatic setting_t custom_setting(input logic [1:0] bif, input logic [3:0] wide);
    return full_setting(bif, wide);
  endfunction

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    logic [1:0] bifs [4];
    int         worst;
    int         count;
    bifs  = '{BIF_X16, BIF_2X8, BIF_X8X4, BIF_4X4};
    worst = 100;
    count = 2;
    void'($value$plusargs("bifurcations=%d", count));
    for (int b = 0; b < count; b++) begin
      for (int w = 0; w < 2; w++) begin
        int pct;
        apply_setting(full_setting(bifs[b], w ? 4'b1111 : 4'b0000), 0);

        // Line rate of cache and mem
        for (int s = 0; s < 4; s++) begin
          if (!present(s)) continue;
          null_fill[s] = 1;
          push(s, KIND_CACHE, 0);
          for (int i = 0; i < 560 * 16 * sub_width(cur_set.bif, s) / (w ? 256 : 68); i++) push(s, random_cm(), 1);
        end
        tick(80);
        measure_bytes  = 0;
        measure_cycles = 0;
        measure_on     = 1;
        tick(400);
        measure_on = 0;
        pct = int'(measure_bytes * 100 / (measure_cycles * 64));
        $display("bench: bifurcation %0d flit %0d bytes: cache+mem %0d%% of line rate", bifs[b], w ? 256 : 68, pct);
        if (pct < worst) worst = pct;
        wait_link_idle(4000);
        for (int s = 0; s < 4; s++) null_fill[s] = 0;

        // Mixed traffic at line rate
        for (int s = 0; s < 4; s++) if (present(s)) push_mix(s, 40, 30);
        quiesce(4000);

        // Lone flits for the latency figures
        for (int s = 0; s < 4; s++) begin
          flit_c f;
          if (!present(s)) continue;
          f = new_flit(s, random_cm());
          f.lone = 1;
          to_send[s].push_back(f);
          quiesce(2000);
          f = new_flit(s, KIND_IO);
          f.lone = 1;
          to_send[s].push_back(f);
          quiesce(2000);
        end
        foreach (watch_flit[key]) begin
          $display($sformatf("lone flit %0d (%s, subport %0d) entry %0d: macro word %h never written",
                         watch_flit[key].seq, watch_flit[key].kind.name(), watch_flit[key].sub, watch_entry[key], key));
        end
        if (watch_flit.size() != 0) fail("lone-flit entries never written to a macro");
        watch_flit.delete();
        watch_entry.delete();
      end
    end
    if (lone_io_wide_lat == 0) fail("no write of the lone 256-byte io flit at x16 was seen");
    $display("FIGURE cm_rate_pct %0d", worst);
    $display("FIGURE write_latency_lnk %0d", write_lat_max);
    $display("FIGURE fabric_latency_core %0d", fabric_lat_max);
  endtask

  // --------------------------------------------------------------------------
  // crc
  // --------------------------------------------------------------------------

  function automatic void crc_positions(input int s, input int positions [$]);
    foreach (positions[i]) begin
      push_mix(s, 3, 20);
      to_send[s].push_back(corrupt_flit(s, (i % 3 == 2) ? KIND_IO : random_cm(), positions[i], 1));
      push_mix(s, 4, 20);
    end
  endfunction

  task automatic test_crc();
    int       short_positions [$];
    int       long_positions [$];
    setting_t next;
    short_positions = '{0, 1, 2, 17, 33, 34, 35, 50, 65, 66, 67};
    long_positions  = '{0, 1, 2, 40, 97, 161, 225, 226, 241, 242, 249, 250, 255};

    // Every position, x16 short flits
    crc_positions(0, short_positions);
    quiesce(6000);

    // Failure inside the discard window, on the replay itself, on io flits
    push_mix(0, 2, 0);
    to_send[0].push_back(corrupt_flit(0, KIND_CACHE, 20, 1));
    to_send[0].push_back(corrupt_flit(0, KIND_MEM, 40, 1));
    to_send[0].push_back(corrupt_flit(0, KIND_IO, 3, 1));
    push_mix(0, 3, 30);
    to_send[0].push_back(corrupt_flit(0, KIND_MEM, 5, 2));
    push_mix(0, 3, 30);
    to_send[0].push_back(corrupt_flit(0, KIND_IO, 30, 1));
    to_send[0].push_back(corrupt_flit(0, KIND_IO, 60, 2));
    push(0, KIND_IO, 3);
    quiesce(4000);

    // Replay mark outside a window is ignored
    force_mark[0] = 1;
    push_mix(0, 6, 30);
    quiesce(2000);

    // A failed configuration flit is not captured
    next = default_setting();
    next.io_allot[0] = 8;
    begin
      flit_c f;
      seq_next++;
      f = make_config(0, cur_set.wide[0], seq_next, next);
      f.corrupt_pos.push_back(25);
      f.corrupt_left = 1;
      to_send[0].push_back(f);
      while (cur[0] != f) tick(1);
    end
    hold[0] = 1;
    begin
      int waited;
      waited = 0;
      while (!replay_req[0] && waited < 400) begin
        tick(1);
        waited++;
      end
    end
    tick(2);
    if (busy[0] !== 1'b0) fail("lnk_busy_o[0] high after a configuration flit whose CRC failed");
    link_down(0);
    hold[0] = 0;
    link_up(0);
    wait_credits(0, 600);
    if (pend_valid) fail("bench: failed configuration flit was captured");
    push_mix(0, 10, 30);
    quiesce(2000);

    // Long flits at x16 with gaps
    apply_setting(full_setting(BIF_X16, 4'b0001), 0);
    gap_pct[0] = 20;
    crc_positions(0, long_positions);
    quiesce(8000);

    // Mixed modes in 4x4, failures on several subports at once
    apply_setting(full_setting(BIF_4X4, 4'b0101), 0);
    for (int s = 0; s < 4; s++) if (present(s)) crc_positions(s, cur_set.wide[s] ? long_positions : short_positions);
    quiesce(12000);

    // x8+2x4
    apply_setting(full_setting(BIF_X8X4, 4'b1000), 2);
    for (int s = 0; s < 4; s++) if (present(s)) crc_positions(s, cur_set.wide[s] ? long_positions[0:6] : short_positions);
    quiesce(8000);
  endtask

  // --------------------------------------------------------------------------
  // replay
  // --------------------------------------------------------------------------

  task automatic test_replay();
    setting_t settings [4];
    settings[0] = full_setting(BIF_2X8, 4'b0000);
    settings[1] = full_setting(BIF_X8X4, 4'b1001);
    settings[2] = full_setting(BIF_4X4, 4'b1111);
    settings[3] = full_setting(BIF_X16, 4'b0001);
    foreach (settings[k]) begin
      apply_setting(settings[k], 0);
      random_readies(60);
      random_traffic(cur_set.wide[0] ? 40 : 120, 25, 8, 10);
      for (int s = 0; s < 4; s++) if (($urandom % 3) == 0) force_mark[s] = 1;
      quiesce(12000);
    end
  endtask

  // --------------------------------------------------------------------------
  // linkdown
  // --------------------------------------------------------------------------

  task automatic test_linkdown();
    setting_t next;
    int       waited;

    // x16 with 68-byte flits, down after an odd count of flits has left, so
    // the next flit must start on channel 2
    apply_setting(full_setting(BIF_X16, 4'b0000), 0);
    push(0, KIND_MEM, 3);
    quiesce(4000);
    link_down(0);
    tick(8);
    link_up(0);
    wait_credits(0, 600);
    push(0, KIND_CACHE, 4);
    quiesce(4000);

    // io burst that backs up the staging FIFO, then a failed io flit whose
    // rewind must drop only its own staged entries
    push(0, KIND_IO, 12);
    to_send[0].push_back(corrupt_flit(0, KIND_IO, 30, 1));
    push(0, KIND_IO, 2);
    quiesce(4000);

    // Down again at x16, with committed flits held back by low readies and
    // discarded
    for (int c = 0; c < 4; c++) ready_pct[c] = 0;
    push(0, KIND_MEM, 15);
    waited = 0;
    while ((to_send[0].size() != 0 || cur[0] != null) && waited < 2000) begin
      tick(1);
      waited++;
    end
    tick(40);
    link_down(0);
    tick(20);
    for (int c = 0; c < 4; c++) ready_pct[c] = 100;
    link_up(0);
    wait_credits(0, 600);
    push(0, KIND_CACHE, 5);
    quiesce(4000);

    // Each subport of 2x8 mid-flit, the other one streaming
    apply_setting(full_setting(BIF_2X8, 4'b0010), 0);
    for (int k = 0; k < 2; k++) begin
      int s;
      s = k * 2;
      random_traffic(60, 25, 0, 0);
      tick(30 + $urandom % 20);
      while (cur[s] == null || cur_pos[s] < 8) tick(1);
      link_down(s);
      junk[s] = 1;
      tick(20);
      junk[s] = 0;
      link_up(s);
      wait_credits(s, 600);
      quiesce(6000);
    end

    // Down inside a discard window, before and after the error pulse
    for (int k = 0; k < 2; k++) begin
      push_mix(2, 3, 20);
      to_send[2].push_back(corrupt_flit(2, KIND_MEM, 10, 1));
      push_mix(2, 10, 20);
      waited = 0;
      while (!(k == 0 ? window[2] && pend_fail[2] != null : replay_req[2] || replay_q[2].size() != 0) && waited < 400) begin
        tick(1);
        if (log_dump) $display("bench: k %0d window %0d fail %0d req %0d cur %0d queued %0d err %b", k, window[2], pend_fail[2] != null, replay_req[2], cur[2] != null, to_send[2].size(), crc_err);
        waited++;
      end
      if (waited >= 400) fail($sformatf("bench: discard window never opened (up %0d ok %0d queued %0d credits %0d/%0d busy %b)",
                                        up_pin[2], link_ok[2], to_send[2].size(), credit[2][CM], credit[2][IO], busy));
      link_down(2);
      tick(12);
      link_up(2);
      wait_credits(2, 600);
      push_mix(2, 20, 20);
      quiesce(6000);
    end

    // Bank full, ready low and a setting pending
    for (int c = 0; c < 2; c++) ready_pct[c] = 0;
    push(0, KIND_MEM, cur_set.cm_allot[0]);
    push_mix(2, 20, 20);
    waited = 0;
    while (credit[0][CM] != 0 && waited < 2000) begin
      tick(1);
      waited++;
    end
    tick(40);
    ready_pct[1] = 100;
    tick(6);
    ready_pct[1] = 0;
    tick(20);
    next = cur_set;
    next.cm_allot[0] = 40;
    push_config(2, next);
    tick(60);
    if (busy[0] !== 1'b1) fail("lnk_busy_o[0] low with a pending setting that affects subport 0");
    if (busy[2] !== 1'b0) fail("lnk_busy_o[2] high with a pending setting that does not affect subport 2");
    link_down(0);
    junk[0] = 1;
    for (int i = 0; i < 200; i++) begin
      tick(1);
      if (busy[0] !== 1'b1) begin
        fail("lnk_busy_o[0] fell while its drain waits on a low ready and a setting is pending");
        break;
      end
    end
    junk[0] = 0;
    for (int c = 0; c < 2; c++) ready_pct[c] = 100;
    wait_busy(0, 0, 3000, "drain and setting");
    tick(2);
    cur_set = next;
    cm_epoch[0]++;
    link_up(0);
    wait_credits(0, 600);
    push_mix(0, 60, 20);
    quiesce(6000);

    // io channel stalled in a started flit at a link down, io entries staged
    io_ready_pct = 0;
    push(2, KIND_IO, 2);
    waited = 0;
    while (!(io_valid === 1'b1 && io_subport == 2'd2) && waited < 400) begin
      tick(1);
      waited++;
    end
    if (waited >= 400) fail("bench: no io flit of subport 2 offered");
    push(0, KIND_IO, 6);
    push(2, KIND_IO, 6);
    tick(10);
    link_down(2);
    tick(2);
    for (int i = 0; i < 100; i++) begin
      tick(1);
      if (busy[2] !== 1'b1) begin
        fail("lnk_busy_o[2] low while the io channel is stalled in a started flit");
        break;
      end
    end
    io_ready_pct = 100;
    wait_busy(2, 0, 3000, "io drain");
    link_up(2);
    wait_credits(2, 600);
    quiesce(6000);

    // 4x4, each subport down in turn mid-flit while the others stream
    apply_setting(full_setting(BIF_4X4, 4'b1010), 0);
    for (int s = 0; s < 4; s++) begin
      random_traffic(30, 25, 3, 5);
      random_readies(50);
      tick(40 + $urandom % 40);
      link_down(s);
      tick(10);
      link_up(s);
      wait_credits(s, 600);
    end
    quiesce(12000);
  endtask

  // --------------------------------------------------------------------------
  // config
  // --------------------------------------------------------------------------

  task automatic config_check_b(input setting_t next, input int via, input bit legal);
    bit expect_busy [4];
    if (setting_legal(next) != legal)
      fail($sformatf("bench: configuration message taken as %s but the checks find it %s", legal ? "legal" : "illegal",
                     legal ? "illegal" : "legal"));
    push_config(via, next);
    wait_link_idle_b(2000);
    tick(30);
    for (int s = 0; s < 4; s++) begin
      expect_busy[s] = legal && sub_affected(cur_set, next, s);
      if (present(s) && up_pin[s] && busy[s] !== expect_busy[s])
        fail($sformatf("lnk_busy_o[%0d] is %b after a %s configuration message", s, busy[s], legal ? "legal" : "illegal"));
    end
  endtask

  task automatic test_config();
    setting_t next;
    setting_t base;
    setting_t other;
    flit_c    lower;
    flit_c    upper;
    int       start;

    // Every bifurcation, on several subports
    apply_setting(full_setting(BIF_4X4, 4'b0000), 0);
    random_traffic(20, 30, 0, 0);
    quiesce(4000);
    apply_setting(full_setting(BIF_2X8, 4'b0101), 3 - 3);
    random_traffic(20, 30, 0, 0);
    quiesce(4000);
    apply_setting(full_setting(BIF_X8X4, 4'b0100), 2);
    random_traffic(20, 30, 0, 0);
    quiesce(4000);

    // Smaller allotments and uneven partitions
    next = full_setting(BIF_X8X4, 4'b0000);
    next.part     = '{3, 0, 1, 4};
    next.cm_allot = '{20, 0, 5, 64};
    next.io_allot = '{6, 0, 4, 3};
    apply_setting(next, 2);
    random_traffic(40, 40, 0, 0);
    quiesce(4000);

    // Illegal settings are ignored
    base = cur_set;
    next = base; next.cm_allot[2] = 129;                  config_check(next, 0, 0);
    next = base; next.io_allot[2] = 5;                    config_check(next, 0, 0);
    next = base; next.part[2] = 6;                        config_check(next, 0, 0);
    next = base; next.io_allot[0] = 9; next.part[0] = 2;  config_check(next, 0, 0);
    next = base; next.io_allot[2] = 11; next.part[2] = 5; config_check(next, 0, 0);
    next = base; next.io_allot[2] = 0; next.part[2] = 0;  config_check(next, 2, 0);
    next = base; next.bif = BIF_X8X4;                     config_check(next, 2, 0);
    next = base; next.part[1] = 1; next.cm_allot[3] = 65; config_check(next, 0, 1);
    next = base;                                          config_check(next, 2, 1);
    link_down(2);
    link_up(2);
    wait_credits(2, 600);
    random_traffic(20, 40, 0, 0);
    quiesce(4000);

    // A later message replaces the pending one
    next = base;
    next.cm_allot[2] = 9;
    config_check(next, 0, 1);
    config_check(base, 0, 1);

    // More messages than the io allotment, without a link down
    apply_setting(full_setting(BIF_X16, 4'b0000), 0);
    next = cur_set;
    next.cm_allot[0] = 100;
    next.io_allot[0] = 12;
    start = int'(cyc);
    for (int i = 0; i < 3 * cur_set.io_allot[0]; i++) push_config(0, (i % 2) ? cur_set : next);
    push_config(0, next);
    wait_link_idle(2000);
    if (int'(cyc) - start > 3 * cur_set.io_allot[0] * 2 + 120)
      fail($sformatf("%0d configuration messages took %0d clocks", 3 * cur_set.io_allot[0] + 1, int'(cyc) - start));
    tick(30);
    if (busy[0] !== 1'b1) fail("lnk_busy_o[0] low after the last of many configuration messages");
    link_down(0);
    wait_busy(0, 0, 3000, "setting");
    tick(2);
    cur_set = next;
    cm_epoch[0]++;
    link_up(0);
    wait_credits(0, 600);
    random_traffic(60, 30, 0, 0);
    quiesce(4000);

    // Same in 2x8 long flits on subport 2, one io credit each
    next = full_setting(BIF_2X8, 4'b0101);
    next.io_allot = '{1, 0, 1, 0};
    apply_setting(next, 0);
    next = cur_set;
    next.cm_allot[0] = 7;
    for (int i = 0; i < 5; i++) push_config(2, (i % 2) ? cur_set : next);
    wait_link_idle(2000);
    tick(40);
    if (busy[0] !== 1'b1) fail("lnk_busy_o[0] low after configuration messages on subport 2");
    if (busy[2] !== 1'b0) fail("lnk_busy_o[2] high after configuration messages that do not affect it");
    apply_setting(next, 2);
    random_traffic(15, 30, 0, 0);
    quiesce(6000);

    // Two messages captured in one clock, the lower subport wins
    base = cur_set;
    next = base;
    next.cm_allot[0] = base.cm_allot[0] - 2;
    other = base;
    other.cm_allot[2] = base.cm_allot[2] - 1;
    gap_pct[0] = 0;
    gap_pct[2] = 0;
    hold[0]    = 1;
    hold[2]    = 1;
    push_config(0, next);
    lower = to_send[0][$];
    push_config(2, other);
    upper = to_send[2][$];
    while (cur[0] != null || cur[2] != null) tick(1);
    tick(2);
    hold[0] = 0;
    hold[2] = 0;
    wait_link_idle(2000);
    tick(30);
    if (lower.last_edge != upper.last_edge) fail("bench: the two configuration messages did not end in one clock");
    if (busy[0] !== 1'b1 || busy[2] !== 1'b0)
      fail($sformatf("lnk_busy_o is %b after two configuration messages in one clock, so subport 0 did not win", busy));
    link_down(0);
    wait_busy(0, 0, 3000, "setting");
    tick(2);
    cur_set = next;
    cm_epoch[0]++;
    link_up(0);
    wait_credits(0, 600);
    random_traffic(10, 30, 0, 0);
    quiesce(6000);
  endtask

  // --------------------------------------------------------------------------
  // backpressure
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    setting_t next;

    // Unequal readies on ganged channels
    apply_setting(full_setting(BIF_X16, 4'b0000), 0);
    ready_pct    = '{100, 35, 70, 10};
    io_ready_pct = 25;
    random_traffic(300, 30, 0, 0);
    tick(500);
    ready_pct = '{0, 100, 100, 100};
    tick(300);
    ready_pct = '{60, 0, 20, 90};
    quiesce(12000);

    // Exhausted credits, NULL fill on one subport and idles on the other
    next = full_setting(BIF_2X8, 4'b0100);
    next.cm_allot = '{6, 0, 3, 0};
    next.io_allot = '{2, 0, 1, 0};
    apply_setting(next, 0);
    null_fill[0] = 1;
    ready_pct    = '{50, 15, 100, 5};
    io_ready_pct = 10;
    random_traffic(120, 30, 0, 5);
    quiesce(15000);
    null_fill[0] = 0;

    // 4x4 mixed modes, io held low for a while
    apply_setting(full_setting(BIF_4X4, 4'b0110), 0);
    io_ready_pct = 0;
    ready_pct    = '{80, 20, 50, 100};
    random_traffic(60, 40, 0, 10);
    tick(600);
    io_ready_pct = 40;
    quiesce(12000);

    // io bursts on both subports keep the staging FIFO backed up
    next = full_setting(BIF_2X8, 4'b0000);
    next.part     = '{4, 0, 4, 0};
    next.io_allot = '{8, 0, 8, 0};
    apply_setting(next, 0);
    ready_pct    = '{100, 100, 100, 100};
    io_ready_pct = 100;
    random_traffic(80, 100, 4, 0);
    quiesce(12000);
    next          = full_setting(BIF_2X8, 4'b0101);
    next.part     = '{4, 0, 4, 0};
    next.io_allot = '{2, 0, 2, 0};
    apply_setting(next, 0);
    io_ready_pct = 60;
    random_traffic(30, 100, 4, 0);
    quiesce(12000);
  endtask

  // --------------------------------------------------------------------------
  // pidswap
  // --------------------------------------------------------------------------

  task automatic fill_cm(input int s);
    int waited;
    for (int c = s; c < s + sub_width(cur_set.bif, s); c++) ready_pct[c] = 0;
    push(s, KIND_CACHE, cur_set.cm_allot[s]);
    waited = 0;
    while ((credit[s][CM] != 0 || to_send[s].size() != 0 || cur[s] != null) && waited < 3000) begin
      tick(1);
      waited++;
    end
    tick(40);
  endtask

  task automatic fill_io(input int s);
    int waited;
    io_ready_pct = 0;
    push(s, KIND_IO, cur_set.io_allot[s]);
    waited = 0;
    while ((credit[s][IO] != 0 || to_send[s].size() != 0 || cur[s] != null) && waited < 3000) begin
      tick(1);
      waited++;
    end
    tick(60);
  endtask

  task automatic swap_case(input int s, input kind_t kind, input logic [15:0] pid, input bit cm_full);
    flit_c f;
    if (cm_full) fill_cm(s);
    else fill_io(s);
    f = new_flit(s, kind);
    f.pid_swap     = pid;
    f.corrupt_left = 1;
    to_send[s].push_back(f);
    push(s, kind, 2);
    tick(200);
    quiesce(8000);
  endtask

  task automatic test_pidswap();
    setting_t next;

    // Default setting: the whole flit buffer is the cm allotment
    swap_case(0, KIND_IO, PID_MEM, 1);
    swap_case(0, KIND_IO, PID_CACHE, 1);
    next = cur_set;
    next.part[0]     = 4;
    next.cm_allot[0] = 255;
    apply_setting(next, 0);
    swap_case(0, KIND_MEM, PID_IO, 0);

    // 2x8 long flits, one-unit partitions
    next = full_setting(BIF_2X8, 4'b0101);
    next.part     = '{1, 0, 1, 0};
    next.io_allot = '{1, 0, 1, 0};
    apply_setting(next, 0);
    swap_case(2, KIND_IO, PID_MEM, 1);
    swap_case(0, KIND_CACHE, PID_IO, 0);
    swap_case(2, KIND_MEM, PID_IO, 0);
  endtask

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------

  function automatic void stream_with_errors(input int count, input int error_pct);
    random_traffic(count, 30, error_pct, 0);
  endfunction

  task automatic test_resets();
    setting_t settings [2];
    setting_t next;
    int       waited;
    settings[0] = full_setting(BIF_2X8, 4'b0000);
    settings[1] = full_setting(BIF_4X4, 4'b0101);
    foreach (settings[k]) begin
      apply_setting(settings[k], 0);

      // Core reset with CRC failures inside it
      stream_with_errors(80, 0);
      tick(60);
      core_reset_on();
      for (int s = 0; s < 4; s++) if (present(s)) begin
        to_send[s].push_front(corrupt_flit(s, random_cm(), 12, 1));
        to_send[s].push_back(corrupt_flit(s, KIND_IO, 30, 1));
      end
      tick(24);
      core_reset_off();
      quiesce(8000);

      // io reset with io failures inside it
      stream_with_errors(80, 0);
      tick(60);
      io_reset_on();
      for (int s = 0; s < 4; s++) if (present(s)) begin
        to_send[s].push_front(corrupt_flit(s, KIND_IO, 8, 1));
        to_send[s].push_back(corrupt_flit(s, KIND_MEM, 50, 1));
      end
      tick(40);
      io_reset_off();
      quiesce(8000);

      // Master reset mid-traffic, fabric and io ready in its last cycle
      stream_with_errors(80, 3);
      random_readies(40);
      tick(70);
      master_reset(36);
      random_traffic(40, 30, 0, 0);
      quiesce(8000);
    end

    // io reset with the largest io allotment committed on subport 2. More
    // flits are queued than credits come back, so the partner holds none at
    // the reset and every credit must come from the reset itself.
    next = full_setting(BIF_2X8, 4'b0000);
    next.part     = '{4, 0, 4, 0};
    next.io_allot = '{0, 0, 16, 0};
    apply_setting(next, 0);
    io_ready_pct = 0;
    push(2, KIND_IO, cur_set.io_allot[2] + 4);
    waited = 0;
    while ((credit[2][IO] != 0 || cur[2] != null) && waited < 3000) begin
      tick(1);
      waited++;
    end
    tick(60);
    if (to_send[2].size() == 0) fail("bench: subport 2 still holds io credits with its io channel stalled");
    io_reset_on();
    tick(32);
    io_reset_off();
    quiesce(8000);
    io_ready_pct = 100;
  endtask

  // --------------------------------------------------------------------------
  // resetmin
  // --------------------------------------------------------------------------

  task automatic test_resetmin();
    apply_setting(full_setting(BIF_X8X4, 4'b0010), 0);

    // Minimum lengths alone and together from a random state
    for (int k = 0; k < 6; k++) begin
      int choice;
      random_readies(30);
      random_traffic(30 + $urandom % 40, 30, 5, 10);
      tick(50 + $urandom % 150);
      choice = k;
      case (choice)
        0: begin core_reset_on(); tick(16); core_reset_off(); end
        1: begin io_reset_on(); tick(32); io_reset_off(); end
        2: begin core_reset_on(); io_reset_on(); tick(16); core_reset_off(); tick(16); io_reset_off(); end
        3: begin io_reset_on(); tick(3); core_reset_on(); tick(16); core_reset_off(); tick(13); io_reset_off(); end
        4: begin
          for (int s = 0; s < 4; s++) up_pin[s] = 0;
          core_reset_on();
          io_reset_on();
          lnk_reset_on();
          tick(16);
          core_reset_off();
          tick(16);
          io_reset_off();
          lnk_reset_off();
          tick(8);
          all_up();
          all_credits();
          apply_setting(full_setting(BIF_X8X4, 4'b0010), 0);
        end
        default: begin
          master_reset(32);
          apply_setting(full_setting(BIF_X8X4, 4'b0010), 0);
        end
      endcase
      quiesce(10000);
    end

    // Core reset in each cycle of a flit's crossing
    for (int offset = 0; offset < 14; offset++) begin
      flit_c f;
      f = new_flit(0, random_cm());
      to_send[0].push_back(f);
      wait_link_idle(200);
      tick(offset);
      core_reset_on();
      tick(16);
      core_reset_off();
      push(0, KIND_MEM, 2);
      quiesce(3000);
    end

    // io reset in each cycle of an io flit's crossing
    for (int offset = 0; offset < 20; offset++) begin
      flit_c f;
      f = new_flit(2, KIND_IO);
      to_send[2].push_back(f);
      wait_link_idle(200);
      tick(offset);
      io_reset_on();
      tick(32);
      io_reset_off();
      push(2, KIND_IO, 2);
      quiesce(3000);
    end

    // Master reset in each cycle of a crossing, default setting
    for (int offset = 0; offset < 8; offset++) begin
      push(0, KIND_IO, 1);
      push(0, random_cm(), 1);
      wait_link_idle(200);
      tick(offset);
      master_reset(32);
      push(0, KIND_MEM, 1);
      quiesce(3000);
    end
  endtask

  // --------------------------------------------------------------------------
  // masterup
  // --------------------------------------------------------------------------

  task automatic test_masterup();
    apply_setting(full_setting(BIF_4X4, 4'b0000), 0);
    random_traffic(40, 30, 0, 0);
    tick(80);

    // Master reset with every lnk_up_i held high
    lnk_reset_on();
    tick(32);
    lnk_reset_off();
    for (int s = 0; s < 4; s++) junk[s] = 1;
    tick(400);
    for (int s = 0; s < 4; s++) begin
      junk[s] = 0;
      if (busy[s] === 1'bx) fail("lnk_busy_o unknown after master reset");
    end

    // Retrain in the default setting, then 4x4 again
    link_down(0);
    for (int s = 1; s < 4; s++) up_pin[s] = 0;
    link_up(0);
    wait_credits(0, 600);
    random_traffic(40, 30, 0, 0);
    quiesce(4000);
    apply_setting(full_setting(BIF_4X4, 4'b0011), 0);
    random_traffic(30, 30, 3, 0);
    quiesce(6000);
  endtask

  // --------------------------------------------------------------------------
  // mixed
  // --------------------------------------------------------------------------

  task automatic test_mixed();
    for (int k = 0; k < 6; k++) begin
      logic [1:0] bif;
      bif = 2'($urandom % 4);
      apply_setting(full_setting(bif, 4'($urandom)), 0);
      random_readies(30);
      random_traffic(20 + $urandom % 40, 30, 5, 10);
      tick(100 + $urandom % 100);
      case ($urandom % 4)
        0: begin core_reset_on(); tick(16 + $urandom % 8); core_reset_off(); end
        1: begin io_reset_on(); tick(32 + $urandom % 8); io_reset_off(); end
        2: begin
          int s;
          s = 0;
          link_down(s);
          tick(8);
          link_up(s);
          wait_credits(s, 600);
        end
        default: ;
      endcase
      quiesce(12000);
    end
  endtask

  // --------------------------------------------------------------------------
  // staging
  // --------------------------------------------------------------------------

  // Both subports of 2x8 send eight io flits at line rate, which backs up the
  // staging FIFO, and flit fail_at of subport s fails while committed entries
  // of the flits before it still wait there
  task automatic staged_burst(input int s, input int fail_at);
    for (int k = 0; k < 4; k += 2) begin
      for (int i = 0; i < 8; i++) begin
        if (k == s && i == fail_at) to_send[k].push_back(corrupt_flit(k, KIND_IO, 40, 1));
        else push(k, KIND_IO, 1);
      end
    end
    quiesce(6000);
  endtask

  task automatic test_staging();
    setting_t next;

    // 2x8, subport 2 starts its burst first, so that subport 0's flits are
    // written behind a backed-up FIFO while the channel serves subport 2.
    // Subport 0 retrains before each burst, so that every burst starts as
    // the first one after a link up.
    next = full_setting(BIF_2X8, 4'b0000);
    next.part     = '{4, 0, 4, 0};
    next.io_allot = '{10, 0, 6, 0};
    apply_setting(next, 0);
    for (int lead = 0; lead < 8; lead += 2) begin
      link_down(0);
      tick(8);
      link_up(0);
      wait_credits(0, 600);
      push(2, KIND_IO, 12);
      tick(lead);
      push(0, KIND_IO, 20);
      quiesce(6000);
    end

    // Both subports bursting, a failure on each subport in turn
    next.io_allot = '{8, 0, 8, 0};
    apply_setting(next, 0);
    for (int fail_at = 2; fail_at < 8; fail_at += 2) begin
      staged_burst(2, fail_at);
      staged_burst(0, fail_at);
    end
  endtask


  // ==========================================================================
  // Command agent
  // ==========================================================================

  // Tests hand the long waits to one agent process so that each of them is
  // elaborated once; Verilator would otherwise inline them at every call.
  typedef enum int {
    OP_QUIESCE, OP_APPLY, OP_LINK_UP, OP_WAIT_CREDITS, OP_MASTER_RESET,
    OP_WAIT_IDLE, OP_WAIT_BUSY, OP_CONFIG_CHECK, OP_ALL_UP, OP_ALL_CREDITS
  } op_t;

  op_t      op_code;
  int       op_a;
  int       op_b;
  int       op_c;
  string    op_text;
  setting_t op_setting;
  bit       op_pending;

  task automatic agent(input op_t code, input int a, input int b, input int c);
    op_code    = code;
    op_a       = a;
    op_b       = b;
    op_c       = c;
    op_pending = 1;
    wait (op_pending == 0);
  endtask

  task automatic quiesce(input int limit);                   agent(OP_QUIESCE, limit, 0, 0);          endtask
  task automatic link_up(input int s);                       agent(OP_LINK_UP, s, 0, 0);              endtask
  task automatic wait_credits(input int s, input int limit); agent(OP_WAIT_CREDITS, s, limit, 0);     endtask
  task automatic master_reset(input int length);             agent(OP_MASTER_RESET, length, 0, 0);    endtask
  task automatic wait_link_idle(input int limit);            agent(OP_WAIT_IDLE, limit, 0, 0);        endtask
  task automatic all_up();                                   agent(OP_ALL_UP, 0, 0, 0);               endtask
  task automatic all_credits();                              agent(OP_ALL_CREDITS, 0, 0, 0);          endtask

  task automatic wait_busy(input int s, input bit level, input int limit, input string what);
    op_text = what;
    agent(OP_WAIT_BUSY, s, level, limit);
  endtask

  task automatic apply_setting(input setting_t next, input int via);
    op_setting = next;
    agent(OP_APPLY, via, 0, 0);
  endtask

  task automatic config_check(input setting_t next, input int via, input bit legal);
    op_setting = next;
    agent(OP_CONFIG_CHECK, via, legal, 0);
  endtask

  initial begin
    op_pending = 0;
    forever begin
      wait (op_pending == 1);
      case (op_code)
        OP_QUIESCE:      quiesce_b(op_a);
        OP_APPLY:        apply_setting_b(op_setting, op_a);
        OP_LINK_UP:      link_up_b(op_a);
        OP_WAIT_CREDITS: wait_credits_b(op_a, op_b);
        OP_MASTER_RESET: master_reset_b(op_a);
        OP_WAIT_IDLE:    wait_link_idle_b(op_a);
        OP_WAIT_BUSY:    wait_busy_b(op_a, op_b[0], op_c, op_text);
        OP_CONFIG_CHECK: config_check_b(op_setting, op_a, op_b[0]);
        OP_ALL_UP:       all_up_b();
        default:         all_credits_b();
      endcase
      op_pending = 0;
    end
  end

  // ==========================================================================
  // Drain after a link down
  // ==========================================================================

  // Reads are taken from the macro models' access log and matched to flits
  // by their whole first 64 bits, so that payload never passes for a tag.
  localparam int DRAIN_CM_STOP   = 2;
  localparam int DRAIN_IO_STOP   = 3;
  localparam int BUSY_AFTER_STOP = 23;
  localparam int BUSY_AFTER_LAST = 15;
  localparam int BUSY_APPLY      = 6;

  longint drain_due     [4];
  bit     drain_on      [4];
  bit     drain_apply   [4];
  longint drain_down    [4];
  longint drain_write   [4];
  longint last_transfer [4];
  longint first_read    [int];
  flit_c  drain_flits   [4][2][$];
  int     drain_checks  [2];
  longint drain_margin  [2];
  bit     io_transfer;
  int     io_transfer_sub;
  int     busy_tighten;

  initial begin
    busy_tighten = 0;
    io_transfer  = 0;
    void'($value$plusargs("busy_tighten=%d", busy_tighten));
    drain_checks = '{0, 0};
    drain_margin = '{0, 0};
    for (int s = 0; s < 4; s++) begin
      drain_due[s]     = -1;
      drain_on[s]      = 0;
      drain_apply[s]   = 0;
      drain_down[s]    = -1;
      drain_write[s]   = -1;
      last_transfer[s] = -1;
    end
  end

  function automatic flit_c drain_flit(input logic [63:0] data);
    flit_c        f;
    int           seq;
    int           e;
    logic [255:0] entry;
    if (data[7:6] != 2'b10) return null;
    e   = int'(data[3:1]);
    seq = int'({data[15:8], data[23:16], data[31:24]});
    if (cm_exp.exists(seq)) f = cm_exp[seq];
    else if (io_exp.exists(seq)) f = io_exp[seq];
    else return null;
    if (e >= f.n) return null;
    entry = f.entry(e);
    if (entry[63:0] != data) return null;
    return f;
  endfunction

  // Edge after which the io buffer issues no read of a new flit
  function automatic longint io_stop(input int s);
    longint stop;
    stop = drain_down[s] + DRAIN_IO_STOP;
    if (drain_write[s] + 1 > stop) stop = drain_write[s] + 1;
    return stop;
  endfunction

  function automatic longint busy_bound(input int s);
    longint bound;
    bound = io_stop(s) + BUSY_AFTER_STOP;
    if (last_transfer[s] + BUSY_AFTER_LAST > bound) bound = last_transfer[s] + BUSY_AFTER_LAST;
    return bound;
  endfunction

  // Every flit up to the last started one is finished, the rest discarded.
  // The flits are those owed when the link went down, delivered ones included.
  function automatic void drain_order(input int s, input int cls, input longint stop);
    flit_c flits [$];
    int    last;
    string name;
    flits = drain_flits[s][cls];
    name  = (cls == IO) ? "io" : "cm";
    last  = -1;
    foreach (flits[i]) begin
      if (first_read.exists(flits[i].seq) && first_read[flits[i].seq] <= stop) last = i;
    end
    foreach (flits[i]) begin
      flit_c f;
      f = flits[i];
      if (i <= last) begin
        if (f.got != 8'((1 << f.n) - 1))
          fail($sformatf("%s flit %0d of subport %0d not finished when lnk_busy_o fell (entries %b), reads stopped after edge %0d",
                         name, f.seq, s, f.got, stop));
      end else begin
        if (f.got != 0)
          fail($sformatf("%s flit %0d of subport %0d delivered after a link down, though no read of it or a later flit came by edge %0d",
                         name, f.seq, s, stop));
        else if (first_read.exists(f.seq))
          fail($sformatf("%s flit %0d of subport %0d read at edge %0d, though the reads stopped after edge %0d",
                         name, f.seq, s, first_read[f.seq], stop));
        if (cls == IO && io_exp.exists(f.seq) && io_exp[f.seq] == f) io_exp.delete(f.seq);
        if (cls == CM && cm_exp.exists(f.seq) && cm_exp[f.seq] == f) cm_exp.delete(f.seq);
      end
    end
    drain_flits[s][cls] = {};
  endfunction

  function automatic void drain_summary();
    string what [2];
    what = '{"link down", "link down and setting"};
    for (int apply = 0; apply < 2; apply++) begin
      if (drain_checks[apply] == 0) continue;
      $display("bench: drains after a %s: %0d, least lnk_busy_o margin %0d link clocks (bound tightened by %0d)",
               what[apply], drain_checks[apply], drain_margin[apply], busy_tighten);
    end
  endfunction

  // Link down in each clock around the commit and first read of the last
  // flit sent on subport s. The flits start a given number of clocks into
  // the io period, and the readies are high or low for part of the time.
  // With staged set, a 256-byte io flit of the other subport starts 3 clocks
  // later, so that its entries hold up the last ones of subport s in the
  // staging FIFO while the io channel is free.
  task automatic drain_sweep(input int s, input int cls, input int lead, input bit slow, input bit staged);
    for (int c = 0; c < 4; c++) ready_pct[c] = slow ? 40 : 100;
    io_ready_pct = slow ? 40 : 100;
    for (int offset = 0; offset < 16; offset++) begin
      flit_c f;
      int    waited;
      tick(lead);
      if (cls == CM) push(s, random_cm(), 3);
      else push(s, KIND_IO, (cur_set.wide[s] && !slow) ? 1 : 3);
      f      = to_send[s][$];
      waited = 0;
      while (cur[s] != f && waited < 400) begin
        tick(1);
        waited++;
      end
      if (staged) begin
        tick(3);
        push(2 - s, KIND_IO, 1);
      end
      tick(offset);
      link_down(s);
      tick(8);
      link_up(s);
      wait_credits(s, 600);
      quiesce(3000);
    end
    for (int c = 0; c < 4; c++) ready_pct[c] = 100;
    io_ready_pct = 100;
  endtask

  // x16 and 2x8, every subport, cm and io flits
  task automatic test_drain();
    setting_t settings [3];
    settings[0] = full_setting(BIF_X16, 4'b0000);
    settings[1] = full_setting(BIF_X16, 4'b0001);
    settings[2] = full_setting(BIF_2X8, 4'b0100);
    foreach (settings[k]) begin
      apply_setting(settings[k], 0);
      for (int s = 0; s < 4; s++) begin
        if (!present(s)) continue;
        for (int cls = 0; cls < 2; cls++) begin
          drain_sweep(s, cls, 0, 0, 0);
          drain_sweep(s, cls, 0, 1, 0);
          if (cls == IO && cur_set.wide[s]) begin
            for (int lead = 1; lead < 4; lead++) drain_sweep(s, cls, lead, 0, 0);
          end
        end
      end
    end
    apply_setting(full_setting(BIF_2X8, 4'b0101), 0);
    for (int lead = 0; lead < 4; lead++) drain_sweep(2, IO, lead, 0, 1);

    // Fabric channels stalled at the link down and released in each clock
    // around the stop of the flit buffer's reads
    apply_setting(full_setting(BIF_X16, 4'b0000), 0);
    for (int lead = 0; lead < 2; lead++) begin
      for (int delay = 0; delay < 6; delay++) begin
        for (int c = 0; c < 4; c++) ready_pct[c] = 0;
        push(0, random_cm(), 6);
        wait_link_idle(400);
        tick(20 + lead);
        link_down(0);
        tick(delay);
        for (int c = 0; c < 4; c++) ready_pct[c] = 100;
        tick(8);
        link_up(0);
        wait_credits(0, 600);
        quiesce(3000);
      end
    end
  endtask

  // Accesses and io beats are dated by the edge count at the next falling
  // edge, because the simulator rounds the time of a package function or a
  // bench function down to whole nanoseconds
  always @(posedge io_clk) begin
    if (io_valid === 1'b1 && io_ready === 1'b1) begin
      io_transfer     = 1;
      io_transfer_sub = int'(io_subport);
    end
  end

  always @(negedge clk_lnk) begin
    longint group_bound;

    // Macro accesses of the last rising edge, and the io beat taken there
    while (igr_mem_log::accesses.size() != 0) begin
      igr_mem_log::access_record_t record;
      flit_c f;
      record = igr_mem_log::accesses.pop_front();
      f      = drain_flit(record.data);
      if (f == null) continue;
      if (record.read) begin
        if (!first_read.exists(f.seq)) first_read[f.seq] = cyc;
      end else if (f.kind == KIND_IO && drain_on[f.sub] && cyc >= drain_down[f.sub] + 2) begin
        drain_write[f.sub] = cyc;
      end
    end
    if (io_transfer) begin
      last_transfer[io_transfer_sub] = cyc;
      io_transfer = 0;
    end

    // Fabric transfers at the next core edge
    if (core_phase === 1'b0) begin
      for (int c = 0; c < 4; c++) begin
        if (fab_valid[c] === 1'b1 && fab_ready[c] === 1'b1 && fab_data[c][7:6] == 2'b10)
          last_transfer[fab_data[c][5:4]] = cyc + 1;
      end
    end

    // New link downs, and resets that void a drain
    for (int s = 0; s < 4; s++) begin
      if (busy_due[s] >= 0 && busy_due[s] != drain_due[s]) begin
        drain_due[s]   = busy_due[s];
        drain_on[s]    = 1;
        drain_down[s]  = busy_due[s] - 1;
        drain_write[s] = -1;
        drain_apply[s] = pend_valid && sub_affected(cur_set, pend_set, s);
        drain_flits[s][CM] = {};
        drain_flits[s][IO] = {};
        foreach (cm_order[s][i]) if (cm_exp.exists(cm_order[s][i])) drain_flits[s][CM].push_back(cm_exp[cm_order[s][i]]);
        foreach (io_order[s][i]) if (io_exp.exists(io_order[s][i])) drain_flits[s][IO].push_back(io_exp[io_order[s][i]]);
      end
      if (rst_lnk_n !== 1'b1 || rst_core_n !== 1'b1 || rst_io_n !== 1'b1) drain_on[s] = 0;
    end

    // A setting that waits for several drains takes effect after the last
    group_bound = -1;
    for (int s = 0; s < 4; s++) begin
      if (drain_on[s] && drain_apply[s] && busy_bound(s) > group_bound) group_bound = busy_bound(s);
    end

    // Busy falls
    for (int s = 0; s < 4; s++) begin
      longint fall;
      longint bound;
      if (!drain_on[s] || cyc < drain_down[s] + 1 || busy[s] !== 1'b0) continue;
      fall  = cyc + 1;
      bound = (drain_apply[s] ? group_bound + BUSY_APPLY : busy_bound(s)) - busy_tighten;
      if (drain_checks[drain_apply[s]] == 0 || bound - fall < drain_margin[drain_apply[s]])
        drain_margin[drain_apply[s]] = bound - fall;
      drain_checks[drain_apply[s]]++;
      if (fall > bound)
        fail($sformatf("lnk_busy_o[%0d] sampled low only at edge %0d, bound %0d (E %0d, io reads stopped at %0d, last transfer at %0d, setting %0d)",
                       s, fall, bound, drain_down[s], io_stop(s), last_transfer[s], drain_apply[s]));
      drain_order(s, CM, drain_down[s] + DRAIN_CM_STOP);
      drain_order(s, IO, io_stop(s));
      drain_on[s] = 0;
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int limit;
    errors         = 0;
    finished       = 0;
    seq_next       = 0;
    rst_lnk_n      = 1'b0;
    rst_core_n     = 1'b1;
    rst_io_n       = 1'b1;
    rx_data        = '0;
    rx_valid       = '0;
    lnk_up         = '0;
    lnk_replay     = '0;
    fab_ready      = '0;
    io_ready       = 1'b0;
    io_ready_pct   = 100;
    cur_set        = default_setting();
    pend_valid     = 0;
    captured_edge  = 0;
    captured_sub   = 0;
    slack_entries  = 4;
    cm_beats       = 0;
    io_beats       = 0;
    last_activity  = 0;
    core_on        = -1;
    core_off       = -1;
    io_on          = -1;
    io_off         = -1;
    core_held      = 0;
    io_held        = 0;
    lnk_held       = 1;
    fab_quiet_from = 0;
    fab_quiet_to   = -1;
    fab_ignore_to  = 4;
    io_quiet_from  = 0;
    io_quiet_to    = -1;
    io_ignore_to   = 4;
    io_cur_seq     = 0;
    io_cur_entry   = 0;
    io_ready_low_last = 0;
    io_in_flit     = 0;
    phase_prev     = 0;
    phase_checks   = 0;
    next_core      = 0;
    write_lat_max  = 0;
    fabric_lat_max = 0;
    lone_io_wide_lat = 0;
    measure_on     = 0;
    measure_bytes  = 0;
    measure_cycles = 0;
    for (int s = 0; s < 4; s++) begin
      cur[s]          = null;
      cur_pos[s]      = 0;
      cur_corrupt[s]  = 0;
      cur_mark[s]     = 0;
      up_pin[s]       = 0;
      link_ok[s]      = 0;
      crd_ok[s]       = 0;
      crd_grace[s]    = 0;
      busy_due[s]     = -1;
      credit[s][CM]   = 0;
      credit[s][IO]   = 0;
      window[s]       = 0;
      pend_fail[s]    = null;
      fail_maybe[s]   = 0;
      fail_maybe_until[s] = 0;
      replay_req[s]   = 0;
      replay_mark[s]  = 0;
      gap_pct[s]      = 0;
      hold[s]         = 0;
      null_fill[s]    = 0;
      junk[s]         = 0;
      force_mark[s]   = 0;
      junk_flit[s]    = null;
      junk_pos[s]     = 0;
      open_cnt[s][CM] = 0;
      open_cnt[s][IO] = 0;
      open_dlv[s][CM] = 0;
      open_dlv[s][IO] = 0;
      cm_epoch[s]     = 0;
      cm_ret_epoch[s] = -1;
      cm_ret_rot[s]   = 0;
      io_epoch[s]     = 0;
      io_last_seq[s]  = 0;
      for (int other = 0; other < 4; other++) io_served[s][other] = 0;
      for (int other = 0; other < 4; other++) io_served_written[s][other] = 0;
      ch_last[s]      = -1;
      ready_pct[s]    = 100;
    end

    log_dump  = $test$plusargs("log_dump");
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("bench: test %s seed %0d period %0d ps", test_name, seed, period_ps);

    // Reset from power up, then train subport 0
    tick(2);
    igr_mem_log::enabled = 1'b1;
    lnk_reset_on();
    tick(40);
    lnk_reset_off();
    tick(8);
    all_up();
    all_credits();

    case (test_name)
      "workload":   test_workload();
      "crc":        test_crc();
      "replay":     test_replay();
      "linkdown":   test_linkdown();
      "config":     test_config();
      "backpressure": test_backpressure();
      "pidswap":    test_pidswap();
      "resets":     test_resets();
      "resetmin":   test_resetmin();
      // The bench may have twelve runs, so the staging sequence follows
      // the master reset in one run; +test=staging runs it alone.
      "masterup":   begin test_masterup(); test_staging(); end
      "staging":    test_staging();
      "mixed":      test_mixed();
      "drain":      test_drain();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    quiesce(6000);
    drain_summary();
    finished = 1;
    $display("bench: %0d fabric beats, %0d io beats, %0d link clocks", cm_beats, io_beats, cyc);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    longint limit;
    limit = 120000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cyc >= limit);
    fail($sformatf("watchdog: run not finished after %0d link clocks", limit));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
