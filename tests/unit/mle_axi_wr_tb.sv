// ============================================================================
// mle_axi_wr_tb.sv : AXI4 write unit testbench
// ============================================================================

`timescale 1ns/1ps

module tb;

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #6.25 clk = ~clk;

    integer errors = 0;
    integer checks = 0;

    localparam [39:12] REGION = 28'h00A_B00C;

    // ------------------------------------------------------------------------
    // Payload buffers
    // ------------------------------------------------------------------------

    reg  [3:0]  fill_en = 4'd0;
    reg  [8:0]  fill_addr = 9'd0;
    reg  [31:0] fill_data = 32'd0;
    wire [3:0]  p1_en;
    wire [8:0]  p1_addr;
    wire [31:0] p1_rdata [0:3];
    wire [31:0] p0_rdata [0:3];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_pay
            mle_sram_512x32 u_pay (
                .clk       (clk),
                .rst_n     (rst_n),
                .test_mode (1'b0),
                .p0_en     (fill_en[g]),
                .p0_we     (1'b1),
                .p0_mask   (4'hF),
                .p0_addr   (fill_addr),
                .p0_wdata  (fill_data),
                .p0_rdata  (p0_rdata[g]),
                .p1_en     (p1_en[g]),
                .p1_addr   (p1_addr),
                .p1_rdata  (p1_rdata[g])
            );
        end
    endgenerate

    function automatic [31:0] pattern(input integer buffer, input integer word);
        pattern = {buffer[3:0], 4'hC, word[23:0]} ^ 32'h5A00_0000;
    endfunction

    // The first byte of a payload word lands at the lowest address, in byte
    // lane 0 of its beat.
    function automatic [63:0] beat_of(input integer buffer, input integer beat);
        reg [31:0] low;
        reg [31:0] high;
        low     = pattern(buffer, 2 * beat);
        high    = pattern(buffer, 2 * beat + 1);
        beat_of = {high[7:0], high[15:8], high[23:16], high[31:24],
                   low[7:0], low[15:8], low[23:16], low[31:24]};
    endfunction

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg         wj_valid = 1'b0;
    reg  [1:0]  wj_buffer = 2'd0;
    reg  [31:0] wj_offset = 32'd0;
    reg  [8:0]  wj_beats = 9'd0;
    reg  [4:0]  wj_entry = 5'd0;
    reg  [7:0]  wj_index = 8'd0;
    reg  [7:0]  wj_gen = 8'd0;
    reg         wd_ready = 1'b1;

    wire        awvalid;
    reg         awready = 1'b0;
    wire [3:0]  awid;
    wire [39:0] awaddr;
    wire [7:0]  awlen;
    wire [2:0]  awsize;
    wire [1:0]  awburst;
    wire [3:0]  awcache;
    wire [2:0]  awprot;
    wire        wvalid;
    reg         wready = 1'b0;
    wire [63:0] wdata;
    wire [7:0]  wstrb;
    wire        wlast;
    reg         bvalid = 1'b0;
    wire        bready;
    reg  [3:0]  bid = 4'd0;
    reg  [1:0]  bresp = 2'd0;
    wire        wd_valid;
    wire [4:0]  wd_entry;
    wire [7:0]  wd_index;
    wire [7:0]  wd_gen;
    wire        wd_error;
    wire        unpin_valid;
    wire [4:0]  unpin_entry;
    wire        release_valid;
    wire [1:0]  release_buffer;
    wire        ev_wr_error;

    mle_axi_wr dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .region_base    (REGION),
        .wj_valid       (wj_valid),
        .wj_buffer      (wj_buffer),
        .wj_offset      (wj_offset),
        .wj_beats       (wj_beats),
        .wj_entry       (wj_entry),
        .wj_index       (wj_index),
        .wj_gen         (wj_gen),
        .axi_awvalid    (awvalid),
        .axi_awready    (awready),
        .axi_awid       (awid),
        .axi_awaddr     (awaddr),
        .axi_awlen      (awlen),
        .axi_awsize     (awsize),
        .axi_awburst    (awburst),
        .axi_awcache    (awcache),
        .axi_awprot     (awprot),
        .axi_wvalid     (wvalid),
        .axi_wready     (wready),
        .axi_wdata      (wdata),
        .axi_wstrb      (wstrb),
        .axi_wlast      (wlast),
        .axi_bvalid     (bvalid),
        .axi_bready     (bready),
        .axi_bid        (bid),
        .axi_bresp      (bresp),
        .pay_p1_en      (p1_en),
        .pay_p1_addr    (p1_addr),
        .pay0_p1_rdata  (p1_rdata[0]),
        .pay1_p1_rdata  (p1_rdata[1]),
        .pay2_p1_rdata  (p1_rdata[2]),
        .pay3_p1_rdata  (p1_rdata[3]),
        .wd_valid       (wd_valid),
        .wd_ready       (wd_ready),
        .wd_entry       (wd_entry),
        .wd_index       (wd_index),
        .wd_gen         (wd_gen),
        .wd_error       (wd_error),
        .unpin_valid    (unpin_valid),
        .unpin_entry    (unpin_entry),
        .release_valid  (release_valid),
        .release_buffer (release_buffer),
        .ev_wr_error    (ev_wr_error)
    );

    // ------------------------------------------------------------------------
    // AXI4 subordinate model
    // ------------------------------------------------------------------------

    reg  [63:0] memory [longint];
    longint     aw_addr_q [$];
    int         aw_len_q  [$];
    int         aw_id_q   [$];
    int         b_pending [0:3];
    bit         b_resp_q  [0:3][$];
    longint     err_addr = -1;
    integer     bursts = 0;
    integer     beats = 0;
    integer     w_in_burst = 0;
    integer     ready_bias = 70;
    integer     k;

    always @(posedge clk) begin
        awready <= ($urandom % 100) < ready_bias;
        wready  <= ($urandom % 100) < ready_bias;

        if (awvalid && awready) begin
            bursts = bursts + 1;
            if (awlen > 8'd15 || awsize != 3'd3 || awburst != 2'd1 || awcache != 4'b0011 || awprot != 3'd0)
                begin errors = errors + 1; $display("ERROR AW attributes"); end
            if ((awaddr[6:0] + ((awlen + 1) * 8)) > 128)
                begin errors = errors + 1; $display("ERROR burst crosses 128 bytes at %h", awaddr); end
            if (awaddr[2:0] != 3'd0)
                begin errors = errors + 1; $display("ERROR unaligned AW"); end
            aw_addr_q.push_back(awaddr);
            aw_len_q.push_back(awlen + 1);
            aw_id_q.push_back(awid);
        end

        if (wvalid && wready) begin
            if (aw_addr_q.size() == 0) begin
                errors = errors + 1;
                $display("ERROR W beat before its AW");
            end else begin
                if (wstrb != 8'hFF)
                    begin errors = errors + 1; $display("ERROR strobes"); end
                memory[(aw_addr_q[0] >> 3) + w_in_burst] = wdata;
                beats = beats + 1;
                w_in_burst = w_in_burst + 1;
                if (wlast != (w_in_burst == aw_len_q[0]))
                    begin errors = errors + 1; $display("ERROR WLAST at beat %0d of %0d", w_in_burst, aw_len_q[0]); end
                if (w_in_burst == aw_len_q[0]) begin
                    b_pending[aw_id_q[0]] = b_pending[aw_id_q[0]] + 1;
                    b_resp_q[aw_id_q[0]].push_back(aw_addr_q[0] == err_addr);
                    void'(aw_addr_q.pop_front());
                    void'(aw_len_q.pop_front());
                    void'(aw_id_q.pop_front());
                    w_in_burst = 0;
                end
            end
        end

        // responses, out of order between IDs
        if (bvalid && bready)
            bvalid <= 1'b0;
        if (!bvalid || bready) begin
            k = $urandom % 4;
            if (b_pending[k] > 0 && ($urandom % 100) < 40) begin
                bvalid <= 1'b1;
                bid    <= k[3:0];
                bresp  <= b_resp_q[k].pop_front() ? 2'b10 : 2'b00;
                b_pending[k] = b_pending[k] - 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write done monitor
    // ------------------------------------------------------------------------

    integer    dones = 0;
    integer    unpins = 0;
    integer    releases = 0;
    integer    wr_errors = 0;
    reg [3:0]  released = 4'd0;
    reg [3:0]  done_error = 4'd0;
    reg [4:0]  done_entry [0:3];

    always @(posedge clk) begin
        if (wd_valid && wd_ready) begin
            dones = dones + 1;
            done_entry[wd_index[1:0]] = wd_entry;
            done_error[wd_index[1:0]] = wd_error;
            if (wd_gen != 8'h40 + wd_index)
                begin errors = errors + 1; $display("ERROR write done generation"); end
        end
        if (unpin_valid)
            unpins = unpins + 1;
        if (release_valid) begin
            releases = releases + 1;
            released[release_buffer] = 1'b1;
        end
        if (ev_wr_error)
            wr_errors = wr_errors + 1;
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

    task automatic fill(input integer buffer, input integer words);
        integer w;
        for (w = 0; w < words; w = w + 1) begin
            @(negedge clk);
            fill_en   = 4'd1 << buffer;
            fill_addr = w[8:0];
            fill_data = pattern(buffer, w);
        end
        @(negedge clk);
        fill_en = 4'd0;
    endtask

    task automatic job(input integer buffer, input [31:0] offset, input integer count);
        @(negedge clk);
        wj_valid  = 1'b1;
        wj_buffer = buffer[1:0];
        wj_offset = offset;
        wj_beats  = count[8:0];
        wj_entry  = 5'd20 + buffer[4:0];
        wj_index  = buffer[7:0];
        wj_gen    = 8'h40 + buffer[7:0];
        @(negedge clk);
        wj_valid = 1'b0;
    endtask

    function automatic bit frame_in_memory(input integer buffer, input [31:0] offset, input integer count);
        longint base;
        integer w;
        frame_in_memory = 1'b1;
        base = ({REGION, 12'd0} + offset) >> 3;
        for (w = 0; w < count; w = w + 1) begin
            if (!memory.exists(base + w) ||
                memory[base + w] != beat_of(buffer, w)) begin
                frame_in_memory = 1'b0;
                $display("beat %0d of buffer %0d wrong: exists %0d got %h expected %h at %h", w, buffer,
                         memory.exists(base + w), memory[base + w],
                         beat_of(buffer, w), (base + w) << 3);
                break;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        for (k = 0; k < 4; k = k + 1)
            b_pending[k] = 0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        check(bready && !awvalid && !wvalid, "outputs after reset");

        fill(0, 512);
        fill(1, 512);
        fill(2, 2);
        fill(3, 512);

        // four frames, aligned, unaligned, one beat, and an error
        err_addr = {REGION, 12'd0} + 32'h0007_0080;
        wd_ready = 1'b0;
        job(0, 32'h0005_0800, 256);
        job(1, 32'h0005_1008, 100);
        job(2, 32'h0006_0000, 1);
        job(3, 32'h0007_0000 - 32'h8, 256);
        repeat (3000) @(negedge clk);
        check(dones == 0 && bready, "write done held while not accepted");
        wd_ready = 1'b1;
        repeat (50) @(negedge clk);

        check(dones == 4 && unpins == 4 && releases == 4 && released == 4'hF, "four frames done");
        check(frame_in_memory(0, 32'h0005_0800, 256), "aligned frame written");
        check(frame_in_memory(1, 32'h0005_1008, 100), "unaligned frame written");
        check(frame_in_memory(2, 32'h0006_0000, 1), "one-beat frame written");
        check(frame_in_memory(3, 32'h0007_0000 - 32'h8, 256), "frame across a 64 KB line written");
        check(beats == 613, "beat count");
        check(bursts == 16 + 7 + 1 + 17, "burst count");
        check(done_error == 4'b1000 && wr_errors == 1, "write error reported for buffer 3 only");
        check(done_entry[0] == 5'd20 && done_entry[3] == 5'd23, "entries returned");

        // back-to-back jobs at full ready
        ready_bias = 100;
        released = 4'd0;
        job(0, 32'h0001_0000, 256);
        job(1, 32'h0001_0800, 256);
        repeat (1200) @(negedge clk);
        check(dones == 6 && released == 4'b0011, "two full frames done");
        check(frame_in_memory(0, 32'h0001_0000, 256) && frame_in_memory(1, 32'h0001_0800, 256),
              "full frames written");

        $display("checks: %0d", checks);
        if (errors == 0)
            $display("PASS mle_axi_wr");
        else
            $fatal(1, "FAIL mle_axi_wr: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $fatal(1, "FAIL mle_axi_wr: time-out");
    end

endmodule
