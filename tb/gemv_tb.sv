// Self-checking top-level testbench for gemv against the reference model.
`timescale 1ns/1ps

module gemv_tb;
  import gemv_pkg::*;
  import gemv_model_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  wire  [7:0]   scan_out;
  logic         w_valid = 1'b0;
  logic [1:0]   w_type = 2'b00;
  logic [127:0] w_data = '0;
  wire          w_ready;
  wire          r_valid;
  wire  [63:0]  r_data;
  logic         r_ready = 1'b0;

  gemv dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .w_valid  (w_valid),
    .w_type   (w_type),
    .w_data   (w_data),
    .w_ready  (w_ready),
    .r_valid  (r_valid),
    .r_data   (r_data),
    .r_ready  (r_ready)
  );

  // CLOCK
  real period_ns = 0.893;
  real high_ns;
  real low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.893;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // RUN SETTINGS
  string  test_name = "workload";
  int     seed = 1;
  longint max_cycles = 200000;
  gemv_model model;

  localparam int SLOTS = 64;
  localparam int ROW_BEATS = 9;
  localparam bit [1:0] ACT = 2'b01;
  localparam bit [1:0] ROW = 2'b10;
  localparam bit [1:0] CFG = 2'b11;
  localparam bit [1:0] RESERVED = 2'b00;

  // progress bounds of the specification
  localparam int SINGLE_ROW_CYCLES = 64;
  localparam int DRAIN_BASE_CYCLES = 80;
  localparam int DRAIN_ROW_CYCLES = 40;
  localparam int SETTLE_CYCLES = 2;

  // STREAM DRIVER STATE
  typedef struct {
    bit [1:0]   kind;
    bit [127:0] data;
    int         gap;
    int         generation;
  } beat_t;

  beat_t  offered_beat;
  bit     offered = 1'b0;
  bit     offer_at_release = 1'b0;
  bit     armed = 1'b0;          // hold the stream until the last result is taken
  int     armed_offset = 0;
  longint hold_until = 0;

  // STIMULUS
  typedef enum int {VECTOR_RANDOM, VECTOR_MIN, VECTOR_MAX, VECTOR_EXTREME, VECTOR_SPARSE} vector_kind_t;

  class beat_source;
    beat_t stream[$];
    int    generation = 0;
    int    gap_percent = 0;    // chance of idle cycles ahead of a beat
    int    gap_max = 4;
    bit    junk = 1'b0;        // random w_type of later beats, ignored bits and idle data
    bit    act_sent = 1'b0;    // an ACT queued since the last reset
    bit    rows_waiting = 1'b0;

    function int gap();
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        return $urandom_range(1, gap_max);
      end
      return 0;
    endfunction

    function void push_beat(bit [1:0] kind, bit [127:0] data);
      beat_t item;
      item.kind = kind;
      item.data = data;
      item.gap = gap();
      item.generation = generation;
      stream.push_back(item);
    endfunction

    function bit [1:0] later_type(bit [1:0] kind);
      return junk ? 2'($urandom) : kind;
    endfunction

    function bit [127:0] random_bits();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function bit [1023:0] random_vector(vector_kind_t kind);
      bit [1023:0] vector;
      for (int i = 0; i < 128; i++) begin
        case (kind)
          VECTOR_MIN: vector[8 * i +: 8] = 8'h80;
          VECTOR_MAX: vector[8 * i +: 8] = 8'h7F;
          VECTOR_EXTREME: vector[8 * i +: 8] = $urandom_range(1) ? 8'h7F : 8'h80;
          VECTOR_SPARSE: vector[8 * i +: 8] = ($urandom_range(3) == 0) ? 8'($urandom) : 8'h00;
          default: vector[8 * i +: 8] = 8'($urandom);
        endcase
      end
      return vector;
    endfunction

    function void send_act(bit [1023:0] vector);
      act_sent = 1'b1;
      rows_waiting = 1'b0;
      for (int k = 0; k < 8; k++) begin
        push_beat(k == 0 ? ACT : later_type(ACT), vector[128 * k +: 128]);
      end
    endfunction

    function void send_row(int index, bit [1023:0] weights);
      bit [127:0] header;
      rows_waiting = rows_waiting || !act_sent;
      header = junk ? random_bits() : '0;
      header[13:0] = 14'(index);
      push_beat(ROW, header);
      for (int k = 0; k < 8; k++) begin
        push_beat(later_type(ROW), weights[128 * k +: 128]);
      end
    endfunction

    // A CFG waits for every row to leave, so rows still waiting for the first ACT get it ahead of the CFG.
    function void send_cfg(bit [15:0] mask, bit [15:0] tag);
      bit [127:0] data;
      if (rows_waiting) begin
        send_act(random_vector(VECTOR_RANDOM));
      end
      data = junk ? random_bits() : '0;
      data[LANES - 1:0] = mask[LANES - 1:0];
      data[31:16] = tag;
      push_beat(CFG, data);
    endfunction

    function void send_reserved();
      push_beat(RESERVED, junk ? random_bits() : '0);
    endfunction

    function void send_packet(bit [1:0] kind);
      case (kind)
        ACT: send_act(random_vector(VECTOR_RANDOM));
        ROW: send_row($urandom_range(16383), random_vector(VECTOR_RANDOM));
        CFG: send_cfg(random_mask(), 16'($urandom));
        default: send_reserved();
      endcase
    endfunction

    function bit [15:0] random_mask();
      bit [15:0] mask;
      case ($urandom_range(3))
        0: mask = 16'h0000;
        1: mask = 16'h0001 << $urandom_range(LANES - 1);
        default: mask = 16'($urandom);
      endcase
      return mask & ((16'h0001 << LANES) - 16'h0001);
    endfunction

    function int token_length();
      case ($urandom_range(3))
        0: return 3;
        1: return LANES + 1;
        default: return $urandom_range(1, 2 * LANES + 4);
      endcase
    endfunction

    // One token: an ACT, then rows at ascending random indices.
    function void send_token(int rows, vector_kind_t kind);
      int index;
      int step;
      send_act(random_vector(kind));
      index = $urandom_range(255);
      step = (16383 - index) / rows;
      if (step > 600) begin
        step = 600;
      end
      for (int r = 0; r < rows; r++) begin
        index += $urandom_range(1, step);
        send_row(index, random_vector(kind));
      end
    endfunction

    function void send_rows_only(int rows);
      for (int r = 0; r < rows; r++) begin
        send_row(100 * r + $urandom_range(99), random_vector(VECTOR_RANDOM));
      end
    endfunction
  endclass

  beat_source source = new();

  // RESULT PORT POLICY
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 90;

  // RESET STATE
  int     reset_request = 0;
  bit     reset_seen = 1'b0;
  longint reset_first_edge = 0;
  longint reset_last_edge = 0;
  longint release_edge = 0;
  bit     previous_edge_reset = 1'b0;

  // OBSERVED STATE
  longint cycle = 0;
  bit     sampled_w_ready = 1'b0;
  bit     sampled_r_valid = 1'b0;
  logic [63:0] sampled_r_data = '0;
  logic [63:0] last_taken = '0;
  longint results_taken = 0;
  longint beats_taken = 0;
  longint beats_discarded = 0;
  longint last_result_cycle = 0;
  longint last_w_transfer_cycle = 0;
  longint first_transfer_after_reset = -1;
  int     settled = 0;               // cycles in a row with every result delivered
  longint resets = 0;
  longint header_cycles[$];
  realtime header_times[$];

  typedef struct {
    longint first_beat;
    longint last_beat;
    longint previous_beat;       // edge of the beat ahead of the ACT
    longint results;             // results taken by the first beat
  } act_record_t;
  act_record_t act_records[$];

  // FAILURE
  function automatic void fail(string message);
    $display("BENCH FAIL test %s seed %0d cycle %0d: %s", test_name, seed, cycle, message);
    $error("%s", message);
    $finish;
  endfunction

  // ONE CLOCK CYCLE
  // Outputs are sampled and inputs driven at the falling edge, away from the rising edge on every
  // simulator and netlist. A transfer at rising edge k uses what was sampled and driven after edge k-1.
  event cycle_done;

  always @(negedge clk) begin
    cycle_work();
    ->cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  function automatic void cycle_work();
    bit edge_reset;
    bit w_transfer;
    bit r_transfer;
    longint activations;
    string message;

    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
    end

    // what happened at the rising edge
    edge_reset = (rst_n === 1'b0);
    r_transfer = sampled_r_valid && (r_ready === 1'b1);
    w_transfer = (w_valid === 1'b1) && sampled_w_ready;

    if (r_transfer) begin
      if (!model.deliver(sampled_r_data, message)) begin
        fail(message);
      end
      last_taken = sampled_r_data;
      results_taken++;
      last_result_cycle = cycle;
    end

    if (w_transfer) begin
      offered = 1'b0;
      if (edge_reset) begin
        beats_discarded++;
      end else begin
        if (!model.packet_open() && w_type == ROW) begin
          header_cycles.push_back(cycle);
          header_times.push_back($realtime);
        end
        if (!model.packet_open() && w_type == ACT) begin
          act_records.push_back('{first_beat: cycle, last_beat: -1, previous_beat: last_w_transfer_cycle,
                                  results: results_taken});
        end
        activations = model.activations;
        model.beat(w_type, w_data);
        if (model.activations != activations) begin
          act_records[act_records.size() - 1].last_beat = cycle;
        end
        beats_taken++;
        if (first_transfer_after_reset < 0) begin
          first_transfer_after_reset = cycle;
        end
      end
      last_w_transfer_cycle = cycle;
    end

    if (edge_reset) begin
      if (!previous_edge_reset) begin
        reset_first_edge = cycle;
        resets++;
      end
      reset_last_edge = cycle;
      release_edge = cycle + RESET_RELEASE_CYCLES;
      reset_seen = 1'b1;
      model.reset();
      last_taken = '0;
      first_transfer_after_reset = -1;

      // the sender restarts at a packet boundary
      if (offered && offered_beat.generation != source.generation) begin
        offered = 1'b0;
      end
    end
    previous_edge_reset = edge_reset;

    check_outputs(edge_reset);
    drive_inputs();
  endfunction

  // OUTPUT CHECKS
  function automatic void check_outputs(bit edge_reset);
    bit stall;
    stall = sampled_r_valid && (r_ready !== 1'b1) && !edge_reset;

    if (reset_seen) begin
      if ($isunknown(w_ready) || $isunknown(r_valid)) begin
        fail($sformatf("w_ready %b r_valid %b unknown after reset", w_ready, r_valid));
      end
      if (cycle < release_edge) begin
        if (w_ready !== 1'b0 || r_valid !== 1'b0) begin
          fail($sformatf("w_ready %b r_valid %b during reset (first low edge %0d, last %0d)", w_ready, r_valid,
                         reset_first_edge, reset_last_edge));
        end
      end else begin
        if ($isunknown(r_data) || $isunknown(scan_out)) begin
          fail($sformatf("r_data %h scan_out %b unknown after reset", r_data, scan_out));
        end
        if (cycle == release_edge && w_ready !== 1'b1) begin
          fail($sformatf("w_ready still low %0d edges after the last reset edge %0d", RESET_RELEASE_CYCLES,
                         reset_last_edge));
        end
        if (stall && (r_valid !== 1'b1 || r_data !== sampled_r_data)) begin
          fail($sformatf("result changed before transfer: was %016h, now r_valid %b r_data %016h", sampled_r_data,
                         r_valid, r_data));
        end
        if (r_valid === 1'b0 && r_data !== last_taken) begin
          fail($sformatf("r_data %016h while r_valid is low, last result taken %016h", r_data, last_taken));
        end

        // with nothing in flight every beat type is taken at once, wake-up included
        settled = (model.pending() == 0) ? settled + 1 : 0;
        if (settled > SETTLE_CYCLES && w_ready !== 1'b1) begin
          fail($sformatf("w_ready low %0d cycles after the last result was taken", settled - 1));
        end
      end
    end
    if (cycle < release_edge) begin
      settled = 0;
    end

    sampled_w_ready = (w_ready === 1'b1);
    sampled_r_valid = (r_valid === 1'b1);
    sampled_r_data = r_data;
  endfunction

  // INPUT DRIVE
  function automatic void drive_inputs();
    bit reset_next;
    bit may_offer;

    reset_next = reset_request > 0;
    if (reset_next) begin
      reset_request--;
    end
    rst_n = !reset_next;

    case (ready_mode)
      READY_HIGH: r_ready = 1'b1;
      READY_LOW: r_ready = 1'b0;
      default: r_ready = ($urandom_range(99) < ready_percent);
    endcase

    // the last result leaves at the coming edge
    if (armed && sampled_r_valid && r_ready && model.pending() == 1) begin
      armed = 1'b0;
      hold_until = cycle + armed_offset;
    end

    // a beat of the new stream never starts at the edge that first samples rst_n low
    may_offer = !armed && cycle >= hold_until;
    if (offer_at_release) begin
      may_offer = may_offer && !reset_next && cycle >= release_edge;
    end
    if (reset_next && cycle >= release_edge && source.stream.size() > 0 &&
        source.stream[0].generation == source.generation) begin
      may_offer = 1'b0;
    end

    if (!offered && may_offer && source.stream.size() > 0) begin
      if (source.stream[0].gap > 0) begin
        source.stream[0].gap--;
      end else begin
        offered_beat = source.stream.pop_front();
        offered = 1'b1;
        offer_at_release = 1'b0;
      end
    end

    w_valid = offered;
    if (offered) begin
      w_type = offered_beat.kind;
      w_data = offered_beat.data;
    end else if (source.junk) begin
      w_type = 2'($urandom);
      w_data = {$urandom, $urandom, $urandom, $urandom};
    end
  endfunction

  // SEQUENCING
  task automatic run_cycles(int count);
    repeat (count) tick();
  endtask

  function automatic bit stream_empty();
    return source.stream.size() == 0 && !offered && !armed;
  endfunction

  task automatic wait_stream_sent(int limit);
    longint start;
    start = cycle;
    while (!stream_empty()) begin
      if (cycle - start > limit) begin
        fail($sformatf("input stalled: %0d beats still to send after %0d cycles", source.stream.size(), limit));
      end
      tick();
    end
  endtask

  task automatic wait_drained(int limit);
    longint start;
    start = cycle;
    while (!stream_empty() || model.pending() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("no drain after %0d cycles: %0d beats to send, %0d results outstanding, %0d waiting for an ACT",
                       limit, source.stream.size() + int'(offered), model.pending(), model.waiting_rows.size()));
      end
      tick();
    end
  endtask

  task automatic wait_reset_done();
    while (reset_request > 0 || rst_n === 1'b0 || cycle < release_edge) begin
      tick();
    end
  endtask

  // The stream is quiet from the last beat taken, so the outstanding rows must leave within the drain bound.
  function automatic int drain_limit();
    int lanes;
    int rows;
    lanes = 0;
    for (int l = 0; l < LANES; l++) begin
      lanes += int'(model.lane_mask[l]);
    end
    if (lanes == 0) begin
      lanes = LANES;
    end
    if (lanes > BANKS) begin
      lanes = BANKS;
    end
    rows = model.pending();
    return DRAIN_BASE_CYCLES + DRAIN_ROW_CYCLES * ((rows + lanes - 1) / lanes);
  endfunction

  // The bound counts edges from the last beat, so a result still owed after edge start + limit is late.
  task automatic wait_results_within(int limit, string what);
    longint start;
    start = last_w_transfer_cycle;
    while (model.pending() > 0) begin
      if (cycle - start >= limit) begin
        fail($sformatf("%s: %0d results still outstanding %0d cycles after the last beat, bound %0d", what,
                       model.pending(), cycle - start, limit));
      end
      tick();
    end
  endtask

  task automatic drain_within_bound(string what);
    wait_stream_sent(SLOTS * 40 * ROW_BEATS);
    wait_results_within(drain_limit(), what);
  endtask

  // Start a reset of the given width at the next edge. Beats queued so far belong to the old stream.
  function automatic void request_reset(int width, bit keep_one_beat);
    beat_t kept;
    bit keep;
    keep = keep_one_beat && !offered && source.stream.size() > 0;
    if (keep) begin
      kept = source.stream[0];
      kept.gap = 0;
    end
    source.stream.delete();
    source.act_sent = 1'b0;
    source.rows_waiting = 1'b0;
    if (keep) begin
      source.stream.push_back(kept);
    end
    armed = 1'b0;
    hold_until = 0;
    source.generation++;
    reset_request = width;
  endfunction

  // Reset the block and check the first beat offered after it is taken at the first edge allowed.
  task automatic reset_and_restart(int width, bit [1:0] first_kind, bit at_release, bit keep_one_beat);
    request_reset(width, keep_one_beat);
    tick();
    source.send_packet(first_kind);
    if (source.stream.size() > 0) begin
      source.stream[0].gap = 0;
    end
    offer_at_release = at_release;
    wait_reset_done();
    tick();
    if (first_transfer_after_reset != release_edge + 1) begin
      fail($sformatf("first beat after reset taken at edge %0d, expected edge %0d", first_transfer_after_reset,
                     release_edge + 1));
    end
  endtask

  // SUSTAINED RATE
  // Cycles per ROW header from the 65th header to the last, so that the fill of the slots is left out.
  function automatic void report_rate();
    longint span;
    real cycles_per_row;
    if (header_cycles.size() < 1000) begin
      fail($sformatf("only %0d rows in a sustained run, at least 1000 needed", header_cycles.size()));
    end
    span = header_cycles[header_cycles.size() - 1] - header_cycles[64];
    cycles_per_row = real'(span) / real'(header_cycles.size() - 65);
    $display("FIGURE cycles_per_row %0.2f", cycles_per_row);
    $display("rows %0d over %0d cycles from the 65th header", header_cycles.size(), span);
    if (cycles_per_row > 12.0) begin
      fail($sformatf("sustained rate %0.2f cycles a row is above 12.0", cycles_per_row));
    end
  endfunction

  // WORKLOAD
  task automatic run_workload(bit six_lanes);
    int rows;
    realtime idle_start;
    realtime idle_end;

    wait_reset_done();
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    source.send_cfg(six_lanes ? 16'h003F : 16'h0000, 16'($urandom));
    rows = 0;
    while (rows < 1040) begin
      int length;
      length = source.token_length();
      source.send_token(length, VECTOR_RANDOM);
      rows += length;
    end
    wait_stream_sent(rows * 30);

    report_rate();
    if (!six_lanes) begin
      $display("FIGURE load_start_ns %0d", longint'(header_times[64]));
      $display("FIGURE load_end_ns %0d", longint'(header_times[header_times.size() - 1]));
    end

    wait_drained(4000);
    if (!six_lanes) begin
      ready_mode = READY_HIGH;
      run_cycles(32);
      idle_start = $realtime;
      run_cycles(2000);
      idle_end = $realtime;
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      $display("FIGURE idle_end_ns %0d", longint'(idle_end));
      run_cycles(16);
    end
  endtask

  // THREE-ROW TOKENS
  // Short tokens keep all three slice registers in use, so an ACT that waits for old rows shows in the rate.
  task automatic run_tokens3();
    int rows;

    wait_reset_done();
    ready_mode = READY_HIGH;
    source.send_cfg(16'h0000, 16'($urandom));
    rows = 0;
    while (rows < 1040) begin
      source.send_token(3, VECTOR_RANDOM);
      rows += 3;
    end
    wait_stream_sent(rows * 30);

    report_rate();
    wait_drained(4000);
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    int rows;
    longint headers_before;

    wait_reset_done();
    source.send_cfg(16'h0000, 16'hB00F);

    // long stall with every slot taken
    ready_mode = READY_LOW;
    headers_before = header_cycles.size();
    rows = 0;
    while (rows < SLOTS + 16) begin
      int length;
      length = source.token_length();
      source.send_token(length, VECTOR_RANDOM);
      rows += length;
    end
    run_cycles(SLOTS * ROW_BEATS * 2 + 600);
    if (header_cycles.size() - headers_before < SLOTS) begin
      fail($sformatf("only %0d rows taken with the result port stalled, %0d slots expected",
                     header_cycles.size() - headers_before, SLOTS));
    end
    if (cycle - last_w_transfer_cycle < 300) begin
      fail("input still taking beats after a long result stall");
    end
    $display("stall: %0d rows taken, input stopped %0d cycles before the end of the stretch",
             header_cycles.size() - headers_before, cycle - last_w_transfer_cycle);

    // random release
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    rows = 0;
    while (rows < 120) begin
      int length;
      length = source.token_length();
      source.send_token(length, VECTOR_RANDOM);
      rows += length;
    end
    wait_stream_sent(rows * 60);

    // second stall with a short ready pulse now and then
    ready_mode = READY_LOW;
    for (int t = 0; t < 6; t++) begin
      source.send_token(LANES + 1, VECTOR_RANDOM);
    end
    run_cycles(900);
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    run_cycles(600);
    ready_percent = 70;
    wait_drained(6000);
  endtask

  // RESET
  task automatic run_reset();
    longint first_header;

    wait_reset_done();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    source.gap_percent = 10;

    // mid-traffic resets with each first packet type and both offer styles
    for (int n = 0; n < 8; n++) begin
      for (int t = 0; t < 4; t++) begin
        source.send_token(source.token_length(), VECTOR_RANDOM);
      end
      if ($urandom_range(1)) begin
        source.send_cfg(source.random_mask(), 16'($urandom));
      end
      run_cycles($urandom_range(40, 500));
      reset_and_restart($urandom_range(1, 4), 2'(n), n[2], n[0]);
      source.send_token(source.token_length(), VECTOR_RANDOM);
    end
    wait_drained(8000);

    // Reset with both ports stalled: results held by r_ready low, and the input held behind a CFG that
    // waits for the rows outstanding.
    for (int n = 0; n < 2; n++) begin
      longint start;
      int rows;
      ready_mode = READY_LOW;
      source.gap_percent = 0;
      rows = 0;
      while (rows < 40) begin
        int length;
        length = source.token_length();
        source.send_token(length, VECTOR_RANDOM);
        rows += length;
      end
      source.send_cfg(source.random_mask(), 16'($urandom));
      source.send_token(3, VECTOR_RANDOM);
      start = cycle;
      while (!(offered && !sampled_w_ready && sampled_r_valid) && cycle - start < 3000) begin
        tick();
      end
      $display("reset with %0d rows outstanding, result port stalled %0d, input stalled %0d", model.pending(),
               sampled_r_valid, offered && !sampled_w_ready);
      reset_and_restart(n + 1, n == 0 ? CFG : ROW, n[0], 1'b1);
      ready_mode = READY_RANDOM;
      source.send_token(source.token_length(), VECTOR_RANDOM);
      wait_drained(8000);
    end
    source.gap_percent = 10;

    // reset at an edge that takes a result
    source.send_token(LANES, VECTOR_RANDOM);
    ready_mode = READY_LOW;
    while (!sampled_r_valid) begin
      tick();
    end
    request_reset(1, 1'b1);
    ready_mode = READY_HIGH;
    tick();
    tick();
    if (results_taken == 0 || last_result_cycle != cycle) begin
      fail("no result taken at the reset edge");
    end
    source.send_packet(ACT);
    wait_reset_done();
    source.send_token(3, VECTOR_RANDOM);
    wait_drained(3000);

    // one-cycle reset of an idle engine restores tag 0 and all lanes
    ready_mode = READY_HIGH;
    source.gap_percent = 0;
    source.send_cfg(16'h0001 << $urandom_range(LANES - 1), 16'h1234);
    source.send_token(4, VECTOR_RANDOM);
    wait_drained(3000);
    run_cycles(300);
    request_reset(1, 1'b0);
    tick();
    wait_reset_done();
    source.send_act(source.random_vector(VECTOR_RANDOM));
    source.send_rows_only(32);
    while (header_cycles.size() == 0 || header_cycles[header_cycles.size() - 1] < release_edge) begin
      tick();
    end
    first_header = header_cycles[header_cycles.size() - 1];
    wait_drained(4000);
    if (last_result_cycle - first_header >= 32 * 32) begin
      fail($sformatf("32 rows took %0d cycles after a reset, so the one-lane mask survived",
                     last_result_cycle - first_header));
    end

    // w_valid raised right after a one-cycle reset of an idle engine
    run_cycles(300);
    if (!sampled_w_ready) begin
      fail("w_ready low while idle");
    end
    request_reset(1, 1'b0);
    tick();
    source.send_token(3, VECTOR_RANDOM);
    source.stream[0].gap = 0;
    wait_reset_done();
    tick();
    if (first_transfer_after_reset != release_edge + 1) begin
      fail($sformatf("first beat after reset taken at edge %0d, expected edge %0d", first_transfer_after_reset,
                     release_edge + 1));
    end
    wait_drained(3000);

    // last result drained with a CFG waiting behind it
    for (int n = 0; n < 6; n++) begin
      ready_mode = (n < 3) ? READY_HIGH : READY_RANDOM;
      ready_percent = 60;
      run_cycles($urandom_range(50));
      source.send_token(n + 1, VECTOR_RANDOM);
      source.send_cfg(source.random_mask(), 16'($urandom));
      source.send_rows_only(2);
      wait_drained(3000);
    end
  endtask

  // WAKE-UP
  task automatic run_wakeup();
    bit [1:0] kinds[4] = '{ACT, ROW, CFG, RESERVED};

    wait_reset_done();
    ready_mode = READY_HIGH;
    source.send_token(3, VECTOR_RANDOM);
    wait_drained(2000);

    // each packet type after a long idle
    for (int k = 0; k < 4; k++) begin
      run_cycles($urandom_range(200, 260));
      source.send_packet(kinds[k]);
      source.send_rows_only(2);
      wait_drained(2000);
    end

    // A CFG and another one-beat packet wait in the input stage behind the last rows, then the stream
    // stays quiet. A burst after the drain must be taken at one beat a cycle.
    for (int n = 0; n < 6; n++) begin
      source.send_token(LANES + n, VECTOR_RANDOM);
      source.send_cfg(source.random_mask(), 16'($urandom));
      if (n % 2 == 0) begin
        source.send_reserved();
      end else begin
        source.send_cfg(source.random_mask(), 16'($urandom));
      end
      wait_drained(3000);
      run_cycles($urandom_range(10, 120));
      source.send_reserved();
      source.send_act(source.random_vector(VECTOR_RANDOM));
      source.send_cfg(16'h0000, 16'($urandom));
      source.send_rows_only(1);
      wait_drained(2000);
    end

    // a beat at every offset from the last result taken
    for (int offset = 0; offset <= 40; offset++) begin
      source.send_rows_only(1);
      wait_stream_sent(200);
      if (model.pending() != 1) begin
        fail("wake-up sequence lost its last result before arming");
      end
      armed = 1'b1;
      armed_offset = offset;
      source.send_packet(kinds[offset % 4]);
      source.send_rows_only(1);
      wait_drained(2000);
    end
  endtask

  // LANES
  // Each lane alone, then all lanes started together by the first ACT, with row writes falling on their reads.
  task automatic run_lanes();
    max_cycles = 400000;
    wait_reset_done();
    ready_mode = READY_HIGH;

    // each lane alone: two turns of the slots from a reset, then single rows on an idle engine
    for (int lane = 0; lane < LANES; lane++) begin
      request_reset(1, 1'b0);
      tick();
      wait_reset_done();
      source.send_cfg(16'h0001 << lane, 16'(lane));
      source.send_token(2 * SLOTS, VECTOR_RANDOM);
      drain_within_bound($sformatf("%0d rows on lane %0d", 2 * SLOTS, lane));
      for (int n = 0; n < 2; n++) begin
        run_cycles($urandom_range(20, 60));
        source.send_rows_only(1);
        wait_stream_sent(100);
        wait_results_within(SINGLE_ROW_CYCLES, $sformatf("single row on lane %0d", lane));
      end
    end

    // every slot held by rows waiting for the first ACT
    request_reset(1, 1'b0);
    tick();
    wait_reset_done();
    source.send_rows_only(SLOTS);
    source.send_act(source.random_vector(VECTOR_RANDOM));
    drain_within_bound("rows waiting for the first ACT");

    // Rows queued ahead of the first ACT start every lane within a few cycles, so lanes meet at the banks.
    // The rows sent after it write the banks while those lanes read their last words.
    for (int rows = LANES + 1; rows <= 2 * LANES; rows++) begin
      for (int delay = 0; delay <= 60; delay += 4) begin
        request_reset(1, 1'b0);
        tick();
        wait_reset_done();
        source.send_rows_only(rows);
        source.send_act(source.random_vector(VECTOR_RANDOM));
        wait_stream_sent(SLOTS * ROW_BEATS * 2);
        run_cycles(delay);
        source.send_rows_only(LANES - 1);
        drain_within_bound($sformatf("%0d rows ahead of the first ACT, %0d more after %0d cycles", rows,
                                     LANES - 1, delay));
      end
    end
  endtask

  // SHORT BURSTS
  // Each burst ends the stream, so a lane whose last word stalls must still finish it with no later row.
  task automatic run_bursts();
    max_cycles = 400000;
    wait_reset_done();
    ready_mode = READY_HIGH;
    for (int n = 0; n < 400; n++) begin
      source.gap_percent = 0;
      if ($urandom_range(1)) begin
        request_reset(1, 1'b0);
        tick();
        wait_reset_done();
        source.send_rows_only($urandom_range(LANES + 1, 3 * LANES));
        source.send_act(source.random_vector(VECTOR_RANDOM));
        wait_stream_sent(SLOTS * ROW_BEATS * 2);
        run_cycles($urandom_range(80));
        source.gap_percent = $urandom_range(40);
        source.gap_max = $urandom_range(1, 3);
        source.send_rows_only($urandom_range(1, LANES));
      end else begin
        source.send_cfg(source.random_mask(), 16'(n));
        source.gap_percent = $urandom_range(40);
        source.gap_max = $urandom_range(1, 3);
        source.send_token($urandom_range(1, 2 * LANES), VECTOR_RANDOM);
      end
      drain_within_bound($sformatf("burst %0d", n));
    end

    // One row more than the lanes ahead of the first ACT, so the first lane of the deal reads a second row while
    // the rows behind are written. The wait and the idle input cycles move those writes over its last words.
    for (int n = 0; n < 500; n++) begin
      request_reset(1, 1'b0);
      tick();
      wait_reset_done();
      source.gap_percent = 0;
      source.send_rows_only(LANES + 1);
      source.send_act(source.random_vector(VECTOR_RANDOM));
      wait_stream_sent(SLOTS * ROW_BEATS * 2);
      run_cycles($urandom_range(10, 50));
      source.gap_percent = $urandom_range(5, 40);
      source.gap_max = 1;
      source.send_rows_only(LANES - 2 + $urandom_range(1));
      drain_within_bound($sformatf("second row on the first lane, burst %0d", n));
    end
  endtask

  // CORNER CASES
  // The extreme sums are typed in here, so a fault in the reference cannot hide one in the design.
  function automatic void check_reference_extremes();
    gemv_model reference;
    bit [1023:0] minimum;
    bit [1023:0] maximum;
    reference = new(LANES);
    minimum = source.random_vector(VECTOR_MIN);
    maximum = source.random_vector(VECTOR_MAX);
    for (int k = 0; k < 8; k++) reference.beat(ACT, minimum[128 * k +: 128]);
    reference.beat(ROW, 128'd1);
    for (int k = 0; k < 8; k++) reference.beat(ROW, minimum[128 * k +: 128]);
    reference.beat(ROW, 128'd2);
    for (int k = 0; k < 8; k++) reference.beat(ROW, maximum[128 * k +: 128]);
    if (reference.peek(0) != {16'h0000, 2'b00, 14'd1, 32'd2097152} ||
        reference.peek(1) != {16'h0000, 2'b00, 14'd2, -32'sd2080768}) begin
      fail($sformatf("reference extremes wrong: %016h %016h", reference.peek(0), reference.peek(1)));
    end
  endfunction

  // Slice register reuse after a reset. With one lane the first token is still being read when the third
  // and fourth ACTs arrive, and the fourth reuses its register, so an early overwrite shows in its sums.
  // The specification bounds no ACT's wait, so the waits are printed and only the results are checked.
  task automatic check_slice_reuse(bit stall_results, int tokens);
    int lane;
    int first;
    string label;

    request_reset(1, 1'b0);
    tick();
    wait_reset_done();
    lane = $urandom_range(LANES - 1);
    source.gap_percent = 0;
    source.send_cfg(16'h0001 << lane, 16'hE000 | 16'(lane));
    first = act_records.size();
    source.send_token(12, VECTOR_RANDOM);
    for (int t = 1; t < tokens; t++) begin
      source.send_token(3, VECTOR_RANDOM);
    end
    ready_mode = stall_results ? READY_LOW : READY_HIGH;
    wait_stream_sent(tokens * 1000);

    label = $sformatf("slice reuse on lane %0d", lane);
    if (stall_results) begin
      label = {label, " with results stalled"};
    end
    for (int n = 1; n < tokens; n++) begin
      act_record_t record;
      record = act_records[first + n];
      $display("%s: ACT %0d from %0d to %0d cycles after ACT 1, %0d cycles of w_ready low in it, %0d results out",
               label, n + 1, record.first_beat - act_records[first].first_beat,
               record.last_beat - act_records[first].first_beat, record.last_beat - record.previous_beat - 8,
               record.results - act_records[first].results);
    end
    ready_mode = READY_HIGH;
    wait_drained(tokens * 1000);
  endtask

  function automatic bit outstanding_rows_complete();
    foreach (model.expected[i]) begin
      if (!model.expected[i].complete()) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Epoch wrap with every slot held. The first token after a reset takes all 64 slots while the results
  // are stalled, then four ACTs with no rows bring the epoch back to its register and past it, and one
  // short token follows. Waits with r_ready low are only printed, since no bound covers them.
  // With rows_first the 64 rows come ahead of the first ACT, so all of them count against epoch 0 at
  // once and a row count that wraps at 64 lets the fourth ACT overwrite that register too early.
  task automatic check_epoch_wrap(bit one_lane, bit rows_first);
    int first;
    int lane;
    int held;
    int quiet_limit;
    longint stall_limit;
    longint raised;
    longint quiet_start;
    longint no_result;
    longint ready_low;
    string label;

    request_reset(1, 1'b0);
    tick();
    wait_reset_done();
    ready_mode = READY_LOW;
    source.gap_percent = 0;
    label = "epoch wrap on all lanes";
    if (one_lane) begin
      lane = $urandom_range(LANES - 1);
      source.send_cfg(16'h0001 << lane, 16'hD000 | 16'(lane));
      label = $sformatf("epoch wrap on lane %0d", lane);
    end
    if (rows_first) begin
      label = {label, " with the rows ahead of ACT 1"};
    end
    first = act_records.size();
    if (rows_first) begin
      source.send_rows_only(SLOTS);
      source.send_act(source.random_vector(VECTOR_RANDOM));
    end else begin
      source.send_token(SLOTS, VECTOR_RANDOM);
    end
    for (int t = 0; t < 4; t++) begin
      source.send_act(source.random_vector(VECTOR_RANDOM));
    end
    source.send_token(3, VECTOR_RANDOM);

    // results stalled until the last ACT is in
    stall_limit = cycle + SLOTS * (ROW_BEATS + (one_lane ? 80 : 20)) + 1000;
    while (cycle < stall_limit &&
           !(act_records.size() == first + 6 && act_records[first + 5].last_beat >= 0)) begin
      tick();
    end
    held = model.pending();
    $display("%s: %0d rows held, %0d of 6 ACTs in, after %0d cycles with results stalled", label, held,
             act_records.size() - first, cycle - act_records[first].first_beat);
    if (held < SLOTS) begin
      fail($sformatf("%s: %0d rows outstanding with results stalled, expected at least %0d", label, held, SLOTS));
    end

    // drain with r_ready held high
    ready_mode = READY_HIGH;
    tick();
    raised = cycle;
    quiet_limit = -1;
    quiet_start = 0;
    no_result = 0;
    ready_low = 0;
    while (!stream_empty() || model.pending() > 0) begin
      tick();
      no_result = (last_result_cycle == cycle || model.pending() == 0 || !outstanding_rows_complete()) ? 0 :
                  no_result + 1;
      ready_low = sampled_w_ready ? 0 : ready_low + 1;
      if (no_result > 2000) begin
        fail($sformatf("%s: no result for %0d cycles with %0d outstanding", label, no_result, model.pending()));
      end
      if (ready_low > 10000) begin
        fail($sformatf("%s: w_ready low for %0d cycles", label, ready_low));
      end
      if (quiet_limit < 0 && stream_empty()) begin
        quiet_start = (last_w_transfer_cycle > raised) ? last_w_transfer_cycle : raised;
        quiet_limit = drain_limit();
      end
      if (quiet_limit >= 0 && model.pending() > 0 && cycle - quiet_start >= quiet_limit) begin
        fail($sformatf("%s: %0d results still outstanding %0d cycles after the last beat, bound %0d", label,
                       model.pending(), cycle - quiet_start, quiet_limit));
      end
    end

    for (int n = 1; n < 6; n++) begin
      act_record_t record;
      record = act_records[first + n];
      $display("%s: ACT %0d from %0d to %0d cycles after ACT 1, %0d results out", label, n + 1,
               record.first_beat - act_records[first].first_beat, record.last_beat - act_records[first].first_beat,
               record.results - act_records[first].results);
    end
    $display("%s: r_ready high %0d cycles after ACT 1, drained %0d cycles later, %0d after the last beat (bound %0d)",
             label, raised - act_records[first].first_beat, cycle - raised, cycle - quiet_start, quiet_limit);
  endtask

  task automatic run_corners();
    bit [1023:0] minimum;
    bit [1023:0] maximum;
    int rows;

    check_reference_extremes();
    wait_reset_done();
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    source.gap_percent = 20;
    source.junk = 1'b1;

    // rows before the first ACT, then two ACTs back to back
    source.send_rows_only(5);
    source.send_act(source.random_vector(VECTOR_RANDOM));
    source.send_act(source.random_vector(VECTOR_RANDOM));
    source.send_rows_only(3);
    wait_drained(3000);

    // the same after a reset, with more rows than lanes
    request_reset(2, 1'b0);
    tick();
    wait_reset_done();
    source.send_rows_only(LANES + 3);
    source.send_reserved();
    source.send_token(3, VECTOR_SPARSE);
    wait_drained(4000);

    // CFG mid-stream with partial masks, including a single lane
    for (int n = 0; n < 8; n++) begin
      source.send_cfg(n < LANES ? (16'h0001 << n) : source.random_mask(), 16'($urandom));
      source.send_token(source.token_length(), VECTOR_RANDOM);
      if (n % 3 == 0) begin
        source.send_reserved();
      end
    end
    wait_drained(12000);

    // back-to-back ACTs with no rows, and an ACT right behind one with rows pending
    source.send_act(source.random_vector(VECTOR_RANDOM));
    source.send_act(source.random_vector(VECTOR_RANDOM));
    source.send_rows_only(2);
    source.send_act(source.random_vector(VECTOR_RANDOM));
    source.send_act(source.random_vector(VECTOR_RANDOM));
    source.send_act(source.random_vector(VECTOR_RANDOM));
    source.send_rows_only(LANES + 1);
    source.send_act(source.random_vector(VECTOR_RANDOM));
    source.send_act(source.random_vector(VECTOR_RANDOM));
    source.send_rows_only(3);
    source.send_act(source.random_vector(VECTOR_RANDOM));
    source.send_act(source.random_vector(VECTOR_RANDOM));
    source.send_act(source.random_vector(VECTOR_RANDOM));
    wait_drained(6000);

    // every row on one lane
    source.send_cfg(16'h0001 << $urandom_range(LANES - 1), 16'h0AA0);
    source.send_token(40, VECTOR_RANDOM);
    wait_drained(40 * 80 + 2000);

    // exactly 64 rows outstanding with the result port stalled
    source.send_cfg(16'h0000, 16'h4040);
    ready_mode = READY_LOW;
    source.gap_percent = 0;
    source.send_token(SLOTS, VECTOR_RANDOM);
    wait_stream_sent(SLOTS * ROW_BEATS * 3 + 500);
    run_cycles(800);
    if (model.pending() != SLOTS) begin
      fail($sformatf("%0d rows outstanding, expected %0d", model.pending(), SLOTS));
    end
    ready_mode = READY_RANDOM;
    source.gap_percent = 20;
    wait_drained(4000);

    // more rows than slots with the result port stalled, a reserved beat and a CFG behind them
    ready_mode = READY_LOW;
    rows = 0;
    while (rows < SLOTS + LANES) begin
      int length;
      length = source.token_length();
      source.send_token(length, VECTOR_RANDOM);
      rows += length;
    end
    source.send_reserved();
    source.send_cfg(source.random_mask(), 16'($urandom));
    source.send_token(3, VECTOR_RANDOM);
    run_cycles(SLOTS * ROW_BEATS * 2);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    wait_drained(8000);
    source.send_cfg(16'h0000, 16'h4141);

    // extremes: all -128, and +127 against -128
    minimum = source.random_vector(VECTOR_MIN);
    maximum = source.random_vector(VECTOR_MAX);
    source.send_act(minimum);
    source.send_row(1, minimum);
    source.send_row(2, maximum);
    source.send_row(3, source.random_vector(VECTOR_EXTREME));
    source.send_act(maximum);
    source.send_row(4, maximum);
    source.send_row(5, minimum);
    source.send_reserved();
    source.send_act(source.random_vector(VECTOR_EXTREME));
    source.send_row(6, source.random_vector(VECTOR_EXTREME));
    source.send_row(7, minimum);
    wait_drained(3000);

    // three slice registers in turn, the fourth ACT on the first one's register
    check_slice_reuse(1'b1, 4);
    check_slice_reuse(1'b0, 7);

    // all slots held across a wrap of the epoch, on all lanes and on one, then with the rows ahead of ACT 1
    check_epoch_wrap(1'b0, 1'b0);
    check_epoch_wrap(1'b1, 1'b0);
    check_epoch_wrap(1'b0, 1'b1);
  endtask

  // MIXED RANDOM TRAFFIC
  task automatic run_mixed();
    source.junk = 1'b1;
    wait_reset_done();
    for (int n = 0; n < 120; n++) begin
      case ($urandom_range(9))
        0: begin
          ready_mode = ready_mode_t'($urandom_range(2));
          ready_percent = $urandom_range(10, 95);
        end
        1: source.gap_percent = $urandom_range(3) == 0 ? 0 : $urandom_range(5, 60);
        2: source.send_cfg(source.random_mask(), 16'($urandom));
        3: source.send_reserved();
        4: begin
          if ($urandom_range(2) == 0) begin
            reset_and_restart($urandom_range(1, 3), 2'($urandom), 1'($urandom), 1'($urandom));
          end
        end
        5: source.send_act(source.random_vector(VECTOR_RANDOM));
        default: source.send_token(source.token_length(), vector_kind_t'($urandom_range(4)));
      endcase
      run_cycles($urandom_range(0, 150));
    end
    if (ready_mode == READY_LOW) begin
      ready_mode = READY_RANDOM;
    end
    source.send_token(3, VECTOR_RANDOM);
    wait_drained(20000);
  endtask

  // END OF RUN
  task automatic finish_run();
    ready_mode = READY_HIGH;
    wait_drained(8000);
    run_cycles(64);
    if (model.pending() != 0 || sampled_r_valid) begin
      fail("results left after the drain");
    end
    $display("test %s seed %0d: %0d cycles, %0d beats, %0d rows, %0d results, %0d resets, %0d rows dropped by reset",
             test_name, seed, cycle, beats_taken, model.row_headers, results_taken, resets - 1,
             model.dropped_rows);
    $display("BENCH PASS");
    $finish;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new(LANES);

    // power-on reset of four edges
    rst_n = 1'b0;
    reset_request = 3;

    case (test_name)
      "workload": run_workload(1'b0);
      "sustained6": run_workload(1'b1);
      "tokens3": run_tokens3();
      "backpressure": run_backpressure();
      "reset": run_reset();
      "wakeup": run_wakeup();
      "corners": run_corners();
      "mixed": run_mixed();
      "lanes": run_lanes();
      "bursts": run_bursts();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
