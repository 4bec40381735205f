// ============================================================================
// mle_reset_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module mle_reset_tb;

    // ========================================================================
    // Run length
    // ========================================================================
    localparam int RESET_CYCLES = 16;
    localparam int CHECK_CYCLES = 512;

    // A reset ends inside the block two rising edges after its input rises,
    // and the registered readys follow one edge later.
    localparam int SETTLE_EDGES = 3;

    localparam logic [31:0] WORD_IDLE = 32'hBC95B5B5;
    localparam logic [3:0]  K_ORDERED = 4'b1000;

    // ========================================================================
    // Clocks
    // ========================================================================
    logic clk_core = 1'b0;
    logic clk_reg  = 1'b0;
    logic clk_link = 1'b0;

    // clk_reg toggles in the same step as each rising clk_core edge, so both
    // rising edges fall in one time slot.
    initial begin : core_clock
        forever begin
            #6.25;
            clk_core = 1'b1;
            clk_reg  = ~clk_reg;
            #6.25;
            clk_core = 1'b0;
        end
    end

    initial begin : link_clock
        #3.1;
        forever begin
            #9.41;
            clk_link = ~clk_link;
        end
    end

    // ========================================================================
    // Design ports
    // ========================================================================
    // The resets start unknown and fall before the first clock edge, so the
    // flops are cleared by the asynchronous assertion alone.
    logic          rst_core_n = 1'bx;
    logic          rst_reg_n  = 1'bx;
    logic          rst_link_n = 1'bx;

    // idle neighbours: no valid, no ready, data zero
    logic          desc_valid = 1'b0;
    logic          desc_ready;
    logic [127:0]  desc_data  = '0;
    logic          cpl_valid;
    logic          cpl_ready  = 1'b0;
    logic [63:0]   cpl_data;

    logic          axi_arvalid;
    logic          axi_arready = 1'b0;
    logic [3:0]    axi_arid;
    logic [39:0]   axi_araddr;
    logic [7:0]    axi_arlen;
    logic [2:0]    axi_arsize;
    logic [1:0]    axi_arburst;
    logic [3:0]    axi_arcache;
    logic [2:0]    axi_arprot;
    logic          axi_rvalid  = 1'b0;
    logic          axi_rready;
    logic [3:0]    axi_rid     = '0;
    logic [63:0]   axi_rdata   = '0;
    logic [1:0]    axi_rresp   = '0;
    logic          axi_rlast   = 1'b0;
    logic          axi_awvalid;
    logic          axi_awready = 1'b0;
    logic [3:0]    axi_awid;
    logic [39:0]   axi_awaddr;
    logic [7:0]    axi_awlen;
    logic [2:0]    axi_awsize;
    logic [1:0]    axi_awburst;
    logic [3:0]    axi_awcache;
    logic [2:0]    axi_awprot;
    logic          axi_wvalid;
    logic          axi_wready  = 1'b0;
    logic [63:0]   axi_wdata;
    logic [7:0]    axi_wstrb;
    logic          axi_wlast;
    logic          axi_bvalid  = 1'b0;
    logic          axi_bready;
    logic [3:0]    axi_bid     = '0;
    logic [1:0]    axi_bresp   = '0;

    logic          lite_awvalid = 1'b0;
    logic          lite_awready;
    logic [11:0]   lite_awaddr  = '0;
    logic          lite_wvalid  = 1'b0;
    logic          lite_wready;
    logic [31:0]   lite_wdata   = '0;
    logic [3:0]    lite_wstrb   = '0;
    logic          lite_bvalid;
    logic          lite_bready  = 1'b0;
    logic [1:0]    lite_bresp;
    logic          lite_arvalid = 1'b0;
    logic          lite_arready;
    logic [11:0]   lite_araddr  = '0;
    logic          lite_rvalid;
    logic          lite_rready  = 1'b0;
    logic [31:0]   lite_rdata;
    logic [1:0]    lite_rresp;
    logic          lite_irq;

    // The PCS is in word sync and receives idles.
    logic [31:0]   link_tx_data;
    logic [3:0]    link_tx_k;
    logic [31:0]   link_rx_data = WORD_IDLE;
    logic [3:0]    link_rx_k    = K_ORDERED;
    logic          link_rx_sync = 1'b1;

    logic          test_mode = 1'b0;
    logic          scan_en   = 1'b0;
    logic [7:0]    scan_in   = '0;
    logic [7:0]    scan_out;

    mle dut (.*);

    // ========================================================================
    // Check of one output
    // ========================================================================
    int    failures = 0;
    string unknown_seen [string];

    task automatic check_known(string name, logic [31:0] value, int width, string window);
        string bits;
        if ($isunknown(value)) begin
            failures++;
            if (!unknown_seen.exists(name)) begin
                bits = $sformatf("%b", value);
                unknown_seen[name] = window;
                $error("reset_sim: %s is unknown (%0d'b%s) %s", name, width, bits.substr(32 - width, 31), window);
            end
        end
    endtask

    `define CHECK_KNOWN(port) check_known(`"port`", port, $bits(port), window)

    // ========================================================================
    // Core outputs
    // ========================================================================
    int core_edges_in_reset = 0;
    int core_edges_after    = 0;
    int core_checks_reset   = 0;
    int core_checks_after   = 0;

    always @(posedge clk_core) begin
        if (rst_core_n)
            core_edges_after++;
        else
            core_edges_in_reset++;
    end

    always @(negedge clk_core) begin : core_check
        string window;
        window = "";
        if (!rst_core_n && core_edges_in_reset >= 1) begin
            window = "in reset";
            core_checks_reset++;
        end else if (rst_core_n && core_edges_after >= SETTLE_EDGES) begin
            window = $sformatf("at core cycle %0d after release", core_edges_after);
            core_checks_after++;
        end
        if (window != "") begin
            // handshakes
            `CHECK_KNOWN(desc_ready);
            `CHECK_KNOWN(cpl_valid);
            `CHECK_KNOWN(axi_arvalid);
            `CHECK_KNOWN(axi_rready);
            `CHECK_KNOWN(axi_awvalid);
            `CHECK_KNOWN(axi_wvalid);
            `CHECK_KNOWN(axi_bready);

            // fixed attributes
            `CHECK_KNOWN(axi_arid);
            `CHECK_KNOWN(axi_arsize);
            `CHECK_KNOWN(axi_arburst);
            `CHECK_KNOWN(axi_arcache);
            `CHECK_KNOWN(axi_arprot);
            `CHECK_KNOWN(axi_awsize);
            `CHECK_KNOWN(axi_awburst);
            `CHECK_KNOWN(axi_awcache);
            `CHECK_KNOWN(axi_awprot);
            `CHECK_KNOWN(axi_wstrb);
        end
    end

    // ========================================================================
    // Register port outputs
    // ========================================================================
    int reg_edges_in_reset = 0;
    int reg_edges_after    = 0;
    int reg_checks_reset   = 0;
    int reg_checks_after   = 0;

    always @(posedge clk_reg) begin
        if (rst_reg_n)
            reg_edges_after++;
        else
            reg_edges_in_reset++;
    end

    always @(negedge clk_reg) begin : reg_check
        string window;
        window = "";
        if (!rst_reg_n && reg_edges_in_reset >= 1) begin
            window = "in reset";
            reg_checks_reset++;
        end else if (rst_reg_n && reg_edges_after >= SETTLE_EDGES) begin
            window = $sformatf("at register cycle %0d after release", reg_edges_after);
            reg_checks_after++;
        end
        if (window != "") begin
            `CHECK_KNOWN(lite_awready);
            `CHECK_KNOWN(lite_wready);
            `CHECK_KNOWN(lite_bvalid);
            `CHECK_KNOWN(lite_arready);
            `CHECK_KNOWN(lite_rvalid);
            `CHECK_KNOWN(lite_irq);
            `CHECK_KNOWN(lite_bresp);
            `CHECK_KNOWN(lite_rresp);
        end
    end

    // ========================================================================
    // Link outputs
    // ========================================================================
    int link_edges_in_reset = 0;
    int link_edges_after    = 0;
    int link_checks_reset   = 0;
    int link_checks_after   = 0;
    int link_not_idle       = 0;

    always @(posedge clk_link) begin
        if (rst_link_n)
            link_edges_after++;
        else
            link_edges_in_reset++;
    end

    // The link stays down while LINK_ENABLE is clear, so every word after
    // reset must be an idle.
    always @(negedge clk_link) begin : link_check
        string window;
        window = "";
        if (!rst_link_n && link_edges_in_reset >= 1) begin
            window = "in reset";
            link_checks_reset++;
        end else if (rst_link_n && link_edges_after >= SETTLE_EDGES) begin
            window = $sformatf("at link cycle %0d after release", link_edges_after);
            link_checks_after++;
        end
        if (window != "") begin
            `CHECK_KNOWN(link_tx_data);
            `CHECK_KNOWN(link_tx_k);
        end
        if (rst_link_n && window != "" && !$isunknown({link_tx_data, link_tx_k})
                && (link_tx_data !== WORD_IDLE || link_tx_k !== K_ORDERED)) begin
            if (link_not_idle == 0)
                $error("reset_sim: link_tx_data %h k %b is not an idle %s",
                       link_tx_data, link_tx_k, window);
            link_not_idle++;
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================
    initial begin : run
        int  core_least;
        int  reg_least;
        int  link_least;
        bit  enough;

        #1;
        rst_core_n = 1'b0;
        rst_reg_n  = 1'b0;
        rst_link_n = 1'b0;

        repeat (RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;
        @(negedge clk_link);
        rst_link_n = 1'b1;

        repeat (CHECK_CYCLES) @(posedge clk_core);
        @(negedge clk_core);

        // A count below these means that a clock or a reset did not run as
        // planned, and the run fails.
        core_least = CHECK_CYCLES - SETTLE_EDGES;
        reg_least  = CHECK_CYCLES / 2 - SETTLE_EDGES - 1;
        link_least = CHECK_CYCLES * 1250 / 1882 - SETTLE_EDGES - 2;
        enough = core_checks_reset > 0 && reg_checks_reset > 0 && link_checks_reset > 0
                 && core_checks_after > 0 && reg_checks_after > 0 && link_checks_after > 0
                 && core_checks_after >= core_least && reg_checks_after >= reg_least
                 && link_checks_after >= link_least;

        $display("reset_sim: cycles checked in reset: core %0d, register %0d, link %0d",
                 core_checks_reset, reg_checks_reset, link_checks_reset);
        $display("reset_sim: cycles checked after release: core %0d, register %0d, link %0d",
                 core_checks_after, reg_checks_after, link_checks_after);
        $display("reset_sim: %0d unknown output samples, %0d link words not idle",
                 failures, link_not_idle);
        foreach (unknown_seen[name])
            $display("reset_sim: unknown output %s, first %s", name, unknown_seen[name]);

        if (!enough)
            $error("reset_sim: too few cycles checked, at least %0d, %0d and %0d after release",
                   core_least, reg_least, link_least);
        if (enough && failures == 0 && link_not_idle == 0)
            $display("reset_sim: PASS");
        else
            $error("reset_sim: FAIL");
        $finish;
    end

    // A hung clock or design must not end the run quietly.
    initial begin : watchdog
        #(20us);
        $fatal(1, "reset_sim: FAIL, no end of the run after 20 us");
    end

endmodule
