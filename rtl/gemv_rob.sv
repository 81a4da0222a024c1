// Reorder buffer: completion arbiter, valid bits, in-order release and the output skid buffer.
module gemv_rob
  import gemv_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             scan_en,
  input  logic                             gate_force,
  input  logic                             rst_n,
  input  logic                             rst_seen_n,
  input  logic                             rob_rst,
  input  logic [TAG_BITS-1:0]              tag,

  // LANE RESULTS
  input  logic [LANES-1:0]                 hold_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0]  hold_slot,
  input  logic [LANES-1:0][ROW_BITS-1:0]   hold_row,
  input  logic [LANES-1:0][SUM_BITS-1:0]   hold_sum,
  output logic [LANES-1:0]                 hold_taken,

  // DISPATCH
  output logic                             release_slot,
  output logic [SLOT_BITS-1:0]             head_slot,
  output logic                             output_drained,

  // RESULT PORT
  output logic                             r_valid,
  output logic [63:0]                      r_data,
  input  logic                             r_ready
);

  logic                  clk_rob;
  logic                  rob_active;

  // COMPLETION
  logic [LANES-1:0]      complete_mask;      // lanes after the last one taken
  logic [LANES-1:0]      upper;
  logic [LANES-1:0]      winner;
  logic [LANES-1:0]      after_winner;
  logic [SLOT_BITS-1:0]  winner_slot;
  logic [ENTRY_BITS-1:0] winner_entry;
  logic                  write_valid;
  logic [SLOT_BITS-1:0]  write_slot;
  logic [ENTRY_BITS-1:0] write_entry;

  // RELEASE
  logic [SLOTS-1:0]      valid;
  logic                  issue;
  logic                  read_valid;
  logic [SLOT_BITS-1:0]  read_slot;
  logic                  arrive;
  logic [ENTRY_BITS-1:0] read_entry;

  // OUTPUT BUFFER
  logic [1:0]            credit;             // free output entries not promised to a read
  logic                  output_clear;
  logic                  pop;
  logic [63:0]           arrive_data;
  logic                  skid_valid;
  logic [63:0]           skid_data;
  logic                  load_out;

  // CLOCK GATE
  // The output skid buffer and r_valid stay on the core clock.
  assign rob_active = (|hold_valid) | write_valid | valid[head_slot] | read_valid | arrive | gate_force;

  gemv_clock_gate u_gate_rob (
    .clk         (clk_core),
    .enable      (rob_active),
    .test_enable (scan_en),
    .gated_clk   (clk_rob)
  );

  // COMPLETION ARBITER
  always_comb begin
    logic [LANES-1:0] first_upper;
    logic [LANES-1:0] first_any;
    upper = hold_valid & complete_mask;
    first_upper = upper & (~upper + LANES'(1));
    first_any = hold_valid & (~hold_valid + LANES'(1));
    winner = (|upper) ? first_upper : first_any;
    after_winner = '0;
    for (int i = 1; i < LANES; i++) begin
      after_winner[i] = after_winner[i-1] | winner[i-1];
    end
    winner_slot = '0;
    winner_entry = '0;
    for (int l = 0; l < LANES; l++) begin
      if (winner[l]) begin
        winner_slot = winner_slot | hold_slot[l];
        winner_entry = winner_entry | {hold_row[l], hold_sum[l]};
      end
    end
  end

  assign hold_taken = winner;

  always_ff @(posedge clk_rob) begin
    if (rob_rst) begin
      complete_mask <= '1;
      write_valid <= 1'b0;
    end else begin
      if (|winner) begin
        complete_mask <= after_winner;
      end
      write_valid <= |winner;
    end
  end

  always_ff @(posedge clk_rob) begin
    if (|winner) begin
      write_slot <= winner_slot;
      write_entry <= winner_entry;
    end
  end

  // RELEASE
  // valid is set at the edge that completes the write, so a read never meets a write on one entry.
  assign issue = valid[head_slot] & (credit != 2'd0);

  // The slot count hears of a release one cycle late, which only holds a header back a cycle and keeps
  // the head select off the counter.
  assign release_slot = read_valid;

  always_ff @(posedge clk_rob) begin
    if (rob_rst) begin
      valid <= '0;
      head_slot <= '0;
      read_valid <= 1'b0;
      arrive <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write_valid & (write_slot == SLOT_BITS'(s))) begin
          valid[s] <= 1'b1;
        end else if (issue & (head_slot == SLOT_BITS'(s))) begin
          valid[s] <= 1'b0;
        end
      end
      head_slot <= head_slot + SLOT_BITS'(issue);
      read_valid <= issue;
      arrive <= read_valid;
    end
  end

  always_ff @(posedge clk_rob) begin
    if (issue) begin
      read_slot <= head_slot;
    end
  end

  gemv_rob_sram u_rob_mem (
    .clk           (clk_rob),
    .scan_en       (scan_en),
    .read_enable   (read_valid),
    .read_address  (read_slot),
    .write_enable  (write_valid),
    .write_address (write_slot),
    .write_data    (write_entry),
    .read_data     (read_entry)
  );

  // OUTPUT BUFFER
  assign output_clear = ~rst_n | ~rst_seen_n | rob_rst;
  assign pop = r_valid & r_ready;
  assign arrive_data = {tag, 2'b00, read_entry};
  assign output_drained = credit == 2'd2;

  always_ff @(posedge clk_core) begin
    if (output_clear) begin
      credit <= 2'd2;
    end else begin
      credit <= credit - 2'(issue) + 2'(pop);
    end
  end

  // r_ready reaches the output register enables through one gate level.
  assign load_out = skid_valid ? pop : (arrive & (~r_valid | r_ready));

  always_ff @(posedge clk_core) begin
    if (output_clear) begin
      r_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (pop) begin
        skid_valid <= arrive;
      end
    end else begin
      if (~r_valid | pop) begin
        r_valid <= arrive;
      end else if (arrive) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rob_rst) begin
      r_data <= '0;
    end else if (load_out & rst_n & rst_seen_n) begin
      r_data <= skid_valid ? skid_data : arrive_data;
    end
  end

  // The credits leave the skid entry free or emptying whenever a result arrives, so it can load
  // every arrival and keep r_ready off its enables.
  always_ff @(posedge clk_core) begin
    if (arrive) begin
      skid_data <= arrive_data;
    end
  end

  // CHECKS
  always_ff @(posedge clk_core) begin
    if (!output_clear) begin
      assert (!(read_valid && write_valid && (read_slot == write_slot)))
        else $error("reorder read met a write on slot %0d", read_slot);
      assert (!(arrive && r_valid && skid_valid && !pop))
        else $error("result written into a full output buffer");
    end
  end

endmodule
