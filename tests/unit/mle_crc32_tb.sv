// ============================================================================
// mle_crc32_tb.sv : CRC-32 unit testbench
// ============================================================================

`timescale 1ns/1ps

module tb;

    reg         clk    = 1'b0;
    reg         rst_n  = 1'b0;
    reg         clear  = 1'b0;
    reg         enable = 1'b0;
    reg  [31:0] data   = 32'd0;
    wire [31:0] crc_word;
    wire        residue_ok;
    integer     errors = 0;

    always #5 clk = ~clk;

    mle_crc32 dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (clear),
        .enable     (enable),
        .data       (data),
        .crc_word   (crc_word),
        .residue_ok (residue_ok)
    );

    // ------------------------------------------------------------------------
    // Bit-serial reference, one bit at a time in line order
    // ------------------------------------------------------------------------

    reg [31:0] model_state;

    task model_word(input [31:0] word);
        integer byte_index;
        integer bit_index;
        reg     feedback;
        begin
            for (byte_index = 3; byte_index >= 0; byte_index = byte_index - 1)
                for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                    feedback    = model_state[0] ^ word[byte_index*8 + bit_index];
                    model_state = model_state >> 1;
                    if (feedback)
                        model_state = model_state ^ 32'hEDB88320;
                end
        end
    endtask

    function [31:0] model_crc_word(input [31:0] state);
        reg [31:0] crc;
        begin
            crc            = ~state;
            model_crc_word = {crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus helpers
    // ------------------------------------------------------------------------

    task send(input [31:0] word, input first);
        begin
            @(negedge clk);
            clear  = first;
            enable = 1'b1;
            data   = word;
            if (first)
                model_state = 32'hFFFFFFFF;
            model_word(word);
            @(negedge clk);
            clear  = 1'b0;
            enable = 1'b0;
        end
    endtask

    task expect_word(input [31:0] want, input [8*24-1:0] name);
        begin
            if (crc_word !== want) begin
                $display("ERROR %0s: CRC word %h, expected %h", name, crc_word, want);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Known values
    // ------------------------------------------------------------------------

    // zlib.crc32 of the bytes, placed low byte first in the CRC word:
    //   "12345678"                                 0x9AE0DAAF
    //   00 01 02 ... 0F                            0xCECEE288
    //   header 01000002 00000001 E5000008 00000000
    //          0005FFFF 00010000, payload 00000000
    //          11111111 22222222 33333333          0x55A246E0
    localparam [31:0] KNOWN_DIGITS  = 32'hAFDAE09A;
    localparam [31:0] KNOWN_COUNT   = 32'h88E2CECE;
    localparam [31:0] KNOWN_FRAME   = 32'hE046A255;

    integer    n;
    integer    length;
    integer    frame;
    reg [31:0] word;

    initial begin
        #12;
        rst_n = 1'b1;

        send(32'h31323334, 1'b1);
        send(32'h35363738, 1'b0);
        expect_word(KNOWN_DIGITS, "digits");

        send(32'h00010203, 1'b1);
        send(32'h04050607, 1'b0);
        send(32'h08090A0B, 1'b0);
        send(32'h0C0D0E0F, 1'b0);
        expect_word(KNOWN_COUNT, "count");

        send(32'h01000002, 1'b1);
        send(32'h00000001, 1'b0);
        send(32'hE5000008, 1'b0);
        send(32'h00000000, 1'b0);
        send(32'h0005FFFF, 1'b0);
        send(32'h00010000, 1'b0);
        for (n = 0; n < 4; n = n + 1)
            send(32'h11111111 * n, 1'b0);
        expect_word(KNOWN_FRAME, "frame");

        // residue after the frame's own CRC word
        send(crc_word, 1'b0);
        if (!residue_ok) begin
            $display("ERROR residue not seen after the CRC word");
            errors = errors + 1;
        end

        // random frames against the bit-serial reference
        for (frame = 0; frame < 200; frame = frame + 1) begin
            length = 1 + ($urandom % 40);
            for (n = 0; n < length; n = n + 1) begin
                word = $urandom;
                send(word, n == 0);
                if (crc_word !== model_crc_word(model_state)) begin
                    $display("ERROR frame %0d word %0d: %h, reference %h", frame, n, crc_word, model_crc_word(model_state));
                    errors = errors + 1;
                end
                if (residue_ok) begin
                    $display("ERROR residue seen inside frame %0d", frame);
                    errors = errors + 1;
                end
            end
            word = crc_word;
            send(word, 1'b0);
            if (!residue_ok) begin
                $display("ERROR frame %0d: residue missing", frame);
                errors = errors + 1;
            end
        end

        // clear alone restarts the register
        @(negedge clk);
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        expect_word(32'h00000000, "cleared");

        if (errors == 0)
            $display("PASS mle_crc32");
        else
            $display("FAIL mle_crc32: %0d errors", errors);
        $finish;
    end

endmodule
