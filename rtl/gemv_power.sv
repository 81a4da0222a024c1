// Idle detection and the two root-level clock gates.
module gemv_power (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic gate_force,
  input  logic w_valid,
  input  logic input_held,
  input  logic ingress_busy,
  input  logic slots_empty,
  input  logic output_drained,
  output logic core_enable,
  output logic clk_core,
  output logic clk_input
);

  logic idle;
  logic core_gate_enable;
  logic input_enable;

  // CORE GATE
  assign idle = ~w_valid & ~input_held & ~ingress_busy & slots_empty & output_drained;

  // The enable flop sits next to the gate, on the ungated clock. It needs no reset of its own
  // because gate_force holds it high through every reset.
  always_ff @(posedge clk) begin
    core_enable <= gate_force | ~idle;
  end

  // rst_n low also opens the gate directly, so r_valid clears at the first edge that samples it,
  // even from a power-up state in which the enable flop holds the gate closed.
  assign core_gate_enable = core_enable | ~rst_n;

  gemv_clock_gate u_gate_core (
    .clk         (clk),
    .enable      (core_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_core)
  );

  // INPUT GATE
  // rst_n low opens the gate directly, so w_ready clears at the first edge that samples it.
  assign input_enable = w_valid | input_held | ~rst_n | gate_force;

  gemv_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

endmodule
