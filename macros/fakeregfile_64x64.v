// Behavioural model of the 64x64 register file macro with one read and one write port.
module fakeregfile_64x64 (
  rclk,
  wclk,
  ren_in,
  wen_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rdata_out
);

  input         rclk;
  input         wclk;
  input         ren_in;
  input         wen_in;
  input  [5:0]  raddr_in;
  input  [5:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  output [63:0] rdata_out;

  reg [63:0] mem [0:63];
  reg [63:0] rdata_out;

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
