Dump beat: entry 0 loads zero when no beat follows

diff --git a/rtl/dump_out.sv b/rtl/dump_out.sv
index 25cccea..1080487 100644
--- a/rtl/dump_out.sv
+++ b/rtl/dump_out.sv
@@ -182,16 +182,22 @@ module dump_out #(
   assign chain_extended  = {{8{beat_data[47]}}, beat_data[47:24], {8{beat_data[23]}}, beat_data[23:0]};
   assign entry1_extended = {{8{entry1_data[47]}}, entry1_data[47:24], {8{entry1_data[23]}}, entry1_data[23:0]};
 
+  // Load entry 0 whenever the port is free. With no beat to show, it takes
+  // zero, so that the beat reads zero while dump_tvalid is low.
   always_ff @(posedge skid_clk) begin
     if (skid_pop | ~dump_tvalid) begin
       if (skid_count == 2'd2) begin
         entry0_data <= entry1_extended;
         entry0_user <= entry1_user;
         entry0_last <= entry1_last;
-      end else begin
+      end else if (skid_push) begin
         entry0_data <= chain_extended;
         entry0_user <= {out_channel, out_tap};
         entry0_last <= (out_tap == 3'd7);
+      end else begin
+        entry0_data <= '0;
+        entry0_user <= '0;
+        entry0_last <= 1'b0;
       end
     end
     if (skid_push) begin
