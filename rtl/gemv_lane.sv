// One dot-product lane: bank requests, operand registers, INT8 products, INT32 accumulator, result hold.
module gemv_lane
  import gemv_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic                             clk_core,
  input  logic                             scan_en,
  input  logic                             gate_force,
  input  logic                             lane_rst,
  input  logic                             lane_enable,

  // ARBITRATION
  input  logic [BANKS-1:0][LANES-1:0]      bank_grant,
  output logic [BANKS-1:0]                 request_bank,     // one-hot, zero when no request
  output logic [ADDRESS_BITS-1:0]          request_address,

  // DISPATCH
  input  logic                             take,
  input  logic [SLOT_BITS-1:0]             take_slot,
  input  logic [EPOCH_BITS-1:0]            take_epoch,
  input  logic [ROW_BITS-1:0]              take_row,
  output logic                             ask,
  output logic                             idle,
  output logic                             read_done,
  output logic [EPOCH_BITS-1:0]            read_done_epoch,

  // HUB
  output logic [BANKS-1:0]                 read_bank,
  output logic                             read_act,
  output logic [EPOCH_BITS-1:0]            read_epoch,
  output logic [WORD_BITS-1:0]             read_word,
  input  logic [31:0]                      weight_word,
  input  logic [31:0]                      act_word,

  // REORDER BUFFER
  input  logic                             hold_taken,
  output logic                             hold_valid,
  output logic [SLOT_BITS-1:0]             hold_slot,
  output logic [ROW_BITS-1:0]              hold_row,
  output logic [SUM_BITS-1:0]              hold_sum
);

  logic                  clk_lane;
  logic                  lane_active;

  // REQUEST
  logic                  request_valid;
  logic [WORD_BITS-1:0]  request_word;
  logic [SLOT_BITS-1:0]  request_slot;
  logic [EPOCH_BITS-1:0] request_epoch;
  logic [ROW_BITS-1:0]   request_row;
  logic                  granted;
  logic                  advance;
  logic                  within_row;
  logic                  start_row;
  logic                  candidate_valid;
  logic [BANKS-1:0]      candidate_bank;
  logic [WORD_BITS-1:0]  candidate_word;
  logic [SLOT_BITS-1:0]  candidate_slot;
  logic [EPOCH_BITS-1:0] candidate_epoch;
  logic [ROW_BITS-1:0]   candidate_row;

  // NEXT ROW
  logic                  next_valid;
  logic [SLOT_BITS-1:0]  next_slot;
  logic [EPOCH_BITS-1:0] next_epoch;
  logic [ROW_BITS-1:0]   next_row;

  // FINISHING ROW
  logic [SLOT_BITS-1:0]  tail_slot;
  logic [ROW_BITS-1:0]   tail_row;

  // READ PIPELINE
  logic [2:0]                   stage_valid;
  logic [2:0][BANKS-1:0]        stage_bank;
  logic [2:0][WORD_BITS-1:0]    stage_word;
  logic [2:0][EPOCH_BITS-1:0]   stage_epoch;

  // DOT PRODUCT
  logic                  operand_valid;
  logic                  operand_first;
  logic                  operand_last;
  logic [31:0]           operand_weight;
  logic [31:0]           operand_act;
  logic                  product_valid;
  logic                  product_first;
  logic                  product_last;
  logic [3:0][15:0]      product;
  logic                  tree_valid;
  logic                  tree_first;
  logic                  tree_last;
  logic signed [17:0]    tree_sum;
  logic signed [SUM_BITS-1:0] accumulator;
  logic signed [SUM_BITS-1:0] accumulator_base;
  logic signed [SUM_BITS-1:0] accumulator_next;

  // CLOCK GATE
  assign lane_active = request_valid | next_valid | take | (|stage_valid) | operand_valid
                       | product_valid | tree_valid | hold_valid | gate_force;

  gemv_clock_gate u_gate_lane (
    .clk         (clk_core),
    .enable      (lane_active),
    .test_enable (scan_en),
    .gated_clk   (clk_lane)
  );

  // REQUEST LOOP
  // Both candidates come from registers only, so the grant drives nothing but the final select.
  always_comb begin
    granted = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      granted = granted | bank_grant[b][LANE_INDEX];
    end
  end

  assign within_row = request_valid & (request_word != WORD_BITS'(WORDS - 1));
  assign advance = granted | ~request_valid;
  assign start_row = advance & ~within_row & next_valid;

  always_comb begin
    if (within_row) begin
      candidate_valid = 1'b1;
      candidate_bank = {request_bank[BANKS-2:0], request_bank[BANKS-1]};
      candidate_word = request_word + 1'b1;
      candidate_slot = request_slot;
      candidate_epoch = request_epoch;
      candidate_row = request_row;
    end else begin
      candidate_valid = next_valid;
      candidate_bank = next_valid ? (BANKS'(1) << next_slot[2:0]) : '0;
      candidate_word = '0;
      candidate_slot = next_slot;
      candidate_epoch = next_epoch;
      candidate_row = next_row;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (lane_rst) begin
      request_valid <= 1'b0;
      request_bank <= '0;
    end else if (advance) begin
      request_valid <= candidate_valid;
      request_bank <= candidate_bank;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (advance) begin
      request_word <= candidate_word;
      request_slot <= candidate_slot;
      request_epoch <= candidate_epoch;
      request_row <= candidate_row;
    end
  end

  assign request_address = {request_slot, request_word[WORD_BITS-1:WORD_BITS-2]};

  // NEXT ROW
  assign ask = lane_enable & ~next_valid;
  assign idle = ~request_valid;

  always_ff @(posedge clk_lane) begin
    if (lane_rst) begin
      next_valid <= 1'b0;
    end else if (take) begin
      next_valid <= 1'b1;
    end else if (start_row) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (take) begin
      next_slot <= take_slot;
      next_epoch <= take_epoch;
      next_row <= take_row;
    end
  end

  // the row whose last word was granted, kept until its sum is held
  always_ff @(posedge clk_lane) begin
    if (granted & ~within_row) begin
      tail_slot <= request_slot;
      tail_row <= request_row;
    end
  end

  // READ PIPELINE
  // grant, SRAM address, SRAM data, then the crossbar and activation select
  always_ff @(posedge clk_lane) begin
    if (lane_rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], granted};
    end
  end

  always_ff @(posedge clk_lane) begin
    if (granted) begin
      stage_bank[0] <= request_bank;
      stage_word[0] <= request_word;
      stage_epoch[0] <= request_epoch;
    end
    for (int i = 1; i < 3; i++) begin
      if (stage_valid[i-1]) begin
        stage_bank[i] <= stage_bank[i-1];
        stage_word[i] <= stage_word[i-1];
        stage_epoch[i] <= stage_epoch[i-1];
      end
    end
  end

  // the activation word is selected a cycle ahead of the weight word
  assign read_bank = stage_bank[2];
  assign read_act = stage_valid[1];
  assign read_epoch = stage_epoch[1];
  assign read_word = stage_word[1];

  // OPERANDS
  always_ff @(posedge clk_lane) begin
    if (lane_rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= stage_valid[2];
    end
  end

  always_ff @(posedge clk_lane) begin
    if (stage_valid[2]) begin
      operand_weight <= weight_word;
      operand_act <= act_word;
      operand_first <= stage_word[2] == '0;
      operand_last <= stage_word[2] == WORD_BITS'(WORDS - 1);
    end
  end

  // The slice register of an epoch is free from the edge that selects the last activation word.
  assign read_done = stage_valid[1] & (stage_word[1] == WORD_BITS'(WORDS - 1));
  assign read_done_epoch = stage_epoch[1];

  // PRODUCTS
  always_ff @(posedge clk_lane) begin
    if (lane_rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (operand_valid) begin
      for (int i = 0; i < 4; i++) begin
        product[i] <= $signed(operand_weight[8*i +: 8]) * $signed(operand_act[8*i +: 8]);
      end
      product_first <= operand_first;
      product_last <= operand_last;
    end
  end

  // ADDER TREE
  always_ff @(posedge clk_lane) begin
    if (lane_rst) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= product_valid;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (product_valid) begin
      tree_sum <= (18'($signed(product[0])) + 18'($signed(product[1])))
                  + (18'($signed(product[2])) + 18'($signed(product[3])));
      tree_first <= product_first;
      tree_last <= product_last;
    end
  end

  // ACCUMULATOR
  // Only the 32-bit add sits in the loop. The first word starts from zero.
  assign accumulator_base = tree_first ? '0 : accumulator;
  assign accumulator_next = accumulator_base + SUM_BITS'($signed(tree_sum));

  always_ff @(posedge clk_lane) begin
    if (tree_valid) begin
      accumulator <= accumulator_next;
    end
  end

  // RESULT HOLD
  always_ff @(posedge clk_lane) begin
    if (lane_rst) begin
      hold_valid <= 1'b0;
    end else if (tree_valid & tree_last) begin
      hold_valid <= 1'b1;
    end else if (hold_taken) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (tree_valid & tree_last) begin
      hold_slot <= tail_slot;
      hold_row <= tail_row;
      hold_sum <= accumulator_next;
    end
  end

  // CHECKS
  always_ff @(posedge clk_lane) begin
    if (!lane_rst) begin
      assert (!start_row || lane_enable)
        else $error("masked lane %0d started a row", LANE_INDEX);
      assert (!(tree_valid && tree_last && hold_valid && !hold_taken))
        else $error("lane %0d result overwrote a held result", LANE_INDEX);
    end
  end

endmodule
