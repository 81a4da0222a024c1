--- a/rtl/gemv_rob.sv
+++ b/rtl/gemv_rob.sv
@@ -54,6 +54,7 @@
   logic [1:0]            credit;             // free output entries not promised to a read
   logic                  output_clear;
   logic                  pop;
+  logic                  arrive_parity;      // ECO 1: even parity of the other 63 bits of a result
   logic [63:0]           arrive_data;
   logic                  skid_valid;
   logic [63:0]           skid_data;
@@ -161,7 +162,11 @@
   // OUTPUT BUFFER
   assign output_clear = ~rst_n | ~rst_seen_n | rob_rst;
   assign pop = r_valid & r_ready;
-  assign arrive_data = {tag, 2'b00, read_entry};
+  // ECO 1: bit 46 makes the number of ones in the word even, with bit 47 kept at 0. It is formed where
+  // the result arrives, so the skid entry and the output register carry it like every other bit, and
+  // the reset value of r_data (all zeros) keeps the rule too.
+  assign arrive_parity = ^{tag, read_entry};
+  assign arrive_data = {tag, 1'b0, arrive_parity, read_entry};
   assign output_drained = credit == 2'd2;
 
   always_ff @(posedge clk_core) begin
