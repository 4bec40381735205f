// ============================================================================
// mle_desc_q_tb.sv : descriptor queue testbench
// ============================================================================

`timescale 1ns / 1ps

module tb;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------

    logic clk   = 1'b0;
    logic rst_n = 1'b0;

    always #6.25 clk = ~clk;

    int errors = 0;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         cfg_loaded = 1'b0;
    logic         core_ready = 1'b0;
    logic         desc_valid = 1'b0;
    logic         desc_ready;
    logic [127:0] desc_data  = '0;
    logic         xchg_valid;
    logic         xchg_ready = 1'b0;
    logic [4:0]   xchg_entry;
    logic [5:0]   xchg_frames;
    logic         done_valid = 1'b0;
    logic         done_ready;
    logic [4:0]   done_entry  = '0;
    logic [2:0]   done_status = '0;
    logic [15:0]  done_ox_id  = '0;
    logic [5:0]   done_frames = '0;
    logic         ocpl_valid;
    logic         ocpl_ready = 1'b1;
    logic [63:0]  ocpl_data;
    logic [4:0]   tab_entry = '0;
    logic [15:0]  tab_slot;
    logic [15:0]  tab_offset;
    logic [16:0]  tab_length;
    logic [5:0]   inflight;
    logic         ev_desc_error;
    logic         ev_out_done;

    mle_desc_q u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .cfg_loaded    (cfg_loaded),
        .core_ready    (core_ready),
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .desc_data     (desc_data),
        .xchg_valid    (xchg_valid),
        .xchg_ready    (xchg_ready),
        .xchg_entry    (xchg_entry),
        .xchg_frames   (xchg_frames),
        .done_valid    (done_valid),
        .done_ready    (done_ready),
        .done_entry    (done_entry),
        .done_status   (done_status),
        .done_ox_id    (done_ox_id),
        .done_frames   (done_frames),
        .ocpl_valid    (ocpl_valid),
        .ocpl_ready    (ocpl_ready),
        .ocpl_data     (ocpl_data),
        .tab_entry     (tab_entry),
        .tab_slot      (tab_slot),
        .tab_offset    (tab_offset),
        .tab_length    (tab_length),
        .inflight      (inflight),
        .ev_desc_error (ev_desc_error),
        .ev_out_done   (ev_out_done)
    );

    // ------------------------------------------------------------------------
    // Reference state
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [15:0] tag;
        logic [15:0] slot;
        logic [15:0] offset;
        logic [16:0] length;
        logic        bad;
    } desc_t;

    desc_t pending[$];
    desc_t table_ref[0:31];
    logic  table_used[0:31];
    desc_t done_ref[$];
    logic [2:0] done_status_ref[$];

    int accepted      = 0;
    int issued        = 0;
    int error_records = 0;
    int done_records  = 0;
    int error_events  = 0;
    int done_events   = 0;

    function automatic logic overlaps(input desc_t a, input desc_t b);
        int a_start;
        int b_start;
        a_start = int'(a.offset);
        b_start = int'(b.offset);
        return a.slot == b.slot && a_start < b_start + int'(b.length) && b_start < a_start + int'(a.length);
    endfunction

    function automatic desc_t decode(input logic [127:0] data);
        desc_t d;
        d.tag    = data[15:0];
        d.slot   = data[31:16];
        d.offset = data[47:32];
        d.length = (data[63:48] == 16'd0) ? 17'h10000 : {1'b0, data[63:48]};
        d.bad    = (|data[127:64]) || (|data[34:32]) || (|data[50:48])
                || (int'(d.offset) + int'(d.length) > 65536);
        return d;
    endfunction

    // desc_ready must stay low while the core is not ready
    always @(posedge clk) begin
        if (desc_ready && !(rst_n && cfg_loaded && core_ready)) begin
            $display("ERROR: desc_ready high while the core is not ready");
            errors++;
        end
    end

    // accepted descriptors, in age order
    always @(posedge clk) begin
        if (rst_n && desc_valid && desc_ready) begin
            pending.push_back(decode(desc_data));
            accepted++;
        end
    end

    // new exchanges: the table read names the descriptor, which must overlap
    // nothing in flight and no older held descriptor
    always @(posedge clk) begin
        if (rst_n && xchg_valid && xchg_ready) begin
            desc_t d;
            int    found;
            found = -1;
            for (int k = 0; k < pending.size(); k++) begin
                if (found < 0 && !pending[k].bad && pending[k].slot == u_dut.table_slot[xchg_entry]
                    && pending[k].offset == {u_dut.table_offset[xchg_entry], 3'd0})
                    found = k;
            end
            if (found < 0) begin
                $display("ERROR: exchange entry %0d matches no held descriptor", xchg_entry);
                errors++;
            end else begin
                d = pending[found];
                for (int k = 0; k < found; k++) begin
                    if (!pending[k].bad && overlaps(pending[k], d)) begin
                        $display("ERROR: descriptor %h passed an older overlapping one %h", d.tag, pending[k].tag);
                        errors++;
                    end
                end
                for (int e = 0; e < 32; e++) begin
                    if (table_used[e] && overlaps(table_ref[e], d)) begin
                        $display("ERROR: descriptor %h overlaps exchange %0d in flight", d.tag, e);
                        errors++;
                    end
                end
                if (table_used[xchg_entry]) begin
                    $display("ERROR: entry %0d given twice", xchg_entry);
                    errors++;
                end
                if (xchg_frames != 6'((int'(d.length) + 2047) / 2048)) begin
                    $display("ERROR: descriptor %h gives %0d frames", d.tag, xchg_frames);
                    errors++;
                end
                table_ref[xchg_entry]  = d;
                table_used[xchg_entry] = 1'b1;
                pending.delete(found);
                issued++;
            end
        end
    end

    // completion records
    always @(posedge clk) begin
        if (rst_n && ocpl_valid && ocpl_ready) begin
            if (ocpl_data[62:60] == 3'd1) begin
                int found;
                found = -1;
                for (int k = 0; k < pending.size(); k++) begin
                    if (found < 0 && pending[k].bad && pending[k].tag == ocpl_data[15:0])
                        found = k;
                end
                if (found < 0 || ocpl_data[31:16] != pending[found].slot || ocpl_data[59:32] != 28'd0
                    || ocpl_data[63]) begin
                    $display("ERROR: bad DESC_ERROR record %h", ocpl_data);
                    errors++;
                end else begin
                    pending.delete(found);
                end
                error_records++;
            end else begin
                desc_t d;
                logic [2:0] status;
                if (done_ref.size() == 0) begin
                    $display("ERROR: unexpected completion %h", ocpl_data);
                    errors++;
                end else begin
                    d      = done_ref.pop_front();
                    status = done_status_ref.pop_front();
                    if (ocpl_data != {1'b0, status, 6'd0, 6'((int'(d.length) + 2047) / 2048),
                                      8'hA0, d.tag[7:0], d.slot, d.tag}) begin
                        $display("ERROR: completion %h for descriptor %h", ocpl_data, d.tag);
                        errors++;
                    end
                end
                done_records++;
            end
        end
        if (ev_desc_error)
            error_events++;
        if (ev_out_done)
            done_events++;
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task automatic send(input logic [15:0] tag, input logic [15:0] slot, input logic [15:0] offset,
                        input logic [15:0] length, input logic [63:0] reserved);
        logic taken;
        @(negedge clk);
        desc_valid = 1'b1;
        desc_data  = {reserved, length, offset, slot, tag};
        taken      = 1'b0;
        while (!taken) begin
            #1;
            taken = desc_ready;
            @(negedge clk);
        end
        desc_valid = 1'b0;
    endtask

    task automatic finish(input logic [4:0] entry, input logic [2:0] status);
        logic taken;
        if (!table_used[entry]) begin
            $display("ERROR: test finishes idle entry %0d", entry);
            errors++;
        end
        done_ref.push_back(table_ref[entry]);
        done_status_ref.push_back(status);
        table_used[entry] = 1'b0;
        @(negedge clk);
        done_valid  = 1'b1;
        done_entry  = entry;
        done_status = status;
        done_ox_id  = {8'hA0, table_ref[entry].tag[7:0]};
        done_frames = 6'((int'(table_ref[entry].length) + 2047) / 2048);
        taken       = 1'b0;
        while (!taken) begin
            #1;
            taken = done_ready;
            @(negedge clk);
        end
        done_valid = 1'b0;
    endtask

    function automatic int entry_of(input logic [15:0] tag);
        for (int e = 0; e < 32; e++) begin
            if (table_used[e] && table_ref[e].tag == tag)
                return e;
        end
        return -1;
    endfunction

    task automatic expect_entry(input logic [15:0] tag, input logic in_flight);
        repeat (20) @(posedge clk);
        if ((entry_of(tag) >= 0) != in_flight) begin
            $display("ERROR: descriptor %h %s in flight", tag, in_flight ? "not" : "wrongly");
            errors++;
        end
    endtask

    // the retransmit unit takes new exchanges at random
    always @(negedge clk)
        xchg_ready = ($urandom_range(3, 0) != 0);

    initial begin
        for (int e = 0; e < 32; e++)
            table_used[e] = 1'b0;

        // closed until the core is ready
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        cfg_loaded = 1'b1;
        repeat (4) @(negedge clk);
        if (desc_ready) begin
            $display("ERROR: desc_ready before core_ready");
            errors++;
        end
        core_ready = 1'b1;
        repeat (2) @(negedge clk);
        if (!desc_ready) begin
            $display("ERROR: desc_ready low after the core is ready");
            errors++;
        end

        // field checks
        send(16'h0E01, 16'd1, 16'h0004, 16'h0100, 64'd0);
        send(16'h0E02, 16'd1, 16'h0000, 16'h0104, 64'd0);
        send(16'h0E03, 16'd1, 16'hFFF8, 16'h0010, 64'd0);
        send(16'h0E04, 16'd1, 16'h0000, 16'h0100, 64'h8000_0000_0000_0000);
        send(16'h0E05, 16'd1, 16'h0008, 16'h0000, 64'd0);
        send(16'h0E06, 16'd1, 16'h0000, 16'h0100, 64'h0000_0000_0000_0001);

        // edges that pass: a whole slot and a range ending at the slot end
        send(16'h0001, 16'd2, 16'h0000, 16'h0000, 64'd0);
        send(16'h0002, 16'd3, 16'hFF00, 16'h0100, 64'd0);
        expect_entry(16'h0001, 1'b1);
        expect_entry(16'h0002, 1'b1);
        tab_entry = 5'(entry_of(16'h0001));
        #1;
        if (tab_slot != 16'd2 || tab_offset != 16'd0 || tab_length != 17'h10000) begin
            $display("ERROR: table read %h %h %h", tab_slot, tab_offset, tab_length);
            errors++;
        end
        tab_entry = 5'(entry_of(16'h0002));
        #1;
        if (tab_slot != 16'd3 || tab_offset != 16'hFF00 || tab_length != 17'h00100) begin
            $display("ERROR: table read %h %h %h", tab_slot, tab_offset, tab_length);
            errors++;
        end

        // overlap: 12 waits for 11, 14 waits for the older held 12,
        // 13 and 15 pass both
        send(16'h0011, 16'd5, 16'h0000, 16'h1000, 64'd0);
        expect_entry(16'h0011, 1'b1);
        send(16'h0012, 16'd5, 16'h0800, 16'h1000, 64'd0);
        send(16'h0013, 16'd5, 16'h2000, 16'h0800, 64'd0);
        send(16'h0014, 16'd5, 16'h1000, 16'h0100, 64'd0);
        send(16'h0015, 16'd6, 16'h0800, 16'h1000, 64'd0);
        expect_entry(16'h0012, 1'b0);
        expect_entry(16'h0013, 1'b1);
        expect_entry(16'h0014, 1'b0);
        expect_entry(16'h0015, 1'b1);
        finish(5'(entry_of(16'h0011)), 3'd0);
        expect_entry(16'h0012, 1'b1);
        expect_entry(16'h0014, 1'b0);
        finish(5'(entry_of(16'h0012)), 3'd4);
        expect_entry(16'h0014, 1'b1);

        // fill the table, then the queue; desc_ready must fall
        fork
            for (int k = 0; k < 40; k++)
                send(16'h0100 + 16'(k), 16'h40 + 16'(k), 16'h0000, 16'h0800, 64'd0);
        join_none
        repeat (400) @(posedge clk);
        if (inflight != 6'd32 || desc_ready) begin
            $display("ERROR: %0d in flight, desc_ready %b with a full table", inflight, desc_ready);
            errors++;
        end

        // drain everything
        while (issued < accepted - error_records || pending.size() > 0) begin
            int e;
            e = -1;
            for (int k = 0; k < 32; k++)
                if (e < 0 && table_used[k])
                    e = k;
            if (e >= 0)
                finish(5'(e), 3'(e % 6 == 1 ? 0 : e % 6));
            else
                @(posedge clk);
        end
        for (int k = 0; k < 32; k++)
            if (table_used[k])
                finish(5'(k), 3'd0);
        repeat (50) @(posedge clk);

        // reference check at the end
        if (pending.size() != 0 || done_ref.size() != 0 || inflight != 6'd0) begin
            $display("ERROR: %0d held, %0d completions due, %0d in flight at the end",
                     pending.size(), done_ref.size(), inflight);
            errors++;
        end
        if (error_records != 6 || error_events != 6 || done_events != done_records) begin
            $display("ERROR: %0d error records, %0d error events, %0d done events for %0d records",
                     error_records, error_events, done_events, done_records);
            errors++;
        end

        // core reset with descriptors held and in flight, then a new one
        fork
            for (int k = 0; k < 6; k++)
                send(16'h0200 + 16'(k), 16'h7, 16'(k * 'h400), 16'h0800, 64'd0);
        join_none
        repeat (12) @(negedge clk);
        rst_n = 1'b0;
        #1;
        if (desc_ready || xchg_valid || ocpl_valid || inflight != 6'd0) begin
            $display("ERROR: outputs active in reset");
            errors++;
        end
        disable fork;
        desc_valid = 1'b0;
        pending.delete();
        for (int e = 0; e < 32; e++)
            table_used[e] = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        send(16'h0300, 16'h7, 16'h0000, 16'h0800, 64'd0);
        expect_entry(16'h0300, 1'b1);
        finish(5'(entry_of(16'h0300)), 3'd0);
        repeat (20) @(posedge clk);
        if (pending.size() != 0 || done_ref.size() != 0 || inflight != 6'd0) begin
            $display("ERROR: descriptor after reset not completed");
            errors++;
        end

        // desc_ready falls with core_ready
        @(negedge clk);
        core_ready = 1'b0;
        repeat (2) @(negedge clk);
        if (desc_ready) begin
            $display("ERROR: desc_ready high without core_ready");
            errors++;
        end

        $display("%0d descriptors, %0d exchanges, %0d DESC_ERROR and %0d exchange completions",
                 accepted, issued, error_records, done_records);
        if (errors == 0)
            $display("PASS mle_desc_q_tb");
        else
            $fatal(1, "FAIL mle_desc_q_tb: %0d errors", errors);
        $finish;
    end

endmodule
