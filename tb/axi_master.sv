// AXI4-Lite accesses issued by the bench
`timescale 1ns / 1ps

package axi_master_pkg;

  class axi_access;
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0] strb;

    // cycles of axi_clk before each channel is driven
    int address_delay;
    int data_delay;
    int response_delay;

    bit done;
    bit dropped;
    realtime handshake_time;
    int resp;
    bit [31:0] rdata;

    function new(bit write_in, bit [11:0] addr_in, bit [31:0] data_in, bit [3:0] strb_in);
      write = write_in;
      addr = addr_in;
      data = data_in;
      strb = strb_in;
      address_delay = 0;
      data_delay = 0;
      response_delay = 0;
      done = 0;
      dropped = 0;
      handshake_time = -1;
      resp = 0;
      rdata = 0;
    endfunction
  endclass

endpackage
