// Erriapus-XBAR, four-port route-through crossbar
module xbar
    import xbar_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         axi_clk,
    input  logic         axi_rst_n,

    input  logic         rx0_valid,
    input  logic [127:0] rx0_flit,
    output logic         rx0_credit_valid,
    output logic [2:0]   rx0_credit_vc,

    input  logic         rx1_valid,
    input  logic [127:0] rx1_flit,
    output logic         rx1_credit_valid,
    output logic [2:0]   rx1_credit_vc,

    input  logic         rx2_valid,
    input  logic [127:0] rx2_flit,
    output logic         rx2_credit_valid,
    output logic [2:0]   rx2_credit_vc,

    input  logic         rx3_valid,
    input  logic [127:0] rx3_flit,
    output logic         rx3_credit_valid,
    output logic [2:0]   rx3_credit_vc,

    output logic         tx0_valid,
    output logic [127:0] tx0_flit,
    input  logic         tx0_credit_valid,
    input  logic [2:0]   tx0_credit_vc,

    output logic         tx1_valid,
    output logic [127:0] tx1_flit,
    input  logic         tx1_credit_valid,
    input  logic [2:0]   tx1_credit_vc,

    output logic         tx2_valid,
    output logic [127:0] tx2_flit,
    input  logic         tx2_credit_valid,
    input  logic [2:0]   tx2_credit_vc,

    output logic         tx3_valid,
    output logic [127:0] tx3_flit,
    input  logic         tx3_credit_valid,
    input  logic [2:0]   tx3_credit_vc,

    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [11:0]  axi_awaddr,
    // Protection attributes are accepted and ignored, every register is open to every access.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]   axi_awprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [11:0]  axi_araddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]   axi_arprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp,

    // The scan chains are stitched in the layout, so the RTL leaves them open.
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    assign scan_out = '0;

    // resets
    logic rst;
    logic axi_rst;

    reset_sync u_core_reset (
        .clk       (clk),
        .reset_n_in(rst_n),
        .reset_out (rst)
    );

    reset_sync u_axi_reset (
        .clk       (axi_clk),
        .reset_n_in(axi_rst_n),
        .reset_out (axi_rst)
    );

    // pins gathered per port
    logic [NUM_PORTS-1:0]              rx_valid;
    logic [NUM_PORTS-1:0][FLIT_W-1:0]  rx_flit;
    logic [NUM_PORTS-1:0]              rx_credit_valid;
    logic [NUM_PORTS-1:0][VC_W-1:0]    rx_credit_vc;
    logic [NUM_PORTS-1:0]              tx_valid;
    logic [NUM_PORTS-1:0][FLIT_W-1:0]  tx_flit;
    logic [NUM_PORTS-1:0]              tx_credit_valid;
    logic [NUM_PORTS-1:0][VC_W-1:0]    tx_credit_vc;

    assign rx_valid[0] = rx0_valid;
    assign rx_flit[0] = rx0_flit;
    assign rx0_credit_valid = rx_credit_valid[0];
    assign rx0_credit_vc = rx_credit_vc[0];

    assign rx_valid[1] = rx1_valid;
    assign rx_flit[1] = rx1_flit;
    assign rx1_credit_valid = rx_credit_valid[1];
    assign rx1_credit_vc = rx_credit_vc[1];

    assign rx_valid[2] = rx2_valid;
    assign rx_flit[2] = rx2_flit;
    assign rx2_credit_valid = rx_credit_valid[2];
    assign rx2_credit_vc = rx_credit_vc[2];

    assign rx_valid[3] = rx3_valid;
    assign rx_flit[3] = rx3_flit;
    assign rx3_credit_valid = rx_credit_valid[3];
    assign rx3_credit_vc = rx_credit_vc[3];

    assign tx0_valid = tx_valid[0];
    assign tx0_flit = tx_flit[0];
    assign tx_credit_valid[0] = tx0_credit_valid;
    assign tx_credit_vc[0] = tx0_credit_vc;

    assign tx1_valid = tx_valid[1];
    assign tx1_flit = tx_flit[1];
    assign tx_credit_valid[1] = tx1_credit_valid;
    assign tx_credit_vc[1] = tx1_credit_vc;

    assign tx2_valid = tx_valid[2];
    assign tx2_flit = tx_flit[2];
    assign tx_credit_valid[2] = tx2_credit_valid;
    assign tx_credit_vc[2] = tx2_credit_vc;

    assign tx3_valid = tx_valid[3];
    assign tx3_flit = tx_flit[3];
    assign tx_credit_valid[3] = tx3_credit_valid;
    assign tx_credit_vc[3] = tx3_credit_vc;

    // configuration and status
    logic [15:0]                          route_table;
    logic [7:0]                           remap;
    logic [NUM_PORTS-1:0]                 ctrl_enable;
    logic [NUM_PORTS-1:0]                 ctrl_restart;
    logic [NUM_PORTS-1:0]                 ctrl_dateline;
    logic [NUM_PORTS-1:0][7:0]            ctrl_session;
    logic [NUM_PORTS-1:0][7:0]            retry_limit;
    logic [NUM_PORTS-1:0][15:0]           ack_timeout;
    logic [NUM_PORTS-1:0][3:0]            credit_reserved;
    logic [NUM_PORTS-1:0][6:0]            credit_shared;
    logic [NUM_PORTS-1:0][2:0]            link_state;
    logic [NUM_PORTS-1:0][NUM_CAUSES-1:0] fail_cause;
    logic [NUM_PORTS-1:0]                 rx_empty;
    logic [NUM_PORTS-1:0]                 status_rx_empty;
    logic [NUM_PORTS-1:0]                 event_crc_error;
    logic [NUM_PORTS-1:0]                 event_nak_sent;
    logic [NUM_PORTS-1:0]                 event_replay;

    axi_regs u_regs (
        .clk            (clk),
        .rst            (rst),
        .axi_clk        (axi_clk),
        .axi_rst        (axi_rst),
        .scan_en        (scan_en),
        .axi_awvalid    (axi_awvalid),
        .axi_awready    (axi_awready),
        .axi_awaddr     (axi_awaddr),
        .axi_wvalid     (axi_wvalid),
        .axi_wready     (axi_wready),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (axi_bready),
        .axi_bresp      (axi_bresp),
        .axi_arvalid    (axi_arvalid),
        .axi_arready    (axi_arready),
        .axi_araddr     (axi_araddr),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .route_table    (route_table),
        .remap          (remap),
        .ctrl_enable    (ctrl_enable),
        .ctrl_restart   (ctrl_restart),
        .ctrl_dateline  (ctrl_dateline),
        .ctrl_session   (ctrl_session),
        .retry_limit    (retry_limit),
        .ack_timeout    (ack_timeout),
        .credit_reserved(credit_reserved),
        .credit_shared  (credit_shared),
        .link_state     (link_state),
        .fail_cause     (fail_cause),
        .rx_empty       (status_rx_empty),
        .event_crc_error(event_crc_error),
        .event_nak_sent (event_nak_sent),
        .event_replay   (event_replay)
    );

    // receive to allocator
    logic [NUM_PORTS-1:0]               append_valid;
    logic [NUM_PORTS-1:0][VC_W-1:0]     append_vc;
    logic [NUM_PORTS-1:0][ENTRY_W-1:0]  append_entry;
    logic [NUM_PORTS-1:0][2:0]          append_kind;
    logic [NUM_PORTS-1:0][1:0]          append_out_port;
    logic [NUM_PORTS-1:0][VC_W-1:0]     append_out_vc;

    // allocator to buffers and crossbar
    logic [NUM_PORTS-1:0]               grant_valid;
    logic [NUM_PORTS-1:0][VC_W-1:0]     grant_vc;
    logic [NUM_PORTS-1:0][ENTRY_W-1:0]  grant_entry;
    logic [NUM_PORTS-1:0]               select_valid;
    logic [NUM_PORTS-1:0][1:0]          select_input;
    logic [NUM_PORTS-1:0][VC_W-1:0]     select_vc;
    logic [NUM_PORTS-1:0]               select_discard;
    logic [NUM_PORTS-1:0][FLIT_W-1:0]   read_data;

    // transmit side to allocator
    logic [NUM_PORTS-1:0]               tx_ready;
    logic [NUM_PORTS-1:0]               link_up;
    logic [NUM_PORTS-1:0]               link_failed;
    logic [NUM_PORTS-1:0]               link_up_entry;
    logic [NUM_PORTS-1:0]               link_restart;
    logic [NUM_PORTS-1:0]               credit_valid;
    logic [NUM_PORTS-1:0][VC_W-1:0]     credit_vc;
    logic [NUM_PORTS-1:0]               credit_error;

    // crossbar to transmit side
    logic [NUM_PORTS-1:0]               out_valid;
    logic [NUM_PORTS-1:0][FLIT_W-1:0]   out_flit;
    logic [NUM_PORTS-1:0][VC_W-1:0]     out_vc;
    logic [NUM_PORTS-1:0]               out_discard;

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port

        // buffer write
        logic               free_valid;
        logic [ENTRY_W-1:0] free_entry;
        logic               buf_write;
        logic [ENTRY_W-1:0] buf_write_entry;
        logic [FLIT_W-1:0]  buf_write_data;

        // acks and state, west to east
        logic                  rx_ack_valid;
        logic [1:0]            rx_ack_kind;
        logic [SEQ_W-1:0]      rx_ack_seq;
        logic [SEQ_W-1:0]      rx_last_accepted;
        logic                  rx_ack_due;
        logic                  rx_nak_due;
        logic [SEQ_W-1:0]      rx_expected;
        logic                  rx_seen_start;
        logic                  rx_seen_ready;
        logic [7:0]            rx_partner_session;
        logic                  rx_partner_changed;
        logic                  tx_sent_ready;
        logic                  rx_abort_pending;
        logic [NUM_CAUSES-1:0] rx_error;

        // RX_EMPTY also waits for the abort tails still to be written
        assign status_rx_empty[p] = rx_empty[p] & ~rx_abort_pending;

        // retry buffer
        logic               ram_ce;
        logic               ram_we;
        logic [SEQ_W-1:0]   ram_addr;
        logic [FLIT_W-1:0]  ram_wdata;
        logic [FLIT_W-1:0]  ram_rdata;

        rx_port #(
            .PORT(p)
        ) u_rx (
            .clk             (clk),
            .rst             (rst),
            .scan_en         (scan_en),
            .rx_valid        (rx_valid[p]),
            .rx_flit         (rx_flit[p]),
            .rx_credit_valid (rx_credit_valid[p]),
            .rx_credit_vc    (rx_credit_vc[p]),
            .link_state      (link_state[p]),
            .tx_sent_ready   (tx_sent_ready),
            .ctrl_session    (ctrl_session[p]),
            .route_table     (route_table),
            .remap           (remap),
            .dateline        (ctrl_dateline),
            .free_valid      (free_valid),
            .free_entry      (free_entry),
            .buf_write       (buf_write),
            .buf_write_entry (buf_write_entry),
            .buf_write_data  (buf_write_data),
            .append_valid    (append_valid[p]),
            .append_vc       (append_vc[p]),
            .append_entry    (append_entry[p]),
            .append_kind     (append_kind[p]),
            .append_out_port (append_out_port[p]),
            .append_out_vc   (append_out_vc[p]),
            .grant_valid     (grant_valid[p]),
            .grant_vc        (grant_vc[p]),
            .rx_ack_valid    (rx_ack_valid),
            .rx_ack_kind     (rx_ack_kind),
            .rx_ack_seq      (rx_ack_seq),
            .rx_last_accepted(rx_last_accepted),
            .rx_ack_due      (rx_ack_due),
            .rx_nak_due      (rx_nak_due),
            .rx_expected     (rx_expected),
            .rx_seen_start   (rx_seen_start),
            .rx_seen_ready   (rx_seen_ready),
            .rx_partner_session(rx_partner_session),
            .rx_partner_changed(rx_partner_changed),
            .rx_abort_pending(rx_abort_pending),
            .rx_error        (rx_error),
            .rx_crc_error    (event_crc_error[p])
        );

        vc_buffer u_buffer (
            .clk        (clk),
            .rst        (rst),
            .scan_en    (scan_en),
            .free_valid (free_valid),
            .free_entry (free_entry),
            .write      (buf_write),
            .write_entry(buf_write_entry),
            .write_data (buf_write_data),
            .read       (grant_valid[p]),
            .read_entry (grant_entry[p]),
            .read_data  (read_data[p]),
            .empty      (rx_empty[p])
        );

        tx_port #(
            .PORT(p)
        ) u_tx (
            .clk             (clk),
            .rst             (rst),
            .scan_en         (scan_en),
            .in_valid        (out_valid[p]),
            .in_flit         (out_flit[p]),
            .in_vc           (out_vc[p]),
            .in_discard      (out_discard[p]),
            .tx_valid        (tx_valid[p]),
            .tx_flit         (tx_flit[p]),
            .tx_credit_valid (tx_credit_valid[p]),
            .tx_credit_vc    (tx_credit_vc[p]),
            .credit_valid    (credit_valid[p]),
            .credit_vc       (credit_vc[p]),
            .credit_error    (credit_error[p]),
            .tx_ready        (tx_ready[p]),
            .link_up         (link_up[p]),
            .link_failed     (link_failed[p]),
            .link_up_entry   (link_up_entry[p]),
            .link_restart    (link_restart[p]),
            .link_state      (link_state[p]),
            .fail_cause      (fail_cause[p]),
            .rx_ack_valid    (rx_ack_valid),
            .rx_ack_kind     (rx_ack_kind),
            .rx_ack_seq      (rx_ack_seq),
            .rx_last_accepted(rx_last_accepted),
            .rx_ack_due      (rx_ack_due),
            .rx_nak_due      (rx_nak_due),
            .rx_expected     (rx_expected),
            .rx_seen_start   (rx_seen_start),
            .rx_seen_ready   (rx_seen_ready),
            .rx_partner_session(rx_partner_session),
            .rx_partner_changed(rx_partner_changed),
            .rx_abort_pending(rx_abort_pending),
            .rx_error        (rx_error),
            .rx_empty        (rx_empty[p]),
            .tx_sent_ready   (tx_sent_ready),
            .ctrl_enable     (ctrl_enable[p]),
            .ctrl_restart    (ctrl_restart[p]),
            .ctrl_session    (ctrl_session[p]),
            .retry_limit     (retry_limit[p]),
            .ack_timeout     (ack_timeout[p]),
            .event_nak_sent  (event_nak_sent[p]),
            .event_replay    (event_replay[p]),
            .ram_ce          (ram_ce),
            .ram_we          (ram_we),
            .ram_addr        (ram_addr),
            .ram_wdata       (ram_wdata),
            .ram_rdata       (ram_rdata)
        );

        retry_buffer u_retry (
            .clk  (clk),
            .ce   (ram_ce),
            .we   (ram_we),
            .addr (ram_addr),
            .wdata(ram_wdata),
            .rdata(ram_rdata)
        );

    end

    allocator u_allocator (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .append_valid       (append_valid),
        .append_vc          (append_vc),
        .append_entry       (append_entry),
        .append_kind        (append_kind),
        .append_out_port    (append_out_port),
        .append_out_vc      (append_out_vc),
        .grant_valid        (grant_valid),
        .grant_vc           (grant_vc),
        .grant_entry        (grant_entry),
        .xbar_select_valid  (select_valid),
        .xbar_select_input  (select_input),
        .xbar_select_vc     (select_vc),
        .xbar_select_discard(select_discard),
        .tx_ready           (tx_ready),
        .link_up            (link_up),
        .link_failed        (link_failed),
        .link_up_entry      (link_up_entry),
        .link_restart       (link_restart),
        .credit_valid       (credit_valid),
        .credit_vc          (credit_vc),
        .credit_error       (credit_error),
        .credit_reserved    (credit_reserved),
        .credit_shared      (credit_shared)
    );

    crossbar u_crossbar (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .select_valid  (select_valid),
        .select_input  (select_input),
        .select_vc     (select_vc),
        .select_discard(select_discard),
        .read_data     (read_data),
        .out_valid     (out_valid),
        .out_flit      (out_flit),
        .out_vc        (out_vc),
        .out_discard   (out_discard)
    );

endmodule
