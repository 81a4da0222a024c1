// Low-power reorder buffer with the derivative's poison inputs, which it does not read.
module gemv_rob_proof
  import gemv_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            scan_en,
  input  logic                            gate_force,
  input  logic                            rst_n,
  input  logic                            rst_seen_n,
  input  logic                            rob_rst,
  input  logic [TAG_BITS-1:0]             tag,
  input  logic [LANES-1:0]                hold_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0] hold_slot,
  input  logic [LANES-1:0][ROW_BITS-1:0]  hold_row,
  input  logic [LANES-1:0][SUM_BITS-1:0]  hold_sum,
  output logic [LANES-1:0]                hold_taken,
  output logic                            release_slot,
  output logic [SLOT_BITS-1:0]            head_slot,
  output logic                            output_drained,
  output logic                            r_valid,
  output logic [63:0]                     r_data,
  input  logic                            r_ready,
  input  logic [LANES-1:0]                hold_poison
);

  gemv_rob u_unit (
    .clk_core       (clk_core),
    .scan_en        (scan_en),
    .gate_force     (gate_force),
    .rst_n          (rst_n),
    .rst_seen_n     (rst_seen_n),
    .rob_rst        (rob_rst),
    .tag            (tag),
    .hold_valid     (hold_valid),
    .hold_slot      (hold_slot),
    .hold_row       (hold_row),
    .hold_sum       (hold_sum),
    .hold_taken     (hold_taken),
    .release_slot   (release_slot),
    .head_slot      (head_slot),
    .output_drained (output_drained),
    .r_valid        (r_valid),
    .r_data         (r_data),
    .r_ready        (r_ready)
  );

endmodule
