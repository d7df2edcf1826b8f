// Transaction-level reference model and scoreboard of the crossbar
`timescale 1ns / 1ps

package xbar_ref_pkg;

  localparam int NUM_PORTS = 4;

  // flit kinds and ack kinds
  localparam int KIND_CONTROL = 0;
  localparam int KIND_HEAD    = 1;
  localparam int KIND_BODY    = 2;
  localparam int KIND_TAIL    = 3;
  localparam int KIND_SINGLE  = 4;
  localparam int KIND_ABORT   = 5;
  localparam int ACK_NONE  = 0;
  localparam int ACK_ACK   = 1;
  localparam int ACK_NAK   = 2;
  localparam int ACK_START = 3;

  // link states as STATUS reports them
  localparam int LINK_OFF      = 0;
  localparam int LINK_WAIT     = 1;
  localparam int LINK_STARTING = 2;
  localparam int LINK_UP       = 3;
  localparam int LINK_FAILED   = 4;

  // STATUS fail cause bits
  localparam int STATUS_RX_EMPTY   = 3;
  localparam int CAUSE_RETRY_LIMIT = 4;
  localparam int CAUSE_ACK_WINDOW  = 5;
  localparam int CAUSE_CREDIT      = 6;
  localparam int CAUSE_OVERFLOW    = 7;
  localparam int CAUSE_FRAMING     = 8;
  localparam int CAUSE_VC_RANGE    = 9;
  localparam int CAUSE_START       = 10;
  localparam int CAUSE_NOT_UP      = 11;
  localparam int CAUSE_DISABLED    = 12;

  // register map
  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_REMAP      = 12'h010;
  localparam bit [11:0] REG_ROUTE      = 12'h020;
  localparam bit [11:0] REG_PORT       = 12'h100;
  localparam bit [11:0] PORT_STRIDE    = 12'h040;
  localparam bit [11:0] OFS_CTRL       = 12'h000;
  localparam bit [11:0] OFS_STATUS     = 12'h004;
  localparam bit [11:0] OFS_RETRY      = 12'h008;
  localparam bit [11:0] OFS_CREDIT     = 12'h00C;
  localparam bit [11:0] OFS_CRC_ERRORS = 12'h010;
  localparam bit [11:0] OFS_NAKS_SENT  = 12'h014;
  localparam bit [11:0] OFS_REPLAYS    = 12'h018;

  localparam int RESP_OKAY   = 0;
  localparam int RESP_SLVERR = 2;

  // clock cycle count of the bench, kept by the top
  longint cycle = 0;
  bit finished = 0;

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
      $finish;
    end
  endfunction

  function automatic bit [11:0] port_reg(int port, bit [11:0] offset);
    return REG_PORT + PORT_STRIDE * 12'(port) + offset;
  endfunction

  // CRC-16/CCITT-FALSE over flit bits 111:0, most significant bit first
  function automatic bit [15:0] crc16(bit [111:0] data);
    bit [15:0] crc;
    bit feedback;
    crc = 16'hFFFF;
    for (int i = 111; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic bit [127:0] seal(bit [111:0] body);
    return {crc16(body), body};
  endfunction

  function automatic bit crc_good(bit [127:0] flit);
    return flit[127:112] == crc16(flit[111:0]);
  endfunction

  function automatic bit [111:0] make_body(int kind, int vc, int seq, int ack_kind, int ack_seq,
                                           bit [87:0] payload);
    return {3'(kind), 3'(vc), 8'(seq), 2'(ack_kind), 8'(ack_seq), payload};
  endfunction

  function automatic int flit_kind(bit [127:0] flit);
    return int'(flit[111:109]);
  endfunction

  function automatic int flit_vc(bit [127:0] flit);
    return int'(flit[108:106]);
  endfunction

  function automatic int flit_seq(bit [127:0] flit);
    return int'(flit[105:98]);
  endfunction

  function automatic int flit_ack_kind(bit [127:0] flit);
    return int'(flit[97:96]);
  endfunction

  function automatic int flit_ack_seq(bit [127:0] flit);
    return int'(flit[95:88]);
  endfunction

  // Every data flit of the bench carries its packet number and flit index in
  // payload bits 79:57, clear of the routing fields of a head.
  function automatic int payload_packet(bit [127:0] flit);
    return int'(flit[79:60]);
  endfunction

  function automatic int payload_index(bit [127:0] flit);
    return int'(flit[59:57]);
  endfunction

  function automatic int mod256(int value);
    return value & 255;
  endfunction

  // xorshift generator, so that a run repeats whatever the simulator's seed
  class bench_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h1234_5678;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(int per_thousand);
      return below(1000) < per_thousand;
    endfunction
  endclass

  // Routing tables as they stood from one write to the next. A head accepted
  // in a pin cycle between seen_from and seen_until may have used them.
  class table_state;
    bit [7:0] remap;
    bit [1:0] route[8];
    bit dateline[NUM_PORTS];
    longint seen_from;
    longint seen_until;
  endclass

  class ref_packet;
    int id;
    int in_port;
    int in_vc;
    int msg_class;
    int dest;
    int source;
    int length;
    bit [111:0] flits[$];

    // route choices: one, or more when table writes were in flight
    longint accept_cycle;
    int num_routes;
    int route_port[4];
    int route_vc[4];
    bit route_crossed[4];
    int chosen;

    int delivered;
    int sent_to_dut;
    bit lossy;
    bit may_abort;
    bit aborted;
    bit done;
    bit forbidden;
    longint pin_in_cycle;
    longint pin_out_cycle;

    function new();
      id = 0;
      in_port = 0;
      in_vc = 0;
      msg_class = 0;
      dest = 0;
      source = 0;
      length = 1;
      accept_cycle = -1;
      num_routes = 0;
      route_port = '{0, 0, 0, 0};
      route_vc = '{0, 0, 0, 0};
      route_crossed = '{0, 0, 0, 0};
      chosen = -1;
      delivered = 0;
      sent_to_dut = 0;
      lossy = 0;
      may_abort = 0;
      aborted = 0;
      done = 0;
      forbidden = 0;
      pin_in_cycle = -1;
      pin_out_cycle = -1;
    endfunction

    function bit routes_to(int port);
      for (int r = 0; r < num_routes; r++)
        if (route_port[r] == port)
          return 1;
      return 0;
    endfunction
  endclass

  class xbar_ref;
    int num_vc;

    // register state as software last wrote it
    bit [7:0] remap;
    bit [1:0] route[8];
    bit enable[NUM_PORTS];
    bit dateline[NUM_PORTS];
    bit [7:0] session[NUM_PORTS];
    bit [31:0] retry[NUM_PORTS];
    bit [31:0] credit[NUM_PORTS];

    // A table write between its address handshake and its response may or may
    // not be seen by a head arriving meanwhile, so the tables are kept with the
    // cycles in which each can be seen.
    table_state history[$];

    // packets
    ref_packet packets[int];
    ref_packet by_input[NUM_PORTS][8][$];
    ref_packet open_out[NUM_PORTS][8];
    int next_id;
    int strict_outstanding;
    longint delivered_flits;
    longint aborts_seen;

    // ports whose failure is expected: their traffic may be cut
    bit lossy_port[NUM_PORTS];

    function new(int num_vc_in);
      num_vc = num_vc_in;
      next_id = 1;
      strict_outstanding = 0;
      delivered_flits = 0;
      aborts_seen = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        lossy_port[p] = 0;
        for (int v = 0; v < 8; v++)
          open_out[p][v] = null;
      end
      reset_registers();
      snapshot(0);
    endfunction

    // ---------------------------------------------------------------- registers

    function void reset_registers();
      remap = 8'hA4;
      route = '{2'd0, 2'd1, 2'd2, 2'd2, 2'd2, 2'd2, 2'd3, 2'd3};
      for (int p = 0; p < NUM_PORTS; p++) begin
        enable[p] = 0;
        dateline[p] = 0;
        session[p] = 0;
        retry[p] = 32'h0200_0008;
        credit[p] = credit_reset();
      end
    endfunction

    function void snapshot(longint first_cycle);
      table_state state;
      state = new();
      state.remap = remap;
      state.route = route;
      state.dateline = dateline;
      state.seen_from = first_cycle;
      state.seen_until = 64'h7FFF_FFFF_FFFF_FFFF;
      history.push_back(state);
    endfunction

    function bit [31:0] credit_reset();
      return {17'd0, 7'(64 - 2 * num_vc), 4'd0, 4'd2};
    endfunction

    function bit [31:0] id_value();
      return 32'h5842_0200 | 32'(num_vc);
    endfunction

    // Decodes an address: kind 0 unlisted, 1 ID, 2 REMAP, 3 ROUTE, 4 CTRL,
    // 5 STATUS, 6 RETRY, 7 CREDIT, 8 to 10 the counters.
    function int decode(bit [11:0] addr_in, output int index);
      bit [11:0] addr;
      addr = addr_in;
      index = 0;
      addr[1:0] = 2'b00;
      if (addr == REG_ID)
        return 1;
      if (addr == REG_REMAP)
        return 2;
      if (addr >= REG_ROUTE && addr < REG_ROUTE + 12'h020) begin
        index = int'(addr - REG_ROUTE) / 4;
        return 3;
      end
      if (addr >= REG_PORT && addr < REG_PORT + 4 * PORT_STRIDE) begin
        index = int'(addr - REG_PORT) / int'(PORT_STRIDE);
        case (addr - REG_PORT - PORT_STRIDE * 12'(index))
          OFS_CTRL:       return 4;
          OFS_STATUS:     return 5;
          OFS_RETRY:      return 6;
          OFS_CREDIT:     return 7;
          OFS_CRC_ERRORS: return 8;
          OFS_NAKS_SENT:  return 9;
          OFS_REPLAYS:    return 10;
          default:        return 0;
        endcase
      end
      return 0;
    endfunction

    // Expected read: value under mask, the rest (live status and counters) is
    // checked by the test that knows it.
    function void expected_read(bit [11:0] addr, output bit [31:0] value, output bit [31:0] mask,
                                output int resp);
      int index;
      int kind;
      kind = decode(addr, index);
      resp = RESP_OKAY;
      mask = 32'hFFFF_FFFF;
      value = 0;
      case (kind)
        0: resp = RESP_SLVERR;
        1: value = id_value();
        2: value = {24'd0, remap};
        3: value = {30'd0, route[index]};
        4: value = {16'd0, session[index], 5'd0, dateline[index], 1'b0, enable[index]};
        5: mask = 32'hFFFF_E000;
        6: value = retry[index] & 32'hFFFF_00FF;
        7: value = credit[index] & 32'h0000_7F0F;
        8, 9, 10: mask = 32'hFFFF_0000;
        default: ;
      endcase
    endfunction

    // Applies a write accepted by the slave and gives the expected response.
    // Returns 1 in restart when the write sets RESTART of a port.
    function int apply_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
      int index;
      int kind;
      kind = decode(addr, index);
      if (kind == 0 || strb != 4'hF)
        return RESP_SLVERR;
      case (kind)
        2: remap = data[7:0];
        3: route[index] = data[1:0];
        4: begin
          enable[index] = data[0];
          session[index] = data[15:8];
          if (index >= 2)
            dateline[index] = data[2];
        end
        6: retry[index] = data & 32'hFFFF_00FF;
        7: credit[index] = data & 32'h0000_7F0F;
        default: ;
      endcase
      return RESP_OKAY;
    endfunction

    function bit is_table(bit [11:0] addr);
      int index;
      int kind;
      kind = decode(addr, index);
      return kind == 2 || kind == 3 || kind == 4;
    endfunction

    // A table write takes effect at the earliest in the cycle after its
    // address handshake, and the old tables are gone once its BVALID
    // handshake is over.
    function void table_write_begin(longint handshake);
      snapshot(handshake);
    endfunction

    function void table_write_end(longint handshake);
      if (history.size() >= 2 && history[history.size() - 2].seen_until > handshake - 1)
        history[history.size() - 2].seen_until = handshake - 1;
    endfunction

    // ---------------------------------------------------------------- routing

    function int vc_class(int vc);
      if (vc < 6)
        return vc % 2;
      return vc - 6;
    endfunction

    function int vc_network(int vc);
      if (vc < 6)
        return vc / 2;
      return 2;
    endfunction

    function int output_vc(int in_port, int in_vc, int msg_class, int source, int out_port,
                           bit [7:0] remap_table, bit crosses);
      int network;
      int dclass;
      int vc;
      if (out_port < 2)
        return msg_class;
      if (in_port < 2) begin
        network = int'(remap_table[2 * msg_class +: 2]);
        dclass = 0;
      end else begin
        network = vc_network(in_vc);
        dclass = vc_class(in_vc);
      end
      if (crosses)
        dclass = 1;
      vc = 2 * network + dclass;
      if (network == 2 && dclass == 0 && num_vc >= 7 && source[0])
        vc = 6;
      if (network == 2 && dclass == 1 && num_vc == 8 && source[0])
        vc = 7;
      return vc;
    endfunction

    // A head or single is accepted in this pin cycle. Its route is worked
    // out when it is delivered, once every table write that it may have met
    // is known.
    function void route_head(ref_packet packet);
      int port;
      if (packet.accept_cycle >= 0)
        return;
      packet.accept_cycle = cycle;
      port = int'(route[packet.dest]);
      if (lossy_port[packet.in_port] || lossy_port[port])
        make_lossy(packet, lossy_port[packet.in_port]);
    endfunction

    function void resolve(ref_packet packet);
      int port;
      int vc;
      bit crossed;
      bit known;
      if (packet.num_routes != 0 || packet.accept_cycle < 0)
        return;
      foreach (history[i]) begin
        if (history[i].seen_from > packet.accept_cycle || history[i].seen_until < packet.accept_cycle)
          continue;
        port = int'(history[i].route[packet.dest]);
        crossed = port >= 2 && history[i].dateline[port];
        vc = output_vc(packet.in_port, packet.in_vc, packet.msg_class, packet.source, port,
                       history[i].remap, crossed);
        known = 0;
        for (int r = 0; r < packet.num_routes; r++)
          if (packet.route_port[r] == port && packet.route_vc[r] == vc)
            known = 1;
        if (!known && packet.num_routes < 4) begin
          packet.route_port[packet.num_routes] = port;
          packet.route_vc[packet.num_routes] = vc;
          packet.route_crossed[packet.num_routes] = crossed;
          packet.num_routes++;
        end
      end
    endfunction

    // ---------------------------------------------------------------- traffic

    function ref_packet new_packet(int in_port, int in_vc, int dest, int msg_class, int source,
                                   int length, bench_random random);
      ref_packet packet;
      bit [87:0] payload;
      int kind;
      packet = new();
      packet.id = next_id;
      next_id = next_id + 1;
      packet.in_port = in_port;
      packet.in_vc = in_vc;
      packet.dest = dest;
      packet.msg_class = msg_class;
      packet.source = source;
      packet.length = length;
      for (int i = 0; i < length; i++) begin
        payload = {random.next(), random.next(), random.next()};
        payload[79:60] = 20'(packet.id);
        payload[59:57] = 3'(i);
        if (i == 0) begin
          payload[87:85] = 3'(dest);
          payload[84:83] = 2'(msg_class);
          payload[82:80] = 3'(source);
        end
        if (length == 1)
          kind = KIND_SINGLE;
        else if (i == 0)
          kind = KIND_HEAD;
        else if (i == length - 1)
          kind = KIND_TAIL;
        else
          kind = KIND_BODY;
        packet.flits.push_back(make_body(kind, in_vc, 0, 0, 0, payload));
      end
      packets[packet.id] = packet;
      by_input[in_port][in_vc].push_back(packet);
      strict_outstanding++;
      if (lossy_port[in_port])
        make_lossy(packet, 1);
      return packet;
    endfunction

    function void make_lossy(ref_packet packet, bit from_failed_input);
      if (packet.done)
        return;
      if (!packet.lossy)
        strict_outstanding--;
      packet.lossy = 1;
      if (from_failed_input)
        packet.may_abort = 1;
    endfunction

    // A port is about to fail or restart: everything through it may be cut,
    // and so is whatever reaches it until the test calls port_clean.
    function void port_lossy(int port);
      lossy_port[port] = 1;
      foreach (packets[id]) begin
        if (packets[id].done)
          continue;
        resolve(packets[id]);
        if (packets[id].in_port == port)
          make_lossy(packets[id], 1);
        else if (packets[id].num_routes == 0 || packets[id].routes_to(port))
          make_lossy(packets[id], 0);
      end
    endfunction

    function void port_clean(int port);
      lossy_port[port] = 0;
    endfunction

    // Core reset: every packet in flight may be lost and the tables return
    // to their defaults.
    function void core_reset();
      foreach (packets[id])
        if (!packets[id].done)
          make_lossy(packets[id], 1);
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < 8; v++)
          open_out[p][v] = null;
      reset_registers();
      history[history.size() - 1].seen_until = cycle;
      snapshot(cycle);
    endfunction

    // Nothing that was in flight at a core reset may come out after it.
    function void forbid_all();
      foreach (packets[id])
        if (!packets[id].done)
          packets[id].forbidden = 1;
    endfunction

    // The partner of a port restarted: it forgets open packets.
    function void partner_reset(int port);
      for (int v = 0; v < 8; v++)
        open_out[port][v] = null;
    endfunction

    function void retire(ref_packet packet);
      if (packet.done)
        return;
      packet.done = 1;
      if (!packet.lossy)
        strict_outstanding--;
      for (int i = 0; i < by_input[packet.in_port][packet.in_vc].size(); i++)
        if (by_input[packet.in_port][packet.in_vc][i] == packet) begin
          by_input[packet.in_port][packet.in_vc].delete(i);
          break;
        end
    endfunction

    // A data flit accepted by the partner of an output port. Returns an empty
    // string when it matches the model.
    function string deliver(int out_port, bit [111:0] flit);
      int kind;
      int vc;
      int id;
      int index;
      int route;
      ref_packet packet;
      ref_packet earlier;
      bit [111:0] expected;
      kind = int'(flit[111:109]);
      vc = int'(flit[108:106]);
      if (kind == KIND_ABORT) begin
        if (flit[87:0] != 0)
          return $sformatf("abort tail with payload %h on port %0d", flit[87:0], out_port);
        packet = open_out[out_port][vc];
        if (packet == null)
          return $sformatf("abort tail on port %0d VC %0d with no open packet", out_port, vc);
        if (!packet.may_abort)
          return $sformatf("abort tail closes packet %0d from port %0d VC %0d, whose input did not fail",
                           packet.id, packet.in_port, packet.in_vc);
        packet.aborted = 1;
        open_out[out_port][vc] = null;
        aborts_seen++;
        retire(packet);
        return "";
      end
      id = int'(flit[79:60]);
      index = int'(flit[59:57]);
      if (!packets.exists(id))
        return $sformatf("flit with unknown packet number %0d on port %0d (flit %h)", id, out_port,
                         flit);
      packet = packets[id];
      resolve(packet);
      if (packet.forbidden)
        return $sformatf("packet %0d was offered only while its input was off, yet left on port %0d",
                         id, out_port);
      if (packet.aborted || packet.done)
        return $sformatf("flit %0d of packet %0d delivered after the packet was closed", index, id);
      if (index != packet.delivered)
        return $sformatf("packet %0d: flit %0d delivered where flit %0d was due (port %0d)", id, index,
                         packet.delivered, out_port);
      if (packet.num_routes == 0)
        return $sformatf("packet %0d delivered but never accepted by the switch", id);

      // route and VC
      route = -1;
      if (packet.chosen >= 0) begin
        route = packet.chosen;
      end else begin
        for (int r = 0; r < packet.num_routes; r++)
          if (packet.route_port[r] == out_port && packet.route_vc[r] == vc)
            route = r;
      end
      if (route < 0 || packet.route_port[route] != out_port || packet.route_vc[route] != vc)
        return $sformatf("packet %0d from port %0d VC %0d left on port %0d VC %0d, expected port %0d VC %0d",
                         id, packet.in_port, packet.in_vc, out_port, vc, packet.route_port[0],
                         packet.route_vc[0]);
      packet.chosen = route;

      // content apart from VC, sequence and ack fields
      expected = packet.flits[index];
      if (flit[111:109] != expected[111:109] || flit[87:0] != expected[87:0])
        return $sformatf("packet %0d flit %0d: kind %0d payload %h, expected kind %0d payload %h", id,
                         index, kind, flit[87:0], expected[111:109], expected[87:0]);

      // class 1 leaves a fabric port only across a dateline or after one
      if (out_port >= 2 && vc_class(vc) == 1 && !packet.route_crossed[route] &&
          !(packet.in_port >= 2 && vc_class(packet.in_vc) == 1))
        return $sformatf("packet %0d left port %0d on class-1 VC %0d without crossing a dateline",
                         id, out_port, vc);

      // framing on the output VC
      if (kind == KIND_HEAD || kind == KIND_SINGLE) begin
        if (open_out[out_port][vc] != null)
          return $sformatf("head of packet %0d on port %0d VC %0d while packet %0d is open", id,
                           out_port, vc, open_out[out_port][vc].id);

        // order within the flow of one input VC to one output VC
        foreach (by_input[packet.in_port][packet.in_vc][i]) begin
          earlier = by_input[packet.in_port][packet.in_vc][i];
          if (earlier == packet)
            break;
          resolve(earlier);
          if (earlier.delivered == 0 && !earlier.lossy && earlier.num_routes == 1 &&
              earlier.route_port[0] == out_port && earlier.route_vc[0] == vc)
            return $sformatf("packet %0d overtook packet %0d on the flow from port %0d VC %0d to port %0d VC %0d",
                             id, earlier.id, packet.in_port, packet.in_vc, out_port, vc);
        end
      end else begin
        if (open_out[out_port][vc] != packet)
          return $sformatf("flit %0d of packet %0d on port %0d VC %0d, which is not its open packet",
                           index, id, out_port, vc);
      end

      packet.delivered++;
      delivered_flits++;
      if (kind == KIND_HEAD)
        open_out[out_port][vc] = packet;
      if (kind == KIND_TAIL || kind == KIND_SINGLE) begin
        open_out[out_port][vc] = null;
        retire(packet);
      end
      return "";
    endfunction

    // End of a run: every packet that no failure touched has arrived whole.
    function string final_check();
      foreach (packets[id]) begin
        if (packets[id].done || packets[id].lossy)
          continue;
        return $sformatf("packet %0d from port %0d VC %0d: %0d of %0d flits delivered", id,
                         packets[id].in_port, packets[id].in_vc, packets[id].delivered,
                         packets[id].length);
      end
      for (int p = 0; p < NUM_PORTS; p++)
        for (int v = 0; v < 8; v++)
          if (open_out[p][v] != null && !open_out[p][v].lossy)
            return $sformatf("packet %0d left open on port %0d VC %0d", open_out[p][v].id, p, v);
      return "";
    endfunction

    function int outstanding_strict();
      return strict_outstanding;
    endfunction
  endclass

endpackage
