// ============================================================================
// mle_regs_tb.sv : register file unit testbench
// ============================================================================

`timescale 1ns/1ps

module tb;

    reg clk_core = 1'b0;
    reg clk_reg  = 1'b0;
    reg clk_link = 1'b0;

    // clk_reg is clk_core divided by two, rising edges aligned
    initial begin
        #6.25;
        forever begin
            clk_core = ~clk_core;
            #6.25;
        end
    end

    initial begin
        #6.25;
        forever begin
            clk_reg = ~clk_reg;
            #12.5;
        end
    end

    always #9.411 clk_link = ~clk_link;

    reg         rst_reg_n  = 1'b1;
    reg         rst_core_n = 1'b1;
    reg         rst_link_n = 1'b1;
    integer     errors = 0;

    reg         lite_awvalid = 1'b0;
    wire        lite_awready;
    reg  [11:0] lite_awaddr  = 12'd0;
    reg         lite_wvalid  = 1'b0;
    wire        lite_wready;
    reg  [31:0] lite_wdata   = 32'd0;
    reg  [3:0]  lite_wstrb   = 4'd0;
    wire        lite_bvalid;
    reg         lite_bready  = 1'b0;
    wire [1:0]  lite_bresp;
    reg         lite_arvalid = 1'b0;
    wire        lite_arready;
    reg  [11:0] lite_araddr  = 12'd0;
    wire        lite_rvalid;
    reg         lite_rready  = 1'b0;
    wire [31:0] lite_rdata;
    wire [1:0]  lite_rresp;
    wire        lite_irq;

    reg  [9:0]  core_events = 10'd0;
    reg         core_ready = 1'b0;
    reg         restart_pending = 1'b0;
    reg  [5:0]  inflight = 6'd0;
    reg  [7:0]  link_events = 8'd0;
    reg  [2:0]  lost_frames_n = 3'd0;
    reg  [2:0]  lost_rrdy_n = 3'd0;
    reg         link_up = 1'b0;

    wire        cfg_loaded;
    wire [39:12] region_base;
    wire [39:12] cache_base;
    wire [23:0] local_id;
    wire [23:0] partner_id;
    wire [6:0]  xchg_timeout;
    wire [3:0]  retry_limit;
    wire        link_enable;
    wire [3:0]  bb_sc_n;
    wire [3:0]  min_gap;
    wire [11:0] credit_timeout;

    mle_regs dut (
        .clk_reg          (clk_reg),
        .rst_reg_n        (rst_reg_n),
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .clk_link         (clk_link),
        .rst_link_n       (rst_link_n),
        .test_mode        (1'b0),
        .lite_awvalid     (lite_awvalid),
        .lite_awready     (lite_awready),
        .lite_awaddr      (lite_awaddr),
        .lite_wvalid      (lite_wvalid),
        .lite_wready      (lite_wready),
        .lite_wdata       (lite_wdata),
        .lite_wstrb       (lite_wstrb),
        .lite_bvalid      (lite_bvalid),
        .lite_bready      (lite_bready),
        .lite_bresp       (lite_bresp),
        .lite_arvalid     (lite_arvalid),
        .lite_arready     (lite_arready),
        .lite_araddr      (lite_araddr),
        .lite_rvalid      (lite_rvalid),
        .lite_rready      (lite_rready),
        .lite_rdata       (lite_rdata),
        .lite_rresp       (lite_rresp),
        .lite_irq         (lite_irq),
        .ev_resend        (core_events[0]),
        .ev_timeout       (core_events[1]),
        .ev_duplicate     (core_events[2]),
        .ev_rd_error      (core_events[3]),
        .ev_wr_error      (core_events[4]),
        .ev_desc_error    (core_events[5]),
        .ev_hdr_error     (core_events[6]),
        .ev_out_done      (core_events[7]),
        .ev_in_done       (core_events[8]),
        .ev_error_cpl     (core_events[9]),
        .core_ready       (core_ready),
        .restart_pending  (restart_pending),
        .inflight         (inflight),
        .ev_tx_frame      (link_events[0]),
        .ev_rx_frame      (link_events[1]),
        .ev_crc_error     (link_events[2]),
        .ev_underrun      (link_events[3]),
        .ev_credit_tmo    (link_events[4]),
        .ev_link_reset    (link_events[5]),
        .ev_lost_frames   (link_events[6]),
        .ev_lost_frames_n (lost_frames_n),
        .ev_lost_rrdy     (link_events[7]),
        .ev_lost_rrdy_n   (lost_rrdy_n),
        .link_up          (link_up),
        .cfg_loaded       (cfg_loaded),
        .region_base      (region_base),
        .cache_base       (cache_base),
        .local_id         (local_id),
        .partner_id       (partner_id),
        .xchg_timeout     (xchg_timeout),
        .retry_limit      (retry_limit),
        .link_enable      (link_enable),
        .bb_sc_n          (bb_sc_n),
        .min_gap          (min_gap),
        .credit_timeout   (credit_timeout)
    );

    task fail(input [8*64-1:0] text);
        begin
            $display("ERROR %0s at %0t", text, $time);
            errors = errors + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // AXI4-Lite manager
    // ------------------------------------------------------------------------

    // Inputs change and outputs are sampled at the falling edge, away from
    // the rising edge where the handshakes take place.
    task write(input [11:0] address, input [31:0] data, input [3:0] strobe);
        integer guard;
        reg     aw_done;
        reg     w_done;
        begin
            @(negedge clk_reg);
            lite_awvalid = 1'b1;
            lite_awaddr  = address;
            lite_wvalid  = 1'b1;
            lite_wdata   = data;
            lite_wstrb   = strobe;
            lite_bready  = 1'b1;
            guard = 0;
            while ((lite_awvalid || lite_wvalid) && guard < 50) begin
                aw_done = lite_awvalid & lite_awready;
                w_done  = lite_wvalid & lite_wready;
                @(negedge clk_reg);
                if (aw_done)
                    lite_awvalid = 1'b0;
                if (w_done)
                    lite_wvalid = 1'b0;
                guard = guard + 1;
            end
            while (!lite_bvalid && guard < 50) begin
                @(negedge clk_reg);
                guard = guard + 1;
            end
            if (lite_bresp !== 2'b00)
                fail("write response not OKAY");
            @(negedge clk_reg);
            lite_bready = 1'b0;
            if (guard >= 50)
                fail("write handshake");
        end
    endtask

    task read(input [11:0] address, output [31:0] data);
        integer guard;
        reg     ar_done;
        begin
            @(negedge clk_reg);
            lite_arvalid = 1'b1;
            lite_araddr  = address;
            lite_rready  = 1'b1;
            guard = 0;
            while (lite_arvalid && guard < 50) begin
                ar_done = lite_arready;
                @(negedge clk_reg);
                if (ar_done)
                    lite_arvalid = 1'b0;
                guard = guard + 1;
            end
            while (!lite_rvalid && guard < 50) begin
                @(negedge clk_reg);
                guard = guard + 1;
            end
            data = lite_rdata;
            if (lite_rresp !== 2'b00)
                fail("read response not OKAY");
            @(negedge clk_reg);
            lite_rready = 1'b0;
            if (guard >= 50)
                fail("read handshake");
        end
    endtask

    task expect_read(input [11:0] address, input [31:0] want);
        reg [31:0] got;
        begin
            read(address, got);
            if (got !== want) begin
                $display("read %h: got %h, expected %h", address, got, want);
                fail("register value");
            end
        end
    endtask

    // one-cycle event in its own clock, on the given edge parity for core
    task core_pulse(input integer index, input integer odd);
        begin
            @(posedge clk_core);
            if (odd && clk_reg)
                @(posedge clk_core);
            if (!odd && !clk_reg)
                @(posedge clk_core);
            core_events[index] <= 1'b1;
            @(posedge clk_core);
            core_events[index] <= 1'b0;
        end
    endtask

    task link_pulse(input integer index);
        begin
            @(posedge clk_link);
            link_events[index] <= 1'b1;
            @(posedge clk_link);
            link_events[index] <= 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer    n;
    integer    i;
    reg [31:0] value;
    reg [31:0] old_value;

    // Resets start high for one step, so that every flop sees their edge.
    initial begin
        #1;
        rst_reg_n  = 1'b0;
        rst_core_n = 1'b0;
        rst_link_n = 1'b0;
        #99;
        rst_reg_n  = 1'b1;
        rst_core_n = 1'b1;
        rst_link_n = 1'b1;

        // reset values and unmapped addresses
        expect_read(12'h000, 32'h4D4C4501);
        expect_read(12'h004, 32'h00000000);
        expect_read(12'h008, 32'h00000000);
        expect_read(12'h00C, 32'h00000000);
        expect_read(12'h010, 32'h00000000);
        expect_read(12'h030, 32'h00000001);
        expect_read(12'h034, 32'h00000002);
        expect_read(12'h040, 32'h00000040);
        expect_read(12'h044, 32'h00000008);
        expect_read(12'h048, 32'h00000100);
        expect_read(12'h04C, 32'h00000003);
        expect_read(12'h050, 32'h00000002);
        expect_read(12'h018, 32'h00000000);
        expect_read(12'h144, 32'h00000000);
        expect_read(12'hFFC, 32'h00000000);
        if (cfg_loaded !== 1'b0)
            fail("configuration loaded before CFG_VALID");

        // writes with byte strobes and field widths
        write(12'h020, 32'hFFFFFFFF, 4'hF);
        expect_read(12'h020, 32'hFFFFF000);
        write(12'h020, 32'h12345678, 4'h4);
        expect_read(12'h020, 32'hFF34F000);
        write(12'h024, 32'h000000AB, 4'hF);
        write(12'h028, 32'hCAFE5000, 4'hF);
        write(12'h02C, 32'h00000012, 4'hF);
        write(12'h030, 32'h00ABCDEF, 4'hF);
        write(12'h034, 32'h00123456, 4'hF);
        write(12'h040, 32'h000000FF, 4'hF);
        expect_read(12'h040, 32'h0000007F);
        write(12'h044, 32'h00000005, 4'hF);
        write(12'h048, 32'h00000ABC, 4'hF);
        write(12'h04C, 32'h00000004, 4'hF);
        write(12'h050, 32'h00000007, 4'hF);
        if (credit_timeout !== 12'd256 || bb_sc_n !== 4'd3 || min_gap !== 4'd2 || link_enable)
            fail("link configuration taken before CFG_VALID");

        // read-only registers and unmapped addresses ignore writes
        write(12'h000, 32'h0, 4'hF);
        write(12'h100, 32'h1234, 4'hF);
        write(12'h018, 32'h1234, 4'hF);
        expect_read(12'h000, 32'h4D4C4501);
        expect_read(12'h100, 32'h00000000);
        expect_read(12'h018, 32'h00000000);

        // a read in the cycle the write takes effect returns the old value
        @(negedge clk_reg);
        lite_awvalid = 1'b1;
        lite_awaddr  = 12'h050;
        lite_wvalid  = 1'b1;
        lite_wdata   = 32'h00000009;
        lite_wstrb   = 4'hF;
        lite_bready  = 1'b1;
        @(negedge clk_reg);
        lite_awvalid = 1'b0;
        lite_wvalid  = 1'b0;
        lite_arvalid = 1'b1;
        lite_araddr  = 12'h050;
        lite_rready  = 1'b0;
        @(negedge clk_reg);
        lite_arvalid = 1'b0;
        if (!lite_rvalid || lite_rdata !== 32'h00000007)
            fail("same-cycle read did not return the old value");
        lite_rready = 1'b1;
        @(negedge clk_reg);
        lite_rready = 1'b0;
        lite_bready = 1'b0;
        expect_read(12'h050, 32'h00000009);

        // configuration copy follows CFG_VALID
        write(12'h004, 32'h00000001, 4'hF);
        repeat (2) @(posedge clk_core);
        #1;
        if (!cfg_loaded || region_base !== 28'hABFF34F || cache_base !== 28'h12CAFE5
            || local_id !== 24'hABCDEF || partner_id !== 24'h123456
            || xchg_timeout !== 7'h7F || retry_limit !== 4'd5)
            fail("configuration copy");
        if (credit_timeout !== 12'hABC || bb_sc_n !== 4'd4 || min_gap !== 4'd9 || link_enable)
            fail("link configuration outputs");
        write(12'h004, 32'h00000000, 4'hF);
        write(12'h030, 32'h00000077, 4'hF);
        repeat (4) @(posedge clk_core);
        #1;
        if (local_id !== 24'hABCDEF)
            fail("configuration copy did not hold");

        // core reset: copy invalid until loaded again
        rst_core_n = 1'b0;
        #30;
        if (cfg_loaded || local_id !== 24'd0)
            fail("copy not cleared by the core reset");
        rst_core_n = 1'b1;
        repeat (4) @(posedge clk_core);
        if (cfg_loaded)
            fail("copy loaded without CFG_VALID");
        write(12'h004, 32'h00000003, 4'hF);
        repeat (2) @(posedge clk_core);
        #1;
        if (!cfg_loaded || local_id !== 24'h000077 || !link_enable)
            fail("copy not reloaded");

        // register reset alone keeps the copy, held as the reset synchronizer
        // holds it: two clk_reg edges, released after a rising edge
        rst_reg_n = 1'b0;
        repeat (2) @(posedge clk_reg);
        #1;
        rst_reg_n = 1'b1;
        if (!cfg_loaded || local_id !== 24'h000077)
            fail("register reset changed the copy");
        if (!link_enable)
            fail("LINK_ENABLE lost in the register reset");
        expect_read(12'h004, 32'h00000000);
        expect_read(12'h030, 32'h00000001);

        // core counters, events on both clk_reg phases
        for (i = 0; i < 9; i = i + 1) begin
            for (n = 0; n < i + 1; n = n + 1)
                core_pulse(i, n % 2);
        end
        for (i = 0; i < 9; i = i + 1)
            expect_read(12'h120 + 4 * i, i + 1);

        // back-to-back core events
        @(posedge clk_core);
        core_events[0] <= 1'b1;
        repeat (5) @(posedge clk_core);
        core_events[0] <= 1'b0;
        expect_read(12'h120, 32'd6);

        // link counters through the Gray synchronizer
        for (i = 0; i < 6; i = i + 1)
            for (n = 0; n < 2 * i + 1; n = n + 1)
                link_pulse(i);
        @(posedge clk_link);
        lost_frames_n  <= 3'd3;
        link_events[6] <= 1'b1;
        lost_rrdy_n    <= 3'd2;
        link_events[7] <= 1'b1;
        @(posedge clk_link);
        link_events[6] <= 1'b0;
        link_events[7] <= 1'b0;
        repeat (10) @(posedge clk_link);
        for (i = 0; i < 6; i = i + 1)
            expect_read(12'h100 + 4 * i, 2 * i + 1);
        expect_read(12'h118, 32'd3);
        expect_read(12'h11C, 32'd2);

        // a long run of link events, counted past the synchronizer
        @(posedge clk_link);
        link_events[0] <= 1'b1;
        repeat (300) @(posedge clk_link);
        link_events[0] <= 1'b0;
        repeat (10) @(posedge clk_link);
        expect_read(12'h100, 32'd301);

        // interrupts
        write(12'h010, 32'h0000000F, 4'hF);
        write(12'h00C, 32'h0000000F, 4'hF);
        expect_read(12'h00C, 32'h00000000);
        if (lite_irq)
            fail("interrupt with nothing pending");
        link_up = 1'b1;
        repeat (8) @(posedge clk_reg);
        expect_read(12'h00C, 32'h00000002);
        expect_read(12'h008, 32'h00000001);
        if (!lite_irq)
            fail("interrupt not raised on link up");
        write(12'h00C, 32'h00000002, 4'hF);
        if (lite_irq)
            fail("interrupt not cleared");
        link_up = 1'b0;
        repeat (8) @(posedge clk_reg);
        expect_read(12'h00C, 32'h00000001);
        write(12'h00C, 32'h00000001, 4'hF);
        core_pulse(9, 1);
        repeat (2) @(posedge clk_reg);
        expect_read(12'h00C, 32'h00000004);
        write(12'h00C, 32'h00000004, 4'hF);
        core_pulse(9, 0);
        repeat (2) @(posedge clk_reg);
        expect_read(12'h00C, 32'h00000004);
        write(12'h00C, 32'h00000004, 4'hF);
        link_pulse(3);
        repeat (8) @(posedge clk_reg);
        expect_read(12'h00C, 32'h00000008);
        write(12'h010, 32'h00000000, 4'hF);
        if (lite_irq)
            fail("interrupt not masked by IRQ_ENABLE");

        // status from the core
        core_ready      = 1'b1;
        restart_pending = 1'b1;
        inflight        = 6'd37;
        expect_read(12'h008, {18'd0, 6'd37, 5'd0, 1'b1, 1'b1, 1'b0});

        // a link reset returns the link counters to zero without an underrun
        write(12'h00C, 32'h0000000F, 4'hF);
        rst_link_n = 1'b0;
        #40;
        rst_link_n = 1'b1;
        repeat (8) @(posedge clk_reg);
        expect_read(12'h100, 32'd0);
        expect_read(12'h00C, 32'h00000000);

        // an access in the first cycle after the register reset
        rst_reg_n = 1'b0;
        #30;
        @(negedge clk_reg);
        rst_reg_n    = 1'b1;
        lite_arvalid = 1'b1;
        lite_araddr  = 12'h000;
        lite_rready  = 1'b1;
        n = 0;
        while (!lite_arready && n < 20) begin
            @(negedge clk_reg);
            n = n + 1;
        end
        @(negedge clk_reg);
        lite_arvalid = 1'b0;
        if (!lite_rvalid || lite_rdata !== 32'h4D4C4501)
            fail("read after the register reset");
        @(negedge clk_reg);
        lite_rready = 1'b0;

        if (errors == 0)
            $display("PASS mle_regs");
        else
            $display("FAIL mle_regs: %0d errors", errors);
        $finish;
    end

endmodule
