diff -ru a/rtl/rhea_atu_scrubber.sv b/rtl/rhea_atu_scrubber.sv
--- a/rtl/rhea_atu_scrubber.sv
+++ b/rtl/rhea_atu_scrubber.sv
@@ -45,7 +45,9 @@
       set         <= '0;
     end else begin
       countdown   <= countdown_next;
-      forced_hold <= enable && interval != 16'd0 && (grant ? interval == 16'd1 : countdown <= 16'd1);
+      // The force is never raised in the cycle after a grant, or an
+      // interval of 1 would keep the bank from new requests for good.
+      forced_hold <= enable && interval != 16'd0 && !grant && countdown <= 16'd1;
 
       // A refused finding sends the pointer back to its set. Refusals of the
       // three reads still in flight are ignored, as those sets follow it.
