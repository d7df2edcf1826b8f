// Shared sizes and encodings of the crossbar
package xbar_pkg;

  localparam int NUM_PORTS = 4;
  localparam int NUM_VC    = 8;
  localparam int VC_W      = 3;
  localparam int ENTRY_W   = 6;
  localparam int SEQ_W     = 8;
  localparam int FLIT_W    = 128;

  // flit kinds
  localparam logic [2:0] KIND_CONTROL = 3'd0;
  localparam logic [2:0] KIND_HEAD    = 3'd1;
  localparam logic [2:0] KIND_BODY    = 3'd2;
  localparam logic [2:0] KIND_TAIL    = 3'd3;
  localparam logic [2:0] KIND_SINGLE  = 3'd4;
  localparam logic [2:0] KIND_ABORT   = 3'd5;

  // ack kinds
  localparam logic [1:0] ACK_NONE  = 2'd0;
  localparam logic [1:0] ACK_ACK   = 2'd1;
  localparam logic [1:0] ACK_NAK   = 2'd2;
  localparam logic [1:0] ACK_START = 2'd3;

  // link states
  localparam logic [2:0] LINK_OFF      = 3'd0;
  localparam logic [2:0] LINK_WAIT     = 3'd1;
  localparam logic [2:0] LINK_STARTING = 3'd2;
  localparam logic [2:0] LINK_UP       = 3'd3;
  localparam logic [2:0] LINK_FAILED   = 3'd4;

  // fail cause bit positions
  localparam int CAUSE_RETRY_LIMIT = 0;
  localparam int CAUSE_ACK_WINDOW  = 1;
  localparam int CAUSE_CREDIT      = 2;
  localparam int CAUSE_OVERFLOW    = 3;
  localparam int CAUSE_FRAMING     = 4;
  localparam int CAUSE_VC_RANGE    = 5;
  localparam int CAUSE_START       = 6;
  localparam int CAUSE_NOT_UP      = 7;
  localparam int CAUSE_DISABLED    = 8;
  localparam int NUM_CAUSES        = 9;

endpackage
