// Read data crossbar from the eight bank read registers to the lanes.
module gemv_xbar
  import gemv_pkg::*;
(
  input  logic [BANKS-1:0][31:0]      bank_data,
  input  logic [LANES-1:0][BANKS-1:0] lane_bank,
  output logic [LANES-1:0][31:0]      lane_data
);

  always_comb begin
    lane_data = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (lane_bank[l][b]) begin
          lane_data[l] = lane_data[l] | bank_data[b];
        end
      end
    end
  end

endmodule
