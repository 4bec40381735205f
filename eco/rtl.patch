--- a/rtl/mle_rtx.v
+++ b/rtl/mle_rtx.v
@@ -532,6 +532,7 @@
     reg        answered;
     reg        repeat_due;
     reg        restart_sent;
+    reg        restart_relink;
     reg  [7:0] restart_stamp;
     wire       restart_received;
     wire       restart_ack_received;
@@ -551,8 +552,16 @@
     wire answer_now    = (restart_state == R_ANSWER) && ctlf_free;
     wire answer_repeat = repeat_due && (restart_state == R_IDLE) && ctlf_free;
 
+    // Since release 1.4 a link reset during the restart makes RESTART due
+    // again at link-up (specification, section 6.7). The repeat waits for the
+    // link-up pass, which starts two cycles after the link is up at the core,
+    // so that a RESTART_ACK that crossed the link reset can end the restart
+    // first.
+    wire linkup_pass_busy = !link_up_seen || pend_linkup || (mode == MODE_LINKUP);
+
     wire send_restart = restart_pending && link_up_core && !restart_sent && ctlf_free
-                     && !answer_now && !answer_repeat && !restart_ack_received;
+                     && !answer_now && !answer_repeat && !restart_ack_received
+                     && !(restart_relink && linkup_pass_busy);
     wire [7:0] restart_age = tick - restart_stamp;
 
     assign data_hold   = restart_pending;
@@ -562,6 +571,7 @@
         if (!rst_n) begin
             restart_pending      <= 1'b1;
             restart_sent         <= 1'b0;
+            restart_relink       <= 1'b0;
             restart_stamp        <= 8'd0;
             restart_state        <= R_IDLE;
             restart_again        <= 1'b0;
@@ -585,6 +595,10 @@
                 restart_stamp <= tick;
             end else if (restart_sent && restart_pending && (restart_age >= {1'b0, xchg_timeout}))
                 restart_sent <= 1'b0;
+            else if (link_fall && restart_pending)
+                restart_sent <= 1'b0;
+            if (restart_sent)
+                restart_relink <= link_fall && restart_pending;
 
             // partner RESTART
             if (restart_received && (restart_state != R_IDLE)) begin
