// Low-power lane with the derivative's parity inputs, which it does not read.
module gemv_lane_proof
  import gemv_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic                        clk_core,
  input  logic                        scan_en,
  input  logic                        gate_force,
  input  logic                        lane_rst,
  input  logic                        lane_enable,
  input  logic [BANKS-1:0][LANES-1:0] bank_grant,
  output logic [BANKS-1:0]            request_bank,
  output logic [ADDRESS_BITS-1:0]     request_address,
  input  logic                        take,
  input  logic [SLOT_BITS-1:0]        take_slot,
  input  logic [EPOCH_BITS-1:0]       take_epoch,
  input  logic [ROW_BITS-1:0]         take_row,
  output logic                        ask,
  output logic                        idle,
  output logic                        read_done,
  output logic [EPOCH_BITS-1:0]       read_done_epoch,
  output logic [BANKS-1:0]            read_bank,
  output logic                        read_act,
  output logic [EPOCH_BITS-1:0]       read_epoch,
  output logic [WORD_BITS-1:0]        read_word,
  input  logic [31:0]                 weight_word,
  input  logic [31:0]                 act_word,
  input  logic                        hold_taken,
  output logic                        hold_valid,
  output logic [SLOT_BITS-1:0]        hold_slot,
  output logic [ROW_BITS-1:0]         hold_row,
  output logic [SUM_BITS-1:0]         hold_sum,
  input  logic [1:0]                  weight_parity
);

  gemv_lane #(
    .LANE_INDEX (LANE_INDEX)
  ) u_unit (
    .clk_core        (clk_core),
    .scan_en         (scan_en),
    .gate_force      (gate_force),
    .lane_rst        (lane_rst),
    .lane_enable     (lane_enable),
    .bank_grant      (bank_grant),
    .request_bank    (request_bank),
    .request_address (request_address),
    .take            (take),
    .take_slot       (take_slot),
    .take_epoch      (take_epoch),
    .take_row        (take_row),
    .ask             (ask),
    .idle            (idle),
    .read_done       (read_done),
    .read_done_epoch (read_done_epoch),
    .read_bank       (read_bank),
    .read_act        (read_act),
    .read_epoch      (read_epoch),
    .read_word       (read_word),
    .weight_word     (weight_word),
    .act_word        (act_word),
    .hold_taken      (hold_taken),
    .hold_valid      (hold_valid),
    .hold_slot       (hold_slot),
    .hold_row        (hold_row),
    .hold_sum        (hold_sum)
  );

endmodule
