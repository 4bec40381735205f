// ============================================================================
// mle_link_tb.sv : link units, two ends back to back
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// One end: FIFOs, transmitter, receiver and credit, as wired at the top
// ----------------------------------------------------------------------------

module link_end (
    input  wire        clk_core,
    input  wire        clk_link,
    input  wire        rst_core_n,
    input  wire        rst_link_n,
    input  wire        link_enable,
    input  wire [3:0]  bb_sc_n,
    input  wire [3:0]  min_gap,
    input  wire [11:0] credit_timeout,
    input  wire        core_ready,
    input  wire        rx_empty,
    input  wire [2:0]  rrdy_count,
    input  wire        tx_valid,
    output wire        tx_ready,
    input  wire [35:0] tx_data,
    output wire        rx_valid,
    input  wire        rx_ready,
    output wire [35:0] rx_data,
    output wire [31:0] link_tx_data,
    output wire [3:0]  link_tx_k,
    input  wire [31:0] link_rx_data,
    input  wire [3:0]  link_rx_k,
    input  wire        link_rx_sync,
    output wire        link_up,
    output wire        lost_toggle,
    output wire [2:0]  link_state,
    output wire [10:0] events,
    output wire [5:0]  lost_counts
);

    wire link_rst_n;
    wire core_rst_n;
    wire link_live_core;
    wire core_live_link;

    mle_rst_sync u_link_rst (.clk(clk_link), .rst_in_n(rst_link_n), .test_mode(1'b0), .rst_out_n(link_rst_n));
    mle_rst_sync u_core_rst (.clk(clk_core), .rst_in_n(rst_core_n), .test_mode(1'b0), .rst_out_n(core_rst_n));
    mle_sync u_link_live_core (.clk(clk_core), .rst_n(core_rst_n), .d(link_rst_n), .q(link_live_core));
    mle_sync u_core_live_link (.clk(clk_link), .rst_n(link_rst_n), .d(core_rst_n), .q(core_live_link));

    wire        ltx_live;
    wire        ltx_valid;
    wire        ltx_ready;
    wire [35:0] ltx_data;
    wire        lrx_valid;
    wire [35:0] lrx_data;
    wire        frame_permit;
    wire        rrdy_due;
    wire        bbsc_s_due;
    wire        bbsc_r_due;
    wire        frame_start;
    wire        frame_waiting;
    wire        rrdy_sent;
    wire        bbsc_s_sent;
    wire        bbsc_r_sent;
    wire        rx_sync;
    wire        rx_idle;
    wire        rx_rrdy;
    wire        rx_bbsc_s;
    wire        rx_bbsc_r;
    wire        rx_lr;
    wire        rx_lrr;
    wire        rx_sof;

    mle_cdc_fifo u_tx_fifo (
        .test_mode (1'b0),
        .wr_clk    (clk_core),
        .wr_rst_n  (core_rst_n),
        .wr_clear  (~link_live_core),
        .wr_valid  (tx_valid),
        .wr_ready  (tx_ready),
        .wr_data   (tx_data),
        .rd_clk    (clk_link),
        .rd_rst_n  (link_rst_n),
        .rd_clear  (~core_live_link),
        .rd_live   (ltx_live),
        .rd_valid  (ltx_valid),
        .rd_ready  (ltx_ready),
        .rd_data   (ltx_data)
    );

    mle_cdc_fifo #(
        .OVERFLOW_CHECK (1)
    ) u_rx_fifo (
        .test_mode (1'b0),
        .wr_clk    (clk_link),
        .wr_rst_n  (link_rst_n),
        .wr_clear  (~core_live_link),
        .wr_valid  (lrx_valid),
        .wr_ready  (),
        .wr_data   (lrx_data),
        .rd_clk    (clk_core),
        .rd_rst_n  (core_rst_n),
        .rd_clear  (~link_live_core),
        .rd_live   (),
        .rd_valid  (rx_valid),
        .rd_ready  (rx_ready),
        .rd_data   (rx_data)
    );

    mle_ltx u_ltx (
        .clk           (clk_link),
        .rst_n         (link_rst_n),
        .fifo_live     (ltx_live),
        .fifo_valid    (ltx_valid),
        .fifo_ready    (ltx_ready),
        .fifo_data     (ltx_data),
        .link_state    (link_state),
        .frame_permit  (frame_permit),
        .rrdy_due      (rrdy_due),
        .bbsc_s_due    (bbsc_s_due),
        .bbsc_r_due    (bbsc_r_due),
        .min_gap       (min_gap),
        .frame_start   (frame_start),
        .frame_waiting (frame_waiting),
        .rrdy_sent     (rrdy_sent),
        .bbsc_s_sent   (bbsc_s_sent),
        .bbsc_r_sent   (bbsc_r_sent),
        .link_tx_data  (link_tx_data),
        .link_tx_k     (link_tx_k),
        .ev_tx_frame   (events[0]),
        .ev_underrun   (events[1])
    );

    mle_lrx u_lrx (
        .clk          (clk_link),
        .rst_n        (link_rst_n),
        .link_rx_data (link_rx_data),
        .link_rx_k    (link_rx_k),
        .link_rx_sync (link_rx_sync),
        .link_up      (link_up),
        .fifo_valid   (lrx_valid),
        .fifo_data    (lrx_data),
        .rx_sync      (rx_sync),
        .rx_idle      (rx_idle),
        .rx_rrdy      (rx_rrdy),
        .rx_bbsc_s    (rx_bbsc_s),
        .rx_bbsc_r    (rx_bbsc_r),
        .rx_lr        (rx_lr),
        .rx_lrr       (rx_lrr),
        .rx_sof       (rx_sof),
        .ev_rx_frame  (events[2]),
        .ev_crc_error (events[3])
    );

    mle_credit u_credit (
        .clk              (clk_link),
        .rst_n            (link_rst_n),
        .link_enable      (link_enable),
        .core_ready       (core_ready),
        .rx_empty         (rx_empty),
        .rrdy_count       (rrdy_count),
        .bb_sc_n          (bb_sc_n),
        .credit_timeout   (credit_timeout),
        .rx_sync          (rx_sync),
        .rx_idle          (rx_idle),
        .rx_rrdy          (rx_rrdy),
        .rx_bbsc_s        (rx_bbsc_s),
        .rx_bbsc_r        (rx_bbsc_r),
        .rx_lr            (rx_lr),
        .rx_lrr           (rx_lrr),
        .rx_sof           (rx_sof),
        .link_state       (link_state),
        .frame_permit     (frame_permit),
        .rrdy_due         (rrdy_due),
        .bbsc_s_due       (bbsc_s_due),
        .bbsc_r_due       (bbsc_r_due),
        .frame_start      (frame_start),
        .frame_waiting    (frame_waiting),
        .rrdy_sent        (rrdy_sent),
        .bbsc_s_sent      (bbsc_s_sent),
        .bbsc_r_sent      (bbsc_r_sent),
        .link_up          (link_up),
        .lost_toggle      (lost_toggle),
        .ev_credit_tmo    (events[4]),
        .ev_link_reset    (events[5]),
        .ev_lost_frames   (events[6]),
        .ev_lost_frames_n (lost_counts[2:0]),
        .ev_lost_rrdy     (events[7]),
        .ev_lost_rrdy_n   (lost_counts[5:3])
    );

    assign events[10:8] = 3'd0;

endmodule

// ----------------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------------

module tb;

    localparam [31:0] WORD_IDLE  = 32'hBC95B5B5;
    localparam [31:0] WORD_R_RDY = 32'hBC954A4A;

    reg clk_core = 1'b0;
    reg clk_link = 1'b0;

    always #6.25  clk_core = ~clk_core;
    always #9.411 clk_link = ~clk_link;

    integer errors = 0;

    task fail(input [8*80-1:0] text);
        begin
            $display("ERROR %0s at %0t", text, $time);
            errors = errors + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Per-end core models
    // ------------------------------------------------------------------------

    reg        rst_core_n [0:1];
    reg        rst_link_n [0:1];
    reg        link_enable [0:1];
    reg  [3:0] bb_sc_n = 4'd3;
    reg  [3:0] min_gap = 4'd2;
    reg [11:0] credit_timeout = 12'd40;

    reg        tx_valid [0:1];
    wire       tx_ready [0:1];
    reg [35:0] tx_data [0:1];
    wire       rx_valid [0:1];
    wire[35:0] rx_data [0:1];
    wire[31:0] wire_data [0:1];
    wire [3:0] wire_k [0:1];
    reg [31:0] line_data [0:1];
    reg  [3:0] line_k [0:1];
    wire       link_up [0:1];
    wire       lost_toggle [0:1];
    wire [2:0] link_state [0:1];
    wire[10:0] events [0:1];
    wire [5:0] lost_counts [0:1];
    reg  [2:0] rrdy_binary [0:1];
    integer    occupied [0:1];
    reg        hold_buffers [0:1];
    integer    release_delay [0:1];

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_end
            link_end u_end (
                .clk_core       (clk_core),
                .clk_link       (clk_link),
                .rst_core_n     (rst_core_n[side]),
                .rst_link_n     (rst_link_n[side]),
                .link_enable    (link_enable[side]),
                .bb_sc_n        (bb_sc_n),
                .min_gap        (min_gap),
                .credit_timeout (credit_timeout),
                .core_ready     (rst_core_n[side]),
                .rx_empty       (occupied[side] == 0),
                .rrdy_count     (rrdy_binary[side] ^ (rrdy_binary[side] >> 1)),
                .tx_valid       (tx_valid[side]),
                .tx_ready       (tx_ready[side]),
                .tx_data        (tx_data[side]),
                .rx_valid       (rx_valid[side]),
                .rx_ready       (1'b1),
                .rx_data        (rx_data[side]),
                .link_tx_data   (wire_data[side]),
                .link_tx_k      (wire_k[side]),
                .link_rx_data   (line_data[1-side]),
                .link_rx_k      (line_k[1-side]),
                .link_rx_sync   (1'b1),
                .link_up        (link_up[side]),
                .lost_toggle    (lost_toggle[side]),
                .link_state     (link_state[side]),
                .events         (events[side]),
                .lost_counts    (lost_counts[side])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Event counts
    // ------------------------------------------------------------------------

    integer tx_frames [0:1];
    integer underruns [0:1];
    integer rx_frames [0:1];
    integer crc_errors [0:1];
    integer credit_tmos [0:1];
    integer link_resets [0:1];
    integer lost_frames [0:1];
    integer lost_rrdys [0:1];
    integer s;

    always @(posedge clk_link) begin
        for (s = 0; s < 2; s = s + 1) begin
            if (events[s][0]) tx_frames[s]   = tx_frames[s] + 1;
            if (events[s][1]) underruns[s]   = underruns[s] + 1;
            if (events[s][2]) rx_frames[s]   = rx_frames[s] + 1;
            if (events[s][3]) crc_errors[s]  = crc_errors[s] + 1;
            if (events[s][4]) credit_tmos[s] = credit_tmos[s] + 1;
            if (events[s][5]) link_resets[s] = link_resets[s] + 1;
            if (events[s][6]) lost_frames[s] = lost_frames[s] + lost_counts[s][2:0];
            if (events[s][7]) lost_rrdys[s]  = lost_rrdys[s] + lost_counts[s][5:3];
        end
    end

    // ------------------------------------------------------------------------
    // Line between the ends, with faults
    // ------------------------------------------------------------------------

    // drop_frame[s]: replace the next frame sent by end s with idles
    // drop_rrdy[s]: replace the next R_RDY sent by end s with an idle
    // corrupt[s]: flip a bit in the next data word sent by end s
    // mute_idle[s]: replace every idle sent by end s with an R_RDY
    reg     drop_frame [0:1];
    reg     mute_idle [0:1];
    reg     drop_rrdy [0:1];
    reg     corrupt [0:1];
    reg     dropping [0:1];
    integer gap_words [0:1];
    integer gap_min [0:1];
    integer gap_max [0:1];
    integer gaps_seen [0:1];
    reg     after_frame [0:1];

    // The line is one register long, so that faults are applied on a clock
    // edge and never race the receiver.
    reg is_sof;
    reg is_eof;

    always @(posedge clk_link) begin
        for (s = 0; s < 2; s = s + 1) begin
            is_sof = (wire_k[s] == 4'b1000) && (wire_data[s][23:16] == 8'hB5) && (wire_data[s][15:8] != 8'hB5);
            is_eof = (wire_k[s] == 4'b1000) && (wire_data[s][23:16] == 8'h95)
                     && ((wire_data[s][15:8] == 8'hD5) || (wire_data[s][15:8] == 8'h75) || (wire_data[s][15:8] == 8'hF5));
            line_data[s] <= wire_data[s];
            line_k[s]    <= wire_k[s];
            if (drop_frame[s] && is_sof) begin
                dropping[s]   = 1'b1;
                drop_frame[s] = 1'b0;
            end
            if (dropping[s]) begin
                line_data[s] <= WORD_IDLE;
                line_k[s]    <= 4'b1000;
            end
            if (dropping[s] && is_eof)
                dropping[s] = 1'b0;
            if (drop_rrdy[s] && wire_data[s] == WORD_R_RDY && wire_k[s] == 4'b1000) begin
                line_data[s] <= WORD_IDLE;
                drop_rrdy[s] = 1'b0;
            end
            if (corrupt[s] && wire_k[s] == 4'b0000) begin
                line_data[s] <= wire_data[s] ^ 32'h00010000;
                corrupt[s]   = 1'b0;
            end
            if (mute_idle[s] && wire_data[s] == WORD_IDLE && wire_k[s] == 4'b1000)
                line_data[s] <= WORD_R_RDY;

            // gap lengths between back-to-back frames
            if (is_sof) begin
                if (after_frame[s]) begin
                    if (gap_words[s] < gap_min[s]) gap_min[s] = gap_words[s];
                    if (gap_words[s] > gap_max[s]) gap_max[s] = gap_words[s];
                    gaps_seen[s] = gaps_seen[s] + 1;
                end
                after_frame[s] = 1'b0;
            end else if (is_eof) begin
                after_frame[s] = 1'b1;
                gap_words[s]   = 0;
            end else if (wire_k[s] == 4'b1000 && after_frame[s]) begin
                gap_words[s] = gap_words[s] + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Transmit side: frames from a queue
    // ------------------------------------------------------------------------

    reg [35:0] tx_queue [0:1][$];
    reg [35:0] expect_queue [0:1][$];
    integer    stall_after [0:1];
    integer    stall_cycles [0:1];

    // frame of n payload words, numbered by serial
    task make_frame(input integer from, input integer serial, input integer payload, input reg expect_it);
        integer n;
        reg [35:0] w;
        reg        last_of_exchange;
        begin
            last_of_exchange = serial[0];
            for (n = 0; n < 6 + payload; n = n + 1) begin
                w = {4'b0000, (n == 0) ? $urandom : $urandom};
                if (n == 0)
                    w[35:32] = {1'b0, last_of_exchange, 1'b0, 1'b1};
                if (n == 1)
                    w[31:0] = serial;
                if (n == 5 + payload)
                    w[35:32] = {1'b0, last_of_exchange, 1'b1, 1'b0};
                tx_queue[from].push_back(w);
                if (expect_it)
                    expect_queue[1-from].push_back({3'b000, w[32], w[31:0]});
            end
            if (expect_it)
                expect_queue[1-from].push_back({4'b0010, 27'd0, 1'b0, 1'b0, last_of_exchange, 1'b0, 1'b1});
        end
    endtask

    always @(posedge clk_core) begin
        for (s = 0; s < 2; s = s + 1) begin
            if (tx_valid[s] && tx_ready[s]) begin
                void'(tx_queue[s].pop_front());
                if (stall_after[s] > 0)
                    stall_after[s] = stall_after[s] - 1;
            end
            if (stall_after[s] == 0 && stall_cycles[s] > 0) begin
                tx_valid[s] <= 1'b0;
                stall_cycles[s] = stall_cycles[s] - 1;
            end else if (tx_queue[s].size() > 0) begin
                tx_valid[s] <= 1'b1;
                tx_data[s]  <= tx_queue[s][0];
            end else begin
                tx_valid[s] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Receive side: check words, hold and release buffers
    // ------------------------------------------------------------------------

    integer    words_checked [0:1];
    integer    frames_checked [0:1];
    integer    pending_release [0:1][$];
    reg [35:0] want;
    reg  [2:0] status_mask [0:1];
    integer    core_cycle = 0;
    reg        core_sees_up [0:1];
    reg        core_sees_up_meta [0:1];

    always @(posedge clk_core) begin
        core_cycle = core_cycle + 1;
        for (s = 0; s < 2; s = s + 1) begin
            core_sees_up_meta[s] <= link_up[s];
            core_sees_up[s]      <= core_sees_up_meta[s];
            if (rx_valid[s]) begin
                if (expect_queue[s].size() == 0) begin
                    fail("word received with none expected");
                end else begin
                    want = expect_queue[s].pop_front();
                    if (want[33] && rx_data[s][33]) begin
                        if ((rx_data[s][4:0] & {2'b11, status_mask[s], 1'b1}) !== (want[4:0] & {2'b11, status_mask[s], 1'b1})) begin
                            $display("status %h, expected %h", rx_data[s][4:0], want[4:0]);
                            fail("frame status");
                        end
                        frames_checked[s] = frames_checked[s] + 1;
                    end else if (rx_data[s] !== want) begin
                        $display("end %0d word %0d: got %h, expected %h", s, words_checked[s], rx_data[s], want);
                        fail("frame word");
                    end
                    words_checked[s] = words_checked[s] + 1;
                end
                if (rx_data[s][33]) begin
                    occupied[s] = occupied[s] + 1;
                    pending_release[s].push_back(core_cycle + release_delay[s]);
                end
            end

            // a released buffer is owed an R_RDY only while the link is seen up
            if (!hold_buffers[s] && pending_release[s].size() > 0 && pending_release[s][0] <= core_cycle) begin
                void'(pending_release[s].pop_front());
                occupied[s] = occupied[s] - 1;
                if (core_sees_up[s])
                    rrdy_binary[s] <= rrdy_binary[s] + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task wait_link(input integer limit);
        integer n;
        begin
            n = 0;
            while (!(link_up[0] && link_up[1]) && n < limit) begin
                @(posedge clk_link);
                n = n + 1;
            end
            if (!(link_up[0] && link_up[1]))
                fail("link did not come up");
            repeat (4) @(posedge clk_link);
        end
    endtask

    task wait_drained(input integer limit);
        integer n;
        begin
            n = 0;
            while ((expect_queue[0].size() != 0 || expect_queue[1].size() != 0 || tx_queue[0].size() != 0 || tx_queue[1].size() != 0) && n < limit) begin
                @(posedge clk_link);
                n = n + 1;
            end
            repeat (40) @(posedge clk_link);
            if (expect_queue[0].size() != 0 || expect_queue[1].size() != 0) begin
                $display("left: %0d and %0d words", expect_queue[0].size(), expect_queue[1].size());
                fail("frames not delivered");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer n;
    integer serial = 0;
    integer count_before;
    integer timeouts_before;
    reg     toggle_before;

    initial begin
        for (s = 0; s < 2; s = s + 1) begin
            rst_core_n[s]    = 1'b0;
            rst_link_n[s]    = 1'b0;
            link_enable[s]   = 1'b0;
            tx_valid[s]      = 1'b0;
            tx_data[s]       = 36'd0;
            rrdy_binary[s]   = 3'd0;
            occupied[s]      = 0;
            hold_buffers[s]  = 1'b0;
            release_delay[s] = 20;
            drop_frame[s]    = 1'b0;
            mute_idle[s]     = 1'b0;
            drop_rrdy[s]     = 1'b0;
            corrupt[s]       = 1'b0;
            dropping[s]      = 1'b0;
            gap_words[s]     = 0;
            gap_min[s]       = 99;
            gap_max[s]       = 0;
            gaps_seen[s]     = 0;
            after_frame[s]   = 1'b0;
            stall_after[s]   = -1;
            stall_cycles[s]  = 0;
            status_mask[s]   = 3'b111;
            tx_frames[s]     = 0;
            underruns[s]     = 0;
            rx_frames[s]     = 0;
            crc_errors[s]    = 0;
            credit_tmos[s]   = 0;
            link_resets[s]   = 0;
            lost_frames[s]   = 0;
            lost_rrdys[s]    = 0;
            words_checked[s] = 0;
            frames_checked[s] = 0;
            core_sees_up[s]  = 1'b0;
            core_sees_up_meta[s] = 1'b0;
        end
        #100;
        for (s = 0; s < 2; s = s + 1) begin
            rst_core_n[s] = 1'b1;
            rst_link_n[s] = 1'b1;
        end
        #200;
        if (link_up[0] || link_up[1])
            fail("link up while disabled");
        if (wire_data[0] !== WORD_IDLE)
            fail("no idles while down");

        // link reset on enable
        link_enable[0] = 1'b1;
        link_enable[1] = 1'b1;
        wait_link(200);
        if (link_resets[0] != 1 || link_resets[1] != 1)
            fail("link resets not counted");
        $display("link up");

        // line rate: full frames both ways, buffers released quickly
        for (n = 0; n < 12; n = n + 1) begin
            make_frame(0, serial, 512, 1'b1);
            serial = serial + 1;
            make_frame(1, serial, 512, 1'b1);
            serial = serial + 1;
        end
        wait_drained(40000);
        $display("line rate: gaps %0d to %0d words over %0d gaps", gap_min[0], gap_max[0], gaps_seen[0]);
        if (gap_min[0] != 2 || gap_min[1] != 2)
            fail("minimum gap not 2 words");
        if (tx_frames[0] != 12 || rx_frames[1] != 12)
            fail("frame events");
        if (underruns[0] != 0 || underruns[1] != 0)
            fail("underrun at line rate");

        // short frames of every length class
        for (n = 0; n < 60; n = n + 1) begin
            make_frame(0, serial, $urandom % 20, 1'b1);
            serial = serial + 1;
            make_frame(1, serial, $urandom % 3, 1'b1);
            serial = serial + 1;
        end
        wait_drained(40000);

        // credit: a receiver holding its buffers stops the sender at 4 frames
        hold_buffers[1] = 1'b1;
        count_before = rx_frames[1];
        for (n = 0; n < 6; n = n + 1) begin
            make_frame(0, serial, 8, 1'b1);
            serial = serial + 1;
        end
        repeat (600) @(posedge clk_link);
        if (rx_frames[1] - count_before != 4)
            fail("credit did not stop the sender at 4 frames");
        hold_buffers[1] = 1'b0;
        wait_drained(20000);

        // CRC error
        status_mask[1] = 3'b000;
        make_frame(0, serial, 16, 1'b1);
        serial = serial + 1;
        expect_queue[1][expect_queue[1].size() - 1][0] = 1'b0;
        count_before = crc_errors[1];
        expect_queue[1][0][16] = ~expect_queue[1][0][16];
        corrupt[0] = 1'b1;
        wait_drained(20000);
        status_mask[1] = 3'b111;
        if (crc_errors[1] != count_before + 1)
            fail("CRC error not counted");

        // lost frame: BB_SC_s returns its R_RDY and flips lost_toggle
        count_before = lost_frames[1];
        toggle_before = lost_toggle[1];
        drop_frame[0] = 1'b1;
        make_frame(0, serial, 4, 1'b0);
        serial = serial + 1;
        for (n = 0; n < 10; n = n + 1) begin
            make_frame(0, serial, 4, 1'b1);
            serial = serial + 1;
        end
        wait_drained(20000);
        if (lost_frames[1] != count_before + 1)
            fail("lost frame not found by BB_SC_s");
        if (lost_toggle[1] == toggle_before)
            fail("lost_toggle did not change");

        // lost R_RDY: BB_SC_r restores the credit
        count_before = lost_rrdys[0];
        drop_rrdy[1] = 1'b1;
        for (n = 0; n < 24; n = n + 1) begin
            make_frame(0, serial, 4, 1'b1);
            serial = serial + 1;
        end
        wait_drained(20000);
        if (lost_rrdys[0] != count_before + 1)
            fail("lost R_RDY not found by BB_SC_r");

        // underrun: the frame ends with EOFa and its remaining words are dropped
        status_mask[1] = 3'b000;
        count_before = underruns[0];
        stall_after[0]  = 10;
        stall_cycles[0] = 30;
        make_frame(0, serial, 40, 1'b0);
        serial = serial + 1;
        for (n = 0; n < 10; n = n + 1)
            expect_queue[1].push_back(tx_queue[0][n]);
        expect_queue[1].push_back({4'b0010, 32'h00000003});
        make_frame(0, serial, 8, 1'b1);
        serial = serial + 1;
        wait_drained(20000);
        stall_after[0] = -1;
        status_mask[1] = 3'b111;
        if (underruns[0] != count_before + 1)
            fail("underrun not counted");

        // credit timeout runs a link reset once the buffers are empty
        hold_buffers[1] = 1'b1;
        count_before = link_resets[0];
        timeouts_before = credit_tmos[0];
        credit_timeout  = 12'd4;
        for (n = 0; n < 5; n = n + 1) begin
            make_frame(0, serial, 8, 1'b1);
            serial = serial + 1;
        end
        repeat (500) @(posedge clk_link);
        if (credit_tmos[0] != timeouts_before + 1) begin
            $display("credit timeouts: %0d, expected %0d", credit_tmos[0], timeouts_before + 1);
            fail("credit timeout not raised");
        end
        if (link_up[0] == 1'b1 && link_state[0] != 3'd4)
            fail("link state");
        hold_buffers[1] = 1'b0;
        wait_drained(20000);
        if (link_resets[0] != count_before + 1)
            fail("link reset after the timeout not completed");

        // link reset of one end alone, answered by the other end
        count_before = link_resets[0];
        rst_link_n[1] = 1'b0;
        repeat (5) @(posedge clk_link);
        rst_link_n[1] = 1'b1;
        repeat (20) @(posedge clk_link);
        wait_link(400);
        if (link_resets[0] != count_before + 1)
            fail("partner's link reset not answered");
        for (n = 0; n < 4; n = n + 1) begin
            make_frame(0, serial, 8, 1'b1);
            serial = serial + 1;
            make_frame(1, serial, 8, 1'b1);
            serial = serial + 1;
        end
        wait_drained(20000);

        // LR while waiting for IDLE: end 1 never sees the idles of end 0,
        // so end 0 waits in IDLE_WAIT until end 1 starts a link reset, and
        // the idles that end 1 sends while it is down are hidden too
        mute_idle[0] = 1'b1;
        rst_link_n[0] = 1'b0;
        repeat (5) @(posedge clk_link);
        rst_link_n[0] = 1'b1;
        repeat (400) @(posedge clk_link);
        if (link_state[0] != 3'd3 || link_state[1] != 3'd2)
            fail("ends not in IDLE_WAIT and LRR_SENT");
        mute_idle[1] = 1'b1;
        rst_link_n[1] = 1'b0;
        repeat (5) @(posedge clk_link);
        rst_link_n[1] = 1'b1;
        n = 0;
        while (link_state[0] == 3'd3 && n < 400) begin
            @(posedge clk_link);
            n = n + 1;
        end
        if (link_state[0] != 3'd2)
            fail("LR in IDLE_WAIT not answered with LRR");
        mute_idle[0] = 1'b0;
        mute_idle[1] = 1'b0;
        wait_link(400);
        for (n = 0; n < 4; n = n + 1) begin
            make_frame(0, serial, 8, 1'b1);
            serial = serial + 1;
            make_frame(1, serial, 8, 1'b1);
            serial = serial + 1;
        end
        wait_drained(20000);

        $display("frames checked: %0d and %0d, words %0d and %0d", frames_checked[0], frames_checked[1], words_checked[0], words_checked[1]);
        if (errors == 0)
            $display("PASS mle_link");
        else
            $display("FAIL mle_link: %0d errors", errors);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL mle_link: time-out");
        $finish;
    end

endmodule
