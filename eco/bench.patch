# ============================================================================
# bench.patch  Staging FIFO model and refusals in the bench, release 1.1
# ============================================================================
diff -ruN a/tb/cxl_ingress_tb.sv b/tb/cxl_ingress_tb.sv
--- a/tb/cxl_ingress_tb.sv
+++ b/tb/cxl_ingress_tb.sv
@@ -196,6 +196,24 @@
   longint     captured_edge;
   int         captured_sub;
 
+  // Staging FIFO model, a lower and an upper bound
+  localparam int LOW  = 0;
+  localparam int HIGH = 1;
+
+  int          fifo_count     [2];
+  int          fifo_held      [2][4];
+  stage_send_c fifo_held_send [2][4];
+  int          fifo_peak      [2];
+  longint      offer_clock    [$];
+  int          offer_sub      [$];
+  stage_send_c offer_send     [$];
+  flit_c       commit_wait    [4][$];
+  stage_span_c cur_span       [4];
+  longint      down_edge      [4];
+  int          refusals_seen;
+  int          refusals_sure;
+  int          refusals_maybe;
+
   // Credit accounting
   flit_c open_list [4][2][$];
   int    open_cnt  [4][2];
@@ -451,6 +469,12 @@
     if (corrupt) f.corrupt_left--;
     f.sent_copy(corrupt, cur_bytes[s]);
 
+    // Staging FIFO class of this transmission, from the bytes as sent
+    if (mark && window[s]) cur_span[s] = new();
+    f.send      = new(cur_span[s], edge_index);
+    f.send.io   = cur_bytes[s][0] == 8'hFF && cur_bytes[s][1] == 8'hFF;
+    f.send.sure = f.send.io && f.kind == KIND_IO;
+
     // Entries of a 256-byte flit are written before the flit ends
     if (!corrupt && f.lone && (f.kind == KIND_CACHE || f.kind == KIND_MEM || f.kind == KIND_IO)) begin
       for (int e = 0; e < f.n; e++) begin
@@ -489,6 +513,9 @@
     f         = cur[s];
     cur[s]    = null;
     f.last_edge = edge_index;
+    f.send.done      = 1;
+    f.send.last_edge = edge_index;
+    if (f.send.cut != null && f.send.cut.at < 0) f.send.cut.at = edge_index + 4;
     if (f.kind == KIND_NULL || f.kind == KIND_UNKNOWN) return;
     bad = cur_corrupt[s] && !fec_only(f);
     if (window[s]) begin
@@ -496,12 +523,17 @@
       return;
     end
     if (bad) begin
+      stage_cut_c cut;
       window[s]    = 1;
       pend_fail[s] = f;
       sent_hist[s] = {f};
+      cut          = new(edge_index + 4, 1);
+      f.send.span.cuts.push_back(cut);
       return;
     end
-    commit_outcome(s, f);
+
+    // A clean flit can still be refused, which shows only at its CRC result
+    commit_wait[s].push_back(f);
   endfunction
 
   // One slice of subport s for link edge edge_index
@@ -539,10 +571,19 @@
       data[8*(16*s + b) +: 8] = cur_bytes[s][cur_pos[s]];
       if (measure_on && kind_class(cur[s].kind) == CM) measure_bytes++;
       for (int e = 0; e < cur[s].n; e++) begin
-        if (cur[s].entry_last_byte(e) == cur_pos[s]) cur[s].entry_edge[e] = edge_index;
+        if (cur[s].entry_last_byte(e) != cur_pos[s]) continue;
+        cur[s].entry_edge[e] = edge_index;
+        if (cur[s].wide && cur[s].send.io) fifo_offer(s, cur[s].send, edge_index + 2);
       end
       cur_pos[s]++;
-      if (cur_pos[s] == cur[s].length) finish_flit(s, edge_index);
+      if (cur_pos[s] == cur[s].length) begin
+        // Both entries of a 68-byte flit leave the engine with its last byte
+        if (!cur[s].wide && cur[s].send.io) begin
+          fifo_offer(s, cur[s].send, edge_index + 2);
+          fifo_offer(s, cur[s].send, edge_index + 2);
+        end
+        finish_flit(s, edge_index);
+      end
     end
     for (int q = s; q < s + width; q++) valid[q] = 1'b1;
     replay[s] = mark;
@@ -795,6 +836,216 @@
   end
 
   // ==========================================================================
+  // Staging FIFO model
+  // ==========================================================================
+
+  // The model follows the io entries that each subport offers to the staging
+  // FIFO, from the bytes that the link model sends. Where the datasheet
+  // leaves the fate of an entry open, the lower bound leaves it out and the
+  // upper bound takes it in. A clean io flit may be refused only where the
+  // upper bound finds the FIFO full, and must be refused where the lower
+  // bound does.
+  function automatic void fifo_offer(input int s, input stage_send_c send, input longint clock);
+    offer_clock.push_back(clock);
+    offer_sub.push_back(s);
+    offer_send.push_back(send);
+  endfunction
+
+  // Entries that move in of those waiting, one lane a subport and two for
+  // subport 0 at x16
+  function automatic int fifo_moved(input int s, input int waiting);
+    int lanes;
+    lanes = 1;
+    if (s == 0 && sub_width(cur_set.bif, 0) == 4) lanes = 2;
+    if (waiting < lanes) return waiting;
+    return lanes;
+  endfunction
+
+  // Whether an offered entry enters in each bound, and whether the upper
+  // bound counts it against the room. The lower bound leaves out the
+  // entries of configuration messages and of flits corrupted to the io ID,
+  // those of the two clocks after a link down, and those from 8 clocks
+  // before an io reset to 60 clocks after its release. The upper bound
+  // counts the later entries of a refused flit, as if they were to enter.
+  function automatic void fifo_entry(input int s, input stage_send_c send, input longint clock,
+                                     output bit enter_low, output bit enter_high, output bit counted);
+    bit sure;
+    enter_low  = 0;
+    enter_high = 0;
+    counted    = 0;
+    if (lnk_held || !send.io) return;
+    if (clock >= send.span.drop_at(1)) return;
+    sure = send.sure;
+    if (send.first_edge < down_edge[s] && clock >= down_edge[s]) begin
+      if (clock > down_edge[s] + 1) return;
+      sure = 0;
+    end
+    if (io_on >= 0 && clock >= io_on - 8 && (io_held || send.first_edge <= io_off + 60)) sure = 0;
+    counted    = 1;
+    enter_high = !send.refused;
+    enter_low  = sure && !send.refused && !send.maybe && clock < send.span.drop_at(0);
+  endfunction
+
+  // Held entries of a cut span or a link down are dropped, the upper bound
+  // keeping them two clocks longer after a link down
+  function automatic bit fifo_held_drop(input int s, input int bound, input longint clock);
+    stage_send_c send;
+    send = fifo_held_send[bound][s];
+    if (lnk_held || send == null) return 1;
+    if (clock >= send.span.drop_at(bound == HIGH)) return 1;
+    if (send.first_edge < down_edge[s] && clock >= down_edge[s] + ((bound == HIGH) ? 2 : 0)) return 1;
+    return 0;
+  endfunction
+
+  function automatic void fifo_cut(input stage_send_c send, input bit sure);
+    if (send.cut == null) begin
+      send.cut = new(send.done ? send.last_edge + 4 : -1, sure);
+      send.span.cuts.push_back(send.cut);
+    end
+    if (sure) send.cut.sure = 1;
+  endfunction
+
+  // One link clock of the FIFO, for the entries offered at this edge
+  function automatic void fifo_step();
+    stage_send_c fresh_send [4];
+    int          fresh      [2][4];
+    int          counted    [4];
+    int          held_room  [2][4];
+    bit          full       [2];
+
+    for (int s = 0; s < 4; s++) begin
+      fresh_send[s]  = null;
+      fresh[LOW][s]  = 0;
+      fresh[HIGH][s] = 0;
+      counted[s]     = 0;
+    end
+
+    // Entries offered in this clock
+    while (offer_clock.size() != 0 && offer_clock[0] <= cyc) begin
+      longint      clock;
+      int          s;
+      stage_send_c send;
+      bit          enter_low;
+      bit          enter_high;
+      bit          count_high;
+      clock = offer_clock.pop_front();
+      s     = offer_sub.pop_front();
+      send  = offer_send.pop_front();
+      if (clock < cyc) continue;
+      fifo_entry(s, send, clock, enter_low, enter_high, count_high);
+      fresh_send[s]  = send;
+      fresh[LOW][s]  += int'(enter_low);
+      fresh[HIGH][s] += int'(enter_high);
+      counted[s]     += int'(count_high);
+    end
+
+    // The upper bound counts held entries against the room in the clock in
+    // which they are dropped
+    for (int s = 0; s < 4; s++) begin
+      held_room[HIGH][s] = fifo_held[HIGH][s];
+      for (int b = 0; b < 2; b++) begin
+        if (fifo_held[b][s] != 0 && fifo_held_drop(s, b, cyc)) fifo_held[b][s] = 0;
+      end
+      held_room[LOW][s] = fifo_held[LOW][s];
+    end
+
+    // Room: every entry that enters finds a place, one leaving, and at most
+    // 17 then wait
+    for (int b = 0; b < 2; b++) begin
+      int total;
+      int lanes;
+      total = 0;
+      lanes = 0;
+      for (int s = 0; s < 4; s++) begin
+        int waiting;
+        waiting = held_room[b][s] + ((b == HIGH) ? counted[s] : fresh[LOW][s]);
+        total  += waiting;
+        lanes  += fifo_moved(s, waiting);
+      end
+      full[b] = (fifo_count[b] + lanes > 17) || (fifo_count[b] + total > 18);
+    end
+
+    // Refusals
+    for (int s = 0; s < 4; s++) begin
+      stage_send_c send;
+      send = fresh_send[s];
+      if (send == null || fresh[HIGH][s] == 0) continue;
+      if (full[LOW] && fresh[LOW][s] != 0) begin
+        send.refused   = 1;
+        send.clock     = cyc;
+        fresh[LOW][s]  = 0;
+        fresh[HIGH][s] = 0;
+        fifo_cut(send, 1);
+        refusals_sure++;
+      end else if (full[HIGH]) begin
+        fresh[LOW][s] = 0;
+        if (!send.maybe) begin
+          send.maybe = 1;
+          send.clock = cyc;
+          fifo_cut(send, 0);
+          refusals_maybe++;
+        end
+      end
+    end
+
+    // Entries move in, held ones first, and the FIFO is bypassed when empty
+    for (int b = 0; b < 2; b++) begin
+      int entering;
+      entering = 0;
+      for (int s = 0; s < 4; s++) begin
+        int waiting;
+        int moved;
+        waiting   = fifo_held[b][s] + fresh[b][s];
+        moved     = fifo_moved(s, waiting);
+        entering += moved;
+        fifo_held[b][s] = waiting - moved;
+        if (fresh[b][s] != 0) fifo_held_send[b][s] = fresh_send[s];
+      end
+      if (fifo_count[b] == 0) fifo_count[b] = (entering > 0) ? entering - 1 : 0;
+      else fifo_count[b] = fifo_count[b] - 1 + entering;
+      if (fifo_count[b] > 16) fifo_count[b] = 16;
+      if (fifo_count[b] > fifo_peak[b]) fifo_peak[b] = fifo_count[b];
+    end
+  endfunction
+
+  function automatic void fifo_clear(input int bound);
+    fifo_count[bound] = 0;
+    for (int s = 0; s < 4; s++) begin
+      fifo_held[bound][s]      = 0;
+      fifo_held_send[bound][s] = null;
+    end
+  endfunction
+
+  // A pulse at the CRC result of a clean flit refuses it. The flits that
+  // followed it are in its discard window and are replayed with it.
+  function automatic void fifo_refusal(input int s);
+    flit_c f;
+    flit_c replay [$];
+    f = commit_wait[s][0];
+    if (f.send.refused || f.send.maybe) begin
+      refusals_seen++;
+      fifo_cut(f.send, 1);
+    end else begin
+      fail($sformatf("lnk_crc_err_o[%0d] refuses clean %s flit %0d, though the staging FIFO model leaves room for its entries (%0d to %0d places taken)",
+                     s, f.kind.name(), f.seq, fifo_count[LOW], fifo_count[HIGH]));
+    end
+    replay = commit_wait[s];
+    commit_wait[s] = {};
+    foreach (sent_hist[s][i]) replay.push_back(sent_hist[s][i]);
+    sent_hist[s]  = replay;
+    window[s]     = 1;
+    pend_fail[s]  = null;
+    replay_req[s] = 1;
+  endfunction
+
+  function automatic void fifo_accepted(input int s, input flit_c f);
+    if (f.send.refused)
+      fail($sformatf("io flit %0d of subport %0d committed, though the staging FIFO had no place for its entries at link clock %0d",
+                     f.seq, s, f.send.clock));
+    if (f.send.cut != null) f.send.cut.void_cut = 1;
+  endfunction
+
+  // ==========================================================================
   // Link clock tick
   // ==========================================================================
 
@@ -812,6 +1063,8 @@
     end
     phase_prev = core_phase;
 
+    fifo_step();
+
     // Credits and CRC errors
     for (int s = 0; s < 4; s++) begin
       for (int cls = 0; cls < 2; cls++) begin
@@ -834,7 +1087,9 @@
       if (cyc == busy_due[s] && busy[s] !== 1'b1)
         fail($sformatf("lnk_busy_o[%0d] low at the second edge after its link down", s));
       if (crc_err[s] === 1'b1) begin
-        if (pend_fail[s] != null) begin
+        if (commit_wait[s].size() != 0 && commit_wait[s][0].last_edge + 5 == cyc) begin
+          fifo_refusal(s);
+        end else if (pend_fail[s] != null) begin
           if (cyc - pend_fail[s].last_edge > 12)
             fail($sformatf("CRC error of subport %0d came %0d clocks after the flit", s, cyc - pend_fail[s].last_edge));
           pend_fail[s]  = null;
@@ -851,6 +1106,14 @@
           pend_fail[s] = null;
         end
       end
+
+      // Clean flits whose CRC result passed without a pulse
+      while (commit_wait[s].size() != 0 && commit_wait[s][0].last_edge + 5 <= cyc) begin
+        flit_c f;
+        f = commit_wait[s].pop_front();
+        fifo_accepted(s, f);
+        commit_outcome(s, f);
+      end
     end
 
     // Fabric sampling before each core edge, ready changes between them
@@ -943,6 +1206,12 @@
   endtask
 
   function automatic void link_down(input int s);
+    // Clean flits still waiting for their CRC result are committed, since
+    // a refusal pulse may now be lost with the link
+    while (commit_wait[s].size() != 0) commit_outcome(s, commit_wait[s].pop_front());
+    down_edge[s] = cyc + 2;
+    cur_span[s]  = new();
+
     // The pin falls at the next tick, so busy must be seen three ticks on
     if (present(s) && up_pin[s] && link_ok[s]) busy_due[s] = cyc + 3;
     up_pin[s]  = 0;
@@ -1023,6 +1292,7 @@
   function automatic bit link_idle();
     for (int s = 0; s < 4; s++) begin
       if (to_send[s].size() != 0 || replay_q[s].size() != 0 || sent_hist[s].size() != 0) return 0;
+      if (commit_wait[s].size() != 0) return 0;
       if (cur[s] != null || pend_fail[s] != null || replay_req[s]) return 0;
     end
     return 1;
@@ -1229,6 +1499,7 @@
     io_quiet_to   = 64'h3FFF_FFFF_FFFF;
     io_in_flit    = 0;
     io_served_clear();
+    fifo_clear(LOW);
     for (int s = 0; s < 4; s++) begin
       int keep [$];
       foreach (io_order[s][i]) begin
@@ -1254,6 +1525,8 @@
     io_off      = cyc;
     io_held     = 0;
     io_quiet_to = cyc + 8;
+    fifo_clear(LOW);
+    fifo_clear(HIGH);
   endfunction
 
   // Master reset kills everything and restores the default setting
@@ -1288,11 +1561,15 @@
       open_close_all(s, IO, 0);
       cm_epoch[s]++;
       io_epoch[s]++;
+      commit_wait[s] = {};
+      cur_span[s]    = new();
     end
     cm_exp.delete();
     io_exp.delete();
     watch_flit.delete();
     watch_entry.delete();
+    fifo_clear(LOW);
+    fifo_clear(HIGH);
   endfunction
 
   function automatic void lnk_reset_off();
@@ -1302,6 +1579,8 @@
     io_quiet_to  = cyc + 8;
     cur_set      = default_setting();
     pend_valid   = 0;
+    fifo_clear(LOW);
+    fifo_clear(HIGH);
   endfunction
 
   // Master reset of the given length, then every present subport trained
@@ -2224,6 +2503,44 @@
   endtask
 
 
+  // --------------------------------------------------------------------------
+  // iofull
+  // --------------------------------------------------------------------------
+
+  // x16 with 256-byte flits spends the whole io allotment of four flits at
+  // line rate, and flit fail_at of the burst fails its CRC. The replay meets
+  // the entries of the rewound flits, which still hold their places in the
+  // staging FIFO, and fills it when the third flit fails.
+  task automatic test_iofull();
+    int possible;
+    int seen;
+    apply_setting(full_setting(BIF_X16, 4'b0001), 0);
+    possible = refusals_sure + refusals_maybe;
+    for (int fail_at = 0; fail_at < 4; fail_at++) begin
+      for (int i = 0; i < cur_set.io_allot[0]; i++) begin
+        if (i == fail_at) to_send[0].push_back(corrupt_flit(0, KIND_IO, 100, 1));
+        else push(0, KIND_IO, 1);
+      end
+      quiesce(6000);
+    end
+    if (refusals_sure + refusals_maybe == possible) fail("bench: the io bursts never filled the staging FIFO model");
+
+    // 2x8 with 256-byte flits, two io flits a subport, the first failing on
+    // both subports in the same clock. The first replay of the second flits
+    // is refused at 16 places. Their entries still hold places at the next
+    // replay, so the FIFO holds 15 with no entry held when both subports
+    // offer entries 6 and 7, and only the bound of 17 waiting entries
+    // refuses them.
+    apply_setting(full_setting(BIF_2X8, 4'b0101), 0);
+    seen = refusals_seen;
+    for (int s = 0; s < 4; s += 2) begin
+      to_send[s].push_back(corrupt_flit(s, KIND_IO, 100, 1));
+      push(s, KIND_IO, 1);
+    end
+    quiesce(6000);
+    if (refusals_seen - seen < 4) fail("bench: fewer than four refusals of the 2x8 replays");
+  endtask
+
   // ==========================================================================
   // Command agent
   // ==========================================================================
@@ -2345,9 +2662,16 @@
     if (data[7:6] != 2'b10) return null;
     e   = int'(data[3:1]);
     seq = int'({data[15:8], data[23:16], data[31:24]});
+    f   = null;
     if (cm_exp.exists(seq)) f = cm_exp[seq];
     else if (io_exp.exists(seq)) f = io_exp[seq];
-    else return null;
+
+    // A flit is read once committed at k+4, and the bench takes it as owed
+    // only a clock later, when no refusal pulse came
+    for (int s = 0; s < 4 && f == null; s++) begin
+      foreach (commit_wait[s][i]) if (commit_wait[s][i].seq == seq) f = commit_wait[s][i];
+    end
+    if (f == null) return null;
     if (e >= f.n) return null;
     entry = f.entry(e);
     if (entry[63:0] != data) return null;
@@ -2661,7 +2985,15 @@
       for (int other = 0; other < 4; other++) io_served_written[s][other] = 0;
       ch_last[s]      = -1;
       ready_pct[s]    = 100;
+      cur_span[s]     = new();
+      down_edge[s]    = -1;
     end
+    fifo_clear(LOW);
+    fifo_clear(HIGH);
+    fifo_peak      = '{0, 0};
+    refusals_seen  = 0;
+    refusals_sure  = 0;
+    refusals_maybe = 0;
 
     log_dump  = $test$plusargs("log_dump");
     test_name = "workload";
@@ -2683,7 +3015,9 @@
 
     case (test_name)
       "workload":   test_workload();
-      "crc":        test_crc();
+      // The bench may have twelve runs, so the directed staging FIFO
+      // sequence follows the CRC run; +test=iofull runs it alone.
+      "crc":        begin test_crc(); test_iofull(); end
       "replay":     test_replay();
       "linkdown":   test_linkdown();
       "config":     test_config();
@@ -2695,6 +3029,7 @@
       // the master reset in one run; +test=staging runs it alone.
       "masterup":   begin test_masterup(); test_staging(); end
       "staging":    test_staging();
+      "iofull":     test_iofull();
       "mixed":      test_mixed();
       "drain":      test_drain();
       default:      fail($sformatf("unknown test %s", test_name));
@@ -2702,6 +3037,8 @@
 
     quiesce(6000);
     drain_summary();
+    $display("bench: staging FIFO refusals: %0d seen, %0d sure and %0d possible in the model, peak %0d to %0d places",
+             refusals_seen, refusals_sure, refusals_maybe, fifo_peak[LOW], fifo_peak[HIGH]);
     finished = 1;
     $display("bench: %0d fabric beats, %0d io beats, %0d link clocks", cm_beats, io_beats, cyc);
     if (errors == 0) $display("BENCH PASS");
diff -ruN a/tb/igr_tb_pkg.sv b/tb/igr_tb_pkg.sv
--- a/tb/igr_tb_pkg.sv
+++ b/tb/igr_tb_pkg.sv
@@ -144,6 +144,70 @@
   endfunction
 
   // ==========================================================================
+  // Staging FIFO spans
+  // ==========================================================================
+
+  // A failed or refused flit cuts its span, and entries of the span offered
+  // from the clock of its CRC result (at, edge k+4) or of its pulse (k+5) on
+  // are dropped. The lower bound of the FIFO model takes the first, the
+  // upper bound the second. A possible refusal cuts only the lower bound
+  // until its pulse is seen or due.
+  class stage_cut_c;
+    longint at;
+    bit     sure;
+    bit     void_cut;
+
+    function new(input longint at_clock, input bit is_sure);
+      at       = at_clock;
+      sure     = is_sure;
+      void_cut = 0;
+    endfunction
+  endclass
+
+  // Flits of a subport from one replay mark to the next
+  class stage_span_c;
+    stage_cut_c cuts [$];
+
+    function longint drop_at(input bit upper);
+      longint at;
+      at = 64'h3FFF_FFFF_FFFF;
+      foreach (cuts[i]) begin
+        if (cuts[i].void_cut || cuts[i].at < 0 || (upper && !cuts[i].sure)) continue;
+        if (cuts[i].at + longint'(upper) < at) at = cuts[i].at + longint'(upper);
+      end
+      return at;
+    endfunction
+  endclass
+
+  // One transmission of a flit as the staging FIFO model sees it. A replay
+  // is a new transmission, while entries of the old one may still be offered.
+  class stage_send_c;
+    stage_span_c span;
+    stage_cut_c  cut;
+    bit          io;
+    bit          sure;
+    bit          done;
+    bit          refused;
+    bit          maybe;
+    longint      clock;
+    longint      first_edge;
+    longint      last_edge;
+
+    function new(input stage_span_c send_span, input longint first);
+      span       = send_span;
+      cut        = null;
+      io         = 0;
+      sure       = 0;
+      done       = 0;
+      refused    = 0;
+      maybe      = 0;
+      clock      = -1;
+      first_edge = first;
+      last_edge  = -1;
+    endfunction
+  endclass
+
+  // ==========================================================================
   // Flit
   // ==========================================================================
 
@@ -177,6 +241,8 @@
     longint      last_edge;
     longint      entry_edge [8];
 
+    stage_send_c send;
+
     function new();
       seq          = 0;
       sub          = 0;
@@ -199,6 +265,7 @@
       rotation     = -1;
       first_edge   = 0;
       last_edge    = 0;
+      send         = null;
       for (int i = 0; i < 256; i++) bytes[i] = '0;
       for (int e = 0; e < 8; e++) entry_edge[e] = 0;
     endfunction
diff -ruN a/tests/run_bench.sh b/tests/run_bench.sh
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -51,6 +51,7 @@
   "+test=mixed +seed=5"
   "+test=mixed +seed=6"
   "+test=drain"
+  "+test=iofull"
 )
 passed=0
 failed=0
