--- a/rtl/mle_rtx.v
+++ b/rtl/mle_rtx.v
@@ -585,6 +585,10 @@
                 restart_stamp <= tick;
             end else if (restart_sent && restart_pending && (restart_age >= {1'b0, xchg_timeout}))
                 restart_sent <= 1'b0;
+            // Since release 1.4 a link reset during the restart makes RESTART
+            // due again at the next link-up (specification, section 6.7).
+            else if (link_fall && restart_pending)
+                restart_sent <= 1'b0;
 
             // partner RESTART
             if (restart_received && (restart_state != R_IDLE)) begin
