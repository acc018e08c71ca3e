deliberate test bug: a halt request while the core drains after a HALT word still sets the cause

--- a/rtl/soap_decode.sv
+++ b/rtl/soap_decode.sv
@@ -587,7 +587,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       halt_cause <= 1'b0;
-    end else if (halt_begin) begin
+    end else if (halt_begin || halt_req) begin
       halt_cause <= halt_req;
     end
   end
