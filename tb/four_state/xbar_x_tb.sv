// Four-state check that no control output of the top is unknown once both resets have been applied
`timescale 1ns/1ps
module xbar_x_tb;

    localparam int CORE_RESET_CYCLES = 8;
    localparam int AXI_RESET_CYCLES  = 4;
    localparam int IDLE_CYCLES       = 300;
    localparam int ACCESS_TIMEOUT    = 200;

    reg clk = 1'b0;
    reg axi_clk = 1'b0;
    reg rst_n = 1'b0;
    reg axi_rst_n = 1'b0;

    reg  [3:0]         rx_valid = '0;
    reg  [127:0]       rx_flit [4];
    wire [3:0]         rx_credit_valid;
    wire [2:0]         rx_credit_vc [4];
    wire [3:0]         tx_valid;
    wire [127:0]       tx_flit [4];
    reg  [3:0]         tx_credit_valid = '0;
    reg  [2:0]         tx_credit_vc [4];

    reg         axi_awvalid = 1'b0;
    wire        axi_awready;
    reg  [11:0] axi_awaddr = '0;
    reg  [2:0]  axi_awprot = '0;
    reg         axi_wvalid = 1'b0;
    wire        axi_wready;
    reg  [31:0] axi_wdata = '0;
    reg  [3:0]  axi_wstrb = '0;
    wire        axi_bvalid;
    reg         axi_bready = 1'b0;
    wire [1:0]  axi_bresp;
    reg         axi_arvalid = 1'b0;
    wire        axi_arready;
    reg  [11:0] axi_araddr = '0;
    reg  [2:0]  axi_arprot = '0;
    wire        axi_rvalid;
    reg         axi_rready = 1'b0;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;
    wire [7:0]  scan_out;

    integer failures = 0;
    integer cycle = 0;
    integer checked = 0;
    reg     checking = 1'b0;

    initial begin
        for (int p = 0; p < 4; p++) begin
            rx_flit[p] = '0;
            tx_credit_vc[p] = '0;
        end
    end

    xbar dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .axi_clk           (axi_clk),
        .axi_rst_n         (axi_rst_n),
        .rx0_valid       (rx_valid[0]),
        .rx0_flit        (rx_flit[0]),
        .rx0_credit_valid(rx_credit_valid[0]),
        .rx0_credit_vc   (rx_credit_vc[0]),
        .rx1_valid       (rx_valid[1]),
        .rx1_flit        (rx_flit[1]),
        .rx1_credit_valid(rx_credit_valid[1]),
        .rx1_credit_vc   (rx_credit_vc[1]),
        .rx2_valid       (rx_valid[2]),
        .rx2_flit        (rx_flit[2]),
        .rx2_credit_valid(rx_credit_valid[2]),
        .rx2_credit_vc   (rx_credit_vc[2]),
        .rx3_valid       (rx_valid[3]),
        .rx3_flit        (rx_flit[3]),
        .rx3_credit_valid(rx_credit_valid[3]),
        .rx3_credit_vc   (rx_credit_vc[3]),
        .tx0_valid       (tx_valid[0]),
        .tx0_flit        (tx_flit[0]),
        .tx0_credit_valid(tx_credit_valid[0]),
        .tx0_credit_vc   (tx_credit_vc[0]),
        .tx1_valid       (tx_valid[1]),
        .tx1_flit        (tx_flit[1]),
        .tx1_credit_valid(tx_credit_valid[1]),
        .tx1_credit_vc   (tx_credit_vc[1]),
        .tx2_valid       (tx_valid[2]),
        .tx2_flit        (tx_flit[2]),
        .tx2_credit_valid(tx_credit_valid[2]),
        .tx2_credit_vc   (tx_credit_vc[2]),
        .tx3_valid       (tx_valid[3]),
        .tx3_flit        (tx_flit[3]),
        .tx3_credit_valid(tx_credit_valid[3]),
        .tx3_credit_vc   (tx_credit_vc[3]),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_awaddr        (axi_awaddr),
        .axi_awprot        (axi_awprot),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_araddr        (axi_araddr),
        .axi_arprot        (axi_arprot),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp),
        .scan_en           (1'b0),
        .scan_in           (8'd0),
        .scan_out          (scan_out)
    );

    // axi_clk is clk divided by 2, rising edges aligned
    initial begin
        forever begin
            #5 clk = 1'b1; axi_clk = 1'b1;
            #5 clk = 1'b0;
            #5 clk = 1'b1; axi_clk = 1'b0;
            #5 clk = 1'b0;
        end
    end

    task automatic report(input string name, input integer index);
        failures = failures + 1;
        if (failures <= 20) $display("unknown %0s[%0d] in cycle %0d", name, index, cycle);
    endtask

    // control outputs, in the middle of every clk cycle
    always @(negedge clk) begin
        cycle = cycle + 1;
        if (checking) begin
            checked = checked + 1;
            for (int p = 0; p < 4; p++) begin
                if (^rx_credit_valid[p] === 1'bx) report("rx_credit_valid", p);
                if (^rx_credit_vc[p] === 1'bx) report("rx_credit_vc", p);
                if (^tx_valid[p] === 1'bx) report("tx_valid", p);
                if (tx_valid[p] === 1'b1 && ^tx_flit[p] === 1'bx) report("tx_flit", p);
            end
            if (^axi_awready === 1'bx) report("axi_awready", 0);
            if (^axi_wready === 1'bx) report("axi_wready", 0);
            if (^axi_arready === 1'bx) report("axi_arready", 0);
            if (^axi_bvalid === 1'bx) report("axi_bvalid", 0);
            if (^axi_rvalid === 1'bx) report("axi_rvalid", 0);
            if (^axi_bresp === 1'bx) report("axi_bresp", 0);
            if (^axi_rresp === 1'bx) report("axi_rresp", 0);
            if (axi_rvalid === 1'b1 && ^axi_rdata === 1'bx) report("axi_rdata", 0);
        end
    end

    // AXI master: valid is raised after an edge, ready is judged in the second half of the
    // axi_clk cycle, where every flop of both domains is stable
    task automatic wait_for(input integer which);
        integer waited;
        waited = 0;
        forever begin
            @(negedge clk);
            if (!axi_clk) begin
                if (which == 0 && axi_awready === 1'b1) break;
                if (which == 1 && axi_bvalid === 1'b1) break;
                if (which == 2 && axi_arready === 1'b1) break;
                if (which == 3 && axi_rvalid === 1'b1) break;
                waited = waited + 1;
                if (waited > ACCESS_TIMEOUT) begin
                    failures = failures + 1;
                    $display("AXI access timed out in cycle %0d", cycle);
                    break;
                end
            end
        end
    endtask

    task automatic write_register(input [11:0] address, input [31:0] data);
        @(posedge axi_clk);
        #1;
        axi_awvalid = 1'b1;
        axi_awaddr  = address;
        axi_wvalid  = 1'b1;
        axi_wdata   = data;
        axi_wstrb   = 4'hF;
        wait_for(0);
        @(posedge axi_clk);
        #1;
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_bready  = 1'b1;
        wait_for(1);
        $display("write %h = %h, response %b", address, data, axi_bresp);
        @(posedge axi_clk);
        #1;
        axi_bready = 1'b0;
    endtask

    task automatic read_register(input [11:0] address);
        @(posedge axi_clk);
        #1;
        axi_arvalid = 1'b1;
        axi_araddr  = address;
        wait_for(2);
        @(posedge axi_clk);
        #1;
        axi_arvalid = 1'b0;
        axi_rready  = 1'b1;
        wait_for(3);
        $display("read %h = %h, response %b", address, axi_rdata, axi_rresp);
        @(posedge axi_clk);
        #1;
        axi_rready = 1'b0;
    endtask

    initial begin
        // both resets at their minimum lengths from an all-X start
        fork
            begin
                repeat (CORE_RESET_CYCLES) @(posedge clk);
                #2 rst_n = 1'b1;
            end
            begin
                repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
                #2 axi_rst_n = 1'b1;
            end
        join
        checking = 1'b1;
        $display("resets released after %0d clk and %0d axi_clk cycles", CORE_RESET_CYCLES, AXI_RESET_CYCLES);

        // idle inputs
        repeat (IDLE_CYCLES) @(posedge clk);

        // a few register accesses, one of them to an unlisted address
        read_register(12'h000);
        write_register(12'h010, 32'h0000_001B);
        read_register(12'h010);
        read_register(12'h104);
        read_register(12'hFFC);
        write_register(12'h100, 32'h0000_0001);
        repeat (100) @(posedge clk);
        read_register(12'h104);
        repeat (100) @(posedge clk);

        if (failures == 0) begin
            $display("FOUR-STATE PASS: no unknown control output in %0d cycles after reset", checked);
            $finish;
        end
        $display("FOUR-STATE FAIL: %0d unknown control outputs", failures);
        $fatal(1);
    end

endmodule
