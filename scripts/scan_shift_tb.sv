`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire w_ready;
  wire r_valid;
  wire [63:0] r_data;

  gemv dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .w_valid(1'b0),
    .w_type(2'b00),
    .w_data(128'b0),
    .w_ready(w_ready),
    .r_valid(r_valid),
    .r_data(r_data),
    .r_ready(1'b0)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int length [CHAINS];
  int invert [CHAINS];
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int longest;
  int cycles;
  int faults;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain]))
        $fatal(1, "scan_shift: +length_%0d and +invert_%0d are needed", chain, chain);
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Every chain carries a random stream long enough to pass twice through the longest chain.
    cycles = 2 * longest + 64;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ invert[chain][0])) begin
            if (wrong[chain] == 0)
              $display("scan_shift: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], sent[chain][cycle - length[chain]] ^ invert[chain][0]);
            wrong[chain]++;
          end
        end
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
    end

    // RESULT
    faults = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT chain %0d length %0d compared %0d wrong %0d", chain, length[chain], compared[chain], wrong[chain]);
      if (wrong[chain] != 0 || compared[chain] == 0)
        faults++;
    end
    if (faults == 0)
      $display("SHIFT PASS");
    else
      $display("SHIFT FAIL");
    $finish;
  end

endmodule
