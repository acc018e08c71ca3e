deliberate test bug: the status word shows the halt cause inverted

--- a/rtl/soap_decode.sv
+++ b/rtl/soap_decode.sv
@@ -588,7 +588,7 @@
     if (!rst_n) begin
       halt_cause <= 1'b0;
     end else if (halt_begin) begin
-      halt_cause <= halt_req;
+      halt_cause <= !halt_req;
     end
   end
 
