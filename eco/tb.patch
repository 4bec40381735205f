diff --git a/tb/mle_partner.sv b/tb/mle_partner.sv
index a270d30..801ea20 100644
--- a/tb/mle_partner.sv
+++ b/tb/mle_partner.sv
@@ -49,6 +49,7 @@ module mle_partner (
     int ignore_error_acks;
     int stray_lr;
     bit hold_rrdy;
+    bit hold_acks;
 
     // ------------------------------------------------------------------------
     // Protocol corner knobs
@@ -106,6 +107,9 @@ module mle_partner (
     // outgoing exchanges ended since the bench last looked
     int     ended_tags [$];
 
+    // frames written to memory, by address
+    int     frame_writes [longint];
+
     int tx_frame_gap_sum;
     int tx_frame_gap_count;
     int rx_frame_gap_sum;
@@ -822,6 +826,8 @@ module mle_partner (
             if (!failed) begin
                 foreach (done_write.words[i])
                     memory[(done_write.addr >> 2) + longint'(i)] = done_write.words[i];
+                frame_writes[done_write.addr] = (frame_writes.exists(done_write.addr) ?
+                                                 frame_writes[done_write.addr] : 0) + 1;
             end
 
             index = done_write.index;
@@ -1234,7 +1240,7 @@ module mle_partner (
         offset  = 32'(request.slot * 65536 + request.offset + 2048 * job.next);
 
         rx_id = 16'hFFFF;
-        while (final_acks.size() != 0 && rx_id == 16'hFFFF) begin
+        while (final_acks.size() != 0 && rx_id == 16'hFFFF && !hold_acks) begin
             rx_id = final_acks.pop_front();
             if (drop_final_ack > 0) begin
                 drop_final_ack--;
@@ -1292,7 +1298,7 @@ module mle_partner (
             tx_last_max = 1'b0;
             return 1'b1;
         end
-        if (ack_frames.size() != 0) begin
+        if (ack_frames.size() != 0 && !hold_acks) begin
             tx_last_max = 1'b0;
             return send_ack_frame(ack_frames.pop_front());
         end
@@ -1317,7 +1323,7 @@ module mle_partner (
             end
             return 1'b1;
         end
-        if (final_acks.size() != 0) begin
+        if (final_acks.size() != 0 && !hold_acks) begin
             ack.ox_id     = final_acks.pop_front();
             ack.pointer   = i_commit[ack.ox_id[7:0]];
             ack.round     = i_round[ack.ox_id[7:0]];
diff --git a/tb/mle_tb.sv b/tb/mle_tb.sv
index 4b4dc39..112bef7 100644
--- a/tb/mle_tb.sv
+++ b/tb/mle_tb.sv
@@ -53,6 +53,8 @@ module mle_tb;
     localparam logic [31:0] W_IDLE     = 32'hBC95_B5B5;
     localparam logic [31:0] W_SOFI3    = 32'hBCB5_5656;
     localparam logic [31:0] W_SOFN3    = 32'hBCB5_3636;
+    localparam logic [31:0] W_LR       = 32'hBC49_BF49;
+    localparam logic [31:0] W_LRR      = 32'hBC35_BF49;
 
     localparam logic [39:0] DUT_REGION_BASE = 40'h36_8000_0000;
     localparam logic [39:0] DUT_CACHE_BASE  = 40'h21_4000_0000;
@@ -858,6 +860,28 @@ module mle_tb;
     int          barred_seq = -1;
     int          barred_round = -1;
 
+    // The engine enters UP on the first partner IDLE after LR or LRR. Its
+    // link_up flop rises two link edges after this monitor samples that
+    // word, and the core takes it through two flops of its own clock. The
+    // core's link-up edge is rebuilt here from the ports.
+    int          up_countdown = 0;
+    bit          up_link = 1'b0;
+    bit          up_sync[2] = '{1'b0, 1'b0};
+    longint      link_up_cycles[$];
+
+    // data frame that the next link reset is to cut
+    bit          cut_watch = 1'b0;
+    int          cut_slot = 0;
+    int          cut_seq = -1;
+    int          cut_round = 0;
+    int          cut_words = 0;
+    bit          cut_seen = 1'b0;
+    logic [15:0] cut_ox_id = '0;
+
+    // first SOF of each round of an OX_ID, and its newest round
+    longint      round_sof[logic [19:0]];
+    int          last_round[logic [15:0]];
+
     initial begin
         for (int dir = 0; dir < 2; dir++) begin
             frame_open[dir] = 1'b0;
@@ -894,6 +918,13 @@ module mle_tb;
     function automatic void link_word(input int dir, input logic [31:0] data, input logic [3:0] k);
         if (dir == 0 && k == 4'b1000 && (data == 32'hBC49_BF49 || data == 32'hBC35_BF49))
             engine_restart_cycles.delete();
+        if (dir == 1 && k == 4'b1000 && (data == W_LR || data == W_LRR)) begin
+            up_countdown = 0;
+            up_link = 1'b0;
+        end
+        if (dir == 1 && k == 4'b1000 && data == W_IDLE && last_set[1][35:32] == 4'b1000 &&
+            (last_set[1][31:0] == W_LR || last_set[1][31:0] == W_LRR))
+            up_countdown = 2;
         if (verbose && !frame_open[dir] && !(k == 4'b1000 && (data == W_SOFI3 || data == W_SOFN3)) &&
             !(k == 4'b1000 && data[31:16] == 16'hBC95 && data[15:0] != 16'hB5B5) && {k, data} != last_set[dir])
             note($sformatf("%s sends %s", dir == 0 ? "engine " : "partner",
@@ -922,9 +953,50 @@ module mle_tb;
             if (frame_words[dir] < 6)
                 frame_header[dir][frame_words[dir]] = data;
             frame_words[dir]++;
+            if (dir == 0 && frame_words[0] == 6 && frame_header[0][0][31:24] == 8'h01)
+                note_round();
+            if (dir == 0 && cut_watch && frame_words[0] == 6 + cut_words)
+                watch_cut();
         end
     endfunction
 
+    // Rounds are taken from the header, so a frame cut later counts too.
+    function automatic void note_round();
+        logic [15:0] ox_id;
+        int          round;
+
+        ox_id = frame_header[0][4][31:16];
+        round = int'(frame_header[0][3][31:24]);
+        if (!round_sof.exists({ox_id, 4'(round)}))
+            round_sof[{ox_id, 4'(round)}] = frame_sof_cycle[0];
+        if (!last_round.exists(ox_id) || round > last_round[ox_id])
+            last_round[ox_id] = round;
+    endfunction
+
+    // A cut_seq of -1 cuts the exchange's last frame.
+    function automatic void watch_cut();
+        if (frame_header[0][0][31:24] != 8'h01 || int'(frame_header[0][5][31:16]) != cut_slot ||
+            int'(frame_header[0][3][31:24]) != cut_round)
+            return;
+        if (cut_seq < 0 ? !frame_header[0][2][19] : int'(frame_header[0][3][15:0]) != cut_seq)
+            return;
+        cut_watch = 1'b0;
+        cut_seen  = 1'b1;
+        cut_ox_id = frame_header[0][4][31:16];
+    endfunction
+
+    always @(posedge clk_core) begin : link_up_watch
+        if (!rst_core_n) begin
+            up_sync[0] = 1'b0;
+            up_sync[1] = 1'b0;
+        end else begin
+            if (up_sync[0] && !up_sync[1])
+                link_up_cycles.push_back(core_cycle);
+            up_sync[1] = up_sync[0];
+            up_sync[0] = up_link;
+        end
+    end
+
     function automatic void frame_done(input int dir, input int payload_words, input logic [7:0] eof);
         logic [7:0]  r_ctl;
         logic [23:0] f_ctl;
@@ -1056,7 +1128,13 @@ module mle_tb;
             sof_count[1] = 0;
             frame_open[0] = 1'b0;
             frame_open[1] = 1'b0;
+            up_countdown = 0;
+            up_link = 1'b0;
         end else begin
+            if (up_countdown > 0) begin
+                up_countdown--;
+                up_link = (up_countdown == 0);
+            end
             link_word(0, link_tx_data, link_tx_k);
             link_word(1, link_rx_data, link_rx_k);
         end
@@ -2951,6 +3029,471 @@ module mle_tb;
         finish_run();
     endtask
 
+    // ========================================================================
+    // Link-up resend: cases of the cut_last_frame and cut_middle_frame runs
+    // ========================================================================
+    localparam int RESEND_BOUND = 1024;
+
+    int resend_latency_min = 0;
+    int resend_latency_max = 0;
+    int resend_latencies = 0;
+
+    task automatic begin_case(input string name);
+        phase(name);
+        round_sof.delete();
+        last_round.delete();
+        u_partner.frame_writes.delete();
+        cut_seen = 1'b0;
+    endtask
+
+    // The next data frame of the slot, round and frame number given is cut
+    // by a link reset once that many payload words are out.
+    task automatic arm_cut(input int slot, input int seq, input int round, input int words);
+        cut_slot  = slot;
+        cut_seq   = seq;
+        cut_round = round;
+        cut_words = words;
+        cut_seen  = 1'b0;
+        cut_watch = 1'b1;
+    endtask
+
+    task automatic wait_cut(input int limit_cycles);
+        longint limit;
+
+        limit = core_cycle + limit_cycles;
+        while (!cut_seen && core_cycle < limit)
+            @(posedge clk_link);
+        if (!cut_seen) begin
+            cut_watch = 1'b0;
+            fail($sformatf("frame %0d of slot %h in round %0d never started", cut_seq, cut_slot, cut_round));
+        end
+    endtask
+
+    task automatic cut_frame(input int slot, input int seq, input int round, input int words);
+        arm_cut(slot, seq, round, words);
+        wait_cut(20000);
+        link_reset(20);
+    endtask
+
+    // The first frame of the resend must start within the bound of the last
+    // link-up edge at the core before it. Each frame of a job ahead of the
+    // resend adds up to 788 cycles.
+    task automatic expect_resend(input logic [15:0] ox_id, input int round, input string what,
+                                 input int frames_ahead = 0);
+        longint limit;
+        longint sof;
+        longint up;
+        int     latency;
+        int     bound;
+
+        limit = core_cycle + 20000;
+        while (!round_sof.exists({ox_id, 4'(round)}) && core_cycle < limit)
+            wait_cycles(8);
+        if (!round_sof.exists({ox_id, 4'(round)})) begin
+            fail($sformatf("%s: no frame of round %0d of OX_ID %h within 20000 core cycles", what, round, ox_id));
+            return;
+        end
+        sof = round_sof[{ox_id, 4'(round)}];
+        up = -1;
+        foreach (link_up_cycles[i])
+            if (link_up_cycles[i] <= sof)
+                up = link_up_cycles[i];
+        if (up < 0) begin
+            fail($sformatf("%s: no link-up before round %0d of OX_ID %h", what, round, ox_id));
+            return;
+        end
+        latency = int'(sof - up);
+        bound = RESEND_BOUND + 788 * frames_ahead;
+        note($sformatf("%s: first frame of round %0d of OX_ID %h left %0d core cycles after the link came up at cycle %0d",
+                       what, round, ox_id, latency, up));
+        if (frames_ahead == 0) begin
+            if (resend_latencies == 0 || latency < resend_latency_min)
+                resend_latency_min = latency;
+            if (latency > resend_latency_max)
+                resend_latency_max = latency;
+            resend_latencies++;
+        end
+        if (latency > bound)
+            fail($sformatf("%s: first frame of round %0d left %0d core cycles after the link came up, bound %0d",
+                           what, round, latency, bound));
+    endtask
+
+    // Duplicates are dropped at the partner, so each frame of an exchange
+    // that ended OK is written there once.
+    function automatic void expect_written_once(input logic [15:0] tag);
+        expectation e;
+        longint     address;
+        int         count;
+
+        e = find_tag(tag);
+        if (e == null) begin
+            fail($sformatf("descriptor tag %h was never accepted", tag));
+            return;
+        end
+        for (int n = 0; n < frame_count(e.length()); n++) begin
+            address = e.region_base + e.rel() + 2048 * n;
+            count = u_partner.frame_writes.exists(address) ? u_partner.frame_writes[address] : 0;
+            if (count != 1)
+                fail($sformatf("frame %0d of %s written %0d times at the partner", n, e.name, count));
+        end
+    endfunction
+
+    function automatic void expect_rounds(input logic [15:0] tag, input int low, input int high);
+        expectation e;
+        int         round;
+
+        e = find_tag(tag);
+        if (e == null || e.seen == 0) begin
+            fail($sformatf("descriptor tag %h has no completion", tag));
+            return;
+        end
+        round = last_round.exists(e.ox_id) ? last_round[e.ox_id] : -1;
+        if (round < low || round > high)
+            fail($sformatf("exchange %h (%s) was sent up to round %0d, expected %0d to %0d",
+                           e.ox_id, e.name, round, low, high));
+    endfunction
+
+    function automatic void expect_status(input logic [15:0] tag, input int status);
+        expectation e;
+
+        e = find_tag(tag);
+        if (e == null || e.seen == 0 || e.last_status != status)
+            fail($sformatf("descriptor tag %h ended with status %0d, expected %0d", tag,
+                           (e == null) ? -1 : e.last_status, status));
+    endfunction
+
+    // STATUS shows the link up with the engine's RESTART still pending.
+    task automatic wait_restart_link_up();
+        logic [31:0] status;
+        longint      limit;
+
+        limit = core_cycle + 20000;
+        status = '0;
+        while (status[2:0] != 3'b111 && core_cycle < limit)
+            reg_read(R_STATUS, status);
+        if (status[2:0] != 3'b111)
+            fail($sformatf("link not up with RESTART pending, STATUS 0x%08h", status));
+    endtask
+
+    // An exchange that ended has given its index back.
+    task automatic expect_none_in_flight(input string when);
+        logic [31:0] status;
+
+        reg_read(R_STATUS, status);
+        if (status[13:8] != 6'd0)
+            fail($sformatf("STATUS shows %0d exchanges in flight %s", status[13:8], when));
+    endtask
+
+    // ========================================================================
+    // Run: cut_last_frame
+    // ========================================================================
+    // A link reset cuts the last frame of an exchange before the segmenter
+    // reports the job sent. The partner sees no gap, so without the link-up
+    // resend only the exchange timeout recovers it: the deadlock that the
+    // protocol model shows once the timeout is left out. XCHG_TIMEOUT is 6
+    // ticks, so such a recovery fails the bound and still ends the run.
+    task automatic run_cut_last_frame();
+        logic [15:0] tag;
+        logic [15:0] tags[6];
+        int          resends_before;
+
+        watchdog_cycles = 160000;
+        cfg_xchg_timeout = 6;
+        cfg_retry_limit = 8;
+        configure();
+        wait_link_up();
+        u_mem.read_latency_min = 180;
+        u_mem.read_latency_max = 180;
+
+        // job still in the segmenter at link-up
+        begin_case("cut last frame, job in the segmenter at link-up");
+        tag = submit(16'h0C00, 0, 4096);
+        cut_frame(16'h0C00, -1, 0, 0);
+        expect_resend(cut_ox_id, 1, "cut last frame");
+        wait_all_done(20000, "cut last frame");
+        expect_written_once(tag);
+        expect_rounds(tag, 1, 1);
+
+        // Loss of sync keeps the link down until the rest of the frame is
+        // dropped and the job reported, so the exchange waits at link-up.
+        begin_case("cut last frame, job reported before link-up");
+        tag = submit(16'h0C01, 0, 4096);
+        arm_cut(16'h0C01, -1, 0, 100);
+        wait_cut(20000);
+        u_partner.link_down(1200);
+        expect_resend(cut_ox_id, 1, "cut last frame, waiting");
+        wait_all_done(20000, "cut last frame, waiting");
+        expect_written_once(tag);
+        expect_rounds(tag, 1, 1);
+
+        // second link reset while the cut frame is dropped
+        begin_case("second link reset during the drop");
+        tag = submit(16'h0C02, 0, 4096);
+        cut_frame(16'h0C02, -1, 0, 0);
+        wait_cycles(250);
+        link_reset(20);
+        expect_resend(cut_ox_id, 1, "second link reset during the drop");
+        wait_all_done(20000, "second link reset during the drop");
+        expect_written_once(tag);
+        expect_rounds(tag, 1, 1);
+
+        // second link reset once the resend is out: one resend more than
+        // needed is allowed
+        begin_case("second link reset after the resend is issued");
+        tag = submit(16'h0C03, 0, 4096);
+        cut_frame(16'h0C03, -1, 0, 0);
+        cut_frame(16'h0C03, 0, 1, 100);
+        wait_all_done(20000, "second link reset after the resend");
+        expect_written_once(tag);
+        expect_rounds(tag, 1, 2);
+
+        // At link-up the segmenter holds the cut exchange and the two behind
+        // it, and the fourth waits in the job register. The three are marked
+        // and count one resend each, while the fourth is not marked and goes
+        // out once. A resend of the two after their final ACK is lost.
+        begin_case("cut last frame with a job in the job register");
+        counter_read(CNT_RESENDS, resends_before);
+        tags[0] = submit(16'h0C08, 0, 4096);
+        for (int i = 1; i < 4; i++)
+            tags[i] = submit(16'h0C08 + i, 0, 2048);
+        cut_frame(16'h0C08, -1, 0, 0);
+        wait_all_done(30000, "job in the job register");
+        expect_rounds(tags[0], 1, 1);
+        for (int i = 0; i < 4; i++)
+            expect_written_once(tags[i]);
+        expect_rounds(tags[3], 0, 0);
+        counter_expect(CNT_RESENDS, "CNT_RESENDS of the four exchanges", resends_before + 3, resends_before + 3);
+
+        // Behind the cut exchange the segmenter holds two more jobs, one
+        // waits in the job register and two are queued. The queued ones are
+        // marked and their jobs clear the mark when issued, so only the
+        // three in the segmenter count a resend. The cut exchange's resend
+        // follows the four frames ahead of it.
+        begin_case("cut last frame with jobs behind it");
+        counter_read(CNT_RESENDS, resends_before);
+        tags[0] = submit(16'h0C10, 0, 16384);
+        for (int i = 1; i < 6; i++)
+            tags[i] = submit(16'h0C10 + i, 0, 2048);
+        cut_frame(16'h0C10, -1, 0, 0);
+        expect_resend(cut_ox_id, 1, "cut last frame with jobs behind it", 4);
+        wait_all_done(30000, "jobs behind the cut");
+        expect_rounds(tags[0], 1, 1);
+        for (int i = 0; i < 6; i++)
+            expect_written_once(tags[i]);
+        for (int i = 1; i < 4; i++)
+            expect_rounds(tags[i], 0, 1);
+        for (int i = 4; i < 6; i++)
+            expect_rounds(tags[i], 0, 0);
+        counter_expect(CNT_RESENDS, "CNT_RESENDS of the six exchanges", resends_before + 3, resends_before + 3);
+
+        // RESTART in progress: the partner's core reset cuts the frame with
+        // its link reset and then clears every incoming context.
+        begin_case("partner core reset cuts the last frame");
+        tag = submit(16'h0C20, 0, 4096);
+        arm_cut(16'h0C20, -1, 0, 0);
+        wait_cut(20000);
+        partner_core_reset();
+        u_partner.frame_writes.delete();
+        wait_all_done(30000, "partner core reset");
+        expect_written_once(tag);
+        expect_rounds(tag, 1, 1);
+
+        // A core reset ends the exchange. Its first link-up marks nothing,
+        // and nor does a link reset that begins before RESTART_ACK.
+        begin_case("core reset cuts the last frame, link reset before RESTART_ACK");
+        tag = submit(16'h0C30, 0, 4096);
+        arm_cut(16'h0C30, -1, 0, 0);
+        wait_cut(20000);
+        u_partner.restart_ack_delay = 1500;
+        core_reset(20, 0);
+        resubmit_lost();
+        tags[0] = submit(16'h0C31, 0, 4096);
+        wait_restart_link_up();
+        wait_cycles(100);
+        link_reset(20);
+        u_partner.restart_ack_delay = 0;
+        wait_all_done(30000, "core reset");
+        expect_rounds(tags[0], 0, 0);
+        expect_written_once(tags[0]);
+
+        // At RETRY_LIMIT 1 round 0 is the last: nothing is marked and the
+        // timeout ends the exchange.
+        begin_case("RETRY_LIMIT 1, cut last frame");
+        reg_write(R_RETRY_LIMIT, 32'd1);
+        tag = submit(16'h0C40, 0, 4096, status_bit(ST_RETRY_LIMIT));
+        cut_frame(16'h0C40, -1, 0, 0);
+        wait_all_done(20000, "RETRY_LIMIT 1");
+        expect_status(tag, ST_RETRY_LIMIT);
+        expect_rounds(tag, 0, 0);
+        expect_none_in_flight("after RETRY_LIMIT 1");
+
+        begin_case("RETRY_LIMIT 1, partner core reset cuts the last frame");
+        tag = submit(16'h0C41, 0, 4096, status_bit(ST_RETRY_LIMIT));
+        arm_cut(16'h0C41, -1, 0, 0);
+        wait_cut(20000);
+        partner_core_reset();
+        wait_all_done(30000, "RETRY_LIMIT 1 and a partner core reset");
+        expect_status(tag, ST_RETRY_LIMIT);
+        expect_rounds(tag, 0, 0);
+        expect_none_in_flight("after RETRY_LIMIT 1 and a partner core reset");
+
+        // The job is taken while the link is down and its frames wait whole.
+        begin_case("RETRY_LIMIT 1, job taken while the link is down");
+        u_partner.link_down(1500);
+        wait_cycles(200);
+        tag = submit(16'h0C42, 0, 4096);
+        wait_all_done(20000, "job taken while the link is down");
+        expect_written_once(tag);
+        expect_rounds(tag, 0, 0);
+
+        begin_case("RETRY_LIMIT 2, cut last frame of round 0");
+        reg_write(R_RETRY_LIMIT, 32'd2);
+        tag = submit(16'h0C50, 0, 4096);
+        cut_frame(16'h0C50, -1, 0, 0);
+        expect_resend(cut_ox_id, 1, "RETRY_LIMIT 2");
+        wait_all_done(20000, "RETRY_LIMIT 2");
+        expect_written_once(tag);
+        expect_rounds(tag, 1, 1);
+
+        // At RETRY_LIMIT 15 the frame is cut in every round. Rounds 1 to 14
+        // follow the link-ups, and round 14 ends at its timeout.
+        begin_case("RETRY_LIMIT 15, last frame cut in every round");
+        reg_write(R_RETRY_LIMIT, 32'd15);
+        tag = submit(16'h0C60, 0, 2048, status_bit(ST_RETRY_LIMIT));
+        arm_cut(16'h0C60, -1, 0, 0);
+        for (int round = 0; round < 15; round++) begin
+            wait_cut(20000);
+            link_reset(20);
+            if (round < 14) begin
+                arm_cut(16'h0C60, -1, round + 1, 0);
+                expect_resend(cut_ox_id, round + 1, "RETRY_LIMIT 15");
+            end
+        end
+        wait_all_done(20000, "RETRY_LIMIT 15");
+        expect_status(tag, ST_RETRY_LIMIT);
+        expect_rounds(tag, 14, 14);
+        expect_none_in_flight("after RETRY_LIMIT 15");
+        reg_write(R_RETRY_LIMIT, 32'(cfg_retry_limit));
+
+        note($sformatf("link-up resend latency %0d to %0d core cycles over %0d resends, bound %0d",
+                       resend_latency_min, resend_latency_max, resend_latencies, RESEND_BOUND));
+        $display("FIGURE linkup_resend_cycles %0d", resend_latency_max);
+        counter_expect(CNT_UNDERRUNS, "CNT_UNDERRUNS", 0, 0);
+        finish_run();
+    endtask
+
+    // ========================================================================
+    // Run: cut_middle_frame
+    // ========================================================================
+    // A cut middle frame leaves the partner a gap, which its early ACK
+    // reports, and the link-up pass marks the exchange too. Both together
+    // give one resend.
+    task automatic run_cut_middle_frame();
+        logic [15:0] tag;
+        logic [15:0] tags[3];
+
+        watchdog_cycles = 160000;
+        cfg_xchg_timeout = 6;
+        cfg_retry_limit = 8;
+        configure();
+        wait_link_up();
+
+        begin_case("cut middle frame");
+        tag = submit(16'h0D00, 0, 8192);
+        cut_frame(16'h0D00, 1, 0, 50);
+        wait_all_done(20000, "cut middle frame");
+        expect_written_once(tag);
+        expect_rounds(tag, 1, 1);
+
+        begin_case("cut middle frame with a job in the job register");
+        tags[0] = submit(16'h0D01, 0, 8192);
+        tags[1] = submit(16'h0D02, 0, 4096);
+        cut_frame(16'h0D01, 2, 0, 200);
+        wait_all_done(20000, "job in the job register");
+        expect_rounds(tags[0], 1, 1);
+        expect_rounds(tags[1], 0, 0);
+        expect_written_once(tags[0]);
+        expect_written_once(tags[1]);
+
+        // BB_SC recovery: an engine frame and a partner frame lost on the
+        // wire and one R_RDY lost, around the cut
+        begin_case("cut middle frame with BB_SC recovery");
+        partner_send(16'h0D80, 0, 16384);
+        tags[0] = submit(16'h0D10, 0, 16384);
+        tags[1] = submit(16'h0D11, 0, 8192);
+        u_partner.drop_rrdy = 1;
+        u_partner.drop_tx_frame = 1;
+        u_partner.ignore_rx_frames = 1;
+        cut_frame(16'h0D10, 5, 0, 300);
+        wait_all_done(40000, "BB_SC recovery");
+        counter_expect(CNT_LOST_FRAMES, "CNT_LOST_FRAMES", 0, 2);
+        expect_written_once(tags[0]);
+        expect_written_once(tags[1]);
+        expect_rounds(tags[0], 1, 2);
+
+        // The partner's early ACK waits in its queue across the link reset.
+        begin_case("early ACK across the link reset");
+        u_partner.hold_acks = 1'b1;
+        u_partner.ignore_rx_frames = 0;
+        tag = submit(16'h0D20, 0, 10240);
+        arm_cut(16'h0D20, 0, 0, 0);
+        wait_cut(20000);
+        u_partner.ignore_rx_frames = 1;
+        cut_frame(16'h0D20, 3, 0, 100);
+        wait_link_up();
+        u_partner.hold_acks = 1'b0;
+        wait_all_done(20000, "early ACK across the link reset");
+        expect_written_once(tag);
+        expect_rounds(tag, 1, 1);
+
+        // The final ACK of a waiting exchange crosses the link reset that
+        // cuts another one. The waiting one's resend is lost, or its frames
+        // meet a completed generation.
+        begin_case("final ACK across the link reset");
+        u_partner.hold_acks = 1'b1;
+        tags[0] = submit(16'h0D30, 0, 2048);
+        tags[1] = submit(16'h0D31, 0, 8192);
+        cut_frame(16'h0D31, 2, 0, 100);
+        wait_link_up();
+        u_partner.hold_acks = 1'b0;
+        wait_all_done(20000, "final ACK across the link reset");
+        expect_written_once(tags[0]);
+        expect_written_once(tags[1]);
+        expect_rounds(tags[0], 0, 1);
+        expect_rounds(tags[1], 1, 1);
+
+        // At RETRY_LIMIT 1 the early ACK during sending sets no gap, and the
+        // timeout ends the exchange.
+        begin_case("RETRY_LIMIT 1, cut middle frame");
+        reg_write(R_RETRY_LIMIT, 32'd1);
+        tag = submit(16'h0D40, 0, 8192, status_bit(ST_RETRY_LIMIT));
+        cut_frame(16'h0D40, 1, 0, 50);
+        wait_all_done(20000, "RETRY_LIMIT 1");
+        expect_status(tag, ST_RETRY_LIMIT);
+        expect_rounds(tag, 0, 0);
+        expect_none_in_flight("after RETRY_LIMIT 1");
+
+        begin_case("RETRY_LIMIT 2, cut middle frame");
+        reg_write(R_RETRY_LIMIT, 32'd2);
+        tag = submit(16'h0D50, 0, 8192);
+        cut_frame(16'h0D50, 1, 0, 50);
+        wait_all_done(20000, "RETRY_LIMIT 2");
+        expect_written_once(tag);
+        expect_rounds(tag, 1, 1);
+
+        begin_case("RETRY_LIMIT 15, cut middle frame");
+        reg_write(R_RETRY_LIMIT, 32'd15);
+        tag = submit(16'h0D60, 0, 8192);
+        cut_frame(16'h0D60, 2, 0, 50);
+        wait_all_done(20000, "RETRY_LIMIT 15");
+        expect_written_once(tag);
+        expect_rounds(tag, 1, 1);
+        reg_write(R_RETRY_LIMIT, 32'(cfg_retry_limit));
+
+        counter_expect(CNT_UNDERRUNS, "CNT_UNDERRUNS", 0, 0);
+        finish_run();
+    endtask
+
     // ========================================================================
     // Run: gen_wrap (outside the sign-off runs)
     // ========================================================================
@@ -3049,6 +3592,8 @@ module mle_tb;
             "registers":   run_registers();
             "commit_race": run_commit_race();
             "restart":     run_restart();
+            "cut_last_frame":   run_cut_last_frame();
+            "cut_middle_frame": run_cut_middle_frame();
             "short_resets": run_short_resets();
             "gen_wrap":    run_gen_wrap();
             default: begin
