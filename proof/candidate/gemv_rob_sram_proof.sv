// Parity-protected reorder buffer memory wrapper seen through the low-power ports; the poison input is free
// and the read check's output is not compared.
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

  logic [ENTRY_BITS:0] entry;

  assign read_data = entry[ENTRY_BITS-1:0];

  gemv_rob_sram u_unit (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({write_poison, write_data}),
    .read_data     (entry),
    .read_error    ()
  );

endmodule
