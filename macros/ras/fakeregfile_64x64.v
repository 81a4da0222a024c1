// Behavioural model of the 64x64 register file macro with one read and one
// write port, as the released levels' model, with the fault injection request
// of the parity-protected derivative (package gemv_fault, target ROB_TARGET).
// The write port alone writes the array. A flip is taken at the read port's
// next edge, before its read, and held beside the array with the count of
// writes that the entry had then; it shows in every read of the entry until
// the entry is written again.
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
  integer    writes [0:63];
  reg [63:0] flip [0:63];
  integer    flip_writes [0:63];
  integer    i;

  initial begin
    for (i = 0; i < 64; i = i + 1) begin
      writes[i] = 0;
      flip[i] = 64'd0;
      flip_writes[i] = -1;
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      writes[waddr_in] <= writes[waddr_in] + 1;
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (gemv_fault::pending[gemv_fault::ROB_TARGET]) begin
      flip[gemv_fault::address[gemv_fault::ROB_TARGET][5:0]] = gemv_fault::mask[gemv_fault::ROB_TARGET];
      flip_writes[gemv_fault::address[gemv_fault::ROB_TARGET][5:0]] = writes[gemv_fault::address[gemv_fault::ROB_TARGET][5:0]];
      gemv_fault::pending[gemv_fault::ROB_TARGET] = 1'b0;
      gemv_fault::taken[gemv_fault::ROB_TARGET] = gemv_fault::taken[gemv_fault::ROB_TARGET] + 1;
    end
    if (ren_in) begin
      rdata_out <= mem[raddr_in] ^ ((flip_writes[raddr_in] == writes[raddr_in]) ? flip[raddr_in] : 64'd0);
    end
  end

endmodule
