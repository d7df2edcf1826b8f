// Retry buffer of one transmit port, one entry per sequence number
module retry_buffer
    import xbar_pkg::*;
(
    input  logic              clk,
    input  logic              ce,
    input  logic              we,
    input  logic [SEQ_W-1:0]  addr,
    input  logic [FLIT_W-1:0] wdata,
    output logic [FLIT_W-1:0] rdata
);

    sram_1p_256x128 u_sram (
        .clk  (clk),
        .ce   (ce),
        .we   (we),
        .addr (addr),
        .wdata(wdata),
        .rdata(rdata)
    );

endmodule
