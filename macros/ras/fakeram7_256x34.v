// Behavioural model of the 256x34 single-port SRAM macro, with the fault
// injection request of the parity-protected derivative (package gemv_fault).
module fakeram7_256x34 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input         clk;
  input         ce_in;
  input         we_in;
  input  [7:0]  addr_in;
  input  [33:0] wd_in;
  output [33:0] rd_out;

  reg [33:0] mem [0:255];
  reg [33:0] rd_out;

  // The bank index is the first number after "bank[" in the instance path,
  // which the RTL and the netlists both keep.
  integer target;
  initial begin : find_target
    string path;
    integer i;
    path = $sformatf("%m");
    target = -1;
    for (i = 0; i + 5 < path.len(); i = i + 1) begin
      if (target < 0 && path.substr(i, i + 4) == "bank[") begin
        target = path.substr(i + 5, i + 5).atoi();
      end
    end
  end

  // A pending flip is taken before the access of the same edge, so a read
  // returns the flipped word and a write to the same address replaces it.
  // Read returns the stored word, before any write in the same cycle.
  always @(posedge clk) begin
    if (target >= 0 && target < gemv_fault::ROB_TARGET && gemv_fault::pending[target]) begin
      mem[gemv_fault::address[target]] = mem[gemv_fault::address[target]] ^ gemv_fault::mask[target][33:0];
      gemv_fault::pending[target] = 1'b0;
      gemv_fault::taken[target] = gemv_fault::taken[target] + 1;
    end
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
