# ============================================================================
# rtl2.patch  Exact staging FIFO room for io entries, release 1.3
# ============================================================================
diff -ruN a/rtl/cxl_ingress.sv b/rtl/cxl_ingress.sv
--- a/rtl/cxl_ingress.sv	2026-12-25 06:56:14.836610169 +0000
+++ b/rtl/cxl_ingress.sv	2026-12-25 06:56:50.141248344 +0000
@@ -323,6 +323,9 @@
   logic [3:0]      drop_io;
   logic [3:0]      cm_refused;
   logic [3:0]      io_refused;
+  logic [3:0]      offer_io;
+  logic [3:0]      offer_first;
+  logic [3:0]      offer_fail;
 
   igr_steer #(
     .CFG_VENDOR (CFG_VENDOR),
@@ -355,6 +358,9 @@
     .io_valid      (io_valid),
     .io_first      (io_first),
     .ent_data      (ent_data),
+    .offer_io      (offer_io),
+    .offer_first   (offer_first),
+    .offer_fail    (offer_fail),
     .commit_cm_now (commit_cm_now),
     .commit_cm     (commit_cm),
     .commit_io     (commit_io),
@@ -704,6 +710,9 @@
     .io_size      (io_size),
     .io_valid     (io_valid),
     .offered      (fr_valid),
+    .offer_io     (offer_io),
+    .offer_first  (offer_first),
+    .offer_fail   (offer_fail),
     .io_first     (io_first),
     .ent_data     (ent_data),
     .sp_up        (sub_up),
diff -ruN a/rtl/igr_iobuf_room.sv b/rtl/igr_iobuf_room.sv
--- a/rtl/igr_iobuf_room.sv	2026-12-25 06:56:14.836766402 +0000
+++ b/rtl/igr_iobuf_room.sv	2026-12-25 08:23:42.311786320 +0000
@@ -7,80 +7,133 @@
 ) (
   input  logic            dual,
   input  logic [4:0]      count,
+
+  // Entries that move in this clock, refused and killed ones left out
   input  logic [3:0]      carry,
   input  logic [3:0][2:0] entering,
+
+  // Entries that the engines complete this clock, and their fate
   input  logic [3:0][2:0] offered,
+  input  logic [3:0]      offered_io,
+  input  logic [3:0]      offered_fail,
+
   output logic [3:0][2:0] room_low
 );
 
-  // Entries of subport s that take a lane, the rest being held for the next
-  // clock. A held entry takes the subport's first lane, and subport 0 has
-  // two lanes at x16.
-  function automatic logic [2:0] lane_entries(input int s, input logic [2:0] number, input logic held);
-    logic [2:0] lanes;
-    lanes = ((s == 0) && dual) ? 3'd2 : 3'd1;
-    lanes = lanes - {2'd0, held};
-    return (number < lanes) ? number : lanes;
+  // A held entry takes the subport's first lane, and subport 0 has two
+  // lanes at x16
+  function automatic logic [2:0] lanes(input int s);
+    return ((s == 0) && dual) ? 3'd2 : 3'd1;
   endfunction
 
   function automatic logic [2:0] entries(input logic [2:0] valid);
     return {2'd0, valid[0]} + {2'd0, valid[1]} + {2'd0, valid[2]};
   endfunction
 
-  // FIFO count and held entries of the next clock, taking every entry of
-  // this clock as accepted. Refused or dropped entries only make the count
-  // smaller, so the bound is safe and exact in their absence.
-  logic [5:0]      count_next;
-  logic [3:0][2:0] held_next;
+  function automatic logic [2:0] smaller(input logic [2:0] a, input logic [2:0] b);
+    return (a < b) ? a : b;
+  endfunction
 
-  always_comb begin
-    logic [5:0] lanes_now;
+  // ==========================================================================
+  // This clock
+  // ==========================================================================
+
+  // Entries of each subport that take a lane now, and those held for the
+  // next clock. The FIFO pops one entry unless it is empty, and an entry
+  // that finds it empty goes past it.
+  logic [3:0][2:0] moving;
+  logic [3:0][2:0] held;
+  logic            empty;
 
-    lanes_now = '0;
+  always_comb begin
     for (int s = 0; s < 4; s++) begin
-      logic [2:0] number;
-      logic [2:0] taken;
+      logic [2:0] waiting;
 
-      number = entries(entering[s]);
-      taken  = lane_entries(s, number, carry[s]);
-      held_next[s] = '0;
+      waiting   = {2'd0, carry[s]} + entries(entering[s]);
+      moving[s] = '0;
+      held[s]   = '0;
       if (SP_BUILT[s]) begin
-        lanes_now    = lanes_now + {5'd0, carry[s]} + {3'd0, taken};
-        held_next[s] = number - taken;
+        moving[s] = smaller(waiting, lanes(s));
+        held[s]   = waiting - moving[s];
       end
     end
-    count_next = {1'b0, count} + lanes_now - {5'd0, (count != 5'd0) || (lanes_now != 6'd0)};
+    empty = (count == 5'd0);
   end
 
-  // The entries of the next clock fit when every lane finds a place in the
-  // FIFO, which pops one entry in that clock, and when the entries then
-  // waiting, held ones included, can still go through the lanes in the
-  // clock after. Otherwise every subport that brings io entries is refused.
-  // The other subports' entries count whatever their class. A subport's io
-  // entries are contiguous from slot 0, so flag k stands for k+1 of them.
+  // ==========================================================================
+  // Next clock
+  // ==========================================================================
+
+  // The FIFO then holds count - 1 + moving entries, and the flit is refused
+  // when count - 1 plus the lanes taken exceeds 17 or count - 1 plus the
+  // entries waiting exceeds 18. Both tests read the count through
+  // thresholds: count_above[t + OFFSET] is set while the FIFO holds more
+  // than t entries. Each subport's own entries shift those thresholds, and
+  // the other subports' entries then select one of them, so that no adder
+  // stands between the count and the flag.
+  //
+  // An offered entry of another subport counts only if it will enter as io.
+  // A CRC failure or refusal result of that subport also kills its held
+  // entry, which then takes only its lane of this clock.
+  localparam int OFFSET = 16;
+  localparam int SPAN   = 40;
+
+  logic [SPAN-1:0] count_above;
+
   always_comb begin
-    for (int s = 0; s < 4; s++) begin
-      logic [6:0] lanes_other;
-      logic [6:0] waiting_other;
+    for (int t = 0; t < SPAN; t++) begin
+      count_above[t] = (t < OFFSET) || (int'(count) > t - OFFSET);
+    end
+  end
+
+  // Thresholds shifted by a subport's own entries
+  function automatic logic [SPAN-1:0] shifted(input logic [SPAN-1:0] above, input logic [3:0] own);
+    logic [SPAN-1:0] result;
+    for (int t = 0; t < SPAN; t++) begin
+      result[t] = (t >= int'(own)) ? above[t - int'(own)] : 1'b1;
+    end
+    return result;
+  endfunction
+
+  // Contributions of the other subports to the entries waiting and to the
+  // lanes taken in the next clock
+  logic [3:0][3:0] other_waiting;
+  logic [3:0][3:0] other_lanes;
 
-      lanes_other   = {1'b0, count_next};
-      waiting_other = {1'b0, count_next};
+  always_comb begin
+    for (int s = 0; s < 4; s++) begin
+      other_waiting[s] = '0;
+      other_lanes[s]   = '0;
       for (int other = 0; other < 4; other++) begin
         if (SP_BUILT[other] && (other != s)) begin
-          lanes_other   = lanes_other + {4'd0, held_next[other]} +
-                          {4'd0, lane_entries(other, entries(offered[other]), held_next[other] != 3'd0)};
-          waiting_other = waiting_other + {4'd0, held_next[other]} + {4'd0, entries(offered[other])};
+          logic [2:0] kept;
+          logic [2:0] number;
+
+          kept   = offered_fail[other] ? 3'd0 : held[other];
+          number = (offered_io[other] && !offered_fail[other]) ? entries(offered[other]) : 3'd0;
+          other_waiting[s] = other_waiting[s] + {1'b0, moving[other]} + {1'b0, kept} + {1'b0, number};
+          other_lanes[s]   = other_lanes[s] + {1'b0, moving[other]} + {1'b0, smaller(kept + number, lanes(other))};
         end
       end
+    end
+  end
 
-      for (int k = 0; k < 3; k++) begin
-        logic [6:0] lanes_all;
-        logic [6:0] waiting_all;
+  always_comb begin
+    for (int s = 0; s < 4; s++) begin
+      logic [SPAN-1:0] waiting_above;
 
-        lanes_all   = lanes_other + {4'd0, held_next[s]} +
-                      {4'd0, lane_entries(s, 3'(k + 1), held_next[s] != 3'd0)};
-        waiting_all = waiting_other + {4'd0, held_next[s]} + 7'(k + 1);
-        room_low[s][k] = SP_BUILT[s] && ((lanes_all > 7'd17) || (waiting_all > 7'd18));
+      // count - 1 + own + k + 1 + other > 18: count > 18 - k - own - other
+      waiting_above = shifted(count_above, {1'b0, moving[s]} + {1'b0, held[s]});
+      for (int k = 0; k < 3; k++) begin
+        logic [SPAN-1:0] lanes_above;
+        logic            over_waiting;
+        logic            over_lanes;
+
+        // count - 1 + own lanes + other > 17: count > 18 - own - other
+        lanes_above  = shifted(count_above, {1'b0, moving[s]} + {1'b0, smaller(held[s] + 3'(k + 1), lanes(s))});
+        over_waiting = waiting_above[OFFSET + 18 - k - int'(other_waiting[s])];
+        over_lanes   = lanes_above[OFFSET + 18 - int'(other_lanes[s])];
+        room_low[s][k] = SP_BUILT[s] && !empty && (over_waiting || over_lanes);
       end
     end
   end
diff -ruN a/rtl/igr_iobuf_write.sv b/rtl/igr_iobuf_write.sv
--- a/rtl/igr_iobuf_write.sv	2026-12-25 06:56:14.838716238 +0000
+++ b/rtl/igr_iobuf_write.sv	2026-12-25 07:09:36.899434522 +0000
@@ -19,6 +19,9 @@
   // Entries
   input  logic [3:0][2:0]        io_valid,
   input  logic [3:0][2:0]        offered,
+  input  logic [3:0]             offer_io,
+  input  logic [3:0]             offer_first,
+  input  logic [3:0]             offer_fail,
   input  logic [3:0]             io_first,
   input  logic [3:0][2:0][255:0] ent_data,
 
@@ -476,19 +479,41 @@
   // An entry that finds no place in the staging FIFO is refused with its
   // flit, through the same flags as a full partition. Entries of rewound
   // flits keep their places until popped, so the credit caps alone do not
-  // bound the FIFO after a CRC failure. The flags are set a clock ahead from
-  // registered state alone, so that they add nothing to the refusal path.
+  // bound the FIFO after a CRC failure. The flags are set a clock ahead, so
+  // that they add nothing to the refusal path.
   logic [3:0][2:0] room_low;
+  logic [3:0][2:0] room_live;
+  logic [3:0]      carry_live;
+  logic [3:0]      offer_room;
+
+  // Entries refused now, or killed by a rewind or a link down, take no
+  // place, and the later entries of a flit refused now or before are
+  // dropped in the next clock. An io reset empties the FIFO, so the room
+  // leaves it out and stays clear of its slow net.
+  always_comb begin
+    for (int s = 0; s < 4; s++) begin
+      logic room_kill;
+
+      room_kill     = rewind[s] | link_down[s];
+      carry_live[s] = carry_valid_q[s] & ~room_kill;
+      for (int k = 0; k < 3; k++) begin
+        room_live[s][k] = io_valid[s][k] & ~io_refused[s] & ~(refused_q[s] & ~io_first[s]) & ~room_kill;
+      end
+      offer_room[s] = offer_io[s] & ~(~offer_first[s] & ((refused_q[s] & ~io_first[s]) | io_refused[s]));
+    end
+  end
 
   igr_iobuf_room #(
     .SP_BUILT (SP_BUILT)
   ) u_room (
-    .dual     (sp_width[0][2]),
-    .count    (count_q),
-    .carry    (carry_valid_q),
-    .entering (io_valid),
-    .offered  (offered),
-    .room_low (room_low)
+    .dual         (sp_width[0][2]),
+    .count        (count_q),
+    .carry        (carry_live),
+    .entering     (room_live),
+    .offered      (offered),
+    .offered_io   (offer_room),
+    .offered_fail (offer_fail),
+    .room_low     (room_low)
   );
 
   for (genvar s = 0; s < 4; s++) begin : g_subport
diff -ruN a/rtl/igr_steer.sv b/rtl/igr_steer.sv
--- a/rtl/igr_steer.sv	2026-12-25 06:56:14.838497448 +0000
+++ b/rtl/igr_steer.sv	2026-12-25 06:56:42.724778542 +0000
@@ -44,6 +44,11 @@
   output logic [3:0]             io_first,
   output logic [3:0][2:0][255:0] ent_data,
 
+  // Class of the entries that the engines offer now, for the io room
+  output logic [3:0]             offer_io,
+  output logic [3:0]             offer_first,
+  output logic [3:0]             offer_fail,
+
   // Flit results, with the cm commit also unregistered for the flit buffer
   output logic [3:0]             commit_cm_now,
   output logic [3:0]             commit_cm,
@@ -184,6 +189,16 @@
       io_first_d[s] = sof & keep_new & (cls_new == CLS_IO);
       capture_en[s] = sof & keep_new & (cls_new == CLS_CFG);
 
+      // The io room reads the class from registers alone. A configuration
+      // message, a domain reset and a falling link still count as io there.
+      if (fr_sof[s]) begin
+        offer_io[s] = (fr_pid[s] == PID_IO) & ~(window_q[s] & ~fr_replay[s]);
+      end else begin
+        offer_io[s] = cur_keep_q[s] & (cur_cls_q[s] == CLS_IO);
+      end
+      offer_first[s] = fr_sof[s];
+      offer_fail[s]  = fail[s];
+
       // Current flit
       cur_keep_d[s] = sp_up[s] & keep;
       cur_cls_d[s]  = cls;
