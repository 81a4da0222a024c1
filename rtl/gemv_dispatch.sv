// Slot allocation, row table, per-lane row queues with work stealing, and activation epochs.
module gemv_dispatch
  import gemv_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              scan_en,
  input  logic                              gate_force,
  input  logic                              dispatch_rst,

  // INGRESS
  input  logic                              header_valid,
  input  logic [ROW_BITS-1:0]               header_row,
  input  logic                              act_start,
  input  logic                              act_last,
  input  logic                              write_last,
  input  logic [SLOT_BITS-1:0]              write_slot,
  input  logic [LANES-1:0]                  lane_enable,
  output logic [SLOT_BITS-1:0]              alloc_slot,
  output logic                              slot_free,
  output logic                              slots_empty,
  output logic                              act_allowed,
  output logic [EPOCH_BITS-1:0]             epoch,

  // REORDER BUFFER
  input  logic                              release_slot,
  input  logic [SLOT_BITS-1:0]              head_slot,

  // LANES
  input  logic [LANES-1:0]                  lane_ask,
  input  logic [LANES-1:0]                  lane_idle,
  input  logic [LANES-1:0]                  read_done,
  input  logic [LANES-1:0][EPOCH_BITS-1:0]  read_done_epoch,
  output logic [LANES-1:0]                  take,
  output logic [SLOT_BITS-1:0]              take_slot,
  output logic [EPOCH_BITS-1:0]             take_epoch,
  output logic [ROW_BITS-1:0]               take_row
);

  // EPOCHS
  logic [EPOCH_BITS-1:0]       next_epoch;
  logic [EPOCHS-1:0]           loaded;
  logic [EPOCHS-1:0][COUNT_BITS-1:0] epoch_rows;  // rows not yet past their last activation read
  logic [EPOCHS-1:0][LANE_BITS:0] epoch_done;

  // SLOTS
  logic [COUNT_BITS-1:0]       used;

  // QUEUE TABLES
  logic                        clk_queue;
  logic                        queue_enable;
  logic [SLOTS-1:0]            pending;
  logic [SLOTS-1:0][LANE_BITS-1:0] owner;
  logic [SLOTS-1:0][EPOCH_BITS-1:0] slot_epoch;
  logic [SLOTS-1:0][ROW_BITS-1:0] slot_row;

  // DEAL
  logic [LANES-1:0]            deal;
  logic [LANES-1:0]            deal_owner;
  logic [LANE_BITS-1:0]        deal_index;

  // QUEUE COUNTS
  logic [LANES-1:0][COUNT_BITS-1:0] queue_count;
  logic [LANES-1:0]            queue_nonempty;
  logic [LANES-1:0]            most_loaded;
  logic                        any_queued;
  logic [LANES-1:0]            most_loaded_next;

  // SERVE PIPELINE
  logic [LANES-1:0]            busy;
  logic [LANES-1:0]            serve_mask;
  logic [LANES-1:0]            eligible;
  logic [LANES-1:0]            serve;
  logic [LANES-1:0]            target;
  logic                        select_valid;
  logic [LANES-1:0]            select_lane;
  logic [LANE_BITS-1:0]        select_queue;
  logic [SLOTS-1:0]            match;
  logic [SLOTS-1:0]            age_mask;         // slots at or after the oldest outstanding one
  logic [SLOTS-1:0]            pick;
  logic                        found_valid;
  logic [LANES-1:0]            found_lane;
  logic [LANE_BITS-1:0]        found_queue;
  logic [SLOTS-1:0]            found_pick;
  logic                        found_any;
  logic [LANES-1:0]            queue_popped;

  // FUNCTIONS
  function automatic logic [LANES-1:0] lowest_lane(input logic [LANES-1:0] bits);
    lowest_lane = bits & (~bits + LANES'(1));
  endfunction

  function automatic logic [LANES-1:0] above_lane(input logic [LANES-1:0] onehot);
    above_lane = '0;
    for (int i = 1; i < LANES; i++) begin
      above_lane[i] = above_lane[i-1] | onehot[i-1];
    end
  endfunction

  function automatic logic [LANE_BITS-1:0] lane_index(input logic [LANES-1:0] onehot);
    lane_index = '0;
    for (int i = 0; i < LANES; i++) begin
      if (onehot[i]) begin
        lane_index = lane_index | LANE_BITS'(i);
      end
    end
  endfunction

  function automatic logic [SLOTS-1:0] lowest_slot(input logic [SLOTS-1:0] bits);
    lowest_slot = bits & (~bits + SLOTS'(1));
  endfunction

  // EPOCH CONTROL
  // An ACT loads the current register while it is empty, and otherwise moves on to the next register,
  // in the order 0, 1, 2, once no row of that epoch is left to read it.
  assign next_epoch = (epoch == EPOCH_BITS'(EPOCHS - 1)) ? '0 : epoch + 1'b1;
  assign act_allowed = ~loaded[epoch] | (epoch_rows[next_epoch] == '0);

  always_comb begin
    epoch_done = '0;
    for (int l = 0; l < LANES; l++) begin
      if (read_done[l]) begin
        epoch_done[read_done_epoch[l]] = epoch_done[read_done_epoch[l]] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (dispatch_rst) begin
      epoch <= '0;
      loaded <= '0;
      epoch_rows <= '0;
    end else begin
      if (act_start & loaded[epoch]) begin
        epoch <= next_epoch;
        loaded[next_epoch] <= 1'b0;
      end
      // An ACT right behind this one must already see the register as loaded.
      if (act_last) begin
        loaded[epoch] <= 1'b1;
      end
      for (int e = 0; e < EPOCHS; e++) begin
        epoch_rows[e] <= epoch_rows[e] + COUNT_BITS'(header_valid & (epoch == EPOCH_BITS'(e)))
                         - COUNT_BITS'(epoch_done[e]);
      end
    end
  end

  // SLOT ALLOCATION
  always_ff @(posedge clk_core) begin
    if (dispatch_rst) begin
      alloc_slot <= '0;
      used <= '0;
    end else begin
      alloc_slot <= alloc_slot + SLOT_BITS'(header_valid);
      used <= used + COUNT_BITS'(header_valid) - COUNT_BITS'(release_slot);
    end
  end

  assign slot_free = ~used[COUNT_BITS-1];
  assign slots_empty = used == '0;

  // DEAL
  // Rows go round-robin to the enabled lanes, in arrival order.
  always_comb begin
    logic [LANES-1:0] from_deal;
    from_deal = lane_enable & ~(deal - LANES'(1));
    deal_owner = (|from_deal) ? lowest_lane(from_deal) : lowest_lane(lane_enable);
  end

  assign deal_index = lane_index(deal_owner);

  always_ff @(posedge clk_core) begin
    if (dispatch_rst) begin
      deal <= LANES'(1);
    end else if (write_last) begin
      deal <= {deal_owner[LANES-2:0], deal_owner[LANES-1]};
    end
  end

  // QUEUE COUNTS
  // A pop counts one cycle after the search, to keep the search off the counters. A lane served in that
  // cycle may see one row too many and then find nothing, which only costs it a turn.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      queue_popped[l] = found_valid & found_any & (found_queue == LANE_BITS'(l));
    end
  end

  always_ff @(posedge clk_core) begin
    if (dispatch_rst) begin
      queue_count <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        queue_count[l] <= queue_count[l]
                          + COUNT_BITS'(write_last & deal_owner[l])
                          - COUNT_BITS'(queue_popped[l]);
      end
    end
  end

  // most loaded queue, lowest lane on a tie, one cycle behind the counts
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      queue_nonempty[i] = queue_count[i] != '0;
      most_loaded_next[i] = 1'b1;
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          most_loaded_next[i] = most_loaded_next[i] & (queue_count[i] > queue_count[j]);
        end else if (j > i) begin
          most_loaded_next[i] = most_loaded_next[i] & (queue_count[i] >= queue_count[j]);
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (dispatch_rst) begin
      most_loaded <= LANES'(1);
      any_queued <= 1'b0;
    end else begin
      most_loaded <= most_loaded_next;
      any_queued <= |queue_nonempty;
    end
  end

  // SERVE
  // One asking lane is served a cycle. A lane with rows pops its own queue, an idle lane with an
  // empty queue steals from the most loaded one, so a pop and a steal never meet on one queue.
  assign eligible = lane_ask & ~busy & (queue_nonempty | (lane_idle & {LANES{any_queued}}));

  always_comb begin
    logic [LANES-1:0] upper;
    upper = eligible & serve_mask;
    serve = (|upper) ? lowest_lane(upper) : lowest_lane(eligible);
    target = (|(serve & queue_nonempty)) ? serve : most_loaded;
  end

  always_ff @(posedge clk_core) begin
    if (dispatch_rst) begin
      serve_mask <= '1;
      busy <= '0;
      select_valid <= 1'b0;
      found_valid <= 1'b0;
    end else begin
      if (|serve) begin
        serve_mask <= above_lane(serve);
      end
      busy <= (busy | serve) & ~(found_lane & {LANES{found_valid}});
      select_valid <= |serve;
      found_valid <= select_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    select_lane <= serve;
    select_queue <= lane_index(target);
    found_lane <= select_lane;
    found_queue <= select_queue;
  end

  // oldest startable row of the selected queue, by age from the oldest outstanding slot
  always_comb begin
    logic [SLOTS-1:0] upper;
    for (int s = 0; s < SLOTS; s++) begin
      match[s] = select_valid & pending[s] & (owner[s] == select_queue) & loaded[slot_epoch[s]];
    end
    upper = match & age_mask;
    pick = (|upper) ? lowest_slot(upper) : lowest_slot(match);
  end

  // The age order starts from the oldest outstanding slot of the cycle before. A release in between only
  // moves the start over slots that are no longer queued, so the oldest row still wins.
  always_ff @(posedge clk_core) begin
    age_mask <= ~((SLOTS'(1) << head_slot) - SLOTS'(1));
  end

  always_ff @(posedge clk_core) begin
    if (select_valid) begin
      found_pick <= pick;
    end
  end

  // response, straight into the lane's next-row register
  assign found_any = |found_pick;

  always_comb begin
    take = found_lane & {LANES{found_valid & found_any}};
    take_slot = '0;
    take_epoch = '0;
    take_row = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (found_pick[s]) begin
        take_slot = take_slot | SLOT_BITS'(s);
        take_epoch = take_epoch | slot_epoch[s];
        take_row = take_row | slot_row[s];
      end
    end
  end

  // QUEUE TABLES
  assign queue_enable = header_valid | write_last | select_valid | gate_force;

  gemv_clock_gate u_gate_queue (
    .clk         (clk_core),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_queue)
  );

  always_ff @(posedge clk_queue) begin
    if (dispatch_rst) begin
      pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write_last & (write_slot == SLOT_BITS'(s))) begin
          pending[s] <= 1'b1;
        end else if (pick[s]) begin
          pending[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_queue) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (write_last & (write_slot == SLOT_BITS'(s))) begin
        owner[s] <= deal_index;
      end
      if (header_valid & (alloc_slot == SLOT_BITS'(s))) begin
        slot_epoch[s] <= epoch;
        slot_row[s] <= header_row;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk_core) begin
    if (!dispatch_rst) begin
      assert ((serve & (serve - LANES'(1))) == '0)
        else $error("two lanes served in one cycle");
      assert ((pick & (pick - SLOTS'(1))) == '0)
        else $error("two rows taken from the queues in one cycle");
      assert ((pick & ~pending) == '0)
        else $error("row taken that was not queued");
      assert ((take & ~lane_ask) == '0)
        else $error("row given to a lane that did not ask");
    end
  end

endmodule
