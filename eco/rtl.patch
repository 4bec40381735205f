--- a/rtl/mle_rtx.v
+++ b/rtl/mle_rtx.v
@@ -180,6 +180,7 @@
     wire [1:0] link_sync;
     reg        link_up_seen;
     reg        lost_seen;
+    reg        link_cut;
 
     mle_sync #(
         .WIDTH (2)
@@ -196,13 +197,18 @@
     wire link_fall   = !link_sync[0] && link_up_seen;
     wire lost_change = link_sync[1] != lost_seen;
 
+    // A link reset can cut a data frame only if it began after this engine's
+    // RESTART was answered, because no data frame leaves before that.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             link_up_seen <= 1'b0;
             lost_seen    <= 1'b0;
+            link_cut     <= 1'b0;
         end else begin
             link_up_seen <= link_sync[0];
             lost_seen    <= link_sync[1];
+            if (link_fall)
+                link_cut <= !restart_pending;
         end
     end
 
@@ -400,7 +406,7 @@
                 s_kind         = A_TIMEOUT;
             end
             MODE_LINKUP: begin
-                s_wants_action = s_open && s_waiting;
+                s_wants_action = s_open;
                 s_kind         = A_LINKUP;
             end
             MODE_RESTART: begin
@@ -749,6 +755,7 @@
     wire [5:0] ack_max   = (act_pointer > l_acked) ? act_pointer : l_acked;
 
     wire job_leaving = job_valid && job_ready;
+    wire job_waits   = job_valid && (job_index == act_index);
     wire job_queued  = job_valid && !job_ready && (job_entry == l_entry);
     wire held        = seg_holds[l_entry] || (job_leaving && (job_entry == l_entry));
 
@@ -799,11 +806,14 @@
                     d_acked = ack_max;
                     if (act_pointer > l_acked)
                         d_stamp = tick;
+                    // With no retry left the gap is not marked, because the
+                    // resend at the report would end the exchange while the
+                    // segmenter still held its job. The timeout ends it.
                     if (pending)
                         d_gap = 1'b0;
                     else if (l_waiting)
                         d_resend = 1'b1;
-                    else
+                    else if (can_retry)
                         d_gap = 1'b1;
                 end
             end
@@ -827,19 +837,34 @@
                     d_resend  = 1'b1;
                 end
             end
+            // An exchange still being sent may have lost its last frame in
+            // the link reset, which leaves the partner no gap to report. It
+            // is resent once its job is reported sent, as after an early ACK.
+            // One whose job still waits for the segmenter is sent whole after
+            // link-up.
             A_LINKUP: begin
                 d_resend = l_open && l_waiting;
+                if (l_open && !l_waiting && !job_waits && link_cut && can_retry) begin
+                    d_write = 1'b1;
+                    d_gap   = 1'b1;
+                end
             end
             A_RESTART: begin
                 if (l_open) begin
                     d_write  = 1'b1;
                     d_acked  = 6'd0;
                     d_resend = l_waiting;
-                    d_gap    = !l_waiting && !pending;
+                    d_gap    = !l_waiting && !pending && can_retry;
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
