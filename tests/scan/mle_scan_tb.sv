// ============================================================================
// mle_scan_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module mle_scan_tb;

    `include "mle_scan_chains.svh"

    localparam realtime PERIOD = 50ns;
    localparam realtime STROBE = 20ns;
    localparam int      REPORT = 5;

    // ========================================================================
    // Ports
    // ========================================================================
    logic         clk = 1'b0;
    wire          clk_core = clk;
    wire          clk_reg  = clk;
    wire          clk_link = clk;
    logic         rst_core_n = 1'b1;
    logic         rst_reg_n  = 1'b1;
    logic         rst_link_n = 1'b1;

    logic         test_mode = 1'b1;
    logic         scan_en   = 1'b1;
    logic [7:0]   scan_in   = '0;
    wire  [7:0]   scan_out;

    logic         desc_valid   = 1'b0;
    wire          desc_ready;
    logic [127:0] desc_data    = '0;
    wire          cpl_valid;
    logic         cpl_ready    = 1'b0;
    wire  [63:0]  cpl_data;

    wire          axi_arvalid;
    logic         axi_arready  = 1'b0;
    wire  [3:0]   axi_arid;
    wire  [39:0]  axi_araddr;
    wire  [7:0]   axi_arlen;
    wire  [2:0]   axi_arsize;
    wire  [1:0]   axi_arburst;
    wire  [3:0]   axi_arcache;
    wire  [2:0]   axi_arprot;
    logic         axi_rvalid   = 1'b0;
    wire          axi_rready;
    logic [3:0]   axi_rid      = '0;
    logic [63:0]  axi_rdata    = '0;
    logic [1:0]   axi_rresp    = '0;
    logic         axi_rlast    = 1'b0;
    wire          axi_awvalid;
    logic         axi_awready  = 1'b0;
    wire  [3:0]   axi_awid;
    wire  [39:0]  axi_awaddr;
    wire  [7:0]   axi_awlen;
    wire  [2:0]   axi_awsize;
    wire  [1:0]   axi_awburst;
    wire  [3:0]   axi_awcache;
    wire  [2:0]   axi_awprot;
    wire          axi_wvalid;
    logic         axi_wready   = 1'b0;
    wire  [63:0]  axi_wdata;
    wire  [7:0]   axi_wstrb;
    wire          axi_wlast;
    logic         axi_bvalid   = 1'b0;
    wire          axi_bready;
    logic [3:0]   axi_bid      = '0;
    logic [1:0]   axi_bresp    = '0;

    logic         lite_awvalid = 1'b0;
    wire          lite_awready;
    logic [11:0]  lite_awaddr  = '0;
    logic         lite_wvalid  = 1'b0;
    wire          lite_wready;
    logic [31:0]  lite_wdata   = '0;
    logic [3:0]   lite_wstrb   = '0;
    wire          lite_bvalid;
    logic         lite_bready  = 1'b0;
    wire  [1:0]   lite_bresp;
    logic         lite_arvalid = 1'b0;
    wire          lite_arready;
    logic [11:0]  lite_araddr  = '0;
    wire          lite_rvalid;
    logic         lite_rready  = 1'b0;
    wire  [31:0]  lite_rdata;
    wire  [1:0]   lite_rresp;
    wire          lite_irq;

    wire  [31:0]  link_tx_data;
    wire  [3:0]   link_tx_k;
    logic [31:0]  link_rx_data = '0;
    logic [3:0]   link_rx_k    = '0;
    logic         link_rx_sync = 1'b0;

    mle dut (.*);

    // The tester runs all three clocks at the shift rate with aligned edges.
    always #(PERIOD / 2) clk = ~clk;

    // ========================================================================
    // Pattern
    // ========================================================================
    // One 31-bit LFSR a chain (x^31 + x^28 + 1), each from its own seed
    logic [30:0] lfsr [CHAIN_COUNT];

    function automatic logic [7:0] next_bits();
        logic [7:0] bits;
        for (int i = 0; i < CHAIN_COUNT; i++) begin
            bits[i] = lfsr[i][30] ^ lfsr[i][27];
            lfsr[i] = {lfsr[i][29:0], bits[i]};
        end
        return bits;
    endfunction

    // ========================================================================
    // Shift and compare
    // ========================================================================
    int longest;
    int cycles;
    int compared   [CHAIN_COUNT];
    int mismatches [CHAIN_COUNT];
    int unknowns   [CHAIN_COUNT];
    int known_from [CHAIN_COUNT];
    logic [7:0] applied [$];

    // +dump=FILE writes a VCD of the netlist's own nets while every chain
    // unloads known bits and loads new ones, which is the activity of a
    // steady shift. The dump starts after the first load, because the flops
    // start unknown and a reader would count that time too.
    string dump_file;
    bit    dumping;

    initial begin
        int failures;

        dumping = $value$plusargs("dump=%s", dump_file);

        if (CHAIN_COUNT != 8)
            $fatal(1, "scan shift: %0d chains in the include, 8 expected", CHAIN_COUNT);
        longest = 0;
        for (int i = 0; i < CHAIN_COUNT; i++) begin
            if (CHAIN_LENGTH[i] < 1)
                $fatal(1, "scan shift: chain %0d has length %0d", i, CHAIN_LENGTH[i]);
            longest = CHAIN_LENGTH[i] > longest ? CHAIN_LENGTH[i] : longest;
            lfsr[i] = 31'h5A5A_0001 + 31'(i) * 31'h0123_4567;
            compared[i]   = 0;
            mismatches[i] = 0;
            unknowns[i]   = 0;
            known_from[i] = -1;
        end

        // Each chain is loaded with a full pattern and emptied again
        cycles = 2 * longest + 16;
        $display("scan shift: %0d cycles of %0.0f ns, chains of %0d flops at most", cycles, PERIOD / 1ns, longest);

        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (dumping && cycle == longest) begin
                $dumpfile(dump_file);
                $dumpvars(1, dut);
                $display("scan shift: dump from cycle %0d over %0d cycles", cycle, cycles - longest);
            end
            scan_in = next_bits();
            applied.push_back(scan_in);
            @(posedge clk);
            #(STROBE);

            // A chain of L flops shows after edge c the bit applied before edge c - L + 1
            for (int i = 0; i < CHAIN_COUNT; i++) begin
                logic expected;
                if (known_from[i] < 0 && !$isunknown(scan_out[i]))
                    known_from[i] = cycle;
                if (cycle < CHAIN_LENGTH[i] - 1)
                    continue;
                expected = applied[cycle - CHAIN_LENGTH[i] + 1][i] ^ CHAIN_INVERTED[i];
                compared[i]++;
                if ($isunknown(scan_out[i])) begin
                    unknowns[i]++;
                    if (unknowns[i] <= REPORT)
                        $display("scan shift: chain %0d cycle %0d scan_out is %b after the flush", i, cycle, scan_out[i]);
                end else if (scan_out[i] !== expected) begin
                    mismatches[i]++;
                    if (mismatches[i] <= REPORT)
                        $display("scan shift: chain %0d cycle %0d scan_out %b, expected %b", i, cycle, scan_out[i], expected);
                end
            end
            #(PERIOD / 2 - STROBE);
        end

        // Summary
        failures = 0;
        for (int i = 0; i < CHAIN_COUNT; i++) begin
            $display("chain %0d  %8s  %5d flops  known from cycle %5d  %5d bits compared  %5d wrong  %5d unknown",
                     i, CHAIN_CLOCK[i], CHAIN_LENGTH[i], known_from[i], compared[i], mismatches[i], unknowns[i]);
            if (compared[i] != cycles - CHAIN_LENGTH[i] + 1 || mismatches[i] != 0 || unknowns[i] != 0)
                failures++;
        end
        if (failures != 0)
            $error("scan shift FAIL: %0d of %0d chains", failures, CHAIN_COUNT);
        else
            $display("scan shift PASS: %0d chains, %0d cycles", CHAIN_COUNT, cycles);
        $finish;
    end

    // A run that stops shifting must not end quietly
    initial begin
        wait (cycles > 0);
        #((cycles + 100) * PERIOD);
        $fatal(1, "scan shift: time limit reached");
    end

endmodule
