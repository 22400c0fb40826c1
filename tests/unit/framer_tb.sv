// ============================================================================
// framer_tb.sv  Unit testbench of the four framing engines
// ============================================================================

module framer_tb;

  import igr_pkg::*;

  localparam int          CYCLES_PER_PHASE = 4000;
  localparam int          ROUNDS           = 3;
  localparam logic [63:0] POLY64           = 64'h42F0E1EBA9EA3693;
  localparam logic [15:0] POLY16           = 16'hF053;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [511:0] rx_data_i;
  logic [3:0]   rx_valid_i;
  logic [3:0]   lnk_up_i;
  logic [3:0]   lnk_replay_i;
  logic [511:0] rx_data_q;
  logic [3:0]   rx_valid_q;
  logic [3:0]   lnk_up_q;
  logic [3:0]   lnk_replay_q;

  logic [2:0]   cfg_quarters [4];
  logic         cfg_flit256  [4];
  logic         up_drive     [4];
  logic         eng_up       [4];

  logic [2:0]         ent_valid   [4];
  logic [2:0][255:0]  ent_data    [4];
  logic               flit_sof    [4];
  logic               flit_eof    [4];
  logic [15:0]        flit_pid    [4];
  logic               flit_replay [4];
  logic               res_valid   [4];
  logic               res_ok      [4];

  igr_rx u_rx (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_data_i    (rx_data_i),
    .rx_valid_i   (rx_valid_i),
    .lnk_up_i     (lnk_up_i),
    .lnk_replay_i (lnk_replay_i),
    .rx_data_q    (rx_data_q),
    .rx_valid_q   (rx_valid_q),
    .lnk_up_q     (lnk_up_q),
    .lnk_replay_q (lnk_replay_q)
  );

  for (genvar e = 0; e < 4; e++) begin : g_engine
    igr_framer #(
      .ENGINE (e)
    ) u_framer (
      .clk          (clk),
      .rst_n        (rst_n),
      .rx_data_q    (rx_data_q),
      .rx_valid_q   (rx_valid_q),
      .lnk_replay_q (lnk_replay_q),
      .cfg_quarters (cfg_quarters[e]),
      .cfg_flit256  (cfg_flit256[e]),
      .eng_up       (eng_up[e]),
      .ent_valid    (ent_valid[e]),
      .ent_data     (ent_data[e]),
      .flit_sof     (flit_sof[e]),
      .flit_eof     (flit_eof[e]),
      .flit_pid     (flit_pid[e]),
      .flit_replay  (flit_replay[e]),
      .res_valid    (res_valid[e]),
      .res_ok       (res_ok[e])
    );
  end

  // Engine up follows the word it belongs to
  always @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      eng_up[e] <= up_drive[e];
    end
  end

  // ==========================================================================
  // Reference CRCs, bit serial
  // ==========================================================================

  function automatic logic [63:0] crc64_step(input logic [63:0] crc, input logic [7:0] value);
    logic [63:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--) begin
      next = (next[63] ^ value[i]) ? ({next[62:0], 1'b0} ^ POLY64) : {next[62:0], 1'b0};
    end
    return next;
  endfunction

  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--) begin
      next = (next[15] ^ value[i]) ? ({next[14:0], 1'b0} ^ POLY16) : {next[14:0], 1'b0};
    end
    return next;
  endfunction

  // ==========================================================================
  // Stream generator
  // ==========================================================================

  logic [7:0] gen_queue  [4][$];
  int         gen_mark   [4][$];
  logic       gen_intent [4][$];
  int         gen_flits  [4];

  task automatic push_flit(input int e);
    logic [7:0]  flit [256];
    logic [15:0] crc16;
    logic [63:0] crc64;
    logic [15:0] pid;
    int          length;
    int          bad;
    length = cfg_flit256[e] ? 256 : 68;
    case ($urandom_range(4))
      0: pid = PID_IO;
      1: pid = PID_CACHE;
      2: pid = PID_MEM;
      3: pid = PID_NULL;
      default: pid = 16'($urandom);
    endcase
    flit[0] = pid[15:8];
    flit[1] = pid[7:0];
    for (int i = 2; i < length; i++) begin
      flit[i] = 8'($urandom);
    end
    if (length == 68) begin
      crc16 = '0;
      for (int i = 0; i < 66; i++) begin
        crc16 = crc16_step(crc16, flit[i]);
      end
      flit[66] = crc16[15:8];
      flit[67] = crc16[7:0];
    end else begin
      crc64 = '0;
      for (int i = 0; i < 242; i++) begin
        crc64 = crc64_step(crc64, flit[i]);
      end
      for (int i = 0; i < 8; i++) begin
        flit[242 + i] = crc64[63 - 8*i -: 8];
      end
    end
    // Corrupt one bit, harmless in the FEC bytes
    bad = $urandom_range(4) == 0;
    if (bad != 0) begin
      int position;
      position = $urandom_range(8 * length - 1);
      flit[position / 8][position % 8] = ~flit[position / 8][position % 8];
      if (position / 8 >= 250) begin
        bad = 0;
      end
    end
    for (int i = 0; i < length; i++) begin
      gen_queue[e].push_back(flit[i]);
      gen_mark[e].push_back((i < length - 1) ? 0 : (bad != 0) ? 1 : 2);
    end
    gen_flits[e]++;
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic [7:0]        model_flit   [4][256];
  int                model_pos    [4];
  logic              model_rep    [4];
  logic [3:0]        model_pipe_v [4];
  logic [3:0]        model_pipe_k [4];

  logic [2:0]        exp_valid    [4];
  logic [2:0][255:0] exp_data     [4];
  logic              exp_sof      [4];
  logic              exp_eof      [4];
  logic [15:0]       exp_pid      [4];
  logic              exp_replay   [4];
  logic              exp_res_v    [4];
  logic              exp_res_ok   [4];

  int errors = 0;
  int checked_entries = 0;
  int checked_flits = 0;
  int count_ok    [4][3][2];
  int count_bad   [4][3][2];
  int count_rep   [4][3][2];

  function automatic int width_index(input logic [2:0] quarters);
    return (quarters == 3'd4) ? 0 : (quarters == 3'd2) ? 1 : 2;
  endfunction

  function automatic logic [255:0] model_entry(input int e, input int index);
    logic [255:0] entry;
    int           bytes;
    entry = '0;
    bytes = (index == 7) ? 16 : 32;
    for (int i = 0; i < bytes; i++) begin
      entry[8*i +: 8] = model_flit[e][32*index + 2 + i];
    end
    return entry;
  endfunction

  task automatic model_step(input int e);
    int          width;
    int          first;
    int          slot;
    int          due_ok;
    logic [3:0]  mask;
    logic        up;
    logic        take;
    logic        done;
    logic        ok;
    logic [15:0] crc16;
    logic [63:0] crc64;

    up     = eng_up[e] && (cfg_quarters[e] != 3'd0);
    width  = 16 * int'(cfg_quarters[e]);
    first  = engine_first_byte(e);
    mask   = ((4'b0001 << cfg_quarters[e]) - 4'b0001) << (first / 16);
    take   = up && ((rx_valid_q & mask) == mask);
    done   = 1'b0;
    ok     = 1'b0;
    slot   = 0;

    exp_valid[e]  <= 3'b000;
    exp_sof[e]    <= 1'b0;
    exp_eof[e]    <= 1'b0;

    if (!up) begin
      model_pos[e] = 0;
    end

    if (take) begin
      for (int i = 0; i < width; i++) begin
        if (model_pos[e] == 0) begin
          model_rep[e] = lnk_replay_q[engine_subport(e)];
        end
        model_flit[e][model_pos[e]] = rx_data_q[8*(first + i) +: 8];
        model_pos[e]++;

        // 68-byte flit complete
        if (!cfg_flit256[e] && model_pos[e] == 68) begin
          exp_valid[e]   <= 3'b011;
          exp_data[e][0] <= model_entry(e, 0);
          exp_data[e][1] <= model_entry(e, 1);
          exp_sof[e]     <= 1'b1;
          exp_eof[e]     <= 1'b1;
          exp_pid[e]     <= {model_flit[e][0], model_flit[e][1]};
          exp_replay[e]  <= model_rep[e];
          crc16 = '0;
          for (int b = 0; b < 68; b++) begin
            crc16 = crc16_step(crc16, model_flit[e][b]);
          end
          done = 1'b1;
          ok   = crc16 == 16'h0000;
          model_pos[e] = 0;
        end

        // 256-byte flit entries
        if (cfg_flit256[e] && (model_pos[e] == 242 || (model_pos[e] >= 34 && model_pos[e] < 242 && (model_pos[e] - 34) % 32 == 0))) begin
          int index;
          index = (model_pos[e] == 242) ? 7 : (model_pos[e] - 34) / 32;
          exp_valid[e][slot] <= 1'b1;
          exp_data[e][slot]  <= model_entry(e, index);
          slot++;
          if (index == 0) begin
            exp_sof[e]    <= 1'b1;
            exp_pid[e]    <= {model_flit[e][0], model_flit[e][1]};
            exp_replay[e] <= model_rep[e];
          end
          if (index == 7) begin
            exp_eof[e] <= 1'b1;
          end
        end
        if (cfg_flit256[e] && model_pos[e] == 256) begin
          crc64 = '0;
          for (int b = 0; b < 256; b++) begin
            crc64 = crc64_step(crc64, (b >= 250) ? 8'h00 : model_flit[e][b]);
          end
          done = 1'b1;
          ok   = crc64 == 64'h0;
          model_pos[e] = 0;
        end
      end
    end

    // Model and generator agree on every flit
    if (done) begin
      if (gen_intent[e].size() == 0) begin
        report(e, "model completed a flit the generator did not send");
      end else if (gen_intent[e].pop_front() != ok) begin
        report(e, "model CRC verdict differs from the generator");
      end
    end

    // Result pipe, every stage cleared while down
    exp_res_v[e]    <= up && model_pipe_v[e][2];
    exp_res_ok[e]   <= model_pipe_k[e][2];
    model_pipe_v[e] = up ? {model_pipe_v[e][2:0], done} : 4'b0000;
    model_pipe_k[e] = {model_pipe_k[e][2:0], ok};
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < 4; e++) begin
        model_step(e);
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        model_pos[e]    = 0;
        model_pipe_v[e] = 4'b0000;
        exp_valid[e]   <= 3'b000;
        exp_sof[e]     <= 1'b0;
        exp_eof[e]     <= 1'b0;
        exp_res_v[e]   <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  task automatic report(input int e, input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t engine %0d quarters %0d flit256 %0d: %s", $time, e, cfg_quarters[e], cfg_flit256[e], what);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if (lnk_up_q != lnk_up_i_d) begin
        report(0, "lnk_up_q");
      end
      for (int e = 0; e < 4; e++) begin
        int w;
        w = width_index(cfg_quarters[e]);
        if (ent_valid[e] !== exp_valid[e]) begin
          report(e, $sformatf("ent_valid %b expected %b", ent_valid[e], exp_valid[e]));
        end
        for (int s = 0; s < 3; s++) begin
          if (exp_valid[e][s] && ent_data[e][s] !== exp_data[e][s]) begin
            report(e, $sformatf("ent_data slot %0d\n  got %h\n  exp %h", s, ent_data[e][s], exp_data[e][s]));
          end
          if (exp_valid[e][s]) begin
            checked_entries++;
          end
        end
        if (flit_sof[e] !== exp_sof[e] || flit_eof[e] !== exp_eof[e]) begin
          report(e, $sformatf("sof/eof %b%b expected %b%b", flit_sof[e], flit_eof[e], exp_sof[e], exp_eof[e]));
        end
        if (exp_sof[e] && (flit_pid[e] !== exp_pid[e] || flit_replay[e] !== exp_replay[e])) begin
          report(e, $sformatf("pid %h replay %b expected %h %b", flit_pid[e], flit_replay[e], exp_pid[e], exp_replay[e]));
        end
        if (exp_sof[e] && exp_replay[e]) begin
          count_rep[e][w][cfg_flit256[e]]++;
        end
        if (res_valid[e] !== exp_res_v[e]) begin
          report(e, $sformatf("res_valid %b expected %b", res_valid[e], exp_res_v[e]));
        end else if (exp_res_v[e]) begin
          checked_flits++;
          if (res_ok[e] !== exp_res_ok[e]) begin
            report(e, $sformatf("res_ok %b expected %b", res_ok[e], exp_res_ok[e]));
          end
          if (exp_res_ok[e]) begin
            count_ok[e][w][cfg_flit256[e]]++;
          end else begin
            count_bad[e][w][cfg_flit256[e]]++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [3:0] lnk_up_i_d;
  int         down_count [4];

  // The input register of the link state resets high
  always @(posedge clk) begin
    lnk_up_i_d <= rst_n ? lnk_up_i : '1;
  end

  // One word, driven after the rising edge
  task automatic drive_word(input logic [1:0] bif, input int drop_rate);
    for (int i = 0; i < 16; i++) begin
      rx_data_i[32*i +: 32] = $urandom;
    end
    rx_valid_i   = 4'($urandom);
    lnk_replay_i = 4'($urandom);
    lnk_up_i     = 4'($urandom);
    for (int e = 0; e < 4; e++) begin
      logic [2:0] quarters;
      int         width;
      int         first;
      logic [3:0] mask;
      quarters = engine_quarters(bif, e);
      if (quarters != 3'd0) begin
        width = 16 * int'(quarters);
        first = engine_first_byte(e);
        mask  = ((4'b0001 << quarters) - 4'b0001) << (first / 16);
        if (down_count[e] > 0) begin
          down_count[e]--;
        end else if ($urandom_range(drop_rate) == 0) begin
          down_count[e] = $urandom_range(1, 4);
        end
        up_drive[e] = down_count[e] == 0;
        lnk_replay_i[engine_subport(e)] = $urandom_range(15) == 0;
        if (!up_drive[e]) begin
          gen_queue[e].delete();
          gen_mark[e].delete();
        end else if ($urandom_range(4) != 0) begin
          rx_valid_i = rx_valid_i | mask;
          while (gen_queue[e].size() < width) begin
            push_flit(e);
          end
          for (int i = 0; i < width; i++) begin
            int mark;
            rx_data_i[8*(first + i) +: 8] = gen_queue[e].pop_front();
            mark = gen_mark[e].pop_front();
            if (mark != 0) begin
              gen_intent[e].push_back(mark == 2);
            end
          end
        end else begin
          rx_valid_i = rx_valid_i & ~mask;
        end
      end else begin
        up_drive[e] = 1'b0;
      end
    end
  endtask

  task automatic run_phase(input logic [1:0] bif, input int mode);
    // Every engine down while the setting changes
    for (int e = 0; e < 4; e++) begin
      up_drive[e] = 1'b0;
      down_count[e] = 0;
      gen_queue[e].delete();
      gen_mark[e].delete();
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    for (int e = 0; e < 4; e++) begin
      cfg_quarters[e] = engine_quarters(bif, e);
      cfg_flit256[e]  = (mode == 2) ? 1'($urandom) : 1'(mode);
    end
    for (int c = 0; c < CYCLES_PER_PHASE; c++) begin
      drive_word(bif, 400);
      @(negedge clk);
    end
  endtask

  initial begin
    logic [63:0] check64;
    string       text;

    // Check value of the reference CRC-64
    text = "123456789";
    check64 = '0;
    for (int i = 0; i < 9; i++) begin
      check64 = crc64_step(check64, text[i]);
    end
    if (check64 != 64'h6C40DF5F0B497347) begin
      $display("ERROR reference CRC-64 check value %h", check64);
      errors++;
    end

    for (int e = 0; e < 4; e++) begin
      cfg_quarters[e] = 3'd0;
      cfg_flit256[e]  = 1'b0;
      up_drive[e]     = 1'b0;
      down_count[e]   = 0;
      gen_flits[e]    = 0;
    end
    rx_data_i    = '0;
    rx_valid_i   = '0;
    lnk_up_i     = '0;
    lnk_replay_i = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int round = 0; round < ROUNDS; round++) begin
      for (int bif = 0; bif < 4; bif++) begin
        for (int mode = 0; mode < 3; mode++) begin
          run_phase(2'(bif), mode);
        end
      end
    end
    for (int e = 0; e < 4; e++) begin
      up_drive[e] = 1'b0;
    end
    repeat (8) @(posedge clk);

    // Coverage of every width an engine supports
    $display("engine width flit   clean  failed replay");
    for (int e = 0; e < 4; e++) begin
      for (int w = 0; w < 3; w++) begin
        for (int f = 0; f < 2; f++) begin
          int bytes;
          bytes = 64 >> w;
          if (bytes <= engine_max_bytes(e)) begin
            $display("%6d %5d %4d %7d %7d %6d", e, bytes, f ? 256 : 68, count_ok[e][w][f], count_bad[e][w][f], count_rep[e][w][f]);
            if (count_ok[e][w][f] == 0 || count_bad[e][w][f] == 0 || count_rep[e][w][f] == 0) begin
              $display("ERROR no coverage for engine %0d width %0d flit %0d", e, bytes, f ? 256 : 68);
              errors++;
            end
          end
        end
      end
    end
    for (int e = 0; e < 4; e++) begin
      if (gen_intent[e].size() != 0) begin
        $display("ERROR engine %0d: %0d sent flits never completed", e, gen_intent[e].size());
        errors++;
      end
    end
    $display("entries checked %0d, results checked %0d", checked_entries, checked_flits);
    if (errors == 0) begin
      $display("PASS framer_tb");
    end else begin
      $display("FAIL framer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
