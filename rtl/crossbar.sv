// Four 4:1 flit multiplexers from the VC buffers to the transmit input registers
module crossbar
    import xbar_pkg::*;
(
    input  logic                                 clk,
    input  logic                                 rst,
    input  logic                                 scan_en,

    input  logic [NUM_PORTS-1:0]                 select_valid,
    input  logic [NUM_PORTS-1:0][1:0]            select_input,
    input  logic [NUM_PORTS-1:0][VC_W-1:0]       select_vc,
    input  logic [NUM_PORTS-1:0]                 select_discard,

    input  logic [NUM_PORTS-1:0][FLIT_W-1:0]     read_data,

    output logic [NUM_PORTS-1:0]                 out_valid,
    output logic [NUM_PORTS-1:0][FLIT_W-1:0]     out_flit,
    output logic [NUM_PORTS-1:0][VC_W-1:0]       out_vc,
    output logic [NUM_PORTS-1:0]                 out_discard
);

    for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output

        // select at the SRAM read edge
        logic [NUM_PORTS-1:0] input_onehot_q;
        logic [VC_W-1:0]      vc_q;
        logic                 discard_q;

        always_ff @(posedge clk) begin
            if (rst) begin
                input_onehot_q <= '0;
            end else begin
                for (int i = 0; i < NUM_PORTS; i++) begin
                    input_onehot_q[i] <= select_valid[o] && (select_input[o] == 2'(i));
                end
            end
        end

        always_ff @(posedge clk) begin
            vc_q <= select_vc[o];
            discard_q <= select_discard[o];
        end

        // SRAM data multiplexer
        logic [FLIT_W-1:0] flit_selected;

        always_comb begin
            flit_selected = '0;
            for (int i = 0; i < NUM_PORTS; i++) begin
                flit_selected = flit_selected | ({FLIT_W{input_onehot_q[i]}} & read_data[i]);
            end
        end

        // transmit input register
        logic load;
        logic data_clock;

        assign load = |input_onehot_q;

        clock_gate u_data_gate (
            .clk        (clk),
            .enable     (load),
            .test_enable(scan_en),
            .gated_clk  (data_clock)
        );

        logic              valid_q;
        logic [FLIT_W-1:0] flit_q;
        logic [VC_W-1:0]   out_vc_q;
        logic              out_discard_q;

        always_ff @(posedge clk) begin
            if (rst) begin
                valid_q <= 1'b0;
            end else begin
                valid_q <= load;
            end
        end

        always_ff @(posedge data_clock) begin
            flit_q <= flit_selected;
            out_vc_q <= vc_q;
            out_discard_q <= discard_q;
        end

        assign out_valid[o] = valid_q;
        assign out_flit[o] = flit_q;
        assign out_vc[o] = out_vc_q;
        assign out_discard[o] = out_discard_q;

    end

endmodule
