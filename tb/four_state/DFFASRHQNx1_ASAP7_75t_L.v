// Simulation model of the kit flip-flop with asynchronous set and reset and inverted output
module DFFASRHQNx1_ASAP7_75t_L (
    input      CLK,
    input      D,
    input      RESETN,
    input      SETN,
    output reg QN
);

    // SETN wins when both are low, as in the kit's Liberty
    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN) begin
            QN <= 1'b0;
        end else if (!RESETN) begin
            QN <= 1'b1;
        end else begin
            QN <= ~D;
        end
    end

endmodule
