// Top-level testbench of the crossbar
`timescale 1ns / 1ps

module xbar_tb;

  import xbar_ref_pkg::*;
  import link_partner_pkg::*;
  import axi_master_pkg::*;

  // ------------------------------------------------------------------ clocks

  // One process makes both clocks, so every axi_clk rising edge falls on a
  // clk rising edge.
  real period_ns;
  real half_ns;
  logic clk = 0;
  logic axi_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.2195;
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns);
      clk = 1;
      axi_clk = 1;
      #(half_ns);
      clk = 0;
      #(half_ns);
      clk = 1;
      axi_clk = 0;
      #(half_ns);
      clk = 0;
    end
  end

  // ------------------------------------------------------------------ device

  logic rst_n;
  logic axi_rst_n = 0;

  // The tests set rst_n_next between edges. Verilator makes a non-blocking
  // assignment in an initial block blocking, so rst_n itself is driven here
  // to change only after a clk edge. rst_n_early pulls it low in the middle
  // of a cycle, as an asynchronous assertion.
  logic rst_n_next = 0;
  logic rst_n_clocked = 0;
  logic rst_n_early = 0;

  always @(posedge clk)
    rst_n_clocked <= rst_n_next;

  assign rst_n = rst_n_clocked & ~rst_n_early;

  logic         rx_valid        [4];
  logic [127:0] rx_flit         [4];
  logic         rx_credit_valid [4];
  logic [2:0]   rx_credit_vc    [4];
  logic         tx_valid        [4];
  logic [127:0] tx_flit         [4];
  logic         tx_credit_valid [4];
  logic [2:0]   tx_credit_vc    [4];

  logic        axi_awvalid = 0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = 0;
  logic [2:0]  axi_awprot = 0;
  logic        axi_wvalid = 0;
  logic        axi_wready;
  logic [31:0] axi_wdata = 0;
  logic [3:0]  axi_wstrb = 0;
  logic        axi_bvalid;
  logic        axi_bready = 0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 0;
  logic        axi_arready;
  logic [11:0] axi_araddr = 0;
  logic [2:0]  axi_arprot = 0;
  logic        axi_rvalid;
  logic        axi_rready = 0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [7:0]  scan_out;

  initial begin
    for (int p = 0; p < 4; p++) begin
      rx_valid[p] = 0;
      rx_flit[p] = 0;
      tx_credit_valid[p] = 0;
      tx_credit_vc[p] = 0;
    end
  end

  xbar dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .rx0_valid         (rx_valid[0]),
    .rx0_flit          (rx_flit[0]),
    .rx0_credit_valid  (rx_credit_valid[0]),
    .rx0_credit_vc     (rx_credit_vc[0]),
    .tx0_valid         (tx_valid[0]),
    .tx0_flit          (tx_flit[0]),
    .tx0_credit_valid  (tx_credit_valid[0]),
    .tx0_credit_vc     (tx_credit_vc[0]),
    .rx1_valid         (rx_valid[1]),
    .rx1_flit          (rx_flit[1]),
    .rx1_credit_valid  (rx_credit_valid[1]),
    .rx1_credit_vc     (rx_credit_vc[1]),
    .tx1_valid         (tx_valid[1]),
    .tx1_flit          (tx_flit[1]),
    .tx1_credit_valid  (tx_credit_valid[1]),
    .tx1_credit_vc     (tx_credit_vc[1]),
    .rx2_valid         (rx_valid[2]),
    .rx2_flit          (rx_flit[2]),
    .rx2_credit_valid  (rx_credit_valid[2]),
    .rx2_credit_vc     (rx_credit_vc[2]),
    .tx2_valid         (tx_valid[2]),
    .tx2_flit          (tx_flit[2]),
    .tx2_credit_valid  (tx_credit_valid[2]),
    .tx2_credit_vc     (tx_credit_vc[2]),
    .rx3_valid         (rx_valid[3]),
    .rx3_flit          (rx_flit[3]),
    .rx3_credit_valid  (rx_credit_valid[3]),
    .rx3_credit_vc     (rx_credit_vc[3]),
    .tx3_valid         (tx_valid[3]),
    .tx3_flit          (tx_flit[3]),
    .tx3_credit_valid  (tx_credit_valid[3]),
    .tx3_credit_vc     (tx_credit_vc[3]),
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

  // ------------------------------------------------------------------ bench state

  xbar_ref model;
  link_partner partner[4];
  bench_random random;
  string test;
  int num_vc = xbar_pkg::NUM_VC;
  int seed = 1;
  int trace = 0;
  bit running = 0;

  // A test can take the receive pins of one port from its partner and drive them from
  // this queue, one entry a cycle (bit 128 is valid). The partner stands still meanwhile,
  // so it is restarted before it gets the pins back.
  int direct_port = -1;
  bit [128:0] direct_queue[$];

  // from this pin cycle on, a port must send nothing and return no credit
  longint quiet_from[4] = '{-1, -1, -1, -1};
  bit credit_quiet[4] = '{0, 0, 0, 0};

  // traffic offered by the partners
  bit traffic_on[4] = '{0, 0, 0, 0};
  int traffic_backlog[4] = '{4, 4, 4, 4};
  int traffic_dest[4][$];
  int traffic_class[4][$];
  int traffic_dclass[4] = '{-1, -1, -1, -1};
  int traffic_source[4] = '{-1, -1, -1, -1};
  bit traffic_forbidden = 0;

  function automatic int network_of_class(int msg_class);
    return msg_class < 2 ? msg_class : 2;
  endfunction

  // On a socket port the VC is the message class. On a fabric port it is
  // the class's VN with a dateline class picked by the test, and VN2 takes
  // VC 6 or 7 for an odd source socket where they exist, as this switch
  // would have sent it.
  function automatic ref_packet make_packet(int port, int dest, int msg_class, int dclass);
    ref_packet packet;
    int vc;
    int source;
    source = traffic_source[port] >= 0 ? traffic_source[port] : random.below(8);
    if (port < 2) begin
      vc = msg_class;
    end else begin
      if (dclass < 0)
        dclass = random.below(2);
      vc = 2 * network_of_class(msg_class) + dclass;
      if (vc == 4 && source % 2 == 1 && num_vc >= 7)
        vc = 6;
      if (vc == 5 && source % 2 == 1 && num_vc >= 8)
        vc = 7;
    end
    packet = model.new_packet(port, vc, dest, msg_class, source, msg_class == 3 ? 7 : 1, random);
    packet.forbidden = traffic_forbidden;
    if (traffic_forbidden)
      model.make_lossy(packet, 1);
    partner[port].enqueue(packet);
    return packet;
  endfunction

  function automatic void feed_traffic();
    int dest;
    int msg_class;
    for (int p = 0; p < 4; p++) begin
      if (!traffic_on[p] || partner[p].queued() >= traffic_backlog[p])
        continue;
      dest = traffic_dest[p][random.below(traffic_dest[p].size())];
      msg_class = traffic_class[p][random.below(traffic_class[p].size())];
      void'(make_packet(p, dest, msg_class, traffic_dclass[p]));
    end
  endfunction

  function automatic longint first_sends();
    longint total;
    total = 0;
    for (int p = 0; p < 4; p++)
      total += partner[p].pin_first_sends;
    return total;
  endfunction

  // ------------------------------------------------------------------ cycle step

  // rst_n as the previous clk edge saw it
  bit rst_n_seen = 1;

  // time and number of the last clk edge the step has handled
  realtime edge_time = 0;
  longint edge_cycle = 0;

  function automatic longint edge_now();
    return edge_time == $realtime ? edge_cycle : edge_cycle + 1;
  endfunction

  always @(posedge clk) begin
    bit valid;
    bit [127:0] flit;
    bit credit_valid;
    bit [2:0] credit_vc;
    cycle++;
    edge_time = $realtime;
    edge_cycle = cycle;

    // valid outputs low from the first edge after the reset pin fell
    for (int p = 0; p < 4; p++) begin
      if (!rst_n_seen && (tx_valid[p] !== 1'b0 || rx_credit_valid[p] !== 1'b0))
        fail($sformatf("port %0d valid output high in core reset", p));
      if (quiet_from[p] >= 0 && cycle - 1 >= quiet_from[p]) begin
        if (tx_valid[p] !== 1'b0)
          fail($sformatf("port %0d sent a flit while off or failed", p));
        if (rx_credit_valid[p] !== 1'b0 && cycle - 1 >= quiet_from[p] + 2)
          fail($sformatf("port %0d returned a credit while off or failed", p));
      end

      // from a restart until the partner's first new flit, no credit may leave
      if (credit_quiet[p] && partner[p] != null && partner[p].state == LINK_UP &&
          partner[p].next_seq_at_pin > 0)
        credit_quiet[p] = 0;
      if (credit_quiet[p] && rx_credit_valid[p] === 1'b1)
        fail($sformatf("port %0d returned a credit before it was up again", p));
    end

    // pin trace of the ports in +trace (a bit mask)
    if (trace != 0 && rst_n !== rst_n_seen)
      $display("%0d rst_n %b", cycle - 1, rst_n);
    rst_n_seen = rst_n;
    for (int p = 0; p < 4; p++) begin
      if (!trace[p])
        continue;
      if (tx_valid[p] === 1'b1)
        $display("%0d tx%0d %h", cycle - 1, p, tx_flit[p]);
      if (rx_valid[p] === 1'b1)
        $display("%0d rx%0d %h", cycle - 1, p, rx_flit[p]);
      if (rx_credit_valid[p] === 1'b1)
        $display("%0d rx%0d credit %0d", cycle - 1, p, rx_credit_vc[p]);
      if (tx_credit_valid[p] === 1'b1)
        $display("%0d tx%0d credit %0d", cycle - 1, p, tx_credit_vc[p]);
    end

    if (running) begin
      feed_traffic();
      for (int p = 0; p < 4; p++) begin
        if (p == direct_port) begin
          flit = direct_queue.size() != 0 ? direct_queue[0][127:0] : '0;
          valid = direct_queue.size() != 0 && direct_queue[0][128];
          if (direct_queue.size() != 0)
            void'(direct_queue.pop_front());
          rx_valid[p] <= valid;
          rx_flit[p] <= flit;
          tx_credit_valid[p] <= 0;
          continue;
        end
        partner[p].step(tx_valid[p] === 1'b1, tx_flit[p], rx_credit_valid[p] === 1'b1,
                        rx_credit_vc[p], valid, flit, credit_valid, credit_vc);
        rx_valid[p] <= valid;
        rx_flit[p] <= flit;
        tx_credit_valid[p] <= credit_valid;
        tx_credit_vc[p] <= credit_vc;
      end
    end
  end

  // ------------------------------------------------------------------ AXI master

  axi_access write_queue[$];
  axi_access read_queue[$];
  axi_access write_current = null;
  axi_access read_current = null;
  int aw_wait;
  int w_wait;
  int b_wait;
  int ar_wait;
  int r_wait;
  bit aw_done;
  bit w_done;
  bit ar_done;

  // The master owns axi_rst_n, so that an access can be presented in the
  // first cycle after the reset ends.
  int axi_reset_left = 8;
  bit axi_in_reset = 1;

  // The master clears its channels at the first edge after its reset falls, like a
  // master with a synchronous reset, so a handshake can still meet that edge.
  always @(posedge axi_clk) begin
    if (axi_reset_left > 0 && !axi_in_reset) begin
      axi_rst_n <= 0;
      axi_in_reset = 1;
      axi_reset_left--;
    end else if (axi_reset_left > 0) begin
      axi_rst_n <= 0;
      axi_reset_left--;
      axi_awvalid <= 0;
      axi_wvalid <= 0;
      axi_bready <= 0;
      axi_arvalid <= 0;
      axi_rready <= 0;
      if (write_current != null) begin
        write_current.dropped = 1;
        write_current.done = 1;
        write_current = null;
      end
      if (read_current != null) begin
        read_current.dropped = 1;
        read_current.done = 1;
        read_current = null;
      end
    end else begin
      if (axi_in_reset) begin
        axi_rst_n <= 1;
        axi_in_reset = 0;
      end
      master_write();
      master_read();
    end
  end

  function automatic void master_write();
    if (write_current == null && write_queue.size() != 0) begin
      write_current = write_queue.pop_front();
      aw_wait = write_current.address_delay;
      w_wait = write_current.data_delay;
      b_wait = write_current.response_delay;
      aw_done = 0;
      w_done = 0;
    end
    if (write_current == null)
      return;
    if (axi_awvalid && axi_awready) begin
      aw_done = 1;
      write_current.handshake_time = $realtime;
      axi_awvalid <= 0;
    end
    if (axi_wvalid && axi_wready) begin
      w_done = 1;
      axi_wvalid <= 0;
    end
    if (axi_bvalid && axi_bready) begin
      write_current.resp = int'(axi_bresp);
      write_current.done = 1;
      write_current = null;
      axi_bready <= 0;
      return;
    end
    if (!aw_done && !axi_awvalid) begin
      if (aw_wait == 0) begin
        axi_awvalid <= 1;
        axi_awaddr <= write_current.addr;
        axi_awprot <= 3'(random.below(8));
      end else begin
        aw_wait--;
      end
    end
    if (!w_done && !axi_wvalid) begin
      if (w_wait == 0) begin
        axi_wvalid <= 1;
        axi_wdata <= write_current.data;
        axi_wstrb <= write_current.strb;
      end else begin
        w_wait--;
      end
    end
    if (aw_done && w_done && !axi_bready) begin
      if (b_wait == 0)
        axi_bready <= 1;
      else
        b_wait--;
    end
  endfunction

  function automatic void master_read();
    if (read_current == null && read_queue.size() != 0) begin
      read_current = read_queue.pop_front();
      ar_wait = read_current.address_delay;
      r_wait = read_current.response_delay;
      ar_done = 0;
    end
    if (read_current == null)
      return;
    if (axi_arvalid && axi_arready) begin
      ar_done = 1;
      read_current.handshake_time = $realtime;
      axi_arvalid <= 0;
    end
    if (axi_rvalid && axi_rready) begin
      read_current.resp = int'(axi_rresp);
      read_current.rdata = axi_rdata;
      read_current.done = 1;
      read_current = null;
      axi_rready <= 0;
      return;
    end
    if (!ar_done && !axi_arvalid) begin
      if (ar_wait == 0) begin
        axi_arvalid <= 1;
        axi_araddr <= read_current.addr;
        axi_arprot <= 3'(random.below(8));
      end else begin
        ar_wait--;
      end
    end
    if (ar_done && !axi_rready) begin
      if (r_wait == 0)
        axi_rready <= 1;
      else
        r_wait--;
    end
  endfunction

  // ------------------------------------------------------------------ AXI monitor

  longint axi_cycle = 0;
  longint core_fall_axi = 0;
  longint axi_fall_axi = 0;
  longint aw_edge;
  longint ar_edge;
  longint b_edge;
  longint response_edge;

  // Edge S of a core reset: the first axi_clk edge after the first clk edge after
  // rst_n falls. The slave learns of the reset there.
  realtime core_first_edge = -1;
  bit core_edge_wanted = 0;
  longint core_s_axi = -1;

  // accesses that met a core reset, by where S fell
  int s_handshakes = 0;
  realtime last_s_time = 0;
  int s_before_response = 0;
  int s_after_response = 0;

  // handshakes at the first edge of an AXI reset, which drops them
  int dropped_handshakes = 0;

  always @(negedge rst_n) begin
    core_fall_axi = axi_cycle;
    core_first_edge = -1;
    core_edge_wanted = 1;
    core_s_axi = -1;
  end

  always @(posedge rst_n) begin
    core_edge_wanted = 0;
    core_s_axi = -1;
  end

  always @(posedge clk)
    if (core_edge_wanted && !rst_n && core_first_edge < 0)
      core_first_edge = $realtime;

  always @(negedge axi_rst_n)
    axi_fall_axi = axi_cycle;

  bit monitor_busy = 0;
  bit monitor_write = 0;
  bit monitor_hit = 0;
  bit monitor_table = 0;
  bit monitor_seen = 0;
  longint monitor_accept = 0;
  int monitor_resp = 0;
  int monitor_expected = 0;
  bit [31:0] monitor_value = 0;
  bit [31:0] monitor_mask = 0;
  bit order_known = 1;
  bit last_write = 0;
  bit held_b = 0;
  bit held_r = 0;
  bit [1:0] held_bresp = 0;
  bit [1:0] held_rresp = 0;
  bit [31:0] held_rdata = 0;
  int accesses_done = 0;

  always @(posedge axi_clk) begin
    bit aw_hs;
    bit w_hs;
    bit ar_hs;
    bit b_hs;
    bit r_hs;
    bit core_quiet;
    bit [31:0] value;
    bit [31:0] mask;
    int resp;
    axi_cycle++;
    if (core_edge_wanted && core_s_axi < 0 && core_first_edge >= 0 && $realtime > core_first_edge) begin
      core_s_axi = axi_cycle;
      last_s_time = $realtime;
    end
    aw_hs = axi_awvalid && axi_awready === 1'b1;
    w_hs = axi_wvalid && axi_wready === 1'b1;
    ar_hs = axi_arvalid && axi_arready === 1'b1;
    b_hs = axi_bvalid === 1'b1 && axi_bready;
    r_hs = axi_rvalid === 1'b1 && axi_rready;
    core_quiet = !rst_n && core_s_axi >= 0 && core_s_axi < axi_cycle;
    if (trace != 0 && (axi_awvalid || axi_arvalid || axi_bvalid === 1'b1 || axi_rvalid === 1'b1))
      $display("%0d axi %0d aw %b%b w %b%b b %b%b %0d ar %b%b r %b%b %0d rst %b%b", edge_now() - 1,
               axi_cycle, axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready,
               axi_bresp, axi_arvalid, axi_arready, axi_rvalid, axi_rready, axi_rresp, rst_n,
               axi_rst_n);

    // resets
    if (!axi_rst_n && axi_fall_axi < axi_cycle - 1 && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
      fail("AXI response valid high in AXI reset");
    if (!axi_rst_n && axi_fall_axi < axi_cycle - 1 &&
        (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
      fail($sformatf("AXI ready high in AXI reset, %0d axi_clk edges after it fell",
                     axi_cycle - axi_fall_axi));
    if (core_quiet && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
      fail($sformatf("AXI ready high in core reset, %0d axi_clk edges after edge S",
                     axi_cycle - 1 - core_s_axi));
    if (!axi_rst_n) begin
      if ((aw_hs || ar_hs) && axi_fall_axi == axi_cycle - 1)
        dropped_handshakes++;
      if (monitor_busy && monitor_table && model != null)
        model.table_write_end(edge_now() + 8);
      monitor_busy = 0;
      held_b = 0;
      held_r = 0;
      order_known = 1;
      last_write = 0;
    end else begin

      // handshakes
      if (aw_hs != w_hs)
        fail("AXI address and data handshakes of a write in different cycles");
      if (aw_hs && ar_hs)
        fail("AXI read and write accepted together");
      if ((aw_hs || ar_hs) && monitor_busy)
        fail("AXI access accepted while another is in progress");
      if (order_known && aw_hs && axi_arvalid && last_write)
        fail("AXI write served ahead of a waiting read after a write");
      if (order_known && ar_hs && axi_awvalid && axi_wvalid && !last_write)
        fail("AXI read served ahead of a waiting write after a read");
      if (aw_hs || ar_hs) begin
        monitor_busy = 1;
        monitor_write = aw_hs;
        monitor_accept = axi_cycle;
        monitor_seen = 0;
        monitor_hit = !rst_n;
        monitor_table = 0;
        last_write = aw_hs;
        order_known = 1;
        if (core_s_axi == axi_cycle)
          s_handshakes++;
        if (aw_hs)
          aw_edge = edge_now();
        if (ar_hs)
          ar_edge = edge_now();
      end
      if (aw_hs && model != null) begin
        if (monitor_hit) begin
          monitor_resp = RESP_SLVERR;
        end else begin
          monitor_resp = model.apply_write(axi_awaddr, axi_wdata, axi_wstrb);
          monitor_table = model.is_table(axi_awaddr) && monitor_resp == RESP_OKAY;
          if (monitor_table)
            model.table_write_begin(aw_edge);
        end
      end
      if (ar_hs && model != null) begin
        model.expected_read(axi_araddr, value, mask, resp);
        monitor_value = value;
        monitor_mask = mask;
        monitor_resp = monitor_hit ? RESP_SLVERR : resp;
      end

      // responses
      if (axi_bvalid === 1'b1 || axi_rvalid === 1'b1) begin
        if (!monitor_busy || (axi_bvalid === 1'b1) != monitor_write ||
            (axi_bvalid === 1'b1 && axi_rvalid === 1'b1))
          fail("AXI response without a matching access");
        if (!monitor_seen) begin
          monitor_seen = 1;
          response_edge = edge_now();
          monitor_expected = monitor_resp;
          if (core_s_axi >= 0 && core_s_axi <= axi_cycle - 1) begin
            if (!monitor_hit)
              s_after_response++;
            monitor_hit = 1;
          end else if (!rst_n) begin
            s_before_response++;
          end
          if (monitor_hit)
            monitor_expected = RESP_SLVERR;
        end
        if (model != null) begin
          if (axi_bvalid === 1'b1 && int'(axi_bresp) != monitor_expected)
            fail($sformatf("AXI write to %h answered %0d, expected %0d", axi_awaddr, axi_bresp,
                           monitor_expected));
          if (axi_rvalid === 1'b1 && int'(axi_rresp) != monitor_expected)
            fail($sformatf("AXI read of %h answered %0d, expected %0d", axi_araddr, axi_rresp,
                           monitor_expected));
          if (axi_rvalid === 1'b1 && monitor_hit && axi_rdata != 0)
            fail($sformatf("AXI read cut by core reset returned %h", axi_rdata));
          if (axi_rvalid === 1'b1 && !monitor_hit &&
              ((axi_rdata ^ monitor_value) & monitor_mask) != 0)
            fail($sformatf("AXI read of %h returned %h, expected %h under mask %h", axi_araddr,
                           axi_rdata, monitor_value, monitor_mask));
        end
      end
      if (held_b && (axi_bvalid !== 1'b1 || axi_bresp != held_bresp))
        fail("BVALID or BRESP changed before its handshake");
      if (held_r && (axi_rvalid !== 1'b1 || axi_rresp != held_rresp || axi_rdata != held_rdata))
        fail("RVALID, RRESP or RDATA changed before its handshake");
      held_b = axi_bvalid === 1'b1 && !axi_bready;
      held_r = axi_rvalid === 1'b1 && !axi_rready;
      held_bresp = axi_bresp;
      held_rresp = axi_rresp;
      held_rdata = axi_rdata;
      if (b_hs || r_hs) begin
        if (b_hs)
          b_edge = edge_now();
        if (b_hs && monitor_table && model != null)
          model.table_write_end(b_edge);
        monitor_busy = 0;
        accesses_done++;
      end
      if (monitor_busy && !monitor_seen && axi_cycle - monitor_accept > (monitor_hit ? 16 : 8))
        fail("AXI response later than 8 cycles after the address handshake");
    end
  end

  // ------------------------------------------------------------------ helpers

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axi_do(axi_access access);
    @(negedge clk);
    if (access.write)
      write_queue.push_back(access);
    else
      read_queue.push_back(access);
    while (!access.done)
      @(posedge axi_clk);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    axi_access access;
    access = new(1, addr, data, strb);
    axi_do(access);
    if (trace != 0)
      $display("%0d write %h = %h strobes %h answered %0d", cycle, addr, data, strb, access.resp);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    axi_access access;
    access = new(0, addr, 0, 0);
    axi_do(access);
    data = access.rdata;
    if (trace != 0)
      $display("%0d read %h = %h", cycle, addr, data);
  endtask

  function automatic bit [31:0] status_value(int state, bit rx_empty, int causes);
    return 32'(state) | (32'(rx_empty) << STATUS_RX_EMPTY) | 32'(causes);
  endfunction

  task automatic expect_status(int port, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    reg_read(port_reg(port, OFS_STATUS), value);
    if (((value ^ expected) & mask) != 0)
      fail($sformatf("STATUS of port %0d is %h, expected %h under mask %h", port, value, expected,
                     mask));
  endtask

  task automatic wait_state(int port, int state, int limit);
    bit [31:0] value;
    longint start;
    start = cycle;
    forever begin
      reg_read(port_reg(port, OFS_STATUS), value);
      if (int'(value[2:0]) == state)
        break;
      if (cycle - start > limit)
        fail($sformatf("port %0d did not reach state %0d (STATUS %h)", port, state, value));
      clocks(4);
    end
  endtask

  task automatic wait_rx_empty(int port, int limit);
    bit [31:0] value;
    longint start;
    start = cycle;
    forever begin
      reg_read(port_reg(port, OFS_STATUS), value);
      if (value[STATUS_RX_EMPTY])
        break;
      if (cycle - start > limit)
        fail($sformatf("input of port %0d did not drain (STATUS %h)", port, value));
      clocks(4);
    end
  endtask

  task automatic expect_counter(int port, bit [11:0] offset, int expected, string name);
    bit [31:0] value;
    reg_read(port_reg(port, offset), value);
    if (value != 32'(expected))
      fail($sformatf("%s of port %0d is %0d, expected %0d", name, port, value, expected));
  endtask

  task automatic clear_counters(int port);
    reg_write(port_reg(port, OFS_CRC_ERRORS), random.next());
    reg_write(port_reg(port, OFS_NAKS_SENT), random.next());
    reg_write(port_reg(port, OFS_REPLAYS), random.next());
    partner[port].clear_counters();
    expect_counter(port, OFS_CRC_ERRORS, 0, "CRC_ERRORS");
    expect_counter(port, OFS_NAKS_SENT, 0, "NAKS_SENT");
    expect_counter(port, OFS_REPLAYS, 0, "REPLAYS");
  endtask

  task automatic check_counters(int port);
    expect_counter(port, OFS_CRC_ERRORS, partner[port].sw_crc_errors, "CRC_ERRORS");
    expect_counter(port, OFS_NAKS_SENT, partner[port].pin_naks, "NAKS_SENT");
    expect_counter(port, OFS_REPLAYS, partner[port].pin_replays, "REPLAYS");
  endtask

  // DATELINE bits that the test wants in every CTRL write
  bit dateline_wanted[4] = '{0, 0, 0, 0};

  // Software's SESSION count of each port. It survives a core reset of the switch.
  int session_now[4];

  function automatic bit [31:0] ctrl_value(int port, bit enable, bit restart);
    return {16'd0, 8'(session_now[port]), 5'd0, dateline_wanted[port], restart, enable};
  endfunction

  // Arguments of new are worked out beforehand, because Verilator passes 0 for a
  // function call written in the argument list.
  function automatic axi_access ctrl_access(int port, bit enable, bit restart);
    axi_access access;
    bit [11:0] address;
    bit [31:0] value;
    address = port_reg(port, OFS_CTRL);
    value = ctrl_value(port, enable, restart);
    access = new(1, address, value, 4'hF);
    return access;
  endfunction

  // Every write that enables or restarts a port carries the next session.
  function automatic void new_session(int port);
    session_now[port] = mod256(session_now[port] + 1);
    partner[port].switch_restarting(session_now[port]);
  endfunction

  // Every register against its reset value, and a few holes in the map.
  task automatic check_reset_values();
    bit [31:0] value;
    bit [11:0] holes[] = '{12'h004, 12'h00C, 12'h014, 12'h040, 12'h0FC, 12'h11C, 12'h1FC,
                           12'h200, 12'h800, 12'hFFC};
    reg_read(REG_ID, value);
    reg_read(REG_REMAP, value);
    for (int d = 0; d < 8; d++)
      reg_read(REG_ROUTE + 12'(4 * d), value);
    for (int p = 0; p < 4; p++) begin
      reg_read(port_reg(p, OFS_CTRL), value);
      expect_status(p, status_value(LINK_OFF, 1, 0));
      reg_read(port_reg(p, OFS_RETRY), value);
      reg_read(port_reg(p, OFS_CREDIT), value);
      expect_counter(p, OFS_CRC_ERRORS, 0, "CRC_ERRORS");
      expect_counter(p, OFS_NAKS_SENT, 0, "NAKS_SENT");
      expect_counter(p, OFS_REPLAYS, 0, "REPLAYS");
    end
    foreach (holes[i])
      reg_read(holes[i], value);
  endtask

  // Enables ports, lets their partners start, and waits until every link is up.
  task automatic enable_ports(bit [3:0] ports);
    longint start;
    for (int p = 0; p < 4; p++) begin
      if (!ports[p])
        continue;
      new_session(p);
      partner[p].enable();
      quiet_from[p] = -1;
      reg_write(port_reg(p, OFS_CTRL), ctrl_value(p, 1, 0));
    end
    start = cycle;
    for (int p = 0; p < 4; p++) begin
      if (!ports[p])
        continue;
      while (partner[p].state != LINK_UP || partner[p].pin_phase != 2) begin
        if (cycle - start > 400)
          fail($sformatf("link of port %0d did not come up", p));
        clocks(1);
      end
      wait_state(p, LINK_UP, 200);
      expect_status(p, status_value(LINK_UP, 1, 0), 32'hFFFF_FFF7);
      model.port_clean(p);
    end
  endtask

  function automatic bit all_idle();
    for (int p = 0; p < 4; p++) begin
      if (!partner[p].idle())
        return 0;
      if (partner[p].state == LINK_UP && partner[p].expected != partner[p].pin_new_total)
        return 0;
    end
    return model.outstanding_strict() == 0;
  endfunction

  // Stops the sources and waits until every strict packet has arrived, every
  // flit is acknowledged and every credit is home.
  task automatic drain(int limit);
    longint start;
    for (int p = 0; p < 4; p++)
      traffic_on[p] = 0;
    start = cycle;
    while (!all_idle()) begin
      if (cycle - start > limit)
        fail($sformatf("traffic did not drain: %0d packets missing", model.outstanding_strict()));
      clocks(1);
    end
    clocks(2 * partner[0].delay + 24);
  endtask

  task automatic final_checks(bit [3:0] counted);
    string error;
    error = model.final_check();
    if (error != "")
      fail(error);
    for (int p = 0; p < 4; p++) begin
      if (partner[p].state != LINK_UP)
        continue;
      for (int v = 0; v < 8; v++) begin
        if (partner[p].pin_in_outstanding[v] != 0)
          fail($sformatf("port %0d returned %0d credits too few on VC %0d", p,
                         partner[p].pin_in_outstanding[v], v));
        if (partner[p].outstanding[v] != 0)
          fail($sformatf("port %0d partner still waits for %0d credits on VC %0d", p,
                         partner[p].outstanding[v], v));
      end
      expect_status(p, status_value(LINK_UP, 1, 0));
      if (counted[p])
        check_counters(p);
    end
  endtask

  task automatic pass();
    clocks(4);
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  // Sets every port's traffic to one pattern.
  task automatic traffic_all(int dests[$], int classes[$]);
    for (int p = 0; p < 4; p++) begin
      traffic_dest[p] = dests;
      traffic_class[p] = classes;
      traffic_dclass[p] = -1;
      traffic_on[p] = 1;
    end
  endtask

  // Power-up: both resets, the ID register, then the model and the partners.
  task automatic start_bench(int delay);
    bit [31:0] id;
    rst_n_next = 0;
    clocks(16);
    @(negedge clk);
    rst_n_next = 1;
    while (axi_in_reset)
      @(posedge axi_clk);
    clocks(4);
    reg_read(REG_ID, id);
    if (id != {24'h5842_02, 8'(num_vc)})
      fail($sformatf("ID reads %h at %0d VCs", id, num_vc));
    model = new(num_vc);
    for (int p = 0; p < 4; p++) begin
      partner[p] = new(p, num_vc, delay, model, seed * 17 + p);
      session_now[p] = random.below(256);
    end
    running = 1;
  endtask

  // The retry and credit registers of every port take any value and read
  // back their fields, then return to their reset values.
  task automatic sweep_port_registers();
    bit [31:0] value;
    for (int p = 0; p < 4; p++) begin
      reg_write(port_reg(p, OFS_RETRY), random.next());
      reg_read(port_reg(p, OFS_RETRY), value);
      reg_write(port_reg(p, OFS_CREDIT), random.next());
      reg_read(port_reg(p, OFS_CREDIT), value);
      reg_write(port_reg(p, OFS_CTRL), random.next() & 32'hFFFF_FFFE);
      reg_read(port_reg(p, OFS_CTRL), value);
      expect_status(p, status_value(LINK_OFF, 1, 0));
      reg_write(port_reg(p, OFS_RETRY), 32'h0200_0008);
      reg_write(port_reg(p, OFS_CREDIT), model.credit_reset());
      reg_write(port_reg(p, OFS_CTRL), 0);
    end
  endtask

  // Waits for a port to fail with exactly the given cause, then takes it
  // and its partner through a restart as software would.
  task automatic recover_port(int port, int cause, bit silence_partner = 1);
    wait_state(port, LINK_FAILED, 400);
    expect_status(port, status_value(LINK_FAILED, 0, 1 << cause), 32'hFFFF_FFF7);
    quiet_from[port] = cycle;
    if (silence_partner)
      partner[port].restart(0);
    clocks(2 * partner[port].delay + 16);
    wait_rx_empty(port, 2000);
    quiet_from[port] = -1;
    new_session(port);
    reg_write(port_reg(port, OFS_CTRL), ctrl_value(port, 1, 1));
    if (silence_partner)
      partner[port].enable();
    wait_state(port, LINK_UP, 600);
    while (partner[port].state != LINK_UP)
      clocks(1);
    expect_status(port, status_value(LINK_UP, 1, 0), 32'hFFFF_FFF7);
    model.port_clean(port);
  endtask

  // A port is about to fail on purpose.
  function automatic void expect_failure(int port);
    model.port_lossy(port);
    partner[port].strict = 0;
    partner[port].expect_restart = 1;
  endfunction

  // ------------------------------------------------------------------ runs

  // Sustained permutation traffic, every input to its own output.
  task automatic run_workload();
    longint start_count;
    longint window;
    real rate;
    start_bench(20);
    check_reset_values();
    enable_ports(4'hF);
    traffic_dest[0] = '{1};
    traffic_dest[1] = '{0};
    traffic_dest[2] = '{6, 7};
    traffic_dest[3] = '{2, 3, 4, 5};
    for (int p = 0; p < 4; p++) begin
      traffic_class[p] = '{3, 3, 3, 3, 3, 0, 1, 2};
      traffic_backlog[p] = 8;
      traffic_on[p] = 1;
    end

    // the window starts with every link up and the pipes full
    clocks(800);
    window = 2000;
    start_count = first_sends();
    clocks(int'(window));
    rate = real'(first_sends() - start_count) / real'(window);
    $display("link delay %0d cycles each way, partner credit %0d cycles after a flit reaches it",
             partner[0].delay, partner[0].grant_delay + 2);
    $display("FIGURE flits_per_cycle %.2f", rate);
    if (rate < 3.995)
      fail($sformatf("permutation traffic carried %.3f flits per cycle, not 4", rate));
    drain(3000);
    final_checks(4'hF);
    pass();
  endtask

  // One single flit at a time into an idle switch.
  task automatic run_latency();
    int sources[] = '{0, 1, 2, 3, 0, 2, 1, 3};
    int dests[] = '{1, 0, 6, 2, 4, 0, 7, 1};
    int classes[] = '{0, 1, 2, 0, 1, 2, 0, 1};
    int worst;
    int latency;
    ref_packet packet;
    start_bench(2);
    check_reset_values();
    enable_ports(4'hF);
    worst = 0;
    foreach (sources[i]) begin
      drain(500);
      packet = make_packet(sources[i], dests[i], classes[i], 0);
      while (!packet.done)
        clocks(1);
      latency = int'(packet.pin_out_cycle - packet.pin_in_cycle);
      $display("port %0d to port %0d: %0d cycles", sources[i], packet.route_port[0], latency);
      if (partner[sources[i]].last_credit_pin_cycle != packet.pin_in_cycle + 4)
        fail($sformatf("credit of a flit granted at once came %0d cycles after it",
                       partner[sources[i]].last_credit_pin_cycle - packet.pin_in_cycle));
      if (latency > worst)
        worst = latency;
    end

    // a whole line as well
    drain(500);
    packet = make_packet(0, 1, 3, 0);
    while (!packet.done)
      clocks(1);
    drain(500);
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 8)
      fail($sformatf("latency %0d cycles exceeds 8", worst));
    final_checks(4'hF);
    pass();
  endtask

  // Remap, route and dateline tables, then a stream on a single VN.
  task automatic run_routing();
    longint start_count;
    real rate;
    start_bench(20);
    check_reset_values();

    // class 0 on VN1, class 1 on VN0; port 2 crosses the dateline
    reg_write(REG_REMAP, 32'h0000_00A1);
    reg_write(REG_ROUTE + 12'h00, 1);
    reg_write(REG_ROUTE + 12'h04, 0);
    reg_write(REG_ROUTE + 12'h08, 3);
    reg_write(REG_ROUTE + 12'h0C, 2);
    reg_write(REG_ROUTE + 12'h10, 2);
    reg_write(REG_ROUTE + 12'h14, 3);
    reg_write(REG_ROUTE + 12'h18, 2);
    reg_write(REG_ROUTE + 12'h1C, 3);
    dateline_wanted[2] = 1;
    enable_ports(4'hF);
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 2, 3});
    clocks(1500);
    drain(3000);

    // the other dateline and other tables, written while the links are up
    reg_write(REG_REMAP, 32'h0000_0094);
    for (int d = 0; d < 8; d++)
      reg_write(REG_ROUTE + 12'(4 * d), 32'((d + 2) % 4));
    dateline_wanted[2] = 0;
    dateline_wanted[3] = 1;
    reg_write(port_reg(2, OFS_CTRL), ctrl_value(2, 1, 0));
    reg_write(port_reg(3, OFS_CTRL), ctrl_value(3, 1, 0));
    reg_write(port_reg(0, OFS_CTRL), ctrl_value(0, 1, 0) | 32'h0000_0004);
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 2, 3});
    clocks(1500);
    drain(3000);

    // everything on VN2: a stream on one VC must not be held back by its credit loop
    reg_write(REG_REMAP, 32'h0000_00A4);
    for (int d = 0; d < 8; d++)
      reg_write(REG_ROUTE + 12'(4 * d), d < 2 ? d : (d < 6 ? 2 : 3));
    traffic_dest[0] = '{6};
    traffic_dest[1] = '{2};
    traffic_dest[2] = '{0};
    traffic_dest[3] = '{1};
    for (int p = 0; p < 4; p++) begin
      traffic_class[p] = '{3};
      traffic_dclass[p] = p == 3 ? 1 : 0;
      traffic_backlog[p] = 8;
      traffic_on[p] = 1;
    end
    clocks(400);
    start_count = partner[0].pin_first_sends;
    clocks(1000);
    rate = real'(partner[0].pin_first_sends - start_count) / 1000.0;
    $display("one VC from port 2 to port 0: %.3f flits per cycle", rate);
    if (rate < 0.95)
      fail($sformatf("a stream on one VC carried only %.3f flits per cycle", rate));
    drain(3000);
    final_checks(4'hF);
    pass();
  endtask

  // Disables a port and starts its link again. With the partner first, its one start
  // with SEEN = 1 is corrupted. With the switch first, every start with SEEN = 1 that the
  // switch sends is lost on the wire until the partner is up.
  task automatic restart_link(int port, bit partner_first);
    longint start;
    expect_failure(port);
    reg_write(port_reg(port, OFS_CTRL), ctrl_value(port, 0, 0));
    expect_status(port, status_value(LINK_FAILED, 0, 1 << CAUSE_DISABLED), 32'hFFFF_FFF7);
    quiet_from[port] = cycle;
    partner[port].restart(partner_first);
    wait_rx_empty(port, 2000);
    quiet_from[port] = -1;
    new_session(port);
    if (partner_first) begin
      partner[port].corrupt_seen_start = 1;
      reg_write(port_reg(port, OFS_CTRL), ctrl_value(port, 1, 1));
    end else begin
      reg_write(port_reg(port, OFS_CTRL), ctrl_value(port, 1, 1));
      wait_state(port, LINK_STARTING, 200);
      partner[port].lose_seen_start = 1;
      partner[port].enable();
    end
    start = cycle;
    while (partner[port].state != LINK_UP) begin
      if (cycle - start > 4 * partner[port].delay + 40)
        fail($sformatf("the partner of port %0d did not come up", port));
      clocks(1);
    end
    partner[port].lose_seen_start = 0;
    wait_state(port, LINK_UP, 400);
    expect_status(port, status_value(LINK_UP, 1, 0), 32'hFFFF_FFF7);
    model.port_clean(port);
  endtask

  // Link errors in both directions, each at retry limit 1.
  task automatic run_errors();
    int port;
    int kind;
    ref_packet packet;
    start_bench(3);
    check_reset_values();
    for (int p = 0; p < 4; p++) begin
      reg_write(port_reg(p, OFS_RETRY), 32'h0040_0001);
      partner[p].ack_timeout = 48;
    end
    enable_ports(4'hF);
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 2, 3, 3});
    clocks(200);
    for (int episode = 0; episode < 28; episode++) begin
      port = episode % 4;
      kind = (episode / 4) % 7;
      case (kind)
        0: partner[port].corrupt_to_switch = 1;
        1: partner[port].corrupt_to_switch = 4;
        2: begin
          partner[port].corrupt_to_switch = 1;
          partner[port].lose_nak = 1;
        end
        3: partner[port].lose_any = 1;
        4: partner[port].lose_burst = 4;
        5: begin
          partner[port].lose_ack = 1;
          partner[port].corrupt_control = 1;
        end
        default: begin
          for (int i = 0; i < 3; i++)
            partner[port].forced_queue.push_back(
                make_body(KIND_CONTROL, 0, 0, ACK_ACK, partner[port].expected - 1, 0));
        end
      endcase
      clocks(110);
    end

    // a lost ack and a corrupted control flit on a quiet link
    drain(3000);
    for (int p = 0; p < 4; p++) begin
      void'(make_packet(p, p ^ 1, 0, 0));
      partner[p].lose_ack = 1;
      partner[p].corrupt_control = 1;
    end
    clocks(400);
    drain(3000);
    final_checks(4'hF);
    for (int p = 0; p < 4; p++)
      $display("port %0d: %0d CRC errors, %0d naks, %0d replays", p, partner[p].sw_crc_errors,
               partner[p].pin_naks, partner[p].pin_replays);

    // On an idle link the first flit of a line is corrupted. The switch naks once and
    // owes nothing for the out-of-sequence flits behind it, so it sends one control flit
    // until the replay arrives.
    for (int p = 0; p < 4; p++) begin
      partner[p].count_from_here();
      partner[p].corrupt_to_switch = 1;
      packet = make_packet(p, p < 2 ? 6 : 0, 3, 0);
      while (!packet.done)
        clocks(1);
      drain(1000);
    end

    // The start with SEEN = 1 of the end that answers is corrupted, from the partner on
    // port 0 and from the switch on port 3 (every one it sends). Each end must come up on
    // the other's next flit.
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 0, 1, 2});
    clocks(100);
    restart_link(0, 1);
    restart_link(3, 0);
    if (partner[0].seen_starts_corrupted != 1 || partner[3].seen_starts_lost == 0)
      fail("a start with SEEN set was not corrupted");
    clocks(300);
    drain(3000);

    // The same on port 1 with nothing routed to it: the switch has no flit of its own,
    // so the partner comes up on the ack that answers its next SEEN start.
    restart_link(1, 0);
    if (partner[1].seen_starts_lost == 0)
      fail("the starts with SEEN set of port 1 were not corrupted");
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 0, 1, 2});
    clocks(300);
    drain(3000);
    for (int p = 0; p < 4; p += 3)
      clear_counters(p);
    final_checks(4'hF);
    pass();
  endtask

  // Waits until the partner of a port has seen the given count of replays since its
  // counters were cleared, while STATUS keeps the port UP.
  task automatic wait_replays(int port, int count, int limit, string when);
    bit [31:0] value;
    longint start;
    start = cycle;
    while (partner[port].pin_replays < count) begin
      reg_read(port_reg(port, OFS_STATUS), value);
      if (int'(value[2:0]) != LINK_UP)
        fail($sformatf("port %0d failed at its %s replay %s, which retry limit %0d allows (STATUS %h)",
                       port, partner[port].pin_replays == 0 ? string'("first") : string'("second"),
                       when, model.retry[port][7:0], value));
      if (cycle - start > limit)
        fail($sformatf("port %0d made %0d of %0d replays %s", port, partner[port].pin_replays,
                       count, when));
      clocks(4);
    end
  endtask

  // Acks withheld until the retry buffer is full, then the retry limit.
  task automatic run_retry_limit();
    longint start;
    longint progress;
    longint first_replay;
    ref_packet packet;
    start_bench(3);
    check_reset_values();
    reg_write(port_reg(1, OFS_RETRY), 32'h012C_0001);
    enable_ports(4'hF);
    traffic_dest[0] = '{1};
    traffic_dest[1] = '{0, 2, 6};
    traffic_dest[2] = '{0, 3, 7};
    traffic_dest[3] = '{0, 2, 7};
    for (int p = 0; p < 4; p++) begin
      traffic_class[p] = '{3, 3, 0, 2};
      traffic_on[p] = 1;
    end
    clocks(300);

    // acks held back at port 1
    expect_failure(1);
    partner[1].hold_acks = 1;
    start = cycle;
    while (partner[1].pin_unacked_peak < 240) begin
      if (cycle - start > 2000)
        fail($sformatf("port 1 stopped at %0d unacknowledged flits", partner[1].pin_unacked_peak));
      clocks(1);
    end
    progress = partner[1].last_ack_progress_cycle;
    while (partner[1].pin_replays == 0) begin
      if (cycle - start > 3000)
        fail("port 1 never replayed on its ack timeout");
      clocks(1);
    end
    first_replay = partner[1].last_replay_pin_cycle;
    $display("port 1: %0d unacknowledged at most, replay %0d cycles after the last ack",
             partner[1].pin_unacked_peak, first_replay - progress);
    if (first_replay - progress < 300 - 8 || first_replay - progress > 300 + 16)
      fail($sformatf("timeout replay %0d cycles after the last ack, TIMEOUT 300",
                     first_replay - progress));

    // the second replay in a row fails the port
    wait_state(1, LINK_FAILED, 1200);
    expect_status(1, status_value(LINK_FAILED, 0, 1 << CAUSE_RETRY_LIMIT), 32'hFFFF_FFF7);
    quiet_from[1] = cycle;
    expect_counter(1, OFS_REPLAYS, 1, "REPLAYS");
    if (partner[1].pin_replays != 1)
      fail($sformatf("port 1 showed %0d replays before failing", partner[1].pin_replays));

    // the failed output drains the input that feeds it
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    clocks(200);
    wait_rx_empty(0, 600);
    partner[1].restart(0);
    clocks(30);
    wait_rx_empty(1, 2000);
    quiet_from[1] = -1;
    new_session(1);
    reg_write(port_reg(1, OFS_CTRL), ctrl_value(1, 1, 1));
    partner[1].enable();
    wait_state(1, LINK_UP, 400);
    while (partner[1].state != LINK_UP)
      clocks(1);
    expect_status(1, status_value(LINK_UP, 1, 0), 32'hFFFF_FFF7);
    model.port_clean(1);
    clear_counters(1);

    // The partner still holds its acks, so the first line to socket 1 after the restart
    // is replayed on the ack timeout. The replay counter starts from 0 again on entering
    // UP, so limit 1 allows this replay.
    start = cycle;
    while (!partner[1].idle()) begin
      if (cycle - start > 400)
        fail("the partner of port 1 did not finish its own traffic");
      clocks(1);
    end
    packet = make_packet(0, 1, 3, 0);
    wait_replays(1, 1, 600, "after restart");
    first_replay = partner[1].last_replay_pin_cycle - packet.pin_out_cycle;
    if (first_replay < 300 - 8 || first_replay > 300 + 16)
      fail($sformatf("timeout replay %0d cycles after the first send, TIMEOUT 300", first_replay));
    start = cycle;
    while (partner[1].pin_last_seq != mod256(partner[1].pin_new_total - 1)) begin
      if (cycle - start > 100)
        fail("the replay of port 1 did not finish");
      clocks(1);
    end

    // acks again, and the port stays up
    partner[1].hold_acks = 0;
    start = cycle;
    while (partner[1].acked_at_pin != partner[1].pin_new_total) begin
      if (cycle - start > 100)
        fail("port 1 was not acked after its replay");
      clocks(1);
    end
    if (partner[1].pin_replays != 1)
      fail($sformatf("port 1 made %0d replays after restart, expected 1", partner[1].pin_replays));
    expect_status(1, status_value(LINK_UP, 1, 0), 32'hFFFF_FFF7);
    expect_counter(1, OFS_REPLAYS, 1, "REPLAYS");

    // traffic resumes through port 1 in both directions
    traffic_dest[0] = '{1, 2};
    traffic_dest[1] = '{0, 6};
    for (int p = 0; p < 4; p++)
      traffic_on[p] = 1;
    clocks(600);
    drain(3000);

    // Port 2 at retry limit 2 is disabled after two replays without progress. Once it is
    // UP again, two more are allowed and the third fails it.
    reg_write(port_reg(2, OFS_RETRY), 32'h0096_0002);
    clear_counters(2);
    partner[2].hold_acks = 1;
    void'(make_packet(0, 2, 3, 0));
    wait_replays(2, 2, 500, "before it is disabled");
    expect_status(2, status_value(LINK_UP, 1, 0), 32'hFFFF_FFF7);
    expect_counter(2, OFS_REPLAYS, 2, "REPLAYS");
    expect_failure(2);
    reg_write(port_reg(2, OFS_CTRL), ctrl_value(2, 0, 0));
    expect_status(2, status_value(LINK_FAILED, 0, 1 << CAUSE_DISABLED), 32'hFFFF_FFF7);
    recover_port(2, CAUSE_DISABLED);
    clear_counters(2);
    void'(make_packet(0, 2, 3, 0));
    wait_replays(2, 2, 500, "after restart");
    expect_status(2, status_value(LINK_UP, 1, 0), 32'hFFFF_FFF7);
    expect_counter(2, OFS_REPLAYS, 2, "REPLAYS");
    expect_failure(2);
    wait_state(2, LINK_FAILED, 400);
    expect_status(2, status_value(LINK_FAILED, 0, 1 << CAUSE_RETRY_LIMIT), 32'hFFFF_FFF7);
    expect_counter(2, OFS_REPLAYS, 2, "REPLAYS");
    if (partner[2].pin_replays != 2)
      fail($sformatf("port 2 made %0d replays before failing at retry limit 2",
                     partner[2].pin_replays));
    partner[2].hold_acks = 0;
    recover_port(2, CAUSE_RETRY_LIMIT);
    clear_counters(2);

    // one more line through port 2 after the failure
    void'(make_packet(0, 2, 3, 0));
    drain(3000);
    final_checks(4'hF);
    pass();
  endtask

  // Packets of the flits that one output sends for the first time, in order
  int watch_port = -1;
  ref_packet served[$];

  always @(posedge clk)
    if (watch_port >= 0 && tx_valid[watch_port] === 1'b1 && crc_good(tx_flit[watch_port]) &&
        flit_kind(tx_flit[watch_port]) != KIND_CONTROL &&
        model.packets.exists(payload_packet(tx_flit[watch_port])) &&
        flit_seq(tx_flit[watch_port]) == mod256(partner[watch_port].pin_new_total))
      served.push_back(model.packets[payload_packet(tx_flit[watch_port])]);

  // Repeats of one input, or of one VC of an input, in a stretch where every list holds
  // flits. Round robin repeats only when the others have no credit for the moment.
  task automatic check_round_robin(int out, ref_packet flits[$], bit several);
    int input_repeats;
    int vc_repeats;
    int last_vc[4];
    int last_input[4];
    int last_of_vc[4][8];
    int input_dry;
    int vc_dry[4];

    // The stretch of an input ends where the first of its VCs is served for the last
    // time, and the stretch of all inputs where the first input is.
    last_input = '{-1, -1, -1, -1};
    for (int p = 0; p < 4; p++)
      for (int v = 0; v < 8; v++)
        last_of_vc[p][v] = -1;
    foreach (flits[i]) begin
      last_input[flits[i].in_port] = i;
      last_of_vc[flits[i].in_port][flits[i].in_vc] = i;
    end
    input_dry = flits.size();
    for (int p = 0; p < 4; p++) begin
      if (last_input[p] >= 0 && last_input[p] < input_dry)
        input_dry = last_input[p];
      vc_dry[p] = flits.size();
      for (int v = 0; v < 8; v++)
        if (last_of_vc[p][v] >= 0 && last_of_vc[p][v] < vc_dry[p])
          vc_dry[p] = last_of_vc[p][v];
    end

    last_vc = '{-1, -1, -1, -1};
    input_repeats = 0;
    vc_repeats = 0;
    for (int i = 0; i < flits.size(); i++) begin
      if (several && i > 0 && i < input_dry && flits[i].in_port == flits[i - 1].in_port)
        input_repeats++;
      if (i < vc_dry[flits[i].in_port] && flits[i].in_vc == last_vc[flits[i].in_port])
        vc_repeats++;
      last_vc[flits[i].in_port] = flits[i].in_vc;
    end
    if (trace != 0)
      foreach (flits[i])
        $display("served %0d: input %0d VC %0d packet %0d", i, flits[i].in_port, flits[i].in_vc, flits[i].id);
    $display("port %0d after release: %0d input repeats and %0d VC repeats in %0d flits", out,
             input_repeats, vc_repeats, flits.size());
    if (input_repeats > 2 || vc_repeats > 2)
      fail($sformatf("port %0d did not serve its inputs and their VCs by round robin", out));
  endtask

  // Partners that hold credits back, and small credit settings.
  task automatic run_backpressure();
    ref_packet urgent[2];
    ref_packet line;
    longint start;
    int used;
    int shared_use;
    int reserved;
    int shared;
    bit [3:0] rounds[$];
    start_bench(3);
    check_reset_values();
    reg_write(port_reg(3, OFS_CREDIT), 32'h0000_0601);
    enable_ports(4'hF);

    // port 2 gives no credit back, so everything for it piles up in the inputs
    partner[2].hold_all = 1;
    traffic_dest[0] = '{2};
    traffic_dest[1] = '{3};
    traffic_dest[3] = '{4};
    traffic_source[3] = 0;
    for (int p = 0; p < 4; p++) begin
      traffic_class[p] = '{3};
      traffic_dclass[p] = 0;
      traffic_backlog[p] = 12;
      traffic_on[p] = p != 2;
    end
    clocks(600);
    traffic_source[3] = -1;
    for (int p = 0; p < 4; p++)
      if (p != 2 && partner[p].outstanding[p < 2 ? 3 : 4] != 64 - 2 * num_vc + 2)
        fail($sformatf("input %0d holds %0d flits of one VC, expected the reserved and shared %0d",
                       p, partner[p].outstanding[p < 2 ? 3 : 4], 64 - 2 * num_vc + 2));

    // VN2 class 0 spreads over VCs 4 and 6 by source socket where VC 6 exists
    used = 0;
    for (int v = 0; v < 8; v++)
      if (partner[2].held[v].size() != 0)
        used++;
    if (partner[2].held_total != 64 - 2 * num_vc + 2 * used)
      fail($sformatf("port 2 sent %0d flits on %0d VCs without credit back, expected %0d",
                     partner[2].held_total, used, 64 - 2 * num_vc + 2 * used));

    // the reserved entries of another VC still take a flit
    urgent[0] = make_packet(0, 1, 0, 0);
    urgent[1] = make_packet(3, 0, 1, 0);
    start = cycle;
    while (!urgent[0].done || !urgent[1].done) begin
      if (cycle - start > 200)
        fail("a flit on a reserved VC was held behind a full shared pool");
      clocks(1);
    end
    partner[2].hold_all = 0;
    drain(3000);

    // Every VC of an output competes for the last shared entries, so grants on different
    // VCs meet the shared-room flag in consecutive cycles. The pool fills exactly, and
    // never further, at each output in turn.
    for (int out = 0; out < 4; out++) begin
      partner[out].hold_all = 1;
      for (int p = 0; p < 4; p++) begin
        traffic_dest[p] = out < 2 ? '{out} : (out == 2 ? '{2, 3, 4, 5} : '{6, 7});
        traffic_class[p] = '{0, 1, 2, 3};
        traffic_dclass[p] = -1;
        traffic_backlog[p] = 16;
        traffic_on[p] = p != out;
      end
      clocks(600);
      used = 0;
      shared_use = 0;
      reserved = int'(model.credit[out][3:0]);
      shared = int'(model.credit[out][14:8]);
      for (int v = 0; v < 8; v++) begin
        if (partner[out].held[v].size() != 0)
          used++;
        if (partner[out].held[v].size() > reserved)
          shared_use += partner[out].held[v].size() - reserved;
      end
      $display("port %0d filled %0d entries of its partner on %0d VCs, %0d of %0d shared", out,
               partner[out].held_total, used, shared_use, shared);
      if (shared_use != shared || used < (out < 2 ? 3 : 6))
        fail($sformatf("port %0d used %0d shared entries on %0d VCs, expected all %0d", out,
                       shared_use, used, shared));

      partner[out].hold_all = 0;
      drain(3000);

      // port 3 runs on a pool too small for its credit loop here
      if (out == 3)
        continue;

      // With acks held the output stops at a full retry window while its inputs fill.
      // Released, it takes its inputs and their VCs by round robin, so while every list
      // holds flits no input and no VC of an input is served twice running. Single flits
      // keep every output VC free. A lone input is granted in every cycle, which shows its
      // own round robin over VCs.
      rounds = out == 0 ? '{4'b1110, 4'b0010, 4'b0100} : (out == 1 ? '{4'b1101, 4'b0001} :
                                                           '{4'b1011, 4'b1000});
      foreach (rounds[r]) begin
        partner[out].hold_acks = 1;
        for (int p = 0; p < 4; p++) begin
          traffic_class[p] = '{0, 1, 2};
          traffic_on[p] = rounds[r][p];
        end
        clocks(400);
        for (int p = 0; p < 4; p++)
          traffic_on[p] = 0;
        partner[out].hold_acks = 0;
        watch_port = out;
        served.delete();
        while (served.size() < 60)
          clocks(1);
        watch_port = -1;
        check_round_robin(out, served, $countones(rounds[r]) > 1);
        drain(3000);
      end
    end

    // A head on a free VC that is already past its reserved entries waits while the
    // shared pool is full: one line on VC 3 of port 0, then singles on VCs 0 to 2 until
    // the pool stops filling, then another line.
    partner[0].hold_all = 1;
    line = make_packet(1, 0, 3, 0);
    start = cycle;
    while (line.delivered < line.length) begin
      if (cycle - start > 300)
        fail("a line to port 0 did not arrive");
      clocks(1);
    end
    for (int i = 0; i < 64; i++)
      void'(make_packet(i % 2 == 0 ? 1 : 3, 0, i % 3, 0));
    used = -1;
    while (used != partner[0].held_total) begin
      used = partner[0].held_total;
      clocks(40);
    end
    shared_use = 0;
    for (int v = 0; v < 8; v++)
      if (partner[0].held[v].size() > int'(model.credit[0][3:0]))
        shared_use += partner[0].held[v].size() - int'(model.credit[0][3:0]);
    if (shared_use != int'(model.credit[0][14:8]))
      fail($sformatf("port 0 used %0d shared entries, expected %0d", shared_use,
                     model.credit[0][14:8]));
    line = make_packet(1, 0, 3, 0);
    clocks(100);
    if (line.delivered != 0)
      fail("a head went out on VC 3 of port 0 with the shared pool full");
    partner[0].hold_all = 0;
    drain(3000);

    // port 3 at one reserved entry and six shared, with one VC held back
    partner[3].hold_vc[4] = 1;
    traffic_dest[0] = '{6, 7};
    traffic_dest[1] = '{6, 7};
    traffic_dest[2] = '{6, 7};
    for (int p = 0; p < 3; p++) begin
      traffic_class[p] = '{0, 1, 2, 3};
      traffic_dclass[p] = -1;
      traffic_backlog[p] = 6;
      traffic_on[p] = 1;
    end
    clocks(400);
    partner[3].hold_vc[4] = 0;
    partner[1].grant_delay = 20;
    clocks(400);
    drain(4000);
    if (partner[3].held_peak > num_vc + 6)
      fail($sformatf("port 3 had %0d flits at its partner with 1 reserved and 6 shared",
                     partner[3].held_peak));
    final_checks(4'hF);
    pass();
  endtask

  // A partner restarts alone in the middle of packets.
  task automatic run_partner_restart();
    bit [31:0] value;
    ref_packet cut;
    ref_packet cuts[2];
    longint start;
    longint sends[4];
    start_bench(3);
    check_reset_values();
    enable_ports(4'hF);

    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 3, 3, 0, 1, 2});
    traffic_dest[2] = '{0, 1, 6, 7};
    clocks(400);

    // VN2 of port 2 and VC 3 of socket 1 are kept for a packet that stops halfway, and
    // only port 2 sends to port 0
    traffic_dest[0] = '{1, 2, 3, 6, 7};
    traffic_dest[1] = '{1, 2, 3, 6, 7};
    traffic_dest[3] = '{1, 4, 5, 6, 7};
    traffic_class[0] = '{0, 1};
    traffic_class[1] = '{0, 1};
    traffic_class[3] = '{0, 1};
    clocks(200);

    // three flits of a line from socket 1 reach port 2, the rest follows after the restart
    cut = model.new_packet(1, 3, 2, 3, 0, 7, random);
    for (int i = 0; i < 3; i++)
      partner[1].raw_queue.push_back(cut.flits[i]);
    start = cycle;
    while (cut.delivered < 3) begin
      if (cycle - start > 600)
        fail("the first flits of the cut packet never reached port 2");
      clocks(1);
    end

    // port 0 stops taking flits, and port 2 sends it whole lines
    partner[0].hold_all = 1;
    traffic_dest[2] = '{0};
    traffic_class[2] = '{3};
    clocks(200);
    expect_failure(2);
    partner[2].restart(1);
    wait_state(2, LINK_FAILED, 200);
    expect_status(2, status_value(LINK_FAILED, 0, 1 << CAUSE_START));
    quiet_from[2] = cycle;

    // the other ports keep running, and traffic for port 2 is dropped
    sends[1] = partner[1].pin_first_sends;
    sends[3] = partner[3].pin_first_sends;
    clocks(300);
    $display("while port 2 was failed, port 1 sent %0d flits and port 3 %0d",
             partner[1].pin_first_sends - sends[1], partner[3].pin_first_sends - sends[3]);
    if (partner[1].pin_first_sends - sends[1] < 20 || partner[3].pin_first_sends - sends[3] < 20)
      fail("ports 1 and 3 stalled while port 2 was failed");

    // restart with old flits in the buffer: the port waits and returns no credit
    quiet_from[2] = -1;
    credit_quiet[2] = 1;
    new_session(2);
    reg_write(port_reg(2, OFS_CTRL), ctrl_value(2, 1, 1));
    clocks(100);
    expect_status(2, status_value(LINK_WAIT, 0, 0));
    partner[0].hold_all = 0;
    wait_state(2, LINK_UP, 2000);
    while (partner[2].state != LINK_UP)
      clocks(1);
    expect_status(2, status_value(LINK_UP, 1, 0), 32'hFFFF_FFF7);
    model.port_clean(2);
    if (model.aborts_seen == 0)
      fail("no abort tail closed the packets that port 2 left open");
    $display("%0d packets closed by abort tails", model.aborts_seen);

    // The rest of the cut packet finds its output VC marked DISCARD and must not appear
    // on port 2 without its head.
    for (int i = 3; i < 7; i++)
      partner[1].raw_queue.push_back(cut.flits[i]);
    clocks(100);
    if (cut.delivered != 3)
      fail($sformatf("%0d flits of the cut packet left port 2 after its restart", cut.delivered));
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 0, 1, 2});
    clocks(400);
    drain(3000);

    // two packets from socket 0 stop halfway on VCs 4 and 6 of port 3
    cuts[0] = model.new_packet(0, 3, 6, 3, 0, 7, random);
    cuts[1] = model.new_packet(0, 2, 7, 2, 1, 7, random);
    for (int i = 0; i < 3; i++) begin
      partner[0].raw_queue.push_back(cuts[0].flits[i]);
      partner[0].raw_queue.push_back(cuts[1].flits[i]);
    end
    start = cycle;
    while (cuts[0].delivered < 3 || cuts[1].delivered < 3) begin
      if (cycle - start > 200)
        fail("the first flits of the cut packets never reached port 3");
      clocks(1);
    end

    // Both ring partners restart together while the ring inputs hold flits for each
    // other. Restarted before they drain, both ports wait until one is disabled.
    traffic_dest[2] = '{6, 7};
    traffic_dest[3] = '{2, 3, 4, 5};
    for (int p = 2; p < 4; p++) begin
      partner[p].hold_all = 1;
      traffic_class[p] = '{0, 1};
      traffic_backlog[p] = 12;
      traffic_on[p] = 1;
    end
    clocks(400);
    traffic_on[2] = 0;
    traffic_on[3] = 0;
    expect_failure(2);
    expect_failure(3);
    partner[2].restart(1);
    partner[3].restart(1);
    clocks(2 * partner[2].delay + 16);
    new_session(2);
    new_session(3);
    reg_write(port_reg(2, OFS_CTRL), ctrl_value(2, 1, 1));
    reg_write(port_reg(3, OFS_CTRL), ctrl_value(3, 1, 1));
    clocks(300);
    expect_status(2, status_value(LINK_WAIT, 0, 0));
    expect_status(3, status_value(LINK_WAIT, 0, 0));
    reg_write(port_reg(3, OFS_CTRL), ctrl_value(3, 0, 0));
    expect_status(3, status_value(LINK_FAILED, 0, 1 << CAUSE_DISABLED), 32'hFFFF_FFF7);
    wait_state(2, LINK_UP, 1000);
    while (partner[2].state != LINK_UP)
      clocks(1);
    recover_port(3, CAUSE_DISABLED, 0);
    model.port_clean(2);
    for (int i = 3; i < 7; i++) begin
      partner[0].raw_queue.push_back(cuts[0].flits[i]);
      partner[0].raw_queue.push_back(cuts[1].flits[i]);
    end
    clocks(100);
    if (cuts[0].delivered != 3 || cuts[1].delivered != 3)
      fail("the cut packets went on through port 3 after its restart");
    for (int p = 2; p < 4; p++) begin
      partner[p].hold_all = 0;
      traffic_backlog[p] = 4;
    end
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 0, 1, 2});
    clocks(400);

    // A port disabled alone while its partner stays up and streaming fails with NOT_UP
    // when restarted, and comes up once the partner has been restarted too.
    // The partner is given flits that will never be acknowledged and replays them back to
    // back, so its data is always on the link.
    expect_failure(1);
    reg_write(port_reg(1, OFS_CTRL), ctrl_value(1, 0, 0));
    expect_status(1, status_value(LINK_FAILED, 0, 1 << CAUSE_DISABLED), 32'hFFFF_FFF7);
    for (int i = 0; i < 4; i++)
      void'(make_packet(1, 0, i % 3, 0));
    partner[1].ack_timeout = 2;
    quiet_from[1] = cycle;
    wait_rx_empty(1, 2000);
    quiet_from[1] = -1;
    new_session(1);
    reg_write(port_reg(1, OFS_CTRL), ctrl_value(1, 1, 1));
    wait_state(1, LINK_FAILED, 400);
    partner[1].ack_timeout = 200;
    recover_port(1, CAUSE_NOT_UP);

    // traffic resumes
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 0, 1, 2});
    clocks(600);
    drain(3000);
    for (int p = 0; p < 4; p++)
      clear_counters(p);
    final_checks(4'hF);
    pass();
  endtask

  // AXI accesses against traffic and against each other.
  task automatic run_axi();
    axi_access write;
    axi_access read;
    bit [31:0] value;
    bit [31:0] data;
    longint low;
    longint high;
    longint aw_cycle;
    longint b_cycle;
    bit [11:0] holes[] = '{12'h008, 12'h018, 12'h01C, 12'h080, 12'h120, 12'h13C, 12'h300,
                           12'hA00};
    bit [3:0] strobes[] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h7, 4'hE, 4'hB};
    int port;
    start_bench(3);
    check_reset_values();
    sweep_port_registers();
    enable_ports(4'hF);
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 2, 3});
    for (int p = 0; p < 4; p++)
      traffic_backlog[p] = 3;
    clocks(200);

    // tables rewritten under traffic, heads in flight may take either value
    for (int i = 0; i < 12; i++) begin
      data = 0;
      for (int c = 0; c < 4; c++)
        data[2 * c +: 2] = 2'(random.below(3));
      reg_write(REG_REMAP, data);
      reg_write(REG_ROUTE + 12'(4 * random.below(8)), random.next());
      port = 2 + random.below(2);
      reg_write(port_reg(port, OFS_CTRL), (ctrl_value(port, 1, 0) & ~32'h4) |
                                          32'(random.below(2) << 2));
      clocks(random.below(40));
    end
    for (int d = 0; d < 8; d++)
      reg_read(REG_ROUTE + 12'(4 * d), value);

    // unaligned, unlisted, read-only and bad strobes
    reg_write(REG_REMAP + 12'h003, 32'h0000_0024);
    reg_read(REG_REMAP + 12'h001, value);
    foreach (holes[i]) begin
      reg_write(holes[i], random.next());
      reg_read(holes[i], value);
    end
    foreach (strobes[i]) begin
      reg_write(REG_REMAP, random.next(), strobes[i]);
      reg_write(port_reg(i % 4, OFS_RETRY), random.next(), strobes[i]);
      reg_write(port_reg(i % 4, OFS_CRC_ERRORS), random.next(), strobes[i]);
    end
    reg_read(REG_REMAP, value);
    reg_write(REG_ID, random.next());
    reg_read(REG_ID, value);
    for (int p = 0; p < 4; p++) begin
      reg_write(port_reg(p, OFS_STATUS), random.next());
      expect_status(p, status_value(LINK_UP, 0, 0), 32'hFFFF_FFF7);
      reg_read(port_reg(p, OFS_RETRY), value);
      reg_read(port_reg(p, OFS_CREDIT), value);
    end

    // RESTART of a port that is up does nothing
    reg_write(port_reg(3, OFS_CTRL), ctrl_value(3, 1, 1));
    expect_status(3, status_value(LINK_UP, 0, 0), 32'hFFFF_FFF7);

    // read and write of one register offered in the same cycle, both ways round
    for (int i = 0; i < 4; i++) begin
      write = new(1, REG_REMAP, {24'd0, 8'(i % 2 == 0 ? 8'h94 : 8'hA4)}, 4'hF);
      read = new(0, REG_REMAP, 0, 0);
      write_queue.push_back(write);
      read_queue.push_back(read);
      while (!write.done || !read.done)
        @(posedge axi_clk);
      reg_read(REG_ROUTE, value);
    end

    // a write address waiting for its data does not hold up a read
    write = new(1, REG_ROUTE + 12'h008, 32'h3, 4'hF);
    write.data_delay = 12;
    write.response_delay = 3;
    read = new(0, REG_ROUTE + 12'h008, 0, 0);
    read.address_delay = 2;
    read.response_delay = 2;
    write_queue.push_back(write);
    read_queue.push_back(read);
    while (!read.done)
      @(posedge axi_clk);
    if (write.done)
      fail("a read waited for a write whose data was late");
    while (!write.done)
      @(posedge axi_clk);
    write = new(1, REG_ROUTE + 12'h008, 32'h2, 4'hF);
    write.address_delay = 5;
    axi_do(write);

    // counter clear against a stream of CRC errors
    clocks(100);
    partner[0].crc_error_rate = 250;
    partner[0].error_pin_cycles.delete();
    clocks(150);
    reg_write(port_reg(0, OFS_CRC_ERRORS), 0);
    aw_cycle = aw_edge;
    b_cycle = b_edge;
    clocks(150);
    partner[0].crc_error_rate = 0;
    clocks(50);
    reg_read(port_reg(0, OFS_CRC_ERRORS), value);
    low = 0;
    high = 0;
    foreach (partner[0].error_pin_cycles[i]) begin
      if (partner[0].error_pin_cycles[i] > b_cycle)
        low++;
      if (partner[0].error_pin_cycles[i] >= aw_cycle - 5)
        high++;
    end
    $display("CRC_ERRORS after a clear under errors: %0d, bounds %0d to %0d", value, low, high);
    if (value < low || value > high)
      fail($sformatf("CRC_ERRORS reads %0d after a clear, expected %0d to %0d", value, low, high));

    drain(3000);
    for (int p = 0; p < 4; p++)
      clear_counters(p);
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 2, 3});
    clocks(300);
    drain(3000);
    final_checks(4'hF);
    pass();
  endtask

  // Core reset: everything is lost, the tables return to their defaults and
  // every port stays off until software enables it. rst_n falls after edge f,
  // so the flits on the pins in cycle f are still valid and are let land
  // before the partners and the model start afresh.
  task automatic core_reset(int length, int inject_port = -1, axi_access first_access = null,
                            bit with_axi_reset = 0, axi_access mid_access = null,
                            real fall_phase = -1.0);
    ref_packet packet;
    if (fall_phase > 0) begin
      @(posedge clk);
      #(fall_phase * period_ns);
      rst_n_early = 1;
      rst_n_next = 0;
      @(posedge clk);
      @(negedge clk);
      rst_n_early = 0;
    end else begin
      @(negedge clk);
      rst_n_next = 0;
      if (with_axi_reset)
        axi_reset_left = length / 2;
      @(negedge clk);
    end
    @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      partner[p].switch_reset();
      partner[p].strict = 0;
      partner[p].expect_restart = 1;
      quiet_from[p] = cycle;
    end
    clocks(partner[0].delay + 1);
    @(negedge clk);
    model.core_reset();
    model.forbid_all();
    dateline_wanted = '{0, 0, 0, 0};
    traffic_forbidden = 1;

    // an access offered during the reset waits for its end
    if (mid_access != null) begin
      if (mid_access.write)
        write_queue.push_back(mid_access);
      else
        read_queue.push_back(mid_access);
    end
    clocks(length - partner[0].delay - 3);

    // a flit and an access in the first cycle after the reset
    @(negedge clk);
    if (first_access != null) begin
      if (first_access.write)
        write_queue.push_back(first_access);
      else
        read_queue.push_back(first_access);
    end
    if (inject_port >= 0) begin
      packet = model.new_packet(inject_port, 0, 1, 0, 0, 1, random);
      packet.forbidden = 1;
      model.make_lossy(packet, 1);
      partner[inject_port].inject_body = packet.flits[0];
      partner[inject_port].inject_pending = 1;
    end
    rst_n_next = 1;
    @(posedge clk);
  endtask

  task automatic program_and_enable(bit other_tables);
    if (other_tables) begin
      reg_write(REG_REMAP, 32'h0000_0098);
      for (int d = 0; d < 8; d++)
        reg_write(REG_ROUTE + 12'(4 * d), 32'((d + 1) % 4));
      dateline_wanted[3] = 1;
    end
    for (int p = 0; p < 4; p++) begin
      partner[p].purge();
      partner[p].restart(1);
      partner[p].clear_counters();
    end
    traffic_forbidden = 0;
    clocks(2 * partner[0].delay + 8);
    enable_ports(4'hF);
  endtask

  task automatic run_reset_core();
    bit [11:0] address;
    axi_access access;
    axi_access first;
    axi_access middle;
    int offsets[$];
    real phase;
    ref_packet packet;
    int length;
    start_bench(3);
    check_reset_values();
    enable_ports(4'hF);
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 3, 0, 1, 2});
    clocks(300);

    // mid-traffic at the minimum length, with a flit in the first cycle after it
    core_reset(8, 1);
    check_reset_values();
    clocks(200);
    program_and_enable(1);
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 0, 1, 2});
    clocks(300);

    // from random points of traffic and register accesses, at random lengths
    for (int i = 0; i < 3; i++) begin
      clocks(random.below(200));
      access = new(1, REG_ROUTE + 12'(4 * random.below(8)), random.next(), 4'hF);
      write_queue.push_back(access);
      clocks(random.below(6));
      length = 8 + random.below(6);
      if (i == 1) begin
        phase = real'(1 + random.below(19)) / 20.0;
        $display("core reset asserted %.2f of a clk cycle after an edge", phase);
        core_reset(length, -1, null, 0, null, phase);
      end else begin
        core_reset(length);
      end
      while (!access.done)
        @(posedge axi_clk);
      check_reset_values();
      program_and_enable(i % 2 == 1);
      traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 0, 1, 2});
      clocks(200);
    end

    // in each clk cycle of a register write and of a read
    drain(3000);
    for (int k = 0; k < 20; k++) begin
      address = k % 2 == 0 ? REG_REMAP : port_reg(k % 4, OFS_RETRY);
      access = new(k < 10, address, random.next(), 4'hF);
      @(posedge axi_clk);
      @(negedge clk);
      if (access.write)
        write_queue.push_back(access);
      else
        read_queue.push_back(access);
      @(posedge axi_clk);
      clocks(k % 10);

      // with an access in the first axi_clk cycle after the reset, and one offered
      // during it
      first = new(0, REG_REMAP, 0, 0);
      middle = new(1, REG_ROUTE + 12'(4 * (k % 8)), k, 4'hF);
      core_reset(8, -1, first, 0, k % 2 == 0 ? middle : null);
      while (!access.done || !first.done || (k % 2 == 0 && !middle.done))
        @(posedge axi_clk);
      if (first.dropped || first.resp != RESP_OKAY)
        fail("the first access after a core reset did not complete");
      if (k % 2 == 0 && (middle.dropped || middle.resp != RESP_OKAY))
        fail("an access offered during a core reset did not complete after it");
      if (access.handshake_time >= 0)
        offsets.push_back(int'((last_s_time - access.handshake_time) / (2.0 * period_ns)));
    end
    $display("edge S minus the handshake of the access in flight, in axi_clk cycles: %p", offsets);
    $display("handshakes at edge S %0d, responses before S %0d, cut to SLVERR %0d", s_handshakes,
             s_before_response, s_after_response);
    if (s_handshakes == 0 || s_before_response == 0 || s_after_response == 0)
      fail("the core resets missed a handshake at edge S or a response on either side of it");
    check_reset_values();
    program_and_enable(0);
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 0, 1, 2});
    clocks(300);
    drain(3000);
    final_checks(4'hF);
    pass();
  endtask

  // AXI reset alone never touches traffic or registers.
  task automatic axi_reset(int length);
    @(negedge clk);
    axi_reset_left = length;
    @(posedge axi_clk);
    while (axi_reset_left > 0 || axi_in_reset)
      @(posedge axi_clk);
  endtask

  task automatic run_reset_axi();
    bit [11:0] address;
    axi_access access;
    bit [31:0] value;
    start_bench(3);
    check_reset_values();
    enable_ports(4'hF);
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 3, 0, 1, 2});
    clocks(200);

    // mid-traffic with nothing in progress
    axi_reset(4);
    reg_read(REG_REMAP, value);

    // in each axi_clk cycle of a write and of a read, traffic still running
    for (int k = 0; k < 16; k++) begin
      address = port_reg(k % 4, OFS_RETRY);
      access = new(k < 8, address, 32'h0100_0008 + (random.next() & 32'h00FF_0000), 4'hF);
      access.response_delay = k % 3;
      if (access.write)
        write_queue.push_back(access);
      else
        read_queue.push_back(access);
      repeat (k % 8)
        @(posedge axi_clk);
      @(negedge clk);
      axi_reset_left = 4;

      // an access in the first cycle after the reset, queued while it lasts
      @(posedge axi_clk);
      access = new(0, address, 0, 0);
      read_queue.push_back(access);
      while (!access.done)
        @(posedge axi_clk);
      if (access.dropped)
        fail("the first access after an AXI reset was dropped");
    end
    $display("%0d handshakes met the first edge of an AXI reset and were dropped",
             dropped_handshakes);
    if (dropped_handshakes == 0)
      fail("no handshake met the first edge of an AXI reset");
    for (int p = 0; p < 4; p++)
      expect_status(p, status_value(LINK_UP, 0, 0), 32'hFFFF_FFF7);
    drain(3000);
    final_checks(4'hF);

    // both resets together at their minimum lengths
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 3, 0, 1, 2});
    clocks(150);
    access = new(1, REG_REMAP, 32'h0000_0055, 4'hF);
    write_queue.push_back(access);
    clocks(2);

    // both fall together on an axi_clk edge
    @(posedge axi_clk);
    @(posedge clk);
    access = new(0, REG_ID, 0, 0);
    core_reset(8, -1, access, 1);
    while (!access.done)
      @(posedge axi_clk);
    if (access.dropped || access.resp != RESP_OKAY)
      fail("the first access after both resets did not complete");
    check_reset_values();
    program_and_enable(0);
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 0, 1, 2});
    clocks(300);
    drain(3000);
    final_checks(4'hF);
    pass();
  endtask

  // Every fail cause that a partner or software can provoke.
  task automatic run_protocol_errors();
    int old_session;
    ref_packet packet;
    bit [111:0] body;
    longint start;
    start_bench(3);
    check_reset_values();

    // DISABLED from STARTING, and a restart into OFF
    expect_failure(1);
    new_session(1);
    reg_write(port_reg(1, OFS_CTRL), ctrl_value(1, 1, 0));
    wait_state(1, LINK_STARTING, 100);
    expect_status(1, status_value(LINK_STARTING, 1, 0));
    reg_write(port_reg(1, OFS_CTRL), ctrl_value(1, 0, 0));
    expect_status(1, status_value(LINK_FAILED, 1, 1 << CAUSE_DISABLED));
    new_session(1);
    reg_write(port_reg(1, OFS_CTRL), ctrl_value(1, 0, 1));
    expect_status(1, status_value(LINK_OFF, 1, 0));
    enable_ports(4'hF);
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 0, 1, 2});
    for (int p = 0; p < 4; p++)
      traffic_backlog[p] = 2;
    clocks(200);

    // VC out of range on each socket port, and kinds 6 and 7 on the fabric ports
    expect_failure(0);
    partner[0].raw_queue.push_back(make_body(KIND_SINGLE, 4, 0, 0, 0, 0));
    recover_port(0, CAUSE_VC_RANGE);
    expect_failure(1);
    partner[1].raw_queue.push_back(make_body(KIND_SINGLE, 7, 0, 0, 0, 0));
    recover_port(1, CAUSE_VC_RANGE);
    if (num_vc < 8) begin
      expect_failure(3);
      partner[3].raw_queue.push_back(make_body(KIND_SINGLE, num_vc, 0, 0, 0, 0));
      recover_port(3, CAUSE_VC_RANGE);
    end
    expect_failure(2);
    partner[2].raw_queue.push_back(make_body(6, 0, 0, 0, 0, 0));
    recover_port(2, CAUSE_VC_RANGE);
    expect_failure(3);
    partner[3].raw_queue.push_back(make_body(7, 1, 0, 0, 0, 0));
    recover_port(3, CAUSE_VC_RANGE);

    // Framing: a tail, a body and an abort tail with no packet open on VCs that carry
    // single flits, and a head inside an open packet. The failing flit must go nowhere.
    expect_failure(0);
    partner[0].raw_queue.push_back(make_body(KIND_TAIL, 1, 0, 0, 0, 0));
    recover_port(0, CAUSE_FRAMING);
    expect_failure(1);
    partner[1].raw_queue.push_back(make_body(KIND_BODY, 2, 0, 0, 0, 0));
    recover_port(1, CAUSE_FRAMING);
    expect_failure(3);
    partner[3].raw_queue.push_back(make_body(KIND_ABORT, 2, 0, 0, 0, 0));
    recover_port(3, CAUSE_FRAMING);
    expect_failure(2);
    traffic_on[2] = 0;
    packet = model.new_packet(2, 4, 1, 3, 0, 7, random);
    partner[2].raw_queue.push_back(packet.flits[0]);
    partner[2].raw_queue.push_back(packet.flits[1]);
    partner[2].raw_queue.push_back(packet.flits[0]);
    recover_port(2, CAUSE_FRAMING);
    traffic_on[2] = 1;

    // a flit with no free entry: port 3 ignores credits while port 0 holds its own
    traffic_on[3] = 0;
    clocks(100);
    expect_failure(3);
    partner[0].hold_all = 1;
    partner[3].ignore_credits = 1;
    traffic_dest[3] = '{0};
    traffic_class[3] = '{3};
    traffic_backlog[3] = 12;
    traffic_on[3] = 1;
    wait_state(3, LINK_FAILED, 1000);
    traffic_on[3] = 0;
    partner[3].ignore_credits = 0;
    partner[0].hold_all = 0;
    recover_port(3, CAUSE_OVERFLOW);
    traffic_dest[3] = '{0, 1, 2, 3, 4, 5, 6, 7};
    traffic_class[3] = '{3, 0, 1, 2};
    traffic_backlog[3] = 2;
    traffic_on[3] = 1;

    // an ack and a nak outside the window; the port must go quiet within 8 cycles
    for (int i = 0; i < 2; i++) begin
      expect_failure(1);
      body = make_body(KIND_CONTROL, 0, 0, i == 0 ? ACK_ACK : ACK_NAK,
                       partner[1].pin_new_total + 20, 0);
      partner[1].forced_queue.push_back(body);
      quiet_from[1] = cycle + partner[1].delay + 10;
      recover_port(1, CAUSE_ACK_WINDOW);
    end

    // a credit that no flit is waiting for
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    traffic_on[3] = 0;
    drain(2000);
    expect_failure(2);
    partner[2].extra_credit = 0;
    quiet_from[2] = cycle + partner[2].delay + 10;
    recover_port(2, CAUSE_CREDIT);

    // and one on a VC that a socket port never uses
    expect_failure(0);
    partner[0].extra_credit = 5;
    quiet_from[0] = cycle + partner[0].delay + 10;
    recover_port(0, CAUSE_CREDIT);

    // software disables an up port, also with RESTART in the same write
    expect_failure(3);
    reg_write(port_reg(3, OFS_CTRL), ctrl_value(3, 0, 1));
    expect_status(3, status_value(LINK_FAILED, 0, 1 << CAUSE_DISABLED), 32'hFFFF_FFF7);
    recover_port(3, CAUSE_DISABLED);

    // a data flit while the port is starting
    expect_failure(0);
    reg_write(port_reg(0, OFS_CTRL), ctrl_value(0, 0, 0));
    wait_state(0, LINK_FAILED, 100);
    expect_status(0, status_value(LINK_FAILED, 0, 1 << CAUSE_DISABLED), 32'hFFFF_FFF7);
    partner[0].restart(0);
    clocks(20);
    wait_rx_empty(0, 1000);
    new_session(0);
    reg_write(port_reg(0, OFS_CTRL), ctrl_value(0, 1, 1));
    wait_state(0, LINK_STARTING, 100);
    partner[0].raw_queue.push_back(make_body(KIND_SINGLE, 1, 0, ACK_ACK, 255, 0));
    partner[0].data_while_starting = 1;
    partner[0].enable();
    recover_port(0, CAUSE_NOT_UP);


    // everything runs again
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 0, 1, 2});
    clocks(400);
    drain(3000);
    for (int p = 0; p < 4; p++)
      clear_counters(p);
    final_checks(4'hF);

    // nothing behind a flit that fails a check is taken
    behind_up_sweep();

    // A data flit right behind the partner's first start, before the port has sent a
    // start with SEEN = 1, is not a licence to go up.
    expect_failure(1);
    reg_write(port_reg(1, OFS_CTRL), ctrl_value(1, 0, 0));
    wait_state(1, LINK_FAILED, 100);
    partner[1].restart(0);
    clocks(20);
    wait_rx_empty(1, 1000);
    new_session(1);
    reg_write(port_reg(1, OFS_CTRL), ctrl_value(1, 1, 1));
    wait_state(1, LINK_STARTING, 100);
    partner[1].start_script.push_back(make_body(KIND_CONTROL, 0, 0, ACK_START, 0, 0));
    partner[1].start_script.push_back(make_body(KIND_SINGLE, 1, 0, ACK_ACK, 255, 0));
    partner[1].enable();
    clocks(2 * partner[1].delay + 16);
    expect_status(1, status_value(LINK_FAILED, 0, 1 << CAUSE_NOT_UP), 32'hFFFF_FFF7);
    recover_port(1, CAUSE_NOT_UP);

    // The partner changes session and answers ours in the same start, with a data flit
    // two cycles behind it. The port has sent starts with SEEN = 1 only for the old
    // session, so the flit comes too early and fails the port.
    expect_failure(3);
    reg_write(port_reg(3, OFS_CTRL), ctrl_value(3, 0, 0));
    wait_state(3, LINK_FAILED, 100);
    partner[3].restart(0);
    clocks(20);
    wait_rx_empty(3, 1000);
    new_session(3);
    reg_write(port_reg(3, OFS_CTRL), ctrl_value(3, 1, 1));
    wait_state(3, LINK_STARTING, 100);
    old_session = mod256(partner[3].session + 1);
    repeat (4 * partner[3].delay)
      partner[3].start_script.push_back(make_body(KIND_CONTROL, 0, 0, ACK_START, 0,
                                                  88'(old_session)));
    repeat (2)
      partner[3].start_script.push_back(make_body(KIND_CONTROL, 0, 0, ACK_START, 1,
                                                  {72'd0, 8'(session_now[3]), 8'(old_session + 1)}));
    partner[3].start_script.push_back(make_body(KIND_SINGLE, 1, 0, ACK_ACK, 255, 0));
    partner[3].enable();
    clocks(6 * partner[3].delay + 16);
    expect_status(3, status_value(LINK_FAILED, 0, 1 << CAUSE_NOT_UP), 32'hFFFF_FFF7);
    recover_port(3, CAUSE_NOT_UP);
    wait_entry_sweep();
    abort_status_sweep();
    drain(3000);
    pass();
  endtask

  // The switch port starts first, comes up, sends one flit and is at once disabled and
  // restarted with a new session, while its partner's starts with SEEN = 1 that answer
  // the old session are still on the link. Those starts must not bring the port up. The
  // partner fails with START on the new session, or the port with NOT_UP on the flits
  // that follow the old starts. With streaming set, the partner has data queued, which
  // leaves right behind its last start.
  task automatic stale_restart(int port, bit streaming);
    ref_packet first;
    ref_packet second;
    ref_packet third;
    axi_access disable_write;
    axi_access restart_write;
    longint start;
    longint restarted;
    int failures;
    int dest;
    bit [31:0] value;
    dest = port == 2 ? 2 : 6;

    // port down and silent, then the switch starts first and the partner answers
    expect_failure(port);
    reg_write(port_reg(port, OFS_CTRL), ctrl_value(port, 0, 0));
    wait_state(port, LINK_FAILED, 100);
    partner[port].restart(0);
    wait_rx_empty(port, 1000);
    new_session(port);
    reg_write(port_reg(port, OFS_CTRL), ctrl_value(port, 1, 1));
    wait_state(port, LINK_STARTING, 100);
    first = make_packet(0, dest, 0, 0);
    partner[port].hold_all = 1;
    partner[port].strict_after_up = 0;
    if (streaming)
      for (int i = 0; i < 8; i++)
        void'(make_packet(port, 0, 2, 0));
    partner[port].enable();

    // as soon as the first flit leaves, the port is disabled and restarted
    start = cycle;
    while (first.pin_out_cycle < 0) begin
      if (cycle - start > 400)
        fail($sformatf("port %0d never sent its first flit", port));
      clocks(1);
    end
    expect_failure(port);
    partner[port].stay_failed = 1;
    failures = partner[port].start_failures;

    // The next flit is offered now, so that it reaches the port after the restart and
    // leaves as soon as the port is up again. Both writes are queued together to keep
    // the restart inside the round trip.
    model.port_clean(port);
    second = make_packet(0, dest, 0, 0);
    disable_write = ctrl_access(port, 0, 0);
    session_now[port] = mod256(session_now[port] + 1);
    restart_write = ctrl_access(port, 1, 1);
    @(negedge clk);
    write_queue.push_back(disable_write);
    write_queue.push_back(restart_write);
    while (!disable_write.done)
      @(posedge axi_clk);

    // The port's last acks can still leave for a few cycles after the response of the
    // disabling write, so the new exchange is tracked only from then.
    clocks(3);
    partner[port].switch_restarting(session_now[port]);
    while (!restart_write.done)
      @(posedge axi_clk);
    restarted = cycle;

    // one end fails
    start = cycle;
    forever begin
      reg_read(port_reg(port, OFS_STATUS), value);
      if (partner[port].start_failures != failures || value[2:0] == 3'(LINK_FAILED))
        break;
      if (cycle - start > 400)
        fail($sformatf("port %0d is %0d and its partner %0d, and neither failed", port, value[2:0],
                       partner[port].state));
      clocks(4);
    end
    clocks(2 * partner[port].delay + 16);
    reg_read(port_reg(port, OFS_STATUS), value);
    $display("port %0d restarted %0d cycles after its first flit, stale starts until %0d cycles later",
             port, restarted - first.pin_out_cycle, partner[port].last_stale_cycle - restarted);
    $display("port %0d: STATUS %h, partner START failures %0d, %0d flits behind stale starts",
             port, value, partner[port].start_failures - failures, partner[port].barred_flits);
    if (partner[port].last_stale_cycle <= restarted)
      fail($sformatf("no start of the old session reached port %0d after its restart", port));
    if (value[2:0] == 3'(LINK_FAILED) && (value[12:4] & ~9'(1 << (CAUSE_NOT_UP - 4))) != 0)
      fail($sformatf("port %0d failed with STATUS %h, expected NOT_UP", port, value));
    if (value[2:0] != 3'(LINK_FAILED) && value[2:0] != 3'(LINK_STARTING))
      fail($sformatf("port %0d is %0d and its partner %0d after the stale starts", port,
                     value[2:0], partner[port].state));
    if (second.delivered != 0)
      fail($sformatf("port %0d sent a flit of the new session before the exchange", port));

    // a failed output drops what reaches it
    if (value[2:0] == 3'(LINK_FAILED))
      model.make_lossy(second, 0);

    // both ends restarted with fresh sessions
    partner[port].stay_failed = 0;
    partner[port].expect_restart = 0;
    partner[port].restart(0);
    if (value[2:0] == 3'(LINK_FAILED)) begin
      quiet_from[port] = cycle;
      clocks(2 * partner[port].delay + 16);
      wait_rx_empty(port, 2000);
      quiet_from[port] = -1;
      new_session(port);
      reg_write(port_reg(port, OFS_CTRL), ctrl_value(port, 1, 1));
    end
    partner[port].hold_all = 0;
    partner[port].strict_after_up = 1;
    partner[port].enable();
    wait_state(port, LINK_UP, 600);
    model.port_clean(port);
    third = make_packet(0, dest, 0, 0);
    start = cycle;
    while (partner[port].state != LINK_UP || !third.done || !(second.done || second.lossy)) begin
      if (cycle - start > 400)
        fail($sformatf("port %0d is up and its partner %0d, and a flit offered %s never arrived",
                       port, partner[port].state, third.done ? "at the restart" : "after it"));
      clocks(1);
    end
    expect_status(port, status_value(LINK_UP, 1, 0), 32'hFFFF_FFF7);
    if (!first.done)
      fail($sformatf("the first flit of port %0d was lost", port));
  endtask

  // The mirror case: the partner starts first, comes up and restarts at once with a new
  // session, while the switch's starts with SEEN = 1 that answer the partner's old session
  // are still on the link. The partner must not come up on them, and the switch, up
  // already, fails with START on the first start of the new session.
  task automatic partner_stale_restart(int port);
    ref_packet packet;
    longint start;
    expect_failure(port);
    reg_write(port_reg(port, OFS_CTRL), ctrl_value(port, 0, 0));
    wait_state(port, LINK_FAILED, 100);
    partner[port].restart(1);
    partner[port].strict_after_up = 0;
    clocks(2 * partner[port].delay + 16);
    wait_rx_empty(port, 1000);
    new_session(port);
    reg_write(port_reg(port, OFS_CTRL), ctrl_value(port, 1, 1));
    start = cycle;
    while (partner[port].state != LINK_UP) begin
      if (cycle - start > 200)
        fail($sformatf("the partner of port %0d did not come up", port));
      clocks(1);
    end
    clocks(4);
    partner[port].restart(1);

    // the switch fails, and its partner stays down
    wait_state(port, LINK_FAILED, 400);
    expect_status(port, status_value(LINK_FAILED, 0, 1 << CAUSE_START), 32'hFFFF_FFF7);
    quiet_from[port] = cycle;
    clocks(2 * partner[port].delay + 16);
    $display("port %0d failed with START, its partner is %0d after %0d stale starts", port,
             partner[port].state, partner[port].stale_seen);
    if (partner[port].state == LINK_UP)
      fail($sformatf("the partner of port %0d came up on starts of the old session", port));
    if (partner[port].stale_seen == 0)
      fail($sformatf("no start of the old session reached the partner of port %0d", port));

    // the switch restarted with a fresh session, then traffic through the port
    wait_rx_empty(port, 2000);
    quiet_from[port] = -1;
    partner[port].strict_after_up = 1;
    new_session(port);
    reg_write(port_reg(port, OFS_CTRL), ctrl_value(port, 1, 1));
    wait_state(port, LINK_UP, 600);
    while (partner[port].state != LINK_UP)
      clocks(1);
    expect_status(port, status_value(LINK_UP, 1, 0), 32'hFFFF_FFF7);
    model.port_clean(port);
    packet = make_packet(port, port ^ 1, 1, 0);
    start = cycle;
    while (!packet.done) begin
      if (cycle - start > 400)
        fail($sformatf("no flit went through port %0d after its restart", port));
      clocks(1);
    end
  endtask

  task automatic run_start_races();
    start_bench(20);
    check_reset_values();
    enable_ports(4'hF);
    stale_restart(2, 0);
    stale_restart(3, 1);
    partner_stale_restart(1);
    start_window_sweep();
    status_window_port(0);
    status_window_port(2);
    start_after_reset();

    // traffic resumes on every port
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 0, 1, 2});
    clocks(600);
    drain(3000);
    for (int p = 0; p < 4; p++)
      clear_counters(p);
    final_checks(4'hF);
    pass();
  endtask

  // ------------------------------------------------------------------ exchange monitor

  function automatic string signed_text(int value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  // The start exchange of one port as its pins show it, since the last clear, in the pin
  // cycles that the partners count
  int exchange_port = -1;
  int rx_session = -1;
  longint rx_session_since = -1;
  longint rx_start_first[256];
  longint rx_answer_first[256];
  longint rx_data_cycle = -1;
  int rx_stale_count = 0;
  longint tx_answer_first[256];
  longint tx_answer_last[256];
  longint tx_start_first = -1;
  longint tx_other_first = -1;
  int tx_data_count = 0;
  longint source_credit_first = -1;

  function automatic void clear_exchange(int port);
    exchange_port = port;
    rx_session = -1;
    rx_session_since = -1;
    rx_data_cycle = -1;
    rx_stale_count = 0;
    tx_start_first = -1;
    tx_other_first = -1;
    tx_data_count = 0;
    source_credit_first = -1;
    for (int s = 0; s < 256; s++) begin
      rx_start_first[s] = -1;
      rx_answer_first[s] = -1;
      tx_answer_first[s] = -1;
      tx_answer_last[s] = -1;
    end
  endfunction

  always @(posedge clk) begin
    longint pin_cycle;
    bit [127:0] flit;
    int session;
    int answer;
    if (exchange_port >= 0) begin
      pin_cycle = edge_now() - 1;

      // received
      flit = rx_flit[exchange_port];
      if (rx_valid[exchange_port] === 1'b1 && crc_good(flit)) begin
        if (flit_kind(flit) == KIND_CONTROL && flit_ack_kind(flit) == ACK_START) begin
          session = int'(flit[7:0]);
          answer = int'(flit[15:8]);
          if (session != rx_session) begin
            rx_session = session;
            rx_session_since = pin_cycle;
          end
          if (rx_start_first[session] < 0)
            rx_start_first[session] = pin_cycle;
          if (flit[88] && answer == session_now[exchange_port] && rx_answer_first[session] < 0)
            rx_answer_first[session] = pin_cycle;
          if (flit[88] && answer != session_now[exchange_port])
            rx_stale_count++;
        end else if (flit_kind(flit) != KIND_CONTROL) begin
          rx_data_cycle = pin_cycle;
        end
      end

      // the credit of the flit that waits for the port, at the other input of the pair
      if (rx_credit_valid[exchange_port ^ 1] === 1'b1 && source_credit_first < 0)
        source_credit_first = pin_cycle;

      // sent
      flit = tx_flit[exchange_port];
      if (tx_valid[exchange_port] === 1'b1) begin
        if (flit_kind(flit) == KIND_CONTROL && flit_ack_kind(flit) == ACK_START) begin
          if (tx_start_first < 0)
            tx_start_first = pin_cycle;
          answer = int'(flit[15:8]);
          if (flit[88]) begin
            if (tx_answer_first[answer] < 0)
              tx_answer_first[answer] = pin_cycle;
            tx_answer_last[answer] = pin_cycle;
          end
        end else begin
          if (tx_other_first < 0)
            tx_other_first = pin_cycle;
          if (flit_kind(flit) != KIND_CONTROL)
            tx_data_count++;
        end
      end
    end
  end

  // A port that is up holds the session of the last good start it received as its partner
  // session, and it must have answered that session since it arrived.
  function automatic void check_answered(int port, string where);
    if (rx_session < 0)
      fail($sformatf("port %0d is up (%s) and no start reached it", port, where));
    if (tx_answer_last[rx_session] <= rx_session_since)
      fail($sformatf("port %0d is up (%s) with partner session %0d, which reached it in cycle %0d and which it never answered",
                     port, where, rx_session, rx_session_since));
  endfunction

  // A port fails, or is failed by software, and restarts with a new session, while its
  // partner stays silent.
  task automatic silent_restart(int port);
    expect_failure(port);
    credit_quiet[port] = 0;
    reg_write(port_reg(port, OFS_CTRL), ctrl_value(port, 0, 0));
    wait_state(port, LINK_FAILED, 100);
    partner[port].restart(0);
    partner[port].start_script.delete();
    quiet_from[port] = cycle;
    clocks(2 * partner[port].delay + 8);
    wait_rx_empty(port, 1000);
    quiet_from[port] = -1;
    new_session(port);
    reg_write(port_reg(port, OFS_CTRL), ctrl_value(port, 1, 1));
    wait_state(port, LINK_STARTING, 100);
  endtask

  // The silent partner starts as usual.
  task automatic wake_partner(int port);
    partner[port].expect_restart = 0;
    partner[port].enable();
    wait_state(port, LINK_UP, 600);
    while (partner[port].state != LINK_UP)
      clocks(1);
    expect_status(port, status_value(LINK_UP, 1, 0), 32'hFFFF_FFF7);
    model.port_clean(port);
  endtask

  // ------------------------------------------------------------------ start exchange window

  localparam int EXPECT_UP       = 0;
  localparam int EXPECT_UP_THIRD = 1;
  localparam int EXPECT_STARTING = 2;
  localparam int EXPECT_START    = 3;
  localparam int EXPECT_NOT_UP   = 4;
  localparam int EXPECT_DATA     = 5;

  string expect_names[6] = '{"up", "up on the third session", "starting on the third session",
                             "failed with START", "failed with NOT_UP", "up and accepts the flit"};
  string third_names[3] = '{"a start with SEEN = 0", "a start that answers us", "a data flit"};

  // The outcome that the interface gives when the partner's start that answers our SESSION
  // and a third flit reach the port offset cycles apart. The port sends its first counted
  // start with SEEN = 1 window cycles after the answer it acts on, and it decides to go up
  // from the flits received up to two cycles before that start. With the port first, its
  // counted start for the answer's session has gone out before the answer arrives.
  function automatic int window_expected(bit port_first, int third, int offset, int window);
    if (offset == 0)
      return EXPECT_UP;
    if (third == 2)
      return port_first || offset >= window ? EXPECT_DATA : EXPECT_NOT_UP;
    if (offset > 0) begin
      if (!port_first && offset <= window - 3)
        return third == 1 ? EXPECT_UP_THIRD : EXPECT_STARTING;
      return EXPECT_START;
    end

    // a third start that answers us opens a window of its own
    if (third == 1 && -offset >= window - 2)
      return EXPECT_START;
    return EXPECT_UP;
  endfunction

  // What one STATUS read in the middle of an exchange saw. Its index is the cycle of the
  // read's address handshake minus that of the answer, and the credit's index is the cycle
  // of the waiting flit's credit minus that of the answer.
  typedef struct {
    int index;
    bit [31:0] value;
    int credit;
    bit waiting_delivered;
  } window_sample;

  // One case of the sweep. Offset 0 sends the answer alone and measures the window.
  task automatic window_case(int port, bit port_first, int third, int offset, int window,
                             output int measured);
    window_sample probe;
    window_run(port, port_first, third, offset, window, -1, -1, measured, probe);
  endtask

  // A case of the sweep, with one STATUS read issued read_delay cycles after the partner
  // is enabled in a cycle of the given parity
  task automatic window_run(int port, bit port_first, int third, int offset, int window,
                            int read_delay, int parity, output int measured,
                            output window_sample probe);
    ref_packet waiting;
    bit [111:0] answer;
    bit [111:0] extra;
    ref_packet data;
    int answer_session;
    int third_session;
    int expected;
    int length;
    longint answer_cycle;
    longint third_cycle;
    longint start;
    bit [31:0] value;
    bit [31:0] causes;
    string name;

    silent_restart(port);
    clear_exchange(port);
    expected = window_expected(port_first, third, offset, window);

    // A flit for the port waits in the other socket's input, except where the port is up
    // before the third flit arrives and may send it before failing.
    if (expected != EXPECT_START || !((port_first && offset > 0) || offset >= window || -offset >= window))
      waiting = make_packet(port ^ 1, port, 0, 0);

    // the script
    answer_session = mod256(partner[port].session + 5);
    third_session = mod256(answer_session + 1);
    answer = make_body(KIND_CONTROL, 0, 0, ACK_START, 1,
                       {72'd0, 8'(session_now[port]), 8'(answer_session)});
    data = null;
    case (third)
      0: extra = make_body(KIND_CONTROL, 0, 0, ACK_START, 0, 88'(third_session));
      1: extra = make_body(KIND_CONTROL, 0, 0, ACK_START, 1,
                           {72'd0, 8'(session_now[port]), 8'(third_session)});
      default: begin
        data = model.new_packet(port, 0, port ^ 1, 0, port, 1, random);
        extra = data.flits[0];
      end
    endcase
    if (port_first) begin
      partner[port].start_script.push_back(make_body(KIND_CONTROL, 0, 0, ACK_START, 0,
                                                     88'(answer_session)));
      repeat (12)
        partner[port].start_script.push_back(SCRIPT_GAP);
    end
    if (offset < 0) begin
      partner[port].start_script.push_back(extra);
      repeat (-offset - 1)
        partner[port].start_script.push_back(SCRIPT_GAP);
    end
    partner[port].start_script.push_back(answer);
    if (offset > 0) begin
      repeat (offset - 1)
        partner[port].start_script.push_back(SCRIPT_GAP);
      partner[port].start_script.push_back(extra);
    end
    length = partner[port].start_script.size();
    credit_quiet[port] = expected != EXPECT_DATA;
    if (parity >= 0)
      while (cycle % 2 != parity)
        clocks(1);
    start = cycle;
    partner[port].enable();
    if (read_delay >= 0) begin
      clocks(read_delay);
      reg_read(port_reg(port, OFS_STATUS), probe.value);
      probe.index = int'(ar_edge);
    end
    while (cycle - start < length + partner[port].delay + 40)
      clocks(1);

    // where the flits landed
    answer_cycle = rx_answer_first[answer_session];
    probe.index -= int'(answer_cycle);
    probe.credit = source_credit_first < 0 ? -1000 : int'(source_credit_first - answer_cycle);
    third_cycle = third == 2 ? rx_data_cycle : rx_start_first[third_session];
    measured = int'(tx_answer_first[answer_session] - answer_cycle);
    if (answer_cycle < 0 || (offset != 0 && third_cycle - answer_cycle != offset))
      fail($sformatf("the scripted flits reached port %0d in cycles %0d and %0d, not %0d apart", port,
                     answer_cycle, third_cycle, offset));

    // the outcome
    if (offset == 0)
      name = "the answer alone";
    else if (port_first)
      name = $sformatf("port first, %s at the answer %s", third_names[third], signed_text(offset));
    else
      name = $sformatf("answer first, %s at the answer %s", third_names[third], signed_text(offset));
    reg_read(port_reg(port, OFS_STATUS), value);
    causes = value & 32'h0000_1FF0;
    $display("start window, port %0d, %s: STATUS %h, expected %s", port, name, value,
             expect_names[expected]);
    if (int'(value[2:0]) == LINK_UP)
      check_answered(port, name);
    case (expected)
      EXPECT_UP, EXPECT_UP_THIRD, EXPECT_DATA: begin
        if (int'(value[2:0]) != LINK_UP || causes != 0)
          fail($sformatf("port %0d, %s: STATUS %h, expected %s", port, name, value,
                         expect_names[expected]));
        if (rx_session != (expected == EXPECT_UP_THIRD ? third_session : answer_session))
          fail($sformatf("port %0d, %s: partner session %0d is not the one expected", port, name,
                         rx_session));
        if (tx_data_count == 0)
          fail($sformatf("port %0d is up (%s) and the flit waiting for it never left", port, name));
      end
      EXPECT_STARTING: begin
        if (int'(value[2:0]) != LINK_STARTING || causes != 0)
          fail($sformatf("port %0d, %s: STATUS %h, expected %s", port, name, value,
                         expect_names[expected]));
        if (tx_answer_last[third_session] <= rx_start_first[third_session])
          fail($sformatf("port %0d, %s: its starts do not answer the new partner session %0d", port,
                         name, third_session));
      end
      default: begin
        if (int'(value[2:0]) != LINK_FAILED ||
            causes != 32'(1) << (expected == EXPECT_START ? CAUSE_START : CAUSE_NOT_UP))
          fail($sformatf("port %0d, %s: STATUS %h, expected %s", port, name, value,
                         expect_names[expected]));
      end
    endcase
    if (expected != EXPECT_UP && expected != EXPECT_UP_THIRD && expected != EXPECT_DATA &&
        tx_data_count != 0)
      fail($sformatf("port %0d sent %0d data flits (%s) in an exchange that must not come up", port,
                     tx_data_count, name));

    // the data flit is taken exactly when the port is up
    if (data != null) begin
      start = cycle;
      while (expected == EXPECT_DATA && !data.done) begin
        if (cycle - start > 200)
          fail($sformatf("port %0d is up (%s) and the flit it took never arrived", port, name));
        clocks(1);
      end
      if (expected != EXPECT_DATA && data.delivered != 0)
        fail($sformatf("port %0d passed on the data flit (%s)", port, name));
    end
    probe.waiting_delivered = waiting != null && waiting.delivered != 0;
    credit_quiet[port] = 0;
  endtask

  // A scripted partner on each socket port answers the port's start and sends a third flit
  // at each cycle around the moment the port decides to go up.
  task automatic start_window_sweep();
    int window;
    int measured;

    // On port 0 the partner answers first, so the port's counted start follows the answer.
    window_case(0, 0, 0, 0, 0, window);
    $display("port 0 sends its first start with SEEN = 1 for the answering session %0d cycles after the answer",
             window);
    for (int third = 0; third < 3; third++)
      for (int offset = -4; offset <= 6; offset++)
        if (offset != 0)
          window_case(0, 0, third, offset, window, measured);
    behind_start_sweep(0, window);
    exchange_port = -1;
    silent_restart(0);
    wake_partner(0);

    // On port 1 the port answers the partner's start with SEEN = 0 before the answer comes.
    window_case(1, 1, 0, 0, window, measured);
    for (int third = 0; third < 3; third++)
      for (int offset = -4; offset <= 6; offset++)
        if (offset != 0)
          window_case(1, 1, third, offset, window, measured);

    exchange_port = -1;
    silent_restart(1);
    wake_partner(1);
  endtask

  // ------------------------------------------------------------------ STATUS in the window

  // The STATUS of one case, one read a cycle, put together from repeated runs of the case
  // with the read moved by a cycle each time. Every run must return the waiting flit's
  // credit in the same cycle.
  task automatic window_trace(int port, int third, int offset, int window, int first_delay,
                              int last_delay, output bit [31:0] trace[int], output int credit,
                              output bit delivered);
    window_sample probe;
    int measured;
    trace.delete();
    credit = -2000;
    delivered = 0;
    for (int delay = first_delay; delay <= last_delay; delay += 2)
      for (int parity = 0; parity < 2; parity++) begin
        window_run(port, 0, third, offset, window, delay, parity, measured, probe);
        trace[probe.index] = probe.value;
        delivered |= probe.waiting_delivered;
        if (credit == -2000)
          credit = probe.credit;
        else if (probe.credit != credit)
          fail($sformatf("port %0d, %s at the answer %s: the waiting flit's credit came at %0d and at %0d in two runs",
                         port, third_names[third], signed_text(offset), credit, probe.credit));
      end
  endtask

  function automatic string state_text(bit [31:0] value);
    case (int'(value[2:0]))
      LINK_OFF:      return "OFF";
      LINK_WAIT:     return "WAIT";
      LINK_STARTING: return "STARTING";
      LINK_UP:       return "UP";
      LINK_FAILED:   return $sformatf("FAILED/%h", value[12:4]);
      default:       return $sformatf("%0d", value[2:0]);
    endcase
  endfunction

  function automatic void trace_span(bit [31:0] trace[int], output int first_index,
                                     output int last_index);
    first_index = 1 << 30;
    last_index = -(1 << 30);
    foreach (trace[index]) begin
      if (index < first_index)
        first_index = index;
      if (index > last_index)
        last_index = index;
    end
  endfunction

  function automatic string trace_text(bit [31:0] trace[int]);
    string text;
    int first_index;
    int last_index;
    trace_span(trace, first_index, last_index);
    text = "";
    for (int index = first_index; index <= last_index; index++)
      text = {text, trace.exists(index) ? $sformatf(" %0d:%s", index, state_text(trace[index]))
                                        : $sformatf(" %0d:none", index)};
    return text;
  endfunction

  // A port whose exchange meets a data flit (NOT_UP) or a start of another session (START)
  // in the last two cycles before its counted start reads UP in STATUS for at most two
  // cycles and then reads FAILED with that cause. The flit that waits for the port can be
  // granted in those cycles, and the failed transmit half then drops it, so it is never
  // delivered, no data flit leaves the port, and its credit still goes back to its own
  // input's partner. The pins do not show the cycle of the grant, so its credit's cycle is
  // only reported, against the one of an exchange that succeeds.
  task automatic status_window_port(int port);
    int window;
    int measured;
    int up_delay;
    int credit;
    int failed_first;
    int up_count;
    int starting_last;
    int success_credit;
    bit delivered;
    int delay;
    int thirds[5] = '{2, 2, 2, 0, 0};
    int offsets[5];
    int causes[5] = '{CAUSE_NOT_UP, CAUSE_NOT_UP, CAUSE_NOT_UP, CAUSE_START, CAUSE_START};
    bit [31:0] trace[int];
    window_sample probe;
    string name;

    window_case(port, 0, 0, 0, 0, window);
    $display("status window, port %0d: first counted start %0d cycles after the answer", port, window);

    // the read delay at which a successful exchange first reads UP
    up_delay = -1;
    success_credit = -2000;
    for (delay = 0; delay <= 120 && up_delay < 0; delay += 6) begin
      window_run(port, 0, 0, 0, window, delay, 0, measured, probe);
      if (int'(probe.value[2:0]) == LINK_UP)
        up_delay = delay;
      if (success_credit == -2000)
        success_credit = probe.credit;
    end
    if (up_delay < 0)
      fail($sformatf("port %0d never read UP in a successful exchange", port));
    for (delay = up_delay - 4; delay < up_delay; delay += 2) begin
      window_run(port, 0, 0, 0, window, delay, 0, measured, probe);
      if (int'(probe.value[2:0]) == LINK_UP) begin
        up_delay = delay;
        break;
      end
    end

    offsets = '{window - 3, window - 2, window - 1, window - 2, window - 1};
    for (int i = 0; i < 5; i++) begin
      name = $sformatf("port %0d, %s at the answer %s", port, third_names[thirds[i]],
                       signed_text(offsets[i]));
      window_trace(port, thirds[i], offsets[i], window, up_delay - 2, up_delay + 6, trace,
                   credit, delivered);
      $display("status window, %s: STATUS by read cycle%s, waiting flit's credit at %0d", name,
               trace_text(trace), credit);

      // contiguous reads, STARTING, at most two UP, then FAILED with the cause
      starting_last = -1000;
      failed_first = -1000;
      up_count = 0;
      begin
        int first_index;
        int last_index;
        trace_span(trace, first_index, last_index);
        for (int index = first_index; index <= last_index; index++) begin
          if (!trace.exists(index))
            fail($sformatf("status window, %s: no read in cycle %0d", name, index));
          case (int'(trace[index][2:0]))
            LINK_STARTING: begin
              if (up_count != 0 || failed_first != -1000)
                fail($sformatf("status window, %s: STARTING after UP or FAILED in cycle %0d", name,
                               index));
              starting_last = index;
            end
            LINK_UP: begin
              if (failed_first != -1000)
                fail($sformatf("status window, %s: UP after FAILED in cycle %0d", name, index));
              up_count++;
            end
            LINK_FAILED: begin
              if (failed_first == -1000)
                failed_first = index;
              if ((trace[index] & 32'h0000_1FF0) != 32'(1) << causes[i])
                fail($sformatf("status window, %s: STATUS %h in cycle %0d, expected FAILED with cause %0d only",
                               name, trace[index], index, causes[i]));
            end
            default:
              fail($sformatf("status window, %s: STATUS %h in cycle %0d", name, trace[index], index));
          endcase
        end
        if (starting_last == -1000 || failed_first == -1000 || last_index - failed_first < 2)
          fail($sformatf("status window, %s: the reads do not span STARTING to FAILED (%s)", name,
                         trace_text(trace)));
      end
      if (up_count > 2)
        fail($sformatf("status window, %s: STATUS read UP for %0d cycles", name, up_count));
      if (credit == -1000)
        fail($sformatf("status window, %s: the waiting flit's credit never came", name));
      if (delivered)
        fail($sformatf("status window, %s: the flit waiting for the port was delivered", name));
      if (i == 0 && up_count != 0)
        fail($sformatf("status window, %s: read UP, expected to fail from STARTING", name));
      $display("status window, %s: UP for %0d cycles, FAILED from cycle %0d, the waiting flit dropped, its credit %s cycles from that of a successful exchange",
               name, up_count, failed_first, signed_text(credit - success_credit));
    end

    exchange_port = -1;
    silent_restart(port);
    wake_partner(port);
  endtask

  // ------------------------------------------------------------------ start after a core reset

  // A core reset meets old exchanges on two socket links. Port 0 was starting and its
  // partner's answers to the old session are still arriving. Port 1 was up and its partner
  // keeps streaming. Both are enabled with new sessions as soon as the reset ends.
  task automatic start_after_reset();
    int old_session;
    int partner_session;
    longint start;
    bit [31:0] value;
    traffic_all('{0, 1, 2, 3, 4, 5, 6, 7}, '{3, 0, 1, 2});
    clocks(300);

    // port 0 starting, its partner's answers on the wire
    traffic_on[0] = 0;
    silent_restart(0);
    old_session = session_now[0];
    partner_session = mod256(partner[0].session + 1);
    repeat (220)
      partner[0].start_script.push_back(make_body(KIND_CONTROL, 0, 0, ACK_START, 1,
                                                  {72'd0, 8'(old_session), 8'(partner_session)}));
    partner[0].enable();

    // port 1's partner streams on regardless of credit
    for (int p = 0; p < 4; p++)
      traffic_on[p] = p == 1;
    traffic_backlog[1] = 16;
    partner[1].ignore_credits = 1;
    clocks(2);
    core_reset(8);

    // everything offered before and during the reset is forbidden from here on
    partner[0].purge();
    quiet_from[0] = -1;
    quiet_from[1] = -1;
    new_session(0);
    new_session(1);
    reg_write(port_reg(0, OFS_CTRL), ctrl_value(0, 1, 0));
    clear_exchange(0);
    reg_write(port_reg(1, OFS_CTRL), ctrl_value(1, 1, 0));

    // port 0 takes the partner's session from the old answers, but must not come up on them
    start = cycle;
    while (cycle - start < 100) begin
      reg_read(port_reg(0, OFS_STATUS), value);
      if (int'(value[2:0]) != LINK_WAIT && int'(value[2:0]) != LINK_STARTING)
        fail($sformatf("port 0 is %0d after a core reset while only answers to its old session %0d arrive",
                       value[2:0], old_session));
      clocks(4);
    end
    $display("port 0 took %0d starts that answer its old session after the reset", rx_stale_count);
    if (rx_stale_count == 0 || partner[0].start_script.size() == 0)
      fail("no answer to the old session reached port 0 after its enable");
    if (tx_other_first >= 0)
      fail($sformatf("port 0 sent a flit other than a start in cycle %0d, with only old answers received",
                     tx_other_first));

    // Port 1 got old flits in WAIT or STARTING. None may have passed.
    wait_state(1, LINK_FAILED, 200);
    expect_status(1, status_value(LINK_FAILED, 0, 1 << CAUSE_NOT_UP), 32'hFFFF_FFF7);
    traffic_on[1] = 0;
    partner[1].ignore_credits = 0;
    partner[1].purge();
    traffic_forbidden = 0;

    // the partner has seen the new session and answers it with its own, unchanged
    partner[0].start_script.delete();
    start = cycle;
    while (partner[0].state != LINK_UP) begin
      if (cycle - start > 200)
        fail("the partner of port 0 did not come up after the reset");
      clocks(1);
    end
    wait_state(0, LINK_UP, 200);
    check_answered(0, "after the core reset");
    if (rx_answer_first[partner_session] < 0)
      fail($sformatf("port 0 came up and no start answering its session %0d reached it",
                     session_now[0]));
    $display("port 0 came up on the answer to session %0d in cycle %0d, after %0d old answers",
             session_now[0], rx_answer_first[partner_session], rx_stale_count);
    partner[0].expect_restart = 0;
    expect_status(0, status_value(LINK_UP, 1, 0), 32'hFFFF_FFF7);
    model.port_clean(0);
    exchange_port = -1;

    // port 1 restarted, the fabric ports enabled once their partners have restarted
    recover_port(1, CAUSE_NOT_UP);
    for (int p = 2; p < 4; p++) begin
      partner[p].purge();
      partner[p].restart(1);
    end
    clocks(2 * partner[2].delay + 8);
    enable_ports(4'b1100);
  endtask

  // ------------------------------------------------------------------ data flit at WAIT entry

  // A port is left FAILED, or taken on to OFF, with its partner silent.
  task automatic park_port(int port, bit to_off);
    expect_failure(port);
    reg_write(port_reg(port, OFS_CTRL), ctrl_value(port, 0, 0));
    wait_state(port, LINK_FAILED, 100);
    partner[port].restart(0);
    quiet_from[port] = cycle;
    clocks(2 * partner[port].delay + 8);
    wait_rx_empty(port, 1000);
    if (to_off) begin
      new_session(port);
      reg_write(port_reg(port, OFS_CTRL), ctrl_value(port, 0, 1));
      expect_status(port, status_value(LINK_OFF, 1, 0));
    end
  endtask

  // A data flit reaches the pins offset cycles after the write that enables or restarts the
  // port is queued. CTRL takes effect in the second cycle after the write is performed, and
  // the write is performed after its address handshake and before its response. A flit
  // before the handshake plus 2 is therefore handled in OFF or FAILED and ignored, and one
  // from the cycle after BVALID rises is handled in WAIT and fails the port.
  task automatic wait_entry_case(int port, bit restart, int offset, inout int first_failing);
    axi_access write;
    ref_packet packet;
    longint base;
    longint lower;
    longint upper;
    bit queued;
    bit injected;
    bit failed;
    bit [31:0] value;
    string name;

    park_port(port, !restart);
    clear_exchange(port);
    credit_quiet[port] = 1;
    packet = model.new_packet(port, 0, port ^ 1, 0, port, 1, random);
    packet.forbidden = 1;
    new_session(port);
    write = ctrl_access(port, 1, restart);

    // write and flit, each in its own cycle
    @(negedge clk);
    base = cycle + 4;
    queued = 0;
    injected = 0;
    while (!queued || !injected) begin
      if (cycle == base) begin
        quiet_from[port] = -1;
        write_queue.push_back(write);
        queued = 1;
      end
      if (cycle == base + offset - 1) begin
        partner[port].inject_body = packet.flits[0];
        partner[port].inject_pending = 1;
        injected = 1;
      end
      @(negedge clk);
    end
    while (!write.done)
      @(posedge axi_clk);
    clocks(40);
    if (rx_data_cycle != base + offset)
      fail($sformatf("the data flit reached port %0d in cycle %0d, not %0d", port, rx_data_cycle,
                     base + offset));
    lower = aw_edge + 2;
    upper = response_edge - 1;
    name = $sformatf("port %0d %s, data flit at the address handshake %s", port,
                     restart ? string'("restarted") : string'("enabled"),
                     signed_text(int'(rx_data_cycle - aw_edge)));

    reg_read(port_reg(port, OFS_STATUS), value);
    failed = int'(value[2:0]) == LINK_FAILED;
    $display("WAIT entry, %s, BVALID at %s: STATUS %h", name, signed_text(int'(upper - 1 - aw_edge)),
             value);
    if (failed && value != status_value(LINK_FAILED, 1, 1 << CAUSE_NOT_UP))
      fail($sformatf("%s: STATUS %h, expected FAILED with NOT_UP only", name, value));
    if (!failed && value != status_value(LINK_STARTING, 1, 0))
      fail($sformatf("%s: STATUS %h, expected STARTING", name, value));
    if (failed && rx_data_cycle < lower)
      fail($sformatf("%s: the flit failed the port before the write could take effect", name));
    if (!failed && rx_data_cycle >= upper)
      fail($sformatf("%s: the flit was ignored after the write had taken effect", name));
    if (tx_start_first >= 0 && tx_start_first <= lower)
      fail($sformatf("%s: the port sent a start in cycle %0d, before the write could take effect",
                     name, tx_start_first));
    if (failed && first_failing < 0)
      first_failing = int'(rx_data_cycle - aw_edge);
    if (!failed && first_failing >= 0)
      fail($sformatf("%s: ignored, where an earlier flit had failed the port", name));
    credit_quiet[port] = 0;
  endtask

  task automatic wait_entry_sweep();
    int first_failing;
    for (int restart = 0; restart < 2; restart++) begin
      first_failing = -1;
      for (int offset = -2; offset <= 12; offset++)
        wait_entry_case(restart, restart, offset, first_failing);
      $display("port %0d: data flits fail it from the address handshake %s on", restart,
               signed_text(first_failing));
      if (first_failing < 0)
        fail($sformatf("no data flit failed port %0d", restart));
    end

    exchange_port = -1;
    for (int p = 0; p < 2; p++) begin
      silent_restart(p);
      wake_partner(p);
    end
  endtask

  // ------------------------------------------------------------------ RX_EMPTY on failure

  // Port 0 fails with a line open and its buffer empty, since the head has gone out on
  // port 1. Port 1 has one credit per VC and its partner keeps the credit of VC 3, so the
  // abort tail that closes the line stays in port 0's buffer until the test lets it go.
  // STATUS is read in one cycle around the failure. The receive half learns of the failure
  // a cycle late, so RX_EMPTY may still read 1 in the first cycle that STATUS reads FAILED.
  // From the second on, an abort tail is waiting to be written or is in the buffer, so
  // RX_EMPTY must read 0.
  task automatic abort_case(int offset, output bit [31:0] first_value, output string miss);
    ref_packet line;
    axi_access read;
    bit [11:0] address;
    longint base;
    longint start;
    bit queued;
    bit injected;
    bit [31:0] value;
    line = model.new_packet(0, 3, 1, 3, 0, 7, random);
    partner[0].raw_queue.push_back(line.flits[0]);
    partner[1].hold_vc[3] = 1;
    start = cycle;
    while (line.delivered == 0) begin
      if (cycle - start > 200)
        fail("the head of the line never left port 1");
      clocks(1);
    end
    clocks(8);
    expect_status(0, status_value(LINK_UP, 1, 0));
    expect_failure(0);

    // a start with SEEN = 0 fails the port, with the read in flight
    address = port_reg(0, OFS_STATUS);
    read = new(0, address, 0, 0);
    @(negedge clk);
    base = cycle + 12;
    queued = 0;
    injected = 0;
    while (!queued || !injected) begin
      if (cycle == base) begin
        read_queue.push_back(read);
        queued = 1;
      end
      if (cycle == base + offset - 1) begin
        partner[0].inject_body = make_body(KIND_CONTROL, 0, 0, ACK_START, 0, 88'(offset + 100));
        partner[0].inject_pending = 1;
        injected = 1;
      end
      @(negedge clk);
    end
    while (!read.done)
      @(posedge axi_clk);
    first_value = read.rdata;

    // later, with the abort tail held in the buffer
    clocks(20);
    reg_read(port_reg(0, OFS_STATUS), value);
    $display("RX_EMPTY, failing flit at the read %s: STATUS %h, then %h", signed_text(offset),
             first_value, value);
    if (value != status_value(LINK_FAILED, 0, 1 << CAUSE_START))
      fail($sformatf("STATUS of port 0 is %h with an abort tail in its buffer", value));
    miss = "";
    if (int'(first_value[2:0]) == LINK_FAILED && first_value[STATUS_RX_EMPTY])
      miss = $sformatf("STATUS of port 0 read %h with the failing flit at the read %s, RX_EMPTY set while its abort tail was still to be written",
                       first_value, signed_text(offset));

    // the abort tail goes, and the port restarts
    partner[1].hold_vc[3] = 0;
    recover_port(0, CAUSE_START);
    if (!line.aborted)
      fail("the line cut at port 0 was not closed by an abort tail");
  endtask

  task automatic abort_status_sweep();
    bit [31:0] value;
    string miss;
    string first_miss;
    int misses;
    int failed_reads;
    bit up_read;
    bit first_failed;

    // port 1 at one credit per VC, set while it is off
    park_port(1, 1);
    reg_write(port_reg(1, OFS_CREDIT), 32'h0000_0001);
    enable_ports(4'b0010);
    partner[1].expect_restart = 0;

    // STATUS read at each cycle from before the failure to after the abort tail is written.
    // A larger offset samples STATUS earlier against the failure, so the largest offset
    // that reads FAILED is the first FAILED cycle.
    misses = 0;
    failed_reads = 0;
    up_read = 0;
    first_miss = "";
    first_failed = 0;
    for (int offset = 6; offset >= -8; offset--) begin
      abort_case(offset, value, miss);
      if (int'(value[2:0]) == LINK_FAILED && !first_failed) begin
        first_failed = 1;
        if (miss != "")
          $display("first FAILED read: %s, which the interface document allows", miss);
        miss = "";
      end
      if (miss != "") begin
        misses++;
        if (first_miss == "")
          first_miss = miss;
      end
      if (int'(value[2:0]) == LINK_FAILED && !value[STATUS_RX_EMPTY])
        failed_reads++;
      if (int'(value[2:0]) == LINK_UP)
        up_read = 1;
    end
    $display("%0d reads after the first FAILED one showed RX_EMPTY set, %0d showed it clear",
             misses, failed_reads);
    if (!up_read || failed_reads < 2)
      fail("the STATUS reads did not cover the failure");
    if (misses != 0)
      fail(first_miss);

    park_port(1, 1);
    reg_write(port_reg(1, OFS_CREDIT), model.credit_reset());
    enable_ports(4'b0010);
    partner[1].expect_restart = 0;
  endtask

  // ------------------------------------------------------------------ flits behind a failing flit

  // The pins while one case runs: the flits that reached the port under test, its credits,
  // and every flit that any output sent
  typedef struct {
    longint pin_cycle;
    int port;
    bit [127:0] flit;
  } pin_flit;

  int behind_port = -1;
  pin_flit behind_received[$];
  pin_flit behind_sent[$];
  longint behind_credit_cycles[$];
  int behind_credit_vcs[$];
  string behind_misses[$];

  always @(posedge clk) begin
    pin_flit entry;
    if (behind_port >= 0) begin
      entry.pin_cycle = edge_now() - 1;
      entry.port = behind_port;
      if (rx_valid[behind_port] === 1'b1) begin
        entry.flit = rx_flit[behind_port];
        behind_received.push_back(entry);
      end
      if (rx_credit_valid[behind_port] === 1'b1) begin
        behind_credit_cycles.push_back(entry.pin_cycle);
        behind_credit_vcs.push_back(int'(rx_credit_vc[behind_port]));
      end
      for (int p = 0; p < 4; p++)
        if (tx_valid[p] === 1'b1) begin
          entry.port = p;
          entry.flit = tx_flit[p];
          behind_sent.push_back(entry);
        end
    end
  end

  function automatic void watch_behind(int port);
    behind_received.delete();
    behind_sent.delete();
    behind_credit_cycles.delete();
    behind_credit_vcs.delete();
    behind_misses.delete();
    behind_port = port;
  endfunction

  // pin cycle in which a good flit with this body reached the port, or -1
  function automatic longint received_at(bit [111:0] body);
    foreach (behind_received[i])
      if (crc_good(behind_received[i].flit) && behind_received[i].flit[111:0] == body)
        return behind_received[i].pin_cycle;
    return -1;
  endfunction

  // From the failing flit on, the port returns no credit and acks nothing, and no output
  // sends the failing flit or the one behind it. The only abort tail is the one that closes
  // the opener, a packet whose head the port took before the failing flit.
  function automatic void judge_behind(int port, longint failing_cycle, int seq,
                                       ref_packet failing, ref_packet follower, ref_packet opener);
    bit [127:0] flit;
    string at;
    int open_port;
    int open_vc;
    bit closed;
    int id;
    open_port = -1;
    open_vc = -1;
    closed = 0;
    foreach (behind_credit_cycles[i])
      if (behind_credit_cycles[i] >= failing_cycle)
        behind_misses.push_back($sformatf("credit on rx%0d_credit_valid for VC %0d at t%s", port,
                                          behind_credit_vcs[i],
                                          signed_text(int'(behind_credit_cycles[i] - failing_cycle))));
    foreach (behind_sent[i]) begin
      flit = behind_sent[i].flit;
      at = $sformatf("t%s", signed_text(int'(behind_sent[i].pin_cycle - failing_cycle)));
      if (flit_kind(flit) == KIND_CONTROL) begin
        if (behind_sent[i].port == port && behind_sent[i].pin_cycle >= failing_cycle &&
            flit_ack_kind(flit) == ACK_ACK && flit_ack_seq(flit) == seq)
          behind_misses.push_back($sformatf("tx%0d acked sequence %0d at %s", port, seq, at));
        continue;
      end
      if (flit_kind(flit) == KIND_ABORT) begin
        if (behind_sent[i].port == open_port && flit_vc(flit) == open_vc && !closed)
          closed = 1;
        else
          behind_misses.push_back($sformatf("abort tail on tx%0d VC %0d at %s for a packet that port %0d never opened",
                                            behind_sent[i].port, flit_vc(flit), at, port));
        continue;
      end
      id = payload_packet(flit);
      if (opener != null && id == opener.id) begin
        open_port = behind_sent[i].port;
        open_vc = flit_vc(flit);
      end else if (follower != null && id == follower.id) begin
        behind_misses.push_back($sformatf("the flit behind the failing one (kind %0d) left on tx%0d VC %0d at %s",
                                          flit_kind(flit), behind_sent[i].port, flit_vc(flit), at));
      end else if (failing != null && id == failing.id) begin
        behind_misses.push_back($sformatf("the failing flit left on tx%0d at %s",
                                          behind_sent[i].port, at));
      end else begin
        behind_misses.push_back($sformatf("flit %h left on tx%0d at %s", flit, behind_sent[i].port,
                                          at));
      end
    end
    if (opener != null && open_port < 0)
      behind_misses.push_back("the head taken before the failing flit never left");
    else if (opener != null && !closed)
      behind_misses.push_back("no abort tail closed the packet open before the failing flit");
  endfunction

  // The port shows FAILED with exactly the one cause, and every miss of the case is listed.
  task automatic report_behind(int port, int cause, string name, inout int failed_cases);
    bit [31:0] value;
    wait_state(port, LINK_FAILED, 200);
    reg_read(port_reg(port, OFS_STATUS), value);
    if ((value & ~(32'(1) << STATUS_RX_EMPTY)) != status_value(LINK_FAILED, 0, 1 << cause))
      behind_misses.push_back($sformatf("STATUS %h, expected FAILED with cause %0d only", value,
                                        cause));
    behind_port = -1;
    if (behind_misses.size() == 0)
      $display("behind a failing flit, %s: STATUS %h, nothing taken", name, value);
    foreach (behind_misses[i])
      $display("behind a failing flit, %s: MISS %s", name, behind_misses[i]);
    if (behind_misses.size() != 0)
      failed_cases++;
  endtask

  function automatic bit partner_silent(int port);
    if (!partner[port].idle() || partner[port].ack_due || partner[port].nak_due)
      return 0;
    foreach (partner[port].to_switch[i])
      if (partner[port].to_switch[i].valid)
        return 0;
    return 1;
  endfunction

  // Port 1 is up and idle. A flit that fails a check reaches it, and gap cycles later a
  // good single or head on VC 1 for socket 6, which would leave on port 3, with the
  // sequence number that the port expects. The bench drives the pins, so that the flits
  // land in exactly those cycles.
  task automatic behind_up_case(int cause, int gap, bit head, inout int failed_cases);
    int port;
    int seq;
    bit [7:0] ack;
    ref_packet opener;
    ref_packet failing;
    ref_packet follower;
    bit [111:0] failing_body;
    bit [111:0] follower_body;
    bit [111:0] body;
    bit [128:0] script[$];
    int failing_index;
    longint planned;
    longint failing_cycle;
    longint start;
    string name;
    port = 1;

    // the partner stops with nothing on the wire and every flit acknowledged
    start = cycle;
    while (!partner_silent(port)) begin
      if (cycle - start > 400)
        fail($sformatf("the partner of port %0d never fell silent", port));
      clocks(1);
    end
    expect_failure(port);
    direct_port = port;
    clocks(2);
    seq = mod256(partner[port].next_seq);
    ack = 8'(partner[port].expected - 1);
    opener = null;
    failing = null;

    // for the framing error, a packet open on VC 0 well before
    if (cause == CAUSE_FRAMING) begin
      opener = model.new_packet(port, 0, 7, 0, port, 7, random);
      model.route_head(opener);
      body = opener.flits[0];
      body[105:88] = {8'(seq), 2'(ACK_ACK), ack};
      script.push_back({1'b1, seal(body)});
      repeat (10)
        script.push_back('0);
      seq = mod256(seq + 1);
    end

    // the failing flit
    case (cause)
      CAUSE_VC_RANGE: begin
        failing_body = make_body(7, 1, seq, ACK_ACK, ack, 0);
        name = "VC_RANGE (kind 7)";
      end
      CAUSE_FRAMING: begin
        failing = model.new_packet(port, 0, 7, 0, port, 7, random);
        model.route_head(failing);
        failing_body = failing.flits[0];
        failing_body[105:88] = {8'(seq), 2'(ACK_ACK), ack};
        name = "FRAMING (head on VC 0 inside a packet)";
      end
      default: begin
        failing_body = make_body(KIND_CONTROL, 0, 0, ACK_START, 0, 88'(partner[port].session));
        name = "START (SEEN = 0 of the partner session)";
      end
    endcase
    failing_index = script.size();
    script.push_back({1'b1, seal(failing_body)});

    // the good flit behind it
    follower = model.new_packet(port, 1, 6, 1, port, head ? 7 : 1, random);
    model.route_head(follower);
    follower_body = follower.flits[0];
    follower_body[105:88] = {8'(seq), 2'(ACK_ACK), ack};
    repeat (gap - 1)
      script.push_back('0);
    script.push_back({1'b1, seal(follower_body)});
    name = $sformatf("port %0d, %s, %s with sequence %0d at t+%0d", port, name,
                     head ? string'("head") : string'("single"), seq, gap);

    @(negedge clk);
    planned = cycle + 1 + failing_index;
    watch_behind(port);
    direct_queue = script;
    clocks(script.size() + 40);
    failing_cycle = received_at(failing_body);
    if (failing_cycle != planned || received_at(follower_body) != planned + gap)
      fail($sformatf("%s: the flits reached the port in cycles %0d and %0d, planned %0d and %0d",
                     name, failing_cycle, received_at(follower_body), planned, planned + gap));
    judge_behind(port, failing_cycle, seq, failing, follower, opener);
    report_behind(port, cause, name, failed_cases);

    // the partner gets its pins back silent, and the link restarts
    partner[port].restart(0);
    direct_port = -1;
    recover_port(port, cause);
  endtask

  task automatic behind_up_sweep();
    int causes[3] = '{CAUSE_VC_RANGE, CAUSE_FRAMING, CAUSE_START};
    int failed_cases;
    failed_cases = 0;
    foreach (causes[c])
      for (int head = 0; head < 2; head++)
        for (int gap = 1; gap <= 3; gap++)
          behind_up_case(causes[c], gap, head, failed_cases);
    if (failed_cases != 0)
      fail($sformatf("port 1 took, forwarded, acked or credited a flit behind a failing flit in %0d of 18 cases",
                     failed_cases));
  endtask

  // Port 0 is starting and has the partner's answer. A data flit of sequence 0 reaches it one
  // cycle before its first counted start with SEEN = 1 and fails it (NOT_UP), and gap cycles
  // later a good single or head of sequence 0 for socket 1 follows.
  task automatic behind_start_case(int port, int window, int gap, bit head,
                                   inout int failed_cases);
    ref_packet failing;
    ref_packet follower;
    int answer_session;
    int length;
    longint failing_cycle;
    longint follower_cycle;
    string name;
    silent_restart(port);
    clear_exchange(port);
    answer_session = mod256(partner[port].session + 5);
    failing = model.new_packet(port, 0, port ^ 1, 0, port, 1, random);
    follower = model.new_packet(port, 1, port ^ 1, 1, port, head ? 7 : 1, random);
    partner[port].start_script.push_back(make_body(KIND_CONTROL, 0, 0, ACK_START, 1,
                                                   {72'd0, 8'(session_now[port]), 8'(answer_session)}));
    repeat (window - 2)
      partner[port].start_script.push_back(SCRIPT_GAP);
    partner[port].start_script.push_back(failing.flits[0]);
    repeat (gap - 1)
      partner[port].start_script.push_back(SCRIPT_GAP);
    partner[port].start_script.push_back(follower.flits[0]);
    length = partner[port].start_script.size();
    name = $sformatf("port %0d starting, NOT_UP, %s with sequence 0 at t+%0d", port,
                     head ? string'("head") : string'("single"), gap);

    watch_behind(port);
    partner[port].enable();
    clocks(length + partner[port].delay + 40);
    failing_cycle = received_at(failing.flits[0]);
    follower_cycle = received_at(follower.flits[0]);
    if (failing_cycle < 0 || follower_cycle != failing_cycle + gap ||
        tx_answer_first[answer_session] != failing_cycle + 1)
      fail($sformatf("%s: the flits reached the port in cycles %0d and %0d, and its first counted start left in %0d",
                     name, failing_cycle, follower_cycle, tx_answer_first[answer_session]));
    judge_behind(port, failing_cycle, 0, failing, follower, null);
    report_behind(port, CAUSE_NOT_UP, name, failed_cases);
  endtask

  task automatic behind_start_sweep(int port, int window);
    int failed_cases;
    failed_cases = 0;
    for (int head = 0; head < 2; head++)
      for (int gap = 1; gap <= 3; gap++)
        behind_start_case(port, window, gap, head, failed_cases);
    if (failed_cases != 0)
      fail($sformatf("port %0d took, forwarded, acked or credited a flit behind a failing flit in %0d of 6 start window cases",
                     port, failed_cases));
  endtask

  // ------------------------------------------------------------------ main

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace=%d", trace))
      trace = 0;
    random = new(seed * 7919 + test.len());
    for (int p = 0; p < 4; p++) begin
      traffic_dest[p] = '{0};
      traffic_class[p] = '{0};
    end
    case (test)
      "workload":        run_workload();
      "latency":         run_latency();
      "routing":         run_routing();
      "errors":          run_errors();
      "retry_limit":     run_retry_limit();
      "backpressure":    run_backpressure();
      "partner_restart": run_partner_restart();
      "axi":             run_axi();
      "reset_core":      run_reset_core();
      "reset_axi":       run_reset_axi();
      "protocol_errors": run_protocol_errors();
      "start_races":     run_start_races();
      default:           fail($sformatf("unknown test %s", test));
    endcase
  end

  // watchdog
  initial begin
    #(200_000 * 1.2195);
    fail("watchdog: the run did not finish");
  end

endmodule
