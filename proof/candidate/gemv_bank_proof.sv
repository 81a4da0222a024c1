// Parity-protected weight bank seen through the low-power ports.
module gemv_bank_proof
  import gemv_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic                               clk_core,
  input  logic                               scan_en,
  input  logic                               gate_force,
  input  logic                               bank_rst,
  input  logic                               write_request,
  input  logic [SLOT_BITS-1:0]               write_slot,
  input  logic [1:0]                         write_pair,
  input  logic [BEAT_BITS-1:0]               beat_data,
  input  logic [LANES-1:0][BANKS-1:0]        lane_request,
  input  logic [LANES-1:0][ADDRESS_BITS-1:0] lane_address,
  input  logic [LANES-1:0]                   grant_lane,
  output logic [31:0]                        read_data
);

  logic [STORED_BITS-1:0] stored_data;

  assign read_data = stored_data[31:0];

  gemv_bank #(
    .BANK_INDEX (BANK_INDEX)
  ) u_unit (
    .clk_core      (clk_core),
    .scan_en       (scan_en),
    .gate_force    (gate_force),
    .bank_rst      (bank_rst),
    .write_request (write_request),
    .write_slot    (write_slot),
    .write_pair    (write_pair),
    .beat_data     (beat_data),
    .lane_request  (lane_request),
    .lane_address  (lane_address),
    .grant_lane    (grant_lane),
    .read_data     (stored_data)
  );

endmodule
