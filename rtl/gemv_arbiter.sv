// Bank arbiter: the write beat first, then round-robin over the lanes.
module gemv_arbiter
  import gemv_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic                        clk_core,
  input  logic                        bank_rst,
  input  logic                        write_request,
  input  logic [LANES-1:0][BANKS-1:0] lane_request,
  output logic                        grant_write,
  output logic [LANES-1:0]            grant_lane
);

  logic [LANES-1:0] request;
  logic [LANES-1:0] priority_mask;     // lanes after the last one granted
  logic [LANES-1:0] upper;
  logic [LANES-1:0] first_upper;
  logic [LANES-1:0] first_any;
  logic [LANES-1:0] winner;
  logic [LANES-1:0] after_winner;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      request[l] = lane_request[l][BANK_INDEX];
    end
  end

  // GRANT
  // Both lowest-set searches run in parallel and the mask only picks one, to keep the loop short.
  assign upper = request & priority_mask;
  assign first_upper = upper & (~upper + LANES'(1));
  assign first_any = request & (~request + LANES'(1));
  assign winner = (|upper) ? first_upper : first_any;
  assign grant_write = write_request;
  assign grant_lane = write_request ? '0 : winner;

  // PRIORITY
  always_comb begin
    after_winner = '0;
    for (int i = 1; i < LANES; i++) begin
      after_winner[i] = after_winner[i-1] | grant_lane[i-1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (bank_rst) begin
      priority_mask <= '1;
    end else if (|grant_lane) begin
      priority_mask <= after_winner;
    end
  end

  // CHECKS
  always_ff @(posedge clk_core) begin
    if (!bank_rst) begin
      assert ((grant_lane & (grant_lane - LANES'(1))) == '0)
        else $error("bank %0d granted two lanes", BANK_INDEX);
      assert (!(grant_write && (grant_lane != '0)))
        else $error("bank %0d granted a lane during a write", BANK_INDEX);
    end
  end

endmodule
