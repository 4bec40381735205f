// ============================================================================
// mle_cdc_fifo_tb.sv : asynchronous FIFO unit testbench
// ============================================================================

`timescale 1ns/1ps

module tb;

    reg         wr_clk = 1'b0;
    reg         rd_clk = 1'b0;
    reg         rst_n  = 1'b0;
    reg         wr_valid;
    wire        wr_ready;
    reg  [35:0] wr_data;
    wire        rd_valid;
    reg         rd_ready;
    wire [35:0] rd_data;

    integer     sent     = 0;
    integer     received = 0;
    integer     errors   = 0;
    reg  [35:0] expected [0:4095];

    always #6.25 wr_clk = ~wr_clk;
    always #9.41 rd_clk = ~rd_clk;

    mle_cdc_fifo dut (
        .test_mode (1'b0),
        .wr_clk    (wr_clk),
        .wr_rst_n  (rst_n),
        .wr_clear  (1'b0),
        .wr_valid  (wr_valid),
        .wr_ready  (wr_ready),
        .wr_data   (wr_data),
        .rd_clk    (rd_clk),
        .rd_rst_n  (rst_n),
        .rd_clear  (1'b0),
        .rd_valid  (rd_valid),
        .rd_ready  (rd_ready),
        .rd_data   (rd_data)
    );

    // ------------------------------------------------------------------------
    // Writer
    // ------------------------------------------------------------------------

    integer write_bias = 90;

    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready) begin
            expected[sent % 4096] = wr_data;
            sent = sent + 1;
        end
        if (!(wr_valid && !wr_ready)) begin
            wr_valid <= ($urandom % 100) < write_bias;
            wr_data  <= {$urandom, $urandom} & 36'hFFFFFFFFF;
        end
    end

    // ------------------------------------------------------------------------
    // Reader and scoreboard
    // ------------------------------------------------------------------------

    integer read_bias = 90;

    always @(posedge rd_clk) begin
        if (rd_valid && rd_ready) begin
            if (received >= sent) begin
                $display("ERROR read of a word never written");
                errors = errors + 1;
            end else if (rd_data !== expected[received % 4096]) begin
                $display("ERROR word %0d: got %h, expected %h", received, rd_data, expected[received % 4096]);
                errors = errors + 1;
            end
            received = received + 1;
        end
        rd_ready <= ($urandom % 100) < read_bias;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        wr_valid = 1'b0;
        wr_data  = 36'd0;
        rd_ready = 1'b0;
        #40;
        if (wr_ready !== 1'b0 || rd_valid !== 1'b0) begin
            $display("ERROR handshake active in reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;

        // both sides busy, reader slower
        #20000;
        // slow writer
        write_bias = 20;
        #20000;
        // stalled reader fills the FIFO
        write_bias = 100;
        read_bias  = 0;
        #2000;
        if (wr_ready !== 1'b0) begin
            $display("ERROR FIFO not full with the reader stalled");
            errors = errors + 1;
        end
        if (sent - received != 8) begin
            $display("ERROR %0d words held, expected 8", sent - received);
            errors = errors + 1;
        end
        read_bias = 50;
        #20000;
        write_bias = 0;
        read_bias  = 100;
        #2000;
        if (sent != received || rd_valid) begin
            $display("ERROR drained %0d of %0d words", received, sent);
            errors = errors + 1;
        end
        if (sent < 1000) begin
            $display("ERROR only %0d words moved", sent);
            errors = errors + 1;
        end
        $display("words moved: %0d", received);
        if (errors == 0)
            $display("PASS mle_cdc_fifo");
        else
            $display("FAIL mle_cdc_fifo: %0d errors", errors);
        $finish;
    end

endmodule
