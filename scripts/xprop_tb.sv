`timescale 1ns/1ps
module xprop_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int ROWS = 3;
  localparam int LIMIT = 600;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 'x;
  logic w_valid = 1'bx;
  logic [1:0] w_type = 'x;
  logic [127:0] w_data = 'x;
  logic r_ready = 1'bx;
  wire [7:0] scan_out;
  wire w_ready;
  wire r_valid;
  wire [63:0] r_data;

  gemv dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .w_valid(w_valid),
    .w_type(w_type),
    .w_data(w_data),
    .w_ready(w_ready),
    .r_valid(r_valid),
    .r_data(r_data),
    .r_ready(r_ready)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // CHECKS
  // w_ready and r_valid are low from the first edge that samples rst_n low, and scan_out
  // is known once the internal reset has ended.
  bit ports_known;
  bit settled;
  int unknowns;
  int results;
  int delivered;
  int cycle;

  always @(negedge clk) begin
    cycle++;
    if (r_valid === 1'b1 && r_ready === 1'b1)
      results++;
    if ((ports_known && $isunknown({w_ready, r_valid})) || (settled && $isunknown(scan_out))) begin
      unknowns++;
      if (unknowns <= 10)
        $display("xprop: cycle %0d%s: w_ready %b r_valid %b scan_out %b", cycle, settled ? "" : " of the first reset",
                 w_ready, r_valid, scan_out);
    end
  end

  // STREAM
  // Inputs change at the falling edge, where w_ready already shows whether the next rising edge transfers.
  task automatic send(input logic [1:0] kind, input logic [127:0] data, input bit first);
    int waited;
    w_valid = 1'b1;
    w_type = first ? kind : 2'bxx;
    w_data = data;
    waited = 0;
    while (w_ready !== 1'b1 && waited < LIMIT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    w_valid = 1'b0;
    w_type = 'x;
    w_data = 'x;
  endtask

  task automatic packet(input logic [1:0] kind, input int beats, input logic [13:0] row);
    logic [127:0] data;
    for (int beat = 0; beat < beats; beat++) begin
      for (int word = 0; word < 4; word++)
        data[32 * word +: 32] = $urandom;
      if (kind == 2'b10 && beat == 0)
        data = {114'b0, row};
      if (kind == 2'b11)
        data = {96'b0, 16'h00a5, 16'h0000};
      send(kind, data, beat == 0);
    end
  endtask

  task automatic reset(input int edges);
    @(negedge clk);
    rst_n = 1'b0;
    w_valid = 1'b0;
    @(posedge clk);
    ports_known = 1'b1;
    repeat (edges - 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (gemv_pkg::RESET_RELEASE_CYCLES) @(posedge clk);
    settled = 1'b1;
  endtask

  // RUN
  initial begin
    repeat (4) @(negedge clk);
    r_ready = 1'b1;
    reset(2);
    repeat (20) @(negedge clk);

    packet(2'b01, 8, 14'd0);
    packet(2'b11, 1, 14'd0);
    for (int row = 0; row < ROWS; row++)
      packet(2'b10, 9, 14'(5 * row + 1));
    for (int wait_cycles = 0; wait_cycles < LIMIT && results < ROWS; wait_cycles++)
      @(negedge clk);
    delivered = results;
    if (delivered != ROWS)
      $display("xprop: %0d of %0d results came out", delivered, ROWS);

    // one-edge reset in the middle of a row, then idle
    fork
      packet(2'b10, 9, 14'd100);
    join_none
    repeat (4) @(negedge clk);
    disable fork;
    reset(1);
    repeat (40) @(negedge clk);

    $display("XPROP unknowns %0d results %0d of %0d cycles %0d", unknowns, delivered, ROWS, cycle);
    if (unknowns == 0 && delivered == ROWS)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
