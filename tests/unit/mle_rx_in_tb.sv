// ============================================================================
// mle_rx_in_tb.sv : receive intake unit testbench
// ============================================================================

`timescale 1ns/1ps

module tb;

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #6.25 clk = ~clk;

    integer errors = 0;
    integer checks = 0;

    localparam [23:0] LOCAL   = 24'h000001;
    localparam [23:0] PARTNER = 24'h000002;

    // ------------------------------------------------------------------------
    // Receive FIFO model, first word fall-through
    // ------------------------------------------------------------------------

    reg  [35:0] fifo [0:4095];
    integer     fifo_head = 0;
    integer     fifo_tail = 0;
    wire        rxf_valid = (fifo_head != fifo_tail);
    wire [35:0] rxf_data  = fifo[fifo_head % 4096];
    wire        rxf_ready;

    always @(posedge clk) begin
        if (rxf_valid && rxf_ready)
            fifo_head <= fifo_head + 1;
    end

    task automatic put(input [35:0] word);
        fifo[fifo_tail % 4096] = word;
        fifo_tail = fifo_tail + 1;
    endtask

    task automatic put_frame(input [7:0] r_ctl, input [23:0] d_id, input [23:0] f_ctl,
                             input [7:0] seq_id, input [15:0] seq_cnt, input [15:0] ox_id,
                             input [15:0] rx_id, input [31:0] param, input integer words,
                             input [4:0] status);
        integer k;
        put({4'b0001, r_ctl, d_id});
        put({4'b0000, 8'h00, PARTNER});
        put({4'b0000, 8'hE5, f_ctl});
        put({4'b0000, seq_id, 8'h00, seq_cnt});
        put({4'b0000, ox_id, rx_id});
        put({4'b0000, param});
        for (k = 0; k < words; k = k + 1)
            put({4'b0000, ox_id, k[15:0]});
        put({4'b0010, 27'd0, status});
    endtask

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg         cfg_loaded = 1'b1;
    reg         link_up = 1'b1;
    reg         st_ready = 1'b1;
    reg         aq_ready = 1'b0;
    reg         cm_release_valid = 1'b0;
    reg  [1:0]  cm_release_buffer = 2'd0;
    reg         wr_release_valid = 1'b0;
    reg  [1:0]  wr_release_buffer = 2'd0;
    reg         cm_stale = 1'b0;
    reg         pin_ack = 1'b0;
    reg  [4:0]  pin_entry = 5'd0;

    wire        pin_req;
    wire [7:0]  pin_index;
    wire        st_valid;
    wire        st_good;
    wire [1:0]  st_buffer;
    wire [4:0]  st_entry;
    wire [7:0]  st_index;
    wire [7:0]  st_gen;
    wire [4:0]  st_seq;
    wire [3:0]  st_round;
    wire        st_last;
    wire [31:0] st_offset;
    wire [8:0]  st_beats;
    wire        aq_valid;
    wire [1:0]  aq_kind;
    wire [15:0] aq_ox_id;
    wire [5:0]  aq_pointer;
    wire [3:0]  aq_round;
    wire        aq_final;
    wire        aq_error;
    wire        aq_after_data;
    wire [3:0]  pay_p0_en;
    wire        pay_p0_we;
    wire [3:0]  pay_p0_mask;
    wire [8:0]  pay_p0_addr;
    wire [31:0] pay_p0_wdata;
    wire        rx_empty;
    wire [2:0]  rrdy_count;
    wire        ev_hdr_error;

    mle_rx_in dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .cfg_loaded        (cfg_loaded),
        .local_id          (LOCAL),
        .partner_id        (PARTNER),
        .link_up           (link_up),
        .rxf_valid         (rxf_valid),
        .rxf_ready         (rxf_ready),
        .rxf_data          (rxf_data),
        .pin_req           (pin_req),
        .pin_index         (pin_index),
        .pin_ack           (pin_ack),
        .pin_entry         (pin_entry),
        .st_valid          (st_valid),
        .st_ready          (st_ready),
        .st_good           (st_good),
        .st_buffer         (st_buffer),
        .st_entry          (st_entry),
        .st_index          (st_index),
        .st_gen            (st_gen),
        .st_seq            (st_seq),
        .st_round          (st_round),
        .st_last           (st_last),
        .st_offset         (st_offset),
        .st_beats          (st_beats),
        .aq_valid          (aq_valid),
        .aq_ready          (aq_ready),
        .aq_kind           (aq_kind),
        .aq_ox_id          (aq_ox_id),
        .aq_pointer        (aq_pointer),
        .aq_round          (aq_round),
        .aq_final          (aq_final),
        .aq_error          (aq_error),
        .aq_after_data     (aq_after_data),
        .pay_p0_en         (pay_p0_en),
        .pay_p0_we         (pay_p0_we),
        .pay_p0_mask       (pay_p0_mask),
        .pay_p0_addr       (pay_p0_addr),
        .pay_p0_wdata      (pay_p0_wdata),
        .cm_release_valid  (cm_release_valid),
        .cm_release_buffer (cm_release_buffer),
        .wr_release_valid  (wr_release_valid),
        .wr_release_buffer (wr_release_buffer),
        .cm_stale          (cm_stale),
        .rx_empty          (rx_empty),
        .rrdy_count        (rrdy_count),
        .ev_hdr_error      (ev_hdr_error)
    );

    // ------------------------------------------------------------------------
    // Pin responder, three cycles per pin
    // ------------------------------------------------------------------------

    integer pin_wait = 0;
    integer pins = 0;
    reg [7:0] last_pin_index;

    always @(posedge clk) begin
        pin_ack <= 1'b0;
        if (pin_req && !pin_ack) begin
            pin_wait = pin_wait + 1;
            if (pin_wait == 3) begin
                pin_ack   <= 1'b1;
                pin_entry <= 5'd7;
                pins = pins + 1;
                last_pin_index = pin_index;
                pin_wait = 0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    reg [31:0] pay_mem [0:3][0:511];
    integer    pay_writes = 0;
    integer    statuses = 0;
    integer    hdr_errors = 0;
    reg        s_good;
    reg [1:0]  s_buffer;
    reg [4:0]  s_entry;
    reg [7:0]  s_index;
    reg [7:0]  s_gen;
    reg [4:0]  s_seq;
    reg [3:0]  s_round;
    reg        s_last;
    reg [31:0] s_offset;
    reg [8:0]  s_beats;
    integer    b;

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            if (pay_p0_en[b] && pay_p0_we) begin
                pay_mem[b][pay_p0_addr] = pay_p0_wdata;
                pay_writes = pay_writes + 1;
            end
        end
        if (st_valid && st_ready) begin
            statuses = statuses + 1;
            s_good   = st_good;
            s_buffer = st_buffer;
            s_entry  = st_entry;
            s_index  = st_index;
            s_gen    = st_gen;
            s_seq    = st_seq;
            s_round  = st_round;
            s_last   = st_last;
            s_offset = st_offset;
            s_beats  = st_beats;
        end
        if (ev_hdr_error)
            hdr_errors = hdr_errors + 1;
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task automatic check(input bit ok, input string what);
        checks = checks + 1;
        if (!ok) begin
            errors = errors + 1;
            $display("ERROR %s at %0t", what, $time);
        end
    endtask

    task automatic drain();
        integer guard;
        guard = 0;
        while ((fifo_head != fifo_tail) && (guard < 5000)) begin
            @(negedge clk);
            guard = guard + 1;
        end
        repeat (4) @(negedge clk);
    endtask

    task automatic release_buffer(input [1:0] buffer, input from_write);
        @(negedge clk);
        if (from_write) begin
            wr_release_valid  = 1'b1;
            wr_release_buffer = buffer;
        end else begin
            cm_release_valid  = 1'b1;
            cm_release_buffer = buffer;
        end
        @(negedge clk);
        wr_release_valid = 1'b0;
        cm_release_valid = 1'b0;
        @(negedge clk);
    endtask

    function automatic [2:0] gray(input [2:0] value);
        gray = value ^ (value >> 1);
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer k;
    bit     ok;

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // good data frame
        put_frame(8'h01, LOCAL, 24'h000008, 8'd0, 16'd1, 16'h0233, 16'hFFFF, 32'h0005_0800, 8, 5'b00001);
        drain();
        check(pins == 1 && last_pin_index == 8'h33, "context pinned by index");
        check(pay_writes == 8, "eight payload words written");
        ok = 1'b1;
        for (k = 0; k < 8; k = k + 1)
            ok = ok && (pay_mem[0][k] == {16'h0233, k[15:0]});
        check(ok, "payload words in buffer 0");
        check(statuses == 1 && s_good && s_buffer == 2'd0 && s_entry == 5'd7, "status to the commit");
        check(s_index == 8'h33 && s_gen == 8'h02 && s_seq == 5'd1 && s_round == 4'd0, "status header fields");
        check(!s_last && s_offset == 32'h0005_0800 && s_beats == 9'd4, "status offset and beats");
        check(!rx_empty, "buffer 0 occupied");

        // second buffer, final ACK in RX_ID, End_Sequence
        put_frame(8'h01, LOCAL, 24'h080008, 8'd1, 16'd2, 16'h0233, 16'h0105, 32'h0005_1000, 2, 5'b00101);
        drain();
        check(statuses == 2 && s_good && s_buffer == 2'd1 && s_last && s_round == 4'd1, "second frame in buffer 1");
        check(aq_valid && aq_kind == 2'd1 && aq_ox_id == 16'h0105 && aq_final, "final ACK from RX_ID queued");
        @(negedge clk);
        aq_ready = 1'b1;
        @(negedge clk);
        aq_ready = 1'b0;
        check(!aq_valid, "ACK queue drained");

        // CRC error on a pinned frame
        put_frame(8'h01, LOCAL, 24'h000008, 8'd0, 16'd3, 16'h0233, 16'hFFFF, 32'h0005_1800, 4, 5'b00000);
        drain();
        check(statuses == 3 && !s_good && s_buffer == 2'd2, "CRC error reaches the commit as bad");
        check(pins == 4 - 1, "pinned at header time");

        // the commit and the write unit release buffers 0 to 2
        check(rrdy_count == gray(3'd0), "no R_RDY yet");
        release_buffer(2'd2, 1'b0);
        release_buffer(2'd0, 1'b1);
        release_buffer(2'd1, 1'b1);
        check(rrdy_count == gray(3'd3), "three R_RDYs due");
        check(rx_empty, "all buffers free");

        // header error, no pin
        put_frame(8'h01, 24'h000009, 24'h000008, 8'd0, 16'd0, 16'h0240, 16'hFFFF, 32'h0, 4, 5'b00001);
        drain();
        check(pins == 3 && statuses == 3, "wrong D_ID not pinned");
        check(hdr_errors == 1, "header error counted");
        check(rrdy_count == gray(3'd4), "header error returns its credit");

        // odd payload length
        put_frame(8'h01, LOCAL, 24'h000008, 8'd0, 16'd0, 16'h0241, 16'hFFFF, 32'h0, 3, 5'b00001);
        drain();
        check(statuses == 4 && !s_good, "odd length is bad");
        release_buffer(s_buffer, 1'b0);

        // ACK frame and RESTART
        put_frame(8'hC0, LOCAL, 24'h800000, 8'd3, 16'd5, 16'h0312, 16'hFFFF, 32'h3, 0, 5'b00101);
        put_frame(8'hC8, LOCAL, 24'h800000, 8'd0, 16'd0, 16'hFFFF, 16'hFFFF, 32'h0, 0, 5'b00101);
        drain();
        check(aq_valid && aq_kind == 2'd0 && aq_ox_id == 16'h0312 && aq_pointer == 6'd5
              && aq_round == 4'd3 && aq_final && aq_error, "ACK frame fields");
        @(negedge clk);
        aq_ready = 1'b1;
        @(negedge clk);
        check(aq_valid && aq_kind == 2'd2, "RESTART queued");
        check(aq_after_data, "first RESTART marked as after data");
        @(negedge clk);
        aq_ready = 1'b0;
        check(rrdy_count == gray(3'd7), "ACK and RESTART buffers released at once");

        // four buffers held, fifth frame overruns
        for (k = 0; k < 4; k = k + 1)
            put_frame(8'h01, LOCAL, 24'h000008, 8'd0, k[15:0], 16'h0250, 16'hFFFF, {16'd0, k[4:0], 11'd0}, 2, 5'b00001);
        drain();
        check(statuses == 8 && s_buffer == 2'd3, "four frames in four buffers");
        put_frame(8'h01, LOCAL, 24'h000008, 8'd0, 16'd4, 16'h0250, 16'hFFFF, 32'h2000, 2, 5'b00001);
        drain();
        check(statuses == 8 && hdr_errors == 2, "overrun dropped and counted");
        check(rrdy_count == gray(3'd7), "overrun returns no R_RDY");

        // link down: releases return no R_RDY
        link_up = 1'b0;
        release_buffer(2'd0, 1'b1);
        check(rrdy_count == gray(3'd7), "no R_RDY while the link is down");
        link_up = 1'b1;
        release_buffer(2'd1, 1'b1);
        release_buffer(2'd2, 1'b1);
        release_buffer(2'd3, 1'b1);
        check(rrdy_count == gray(3'd2), "Gray count wraps");

        // status waits for the commit
        st_ready = 1'b0;
        put_frame(8'h01, LOCAL, 24'h000008, 8'd0, 16'd0, 16'h0260, 16'hFFFF, 32'h0, 2, 5'b00001);
        drain();
        check(statuses == 8 && fifo_head == fifo_tail - 1, "status word held");
        st_ready = 1'b1;
        drain();
        check(statuses == 9 && s_good, "status taken once the commit is ready");

        // configuration not loaded
        cfg_loaded = 1'b0;
        put_frame(8'h01, LOCAL, 24'h000008, 8'd0, 16'd0, 16'h0261, 16'hFFFF, 32'h0, 2, 5'b00001);
        drain();
        check(statuses == 9 && pins == 9 && hdr_errors == 2, "dropped without configuration");
        check(rrdy_count == gray(3'd3), "dropped frame returns its credit");
        cfg_loaded = 1'b1;

        // RESTART marks, a data frame since the previous RESTART or none
        put_frame(8'hC8, LOCAL, 24'h800000, 8'd0, 16'd0, 16'hFFFF, 16'hFFFF, 32'h0, 0, 5'b00101);
        put_frame(8'hC0, LOCAL, 24'h800000, 8'd0, 16'd1, 16'h0313, 16'hFFFF, 32'h0, 0, 5'b00101);
        put_frame(8'hC8, LOCAL, 24'h800000, 8'd0, 16'd0, 16'hFFFF, 16'hFFFF, 32'h0, 0, 5'b00101);
        drain();
        check(aq_valid && aq_kind == 2'd2 && aq_after_data, "RESTART after a data frame marked");
        @(negedge clk);
        aq_ready = 1'b1;
        @(negedge clk);
        check(aq_valid && aq_kind == 2'd0, "ACK frame between the RESTARTs");
        @(negedge clk);
        check(aq_valid && aq_kind == 2'd2 && !aq_after_data, "RESTART with no data frame since the last marked");
        @(negedge clk);
        aq_ready = 1'b0;
        check(!aq_valid, "ACK queue drained after the RESTARTs");
        put_frame(8'h01, LOCAL, 24'h000008, 8'd0, 16'd1, 16'h0262, 16'hFFFF, 32'h0, 2, 5'b00000);
        put_frame(8'hC8, LOCAL, 24'h800000, 8'd0, 16'd0, 16'hFFFF, 16'hFFFF, 32'h0, 0, 5'b00101);
        drain();
        check(aq_valid && aq_kind == 2'd2 && aq_after_data, "a bad data frame also counts");
        @(negedge clk);
        aq_ready = 1'b1;
        @(negedge clk);
        aq_ready = 1'b0;
        release_buffer(s_buffer, 1'b0);

        $display("checks: %0d", checks);
        if (errors == 0)
            $display("PASS mle_rx_in");
        else
            $fatal(1, "FAIL mle_rx_in: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $fatal(1, "FAIL mle_rx_in: time-out");
    end

endmodule
