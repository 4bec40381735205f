// ============================================================================
// mle_partner_pair_tb.sv : two partner models linked back to back
// ============================================================================

`timescale 1ns/1ps

module mle_partner_pair_tb;

    `include "mle_pattern.svh"

    // ------------------------------------------------------------------------
    // Link between the two models
    // ------------------------------------------------------------------------
    logic        clk_link = 1'b0;
    logic        rst_n    = 1'b1;
    logic [31:0] west_tx_data;
    logic [3:0]  west_tx_k;
    logic [31:0] east_tx_data;
    logic [3:0]  east_tx_k;
    logic [31:0] east_rx_data;
    logic [3:0]  east_rx_k;
    logic        west_sync;
    logic        east_sync;
    logic        inject      = 1'b0;
    logic [35:0] inject_word = '0;

    always #9.41 clk_link = ~clk_link;

    // A word can be forced onto the west to east direction.
    assign east_rx_data = inject ? inject_word[31:0]  : west_tx_data;
    assign east_rx_k    = inject ? inject_word[35:32] : west_tx_k;

    mle_partner west (
        .clk_link (clk_link),
        .rst_n    (rst_n),
        .rx_data  (east_tx_data),
        .rx_k     (east_tx_k),
        .tx_data  (west_tx_data),
        .tx_k     (west_tx_k),
        .sync     (west_sync)
    );

    mle_partner east (
        .clk_link (clk_link),
        .rst_n    (rst_n),
        .rx_data  (east_rx_data),
        .rx_k     (east_rx_k),
        .tx_data  (east_tx_data),
        .tx_k     (east_tx_k),
        .sync     (east_sync)
    );

    // ------------------------------------------------------------------------
    // Exchanges and their checks
    // ------------------------------------------------------------------------
    typedef struct {
        int slot;
        int offset;
        int length;
        int tag;
        bit from_west;
        int status;
    } exchange_t;

    string     test = "rate";
    int        failures;
    int        next_tag = 1;
    exchange_t exchanges [$];

    task automatic send(input bit from_west, input int slot, input int offset,
                        input int length, input int status = 0);
        exchange_t exchange;

        exchange.slot      = slot;
        exchange.offset    = offset;
        exchange.length    = length;
        exchange.tag       = next_tag++;
        exchange.from_west = from_west;
        exchange.status    = status;
        if (from_west)
            west.send_exchange(16'(slot), 16'(offset), 17'(length), 16'(exchange.tag));
        else
            east.send_exchange(16'(slot), 16'(offset), 17'(length), 16'(exchange.tag));
        exchanges.push_back(exchange);
    endtask

    task automatic traffic(input int count, input int length, input int first_slot = 0);
        for (int i = 0; i < count; i++) begin
            send(1'b1, first_slot + i, 0, length);
            send(1'b0, first_slot + i, 0, length);
        end
    endtask

    function automatic bit done(input exchange_t exchange);
        if (exchange.from_west)
            return west.out_done(16'(exchange.tag));
        return east.out_done(16'(exchange.tag));
    endfunction

    function automatic bit all_done();
        foreach (exchanges[i]) begin
            if (!done(exchanges[i]))
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // Exchanges of a model that had a core reset never complete.
    function automatic void forget_open(input bit from_west);
        for (int i = exchanges.size() - 1; i >= 0; i--) begin
            if (exchanges[i].from_west == from_west && !done(exchanges[i]))
                exchanges.delete(i);
        end
    endfunction

    task automatic wait_cycles(input int cycles);
        repeat (cycles) @(posedge clk_link);
    endtask

    task automatic wait_done(input int limit_us);
        realtime start;

        start = $realtime;
        while (!all_done() && $realtime - start < limit_us * 1us)
            @(posedge clk_link);
        if (!all_done()) begin
            $display("FAIL: exchanges open after %0d us", limit_us);
            failures++;
        end
    endtask

    task automatic check_exchanges();
        foreach (exchanges[i]) begin
            exchange_t exchange;
            int        status;
            int        wrong;
            longint    relative;

            exchange = exchanges[i];
            status = exchange.from_west ? west.out_status(16'(exchange.tag))
                                        : east.out_status(16'(exchange.tag));
            if (status != exchange.status) begin
                $display("FAIL: tag %0d ended with status %0d, not %0d",
                         exchange.tag, status, exchange.status);
                failures++;
            end
            if (status != 0)
                continue;

            wrong    = 0;
            relative = longint'(exchange.slot) * 65536 + exchange.offset;
            for (int j = 0; j < exchange.length; j++) begin
                if (exchange.from_west) begin
                    if (east.mem_byte(east.region_base + relative + j) !=
                        pattern(west.cache_base + relative + j, 1))
                        wrong++;
                end else begin
                    if (west.mem_byte(west.region_base + relative + j) !=
                        pattern(east.cache_base + relative + j, 2))
                        wrong++;
                end
            end
            if (wrong != 0) begin
                $display("FAIL: tag %0d has %0d bytes wrong", exchange.tag, wrong);
                failures++;
            end
        end
    endtask

    task automatic expect_count(input string name, input int value, input int low, input int high);
        if (value < low || value > high) begin
            $display("FAIL: %s is %0d, expected %0d to %0d", name, value, low, high);
            failures++;
        end
    endtask

    task automatic report();
        $display("west: frames %0d, resends %0d, timeouts %0d, ACK frames %0d, link resets %0d, restarts %0d",
                 west.out_frames_sent, west.out_resends, west.out_timeouts, west.out_ack_frames,
                 west.link_resets, west.restarts_sent);
        $display("east: frames %0d, resends %0d, timeouts %0d, ACK frames %0d, link resets %0d, restarts %0d",
                 east.out_frames_sent, east.out_resends, east.out_timeouts, east.out_ack_frames,
                 east.link_resets, east.restarts_sent);
        $display("west in: committed %0d, done %0d, duplicates %0d, replays %0d, CRC %0d, lost %0d, early ACKs %0d",
                 west.in_frames_committed, west.in_exchanges_done, west.in_duplicates, west.in_replays,
                 west.in_crc_errors, west.in_lost_frames, west.in_early_acks);
        $display("east in: committed %0d, done %0d, duplicates %0d, replays %0d, CRC %0d, lost %0d, early ACKs %0d",
                 east.in_frames_committed, east.in_exchanges_done, east.in_duplicates, east.in_replays,
                 east.in_crc_errors, east.in_lost_frames, east.in_early_acks);
        if (west.tx_frame_gap_count != 0)
            $display("FIGURE west_tx_frame_cycles %0.2f", real'(west.tx_frame_gap_sum) / west.tx_frame_gap_count);
        if (east.rx_frame_gap_count != 0)
            $display("FIGURE east_rx_frame_cycles %0.2f", real'(east.rx_frame_gap_sum) / east.rx_frame_gap_count);
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    // The runs named bad_* feed one model a protocol violation and must end
    // in an error from that model.
    initial begin
        int seed;

        void'($value$plusargs("test=%s", test));
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        west.local_id       = 24'h000001;
        west.partner_id     = 24'h000002;
        west.source_seed    = 1;
        west.partner_seed   = 2;
        east.local_id       = 24'h000002;
        east.partner_id     = 24'h000001;
        east.source_seed    = 2;
        east.partner_seed   = 1;
        west.timeout_cycles = 20000;
        east.timeout_cycles = 20000;

        rst_n = 1'b0;
        wait_cycles(3);
        rst_n = 1'b1;
        while (!(west.link_up() && east.link_up()))
            @(posedge clk_link);

        case (test)
            "rate": begin
                traffic(6, 65536);
                traffic(40, 2048, 100);
                traffic(3, 65536, 200);
                traffic(5, 6000, 300);
                send(1'b1, 400, 8, 8);
                send(1'b0, 400, 65528, 8);
                wait_done(4000);
                expect_count("west ACK frames", west.out_ack_frames, 0, 4);
                expect_count("west transmit cycles x100",
                             west.tx_frame_gap_sum * 100 / west.tx_frame_gap_count, 78700, 78800);
                expect_count("east receive cycles x100",
                             east.rx_frame_gap_sum * 100 / east.rx_frame_gap_count, 78700, 78800);
            end

            "crc": begin
                west.allow_bad_crc = 1'b1;
                east.allow_bad_crc = 1'b1;
                traffic(4, 16384);
                wait_cycles(3000);
                west.corrupt_crc = 3;
                east.corrupt_crc = 1;
                wait_done(4000);
                expect_count("east CRC errors", east.in_crc_errors, 3, 3);
                expect_count("west CRC errors", west.in_crc_errors, 1, 1);
                expect_count("east early ACKs", east.in_early_acks, 1, 3);
            end

            "drop_frame": begin
                traffic(4, 16384);
                wait_cycles(3000);
                west.drop_tx_frame = 2;
                wait_done(4000);
                expect_count("east lost frames", east.in_lost_frames, 2, 2);
            end

            "drop_rrdy": begin
                traffic(4, 16384);
                wait_cycles(3000);
                east.drop_rrdy = 3;
                west.drop_rrdy = 1;
                wait_done(4000);
                expect_count("west R_RDYs recovered", west.lost_rrdy_recovered, 3, 3);
                expect_count("east R_RDYs recovered", east.lost_rrdy_recovered, 1, 1);
            end

            "drop_final_ack": begin
                east.drop_final_ack = 2;
                west.drop_final_ack = 1;
                traffic(4, 4096);
                wait_done(4000);
                expect_count("west timeouts", west.out_timeouts, 1, 4);
                expect_count("east replays", east.in_replays, 1, 8);
            end

            "ignore": begin
                traffic(4, 16384);
                wait_cycles(3000);
                east.ignore_rx_frames = 2;
                wait_done(4000);
                expect_count("east lost frames", east.in_lost_frames, 2, 2);
            end

            "hold_rrdy": begin
                west.credit_timeout_cycles = 2000;
                east.credit_timeout_cycles = 2000;
                traffic(4, 16384);
                wait_cycles(3000);
                east.hold_rrdy = 1'b1;
                while (west.link_resets < 2)
                    @(posedge clk_link);
                east.hold_rrdy = 1'b0;
                wait_done(4000);
            end

            "core_reset": begin
                traffic(6, 16384);
                wait_cycles(6000);
                west.core_reset();
                forget_open(1'b1);
                while (!west.link_up() || west.restart_waiting || west.control_frames.size() != 0)
                    @(posedge clk_link);
                traffic(3, 16384, 50);
                wait_done(4000);
                expect_count("west restarts", west.restarts_sent, 1, 2);
                expect_count("east restart answers", east.restarts_answered, 1, 2);
            end

            // The answer is held past the RESTART timer, so the second
            // RESTART comes while the first is handled and is a repeat.
            "restart_delay": begin
                east.restart_ack_delay = 25000;
                traffic(3, 16384);
                wait_cycles(6000);
                west.core_reset();
                forget_open(1'b1);
                traffic(3, 16384, 50);
                wait_done(4000);
                wait_cycles(26000);
                expect_count("west restarts", west.restarts_sent, 2, 2);
                expect_count("east restarts received", east.restarts_received, 2, 2);
                expect_count("east repeats", east.restart_repeats, 1, 1);
                expect_count("east restart answers", east.restarts_answered, 2, 2);
                expect_count("west RESTART_ACKs dropped", west.restart_acks_dropped, 1, 1);
            end

            // The repeat leaves right after the first RESTART_ACK, with the
            // new exchanges behind it.
            "restart_repeat": begin
                int done_before;

                traffic(3, 16384);
                wait_cycles(6000);
                west.repeat_restart = 1;
                west.core_reset();
                forget_open(1'b1);
                while (west.restart_unanswered)
                    @(posedge clk_link);
                done_before = east.in_exchanges_done;
                traffic(3, 16384, 50);
                wait_done(4000);
                expect_count("west restarts", west.restarts_sent, 2, 2);
                expect_count("east repeats", east.restart_repeats, 1, 1);
                expect_count("west RESTART_ACKs dropped", west.restart_acks_dropped, 1, 1);
                expect_count("east exchanges done after the restart", east.in_exchanges_done - done_before, 3, 3);
            end

            // LR from east in place of the IDLE finds west in IDLE_WAIT.
            "idle_wait_lr": begin
                traffic(3, 16384);
                wait_cycles(6000);
                east.lr_after_lrr = 1;
                west.link_down(50);
                wait_done(4000);
                expect_count("east LR after LRR still due", east.lr_after_lrr, 0, 0);
                expect_count("west link resets", west.link_resets, 2, 2);
            end

            // The middle exchange on index 5 is lost whole and fails.
            "generation": begin
                west.fixed_index    = 5;
                west.retry_limit    = 2;
                west.timeout_cycles = 3000;
                send(1'b1, 20, 0, 4096);
                wait_done(2000);
                west.drop_tx_frame = 4;
                send(1'b1, 21, 0, 4096, 3);
                wait_done(2000);
                send(1'b1, 22, 0, 4096);
                wait_done(2000);
                expect_count("west frames lost", west.out_frames_dropped, 4, 4);
                expect_count("east exchanges done", east.in_exchanges_done, 2, 2);
            end

            "link_down": begin
                traffic(6, 16384);
                wait_cycles(6000);
                west.link_down(200);
                wait_done(4000);
                expect_count("west link resets", west.link_resets, 2, 2);
            end

            "retry": begin
                west.retry_limit    = 3;
                west.timeout_cycles = 3000;
                east.drop_final_ack = 1000;
                send(1'b1, 5, 0, 4096, 3);
                wait_done(4000);
                expect_count("west resends", west.out_resends, 2, 2);
            end

            "remote_error": begin
                east.write_error_addr = east.region_base + 7 * 65536 + 100;
                send(1'b1, 7, 0, 8192, 4);
                send(1'b1, 8, 0, 8192);
                wait_done(4000);
            end

            "stress": begin
                west.allow_bad_crc         = 1'b1;
                east.allow_bad_crc         = 1'b1;
                west.credit_timeout_cycles = 3000;
                east.credit_timeout_cycles = 3000;
                west.timeout_cycles        = 8000;
                east.timeout_cycles        = 8000;
                west.retry_limit           = 15;
                east.retry_limit           = 15;
                for (int i = 0; i < 60; i++) begin
                    int offset;
                    int length;

                    offset = 8 * $urandom_range(8191, 0);
                    length = 8 * $urandom_range((65536 - offset) / 8, 1);
                    if ($urandom_range(1, 0) == 1 && length > 2048)
                        length = 2048;
                    send(1'($urandom_range(1, 0)), 1000 + i, offset, length);
                end
                for (int i = 0; i < 40; i++) begin
                    bit side;

                    wait_cycles($urandom_range(3000, 200));
                    side = 1'($urandom_range(1, 0));
                    case ($urandom_range(9, 0))
                        0: west.corrupt_crc      = 1;
                        1: east.drop_tx_frame    = 1;
                        2: west.drop_rrdy        = 1;
                        3: east.drop_final_ack   = 1;
                        4: west.ignore_rx_frames = 1;
                        5: begin
                            east.hold_rrdy = 1'b1;
                            wait_cycles(4000);
                            east.hold_rrdy = 1'b0;
                        end
                        6: if ($urandom_range(3, 0) == 0) east.link_down(50);
                        7: east.corrupt_crc      = 1;
                        8: west.drop_tx_frame    = 1;
                        9: if ($urandom_range(3, 0) == 0) begin
                            if (side)
                                west.core_reset();
                            else
                                east.core_reset();
                            forget_open(side);
                        end
                    endcase
                end
                wait_done(20000);
            end

            // CRC of the bytes "12345678"
            "crc_reference": begin
                logic [31:0] crc;

                crc = west.crc_word(32'hFFFF_FFFF, 32'h3132_3334);
                crc = ~west.crc_word(crc, 32'h3536_3738);
                if (crc != 32'h9AE0_DAAF) begin
                    $display("FAIL: CRC %h", crc);
                    failures++;
                end
            end

            "bad_crc": begin
                west.corrupt_crc = 1;
                traffic(1, 4096);
                wait_done(2000);
            end
            "bad_data": begin
                east.partner_seed = 3;
                traffic(1, 4096);
                wait_done(2000);
            end
            "bad_header": begin
                west.partner_id = 24'h000003;
                traffic(1, 4096);
                wait_cycles(3000);
            end
            "bad_credit": begin
                east.write_latency = 20000;
                west.credit        = 10;
                traffic(4, 16384);
                wait_cycles(3000);
            end
            "bad_rrdy": begin
                wait_cycles(100);
                @(negedge clk_link);
                inject_word = {4'b1000, 32'hBC95_4A4A};
                inject      = 1'b1;
                @(negedge clk_link);
                inject      = 1'b0;
                wait_cycles(100);
            end

            default: begin
                $display("FAIL: no run named %s", test);
                failures++;
            end
        endcase

        wait_cycles(200);
        if (test.substr(0, 3) != "bad_")
            check_exchanges();
        report();
        if (test.substr(0, 3) == "bad_")
            $display("FAIL: %s was not reported", test);
        else if (failures == 0 && west.errors == 0 && east.errors == 0)
            $display("PASS %s", test);
        else
            $display("FAIL: %s, %0d failures", test, failures);
        $finish;
    end

    // A model reports a protocol error and runs on, so the run stops here at
    // the first one.
    always @(posedge clk_link)
        if (west.errors + east.errors != 0) begin
            if (test.substr(0, 3) == "bad_")
                $display("PASS %s, reported", test);
            else
                $display("FAIL: %s, protocol error", test);
            $finish;
        end

    // watchdog
    initial begin
        #50ms;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
