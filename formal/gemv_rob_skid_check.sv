// Output buffer invariants of the reorder buffer, bound into gemv_rob for the proofs.
module gemv_rob_skid_check (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       output_clear,
  input  logic       rob_active,
  input  logic       pop,
  input  logic [1:0] credit,
  input  logic       read_valid,
  input  logic       arrive,
  input  logic       r_valid,
  input  logic       skid_valid
);

  logic       reset_seen = 1'b0;   // an edge has sampled rst_n low
  logic       running = 1'b0;      // the output buffer has left a reset
  logic [2:0] output_entries;      // free, promised to a read, or full

  // CHECK WINDOW
  // The model starts from any state, so the checks begin after the first edge that samples rst_n low.
  // rst_n low opens the core clock gate directly, so that edge always reaches this flop.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !output_clear) begin
      running <= 1'b1;
    end
  end

  assign output_entries = 3'(credit) + 3'(read_valid) + 3'(arrive) + 3'(r_valid) + 3'(skid_valid);

  // INVARIANTS
  // The sampled rst_n sets credit back to 2 a few edges before the ROB reset clears the reads in
  // flight, so the count of entries is checked outside the output clear only.
  always_comb begin
    if (reset_seen) begin
      skid_free: assert (!(arrive && skid_valid));
      skid_behind_output: assert (!skid_valid || r_valid);
      if (!output_clear) begin
        credit_balance: assert (output_entries == 3'd2);
      end
    end
  end

  // REACHED STATES
  always_comb begin
    if (reset_seen) begin
      output_full: cover (r_valid && skid_valid);
      arrive_behind_output: cover (arrive && r_valid && !pop);
      credit_spent: cover (credit == 2'd0 && !output_clear);
      reset_with_read_in_flight: cover (running && output_clear && (read_valid || arrive));
      rob_gate_closed: cover (!rob_active && !output_clear);
    end
  end

endmodule

bind gemv_rob gemv_rob_skid_check u_skid_check (.*);
