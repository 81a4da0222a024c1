--- a/rtl/gemv_rob.sv
+++ b/rtl/gemv_rob.sv
@@ -55,6 +55,7 @@
   logic                  output_clear;
   logic                  pop;
   logic                  arrive_parity;      // ECO 1: even parity of the other 63 bits of a result
+  logic                  arrive_sequence;    // ECO 2: bit 47 that an arriving result will carry
   logic [63:0]           arrive_data;
   logic                  skid_valid;
   logic [63:0]           skid_data;
@@ -165,7 +166,15 @@
   // ECO 1: bit 46 makes the number of ones in the word even, with bit 47 kept at 0. It is formed where
   // the result arrives, so the skid entry and the output register carry it like every other bit, and
   // the reset value of r_data (all zeros) keeps the rule too.
-  assign arrive_parity = ^{tag, read_entry};
+  // ECO 2: bit 47 of the n-th result after a reset is n mod 2. The output register's bit 47 toggles with
+  // every word it loads, so it always shows the sequence bit of the word it holds. A result that arrives
+  // is the word after the one in the output register when the skid entry is empty, and the word after the
+  // skid entry's when the skid entry is full (it moves up as the result arrives): its sequence bit is the
+  // output register's, inverted when the skid entry is empty. The parity takes that bit as it arrives, so
+  // the skid entry and the output register keep carrying bit 46 as ECO 1 made it; bit 47 itself stays 0
+  // in the arriving word and in the skid entry, and only the output register forms it.
+  assign arrive_sequence = ~(r_data[47] ^ skid_valid);
+  assign arrive_parity = ^{tag, arrive_sequence, read_entry};
   assign arrive_data = {tag, 1'b0, arrive_parity, read_entry};
   assign output_drained = credit == 2'd2;
 
@@ -202,6 +211,7 @@
       r_data <= '0;
     end else if (load_out & rst_n & rst_seen_n) begin
       r_data <= skid_valid ? skid_data : arrive_data;
+      r_data[47] <= ~r_data[47];                       // ECO 2: the next word's sequence bit
     end
   end
 
