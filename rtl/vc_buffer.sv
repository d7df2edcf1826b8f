// Input buffer of one port: 64 flit entries shared by all VCs, with its free list.
// The lowest free entry is computed a cycle ahead for both outcomes of the current
// write, so the late write strobe from the receive pipeline only picks between them.
// An entry goes back on the free list at the edge that reads it from the SRAM.
module vc_buffer
    import xbar_pkg::*;
(
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,

    output logic               free_valid,
    output logic [ENTRY_W-1:0] free_entry,

    input  logic               write,
    input  logic [ENTRY_W-1:0] write_entry,
    input  logic [FLIT_W-1:0]  write_data,

    input  logic               read,
    input  logic [ENTRY_W-1:0] read_entry,
    output logic [FLIT_W-1:0]  read_data,

    output logic               empty
);

    localparam int NUM_ENTRIES = 1 << ENTRY_W;

    function automatic logic [ENTRY_W-1:0] lowest_set(input logic [NUM_ENTRIES-1:0] bits);
        logic [ENTRY_W-1:0] index;
        index = '0;
        for (int e = NUM_ENTRIES - 1; e >= 0; e--) begin
            if (bits[e]) begin
                index = ENTRY_W'(e);
            end
        end
        return index;
    endfunction

    // flit storage, low and high halves
    sram_2p_64x64 u_sram_low (
        .clk       (clk),
        .write     (write),
        .write_addr(write_entry),
        .write_data(write_data[63:0]),
        .read      (read),
        .read_addr (read_entry),
        .read_data (read_data[63:0])
    );

    sram_2p_64x64 u_sram_high (
        .clk       (clk),
        .write     (write),
        .write_addr(write_entry),
        .write_data(write_data[127:64]),
        .read      (read),
        .read_addr (read_entry),
        .read_data (read_data[127:64])
    );

    // free list update
    logic [NUM_ENTRIES-1:0] free_q;
    logic [NUM_ENTRIES-1:0] read_onehot;
    logic [NUM_ENTRIES-1:0] write_onehot;
    logic [NUM_ENTRIES-1:0] free_without_write;
    logic [NUM_ENTRIES-1:0] free_with_write;
    logic [NUM_ENTRIES-1:0] free_next;

    always_comb begin
        read_onehot = '0;
        read_onehot[read_entry] = read;
    end

    always_comb begin
        write_onehot = '0;
        write_onehot[write_entry] = 1'b1;
    end

    assign free_without_write = free_q | read_onehot;
    assign free_with_write = (free_q & ~write_onehot) | read_onehot;
    assign free_next = write ? free_with_write : free_without_write;

    // lowest free entry for both write outcomes
    logic [ENTRY_W-1:0] lowest_without_write;
    logic [ENTRY_W-1:0] lowest_with_write;

    assign lowest_without_write = lowest_set(free_without_write);
    assign lowest_with_write = lowest_set(free_with_write);

    // free list registers
    logic free_clock;

    clock_gate u_free_gate (
        .clk        (clk),
        .enable     (write | read | rst),
        .test_enable(scan_en),
        .gated_clk  (free_clock)
    );

    logic [ENTRY_W-1:0] free_entry_q;
    logic               free_valid_q;
    logic               empty_q;

    always_ff @(posedge free_clock) begin
        if (rst) begin
            free_q <= '1;
            free_entry_q <= '0;
            free_valid_q <= 1'b1;
            empty_q <= 1'b1;
        end else begin
            free_q <= free_next;
            free_entry_q <= write ? lowest_with_write : lowest_without_write;
            free_valid_q <= write ? |free_with_write : |free_without_write;
            empty_q <= &free_next;
        end
    end

    assign free_entry = free_entry_q;
    assign free_valid = free_valid_q;
    assign empty = empty_q;

endmodule
