# ============================================================================
# bench2.patch  Directed staging FIFO room sequences, after bench.patch
# ============================================================================
diff -ruN a/tb/cxl_ingress_tb.sv b/tb/cxl_ingress_tb.sv
--- a/tb/cxl_ingress_tb.sv
+++ b/tb/cxl_ingress_tb.sv
@@ -213,6 +213,7 @@
   int          refusals_seen;
   int          refusals_sure;
   int          refusals_maybe;
+  string       room_accept    [int];
 
   // Credit accounting
   flit_c open_list [4][2][$];
@@ -1022,6 +1023,8 @@
     flit_c f;
     flit_c replay [$];
     f = commit_wait[s][0];
+    // A flit that a directed sequence's own count expects to be accepted
+    if (room_accept.exists(f.seq)) fail(room_accept[f.seq]);
     if (f.send.refused || f.send.maybe) begin
       refusals_seen++;
       fifo_cut(f.send, 1);
@@ -2541,6 +2544,310 @@
     if (refusals_seen - seen < 4) fail("bench: fewer than four refusals of the 2x8 replays");
   endtask
 
+  // --------------------------------------------------------------------------
+  // ioroom
+  // --------------------------------------------------------------------------
+
+  // Model state after each link clock of a directed sequence
+  typedef struct {
+    int count [2];
+    int held  [2][4];
+  } room_state_t;
+
+  localparam int ROOM_PHASE = 0;
+
+  room_state_t room_hist [longint];
+  longint      room_io_edge;
+
+  always @(posedge io_clk) room_io_edge = edge_of_ps(now_ps());
+
+  // Ticks for the given clocks, keeping the model state, and returns the
+  // first transmission of each watched flit
+  task automatic room_watch(input int clocks, input flit_c watched [$], output stage_send_c sends [$]);
+    sends = {};
+    foreach (watched[i]) sends.push_back(null);
+    repeat (clocks) begin
+      room_state_t state;
+      tick(1);
+      state.count    = fifo_count;
+      state.held     = fifo_held;
+      room_hist[cyc] = state;
+      foreach (watched[i]) if (sends[i] == null && watched[i].send != null) sends[i] = watched[i].send;
+    end
+  endtask
+
+  function automatic bit room_state(input longint clock, input int count);
+    if (!room_hist.exists(clock)) return 0;
+    for (int b = 0; b < 2; b++) begin
+      if (room_hist[clock].count[b] != count) return 0;
+    end
+    return 1;
+  endfunction
+
+  function automatic bit room_held(input longint clock, input int s);
+    return room_hist.exists(clock) && (room_hist[clock].held[LOW][s] != 0 || room_hist[clock].held[HIGH][s] != 0);
+  endfunction
+
+  // 2x8 with 68-byte flits and io allotments of 8, both partitions empty and
+  // the io channel's turn at subport 0. The burst starts in a fixed phase of
+  // the io clock, because the one credit that subport 0 gets back within it
+  // must come in time for its ninth flit.
+  task automatic room_start(input int first = 2);
+    setting_t next;
+    next = full_setting(BIF_2X8, 4'b0000);
+    next.part     = '{4, 0, 4, 0};
+    next.io_allot = '{8, 0, 8, 0};
+    apply_setting(next, 0);
+    push(first, KIND_IO, 1);
+    quiesce(2000);
+    room_hist.delete();
+    while ((cyc - room_io_edge) % 4 != ROOM_PHASE) tick(1);
+  endtask
+
+  // Case 1. Both subports send at line rate, which fills the FIFO to 16 in
+  // clock c-1. In that clock subport 2's engine completes the entries of a
+  // NULL flit and subport 0's those of its ninth io flit, offered at c with
+  // 15 places taken and nothing held.
+  task automatic room_other();
+    flit_c       watched [$];
+    stage_send_c sends [$];
+    flit_c       other;
+    longint      c;
+    room_start();
+    push(0, KIND_IO, 9);
+    push(2, KIND_IO, 8);
+    other = new_flit(2, KIND_NULL);
+    to_send[2].push_back(other);
+    watched = {to_send[0][8], other};
+    room_watch(40, watched, sends);
+    if (sends[0] == null || sends[1] == null || !sends[0].done || !sends[1].done) begin
+      fail("bench: ioroom case 1, the ninth io flit of subport 0 or the NULL flit of subport 2 was never sent");
+    end else begin
+      c = sends[0].last_edge + 2;
+      if (sends[1].last_edge != sends[0].last_edge || !room_state(c - 2, 16) || !room_state(c - 1, 15) ||
+          room_held(c - 1, 0) || room_held(c - 1, 2) || sends[0].refused || sends[0].maybe)
+        fail($sformatf("bench: ioroom case 1 not reached, subport 0's ninth io flit offered at %0d, the NULL flit of subport 2 at %0d",
+                       c, sends[1].last_edge + 2));
+      else
+        $display("bench: ioroom case 1 at link clock %0d, 16 places taken after clock %0d", c, c - 2);
+    end
+    quiesce(6000);
+  endtask
+
+  // CR-2. The eighth io flit F of one subport fails, and F+1 is a mem flit
+  // sent with the io ID, which the steer stage drops in the discard window
+  // at k+5. The other subport's ninth io flit is offered in that clock with
+  // 15 places taken. F+1 takes a cm credit, so the failing subport needs no
+  // credit back. The case runs with either subport failing.
+  task automatic room_window(input int victim);
+    flit_c       watched [$];
+    stage_send_c sends [$];
+    flit_c       failed;
+    flit_c       dropped;
+    longint      c;
+    int          culprit;
+    culprit = 2 - victim;
+    room_start(culprit);
+    push(victim, KIND_IO, 9);
+    push(culprit, KIND_IO, 7);
+    failed = corrupt_flit(culprit, KIND_IO, 40, 1);
+    to_send[culprit].push_back(failed);
+    dropped = new_flit(culprit, KIND_MEM);
+    dropped.pid_swap     = PID_IO;
+    dropped.corrupt_left = 1;
+    to_send[culprit].push_back(dropped);
+    watched = {to_send[victim][8], failed, dropped};
+    room_watch(40, watched, sends);
+    if (sends[0] == null || sends[1] == null || sends[2] == null || !sends[0].done || !sends[2].done) begin
+      fail($sformatf("bench: ioroom CR-2 on subport %0d, a flit of the sequence was never sent", culprit));
+    end else begin
+      c = sends[0].last_edge + 2;
+      if (sends[1].last_edge + 5 != c || sends[2].last_edge + 2 != c || !sends[2].io || sends[2].span.drop_at(1) > c ||
+          !room_state(c - 1, 15) || room_held(c - 1, 0) || room_held(c - 1, 2) || sends[0].refused || sends[0].maybe)
+        fail($sformatf("bench: ioroom CR-2 on subport %0d not reached, subport %0d's ninth io flit offered at %0d, F ended at %0d and F+1 at %0d",
+                       culprit, victim, c, sends[1].last_edge, sends[2].last_edge));
+      else
+        $display("bench: ioroom CR-2 on subport %0d at link clock %0d, F ended at %0d", culprit, c, sends[1].last_edge);
+    end
+    quiesce(6000);
+  endtask
+
+  // CR-1. Subport 0 takes 256-byte flits and an io allotment of one flit,
+  // subport 2 68-byte flits and an allotment of twelve. Subport 0's one io
+  // flit fails twice, so the entries of each rewound transmission keep their
+  // places while subport 2 streams, and the replays need no credit. Subport
+  // 2's NULL flits and the later start of subport 0 place the FIFO at 16
+  // after clock c-1, with one entry of subport 2 held, when the third
+  // transmission offers entries 6 and 7 at c. That clean transmission is
+  // surely refused, and subport 2's next flit offers its two entries at
+  // c+1, where the model finds 17 lanes and 18 waiting entries.
+  task automatic room_refusal();
+    setting_t    next;
+    flit_c       watched [$];
+    stage_send_c sends [$];
+    stage_send_c first [$];
+    stage_send_c tries [$];
+    flit_c       failed;
+    stage_send_c refused;
+    longint      c;
+    bit          held;
+    bit          offered;
+
+    // Setting, both partitions empty, the burst starting one link clock
+    // after an io edge
+    next = full_setting(BIF_2X8, 4'b0001);
+    next.part     = '{1, 0, 3, 0};
+    next.io_allot = '{1, 0, 12, 0};
+    apply_setting(next, 0);
+    push(2, KIND_IO, 2);
+    quiesce(2000);
+    room_hist.delete();
+    while ((cyc - room_io_edge) % 4 != 1) tick(1);
+
+    // Traffic
+    failed = corrupt_flit(0, KIND_IO, 40, 2);
+    to_send[0].push_back(failed);
+    to_send[2].push_back(new_flit(2, KIND_NULL));
+    push(2, KIND_IO, 4);
+    to_send[2].push_back(new_flit(2, KIND_NULL));
+    push(2, KIND_IO, 7);
+    to_send[2].push_back(new_flit(2, KIND_NULL));
+    push(2, KIND_IO, 5);
+    watched = {failed};
+    foreach (to_send[2][i]) if (to_send[2][i].kind == KIND_IO) watched.push_back(to_send[2][i]);
+    foreach (watched[i]) first.push_back(null);
+    hold[0] = 1;
+    room_watch(4, watched, sends);
+    hold[0] = 0;
+
+    // Every transmission of subport 0's flit, the first of subport 2's
+    repeat (56) begin
+      room_watch(1, watched, sends);
+      if (sends[0] != null && (tries.size() == 0 || tries[$] != sends[0])) tries.push_back(sends[0]);
+      foreach (sends[i]) if (first[i] == null) first[i] = sends[i];
+    end
+
+    // The case
+    refused = null;
+    foreach (tries[i]) if (refused == null && (tries[i].refused || tries[i].maybe)) refused = tries[i];
+    if (refused == null) begin
+      fail("bench: ioroom CR-1 not reached, no transmission of subport 0's io flit was refused");
+    end else begin
+      c       = refused.clock;
+      held    = room_hist.exists(c - 1) && room_hist[c - 1].held[LOW][2] == 1 && room_hist[c - 1].held[HIGH][2] == 1;
+      offered = 0;
+      for (int i = 1; i < first.size(); i++) begin
+        if (first[i] != null && first[i].done && first[i].last_edge + 2 == c + 1 && first[i].sure &&
+            !first[i].refused && !first[i].maybe)
+          offered = 1;
+      end
+      if (!refused.refused)
+        fail($sformatf("bench: ioroom CR-1 not reached, subport 0 possibly refused at %0d", c));
+      else if (!refused.done || refused.last_edge + 2 != c || !room_state(c - 1, 16) || !held ||
+               room_held(c - 1, 0) || !room_state(c, 16) || !offered)
+        fail($sformatf("bench: ioroom CR-1 not reached, subport 0 refused at %0d", c));
+      else
+        $display("bench: ioroom CR-1 at link clock %0d", c);
+    end
+    quiesce(6000);
+  endtask
+
+  // Later entries of a refused flit. The setting and subport 0's flit are
+  // those of CR-1, with the burst in io phase 0, subport 0 two clocks late
+  // and two NULL flits after subport 2's fourth io flit. The clean third
+  // transmission is surely refused at entry 5 in clock c, with 16 places
+  // taken after c-1 and one entry of subport 2 held. Entries 6 and 7 follow
+  // at c+1 and take no place, so 15 places are taken after c+1 with nothing
+  // held, and subport 2's next flit, offered alone at c+2, must be accepted
+  // at 16 lanes and 17 waiting. A count that took entries 6 and 7 as
+  // entering would find 16 places taken with entry 7 held, 18 lanes and 19
+  // waiting, and refuse it.
+  task automatic room_later();
+    setting_t    next;
+    flit_c       watched [$];
+    stage_send_c sends [$];
+    stage_send_c first [$];
+    stage_send_c tries [$];
+    flit_c       failed;
+    stage_send_c refused;
+    longint      c;
+    int          target;
+    int          count;
+    bit          reached;
+
+    // Setting of CR-1, both partitions empty
+    next = full_setting(BIF_2X8, 4'b0001);
+    next.part     = '{1, 0, 3, 0};
+    next.io_allot = '{1, 0, 12, 0};
+    apply_setting(next, 0);
+    push(2, KIND_IO, 2);
+    quiesce(2000);
+    room_hist.delete();
+    while ((cyc - room_io_edge) % 4 != ROOM_PHASE) tick(1);
+
+    // Traffic
+    failed = corrupt_flit(0, KIND_IO, 40, 2);
+    to_send[0].push_back(failed);
+    push(2, KIND_IO, 4);
+    repeat (2) to_send[2].push_back(new_flit(2, KIND_NULL));
+    push(2, KIND_IO, 11);
+    watched = {failed};
+    foreach (to_send[2][i]) if (to_send[2][i].kind == KIND_IO) watched.push_back(to_send[2][i]);
+    foreach (watched[i]) first.push_back(null);
+    hold[0] = 1;
+    room_watch(2, watched, sends);
+    hold[0] = 0;
+
+    // The case is known at c+2, three clocks before a refusal would pulse
+    refused = null;
+    reached = 0;
+    repeat (60) begin
+      room_watch(1, watched, sends);
+      if (sends[0] != null && (tries.size() == 0 || tries[$] != sends[0])) tries.push_back(sends[0]);
+      foreach (sends[i]) if (first[i] == null) first[i] = sends[i];
+      if (refused == null) foreach (tries[i]) if (refused == null && (tries[i].refused || tries[i].maybe)) refused = tries[i];
+      if (refused == null || cyc != refused.clock + 2) continue;
+
+      c      = refused.clock;
+      target = -1;
+      for (int i = 1; i < first.size(); i++) begin
+        if (first[i] != null && first[i].done && first[i].last_edge + 2 == c + 2) target = i;
+      end
+      if (!refused.refused || tries.size() != 3 || refused != tries[2] || !refused.done ||
+          refused.last_edge + 2 != c + 1 || !room_state(c - 1, 16) || room_hist[c - 1].held[LOW][2] != 1 ||
+          room_hist[c - 1].held[HIGH][2] != 1 || room_held(c - 1, 0) || !room_state(c, 16) ||
+          !room_state(c + 1, 15) || room_held(c + 1, 0) || room_held(c + 1, 2) || target < 0 ||
+          !first[target].sure || first[target].maybe) begin
+        fail($sformatf("bench: ioroom later entries not reached, subport 0 refused at %0d in transmission %0d",
+                       c, tries.size()));
+        continue;
+      end
+
+      // Room at c+2 by the rule, nothing held: one lane, two entries waiting
+      reached = 1;
+      count   = room_hist[c + 1].count[LOW];
+      if (count + 1 <= 17 && count + 2 <= 18)
+        room_accept[watched[target].seq] = $sformatf(
+          "bench: ioroom later entries, lnk_crc_err_o[2] refuses clean io flit %0d offered alone at link clock %0d with %0d places taken and nothing held, though entries 6 and 7 of subport 0's flit refused at %0d take no place",
+          watched[target].seq, c + 2, count, c);
+      $display("bench: ioroom later entries at link clock %0d, subport 0 refused at %0d", c + 2, c);
+    end
+    if (refused == null) fail("bench: ioroom later entries not reached, no transmission of subport 0's io flit was refused");
+    else if (!reached && cyc < refused.clock + 2) fail("bench: ioroom later entries not reached before the end of the watch");
+    quiesce(6000);
+    room_accept.delete();
+  endtask
+
+  task automatic test_ioroom();
+    ready_pct    = '{100, 100, 100, 100};
+    io_ready_pct = 100;
+    room_other();
+    room_window(0);
+    room_window(2);
+    room_refusal();
+    room_later();
+  endtask
+
   // ==========================================================================
   // Command agent
   // ==========================================================================
@@ -3021,7 +3328,9 @@
       "replay":     test_replay();
       "linkdown":   test_linkdown();
       "config":     test_config();
-      "backpressure": test_backpressure();
+      // The staging FIFO room sequences follow the backpressure run, as the
+      // bench may have twelve runs; +test=ioroom runs them alone.
+      "backpressure": begin test_backpressure(); test_ioroom(); end
       "pidswap":    test_pidswap();
       "resets":     test_resets();
       "resetmin":   test_resetmin();
@@ -3030,6 +3339,7 @@
       "masterup":   begin test_masterup(); test_staging(); end
       "staging":    test_staging();
       "iofull":     test_iofull();
+      "ioroom":     test_ioroom();
       "mixed":      test_mixed();
       "drain":      test_drain();
       default:      fail($sformatf("unknown test %s", test_name));
