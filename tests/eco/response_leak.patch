# ----------------------------------------------------------------------------
# response_leak.patch    bench fault: DISAGREE left on response beats
# ----------------------------------------------------------------------------

--- a/rtl/wsr_readout.sv
+++ b/rtl/wsr_readout.sv
@@ -436,7 +436,7 @@
         e_decision <= decision_record;
       end else begin
         e_data     <= {104'd0, response_data};
-        e_decision <= '0;
+        e_decision <= {8'd0, decision_record[23], 23'd0};
       end
     end
   end
