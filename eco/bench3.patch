# ============================================================================
# bench3.patch  Credit, busy, replay, link-up and reset directed runs
# ============================================================================
diff -ruN a/tb/cxl_ingress_tb.sv b/tb/cxl_ingress_tb.sv
--- a/tb/cxl_ingress_tb.sv
+++ b/tb/cxl_ingress_tb.sv
@@ -215,6 +215,14 @@
   int          refusals_maybe;
   string       room_accept    [int];
 
+  // Directed sequences of the credit, busy and link-up rules
+  bit          junk_all       [4];
+  bit          stall_on;
+  bit          up_armed;
+  setting_t    up_next;
+  longint      up_edge;
+  int          only_case;
+
   // Credit accounting
   flit_c open_list [4][2][$];
   int    open_cnt  [4][2];
@@ -427,6 +435,7 @@
   function automatic bit start_next(input int s, input bit must, input longint edge_index);
     flit_c f;
     bit    mark;
+    bit    early;
     bit    corrupt;
     int    cls;
     f    = null;
@@ -470,8 +479,12 @@
     if (corrupt) f.corrupt_left--;
     f.sent_copy(corrupt, cur_bytes[s]);
 
+    // A mark sent before the pulse of the failure is sampled is ignored, and
+    // the window stays open
+    early = mark && window[s] && pend_fail[s] != null;
+
     // Staging FIFO class of this transmission, from the bytes as sent
-    if (mark && window[s]) cur_span[s] = new();
+    if (mark && window[s] && !early) cur_span[s] = new();
     f.send      = new(cur_span[s], edge_index);
     f.send.io   = cur_bytes[s][0] == 8'hFF && cur_bytes[s][1] == 8'hFF;
     f.send.sure = f.send.io && f.kind == KIND_IO;
@@ -498,7 +511,7 @@
     cur_corrupt[s] = corrupt;
     cur_mark[s]    = mark;
     f.first_edge   = edge_index;
-    if (mark) window[s] = 0;
+    if (mark && !early) window[s] = 0;
     return 1;
   endfunction
 
@@ -547,7 +560,7 @@
     bytes = 16 * width;
     mark  = 0;
     if (!up_pin[s] || !link_ok[s]) begin
-      if (junk[s] && ($urandom % 2)) begin
+      if (junk[s] && (junk_all[s] || ($urandom % 2))) begin
         for (int b = 0; b < bytes; b++) begin
           if (junk_flit[s] == null || junk_pos[s] == junk_flit[s].length) begin
             junk_flit[s] = make_flit(s, random_cm(), cur_set.wide[s], 0);
@@ -1171,6 +1184,9 @@
       end
     end
 
+    stall_check();
+    up_step();
+
     // Link drive
     data   = '0;
     for (int i = 0; i < 16; i++) data[32*i +: 32] = $urandom;
@@ -1459,12 +1475,24 @@
   // Resets
   // ==========================================================================
 
+  // The core and io synchronizers sample their resets. Counting the edges
+  // of a domain's clock from the first one after the assertion, the link
+  // side takes the reset after the third, and the domain's outputs are
+  // first registered in reset at the fourth. The master reset still clears
+  // every domain at once.
+  localparam int RESET_LINK_EDGE  = 3;
+  localparam int RESET_VALID_EDGE = 4;
+
+  // Minimum lengths of the core and io resets in link clocks
+  localparam int CORE_RESET_MIN = 22;
+  localparam int IO_RESET_MIN   = 44;
+
   function automatic void core_reset_on();
     core_on        = cyc + 1;
     core_held      = 1;
     rst_core_n     = 1'b0;
-    fab_ignore_to  = cyc + 3;
-    fab_quiet_from = cyc + 3;
+    fab_ignore_to  = cyc + 3 + 2 * (RESET_VALID_EDGE - 1);
+    fab_quiet_from = cyc + 3 + 2 * (RESET_VALID_EDGE - 1);
     fab_quiet_to   = 64'h3FFF_FFFF_FFFF;
     for (int s = 0; s < 4; s++) begin
       int keep [$];
@@ -1497,8 +1525,8 @@
     io_on         = cyc + 1;
     io_held       = 1;
     rst_io_n      = 1'b0;
-    io_ignore_to  = cyc + 5;
-    io_quiet_from = cyc + 6;
+    io_ignore_to  = cyc + 5 + 4 * (RESET_VALID_EDGE - 1);
+    io_quiet_from = cyc + 6 + 4 * (RESET_VALID_EDGE - 1);
     io_quiet_to   = 64'h3FFF_FFFF_FFFF;
     io_in_flit    = 0;
     io_served_clear();
@@ -2266,7 +2294,7 @@
         to_send[s].push_front(corrupt_flit(s, random_cm(), 12, 1));
         to_send[s].push_back(corrupt_flit(s, KIND_IO, 30, 1));
       end
-      tick(24);
+      tick(CORE_RESET_MIN + 8);
       core_reset_off();
       quiesce(8000);
 
@@ -2278,7 +2306,7 @@
         to_send[s].push_front(corrupt_flit(s, KIND_IO, 8, 1));
         to_send[s].push_back(corrupt_flit(s, KIND_MEM, 50, 1));
       end
-      tick(40);
+      tick(IO_RESET_MIN + 8);
       io_reset_off();
       quiesce(8000);
 
@@ -2308,7 +2336,7 @@
     tick(60);
     if (to_send[2].size() == 0) fail("bench: subport 2 still holds io credits with its io channel stalled");
     io_reset_on();
-    tick(32);
+    tick(IO_RESET_MIN);
     io_reset_off();
     quiesce(8000);
     io_ready_pct = 100;
@@ -2329,18 +2357,33 @@
       tick(50 + $urandom % 150);
       choice = k;
       case (choice)
-        0: begin core_reset_on(); tick(16); core_reset_off(); end
-        1: begin io_reset_on(); tick(32); io_reset_off(); end
-        2: begin core_reset_on(); io_reset_on(); tick(16); core_reset_off(); tick(16); io_reset_off(); end
-        3: begin io_reset_on(); tick(3); core_reset_on(); tick(16); core_reset_off(); tick(13); io_reset_off(); end
+        0: begin core_reset_on(); tick(CORE_RESET_MIN); core_reset_off(); end
+        1: begin io_reset_on(); tick(IO_RESET_MIN); io_reset_off(); end
+        2: begin
+          core_reset_on();
+          io_reset_on();
+          tick(CORE_RESET_MIN);
+          core_reset_off();
+          tick(IO_RESET_MIN - CORE_RESET_MIN);
+          io_reset_off();
+        end
+        3: begin
+          io_reset_on();
+          tick(3);
+          core_reset_on();
+          tick(CORE_RESET_MIN);
+          core_reset_off();
+          tick(IO_RESET_MIN - CORE_RESET_MIN - 3);
+          io_reset_off();
+        end
         4: begin
           for (int s = 0; s < 4; s++) up_pin[s] = 0;
           core_reset_on();
           io_reset_on();
           lnk_reset_on();
-          tick(16);
+          tick(CORE_RESET_MIN);
           core_reset_off();
-          tick(16);
+          tick(IO_RESET_MIN - CORE_RESET_MIN);
           io_reset_off();
           lnk_reset_off();
           tick(8);
@@ -2364,7 +2407,7 @@
       wait_link_idle(200);
       tick(offset);
       core_reset_on();
-      tick(16);
+      tick(CORE_RESET_MIN);
       core_reset_off();
       push(0, KIND_MEM, 2);
       quiesce(3000);
@@ -2378,7 +2421,7 @@
       wait_link_idle(200);
       tick(offset);
       io_reset_on();
-      tick(32);
+      tick(IO_RESET_MIN);
       io_reset_off();
       push(2, KIND_IO, 2);
       quiesce(3000);
@@ -2441,8 +2484,8 @@
       random_traffic(20 + $urandom % 40, 30, 5, 10);
       tick(100 + $urandom % 100);
       case ($urandom % 4)
-        0: begin core_reset_on(); tick(16 + $urandom % 8); core_reset_off(); end
-        1: begin io_reset_on(); tick(32 + $urandom % 8); io_reset_off(); end
+        0: begin core_reset_on(); tick(CORE_RESET_MIN + $urandom % 8); core_reset_off(); end
+        1: begin io_reset_on(); tick(IO_RESET_MIN + $urandom % 8); io_reset_off(); end
         2: begin
           int s;
           s = 0;
@@ -2848,6 +2891,537 @@
     room_later();
   endtask
 
+  // --------------------------------------------------------------------------
+  // stallcredit
+  // --------------------------------------------------------------------------
+
+  bit stall_flagged [4];
+  int stall_most    [4];
+
+  function automatic bit pick(input int index);
+    return only_case < 0 || only_case == index;
+  endfunction
+
+  // Places of subport s from its oldest undelivered committed entry to C
+  function automatic int stall_span(input int s);
+    int span;
+    bit head;
+    span = 0;
+    head = 1;
+    foreach (cm_order[s][i]) begin
+      flit_c f;
+      int    e;
+      if (!cm_exp.exists(cm_order[s][i])) continue;
+      f = cm_exp[cm_order[s][i]];
+      e = 0;
+      if (head) while (e < f.n && f.got[e]) e++;
+      span += f.n - e;
+      head  = 0;
+    end
+    return span;
+  endfunction
+
+  // Every cm credit held or spent must find n places behind the oldest
+  // unread entry. The read side can be two entries a channel ahead of the
+  // beats seen here, which the margin of two places a bank covers.
+  function automatic void stall_check();
+    if (!stall_on) return;
+    for (int s = 0; s < 4; s++) begin
+      int n;
+      int spent;
+      int places;
+      if (!present(s) || !crd_ok[s] || stall_flagged[s]) continue;
+      n     = entries_per_flit(cur_set, s);
+      spent = 0;
+      foreach (open_list[s][CM][i]) begin
+        flit_c f;
+        f = open_list[s][CM][i];
+        if (f.open && !(cm_exp.exists(f.seq) && cm_exp[f.seq] == f)) spent++;
+      end
+      places = (credit[s][CM] + spent) * n + stall_span(s);
+      if (places > stall_most[s]) stall_most[s] = places;
+      if (places > allot(s, CM) * n + 2 * sub_width(cur_set.bif, s)) begin
+        stall_flagged[s] = 1;
+        fail($sformatf("stallcredit: subport %0d holds or has spent %0d cm credits with %0d places from its oldest undelivered entry to C, %0d places where the allotment and the read-ahead allow %0d, so a credit came back without a place for its flit",
+                       s, credit[s][CM] + spent, stall_span(s), places, allot(s, CM) * n + 2 * sub_width(cur_set.bif, s)));
+      end
+    end
+  endfunction
+
+  // Channel c stays stalled while subport s sends cache flits back to back on
+  // its credits, and the other subport of 2x8 streams beside it. The link
+  // layer must run out of credits instead of seeing a refusal.
+  task automatic stall_case(input int s, input int c);
+    int dry;
+    ready_pct     = '{100, 100, 100, 100};
+    io_ready_pct  = 100;
+    stall_flagged = '{0, 0, 0, 0};
+    stall_most    = '{0, 0, 0, 0};
+    stall_on      = 1;
+    ready_pct[c]  = 0;
+    tick(1);
+    push(s, KIND_CACHE, 3 * cur_set.cm_allot[s]);
+    if (s != 2 - s && present(2 - s)) push_mix(2 - s, 150, 20);
+    dry = 0;
+    repeat (1200) begin
+      tick(1);
+      if (credit[s][CM] == 0 && to_send[s].size() != 0) dry++;
+    end
+    if (dry == 0)
+      fail($sformatf("stallcredit: subport %0d never ran out of cm credits while fab%0d_ready_i was low", s, c));
+    $display("bench: stallcredit subport %0d, fab%0d stalled, out of credits for %0d link clocks, at most %0d places held or owed, %0d allowed",
+             s, c, dry, stall_most[s], allot(s, CM) * entries_per_flit(cur_set, s) + 2 * sub_width(cur_set.bif, s));
+    ready_pct[c] = 100;
+    quiesce(20000);
+    stall_on = 0;
+  endtask
+
+  // Start of a directed sequence that follows another run
+  task automatic fresh_start();
+    quiesce(6000);
+    master_reset(32);
+  endtask
+
+  task automatic test_stallcredit();
+    // Default setting, fab3_ready_i low from one clock before the flits
+    if (pick(0)) stall_case(0, 3);
+    if (pick(1)) begin
+      apply_setting(full_setting(BIF_X16, 4'b0001), 0);
+      stall_case(0, 1);
+    end
+    if (pick(2)) begin
+      apply_setting(full_setting(BIF_2X8, 4'b0000), 0);
+      stall_case(0, 1);
+    end
+    if (pick(3)) begin
+      apply_setting(full_setting(BIF_2X8, 4'b0100), 0);
+      stall_case(2, 3);
+    end
+    if (pick(4)) begin
+      apply_setting(full_setting(BIF_2X8, 4'b0001), 0);
+      stall_case(2, 2);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // busyscope
+  // --------------------------------------------------------------------------
+
+  // Edge, counted from the last byte of a configuration message, at which
+  // lnk_busy_o of the subports that it affects is registered high
+  localparam int BUSY_RISE = 10;
+
+  // A message on subport via changes one field of subport target. The other
+  // subport's busy must stay low until the setting has taken effect.
+  task automatic scope_case(input int via, input int target, input int field);
+    setting_t next;
+    flit_c    message;
+    longint   rise;
+    int       other;
+    int       waited;
+    string    name;
+    next  = cur_set;
+    other = 2 - target;
+    case (field)
+      0: begin
+        next.cm_allot[target] = cur_set.cm_allot[target] - 1;
+        name = "cm allotment";
+      end
+      1: begin
+        next.io_allot[target] = cur_set.io_allot[target] - 1;
+        name = "io allotment";
+      end
+      default: begin
+        next.part[target] = cur_set.part[target] - 1;
+        name = "io partition";
+      end
+    endcase
+    if (!setting_legal(next) || sub_affected(cur_set, next, other) || !sub_affected(cur_set, next, target))
+      fail($sformatf("bench: busyscope setting does not affect subport %0d alone", target));
+
+    // Busy of each subport in every clock from the message's last byte
+    push_config(via, next);
+    message = to_send[via][$];
+    rise    = -1;
+    while (message.send == null || !message.send.done || cyc < message.last_edge + 40) begin
+      tick(1);
+      if (message.send == null || !message.send.done) continue;
+      if (busy[other] !== 1'b0)
+        fail($sformatf("busyscope: lnk_busy_o[%0d] high at edge k+%0d after a message on subport %0d that changes only the %s of subport %0d",
+                       other, cyc - message.last_edge, via, name, target));
+      if (rise < 0 && busy[target] === 1'b1) rise = cyc;
+    end
+    if (rise != message.last_edge + BUSY_RISE)
+      fail($sformatf("busyscope: lnk_busy_o[%0d] registered high at edge k+%0d after the message, expected k+%0d",
+                     target, rise - message.last_edge, BUSY_RISE));
+    else
+      $display("bench: busyscope %s of subport %0d on subport %0d, lnk_busy_o[%0d] high from k+%0d", name, target, via,
+               target, BUSY_RISE);
+
+    // The setting waits for the target's link alone
+    link_down(target);
+    waited = 0;
+    while (busy[target] !== 1'b0 && waited < 4000) begin
+      tick(1);
+      waited++;
+      if (busy[other] !== 1'b0)
+        fail($sformatf("busyscope: lnk_busy_o[%0d] high while the setting waits for subport %0d", other, target));
+    end
+    tick(2);
+    cur_set    = held_setting(next);
+    pend_valid = 0;
+    cm_epoch[target]++;
+    io_epoch[target]++;
+    link_up(target);
+    wait_credits(target, 600);
+    push_mix(0, 12, 30);
+    push_mix(2, 12, 30);
+    quiesce(6000);
+  endtask
+
+  task automatic test_busyscope();
+    setting_t base;
+    base = full_setting(BIF_2X8, 4'b0000);
+    base.cm_allot = '{64, 0, 64, 0};
+    apply_setting(base, 0);
+    if (pick(0)) scope_case(0, 0, 0);
+    if (pick(1)) scope_case(0, 2, 0);
+    if (pick(2)) scope_case(2, 2, 1);
+    if (pick(3)) scope_case(2, 0, 1);
+    if (pick(4)) scope_case(0, 2, 2);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // earlymark
+  // --------------------------------------------------------------------------
+
+  // Flit F of subport s fails with its last byte at edge k, and G starts at
+  // k+gap with a replay mark on its first slice, before the link layer
+  // samples the pulse at k+6. G must be dropped with the window and
+  // delivered once, after F, from the replay.
+  task automatic mark_case(input int s, input int gap, input kind_t kind);
+    flit_c  failed;
+    flit_c  marked;
+    longint k;
+    wait_link_idle(2000);
+    failed = corrupt_flit(s, KIND_CACHE, 100, 1);
+    marked = new_flit(s, kind);
+    to_send[s].push_back(failed);
+    while (cur[s] != failed) tick(1);
+    hold[s] = 1;
+    while (cur[s] == failed) tick(1);
+    k = failed.last_edge;
+    tick(gap - 1);
+    to_send[s].push_back(marked);
+    force_mark[s] = 1;
+    hold[s]       = 0;
+    tick(1);
+    if (cur[s] != marked || marked.first_edge != k + gap || !cur_mark[s])
+      fail($sformatf("bench: earlymark not reached on subport %0d, the marked flit does not start at k+%0d", s, gap));
+    else
+      $display("bench: earlymark subport %0d, F ends at %0d, marked %s flit %0d starts at k+%0d", s, k,
+               kind.name(), marked.seq, gap);
+    quiesce(6000);
+    if (marked.got != 8'((1 << marked.n) - 1))
+      fail($sformatf("earlymark: flit %0d of subport %0d, marked at k+%0d, never delivered", marked.seq, s, gap));
+  endtask
+
+  task automatic test_earlymark();
+    apply_setting(full_setting(BIF_X16, 4'b0001), 0);
+    if (pick(0)) mark_case(0, 4, KIND_MEM);
+    if (pick(1)) mark_case(0, 5, KIND_MEM);
+    if (pick(2)) mark_case(0, 4, KIND_IO);
+    apply_setting(full_setting(BIF_2X8, 4'b0101), 0);
+    for (int gap = 3; gap < 6; gap++) begin
+      if (pick(gap)) mark_case(0, gap, KIND_MEM);
+      if (pick(gap + 3)) mark_case(2, gap, KIND_IO);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // upedge
+  // --------------------------------------------------------------------------
+
+  // Called in the clock of edge X, once lnk_busy_o[2] is registered low with
+  // the new setting in effect. Subport 2's link layer starts its stream in
+  // the slice of X+1, the first edge at which it samples busy low.
+  function automatic void up_step();
+    if (!up_armed || busy[2] !== 1'b0) return;
+    up_armed   = 0;
+    up_edge    = cyc;
+    cur_set    = up_next;
+    pend_valid = 0;
+    for (int s = 0; s < 4; s++) begin
+      cm_epoch[s]++;
+      io_epoch[s]++;
+    end
+    link_ok[2] = 1;
+    crd_ok[2]  = 1;
+    hold[2]    = 0;
+    to_send[2].push_front(new_flit(2, KIND_NULL));
+  endfunction
+
+  // Subport 2 is down and drained when a message on subport 0 changes its cm
+  // allotment, and with both set that of subport 0 as well. Its link layer
+  // raises lnk_up_i[2] in the clock before edge X, at which busy is
+  // registered high, and starts a NULL flit in the slice of X. The subport
+  // is up from X, and the setting waits for its link.
+  task automatic up_busy_edge(input bit both);
+    setting_t base;
+    setting_t next;
+    flit_c    message;
+    longint   offset;
+    longint   rise;
+    longint   edge_x;
+    int       waited;
+    bit       came;
+    base = full_setting(BIF_2X8, 4'b0000);
+    apply_setting(base, 0);
+    next = base;
+    if (both) next.cm_allot[0] = base.cm_allot[0] - 1;
+    next.cm_allot[2] = base.cm_allot[2] - 1;
+    link_down(2);
+    wait_busy(2, 0, 4000, "upedge drain");
+    tick(40);
+
+    // Edge of the rise after the message's last byte, then the message
+    // withdrawn by one that restores the active setting
+    push_config(0, next);
+    message = to_send[0][$];
+    rise    = -1;
+    waited  = 0;
+    while (rise < 0 && waited < 400) begin
+      tick(1);
+      waited++;
+      if (message.send != null && message.send.done && busy[2] === 1'b1) rise = cyc;
+    end
+    if (rise < 0) begin
+      fail("bench: upedge at the busy rise, lnk_busy_o[2] never rose for the message");
+      return;
+    end
+    offset = rise - message.last_edge;
+    push_config(0, base);
+    wait_link_idle(2000);
+    wait_busy(0, 0, 4000, "upedge withdrawn setting");
+    wait_busy(2, 0, 4000, "upedge withdrawn setting");
+    pend_valid = 0;
+    tick(20);
+
+    // The message again, lnk_up_i[2] high from the clock before X
+    push_config(0, next);
+    message = to_send[0][$];
+    waited  = 0;
+    while ((message.send == null || !message.send.done) && waited < 400) begin
+      tick(1);
+      waited++;
+    end
+    edge_x = message.last_edge + offset;
+    while (cyc < edge_x - 2) tick(1);
+    if (cyc != edge_x - 2 || busy[2] !== 1'b0) fail("bench: upedge at the busy rise not reached, busy high before the clock of X");
+    to_send[2].push_back(new_flit(2, KIND_NULL));
+    push_mix(2, 40, 20);
+    up_pin[2]  = 1;
+    link_ok[2] = 1;
+    crd_ok[2]  = 1;
+    hold[2]    = 0;
+    tick(1);
+    if (cur[2] == null || cur[2].first_edge != edge_x || busy[2] !== 1'b0)
+      fail("bench: upedge at the busy rise not reached, lnk_up_i[2] does not rise with a NULL flit in the clock before X while busy is low");
+    tick(1);
+    if (busy[2] !== 1'b1)
+      fail($sformatf("bench: upedge at the busy rise not reached, lnk_busy_o[2] not registered high at edge X (%0d)", edge_x));
+
+    // Subport 2 up from X returns its credits
+    came   = 0;
+    waited = 0;
+    while (!came && waited < 40) begin
+      tick(1);
+      waited++;
+      came = crd_cm[2] === 1'b1 || crd_io[2] === 1'b1;
+    end
+    if (!came)
+      fail($sformatf("upedge: subport 2 returned no credit within 40 link clocks of edge %0d, where lnk_up_i[2] was sampled high with lnk_busy_o[2] low",
+                     edge_x));
+    else
+      $display("bench: upedge at the busy rise, subport 2 up at edge %0d, k+%0d, first credit at %0d", edge_x, offset, cyc);
+    tick(200);
+
+    // The setting waits for subport 2's link
+    if (both) link_down(0);
+    for (int i = 0; i < 300; i++) begin
+      tick(1);
+      if (busy[2] !== 1'b1) begin
+        fail("upedge: lnk_busy_o[2] fell while subport 2 is up, so the setting took effect under its link");
+        break;
+      end
+    end
+    link_down(2);
+    if (both) wait_busy(0, 0, 4000, "upedge setting");
+    wait_busy(2, 0, 4000, "upedge setting");
+    tick(2);
+    cur_set    = held_setting(next);
+    pend_valid = 0;
+    for (int s = both ? 0 : 2; s < 4; s += 2) begin
+      cm_epoch[s]++;
+      io_epoch[s]++;
+    end
+    all_up();
+    all_credits();
+    push_mix(0, 20, 30);
+    push_mix(2, 20, 30);
+    quiesce(6000);
+  endtask
+
+  // x16, and the link layer of absent subport 2 holds lnk_up_i[2] high. A
+  // message sets 2x8, and subport 0's link layer drives valid slices on
+  // every quarter while its link is down. The slice of X, the edge at which
+  // busy is registered low, must be ignored.
+  task automatic up_after_setting();
+    setting_t next;
+    int       waited;
+    master_reset(32);
+    up_pin[2] = 1;
+    tick(8);
+    next = full_setting(BIF_2X8, 4'b0000);
+    push_config(0, next);
+    wait_link_idle(2000);
+    tick(30);
+    if (busy[2] !== 1'b1) fail("bench: upedge after the setting not reached, lnk_busy_o[2] low with a setting that adds subport 2");
+    junk[0]     = 1;
+    junk_all[0] = 1;
+    link_down(0);
+    up_next  = held_setting(next);
+    up_armed = 1;
+    waited   = 0;
+    while (up_armed && waited < 4000) begin
+      tick(1);
+      waited++;
+    end
+    if (up_armed) begin
+      fail("bench: upedge after the setting not reached, lnk_busy_o[2] never fell");
+      up_armed = 0;
+      return;
+    end
+    $display("bench: upedge after the setting, lnk_busy_o[2] registered low at edge %0d", up_edge);
+    tick(2);
+    junk[0]     = 0;
+    junk_all[0] = 0;
+    link_up(0);
+    wait_credits(0, 600);
+    wait_credits(2, 600);
+    push_mix(0, 20, 30);
+    push_mix(2, 20, 30);
+    quiesce(6000);
+  endtask
+
+  task automatic test_upedge();
+    if (pick(0)) up_after_setting();
+    if (pick(1)) up_busy_edge(1);
+    if (pick(2)) up_busy_edge(0);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // resetassert
+  // --------------------------------------------------------------------------
+
+  // Subport 0 holds its whole allotment of one class committed behind a
+  // stalled channel, so that its credits come back only through the reset,
+  // while subport 2 streams cm flits. The reset falls at a random point of a
+  // link clock. The stalled valid must stay high and the credits stay away
+  // until the synchronizer has seen the reset, and every credit comes back.
+  task automatic assert_case(input int cls, input int length);
+    longint    first;
+    longint    seen;
+    longint    low;
+    longint    credit_at;
+    longint    delay;
+    int        step;
+    int        waited;
+    string     name;
+    name = (cls == CM) ? "rst_core_n" : "rst_io_n";
+
+    // Subport 0 full and stalled, with flits left over that the partner has
+    // no credit for
+    if (cls == CM) begin
+      ready_pct = '{0, 0, 100, 100};
+      push(0, KIND_CACHE, cur_set.cm_allot[0] + 8);
+    end else begin
+      io_ready_pct = 0;
+      push(0, KIND_IO, cur_set.io_allot[0] + 4);
+    end
+    waited = 0;
+    while ((credit[0][cls] != 0 || to_send[0].size() == 0 || cur[0] != null) && waited < 3000) begin
+      tick(1);
+      waited++;
+    end
+    tick(60);
+    if (credit[0][cls] != 0 || to_send[0].size() == 0 ||
+        (cls == CM && fab_valid[0] !== 1'b1) || (cls == IO && io_valid !== 1'b1))
+      fail($sformatf("bench: resetassert %s not reached, subport 0 holds credits or no stalled beat", name));
+    push_mix(2, 60, 0);
+    tick(20 + $urandom % 8);
+
+    // Reset at a random point of the link clock after edge e
+    step  = (cls == CM) ? 2 : 4;
+    delay = 1 + $urandom % (period_ps - 1);
+    if (delay == period_ps / 2) delay++;
+    if (cls == CM) first = next_core ? cyc + 1 : cyc + 2;
+    else first = room_io_edge + 4;
+    #(real'(low_ps + delay) / 1000.0);
+    if (cls == CM) core_reset_on();
+    else io_reset_on();
+    if (first <= cyc) first += step;
+    seen      = first + step * (RESET_LINK_EDGE - 1);
+    low       = first + step * (RESET_VALID_EDGE - 1);
+    credit_at = -1;
+    $display("bench: resetassert %s asserted %0d ps into link clock %0d", name, delay, cyc);
+
+    // Effects against the synchronizer's edges
+    for (int i = 0; i < 12 * step; i++) begin
+      bit valid;
+      tick(1);
+      valid = (cls == CM) ? fab_valid[0] === 1'b1 : io_valid === 1'b1;
+      if ((cyc - first) % step == 0 && cyc >= first) begin
+        if (cyc < low && !valid)
+          fail($sformatf("resetassert: %s valid of subport 0 registered low at edge %0d, domain edge %0d after %s fell, before edge %0d",
+                         (cls == CM) ? "fab0" : "io", cyc, (cyc - first) / step + 1, name, RESET_VALID_EDGE));
+        if (cyc >= low && valid)
+          fail($sformatf("resetassert: %s valid of subport 0 still high at edge %0d, domain edge %0d after %s fell",
+                         (cls == CM) ? "fab0" : "io", cyc, (cyc - first) / step + 1, name));
+      end
+      if (credit_at < 0 && ((cls == CM) ? crd_cm[0] : crd_io[0]) === 1'b1) credit_at = cyc;
+    end
+    if (credit_at < 0)
+      fail($sformatf("resetassert: no %s credit of subport 0 returned within %0d link clocks of %s", cls == CM ? "cm" : "io", 12 * step, name));
+    else if (credit_at < seen + 2)
+      fail($sformatf("resetassert: first %s credit of subport 0 registered at edge %0d, before the link side takes %s after domain edge %0d (edge %0d)",
+                     cls == CM ? "cm" : "io", credit_at, name, RESET_LINK_EDGE, seen));
+    else if (credit_at > seen + 4)
+      fail($sformatf("resetassert: first %s credit of subport 0 registered only at edge %0d, %0d clocks after the link side took %s",
+                     cls == CM ? "cm" : "io", credit_at, credit_at - seen - 1, name));
+    else
+      $display("bench: resetassert %s, first domain edge %0d, valid low from %0d, first credit at %0d", name, first, low, credit_at);
+
+    // Release after the minimum length, then every credit back
+    tick(length - 12 * step);
+    if (cls == CM) core_reset_off();
+    else io_reset_off();
+    ready_pct    = '{100, 100, 100, 100};
+    io_ready_pct = 100;
+    quiesce(8000);
+  endtask
+
+  task automatic test_resetassert();
+    setting_t next;
+    next = full_setting(BIF_2X8, 4'b0000);
+    next.cm_allot = '{32, 0, 128, 0};
+    next.io_allot = '{4, 0, 8, 0};
+    apply_setting(next, 0);
+    for (int k = 0; k < 8; k++) begin
+      if (pick(k)) assert_case(k % 2 == 0 ? CM : IO, k % 2 == 0 ? 48 : 96);
+    end
+  endtask
+
   // ==========================================================================
   // Command agent
   // ==========================================================================
@@ -3301,12 +3875,18 @@
     refusals_seen  = 0;
     refusals_sure  = 0;
     refusals_maybe = 0;
+    stall_on       = 0;
+    up_armed       = 0;
+    up_edge        = -1;
 
     log_dump  = $test$plusargs("log_dump");
     test_name = "workload";
     seed      = 1;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    // +case=N runs case N of a directed sequence alone
+    only_case = -1;
+    void'($value$plusargs("case=%d", only_case));
     void'($urandom(seed));
     $display("bench: test %s seed %0d period %0d ps", test_name, seed, period_ps);
 
@@ -3342,9 +3922,35 @@
       "ioroom":     test_ioroom();
       "mixed":      test_mixed();
       "drain":      test_drain();
+      "stallcredit", "busyscope", "earlymark", "upedge", "resetassert": ;
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // Release 1.4's directed sequences follow related runs, as the bench may
+    // have twelve runs, each from a master reset after the run's traffic has
+    // drained, and each also runs alone under its own name. Each task is
+    // called once, so that the simulator does not copy it.
+    if (test_name == "replay" || test_name == "earlymark") begin
+      if (test_name == "replay") fresh_start();
+      test_earlymark();
+    end
+    if (test_name == "linkdown" || test_name == "stallcredit") begin
+      if (test_name == "linkdown") fresh_start();
+      test_stallcredit();
+    end
+    if (test_name == "config" || test_name == "busyscope") begin
+      if (test_name == "config") fresh_start();
+      test_busyscope();
+    end
+    if (test_name == "config" || test_name == "upedge") begin
+      if (test_name == "config") fresh_start();
+      test_upedge();
+    end
+    if (test_name == "resets" || test_name == "resetassert") begin
+      if (test_name == "resets") fresh_start();
+      test_resetassert();
+    end
+
     quiesce(6000);
     drain_summary();
     $display("bench: staging FIFO refusals: %0d seen, %0d sure and %0d possible in the model, peak %0d to %0d places",
diff -ruN a/tests/run_bench.sh b/tests/run_bench.sh
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -52,6 +52,11 @@
   "+test=mixed +seed=6"
   "+test=drain"
   "+test=iofull"
+  "+test=stallcredit"
+  "+test=busyscope"
+  "+test=earlymark"
+  "+test=upedge"
+  "+test=resetassert"
 )
 passed=0
 failed=0
