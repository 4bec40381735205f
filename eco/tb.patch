diff --git a/tb/mle_partner.sv b/tb/mle_partner.sv
index 801ea20..f626939 100644
--- a/tb/mle_partner.sv
+++ b/tb/mle_partner.sv
@@ -55,6 +55,9 @@ module mle_partner (
     // Protocol corner knobs
     // ------------------------------------------------------------------------
     int restart_ack_delay;      // link cycles
+    int restart_hold;           // link cycles from link-up to the own RESTART, once
+    bit answer_at_issue;        // RESTART_ACK counts as given when issued
+    bit drain_cut_frame;        // rest of a cut frame drained after link-up
     int repeat_restart;
     int lr_after_lrr;
     int fixed_index = -1;       // new exchanges on this index alone
@@ -94,6 +97,8 @@ module mle_partner (
     int restarts_received;
     int restarts_answered;
     int restart_repeats;
+    int restart_clears;
+    int restart_acks_issued;
     int restart_acks_dropped;
     int acks_ignored;
     int error_acks_ignored;
@@ -295,6 +300,8 @@ module mle_partner (
     bit          restart_waiting;
     bit          restart_unanswered;
     longint      restart_stamp;
+    longint      restart_release;
+    int          drain_words;
 
     // RESTARTs from the partner
     bit          clear_pending;
@@ -388,6 +395,7 @@ module mle_partner (
         requests.delete();
         writes.delete();
         buffers_busy   = 0;
+        drain_words    = 0;
         restart_needed = 1'b1;
         restart_waiting = 1'b0;
         restart_unanswered = 1'b1;
@@ -395,6 +403,23 @@ module mle_partner (
         link_state = DOWN;
     endtask
 
+    // A RESTART_ACK that falls due is issued at once.
+    function automatic void issue_answer();
+        if (answer_cycle >= 0)
+            answer_cycle = cycle;
+    endfunction
+
+    function automatic bit answer_queued();
+        foreach (control_frames[i])
+            if (control_frames[i] == 1)
+                return 1'b1;
+        return 1'b0;
+    endfunction
+
+    function automatic int words_left();
+        return tx_words.size();
+    endfunction
+
     task automatic link_down(input int cycles);
         sync_low_cycles = cycles;
         begin_link_reset();
@@ -431,6 +456,8 @@ module mle_partner (
         answer_pending  = 1'b0;
         reset_pending   = 1'b0;
         reset_since_answer = 1'b1;
+        if (drain_cut_frame)
+            drain_words += tx_words.size();
         tx_words.delete();
         tx_last_max     = 1'b0;
         rx_last_max     = 1'b0;
@@ -496,9 +523,11 @@ module mle_partner (
         begin_link_reset();
         credit          = 0;
         buffers_busy    = 0;
+        drain_words     = 0;
         restart_needed  = 1'b0;
         restart_waiting = 1'b0;
         restart_unanswered = 1'b0;
+        restart_release = -1;
         drop_index      = -1;
         drop_cycle      = -1;
         recover_cycle   = -1;
@@ -865,6 +894,7 @@ module mle_partner (
             restart_repeats++;
             answer_cycle = cycle + longint'(restart_ack_delay);
         end else begin
+            restart_clears++;
             clear_pending = 1'b1;
         end
     endfunction
@@ -1201,7 +1231,7 @@ module mle_partner (
             restarts_sent++;
             restart_waiting = restart_unanswered;
             restart_stamp   = cycle;
-        end else begin
+        end else if (!answer_at_issue) begin
             restart_answered();
         end
     endfunction
@@ -1348,6 +1378,13 @@ module mle_partner (
         if (answer_pending || reset_pending)
             return {K_FIRST, OS_IDLE};
 
+        // rest of a frame cut by the link reset
+        if (drain_words > 0) begin
+            drain_words--;
+            gap_count++;
+            return {K_FIRST, OS_IDLE};
+        end
+
         if (tx_words.size() != 0) begin
             logic [35:0] word;
 
@@ -1426,13 +1463,19 @@ module mle_partner (
         gap_count          = 0;
         tx_starved         = 1'b1;
         resend_open();
+        restart_release = -1;
         if (restart_needed || restart_waiting || restart_unanswered) begin
             restart_needed  = 1'b0;
             restart_waiting = 1'b0;
             for (int i = control_frames.size() - 1; i >= 0; i--)
                 if (control_frames[i] == 0)
                     control_frames.delete(i);
-            control_frames.push_back(0);
+            if (restart_hold > 0) begin
+                restart_release = cycle + longint'(restart_hold);
+                restart_hold    = 0;
+            end else begin
+                control_frames.push_back(0);
+            end
         end
     endfunction
 
@@ -1497,6 +1540,13 @@ module mle_partner (
             credit_wait = 0;
         end
 
+        // own RESTART held after link-up
+        if (restart_release >= 0 && cycle >= restart_release) begin
+            restart_release = -1;
+            if (link_state == UP && restart_unanswered)
+                control_frames.push_back(0);
+        end
+
         // restart without an answer
         if (link_state == UP && restart_waiting && cycle - restart_stamp >= longint'(timeout_cycles)) begin
             restart_waiting = 1'b0;
@@ -1527,6 +1577,9 @@ module mle_partner (
         if (answer_cycle >= 0 && cycle >= answer_cycle) begin
             answer_cycle = -1;
             control_frames.push_back(1);
+            restart_acks_issued++;
+            if (answer_at_issue)
+                restart_answered();
         end
 
         if ((cycle & 63) == 0)
diff --git a/tb/mle_tb.sv b/tb/mle_tb.sv
index 112bef7..8514705 100644
--- a/tb/mle_tb.sv
+++ b/tb/mle_tb.sv
@@ -851,6 +851,15 @@ module mle_tb;
     int          core_reset_link_cycles = 0;
     int          engine_aborts = 0;
 
+    // link-ups at the core during the engine's restart
+    localparam int RELINK_MIN = 256;
+    localparam int RELINK_MAX = 1024;
+    bit          restart_open = 1'b1;
+    int          restart_ups = 0;
+    longint      relink_up = -1;
+    bit          relink_used = 1'b0;
+    int          relink_repeats = 0;
+
     // last data frame of the engine, and one barred after a link reset
     logic [15:0] last_tx_ox_id = '0;
     int          last_tx_seq = -1;
@@ -882,6 +891,17 @@ module mle_tb;
     longint      round_sof[logic [19:0]];
     int          last_round[logic [15:0]];
 
+    // RESTART or RESTART_ACK that the next link reset is to cut, engine
+    // RESTARTs by SOF and data frames started while the restart is pending
+    bit          ctl_cut_watch = 1'b0;
+    int          ctl_cut_dir = 0;
+    logic [7:0]  ctl_cut_r_ctl = 8'hC8;
+    int          ctl_cut_words = 1;
+    bit          ctl_cut_seen = 1'b0;
+    longint      restart_sofs[$];
+    bit          hold_watch = 1'b0;
+    longint      held_data_sof = -1;
+
     initial begin
         for (int dir = 0; dir < 2; dir++) begin
             frame_open[dir] = 1'b0;
@@ -898,6 +918,8 @@ module mle_tb;
     // counts whole ticks, so one interval may fall short by up to a tick,
     // but two in a row may not. A link reset starts the count again, and
     // 100 cycles are allowed for a RESTART held behind another frame.
+    // A link-up at the core after a link reset during the restart allows
+    // one repeat sooner, after the link-up pass.
     function automatic void check_restart_interval(input longint sof);
         int     count;
         longint one;
@@ -907,6 +929,9 @@ module mle_tb;
         count = engine_restart_cycles.size();
         one = longint'(xchg_timeout_now - 1) * 1024 - 100;
         two = longint'(2 * xchg_timeout_now - 1) * 1024 - 100;
+        if (((count >= 2 && sof - engine_restart_cycles[count - 2] < one) ||
+             (count >= 3 && sof - engine_restart_cycles[count - 3] < two)) && relink_repeat(sof))
+            return;
         if (count >= 2 && sof - engine_restart_cycles[count - 2] < one)
             fail($sformatf("engine repeated its RESTART after %0d cycles with XCHG_TIMEOUT %0d",
                            sof - engine_restart_cycles[count - 2], xchg_timeout_now));
@@ -915,6 +940,42 @@ module mle_tb;
                            sof - engine_restart_cycles[count - 3], xchg_timeout_now));
     endfunction
 
+    // The engine had a RESTART loaded if the link was up at the core earlier
+    // in the restart. The link-up is rebuilt from the ports, so a link reset
+    // before the engine loaded its RESTART is let through too.
+    function automatic void note_restart_link_up();
+        if (!restart_open)
+            return;
+        if (restart_ups > 0) begin
+            relink_up   = core_cycle;
+            relink_used = 1'b0;
+        end
+        restart_ups++;
+    endfunction
+
+    function automatic void open_restart();
+        restart_open = 1'b1;
+        restart_ups  = 0;
+        relink_up    = -1;
+        relink_used  = 1'b0;
+    endfunction
+
+    function automatic bit relink_repeat(input longint sof);
+        if (relink_up < 0 || relink_used || sof < relink_up || sof - relink_up > RELINK_MAX)
+            return 1'b0;
+        relink_used = 1'b1;
+        if (sof - relink_up < RELINK_MIN) begin
+            fail($sformatf("engine repeated its RESTART %0d cycles after the link came up at the core, before the link-up pass ended",
+                           sof - relink_up));
+            return 1'b1;
+        end
+        relink_repeats++;
+        engine_restart_cycles.delete();
+        engine_restart_cycles.push_back(sof);
+        note($sformatf("engine repeated its RESTART %0d cycles after the link came up at the core", sof - relink_up));
+        return 1'b1;
+    endfunction
+
     function automatic void link_word(input int dir, input logic [31:0] data, input logic [3:0] k);
         if (dir == 0 && k == 4'b1000 && (data == 32'hBC49_BF49 || data == 32'hBC35_BF49))
             engine_restart_cycles.delete();
@@ -957,6 +1018,7 @@ module mle_tb;
                 note_round();
             if (dir == 0 && cut_watch && frame_words[0] == 6 + cut_words)
                 watch_cut();
+            restart_watch(dir);
         end
     endfunction
 
@@ -973,6 +1035,26 @@ module mle_tb;
             last_round[ox_id] = round;
     endfunction
 
+    // A frame counts as sent from its first header word, so one that a link
+    // reset cuts counts too.
+    function automatic void restart_watch(input int dir);
+        logic [7:0] r_ctl;
+
+        r_ctl = frame_header[dir][0][31:24];
+        if (dir == 0 && frame_words[0] == 1 && r_ctl == 8'hC8)
+            restart_sofs.push_back(frame_sof_cycle[0]);
+        if (dir == 0 && frame_words[0] == 1 && r_ctl == 8'h01 && hold_watch) begin
+            if (held_data_sof < 0)
+                held_data_sof = frame_sof_cycle[0];
+            if (restart_wait)
+                fail("engine started a data frame while its RESTART was still unanswered");
+        end
+        if (ctl_cut_watch && dir == ctl_cut_dir && r_ctl == ctl_cut_r_ctl && frame_words[dir] == ctl_cut_words) begin
+            ctl_cut_watch = 1'b0;
+            ctl_cut_seen  = 1'b1;
+        end
+    endfunction
+
     // A cut_seq of -1 cuts the exchange's last frame.
     function automatic void watch_cut();
         if (frame_header[0][0][31:24] != 8'h01 || int'(frame_header[0][5][31:16]) != cut_slot ||
@@ -985,13 +1067,17 @@ module mle_tb;
         cut_ox_id = frame_header[0][4][31:16];
     endfunction
 
-    always @(posedge clk_core) begin : link_up_watch
+    // The engine's synchronizer is reset at once, so a core reset shorter
+    // than a cycle clears the link-up too.
+    always @(posedge clk_core or negedge rst_core_n) begin : link_up_watch
         if (!rst_core_n) begin
             up_sync[0] = 1'b0;
             up_sync[1] = 1'b0;
         end else begin
-            if (up_sync[0] && !up_sync[1])
+            if (up_sync[0] && !up_sync[1]) begin
                 link_up_cycles.push_back(core_cycle);
+                note_restart_link_up();
+            end
             up_sync[1] = up_sync[0];
             up_sync[0] = up_link;
         end
@@ -1049,10 +1135,14 @@ module mle_tb;
                         last_tx_seq   = int'(seq_cnt);
                         last_tx_round = int'(seq_id);
                     end
+                    // Only a frame's first sending moves the last EOF. A resend
+                    // may follow a valid final ACK, as the extra round of the
+                    // link-up mark does.
                     if (good_end && seq_cnt < 32) begin
                         if (!tx_first_sof.exists(ox_id))
                             tx_first_sof[ox_id] = frame_sof_cycle[0];
-                        tx_last_eof[ox_id] = core_cycle;
+                        if (!tx_frames_sent.exists(ox_id) || !tx_frames_sent[ox_id][seq_cnt])
+                            tx_last_eof[ox_id] = core_cycle;
                         tx_frames_sent[ox_id] = (tx_frames_sent.exists(ox_id) ? tx_frames_sent[ox_id] : 32'h0) |
                                                 (32'h1 << seq_cnt);
                     end
@@ -1088,6 +1178,7 @@ module mle_tb;
                 final_ack_cycle[ox_id] = core_cycle;
             if (good_end && r_ctl == 8'hC9) begin
                 restart_wait = 1'b0;
+                restart_open = 1'b0;
                 restart_ack_cycles.push_back(core_cycle);
             end
             if (good_end && r_ctl == 8'hC8)
@@ -1439,6 +1530,7 @@ module mle_tb;
         final_ack_cycle.delete();
         early_acks.delete();
         restart_wait = 1'b1;
+        open_restart();
         model.dut_core_reset();
         wait_cycles(cycles);
         foreach (partner_jobs[i])
@@ -1479,6 +1571,7 @@ module mle_tb;
         final_ack_cycle.delete();
         early_acks.delete();
         restart_wait = 1'b1;
+        open_restart();
         model.dut_core_reset();
         foreach (partner_jobs[i])
             if (partner_jobs[i].check && partner_jobs[i].e.seen < 2) begin
@@ -1915,6 +2008,8 @@ module mle_tb;
     task automatic run_short_resets();
         int     frames_before;
         int     restarts_before;
+        int     relinks_before;
+        int     restarts;
         longint limit;
 
         watchdog_cycles = 150000;
@@ -1932,12 +2027,17 @@ module mle_tb;
             if (sof_count[1] == frames_before)
                 fail("no partner frame started");
             restarts_before = engine_restarts;
+            relinks_before = relink_repeats;
             short_core_reset(SHORT_RESET_STEP * step, SHORT_RESET_WIDTH);
             wait_cycles(300);
             wait_link_up();
             wait_all_done(20000, "after a short core reset");
-            if (engine_restarts - restarts_before != 1)
-                fail($sformatf("engine sent %0d RESTART frames after one core reset", engine_restarts - restarts_before));
+
+            // a repeat after a link-up of the restart is not counted
+            restarts = engine_restarts - restarts_before - (relink_repeats - relinks_before);
+            if (restarts != 1)
+                fail($sformatf("engine sent %0d RESTART frames after one core reset, and %0d repeats after a link-up",
+                               restarts, relink_repeats - relinks_before));
             counter_expect(CNT_HDR_ERRORS, "CNT_HDR_ERRORS since the core reset", 0, 0);
             expect_frame_counters("after a short core reset");
         end
@@ -2887,7 +2987,7 @@ module mle_tb;
         int          resends;
         int          timeouts;
 
-        watchdog_cycles = 110000;
+        watchdog_cycles = 300000;
         cfg_xchg_timeout = 6;
         configure();
         wait_link_up();
@@ -3026,6 +3126,592 @@ module mle_tb;
         wait_link_up();
         resubmit_lost();
         wait_all_done(50000, "after the configuration was loaded");
+
+        restart_cut_cases();
+        counter_expect(CNT_UNDERRUNS, "CNT_UNDERRUNS", 0, 0);
+        finish_run();
+    endtask
+
+    // ========================================================================
+    // Restart cut: cases of the restart run
+    // ========================================================================
+    // Link resets during the engine's restart, with descriptors waiting at
+    // the engine and partner exchanges open. Each case lists up to two cuts,
+    // the partner's answer delay and how the partner must take the repeated
+    // RESTART. A case is one add_cut_case line, and a second cut one
+    // add_second_cut line after it.
+    localparam int RESTART_BOUND = RELINK_MAX;
+
+    // latest end of a link-up pass, 259 + 12 N cycles with 32 open exchanges
+    localparam int PASS_MAX = 259 + 12 * 32;
+
+    // cut points
+    localparam int CUT_RESTART = 0;
+    localparam int CUT_ACK     = 1;
+    localparam int CUT_UP      = 2;
+    localparam int CUT_TAKEN   = 3;
+    localparam int CUT_LATER   = 4;
+    localparam int CUT_ISSUED  = 5;
+
+    // means of the cut
+    localparam int BY_RESET = 0;
+    localparam int BY_SYNC  = 1;
+
+    // The bench issues the partner's answer itself in CUT_ISSUED cases.
+    localparam int ANSWER_BY_BENCH = 1000000;
+
+    typedef struct {
+        string name;
+        int    cuts;
+        int    point[2];
+        int    means[2];
+        int    offset[2];
+        int    clears;
+        int    repeats;
+        int    ack_delay;
+        int    timeout;
+        bit    ack_after_repeat;
+        bit    timer_after_repeat;
+        bit    partner_side;
+        bit    answer_at_once;
+        int    restarts;
+        bit    held;
+        int    issue_left;
+        bit    answer_at_issue;
+        bit    drain;
+        bit    ack_in_pass;
+    } cut_case_t;
+
+    cut_case_t cut_cases[$];
+    longint    cut_cycles[$];
+    int        restart_latency_max = 0;
+
+    // CUT_RESTART and CUT_ACK cut the frame after offset words of it,
+    // CUT_UP comes offset core cycles after the next link-up at the core,
+    // CUT_TAKEN offset link cycles after the partner took a RESTART,
+    // CUT_LATER offset link cycles after the cut before it and CUT_ISSUED
+    // offset link cycles after the partner issued its RESTART_ACK behind a
+    // data frame. The partner must clear its contexts exactly clears times
+    // and take at least repeats RESTARTs as repeats.
+    function automatic void add_cut_case(input string name, input int point, input int means, input int offset,
+                                         input int clears, input int repeats = 0, input int ack_delay = 0,
+                                         input int timeout = 6, input bit ack_after_repeat = 0,
+                                         input bit timer_after_repeat = 0);
+        cut_case_t c;
+
+        c.name = name;
+        c.cuts = 1;
+        c.point[0] = point;
+        c.means[0] = means;
+        c.offset[0] = offset;
+        c.point[1] = CUT_LATER;
+        c.means[1] = BY_RESET;
+        c.offset[1] = 0;
+        c.clears = clears;
+        c.repeats = repeats;
+        c.ack_delay = ack_delay;
+        c.timeout = timeout;
+        c.ack_after_repeat = ack_after_repeat;
+        c.timer_after_repeat = timer_after_repeat;
+        c.partner_side = 1'b0;
+        c.answer_at_once = 1'b0;
+        c.restarts = -1;
+        c.held = 1'b0;
+        c.issue_left = 0;
+        c.answer_at_issue = 1'b0;
+        c.drain = 1'b0;
+        c.ack_in_pass = 1'b0;
+        cut_cases.push_back(c);
+    endfunction
+
+    // The RESTART queued at the cut leaves after link-up and the repeat
+    // follows after the link-up pass. The partner answers the repeat as one.
+    function automatic void expect_held_restart();
+        int last;
+
+        last = cut_cases.size() - 1;
+        cut_cases[last].held = 1'b1;
+        cut_cases[last].restarts = 2;
+        cut_cases[last].repeats = 1;
+    endfunction
+
+    // The partner issues its RESTART_ACK when issue_left words of a data
+    // frame are still to be sent, and loss of sync cuts the frame. The
+    // partner drains the rest after link-up and judges a repeat by the time
+    // of its answer, as the engine does. With ack_in_pass the RESTART_ACK
+    // must reach the engine within the link-up pass and no repeat is sent.
+    function automatic void add_answer_case(input string name, input int issue_left, input bit ack_in_pass);
+        int last;
+
+        add_cut_case(name, CUT_ISSUED, BY_SYNC, 2, 1, 0, ANSWER_BY_BENCH);
+        last = cut_cases.size() - 1;
+        cut_cases[last].issue_left = issue_left;
+        cut_cases[last].answer_at_issue = 1'b1;
+        cut_cases[last].drain = 1'b1;
+        cut_cases[last].ack_in_pass = ack_in_pass;
+        cut_cases[last].restarts = ack_in_pass ? 0 : -1;
+    endfunction
+
+    // The partner restarts and the engine answers. CUT_RESTART then cuts the
+    // partner's RESTART, CUT_ACK the engine's RESTART_ACK, and CUT_TAKEN
+    // counts from the end of the partner's RESTART on the link. The engine's
+    // last answer must come at once, or after a clear of its own.
+    function automatic void add_partner_case(input string name, input int point, input int means, input int offset,
+                                             input bit answer_at_once);
+        add_cut_case(name, point, means, offset, 0);
+        cut_cases[cut_cases.size() - 1].partner_side = 1'b1;
+        cut_cases[cut_cases.size() - 1].answer_at_once = answer_at_once;
+    endfunction
+
+    function automatic void add_second_cut(input int point, input int means, input int offset);
+        int last;
+
+        last = cut_cases.size() - 1;
+        cut_cases[last].cuts = 2;
+        cut_cases[last].point[1] = point;
+        cut_cases[last].means[1] = means;
+        cut_cases[last].offset[1] = offset;
+    endfunction
+
+    task automatic wait_cut_point(input int point, input int offset, input int ups_before, input int taken_before,
+                                  input bit partner_side, input int issue_left = 0);
+        longint limit;
+        int     issued;
+
+        limit = core_cycle + 20000;
+        case (point)
+            CUT_RESTART, CUT_ACK: begin
+                ctl_cut_dir   = ((point == CUT_RESTART) != partner_side) ? 0 : 1;
+                ctl_cut_r_ctl = (point == CUT_RESTART) ? 8'hC8 : 8'hC9;
+                ctl_cut_words = offset;
+                ctl_cut_seen  = 1'b0;
+                ctl_cut_watch = 1'b1;
+                while (!ctl_cut_seen && core_cycle < limit)
+                    @(posedge clk_link);
+                ctl_cut_watch = 1'b0;
+                if (!ctl_cut_seen)
+                    fail($sformatf("no %s on the link to cut", (point == CUT_RESTART) ? "RESTART" : "RESTART_ACK"));
+            end
+            CUT_UP: begin
+                while (link_up_cycles.size() <= ups_before && core_cycle < limit)
+                    @(posedge clk_core);
+                if (link_up_cycles.size() <= ups_before)
+                    fail("link never came up at the core for the cut");
+                repeat (offset) @(posedge clk_core);
+            end
+            CUT_TAKEN: begin
+                while ((partner_side ? partner_restart_cycles.size() : u_partner.restarts_received) == taken_before &&
+                       core_cycle < limit)
+                    @(posedge clk_link);
+                if ((partner_side ? partner_restart_cycles.size() : u_partner.restarts_received) == taken_before)
+                    fail("no RESTART was taken before the cut");
+                repeat (offset) @(posedge clk_link);
+            end
+            CUT_ISSUED: begin
+                while ((u_partner.answer_cycle < 0 || u_partner.words_left() != issue_left) && core_cycle < limit)
+                    @(posedge clk_link);
+                if (u_partner.answer_cycle < 0 || u_partner.words_left() != issue_left) begin
+                    fail("no partner data frame to issue the RESTART_ACK behind");
+                    return;
+                end
+                issued = u_partner.restart_acks_issued;
+                u_partner.issue_answer();
+                u_partner.restart_ack_delay = 0;
+                repeat (offset) @(posedge clk_link);
+                if (u_partner.restart_acks_issued == issued || !u_partner.answer_queued())
+                    fail("RESTART_ACK not held in the partner's transmitter at the cut");
+            end
+            default: repeat (offset) @(posedge clk_link);
+        endcase
+    endtask
+
+    task automatic cut_link(input int means);
+        cut_cycles.push_back(core_cycle);
+        if (means == BY_RESET)
+            link_reset(20);
+        else
+            u_partner.link_down(40);
+    endtask
+
+    // A cut at link-up is meant for a RESTART still inside the engine. Loss
+    // of sync takes a few link cycles more to stop the transmitter than a
+    // link reset does.
+    task automatic expect_restart_queued(input string name, input int means);
+        longint up;
+        longint cut;
+
+        up  = link_up_cycles[link_up_cycles.size() - 1];
+        cut = cut_cycles[cut_cycles.size() - 1];
+        wait_cycles(8);
+        foreach (restart_sofs[i])
+            if (restart_sofs[i] >= up && restart_sofs[i] <= cut + ((means == BY_RESET) ? 2 : 6))
+                fail($sformatf("%s: RESTART on the link at cycle %0d, before the cut at %0d", name,
+                               restart_sofs[i], cut));
+    endtask
+
+    // Every link-up at the core after the first cut, while the restart is
+    // pending, must bring a RESTART after the link-up pass and within the
+    // bound, unless a cut comes first or the RESTART_ACK arrives before the
+    // pass can have ended. A held RESTART leaves at link-up and is not the
+    // repeat.
+    function automatic void check_restart_bound(input string name, input int ups_before, input longint answered,
+                                                input longint held_sof = -1);
+        longint up;
+        longint next_up;
+        longint next_cut;
+        longint sof;
+        int     latency;
+        int     measured;
+
+        measured = 0;
+        for (int i = ups_before; i < link_up_cycles.size(); i++) begin
+            up = link_up_cycles[i];
+            if (up < cut_cycles[0] || (answered >= 0 && up > answered))
+                continue;
+            next_up = (i + 1 < link_up_cycles.size()) ? link_up_cycles[i + 1] : -1;
+            next_cut = -1;
+            foreach (cut_cycles[j])
+                if (next_cut < 0 && cut_cycles[j] >= up)
+                    next_cut = cut_cycles[j];
+            sof = -1;
+            foreach (restart_sofs[j])
+                if (sof < 0 && restart_sofs[j] != held_sof && restart_sofs[j] >= up &&
+                    (next_up < 0 || restart_sofs[j] < next_up))
+                    sof = restart_sofs[j];
+            if (answered >= up && answered - up <= PASS_MAX && (sof < 0 || answered < sof) &&
+                (next_cut < 0 || answered < next_cut)) begin
+                measured++;
+                note($sformatf("%s: RESTART_ACK reached the engine %0d core cycles after the link came up at cycle %0d, ahead of a repeat",
+                               name, answered - up, up));
+                continue;
+            end
+            if (sof >= 0 && (next_cut < 0 || sof < next_cut)) begin
+                latency = int'(sof - up);
+                measured++;
+                if (latency > restart_latency_max)
+                    restart_latency_max = latency;
+                note($sformatf("%s: RESTART left %0d core cycles after the link came up at cycle %0d",
+                               name, latency, up));
+                if (latency > RESTART_BOUND)
+                    fail($sformatf("%s: RESTART left %0d core cycles after the link came up, bound %0d",
+                                   name, latency, RESTART_BOUND));
+                if (latency < RELINK_MIN)
+                    fail($sformatf("%s: RESTART left %0d core cycles after the link came up, before the link-up pass ended",
+                                   name, latency));
+            end else if (next_cut < 0 || next_cut - up > RESTART_BOUND) begin
+                fail($sformatf("%s: no RESTART within %0d core cycles of the link-up at cycle %0d",
+                               name, RESTART_BOUND, up));
+            end
+        end
+        if (measured == 0)
+            fail($sformatf("%s: no RESTART after the link came up again", name));
+    endfunction
+
+    task automatic restart_cut_case(input int number, input cut_case_t c);
+        logic [15:0] tags[3];
+        logic [15:0] partner_tags[2];
+        int          ups_before;
+        int          taken_before;
+        int          clears_before;
+        int          repeats_before;
+        longint      answered;
+        longint      repeat_sof;
+        longint      interval;
+        longint      limit;
+        longint      held_sof;
+        longint      up_after;
+        int          restarts_after;
+
+        phase(c.name);
+
+        // An answer still due from the case before would end this restart,
+        // so it is let out onto the link first.
+        limit = core_cycle + 20000;
+        while ((u_partner.restart_handling || u_partner.answer_cycle >= 0) && core_cycle < limit)
+            wait_cycles(16);
+        if (u_partner.restart_handling || u_partner.answer_cycle >= 0)
+            fail($sformatf("%s: partner still answering a RESTART of the case before", c.name));
+        wait_cycles(100);
+
+        u_partner.frame_writes.delete();
+        cut_cycles.delete();
+        restart_sofs.delete();
+        restart_ack_cycles.delete();
+        engine_ack_cycles.delete();
+        partner_restart_cycles.delete();
+        held_data_sof = -1;
+        set_xchg_timeout(c.timeout);
+        u_partner.restart_ack_delay = c.ack_delay;
+        u_partner.answer_at_issue = c.answer_at_issue;
+        u_partner.drain_cut_frame = c.drain;
+        clears_before = u_partner.restart_clears;
+        repeats_before = u_partner.restart_repeats;
+
+        // core reset, then traffic waiting on both sides
+        if (c.partner_side) begin
+            partner_core_reset();
+            taken_before = 0;
+        end else begin
+            core_reset(20, 0);
+            taken_before = u_partner.restarts_received;
+            hold_watch = 1'b1;
+        end
+        ups_before = link_up_cycles.size();
+        for (int i = 0; i < 3; i++)
+            tags[i] = submit(16'h0E00 + 8 * number + i, 0, 4096);
+        for (int i = 0; i < 2; i++) begin
+            partner_tags[i] = next_partner_tag;
+            partner_send(16'h0E80 + 8 * number + i, 0, 8192);
+        end
+
+        // cuts
+        for (int k = 0; k < c.cuts; k++) begin
+            wait_cut_point(c.point[k], c.offset[k], link_up_cycles.size(), taken_before, c.partner_side, c.issue_left);
+            cut_link(c.means[k]);
+            if (c.point[k] == CUT_UP)
+                expect_restart_queued(c.name, c.means[k]);
+        end
+
+        // the repeat and the traffic
+        wait_all_done(40000, c.name);
+        hold_watch = 1'b0;
+        if (c.partner_side) begin
+            check_engine_answer(c);
+            finish_cut_case(c, tags, partner_tags);
+            return;
+        end
+        answered = (restart_ack_cycles.size() > 0) ? restart_ack_cycles[0] : -1;
+        held_sof = -1;
+        restarts_after = 0;
+        foreach (restart_sofs[i])
+            if (restart_sofs[i] > cut_cycles[c.cuts - 1]) begin
+                if (held_sof < 0)
+                    held_sof = restart_sofs[i];
+                restarts_after++;
+            end
+        check_restart_bound(c.name, ups_before, answered, c.held ? held_sof : -1);
+
+        // RESTARTs after the last cut
+        note($sformatf("%s: engine sent %0d RESTARTs after the last cut", c.name, restarts_after));
+        if (c.restarts >= 0 && restarts_after != c.restarts)
+            fail($sformatf("%s: engine sent %0d RESTARTs after the last cut, expected %0d", c.name, restarts_after,
+                           c.restarts));
+
+        // RESTART_ACK within the link-up pass
+        up_after = -1;
+        foreach (link_up_cycles[i])
+            if (up_after < 0 && link_up_cycles[i] > cut_cycles[c.cuts - 1])
+                up_after = link_up_cycles[i];
+        if (c.ack_in_pass) begin
+            if (answered < cut_cycles[c.cuts - 1] || up_after < 0 || answered - up_after >= RELINK_MIN)
+                fail($sformatf("%s: RESTART_ACK at cycle %0d, not within the link-up pass of the link-up at %0d",
+                               c.name, answered, up_after));
+            if (restart_ack_cycles.size() != 1)
+                fail($sformatf("%s: %0d RESTART_ACKs reached the engine, expected 1", c.name,
+                               restart_ack_cycles.size()));
+        end else if (c.point[c.cuts - 1] == CUT_ISSUED && answered >= 0 && up_after >= 0) begin
+            note($sformatf("%s: RESTART_ACK reached the engine %0d core cycles after the link came up", c.name,
+                           answered - up_after));
+        end
+
+        // RESTART_ACK ahead of the data
+        if (answered < 0)
+            fail($sformatf("%s: no RESTART_ACK reached the engine", c.name));
+        else if (held_data_sof >= 0 && held_data_sof < answered)
+            fail($sformatf("%s: first data frame at cycle %0d, before the RESTART_ACK at %0d", c.name,
+                           held_data_sof, answered));
+        repeat_sof = -1;
+        foreach (restart_sofs[i])
+            if (repeat_sof < 0 && restart_sofs[i] > cut_cycles[c.cuts - 1])
+                repeat_sof = restart_sofs[i];
+        if (c.ack_after_repeat && (repeat_sof < 0 || answered < repeat_sof))
+            fail($sformatf("%s: RESTART_ACK at cycle %0d did not follow the repeat at %0d", c.name, answered,
+                           repeat_sof));
+
+        // timer from the repeat
+        if (c.timer_after_repeat) begin
+            interval = -1;
+            foreach (restart_sofs[i])
+                if (interval < 0 && restart_sofs[i] > repeat_sof)
+                    interval = restart_sofs[i] - repeat_sof;
+            note($sformatf("%s: next RESTART %0d core cycles after the repeat", c.name, interval));
+            if (repeat_sof < 0 || interval < longint'(c.timeout - 1) * 1024 - 100 ||
+                interval > longint'(c.timeout) * 1024 + 100)
+                fail($sformatf("%s: next RESTART %0d core cycles after the repeat, XCHG_TIMEOUT %0d ticks",
+                               c.name, interval, c.timeout));
+        end
+
+        // partner's answers
+        note($sformatf("%s: partner cleared %0d times and took %0d repeats", c.name,
+                       u_partner.restart_clears - clears_before, u_partner.restart_repeats - repeats_before));
+        if (u_partner.restart_clears - clears_before != c.clears)
+            fail($sformatf("%s: partner cleared its contexts %0d times, expected %0d", c.name,
+                           u_partner.restart_clears - clears_before, c.clears));
+        if (u_partner.restart_repeats - repeats_before < c.repeats)
+            fail($sformatf("%s: partner took %0d RESTARTs as repeats, expected at least %0d", c.name,
+                           u_partner.restart_repeats - repeats_before, c.repeats));
+
+        finish_cut_case(c, tags, partner_tags);
+    endtask
+
+    task automatic finish_cut_case(input cut_case_t c, input logic [15:0] tags[3], input logic [15:0] partner_tags[2]);
+        foreach (tags[i]) begin
+            expect_status(tags[i], ST_OK);
+            expect_written_once(tags[i]);
+        end
+        foreach (partner_tags[i])
+            if (u_partner.out_status(partner_tags[i]) != ST_OK)
+                fail($sformatf("%s: partner exchange tag %h ended with status %0d", c.name, partner_tags[i],
+                               u_partner.out_status(partner_tags[i])));
+
+        u_partner.restart_ack_delay = 0;
+        u_partner.answer_at_issue = 1'b0;
+        u_partner.drain_cut_frame = 1'b0;
+        set_xchg_timeout(cfg_xchg_timeout);
+        wait_cycles(200);
+    endtask
+
+    // The engine's clear of 256 lines takes longer than 256 cycles, so an
+    // answer within 256 cycles of the RESTART, or of the answer before it,
+    // cleared nothing.
+    function automatic void check_engine_answer(input cut_case_t c);
+        longint last_ack;
+        longint start;
+        longint delay;
+
+        note($sformatf("%s: partner sent %0d RESTARTs, the engine %0d RESTART_ACKs", c.name,
+                       partner_restart_cycles.size(), engine_ack_cycles.size()));
+        if (partner_restart_cycles.size() < 2 || engine_ack_cycles.size() == 0) begin
+            fail($sformatf("%s: %0d partner RESTARTs and %0d engine RESTART_ACKs, expected a repeat and its answer",
+                           c.name, partner_restart_cycles.size(), engine_ack_cycles.size()));
+            return;
+        end
+        last_ack = engine_ack_cycles[engine_ack_cycles.size() - 1];
+        start = -1;
+        foreach (partner_restart_cycles[i])
+            if (partner_restart_cycles[i] < last_ack && partner_restart_cycles[i] > start)
+                start = partner_restart_cycles[i];
+        foreach (engine_ack_cycles[i])
+            if (engine_ack_cycles[i] < last_ack && engine_ack_cycles[i] > start)
+                start = engine_ack_cycles[i];
+        delay = last_ack - start;
+        note($sformatf("%s: last RESTART_ACK %0d core cycles after the RESTART or answer before it", c.name, delay));
+        if (c.answer_at_once && delay >= 256)
+            fail($sformatf("%s: engine answered the repeated RESTART after %0d cycles, not at once", c.name, delay));
+        if (!c.answer_at_once && delay < 256)
+            fail($sformatf("%s: engine answered the RESTART after a link reset in %0d cycles, without a clear",
+                           c.name, delay));
+    endfunction
+
+    // With the R_RDYs held, the engine's RESTART_ACK waits for credit in the
+    // transmit FIFO when sync is lost. It leaves after the link-up, next to
+    // the partner's repeat, which the engine then takes as new. The partner
+    // holds its RESTART after link-up until the engine's exchange has used
+    // the four credits.
+    task automatic partner_answer_held_case();
+        cut_case_t   c;
+        logic [15:0] tag;
+        logic [15:0] partner_tags[2];
+        longint      limit;
+
+        c.name = "partner RESTART, engine's RESTART_ACK held for credit across loss of sync";
+        c.answer_at_once = 1'b0;
+        phase(c.name);
+        u_partner.frame_writes.delete();
+        engine_ack_cycles.delete();
+        partner_restart_cycles.delete();
+
+        // partner restart with the engine's credit used up
+        u_partner.hold_rrdy = 1'b1;
+        u_partner.restart_hold = 6500;
+        partner_core_reset();
+        wait_link_up();
+        wait_cycles(2000);
+        tag = submit(16'h0EF0, 0, 8192);
+        for (int i = 0; i < 2; i++) begin
+            partner_tags[i] = next_partner_tag;
+            partner_send(16'h0EF8 + i, 0, 4096);
+        end
+        limit = core_cycle + 20000;
+        while (partner_restart_cycles.size() == 0 && core_cycle < limit)
+            wait_cycles(8);
+        wait_cycles(1500);
+        if (engine_ack_cycles.size() != 0)
+            fail($sformatf("%s: RESTART_ACK left before the link was lost", c.name));
+
+        // loss of sync with the answer in the FIFO
+        u_partner.hold_rrdy = 1'b0;
+        u_partner.link_down(40);
+        wait_all_done(40000, c.name);
+        check_engine_answer(c);
+        expect_status(tag, ST_OK);
+        expect_written_once(tag);
+        foreach (partner_tags[i])
+            if (u_partner.out_status(partner_tags[i]) != ST_OK)
+                fail($sformatf("%s: partner exchange tag %h ended with status %0d", c.name, partner_tags[i],
+                               u_partner.out_status(partner_tags[i])));
+        wait_cycles(200);
+    endtask
+
+    task automatic restart_cut_cases();
+        // engine RESTART cut
+        add_cut_case("RESTART cut on the link by a link reset", CUT_RESTART, BY_RESET, 2, 1);
+        add_cut_case("RESTART cut on the link by loss of sync", CUT_RESTART, BY_SYNC, 4, 1);
+        add_cut_case("RESTART dropped from the transmit FIFO by a link reset", CUT_UP, BY_RESET, 4, 1);
+
+        // partner RESTART_ACK cut
+        add_cut_case("RESTART_ACK cut on the link by a link reset", CUT_ACK, BY_RESET, 2, 2);
+        add_cut_case("RESTART_ACK cut on the link by loss of sync", CUT_ACK, BY_SYNC, 4, 2);
+
+        // protocol model counterexamples
+        add_cut_case("RESTART cut, second link reset before the link is up", CUT_RESTART, BY_RESET, 2, 1);
+        add_second_cut(CUT_LATER, BY_RESET, 30);
+        add_cut_case("RESTART cut, repeat dropped from the transmit FIFO", CUT_RESTART, BY_RESET, 2, 1);
+        add_second_cut(CUT_UP, BY_RESET, 4);
+        add_cut_case("RESTART_ACK cut, repeat cut on the link", CUT_ACK, BY_RESET, 2, 2);
+        add_second_cut(CUT_RESTART, BY_SYNC, 3);
+        add_cut_case("RESTART_ACK held across the link reset, after the repeat", CUT_TAKEN, BY_RESET, 10, 1, 1, 1500,
+                     6, 1);
+        add_cut_case("RESTART_ACK held past the RESTART timer of the repeat", CUT_TAKEN, BY_RESET, 1400, 1, 1, 6000,
+                     6, 1, 1);
+
+        // partner restart, answered by the engine
+        add_partner_case("partner RESTART, link reset before the engine's answer", CUT_TAKEN, BY_RESET, 50, 1);
+        add_partner_case("partner RESTART, engine's RESTART_ACK cut on the link", CUT_ACK, BY_RESET, 2, 0);
+
+        // A RESTART that the link reset did not reach goes out after the
+        // link-up, and the repeat follows it.
+        add_cut_case("RESTART held in the segmenter across a link reset", CUT_UP, BY_RESET, 0, 1);
+        expect_held_restart();
+        add_cut_case("RESTART held in the transmit FIFO across loss of sync", CUT_UP, BY_SYNC, 0, 1);
+        expect_held_restart();
+
+        // partner RESTART_ACK queued across the link reset
+        add_answer_case("RESTART_ACK held across loss of sync, sent within the link-up pass", 100, 1);
+
+        foreach (cut_cases[i])
+            restart_cut_case(i, cut_cases[i]);
+        partner_answer_held_case();
+
+        note($sformatf("RESTART after a cut: at most %0d core cycles from the link-up at the core, bound %0d",
+                       restart_latency_max, RESTART_BOUND));
+    endtask
+
+    // ========================================================================
+    // Run: restart_late_ack (outside the sign-off runs)
+    // ========================================================================
+    // The partner's RESTART_ACK waits behind the rest of a data frame that
+    // loss of sync cut, and reaches the engine after the link-up pass, so
+    // the repeat has left. The partner must still clear once and write every
+    // frame once.
+    task automatic run_restart_late_ack();
+        watchdog_cycles = 80000;
+        cfg_xchg_timeout = 6;
+        configure();
+        wait_link_up();
+
+        add_answer_case("RESTART_ACK held across loss of sync, sent after the link-up pass", 480, 0);
+        restart_cut_case(0, cut_cases[0]);
         finish_run();
     endtask
 
@@ -3595,6 +4281,7 @@ module mle_tb;
             "cut_last_frame":   run_cut_last_frame();
             "cut_middle_frame": run_cut_middle_frame();
             "short_resets": run_short_resets();
+            "restart_late_ack": run_restart_late_ack();
             "gen_wrap":    run_gen_wrap();
             default: begin
                 $display("BENCH FAIL unknown run %s", test_name);
