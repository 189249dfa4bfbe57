--- a/rtl/top_reg_engine.sv
+++ b/rtl/top_reg_engine.sv
@@ -202,9 +202,11 @@
       armed <= 1'b1;
       done <= 1'b0;
     end else if (abort) begin
-      // abandon the access, but let a partition access finish in the station
+      // Abandon the access, but let a partition access finish in the
+      // station. The abort leaves the engine armed: the port clears its
+      // request with its own reset, and a new request may be seen in the
+      // same cycle as the end of the abort.
       done <= 1'b0;
-      armed <= 1'b0;
       if (((state == REMOTE || state == DRAIN) && !remote_ack) || (state == DECODE && remote_access))
         state <= DRAIN;
       else
