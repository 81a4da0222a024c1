// Reset retiming, stretch counter and the per-unit reset registers.
module gemv_reset
  import gemv_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             rst_seen_n,      // first retiming flop
  output logic             input_rst,
  output logic             ingress_rst,
  output logic             dispatch_rst,
  output logic             rob_rst,
  output logic [BANKS-1:0] bank_rst,
  output logic [LANES-1:0] lane_rst,
  output logic             gate_force,
  output logic             release_window
);

  // The port flops clear on the sampled rst_n and the next edge (rst_seen_n), and the unit registers
  // take over one edge later. The stretch makes w_ready rise exactly RESET_RELEASE_CYCLES edges after
  // the last edge that samples rst_n low.
  localparam int STRETCH = RESET_RELEASE_CYCLES - 4;
  localparam int STRETCH_BITS = $clog2(STRETCH + 1);

  logic                    rst_retimed_n;
  logic [STRETCH_BITS-1:0] stretch;
  logic                    reset_active;
  logic                    unit_rst;
  logic [1:0]              release_tail;

  // RETIMING
  always_ff @(posedge clk) begin
    rst_seen_n <= rst_n;
    rst_retimed_n <= rst_seen_n;
  end

  // STRETCH
  always_ff @(posedge clk) begin
    if (!rst_retimed_n) begin
      stretch <= STRETCH_BITS'(STRETCH);
    end else if (stretch != '0) begin
      stretch <= stretch - 1'b1;
    end
  end

  assign reset_active = ~rst_seen_n | ~rst_retimed_n | (stretch != '0);

  // UNIT RESET REGISTERS
  always_ff @(posedge clk) begin
    unit_rst <= reset_active;
    input_rst <= reset_active;
    ingress_rst <= reset_active;
    dispatch_rst <= reset_active;
    rob_rst <= reset_active;
    bank_rst <= {BANKS{reset_active}};
    lane_rst <= {LANES{reset_active}};
  end

  // GATE FORCE
  // Every clock gate stays open from the first sampled rst_n low until two edges after the unit
  // registers release, so a single-edge reset reaches flops behind closed gates.
  always_ff @(posedge clk) begin
    release_tail <= {release_tail[0], unit_rst};
  end

  assign gate_force = reset_active | unit_rst | (|release_tail);
  assign release_window = |release_tail;

endmodule
