// Low-power crossbar with the derivative's parity inputs, which it does not read.
module gemv_xbar_proof
  import gemv_pkg::*;
(
  input  logic [BANKS-1:0][31:0]      bank_data,
  input  logic [BANKS-1:0][1:0]       bank_parity,
  input  logic [LANES-1:0][BANKS-1:0] lane_bank,
  output logic [LANES-1:0][31:0]      lane_data
);

  gemv_xbar u_unit (
    .bank_data (bank_data),
    .lane_bank (lane_bank),
    .lane_data (lane_data)
  );

endmodule
