// Flit CRC: CRC-16/CCITT-FALSE over flit bits 111:0, most significant bit first
package crc_pkg;

  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam int          CRC_DATA = 112;
  localparam int          TERM_W   = CRC_DATA + 1;

  // Each CRC bit is an XOR of a fixed set of data bits plus a constant from the initial
  // value. We build the sets once by running the shift register on masks, so that every
  // bit becomes one balanced XOR tree instead of a 112-step chain. Bit 112 of a mask
  // stands for the constant.
  function automatic logic [16*TERM_W-1:0] crc_terms();
    logic [16*TERM_W-1:0] state;
    logic [TERM_W-1:0]    feedback;
    logic [TERM_W-1:0]    data_bit;
    state = '0;
    for (int j = 0; j < 16; j++) begin
      state[j*TERM_W + CRC_DATA] = CRC_INIT[j];
    end
    for (int i = CRC_DATA - 1; i >= 0; i--) begin
      data_bit = '0;
      data_bit[i] = 1'b1;
      feedback = state[15*TERM_W +: TERM_W] ^ data_bit;
      state = state << TERM_W;
      for (int j = 0; j < 16; j++) begin
        if (CRC_POLY[j]) begin
          state[j*TERM_W +: TERM_W] = state[j*TERM_W +: TERM_W] ^ feedback;
        end
      end
    end
    return state;
  endfunction

  localparam logic [16*TERM_W-1:0] CRC_TERMS = crc_terms();

  function automatic logic [15:0] crc16_flit(input logic [CRC_DATA-1:0] data);
    logic [15:0] crc;
    for (int j = 0; j < 16; j++) begin
      crc[j] = (^(data & CRC_TERMS[j*TERM_W +: CRC_DATA])) ^ CRC_TERMS[j*TERM_W + CRC_DATA];
    end
    return crc;
  endfunction

endpackage
