// Shift through every scan chain of the netlist and compare at scan_out
`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MARGIN = 16;

    logic       clk = 1'b0;
    logic       axi_clk = 1'b0;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    int length [CHAINS];
    int parity [CHAINS];
    int errors [CHAINS];
    int checked [CHAINS];
    int longest = 0;
    int cycles;

    // Shift clock
    // clk and axi_clk run at the same 10 ns period with aligned edges, as the
    // tester drives them in shift mode.
    task automatic pulse();
        #5;
        clk = 1'b1;
        axi_clk = 1'b1;
        #5;
        clk = 1'b0;
        axi_clk = 1'b0;
    endtask

    // Pattern bit k of a chain
    // Each chain gets a stream of its own, so that two chains crossed at
    // their outputs or a chain one stage short shows up as a mismatch.
    function automatic logic pattern(int chain, int k);
        logic [31:0] mix;
        mix = k * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA77;
        mix = mix ^ (mix >> 15);
        mix = mix * 32'h2C1B_3C6D;
        mix = mix ^ (mix >> 12);
        return mix[7];
    endfunction

    // Functional inputs held idle, resets held, scan_en high
    xbar dut (
        .clk             (clk),
        .rst_n           (1'b0),
        .axi_clk         (axi_clk),
        .axi_rst_n       (1'b0),
        .rx0_valid       (1'b0),
        .rx0_flit        (128'd0),
        .rx0_credit_valid(),
        .rx0_credit_vc   (),
        .rx1_valid       (1'b0),
        .rx1_flit        (128'd0),
        .rx1_credit_valid(),
        .rx1_credit_vc   (),
        .rx2_valid       (1'b0),
        .rx2_flit        (128'd0),
        .rx2_credit_valid(),
        .rx2_credit_vc   (),
        .rx3_valid       (1'b0),
        .rx3_flit        (128'd0),
        .rx3_credit_valid(),
        .rx3_credit_vc   (),
        .tx0_valid       (),
        .tx0_flit        (),
        .tx0_credit_valid(1'b0),
        .tx0_credit_vc   (3'd0),
        .tx1_valid       (),
        .tx1_flit        (),
        .tx1_credit_valid(1'b0),
        .tx1_credit_vc   (3'd0),
        .tx2_valid       (),
        .tx2_flit        (),
        .tx2_credit_valid(1'b0),
        .tx2_credit_vc   (3'd0),
        .tx3_valid       (),
        .tx3_flit        (),
        .tx3_credit_valid(1'b0),
        .tx3_credit_vc   (3'd0),
        .axi_awvalid     (1'b0),
        .axi_awready     (),
        .axi_awaddr      (12'd0),
        .axi_awprot      (3'd0),
        .axi_wvalid      (1'b0),
        .axi_wready      (),
        .axi_wdata       (32'd0),
        .axi_wstrb       (4'd0),
        .axi_bvalid      (),
        .axi_bready      (1'b0),
        .axi_bresp       (),
        .axi_arvalid     (1'b0),
        .axi_arready     (),
        .axi_araddr      (12'd0),
        .axi_arprot      (3'd0),
        .axi_rvalid      (),
        .axi_rready      (1'b0),
        .axi_rdata       (),
        .axi_rresp       (),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    initial begin
        // Chain lengths and output parities from the database
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("parity%0d=%%d", chain), parity[chain]) ||
                length[chain] < 1) begin
                $display("SCAN FAIL: no length or parity for chain %0d", chain);
                $fatal(1);
            end
            errors[chain] = 0;
            checked[chain] = 0;
            if (length[chain] > longest) longest = length[chain];
        end

        // Shift the stream through each chain twice over
        // After edge k the last stage of a chain of length L holds bit k-L+1.
        cycles = 2 * longest + MARGIN;
        for (int k = 0; k < cycles; k++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern(chain, k);
            end
            pulse();
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic expected;
                if (k < length[chain] - 1) continue;
                expected = pattern(chain, k - length[chain] + 1) ^ parity[chain][0];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    errors[chain]++;
                    if (errors[chain] <= 3) begin
                        $display("chain %0d: shift %0d, scan_out %b, expected %b",
                                 chain, k, scan_out[chain], expected);
                    end
                end
            end
        end

        // Result per chain
        begin
            int failed;
            failed = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                $display("chain %0d: %0d stages, %0d bits compared, %0d wrong", chain,
                         length[chain], checked[chain], errors[chain]);
                if (errors[chain] != 0 || checked[chain] < longest + MARGIN) failed++;
            end
            if (failed != 0) begin
                $display("SCAN FAIL: %0d of %0d chains wrong after %0d shifts", failed, CHAINS, cycles);
                $fatal(1);
            end
            $display("SCAN PASS: %0d chains, %0d shifts, longest chain %0d", CHAINS, cycles, longest);
        end
        $finish;
    end

endmodule
