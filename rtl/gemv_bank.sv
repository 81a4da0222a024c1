// Bank pipeline: address and write data select, SRAM wrapper and the read register in the hub.
module gemv_bank
  import gemv_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic                                 clk_core,
  input  logic                                 scan_en,
  input  logic                                 gate_force,
  input  logic                                 bank_rst,

  // WRITE BEAT
  input  logic                                 write_request,
  input  logic [SLOT_BITS-1:0]                 write_slot,
  input  logic [1:0]                           write_pair,
  input  logic [BEAT_BITS-1:0]                 beat_data,

  // LANE READS
  input  logic [LANES-1:0][BANKS-1:0]          lane_request,
  input  logic [LANES-1:0][ADDRESS_BITS-1:0]   lane_address,
  input  logic [LANES-1:0]                     grant_lane,

  output logic [31:0]                          read_data
);

  logic                    clk_bank;
  logic                    bank_active;
  logic                    lane_wants;
  logic                    access_valid;
  logic                    access_write;
  logic [ADDRESS_BITS-1:0] access_address;
  logic [31:0]             access_data;
  logic                    read_pending;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [1:0]              word_in_beat;
  logic [31:0]             sram_data;

  // CLOCK GATE
  always_comb begin
    lane_wants = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_wants = lane_wants | lane_request[l][BANK_INDEX];
    end
  end

  assign bank_active = lane_wants | write_request | access_valid | read_pending | gate_force;

  gemv_clock_gate u_gate_bank (
    .clk         (clk_core),
    .enable      (bank_active),
    .test_enable (scan_en),
    .gated_clk   (clk_bank)
  );

  // ACCESS SELECT
  always_comb begin
    read_address = '0;
    for (int l = 0; l < LANES; l++) begin
      if (grant_lane[l]) begin
        read_address = read_address | lane_address[l];
      end
    end
  end

  // word m of a beat goes to bank (m + slot) mod 4 within its half
  assign word_in_beat = 2'(BANK_INDEX) - write_slot[1:0];

  always_ff @(posedge clk_bank) begin
    if (bank_rst) begin
      access_valid <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      access_valid <= write_request | (|grant_lane);
      read_pending <= access_valid & ~access_write;
    end
  end

  always_ff @(posedge clk_bank) begin
    access_write <= write_request;
    if (write_request) begin
      access_address <= {write_slot, write_pair};
      access_data <= beat_data[32*word_in_beat +: 32];
    end else if (|grant_lane) begin
      access_address <= read_address;
    end
  end

  // SRAM
  gemv_bank_sram u_sram (
    .clk        (clk_bank),
    .scan_en    (scan_en),
    .enable     (access_valid),
    .write      (access_write),
    .address    (access_address),
    .write_data (access_data),
    .read_data  (sram_data)
  );

  // READ REGISTER
  always_ff @(posedge clk_bank) begin
    if (read_pending) begin
      read_data <= sram_data;
    end
  end

endmodule
