// Combined VC and switch allocator. Each input keeps a linked list of its buffer entries
// per VC, with the first three entries of every list held in registers, and each output
// VC keeps its owner flag, DISCARD flag and credit count. Every cycle each input picks one
// requesting VC by round robin, each output picks one of the inputs that chose it, and the
// grant updates lists, ownership, credits and pointers for the next cycle.
module allocator
    import xbar_pkg::*;
(
    input  logic                                 clk,
    input  logic                                 rst,
    input  logic                                 scan_en,

    input  logic [NUM_PORTS-1:0]                 append_valid,
    input  logic [NUM_PORTS-1:0][VC_W-1:0]       append_vc,
    input  logic [NUM_PORTS-1:0][ENTRY_W-1:0]    append_entry,
    input  logic [NUM_PORTS-1:0][2:0]            append_kind,
    input  logic [NUM_PORTS-1:0][1:0]            append_out_port,
    input  logic [NUM_PORTS-1:0][VC_W-1:0]       append_out_vc,

    output logic [NUM_PORTS-1:0]                 grant_valid,
    output logic [NUM_PORTS-1:0][VC_W-1:0]       grant_vc,
    output logic [NUM_PORTS-1:0][ENTRY_W-1:0]    grant_entry,

    output logic [NUM_PORTS-1:0]                 xbar_select_valid,
    output logic [NUM_PORTS-1:0][1:0]            xbar_select_input,
    output logic [NUM_PORTS-1:0][VC_W-1:0]       xbar_select_vc,
    output logic [NUM_PORTS-1:0]                 xbar_select_discard,

    input  logic [NUM_PORTS-1:0]                 tx_ready,
    input  logic [NUM_PORTS-1:0]                 link_up,
    input  logic [NUM_PORTS-1:0]                 link_failed,
    input  logic [NUM_PORTS-1:0]                 link_up_entry,
    input  logic [NUM_PORTS-1:0]                 link_restart,

    input  logic [NUM_PORTS-1:0]                 credit_valid,
    input  logic [NUM_PORTS-1:0][VC_W-1:0]       credit_vc,
    output logic [NUM_PORTS-1:0]                 credit_error,

    input  logic [NUM_PORTS-1:0][3:0]            credit_reserved,
    input  logic [NUM_PORTS-1:0][6:0]            credit_shared
);

    localparam int NUM_ENTRIES = 1 << ENTRY_W;
    localparam int PORT_W      = 2;
    localparam int ROW_W       = ENTRY_W + 2 + PORT_W + VC_W;
    localparam int COUNT_W     = 8;

    // lowest set bit, one-hot
    function automatic logic [NUM_VC-1:0] first_vc(input logic [NUM_VC-1:0] bits);
        logic [NUM_VC-1:0] result;
        logic              seen;
        seen = 1'b0;
        for (int v = 0; v < NUM_VC; v++) begin
            result[v] = bits[v] & ~seen;
            seen = seen | bits[v];
        end
        return result;
    endfunction

    function automatic logic [NUM_PORTS-1:0] first_port(input logic [NUM_PORTS-1:0] bits);
        logic [NUM_PORTS-1:0] result;
        logic                 seen;
        seen = 1'b0;
        for (int p = 0; p < NUM_PORTS; p++) begin
            result[p] = bits[p] & ~seen;
            seen = seen | bits[p];
        end
        return result;
    endfunction

    // positions above a one-hot bit, the next round-robin mask
    function automatic logic [NUM_VC-1:0] above_vc(input logic [NUM_VC-1:0] onehot);
        logic [NUM_VC-1:0] result;
        logic              seen;
        seen = 1'b0;
        for (int v = 0; v < NUM_VC; v++) begin
            result[v] = seen;
            seen = seen | onehot[v];
        end
        return result;
    endfunction

    function automatic logic [NUM_PORTS-1:0] above_port(input logic [NUM_PORTS-1:0] onehot);
        logic [NUM_PORTS-1:0] result;
        logic                 seen;
        seen = 1'b0;
        for (int p = 0; p < NUM_PORTS; p++) begin
            result[p] = seen;
            seen = seen | onehot[p];
        end
        return result;
    endfunction

    function automatic logic [VC_W-1:0] encode_vc(input logic [NUM_VC-1:0] onehot);
        logic [VC_W-1:0] result;
        result = '0;
        for (int v = 0; v < NUM_VC; v++) begin
            result = result | ({VC_W{onehot[v]}} & VC_W'(v));
        end
        return result;
    endfunction

    function automatic logic [PORT_W-1:0] encode_port(input logic [NUM_PORTS-1:0] onehot);
        logic [PORT_W-1:0] result;
        result = '0;
        for (int p = 0; p < NUM_PORTS; p++) begin
            result = result | ({PORT_W{onehot[p]}} & PORT_W'(p));
        end
        return result;
    endfunction

    function automatic logic [NUM_VC-1:0] decode_vc(input logic [VC_W-1:0] index);
        logic [NUM_VC-1:0] result;
        for (int v = 0; v < NUM_VC; v++) begin
            result[v] = (index == VC_W'(v));
        end
        return result;
    endfunction

    function automatic logic [NUM_PORTS-1:0] decode_port(input logic [PORT_W-1:0] index);
        logic [NUM_PORTS-1:0] result;
        for (int p = 0; p < NUM_PORTS; p++) begin
            result[p] = (index == PORT_W'(p));
        end
        return result;
    endfunction

    // output state seen by the requests
    logic [NUM_PORTS-1:0]              output_open;
    logic [NUM_PORTS-1:0][NUM_VC-1:0]  head_ok;
    logic [NUM_PORTS-1:0][NUM_VC-1:0]  body_ok;

    // input choices, per input
    logic [NUM_PORTS-1:0]                   pick_valid;
    logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    pick_port;
    logic [NUM_PORTS-1:0][NUM_VC-1:0]       pick_out_vc;
    logic [NUM_PORTS-1:0]                   pick_takes;
    logic [NUM_PORTS-1:0]                   pick_frees;

    // output grants, per output and input
    logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    output_grant;
    logic [NUM_PORTS-1:0]                   input_granted;

    always_comb begin
        input_granted = '0;
        for (int o = 0; o < NUM_PORTS; o++) begin
            input_granted = input_granted | output_grant[o];
        end
    end

    for (genvar i = 0; i < NUM_PORTS; i++) begin : g_input

        // append decode
        logic [NUM_VC-1:0]    append_hit;
        logic                 append_takes;
        logic                 append_frees;
        logic [NUM_PORTS-1:0] append_port_onehot;
        logic [NUM_VC-1:0]    append_vc_onehot;
        logic [ROW_W-1:0]     append_row;

        assign append_hit = decode_vc(append_vc[i]) & {NUM_VC{append_valid[i]}};
        assign append_takes = (append_kind[i] == KIND_HEAD) || (append_kind[i] == KIND_SINGLE);
        assign append_frees = (append_kind[i] == KIND_TAIL) || (append_kind[i] == KIND_SINGLE) || (append_kind[i] == KIND_ABORT);
        assign append_port_onehot = decode_port(append_out_port[i]);
        assign append_vc_onehot = decode_vc(append_out_vc[i]);
        assign append_row = {append_entry[i], append_takes, append_frees, append_out_port[i], append_out_vc[i]};

        // per VC list state, gathered
        logic [NUM_VC-1:0]                  head_valid;
        logic [NUM_VC-1:0][ENTRY_W-1:0]     second_entry;
        logic [NUM_VC-1:0][ENTRY_W-1:0]     tail_entry;
        logic [NUM_VC-1:0]                  request;
        logic [NUM_VC-1:0][ENTRY_W-1:0]     front_entry;
        logic [NUM_VC-1:0]                  front_takes;
        logic [NUM_VC-1:0]                  front_frees;
        logic [NUM_VC-1:0][NUM_PORTS-1:0]   front_port;
        logic [NUM_VC-1:0][NUM_VC-1:0]      front_out_vc;
        logic [NUM_VC-1:0]                  vc_grant;

        // successor table, one row per buffer entry
        logic [NUM_ENTRIES-1:0][ROW_W-1:0]  successor;
        logic                               row_write;
        logic [ENTRY_W-1:0]                 row_write_entry;

        // The new entry is linked behind the tail only when the list had a head at the
        // start of the cycle. An append to an empty list becomes the head instead.
        assign row_write = |(append_hit & head_valid);
        assign row_write_entry = tail_entry[append_vc[i]];

        for (genvar e = 0; e < NUM_ENTRIES; e++) begin : g_row
            logic             row_clock;
            logic [ROW_W-1:0] successor_q;

            clock_gate u_row_gate (
                .clk        (clk),
                .enable     (row_write && (row_write_entry == ENTRY_W'(e))),
                .test_enable(scan_en),
                .gated_clk  (row_clock)
            );

            always_ff @(posedge row_clock) begin
                successor_q <= append_row;
            end

            assign successor[e] = successor_q;
        end

        // Each VC also holds its third entry. A grant moves the third up to second, so
        // the VC granted in the last cycle has a stale third, and the one table read port
        // of the input fetches it from behind that VC's new second.
        logic [NUM_VC-1:0]  last_grant_q;
        logic [ENTRY_W-1:0] refill_index;
        logic [ROW_W-1:0]   refill_row;

        always_ff @(posedge clk) begin
            if (rst) begin
                last_grant_q <= '0;
            end else begin
                last_grant_q <= vc_grant;
            end
        end

        always_comb begin
            refill_index = '0;
            for (int v = 0; v < NUM_VC; v++) begin
                refill_index = refill_index | ({ENTRY_W{last_grant_q[v]}} & second_entry[v]);
            end
        end

        assign refill_row = successor[refill_index];

        for (genvar v = 0; v < NUM_VC; v++) begin : g_vc

            // head of the list
            logic                 head_valid_q;
            logic [ENTRY_W-1:0]   head_entry_q;
            logic                 head_takes_q;
            logic                 head_frees_q;
            logic [NUM_PORTS-1:0] head_port_q;
            logic [NUM_VC-1:0]    head_out_vc_q;

            // second and third entries
            logic                 second_valid_q;
            logic [ROW_W-1:0]     second_row_q;
            logic                 third_valid_q;
            logic [ROW_W-1:0]     third_row_q;

            logic [ENTRY_W-1:0]   tail_entry_q;

            assign head_valid[v] = head_valid_q;
            assign second_entry[v] = second_row_q[ROW_W-1 -: ENTRY_W];
            assign tail_entry[v] = tail_entry_q;

            // front flit, the head or an append into an empty list
            assign front_entry[v] = head_valid_q ? head_entry_q : append_entry[i];
            assign front_takes[v] = head_valid_q ? head_takes_q : append_takes;
            assign front_frees[v] = head_valid_q ? head_frees_q : append_frees;
            assign front_port[v] = head_valid_q ? head_port_q : append_port_onehot;
            assign front_out_vc[v] = head_valid_q ? head_out_vc_q : append_vc_onehot;

            // request
            logic route_ok;

            always_comb begin
                route_ok = 1'b0;
                for (int o = 0; o < NUM_PORTS; o++) begin
                    for (int w = 0; w < NUM_VC; w++) begin
                        route_ok = route_ok | (front_port[v][o] & front_out_vc[v][w] & output_open[o] & (front_takes[v] ? head_ok[o][w] : body_ok[o][w]));
                    end
                end
            end

            assign request[v] = (head_valid_q | append_hit[v]) & route_ok;

            // current third entry and whether a fourth exists
            logic             granted;
            logic [ROW_W-1:0] third_row;
            logic             fourth_valid;

            assign granted = vc_grant[v];
            assign third_row = last_grant_q[v] ? refill_row : third_row_q;
            assign fourth_valid = third_valid_q & ((third_row[ROW_W-1 -: ENTRY_W] != tail_entry_q) | append_hit[v]);

            // list flags
            always_ff @(posedge clk) begin
                if (rst) begin
                    head_valid_q <= 1'b0;
                    second_valid_q <= 1'b0;
                    third_valid_q <= 1'b0;
                end else if (head_valid_q) begin
                    head_valid_q <= ~granted | second_valid_q | append_hit[v];
                    second_valid_q <= granted ? (third_valid_q | (second_valid_q & append_hit[v])) : (second_valid_q | append_hit[v]);
                    third_valid_q <= second_valid_q & (granted ? fourth_valid : (third_valid_q | append_hit[v]));
                end else begin
                    head_valid_q <= append_hit[v] & ~granted;
                    second_valid_q <= 1'b0;
                    third_valid_q <= 1'b0;
                end
            end

            always_ff @(posedge clk) begin
                if (append_hit[v]) begin
                    tail_entry_q <= append_entry[i];
                end
            end

            // entry registers, loaded ahead of the grant
            logic [ROW_W-1:0] head_load_row;
            logic [ROW_W-1:0] second_load_row;
            logic [ROW_W-1:0] third_load_row;
            logic             head_enable;
            logic             second_enable;
            logic             third_enable;

            assign head_load_row = (head_valid_q & second_valid_q) ? second_row_q : append_row;
            assign second_load_row = (second_valid_q & third_valid_q) ? third_row : append_row;
            assign third_load_row = third_valid_q ? refill_row : append_row;
            assign head_enable = granted | (~head_valid_q & append_hit[v]);
            assign second_enable = head_valid_q & (granted | (~second_valid_q & append_hit[v]));
            assign third_enable = head_valid_q & second_valid_q & (third_valid_q ? last_grant_q[v] : append_hit[v]);

            logic head_clock;
            logic second_clock;
            logic third_clock;

            clock_gate u_head_gate (
                .clk        (clk),
                .enable     (head_enable),
                .test_enable(scan_en),
                .gated_clk  (head_clock)
            );

            clock_gate u_second_gate (
                .clk        (clk),
                .enable     (second_enable),
                .test_enable(scan_en),
                .gated_clk  (second_clock)
            );

            clock_gate u_third_gate (
                .clk        (clk),
                .enable     (third_enable),
                .test_enable(scan_en),
                .gated_clk  (third_clock)
            );

            always_ff @(posedge head_clock) begin
                head_entry_q <= head_load_row[ROW_W-1 -: ENTRY_W];
                head_takes_q <= head_load_row[PORT_W + VC_W + 1];
                head_frees_q <= head_load_row[PORT_W + VC_W];
                head_port_q <= decode_port(head_load_row[VC_W +: PORT_W]);
                head_out_vc_q <= decode_vc(head_load_row[VC_W-1:0]);
            end

            always_ff @(posedge second_clock) begin
                second_row_q <= second_load_row;
            end

            always_ff @(posedge third_clock) begin
                third_row_q <= third_load_row;
            end

        end

        // input arbitration over VCs
        logic [NUM_VC-1:0] priority_mask_q;
        logic [NUM_VC-1:0] masked_request;
        logic [NUM_VC-1:0] pick;

        assign masked_request = request & priority_mask_q;
        assign pick = (|masked_request) ? first_vc(masked_request) : first_vc(request);
        assign vc_grant = pick & {NUM_VC{input_granted[i]}};

        always_ff @(posedge clk) begin
            if (rst) begin
                priority_mask_q <= '0;
            end else if (input_granted[i]) begin
                priority_mask_q <= above_vc(pick);
            end
        end

        // picked flit
        logic [ENTRY_W-1:0] pick_entry;

        always_comb begin
            pick_entry = '0;
            pick_port[i] = '0;
            pick_out_vc[i] = '0;
            pick_takes[i] = 1'b0;
            pick_frees[i] = 1'b0;
            for (int v = 0; v < NUM_VC; v++) begin
                pick_entry = pick_entry | ({ENTRY_W{pick[v]}} & front_entry[v]);
                pick_port[i] = pick_port[i] | ({NUM_PORTS{pick[v]}} & front_port[v]);
                pick_out_vc[i] = pick_out_vc[i] | ({NUM_VC{pick[v]}} & front_out_vc[v]);
                pick_takes[i] = pick_takes[i] | (pick[v] & front_takes[v]);
                pick_frees[i] = pick_frees[i] | (pick[v] & front_frees[v]);
            end
        end

        assign pick_valid[i] = |request;

        // grant register
        logic               grant_valid_q;
        logic [VC_W-1:0]    grant_vc_q;
        logic [ENTRY_W-1:0] grant_entry_q;
        logic               grant_clock;

        always_ff @(posedge clk) begin
            if (rst) begin
                grant_valid_q <= 1'b0;
            end else begin
                grant_valid_q <= input_granted[i];
            end
        end

        clock_gate u_grant_gate (
            .clk        (clk),
            .enable     (pick_valid[i]),
            .test_enable(scan_en),
            .gated_clk  (grant_clock)
        );

        always_ff @(posedge grant_clock) begin
            grant_vc_q <= encode_vc(pick);
            grant_entry_q <= pick_entry;
        end

        assign grant_valid[i] = grant_valid_q;
        assign grant_vc[i] = grant_vc_q;
        assign grant_entry[i] = grant_entry_q;

    end

    for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output

        // A failed output takes every flit with credit, so its inputs drain.
        assign output_open[o] = (link_up[o] & tx_ready[o]) | link_failed[o];

        // output arbitration over inputs
        logic [NUM_PORTS-1:0] request;
        logic [NUM_PORTS-1:0] priority_mask_q;
        logic [NUM_PORTS-1:0] masked_request;
        logic [NUM_PORTS-1:0] grant;

        always_comb begin
            for (int i = 0; i < NUM_PORTS; i++) begin
                request[i] = pick_port[i][o];
            end
        end

        assign masked_request = request & priority_mask_q;
        assign grant = (|masked_request) ? first_port(masked_request) : first_port(request);
        assign output_grant[o] = grant;

        always_ff @(posedge clk) begin
            if (rst) begin
                priority_mask_q <= '0;
            end else if (|grant) begin
                priority_mask_q <= above_port(grant);
            end
        end

        // granted flit
        logic [NUM_VC-1:0] granted_vc;
        logic              granted_takes;
        logic              granted_frees;

        always_comb begin
            granted_vc = '0;
            granted_takes = 1'b0;
            granted_frees = 1'b0;
            for (int i = 0; i < NUM_PORTS; i++) begin
                granted_vc = granted_vc | ({NUM_VC{grant[i]}} & pick_out_vc[i]);
                granted_takes = granted_takes | (grant[i] & pick_takes[i]);
                granted_frees = granted_frees | (grant[i] & pick_frees[i]);
            end
        end

        // credit intake
        logic [3:0]        reserved;
        logic [6:0]        shared;
        logic              clear;
        logic [NUM_VC-1:0] count_zero;
        logic [NUM_VC-1:0] count_above_reserved;
        logic [NUM_VC-1:0] credit_hit;
        logic              credit_unexpected;

        assign reserved = credit_reserved[o];
        assign shared = credit_shared[o];
        assign clear = rst | link_up_entry[o];

        always_comb begin
            credit_unexpected = credit_valid[o] & link_up[o];
            for (int w = 0; w < NUM_VC; w++) begin
                if (credit_vc[o] == VC_W'(w)) begin
                    credit_unexpected = credit_valid[o] & link_up[o] & count_zero[w];
                end
            end
        end

        assign credit_hit = decode_vc(credit_vc[o]) & ~count_zero & {NUM_VC{credit_valid[o] & link_up[o]}};

        logic credit_error_q;

        always_ff @(posedge clk) begin
            if (rst) begin
                credit_error_q <= 1'b0;
            end else begin
                credit_error_q <= credit_unexpected;
            end
        end

        assign credit_error[o] = credit_error_q;

        // per output VC state
        logic [NUM_VC-1:0] discard;
        logic [NUM_VC-1:0] counted;
        logic [NUM_VC-1:0] below_after_credit;
        logic              room_q;

        for (genvar w = 0; w < NUM_VC; w++) begin : g_vc
            logic               owned_q;
            logic               discard_q;
            logic               below_q;
            logic [COUNT_W-1:0] count_q;

            assign discard[w] = discard_q;
            assign count_zero[w] = (count_q == '0);
            assign count_above_reserved[w] = (count_q > COUNT_W'(reserved));

            assign head_ok[o][w] = ~owned_q & (below_q | room_q | link_failed[o]);
            assign body_ok[o][w] = below_q | room_q | link_failed[o];

            // ownership
            logic owned_next;

            always_comb begin
                owned_next = owned_q;
                if (granted_vc[w]) begin
                    owned_next = (owned_q | granted_takes) & ~granted_frees;
                end
            end

            // The restart pulse marks the packets still open on this VC. Their remaining
            // flits are dropped at the transmit side until the tail clears the flag.
            always_ff @(posedge clk) begin
                if (rst) begin
                    owned_q <= 1'b0;
                    discard_q <= 1'b0;
                end else begin
                    owned_q <= owned_next;
                    discard_q <= (link_restart[o] & owned_next) | (discard_q & ~(granted_vc[w] & granted_frees));
                end
            end

            // Flits that are dropped spend no credit, and a failed output keeps its counts.
            assign counted[w] = granted_vc[w] & ~discard_q & ~link_failed[o];

            // count for both outcomes of this cycle's grant
            logic [COUNT_W-1:0] count_after_credit;
            logic [COUNT_W-1:0] count_after_grant;
            logic               below_after_grant;

            assign count_after_credit = clear ? '0 : count_q - COUNT_W'(credit_hit[w]);
            assign count_after_grant = count_after_credit + 1'b1;
            assign below_after_credit[w] = count_after_credit < COUNT_W'(reserved);
            assign below_after_grant = count_after_grant < COUNT_W'(reserved);

            logic count_clock;

            clock_gate u_count_gate (
                .clk        (clk),
                .enable     (clear | credit_hit[w] | granted_vc[w]),
                .test_enable(scan_en),
                .gated_clk  (count_clock)
            );

            always_ff @(posedge count_clock) begin
                count_q <= counted[w] ? count_after_grant : count_after_credit;
            end

            always_ff @(posedge clk) begin
                below_q <= counted[w] ? below_after_grant : below_after_credit[w];
            end
        end

        // shared pool use for both outcomes of this cycle's grant
        logic [COUNT_W-1:0] shared_use_q;
        logic [COUNT_W-1:0] shared_after_credit;
        logic [COUNT_W-1:0] shared_after_grant;
        logic               shared_release;
        logic               uses_shared;

        assign shared_release = |(credit_hit & count_above_reserved);
        assign shared_after_credit = clear ? '0 : shared_use_q - COUNT_W'(shared_release);
        assign shared_after_grant = shared_after_credit + 1'b1;
        assign uses_shared = |(counted & ~below_after_credit);

        logic shared_clock;

        clock_gate u_shared_gate (
            .clk        (clk),
            .enable     (clear | shared_release | (|granted_vc)),
            .test_enable(scan_en),
            .gated_clk  (shared_clock)
        );

        always_ff @(posedge shared_clock) begin
            shared_use_q <= uses_shared ? shared_after_grant : shared_after_credit;
        end

        always_ff @(posedge clk) begin
            room_q <= uses_shared ? (shared_after_grant < COUNT_W'(shared)) : (shared_after_credit < COUNT_W'(shared));
        end

        // crossbar select
        logic              select_valid_q;
        logic [1:0]        select_input_q;
        logic [VC_W-1:0]   select_vc_q;
        logic              select_discard_q;

        always_ff @(posedge clk) begin
            if (rst) begin
                select_valid_q <= 1'b0;
            end else begin
                select_valid_q <= |grant;
            end
        end

        always_ff @(posedge clk) begin
            select_input_q <= encode_port(grant);
            select_vc_q <= encode_vc(granted_vc);
            select_discard_q <= link_failed[o] | (|(granted_vc & discard));
        end

        assign xbar_select_valid[o] = select_valid_q;
        assign xbar_select_input[o] = select_input_q;
        assign xbar_select_vc[o] = select_vc_q;
        assign xbar_select_discard[o] = select_discard_q;

    end

endmodule
