// ==============================================================================
// mle_eco_patch.v : next-state patch for the link-up cut-frame rule
// ==============================================================================

// The gates of this module join release 1.1's routed netlist. Each input is a
// register output of that netlist, or the net on a register's D pin, and each
// output drives that D pin in its place. Where the new rule changes nothing,
// an output equals its D input.
module mle_eco_patch (
    // sweep pipeline
    input  wire [1:0]  mode,
    input  wire        c_valid,
    input  wire        c_poison,
    input  wire [7:0]  c_index,
    input  wire        cand_valid,
    input  wire [7:0]  swp_addr,
    input  wire        a_poison,
    input  wire        b_poison,
    input  wire [7:0]  b_index,
    input  wire [8:0]  pass_count,

    // context unit
    input  wire        wb_valid,
    input  wire [7:0]  wb_index,
    input  wire        sw_hit,
    input  wire [4:0]  sw_entry,
    input  wire [7:0]  hot_open,
    input  wire [7:0]  hot_waiting,
    input  wire [7:0]  hot_gap,
    input  wire [31:0] hot_round,
    input  wire [1:0]  store_ack,

    // action engine
    input  wire [1:0]  eng_state,
    input  wire [3:0]  act_kind,
    input  wire [4:0]  line_entry,
    input  wire [7:0]  act_index,
    input  wire        job_valid,
    input  wire [7:0]  job_index,
    input  wire        restart_pending,
    input  wire [3:0]  retry_limit,

    // link state at the core
    input  wire        link_stable,
    input  wire        link_up_seen,
    input  wire        link_cut,

    // next state before the change
    input  wire        d_cand_valid,
    input  wire [7:0]  d_cand_index,
    input  wire [3:0]  d_cand_kind,
    input  wire [7:0]  d_sweep_pointer,
    input  wire        d_swp_en,
    input  wire [7:0]  d_swp_addr,
    input  wire        d_a_valid,
    input  wire        d_a_poison,
    input  wire        d_b_valid,
    input  wire        d_b_poison,
    input  wire [7:0]  d_b_index,
    input  wire        d_c_valid,
    input  wire        d_c_poison,
    input  wire [7:0]  d_c_index,
    input  wire [8:0]  d_pass_count,
    input  wire [1:0]  d_mode,
    input  wire        d_restart_pass_done,
    input  wire        d_act_write,
    input  wire        d_gap,

    // next state of the ECO's own register
    output wire        n_link_cut,

    // next state after the change
    output wire        n_cand_valid,
    output wire [7:0]  n_cand_index,
    output wire [3:0]  n_cand_kind,
    output wire [7:0]  n_sweep_pointer,
    output wire        n_swp_en,
    output wire [7:0]  n_swp_addr,
    output wire        n_a_valid,
    output wire        n_a_poison,
    output wire        n_b_valid,
    output wire        n_b_poison,
    output wire [7:0]  n_b_index,
    output wire        n_c_valid,
    output wire        n_c_poison,
    output wire [7:0]  n_c_index,
    output wire [8:0]  n_pass_count,
    output wire [1:0]  n_mode,
    output wire        n_restart_pass_done,
    output wire        n_act_write,
    output wire        n_gap
);

    localparam [1:0] MODE_LINKUP = 2'd1;
    localparam [3:0] A_ACK       = 4'd0;
    localparam [3:0] A_LINKUP    = 4'd5;
    localparam [3:0] A_RESTART   = 4'd6;
    localparam [3:0] A_JOB       = 4'd7;
    localparam [1:0] E_READ      = 2'd2;

    integer e;

    // ------------------------------------------------------------------------
    // Line under decision in the sweep
    // ------------------------------------------------------------------------

    reg sweep_open;
    reg sweep_waiting;

    always @(*) begin
        sweep_open    = 1'b0;
        sweep_waiting = 1'b0;
        for (e = 0; e < 8; e = e + 1) begin
            if (sw_entry == e[4:0]) begin
                sweep_open    = sweep_open | hot_open[e];
                sweep_waiting = sweep_waiting | hot_waiting[e];
            end
        end
    end

    wire s_open    = sw_hit ? sweep_open : store_ack[0];
    wire s_waiting = sw_hit ? sweep_waiting : store_ack[1];
    wire c_hazard  = c_poison || (wb_valid && (wb_index == c_index));

    // An open exchange that is not waiting becomes a candidate only under
    // the new rule. It is taken if the candidate slot is free and rewinds
    // the sweep otherwise.
    wire added = (mode == MODE_LINKUP) && c_valid && !c_hazard && s_open && !s_waiting;
    wire take  = added && !cand_valid;
    wire hold  = added && cand_valid;

    assign n_cand_valid        = take ? 1'b1 : d_cand_valid;
    assign n_cand_index        = take ? c_index : d_cand_index;
    assign n_cand_kind         = take ? A_LINKUP : d_cand_kind;
    assign n_sweep_pointer     = hold ? c_index : d_sweep_pointer;
    assign n_swp_en            = hold ? 1'b0 : d_swp_en;
    assign n_swp_addr          = hold ? swp_addr : d_swp_addr;
    assign n_a_valid           = hold ? 1'b0 : d_a_valid;
    assign n_a_poison          = hold ? a_poison : d_a_poison;
    assign n_b_valid           = hold ? 1'b0 : d_b_valid;
    assign n_b_poison          = hold ? b_poison : d_b_poison;
    assign n_b_index           = hold ? b_index : d_b_index;
    assign n_c_valid           = hold ? 1'b0 : d_c_valid;
    assign n_c_poison          = hold ? c_poison : d_c_poison;
    assign n_c_index           = hold ? c_index : d_c_index;
    assign n_pass_count        = hold ? pass_count : d_pass_count;
    assign n_mode              = hold ? mode : d_mode;
    assign n_restart_pass_done = hold ? 1'b0 : d_restart_pass_done;

    // ------------------------------------------------------------------------
    // Line under decision in the action engine
    // ------------------------------------------------------------------------

    reg       line_open;
    reg       line_waiting;
    reg       line_gap;
    reg [3:0] line_round;

    always @(*) begin
        line_open    = 1'b0;
        line_waiting = 1'b0;
        line_gap     = 1'b0;
        line_round   = 4'd0;
        for (e = 0; e < 8; e = e + 1) begin
            if (line_entry == e[4:0]) begin
                line_open    = line_open | hot_open[e];
                line_waiting = line_waiting | hot_waiting[e];
                line_gap     = line_gap | hot_gap[e];
                line_round   = line_round | hot_round[e*4 +: 4];
            end
        end
    end

    wire can_retry = ({1'b0, line_round} + 5'd2) <= {1'b0, retry_limit};

    // The link-up pass marks an exchange still being sent, unless its job
    // waits for the segmenter or no data frame can have been cut, and the
    // next job issued clears the mark.
    wire deciding = (eng_state == E_READ) && line_open;
    wire job_waits = job_valid && (job_index == act_index);
    wire mark  = deciding && (act_kind == A_LINKUP) && !line_waiting && !job_waits && link_cut && can_retry;
    wire clear = deciding && (act_kind == A_JOB) && line_gap;

    // With no retry left, an early ACK leaves the gap as it was and a
    // RESTART clears it, where they set it before.
    wire keep_ack     = (eng_state == E_READ) && (act_kind == A_ACK) && !can_retry && !line_gap;
    wire keep_restart = deciding && (act_kind == A_RESTART) && !can_retry;

    // A link reset can cut a data frame only once the RESTART is answered.
    wire link_fall = link_up_seen && !link_stable;

    assign n_link_cut  = link_fall ? !restart_pending : link_cut;
    assign n_act_write = (mark || clear) ? 1'b1 : d_act_write;
    assign n_gap       = mark ? 1'b1 : ((clear || keep_ack || keep_restart) ? 1'b0 : d_gap);

endmodule
