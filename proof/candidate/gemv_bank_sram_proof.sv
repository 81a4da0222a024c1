// Parity-protected bank memory wrapper seen through the low-power ports.
module gemv_bank_sram_proof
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

  logic [STORED_BITS-1:0] stored_data;

  assign read_data = stored_data[31:0];

  gemv_bank_sram u_unit (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (stored_data)
  );

endmodule
