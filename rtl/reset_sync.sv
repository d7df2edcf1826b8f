// Reset synchronizer: asserts at once, releases on the second clock edge
module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset_out
);

    logic stage1_q;
    logic stage2_qn;

    // Kit flops with asynchronous set and reset, kept out of the scan chains.
    // The first stage is set low in reset and the second is preset high, so
    // reset_out follows the pin at once and falls on the second edge after release.
    DFFASRHQNx1_ASAP7_75t_L u_stage1 (
        .CLK   (clk),
        .D     (1'b0),
        .RESETN(1'b1),
        .SETN  (reset_n_in),
        .QN    (stage1_q)
    );

    DFFASRHQNx1_ASAP7_75t_L u_stage2 (
        .CLK   (clk),
        .D     (stage1_q),
        .RESETN(reset_n_in),
        .SETN  (1'b1),
        .QN    (stage2_qn)
    );

    assign reset_out = stage2_qn;

endmodule
