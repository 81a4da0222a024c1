// Parity-protected crossbar seen through the low-power ports; the parity inputs are free.
module gemv_xbar_proof
  import gemv_pkg::*;
(
  input  logic [BANKS-1:0][31:0]      bank_data,
  input  logic [BANKS-1:0][1:0]       bank_parity,
  input  logic [LANES-1:0][BANKS-1:0] lane_bank,
  output logic [LANES-1:0][31:0]      lane_data
);

  logic [BANKS-1:0][STORED_BITS-1:0] stored_data;
  logic [LANES-1:0][STORED_BITS-1:0] routed_data;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    assign stored_data[b] = {bank_parity[b], bank_data[b]};
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    assign lane_data[l] = routed_data[l][31:0];
  end

  gemv_xbar u_unit (
    .bank_data (stored_data),
    .lane_bank (lane_bank),
    .lane_data (routed_data)
  );

endmodule
