// ============================================================================
// mle_tb_rx_flow.svh : receive flow under queue and credit back-pressure
// ============================================================================

    // ========================================================================
    // Receive flow watch
    // ========================================================================
    localparam logic [31:0] W_R_RDY = 32'hBC95_4A4A;

    bit          flow_watch = 1'b0;
    int          flow_lr_limit = 8000;
    int          flow_lr_run = 0;
    int          flow_epoch = -1;
    int          flow_rrdy_words = 0;
    int          flow_partner_sofs = 0;
    int          flow_writes[longint];

    // R_RDYs of the engine and frames of the partner since the partner last
    // entered UP, and the length of an unanswered LR from the partner
    always @(posedge clk_link) begin : flow_link_monitor
        if (u_partner.link_resets != flow_epoch) begin
            flow_epoch = u_partner.link_resets;
            flow_rrdy_words = 0;
            flow_partner_sofs = 0;
        end
        if (link_tx_k === 4'b1000 && link_tx_data === W_R_RDY)
            flow_rrdy_words++;
        if (link_rx_k === 4'b1000 && (link_rx_data === W_SOFI3 || link_rx_data === W_SOFN3))
            flow_partner_sofs++;
        flow_lr_run = (link_rx_k === 4'b1000 && link_rx_data === W_LR) ? flow_lr_run + 1 : 0;
        if (flow_watch && flow_lr_run == flow_lr_limit) begin
            fail($sformatf("partner's LR not answered within %0d link cycles (%0d partner frames drew %0d R_RDYs since the last link-up)",
                           flow_lr_limit, flow_partner_sofs, flow_rrdy_words));
            $display("BENCH FAIL run %s: link reset deadlock, %0d bench errors", test_name, errors);
            $finish;
        end
    end

    // write beats of the engine, by 8-byte word
    always @(posedge clk_core) begin : flow_write_monitor
        longint word;

        if (flow_watch && rst_core_n && axi_awvalid === 1'b1 && axi_awready === 1'b1)
            for (int w = 0; w <= int'(axi_awlen); w++) begin
                word = (longint'(axi_awaddr) >> 3) + w;
                flow_writes[word] = flow_writes.exists(word) ? flow_writes[word] + 1 : 1;
            end
    end

    // ------------------------------------------------------------------------
    // End checks
    // ------------------------------------------------------------------------
    // Every partner frame must be written exactly once and every buffer
    // must return its credit, so the link has to be quiet first.
    task automatic flow_check_end();
        longint limit;
        int     quiet;
        int     unwritten;
        int     rewritten;
        longint first_word;

        limit = core_cycle + 20000;
        quiet = 0;
        while (quiet < 200 && core_cycle < limit) begin
            @(posedge clk_core);
            quiet = (frame_open[0] || frame_open[1]) ? 0 : quiet + 1;
        end
        if (quiet < 200)
            fail("link not quiet for the receive flow checks");

        note($sformatf("since the last link-up: %0d partner frames, %0d R_RDYs, partner credit %0d",
                       flow_partner_sofs, flow_rrdy_words, u_partner.credit));
        if (flow_rrdy_words != flow_partner_sofs || u_partner.credit != 4)
            fail($sformatf("buffers not released: %0d partner frames drew %0d R_RDYs since the last link-up, partner holds %0d of 4 credits",
                           flow_partner_sofs, flow_rrdy_words, u_partner.credit));

        unwritten = 0;
        rewritten = 0;
        foreach (partner_jobs[i]) begin
            first_word = (partner_jobs[i].e.region_base + partner_jobs[i].e.rel()) >> 3;
            for (int w = 0; w < partner_jobs[i].e.length() / 8; w++)
                if (!flow_writes.exists(first_word + w))
                    unwritten++;
                else if (flow_writes[first_word + w] > 1)
                    rewritten++;
        end
        if (unwritten != 0 || rewritten != 0)
            fail($sformatf("partner exchanges: %0d words never written and %0d written more than once",
                           unwritten, rewritten));
        flow_watch = 1'b0;
    endtask

    task automatic flow_wait_sent(input int frames, input int limit_cycles, input string what);
        longint limit;

        limit = core_cycle + limit_cycles;
        while ((sof_count[0] < frames || frame_open[0]) && core_cycle < limit)
            wait_cycles(16);
        if (sof_count[0] < frames)
            fail($sformatf("%s: engine sent %0d frames, expected %0d", what, sof_count[0], frames));
    endtask

    // ========================================================================
    // Run: both directions at once, small exchanges
    // ========================================================================
    task automatic run_rx_flow_burst();
        watchdog_cycles = 60000;
        configure();
        wait_link_up();
        flow_watch = 1'b1;

        phase("60 exchanges of 8 bytes each way at once");
        for (int i = 0; i < 60; i++) begin
            void'(submit(16'h0500 + i, 0, 8));
            partner_send(16'h0600 + i, 0, 8);
        end
        wait_all_done(40000, "small exchanges both ways");
        flow_check_end();
        counter_expect(CNT_CRC_ERRORS, "CNT_CRC_ERRORS", 0, 0);
        counter_expect(CNT_IN_DONE, "CNT_IN_DONE", 60, 60);
        finish_run();
    endtask

    // ========================================================================
    // Run: partner holds its R_RDYs
    // ========================================================================
    // The engine spends its 4 credits and then holds the final ACKs of 60
    // partner exchanges for 120 us. The partner's credit timeout is cut to
    // 4,096 link cycles, so a link reset falls inside the hold whenever the
    // engine keeps its buffers. Final ACKs that find the ACK queues full are
    // dropped and answered again at the partner's resend (specification,
    // section 6.2), so the wait covers one partner timeout.
    task automatic run_rx_flow_hold();
        watchdog_cycles = 160000;
        configure();
        wait_link_up();
        flow_watch = 1'b1;
        u_partner.credit_timeout_cycles = 4096;

        phase("60 partner exchanges of 64 bytes, partner R_RDYs held");
        u_partner.hold_rrdy = 1'b1;
        for (int i = 0; i < 60; i++)
            partner_send(16'h0700 + i, 8 * i, 64);
        wait_cycles(9600);
        u_partner.hold_rrdy = 1'b0;
        note($sformatf("partner R_RDYs released, %0d link resets so far", u_partner.link_resets));

        wait_all_done(130000, "partner exchanges after the hold");
        flow_check_end();
        counter_expect(CNT_IN_DONE, "CNT_IN_DONE", 60, 60);
        finish_run();
    endtask

    // ========================================================================
    // Run: completion channel held
    // ========================================================================
    task automatic run_rx_flow_cpl();
        watchdog_cycles = 80000;
        configure();
        wait_link_up();
        flow_watch = 1'b1;

        phase("cpl_ready low, 20 engine and 16 partner exchanges");
        cpl_ready_percent = 0;
        for (int i = 0; i < 20; i++)
            void'(submit(16'h0800 + i, 0, 64));
        for (int i = 0; i < 16; i++)
            partner_send(16'h0900 + i, 0, 4096);
        wait_cycles(16000);
        cpl_ready_percent = 85;
        note("cpl_ready released");

        wait_all_done(50000, "exchanges after the completion hold");
        flow_check_end();
        finish_run();
    endtask

    // ========================================================================
    // Run: engine without credit, BB_SC off
    // ========================================================================
    // With BB_SC_N 0 the four lost R_RDYs come back only through the
    // engine's credit timeout, 16,384 link cycles at the reset value.
    task automatic run_rx_flow_credit();
        watchdog_cycles = 110000;
        cfg_bb_sc_n = 0;
        u_partner.bb_sc_n = 0;
        configure();
        wait_link_up();
        flow_watch = 1'b1;

        phase("four engine frames lose their R_RDYs");
        u_partner.drop_rrdy = 4;
        for (int i = 0; i < 4; i++)
            void'(submit(16'h0A00 + i, 0, 64));
        flow_wait_sent(4, 4000, "frames before the lost R_RDYs");

        phase("16 partner exchanges of 4 KB with the engine out of credit");
        for (int i = 0; i < 16; i++)
            partner_send(16'h0B00 + i, 0, 4096);
        wait_all_done(90000, "exchanges after the credit timeout");
        counter_expect(CNT_CREDIT_TMO, "CNT_CREDIT_TMO", 1, 2);
        flow_check_end();
        finish_run();
    endtask

    // ========================================================================
    // Run: partner LR during the engine's own credit timeout
    // ========================================================================
    // The engine spends its credit on data frames and its next frame waits
    // in the full transmit FIFO. Single-frame partner exchanges then owe
    // final ACKs that cannot leave, and 12 of them fill the final ACK queues
    // of the engine, 8 deep in the segmenter and 2 in front of the commit.
    // The engine's credit timeout runs out after them. The partner's LR that
    // follows must be answered once the last frame has been written.
    task automatic run_rx_flow_lr();
        longint limit;
        int     value;
        int     first;

        watchdog_cycles = 60000;
        cfg_credit_timeout = 64;
        configure();
        wait_link_up();
        flow_watch = 1'b1;

        // The RESTART frame after power-on took one credit, returned by now
        phase("engine credit spent on data frames");
        u_partner.hold_rrdy = 1'b1;
        first = sof_count[0];
        for (int i = 0; i < 6; i++)
            void'(submit(16'h0C00 + i, 0, 2048));
        limit = core_cycle + 12000;
        while (sof_count[0] < first + 4 && core_cycle < limit)
            wait_cycles(8);
        if (sof_count[0] < first + 4)
            fail($sformatf("engine sent %0d data frames on its credit, expected 4", sof_count[0] - first));

        // Spaced so that each final ACK is queued before the next frame ends
        phase("12 partner frames while the engine has no credit");
        for (int i = 0; i < 12; i++) begin
            partner_send(16'h0D00 + i, 0, 8);
            wait_cycles(120);
        end
        limit = core_cycle + 8000;
        value = 0;
        while (value == 0 && core_cycle < limit) begin
            wait_cycles(100);
            counter_read(CNT_CREDIT_TMO, value);
        end
        if (value == 0)
            fail("no engine credit timeout with its R_RDYs held");
        wait_cycles(400);
        note($sformatf("engine credit timeout seen, %0d partner frames in, %0d engine frames out, %0d link resets",
                       sof_count[1], sof_count[0], u_partner.link_resets));

        phase("partner LR");
        u_partner.force_lr = 1;
        u_partner.hold_rrdy = 1'b0;
        u_partner.timeout_cycles = 4000;
        wait_all_done(40000, "exchanges after the partner's link reset");
        flow_check_end();
        finish_run();
    endtask
