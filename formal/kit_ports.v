// Port lists of the kit cell and the macros inside the units that the proofs cut away.
module AND2x2_ASAP7_75t_R (
  output Y,
  input  A,
  input  B
);
endmodule

module fakeram7_256x34 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [33:0] wd_in,
  output [33:0] rd_out
);
endmodule

module fakeregfile_64x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input         wen_in,
  input  [5:0]  raddr_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);
endmodule
