// Input skid buffer, packet parser, configuration registers and the bank and slice write stages.
module gemv_ingress
  import gemv_pkg::*;
(
  input  logic                    clk,             // root clock, for the reset check only
  input  logic                    clk_input,
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    rst_seen_n,
  input  logic                    input_rst,
  input  logic                    ingress_rst,
  input  logic                    release_window,

  // STREAM PORT
  input  logic                    w_valid,
  input  logic [1:0]              w_type,
  input  logic [BEAT_BITS-1:0]    w_data,
  output logic                    w_ready,

  // POWER
  input  logic                    core_enable,
  output logic                    input_held,
  output logic                    ingress_busy,

  // DISPATCH
  input  logic                    slots_empty,
  input  logic                    output_drained,
  input  logic                    slot_free,
  input  logic [SLOT_BITS-1:0]    alloc_slot,
  input  logic                    act_allowed,
  output logic                    header_valid,
  output logic [ROW_BITS-1:0]     header_row,
  output logic                    act_start,
  output logic                    act_last,

  // WRITE STAGES
  output logic [BEAT_BITS-1:0]    beat_data,
  output logic                    act_valid,
  output logic [2:0]              act_beat,
  output logic [BANKS-1:0]        write_banks,     // banks written this cycle, zero when idle
  output logic [SLOT_BITS-1:0]    write_slot,
  output logic [1:0]              write_pair,      // word[4:3] of the four words
  output logic                    write_last,

  // CONFIGURATION
  output logic [LANES-1:0]        lane_enable,
  output logic [TAG_BITS-1:0]     tag
);

  // INPUT SKID BUFFER
  logic [1:0]                held_valid;
  logic [1:0][1:0]           held_type;
  logic [1:0][BEAT_BITS-1:0] held_data;
  logic                      write_pointer;
  logic                      read_pointer;
  logic [1:0]                load_allowed;     // w_ready and write_pointer, precomputed per entry
  logic                      input_clear;
  logic                      push;
  logic                      pop;
  logic [1:0]                held_next;
  logic                      write_pointer_next;

  // PARSER
  logic                      head_valid;
  logic [1:0]                head_type;
  logic [BEAT_BITS-1:0]      head_data;
  logic                      in_packet;
  logic                      packet_act;
  logic [2:0]                beat;
  logic                      parser_ready;
  logic                      first_beat;
  logic [SLOT_BITS-1:0]      row_slot;
  logic [2:0]                bank_shift;
  logic [2*BANKS-1:0]        bank_window;

  // SKID CONTROL
  assign input_clear = ~rst_n | ~rst_seen_n | input_rst;
  assign push = w_valid & w_ready;
  assign head_valid = held_valid[read_pointer];
  assign head_type = held_type[read_pointer];
  assign head_data = held_data[read_pointer];
  assign input_held = |held_valid;

  // A beat leaves only on an edge that the parser also receives.
  assign pop = head_valid & parser_ready & core_enable;

  always_comb begin
    held_next = held_valid;
    if (pop) begin
      held_next[read_pointer] = 1'b0;
    end
    if (push) begin
      held_next[write_pointer] = 1'b1;
    end
  end

  assign write_pointer_next = write_pointer ^ push;

  always_ff @(posedge clk_input) begin
    if (input_clear) begin
      held_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      w_ready <= 1'b0;
      load_allowed <= '0;
    end else begin
      held_valid <= held_next;
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer ^ pop;
      w_ready <= ~&held_next;
      load_allowed[0] <= ~&held_next & ~write_pointer_next;
      load_allowed[1] <= ~&held_next & write_pointer_next;
    end
  end

  // skid entries
  // w_valid reaches the entry load enables through one gate.
  always_ff @(posedge clk_input) begin
    for (int i = 0; i < 2; i++) begin
      if (w_valid & load_allowed[i]) begin
        held_type[i] <= w_type;
        held_data[i] <= w_data;
      end
    end
  end

  // PARSER READY
  always_comb begin
    parser_ready = 1'b1;
    if (!in_packet) begin
      case (head_type)
        TYPE_NONE: parser_ready = 1'b1;
        TYPE_ACT:  parser_ready = act_allowed;
        TYPE_ROW:  parser_ready = slot_free;
        TYPE_CFG:  parser_ready = slots_empty & output_drained;
      endcase
    end
  end

  assign first_beat = pop & ~in_packet;
  assign act_start = first_beat & (head_type == TYPE_ACT);
  assign act_last = pop & in_packet & packet_act & (beat == 3'd7);

  // PACKET STATE
  always_ff @(posedge clk_core) begin
    if (ingress_rst) begin
      in_packet <= 1'b0;
      packet_act <= 1'b0;
      beat <= '0;
    end else if (pop) begin
      if (!in_packet) begin
        in_packet <= (head_type == TYPE_ACT) | (head_type == TYPE_ROW);
        packet_act <= head_type == TYPE_ACT;
        beat <= (head_type == TYPE_ACT) ? 3'd1 : 3'd0;
      end else begin
        in_packet <= beat != 3'd7;
        beat <= beat + 1'b1;
      end
    end
  end

  // row header
  // The header reaches the slot tables one cycle after it is accepted, to keep the wide table write
  // enables off the parser. The next header is at least nine beats later.
  always_ff @(posedge clk_core) begin
    if (ingress_rst) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= first_beat & (head_type == TYPE_ROW);
    end
  end

  always_ff @(posedge clk_core) begin
    if (first_beat & (head_type == TYPE_ROW)) begin
      header_row <= head_data[ROW_BITS-1:0];
      row_slot <= alloc_slot;
    end
  end

  // WRITE STAGES
  // A weight beat carries words 4j..4j+3, which sit in banks (4j + m + slot) mod 8.
  assign bank_shift = row_slot[2:0] + {beat[0], 2'b00};
  assign bank_window = {{BANKS{1'b0}}, 8'h0f} << bank_shift;

  always_ff @(posedge clk_core) begin
    if (ingress_rst) begin
      act_valid <= 1'b0;
      write_banks <= '0;
      write_last <= 1'b0;
    end else begin
      act_valid <= pop & (in_packet ? packet_act : (head_type == TYPE_ACT));
      if (pop & in_packet & ~packet_act) begin
        write_banks <= bank_window[BANKS-1:0] | bank_window[2*BANKS-1:BANKS];
        write_last <= beat == 3'd7;
      end else begin
        write_banks <= '0;
        write_last <= 1'b0;
      end
    end
  end

  // The data stage follows the head beat and needs no pop, so the wide enables stay shallow. Only the
  // flags above mark a beat that was taken.
  always_ff @(posedge clk_core) begin
    if (head_valid) begin
      beat_data <= head_data;
      act_beat <= in_packet ? beat : 3'd0;
      write_slot <= row_slot;
      write_pair <= beat[2:1];
    end
  end

  assign ingress_busy = in_packet | header_valid | act_valid | (|write_banks);

  // CONFIGURATION
  always_ff @(posedge clk_core) begin
    if (ingress_rst) begin
      lane_enable <= '1;
      tag <= '0;
    end else if (first_beat & (head_type == TYPE_CFG)) begin
      lane_enable <= (head_data[LANES-1:0] == '0) ? '1 : head_data[LANES-1:0];
      tag <= head_data[31:16];
    end
  end

  // CHECKS
  // Reset must reach the configuration even when the core gate was closed.
  always @(posedge clk) begin
    if (rst_n & release_window & ~ingress_rst) begin
      assert ((lane_enable == '1) && (tag == '0))
        else $error("configuration survived reset");
    end
  end

endmodule
