// Wrapper for one 256x32 single-port weight bank macro.
module gemv_bank_sram
  import gemv_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [31:0]             write_data,
  output logic [31:0]             read_data
);

  logic chip_enable;
  logic write_enable;

  // The macro must stay idle while scan shifts through its input flops.
  assign chip_enable = enable & ~scan_en;
  assign write_enable = write & ~scan_en;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
