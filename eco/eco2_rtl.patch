--- a/rtl/gemv_rob.sv
+++ b/rtl/gemv_rob.sv
@@ -55,6 +55,7 @@
   logic                  output_clear;
   logic                  pop;
   logic                  arrive_parity;      // ECO 1: even parity of the other 63 bits of a result
+  logic                  arrive_sequence;    // ECO 2: n mod 2 for the n-th result after a reset
   logic [63:0]           arrive_data;
   logic                  skid_valid;
   logic [63:0]           skid_data;
@@ -165,8 +166,13 @@
   // ECO 1: bit 46 makes the number of ones in the word even, with bit 47 kept at 0. It is formed where
   // the result arrives, so the skid entry and the output register carry it like every other bit, and
   // the reset value of r_data (all zeros) keeps the rule too.
-  assign arrive_parity = ^{tag, read_entry};
-  assign arrive_data = {tag, 1'b0, arrive_parity, read_entry};
+  // ECO 2: bit 47 is n mod 2 for the n-th result after a reset. A result that arrives follows the word in
+  // the output register when the skid entry is empty, and the skid entry's word when the skid entry is
+  // full (which then moves up in the same cycle), so its bit is the output register's bit 47, inverted
+  // when the skid entry is empty. It then travels with its word, and the parity covers it.
+  assign arrive_sequence = ~(r_data[47] ^ skid_valid);
+  assign arrive_parity = ^{tag, arrive_sequence, read_entry};
+  assign arrive_data = {tag, arrive_sequence, arrive_parity, read_entry};
   assign output_drained = credit == 2'd2;
 
   always_ff @(posedge clk_core) begin
