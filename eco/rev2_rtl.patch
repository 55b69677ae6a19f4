Layout revision 2 of the top: the register EGRESS_HELD at 0x010 and ID 0x42525802.
make rev2-rtl applies this patch to a copy of rtl/ under build/rev2_rtl; rtl/ stays brx-1.1's RTL.

diff -ru a/rtl/top/brx.v b/rtl/top/brx.v
--- a/rtl/top/brx.v
+++ b/rtl/top/brx.v
@@ -446,6 +446,7 @@
         .event_aborted(event_aborted),
         .event_discarded(event_discarded),
         .event_stall(event_stall),
+        .egress_holdoff(egr_valid && !egr_ready),
         .reg_req(reg_req),
         .reg_we(reg_we),
         .reg_addr(reg_addr),
diff -ru a/rtl/top/brx_core_regs.v b/rtl/top/brx_core_regs.v
--- a/rtl/top/brx_core_regs.v
+++ b/rtl/top/brx_core_regs.v
@@ -38,6 +38,8 @@
     input  wire         event_aborted,
     input  wire         event_discarded,
     input  wire         event_stall,
+    // egress offers a word and the packet switch holds it off
+    input  wire         egress_holdoff,
 
     // core register bus, partition N on bit N
     output reg  [3:0]   reg_req,
@@ -54,7 +56,8 @@
     localparam RESPOND   = 3'd3;
     localparam HOLD      = 3'd4;
 
-    localparam [31:0] ID_VALUE = 32'h42525801;
+    // The low byte counts revisions of the register map: 2 adds EGRESS_HELD.
+    localparam [31:0] ID_VALUE = 32'h42525802;
 
     wire req_seen;
 
@@ -108,6 +111,7 @@
     wire [31:0] aborted;
     wire [31:0] discarded;
     wire [31:0] merge_stalls;
+    reg         egress_held;
 
     brx_cfg_counter u_fragments (
         .clk(clk),
@@ -177,10 +181,23 @@
             8'h0D: top_rdata = aborted;
             8'h0E: top_rdata = discarded;
             8'h0F: top_rdata = merge_stalls;
+            8'h10: top_rdata = {31'd0, egress_held};
             default: top_rdata = 32'd0;
         endcase
     end
 
+    // EGRESS_HELD: set in every cycle in which egress is held off, cleared
+    // by a write of any value; a hold-off in the cycle of the write wins.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            egress_held <= 1'b0;
+        end else if (egress_holdoff) begin
+            egress_held <= 1'b1;
+        end else if (top_write && access_addr[7:0] == 8'h10) begin
+            egress_held <= 1'b0;
+        end
+    end
+
     // Settings
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
