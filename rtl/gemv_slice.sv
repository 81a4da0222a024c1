// The three activation slice registers, one per epoch, and one word select per lane.
module gemv_slice
  import gemv_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            scan_en,
  input  logic                            gate_force,
  input  logic                            act_valid,
  input  logic [EPOCH_BITS-1:0]           act_epoch,
  input  logic [2:0]                      act_beat,
  input  logic [BEAT_BITS-1:0]            beat_data,
  input  logic [LANES-1:0]                lane_read,
  input  logic [LANES-1:0][EPOCH_BITS-1:0] lane_epoch,
  input  logic [LANES-1:0][WORD_BITS-1:0] lane_word,
  output logic [LANES-1:0][31:0]          lane_act
);

  logic                        clk_slice;
  logic [EPOCHS-1:0][WORDS-1:0][31:0] slice;

  // CLOCK GATE
  gemv_clock_gate u_gate_slice (
    .clk         (clk_core),
    .enable      (act_valid | gate_force),
    .test_enable (scan_en),
    .gated_clk   (clk_slice)
  );

  // LOAD
  // ACT beat k holds words 4k to 4k+3.
  always_ff @(posedge clk_slice) begin
    for (int e = 0; e < EPOCHS; e++) begin
      for (int k = 0; k < 8; k++) begin
        if (act_valid & (act_epoch == EPOCH_BITS'(e)) & (act_beat == 3'(k))) begin
          slice[e][4*k +: 4] <= beat_data;
        end
      end
    end
  end

  // SELECT
  // The word is selected one cycle ahead of the lane's operand register and registered here, so the
  // next cycle holds only the wire out to the lane.
  always_ff @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (lane_read[l]) begin
        lane_act[l] <= slice[lane_epoch[l]][lane_word[l]];
      end
    end
  end

endmodule
