// ============================================================================
// mle_cpl_tb.sv : completion queue testbench
// ============================================================================

`timescale 1ns / 1ps

module tb;

    logic clk   = 1'b0;
    logic rst_n = 1'b0;

    always #6.25 clk = ~clk;

    int errors = 0;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        ocpl_valid = 1'b0;
    logic        ocpl_ready;
    logic [63:0] ocpl_data  = '0;
    logic        icpl_valid = 1'b0;
    logic        icpl_ready;
    logic [63:0] icpl_data  = '0;
    logic        cpl_valid;
    logic        cpl_ready  = 1'b0;
    logic [63:0] cpl_data;
    logic        ev_error_cpl;

    mle_cpl u_dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (1'b0),
        .ocpl_valid   (ocpl_valid),
        .ocpl_ready   (ocpl_ready),
        .ocpl_data    (ocpl_data),
        .icpl_valid   (icpl_valid),
        .icpl_ready   (icpl_ready),
        .icpl_data    (icpl_data),
        .cpl_valid    (cpl_valid),
        .cpl_ready    (cpl_ready),
        .cpl_data     (cpl_data),
        .ev_error_cpl (ev_error_cpl)
    );

    // ------------------------------------------------------------------------
    // Sources and sink
    // ------------------------------------------------------------------------

    logic [63:0] expect_out[$];
    logic [63:0] expect_in[$];

    int  sent_out    = 0;
    int  sent_in     = 0;
    int  received    = 0;
    int  error_sent  = 0;
    int  error_seen  = 0;
    int  ready_share = 3;
    logic running    = 1'b0;

    function automatic logic [63:0] record(input logic incoming, input int n);
        logic [2:0] status;
        status = ($urandom_range(3, 0) == 0) ? 3'($urandom_range(5, 1)) : 3'd0;
        return {incoming, status, 6'd0, 6'(n), 16'(n * 7), 16'(n), 16'(n * 3)};
    endfunction

    // Sources change at the falling edge; a transfer is seen at the rising one.
    always @(negedge clk) begin
        if (!rst_n) begin
            ocpl_valid = 1'b0;
            icpl_valid = 1'b0;
        end else begin
            if (out_taken)
                ocpl_valid = 1'b0;
            if (in_taken)
                icpl_valid = 1'b0;
            if (running && !ocpl_valid && $urandom_range(2, 0) == 0) begin
                ocpl_data  = record(1'b0, sent_out);
                ocpl_valid = 1'b1;
            end
            if (running && !icpl_valid && $urandom_range(2, 0) == 0) begin
                icpl_data  = record(1'b1, sent_in);
                icpl_valid = 1'b1;
            end
            cpl_ready = $urandom_range(3, 0) < ready_share;
        end
    end

    logic out_taken = 1'b0;
    logic in_taken  = 1'b0;

    always @(posedge clk) begin
        out_taken = rst_n && ocpl_valid && ocpl_ready;
        in_taken  = rst_n && icpl_valid && icpl_ready;
        if (rst_n && ocpl_valid && ocpl_ready) begin
            expect_out.push_back(ocpl_data);
            sent_out++;
            if (ocpl_data[62:60] != 3'd0)
                error_sent++;
        end
        if (rst_n && icpl_valid && icpl_ready) begin
            expect_in.push_back(icpl_data);
            sent_in++;
            if (icpl_data[62:60] != 3'd0)
                error_sent++;
        end
        if (rst_n && cpl_valid && cpl_ready) begin
            logic [63:0] want;
            if (cpl_data[63])
                want = (expect_in.size() > 0) ? expect_in.pop_front() : 64'hx;
            else
                want = (expect_out.size() > 0) ? expect_out.pop_front() : 64'hx;
            if (cpl_data !== want) begin
                $display("ERROR: record %h, expected %h", cpl_data, want);
                errors++;
            end
            received++;
        end
        if (rst_n && ev_error_cpl)
            error_seen++;
        if (!rst_n && cpl_valid) begin
            $display("ERROR: cpl_valid high in reset");
            errors++;
        end
        if (rst_n && ocpl_valid && icpl_valid && ocpl_ready && icpl_ready) begin
            $display("ERROR: both sources taken in one cycle");
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // busy sink, then a slow one that fills the queue
        running = 1'b1;
        repeat (2000) @(negedge clk);
        ready_share = 1;
        repeat (2000) @(negedge clk);

        // drain
        running     = 1'b0;
        ready_share = 4;
        repeat (100) @(negedge clk);
        if (expect_out.size() != 0 || expect_in.size() != 0) begin
            $display("ERROR: %0d records lost", expect_out.size() + expect_in.size());
            errors++;
        end
        if (error_seen != error_sent) begin
            $display("ERROR: %0d error events for %0d error records", error_seen, error_sent);
            errors++;
        end

        // reset in mid-traffic, then a record in the first cycle after it
        running     = 1'b1;
        ready_share = 0;
        repeat (30) @(negedge clk);
        rst_n = 1'b0;
        expect_out.delete();
        expect_in.delete();
        repeat (3) @(negedge clk);
        running     = 1'b0;
        rst_n       = 1'b1;
        ocpl_data   = 64'h1234;
        ocpl_valid  = 1'b1;
        #1;
        if (!ocpl_ready) begin
            $display("ERROR: outgoing record refused in the first cycle after reset");
            errors++;
        end
        ready_share = 4;
        repeat (20) @(negedge clk);
        if (expect_out.size() != 0) begin
            $display("ERROR: record after reset not delivered");
            errors++;
        end

        $display("%0d outgoing and %0d incoming records, %0d delivered, %0d with errors",
                 sent_out, sent_in, received, error_sent);
        if (errors == 0)
            $display("PASS mle_cpl_tb");
        else
            $fatal(1, "FAIL mle_cpl_tb: %0d errors", errors);
        $finish;
    end

endmodule
