# ============================================================================
# bench4.patch  Replay mark held in a framing engine across a failure
# ============================================================================
diff -ruN a/tb/cxl_ingress_tb.sv b/tb/cxl_ingress_tb.sv
--- a/tb/cxl_ingress_tb.sv
+++ b/tb/cxl_ingress_tb.sv
@@ -223,6 +223,9 @@
   longint      up_edge;
   int          only_case;
 
+  // Idle slices inside the current flit, for the held-mark sequence
+  int          pause_left     [4];
+
   // Credit accounting
   flit_c open_list [4][2][$];
   int    open_cnt  [4][2];
@@ -576,6 +579,9 @@
     if (cur[s] == null) begin
       if (hold[s]) return;
       if (!start_next(s, 0, edge_index)) return;
+    end else if (pause_left[s] != 0) begin
+      pause_left[s]--;
+      return;
     end else if (gap_pct[s] != 0 && ($urandom % 100) < gap_pct[s]) begin
       return;
     end
@@ -3139,6 +3145,64 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // heldmark
+  // --------------------------------------------------------------------------
+
+  // F fails, and so does its replay F'. G follows F' in both passes and is
+  // marked when it is replayed, on the slice of its first byte, which is
+  // F''s last slice or the one after it for 68-byte flits and the one after
+  // it for 256-byte flits. That mark is sampled before the link layer samples the pulse of
+  // F' at k'+6, so it is ignored. G then pauses for the given number of
+  // slices, so that its first entry leaves the engine after the result of
+  // F' at k'+4. G must be dropped with the window of F' without a pulse and
+  // delivered once, after F. A corrupted G fails in every pass before the
+  // last, inside a window each time.
+  task automatic held_case(input int s, input kind_t kind, input bit bad, input int pause);
+    flit_c  failed;
+    flit_c  marked;
+    longint first;
+    longint k;
+    int     lag;
+    wait_link_idle(2000);
+    failed = corrupt_flit(s, KIND_CACHE, 20, 2);
+    if (bad) marked = corrupt_flit(s, kind, 30, 2);
+    else marked = new_flit(s, kind);
+    to_send[s].push_back(failed);
+    to_send[s].push_back(marked);
+    while (cur[s] != failed) tick(1);
+    first = failed.first_edge;
+    while (!(cur[s] == failed && failed.first_edge != first)) tick(1);
+    force_mark[s] = 1;
+    while (cur[s] != marked) tick(1);
+    pause_left[s] = pause;
+    k   = failed.last_edge;
+    lag = marked.first_edge - k;
+    if (!cur_mark[s] || lag > 1 || (failed.wide && lag != 1))
+      fail($sformatf("bench: heldmark not reached on subport %0d, the marked flit starts at k'+%0d", s,
+                     marked.first_edge - k));
+    else
+      $display("bench: heldmark subport %0d, F' ends at %0d, marked %s flit %0d starts at k'+%0d and pauses for %0d slices",
+               s, k, kind.name(), marked.seq, lag, pause);
+    quiesce(6000);
+    if (failed.got != 8'((1 << failed.n) - 1) || marked.got != 8'((1 << marked.n) - 1))
+      fail($sformatf("heldmark: flit %0d or %0d of subport %0d never delivered", failed.seq, marked.seq, s));
+  endtask
+
+  task automatic test_heldmark();
+    if (pick(0)) held_case(0, KIND_MEM, 0, 3);
+    if (pick(1)) held_case(0, KIND_MEM, 1, 3);
+    if (pick(2)) held_case(0, KIND_IO, 0, 3);
+    apply_setting(full_setting(BIF_X16, 4'b0001), 0);
+    if (pick(3)) held_case(0, KIND_MEM, 0, 2);
+    apply_setting(full_setting(BIF_2X8, 4'b0000), 0);
+    if (pick(4)) held_case(0, KIND_CACHE, 0, 3);
+    if (pick(5)) held_case(2, KIND_IO, 0, 3);
+    if (pick(6)) held_case(2, KIND_MEM, 1, 2);
+    apply_setting(full_setting(BIF_2X8, 4'b0101), 0);
+    if (pick(7)) held_case(2, KIND_MEM, 0, 2);
+  endtask
+
+  // --------------------------------------------------------------------------
   // upedge
   // --------------------------------------------------------------------------
 
@@ -3851,6 +3915,7 @@
       null_fill[s]    = 0;
       junk[s]         = 0;
       force_mark[s]   = 0;
+      pause_left[s]   = 0;
       junk_flit[s]    = null;
       junk_pos[s]     = 0;
       open_cnt[s][CM] = 0;
@@ -3922,11 +3987,11 @@
       "ioroom":     test_ioroom();
       "mixed":      test_mixed();
       "drain":      test_drain();
-      "stallcredit", "busyscope", "earlymark", "upedge", "resetassert": ;
+      "stallcredit", "busyscope", "earlymark", "heldmark", "upedge", "resetassert": ;
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
-    // Release 1.4's directed sequences follow related runs, as the bench may
+    // These directed sequences follow related runs, as the bench may
     // have twelve runs, each from a master reset after the run's traffic has
     // drained, and each also runs alone under its own name. Each task is
     // called once, so that the simulator does not copy it.
@@ -3934,6 +3999,10 @@
       if (test_name == "replay") fresh_start();
       test_earlymark();
     end
+    if (test_name == "replay" || test_name == "heldmark") begin
+      if (test_name == "replay") fresh_start();
+      test_heldmark();
+    end
     if (test_name == "linkdown" || test_name == "stallcredit") begin
       if (test_name == "linkdown") fresh_start();
       test_stallcredit();
diff -ruN a/tests/run_bench.sh b/tests/run_bench.sh
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -55,6 +55,7 @@
   "+test=stallcredit"
   "+test=busyscope"
   "+test=earlymark"
+  "+test=heldmark"
   "+test=upedge"
   "+test=resetassert"
 )
