// ============================================================================
// mle_tb_order.svh : runs on write order, fairness, retry and register reset
// ============================================================================

    // ========================================================================
    // Run: late_writes
    // ========================================================================
    // Exchange X fails at the partner with RETRY_LIMIT 1 while its frames 1
    // to 3 are written at the engine. The memory holds back their write
    // responses, and applies each write only at its response, which AXI4
    // allows between IDs. Exchange Y then covers the same range from another
    // source. X's writes are released once Y has completed, or after
    // LATE_HOLD cycles if the engine holds Y back until they have answered.
    localparam int     LATE_SLOT   = 16'h0600;
    localparam int     LATE_LENGTH = 8192;
    localparam int     LATE_HOLD   = 6000;
    localparam longint LATE_SOURCE = 64'h00_5000_0000;

    task automatic run_late_writes();
        logic [15:0] first_tag;
        logic [15:0] second_tag;
        longint      first_source;
        longint      limit;
        longint      first_word;
        int          first_bursts;
        int          words;
        int          stale;
        int          wrong;
        logic [63:0] got;

        watchdog_cycles = 60000;
        configure();
        wait_link_up();

        phase("exchange X fails with frame 0 lost and its writes unanswered");
        u_mem.b_out_of_order = 1;
        u_mem.apply_at_response = 1'b1;
        u_mem.hold_responses = 1'b1;
        u_partner.retry_limit = 1;
        u_partner.corrupt_crc = 1;
        first_tag = next_partner_tag;
        first_source = u_partner.cache_base;
        partner_send(LATE_SLOT, 0, LATE_LENGTH, '1, status_bit(ST_RETRY_LIMIT));
        partner_jobs[partner_jobs.size() - 1].e.min_count = 0;

        limit = core_cycle + 20000;
        while (!u_partner.out_done(first_tag) && core_cycle < limit)
            wait_cycles(16);
        if (u_partner.out_status(first_tag) != ST_RETRY_LIMIT)
            fail($sformatf("exchange X ended at the partner with status %0d, expected RETRY_LIMIT",
                           u_partner.out_status(first_tag)));

        // frames 1 to 3 in 128-byte bursts
        first_bursts = 3 * 2048 / 128;
        limit = core_cycle + 5000;
        while (u_mem.held_count() < first_bursts && core_cycle < limit)
            wait_cycles(16);
        note($sformatf("%0d write responses of exchange X held", u_mem.held_count()));
        if (u_mem.held_count() < first_bursts)
            fail($sformatf("only %0d of the %0d writes of frames 1 to 3 of exchange X reached the memory",
                           u_mem.held_count(), first_bursts));
        u_mem.hold_responses = 1'b0;

        // A mended engine may drop Y's frames until X's writes answer, so Y
        // gets retries and a short timeout at the partner.
        phase("exchange Y on the same range while X's writes are unanswered");
        u_partner.retry_limit = 8;
        u_partner.timeout_cycles = 2000;
        u_partner.cache_base = LATE_SOURCE;
        model.partner_cache_base = LATE_SOURCE;
        second_tag = next_partner_tag;
        partner_send(LATE_SLOT, 0, LATE_LENGTH);
        limit = core_cycle + LATE_HOLD;
        while (!u_partner.out_done(second_tag) && core_cycle < limit)
            wait_cycles(16);
        note($sformatf("exchange Y %s, %0d write responses of X released",
                       u_partner.out_done(second_tag) ? "completed" : "still open", u_mem.held_count()));
        u_mem.release_held();
        wait_partner_done(20000, "exchange Y");
        wait_all_done(20000, "exchange Y");
        wait_cycles(500);

        // Y's range word by word
        words = LATE_LENGTH / 8;
        first_word = (cfg_region_base + relative_offset(LATE_SLOT, 0)) >> 3;
        stale = 0;
        wrong = 0;
        for (int w = 0; w < words; w++) begin
            got = u_mem.read_beat((first_word + w) << 3);
            if (got === pattern_beat(first_source + relative_offset(LATE_SLOT, 0) + 8 * w, 2))
                stale++;
            else if (got !== pattern_beat(LATE_SOURCE + relative_offset(LATE_SLOT, 0) + 8 * w, 2))
                wrong++;
        end
        if (stale > 0)
            fail($sformatf("%0d of the %0d words of exchange Y hold data of the failed exchange X, written after Y",
                           stale, words));
        if (wrong > 0)
            fail($sformatf("%0d of the %0d words of exchange Y hold neither Y's nor X's data", wrong, words));
        finish_run();
    endtask

    // ========================================================================
    // Run: fair_start
    // ========================================================================
    // The queue is kept full of 2 KB descriptors on distinct slots, with
    // memory and partner answering at once. Every exchange must issue its
    // first read within FAIR_BOUND cycles of its acceptance: one 790-cycle
    // frame for each of the 32 table entries and 4 queue entries ahead of
    // it, and 4 more for frames in the link and at the partner.
    localparam int FAIR_STREAM = 40000;
    localparam int FAIR_BOUND  = 40 * 790;
    localparam int FAIR_SLOT   = 16'h1000;

    bit     fair_watch = 1'b0;
    longint fair_accept[int];
    longint fair_start[int];
    int     fair_order[int];
    int     fair_completed[int];
    int     fair_accepted = 0;
    int     fair_late = 0;

    always @(posedge clk_core) begin : fair_monitor
        desc_t  d;
        int     slot;

        if (fair_watch && rst_core_n) begin
            if (desc_valid && desc_ready === 1'b1) begin
                d = desc_unpack(desc_data);
                slot = int'(d.slot);
                fair_accept[slot] = core_cycle;
                fair_order[slot] = fair_accepted;
                fair_accepted++;
            end
            if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
                slot = int'((longint'(axi_araddr) - cfg_cache_base) >> 16);
                if (fair_accept.exists(slot) && !fair_start.exists(slot))
                    fair_start[slot] = core_cycle;
            end
            if (cpl_valid === 1'b1 && cpl_ready && !cpl_data[63])
                fair_completed[int'(cpl_data[31:16])] = fair_accepted;
        end
    end

    function automatic void fair_check();
        int younger;

        foreach (fair_accept[slot])
            if (!fair_start.exists(slot) && core_cycle - fair_accept[slot] > FAIR_BOUND) begin
                fair_start[slot] = -1;
                younger = 0;
                foreach (fair_completed[other])
                    if (fair_order.exists(other) && fair_order[other] > fair_order[slot])
                        younger++;
                fair_late++;
                if (fair_late <= 8)
                    fail($sformatf("exchange of slot %04h, descriptor %0d, issued no read %0d cycles after its acceptance while %0d younger exchanges completed",
                                   slot, fair_order[slot], core_cycle - fair_accept[slot], younger));
            end
    endfunction

    task automatic run_fair_start();
        longint start;
        longint worst;
        int     submitted;

        watchdog_cycles = 90000;
        desc_gap_max = 0;
        cpl_ready_percent = 100;
        u_mem.read_latency_min = 1;
        u_mem.read_latency_max = 1;
        u_mem.write_latency_min = 1;
        u_mem.write_latency_max = 1;
        u_partner.write_latency = 1;
        configure();
        wait_link_up();

        phase($sformatf("descriptor queue kept full for %0d cycles", FAIR_STREAM));
        fair_watch = 1'b1;
        submitted = 0;
        start = core_cycle;
        while (core_cycle - start < FAIR_STREAM) begin
            while (desc_fifo.size() < 4) begin
                void'(submit(FAIR_SLOT + submitted, 0, 2048));
                submitted++;
            end
            fair_check();
            wait_cycles(16);
        end

        phase("queue drained");
        wait_all_done(40000, "descriptor stream");
        worst = 0;
        foreach (fair_start[slot])
            if (fair_start[slot] >= 0 && fair_start[slot] - fair_accept[slot] > worst)
                worst = fair_start[slot] - fair_accept[slot];
        note($sformatf("%0d descriptors accepted, %0d late, longest wait for a first read %0d cycles (bound %0d)",
                       fair_accepted, fair_late, worst, FAIR_BOUND));
        if (fair_late > 0)
            fail($sformatf("%0d of %0d exchanges started later than %0d cycles after their acceptance",
                           fair_late, fair_accepted, FAIR_BOUND));
        finish_run();
    endtask

    // ========================================================================
    // Run: retry_lowered
    // ========================================================================
    // The partner loses frame 1 in every round, so each round's early ACK
    // finds later frames still being sent. RETRY_LIMIT drops from 8 to 3
    // after frame 8 of round 2, and the resend due at the end of that round
    // must end the exchange with RETRY_LIMIT by its timeout.
    localparam int LOWER_SLOT   = 16'h0700;
    localparam int LOWER_FRAMES = 16;

    task automatic run_retry_lowered();
        longint      limit;
        longint      last_frame;
        longint      bound;
        logic [31:0] status;

        watchdog_cycles = 70000;
        cfg_xchg_timeout = 1;
        cfg_retry_limit = 8;
        configure();
        wait_link_up();

        phase("frame 1 lost in every round, RETRY_LIMIT lowered in round 2");
        u_partner.lose_rx_seq = 1;
        void'(submit(LOWER_SLOT, 0, LOWER_FRAMES * 2048, status_bit(ST_RETRY_LIMIT)));
        limit = core_cycle + 50000;
        while (!(last_tx_round == 2 && last_tx_seq >= 8) && core_cycle < limit)
            wait_cycles(8);
        if (!(last_tx_round == 2 && last_tx_seq >= 8)) begin
            fail($sformatf("round 2 not reached, last frame sent %0d of round %0d", last_tx_seq, last_tx_round));
            finish_run();
        end
        reg_write(R_RETRY_LIMIT, 32'd3);
        note($sformatf("RETRY_LIMIT written 3 after frame %0d of round 2", last_tx_seq));

        limit = core_cycle + 20000;
        while (!(last_tx_round == 2 && last_tx_seq == LOWER_FRAMES - 1) && out_completions == 0 &&
               core_cycle < limit)
            wait_cycles(8);
        last_frame = core_cycle;

        // one XCHG_TIMEOUT and one tick of timer granularity, with slack
        bound = longint'(cfg_xchg_timeout + 1) * 1024 + 256;
        limit = last_frame + bound;
        while (out_completions == 0 && core_cycle < limit)
            wait_cycles(8);
        if (out_completions == 0) begin
            wait_cycles(5000);
            reg_read(R_STATUS, status);
            fail($sformatf("exchange still open %0d cycles after the last frame of round 2 with RETRY_LIMIT 3 (bound %0d), STATUS shows %0d in flight",
                           core_cycle - last_frame, bound, status[13:8]));
        end else
            note($sformatf("completion %0d cycles after the last frame of round 2", core_cycle - last_frame));
        u_partner.lose_rx_seq = -1;
        finish_run();
    endtask

    // ========================================================================
    // Run: reg_reset_counts
    // ========================================================================
    // Link counters and the underrun interrupt belong to other domains, so a
    // register reset alone must change neither. Each read is offered in the
    // first clk_reg cycle after rst_reg_n rises.
    task automatic reg_reset_read(input int hold, input logic [11:0] addr, output int value);
        @(posedge clk_reg);
        #(DRIVE);
        rst_reg_n = 1'b0;
        repeat (hold) @(posedge clk_reg);
        lite_request(0, 12'h0, 32'h0, 4'h0, 1, addr, 1);
        value = int'(lite_read_data[15:0]);
    endtask

    task automatic run_reg_reset_counts();
        logic [11:0] counters[3];
        string       names[3];
        int          counts_before[3];
        int          value;
        int          hold;
        int          underruns;
        int          underruns_after;
        logic [31:0] irq;
        longint      limit;

        watchdog_cycles = 80000;
        cfg_xchg_timeout = 4;
        cfg_retry_limit = 15;
        configure();
        wait_link_up();
        counters = '{CNT_TX_FRAMES, CNT_RX_FRAMES, CNT_LINK_RESETS};
        names = '{"CNT_TX_FRAMES", "CNT_RX_FRAMES", "CNT_LINK_RESETS"};

        phase("link counts read first after a register reset");
        traffic_burst(16'h0800, 4, 4096);
        wait_all_done(30000, "traffic before the register resets");
        expect_frame_counters("before the register resets");
        foreach (counters[i])
            counter_read(counters[i], counts_before[i]);
        for (int step = 0; step < 3; step++) begin
            hold = (step == 0) ? 0 : (step == 1) ? 4 : 10;
            foreach (counters[i]) begin
                reg_reset_read(hold, counters[i], value);
                if (value != counts_before[i])
                    fail($sformatf("%s reads %0d in the first access after a register reset of %0d core cycles, %0d before it",
                                   names[i], value, 2 * hold + 2, counts_before[i]));
            end
        end
        configure(0);

        phase("underrun interrupt after a register reset alone");
        u_mem.read_latency_min = 300;
        u_mem.read_latency_max = 500;
        void'(submit(16'h0810, 0, 8192));
        void'(submit(16'h0811, 0, 8192));
        limit = core_cycle + 20000;
        underruns = 0;
        while (underruns == 0 && core_cycle < limit) begin
            wait_cycles(200);
            counter_read(CNT_UNDERRUNS, underruns);
        end
        u_mem.read_latency_min = 10;
        u_mem.read_latency_max = 40;
        wait_all_done(30000, "traffic with underruns");
        wait_cycles(500);
        counter_read(CNT_UNDERRUNS, underruns);
        if (underruns == 0)
            fail("no underrun at 300 to 500 cycles of read latency");
        reg_write(R_IRQ_STATUS, 32'hF);
        reg_expect(R_IRQ_STATUS, 32'h0, 32'h8, "after clearing, at rest");

        @(posedge clk_core);
        #(DRIVE);
        rst_reg_n = 1'b0;
        wait_cycles(5);
        #(DRIVE);
        rst_reg_n = 1'b1;
        wait_cycles(8);
        configure(0);
        wait_cycles(100);
        reg_read(R_IRQ_STATUS, irq);
        counter_read(CNT_UNDERRUNS, underruns_after);
        if (irq[3])
            fail($sformatf("IRQ_STATUS reads 0x%02h after a register reset alone, underrun bit set with no underrun since (CNT_UNDERRUNS %0d before, %0d after)",
                           irq, underruns, underruns_after));
        if (underruns_after != underruns)
            fail($sformatf("CNT_UNDERRUNS reads %0d after a register reset alone, %0d before it", underruns_after,
                           underruns));
        finish_run();
    endtask
