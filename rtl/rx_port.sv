// Receive half of one link. A flit is captured at the pins, and in the next cycle we check
// its CRC, sequence number and framing while the route of a head or single is looked up, so
// that an accepted flit is written to the VC buffer and appended to its VC's list at the same
// edge. Ack fields, ack and nak requests and protocol errors go to the transmit half of the
// port, and every granted flit sends a credit back upstream while the link is up.
module rx_port
    import xbar_pkg::*;
    import crc_pkg::*;
#(
    parameter int PORT = 0
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    input  logic                  rx_valid,
    input  logic [FLIT_W-1:0]     rx_flit,
    output logic                  rx_credit_valid,
    output logic [VC_W-1:0]       rx_credit_vc,

    input  logic [2:0]            link_state,
    input  logic                  tx_sent_ready,
    input  logic [7:0]            ctrl_session,
    input  logic [15:0]           route_table,
    // the remap table is read on socket ports only
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]            remap,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [NUM_PORTS-1:0]  dateline,

    input  logic                  free_valid,
    input  logic [ENTRY_W-1:0]    free_entry,
    output logic                  buf_write,
    output logic [ENTRY_W-1:0]    buf_write_entry,
    output logic [FLIT_W-1:0]     buf_write_data,

    output logic                  append_valid,
    output logic [VC_W-1:0]       append_vc,
    output logic [ENTRY_W-1:0]    append_entry,
    output logic [2:0]            append_kind,
    output logic [1:0]            append_out_port,
    output logic [VC_W-1:0]       append_out_vc,

    input  logic                  grant_valid,
    input  logic [VC_W-1:0]       grant_vc,

    output logic                  rx_ack_valid,
    output logic [1:0]            rx_ack_kind,
    output logic [SEQ_W-1:0]      rx_ack_seq,
    output logic [SEQ_W-1:0]      rx_last_accepted,
    output logic                  rx_ack_due,
    output logic                  rx_nak_due,
    output logic [SEQ_W-1:0]      rx_expected,
    output logic                  rx_seen_start,
    output logic                  rx_seen_ready,
    output logic [7:0]            rx_partner_session,
    output logic                  rx_partner_changed,
    output logic                  rx_abort_pending,
    output logic [NUM_CAUSES-1:0] rx_error,
    output logic                  rx_crc_error
);

    // input register (E0)
    logic              in_valid_q;
    logic [FLIT_W-1:0] in_flit_q;
    logic              in_clock;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= rx_valid;
        end
    end

    clock_gate u_in_gate (
        .clk        (clk),
        .enable     (rx_valid),
        .test_enable(scan_en),
        .gated_clk  (in_clock)
    );

    always_ff @(posedge in_clock) begin
        in_flit_q <= rx_flit;
    end

    // local copy of the link state
    logic [2:0] state_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            state_q <= LINK_OFF;
        end else begin
            state_q <= link_state;
        end
    end

    logic listening;
    logic draining;
    logic receiving;
    logic check_failed_q;

    assign listening = (state_q == LINK_WAIT) || (state_q == LINK_STARTING) || (state_q == LINK_UP);
    assign draining = (state_q == LINK_OFF) || (state_q == LINK_WAIT) || (state_q == LINK_FAILED);

    // flit fields
    logic [15:0]      flit_crc;
    logic [2:0]       flit_kind;
    logic [VC_W-1:0]  flit_vc;
    logic [SEQ_W-1:0] flit_seq;
    logic [1:0]       flit_ack_kind;
    logic [SEQ_W-1:0] flit_ack_seq;
    logic [2:0]       flit_dest;
    logic [1:0]       flit_class;
    logic             flit_source_low;
    logic             flit_seen;
    logic [7:0]       flit_session;
    logic [7:0]       flit_answer_session;

    assign flit_crc = in_flit_q[127:112];
    assign flit_kind = in_flit_q[111:109];
    assign flit_vc = in_flit_q[108:106];
    assign flit_seq = in_flit_q[105:98];
    assign flit_ack_kind = in_flit_q[97:96];
    assign flit_ack_seq = in_flit_q[95:88];
    assign flit_dest = in_flit_q[87:85];
    assign flit_class = in_flit_q[84:83];
    assign flit_source_low = in_flit_q[80];
    assign flit_seen = in_flit_q[88];
    assign flit_session = in_flit_q[7:0];
    assign flit_answer_session = in_flit_q[15:8];

    // CRC check
    logic crc_good;
    logic good;

    assign crc_good = (crc16_flit(in_flit_q[111:0]) == flit_crc);
    assign good = in_valid_q && crc_good;

    // flit class
    logic is_control;
    logic is_start;
    logic kind_invalid;
    logic is_head;
    logic is_single;
    logic needs_open;
    logic closes;

    assign is_control = (flit_kind == KIND_CONTROL);
    assign is_start = is_control && (flit_ack_kind == ACK_START);

    // start exchange state, kept since the port left OFF or FAILED
    logic [7:0] partner_q;
    logic       partner_changed_q;
    logic       seen_start_q;
    logic       seen_ready_q;
    logic       stale_q;
    logic       sent_ready_q;

    // Session compares run from the input register beside the CRC tree, and each
    // decision below takes the CRC result only in its last gate.
    logic same_session;
    logic answers_us;

    assign same_session = (flit_session == partner_q);
    assign answers_us = flit_seen && (flit_answer_session == ctrl_session);

    // The receive side counts as up once the partner has answered our session and our own
    // SEEN = 1 start for its session has gone out. The partner may send data right behind
    // its answer, before our own state reaches UP. If that answer was corrupted, the
    // partner's first other flit stands in for it, unless its last start answered an older
    // session of ours, since the flits behind such a start belong to that exchange.
    logic sent_current;
    logic exchange_done;
    logic exchanging;
    logic promote_term;
    logic promote;

    assign sent_current = sent_ready_q && !partner_changed_q;
    assign exchange_done = (state_q == LINK_UP) || ((state_q == LINK_STARTING) && seen_ready_q && sent_current);
    assign exchanging = listening && !exchange_done;
    assign promote_term = in_valid_q && (state_q == LINK_STARTING) && sent_current && !stale_q && !is_start;
    assign promote = crc_good && promote_term;
    assign receiving = (exchange_done || promote) && !check_failed_q;

    // starts taken while exchanging, and those that bring a new partner session
    logic start_term;
    logic new_session_term;
    logic start_taken;
    logic new_session;

    assign start_term = in_valid_q && is_start && exchanging;
    assign new_session_term = start_term && (!seen_start_q || !same_session);
    assign start_taken = crc_good && start_term;
    assign new_session = crc_good && new_session_term;

    assign kind_invalid = flit_kind[2] && flit_kind[1];
    assign is_head = (flit_kind == KIND_HEAD);
    assign is_single = (flit_kind == KIND_SINGLE);
    assign needs_open = (flit_kind == KIND_BODY) || (flit_kind == KIND_TAIL) || (flit_kind == KIND_ABORT);
    assign closes = (flit_kind == KIND_TAIL) || (flit_kind == KIND_ABORT);

    // VC range
    logic vc_out_of_range;

    // socket links carry the four message classes on VCs 0 to 3
    if (PORT < 2) begin : g_socket_range
        assign vc_out_of_range = flit_vc[2];
    end else begin : g_fabric_range
        assign vc_out_of_range = (int'(flit_vc) >= NUM_VC);
    end

    // sequence check
    logic [SEQ_W-1:0] expected_q;
    logic [SEQ_W-1:0] last_accepted_q;
    logic             nak_wait_q;
    logic [SEQ_W-1:0] seq_ahead;
    logic             in_sequence;
    logic             behind;

    // Seq minus E in 128..255 is the same as E minus seq in 1..128, a replayed duplicate.
    assign seq_ahead = flit_seq - expected_q;
    assign in_sequence = (flit_seq == expected_q);
    assign behind = seq_ahead[SEQ_W-1];

    // open packets and their routes, per input VC
    logic [NUM_VC-1:0]       open_q;
    logic [NUM_VC-1:0][1:0]  open_port_q;
    logic [NUM_VC-1:0][VC_W-1:0] open_vc_q;
    logic                    vc_open;
    logic [1:0]              held_port;
    logic [VC_W-1:0]         held_vc;

    always_comb begin
        vc_open = 1'b0;
        held_port = '0;
        held_vc = '0;
        for (int v = 0; v < NUM_VC; v++) begin
            if (flit_vc == VC_W'(v)) begin
                vc_open = open_q[v];
                held_port = open_port_q[v];
                held_vc = open_vc_q[v];
            end
        end
    end

    // decisions on a received flit
    logic data;
    logic candidate;
    logic framing_bad;
    logic accept;
    logic duplicate;
    logic out_of_sequence;
    logic crc_bad;
    logic nak_request;
    logic ack_forward;

    assign data = good && receiving && !is_control;
    assign candidate = data && in_sequence && !kind_invalid && !vc_out_of_range;
    assign framing_bad = (needs_open && !vc_open) || ((is_head || is_single) && vc_open);
    assign accept = candidate && !framing_bad && free_valid;
    assign duplicate = data && behind;
    assign out_of_sequence = data && !in_sequence && !behind;
    assign crc_bad = in_valid_q && !crc_good;
    assign nak_request = ((crc_bad && receiving) || out_of_sequence) && !nak_wait_q;
    assign ack_forward = good && receiving && ((flit_ack_kind == ACK_ACK) || (flit_ack_kind == ACK_NAK));

    // protocol errors
    logic [NUM_CAUSES-1:0] error;

    // A start with SEEN = 1 while we are UP means that our own SEEN = 1 start was lost.
    // It is answered with an ack, since a partner with nothing to send would otherwise
    // wait for ever for a flit of ours to come up on.
    logic start_answer;
    logic start_foreign;

    assign start_answer = good && (state_q == LINK_UP) && is_start && flit_seen && same_session;
    assign start_foreign = is_start && exchange_done && !(flit_seen && same_session);

    always_comb begin
        error = '0;
        error[CAUSE_OVERFLOW] = candidate && !framing_bad && !free_valid;
        error[CAUSE_FRAMING] = candidate && framing_bad;
        error[CAUSE_VC_RANGE] = data && in_sequence && (kind_invalid || vc_out_of_range);
        error[CAUSE_START] = good && start_foreign;
        error[CAUSE_NOT_UP] = good && listening && !receiving && !is_control;
    end

    // A flit that fails a check must stop acceptance, acks and credits from the next
    // cycle on. Our copy of the link state shows FAILED only four edges after the flit
    // was captured, so this flag covers the cycles in between.
    always_ff @(posedge clk) begin
        if (rst || !listening) begin
            check_failed_q <= 1'b0;
        end else if (|error) begin
            check_failed_q <= 1'b1;
        end
    end

    // route and output VC of a head or single
    logic [1:0]      route_port;
    logic            to_fabric;
    logic [1:0]      vn;
    logic            class_in;
    logic            class_out;
    logic [VC_W-1:0] route_vc;

    assign route_port = route_table[2*flit_dest +: 2];
    assign to_fabric = route_port[1];

    if (PORT < 2) begin : g_socket_class
        assign vn = remap[2*flit_class +: 2];
        assign class_in = 1'b0;
    end else begin : g_fabric_class
        assign vn = (flit_vc[2:1] == 2'd3) ? 2'd2 : flit_vc[2:1];
        assign class_in = flit_vc[0];
    end

    assign class_out = class_in || dateline[route_port];

    // VN2 takes VCs 6 and 7 as second VCs of its two classes where they exist, and the low
    // bit of the source socket picks between the pair so that a flow stays on one VC.
    always_comb begin
        if (!to_fabric) begin
            route_vc = {1'b0, flit_class};
        end else begin
            route_vc = {vn, class_out};
            if ((vn == 2'd2) && flit_source_low) begin
                if (!class_out && (NUM_VC >= 7)) begin
                    route_vc = 3'd6;
                end
                if (class_out && (NUM_VC >= 8)) begin
                    route_vc = 3'd7;
                end
            end
        end
    end

    // abort tails for packets left open
    logic              abort_write;
    logic [VC_W-1:0]   abort_vc;
    logic [NUM_VC-1:0] abort_onehot;
    logic [1:0]        abort_port;
    logic [VC_W-1:0]   abort_out_vc;

    always_comb begin
        abort_vc = '0;
        abort_onehot = '0;
        abort_port = '0;
        abort_out_vc = '0;
        for (int v = NUM_VC - 1; v >= 0; v--) begin
            if (open_q[v]) begin
                abort_vc = VC_W'(v);
                abort_onehot = '0;
                abort_onehot[v] = 1'b1;
                abort_port = open_port_q[v];
                abort_out_vc = open_vc_q[v];
            end
        end
    end

    assign abort_write = draining && (|open_q) && free_valid;

    // VC buffer write (at E1)
    logic [FLIT_W-1:0] abort_flit;

    always_comb begin
        abort_flit = '0;
        abort_flit[111:109] = KIND_ABORT;
        abort_flit[108:106] = abort_vc;
    end

    assign buf_write = accept || abort_write;
    assign buf_write_entry = free_entry;
    assign buf_write_data = abort_write ? abort_flit : in_flit_q;

    // open packet table
    for (genvar v = 0; v < NUM_VC; v++) begin : g_open
        logic hit;
        logic opening;
        logic closing;

        assign hit = accept && (flit_vc == VC_W'(v));
        assign opening = hit && is_head;
        assign closing = (hit && closes) || (abort_write && abort_onehot[v]);

        always_ff @(posedge clk) begin
            if (rst) begin
                open_q[v] <= 1'b0;
            end else if (opening || closing) begin
                open_q[v] <= opening;
            end
        end

        always_ff @(posedge clk) begin
            if (opening) begin
                open_port_q[v] <= route_port;
                open_vc_q[v] <= route_vc;
            end
        end
    end

    // append to the allocator (E1)
    logic              append_valid_q;
    logic [VC_W-1:0]   append_vc_q;
    logic [ENTRY_W-1:0] append_entry_q;
    logic [2:0]        append_kind_q;
    logic [1:0]        append_out_port_q;
    logic [VC_W-1:0]   append_out_vc_q;
    logic              append_clock;
    logic              routed;

    assign routed = is_head || is_single;

    always_ff @(posedge clk) begin
        if (rst) begin
            append_valid_q <= 1'b0;
        end else begin
            append_valid_q <= buf_write;
        end
    end

    clock_gate u_append_gate (
        .clk        (clk),
        .enable     (buf_write),
        .test_enable(scan_en),
        .gated_clk  (append_clock)
    );

    always_ff @(posedge append_clock) begin
        append_entry_q <= free_entry;
        if (abort_write) begin
            append_vc_q <= abort_vc;
            append_kind_q <= KIND_ABORT;
            append_out_port_q <= abort_port;
            append_out_vc_q <= abort_out_vc;
        end else begin
            append_vc_q <= flit_vc;
            append_kind_q <= flit_kind;
            append_out_port_q <= routed ? route_port : held_port;
            append_out_vc_q <= routed ? route_vc : held_vc;
        end
    end

    assign append_valid = append_valid_q;
    assign append_vc = append_vc_q;
    assign append_entry = append_entry_q;
    assign append_kind = append_kind_q;
    assign append_out_port = append_out_port_q;
    assign append_out_vc = append_out_vc_q;

    // expected and last accepted sequence numbers
    logic sequence_clear;
    logic sequence_clock;

    assign sequence_clear = rst || !receiving;

    clock_gate u_sequence_gate (
        .clk        (clk),
        .enable     (accept || sequence_clear),
        .test_enable(scan_en),
        .gated_clk  (sequence_clock)
    );

    always_ff @(posedge sequence_clock) begin
        if (sequence_clear) begin
            expected_q <= '0;
            last_accepted_q <= '1;
        end else begin
            expected_q <= expected_q + 1'b1;
            last_accepted_q <= expected_q;
        end
    end

    always_ff @(posedge clk) begin
        if (sequence_clear) begin
            nak_wait_q <= 1'b0;
        end else if (accept) begin
            nak_wait_q <= 1'b0;
        end else if (nak_request) begin
            nak_wait_q <= 1'b1;
        end
    end

    // start flits seen since the port left OFF or FAILED
    // A new partner session voids an answer to our session taken from its predecessor.
    always_ff @(posedge clk) begin
        if (rst || !listening) begin
            seen_start_q <= 1'b0;
            seen_ready_q <= 1'b0;
            stale_q <= 1'b0;
        end else if (start_taken) begin
            seen_start_q <= 1'b1;
            seen_ready_q <= (seen_ready_q && !new_session_term) || answers_us;
            stale_q <= flit_seen && !answers_us;
        end else if (promote) begin
            seen_ready_q <= 1'b1;
        end
    end

    // partner session and its change pulse
    logic partner_clear;
    logic partner_clock;

    assign partner_clear = rst || !listening;

    clock_gate u_partner_gate (
        .clk        (clk),
        .enable     (new_session || partner_clear),
        .test_enable(scan_en),
        .gated_clk  (partner_clock)
    );

    always_ff @(posedge partner_clock) begin
        if (partner_clear) begin
            partner_q <= '0;
        end else begin
            partner_q <= flit_session;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            partner_changed_q <= 1'b0;
        end else begin
            partner_changed_q <= new_session;
        end
    end

    // Our SEEN = 1 starts count only once they carry the current partner session. The
    // transmit side learns of a change two cycles late and clears its own flag then, so
    // our copy is held low over those cycles by the change pulse, here and in sent_current.
    always_ff @(posedge clk) begin
        if (rst) begin
            sent_ready_q <= 1'b0;
        end else begin
            sent_ready_q <= tx_sent_ready && !partner_changed_q;
        end
    end

    // ack fields and requests to the transmit side
    logic                  ack_valid_q;
    logic [1:0]            ack_kind_q;
    logic [SEQ_W-1:0]      ack_seq_q;
    logic                  ack_due_q;
    logic                  nak_due_q;
    logic [NUM_CAUSES-1:0] error_q;
    logic                  crc_error_q;
    logic                  ack_clock;

    always_ff @(posedge clk) begin
        if (rst) begin
            ack_valid_q <= 1'b0;
            ack_due_q <= 1'b0;
            nak_due_q <= 1'b0;
            error_q <= '0;
            crc_error_q <= 1'b0;
        end else begin
            ack_valid_q <= ack_forward;
            ack_due_q <= accept || duplicate || start_answer;
            nak_due_q <= nak_request;
            error_q <= error;
            crc_error_q <= crc_bad && (state_q != LINK_OFF);
        end
    end

    clock_gate u_ack_gate (
        .clk        (clk),
        .enable     (ack_forward),
        .test_enable(scan_en),
        .gated_clk  (ack_clock)
    );

    always_ff @(posedge ack_clock) begin
        ack_kind_q <= flit_ack_kind;
        ack_seq_q <= flit_ack_seq;
    end

    assign rx_ack_valid = ack_valid_q;
    assign rx_ack_kind = ack_kind_q;
    assign rx_ack_seq = ack_seq_q;
    assign rx_last_accepted = last_accepted_q;
    assign rx_ack_due = ack_due_q;
    assign rx_nak_due = nak_due_q;
    assign rx_expected = expected_q;
    assign rx_seen_start = seen_start_q;
    assign rx_seen_ready = seen_ready_q;
    assign rx_partner_session = partner_q;
    assign rx_partner_changed = partner_changed_q;
    assign rx_abort_pending = draining && (|open_q);
    assign rx_error = error_q;
    assign rx_crc_error = crc_error_q;

    // credit return at the west pins
    logic            credit_valid_q;
    logic [VC_W-1:0] credit_vc_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            credit_valid_q <= 1'b0;
        end else begin
            credit_valid_q <= grant_valid && receiving;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            credit_vc_q <= '0;
        end else if (grant_valid) begin
            credit_vc_q <= grant_vc;
        end
    end

    assign rx_credit_valid = credit_valid_q;
    assign rx_credit_vc = credit_vc_q;

endmodule
