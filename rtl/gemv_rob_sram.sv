// Wrapper for the 64x64 two-port reorder buffer macro.
module gemv_rob_sram
  import gemv_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  read_enable,
  input  logic [SLOT_BITS-1:0]  read_address,
  input  logic                  write_enable,
  input  logic [SLOT_BITS-1:0]  write_address,
  input  logic [ENTRY_BITS-1:0] write_data,
  output logic [ENTRY_BITS-1:0] read_data
);

  localparam int SPARE_BITS = 64 - ENTRY_BITS;

  logic        macro_read_enable;
  logic        macro_write_enable;
  logic [63:0] macro_write_data;
  // The upper bits of an entry are written as zero and never read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Both ports stay idle while scan shifts through their input flops.
  assign macro_read_enable = read_enable & ~scan_en;
  assign macro_write_enable = write_enable & ~scan_en;
  assign macro_write_data = {{SPARE_BITS{1'b0}}, write_data};
  assign read_data = macro_read_data[ENTRY_BITS-1:0];

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read_enable),
    .wen_in    (macro_write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_read_data)
  );

endmodule
