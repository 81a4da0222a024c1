--- a/rtl/gemv.sv
+++ b/rtl/gemv.sv
@@ -65,7 +65,7 @@
   // BANKS AND ARBITERS
   logic [BANKS-1:0]                    grant_write;
   logic [BANKS-1:0][LANES-1:0]         bank_grant;
-  logic [BANKS-1:0][31:0]              bank_data;
+  logic [BANKS-1:0][STORED_BITS-1:0]   bank_data;
 
   // LANES
   logic [LANES-1:0][BANKS-1:0]         request_bank;
@@ -78,12 +78,13 @@
   logic [LANES-1:0]                    read_act;
   logic [LANES-1:0][EPOCH_BITS-1:0]    read_epoch;
   logic [LANES-1:0][WORD_BITS-1:0]     read_word;
-  logic [LANES-1:0][31:0]              weight_word;
+  logic [LANES-1:0][STORED_BITS-1:0]   weight_word;
   logic [LANES-1:0][31:0]              act_word;
   logic [LANES-1:0]                    hold_valid;
   logic [LANES-1:0][SLOT_BITS-1:0]     hold_slot;
   logic [LANES-1:0][ROW_BITS-1:0]      hold_row;
   logic [LANES-1:0][SUM_BITS-1:0]      hold_sum;
+  logic [LANES-1:0]                    hold_poison;
   logic [LANES-1:0]                    hold_taken;
 
   // REORDER BUFFER
@@ -276,7 +277,8 @@
       .hold_valid      (hold_valid[l]),
       .hold_slot       (hold_slot[l]),
       .hold_row        (hold_row[l]),
-      .hold_sum        (hold_sum[l])
+      .hold_sum        (hold_sum[l]),
+      .hold_poison     (hold_poison[l])
     );
   end
 
@@ -293,6 +295,7 @@
     .hold_slot      (hold_slot),
     .hold_row       (hold_row),
     .hold_sum       (hold_sum),
+    .hold_poison    (hold_poison),
     .hold_taken     (hold_taken),
     .release_slot   (release_slot),
     .head_slot      (head_slot),
--- a/rtl/gemv_bank.sv
+++ b/rtl/gemv_bank.sv
@@ -20,7 +20,7 @@
   input  logic [LANES-1:0][ADDRESS_BITS-1:0]   lane_address,
   input  logic [LANES-1:0]                     grant_lane,
 
-  output logic [31:0]                          read_data
+  output logic [STORED_BITS-1:0]               read_data
 );
 
   logic                    clk_bank;
@@ -33,7 +33,7 @@
   logic                    read_pending;
   logic [ADDRESS_BITS-1:0] read_address;
   logic [1:0]              word_in_beat;
-  logic [31:0]             sram_data;
+  logic [STORED_BITS-1:0]  sram_data;
 
   // CLOCK GATE
   always_comb begin
--- a/rtl/gemv_bank_sram.sv
+++ b/rtl/gemv_bank_sram.sv
@@ -1,4 +1,5 @@
-// Wrapper for one 256x32 single-port weight bank macro.
+// Wrapper for one 256x34 single-port weight bank macro: each 32-bit word is stored with the even
+// parity of each 16-bit half, formed here on the way in.
 module gemv_bank_sram
   import gemv_pkg::*;
 (
@@ -8,12 +9,13 @@
   input  logic                    write,
   input  logic [ADDRESS_BITS-1:0] address,
   input  logic [31:0]             write_data,
-  output logic [31:0]             read_data
+  output logic [STORED_BITS-1:0]  read_data
 );
 
   logic chip_enable;
   logic write_enable;
   logic macro_clk;
+  logic [STORED_BITS-1:0] stored_data;
 
   // CLOCK GATE
   // The macro is clocked only in cycles that access it, since its clock pin
@@ -29,12 +31,16 @@
   assign chip_enable = enable & ~scan_en;
   assign write_enable = write & ~scan_en;
 
-  fakeram7_256x32 u_macro (
+  // PARITY
+  // Bit 32 makes bits 0 to 15 and bit 32 hold an even number of ones, bit 33 likewise for bits 16 to 31.
+  assign stored_data = {^write_data[31:16], ^write_data[15:0], write_data};
+
+  fakeram7_256x34 u_macro (
     .clk     (macro_clk),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
-    .wd_in   (write_data),
+    .wd_in   (stored_data),
     .rd_out  (read_data)
   );
 
--- a/rtl/gemv_lane.sv
+++ b/rtl/gemv_lane.sv
@@ -30,7 +30,7 @@
   output logic                             read_act,
   output logic [EPOCH_BITS-1:0]            read_epoch,
   output logic [WORD_BITS-1:0]             read_word,
-  input  logic [31:0]                      weight_word,
+  input  logic [STORED_BITS-1:0]          weight_word,
   input  logic [31:0]                      act_word,
 
   // REORDER BUFFER
@@ -38,7 +38,8 @@
   output logic                             hold_valid,
   output logic [SLOT_BITS-1:0]             hold_slot,
   output logic [ROW_BITS-1:0]              hold_row,
-  output logic [SUM_BITS-1:0]              hold_sum
+  output logic [SUM_BITS-1:0]              hold_sum,
+  output logic                             hold_poison
 );
 
   logic                  clk_lane;
@@ -82,18 +83,23 @@
   logic                  operand_first;
   logic                  operand_last;
   logic [31:0]           operand_weight;
+  logic [1:0]            operand_parity;
   logic [31:0]           operand_act;
   logic                  product_valid;
   logic                  product_first;
   logic                  product_last;
+  logic                  product_poison;
   logic [3:0][15:0]      product;
   logic                  tree_valid;
   logic                  tree_first;
   logic                  tree_last;
+  logic                  tree_poison;
   logic signed [17:0]    tree_sum;
   logic signed [SUM_BITS-1:0] accumulator;
   logic signed [SUM_BITS-1:0] accumulator_base;
   logic signed [SUM_BITS-1:0] accumulator_next;
+  logic                  row_poison;
+  logic                  row_poison_next;
 
   // CLOCK GATE
   assign lane_active = request_valid | next_valid | take | (|stage_valid) | operand_valid
@@ -230,7 +236,8 @@
 
   always_ff @(posedge clk_lane) begin
     if (stage_valid[2]) begin
-      operand_weight <= weight_word;
+      operand_weight <= weight_word[31:0];
+      operand_parity <= weight_word[33:32];
       operand_act <= act_word;
       operand_first <= stage_word[2] == '0;
       operand_last <= stage_word[2] == WORD_BITS'(WORDS - 1);
@@ -257,6 +264,9 @@
       end
       product_first <= operand_first;
       product_last <= operand_last;
+      // PARITY CHECK
+      // A half whose bits and parity bit hold an odd number of ones was read wrong.
+      product_poison <= (^{operand_parity[0], operand_weight[15:0]}) | (^{operand_parity[1], operand_weight[31:16]});
     end
   end
 
@@ -275,6 +285,7 @@
                   + (18'($signed(product[2])) + 18'($signed(product[3])));
       tree_first <= product_first;
       tree_last <= product_last;
+      tree_poison <= product_poison;
     end
   end
 
@@ -289,6 +300,17 @@
     end
   end
 
+  // POISON
+  // A row is poisoned by any word of it that failed its check. The flag starts again with the first word,
+  // beside the accumulator, and goes with the sum into the result hold.
+  assign row_poison_next = (~tree_first & row_poison) | tree_poison;
+
+  always_ff @(posedge clk_lane) begin
+    if (tree_valid) begin
+      row_poison <= row_poison_next;
+    end
+  end
+
   // RESULT HOLD
   always_ff @(posedge clk_lane) begin
     if (lane_rst) begin
@@ -305,6 +327,7 @@
       hold_slot <= tail_slot;
       hold_row <= tail_row;
       hold_sum <= accumulator_next;
+      hold_poison <= row_poison_next;
     end
   end
 
--- a/rtl/gemv_pkg.sv
+++ b/rtl/gemv_pkg.sv
@@ -17,6 +17,7 @@
   localparam int COUNT_BITS = 7;           // 0 to 64 rows
   localparam int SUM_BITS = 32;
   localparam int ENTRY_BITS = ROW_BITS + SUM_BITS;
+  localparam int STORED_BITS = 34;         // a weight word with the even parity of each 16-bit half
   localparam int BEAT_BITS = 128;
   localparam int TAG_BITS = 16;
   localparam int EPOCHS = 3;              // activation slice registers
--- a/rtl/gemv_rob.sv
+++ b/rtl/gemv_rob.sv
@@ -15,6 +15,7 @@
   input  logic [LANES-1:0][SLOT_BITS-1:0]  hold_slot,
   input  logic [LANES-1:0][ROW_BITS-1:0]   hold_row,
   input  logic [LANES-1:0][SUM_BITS-1:0]   hold_sum,
+  input  logic [LANES-1:0]                 hold_poison,
   output logic [LANES-1:0]                 hold_taken,
 
   // DISPATCH
@@ -37,10 +38,10 @@
   logic [LANES-1:0]      winner;
   logic [LANES-1:0]      after_winner;
   logic [SLOT_BITS-1:0]  winner_slot;
-  logic [ENTRY_BITS-1:0] winner_entry;
+  logic [ENTRY_BITS:0]   winner_entry;       // poison flag above the result
   logic                  write_valid;
   logic [SLOT_BITS-1:0]  write_slot;
-  logic [ENTRY_BITS-1:0] write_entry;
+  logic [ENTRY_BITS:0]   write_entry;
 
   // RELEASE
   logic [SLOTS-1:0]      valid;
@@ -48,7 +49,9 @@
   logic                  read_valid;
   logic [SLOT_BITS-1:0]  read_slot;
   logic                  arrive;
-  logic [ENTRY_BITS-1:0] read_entry;
+  logic [ENTRY_BITS:0]   read_entry;
+  logic                  read_error;
+  logic                  arrive_poison;      // the row failed a check in a bank or in the ROB
 
   // OUTPUT BUFFER
   logic [1:0]            credit;             // free output entries not promised to a read
@@ -89,7 +92,7 @@
     for (int l = 0; l < LANES; l++) begin
       if (winner[l]) begin
         winner_slot = winner_slot | hold_slot[l];
-        winner_entry = winner_entry | {hold_row[l], hold_sum[l]};
+        winner_entry = winner_entry | {hold_poison[l], hold_row[l], hold_sum[l]};
       end
     end
   end
@@ -157,7 +160,8 @@
     .write_enable  (write_valid),
     .write_address (write_slot),
     .write_data    (write_entry),
-    .read_data     (read_entry)
+    .read_data     (read_entry),
+    .read_error    (read_error)
   );
 
   // OUTPUT BUFFER
@@ -170,9 +174,12 @@
   // the output register when the skid entry is empty, and the skid entry's word when the skid entry is
   // full (which then moves up in the same cycle), so its bit is the output register's bit 47, inverted
   // when the skid entry is empty. It then travels with its word, and the parity covers it.
+  // Parity-protected derivative: a poisoned row's bit 46 is inverted, so that its 64 bits hold an odd
+  // number of ones; the other bits are those that the row would give without the fault.
   assign arrive_sequence = ~(r_data[47] ^ skid_valid);
-  assign arrive_parity = ^{tag, arrive_sequence, read_entry};
-  assign arrive_data = {tag, arrive_sequence, arrive_parity, read_entry};
+  assign arrive_poison = read_entry[ENTRY_BITS] | read_error;
+  assign arrive_parity = ^{tag, arrive_sequence, read_entry[ENTRY_BITS-1:0], arrive_poison};
+  assign arrive_data = {tag, arrive_sequence, arrive_parity, read_entry[ENTRY_BITS-1:0]};
   assign output_drained = credit == 2'd2;
 
   always_ff @(posedge clk_core) begin
@@ -226,6 +233,9 @@
         else $error("reorder read met a write on slot %0d", read_slot);
       assert (!(arrive && r_valid && skid_valid && !pop))
         else $error("result written into a full output buffer");
+      // Credits keep the skid entry empty at every arrival (proved in formal/skid.sby).
+      assert (!(arrive && skid_valid))
+        else $error("result arrived at a full skid entry");
     end
   end
 
--- a/rtl/gemv_rob_sram.sv
+++ b/rtl/gemv_rob_sram.sv
@@ -1,4 +1,5 @@
-// Wrapper for the 64x64 two-port reorder buffer macro.
+// Wrapper for the 64x64 two-port reorder buffer macro. An entry holds its row's result, the row's poison
+// flag and the even parity of both, formed here on the way in.
 module gemv_rob_sram
   import gemv_pkg::*;
 (
@@ -8,11 +9,12 @@
   input  logic [SLOT_BITS-1:0]  read_address,
   input  logic                  write_enable,
   input  logic [SLOT_BITS-1:0]  write_address,
-  input  logic [ENTRY_BITS-1:0] write_data,
-  output logic [ENTRY_BITS-1:0] read_data
+  input  logic [ENTRY_BITS:0]   write_data,     // poison flag above the result
+  output logic [ENTRY_BITS:0]   read_data,
+  output logic                  read_error
 );
 
-  localparam int SPARE_BITS = 64 - ENTRY_BITS;
+  localparam int SPARE_BITS = 64 - ENTRY_BITS - 2;
 
   logic        read_clk;
   logic        write_clk;
@@ -43,8 +45,11 @@
   // Both ports stay idle while scan shifts through their input flops.
   assign macro_read_enable = read_enable & ~scan_en;
   assign macro_write_enable = write_enable & ~scan_en;
-  assign macro_write_data = {{SPARE_BITS{1'b0}}, write_data};
-  assign read_data = macro_read_data[ENTRY_BITS-1:0];
+  // PARITY
+  // Bits 0 to 47 of a stored entry hold an even number of ones; an odd number was read wrong.
+  assign macro_write_data = {{SPARE_BITS{1'b0}}, ^write_data, write_data};
+  assign read_data = macro_read_data[ENTRY_BITS:0];
+  assign read_error = ^macro_read_data[ENTRY_BITS+1:0];
 
   fakeregfile_64x64 u_macro (
     .rclk      (read_clk),
--- a/rtl/gemv_xbar.sv
+++ b/rtl/gemv_xbar.sv
@@ -1,10 +1,11 @@
-// Read data crossbar from the eight bank read registers to the lanes.
+// Read data crossbar from the eight bank read registers to the lanes: each stored word with its two
+// parity bits.
 module gemv_xbar
   import gemv_pkg::*;
 (
-  input  logic [BANKS-1:0][31:0]      bank_data,
+  input  logic [BANKS-1:0][STORED_BITS-1:0] bank_data,
   input  logic [LANES-1:0][BANKS-1:0] lane_bank,
-  output logic [LANES-1:0][31:0]      lane_data
+  output logic [LANES-1:0][STORED_BITS-1:0] lane_data
 );
 
   always_comb begin
