--- a/tb/gemv_tb.sv
+++ b/tb/gemv_tb.sv
@@ -265,6 +265,26 @@
   } act_record_t;
   act_record_t act_records[$];
 
+  // FAULT STATE
+  // Results that injected flips change, by the model's header number. A bank flip is applied to the
+  // model's weights, so the sum it expects is already the one formed with the word as read.
+  typedef struct {
+    bit        poisoned;
+    bit [45:0] entry_flip;       // row and sum bits of the ROB entry, flipped as read
+  } changed_result_t;
+
+  typedef struct {
+    int        position;         // ROWs since the reset, from 1
+    int        word;
+    bit [33:0] mask;
+  } bank_flip_t;
+
+  bit              fault_run = 1'b0;
+  changed_result_t changed[longint];
+  bit              held_poisoned = 1'b0;
+  longint          poisoned_taken = 0;
+  longint          changed_taken = 0;
+
   // FAILURE
   function automatic void fail(string message);
     $display("BENCH FAIL test %s seed %0d cycle %0d: %s", test_name, seed, cycle, message);
@@ -304,7 +324,7 @@
     w_transfer = (w_valid === 1'b1) && sampled_w_ready;
 
     if (r_transfer) begin
-      if (!model.deliver(sampled_r_data, message)) begin
+      if (!take_result(sampled_r_data, message)) begin
         fail(message);
       end
       last_taken = sampled_r_data;
@@ -349,6 +369,8 @@
       reset_seen = 1'b1;
       model.reset();
       last_taken = '0;
+      changed.delete();
+      held_poisoned = 1'b0;
       results_since_reset = 0;
       first_transfer_after_reset = -1;
 
@@ -389,10 +411,14 @@
           fail($sformatf("r_data %016h with r_valid %b has sequence bit %b, expected %b after %0d results since reset",
                          r_data, r_valid, r_data[47], expected_sequence, results_since_reset));
         end
-        if (^r_data !== 1'b0) begin
+        if (^r_data !== 1'b0 && !poison_on_port()) begin
           fail($sformatf("odd number of ones in r_data %016h with r_valid %b: bit 46 is %b, the other 63 bits give %b",
                          r_data, r_valid, r_data[46], ^{r_data[63:47], r_data[45:0]}));
         end
+        if (^r_data !== 1'b1 && poison_on_port()) begin
+          fail($sformatf("even number of ones in poisoned r_data %016h with r_valid %b: bit 46 is %b", r_data, r_valid,
+                         r_data[46]));
+        end
 
         if (cycle == release_edge && w_ready !== 1'b1) begin
           fail($sformatf("w_ready still low %0d edges after the last reset edge %0d", RESET_RELEASE_CYCLES,
@@ -1390,6 +1416,516 @@
     wait_drained(20000);
   endtask
 
+  // FAULT INJECTION
+  localparam int FAULT_CYCLES = 200000;
+  localparam int WRITE_SETTLE_CYCLES = 16;   // last beat accepted to its words in the banks, with margin
+  localparam int FLIP_WAIT_CYCLES = 400;
+
+  string  scenario = "";
+  longint scenario_results = 0;
+  longint scenario_poisoned = 0;
+  longint scenario_changed = 0;
+
+  // A result that a flip changed is compared with the word that the flip gives. The model then takes the
+  // word it expects, so that its order, tag and sequence checks stay in force for it.
+  function automatic bit take_result(logic [63:0] got, output string message);
+    gemv_row   row;
+    bit [63:0] want;
+    held_poisoned = 1'b0;
+    if (model.expected.size() == 0 || !changed.exists(model.expected[0].header_number) ||
+        !model.expected[0].complete()) begin
+      return model.deliver(got, message);
+    end
+    row = model.expected[0];
+    want = changed_word(row);
+    if (got !== want) begin
+      string kind;
+      kind = changed[row.header_number].poisoned ? "poisoned" : "with an undetected flip";
+      message = $sformatf("result %0d: got %016h, expected %016h %s (row %0d in slot %0d, header %0d)", model.results,
+                          got, want, kind, row.index, slot_of(int'(row.position)), row.header_number);
+      return 1'b0;
+    end
+    held_poisoned = changed[row.header_number].poisoned;
+    poisoned_taken += longint'(held_poisoned);
+    changed_taken++;
+    changed.delete(row.header_number);
+    return model.deliver(row.word(), message);
+  endfunction
+
+  // Bit 46 makes the count of ones even, or odd in a poisoned result.
+  function automatic bit [63:0] changed_word(gemv_row row);
+    bit [63:0] value;
+    value = row.word();
+    value[45:0] = value[45:0] ^ changed[row.header_number].entry_flip;
+    value[46] = (^{value[63:47], value[45:0]}) ^ changed[row.header_number].poisoned;
+    return value;
+  endfunction
+
+  function automatic bit poison_on_port();
+    if (r_valid === 1'b1) begin
+      return model.expected.size() > 0 && changed.exists(model.expected[0].header_number) &&
+             changed[model.expected[0].header_number].poisoned;
+    end
+    return held_poisoned;
+  endfunction
+
+  // The n-th ROW after a reset takes slot (n - 1) mod 64.
+  function automatic int slot_of(int position);
+    return (position - 1) % SLOTS;
+  endfunction
+
+  function automatic gemv_row row_at(int position);
+    foreach (model.expected[i]) begin
+      if (model.expected[i].position == position) begin
+        return model.expected[i];
+      end
+    end
+    fail($sformatf("%s: no outstanding row at position %0d after the reset", scenario, position));
+    return null;
+  endfunction
+
+  function automatic void expect_change(gemv_row row, bit poisoned, bit [45:0] entry_flip);
+    changed_result_t entry;
+    entry.poisoned = 1'b0;
+    entry.entry_flip = '0;
+    if (changed.exists(row.header_number)) begin
+      entry = changed[row.header_number];
+    end
+    entry.poisoned = entry.poisoned | poisoned;
+    entry.entry_flip = entry.entry_flip ^ entry_flip;
+    changed[row.header_number] = entry;
+  endfunction
+
+  function automatic void request_flip(int target, int address, bit [63:0] mask);
+    if (gemv_fault::pending[target]) begin
+      fail($sformatf("%s: flip request for target %0d while one is still pending", scenario, target));
+    end
+    gemv_fault::address[target] = 8'(address);
+    gemv_fault::mask[target] = mask;
+    gemv_fault::pending[target] = 1'b1;
+  endfunction
+
+  // Word w of the row in slot s is in bank (s + w) mod 8 at address 4s + w / 8, weight 4w + j in bits
+  // 8j+7:8j. A half fails its check when its 16 bits and its parity bit hold an odd number of flips.
+  function automatic void request_bank_flip(int position, int word, bit [33:0] mask);
+    gemv_row row;
+    int      slot;
+    bit      detected;
+    row = row_at(position);
+    slot = slot_of(position);
+    request_flip((slot + word) % BANKS, 4 * slot + word / 8, 64'(mask));
+    for (int j = 0; j < 4; j++) begin
+      row.weight[4 * word + j] = row.weight[4 * word + j] ^ mask[8 * j +: 8];
+    end
+    detected = (^{mask[32], mask[15:0]}) | (^{mask[33], mask[31:16]});
+    expect_change(row, detected, '0);
+  endfunction
+
+  // The ROB entry of slot s holds the sum in bits 31:0, the row in 45:32, the poison flag in 46 and the
+  // parity in 47. An odd number of flips among these 48 bits fails the check; bits 63:48 are never read.
+  function automatic void request_entry_flip(int position, bit [63:0] mask);
+    gemv_row row;
+    row = row_at(position);
+    request_flip(gemv_fault::ROB_TARGET, slot_of(position), mask);
+    if (mask[47:0] != '0) begin
+      expect_change(row, ^mask[47:0], mask[45:0]);
+    end
+  endfunction
+
+  function automatic bit [33:0] data_bit(bit high);
+    return 34'h1 << (16 * int'(high) + $urandom_range(15));
+  endfunction
+
+  function automatic bit flips_pending();
+    for (int t = 0; t < gemv_fault::TARGETS; t++) begin
+      if (gemv_fault::pending[t]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic wait_flips_taken(int limit);
+    longint start;
+    start = cycle;
+    while (flips_pending()) begin
+      if (cycle - start > limit) begin
+        fail($sformatf("%s: flip request not taken after %0d cycles", scenario, limit));
+      end
+      tick();
+    end
+  endtask
+
+  // The rows must be waiting for the first ACT after a reset, with their words in the banks. A bank
+  // takes one request at a time, so flips that share a bank go in rounds, and a row of its own between
+  // rounds clocks every bank: its writes take the requests ahead of their own access.
+  task automatic place_bank_flips(bank_flip_t flips[$]);
+    while (flips.size() > 0) begin
+      bank_flip_t   later[$];
+      bit [BANKS-1:0] used;
+      used = '0;
+      foreach (flips[i]) begin
+        int bank;
+        bank = (slot_of(flips[i].position) + flips[i].word) % BANKS;
+        if (used[bank]) begin
+          later.push_back(flips[i]);
+        end else begin
+          used[bank] = 1'b1;
+          request_bank_flip(flips[i].position, flips[i].word, flips[i].mask);
+        end
+      end
+      flips = later;
+      if (flips.size() > 0) begin
+        source.send_rows_only(1);
+        wait_stream_sent(SLOTS * ROW_BEATS);
+        wait_flips_taken(FLIP_WAIT_CYCLES);
+        run_cycles(WRITE_SETTLE_CYCLES);
+      end
+    end
+  endtask
+
+  task automatic send_waiting_rows(int rows);
+    source.send_rows_only(rows);
+    wait_stream_sent(SLOTS * ROW_BEATS * 2);
+    run_cycles(WRITE_SETTLE_CYCLES);
+  endtask
+
+  task automatic fault_reset();
+    request_reset(1, 1'b0);
+    tick();
+    wait_reset_done();
+    ready_mode = READY_HIGH;
+    source.gap_percent = 0;
+    source.junk = 1'b0;
+  endtask
+
+  task automatic begin_scenario(string name);
+    fault_reset();
+    scenario = name;
+    scenario_results = results_taken;
+    scenario_poisoned = poisoned_taken;
+    scenario_changed = changed_taken;
+  endtask
+
+  task automatic end_scenario(int poisoned, int undetected);
+    longint got_poisoned;
+    longint got_undetected;
+    ready_mode = READY_HIGH;
+    wait_drained(8000);
+    if (flips_pending()) begin
+      fail($sformatf("%s: a flip request was never taken", scenario));
+    end
+    got_poisoned = poisoned_taken - scenario_poisoned;
+    got_undetected = changed_taken - scenario_changed - got_poisoned;
+    if (got_poisoned != poisoned || got_undetected != undetected) begin
+      fail($sformatf("%s: %0d poisoned and %0d undetected results checked, expected %0d and %0d", scenario,
+                     got_poisoned, got_undetected, poisoned, undetected));
+    end
+    $display("faults: %s: %0d results, %0d poisoned, %0d with an undetected flip, every other one exact", scenario,
+             results_taken - scenario_results, got_poisoned, got_undetected);
+  endtask
+
+  // SINGLE FLIPS IN EVERY BANK
+  // Flip k lands in bank k mod 8: a low data bit, a high data bit, bit 32, then bit 33. Every fifth row
+  // stays clean, and the rows after the ACT run while the poisoned ones are read.
+  task automatic fault_bank_sweep();
+    bank_flip_t flips[$];
+    int position;
+
+    begin_scenario("single flips in every bank");
+    ready_mode = READY_RANDOM;
+    ready_percent = 70;
+    send_waiting_rows(40);
+    position = 1;
+    for (int k = 0; k < 4 * BANKS; k++) begin
+      int        bank;
+      int        word;
+      bit [33:0] mask;
+      if (position % 5 == 0) begin
+        position++;
+      end
+      bank = k % BANKS;
+      word = (bank - slot_of(position) % BANKS + BANKS) % BANKS + BANKS * $urandom_range(3);
+      case (k / BANKS)
+        0: mask = data_bit(1'b0);
+        1: mask = data_bit(1'b1);
+        2: mask = 34'h1_0000_0000;
+        default: mask = 34'h2_0000_0000;
+      endcase
+      flips.push_back('{position: position, word: word, mask: mask});
+      position++;
+    end
+    place_bank_flips(flips);
+
+    source.send_act(source.random_vector(VECTOR_RANDOM));
+    source.gap_percent = 20;
+    source.gap_max = 3;
+    source.send_rows_only(LANES + 4);
+    wait_flips_taken(FLIP_WAIT_CYCLES);
+    end_scenario(4 * BANKS, 0);
+  endtask
+
+  // FLIPS WITHIN ONE WORD AND ACROSS WORDS
+  task automatic fault_word_flips();
+    bank_flip_t flips[$];
+    int low;
+
+    begin_scenario("flips within one word and across words");
+    ready_mode = READY_RANDOM;
+    ready_percent = 80;
+    send_waiting_rows(14);
+    low = $urandom_range(15);
+
+    // two flips in one half, or a data bit with its half's parity bit, pass the check with a wrong sum
+    flips.push_back('{position: 2, word: 5, mask: (34'h1 << low) | (34'h1 << ((low + 1 + $urandom_range(14)) % 16))});
+    flips.push_back('{position: 4, word: 12, mask: data_bit(1'b1) | 34'h2_0000_0000});
+
+    // one flip in each half, data or parity, is caught
+    flips.push_back('{position: 6, word: 20, mask: data_bit(1'b0) | data_bit(1'b1)});
+    flips.push_back('{position: 13, word: 9, mask: 34'h3_0000_0000});
+
+    // the first and last words of a row, together and alone
+    flips.push_back('{position: 8, word: 0, mask: data_bit(1'($urandom))});
+    flips.push_back('{position: 8, word: 31, mask: data_bit(1'($urandom))});
+    flips.push_back('{position: 10, word: 31, mask: data_bit(1'($urandom))});
+    flips.push_back('{position: 12, word: 0, mask: data_bit(1'($urandom))});
+    place_bank_flips(flips);
+
+    source.send_act(source.random_vector(VECTOR_RANDOM));
+    source.send_rows_only(LANES);
+    wait_flips_taken(FLIP_WAIT_CYCLES);
+    end_scenario(5, 2);
+  endtask
+
+  // REORDER BUFFER ENTRIES
+  // With r_ready low the results wait in the ROB. Each flip is taken at the ROB's next read, which one
+  // result taken from the port starts, and the entries flipped lie well behind the read pointer.
+  task automatic fault_reorder_buffer();
+    int        positions[8] = '{12, 14, 16, 18, 20, 22, 24, 26};
+    bit [63:0] masks[8];
+
+    begin_scenario("reorder buffer entries");
+    ready_mode = READY_LOW;
+    send_waiting_rows(30);
+    request_bank_flip(20, $urandom_range(31), data_bit(1'($urandom)));
+    source.send_act(source.random_vector(VECTOR_RANDOM));
+    wait_stream_sent(SLOTS * ROW_BEATS);
+    wait_flips_taken(FLIP_WAIT_CYCLES);
+    run_cycles(drain_limit() + 100);
+    if (!sampled_r_valid || model.pending() != 30) begin
+      fail($sformatf("%s: r_valid %b with %0d results outstanding, expected 30 held", scenario, sampled_r_valid,
+                     model.pending()));
+    end
+
+    // sum bit, row bit, poison flag, parity, the flag of a row poisoned in its bank, two unused bits, and
+    // a sum bit with a row bit, which the check misses
+    masks[0] = 64'h1 << $urandom_range(31);
+    masks[1] = 64'h1 << $urandom_range(32, 45);
+    masks[2] = 64'h1 << 46;
+    masks[3] = 64'h1 << 47;
+    masks[4] = 64'h1 << 46;
+    masks[5] = 64'h1 << 48;
+    masks[6] = 64'h1 << 63;
+    masks[7] = (64'h1 << $urandom_range(31)) | (64'h1 << $urandom_range(32, 45));
+    for (int n = 0; n < 8; n++) begin
+      request_entry_flip(positions[n], masks[n]);
+      take_results(1);
+      wait_flips_taken(20);
+    end
+
+    ready_mode = READY_RANDOM;
+    ready_percent = 60;
+    end_scenario(5, 1);
+  endtask
+
+  // FLIPS OVERWRITTEN BEFORE THE READ
+  // Once the first results are out, their slots wait for the ROWs 64 places later. Flips put there in
+  // mid-traffic are replaced by those rows' writes.
+  task automatic fault_overwritten();
+    longint start;
+
+    begin_scenario("flips in words written again before they are read");
+    ready_mode = READY_RANDOM;
+    ready_percent = 90;
+    source.send_token(SLOTS, VECTOR_RANDOM);
+    start = cycle;
+    while (results_since_reset < 6) begin
+      if (cycle - start > 4000) begin
+        fail($sformatf("%s: no results", scenario));
+      end
+      tick();
+    end
+    for (int slot = 0; slot < 4; slot++) begin
+      int word;
+      word = slot + BANKS * $urandom_range(3);
+      request_flip((slot + word) % BANKS, 4 * slot + word / 8, (slot == 3) ? 64'h3_0000_0000 : 64'(data_bit(slot[0])));
+    end
+    wait_flips_taken(FLIP_WAIT_CYCLES);
+    if (source.stream.size() == 0) begin
+      fail($sformatf("%s: the flips were taken after the stream ended", scenario));
+    end
+    source.send_rows_only(8);
+    end_scenario(0, 0);
+  endtask
+
+  // STOLEN ROWS
+  // One ROW ahead of the first ACT is queued for lane 0 while every other lane is idle with an empty
+  // queue, so the first lane served when the ACT lands takes it. The ACT comes 0 to 7 cycles after the
+  // flip, which moves the round-robin serve over the lanes. Which lane took the row is not seen at the ports.
+  task automatic fault_stolen_rows();
+    begin_scenario("rows taken by idle lanes");
+    for (int trial = 0; trial < 8; trial++) begin
+      fault_reset();
+      ready_mode = READY_RANDOM;
+      ready_percent = 80;
+      send_waiting_rows(1);
+      request_bank_flip(1, $urandom_range(31), data_bit(1'($urandom)));
+      run_cycles(trial);
+      source.send_act(source.random_vector(VECTOR_RANDOM));
+      source.send_rows_only(LANES + trial);
+      wait_flips_taken(FLIP_WAIT_CYCLES);
+      wait_drained(4000);
+    end
+    end_scenario(8, 0);
+  endtask
+
+  // RESET WITH POISONED ROWS IN FLIGHT
+  task automatic fault_reset_in_flight();
+    bank_flip_t flips[$];
+    longint     start;
+
+    begin_scenario("reset with poisoned rows in flight");
+
+    // poisoned rows still in the lanes
+    send_waiting_rows(12);
+    flips.push_back('{position: 3, word: $urandom_range(31), mask: data_bit(1'($urandom))});
+    flips.push_back('{position: 9, word: $urandom_range(31), mask: data_bit(1'($urandom))});
+    place_bank_flips(flips);
+    source.send_act(source.random_vector(VECTOR_RANDOM));
+    source.send_rows_only(4);
+    wait_flips_taken(FLIP_WAIT_CYCLES);
+    run_cycles(8);
+    if (results_since_reset != 0) begin
+      fail($sformatf("%s: %0d results out before the reset", scenario, results_since_reset));
+    end
+    fault_reset();
+    source.send_token(2 * LANES, VECTOR_RANDOM);
+    wait_drained(4000);
+
+    // A poisoned result on the port, and a flip request for an ROB entry that is written again after the
+    // reset before it is read.
+    fault_reset();
+    ready_mode = READY_LOW;
+    send_waiting_rows(4);
+    request_bank_flip(1, $urandom_range(31), data_bit(1'($urandom)));
+    source.send_act(source.random_vector(VECTOR_RANDOM));
+    wait_stream_sent(SLOTS * ROW_BEATS);
+    wait_flips_taken(FLIP_WAIT_CYCLES);
+    run_cycles(drain_limit());
+    if (!sampled_r_valid || !poison_on_port()) begin
+      fail($sformatf("%s: no poisoned result offered before the reset", scenario));
+    end
+    request_flip(gemv_fault::ROB_TARGET, 40, 64'h1 << $urandom_range(47));
+    fault_reset();
+    source.send_token(48, VECTOR_RANDOM);
+    start = cycle;
+    while (results_since_reset == 0 && cycle - start < 2000) begin
+      tick();
+    end
+    if (results_since_reset == 0 || held_poisoned) begin
+      fail($sformatf("%s: first result after the reset missing or poisoned", scenario));
+    end
+    end_scenario(0, 0);
+  endtask
+
+  // CFG BEHIND A POISONED RESULT
+  // The poisoned result is the last one outstanding when the CFG arrives, so the CFG waits for its
+  // transfer alone. The result keeps the old tag and the rows after the CFG take the new one.
+  task automatic fault_cfg_behind_poison();
+    longint headers;
+    longint beats;
+
+    begin_scenario("CFG behind a poisoned result");
+    ready_mode = READY_LOW;
+    source.send_cfg(16'h0000, 16'h5A5A);
+    send_waiting_rows(6);
+    request_bank_flip(6, $urandom_range(31), data_bit(1'($urandom)));
+    source.send_act(source.random_vector(VECTOR_RANDOM));
+    wait_stream_sent(SLOTS * ROW_BEATS);
+    wait_flips_taken(FLIP_WAIT_CYCLES);
+    run_cycles(drain_limit());
+    take_results(5);
+    run_cycles(8);
+    if (!sampled_r_valid || model.pending() != 1 || !poison_on_port()) begin
+      fail($sformatf("%s: r_valid %b with %0d outstanding, expected the poisoned result alone", scenario,
+                     sampled_r_valid, model.pending()));
+    end
+
+    beats = beats_taken;
+    headers = model.row_headers;
+    source.send_cfg(source.random_mask(), 16'hA5A5);
+    source.send_token(LANES, VECTOR_RANDOM);
+    run_cycles(200);
+    if (sampled_w_ready || !offered || model.row_headers != headers) begin
+      fail($sformatf("%s: input not held behind the CFG (w_ready %b, %0d headers taken)", scenario, sampled_w_ready,
+                     model.row_headers - headers));
+    end
+    $display("faults: %s: %0d beats taken while the result waited, then w_ready low", scenario, beats_taken - beats);
+    end_scenario(1, 0);
+  endtask
+
+  // HELD WORD AFTER A POISONED RESULT
+  task automatic fault_held_word();
+    begin_scenario("held word after a poisoned result");
+    send_waiting_rows(3);
+    request_bank_flip(3, 31, data_bit(1'($urandom)));
+    source.send_act(source.random_vector(VECTOR_RANDOM));
+    wait_flips_taken(FLIP_WAIT_CYCLES);
+    wait_drained(2000);
+    for (int n = 0; n < 40; n++) begin
+      tick();
+      if (sampled_r_valid || sampled_r_data !== last_taken || ^sampled_r_data !== 1'b1) begin
+        fail($sformatf("%s: r_valid %b r_data %016h after the poisoned result %016h", scenario, sampled_r_valid,
+                       sampled_r_data, last_taken));
+      end
+    end
+    source.send_rows_only(1);
+    wait_drained(2000);
+    run_cycles(4);
+    if (^sampled_r_data !== 1'b0) begin
+      fail($sformatf("%s: held word %016h after a clean result has odd parity", scenario, sampled_r_data));
+    end
+    end_scenario(1, 0);
+  endtask
+
+  task automatic run_faults();
+    longint start;
+    start = cycle;
+    max_cycles = cycle + FAULT_CYCLES;
+    fault_bank_sweep();
+    fault_word_flips();
+    fault_reorder_buffer();
+    fault_overwritten();
+    fault_stolen_rows();
+    fault_reset_in_flight();
+    fault_cfg_behind_poison();
+    fault_held_word();
+    run_cycles(64);
+    if (model.pending() != 0 || sampled_r_valid) begin
+      fail("results left after the fault scenarios");
+    end
+    $display("faults: %0d cycles in all, %0d flips taken", cycle - start, flips_taken());
+  endtask
+
+  function automatic int flips_taken();
+    int total;
+    total = 0;
+    for (int t = 0; t < gemv_fault::TARGETS; t++) begin
+      total += int'(gemv_fault::taken[t]);
+    end
+    return total;
+  endfunction
+
   // END OF RUN
   task automatic finish_run();
     ready_mode = READY_HIGH;
@@ -1401,13 +1937,22 @@
     $display("test %s seed %0d: %0d cycles, %0d beats, %0d rows, %0d results, %0d resets, %0d rows dropped by reset",
              test_name, seed, cycle, beats_taken, model.row_headers, results_taken, resets - 1,
              model.dropped_rows);
+    if (fault_run) begin
+      run_faults();
+    end
     $display("BENCH PASS");
     $finish;
   endtask
 
   // MAIN
   initial begin
+    // no flip request stands from the start, whatever the simulator fills in
+    for (int t = 0; t < gemv_fault::TARGETS; t++) begin
+      gemv_fault::pending[t] = 1'b0;
+    end
+
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("faults=%d", fault_run));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
     model = new(LANES);
