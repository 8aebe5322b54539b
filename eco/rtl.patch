A tap-set write answered SLVERR at a datapath reset has had no effect, and one answered OKAY has landed.

--- a/rtl/top/register_file.v
+++ b/rtl/top/register_file.v
@@ -345,10 +345,12 @@
                 end
             end
             default: begin
+                // A write that the unit acknowledged has landed, so it is
+                // answered OKAY even if the datapath reset came after it.
                 if (!rst_half_n) begin
                     access_state <= STATE_IDLE;
                     response_valid <= 1'b1;
-                    response_error <= 1'b1;
+                    response_error <= ~(unit_ack & request_write);
                     response_rdata <= 32'd0;
                 end else if (unit_ack) begin
                     access_state <= STATE_IDLE;
--- a/rtl/top/tapset_lookup.v
+++ b/rtl/top/tapset_lookup.v
@@ -54,7 +54,10 @@
 
 wire slot_lookup = half_slot ? lookup_pending[1] : lookup_pending[0];
 wire [7:0] slot_entry = half_slot ? lookup_phase[23:16] : lookup_phase[7:0];
-wire fw_issue = fw_req & ~slot_lookup & ~fw_pending & ~fw_ack;
+// No firmware access reaches the SRAM while the datapath is in reset, and a
+// write is acknowledged at the edge that writes it, so the register file
+// can tell a write that landed from one that the reset stopped.
+wire fw_issue = fw_req & rst_half_n & ~slot_lookup & ~fw_pending & ~fw_ack;
 
 assign ram_enable = slot_lookup | fw_issue;
 assign ram_write_enable = fw_issue & fw_write;
@@ -71,7 +74,7 @@
     end else begin
         fw_pending <= fw_issue;
         fw_read_pending <= fw_issue & ~fw_write;
-        fw_ack <= fw_pending;
+        fw_ack <= fw_read_pending | (fw_issue & fw_write);
     end
 end
 
