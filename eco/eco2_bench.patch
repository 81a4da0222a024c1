--- a/model/gemv_model.sv
+++ b/model/gemv_model.sv
@@ -26,6 +26,7 @@
     int              weight_beats;
     gemv_activation  activation;        // null until the first ACT after a reset
     longint          header_number;
+    longint          position;          // place of its result among the results after the reset
 
     function bit complete();
       return weight_beats == WEIGHT_BEATS && activation != null;
@@ -40,10 +41,12 @@
       return total;
     endfunction
 
-    // Bit 46 is the even parity of the other 63 bits, so the word holds an even number of ones.
+    // Bit 47 is 1 on the first result after a reset and alternates from there. Bit 46 is the even parity
+    // of the other 63 bits, so the word holds an even number of ones.
     function bit [63:0] word();
       bit [63:0] value;
       value = {tag, 2'b00, index, sum()};
+      value[47] = position[0];
       value[46] = ^value;
       return value;
     endfunction
@@ -74,6 +77,7 @@
 
     // counters
     longint row_headers;
+    longint row_headers_since_reset;
     longint activations;
     longint configurations;
     longint reserved_packets;
@@ -97,6 +101,7 @@
     function void reset();
       dropped_rows += expected.size();
       expected.delete();
+      row_headers_since_reset = 0;
       waiting_rows.delete();
       history.delete();
       tag = 16'h0000;
@@ -137,12 +142,14 @@
             building_row.index = data[13:0];
             building_row.weight_beats = 0;
             building_row.header_number = row_headers;
+            building_row.position = row_headers_since_reset + 1;
             building_row.activation = current_activation;
             if (current_activation == null) begin
               waiting_rows.push_back(building_row);
             end
             expected.push_back(building_row);
             row_headers++;
+            row_headers_since_reset++;
             in_packet = 1'b1;
           end
         endcase
--- a/tb/gemv_tb.sv
+++ b/tb/gemv_tb.sv
@@ -225,9 +225,11 @@
   beat_source source = new();
 
   // RESULT PORT POLICY
-  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
+  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_PATTERN} ready_mode_t;
   ready_mode_t ready_mode = READY_HIGH;
   int          ready_percent = 90;
+  bit [7:0]    ready_pattern = 8'h01;    // r_ready in cycle k is bit k mod ready_period
+  int          ready_period = 2;
 
   // RESET STATE
   int     reset_request = 0;
@@ -244,6 +246,7 @@
   logic [63:0] sampled_r_data = '0;
   logic [63:0] last_taken = '0;
   longint results_taken = 0;
+  longint results_since_reset = 0;   // sets the sequence bit expected on the port
   longint beats_taken = 0;
   longint beats_discarded = 0;
   longint last_result_cycle = 0;
@@ -306,6 +309,7 @@
       end
       last_taken = sampled_r_data;
       results_taken++;
+      results_since_reset++;
       last_result_cycle = cycle;
     end
 
@@ -345,6 +349,7 @@
       reset_seen = 1'b1;
       model.reset();
       last_taken = '0;
+      results_since_reset = 0;
       first_transfer_after_reset = -1;
 
       // the sender restarts at a packet boundary
@@ -361,6 +366,7 @@
   // OUTPUT CHECKS
   function automatic void check_outputs(bit edge_reset);
     bit stall;
+    bit expected_sequence;
     stall = sampled_r_valid && (r_ready !== 1'b1) && !edge_reset;
 
     if (reset_seen) begin
@@ -377,9 +383,11 @@
           fail($sformatf("r_data %h scan_out %b unknown after reset", r_data, scan_out));
         end
 
-        // parity of every word on the port, offered or held
-        if (r_data[47] !== 1'b0) begin
-          fail($sformatf("r_data %016h with r_valid %b has bit 47 set", r_data, r_valid));
+        // sequence and parity of every word on the port, offered or held
+        expected_sequence = 1'((results_since_reset + longint'(r_valid)) % 2);
+        if (r_data[47] !== expected_sequence) begin
+          fail($sformatf("r_data %016h with r_valid %b has sequence bit %b, expected %b after %0d results since reset",
+                         r_data, r_valid, r_data[47], expected_sequence, results_since_reset));
         end
         if (^r_data !== 1'b0) begin
           fail($sformatf("odd number of ones in r_data %016h with r_valid %b: bit 46 is %b, the other 63 bits give %b",
@@ -428,6 +436,7 @@
     case (ready_mode)
       READY_HIGH: r_ready = 1'b1;
       READY_LOW: r_ready = 1'b0;
+      READY_PATTERN: r_ready = ready_pattern[cycle % ready_period];
       default: r_ready = ($urandom_range(99) < ready_percent);
     endcase
 
@@ -657,6 +666,8 @@
   task automatic run_backpressure();
     int rows;
     longint headers_before;
+    bit [7:0] patterns[6] = '{8'h01, 8'h01, 8'h03, 8'h0F, 8'h16, 8'h18};
+    int periods[6] = '{2, 4, 5, 5, 5, 6};
 
     wait_reset_done();
     source.send_cfg(16'h0000, 16'hB00F);
@@ -705,6 +716,97 @@
     run_cycles(600);
     ready_percent = 70;
     wait_drained(6000);
+
+    // a full ROB drained by r_ready patterns, so that words keep passing through the skid entry
+    for (int p = 0; p < 6; p++) begin
+      ready_mode = READY_LOW;
+      source.send_token(2 * LANES, VECTOR_RANDOM);
+      wait_stream_sent(SLOTS * ROW_BEATS * 2);
+      run_cycles(drain_limit());
+      ready_pattern = patterns[p];
+      ready_period = periods[p];
+      ready_mode = READY_PATTERN;
+      wait_drained(4000);
+    end
+  endtask
+
+  // SEQUENCE BIT ACROSS RESETS
+  // Take results one at a time, with r_ready low in between.
+  task automatic take_results(int count);
+    for (int n = 0; n < count; n++) begin
+      while (!sampled_r_valid) begin
+        tick();
+      end
+      ready_mode = READY_HIGH;
+      tick();
+      ready_mode = READY_LOW;
+      tick();
+    end
+  endtask
+
+  // The reset comes with results held in the output register and the skid entry, after an even or an odd
+  // number taken, and for n = 4 to 7 with one more taken at E0. From n = 8 on it is a single edge at each
+  // of six cycles after r_ready rises, so that results are still on their way to the port when it comes.
+  // The first beat after it is offered at the first edge allowed, so the first result comes out as early
+  // as the engine can give it.
+  task automatic check_sequence_resets();
+    for (int n = 0; n < 14; n++) begin
+      longint held;
+      bit     taken_at_reset;
+      longint first_offer;
+
+      ready_mode = READY_LOW;
+      source.gap_percent = 0;
+      source.send_token(LANES + 3, VECTOR_RANDOM);
+      wait_stream_sent(SLOTS * ROW_BEATS * 2);
+      take_results(n % 4);
+      run_cycles(drain_limit());
+      if (!sampled_r_valid || model.pending() < 2) begin
+        fail($sformatf("sequence reset %0d: r_valid %b with %0d results outstanding before the reset", n,
+                       sampled_r_valid, model.pending()));
+      end
+
+      if (n < 8) begin
+        ready_mode = (n >= 4) ? READY_HIGH : READY_LOW;
+      end else begin
+        ready_mode = READY_HIGH;
+        run_cycles(n - 8);
+      end
+      held = results_since_reset;
+      request_reset(n < 8 ? 1 + n % 3 : 1, 1'b0);
+      tick();
+      if (n[0]) begin
+        source.send_rows_only(1);
+        source.send_act(source.random_vector(VECTOR_RANDOM));
+        source.send_rows_only(2);
+        ready_pattern = 8'h01;
+        ready_period = 4;
+        ready_mode = READY_PATTERN;
+      end else begin
+        source.send_token(3, VECTOR_RANDOM);
+        ready_mode = READY_HIGH;
+      end
+      offer_at_release = 1'b1;
+      wait_reset_done();
+      taken_at_reset = last_result_cycle == reset_first_edge;
+      if (n < 8 && taken_at_reset != (n >= 4)) begin
+        fail($sformatf("sequence reset %0d: result taken at the reset edge %b, expected %b", n, taken_at_reset,
+                       n >= 4));
+      end
+      tick();
+      if (first_transfer_after_reset != release_edge + 1) begin
+        fail($sformatf("first beat after reset taken at edge %0d, expected edge %0d", first_transfer_after_reset,
+                       release_edge + 1));
+      end
+
+      while (!sampled_r_valid) begin
+        tick();
+      end
+      first_offer = cycle;
+      wait_drained(3000);
+      $display("sequence reset %0d: %0d results before it, %0d taken at E0, first result %0d cycles after w_ready rose",
+               n, held, taken_at_reset, first_offer - release_edge);
+    end
   endtask
 
   // RESET
@@ -826,6 +928,8 @@
       source.send_rows_only(2);
       wait_drained(3000);
     end
+
+    check_sequence_resets();
   endtask
 
   // WAKE-UP
@@ -988,8 +1092,9 @@
     for (int k = 0; k < 8; k++) reference.beat(ROW, minimum[128 * k +: 128]);
     reference.beat(ROW, 128'd2);
     for (int k = 0; k < 8; k++) reference.beat(ROW, maximum[128 * k +: 128]);
-    // The second word's other bits hold 13 ones, so its bit 46 is set.
-    if (reference.peek(0) != {16'h0000, 2'b00, 14'd1, 32'd2097152} ||
+    // The first word carries sequence bit 1, which with the single ones of its row and sum sets bit 46.
+    // The second carries 0, and its other bits hold 13 ones, so its bit 46 is set too.
+    if (reference.peek(0) != {16'h0000, 2'b11, 14'd1, 32'd2097152} ||
         reference.peek(1) != {16'h0000, 2'b01, 14'd2, -32'sd2080768}) begin
       fail($sformatf("reference extremes wrong: %016h %016h", reference.peek(0), reference.peek(1)));
     end
