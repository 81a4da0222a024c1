// Top level of the sparse-activation INT8 GEMV engine.
module gemv
  import gemv_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // Scan chains are stitched during layout, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out,
  input  logic                 w_valid,
  input  logic [1:0]           w_type,
  input  logic [BEAT_BITS-1:0] w_data,
  output logic                 w_ready,
  output logic                 r_valid,
  output logic [63:0]          r_data,
  input  logic                 r_ready
);

  // CLOCKS AND RESETS
  logic                                rst_seen_n;
  logic                                input_rst;
  logic                                ingress_rst;
  logic                                dispatch_rst;
  logic                                rob_rst;
  logic [BANKS-1:0]                    bank_rst;
  logic [LANES-1:0]                    lane_rst;
  logic                                gate_force;
  logic                                release_window;
  logic                                core_enable;
  logic                                clk_core;
  logic                                clk_input;

  // INGRESS
  logic                                input_held;
  logic                                ingress_busy;
  logic                                header_valid;
  logic [ROW_BITS-1:0]                 header_row;
  logic                                act_start;
  logic                                act_last;
  logic [BEAT_BITS-1:0]                beat_data;
  logic                                act_valid;
  logic [2:0]                          act_beat;
  logic [BANKS-1:0]                    write_banks;
  logic [SLOT_BITS-1:0]                write_slot;
  logic [1:0]                          write_pair;
  logic                                write_last;
  logic [LANES-1:0]                    lane_enable;
  logic [TAG_BITS-1:0]                 tag;

  // DISPATCH
  logic [SLOT_BITS-1:0]                alloc_slot;
  logic                                slot_free;
  logic                                slots_empty;
  logic                                act_allowed;
  logic [EPOCH_BITS-1:0]               epoch;
  logic [LANES-1:0]                    take;
  logic [SLOT_BITS-1:0]                take_slot;
  logic [EPOCH_BITS-1:0]               take_epoch;
  logic [ROW_BITS-1:0]                 take_row;

  // BANKS AND ARBITERS
  logic [BANKS-1:0]                    grant_write;
  logic [BANKS-1:0][LANES-1:0]         bank_grant;
  logic [BANKS-1:0][31:0]              bank_data;

  // LANES
  logic [LANES-1:0][BANKS-1:0]         request_bank;
  logic [LANES-1:0][ADDRESS_BITS-1:0]  request_address;
  logic [LANES-1:0]                    lane_ask;
  logic [LANES-1:0]                    lane_idle;
  logic [LANES-1:0]                    read_done;
  logic [LANES-1:0][EPOCH_BITS-1:0]    read_done_epoch;
  logic [LANES-1:0][BANKS-1:0]         read_bank;
  logic [LANES-1:0]                    read_act;
  logic [LANES-1:0][EPOCH_BITS-1:0]    read_epoch;
  logic [LANES-1:0][WORD_BITS-1:0]     read_word;
  logic [LANES-1:0][31:0]              weight_word;
  logic [LANES-1:0][31:0]              act_word;
  logic [LANES-1:0]                    hold_valid;
  logic [LANES-1:0][SLOT_BITS-1:0]     hold_slot;
  logic [LANES-1:0][ROW_BITS-1:0]      hold_row;
  logic [LANES-1:0][SUM_BITS-1:0]      hold_sum;
  logic [LANES-1:0]                    hold_taken;

  // REORDER BUFFER
  logic                                release_slot;
  logic [SLOT_BITS-1:0]                head_slot;
  logic                                output_drained;

  assign scan_out = '0;

  // RESET
  gemv_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_seen_n     (rst_seen_n),
    .input_rst      (input_rst),
    .ingress_rst    (ingress_rst),
    .dispatch_rst   (dispatch_rst),
    .rob_rst        (rob_rst),
    .bank_rst       (bank_rst),
    .lane_rst       (lane_rst),
    .gate_force     (gate_force),
    .release_window (release_window)
  );

  // POWER
  gemv_power u_power (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .gate_force     (gate_force),
    .w_valid        (w_valid),
    .input_held     (input_held),
    .ingress_busy   (ingress_busy),
    .slots_empty    (slots_empty),
    .output_drained (output_drained),
    .core_enable    (core_enable),
    .clk_core       (clk_core),
    .clk_input      (clk_input)
  );

  // INGRESS
  gemv_ingress u_ingress (
    .clk            (clk),
    .clk_input      (clk_input),
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .rst_seen_n     (rst_seen_n),
    .input_rst      (input_rst),
    .ingress_rst    (ingress_rst),
    .release_window (release_window),
    .w_valid        (w_valid),
    .w_type         (w_type),
    .w_data         (w_data),
    .w_ready        (w_ready),
    .core_enable    (core_enable),
    .input_held     (input_held),
    .ingress_busy   (ingress_busy),
    .slots_empty    (slots_empty),
    .output_drained (output_drained),
    .slot_free      (slot_free),
    .alloc_slot     (alloc_slot),
    .act_allowed    (act_allowed),
    .header_valid   (header_valid),
    .header_row     (header_row),
    .act_start      (act_start),
    .act_last       (act_last),
    .beat_data      (beat_data),
    .act_valid      (act_valid),
    .act_beat       (act_beat),
    .write_banks    (write_banks),
    .write_slot     (write_slot),
    .write_pair     (write_pair),
    .write_last     (write_last),
    .lane_enable    (lane_enable),
    .tag            (tag)
  );

  // DISPATCH
  gemv_dispatch u_dispatch (
    .clk_core        (clk_core),
    .scan_en         (scan_en),
    .gate_force      (gate_force),
    .dispatch_rst    (dispatch_rst),
    .header_valid    (header_valid),
    .header_row      (header_row),
    .act_start       (act_start),
    .act_last        (act_last),
    .write_last      (write_last),
    .write_slot      (write_slot),
    .lane_enable     (lane_enable),
    .alloc_slot      (alloc_slot),
    .slot_free       (slot_free),
    .slots_empty     (slots_empty),
    .act_allowed     (act_allowed),
    .epoch           (epoch),
    .release_slot    (release_slot),
    .head_slot       (head_slot),
    .lane_ask        (lane_ask),
    .lane_idle       (lane_idle),
    .read_done       (read_done),
    .read_done_epoch (read_done_epoch),
    .take            (take),
    .take_slot       (take_slot),
    .take_epoch      (take_epoch),
    .take_row        (take_row)
  );

  // SLICE REGISTERS
  gemv_slice u_slice (
    .clk_core   (clk_core),
    .scan_en    (scan_en),
    .gate_force (gate_force),
    .act_valid  (act_valid),
    .act_epoch  (epoch),
    .act_beat   (act_beat),
    .beat_data  (beat_data),
    .lane_read  (read_act),
    .lane_epoch (read_epoch),
    .lane_word  (read_word),
    .lane_act   (act_word)
  );

  // CROSSBAR
  gemv_xbar u_xbar (
    .bank_data (bank_data),
    .lane_bank (read_bank),
    .lane_data (weight_word)
  );

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    gemv_arbiter #(
      .BANK_INDEX (b)
    ) u_arbiter (
      .clk_core      (clk_core),
      .bank_rst      (bank_rst[b]),
      .write_request (write_banks[b]),
      .lane_request  (request_bank),
      .grant_write   (grant_write[b]),
      .grant_lane    (bank_grant[b])
    );

    gemv_bank #(
      .BANK_INDEX (b)
    ) u_bank (
      .clk_core      (clk_core),
      .scan_en       (scan_en),
      .gate_force    (gate_force),
      .bank_rst      (bank_rst[b]),
      .write_request (grant_write[b]),
      .write_slot    (write_slot),
      .write_pair    (write_pair),
      .beat_data     (beat_data),
      .lane_request  (request_bank),
      .lane_address  (request_address),
      .grant_lane    (bank_grant[b]),
      .read_data     (bank_data[b])
    );
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    gemv_lane #(
      .LANE_INDEX (l)
    ) u_lane (
      .clk_core        (clk_core),
      .scan_en         (scan_en),
      .gate_force      (gate_force),
      .lane_rst        (lane_rst[l]),
      .lane_enable     (lane_enable[l]),
      .bank_grant      (bank_grant),
      .request_bank    (request_bank[l]),
      .request_address (request_address[l]),
      .take            (take[l]),
      .take_slot       (take_slot),
      .take_epoch      (take_epoch),
      .take_row        (take_row),
      .ask             (lane_ask[l]),
      .idle            (lane_idle[l]),
      .read_done       (read_done[l]),
      .read_done_epoch (read_done_epoch[l]),
      .read_bank       (read_bank[l]),
      .read_act        (read_act[l]),
      .read_epoch      (read_epoch[l]),
      .read_word       (read_word[l]),
      .weight_word     (weight_word[l]),
      .act_word        (act_word[l]),
      .hold_taken      (hold_taken[l]),
      .hold_valid      (hold_valid[l]),
      .hold_slot       (hold_slot[l]),
      .hold_row        (hold_row[l]),
      .hold_sum        (hold_sum[l])
    );
  end

  // REORDER BUFFER
  gemv_rob u_rob (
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
