--- a/rtl/gemv.sv
+++ b/rtl/gemv.sv
@@ -41,6 +41,7 @@
   logic                                act_start;
   logic                                act_last;
   logic [BEAT_BITS-1:0]                beat_data;
+  logic [BEAT_BITS-1:0]                act_data;
   logic                                act_valid;
   logic [2:0]                          act_beat;
   logic [BANKS-1:0]                    write_banks;
@@ -150,6 +151,7 @@
     .act_start      (act_start),
     .act_last       (act_last),
     .beat_data      (beat_data),
+    .act_data       (act_data),
     .act_valid      (act_valid),
     .act_beat       (act_beat),
     .write_banks    (write_banks),
@@ -198,7 +200,7 @@
     .act_valid  (act_valid),
     .act_epoch  (epoch),
     .act_beat   (act_beat),
-    .beat_data  (beat_data),
+    .beat_data  (act_data),
     .lane_read  (read_act),
     .lane_epoch (read_epoch),
     .lane_word  (read_word),
--- a/rtl/gemv_bank.sv
+++ b/rtl/gemv_bank.sv
@@ -86,8 +86,10 @@
   end
 
   // SRAM
+  // The wrapper gates the macro's clock from the core clock with the access
+  // enable alone.
   gemv_bank_sram u_sram (
-    .clk        (clk_bank),
+    .clk        (clk_core),
     .scan_en    (scan_en),
     .enable     (access_valid),
     .write      (access_write),
--- a/rtl/gemv_bank_sram.sv
+++ b/rtl/gemv_bank_sram.sv
@@ -13,13 +13,24 @@
 
   logic chip_enable;
   logic write_enable;
+  logic macro_clk;
+
+  // CLOCK GATE
+  // The macro is clocked only in cycles that access it, since its clock pin
+  // draws power on every edge whatever the enable.
+  gemv_clock_gate u_gate_macro (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (scan_en),
+    .gated_clk   (macro_clk)
+  );
 
   // The macro must stay idle while scan shifts through its input flops.
   assign chip_enable = enable & ~scan_en;
   assign write_enable = write & ~scan_en;
 
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
--- a/rtl/gemv_ingress.sv
+++ b/rtl/gemv_ingress.sv
@@ -35,6 +35,7 @@
 
   // WRITE STAGES
   output logic [BEAT_BITS-1:0]    beat_data,
+  output logic [BEAT_BITS-1:0]    act_data,        // beat_data on ACT beats, zero otherwise
   output logic                    act_valid,
   output logic [2:0]              act_beat,
   output logic [BANKS-1:0]        write_banks,     // banks written this cycle, zero when idle
@@ -210,6 +211,16 @@
     end
   end
 
+  // Weight beats also pass beat_data. The slice's copy is held at zero outside
+  // ACT beats, so its wires and 3,072 flop inputs stay still while weights stream.
+  gemv_isolate #(
+    .WIDTH (BEAT_BITS)
+  ) u_act_isolate (
+    .enable   (act_valid),
+    .data_in  (beat_data),
+    .data_out (act_data)
+  );
+
   assign ingress_busy = in_packet | header_valid | act_valid | (|write_banks);
 
   // CONFIGURATION
--- a/rtl/gemv_isolate.sv
+++ b/rtl/gemv_isolate.sv
@@ -0,0 +1,20 @@
+// Wrapper around the kit's AND cells that hold a bus at zero while it is not in use.
+module gemv_isolate #(
+  parameter int WIDTH = 32
+) (
+  input  logic             enable,
+  input  logic [WIDTH-1:0] data_in,
+  output logic [WIDTH-1:0] data_out
+);
+
+  // Instantiated cells stay through synthesis, which would otherwise drop the
+  // gating where the readers load only while enable is high.
+  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
+    AND2x2_ASAP7_75t_R u_and (
+      .Y (data_out[i]),
+      .A (data_in[i]),
+      .B (enable)
+    );
+  end
+
+endmodule
--- a/rtl/gemv_rob.sv
+++ b/rtl/gemv_rob.sv
@@ -150,7 +150,7 @@
   end
 
   gemv_rob_sram u_rob_mem (
-    .clk           (clk_rob),
+    .clk           (clk_core),
     .scan_en       (scan_en),
     .read_enable   (read_valid),
     .read_address  (read_slot),
--- a/rtl/gemv_rob_sram.sv
+++ b/rtl/gemv_rob_sram.sv
@@ -14,6 +14,8 @@
 
   localparam int SPARE_BITS = 64 - ENTRY_BITS;
 
+  logic        read_clk;
+  logic        write_clk;
   logic        macro_read_enable;
   logic        macro_write_enable;
   logic [63:0] macro_write_data;
@@ -22,6 +24,22 @@
   logic [63:0] macro_read_data;
   /* verilator lint_on UNUSEDSIGNAL */
 
+  // CLOCK GATES
+  // Each port is clocked only in cycles that use it.
+  gemv_clock_gate u_gate_read (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  gemv_clock_gate u_gate_write (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
   // Both ports stay idle while scan shifts through their input flops.
   assign macro_read_enable = read_enable & ~scan_en;
   assign macro_write_enable = write_enable & ~scan_en;
@@ -29,8 +47,8 @@
   assign read_data = macro_read_data[ENTRY_BITS-1:0];
 
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (read_clk),
+    .wclk      (write_clk),
     .ren_in    (macro_read_enable),
     .wen_in    (macro_write_enable),
     .raddr_in  (read_address),
