// ============================================================================
// mle_tb_cdc.svh : clock-crossing probes and their runs
// ============================================================================

    // ========================================================================
    // Probe points
    // ========================================================================
    // These are the only names inside the design that the bench uses, and
    // they hold in RTL simulation alone. When the crossings are rebuilt, each
    // is pointed at whatever now denotes the same thing:
    //   probe_rrdy_gray      R_RDY release count as it leaves clk_core in Gray code
    //   probe_rxf_*_gray     receive FIFO write (clk_link) and read (clk_core) pointers, Gray
    //   probe_txf_*_gray     transmit FIFO write (clk_core) and read (clk_link) pointers, Gray
    //   probe_link_gray      link event counters, Gray on clk_link, read on clk_reg
    //   probe_rxf_*          what the clk_core intake reads from the receive FIFO
    //   probe_txf_*          what the clk_link transmitter reads from the transmit FIFO
    //   probe_wr_release     buffer release of the AXI4 write unit, one cycle
    //   probe_copy_*         configuration copy on clk_core that the engine runs on
    //   MLE_CFG_VALID_FLOP   flop of CTRL.CFG_VALID that enables loading the copy
    wire [2:0]  probe_rrdy_gray    = dut.rrdy_count;
    wire [3:0]  probe_rxf_wr_gray  = dut.u_rxfifo.wr_gray;
    wire [3:0]  probe_rxf_rd_gray  = dut.u_rxfifo.rd_gray;
    wire [3:0]  probe_txf_wr_gray  = dut.u_txfifo.wr_gray;
    wire [3:0]  probe_txf_rd_gray  = dut.u_txfifo.rd_gray;
    wire [15:0] probe_link_gray [8];

    wire        probe_rxf_valid    = dut.rxf_valid;
    wire        probe_rxf_ready    = dut.rxf_ready;
    wire [35:0] probe_rxf_data     = dut.rxf_data;
    wire        probe_txf_live     = dut.ltx_fifo_live;
    wire        probe_txf_valid    = dut.ltx_fifo_valid;
    wire [35:0] probe_txf_data     = dut.ltx_fifo_data;
    wire        probe_wr_release   = dut.wr_release_valid;

    wire        probe_copy_loaded  = dut.cfg_loaded;
    wire [39:12] probe_copy_region = dut.region_base;
    wire [39:12] probe_copy_cache  = dut.cache_base;
    wire [23:0] probe_copy_local   = dut.local_id;
    wire [23:0] probe_copy_partner = dut.partner_id;
    wire        probe_copy_enable  = dut.link_enable;

`define MLE_CFG_VALID_FLOP dut.u_regs.cfg_valid

    for (genvar counter = 0; counter < 8; counter++) begin : g_probe_link
        assign probe_link_gray[counter] = dut.u_regs.g_link_counter[counter].gray;
    end

    // ========================================================================
    // Gray counts across clocks
    // ========================================================================
    // Every Gray count that another clock samples may change by one bit at
    // most per edge of its own clock. The value read at an edge is the one
    // the previous edge left, and a step across a reset of its domain is not
    // judged.
    wire fifo_resets_n = rst_core_n & rst_link_n;

    function automatic bit gray_jump(input logic [15:0] earlier, input logic [15:0] later);
        return !$isunknown({earlier, later}) && $countones(earlier ^ later) > 1;
    endfunction

`define MLE_GRAY_WATCH(NAME, COUNT, WIDTH, CLOCK, RESET_N) \
    logic [WIDTH-1:0] NAME``_seen = 'x; \
    bit               NAME``_reset = 1'b1; \
    always @(negedge RESET_N) NAME``_reset = 1'b1; \
    always @(posedge CLOCK) begin \
        if (RESET_N && !NAME``_reset && gray_jump(16'(NAME``_seen), 16'(COUNT))) \
            fail($sformatf("Gray count %s moved from %b to %b in one %s cycle, %0d bits at once", \
                           `"NAME`", NAME``_seen, COUNT, `"CLOCK`", $countones(NAME``_seen ^ COUNT))); \
        NAME``_seen = COUNT; \
        NAME``_reset = !RESET_N; \
    end

    `MLE_GRAY_WATCH(rrdy_count,   probe_rrdy_gray,   3, clk_core, rst_core_n)
    `MLE_GRAY_WATCH(rx_fifo_write, probe_rxf_wr_gray, 4, clk_link, fifo_resets_n)
    `MLE_GRAY_WATCH(rx_fifo_read,  probe_rxf_rd_gray, 4, clk_core, fifo_resets_n)
    `MLE_GRAY_WATCH(tx_fifo_write, probe_txf_wr_gray, 4, clk_core, fifo_resets_n)
    `MLE_GRAY_WATCH(tx_fifo_read,  probe_txf_rd_gray, 4, clk_link, fifo_resets_n)

    for (genvar counter = 0; counter < 8; counter++) begin : g_link_gray_watch
        `MLE_GRAY_WATCH(link_counter, probe_link_gray[counter], 16, clk_link, rst_link_n)
    end

    // ========================================================================
    // FIFO read sides between clock edges
    // ========================================================================
    // What a reader takes from a FIFO may change only at the reader's own
    // clock edges while the reader runs. The values just before an edge must
    // equal those 10 ps after the edge before. Data counts only while valid.
    localparam realtime SETTLE = 0.01ns;

    bit          rxf_armed = 1'b0;
    bit          rxf_after_valid;
    logic [35:0] rxf_after_data;
    bit          rxf_reader_reset = 1'b1;

    always @(negedge rst_core_n) rxf_reader_reset = 1'b1;

    always @(posedge clk_core) begin
        if (rxf_armed && !rxf_reader_reset && rst_core_n &&
            (probe_rxf_valid !== rxf_after_valid || (rxf_after_valid && probe_rxf_data !== rxf_after_data)))
            fail($sformatf("receive FIFO read side changed between clk_core edges with the core running: valid %b to %b, data %h to %h",
                           rxf_after_valid, probe_rxf_valid, rxf_after_data, probe_rxf_data));
        #(SETTLE);
        rxf_after_valid  = probe_rxf_valid;
        rxf_after_data   = probe_rxf_data;
        rxf_reader_reset = !rst_core_n;
        rxf_armed        = !$isunknown({probe_rxf_valid, rst_core_n});
    end

    bit          txf_armed = 1'b0;
    bit          txf_after_live;
    bit          txf_after_valid;
    logic [35:0] txf_after_data;
    bit          txf_reader_reset = 1'b1;

    always @(negedge rst_link_n) txf_reader_reset = 1'b1;

    always @(posedge clk_link) begin
        if (txf_armed && !txf_reader_reset && rst_link_n &&
            (probe_txf_live !== txf_after_live || probe_txf_valid !== txf_after_valid ||
             (txf_after_valid && probe_txf_data !== txf_after_data)))
            fail($sformatf("transmit FIFO read side changed between clk_link edges with the link running: live %b to %b, valid %b to %b, data %h to %h",
                           txf_after_live, probe_txf_live, txf_after_valid, probe_txf_valid, txf_after_data,
                           probe_txf_data));
        #(SETTLE);
        txf_after_live   = probe_txf_live;
        txf_after_valid  = probe_txf_valid;
        txf_after_data   = probe_txf_data;
        txf_reader_reset = !rst_link_n;
        txf_armed        = !$isunknown({probe_txf_live, probe_txf_valid, rst_link_n});
    end

    // ========================================================================
    // Receive intake and buffer releases
    // ========================================================================
    // Words taken of the current received frame, and the cycles in which an
    // ACK frame's status word and a write release were last taken.
    logic [7:0]  intake_r_ctl = '0;
    int          intake_words = 0;
    longint      ack_status_cycle = -1;
    longint      write_release_cycle = -1;
    int          double_releases = 0;

    always @(posedge clk_core) begin
        if (rst_core_n && probe_rxf_valid === 1'b1 && probe_rxf_ready === 1'b1) begin
            if (probe_rxf_data[33]) begin
                if (intake_r_ctl == 8'hC0)
                    ack_status_cycle = core_cycle;
            end else if (probe_rxf_data[32]) begin
                intake_r_ctl = probe_rxf_data[31:24];
                intake_words = 1;
            end else begin
                intake_words++;
            end
        end
        if (rst_core_n && probe_wr_release === 1'b1)
            write_release_cycle = core_cycle;
        if (ack_status_cycle == core_cycle && write_release_cycle == core_cycle)
            double_releases++;
    end

    // ========================================================================
    // R_RDYs against partner frames
    // ========================================================================
    // Ports only. The engine owes one R_RDY for each frame that the partner
    // starts, and never more than the frames so far.
    localparam logic [31:0] W_RRDY = 32'hBC95_4A4A;

    int          cdc_partner_sofs = 0;
    int          cdc_engine_rrdys = 0;
    int          partner_ack_starts = 0;
    bit          partner_frame_open = 1'b0;
    bit          partner_first_word = 1'b0;
    logic [7:0]  partner_r_ctl = '0;
    bit          rrdy_watch = 1'b0;

    always @(posedge clk_link) begin
        if (link_rx_k == 4'b1000 && (link_rx_data == W_SOFI3 || link_rx_data == W_SOFN3)) begin
            partner_frame_open = 1'b1;
            partner_first_word = 1'b1;
            cdc_partner_sofs++;
        end else if (partner_frame_open && link_rx_k == 4'b1000) begin
            partner_frame_open = 1'b0;
        end else if (partner_frame_open && partner_first_word) begin
            partner_r_ctl = link_rx_data[31:24];
            partner_first_word = 1'b0;
            if (partner_r_ctl == 8'hC0)
                partner_ack_starts++;
        end
        if (link_tx_k == 4'b1000 && link_tx_data == W_RRDY)
            cdc_engine_rrdys++;
        if (rrdy_watch && cdc_engine_rrdys > cdc_partner_sofs)
            fail($sformatf("engine sent R_RDY number %0d after %0d partner frames", cdc_engine_rrdys,
                           cdc_partner_sofs));
    end

    // ========================================================================
    // Run: gray_release
    // ========================================================================
    // The write response of a partner frame is held in the memory and let go
    // so that the write unit releases that frame's buffer in the cycle in
    // which the intake takes the status word of a partner ACK frame. The
    // first pair measures both delays from the ACK frame's first header word
    // on the link, and later pairs aim at one cycle, with steps either side
    // for the clock phase.
    localparam int RELEASE_TRIES = 8;

    task automatic run_gray_release();
        int     offsets[RELEASE_TRIES] = '{0, 0, -1, 1, -2, 2, -3, 3};
        longint start_cycle;
        longint let_go_cycle;
        int     ack_delay;
        int     release_delay;
        int     aim;
        int     starts_before;
        longint limit;

        watchdog_cycles = 60000;
        configure();
        wait_link_up();
        wait_cycles(200);
        cdc_partner_sofs = 0;
        cdc_engine_rrdys = 0;
        rrdy_watch = 1'b1;
        ack_delay = 0;
        release_delay = 0;

        for (int attempt = 0; attempt < RELEASE_TRIES && double_releases == 0; attempt++) begin
            phase($sformatf("write release against an ACK frame's status, try %0d", attempt));

            // partner frame whose write response is held
            u_mem.b_hold = 1'b1;
            partner_send(16'h0200 + attempt, 0, 64);
            limit = core_cycle + 4000;
            while (u_mem.held_responses() == 0 && core_cycle < limit)
                wait_cycles(1);
            if (u_mem.held_responses() == 0) begin
                fail("the partner frame's write response never reached the memory");
                break;
            end

            // engine frame, answered by a partner ACK frame
            starts_before = partner_ack_starts;
            void'(submit(16'h0300 + attempt, 0, 64));
            limit = core_cycle + 6000;
            while (partner_ack_starts == starts_before && core_cycle < limit)
                @(posedge clk_link);
            if (partner_ack_starts == starts_before) begin
                fail("no partner ACK frame came back for the engine's frame");
                u_mem.b_hold = 1'b0;
                break;
            end
            @(posedge clk_core);
            start_cycle = core_cycle;

            // let the write response go
            aim = (attempt == 0) ? 0 : ack_delay - release_delay + offsets[attempt];
            if (aim > 0)
                wait_cycles(aim);
            #(DRIVE);
            u_mem.b_hold = 1'b0;
            let_go_cycle = core_cycle;
            wait_cycles(60);
            if (ack_status_cycle < start_cycle || write_release_cycle < let_go_cycle) begin
                fail($sformatf("ACK status taken in cycle %0d and write release in cycle %0d, after the ACK frame started in cycle %0d",
                               ack_status_cycle, write_release_cycle, start_cycle));
                break;
            end
            if (attempt == 0) begin
                ack_delay = int'(ack_status_cycle - start_cycle);
                release_delay = int'(write_release_cycle - let_go_cycle);
            end
            note($sformatf("ACK status %0d cycles after the frame started, write release %0d cycles after the response was let go",
                           ack_status_cycle - start_cycle, write_release_cycle - let_go_cycle));
            wait_all_done(8000, "after the release pair");
        end
        phase("");

        if (double_releases == 0)
            fail($sformatf("no try put the ACK frame's release and the write release in one core cycle in %0d tries",
                           RELEASE_TRIES));
        else
            note($sformatf("%0d core cycles with both releases", double_releases));

        // one R_RDY for each partner frame, once the link is quiet
        expect_frame_counters("after the release pairs");
        wait_cycles(200);
        if (cdc_engine_rrdys != cdc_partner_sofs)
            fail($sformatf("engine sent %0d R_RDYs for %0d partner frames", cdc_engine_rrdys, cdc_partner_sofs));
        else
            note($sformatf("%0d R_RDYs for %0d partner frames", cdc_engine_rrdys, cdc_partner_sofs));
        rrdy_watch = 1'b0;
        finish_run();
    endtask

    // ========================================================================
    // Run: reg_reset_skew
    // ========================================================================
    // rst_reg_n falls 2 ns before a clk_core edge, and the CFG_VALID flop is
    // held set until 1 ns after that edge, as if its reset arrived later than
    // that of the configuration registers. The copy must keep the last
    // configuration through the reset and after it, with traffic both ways.
    int copy_faults = 0;

    task automatic check_copy(input string when);
        if (copy_faults > 0)
            return;
        if (probe_copy_loaded !== 1'b1 || probe_copy_region !== cfg_region_base[39:12] ||
            probe_copy_cache !== cfg_cache_base[39:12] || probe_copy_local !== cfg_local_id ||
            probe_copy_partner !== cfg_partner_id || probe_copy_enable !== 1'b1)
            fail($sformatf("configuration copy %s: loaded %b, REGION_BASE %h, CACHE_BASE %h, LOCAL_ID %h, PARTNER_ID %h, LINK_ENABLE %b",
                           when, probe_copy_loaded, {probe_copy_region, 12'h0}, {probe_copy_cache, 12'h0},
                           probe_copy_local, probe_copy_partner, probe_copy_enable));
        if (errors > 0)
            copy_faults++;
    endtask

    task automatic run_reg_reset_skew();
        int frames_before;

        watchdog_cycles = 60000;
        cfg_local_id   = 24'h0000A5;
        cfg_partner_id = 24'h00005A;
        u_partner.local_id   = cfg_partner_id;
        u_partner.partner_id = cfg_local_id;
        configure();
        wait_link_up();
        check_copy("before the register reset");
        traffic_burst(16'h0400, 4, 4096);
        wait_cycles(1500);

        phase("register reset with the CFG_VALID flop cleared late");
        frames_before = sof_count[1];
        @(posedge clk_core);
        #(period_ns * NS - 2ns);
        force `MLE_CFG_VALID_FLOP = 1'b1;
        rst_reg_n = 1'b0;
        @(posedge clk_core);
        #(DRIVE);
        force `MLE_CFG_VALID_FLOP = 1'b0;
        for (int cycle = 0; cycle < 12; cycle++) begin
            @(posedge clk_core);
            check_copy("during the register reset");
        end
        release `MLE_CFG_VALID_FLOP;
        @(posedge clk_reg);
        #(DRIVE);
        rst_reg_n = 1'b1;

        // no new configuration: the engine runs on with its copy
        for (int cycle = 0; cycle < 3000; cycle++) begin
            @(posedge clk_core);
            if (cycle % 100 == 0)
                check_copy("after the register reset");
        end
        if (sof_count[1] - frames_before < 2)
            fail("partner frames stopped after the register reset alone");
        wait_all_done(12000, "after the register reset");
        check_copy("at the end");
        finish_run();
    endtask

    // ========================================================================
    // Run: link_reset_pinned
    // ========================================================================
    // rst_link_n falls 5 ns after a clk_core edge, once the intake has taken
    // the header of a partner data frame and at most two payload words, and
    // while the receive FIFO offers the next word.
    task automatic run_link_reset_pinned();
        longint limit;
        bit     cut;

        watchdog_cycles = 60000;
        configure();
        wait_link_up();

        phase("link reset after a partner data frame's header was taken");
        partner_send(16'h0500, 0, 8192);
        cut = 1'b0;
        limit = core_cycle + 6000;
        while (!cut && core_cycle < limit) begin
            @(posedge clk_core);
            #(DRIVE);
            if (intake_r_ctl == 8'h01 && intake_words >= 6 && intake_words <= 8 && probe_rxf_valid === 1'b1) begin
                #(4ns);
                rst_link_n = 1'b0;
                cut = 1'b1;
                note($sformatf("rst_link_n fell after %0d words of the frame were taken", intake_words));
            end
        end
        if (!cut) begin
            fail("no partner data frame reached its payload with a word waiting");
            finish_run();
        end
        repeat (20) @(posedge clk_link);
        #(DRIVE);
        rst_link_n = 1'b1;

        // frame abandoned, buffers free, link up again
        wait_link_up(4000);
        wait_partner_done(30000, "after the link reset");
        wait_cycles(300);
        counter_expect(CNT_LINK_RESETS, "CNT_LINK_RESETS after the link reset", 1, 1);
        counter_expect(CNT_HDR_ERRORS, "CNT_HDR_ERRORS", 0, 0);
        finish_run();
    endtask

    // ========================================================================
    // Run: core_reset_sending
    // ========================================================================
    // rst_core_n falls while an engine frame is on the link and the
    // transmit FIFO offers a word to the link transmitter.
    task automatic run_core_reset_sending();
        longint limit;

        watchdog_cycles = 60000;
        configure();
        wait_link_up();
        for (int i = 0; i < 3; i++)
            void'(submit(16'h0600 + i, 0, 8192));

        phase("core reset while an engine frame is sent");
        limit = core_cycle + 8000;
        while (!(frame_open[0] && frame_words[0] > 20 && probe_txf_valid === 1'b1) && core_cycle < limit)
            @(posedge clk_link);
        if (!frame_open[0]) begin
            fail("no engine frame on the link");
            finish_run();
        end
        core_reset(30);
        wait_link_up(4000);
        wait_cycles(300);
        resubmit_lost();
        wait_all_done(40000, "after the core reset");
        counter_expect(CNT_UNDERRUNS, "CNT_UNDERRUNS", 0, 0);
        finish_run();
    endtask
