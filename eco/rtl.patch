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
@@ -695,33 +695,34 @@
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
+    .offered      (fr_valid),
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
@@ -0,0 +1,88 @@
+// ============================================================================
+// igr_iobuf_room.sv  Staging FIFO room for the next clock's io entries
+// ============================================================================
+
+module igr_iobuf_room #(
+  parameter logic [3:0] SP_BUILT = 4'b0101
+) (
+  input  logic            dual,
+  input  logic [4:0]      count,
+  input  logic [3:0]      carry,
+  input  logic [3:0][2:0] entering,
+  input  logic [3:0][2:0] offered,
+  output logic [3:0][2:0] room_low
+);
+
+  // Entries of subport s that take a lane, the rest being held for the next
+  // clock. A held entry takes the subport's first lane, and subport 0 has
+  // two lanes at x16.
+  function automatic logic [2:0] lane_entries(input int s, input logic [2:0] number, input logic held);
+    logic [2:0] lanes;
+    lanes = ((s == 0) && dual) ? 3'd2 : 3'd1;
+    lanes = lanes - {2'd0, held};
+    return (number < lanes) ? number : lanes;
+  endfunction
+
+  function automatic logic [2:0] entries(input logic [2:0] valid);
+    return {2'd0, valid[0]} + {2'd0, valid[1]} + {2'd0, valid[2]};
+  endfunction
+
+  // FIFO count and held entries of the next clock, taking every entry of
+  // this clock as accepted. Refused or dropped entries only make the count
+  // smaller, so the bound is safe and exact in their absence.
+  logic [5:0]      count_next;
+  logic [3:0][2:0] held_next;
+
+  always_comb begin
+    logic [5:0] lanes_now;
+
+    lanes_now = '0;
+    for (int s = 0; s < 4; s++) begin
+      logic [2:0] number;
+      logic [2:0] taken;
+
+      number = entries(entering[s]);
+      taken  = lane_entries(s, number, carry[s]);
+      held_next[s] = '0;
+      if (SP_BUILT[s]) begin
+        lanes_now    = lanes_now + {5'd0, carry[s]} + {3'd0, taken};
+        held_next[s] = number - taken;
+      end
+    end
+    count_next = {1'b0, count} + lanes_now - {5'd0, (count != 5'd0) || (lanes_now != 6'd0)};
+  end
+
+  // The entries of the next clock fit when every lane finds a place in the
+  // FIFO, which pops one entry in that clock, and when the entries then
+  // waiting, held ones included, can still go through the lanes in the
+  // clock after. Otherwise every subport that brings io entries is refused.
+  // The other subports' entries count whatever their class. A subport's io
+  // entries are contiguous from slot 0, so flag k stands for k+1 of them.
+  always_comb begin
+    for (int s = 0; s < 4; s++) begin
+      logic [6:0] lanes_other;
+      logic [6:0] waiting_other;
+
+      lanes_other   = {1'b0, count_next};
+      waiting_other = {1'b0, count_next};
+      for (int other = 0; other < 4; other++) begin
+        if (SP_BUILT[other] && (other != s)) begin
+          lanes_other   = lanes_other + {4'd0, held_next[other]} +
+                          {4'd0, lane_entries(other, entries(offered[other]), held_next[other] != 3'd0)};
+          waiting_other = waiting_other + {4'd0, held_next[other]} + {4'd0, entries(offered[other])};
+        end
+      end
+
+      for (int k = 0; k < 3; k++) begin
+        logic [6:0] lanes_all;
+        logic [6:0] waiting_all;
+
+        lanes_all   = lanes_other + {4'd0, held_next[s]} +
+                      {4'd0, lane_entries(s, 3'(k + 1), held_next[s] != 3'd0)};
+        waiting_all = waiting_other + {4'd0, held_next[s]} + 7'(k + 1);
+        room_low[s][k] = SP_BUILT[s] && ((lanes_all > 7'd17) || (waiting_all > 7'd18));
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
+  input  logic [3:0][2:0]        offered,
   input  logic [3:0]             io_first,
   input  logic [3:0][2:0][255:0] ent_data,
 
@@ -468,6 +469,28 @@
     end
   end
 
+  // ==========================================================================
+  // Staging FIFO room
+  // ==========================================================================
+
+  // An entry that finds no place in the staging FIFO is refused with its
+  // flit, through the same flags as a full partition. Entries of rewound
+  // flits keep their places until popped, so the credit caps alone do not
+  // bound the FIFO after a CRC failure. The flags are set a clock ahead from
+  // registered state alone, so that they add nothing to the refusal path.
+  logic [3:0][2:0] room_low;
+
+  igr_iobuf_room #(
+    .SP_BUILT (SP_BUILT)
+  ) u_room (
+    .dual     (sp_width[0][2]),
+    .count    (count_q),
+    .carry    (carry_valid_q),
+    .entering (io_valid),
+    .offered  (offered),
+    .room_low (room_low)
+  );
+
   for (genvar s = 0; s < 4; s++) begin : g_subport
     if (SP_BUILT[s]) begin : g_built
       logic [5:0] phys_d;
@@ -498,7 +521,7 @@
           wr_ptr_q[s]    <= wr_ptr_d[s];
           vis_q[s]       <= vis_d[s];
           free_q[s]      <= free_d[s];
-          free_low_q[s]  <= free_low_d[s];
+          free_low_q[s]  <= free_low_d[s] | room_low[s];
           held_q[s]      <= held_d[s];
           tag_cur_q[s]   <= tag_cur_d[s];
           tag_com_q[s]   <= tag_com_d[s];
diff -ruN a/tests/unit/run_back.sh b/tests/unit/run_back.sh
--- a/tests/unit/run_back.sh
+++ b/tests/unit/run_back.sh
@@ -18,7 +18,7 @@
   "$rtl/igr_rx.sv" "$rtl/igr_crc16.sv" "$rtl/igr_crc64.sv" "$rtl/igr_framer.sv" \
   "$rtl/igr_steer.sv" "$rtl/igr_config.sv" "$rtl/igr_credits.sv" \
   "$rtl/igr_fbuf_write.sv" "$rtl/igr_fbuf_read.sv" \
-  "$rtl/igr_iobuf_write.sv" "$rtl/igr_iobuf_read.sv" \
+  "$rtl/igr_iobuf_write.sv" "$rtl/igr_iobuf_room.sv" "$rtl/igr_iobuf_read.sv" \
   "$rtl/igr_ram_128x64.sv" "$rtl/igr_ram_64x64.sv" "$rtl/cxl_ingress.sv" \
   "$here/../../tb/cells/asap7_cells.sv" \
   "$here/back_regfile_128x64.sv" "$here/back_regfile_64x64.sv" "$here/back_tb.sv"
