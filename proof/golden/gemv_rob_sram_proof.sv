// Low-power reorder buffer memory wrapper with the derivative's poison input, which it does not read.
module gemv_rob_sram_proof
  import gemv_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  read_enable,
  input  logic [SLOT_BITS-1:0]  read_address,
  input  logic                  write_enable,
  input  logic [SLOT_BITS-1:0]  write_address,
  input  logic [ENTRY_BITS-1:0] write_data,
  input  logic                  write_poison,
  output logic [ENTRY_BITS-1:0] read_data
);

  gemv_rob_sram u_unit (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (read_data)
  );

endmodule
