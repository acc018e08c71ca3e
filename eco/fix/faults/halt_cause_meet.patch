deliberate test bug: a HALT word that issues in the cycle a halt request reaches decode wins the cause

--- a/rtl/soap_decode.sv
+++ b/rtl/soap_decode.sv
@@ -588,7 +588,7 @@
     if (!rst_n) begin
       halt_cause <= 1'b0;
     end else if (halt_begin) begin
-      halt_cause <= halt_req;
+      halt_cause <= halt_req && !(issue && halt_word);
     end
   end
 
