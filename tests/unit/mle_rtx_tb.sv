// ============================================================================
// mle_rtx_tb.sv : retransmit unit testbench
// ============================================================================

`timescale 1ns/1ps

module tb;

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #6.25 clk = ~clk;

    integer errors = 0;
    integer checks = 0;

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    reg         link_up = 1'b0;
    reg         lost_toggle = 1'b0;
    reg  [6:0]  xchg_timeout = 7'd64;
    reg  [3:0]  retry_limit = 4'd8;
    reg         xchg_valid = 1'b0;
    reg  [4:0]  xchg_entry = 5'd0;
    reg  [5:0]  xchg_frames = 6'd0;
    reg         sent_valid = 1'b0;
    reg  [7:0]  sent_index = 8'd0;
    reg  [7:0]  sent_gen = 8'd0;
    reg         rderr_valid = 1'b0;
    reg  [7:0]  rderr_index = 8'd0;
    reg  [7:0]  rderr_gen = 8'd0;
    reg         aq_valid = 1'b0;
    reg  [1:0]  aq_kind = 2'd0;
    reg  [15:0] aq_ox_id = 16'd0;
    reg  [5:0]  aq_pointer = 6'd0;
    reg  [3:0]  aq_round = 4'd0;
    reg         aq_final = 1'b0;
    reg         aq_error = 1'b0;
    reg         aq_after_data = 1'b1;
    reg         rx_empty = 1'b1;
    reg         ce_valid = 1'b0;
    reg         ce_final = 1'b0;
    reg         ce_error = 1'b0;
    reg  [15:0] ce_ox_id = 16'd0;
    reg  [5:0]  ce_pointer = 6'd0;
    reg  [3:0]  ce_round = 4'd0;
    reg         fin_valid = 1'b0;
    reg  [15:0] fin_ox_id = 16'd0;
    reg         fin_error = 1'b0;
    reg  [15:0] fin_slot = 16'd0;
    reg  [5:0]  fin_frames = 6'd0;
    reg  [5:0]  fin_pointer = 6'd0;
    reg  [3:0]  fin_round = 4'd0;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    wire        core_ready;
    wire        link_up_core;
    wire        xchg_ready;
    wire        job_valid;
    wire [7:0]  job_index;
    wire [7:0]  job_gen;
    wire [4:0]  job_entry;
    wire [5:0]  job_first;
    wire [5:0]  job_frames;
    wire [3:0]  job_round;
    wire        sent_ready;
    wire        rderr_ready;
    wire        done_valid;
    wire [4:0]  done_entry;
    wire [2:0]  done_status;
    wire [15:0] done_ox_id;
    wire [5:0]  done_frames;
    wire        fack_valid;
    wire [15:0] fack_ox_id;
    wire        ackf_valid;
    wire [15:0] ackf_ox_id;
    wire [5:0]  ackf_pointer;
    wire [3:0]  ackf_round;
    wire        ackf_final;
    wire        ackf_error;
    wire        ctlf_valid;
    wire        ctlf_kind;
    wire        data_hold;
    wire        restart_pending;
    wire        icpl_valid;
    wire [63:0] icpl_data;
    wire        aq_ready;
    wire        fin_space;
    wire        pin_req;
    wire [7:0]  pin_index;
    wire        pin_ack;
    wire [4:0]  pin_entry;
    wire        unpin_valid;
    wire [4:0]  unpin_entry;
    wire [4:0]  line_entry;
    wire [15:0] line_out_word;
    wire [31:0] line_ack_word;
    wire        line_write;
    wire [15:0] line_new_out_word;
    wire [31:0] line_new_ack_word;
    wire [7:0]  sw_index;
    wire        sw_hit;
    wire [31:0] sw_in_word;
    wire [31:0] sw_ack_word;
    wire        wb_valid;
    wire [7:0]  wb_index;
    wire        ci_req;
    wire        ci_done;
    wire        swp_en;
    wire [7:0]  swp_addr;
    wire [31:0] ctx1_p1_rdata;
    wire [31:0] ack_p1_rdata;
    wire        ev_resend;
    wire        ev_timeout;
    wire        ev_in_done;

    mle_rtx u_rtx (
        .clk               (clk),
        .rst_n             (rst_n),
        .core_ready        (core_ready),
        .link_up           (link_up),
        .lost_toggle       (lost_toggle),
        .link_up_core      (link_up_core),
        .xchg_timeout      (xchg_timeout),
        .retry_limit       (retry_limit),
        .xchg_valid        (xchg_valid),
        .xchg_ready        (xchg_ready),
        .xchg_entry        (xchg_entry),
        .xchg_frames       (xchg_frames),
        .job_valid         (job_valid),
        .job_ready         (1'b1),
        .job_index         (job_index),
        .job_gen           (job_gen),
        .job_entry         (job_entry),
        .job_first         (job_first),
        .job_frames        (job_frames),
        .job_round         (job_round),
        .sent_valid        (sent_valid),
        .sent_ready        (sent_ready),
        .sent_index        (sent_index),
        .sent_gen          (sent_gen),
        .rderr_valid       (rderr_valid),
        .rderr_ready       (rderr_ready),
        .rderr_index       (rderr_index),
        .rderr_gen         (rderr_gen),
        .done_valid        (done_valid),
        .done_ready        (1'b1),
        .done_entry        (done_entry),
        .done_status       (done_status),
        .done_ox_id        (done_ox_id),
        .done_frames       (done_frames),
        .fack_valid        (fack_valid),
        .fack_ready        (1'b1),
        .fack_ox_id        (fack_ox_id),
        .ackf_valid        (ackf_valid),
        .ackf_ready        (1'b1),
        .ackf_ox_id        (ackf_ox_id),
        .ackf_pointer      (ackf_pointer),
        .ackf_round        (ackf_round),
        .ackf_final        (ackf_final),
        .ackf_error        (ackf_error),
        .ctlf_valid        (ctlf_valid),
        .ctlf_ready        (1'b1),
        .ctlf_kind         (ctlf_kind),
        .data_hold         (data_hold),
        .restart_pending   (restart_pending),
        .ack_flush         (),
        .icpl_valid        (icpl_valid),
        .icpl_ready        (1'b1),
        .icpl_data         (icpl_data),
        .aq_valid          (aq_valid),
        .aq_ready          (aq_ready),
        .aq_kind           (aq_kind),
        .aq_ox_id          (aq_ox_id),
        .aq_pointer        (aq_pointer),
        .aq_round          (aq_round),
        .aq_final          (aq_final),
        .aq_error          (aq_error),
        .aq_after_data     (aq_after_data),
        .rx_empty          (rx_empty),
        .ce_valid          (ce_valid),
        .ce_final          (ce_final),
        .ce_error          (ce_error),
        .ce_ox_id          (ce_ox_id),
        .ce_pointer        (ce_pointer),
        .ce_round          (ce_round),
        .fin_valid         (fin_valid),
        .fin_ox_id         (fin_ox_id),
        .fin_error         (fin_error),
        .fin_slot          (fin_slot),
        .fin_frames        (fin_frames),
        .fin_pointer       (fin_pointer),
        .fin_round         (fin_round),
        .fin_space         (fin_space),
        .pin_req           (pin_req),
        .pin_index         (pin_index),
        .pin_ack           (pin_ack),
        .pin_entry         (pin_entry),
        .unpin_valid       (unpin_valid),
        .unpin_entry       (unpin_entry),
        .line_entry        (line_entry),
        .line_out_word     (line_out_word),
        .line_ack_word     (line_ack_word),
        .line_write        (line_write),
        .line_new_out_word (line_new_out_word),
        .line_new_ack_word (line_new_ack_word),
        .sw_index          (sw_index),
        .sw_hit            (sw_hit),
        .sw_in_word        (sw_in_word),
        .sw_ack_word       (sw_ack_word),
        .wb_valid          (wb_valid),
        .wb_index          (wb_index),
        .ci_req            (ci_req),
        .ci_done           (ci_done),
        .swp_en            (swp_en),
        .swp_addr          (swp_addr),
        .ctx1_p1_rdata     (ctx1_p1_rdata),
        .ack_p1_rdata      (ack_p1_rdata),
        .ev_resend         (ev_resend),
        .ev_timeout        (ev_timeout),
        .ev_in_done        (ev_in_done)
    );

    wire        ctx0_en, ctx1_en, bmp_en, ack_en;
    wire        ctx0_we, ctx1_we, bmp_we, ack_we;
    wire [3:0]  ctx0_mask, ctx1_mask, bmp_mask, ack_mask;
    wire [7:0]  ctx0_addr, ctx1_addr, bmp_addr, ack_addr;
    wire [31:0] ctx0_wdata, ctx1_wdata, bmp_wdata, ack_wdata;
    wire [31:0] ctx0_rdata, ctx1_rdata, bmp_rdata, ack_rdata;
    wire [31:0] unused_p1 [0:1];

    mle_ctx #(
        .HOT_ENTRIES (8)
    ) u_ctx (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .cfg_loaded      (1'b1),
        .core_ready      (core_ready),
        .rx_pin_req      (1'b0),
        .rx_pin_index    (8'd0),
        .rx_pin_ack      (),
        .rx_pin_entry    (),
        .rt_pin_req      (pin_req),
        .rt_pin_index    (pin_index),
        .rt_pin_ack      (pin_ack),
        .rt_pin_entry    (pin_entry),
        .cm_unpin_valid  (1'b0),
        .cm_unpin_entry  (5'd0),
        .wr_unpin_valid  (1'b0),
        .wr_unpin_entry  (5'd0),
        .rt_unpin_valid  (unpin_valid),
        .rt_unpin_entry  (unpin_entry),
        .cm_fire         (1'b0),
        .cm_select       (32'd0),
        .cm_slot         (),
        .cm_word         (),
        .cm_bitmap       (),
        .cm_new_slot     (16'd0),
        .cm_new_word     (32'd0),
        .cm_new_bitmap   (32'd0),
        .cm_new_gen      (1'b0),
        .cm_increment    (1'b0),
        .wd_fire         (1'b0),
        .wd_entry        (5'd0),
        .wd_slot         (),
        .wd_word         (),
        .wd_decrement    (1'b0),
        .wd_set_error    (1'b0),
        .wd_set_done     (1'b0),
        .rt_entry        (line_entry),
        .rt_out_word     (line_out_word),
        .rt_ack_word     (line_ack_word),
        .rt_write        (line_write),
        .rt_new_out_word (line_new_out_word),
        .rt_new_ack_word (line_new_ack_word),
        .sw_index        (sw_index),
        .sw_hit          (sw_hit),
        .sw_in_word      (sw_in_word),
        .sw_ack_word     (sw_ack_word),
        .wb_valid        (wb_valid),
        .wb_index        (wb_index),
        .ci_req          (ci_req),
        .ci_done         (ci_done),
        .ctx0_p0_en      (ctx0_en),
        .ctx0_p0_we      (ctx0_we),
        .ctx0_p0_mask    (ctx0_mask),
        .ctx0_p0_addr    (ctx0_addr),
        .ctx0_p0_wdata   (ctx0_wdata),
        .ctx0_p0_rdata   (ctx0_rdata),
        .ctx1_p0_en      (ctx1_en),
        .ctx1_p0_we      (ctx1_we),
        .ctx1_p0_mask    (ctx1_mask),
        .ctx1_p0_addr    (ctx1_addr),
        .ctx1_p0_wdata   (ctx1_wdata),
        .ctx1_p0_rdata   (ctx1_rdata),
        .bmp_p0_en       (bmp_en),
        .bmp_p0_we       (bmp_we),
        .bmp_p0_mask     (bmp_mask),
        .bmp_p0_addr     (bmp_addr),
        .bmp_p0_wdata    (bmp_wdata),
        .bmp_p0_rdata    (bmp_rdata),
        .ack_p0_en       (ack_en),
        .ack_p0_we       (ack_we),
        .ack_p0_mask     (ack_mask),
        .ack_p0_addr     (ack_addr),
        .ack_p0_wdata    (ack_wdata),
        .ack_p0_rdata    (ack_rdata)
    );

    mle_sram_256x32 u_ctx0 (.clk(clk), .rst_n(rst_n), .test_mode(1'b0),
        .p0_en(ctx0_en), .p0_we(ctx0_we), .p0_mask(ctx0_mask), .p0_addr(ctx0_addr),
        .p0_wdata(ctx0_wdata), .p0_rdata(ctx0_rdata),
        .p1_en(1'b0), .p1_addr(8'd0), .p1_rdata(unused_p1[0]));
    mle_sram_256x32 u_ctx1 (.clk(clk), .rst_n(rst_n), .test_mode(1'b0),
        .p0_en(ctx1_en), .p0_we(ctx1_we), .p0_mask(ctx1_mask), .p0_addr(ctx1_addr),
        .p0_wdata(ctx1_wdata), .p0_rdata(ctx1_rdata),
        .p1_en(swp_en), .p1_addr(swp_addr), .p1_rdata(ctx1_p1_rdata));
    mle_sram_256x32 u_bmp (.clk(clk), .rst_n(rst_n), .test_mode(1'b0),
        .p0_en(bmp_en), .p0_we(bmp_we), .p0_mask(bmp_mask), .p0_addr(bmp_addr),
        .p0_wdata(bmp_wdata), .p0_rdata(bmp_rdata),
        .p1_en(1'b0), .p1_addr(8'd0), .p1_rdata(unused_p1[1]));
    mle_sram_256x32 u_ack (.clk(clk), .rst_n(rst_n), .test_mode(1'b0),
        .p0_en(ack_en), .p0_we(ack_we), .p0_mask(ack_mask), .p0_addr(ack_addr),
        .p0_wdata(ack_wdata), .p0_rdata(ack_rdata),
        .p1_en(swp_en), .p1_addr(swp_addr), .p1_rdata(ack_p1_rdata));

    // ------------------------------------------------------------------------
    // Output monitor
    // ------------------------------------------------------------------------

    integer jobs = 0;
    integer dones = 0;
    integer facks = 0;
    integer ackfs = 0;
    integer icpls = 0;
    integer ctlfs = 0;
    integer resends = 0;
    integer timeouts = 0;
    integer closed_gap_writes = 0;
    integer late_restarts = 0;
    integer late_pins = 0;
    integer cycle = 0;
    integer release_cycle = 0;
    integer restarts_since_reset = 0;
    integer repeat_cycle = 0;
    reg        late_watch = 1'b0;
    reg [7:0]  late_index = 8'd0;
    reg [7:0]  j_index;
    reg [7:0]  j_gen;
    reg [4:0]  j_entry;
    reg [5:0]  j_first;
    reg [5:0]  j_frames;
    reg [3:0]  j_round;
    reg [4:0]  d_entry;
    reg [2:0]  d_status;
    reg [15:0] d_ox_id;
    reg [5:0]  d_frames;
    reg [15:0] f_ox_id;
    reg [15:0] a_ox_id;
    reg [5:0]  a_pointer;
    reg [3:0]  a_round;
    reg        a_final;
    reg        a_error;
    reg [63:0] c_data;
    reg        c_kind;

    always @(posedge clk) begin
        if (job_valid) begin
            jobs = jobs + 1;
            j_index  = job_index;
            j_gen    = job_gen;
            j_entry  = job_entry;
            j_first  = job_first;
            j_frames = job_frames;
            j_round  = job_round;
        end
        if (done_valid) begin
            dones = dones + 1;
            d_entry  = done_entry;
            d_status = done_status;
            d_ox_id  = done_ox_id;
            d_frames = done_frames;
        end
        if (fack_valid) begin
            facks = facks + 1;
            f_ox_id = fack_ox_id;
        end
        if (ackf_valid) begin
            ackfs = ackfs + 1;
            a_ox_id   = ackf_ox_id;
            a_pointer = ackf_pointer;
            a_round   = ackf_round;
            a_final   = ackf_final;
            a_error   = ackf_error;
        end
        if (icpl_valid) begin
            icpls = icpls + 1;
            c_data = icpl_data;
        end
        cycle = cycle + 1;
        if (ctlf_valid) begin
            ctlfs = ctlfs + 1;
            c_kind = ctlf_kind;
        end
        if (ctlf_valid && !ctlf_kind) begin
            restarts_since_reset = restarts_since_reset + 1;
            repeat_cycle = cycle - release_cycle;
        end
        if (ctlf_valid && !ctlf_kind && !restart_pending)
            late_restarts = late_restarts + 1;
        if (line_write && !line_new_ack_word[0] && line_new_ack_word[2])
            closed_gap_writes = closed_gap_writes + 1;
        if (late_watch && pin_req && pin_ack && pin_index == late_index)
            late_pins = late_pins + 1;
        if (ev_resend)
            resends = resends + 1;
        if (ev_timeout)
            timeouts = timeouts + 1;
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

    task automatic idle(input integer cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic new_exchange(input [4:0] entry, input [5:0] frames);
        @(negedge clk);
        xchg_valid  = 1'b1;
        xchg_entry  = entry;
        xchg_frames = frames;
        forever begin
            @(posedge clk);
            if (xchg_ready)
                break;
        end
        @(negedge clk);
        xchg_valid = 1'b0;
        idle(8);
    endtask

    task automatic sent(input [7:0] index, input [7:0] gen);
        @(negedge clk);
        sent_valid = 1'b1;
        sent_index = index;
        sent_gen   = gen;
        forever begin
            @(posedge clk);
            if (sent_ready)
                break;
        end
        @(negedge clk);
        sent_valid = 1'b0;
        idle(8);
    endtask

    task automatic read_error(input [7:0] index, input [7:0] gen);
        @(negedge clk);
        rderr_valid = 1'b1;
        rderr_index = index;
        rderr_gen   = gen;
        forever begin
            @(posedge clk);
            if (rderr_ready)
                break;
        end
        @(negedge clk);
        rderr_valid = 1'b0;
        idle(8);
    endtask

    task automatic core_reset();
        @(negedge clk);
        rst_n = 1'b0;
        idle(3);
        rst_n = 1'b1;
        release_cycle = cycle;
        restarts_since_reset = 0;
    endtask

    task automatic received(input [1:0] kind, input [15:0] ox_id, input [5:0] pointer,
                            input [3:0] round, input final_ack, input error);
        @(negedge clk);
        aq_valid   = 1'b1;
        aq_kind    = kind;
        aq_ox_id   = ox_id;
        aq_pointer = pointer;
        aq_round   = round;
        aq_final   = final_ack;
        aq_error   = error;
        forever begin
            @(posedge clk);
            if (aq_ready)
                break;
        end
        @(negedge clk);
        aq_valid = 1'b0;
        idle(8);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer base;
    integer base_ctlf;
    integer base_resends;
    integer base_dones;
    integer due;
    integer offset;

    initial begin
        idle(3);
        rst_n = 1'b1;
        wait (core_ready);
        idle(4);

        // restart after reset
        check(restart_pending && data_hold, "data held after reset");
        check(ctlfs == 0, "no RESTART before the link is up");
        link_up = 1'b1;
        idle(10);
        check(ctlfs == 1 && c_kind == 1'b0, "RESTART sent once the link is up");
        xchg_timeout = 7'd1;
        idle(2600);
        check(ctlfs >= 2 && c_kind == 1'b0, "RESTART repeated after the timeout");

        // a link reset makes the RESTART due again, and RESTART_ACK ends it
        base = ctlfs;
        link_up = 1'b0;
        idle(20);
        received(2'd3, 16'hFFFF, 6'd0, 4'd0, 1'b0, 1'b0);
        check(!restart_pending && !data_hold, "RESTART_ACK ends the hold");
        link_up = 1'b1;
        idle(2600);
        check(ctlfs == base, "no RESTART due after RESTART_ACK");
        received(2'd3, 16'hFFFF, 6'd0, 4'd0, 1'b0, 1'b0);
        idle(20);
        check(!restart_pending && !data_hold && ctlfs == base, "RESTART_ACK with no restart pending dropped");
        xchg_timeout = 7'd64;
        idle(700);
        base = resends;

        // new exchange, sent, final ACK in RX_ID
        new_exchange(5'd3, 6'd4);
        check(jobs == 1 && j_index == 8'd0 && j_gen == 8'd1 && j_entry == 5'd3, "first job");
        check(j_first == 6'd0 && j_frames == 6'd4 && j_round == 4'd0, "first job frames");
        sent(8'd0, 8'd1);
        received(2'd1, 16'h0100, 6'd0, 4'd0, 1'b1, 1'b0);
        check(dones == 1 && d_entry == 5'd3 && d_status == 3'd0 && d_ox_id == 16'h0100 && d_frames == 6'd4,
              "completion OK");

        // early ACK resend, older round ignored, remote error
        new_exchange(5'd5, 6'd3);
        check(jobs == 2 && j_index == 8'd1, "round-robin index");
        sent(8'd1, 8'd1);
        received(2'd0, 16'h0101, 6'd1, 4'd0, 1'b0, 1'b0);
        check(jobs == 3 && j_first == 6'd1 && j_round == 4'd1, "resend from the ACK pointer");
        check(resends == base + 1, "resend counted");
        sent(8'd1, 8'd1);
        received(2'd0, 16'h0101, 6'd2, 4'd0, 1'b0, 1'b0);
        check(jobs == 3, "older round ignored");
        received(2'd0, 16'h0201, 6'd2, 4'd1, 1'b0, 1'b0);
        check(jobs == 3, "other generation ignored");
        received(2'd0, 16'h0101, 6'd3, 4'd1, 1'b1, 1'b1);
        check(dones == 2 && d_status == 3'd4 && d_entry == 5'd5, "remote error completion");

        // early ACK while frames are still being sent
        new_exchange(5'd6, 6'd5);
        check(jobs == 4 && j_index == 8'd2, "job for gap case");
        received(2'd0, 16'h0102, 6'd2, 4'd0, 1'b0, 1'b0);
        check(jobs == 4, "no resend before the job is sent");
        sent(8'd2, 8'd1);
        check(jobs == 5 && j_first == 6'd2 && j_round == 4'd1, "resend after sent with gap");

        // read error, completed once the job is reported sent
        new_exchange(5'd9, 6'd2);
        read_error(8'd3, 8'd1);
        check(dones == 2, "read error completion waits for the job");
        sent(8'd3, 8'd1);
        check(dones == 3 && d_status == 3'd2 && d_entry == 5'd9, "read error completion");

        // timeout and retry limit
        xchg_timeout = 7'd1;
        retry_limit  = 4'd2;
        new_exchange(5'd11, 6'd2);
        check(j_index == 8'd4, "timeout exchange index");
        sent(8'd4, 8'd1);
        base = jobs;
        idle(2600);
        check(timeouts >= 1 && jobs == base + 1 && j_round == 4'd1 && j_first == 6'd0, "timeout resend");
        sent(8'd4, 8'd1);
        idle(2600);
        check(dones == 4 && d_status == 3'd3 && d_entry == 5'd11, "retry limit completion");
        xchg_timeout = 7'd64;
        retry_limit  = 4'd8;

        // ACK requests and incoming completions
        @(negedge clk);
        ce_valid   = 1'b1;
        ce_final   = 1'b0;
        ce_ox_id   = 16'h0722;
        ce_pointer = 6'd3;
        ce_round   = 4'd2;
        @(negedge clk);
        ce_valid = 1'b0;
        idle(3);
        check(ackfs == 1 && a_ox_id == 16'h0722 && a_pointer == 6'd3 && a_round == 4'd2 && !a_final,
              "early ACK frame");
        @(negedge clk);
        fin_valid   = 1'b1;
        fin_error   = 1'b0;
        fin_ox_id   = 16'h0823;
        fin_slot    = 16'h1234;
        fin_frames  = 6'd7;
        fin_pointer = 6'd7;
        @(negedge clk);
        fin_valid = 1'b0;
        idle(3);
        check(facks == 1 && f_ox_id == 16'h0823, "final ACK to ride in RX_ID");
        check(icpls == 1 && c_data == {1'b1, 3'd0, 6'd0, 6'd7, 16'h0823, 16'h1234, 16'd0}, "incoming completion");
        @(negedge clk);
        fin_valid = 1'b1;
        fin_error = 1'b1;
        @(negedge clk);
        fin_valid = 1'b0;
        idle(3);
        check(ackfs == 2 && a_final && a_error && facks == 1, "final ACK with error as a frame");
        check(icpls == 2 && c_data[62:60] == 3'd5, "write error completion");

        // lost frame: ACK for each unfinished incoming exchange
        u_ctx1.u_macro.mem[200] = {2'b00, 4'd1, 3'd0, 6'd0, 6'd2, 8'd7, 2'b00, 1'b1};
        u_ctx1.u_macro.mem[201] = {2'b00, 4'd0, 3'd0, 6'd3, 6'd3, 8'd9, 2'b01, 1'b1};
        base = ackfs;
        lost_toggle = 1'b1;
        idle(700);
        check(ackfs == base + 1 && a_ox_id == 16'h07C8 && a_pointer == 6'd2 && a_round == 4'd1,
              "lost frame ACK for the open incoming exchange only");

        // link up again: resend every open exchange
        new_exchange(5'd12, 6'd3);
        sent(j_index, j_gen);
        base = jobs;
        link_up = 1'b0;
        idle(20);
        link_up = 1'b1;
        idle(700);
        check(jobs == base + 1 && j_entry == 5'd12 && j_round == 4'd1, "resend after link up");
        sent(j_index, j_gen);

        // partner RESTART, the first after reset is never a repeat
        received(2'd0, {j_gen, j_index}, 6'd2, 4'd1, 1'b0, 1'b0);
        check(jobs == base + 2 && j_first == 6'd2 && j_round == 4'd2, "resend from pointer 2");
        sent(j_index, j_gen);
        base = ctlfs;
        rx_empty = 1'b0;
        aq_after_data = 1'b0;
        received(2'd2, 16'hFFFF, 6'd0, 4'd0, 1'b0, 1'b0);
        idle(50);
        check(ctlfs == base, "no RESTART_ACK while frames are in flight");
        rx_empty = 1'b1;
        idle(1200);
        check(ctlfs == base + 1 && c_kind == 1'b1, "RESTART_ACK sent");
        check(j_first == 6'd0 && j_round == 4'd3 && j_entry == 5'd12, "restart resends from frame 0");
        check(u_ctx1.u_macro.mem[200] == 32'd0, "incoming fields cleared");

        // final ACK while the segmenter holds a job of the exchange
        base = dones;
        received(2'd1, {j_gen, j_index}, 6'd0, 4'd0, 1'b1, 1'b0);
        check(dones == base, "completion waits for the held job");
        sent(j_index, j_gen);
        check(dones == base + 1 && d_entry == 5'd12 && d_status == 3'd0, "completion once the held job is sent");

        // repeated RESTART: answered at once, nothing cleared or resent
        new_exchange(5'd13, 6'd3);
        sent(j_index, j_gen);
        base = jobs;
        base_ctlf = ctlfs;
        u_ctx1.u_macro.mem[210] = {2'b00, 4'd0, 3'd0, 6'd0, 6'd1, 8'd5, 2'b00, 1'b1};
        rx_empty = 1'b0;
        aq_after_data = 1'b0;
        received(2'd2, 16'hFFFF, 6'd0, 4'd0, 1'b0, 1'b0);
        idle(10);
        check(ctlfs == base_ctlf + 1 && c_kind == 1'b1, "repeated RESTART answered at once");
        idle(1200);
        check(ctlfs == base_ctlf + 1, "one answer for the repeat");
        check(jobs == base, "no resend on a repeat");
        check(u_ctx1.u_macro.mem[210][0], "nothing cleared on a repeat");

        // RESTART after a data frame: cleared again
        aq_after_data = 1'b1;
        received(2'd2, 16'hFFFF, 6'd0, 4'd0, 1'b0, 1'b0);
        idle(50);
        check(ctlfs == base_ctlf + 1, "RESTART after data waits for the buffers");
        rx_empty = 1'b1;
        idle(1200);
        check(ctlfs == base_ctlf + 2 && c_kind == 1'b1, "RESTART after data answered");
        check(u_ctx1.u_macro.mem[210] == 32'd0, "RESTART after data clears");
        check(jobs == base + 1 && j_entry == 5'd13 && j_first == 6'd0, "RESTART after data resends");
        sent(j_index, j_gen);

        // RESTART after a link reset: cleared again
        link_up = 1'b0;
        idle(20);
        link_up = 1'b1;
        idle(700);
        sent(j_index, j_gen);
        u_ctx1.u_macro.mem[210] = {2'b00, 4'd0, 3'd0, 6'd0, 6'd1, 8'd5, 2'b00, 1'b1};
        aq_after_data = 1'b0;
        received(2'd2, 16'hFFFF, 6'd0, 4'd0, 1'b0, 1'b0);
        idle(1200);
        check(ctlfs == base_ctlf + 3 && c_kind == 1'b1, "RESTART after link reset answered");
        check(u_ctx1.u_macro.mem[210] == 32'd0, "RESTART after link reset clears");

        // RESTART_ACK taken after the link fall. The restart ends while the
        // link is down, and the link-up pass marks nothing, because the link
        // reset began before the RESTART was answered and no data frame had
        // left. The exchange's job is in the segmenter throughout.
        core_reset();
        wait (core_ready);
        idle(10);
        check(restart_pending && data_hold, "data held after the second reset");
        new_exchange(5'd14, 6'd2);
        check(j_entry == 5'd14 && j_round == 4'd0, "job issued during the restart");
        base = jobs;
        base_resends = resends;
        link_up = 1'b0;
        idle(4);
        received(2'd3, 16'hFFFF, 6'd0, 4'd0, 1'b0, 1'b0);
        check(!restart_pending && !data_hold, "RESTART_ACK during the link reset ends the hold");
        link_up = 1'b1;
        idle(700);
        sent(j_index, j_gen);
        check(jobs == base && resends == base_resends,
              "no resend of an exchange held back by the RESTART across the link reset");
        received(2'd1, {j_gen, j_index}, 6'd0, 4'd0, 1'b1, 1'b0);

        // Final ACK ahead of the link-up action on its line. ACKs of another
        // round keep the action engine busy while the pass finds the waiting
        // exchange, and the final ACK closes the line before the pass's
        // action reads it. A closed line is never written with o_gap.
        new_exchange(5'd15, 6'd2);
        sent(j_index, j_gen);
        base = jobs;
        base_dones = dones;
        link_up = 1'b0;
        idle(20);
        link_up = 1'b1;
        @(negedge clk);
        aq_valid   = 1'b1;
        aq_kind    = 2'd0;
        aq_ox_id   = {j_gen, j_index};
        aq_pointer = 6'd1;
        aq_round   = 4'd5;
        aq_final   = 1'b0;
        aq_error   = 1'b0;
        repeat (100) begin
            @(posedge clk);
            while (!aq_ready)
                @(posedge clk);
        end
        @(negedge clk);
        aq_final = 1'b1;
        @(posedge clk);
        while (!aq_ready)
            @(posedge clk);
        @(negedge clk);
        aq_valid   = 1'b0;
        late_index = j_index;
        late_watch = 1'b1;
        idle(700);
        late_watch = 1'b0;
        check(late_pins == 1, "link-up action on the line after its final ACK");
        check(closed_gap_writes == 0, "no o_gap written into a closed line");
        check(jobs == base && dones == base_dones + 1 && d_entry == 5'd15 && d_status == 3'd0,
              "exchange closed ahead of the link-up action completes without a resend");

        // RESTART_ACK taken around the cycle in which the timer makes the
        // RESTART due again. The answer ends the restart, and no RESTART may
        // follow it. A restart without an answer gives the cycle of the
        // repeat, counted from the end of the core reset, and the answer is
        // then offered in each cycle around it.
        xchg_timeout = 7'd1;
        core_reset();
        while (restarts_since_reset < 2)
            idle(1);
        due = repeat_cycle;
        for (offset = -4; offset <= 2; offset = offset + 1) begin
            core_reset();
            while (cycle - release_cycle < due + offset)
                @(negedge clk);
            aq_valid   = 1'b1;
            aq_kind    = 2'd3;
            aq_ox_id   = 16'hFFFF;
            aq_final   = 1'b0;
            @(posedge clk);
            while (!aq_ready)
                @(posedge clk);
            @(negedge clk);
            aq_valid = 1'b0;
            idle(2100);
            check(!restart_pending && restarts_since_reset <= 2, "RESTART_ACK around the repeat ends the restart");
        end
        check(late_restarts == 0, "no RESTART after the RESTART_ACK that ended the restart");
        xchg_timeout = 7'd64;

        $display("checks: %0d", checks);
        if (errors == 0)
            $display("PASS mle_rtx");
        else
            $fatal(1, "FAIL mle_rtx: %0d errors", errors);
        $finish;
    end

    initial begin
        #5000000;
        $fatal(1, "FAIL mle_rtx: time-out");
    end

endmodule
