--- a/rtl/mle_rtx.v
+++ b/rtl/mle_rtx.v
@@ -400,7 +400,7 @@
                 s_kind         = A_TIMEOUT;
             end
             MODE_LINKUP: begin
-                s_wants_action = s_open && s_waiting;
+                s_wants_action = s_open;
                 s_kind         = A_LINKUP;
             end
             MODE_RESTART: begin
@@ -749,6 +749,7 @@
     wire [5:0] ack_max   = (act_pointer > l_acked) ? act_pointer : l_acked;
 
     wire job_leaving = job_valid && job_ready;
+    wire job_waits   = job_valid && (job_index == act_index);
     wire job_queued  = job_valid && !job_ready && (job_entry == l_entry);
     wire held        = seg_holds[l_entry] || (job_leaving && (job_entry == l_entry));
 
@@ -827,8 +828,17 @@
                     d_resend  = 1'b1;
                 end
             end
+            // An exchange still being sent may have lost its last frame in
+            // the link reset, which leaves the partner no gap to report. It
+            // is resent once its job is reported sent, as after an early ACK.
+            // One whose job still waits for the segmenter is sent whole after
+            // link-up. No data frame leaves while a RESTART is pending.
             A_LINKUP: begin
                 d_resend = l_open && l_waiting;
+                if (l_open && !l_waiting && !job_waits && !restart_pending) begin
+                    d_write = 1'b1;
+                    d_gap   = 1'b1;
+                end
             end
             A_RESTART: begin
                 if (l_open) begin
@@ -838,8 +848,14 @@
                     d_gap    = !l_waiting && !pending;
                 end
             end
+            // A job takes o_acked when it is issued, so a gap marked before
+            // is void.
             A_JOB: begin
                 d_job = l_open && (l_entry == act_entry) && (l_frames != 6'd0);
+                if (l_open && l_gap) begin
+                    d_write = 1'b1;
+                    d_gap   = 1'b0;
+                end
             end
             default: begin
             end
