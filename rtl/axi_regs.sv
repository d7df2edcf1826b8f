// AXI4-Lite slave on axi_clk and the register file on clk. The slave takes one access at a
// time and hands it to the clk side with a request register. The clk side performs it on the
// next clk edge and answers with an acknowledge register, which the slave reads together with
// the read data one clk cycle later, on its own next edge. axi_clk is clk divided by 2 with
// aligned rising edges, so every path between the two halves is a single-cycle synchronous path.
module axi_regs
    import xbar_pkg::*;
(
    input  logic                             clk,
    input  logic                             rst,
    input  logic                             axi_clk,
    input  logic                             axi_rst,
    input  logic                             scan_en,

    input  logic                             axi_awvalid,
    output logic                             axi_awready,
    input  logic [11:0]                      axi_awaddr,
    input  logic                             axi_wvalid,
    output logic                             axi_wready,
    input  logic [31:0]                      axi_wdata,
    input  logic [3:0]                       axi_wstrb,
    output logic                             axi_bvalid,
    input  logic                             axi_bready,
    output logic [1:0]                       axi_bresp,
    input  logic                             axi_arvalid,
    output logic                             axi_arready,
    input  logic [11:0]                      axi_araddr,
    output logic                             axi_rvalid,
    input  logic                             axi_rready,
    output logic [31:0]                      axi_rdata,
    output logic [1:0]                       axi_rresp,

    output logic [15:0]                      route_table,
    output logic [7:0]                       remap,
    output logic [NUM_PORTS-1:0]             ctrl_enable,
    output logic [NUM_PORTS-1:0]             ctrl_restart,
    output logic [NUM_PORTS-1:0]             ctrl_dateline,
    output logic [NUM_PORTS-1:0][7:0]        ctrl_session,
    output logic [NUM_PORTS-1:0][7:0]        retry_limit,
    output logic [NUM_PORTS-1:0][15:0]       ack_timeout,
    output logic [NUM_PORTS-1:0][3:0]        credit_reserved,
    output logic [NUM_PORTS-1:0][6:0]        credit_shared,

    input  logic [NUM_PORTS-1:0][2:0]        link_state,
    input  logic [NUM_PORTS-1:0][NUM_CAUSES-1:0] fail_cause,
    input  logic [NUM_PORTS-1:0]             rx_empty,
    input  logic [NUM_PORTS-1:0]             event_crc_error,
    input  logic [NUM_PORTS-1:0]             event_nak_sent,
    input  logic [NUM_PORTS-1:0]             event_replay
);

    localparam logic [31:0] ID_VALUE       = {16'h5842, 8'h02, 8'(NUM_VC)};
    localparam logic [7:0]  REMAP_RESET    = 8'hA4;
    localparam logic [15:0] ROUTE_RESET    = 16'hFAA4;
    localparam logic [7:0]  LIMIT_RESET    = 8'd8;
    localparam logic [15:0] TIMEOUT_RESET  = 16'd512;
    localparam logic [3:0]  RESERVED_RESET = 4'd2;
    localparam logic [6:0]  SHARED_RESET   = 7'(64 - 2 * NUM_VC);
    localparam int          NUM_COUNTERS   = 3;

    // slave state, axi_clk
    logic         slave_ready;
    logic         request;
    logic         request_write;
    logic         request_error;
    logic         response_error;
    logic [8:2]   request_address;
    logic [31:16] request_data_upper;
    logic [15:0]  request_data_lower;

    // handshake state, clk
    logic        acknowledge;
    logic        core_active;

    // access selection
    logic        write_waiting;
    logic        read_waiting;
    logic        start;
    logic [11:0] accept_address;
    logic        table_listed;
    logic        port_listed;
    logic        address_listed;
    logic        request_clk;

    assign write_waiting = axi_awvalid & axi_wvalid;
    assign read_waiting  = axi_arvalid;
    assign start         = ~slave_ready & ~request & ~axi_bvalid & ~axi_rvalid & core_active & (write_waiting | read_waiting);

    assign axi_awready = slave_ready & request_write;
    assign axi_wready  = slave_ready & request_write;
    assign axi_arready = slave_ready & ~request_write;

    // The acknowledge copies the request one clk cycle later on the known phase. The slave
    // therefore holds a request for exactly one axi_clk cycle and never waits for the
    // acknowledge to fall. A low acknowledge at the end means that the core was in reset and
    // the access was not performed.
    always_ff @(posedge axi_clk) begin
        if (axi_rst) begin
            slave_ready    <= 1'b0;
            request        <= 1'b0;
            request_write  <= 1'b0;
            axi_bvalid     <= 1'b0;
            axi_rvalid     <= 1'b0;
            response_error <= 1'b0;
        end else begin
            slave_ready <= start;
            request     <= slave_ready;
            if (start) begin
                request_write <= write_waiting & (~read_waiting | ~request_write);
            end
            if (request) begin
                axi_bvalid     <= request_write;
                axi_rvalid     <= ~request_write;
                response_error <= request_error | ~acknowledge;
            end else begin
                axi_bvalid <= axi_bvalid & ~axi_bready;
                axi_rvalid <= axi_rvalid & ~axi_rready;
            end
        end
    end

    assign axi_bresp = {response_error, 1'b0};
    assign axi_rresp = {response_error, 1'b0};

    // address check at acceptance
    assign accept_address = request_write ? axi_awaddr : axi_araddr;
    assign table_listed   = accept_address[7:6] == 2'd0 && (accept_address[5] || accept_address[3:2] == 2'd0);
    assign port_listed    = ~accept_address[5] && accept_address[4:2] != 3'd7;
    assign address_listed = accept_address[11:9] == 3'd0 && (accept_address[8] ? port_listed : table_listed);

    // A raised ready always completes a handshake at the next edge, because ready is raised
    // only for a valid that AXI requires to stay high until then.
    clock_gate request_gate (
        .clk        (axi_clk),
        .enable     (slave_ready),
        .test_enable(scan_en),
        .gated_clk  (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_error      <= ~address_listed | (request_write & axi_wstrb != 4'hF);
        request_address    <= accept_address[8:2];
        request_data_upper <= axi_wdata[31:16];
        request_data_lower <= axi_wdata[15:0];
    end

    // handshake, clk side
    always_ff @(posedge clk) begin
        if (rst) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request;
        end
    end

    always_ff @(posedge clk) begin
        core_active <= ~rst;
    end

    // write decode
    // Only the address bits that tell the listed registers apart are decoded, because an
    // unlisted address was already turned into an error at acceptance.
    logic                    write_perform;
    logic                    remap_write;
    logic [7:0]              route_write;
    logic [NUM_PORTS-1:0]    port_write;
    logic [NUM_PORTS-1:0]    ctrl_write;
    logic [NUM_PORTS-1:0]    retry_write;
    logic [NUM_PORTS-1:0]    credit_write;
    logic [2:0]              port_offset;

    assign write_perform = request & request_write & ~request_error & ~acknowledge;
    assign remap_write   = write_perform & ~request_address[8] & ~request_address[5] & request_address[4];
    assign port_offset   = request_address[4:2];

    always_comb begin
        for (int d = 0; d < 8; d++) begin
            route_write[d] = write_perform & ~request_address[8] & request_address[5] & request_address[4:2] == 3'(d);
        end
        for (int p = 0; p < NUM_PORTS; p++) begin
            port_write[p]   = write_perform & request_address[8] & request_address[7:6] == 2'(p);
            ctrl_write[p]   = port_write[p] & port_offset == 3'd0;
            retry_write[p]  = port_write[p] & port_offset == 3'd2;
            credit_write[p] = port_write[p] & port_offset == 3'd3;
        end
    end

    // remap and route tables
    logic remap_clk;
    logic route_clk;

    clock_gate remap_gate (
        .clk        (clk),
        .enable     (remap_write | rst),
        .test_enable(scan_en),
        .gated_clk  (remap_clk)
    );

    always_ff @(posedge remap_clk) begin
        if (rst) begin
            remap <= REMAP_RESET;
        end else begin
            remap <= request_data_lower[7:0];
        end
    end

    clock_gate route_gate (
        .clk        (clk),
        .enable     (|route_write | rst),
        .test_enable(scan_en),
        .gated_clk  (route_clk)
    );

    always_ff @(posedge route_clk) begin
        if (rst) begin
            route_table <= ROUTE_RESET;
        end else begin
            for (int d = 0; d < 8; d++) begin
                if (route_write[d]) begin
                    route_table[2 * d +: 2] <= request_data_lower[1:0];
                end
            end
        end
    end

    // port control
    logic [NUM_PORTS-1:2] dateline;

    always_ff @(posedge clk) begin
        if (rst) begin
            ctrl_enable  <= '0;
            ctrl_restart <= '0;
            dateline     <= '0;
        end else begin
            ctrl_restart <= ctrl_write & {NUM_PORTS{request_data_lower[1]}};
            for (int p = 0; p < NUM_PORTS; p++) begin
                if (ctrl_write[p]) begin
                    ctrl_enable[p] <= request_data_lower[0];
                end
            end
            for (int p = 2; p < NUM_PORTS; p++) begin
                if (ctrl_write[p]) begin
                    dateline[p] <= request_data_lower[2];
                end
            end
        end
    end

    assign ctrl_dateline = {dateline, 2'b00};

    // per-port registers and counters
    logic [NUM_COUNTERS-1:0][NUM_PORTS-1:0] counter_event;
    logic [31:0]                            port_word [NUM_PORTS][8];

    assign counter_event = {event_replay, event_nak_sent, event_crc_error};

    for (genvar p = 0; p < NUM_PORTS; p++) begin : port_regs
        logic        session_clk;
        logic        retry_clk;
        logic        credit_clk;
        logic [7:0]  session;
        logic [7:0]  limit;
        logic [15:0] timeout;
        logic [3:0]  reserved;
        logic [6:0]  shared;

        clock_gate session_gate (
            .clk        (clk),
            .enable     (ctrl_write[p] | rst),
            .test_enable(scan_en),
            .gated_clk  (session_clk)
        );

        always_ff @(posedge session_clk) begin
            if (rst) begin
                session <= '0;
            end else begin
                session <= request_data_lower[15:8];
            end
        end

        clock_gate retry_gate (
            .clk        (clk),
            .enable     (retry_write[p] | rst),
            .test_enable(scan_en),
            .gated_clk  (retry_clk)
        );

        always_ff @(posedge retry_clk) begin
            if (rst) begin
                limit   <= LIMIT_RESET;
                timeout <= TIMEOUT_RESET;
            end else begin
                limit   <= request_data_lower[7:0];
                timeout <= request_data_upper;
            end
        end

        clock_gate credit_gate (
            .clk        (clk),
            .enable     (credit_write[p] | rst),
            .test_enable(scan_en),
            .gated_clk  (credit_clk)
        );

        always_ff @(posedge credit_clk) begin
            if (rst) begin
                reserved <= RESERVED_RESET;
                shared   <= SHARED_RESET;
            end else begin
                reserved <= request_data_lower[3:0];
                shared   <= request_data_lower[14:8];
            end
        end

        assign ctrl_session[p]    = session;
        assign retry_limit[p]     = limit;
        assign ack_timeout[p]     = timeout;
        assign credit_reserved[p] = reserved;
        assign credit_shared[p]   = shared;

        assign port_word[p][0] = {16'd0, session, 5'd0, ctrl_dateline[p], 1'b0, ctrl_enable[p]};
        assign port_word[p][1] = {19'd0, fail_cause[p], rx_empty[p], link_state[p]};
        assign port_word[p][2] = {timeout, 8'd0, limit};
        assign port_word[p][3] = {17'd0, shared, 4'd0, reserved};
        assign port_word[p][7] = '0;

        // A clear and an event in the same cycle leave 1, so that no event is lost.
        for (genvar k = 0; k < NUM_COUNTERS; k++) begin : counters
            logic        count_clear;
            logic        count_clk;
            logic [15:0] count;

            assign count_clear = port_write[p] & port_offset == 3'(4 + k);

            clock_gate count_gate (
                .clk        (clk),
                .enable     ((counter_event[k][p] & ~&count) | count_clear | rst),
                .test_enable(scan_en),
                .gated_clk  (count_clk)
            );

            always_ff @(posedge count_clk) begin
                if (rst) begin
                    count <= '0;
                end else if (count_clear) begin
                    count <= {15'd0, counter_event[k][p]};
                end else begin
                    count <= count + 16'd1;
                end
            end

            assign port_word[p][4 + k] = {16'd0, count};
        end
    end

    // read data
    // The slave samples the register file directly, one clk cycle after the access was
    // performed. An error or a core reset reads as 0.
    logic [31:0] table_word;
    logic [31:0] read_value;
    logic        rdata_clk;

    assign table_word = request_address[5] ? {30'd0, route_table[{request_address[4:2], 1'b0} +: 2]} : request_address[4] ? {24'd0, remap} : ID_VALUE;
    assign read_value = request_address[8] ? port_word[request_address[7:6]][port_offset] : table_word;

    clock_gate rdata_gate (
        .clk        (axi_clk),
        .enable     (request & ~request_write),
        .test_enable(scan_en),
        .gated_clk  (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        axi_rdata <= read_value & {32{acknowledge & ~request_error}};
    end

endmodule
