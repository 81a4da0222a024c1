--- a/model/gemv_model.sv
+++ b/model/gemv_model.sv
@@ -40,8 +40,12 @@
       return total;
     endfunction
 
+    // Bit 46 is the even parity of the other 63 bits, so the word holds an even number of ones.
     function bit [63:0] word();
-      return {tag, 2'b00, index, sum()};
+      bit [63:0] value;
+      value = {tag, 2'b00, index, sum()};
+      value[46] = ^value;
+      return value;
     endfunction
   endclass
 
--- a/tb/gemv_tb.sv
+++ b/tb/gemv_tb.sv
@@ -376,6 +376,16 @@
         if ($isunknown(r_data) || $isunknown(scan_out)) begin
           fail($sformatf("r_data %h scan_out %b unknown after reset", r_data, scan_out));
         end
+
+        // parity of every word on the port, offered or held
+        if (r_data[47] !== 1'b0) begin
+          fail($sformatf("r_data %016h with r_valid %b has bit 47 set", r_data, r_valid));
+        end
+        if (^r_data !== 1'b0) begin
+          fail($sformatf("odd number of ones in r_data %016h with r_valid %b: bit 46 is %b, the other 63 bits give %b",
+                         r_data, r_valid, r_data[46], ^{r_data[63:47], r_data[45:0]}));
+        end
+
         if (cycle == release_edge && w_ready !== 1'b1) begin
           fail($sformatf("w_ready still low %0d edges after the last reset edge %0d", RESET_RELEASE_CYCLES,
                          reset_last_edge));
@@ -978,8 +988,9 @@
     for (int k = 0; k < 8; k++) reference.beat(ROW, minimum[128 * k +: 128]);
     reference.beat(ROW, 128'd2);
     for (int k = 0; k < 8; k++) reference.beat(ROW, maximum[128 * k +: 128]);
+    // The second word's other bits hold 13 ones, so its bit 46 is set.
     if (reference.peek(0) != {16'h0000, 2'b00, 14'd1, 32'd2097152} ||
-        reference.peek(1) != {16'h0000, 2'b00, 14'd2, -32'sd2080768}) begin
+        reference.peek(1) != {16'h0000, 2'b01, 14'd2, -32'sd2080768}) begin
       fail($sformatf("reference extremes wrong: %016h %016h", reference.peek(0), reference.peek(1)));
     end
   endfunction
