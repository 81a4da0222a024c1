// Bit-exact transaction-level reference for the gemv result stream.
`timescale 1ns/1ps
package gemv_model_pkg;

  localparam int ELEMENTS = 128;
  localparam int BEAT_ELEMENTS = 16;
  localparam int ACT_BEATS = 8;
  localparam int WEIGHT_BEATS = 8;

  localparam bit [1:0] TYPE_RESERVED = 2'b00;
  localparam bit [1:0] TYPE_ACT = 2'b01;
  localparam bit [1:0] TYPE_ROW = 2'b10;
  localparam bit [1:0] TYPE_CFG = 2'b11;

  // ACTIVATION SLICE
  class gemv_activation;
    bit signed [7:0] element[ELEMENTS];
    int              number;            // order of arrival since the start of the run
  endclass

  // ONE EXPECTED RESULT
  class gemv_row;
    bit [15:0]       tag;
    bit [13:0]       index;
    bit signed [7:0] weight[ELEMENTS];
    int              weight_beats;
    gemv_activation  activation;        // null until the first ACT after a reset
    longint          header_number;

    function bit complete();
      return weight_beats == WEIGHT_BEATS && activation != null;
    endfunction

    function bit [31:0] sum();
      int total;
      total = 0;
      for (int i = 0; i < ELEMENTS; i++) begin
        total += int'(weight[i]) * int'(activation.element[i]);
      end
      return total;
    endfunction

    function bit [63:0] word();
      return {tag, 2'b00, index, sum()};
    endfunction
  endclass

  // REFERENCE MODEL
  class gemv_model;
    int lanes;

    // configuration in force
    bit [15:0] tag;
    bit [15:0] lane_mask;

    // packet parser
    bit       in_packet;
    bit [1:0] packet_type;
    int       beat_number;
    gemv_activation building_activation;
    gemv_row  building_row;

    // activation epochs
    gemv_activation current_activation;   // null while no ACT has landed since reset
    gemv_row  waiting_rows[$];            // rows accepted before the first ACT
    gemv_activation history[$];           // every ACT since reset, for mismatch reports

    // results not yet delivered, in ROW arrival order
    gemv_row  expected[$];

    // counters
    longint row_headers;
    longint activations;
    longint configurations;
    longint reserved_packets;
    longint results;
    longint dropped_rows;
    longint resets;

    function new(int lanes);
      this.lanes = lanes;
      row_headers = 0;
      activations = 0;
      configurations = 0;
      reserved_packets = 0;
      results = 0;
      dropped_rows = 0;
      resets = 0;
      reset();
    endfunction

    // Reset at the first edge that samples rst_n low. Every row accepted before it is dropped.
    function void reset();
      dropped_rows += expected.size();
      expected.delete();
      waiting_rows.delete();
      history.delete();
      tag = 16'h0000;
      lane_mask = 16'h0000;
      in_packet = 1'b0;
      beat_number = 0;
      building_activation = null;
      building_row = null;
      current_activation = null;
      resets++;
    endfunction

    // One accepted beat of the input stream.
    function void beat(bit [1:0] beat_type, bit [127:0] data);
      if (!in_packet) begin
        packet_type = beat_type;
        beat_number = 0;
        case (beat_type)
          TYPE_RESERVED: begin
            reserved_packets++;
          end
          TYPE_CFG: begin
            configurations++;
            tag = data[31:16];
            lane_mask = 16'h0000;
            for (int lane = 0; lane < lanes; lane++) begin
              lane_mask[lane] = data[lane];
            end
          end
          TYPE_ACT: begin
            building_activation = new();
            load_activation_beat(data);
            in_packet = 1'b1;
          end
          TYPE_ROW: begin
            building_row = new();
            building_row.tag = tag;
            building_row.index = data[13:0];
            building_row.weight_beats = 0;
            building_row.header_number = row_headers;
            building_row.activation = current_activation;
            if (current_activation == null) begin
              waiting_rows.push_back(building_row);
            end
            expected.push_back(building_row);
            row_headers++;
            in_packet = 1'b1;
          end
        endcase
        return;
      end

      beat_number++;
      if (packet_type == TYPE_ACT) begin
        load_activation_beat(data);
      end else begin
        for (int i = 0; i < BEAT_ELEMENTS; i++) begin
          building_row.weight[BEAT_ELEMENTS * building_row.weight_beats + i] = data[8 * i +: 8];
        end
        building_row.weight_beats++;
        if (building_row.weight_beats == WEIGHT_BEATS) begin
          in_packet = 1'b0;
          building_row = null;
        end
      end
    endfunction

    function void load_activation_beat(bit [127:0] data);
      for (int i = 0; i < BEAT_ELEMENTS; i++) begin
        building_activation.element[BEAT_ELEMENTS * beat_number + i] = data[8 * i +: 8];
      end
      if (beat_number == ACT_BEATS - 1) begin
        building_activation.number = int'(activations);
        activations++;
        current_activation = building_activation;
        history.push_back(building_activation);
        building_activation = null;
        in_packet = 1'b0;

        // rows that came before the first ACT since reset use this one
        foreach (waiting_rows[i]) begin
          waiting_rows[i].activation = current_activation;
        end
        waiting_rows.delete();
      end
    endfunction

    function int pending();
      return expected.size();
    endfunction

    function bit packet_open();
      return in_packet;
    endfunction

    // Compare a delivered result with the next expected one. Returns 1 on a match.
    function bit deliver(logic [63:0] got, output string message);
      gemv_row row;
      bit [63:0] want;
      if (expected.size() == 0) begin
        message = $sformatf("unexpected result %016h with nothing outstanding", got);
        return 1'b0;
      end
      row = expected[0];
      if (!row.complete()) begin
        message = $sformatf("result %016h for row %0d before its %s was accepted", got, row.index,
                            row.activation == null ? "activation" : "last weight beat");
        return 1'b0;
      end
      want = row.word();
      void'(expected.pop_front());
      results++;
      if (got !== want) begin
        message = $sformatf("result %0d: got %016h, expected %016h (tag %04h row %0d sum %0d, header %0d, ACT %0d)%s",
                            results - 1, got, want, row.tag, row.index, $signed(row.sum()), row.header_number,
                            row.activation.number, explain(row, got[31:0]));
        return 1'b0;
      end
      message = "";
      return 1'b1;
    endfunction

    // Name the ACT since reset whose elements give the sum that was delivered, if there is one.
    function string explain(gemv_row row, bit [31:0] got_sum);
      gemv_activation used;
      string text;
      used = row.activation;
      text = "";
      foreach (history[i]) begin
        row.activation = history[i];
        if (row.sum() == got_sum) begin
          text = {text, $sformatf(", delivered sum matches ACT %0d", history[i].number)};
        end
      end
      row.activation = used;
      return text;
    endfunction

    // Expected word of the row n places behind the head, for directed checks.
    function bit [63:0] peek(int n);
      return expected[n].word();
    endfunction
  endclass

endpackage
