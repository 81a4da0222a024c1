// Behavioural model of the 256x32 single-port SRAM macro.
module fakeram7_256x32 (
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
  input  [31:0] wd_in;
  output [31:0] rd_out;

  reg [31:0] mem [0:255];
  reg [31:0] rd_out;

  // Read returns the stored word, before any write in the same cycle.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
