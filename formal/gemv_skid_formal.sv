// Proof top: the engine in functional mode on a free-running clock.
module gemv_skid_formal
  import gemv_pkg::*;
(
  input  logic                 rst_n,
  input  logic [7:0]           scan_in,
  input  logic                 w_valid,
  input  logic [1:0]           w_type,
  input  logic [BEAT_BITS-1:0] w_data,
  input  logic                 r_ready
);

  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // scan_en is held low, as the case analysis of mode func holds it.
  gemv u_gemv (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .scan_in  (scan_in),
    .scan_out (),
    .w_valid  (w_valid),
    .w_type   (w_type),
    .w_data   (w_data),
    .w_ready  (),
    .r_valid  (),
    .r_data   (),
    .r_ready  (r_ready)
  );

endmodule
