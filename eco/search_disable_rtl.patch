--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -28,15 +28,15 @@
   input  logic [11:0] max_wait
 );
 
-  localparam logic [44:0] DEFAULT_WORD = 45'h0A44_FFFF_FFFF;
+  localparam logic [45:0] DEFAULT_WORD = 46'h0A44_FFFF_FFFF;
 
   logic        serial_in;
   logic        shift;
   logic        update;
   logic        capture;
   logic [63:0] ring;
-  logic [44:0] config_word;
-  logic [44:0] transfer_word;
+  logic [45:0] config_word;
+  logic [45:0] transfer_word;
   logic        send_pending;
   logic        running;
   logic        config_req;
@@ -109,7 +109,7 @@
     if (!ring_rst_n) begin
       config_word <= DEFAULT_WORD;
     end else begin
-      config_word <= ring[44:0];
+      config_word <= ring[45:0];
     end
   end
 
@@ -217,6 +217,7 @@
   );
 
   // configuration load and decode
+  // the search disable loads K = 0, a count of coherent blocks that the tone detector never reaches
   // config_ack resets high so that a request still seen on leaving the core reset is
   // answered without a load. The ring then sends again because the loaded flag is low.
   assign config_take = config_req_sync && !config_ack;
@@ -253,7 +254,7 @@
       cfg_enable <= transfer_word[31:0];
       cfg_rssi_log2 <= (transfer_word[34:32] > 3'd4) ? 4'd8 : 4'd4 + 4'(transfer_word[34:32]);
       cfg_block_beats <= (transfer_word[38:35] < 4'd2) ? 4'd2 : (transfer_word[38:35] > 4'd10) ? 4'd10 : transfer_word[38:35];
-      cfg_coh_blocks <= 4'd1 + 4'(transfer_word[41:39]);
+      cfg_coh_blocks <= transfer_word[45] ? 4'd0 : 4'd1 + 4'(transfer_word[41:39]);
       cfg_tap_headroom <= transfer_word[44] ? 2'd3 : transfer_word[43:42];
     end
   end
