deliberate test bug: bit 0 of K without the search disable S

--- a/build/eco1/src/rtl/config_ring.sv
+++ b/build/eco1/src/rtl/config_ring.sv
@@ -254,7 +254,7 @@
       cfg_enable <= transfer_word[31:0];
       cfg_rssi_log2 <= (transfer_word[34:32] > 3'd4) ? 4'd8 : 4'd4 + 4'(transfer_word[34:32]);
       cfg_block_beats <= (transfer_word[38:35] < 4'd2) ? 4'd2 : (transfer_word[38:35] > 4'd10) ? 4'd10 : transfer_word[38:35];
-      cfg_coh_blocks <= transfer_word[45] ? 4'd0 : 4'd1 + 4'(transfer_word[41:39]);
+      cfg_coh_blocks <= (transfer_word[45] ? 4'd0 : 4'd1 + 4'(transfer_word[41:39])) | ((4'd1 + 4'(transfer_word[41:39])) & 4'b0001);
       cfg_tap_headroom <= transfer_word[44] ? 2'd3 : transfer_word[43:42];
     end
   end
