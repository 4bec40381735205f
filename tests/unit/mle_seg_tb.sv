// ============================================================================
// mle_seg_tb.sv : segmenter and read unit testbench
// ============================================================================

`timescale 1ns / 1ps

module tb #(
    parameter int READ_LATENCY = 180,
    parameter int LATENCY_LOW  = 180
);

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam real CORE_PERIOD  = 12.5;
    localparam real LINK_PERIOD  = 18.82;
    localparam int  FIFO_DEPTH   = 8;
    localparam int  MIN_GAP      = 2;
    localparam int  LINE_RATE    = 790;

    localparam logic [39:12] CACHE_BASE = 28'h0012345;
    localparam logic [23:0]  LOCAL_ID   = 24'h000001;
    localparam logic [23:0]  PARTNER_ID = 24'h000002;

    // ------------------------------------------------------------------------
    // Clocks and reset
    // ------------------------------------------------------------------------

    logic clk      = 1'b0;
    logic clk_link = 1'b0;
    logic rst_n    = 1'b0;

    always #(CORE_PERIOD / 2.0) clk = ~clk;
    always #(LINK_PERIOD / 2.0) clk_link = ~clk_link;

    int cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    int errors = 0;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        job_valid = 1'b0;
    logic        job_ready;
    logic [7:0]  job_index = '0;
    logic [7:0]  job_gen = '0;
    logic [4:0]  job_entry = '0;
    logic [5:0]  job_first = '0;
    logic [5:0]  job_frames = '0;
    logic [3:0]  job_round = '0;

    logic [4:0]  tab_entry;
    logic [15:0] tab_slot;
    logic [15:0] tab_offset;
    logic [16:0] tab_length;

    logic        fetch_valid;
    logic        fetch_ready;
    logic [39:3] fetch_addr;
    logic [8:0]  fetch_beats;
    logic [1:0]  fetch_tag;
    logic        hold_valid;
    logic [1:0]  hold_tag;
    logic [7:0]  hold_wait;

    logic        beat_valid;
    logic        beat_ready;
    logic [63:0] beat_data;
    logic        beat_error;
    logic [6:0]  beat_ahead;

    logic        txf_valid;
    logic        txf_ready = 1'b0;
    logic [35:0] txf_data;

    logic        fack_valid = 1'b0;
    logic        fack_ready;
    logic [15:0] fack_ox_id = '0;

    logic        ackf_valid = 1'b0;
    logic        ackf_ready;
    logic [15:0] ackf_ox_id = '0;
    logic [5:0]  ackf_pointer = '0;
    logic [3:0]  ackf_round = '0;
    logic        ackf_final = 1'b0;
    logic        ackf_error = 1'b0;

    logic        ctlf_valid = 1'b0;
    logic        ctlf_ready;
    logic        ctlf_kind = 1'b0;

    logic        data_hold = 1'b0;

    logic        sent_valid;
    logic        sent_ready = 1'b1;
    logic [7:0]  sent_index;
    logic [7:0]  sent_gen;

    logic        rderr_valid;
    logic        rderr_ready = 1'b1;
    logic [7:0]  rderr_index;
    logic [7:0]  rderr_gen;

    logic        axi_arvalid;
    logic        axi_arready = 1'b1;
    logic [3:0]  axi_arid;
    logic [39:0] axi_araddr;
    logic [7:0]  axi_arlen;
    logic [2:0]  axi_arsize;
    logic [1:0]  axi_arburst;
    logic [3:0]  axi_arcache;
    logic [2:0]  axi_arprot;
    logic        axi_rvalid = 1'b0;
    logic        axi_rready;
    logic [63:0] axi_rdata = '0;
    logic [1:0]  axi_rresp = '0;
    logic        axi_rlast = 1'b0;
    logic        ev_rd_error;

    mle_seg u_seg (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (1'b0),
        .cache_base   (CACHE_BASE),
        .local_id     (LOCAL_ID),
        .partner_id   (PARTNER_ID),
        .job_valid    (job_valid),
        .job_ready    (job_ready),
        .job_index    (job_index),
        .job_gen      (job_gen),
        .job_entry    (job_entry),
        .job_first    (job_first),
        .job_frames   (job_frames),
        .job_round    (job_round),
        .tab_entry    (tab_entry),
        .tab_slot     (tab_slot),
        .tab_offset   (tab_offset),
        .tab_length   (tab_length),
        .fetch_valid  (fetch_valid),
        .fetch_ready  (fetch_ready),
        .fetch_addr   (fetch_addr),
        .fetch_beats  (fetch_beats),
        .fetch_tag    (fetch_tag),
        .hold_valid   (hold_valid),
        .hold_tag     (hold_tag),
        .hold_wait    (hold_wait),
        .beat_valid   (beat_valid),
        .beat_ready   (beat_ready),
        .beat_data    (beat_data),
        .beat_error   (beat_error),
        .beat_ahead   (beat_ahead),
        .txf_valid    (txf_valid),
        .txf_ready    (txf_ready),
        .txf_data     (txf_data),
        .fack_valid   (fack_valid),
        .fack_ready   (fack_ready),
        .fack_ox_id   (fack_ox_id),
        .fack_pointer (6'd0),
        .fack_round   (4'd0),
        .ack_flush    (1'b0),
        .ackf_valid   (ackf_valid),
        .ackf_ready   (ackf_ready),
        .ackf_ox_id   (ackf_ox_id),
        .ackf_pointer (ackf_pointer),
        .ackf_round   (ackf_round),
        .ackf_final   (ackf_final),
        .ackf_error   (ackf_error),
        .ctlf_valid   (ctlf_valid),
        .ctlf_ready   (ctlf_ready),
        .ctlf_kind    (ctlf_kind),
        .data_hold    (data_hold),
        .sent_valid   (sent_valid),
        .sent_ready   (sent_ready),
        .sent_index   (sent_index),
        .sent_gen     (sent_gen),
        .rderr_valid  (rderr_valid),
        .rderr_ready  (rderr_ready),
        .rderr_index  (rderr_index),
        .rderr_gen    (rderr_gen)
    );

    mle_axi_rd u_rd (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .fetch_valid (fetch_valid),
        .fetch_ready (fetch_ready),
        .fetch_addr  (fetch_addr),
        .fetch_beats (fetch_beats),
        .fetch_tag   (fetch_tag),
        .hold_valid  (hold_valid),
        .hold_tag    (hold_tag),
        .hold_wait   (hold_wait),
        .beat_valid  (beat_valid),
        .beat_ready  (beat_ready),
        .beat_data   (beat_data),
        .beat_error  (beat_error),
        .beat_ahead  (beat_ahead),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_arid    (axi_arid),
        .axi_araddr  (axi_araddr),
        .axi_arlen   (axi_arlen),
        .axi_arsize  (axi_arsize),
        .axi_arburst (axi_arburst),
        .axi_arcache (axi_arcache),
        .axi_arprot  (axi_arprot),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .axi_rlast   (axi_rlast),
        .ev_rd_error (ev_rd_error)
    );

    // ------------------------------------------------------------------------
    // Exchange table
    // ------------------------------------------------------------------------

    logic [15:0] table_slot   [0:31];
    logic [15:0] table_offset [0:31];
    logic [16:0] table_length [0:31];

    assign tab_slot   = table_slot[tab_entry];
    assign tab_offset = table_offset[tab_entry];
    assign tab_length = table_length[tab_entry];

    // ------------------------------------------------------------------------
    // Source memory
    // ------------------------------------------------------------------------

    logic [39:0] error_addr = 40'hFF_FFFF_FFF8;

    function automatic logic [63:0] memory(input logic [39:0] addr);
        logic [31:0] low;
        low = addr[31:0] ^ {addr[39:32], 24'h5A_C3E1};
        return {~low, low};
    endfunction

    // ------------------------------------------------------------------------
    // AXI4 read subordinate
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [39:0] addr;
        logic [7:0]  len;
        int          due;
    } burst_t;

    burst_t bursts[$];
    int     beat_number = 0;
    int     open_bursts = 0;
    int     max_open    = 0;
    int     held_beats  = 0;
    int     max_held    = 0;
    int     ar_count    = 0;

    always @(posedge clk) begin
        if (rst_n && axi_arvalid && axi_arready) begin
            burst_t b;
            b.addr = axi_araddr;
            b.len  = axi_arlen;
            b.due  = cycle + LATENCY_LOW + int'($urandom_range(READ_LATENCY - LATENCY_LOW, 0));
            bursts.push_back(b);
            open_bursts = open_bursts + 1;
            held_beats  = held_beats + axi_arlen + 1;
            ar_count    = ar_count + 1;
            if (axi_arlen > 8'd15 || ({1'b0, axi_araddr[6:3]} + {1'b0, axi_arlen[3:0]}) > 5'd15) begin
                $display("ERROR: burst at %h length %0d crosses 128 bytes", axi_araddr, axi_arlen + 1);
                errors++;
            end
            if (axi_araddr[2:0] != 3'd0 || axi_arid != 4'd0 || axi_arsize != 3'd3
                || axi_arburst != 2'd1 || axi_arcache != 4'b0011 || axi_arprot != 3'd0) begin
                $display("ERROR: bad AR fields at %h", axi_araddr);
                errors++;
            end
        end
        if (rst_n && axi_rvalid && axi_rready && axi_rlast)
            open_bursts = open_bursts - 1;
        if (rst_n && beat_valid && beat_ready)
            held_beats = held_beats - 1;
        if (open_bursts > max_open)
            max_open = open_bursts;
        if (held_beats > max_held)
            max_held = held_beats;
        if (open_bursts > 5) begin
            $display("ERROR: %0d bursts in flight", open_bursts);
            errors++;
        end
        if (held_beats > 80) begin
            $display("ERROR: %0d beats requested and not consumed", held_beats);
            errors++;
        end

        if (!axi_rvalid || axi_rready) begin
            axi_rvalid <= 1'b0;
            axi_rlast  <= 1'b0;
            if (bursts.size() > 0 && cycle + 1 >= bursts[0].due) begin
                logic [39:0] addr;
                addr       = bursts[0].addr + 40'(8 * beat_number);
                axi_rvalid <= 1'b1;
                axi_rdata  <= memory(addr);
                axi_rresp  <= (addr == error_addr) ? 2'b10 : 2'b00;
                axi_rlast  <= beat_number == int'(bursts[0].len);
                if (beat_number == int'(bursts[0].len)) begin
                    beat_number = 0;
                    void'(bursts.pop_front());
                end else begin
                    beat_number = beat_number + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Transmit FIFO and link transmitter model
    // ------------------------------------------------------------------------

    logic [35:0] fifo[$];
    realtime     fifo_stamp[$];
    int         pushed    = 0;
    int         popped    = 0;
    int         popped_d1 = 0;
    int         popped_d2 = 0;

    always @(posedge clk) begin
        if (rst_n && txf_valid && txf_ready) begin
            fifo.push_back(txf_data);
            fifo_stamp.push_back($realtime);
            pushed = pushed + 1;
        end
        popped_d1 <= popped;
        popped_d2 <= popped_d1;
        txf_ready <= rst_n && (pushed + ((txf_valid && txf_ready) ? 1 : 0) - popped_d2) < FIFO_DEPTH;
    end

    // Words reach the link side two link cycles after they are written,
    // as through the Gray-pointer synchronizer.
    typedef enum {LINK_IDLE, LINK_FRAME, LINK_TAIL} link_state_t;

    link_state_t link_state = LINK_IDLE;
    int          tail_words = 0;
    int          underruns  = 0;
    realtime     sof_time;

    logic [35:0] frame_words[$];

    always @(posedge clk_link) begin
        logic ready_word;
        ready_word = fifo.size() > 0 && ($realtime - fifo_stamp[0]) >= 2.0 * LINK_PERIOD;
        case (link_state)
            LINK_IDLE: begin
                if (ready_word) begin
                    if (!fifo[0][32]) begin
                        $display("ERROR: frame does not start with a first word");
                        errors++;
                    end
                    sof_time   = $realtime;
                    link_state = LINK_FRAME;
                end
            end
            LINK_FRAME: begin
                if (!ready_word) begin
                    underruns++;
                    link_state = LINK_IDLE;
                    frame_words.delete();
                end else begin
                    logic [35:0] w;
                    w = fifo.pop_front();
                    void'(fifo_stamp.pop_front());
                    popped = popped + 1;
                    frame_words.push_back(w);
                    if (w[33]) begin
                        check_frame();
                        frame_words.delete();
                        link_state = LINK_TAIL;
                        tail_words = 0;
                    end
                end
            end
            default: begin
                tail_words++;
                if (tail_words == 2 + MIN_GAP)
                    link_state = LINK_IDLE;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Expected frames
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [7:0]  index;
        logic [7:0]  gen;
        logic [3:0]  round;
        logic [5:0]  frame;
        logic        last;
        logic [31:0] rel;
        logic [11:0] bytes;
        logic        bad;
    } data_frame_t;

    typedef struct packed {
        logic [15:0] ox_id;
        logic [5:0]  pointer;
        logic [3:0]  round;
        logic        final_ack;
        logic        error;
    } ack_frame_t;

    data_frame_t expect_data[$];
    ack_frame_t  expect_ackf[$];
    logic        expect_ctlf[$];
    logic [15:0] expect_fack[$];
    logic [15:0] expect_sent[$];
    logic [15:0] expect_rderr[$];

    int data_frames   = 0;
    int ack_frames    = 0;
    int fack_frames   = 0;
    int ctl_frames    = 0;
    int fack_carried  = 0;
    int full_frames   = 0;
    realtime last_full_sof = 0;
    logic    last_was_full = 1'b0;
    real     interval_sum  = 0.0;
    real     interval_max  = 0.0;
    int      intervals     = 0;
    logic    measuring     = 1'b0;

    function automatic void check_word(input int n, input logic [35:0] got, input logic [35:0] want, input string what);
        if (got !== want) begin
            $display("ERROR: %s word %0d is %h, expected %h", what, n, got, want);
            errors++;
        end
    endfunction

    // byte lane 0 of a beat goes first on the link
    function automatic logic [31:0] swap(input logic [31:0] lanes);
        return {lanes[7:0], lanes[15:8], lanes[23:16], lanes[31:24]};
    endfunction

    function automatic logic [35:0] flagged(input logic [31:0] word, input logic first, input logic last,
                                            input logic sel, input logic abort);
        return {abort, sel, last, first, word};
    endfunction

    task automatic check_frame();
        int          n;
        logic [7:0]  r_ctl;
        n     = frame_words.size();
        r_ctl = frame_words[0][31:24];
        if (n < 6) begin
            $display("ERROR: frame of %0d words", n);
            errors++;
            return;
        end
        for (int k = 1; k < n; k++) begin
            if (frame_words[k][32]) begin
                $display("ERROR: first-word flag inside a frame");
                errors++;
            end
        end
        if (r_ctl == 8'h01) begin
            data_frame_t f;
            logic [39:0] src;
            logic [15:0] rx_id;
            data_frames++;
            if (expect_data.size() == 0) begin
                $display("ERROR: unexpected data frame");
                errors++;
                return;
            end
            f   = expect_data.pop_front();
            src = {CACHE_BASE, 12'd0} + {8'd0, f.rel};
            rx_id = frame_words[4][15:0];
            if (rx_id != 16'hFFFF) begin
                fack_carried++;
                if (expect_fack.size() == 0 || expect_fack[0] != rx_id) begin
                    $display("ERROR: RX_ID %h out of order", rx_id);
                    errors++;
                end else begin
                    void'(expect_fack.pop_front());
                end
            end
            check_word(0, frame_words[0], flagged({8'h01, PARTNER_ID}, 1'b1, 1'b0, f.frame == 6'd0, 1'b0), "data");
            check_word(1, frame_words[1], flagged({8'h00, LOCAL_ID}, 1'b0, 1'b0, 1'b0, 1'b0), "data");
            check_word(2, frame_words[2], flagged({8'hE5, f.last ? 24'h080008 : 24'h000008}, 1'b0, 1'b0, 1'b0, 1'b0), "data");
            check_word(3, frame_words[3], flagged({4'h0, f.round, 8'h00, 10'd0, f.frame}, 1'b0, 1'b0, 1'b0, 1'b0), "data");
            check_word(4, frame_words[4], flagged({f.gen, f.index, rx_id}, 1'b0, 1'b0, 1'b0, 1'b0), "data");
            check_word(5, frame_words[5], flagged(f.rel, 1'b0, 1'b0, 1'b0, 1'b0), "data");
            if (n != 6 + int'(f.bytes) / 4 && !(f.bytes == 12'd0 && n == 6 + 512)) begin
                $display("ERROR: data frame %0d of exchange %h has %0d words", f.frame, {f.gen, f.index}, n);
                errors++;
            end else begin
                for (int k = 6; k < n; k++) begin
                    logic [63:0] beat;
                    logic        last_word;
                    beat      = memory(src + 40'(8 * ((k - 6) / 2)));
                    last_word = k == n - 1;
                    check_word(k, frame_words[k],
                               flagged(((k - 6) % 2 == 0) ? swap(beat[31:0]) : swap(beat[63:32]), 1'b0, last_word,
                                       last_word & f.last, last_word & f.bad), "payload");
                end
            end
            if (n == 6 + 512) begin
                if (measuring && last_was_full) begin
                    real gap;
                    gap = (sof_time - last_full_sof) / CORE_PERIOD;
                    interval_sum += gap;
                    intervals++;
                    if (gap > interval_max)
                        interval_max = gap;
                end
                last_full_sof = sof_time;
                last_was_full = 1'b1;
                full_frames++;
            end else begin
                last_was_full = 1'b0;
            end
        end else begin
            last_was_full = 1'b0;
            if (n != 6) begin
                $display("ERROR: control frame of %0d words", n);
                errors++;
            end
            if (r_ctl == 8'hC0) begin
                ack_frame_t a;
                logic       from_ackf;
                from_ackf = 1'b0;
                if (expect_ackf.size() > 0) begin
                    a = expect_ackf[0];
                    from_ackf = frame_words[4][31:16] == a.ox_id && frame_words[5][1:0] == {a.error, a.final_ack}
                             && frame_words[3][5:0] == a.pointer;
                end
                if (from_ackf) begin
                    void'(expect_ackf.pop_front());
                    ack_frames++;
                end else begin
                    if (expect_fack.size() == 0) begin
                        $display("ERROR: unexpected ACK frame for %h", frame_words[4][31:16]);
                        errors++;
                        return;
                    end
                    a.ox_id     = expect_fack.pop_front();
                    a.pointer   = 6'd0;
                    a.round     = 4'd0;
                    a.final_ack = 1'b1;
                    a.error     = 1'b0;
                    fack_frames++;
                end
                check_word(0, frame_words[0], flagged({8'hC0, PARTNER_ID}, 1'b1, 1'b0, 1'b0, 1'b0), "ack");
                check_word(1, frame_words[1], flagged({8'h00, LOCAL_ID}, 1'b0, 1'b0, 1'b0, 1'b0), "ack");
                check_word(2, frame_words[2], flagged({8'hE5, 24'h800000}, 1'b0, 1'b0, 1'b0, 1'b0), "ack");
                check_word(3, frame_words[3], flagged({4'h0, a.round, 8'h00, 10'd0, a.pointer}, 1'b0, 1'b0, 1'b0, 1'b0), "ack");
                check_word(4, frame_words[4], flagged({a.ox_id, 16'hFFFF}, 1'b0, 1'b0, 1'b0, 1'b0), "ack");
                check_word(5, frame_words[5], flagged({30'd0, a.error, a.final_ack}, 1'b0, 1'b1, 1'b1, 1'b0), "ack");
            end else if (r_ctl == 8'hC8 || r_ctl == 8'hC9) begin
                ctl_frames++;
                if (expect_ctlf.size() == 0 || expect_ctlf[0] != r_ctl[0]) begin
                    $display("ERROR: unexpected RESTART frame %h", r_ctl);
                    errors++;
                end else begin
                    void'(expect_ctlf.pop_front());
                end
                check_word(0, frame_words[0], flagged({r_ctl, PARTNER_ID}, 1'b1, 1'b0, 1'b0, 1'b0), "restart");
                check_word(2, frame_words[2], flagged({8'hE5, 24'h800000}, 1'b0, 1'b0, 1'b0, 1'b0), "restart");
                check_word(3, frame_words[3], flagged(32'd0, 1'b0, 1'b0, 1'b0, 1'b0), "restart");
                check_word(4, frame_words[4], flagged(32'hFFFF_FFFF, 1'b0, 1'b0, 1'b0, 1'b0), "restart");
                check_word(5, frame_words[5], flagged(32'd0, 1'b0, 1'b1, 1'b1, 1'b0), "restart");
            end else begin
                $display("ERROR: unknown R_CTL %h", r_ctl);
                errors++;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Job reports
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n && sent_valid && sent_ready) begin
            if (expect_sent.size() == 0 || expect_sent[0] != {sent_gen, sent_index}) begin
                $display("ERROR: unexpected sent report %h", {sent_gen, sent_index});
                errors++;
            end else begin
                void'(expect_sent.pop_front());
            end
        end
        if (rst_n && rderr_valid && rderr_ready) begin
            if (expect_rderr.size() == 0 || expect_rderr[0] != {rderr_gen, rderr_index}) begin
                $display("ERROR: unexpected read error report %h", {rderr_gen, rderr_index});
                errors++;
            end else begin
                void'(expect_rderr.pop_front());
            end
        end
        if (rst_n && data_hold && u_seg.start_data) begin
            $display("ERROR: data frame started while held");
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    typedef enum {JOB, FACK, ACKF, CTLF} channel_t;

    task automatic send_job(input logic [7:0] index, input logic [7:0] gen, input logic [4:0] entry,
                            input logic [5:0] first, input logic [5:0] frames, input logic [3:0] round,
                            input logic [39:0] bad_addr);
        logic [31:0] base;
        logic [16:0] length;
        base   = {table_slot[entry], table_offset[entry]};
        length = table_length[entry];
        for (int n = first; n < frames; n++) begin
            data_frame_t f;
            logic [39:0] src;
            int          bytes;
            bytes   = (int'(length) - 2048 * n > 2048) ? 2048 : int'(length) - 2048 * n;
            f.index = index;
            f.gen   = gen;
            f.round = round;
            f.frame = 6'(n);
            f.last  = n == frames - 1;
            f.rel   = base + 32'(2048 * n);
            f.bytes = 12'(bytes);
            src     = {CACHE_BASE, 12'd0} + {8'd0, f.rel};
            f.bad   = bad_addr >= src && bad_addr < src + 40'(bytes);
            expect_data.push_back(f);
            if (f.bad && (expect_rderr.size() == 0 || expect_rderr[$] != {gen, index}))
                expect_rderr.push_back({gen, index});
        end
        expect_sent.push_back({gen, index});
        @(negedge clk);
        job_valid  = 1'b1;
        job_index  = index;
        job_gen    = gen;
        job_entry  = entry;
        job_first  = first;
        job_frames = frames;
        job_round  = round;
        handshake(JOB);
        job_valid = 1'b0;
    endtask

    // Inputs change at the falling edge and ready is sampled just after it,
    // so the testbench never races the rising edge or its own processes.
    task automatic handshake(input channel_t channel);
        logic taken;
        taken = 1'b0;
        while (!taken) begin
            #1;
            case (channel)
                JOB:     taken = job_ready;
                FACK:    taken = fack_ready;
                ACKF:    taken = ackf_ready;
                default: taken = ctlf_ready;
            endcase
            @(negedge clk);
        end
    endtask

    task automatic send_fack(input logic [15:0] ox_id);
        expect_fack.push_back(ox_id);
        @(negedge clk);
        fack_valid = 1'b1;
        fack_ox_id = ox_id;
        handshake(FACK);
        fack_valid = 1'b0;
    endtask

    task automatic send_ackf(input logic [15:0] ox_id, input logic [5:0] pointer, input logic [3:0] round,
                             input logic final_ack, input logic error);
        ack_frame_t a;
        a.ox_id     = ox_id;
        a.pointer   = pointer;
        a.round     = round;
        a.final_ack = final_ack;
        a.error     = error;
        expect_ackf.push_back(a);
        @(negedge clk);
        ackf_valid   = 1'b1;
        ackf_ox_id   = ox_id;
        ackf_pointer = pointer;
        ackf_round   = round;
        ackf_final   = final_ack;
        ackf_error   = error;
        handshake(ACKF);
        ackf_valid = 1'b0;
    endtask

    task automatic send_ctlf(input logic kind);
        expect_ctlf.push_back(kind);
        @(negedge clk);
        ctlf_valid = 1'b1;
        ctlf_kind  = kind;
        handshake(CTLF);
        ctlf_valid = 1'b0;
    endtask

    task automatic wait_drained(input int limit);
        int waited;
        waited = 0;
        while ((expect_data.size() > 0 || expect_ackf.size() > 0 || expect_ctlf.size() > 0
                || expect_fack.size() > 0 || expect_sent.size() > 0 || expect_rderr.size() > 0)
               && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit) begin
            $display("ERROR: timed out with %0d data, %0d ACK, %0d RESTART, %0d final ACK frames, %0d sent, %0d read error reports due",
                     expect_data.size(), expect_ackf.size(), expect_ctlf.size(), expect_fack.size(),
                     expect_sent.size(), expect_rderr.size());
            errors++;
        end
    endtask

    logic fack_stream = 1'b0;
    int   idle_facks  = 0;

    initial begin
        // final ACKs arriving during the line-rate stretch
        wait (rst_n);
        forever begin
            repeat (800) @(posedge clk);
            if (fack_stream)
                send_fack(16'h0100 + 16'(cycle % 256));
        end
    end

    initial begin
        for (int e = 0; e < 32; e++) begin
            table_slot[e]   = 16'd0;
            table_offset[e] = 16'd0;
            table_length[e] = 17'd8;
        end
        table_slot[0] = 16'd3;    table_offset[0] = 16'h0000; table_length[0] = 17'h10000;
        table_slot[1] = 16'd7;    table_offset[1] = 16'h1238; table_length[1] = 17'h08000;
        table_slot[2] = 16'd9;    table_offset[2] = 16'h0100; table_length[2] = 17'h00008;
        table_slot[3] = 16'd9;    table_offset[3] = 16'h0800; table_length[3] = 17'h00808;
        table_slot[4] = 16'h20;   table_offset[4] = 16'h0000; table_length[4] = 17'h01800;
        table_slot[5] = 16'd4;    table_offset[5] = 16'h0010; table_length[5] = 17'h00FF8;

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(posedge clk);

        // line rate, aligned and unaligned exchanges with final ACKs riding
        measuring   = 1'b1;
        fack_stream = 1'b1;
        send_job(8'h05, 8'h01, 5'd0, 6'd0, 6'd32, 4'd0, 40'hFF_FFFF_FFF8);
        send_job(8'h06, 8'h01, 5'd1, 6'd0, 6'd16, 4'd0, 40'hFF_FFFF_FFF8);
        send_job(8'h07, 8'h02, 5'd0, 6'd0, 6'd32, 4'd0, 40'hFF_FFFF_FFF8);
        wait_drained(90000);
        fack_stream = 1'b0;
        measuring   = 1'b0;
        wait_drained(5000);
        $display("FIGURE tx_frame_cycles %0.1f (max %0.1f over %0d intervals, %0d full frames, latency %0d)",
                 interval_sum / intervals, interval_max, intervals, full_frames, READ_LATENCY);
        $display("final ACKs carried in RX_ID: %0d, sent as ACK frames: %0d", fack_carried, fack_frames);
        if (intervals < 60 || interval_max > real'(LINE_RATE)) begin
            $display("ERROR: line rate missed");
            errors++;
        end
        if (underruns != 0) begin
            $display("ERROR: %0d underruns at line rate", underruns);
            errors++;
        end

        // control frames between data frames, short frames
        idle_facks = fack_frames;
        fork
            send_job(8'h10, 8'h03, 5'd2, 6'd0, 6'd1, 4'd0, 40'hFF_FFFF_FFF8);
            send_ackf(16'h0203, 6'd3, 4'd1, 1'b0, 1'b0);
            send_ctlf(1'b0);
        join
        send_job(8'h11, 8'h03, 5'd3, 6'd0, 6'd2, 4'd0, 40'hFF_FFFF_FFF8);
        send_ackf(16'h0304, 6'd0, 4'd2, 1'b1, 1'b1);
        wait_drained(20000);

        // held data frames, resend round from frame 1
        @(negedge clk);
        data_hold = 1'b1;
        send_job(8'h12, 8'h04, 5'd5, 6'd1, 6'd2, 4'd2, 40'hFF_FFFF_FFF8);
        send_ctlf(1'b1);
        send_ackf(16'h0405, 6'd1, 4'd0, 1'b0, 1'b1);
        send_fack(16'h0777);
        repeat (3000) @(posedge clk);
        if (expect_data.size() != 1 || expect_ctlf.size() != 0 || expect_fack.size() != 0) begin
            $display("ERROR: hold not kept or control frames not sent while held");
            errors++;
        end
        @(negedge clk);
        data_hold = 1'b0;
        wait_drained(20000);

        // final ACK on an idle link
        send_fack(16'h0888);
        wait_drained(20000);
        if (fack_frames - idle_facks != 2) begin
            $display("ERROR: %0d final ACK frames, expected 2", fack_frames - idle_facks);
            errors++;
        end

        // read error in frame 1 of three
        error_addr = {CACHE_BASE, 12'd0} + {8'd0, 16'h0020, 16'h0000} + 40'd2048 + 40'd520;
        send_job(8'h13, 8'h05, 5'd4, 6'd0, 6'd3, 4'd0, error_addr);
        wait_drained(20000);

        // core reset in the middle of a frame, with the fabric and the FIFO
        // reset alike, then a job in the first cycle after it
        error_addr = 40'hFF_FFFF_FFF8;
        send_job(8'h14, 8'h06, 5'd0, 6'd0, 6'd32, 4'd0, error_addr);
        repeat (1500) @(negedge clk);
        rst_n = 1'b0;
        #1;
        if (txf_valid || axi_arvalid || axi_rready || sent_valid || rderr_valid || fetch_valid || beat_valid) begin
            $display("ERROR: outputs active in reset");
            errors++;
        end
        bursts.delete();
        beat_number = 0;
        open_bursts = 0;
        held_beats  = 0;
        axi_rvalid  = 1'b0;
        fifo.delete();
        fifo_stamp.delete();
        pushed      = 0;
        popped      = 0;
        link_state  = LINK_IDLE;
        frame_words.delete();
        expect_data.delete();
        expect_sent.delete();
        expect_fack.delete();
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        send_job(8'h15, 8'h07, 5'd3, 6'd0, 6'd2, 4'd0, error_addr);
        wait_drained(20000);

        repeat (100) @(posedge clk);
        $display("%0d data, %0d ACK, %0d final ACK, %0d RESTART frames, %0d bursts (at most %0d in flight, %0d beats held), %0d underruns",
                 data_frames, ack_frames, fack_frames, ctl_frames, ar_count, max_open, max_held, underruns);
        if (underruns != 0) begin
            $display("ERROR: underruns");
            errors++;
        end
        if (errors == 0)
            $display("PASS mle_seg_tb");
        else
            $fatal(1, "FAIL mle_seg_tb: %0d errors", errors);
        $finish;
    end

endmodule
