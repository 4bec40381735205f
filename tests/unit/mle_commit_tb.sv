// ============================================================================
// mle_commit_tb.sv : commit and hot context unit testbench
// ============================================================================

`timescale 1ns/1ps

module tb;

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #6.25 clk = ~clk;

    integer errors = 0;
    integer checks = 0;

    // ------------------------------------------------------------------------
    // Stimulus signals
    // ------------------------------------------------------------------------

    reg         rx_pin_req = 1'b0;
    reg  [7:0]  rx_pin_index = 8'd0;
    reg         rt_pin_req = 1'b0;
    reg  [7:0]  rt_pin_index = 8'd0;
    reg         rt_unpin_valid = 1'b0;
    reg  [4:0]  rt_unpin_entry = 5'd0;
    wire        rt_pin_ack;
    wire [4:0]  rt_pin_entry;
    wire        rx_pin_ack;
    wire [4:0]  rx_pin_entry;

    reg         st_valid = 1'b0;
    wire        st_ready;
    reg         st_good = 1'b0;
    reg         st_pinned = 1'b1;
    reg  [1:0]  st_buffer = 2'd0;
    reg  [4:0]  st_entry = 5'd0;
    reg  [7:0]  st_index = 8'd0;
    reg  [7:0]  st_gen = 8'd0;
    reg  [4:0]  st_seq = 5'd0;
    reg  [3:0]  st_round = 4'd0;
    reg         st_last = 1'b0;
    reg  [31:0] st_offset = 32'd0;
    reg  [8:0]  st_beats = 9'd0;

    reg         wd_valid = 1'b0;
    wire        wd_ready;
    reg  [4:0]  wd_entry = 5'd0;
    reg  [7:0]  wd_index = 8'd0;
    reg  [7:0]  wd_gen = 8'd0;
    reg         wd_error = 1'b0;
    reg         wr_unpin_valid = 1'b0;
    reg  [4:0]  wr_unpin_entry = 5'd0;

    reg         fin_space = 1'b1;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    wire        cm_fire;
    wire [31:0] cm_select;
    wire [15:0] cm_slot;
    wire [31:0] cm_word;
    wire [31:0] cm_bitmap;
    wire [15:0] cm_new_slot;
    wire [31:0] cm_new_word;
    wire [31:0] cm_new_bitmap;
    wire        cm_new_gen;
    wire        cm_increment;
    wire        wd_fire;
    wire [15:0] wd_slot;
    wire [31:0] wd_word;
    wire        wd_decrement;
    wire        wd_set_error;
    wire        wd_set_done;
    wire        fin_valid;
    wire [15:0] fin_ox_id;
    wire        fin_error;
    wire [15:0] fin_slot;
    wire [5:0]  fin_frames;
    wire [5:0]  fin_pointer;
    wire [3:0]  fin_round;
    wire        ce_valid;
    wire        ce_final;
    wire        ce_error;
    wire [15:0] ce_ox_id;
    wire [5:0]  ce_pointer;
    wire [3:0]  ce_round;
    wire        wj_valid;
    wire [1:0]  wj_buffer;
    wire [31:0] wj_offset;
    wire [8:0]  wj_beats;
    wire [4:0]  wj_entry;
    wire [7:0]  wj_index;
    wire [7:0]  wj_gen;
    wire        unpin_valid;
    wire [4:0]  unpin_entry;
    wire        release_valid;
    wire [1:0]  release_buffer;
    wire        ev_duplicate;
    wire        ev_stale;
    wire        core_ready;

    wire        ctx0_en, ctx1_en, bmp_en, ack_en;
    wire        ctx0_we, ctx1_we, bmp_we, ack_we;
    wire [3:0]  ctx0_mask, ctx1_mask, bmp_mask, ack_mask;
    wire [7:0]  ctx0_addr, ctx1_addr, bmp_addr, ack_addr;
    wire [31:0] ctx0_wdata, ctx1_wdata, bmp_wdata, ack_wdata;
    wire [31:0] ctx0_rdata, ctx1_rdata, bmp_rdata, ack_rdata;
    wire [31:0] unused_p1 [0:3];

    mle_commit u_commit (
        .clk            (clk),
        .rst_n          (rst_n),
        .st_valid       (st_valid),
        .st_ready       (st_ready),
        .st_good        (st_good),
        .st_pinned      (st_pinned),
        .st_buffer      (st_buffer),
        .st_entry       (st_entry),
        .st_index       (st_index),
        .st_gen         (st_gen),
        .st_seq         (st_seq),
        .st_round       (st_round),
        .st_last        (st_last),
        .st_offset      (st_offset),
        .st_beats       (st_beats),
        .pin_ack        (rx_pin_ack),
        .pin_entry      (rx_pin_entry),
        .cm_fire        (cm_fire),
        .cm_select      (cm_select),
        .cm_slot        (cm_slot),
        .cm_word        (cm_word),
        .cm_bitmap      (cm_bitmap),
        .cm_new_slot    (cm_new_slot),
        .cm_new_word    (cm_new_word),
        .cm_new_bitmap  (cm_new_bitmap),
        .cm_new_gen     (cm_new_gen),
        .cm_increment   (cm_increment),
        .wd_valid       (wd_valid),
        .wd_ready       (wd_ready),
        .wd_entry       (wd_entry),
        .wd_index       (wd_index),
        .wd_gen         (wd_gen),
        .wd_error       (wd_error),
        .wd_fire        (wd_fire),
        .wd_slot        (wd_slot),
        .wd_word        (wd_word),
        .wd_decrement   (wd_decrement),
        .wd_set_error   (wd_set_error),
        .wd_set_done    (wd_set_done),
        .fin_space      (fin_space),
        .fin_valid      (fin_valid),
        .fin_ox_id      (fin_ox_id),
        .fin_error      (fin_error),
        .fin_slot       (fin_slot),
        .fin_frames     (fin_frames),
        .fin_pointer    (fin_pointer),
        .fin_round      (fin_round),
        .ce_valid       (ce_valid),
        .ce_final       (ce_final),
        .ce_error       (ce_error),
        .ce_ox_id       (ce_ox_id),
        .ce_pointer     (ce_pointer),
        .ce_round       (ce_round),
        .wj_valid       (wj_valid),
        .wj_buffer      (wj_buffer),
        .wj_offset      (wj_offset),
        .wj_beats       (wj_beats),
        .wj_entry       (wj_entry),
        .wj_index       (wj_index),
        .wj_gen         (wj_gen),
        .unpin_valid    (unpin_valid),
        .unpin_entry    (unpin_entry),
        .release_valid  (release_valid),
        .release_buffer (release_buffer),
        .ev_duplicate   (ev_duplicate),
        .ev_stale       (ev_stale)
    );

    mle_ctx #(
        .HOT_ENTRIES (16)
    ) u_ctx (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .cfg_loaded      (1'b1),
        .core_ready      (core_ready),
        .rx_pin_req      (rx_pin_req),
        .rx_pin_index    (rx_pin_index),
        .rx_pin_ack      (rx_pin_ack),
        .rx_pin_entry    (rx_pin_entry),
        .rt_pin_req      (rt_pin_req),
        .rt_pin_index    (rt_pin_index),
        .rt_pin_ack      (rt_pin_ack),
        .rt_pin_entry    (rt_pin_entry),
        .cm_unpin_valid  (unpin_valid),
        .cm_unpin_entry  (unpin_entry),
        .wr_unpin_valid  (wr_unpin_valid),
        .wr_unpin_entry  (wr_unpin_entry),
        .rt_unpin_valid  (rt_unpin_valid),
        .rt_unpin_entry  (rt_unpin_entry),
        .cm_fire         (cm_fire),
        .cm_select       (cm_select),
        .cm_slot         (cm_slot),
        .cm_word         (cm_word),
        .cm_bitmap       (cm_bitmap),
        .cm_new_slot     (cm_new_slot),
        .cm_new_word     (cm_new_word),
        .cm_new_bitmap   (cm_new_bitmap),
        .cm_new_gen      (cm_new_gen),
        .cm_increment    (cm_increment),
        .wd_fire         (wd_fire),
        .wd_entry        (wd_entry),
        .wd_slot         (wd_slot),
        .wd_word         (wd_word),
        .wd_decrement    (wd_decrement),
        .wd_set_error    (wd_set_error),
        .wd_set_done     (wd_set_done),
        .rt_entry        (5'd0),
        .rt_out_word     (),
        .rt_ack_word     (),
        .rt_write        (1'b0),
        .rt_new_out_word (16'd0),
        .rt_new_ack_word (32'd0),
        .sw_index        (8'd0),
        .sw_hit          (),
        .sw_in_word      (),
        .sw_ack_word     (),
        .wb_valid        (),
        .wb_index        (),
        .ci_req          (1'b0),
        .ci_done         (),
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
        .p1_en(1'b0), .p1_addr(8'd0), .p1_rdata(unused_p1[1]));
    mle_sram_256x32 u_bmp (.clk(clk), .rst_n(rst_n), .test_mode(1'b0),
        .p0_en(bmp_en), .p0_we(bmp_we), .p0_mask(bmp_mask), .p0_addr(bmp_addr),
        .p0_wdata(bmp_wdata), .p0_rdata(bmp_rdata),
        .p1_en(1'b0), .p1_addr(8'd0), .p1_rdata(unused_p1[2]));
    mle_sram_256x32 u_ack (.clk(clk), .rst_n(rst_n), .test_mode(1'b0),
        .p0_en(ack_en), .p0_we(ack_we), .p0_mask(ack_mask), .p0_addr(ack_addr),
        .p0_wdata(ack_wdata), .p0_rdata(ack_rdata),
        .p1_en(1'b0), .p1_addr(8'd0), .p1_rdata(unused_p1[3]));

    // ------------------------------------------------------------------------
    // Output monitor
    // ------------------------------------------------------------------------

    integer jobs = 0;
    integer early_acks = 0;
    integer final_again = 0;
    integer fins = 0;
    integer unpins = 0;
    integer releases = 0;
    integer duplicates = 0;
    integer stales = 0;
    reg [31:0] last_job_offset;
    reg [8:0]  last_job_beats;
    reg [4:0]  last_job_entry;
    reg [15:0] last_ce_ox;
    reg [5:0]  last_ce_pointer;
    reg [3:0]  last_ce_round;
    reg        last_ce_error;
    reg [15:0] last_fin_ox;
    reg [5:0]  last_fin_frames;
    reg        last_fin_error;
    reg [15:0] last_fin_slot;

    always @(posedge clk) begin
        if (wj_valid) begin
            jobs = jobs + 1;
            last_job_offset = wj_offset;
            last_job_beats  = wj_beats;
            last_job_entry  = wj_entry;
        end
        if (ce_valid) begin
            if (ce_final)
                final_again = final_again + 1;
            else
                early_acks = early_acks + 1;
            last_ce_ox      = ce_ox_id;
            last_ce_pointer = ce_pointer;
            last_ce_round   = ce_round;
            last_ce_error   = ce_error;
        end
        if (fin_valid) begin
            fins = fins + 1;
            last_fin_ox     = fin_ox_id;
            last_fin_frames = fin_frames;
            last_fin_error  = fin_error;
            last_fin_slot   = fin_slot;
        end
        if (unpin_valid)
            unpins = unpins + 1;
        if (release_valid)
            releases = releases + 1;
        if (ev_duplicate)
            duplicates = duplicates + 1;
        if (ev_stale)
            stales = stales + 1;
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

    task automatic pin(input [7:0] index, output [4:0] entry);
        @(negedge clk);
        rx_pin_req   = 1'b1;
        rx_pin_index = index;
        forever begin
            @(posedge clk);
            if (rx_pin_ack) begin
                entry = rx_pin_entry;
                break;
            end
        end
        @(negedge clk);
        rx_pin_req = 1'b0;
    endtask

    task automatic frame(input [7:0] index, input [7:0] gen, input [4:0] seq, input [3:0] round,
                         input last, input good, output [4:0] entry);
        pin(index, entry);
        st_valid  = 1'b1;
        st_good   = good;
        st_buffer = seq[1:0];
        st_entry  = entry;
        st_index  = index;
        st_gen    = gen;
        st_seq    = seq;
        st_round  = round;
        st_last   = last;
        st_offset = {8'd0, index, 16'd0} + {16'd0, seq, 11'd0};
        st_beats  = 9'd256;
        forever begin
            @(posedge clk);
            if (st_ready)
                break;
        end
        @(negedge clk);
        st_valid = 1'b0;
        repeat (3) @(negedge clk);
    endtask

    task automatic write_done(input [4:0] entry, input [7:0] index, input [7:0] gen, input error);
        @(negedge clk);
        wd_valid = 1'b1;
        wd_entry = entry;
        wd_index = index;
        wd_gen   = gen;
        wd_error = error;
        forever begin
            @(posedge clk);
            if (wd_ready)
                break;
        end
        @(negedge clk);
        wd_valid       = 1'b0;
        wr_unpin_valid = 1'b1;
        wr_unpin_entry = entry;
        @(negedge clk);
        wr_unpin_valid = 1'b0;
    endtask

    function automatic [31:0] line_word(input [4:0] entry);
        line_word = u_ctx.in_flat[entry*32 +: 32];
    endfunction

    function automatic integer total_pins();
        integer k;
        total_pins = 0;
        for (k = 0; k < 16; k = k + 1)
            total_pins = total_pins + u_ctx.line_pins[k];
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    reg [4:0]  e0;
    reg [4:0]  e1;
    reg [4:0]  e2;
    reg [4:0]  ex [0:31];
    integer    k;
    integer    base_jobs;
    reg [4:0]  victim_entry;
    reg [7:0]  victim_index;
    reg        install_seen;

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        wait (core_ready);
        repeat (2) @(negedge clk);

        // in order, three frames
        frame(8'd5, 8'd1, 5'd0, 4'd0, 1'b0, 1'b1, e0);
        frame(8'd5, 8'd1, 5'd1, 4'd0, 1'b0, 1'b1, e1);
        frame(8'd5, 8'd1, 5'd2, 4'd0, 1'b1, 1'b1, e2);
        check(jobs == 3, "three write jobs");
        check(early_acks == 0, "no early ACK in order");
        check(last_job_offset == 32'h0005_1000, "job offset of frame 2");
        check(line_word(e0)[16:11] == 6'd3, "commit pointer 3");
        check(line_word(e0)[22:17] == 6'd3, "frame count 3");
        check(line_word(e0)[25:23] == 3'd3, "three writes outstanding");
        write_done(e0, 8'd5, 8'd1, 1'b0);
        write_done(e0, 8'd5, 8'd1, 1'b0);
        check(fins == 0, "no final ACK before the last write");
        write_done(e0, 8'd5, 8'd1, 1'b0);
        check(fins == 1, "final ACK due after the last write");
        check(last_fin_ox == 16'h0105 && last_fin_frames == 6'd3 && !last_fin_error, "final ACK fields");
        check(last_fin_slot == 16'h0005, "incoming slot");
        check(line_word(e0)[1], "i_done set");
        check(total_pins() == 0, "all pins returned");

        // gap, early ACK once per round, duplicate
        frame(8'd9, 8'd0, 5'd0, 4'd0, 1'b0, 1'b1, e0);
        frame(8'd9, 8'd0, 5'd2, 4'd0, 1'b1, 1'b1, e1);
        check(early_acks == 1 && last_ce_pointer == 6'd1 && last_ce_ox == 16'h0009, "early ACK at gap");
        frame(8'd9, 8'd0, 5'd2, 4'd0, 1'b1, 1'b1, e1);
        check(duplicates == 1 && early_acks == 1, "duplicate dropped, no second early ACK");
        check(unpins == 1 && releases == 1, "duplicate released");
        frame(8'd9, 8'd0, 5'd2, 4'd1, 1'b1, 1'b1, e1);
        check(early_acks == 2 && last_ce_round == 4'd1, "early ACK of the newer round");
        frame(8'd9, 8'd0, 5'd1, 4'd1, 1'b0, 1'b1, e1);
        check(line_word(e1)[16:11] == 6'd3, "pointer closes the gap");
        check(early_acks == 2, "no early ACK when in order");
        write_done(e1, 8'd9, 8'd0, 1'b0);
        write_done(e1, 8'd9, 8'd0, 1'b0);
        write_done(e1, 8'd9, 8'd0, 1'b0);
        check(fins == 2 && last_fin_ox == 16'h0009 && last_fin_frames == 6'd3, "gap exchange completes");

        // same-cycle commit and write response on one line
        frame(8'd12, 8'd3, 5'd0, 4'd0, 1'b0, 1'b1, e0);
        check(line_word(e0)[25:23] == 3'd1, "one write outstanding");
        pin(8'd12, e1);
        @(negedge clk);
        st_valid  = 1'b1;
        st_good   = 1'b1;
        st_entry  = e1;
        st_index  = 8'd12;
        st_gen    = 8'd3;
        st_seq    = 5'd1;
        st_round  = 4'd0;
        st_last   = 1'b1;
        st_offset = 32'h000C_0800;
        st_beats  = 9'd4;
        @(negedge clk);
        st_valid = 1'b0;
        wd_valid = 1'b1;
        wd_entry = e0;
        wd_index = 8'd12;
        wd_gen   = 8'd3;
        wd_error = 1'b0;
        #1;
        check(cm_fire && wd_fire, "commit and write done in one cycle");
        @(negedge clk);
        wd_valid       = 1'b0;
        wr_unpin_valid = 1'b1;
        wr_unpin_entry = e0;
        @(negedge clk);
        wr_unpin_valid = 1'b0;
        check(line_word(e0)[25:23] == 3'd1, "increment and decrement both kept");
        check(fins == 2, "no final ACK with a write outstanding");
        write_done(e0, 8'd12, 8'd3, 1'b1);
        check(fins == 3 && last_fin_error && last_fin_ox == 16'h030C, "final ACK with write error");

        // completed generation, again
        base_jobs = jobs;
        frame(8'd5, 8'd1, 5'd1, 4'd1, 1'b0, 1'b1, e0);
        check(final_again == 1 && last_ce_ox == 16'h0105 && !last_ce_error, "final ACK sent again");
        check(jobs == base_jobs, "completed generation not written");

        // new generation, frame past the count, bad frame
        frame(8'd5, 8'd2, 5'd0, 4'd0, 1'b1, 1'b1, e0);
        check(jobs == base_jobs + 1, "new generation written");
        check(line_word(e0)[10:3] == 8'd2 && line_word(e0)[16:11] == 6'd1 && !line_word(e0)[1],
              "new generation fields");
        frame(8'd5, 8'd2, 5'd3, 4'd0, 1'b0, 1'b1, e0);
        check(stales == 1, "frame past the count dropped");
        frame(8'd40, 8'd0, 5'd0, 4'd0, 1'b0, 1'b0, e1);
        check(jobs == base_jobs + 1, "bad frame not written");
        check(line_word(e1)[0] == 1'b0, "bad frame leaves the line idle");

        // A generation that is not the next one still opens a new exchange,
        // since the generations between may have failed unseen.
        frame(8'd5, 8'd7, 5'd0, 4'd0, 1'b0, 1'b1, e0);
        check(stales == 1 && jobs == base_jobs + 2, "other generation written");
        check(line_word(e0)[10:3] == 8'd7 && line_word(e0)[16:11] == 6'd1 && line_word(e0)[22:17] == 6'd0,
              "other generation opens a new exchange");
        check(line_word(e0)[25:23] == 3'd1, "one write of the new generation");
        write_done(e0, 8'd5, 8'd2, 1'b0);
        check(line_word(e0)[25:23] == 3'd1 && fins == 3, "older write response changes nothing");
        write_done(e0, 8'd5, 8'd7, 1'b0);
        frame(8'd5, 8'd7, 5'd1, 4'd0, 1'b1, 1'b1, e0);
        write_done(e0, 8'd5, 8'd7, 1'b0);
        check(fins == 4 && last_fin_ox == 16'h0705 && last_fin_frames == 6'd2, "new exchange completes");

        // eviction and refill keep the state of 32 exchanges
        for (k = 0; k < 32; k = k + 1) begin
            frame(8'd100 + k[7:0], 8'd4, 5'd0, 4'd0, 1'b0, 1'b1, ex[k]);
            write_done(ex[k], 8'd100 + k[7:0], 8'd4, 1'b0);
        end
        check(total_pins() == 0, "pins returned after eviction run");
        for (k = 0; k < 32; k = k + 1) begin
            frame(8'd100 + k[7:0], 8'd4, 5'd1, 4'd0, 1'b1, 1'b1, ex[k]);
            if (line_word(ex[k])[16:11] != 6'd2)
                $display("index %0d entry %0d word %h", 100 + k, ex[k], line_word(ex[k]));
            check(line_word(ex[k])[16:11] == 6'd2, "pointer kept across eviction");
            write_done(ex[k], 8'd100 + k[7:0], 8'd4, 1'b0);
        end
        check(fins == 36, "every refilled exchange completes");
        check(early_acks == 2, "no stray early ACK");
        check(total_pins() == 0, "no pin left");

        // A pin request that hits the next victim in the cycle a fill
        // starts keeps that line, and the install pins the new line.
        victim_entry = u_ctx.victim_candidate;
        victim_index = u_ctx.line_index[victim_entry];
        check(u_ctx.line_valid[victim_entry] && u_ctx.line_pins[victim_entry] == 3'd0,
              "next victim hot and unpinned");
        @(negedge clk);
        rt_pin_req   = 1'b1;
        rt_pin_index = victim_index;
        rx_pin_req   = 1'b1;
        rx_pin_index = 8'd250;
        #1;
        check(rt_pin_ack && rt_pin_entry == victim_entry, "send side hits the next victim");
        @(negedge clk);
        rt_pin_req = 1'b0;
        install_seen = 1'b0;
        for (k = 0; k < 20 && !install_seen; k = k + 1) begin
            #1;
            if (rx_pin_ack) begin
                install_seen = 1'b1;
                check(u_ctx.state == 3'd6, "pin given by the install");
                check(rx_pin_entry != victim_entry, "pinned line not chosen as victim");
                e0 = rx_pin_entry;
            end
            @(negedge clk);
        end
        rx_pin_req = 1'b0;
        check(install_seen, "fill installed");
        check(u_ctx.line_index[victim_entry] == victim_index && u_ctx.line_pins[victim_entry] == 3'd1,
              "pinned line kept");
        check(u_ctx.line_index[e0] == 8'd250 && u_ctx.line_pins[e0] == 3'd1, "new line pinned once");
        @(negedge clk);
        rt_unpin_valid = 1'b1;
        rt_unpin_entry = victim_entry;
        @(negedge clk);
        rt_unpin_valid = 1'b0;
        wr_unpin_valid = 1'b1;
        wr_unpin_entry = e0;
        @(negedge clk);
        wr_unpin_valid = 1'b0;
        check(total_pins() == 0, "victim test leaves no pin");

        // status ahead of its pin
        @(negedge clk);
        st_valid  = 1'b1;
        st_pinned = 1'b0;
        st_good   = 1'b1;
        st_entry  = 5'd31;
        st_index  = 8'd60;
        st_gen    = 8'd0;
        st_seq    = 5'd0;
        st_last   = 1'b0;
        st_offset = 32'h003C_0000;
        @(negedge clk);
        st_valid  = 1'b0;
        st_pinned = 1'b1;
        base_jobs = jobs;
        repeat (5) @(negedge clk);
        check(jobs == base_jobs && !st_ready, "commit waits for its pin");
        pin(8'd60, e0);
        repeat (3) @(negedge clk);
        check(jobs == base_jobs + 1, "commit once the pin is granted");
        check(last_job_entry == e0, "commit takes the granted entry");

        $display("checks: %0d", checks);
        if (errors == 0)
            $display("PASS mle_commit");
        else
            $fatal(1, "FAIL mle_commit: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $fatal(1, "FAIL mle_commit: time-out");
    end

endmodule
