diff --git a/tb/mle_partner.sv b/tb/mle_partner.sv
index 801ea20..3200092 100644
--- a/tb/mle_partner.sv
+++ b/tb/mle_partner.sv
@@ -55,6 +55,7 @@ module mle_partner (
     // Protocol corner knobs
     // ------------------------------------------------------------------------
     int restart_ack_delay;      // link cycles
+    int restart_hold;           // link cycles from link-up to the own RESTART, once
     int repeat_restart;
     int lr_after_lrr;
     int fixed_index = -1;       // new exchanges on this index alone
@@ -94,6 +95,7 @@ module mle_partner (
     int restarts_received;
     int restarts_answered;
     int restart_repeats;
+    int restart_clears;
     int restart_acks_dropped;
     int acks_ignored;
     int error_acks_ignored;
@@ -295,6 +297,7 @@ module mle_partner (
     bit          restart_waiting;
     bit          restart_unanswered;
     longint      restart_stamp;
+    longint      restart_release;
 
     // RESTARTs from the partner
     bit          clear_pending;
@@ -499,6 +502,7 @@ module mle_partner (
         restart_needed  = 1'b0;
         restart_waiting = 1'b0;
         restart_unanswered = 1'b0;
+        restart_release = -1;
         drop_index      = -1;
         drop_cycle      = -1;
         recover_cycle   = -1;
@@ -865,6 +869,7 @@ module mle_partner (
             restart_repeats++;
             answer_cycle = cycle + longint'(restart_ack_delay);
         end else begin
+            restart_clears++;
             clear_pending = 1'b1;
         end
     endfunction
@@ -1426,13 +1431,19 @@ module mle_partner (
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
 
@@ -1497,6 +1508,13 @@ module mle_partner (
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
diff --git a/tb/mle_tb.sv b/tb/mle_tb.sv
index 112bef7..111c2fa 100644
--- a/tb/mle_tb.sv
+++ b/tb/mle_tb.sv
@@ -882,6 +882,17 @@ module mle_tb;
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
@@ -957,6 +968,7 @@ module mle_tb;
                 note_round();
             if (dir == 0 && cut_watch && frame_words[0] == 6 + cut_words)
                 watch_cut();
+            restart_watch(dir);
         end
     endfunction
 
@@ -973,6 +985,26 @@ module mle_tb;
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
@@ -1049,10 +1081,14 @@ module mle_tb;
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
@@ -2887,7 +2923,7 @@ module mle_tb;
         int          resends;
         int          timeouts;
 
-        watchdog_cycles = 110000;
+        watchdog_cycles = 300000;
         cfg_xchg_timeout = 6;
         configure();
         wait_link_up();
@@ -3026,9 +3062,457 @@ module mle_tb;
         wait_link_up();
         resubmit_lost();
         wait_all_done(50000, "after the configuration was loaded");
+
+        restart_cut_cases();
+        counter_expect(CNT_UNDERRUNS, "CNT_UNDERRUNS", 0, 0);
         finish_run();
     endtask
 
+    // ========================================================================
+    // Restart cut: cases of the restart run
+    // ========================================================================
+    // Link resets during the engine's restart, with descriptors waiting at
+    // the engine and partner exchanges open. Each case lists up to two cuts,
+    // the partner's answer delay and how the partner must take the repeated
+    // RESTART. A case is one add_cut_case line, and a second cut one
+    // add_second_cut line after it.
+    localparam int RESTART_BOUND = 1024;
+
+    // cut points
+    localparam int CUT_RESTART = 0;
+    localparam int CUT_ACK     = 1;
+    localparam int CUT_UP      = 2;
+    localparam int CUT_TAKEN   = 3;
+    localparam int CUT_LATER   = 4;
+
+    // means of the cut
+    localparam int BY_RESET = 0;
+    localparam int BY_SYNC  = 1;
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
+    } cut_case_t;
+
+    cut_case_t cut_cases[$];
+    longint    cut_cycles[$];
+    int        restart_latency_max = 0;
+
+    // CUT_RESTART and CUT_ACK cut the frame after offset words of it,
+    // CUT_UP comes offset core cycles after the next link-up at the core,
+    // CUT_TAKEN offset link cycles after the partner took a RESTART and
+    // CUT_LATER offset link cycles after the cut before it. The partner must
+    // clear its contexts exactly clears times and take at least repeats
+    // RESTARTs as repeats.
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
+        cut_cases.push_back(c);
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
+                                  input bit partner_side);
+        longint limit;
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
+    // pending, must bring a RESTART within the bound unless a cut comes
+    // first.
+    function automatic void check_restart_bound(input string name, input int ups_before, input longint answered);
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
+                if (sof < 0 && restart_sofs[j] >= up && (next_up < 0 || restart_sofs[j] < next_up))
+                    sof = restart_sofs[j];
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
+            wait_cut_point(c.point[k], c.offset[k], link_up_cycles.size(), taken_before, c.partner_side);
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
+        check_restart_bound(c.name, ups_before, answered);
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
+        add_cut_case("RESTART held in the transmit FIFO across loss of sync", CUT_UP, BY_SYNC, 0, 1);
+
+        foreach (cut_cases[i])
+            restart_cut_case(i, cut_cases[i]);
+        partner_answer_held_case();
+
+        note($sformatf("RESTART after a cut: at most %0d core cycles from the link-up at the core, bound %0d",
+                       restart_latency_max, RESTART_BOUND));
+    endtask
+
     // ========================================================================
     // Link-up resend: cases of the cut_last_frame and cut_middle_frame runs
     // ========================================================================
