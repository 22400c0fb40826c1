// ============================================================================
// back_tb.sv  Smoke bench of the back end through the top
// ============================================================================

`timescale 1ps/1ps

module back_tb #(
  parameter int FRAMERS = 2
);

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic         clk_lnk = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_lnk_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_io_n = 1'b0;
  logic [511:0] rx_data_i = '0;
  logic [3:0]   rx_valid_i = '0;
  logic [3:0]   lnk_up_i = '0;
  logic [3:0]   lnk_replay_i = '0;
  logic [3:0]   lnk_crc_err_o;
  logic [3:0]   lnk_crd_cm_o;
  logic [3:0]   lnk_crd_io_o;
  logic [3:0]   lnk_busy_o;
  logic         lnk_core_ph_o;
  logic [3:0]   fab_valid;
  logic [3:0]   fab_ready = '0;
  logic [255:0] fab_data [4];
  logic [3:0]   fab_sof;
  logic [3:0]   fab_eof;
  logic [3:0]   fab_mem;
  logic         io_clk_o;
  logic         io_valid_o;
  logic         io_ready_i = 1'b0;
  logic [255:0] io_data_o;
  logic         io_sof_o;
  logic         io_eof_o;
  logic [1:0]   io_subport_o;
  logic [15:0]  scan_out;

  always #355 clk_lnk = ~clk_lnk;

  cxl_ingress #(
    .FRAMERS (FRAMERS)
  ) u_dut (
    .clk_lnk       (clk_lnk),
    .clk_scan      (clk_scan),
    .rst_lnk_n     (rst_lnk_n),
    .rst_core_n    (rst_core_n),
    .rst_io_n      (rst_io_n),
    .rx_data_i     (rx_data_i),
    .rx_valid_i    (rx_valid_i),
    .lnk_up_i      (lnk_up_i),
    .lnk_replay_i  (lnk_replay_i),
    .lnk_crc_err_o (lnk_crc_err_o),
    .lnk_crd_cm_o  (lnk_crd_cm_o),
    .lnk_crd_io_o  (lnk_crd_io_o),
    .lnk_busy_o    (lnk_busy_o),
    .lnk_core_ph_o (lnk_core_ph_o),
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
    .io_clk_o      (io_clk_o),
    .io_valid_o    (io_valid_o),
    .io_ready_i    (io_ready_i),
    .io_data_o     (io_data_o),
    .io_sof_o      (io_sof_o),
    .io_eof_o      (io_eof_o),
    .io_subport_o  (io_subport_o),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Flits
  // ==========================================================================

  typedef struct {
    byte unsigned bytes[];
    int           kind;       // 0 cache, 1 mem, 2 io, 3 config, 4 null
    bit           bad;
    bit           replay;
  } flit_t;

  typedef struct {
    logic [255:0] data;
    bit           sof;
    bit           eof;
    bit           mem;
  } beat_t;

  function automatic logic [15:0] crc16(byte unsigned b[], int count);
    logic [15:0] c;
    c = '0;
    for (int i = 0; i < count; i++) begin
      for (int k = 7; k >= 0; k--) begin
        logic fb;
        fb = c[15] ^ b[i][k];
        c  = {c[14:0], 1'b0};
        if (fb) c = c ^ 16'hF053;
      end
    end
    return c;
  endfunction

  function automatic logic [63:0] crc64(byte unsigned b[], int count);
    logic [63:0] c;
    c = '0;
    for (int i = 0; i < count; i++) begin
      for (int k = 7; k >= 0; k--) begin
        logic fb;
        fb = c[63] ^ b[i][k];
        c  = {c[62:0], 1'b0};
        if (fb) c = c ^ 64'h42F0E1EBA9EA3693;
      end
    end
    return c;
  endfunction

  function automatic void seal(ref flit_t f);
    int size;
    size = f.bytes.size();
    if (size == 68) begin
      logic [15:0] c;
      c = crc16(f.bytes, 66);
      f.bytes[66] = c[15:8];
      f.bytes[67] = c[7:0];
    end else begin
      logic [63:0] c;
      c = crc64(f.bytes, 242);
      for (int i = 0; i < 8; i++) f.bytes[242 + i] = c[63 - 8*i -: 8];
    end
  endfunction

  function automatic flit_t make_flit(int kind, bit f256);
    flit_t       f;
    logic [15:0] pid;
    f.bytes  = new[f256 ? 256 : 68];
    f.kind   = kind;
    f.bad    = 1'b0;
    f.replay = 1'b0;
    case (kind)
      0: pid = 16'h5555;
      1: pid = 16'hAAAA;
      4: pid = 16'h9999;
      default: pid = 16'hFFFF;
    endcase
    f.bytes[0] = pid[15:8];
    f.bytes[1] = pid[7:0];
    for (int i = 2; i < f.bytes.size(); i++) f.bytes[i] = (kind == 4) ? 8'h00 : 8'($urandom);
    if (kind == 2) f.bytes[2] = 8'h00;
    seal(f);
    return f;
  endfunction

  function automatic flit_t make_config(bit f256, byte unsigned cfg[14]);
    flit_t f;
    f = make_flit(3, f256);
    for (int i = 2; i < 34; i++) f.bytes[i] = 8'h00;
    f.bytes[2 + 0]  = 8'h74;
    f.bytes[2 + 7]  = 8'h7F;
    f.bytes[2 + 10] = 8'hAB;
    f.bytes[2 + 11] = 8'hCD;
    for (int i = 0; i < 14; i++) f.bytes[2 + 16 + i] = cfg[i];
    seal(f);
    return f;
  endfunction

  function automatic logic [255:0] entry_of(flit_t f, int e);
    logic [255:0] d;
    d = '0;
    for (int i = 0; i < 32; i++) begin
      int b;
      b = 32*e + 2 + i;
      if (b < ((f.bytes.size() == 68) ? 66 : 242)) d[8*i +: 8] = f.bytes[b];
    end
    return d;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int           width_q [4];
  bit           f256_mode;
  flit_t        plan [4][$];
  int           send_index [4];
  int           credit_taken [4];
  int           credits_cm [4];
  int           credits_io [4];
  byte unsigned stream [4][$];
  bit           stream_replay [4][$];
  longint       bytes_pushed [4];
  longint       bytes_popped [4];
  beat_t        expect_fab [4][$];
  beat_t        expect_io [4][$];
  int           errors;
  int           place_next [4];
  int           beats_seen;
  int           crc_errors;
  int           pending_bad [4];
  longint       lnk_cycle;
  bit           driving;
  bit           ready_random;
  bit           hold_ready;
  int           expected_crc;
  int           fab_count [4];
  int           io_count [4];

  task automatic fail_check(string what);
    errors++;
    if (errors < 20) $display("ERROR %0t %s", $time, what);
  endtask

  // Queue the plan and expected beats of one subport
  task automatic add_flit(int s, flit_t f);
    int n;
    plan[s].push_back(f);
    n = (f.bytes.size() == 68) ? 2 : 8;
    if (f.kind <= 1) begin
      for (int e = 0; e < n; e++) begin
        beat_t b;
        b.data = entry_of(f, e);
        b.sof  = (e == 0);
        b.eof  = (e == n - 1);
        b.mem  = (f.kind == 1);
        expect_fab[s + (place_next[s] % width_q[s])].push_back(b);
        place_next[s]++;
      end
    end else if (f.kind == 2) begin
      for (int e = 0; e < n; e++) begin
        beat_t b;
        b.data = entry_of(f, e);
        b.sof  = (e == 0);
        b.eof  = (e == n - 1);
        b.mem  = 1'b0;
        expect_io[s].push_back(b);
      end
    end
  endtask

  // ==========================================================================
  // Link side driver
  // ==========================================================================

  always @(negedge clk_lnk) begin
    if (driving) begin
      for (int s = 0; s < 4; s++) begin
        int w;
        w = width_q[s];
        if (w != 0 && lnk_up_i[s]) begin
          while (stream[s].size() < 16*w) begin
            flit_t f;
            int    idx;
            bit    real_flit;
            real_flit = 1'b0;
            idx       = send_index[s];
            if (idx < plan[s].size()) begin
              f = plan[s][idx];
              if (idx < credit_taken[s]) begin
                real_flit = 1'b1;
              end else if ((f.kind <= 1) && credits_cm[s] > 0) begin
                credits_cm[s]--;
                real_flit = 1'b1;
              end else if ((f.kind >= 2) && credits_io[s] > 0) begin
                credits_io[s]--;
                real_flit = 1'b1;
              end
            end
            if (real_flit) begin
              if (idx >= credit_taken[s]) credit_taken[s] = idx + 1;
              send_index[s]++;
              if (f.bad) begin
                f.bytes[5] = f.bytes[5] ^ 8'h01;
                plan[s][idx].bad = 1'b0;
                plan[s][idx].replay = 1'b1;
                pending_bad[s] = idx;
              end
            end else begin
              f = make_flit(4, f256_mode);
            end
            if (real_flit && probe_armed && s == 0) begin
              probe_start = bytes_pushed[s];
              probe_end   = bytes_pushed[s] + f.bytes.size();
            end
            bytes_pushed[s] += f.bytes.size();
            for (int i = 0; i < f.bytes.size(); i++) begin
              stream[s].push_back(f.bytes[i]);
              stream_replay[s].push_back(i == 0 && f.replay);
            end
          end
          lnk_replay_i[s] = 1'b0;
          for (int i = 0; i < 16*w; i++) begin
            rx_data_i[8*(16*s + i) +: 8] = stream[s].pop_front();
            if (stream_replay[s].pop_front()) lnk_replay_i[s] = 1'b1;
          end
          bytes_popped[s] += 16*w;
          if (probe_armed && s == 0 && probe_end > 0) begin
            if (first_word_time < 0 && bytes_popped[s] > probe_start) first_word_time = $time + 355;
            if (last_word_time < 0 && bytes_popped[s] >= probe_end) last_word_time = $time + 355;
          end
        end
      end
    end
    fab_ready  <= hold_ready ? 4'h0 : ready_random ? 4'($urandom) | 4'($urandom) : 4'hF;
    io_ready_i <= hold_ready ? 1'b0 : ready_random ? ($urandom % 4 != 0) : 1'b1;
  end

  // Credits and CRC errors
  always @(posedge clk_lnk) begin
    lnk_cycle++;
    for (int s = 0; s < 4; s++) begin
      if (lnk_crd_cm_o[s]) credits_cm[s]++;
      if (lnk_crd_io_o[s]) credits_io[s]++;
      if (lnk_crc_err_o[s]) begin
        crc_errors++;
        if (pending_bad[s] < 0) begin
          fail_check($sformatf("unexpected CRC error on subport %0d", s));
        end else begin
          send_index[s]  = pending_bad[s];
          pending_bad[s] = -1;
        end
      end
    end
  end

  // ==========================================================================
  // Output checkers
  // ==========================================================================

  always @(posedge u_dut.clk_core) begin
    for (int c = 0; c < 4; c++) begin
      if (fab_valid[c] && fab_ready[c]) begin
        if (expect_fab[c].size() == 0) begin
          fail_check($sformatf("unexpected beat on channel %0d rd %0d com %0d tent %0d sof %b eof %b up %b", c, u_dut.fbuf_rd[c], u_dut.fbuf_com[c], u_dut.u_fbuf_write.tent_q[c], fab_sof[c], fab_eof[c], u_dut.sp_up));
        end else begin
          beat_t b;
          b = expect_fab[c].pop_front();
          beats_seen++;
          fab_count[c]++;
          if (b.data !== fab_data[c] || b.sof !== fab_sof[c] || b.eof !== fab_eof[c] || b.mem !== fab_mem[c]) begin
            fail_check($sformatf("channel %0d beat mismatch sof %0b/%0b eof %0b/%0b mem %0b/%0b data %0b",
                                 c, fab_sof[c], b.sof, fab_eof[c], b.eof, fab_mem[c], b.mem, b.data === fab_data[c]));
          end
        end
      end
    end
  end

  always @(posedge io_clk_o) begin
    if (io_valid_o && io_ready_i) begin
      int s;
      s = io_subport_o;
      if (expect_io[s].size() == 0) begin
        fail_check($sformatf("unexpected io beat of subport %0d", s));
      end else begin
        beat_t b;
        b = expect_io[s].pop_front();
        beats_seen++;
        io_count[s]++;
        if (b.data !== io_data_o || b.sof !== io_sof_o || b.eof !== io_eof_o) begin
          fail_check($sformatf("io beat mismatch subport %0d sof %0b/%0b eof %0b/%0b", s, io_sof_o, b.sof, io_eof_o, b.eof));
        end
      end
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================

  function automatic bit all_done();
    for (int s = 0; s < 4; s++) begin
      if (send_index[s] < plan[s].size()) return 1'b0;
      if (expect_fab[s].size() != 0) return 1'b0;
      if (expect_io[s].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_done(string phase);
    int guard;
    guard = 0;
    while (!all_done() && guard < 20000) begin
      @(posedge clk_lnk);
      guard++;
    end
    repeat (200) @(posedge clk_lnk);
    if (!all_done()) fail_check($sformatf("%s did not finish", phase));
    for (int s = 0; s < 4; s++) begin
      if (expect_fab[s].size() != 0) $display("  channel %0d still expects %0d beats", s, expect_fab[s].size());
      if (expect_io[s].size() != 0) $display("  io subport %0d still expects %0d beats", s, expect_io[s].size());
    end
  endtask

  task automatic check_credits(string phase, int cm [4], int io [4]);
    for (int s = 0; s < 4; s++) begin
      if (credits_cm[s] != cm[s] || credits_io[s] != io[s]) begin
        fail_check($sformatf("%s subport %0d credits cm %0d/%0d io %0d/%0d",
                             phase, s, credits_cm[s], cm[s], credits_io[s], io[s]));
      end
    end
  endtask

  task automatic link_cycle(logic [3:0] up_mask, int w0, int w1, int w2, int w3, bit f256);
    lnk_up_i = '0;
    driving  = 1'b0;
    repeat (8) @(posedge clk_lnk);
    while (lnk_busy_o != 4'd0) @(posedge clk_lnk);
    repeat (4) @(posedge clk_lnk);
    @(negedge clk_lnk);
    for (int s = 0; s < 4; s++) begin
      stream[s].delete();
      stream_replay[s].delete();
      bytes_pushed[s] = 0;
      bytes_popped[s] = 0;
      plan[s].delete();
      send_index[s]   = 0;
      place_next[s]   = 0;
      credit_taken[s] = 0;
      credits_cm[s]   = 0;
      credits_io[s]   = 0;
      pending_bad[s]  = -1;
    end
    width_q   = '{w0, w1, w2, w3};
    f256_mode = f256;
    driving   = 1'b1;
    lnk_up_i  = up_mask;
    $display("link up %b: bif %0d f256 %b present %b beats so far %0d", up_mask, u_dut.cfg_bif, u_dut.sp_f256,
             u_dut.sp_present, beats_seen);
  endtask

  // Run a phase of mixed traffic on the listed subports
  task automatic traffic(string phase, int flits, int bad_at, bit with_io);
    for (int s = 0; s < 4; s++) begin
      if (width_q[s] == 0) continue;
      for (int k = 0; k < flits; k++) begin
        flit_t f;
        int    kind;
        kind = (with_io && (k % 5 == 3)) ? 2 : ($urandom % 2);
        f = make_flit(kind, f256_mode);
        if (k == bad_at && s == 0) begin
          f.bad = 1'b1;
          expected_crc++;
        end
        add_flit(s, f);
      end
    end
    wait_done(phase);
  endtask

  // Fill the buffers with every channel stalled, take the link down and
  // check that each subport delivers whole flits in order, then nothing
  task automatic linkdown_buffered(string phase, int flits);
    int guard;
    int fab_base [4];
    int io_base_count [4];
    hold_ready = 1'b1;
    for (int c = 0; c < 4; c++) fab_base[c] = fab_count[c];
    for (int s = 0; s < 4; s++) io_base_count[s] = io_count[s];
    for (int s = 0; s < 4; s++) begin
      if (width_q[s] == 0) continue;
      for (int k = 0; k < flits; k++) add_flit(s, make_flit((k % 5 == 3) ? 2 : ($urandom % 2), f256_mode));
    end
    guard = 0;
    while (guard < 4000) begin
      bit sent;
      sent = 1'b1;
      for (int s = 0; s < 4; s++) if (send_index[s] < plan[s].size()) sent = 1'b0;
      if (sent) break;
      @(posedge clk_lnk);
      guard++;
    end
    if (guard >= 4000) fail_check($sformatf("%s: flits not sent", phase));
    repeat (60) @(posedge clk_lnk);
    @(negedge clk_lnk);
    driving  = 1'b0;
    lnk_up_i = '0;
    repeat (30) @(posedge clk_lnk);
    hold_ready = 1'b0;
    guard = 0;
    while (lnk_busy_o != 4'd0 && guard < 4000) begin
      @(posedge clk_lnk);
      guard++;
    end
    if (guard >= 4000) fail_check($sformatf("%s: drain did not finish", phase));
    repeat (100) @(posedge clk_lnk);
    for (int s = 0; s < 4; s++) begin
      int w;
      int n;
      int places;
      w = width_q[s];
      if (w == 0) continue;
      n = f256_mode ? 8 : 2;
      places = 0;
      for (int i = 0; i < w; i++) places += fab_count[s + i] - fab_base[s + i];
      for (int i = 0; i < w; i++) begin
        if (fab_count[s + i] - fab_base[s + i] != (places - i + w - 1) / w) begin
          fail_check($sformatf("%s: channel %0d delivered %0d of %0d places", phase, s + i,
                               fab_count[s + i] - fab_base[s + i], places));
        end
      end
      if (places % n != 0) fail_check($sformatf("%s: subport %0d delivered part of a flit", phase, s));
      if ((io_count[s] - io_base_count[s]) % n != 0) fail_check($sformatf("%s: io subport %0d delivered part of a flit", phase, s));
      $display("%s: subport %0d delivered %0d cm places and %0d io entries, discarded %0d and %0d", phase, s, places,
               io_count[s] - io_base_count[s], expect_fab[s].size(), expect_io[s].size());
    end
    for (int c = 0; c < 4; c++) expect_fab[c].delete();
    for (int s = 0; s < 4; s++) expect_io[s].delete();
  endtask

  // ==========================================================================
  // Latency probes
  // ==========================================================================

  bit     probe_armed;
  longint probe_start;
  longint probe_end;
  longint first_word_time;
  longint last_word_time;
  longint first_write_time;
  longint last_write_time;
  longint first_beat_time;

  always @(posedge clk_lnk) begin
    if (probe_armed && u_dut.iobuf_wen) begin
      if (first_write_time < 0) first_write_time = $time;
      last_write_time = $time;
    end
  end

  always @(posedge u_dut.clk_core) begin
    if (probe_armed && first_beat_time < 0 && (fab_valid & fab_ready) != 4'd0) first_beat_time = $time;
  end

  task automatic latency_probe(int kind, int gap);
    repeat (gap) @(posedge clk_lnk);
    probe_start      = -1;
    probe_end        = -1;
    first_word_time  = -1;
    last_word_time   = -1;
    first_write_time = -1;
    last_write_time  = -1;
    first_beat_time  = -1;
    probe_armed      = 1'b1;
    add_flit(0, make_flit(kind, f256_mode));
    wait_done("latency probe");
    probe_armed = 1'b0;
    if (kind <= 1) begin
      $display("LATENCY fabric %0s flit: last word to first beat %0d link clocks, %0d core clocks",
               f256_mode ? "256B" : "68B", (first_beat_time - last_word_time) / 710,
               ((first_beat_time - last_word_time) / 710 + 1) / 2);
    end else begin
      $display("LATENCY io %0s flit: first entry written %0d link clocks after its word, last entry %0d after last word",
               f256_mode ? "256B" : "68B", (first_write_time - (f256_mode ? first_word_time : last_word_time)) / 710,
               (last_write_time - last_word_time) / 710);
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  int cm_allot [4];
  int io_allot [4];

  initial begin
    byte unsigned cfg[14];
    errors       = 0;
    beats_seen   = 0;
    crc_errors   = 0;
    lnk_cycle    = 0;
    driving      = 1'b0;
    probe_armed  = 1'b0;
    ready_random = 1'b1;
    hold_ready   = 1'b0;
    expected_crc = 0;
    width_q      = '{4, 0, 0, 0};
    f256_mode    = 1'b0;
    for (int s = 0; s < 4; s++) pending_bad[s] = -1;
    rx_valid_i   = 4'hF;

    repeat (40) @(posedge clk_lnk);
    rst_lnk_n  = 1'b1;
    rst_core_n = 1'b1;
    rst_io_n   = 1'b1;
    repeat (20) @(posedge clk_lnk);

    // x16, 68-byte flits, one CRC failure
    link_cycle(4'b0001, 4, 0, 0, 0, 1'b0);
    traffic("x16 68B", 120, 30, 1'b1);
    cm_allot = '{256, 0, 0, 0};
    io_allot = '{16, 0, 0, 0};
    check_credits("x16 68B", cm_allot, io_allot);
    $display("phase x16 68B done at %0t, errors %0d, crc errors %0d beats %0d", $time, errors, crc_errors, beats_seen);
    linkdown_buffered("x16 68B link down", 40);
    link_cycle(4'b0001, 4, 0, 0, 0, 1'b0);
    traffic("x16 68B after link down", 60, -1, 1'b1);
    check_credits("x16 68B after link down", cm_allot, io_allot);

    if (FRAMERS >= 4) begin
      // Switch to 4x4 with 68-byte flits
      cfg = '{8'd3, 8'h0, 8'd2, 8'd2, 8'd2, 8'd2, 8'd64, 8'd64, 8'd64, 8'd64, 8'd4, 8'd4, 8'd4, 8'd4};
      plan[0].push_back(make_config(1'b0, cfg));
      wait_done("config 4x4");
      link_cycle(4'b1111, 1, 1, 1, 1, 1'b0);
      traffic("4x4 68B", 60, -1, 1'b1);
      cm_allot = '{64, 64, 64, 64};
      io_allot = '{4, 4, 4, 4};
      check_credits("4x4 68B", cm_allot, io_allot);
      $display("phase 4x4 68B done, errors %0d", errors);
    end else begin
      // Switch to 2x8 with 68-byte flits
      cfg = '{8'd1, 8'h0, 8'd4, 8'd0, 8'd4, 8'd0, 8'd128, 8'd0, 8'd128, 8'd0, 8'd8, 8'd0, 8'd8, 8'd0};
      plan[0].push_back(make_config(1'b0, cfg));
      wait_done("config 2x8 68B");
      link_cycle(4'b0101, 2, 0, 2, 0, 1'b0);
      traffic("2x8 68B", 100, 40, 1'b1);
      cm_allot = '{128, 0, 128, 0};
      io_allot = '{8, 0, 8, 0};
      check_credits("2x8 68B", cm_allot, io_allot);
      $display("phase 2x8 68B done, errors %0d, crc errors %0d", errors, crc_errors);

      // 2x8 with 256-byte flits, then a link down with the buffers full
      cfg = '{8'd1, 8'h5, 8'd4, 8'd0, 8'd4, 8'd0, 8'd32, 8'd0, 8'd32, 8'd0, 8'd2, 8'd0, 8'd2, 8'd0};
      plan[2].push_back(make_config(1'b0, cfg));
      wait_done("config 2x8 256B");
      link_cycle(4'b0101, 2, 0, 2, 0, 1'b1);
      traffic("2x8 256B", 50, 10, 1'b1);
      cm_allot = '{32, 0, 32, 0};
      io_allot = '{2, 0, 2, 0};
      check_credits("2x8 256B", cm_allot, io_allot);
      $display("phase 2x8 256B done, errors %0d, crc errors %0d", errors, crc_errors);
      linkdown_buffered("2x8 256B link down", 12);
      link_cycle(4'b0101, 2, 0, 2, 0, 1'b1);
      traffic("2x8 256B after link down", 30, -1, 1'b1);
      check_credits("2x8 256B after link down", cm_allot, io_allot);
      $display("phase 2x8 256B after link down done, errors %0d", errors);
    end

    // Switch to x16 with 256-byte flits
    cfg = '{8'd0, 8'h1, 8'd8, 8'd0, 8'd0, 8'd0, 8'd64, 8'd0, 8'd0, 8'd0, 8'd4, 8'd0, 8'd0, 8'd0};
    plan[2].push_back(make_config(f256_mode, cfg));
    wait_done("config x16 256B");
    link_cycle(4'b0001, 4, 0, 0, 0, 1'b1);
    traffic("x16 256B", 60, 20, 1'b1);
    cm_allot = '{64, 0, 0, 0};
    io_allot = '{4, 0, 0, 0};
    check_credits("x16 256B", cm_allot, io_allot);
    $display("phase x16 256B done, errors %0d, crc errors %0d", errors, crc_errors);

    // Latency with the channels ready
    ready_random = 1'b0;
    for (int i = 0; i < 4; i++) latency_probe(0, 40 + 3*i);
    latency_probe(2, 40);
    cfg = '{8'd0, 8'h0, 8'd8, 8'd0, 8'd0, 8'd0, 8'd128, 8'd0, 8'd0, 8'd0, 8'd16, 8'd0, 8'd0, 8'd0};
    plan[0].push_back(make_config(1'b1, cfg));
    wait_done("config x16 68B");
    link_cycle(4'b0001, 4, 0, 0, 0, 1'b0);
    repeat (50) @(posedge clk_lnk);
    for (int i = 0; i < 4; i++) latency_probe(0, 40 + 3*i);
    latency_probe(2, 40);

    if (crc_errors != expected_crc) fail_check($sformatf("expected %0d CRC errors, saw %0d", expected_crc, crc_errors));
    if (errors == 0) $display("PASS back_tb");
    else $display("FAIL back_tb with %0d errors", errors);
    $finish;
  end

endmodule
