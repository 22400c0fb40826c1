# ============================================================================
# rtl.patch  Staging FIFO refusal for the io buffer, release 1.1
# ============================================================================
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -15,6 +15,7 @@
     "rtl/igr_framer.sv",
     "rtl/igr_iobuf_read.sv",
     "rtl/igr_iobuf_write.sv",
+    "rtl/igr_iobuf_room.sv",
     "rtl/igr_ram_128x64.sv",
     "rtl/igr_ram_64x64.sv",
     "rtl/igr_rx.sv",
diff -ruN a/rtl/cxl_ingress.sv b/rtl/cxl_ingress.sv
--- a/rtl/cxl_ingress.sv
+++ b/rtl/cxl_ingress.sv
@@ -314,6 +314,7 @@
   logic [3:0]      cm_mem;
   logic [3:0]      cm_first;
   logic [3:0][2:0] io_valid;
+  logic [3:0][2:0] io_valid_now;
   logic [3:0]      io_first;
   logic [3:0]      commit_cm_now;
   logic [3:0]      commit_cm;
@@ -353,6 +354,7 @@
     .cm_mem        (cm_mem),
     .cm_first      (cm_first),
     .io_valid      (io_valid),
+    .io_valid_now  (io_valid_now),
     .io_first      (io_first),
     .ent_data      (ent_data),
     .commit_cm_now (commit_cm_now),
@@ -695,33 +697,34 @@
     .FRAMERS  (FRAMERS),
     .SP_BUILT (SP_BUILT)
   ) u_iobuf_write (
-    .clk        (clk_lnk_g),
-    .rst_n      (rst_lnk_sync_n),
-    .io_rst     (io_rst),
-    .sp_width   (sp_width),
-    .sp_f256    (iobuf_f256),
-    .io_base    (io_base),
-    .io_size    (io_size),
-    .io_valid   (io_valid),
-    .io_first   (io_first),
-    .ent_data   (ent_data),
-    .sp_up      (sub_up),
-    .commit_io  (commit_io),
-    .rewind     (rewind),
-    .link_down  (link_down),
-    .io_rd      (io_rd),
-    .freeze_ack (io_freeze_ack),
-    .zero_ack   (io_zero_ack),
-    .io_idle    (io_idle),
-    .io_wen     (iobuf_wen),
-    .io_waddr   (iobuf_waddr),
-    .io_wdata   (iobuf_wdata),
-    .io_vis     (io_vis),
-    .io_freeze  (io_freeze),
-    .io_zero    (io_zero),
-    .io_refused (io_refused),
-    .io_reads   (io_reads),
-    .io_busy    (io_busy)
+    .clk          (clk_lnk_g),
+    .rst_n        (rst_lnk_sync_n),
+    .io_rst       (io_rst),
+    .sp_width     (sp_width),
+    .sp_f256      (iobuf_f256),
+    .io_base      (io_base),
+    .io_size      (io_size),
+    .io_valid     (io_valid),
+    .io_valid_now (io_valid_now),
+    .io_first     (io_first),
+    .ent_data     (ent_data),
+    .sp_up        (sub_up),
+    .commit_io    (commit_io),
+    .rewind       (rewind),
+    .link_down    (link_down),
+    .io_rd        (io_rd),
+    .freeze_ack   (io_freeze_ack),
+    .zero_ack     (io_zero_ack),
+    .io_idle      (io_idle),
+    .io_wen       (iobuf_wen),
+    .io_waddr     (iobuf_waddr),
+    .io_wdata     (iobuf_wdata),
+    .io_vis       (io_vis),
+    .io_freeze    (io_freeze),
+    .io_zero      (io_zero),
+    .io_refused   (io_refused),
+    .io_reads     (io_reads),
+    .io_busy      (io_busy)
   );
 
   igr_iobuf_read #(
diff -ruN a/rtl/igr_iobuf_room.sv b/rtl/igr_iobuf_room.sv
--- a/rtl/igr_iobuf_room.sv
+++ b/rtl/igr_iobuf_room.sv
@@ -0,0 +1,60 @@
+// ============================================================================
+// igr_iobuf_room.sv  Staging FIFO room for the next clock's io entries
+// ============================================================================
+
+module igr_iobuf_room #(
+  parameter logic [3:0] SP_BUILT = 4'b0101
+) (
+  input  logic            dual,
+  input  logic [4:0]      count_next,
+  input  logic [3:0]      carry_next,
+  input  logic [3:0][2:0] io_valid_now,
+  output logic [3:0][2:0] room_low
+);
+
+  // Entries of subport s that take a lane, the rest being carried. A
+  // carried entry takes the subport's first lane, and subport 0 has two
+  // lanes at x16.
+  function automatic logic [2:0] lane_entries(input int s, input logic [2:0] count, input logic carry);
+    logic [2:0] lanes;
+    lanes = ((s == 0) && dual) ? 3'd2 : 3'd1;
+    lanes = lanes - {2'd0, carry};
+    return (count < lanes) ? count : lanes;
+  endfunction
+
+  function automatic logic [2:0] entries(input logic [2:0] valid);
+    return {2'd0, valid[0]} + {2'd0, valid[1]} + {2'd0, valid[2]};
+  endfunction
+
+  // The entries of one clock fit when every lane finds a place in the FIFO,
+  // which pops one entry in that clock, and when the entries then waiting,
+  // carried ones included, can still go through the lanes in the clock
+  // after. Otherwise every subport that brings entries is refused. Entries
+  // are contiguous from slot 0, so flag k stands for k+1 entries.
+  always_comb begin
+    for (int s = 0; s < 4; s++) begin
+      logic [5:0] lanes_other;
+      logic [5:0] waiting_other;
+
+      lanes_other   = {1'b0, count_next};
+      waiting_other = {1'b0, count_next};
+      for (int other = 0; other < 4; other++) begin
+        if (SP_BUILT[other] && (other != s)) begin
+          lanes_other   = lanes_other + {5'd0, carry_next[other]} +
+                          {3'd0, lane_entries(other, entries(io_valid_now[other]), carry_next[other])};
+          waiting_other = waiting_other + {5'd0, carry_next[other]} + {3'd0, entries(io_valid_now[other])};
+        end
+      end
+
+      for (int k = 0; k < 3; k++) begin
+        logic [5:0] lanes_all;
+        logic [5:0] waiting_all;
+
+        lanes_all   = lanes_other + {5'd0, carry_next[s]} + {3'd0, lane_entries(s, 3'(k + 1), carry_next[s])};
+        waiting_all = waiting_other + {5'd0, carry_next[s]} + 6'(k + 1);
+        room_low[s][k] = SP_BUILT[s] && ((lanes_all > 6'd17) || (waiting_all > 6'd18));
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/igr_iobuf_write.sv b/rtl/igr_iobuf_write.sv
--- a/rtl/igr_iobuf_write.sv
+++ b/rtl/igr_iobuf_write.sv
@@ -18,6 +18,7 @@
 
   // Entries
   input  logic [3:0][2:0]        io_valid,
+  input  logic [3:0][2:0]        io_valid_now,
   input  logic [3:0]             io_first,
   input  logic [3:0][2:0][255:0] ent_data,
 
@@ -468,6 +469,31 @@
     end
   end
 
+  // ==========================================================================
+  // Staging FIFO room
+  // ==========================================================================
+
+  // An entry that finds no place in the staging FIFO is refused with its
+  // flit, through the same flags as a full partition. Entries of rewound
+  // flits keep their places until popped, so the credit caps alone do not
+  // bound the FIFO after a CRC failure.
+  logic [4:0]      count_next;
+  logic [3:0]      carry_next;
+  logic [3:0][2:0] room_low;
+
+  assign count_next = io_rst ? 5'd0 : count_d;
+  assign carry_next = carry_valid_d & SP_BUILT & {4{~io_rst}};
+
+  igr_iobuf_room #(
+    .SP_BUILT (SP_BUILT)
+  ) u_room (
+    .dual         (sp_width[0][2]),
+    .count_next   (count_next),
+    .carry_next   (carry_next),
+    .io_valid_now (io_valid_now),
+    .room_low     (room_low)
+  );
+
   for (genvar s = 0; s < 4; s++) begin : g_subport
     if (SP_BUILT[s]) begin : g_built
       logic [5:0] phys_d;
@@ -498,7 +524,7 @@
           wr_ptr_q[s]    <= wr_ptr_d[s];
           vis_q[s]       <= vis_d[s];
           free_q[s]      <= free_d[s];
-          free_low_q[s]  <= free_low_d[s];
+          free_low_q[s]  <= free_low_d[s] | room_low[s];
           held_q[s]      <= held_d[s];
           tag_cur_q[s]   <= tag_cur_d[s];
           tag_com_q[s]   <= tag_com_d[s];
diff -ruN a/rtl/igr_steer.sv b/rtl/igr_steer.sv
--- a/rtl/igr_steer.sv
+++ b/rtl/igr_steer.sv
@@ -41,6 +41,7 @@
   output logic [3:0]             cm_mem,
   output logic [3:0]             cm_first,
   output logic [3:0][2:0]        io_valid,
+  output logic [3:0][2:0]        io_valid_now,
   output logic [3:0]             io_first,
   output logic [3:0][2:0][255:0] ent_data,
 
@@ -360,6 +361,7 @@
   assign cm_mem        = cm_mem_q;
   assign cm_first      = cm_first_q;
   assign io_valid      = io_valid_q;
+  assign io_valid_now  = io_valid_d;
   assign io_first      = io_first_q;
   assign commit_cm_now = commit_cm_d;
   assign commit_cm     = commit_cm_q;
