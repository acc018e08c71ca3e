--- a/rtl/soap_decode.sv
+++ b/rtl/soap_decode.sv
@@ -10,6 +10,7 @@
   input  logic              halt_req,
   output logic              running,
   output logic              halted,
+  output logic              halt_cause,
   output logic              issue,
   output logic              err_bundle,
   output logic              err_write,
@@ -582,6 +583,15 @@
     end
   end
 
+  // The cause is taken when a halt begins and held for the status word until the next halt.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      halt_cause <= 1'b0;
+    end else if (halt_begin) begin
+      halt_cause <= halt_req;
+    end
+  end
+
   // BRANCH AND LOOP REQUESTS TO FETCH
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/soap_stream_out.sv
+++ b/rtl/soap_stream_out.sv
@@ -7,6 +7,7 @@
   input  logic        out_mem,
   input  logic [9:0]  out_word,
   input  logic [10:0] out_count,
+  input  logic        halt_cause,
   input  logic [15:0] status_flags,
   input  logic [31:0] run_cycles,
   output logic        out_busy,
@@ -93,7 +94,7 @@
   logic        push;
 
   assign push = push_data | push_status;
-  assign fifo_word = push_status ? {1'b1, 8'hA5, 8'h00, status_flags, run_cycles} : {1'b0, returned_data};
+  assign fifo_word = push_status ? {1'b1, 8'hA5, 7'h00, halt_cause, status_flags, run_cycles} : {1'b0, returned_data};
 
   for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
     logic        entry_clk;
--- a/rtl/soapberry.sv
+++ b/rtl/soapberry.sv
@@ -95,6 +95,7 @@
   logic [11:0] start_addr;
   logic        halt_req;
   logic        halted;
+  logic        halt_cause;
   logic        issue;
   logic        err_bundle;
   logic        err_write;
@@ -163,6 +164,7 @@
     .out_mem         (out_mem),
     .out_word        (out_word),
     .out_count       (out_count),
+    .halt_cause      (halt_cause),
     .status_flags    (status_flags),
     .run_cycles      (run_cycles),
     .out_busy        (out_busy),
@@ -276,6 +278,7 @@
     .halt_req        (halt_req),
     .running         (running),
     .halted          (halted),
+    .halt_cause      (halt_cause),
     .issue           (issue),
     .err_bundle      (err_bundle),
     .err_write       (err_write),
