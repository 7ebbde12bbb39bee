# ----------------------------------------------------------------------------
# force_zero.patch    bench fault: DISAGREE held at 0 in the record
# ----------------------------------------------------------------------------

--- a/rtl/wsr_decision.sv
+++ b/rtl/wsr_decision.sv
@@ -216,7 +216,7 @@
         decision_retry_end  <= retry_end;
         decision_guard_end  <= guard_end;
         decision_record     <= {retry_id,
-                                disagree,
+                                1'b0,
                                 long_sector,
                                 short_sector,
                                 identifiers_match,
