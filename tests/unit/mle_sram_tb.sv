// ============================================================================
// mle_sram_tb.sv : SRAM wrapper unit testbench
// ============================================================================

`timescale 1ns/1ps

module tb;

    reg        clk   = 1'b0;
    reg        rst_n = 1'b0;
    integer    errors = 0;
    integer    checks = 0;

    always #6.25 clk = ~clk;

    // request flops, as in a driving unit
    reg        p0_en;
    reg        p0_we;
    reg  [3:0] p0_mask;
    reg  [8:0] p0_addr;
    reg [31:0] p0_wdata;
    reg        p1_en;
    reg  [8:0] p1_addr;

    wire [31:0] small_p0_rdata;
    wire [31:0] small_p1_rdata;
    wire [31:0] large_p0_rdata;
    wire [31:0] large_p1_rdata;

    mle_sram_256x32 u_small (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .p0_en     (p0_en),
        .p0_we     (p0_we),
        .p0_mask   (p0_mask),
        .p0_addr   (p0_addr[7:0]),
        .p0_wdata  (p0_wdata),
        .p0_rdata  (small_p0_rdata),
        .p1_en     (p1_en),
        .p1_addr   (p1_addr[7:0]),
        .p1_rdata  (small_p1_rdata)
    );

    mle_sram_512x32 u_large (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .p0_en     (p0_en),
        .p0_we     (p0_we),
        .p0_mask   (p0_mask),
        .p0_addr   (p0_addr),
        .p0_wdata  (p0_wdata),
        .p0_rdata  (large_p0_rdata),
        .p1_en     (p1_en),
        .p1_addr   (p1_addr),
        .p1_rdata  (large_p1_rdata)
    );

    // ------------------------------------------------------------------------
    // Reference contents and expected read data
    // ------------------------------------------------------------------------

    reg [31:0] small_ref [0:255];
    reg [31:0] large_ref [0:511];
    reg [31:0] expect_small_p0 [0:2];
    reg [31:0] expect_large_p0 [0:2];
    reg [31:0] expect_small_p1 [0:2];
    reg [31:0] expect_large_p1 [0:2];
    reg  [2:0] p0_pending;
    reg  [2:0] p1_pending;
    reg [31:0] held_small_p0;
    reg [31:0] held_large_p0;
    reg [31:0] held_small_p1;
    reg [31:0] held_large_p1;
    integer    i;

    task check(input [31:0] got, input [31:0] want, input [8*12-1:0] name);
        begin
            checks = checks + 1;
            if (got !== want) begin
                $display("ERROR %0s: got %h, expected %h at %0t", name, got, want, $time);
                errors = errors + 1;
            end
        end
    endtask

    // Read data is due two edges after the request flops were loaded, and the
    // capture flops hold it until the next read of that port. The block below
    // sees each capture one edge later, as the value before the edge.
    always @(posedge clk) begin
        if (rst_n) begin
            if (p0_pending[2]) begin
                held_small_p0 = expect_small_p0[2];
                held_large_p0 = expect_large_p0[2];
            end
            if (p1_pending[2]) begin
                held_small_p1 = expect_small_p1[2];
                held_large_p1 = expect_large_p1[2];
            end
            check(small_p0_rdata, held_small_p0, "small p0");
            check(large_p0_rdata, held_large_p0, "large p0");
            check(small_p1_rdata, held_small_p1, "small p1");
            check(large_p1_rdata, held_large_p1, "large p1");
        end
    end

    // ------------------------------------------------------------------------
    // Random requests
    // ------------------------------------------------------------------------

    reg        next_p0_en;
    reg        next_p0_we;
    reg  [3:0] next_mask;
    reg  [8:0] next_p0_addr;
    reg [31:0] next_wdata;
    reg        next_p1_en;
    reg  [8:0] next_p1_addr;

    initial begin
        p0_en      = 1'b0;
        p0_we      = 1'b0;
        p0_mask    = 4'd0;
        p0_addr    = 9'd0;
        p0_wdata   = 32'd0;
        p1_en      = 1'b0;
        p1_addr    = 9'd0;
        p0_pending = 3'd0;
        p1_pending = 3'd0;
        held_small_p0 = 32'd0;
        held_large_p0 = 32'd0;
        held_small_p1 = 32'd0;
        held_large_p1 = 32'd0;
        for (i = 0; i < 3; i = i + 1) begin
            expect_small_p0[i] = 32'd0;
            expect_large_p0[i] = 32'd0;
            expect_small_p1[i] = 32'd0;
            expect_large_p1[i] = 32'd0;
        end
        repeat (3) @(posedge clk);
        rst_n = 1'b1;

        // fill both memories with full-word writes
        for (i = 0; i < 512; i = i + 1) begin
            @(posedge clk);
            p0_en    <= 1'b1;
            p0_we    <= 1'b1;
            p0_mask  <= 4'hF;
            p0_addr  <= i;
            p0_wdata <= $urandom;
            #2;
            small_ref[i % 256] = p0_wdata;
            large_ref[i] = p0_wdata;
        end

        // random reads and masked writes on both ports
        for (i = 0; i < 4000; i = i + 1) begin
            @(posedge clk);
            next_p0_en   = ($urandom % 4) != 0;
            next_p0_we   = ($urandom % 3) == 0;
            next_mask    = $urandom;
            next_p0_addr = $urandom;
            next_wdata   = $urandom;
            next_p1_en   = ($urandom % 3) != 0;
            next_p1_addr = $urandom;
            if (next_p1_en && next_p0_en && next_p0_we && next_p1_addr[7:0] == next_p0_addr[7:0])
                next_p1_en = 1'b0;
            p0_en    <= next_p0_en;
            p0_we    <= next_p0_we;
            p0_mask  <= next_mask;
            p0_addr  <= next_p0_addr;
            p0_wdata <= next_wdata;
            p1_en    <= next_p1_en;
            p1_addr  <= next_p1_addr;
            expect_small_p0[2] <= expect_small_p0[1];
            expect_large_p0[2] <= expect_large_p0[1];
            expect_small_p1[2] <= expect_small_p1[1];
            expect_large_p1[2] <= expect_large_p1[1];
            expect_small_p0[1] <= expect_small_p0[0];
            expect_large_p0[1] <= expect_large_p0[0];
            expect_small_p1[1] <= expect_small_p1[0];
            expect_large_p1[1] <= expect_large_p1[0];
            expect_small_p0[0] <= small_ref[next_p0_addr[7:0]];
            expect_large_p0[0] <= large_ref[next_p0_addr];
            expect_small_p1[0] <= small_ref[next_p1_addr[7:0]];
            expect_large_p1[0] <= large_ref[next_p1_addr];
            p0_pending <= {p0_pending[1:0], next_p0_en & ~next_p0_we};
            p1_pending <= {p1_pending[1:0], next_p1_en};
            #2;
            if (next_p0_en && next_p0_we) begin
                small_ref[next_p0_addr[7:0]] = merge(small_ref[next_p0_addr[7:0]], next_wdata, next_mask);
                large_ref[next_p0_addr] = merge(large_ref[next_p0_addr], next_wdata, next_mask);
            end
        end
        for (i = 0; i < 4; i = i + 1) begin
            @(posedge clk);
            p0_en <= 1'b0;
            p1_en <= 1'b0;
            expect_small_p0[2] <= expect_small_p0[1];
            expect_large_p0[2] <= expect_large_p0[1];
            expect_small_p1[2] <= expect_small_p1[1];
            expect_large_p1[2] <= expect_large_p1[1];
            expect_small_p0[1] <= expect_small_p0[0];
            expect_large_p0[1] <= expect_large_p0[0];
            expect_small_p1[1] <= expect_small_p1[0];
            expect_large_p1[1] <= expect_large_p1[0];
            p0_pending <= {p0_pending[1:0], 1'b0};
            p1_pending <= {p1_pending[1:0], 1'b0};
        end

        $display("checks: %0d", checks);
        if (errors == 0)
            $display("PASS mle_sram");
        else
            $display("FAIL mle_sram: %0d errors", errors);
        $finish;
    end

    function [31:0] merge(input [31:0] old, input [31:0] data, input [3:0] mask);
        integer b;
        begin
            merge = old;
            for (b = 0; b < 4; b = b + 1)
                if (mask[b])
                    merge[b*8 +: 8] = data[b*8 +: 8];
        end
    endfunction

endmodule
