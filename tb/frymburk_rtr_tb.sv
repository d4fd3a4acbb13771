// Router top-level testbench

`timescale 1ns / 1ps

module frymburk_rtr_tb;

  import rtr_pkg::*;
  import rtr_ref_model::*;
  import rtr_tb_pkg::*;

  localparam int ERROR_LIMIT = 20;
  localparam int AXI_TIMEOUT = 400;
  localparam int LINK_TIMEOUT = 400;
  localparam int ROUTE_IDS = 16;
  localparam int RESET_CYCLES = 20;
  localparam int NEVER = 32'h7FFF_FFFF;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [PORTS-1:0] READ_POINTER_PORTS = 8'b0101_1001;
  localparam int MEETING_INPUTS [2] = '{3, 6};
  localparam int STALE_INPUTS [2] = '{2, 4};
  localparam logic [15:0] ORPHAN_COUNT_ADDRESS = 16'h0028;
  localparam int LONG_PACKET_BODIES = 8300;
  localparam int TEST_CYCLES = 60000;
  localparam int HANG_CYCLES = 400;
  localparam int BIST_CYCLES = 4000;
  localparam int BEYOND_TABLE_ID = 60;

  // Edges from the first edge that samples rx<p>_alive low to the transmit sample of another input's head that
  // waits for the output VC of the cut packet, once every flit of that packet has left. The packet ends 1 edge
  // later and its output VC is freed 2 edges after that (Interface, Ready, alive and credits, and Packets). The
  // request register loaded at the freeing edge already sees the VC free, because the next requests are computed
  // against the output VCs after that cycle's outcome (Specification, Allocation loop), so the grant comes 1 edge
  // later, and a grant at SA is sampled 4 edges on, at the receiver's edge 8 (Specification, Pipeline).
  localparam int ALIVE_FALL_TO_HEAD = 8;

  // Clocks and resets
  real period_ns;
  bit clk;
  bit axi_clk;
  logic rst_n;
  logic axi_rst_n;
  int edge_count;
  int axi_edge_count;
  int watchdog_edges;

  // Link pins
  logic rx_valid [PORTS];
  logic [63:0] rx_code [PORTS];
  logic [1:0] rx_type [PORTS];
  logic rx_vc [PORTS];
  logic rx_alive [PORTS];
  wire [1:0] rx_credit [PORTS];
  wire rx_ready [PORTS];
  wire tx_valid [PORTS];
  wire [63:0] tx_code [PORTS];
  wire [1:0] tx_type [PORTS];
  wire tx_vc [PORTS];
  wire tx_alive [PORTS];
  logic [1:0] tx_credit [PORTS];
  logic tx_ready [PORTS];

  // AXI4-Lite pins
  logic [15:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;

  // Test pins
  logic scan_en;
  logic scan_mode;
  logic [9:0] scan_in;
  wire [9:0] scan_out;

  frymburk_rtr dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .rx0_valid(rx_valid[0]),
    .rx0_code(rx_code[0]),
    .rx0_type(rx_type[0]),
    .rx0_vc(rx_vc[0]),
    .rx0_alive(rx_alive[0]),
    .rx0_credit(rx_credit[0]),
    .rx0_ready(rx_ready[0]),
    .tx0_valid(tx_valid[0]),
    .tx0_code(tx_code[0]),
    .tx0_type(tx_type[0]),
    .tx0_vc(tx_vc[0]),
    .tx0_alive(tx_alive[0]),
    .tx0_credit(tx_credit[0]),
    .tx0_ready(tx_ready[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_code(rx_code[1]),
    .rx1_type(rx_type[1]),
    .rx1_vc(rx_vc[1]),
    .rx1_alive(rx_alive[1]),
    .rx1_credit(rx_credit[1]),
    .rx1_ready(rx_ready[1]),
    .tx1_valid(tx_valid[1]),
    .tx1_code(tx_code[1]),
    .tx1_type(tx_type[1]),
    .tx1_vc(tx_vc[1]),
    .tx1_alive(tx_alive[1]),
    .tx1_credit(tx_credit[1]),
    .tx1_ready(tx_ready[1]),
    .rx2_valid(rx_valid[2]),
    .rx2_code(rx_code[2]),
    .rx2_type(rx_type[2]),
    .rx2_vc(rx_vc[2]),
    .rx2_alive(rx_alive[2]),
    .rx2_credit(rx_credit[2]),
    .rx2_ready(rx_ready[2]),
    .tx2_valid(tx_valid[2]),
    .tx2_code(tx_code[2]),
    .tx2_type(tx_type[2]),
    .tx2_vc(tx_vc[2]),
    .tx2_alive(tx_alive[2]),
    .tx2_credit(tx_credit[2]),
    .tx2_ready(tx_ready[2]),
    .rx3_valid(rx_valid[3]),
    .rx3_code(rx_code[3]),
    .rx3_type(rx_type[3]),
    .rx3_vc(rx_vc[3]),
    .rx3_alive(rx_alive[3]),
    .rx3_credit(rx_credit[3]),
    .rx3_ready(rx_ready[3]),
    .tx3_valid(tx_valid[3]),
    .tx3_code(tx_code[3]),
    .tx3_type(tx_type[3]),
    .tx3_vc(tx_vc[3]),
    .tx3_alive(tx_alive[3]),
    .tx3_credit(tx_credit[3]),
    .tx3_ready(tx_ready[3]),
    .rx4_valid(rx_valid[4]),
    .rx4_code(rx_code[4]),
    .rx4_type(rx_type[4]),
    .rx4_vc(rx_vc[4]),
    .rx4_alive(rx_alive[4]),
    .rx4_credit(rx_credit[4]),
    .rx4_ready(rx_ready[4]),
    .tx4_valid(tx_valid[4]),
    .tx4_code(tx_code[4]),
    .tx4_type(tx_type[4]),
    .tx4_vc(tx_vc[4]),
    .tx4_alive(tx_alive[4]),
    .tx4_credit(tx_credit[4]),
    .tx4_ready(tx_ready[4]),
    .rx5_valid(rx_valid[5]),
    .rx5_code(rx_code[5]),
    .rx5_type(rx_type[5]),
    .rx5_vc(rx_vc[5]),
    .rx5_alive(rx_alive[5]),
    .rx5_credit(rx_credit[5]),
    .rx5_ready(rx_ready[5]),
    .tx5_valid(tx_valid[5]),
    .tx5_code(tx_code[5]),
    .tx5_type(tx_type[5]),
    .tx5_vc(tx_vc[5]),
    .tx5_alive(tx_alive[5]),
    .tx5_credit(tx_credit[5]),
    .tx5_ready(tx_ready[5]),
    .rx6_valid(rx_valid[6]),
    .rx6_code(rx_code[6]),
    .rx6_type(rx_type[6]),
    .rx6_vc(rx_vc[6]),
    .rx6_alive(rx_alive[6]),
    .rx6_credit(rx_credit[6]),
    .rx6_ready(rx_ready[6]),
    .tx6_valid(tx_valid[6]),
    .tx6_code(tx_code[6]),
    .tx6_type(tx_type[6]),
    .tx6_vc(tx_vc[6]),
    .tx6_alive(tx_alive[6]),
    .tx6_credit(tx_credit[6]),
    .tx6_ready(tx_ready[6]),
    .rx7_valid(rx_valid[7]),
    .rx7_code(rx_code[7]),
    .rx7_type(rx_type[7]),
    .rx7_vc(rx_vc[7]),
    .rx7_alive(rx_alive[7]),
    .rx7_credit(rx_credit[7]),
    .rx7_ready(rx_ready[7]),
    .tx7_valid(tx_valid[7]),
    .tx7_code(tx_code[7]),
    .tx7_type(tx_type[7]),
    .tx7_vc(tx_vc[7]),
    .tx7_alive(tx_alive[7]),
    .tx7_credit(tx_credit[7]),
    .tx7_ready(tx_ready[7]),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  string test_name;
  string test_names [$];
  int seed;
  int seeds [$];
  bit verbose;
  tb_random random;
  rtr_router_model model;
  rtr_link_sender senders [PORTS];
  rtr_link_receiver receivers [PORTS];
  bit bench_running;
  int error_count;
  int core_reset_from;
  int core_reset_to;
  int axi_reset_from;
  int axi_reset_to;
  int rx_low_cycles [PORTS];
  bit rx_ready_before [PORTS];
  bit rx_alive_before [PORTS];
  int alive_fall_edge [PORTS];
  int watch_output;
  int watch_source;
  logic watch_vc;
  int watch_edge;
  bit tx_alive_before [PORTS];
  bit tx_ready_low_seen [PORTS];
  int rx_ready_falls [PORTS];
  bit bist_stop_pending [PORTS];
  int window_start;
  int window_end;
  int window_flits [PORTS];
  int delivered_port [PORTS];
  int delivered_from [PORTS][VCS];
  int expected_abort;
  int expected_illegal;
  int expected_parity;
  bit expect_bist_done;
  bit axi_outstanding;

  typedef struct {
    bit aborted;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    int write_accept_edge;
    int read_accept_edge;
    int done_edge;
  } axi_result_t;

  // Progress and errors
  function automatic void note(input string message);
    $display("[edge %0d] %s", edge_count, message);
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR [edge %0d] %s", edge_count, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
  endfunction

  // Clocks, with axi_clk rising on every other clk rising edge
  initial begin : clocks
    clk = 1'b0;
    axi_clk = 1'b0;
    edge_count = 0;
    axi_edge_count = 0;
    watchdog_edges = TEST_CYCLES;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.518;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      edge_count++;
      if (axi_clk) begin
        axi_edge_count++;
      end
      if (edge_count > watchdog_edges) begin
        $display("ERROR [edge %0d] watchdog: the run did not finish within %0d cycles", edge_count, watchdog_edges);
        $display("BENCH FAIL");
        $fatal(1, "bench failed");
      end
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  function automatic bit core_in_reset(input int at_edge);
    return at_edge >= core_reset_from && at_edge <= core_reset_to;
  endfunction

  // The output registers take the reset through their data path, so the pins show it one edge after the logic,
  // both when it enters reset and when it leaves
  function automatic bit core_outputs_reset(input int at_edge);
    return at_edge > core_reset_from && (core_reset_to == NEVER || at_edge <= core_reset_to + 1);
  endfunction

  function automatic bit axi_outputs_reset(input int at_axi_edge);
    return at_axi_edge > axi_reset_from && (axi_reset_to == NEVER || at_axi_edge <= axi_reset_to + 1);
  endfunction

  // Run the link models half a cycle before each clk edge
  always @(negedge clk) begin
    if (bench_running) begin
      link_tick();
    end
  end

  function automatic void link_tick();
    int now;
    bit in_reset;
    bit outputs_reset;
    int lost;
    int freed;
    int last_flits;
    int last_credits;
    now = edge_count + 1;
    in_reset = core_in_reset(now);
    outputs_reset = core_outputs_reset(now);
    for (int p = 0; p < PORTS; p++) begin
      receive_side(p, now, in_reset, outputs_reset);
      transmit_side(p, now, in_reset, outputs_reset);
    end

    // Reset the model only after the edge at which the logic enters reset. What the pins show at that edge was
    // driven before the reset, so its flits and credit pulses are checked against the flits still held.
    if (now == core_reset_from) begin
      last_flits = 0;
      last_credits = 0;
      for (int p = 0; p < PORTS; p++) begin
        last_flits += (tx_valid[p] === 1'b1);
        last_credits += (rx_credit[p][0] === 1'b1) + (rx_credit[p][1] === 1'b1);
      end
      lost = model.core_reset();
      note($sformatf("core reset reaches the logic at edge %0d, %0d flits in flight are lost", now, lost));
      if (last_flits > 0 || last_credits > 0) begin
        note($sformatf("%0d flits and %0d credit pulses at edge %0d were sent before the reset", last_flits,
                       last_credits, now));
      end
      for (int p = 0; p < PORTS; p++) begin
        tx_ready_low_seen[p] = 1'b0;
        bist_stop_pending[p] = 1'b0;
      end
    end

    // Free the output VCs of packets that lost their tail once their flits have left
    for (int p = 0; p < PORTS; p++) begin
      freed = model.orphan_tick(p, now);
      if (freed > 0) begin
        note($sformatf("input %0d frees %0d output VCs of packets that lost their tail by edge %0d", p, freed, now));
      end
    end

    // Check no AXI response comes unasked
    if (!axi_outstanding && axi_rst_n === 1'b1 && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)) begin
      fail("AXI response with no access outstanding");
    end

    // Check the AXI4-Lite outputs hold their reset values
    if (axi_clk === 1'b0 && axi_outputs_reset(axi_edge_count + 1)) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
          s_axi_rvalid !== 1'b0) begin
        fail($sformatf("AXI4-Lite ready or valid not low at axi_clk edge %0d with the slave's outputs in reset",
                       axi_edge_count + 1));
      end
    end

    // Check the register port stays closed in core reset, once the AXI4-Lite reset of the power-up has
    // also acted, since a netlist starts from any state
    if (now >= core_reset_from + 4 && now >= 10 && (core_reset_to == NEVER || now <= core_reset_to - 2)) begin
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1) begin
        fail("the AXI4-Lite slave takes an access while the core is in reset");
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      while (senders[p].errors.size() > 0) begin
        fail(senders[p].errors.pop_front());
      end
      while (receivers[p].errors.size() > 0) begin
        fail(receivers[p].errors.pop_front());
      end
    end
    take_sram_errors();
  endfunction

  // Count what the memory model found at the macro pins
  function automatic void take_sram_errors();
    while (sram_errors.size() > 0) begin
      fail(sram_errors.pop_front());
    end
  endfunction

  function automatic void receive_side(input int p, input int now, input bit in_reset, input bit outputs_reset);
    logic ready_pin;
    logic [1:0] credit_pin;
    bit valid;
    logic [63:0] code;
    logic [1:0] flit_type;
    logic vc;
    outcome_e outcome;
    string remark;
    ready_pin = rx_ready[p];
    credit_pin = rx_credit[p];
    if ($isunknown(ready_pin) || $isunknown(credit_pin)) begin
      fail($sformatf("rx%0d_ready or rx%0d_credit unknown at edge %0d", p, p, now));
    end
    if (outputs_reset && (ready_pin !== 1'b0 || credit_pin !== 2'b00)) begin
      fail($sformatf("rx%0d_ready or rx%0d_credit high at edge %0d with the core's outputs in reset", p, p, now));
    end

    // Count credits and track ready
    for (int v = 0; v < VCS; v++) begin
      if (credit_pin[v] === 1'b1 && !model.credit_returned(p, v)) begin
        fail($sformatf("rx%0d_credit[%0d] pulsed at edge %0d with no flit of that VC held", p, v, now));
      end
    end
    // Check that ready stayed low for the stop time before it rose again
    if (ready_pin === 1'b1 && !rx_ready_before[p] && rx_ready_falls[p] > 0 && rx_low_cycles[p] < STOP_CYCLES) begin
      fail($sformatf("rx%0d_ready rose at edge %0d after only %0d cycles low", p, now, rx_low_cycles[p]));
    end
    rx_low_cycles[p] = (ready_pin === 1'b1) ? 0 : rx_low_cycles[p] + 1;
    if (ready_pin === 1'b1 && !rx_ready_before[p]) begin
      if (model.occupancy[p][0] != 0 || model.occupancy[p][1] != 0) begin
        fail($sformatf("rx%0d_ready rose at edge %0d while %0d and %0d credits were still owed on VC 0 and 1",
                       p, now, model.occupancy[p][0], model.occupancy[p][1]));
      end
    end
    if (ready_pin !== 1'b1 && rx_ready_before[p]) begin
      rx_ready_falls[p]++;
    end
    rx_ready_before[p] = ready_pin === 1'b1;

    // End the open packets once the stop time after an accepted BIST start has run out
    if (bist_stop_pending[p] && rx_low_cycles[p] > STOP_CYCLES && !in_reset) begin
      model.end_open_packets(p, now);
      bist_stop_pending[p] = 1'b0;
    end

    // Send the flit for this edge
    valid = senders[p].drive(now, code, flit_type, vc);
    rx_valid[p] = valid;
    if (valid) begin
      rx_code[p] = code;
      rx_type[p] = flit_type;
      rx_vc[p] = vc;
    end
    rx_alive[p] = senders[p].alive;
    if (rx_alive_before[p] && !senders[p].alive) begin
      alive_fall_edge[p] = now;
    end

    // End the open packets at the edge after the first one that samples alive low
    if (rx_alive_before[p] && !senders[p].alive && !in_reset) begin
      model.end_open_packets(p, now + 1);
    end
    rx_alive_before[p] = senders[p].alive;
    if (valid) begin
      outcome = model.ingress(p, code, flit_type, vc, now, rx_low_cycles[p], in_reset, remark);
      if (remark != "") begin
        fail(remark);
      end
      if (verbose) begin
        note($sformatf("rx%0d %016h type %02b vc %0d: %s", p, code, flit_type, vc, outcome_name(outcome)));
      end
    end
    senders[p].observe(now, ready_pin === 1'b1, {credit_pin[1] === 1'b1, credit_pin[0] === 1'b1});
  endfunction

  function automatic void transmit_side(input int p, input int now, input bit in_reset, input bit outputs_reset);
    logic valid_pin;
    logic [63:0] code_pin;
    logic [1:0] type_pin;
    logic vc_pin;
    logic alive_pin;
    bit ready_out;
    bit [1:0] credit_out;
    string message;
    valid_pin = tx_valid[p];
    code_pin = tx_code[p];
    type_pin = tx_type[p];
    vc_pin = tx_vc[p];
    alive_pin = tx_alive[p];
    if ($isunknown(valid_pin) || $isunknown(alive_pin)) begin
      fail($sformatf("tx%0d_valid or tx%0d_alive unknown at edge %0d", p, p, now));
    end
    if (valid_pin === 1'b1 && ($isunknown(code_pin) || $isunknown(type_pin) || $isunknown(vc_pin))) begin
      fail($sformatf("tx%0d carries an unknown flit at edge %0d", p, now));
    end
    if (outputs_reset && (valid_pin !== 1'b0 || alive_pin !== 1'b0)) begin
      fail($sformatf("tx%0d_valid or tx%0d_alive high at edge %0d with the core's outputs in reset", p, p, now));
    end

    // Drive the receiver outputs
    receivers[p].drive(now, ready_out, credit_out);
    tx_ready[p] = ready_out;
    tx_credit[p] = credit_out;
    if (receivers[p].excess_counted > 0) begin
      model.add_count(p, CNT_CREDIT_EXCESS, receivers[p].excess_counted);
      receivers[p].excess_counted = 0;
    end

    // Check tx alive
    if (alive_pin === 1'b1 && !tx_alive_before[p] && !tx_ready_low_seen[p]) begin
      fail($sformatf("tx%0d_alive rose at edge %0d before the router could have seen tx%0d_ready low", p, now, p));
    end
    if (alive_pin !== 1'b1 && tx_alive_before[p] && !in_reset) begin
      fail($sformatf("tx%0d_alive fell at edge %0d with the core out of reset", p, now));
    end
    tx_alive_before[p] = alive_pin === 1'b1;
    if (!in_reset && !ready_out) begin
      tx_ready_low_seen[p] = 1'b1;
    end

    // Check the flit sent at this edge
    receivers[p].observe(now, valid_pin === 1'b1, vc_pin, alive_pin === 1'b1);
    if (valid_pin === 1'b1) begin
      if (!model.egress(p, code_pin, type_pin, vc_pin, now, message)) begin
        fail(message);
      end else begin
        delivered_from[tag_source(code_pin)][vc_pin]++;
        if (verbose) begin
          note($sformatf("tx%0d %016h type %02b vc %0d after %0d cycles", p, code_pin, type_pin, vc_pin,
                         model.last_latency));
        end
      end
      if (p == watch_output && vc_pin == watch_vc && tag_source(code_pin) == watch_source && watch_edge == NEVER) begin
        watch_edge = now;
      end
      delivered_port[p]++;
      if (now >= window_start && now < window_end) begin
        window_flits[p]++;
      end
    end
  endfunction

  // Waits, each ending just after a clk rising edge
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic bit links_up();
    for (int p = 0; p < PORTS; p++) begin
      if (!senders[p].running() || !receivers[p].link_up() || rx_ready[p] !== 1'b1 || tx_alive[p] !== 1'b1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_links_up(input int timeout);
    int waited;
    waited = 0;
    while (!links_up()) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        for (int p = 0; p < PORTS; p++) begin
          note($sformatf("port %0d: sender state %0d alive %0d, rx ready %b, receiver ready %0d, tx alive %b",
                         p, senders[p].state, senders[p].alive, rx_ready[p], receivers[p].ready, tx_alive[p]));
        end
        fail($sformatf("links not up within %0d cycles", timeout));
        return;
      end
    end
  endtask

  function automatic bit drained();
    for (int p = 0; p < PORTS; p++) begin
      if (!senders[p].idle() || !receivers[p].drained()) begin
        return 1'b0;
      end
    end
    return model.pending_flits() == 0;
  endfunction

  task automatic wait_drained(input int timeout);
    int waited;
    waited = 0;
    while (!drained()) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int v = 0; v < VCS; v++) begin
            if (model.expected[p][v].size() > 0) begin
              note($sformatf("input %0d VC %0d: %0d flits not delivered, first with sequence %0d",
                             p, v, model.expected[p][v].size(), tag_sequence(model.expected[p][v][0].code)));
            end
          end
          if (!senders[p].idle()) begin
            note($sformatf("sender %0d still holds flits, credits %0d and %0d", p, senders[p].credits[0],
                           senders[p].credits[1]));
          end
        end
        fail($sformatf("traffic did not drain within %0d cycles, %0d flits outstanding", timeout,
                       model.pending_flits()));
        return;
      end
    end
    wait_cycles(40);
  endtask

  task automatic wait_until_received(input int port, input int vc, input int count, input int timeout);
    int target;
    int waited;
    target = receivers[port].received_vc[vc] + count;
    waited = 0;
    while (receivers[port].received_vc[vc] < target) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("output %0d VC %0d received %0d of %0d more flits within %0d cycles", port, vc,
                       count - (target - receivers[port].received_vc[vc]), count, timeout));
        return;
      end
    end
  endtask

  // AXI4-Lite master, driven half a clk cycle before each axi_clk rising edge
  task automatic axi_wait_edge();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b0);
  endtask

  task automatic axi_transfer(input bit do_write, input logic [15:0] write_address, input logic [31:0] write_data,
                              input logic [3:0] write_strobe, input bit do_read, input logic [15:0] read_address,
                              output axi_result_t result, input bit immediate = 1'b0);
    bit address_done;
    bit data_done;
    bit response_done;
    bit read_done;
    bit read_response_done;
    bit address_before;
    bit data_before;
    bit read_before;
    int cycles;
    result.aborted = 1'b0;
    result.write_response = 2'b00;
    result.read_response = 2'b00;
    result.read_data = '0;
    result.write_accept_edge = 0;
    result.read_accept_edge = 0;
    result.done_edge = 0;
    address_done = !do_write;
    data_done = !do_write;
    response_done = !do_write;
    read_done = !do_read;
    read_response_done = !do_read;
    if (!immediate) begin
      axi_wait_edge();
    end
    axi_outstanding = 1'b1;

    // Present the requests
    s_axi_awaddr = write_address;
    s_axi_awvalid = do_write;
    s_axi_wdata = write_data;
    s_axi_wstrb = write_strobe;
    s_axi_wvalid = do_write;
    s_axi_araddr = read_address;
    s_axi_arvalid = do_read;
    cycles = 0;
    forever begin
      if (axi_rst_n !== 1'b1) begin
        result.aborted = 1'b1;
        break;
      end
      address_before = address_done;
      data_before = data_done;
      read_before = read_done;

      // Take responses, which must follow their requests
      if (s_axi_bvalid === 1'b1) begin
        if (!do_write || response_done || !address_before || !data_before) begin
          fail("AXI write response with no write accepted");
        end else begin
          response_done = 1'b1;
          result.write_response = s_axi_bresp;
        end
      end
      if (s_axi_rvalid === 1'b1) begin
        if (!do_read || read_response_done || !read_before) begin
          fail("AXI read response with no read accepted");
        end else begin
          read_response_done = 1'b1;
          result.read_response = s_axi_rresp;
          result.read_data = s_axi_rdata;
        end
      end

      // Note requests taken at the coming edge
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        result.write_accept_edge = edge_count + 1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
      end
      if (do_write && address_done != data_done) begin
        fail("s_axi_awready and s_axi_wready not raised together");
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_done = 1'b1;
        result.read_accept_edge = edge_count + 1;
      end
      if (address_done && data_done && response_done && read_done && read_response_done) begin
        break;
      end
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("AXI access hangs (write %0d to %04h, read %0d from %04h)", do_write, write_address,
                       do_read, read_address));
        result.aborted = 1'b1;
        break;
      end
      axi_wait_edge();
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      if (read_done) begin
        s_axi_arvalid = 1'b0;
      end
    end
    result.done_edge = edge_count + 1;
    axi_wait_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    axi_outstanding = 1'b0;
    if (!result.aborted) begin
      if (do_write && result.write_response != RESP_OKAY && result.write_response != RESP_SLVERR) begin
        fail($sformatf("write to %04h answered %02b", write_address, result.write_response));
      end
      if (do_read && result.read_response != RESP_OKAY && result.read_response != RESP_SLVERR) begin
        fail($sformatf("read from %04h answered %02b", read_address, result.read_response));
      end
    end
    @(posedge clk);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    axi_result_t result;
    axi_transfer(1'b1, address, data, 4'hF, 1'b0, 16'h0, result);
    if (result.aborted || result.write_response != RESP_OKAY) begin
      fail($sformatf("write of %08h to %04h: response %02b", data, address, result.write_response));
    end
  endtask

  task automatic reg_write_response(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    axi_result_t result;
    axi_transfer(1'b1, address, data, 4'hF, 1'b0, 16'h0, result);
    response = result.aborted ? 2'bxx : result.write_response;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    axi_result_t result;
    axi_transfer(1'b0, 16'h0, 32'h0, 4'h0, 1'b1, address, result);
    if (result.aborted || result.read_response != RESP_OKAY) begin
      fail($sformatf("read of %04h: response %02b", address, result.read_response));
    end
    data = result.read_data;
  endtask

  task automatic reg_read_response(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_result_t result;
    axi_transfer(1'b0, 16'h0, 32'h0, 4'h0, 1'b1, address, result);
    data = result.read_data;
    response = result.aborted ? 2'bxx : result.read_response;
  endtask

  task automatic check_reg(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s (%04h) reads %08h, expected %08h under mask %08h", name, address, value, expected, mask));
    end
  endtask

  task automatic check_slverr(input logic [15:0] address, input bit do_write, input bit unmapped, input string name);
    logic [31:0] value;
    logic [1:0] response;
    string access;
    access = do_write ? "write" : "read";
    if (do_write) begin
      reg_write_response(address, 32'h0000_0101, response);
    end else begin
      reg_read_response(address, value, response);
    end
    if (response !== RESP_SLVERR) begin
      fail($sformatf("%s of %s (%04h) answered %02b, expected SLVERR", access, name, address, response));
    end else if (!do_write && unmapped && value !== 32'h0) begin
      fail($sformatf("read of unmapped %04h returned %08h, expected 0", address, value));
    end
  endtask

  // Register addresses
  function automatic logic [15:0] port_address(input int port, input int offset);
    return 16'(32'h1000 + port * 32'h400 + offset);
  endfunction

  function automatic logic [15:0] dest_address(input int port, input int entry);
    return port_address(port, int'(PREG_DEST_BASE) + 4 * entry);
  endfunction

  function automatic logic [31:0] fault_value(input int bits, input int input_port, input int output_port);
    return 32'(bits) | (32'(input_port) << 8) | (32'(output_port) << 12);
  endfunction

  // Destination tables
  function automatic void refresh_routes();
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        senders[p].route_ids[q].delete();
      end
      for (int e = 0; e < DEST_ENTRIES && e < 128; e++) begin
        if (model.route_usable(p, e)) begin
          senders[p].route_ids[model.entry_port[p][e]].push_back(e);
        end
      end
    end
  endfunction

  task automatic configure_tables();
    logic [31:0] data;
    note("loading the destination tables");
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < ROUTE_IDS; e++) begin
        data = 32'h100 | 32'((e + p) % PORTS);
        reg_write(dest_address(p, e), data);
        model.table_write(p, e, data);
      end
    end
    refresh_routes();
  endtask

  // Rewrite an entry in use, so lookups near the write may see either value
  task automatic table_write_live(input int port, input int entry, input logic [31:0] data);
    model.table_write_begin(port, entry, data);
    reg_write(dest_address(port, entry), data);
    wait_cycles(4);
    model.table_write_end(port, entry);
    refresh_routes();
  endtask

  // Traffic
  function automatic void start_traffic(input int port, input logic [PORTS-1:0] outputs, input int length_min,
                                        input int length_max, input int rate);
    senders[port].targets.delete();
    for (int q = 0; q < PORTS; q++) begin
      if (outputs[q]) begin
        senders[port].targets.push_back(q);
      end
    end
    senders[port].length_min = length_min;
    senders[port].length_max = length_max;
    senders[port].rate_permille = rate;
    senders[port].vc_mask = 2'b11;
    senders[port].generate_enable = 1'b1;
  endfunction

  function automatic void stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      senders[p].generate_enable = 1'b0;
    end
  endfunction

  function automatic void receivers_full_speed();
    for (int q = 0; q < PORTS; q++) begin
      receivers[q].hold = 1'b0;
      receivers[q].drain_permille = 1000;
      receivers[q].pulse_delay = 0;
    end
  endfunction

  function automatic int delivered_total();
    int total;
    total = 0;
    for (int q = 0; q < PORTS; q++) begin
      total += delivered_port[q];
    end
    return total;
  endfunction

  // Resets
  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_from = edge_count + 4;
    core_reset_to = NEVER;
    note("rst_n asserted");
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    core_reset_to = edge_count + 3;
    note("rst_n released");
    @(posedge clk);
  endtask

  task automatic restart_after_core_reset(input int link_timeout);
    wait_links_up(link_timeout);
    configure_tables();
    expected_abort = 0;
    expected_illegal = 0;
    expected_parity = 0;
    expect_bist_done = 1'b0;
  endtask

  // Counters
  task automatic check_port_counters(input string where, input int first_port, input int last_port);
    logic [31:0] value;
    int expected;
    for (int p = first_port; p <= last_port; p++) begin
      for (int c = 0; c < PORT_COUNTERS; c++) begin
        reg_read(port_address(p, 4 * c), value);
        expected = model.expected_count(p, c);
        if (c == CNT_POINTER_PARITY && model.pointer_parity_injected[p]) begin
          if (value == 0) begin
            fail($sformatf("%s: port %0d POINTER_PARITY reads 0 after a pointer parity injection", where, p));
          end
        end else if (value !== 32'(expected)) begin
          fail($sformatf("%s: port %0d %s reads %0d, expected %0d", where, p, counter_name(c), value, expected));
        end
      end
    end
  endtask

  task automatic check_orphan_count(input string where);
    logic [31:0] value;
    int least;
    int most;
    least = model.orphan_least();
    most = model.orphan_most();
    if (least == most) begin
      check_reg(ORPHAN_COUNT_ADDRESS, 32'(least), 32'hFFFF_FFFF, {where, ": ORPHAN_COUNT"});
      return;
    end

    // Accept either outcome of a freeing that met a buffered head of the same input VC
    reg_read(ORPHAN_COUNT_ADDRESS, value);
    if (value < 32'(least) || value > 32'(most)) begin
      fail($sformatf("%s: ORPHAN_COUNT (%04h) reads %0d, expected %0d to %0d", where, ORPHAN_COUNT_ADDRESS, value,
                     least, most));
    end else begin
      note($sformatf("%s: ORPHAN_COUNT reads %0d (%0d to %0d, a freeing met a head of its input VC)", where, value,
                     least, most));
    end
  endtask

  task automatic check_top_counters(input string where);
    check_reg(REG_ABORT_COUNT, 32'(expected_abort), 32'hFFFF_FFFF, {where, ": ABORT_COUNT"});
    check_reg(REG_ILLEGAL_COUNT, 32'(expected_illegal), 32'hFFFF_FFFF, {where, ": ILLEGAL_COUNT"});
    check_reg(REG_PARITY_COUNT, 32'(expected_parity), 32'hFFFF_FFFF, {where, ": PARITY_COUNT"});
    check_orphan_count(where);
  endtask

  task automatic clear_port_counters(input int port);
    for (int c = 0; c < PORT_COUNTERS; c++) begin
      if (c != CNT_POINTER_PARITY || !model.pointer_parity_injected[port]) begin
        reg_write(port_address(port, 4 * c), 32'h0);
        model.count[port][c] = 0;
      end
    end
  endtask

  task automatic check_port_status(input string where);
    for (int p = 0; p < PORTS; p++) begin
      check_reg(port_address(p, int'(PREG_PORT_STATUS)), 32'h7, 32'hF, $sformatf("%s: port %0d PORT_STATUS", where, p));
    end
  endtask

  task automatic startup_checks();
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_reg(REG_DEST_SIZE, 32'(DEST_ENTRIES), 32'hFFFF_FFFF, "DEST_SIZE");
    check_reg(REG_CTRL, 32'h0, 32'h7, "CTRL after reset");
    check_reg(REG_FAULT_INJECT, 32'h0, 32'h77FF, "FAULT_INJECT after reset");
    check_reg(REG_STATUS, 32'h20, 32'h3F, "STATUS after reset");
    check_reg(REG_BIST_RESULT, 32'h0, 32'hFFFF, "BIST_RESULT after reset");
    check_port_status("after reset");
  endtask

  // Full-rate permutation
  task automatic test_workload();
    int permutation [PORTS];
    int swap;
    int other;
    int least;
    int permille;
    for (int p = 0; p < PORTS; p++) begin
      permutation[p] = p;
    end
    for (int p = PORTS - 1; p > 0; p--) begin
      other = random.below(p + 1);
      swap = permutation[p];
      permutation[p] = permutation[other];
      permutation[other] = swap;
    end
    note($sformatf("permutation %0d %0d %0d %0d %0d %0d %0d %0d", permutation[0], permutation[1], permutation[2],
                   permutation[3], permutation[4], permutation[5], permutation[6], permutation[7]));
    receivers_full_speed();
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, 8'(1 << permutation[p]), 1, 16, 1000);
    end

    // Measure after warm-up
    wait_cycles(300);
    window_start = edge_count + 1;
    window_end = window_start + 4000;
    $display("FIGURE window_start_ns %0d", int'($realtime));
    wait_cycles(4000);
    $display("FIGURE window_end_ns %0d", int'($realtime));
    stop_traffic();
    least = window_flits[0];
    for (int q = 0; q < PORTS; q++) begin
      note($sformatf("output %0d sent %0d flits in the window", q, window_flits[q]));
      if (window_flits[q] < least) begin
        least = window_flits[q];
      end
    end
    permille = least * 1000 / 4000;
    wait_drained(2000);
    $display("FIGURE throughput_permille %0d", permille);
    $display("FIGURE head_latency_max %0d", model.head_latency_max);
    if (permille < 999) begin
      fail($sformatf("throughput %0d per mille, below 999", permille));
    end
    if (model.head_latency_max > 8) begin
      fail($sformatf("a head flit took %0d cycles, more than 8", model.head_latency_max));
    end
  endtask

  // Two ports busy, the others idle
  task automatic test_two_ports();
    receivers_full_speed();
    start_traffic(0, 8'b0000_0010, 1, 16, 1000);
    start_traffic(1, 8'b0000_0001, 1, 16, 1000);
    wait_cycles(300);
    window_start = edge_count + 1;
    window_end = window_start + 4000;
    $display("FIGURE window_start_ns %0d", int'($realtime));
    wait_cycles(4000);
    $display("FIGURE window_end_ns %0d", int'($realtime));
    stop_traffic();
    wait_drained(2000);
    for (int q = 0; q < 2; q++) begin
      note($sformatf("output %0d sent %0d flits in the window", q, window_flits[q]));
      if (window_flits[q] * 1000 / 4000 < 999) begin
        fail($sformatf("output %0d sent %0d flits in 4000 cycles", q, window_flits[q]));
      end
    end
    for (int q = 2; q < PORTS; q++) begin
      if (window_flits[q] != 0) begin
        fail($sformatf("idle output %0d sent %0d flits", q, window_flits[q]));
      end
    end
    if (model.head_latency_max > 8) begin
      fail($sformatf("a head flit took %0d cycles, more than 8", model.head_latency_max));
    end
  endtask

  // No traffic, a few register reads
  task automatic test_idle();
    window_start = edge_count + 1;
    window_end = window_start + 4000;
    $display("FIGURE window_start_ns %0d", int'($realtime));
    for (int i = 0; i < 4; i++) begin
      wait_cycles(960);
      check_reg(REG_STATUS, 32'h20, 32'h3F, "STATUS while idle");
      check_reg(port_address(i, int'(PREG_RX_SINGLE)), 32'h0, 32'hFFFF_FFFF, "RX_SINGLE while idle");
    end
    $display("FIGURE window_end_ns %0d", int'($realtime));
    if (delivered_total() != 0) begin
      fail($sformatf("%0d flits left the idle router", delivered_total()));
    end
  endtask

  // A blocked output and a backlog of short packets behind it
  task automatic test_contention();
    int start_count [PORTS];
    int singles [3];
    singles[0] = 1;
    singles[1] = 3;
    singles[2] = 6;
    receivers_full_speed();

    // Block output 5 VC 0 behind input 0
    receivers[5].hold = 1'b1;
    senders[0].queue_packet(1'b0, 5, 200);
    wait_until_received(5, 0, SLOTS_PER_VC, 3000);
    note("output 5 VC 0 holds 128 flits and returns no credits");

    // Queue short packets behind it on input 2
    senders[2].queue_packet(1'b0, 5, 40);
    for (int i = 0; i < 12; i++) begin
      senders[2].queue_packet(1'b0, singles[i % 3], 1);
    end
    for (int i = 0; i < 6; i++) begin
      senders[2].queue_packet(1'b1, singles[i % 3], 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      start_count[p] = delivered_port[p];
    end
    start_traffic(1, 8'b0110_1010, 1, 4, 400);
    start_traffic(3, 8'b0110_1010, 1, 4, 400);
    start_traffic(4, 8'b0110_1010, 1, 4, 400);
    start_traffic(6, 8'b0110_1010, 1, 4, 400);
    start_traffic(7, 8'b0110_1010, 1, 4, 400);
    wait_cycles(800);

    // Check what moves while blocked
    note($sformatf("blocked: input 0 delivered %0d, input 2 VC 0 %0d and VC 1 %0d", delivered_from[0][0],
                   delivered_from[2][0], delivered_from[2][1]));
    if (delivered_from[0][0] != SLOTS_PER_VC) begin
      fail($sformatf("input 0 delivered %0d flits into a blocked output with 128 credits", delivered_from[0][0]));
    end
    if (delivered_from[2][0] != 0) begin
      fail($sformatf("input 2 VC 0 delivered %0d flits past a blocked packet", delivered_from[2][0]));
    end
    if (delivered_from[2][1] != 6) begin
      fail($sformatf("input 2 VC 1 delivered %0d of 6 flits while VC 0 was blocked", delivered_from[2][1]));
    end
    for (int i = 0; i < 3; i++) begin
      if (delivered_port[singles[i]] - start_count[singles[i]] < 50) begin
        fail($sformatf("output %0d sent only %0d flits while output 5 was blocked", singles[i],
                       delivered_port[singles[i]] - start_count[singles[i]]));
      end
    end

    // Release the output and drain
    note("output 5 returns credits again");
    receivers[5].hold = 1'b0;
    wait_cycles(300);
    stop_traffic();
    wait_drained(4000);
    if (delivered_from[2][0] != 52 || delivered_from[0][0] != 200) begin
      fail($sformatf("after the release input 0 delivered %0d of 200 and input 2 VC 0 %0d of 52",
                     delivered_from[0][0], delivered_from[2][0]));
    end

    // Meet two heads at output 4 VC 0, with one credit and then with many
    meeting_heads(1, 1);
    meeting_heads(3, 1);
    meeting_heads(3, SLOTS_PER_VC);
  endtask

  // Send heads from inputs 3 and 6 at the same edge to output 4 VC 0
  task automatic meeting_heads(input int length, input int credits);
    int start_count;
    int first_edge;
    note($sformatf("two heads of %0d-flit packets for one output VC holding %0d credits", length, credits));
    receivers[4].hold = 1'b1;
    if (credits < SLOTS_PER_VC) begin
      senders[0].queue_packet(1'b0, 4, SLOTS_PER_VC - credits);
      wait_until_received(4, 0, SLOTS_PER_VC - credits, 3000);
      wait_cycles(20);
    end
    start_count = receivers[4].received_vc[0];
    first_edge = edge_count + 4;
    foreach (MEETING_INPUTS[i]) begin
      senders[MEETING_INPUTS[i]].queue_packet(1'b0, 4, length);
      for (int k = 0; k < senders[MEETING_INPUTS[i]].script.size(); k++) begin
        senders[MEETING_INPUTS[i]].script[k].not_before = first_edge;
      end
    end
    wait_cycles(60);
    if (receivers[4].received_vc[0] - start_count != ((credits < 2 * length) ? credits : 2 * length)) begin
      fail($sformatf("output 4 VC 0 sent %0d flits of two %0d-flit packets on %0d credits",
                     receivers[4].received_vc[0] - start_count, length, credits));
    end
    receivers[4].hold = 1'b0;
    wait_drained(4000);
  endtask

  // Slow receivers, a sender past its credits, credits beyond the slots
  task automatic test_backpressure();
    send_flit_t flit;
    int excess_before;
    int start_count;

    // Return credits slowly and late
    note("slow receivers");
    for (int q = 0; q < PORTS; q++) begin
      receivers[q].drain_permille = 250 + 50 * q;
      receivers[q].pulse_delay = 4 + 2 * q;
    end
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, 8'hFF, 1, 8, 1000);
    end
    wait_cycles(1500);
    stop_traffic();
    wait_drained(6000);
    receivers_full_speed();

    // Fill input 3 VC 1, then send 5 flits past its credits
    note("sender past its credits");
    receivers[4].hold = 1'b1;
    senders[3].script.push_back(senders[3].make_flit(1'b1, TYPE_HEAD, senders[3].pick_id(4), 4));
    for (int i = 0; i < 2 * SLOTS_PER_VC + 20; i++) begin
      senders[3].script.push_back(senders[3].make_flit(1'b1, TYPE_BODY, -1, 4));
    end
    wait_until_received(4, 1, SLOTS_PER_VC, 3000);
    while (senders[3].credits[1] != 0) begin
      @(posedge clk);
    end
    wait_cycles(40);
    if (senders[3].credits[1] != 0 || model.occupancy[3][1] != SLOTS_PER_VC) begin
      fail($sformatf("input 3 VC 1 should be full: sender credits %0d, flits held %0d", senders[3].credits[1],
                     model.occupancy[3][1]));
    end
    for (int i = 0; i < 5; i++) begin
      flit = senders[3].make_flit(1'b1, TYPE_BODY, -1, 4);
      flit.force_credit = 1'b1;
      senders[3].script.push_front(flit);
    end
    wait_cycles(20);
    check_reg(port_address(3, int'(PREG_DROP_FULL)), 32'd5, 32'hFFFF_FFFF, "DROP_FULL of port 3");
    senders[3].script.push_back(senders[3].make_flit(1'b1, TYPE_TAIL, -1, 4));
    receivers[4].hold = 1'b0;
    wait_drained(4000);

    // Return 5 extra credits to idle output 6
    note("credits beyond 128");
    excess_before = model.count[6][CNT_CREDIT_EXCESS];
    receivers[6].excess_pending[0] = 3;
    receivers[6].excess_pending[1] = 2;
    wait_cycles(20);
    if (model.count[6][CNT_CREDIT_EXCESS] - excess_before != 5) begin
      fail("the receiver of output 6 did not send its 5 extra credits at a full count");
    end
    check_reg(port_address(6, int'(PREG_CREDIT_EXCESS)), 32'd5, 32'hFFFF_FFFF, "CREDIT_EXCESS of port 6");

    // Check output 6 still stops at 128 flits
    receivers[6].hold = 1'b1;
    start_count = receivers[6].received_vc[0];
    senders[1].queue_packet(1'b0, 6, 200);
    wait_until_received(6, 0, SLOTS_PER_VC, 3000);
    wait_cycles(60);
    if (receivers[6].received_vc[0] - start_count != SLOTS_PER_VC) begin
      fail($sformatf("output 6 sent %0d flits on 128 credits", receivers[6].received_vc[0] - start_count));
    end
    receivers[6].hold = 1'b0;
    wait_drained(4000);

    // Pulse credits as tx ready falls, while it is low and as it rises
    note("credit pulses around a tx ready low period");
    for (int q = 0; q < PORTS; q++) begin
      receivers[q].stray_on_fall = 1'b1;
      receivers[q].stray_while_low = 1'b1;
      receivers[q].stray_on_rise = 1'b1;
      receivers[q].stray_sent = 0;
      receivers[q].pause_cycles = 4;
    end
    wait_cycles(2 * STOP_CYCLES + 10);
    for (int q = 0; q < PORTS; q++) begin
      if (receivers[q].stray_sent != 3 || !receivers[q].link_up()) begin
        fail($sformatf("bench: receiver %0d sent %0d of 3 credit pulses around its ready low period", q,
                       receivers[q].stray_sent));
      end
      check_reg(port_address(q, int'(PREG_CREDIT_EXCESS)), 32'(model.expected_count(q, CNT_CREDIT_EXCESS)),
                32'hFFFF_FFFF, $sformatf("CREDIT_EXCESS of port %0d after pulses with tx ready low", q));
    end
  endtask

  // Flit error classes, table faults and pointer parity
  task automatic error_flit(input int port, input logic vc, input logic [1:0] flit_type, input int id,
                            input logic [63:0] flip);
    send_flit_t flit;
    flit = senders[port].make_flit(vc, flit_type, id, -1);
    flit.flip = flip;
    senders[port].script.push_back(flit);
  endtask

  task automatic settle(input int port);
    int waited;
    waited = 0;
    while (!senders[port].idle()) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("sender %0d did not finish its script", port));
        return;
      end
    end
    wait_drained(2000);
  endtask

  function automatic void expect_model(input int port, input int counter, input int value);
    if (model.count[port][counter] != value) begin
      fail($sformatf("bench: the model counts %0d for port %0d %s, the case needs %0d", model.count[port][counter],
                     port, counter_name(counter), value));
    end
  endfunction

  // Sweep every table entry: distinct contents read back, a write past the table, and the reset value
  task automatic table_sweep();
    logic [31:0] data;
    logic [31:0] expected;
    note("table sweep");
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < DEST_ENTRIES; e++) begin
        data = ((e % 5 != 4) ? 32'h100 : 32'h0) | 32'((e * 3 + p) % PORTS);
        reg_write(dest_address(p, e), data);
        model.table_write(p, e, data);
      end
    end
    refresh_routes();

    // Write past the table, at an address whose low bits name entry 6
    for (int p = 0; p < PORTS; p++) begin
      check_slverr(dest_address(p, 70), 1'b1, 1'b0, "DEST beyond DEST_ENTRIES");
    end

    // Read every entry back with its parity
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < DEST_ENTRIES; e++) begin
        data = ((e % 5 != 4) ? 32'h100 : 32'h0) | 32'((e * 3 + p) % PORTS);
        expected = data | (32'(^{data[8], data[2:0]}) << 16);
        check_reg(dest_address(p, e), expected, 32'h0001_0107, $sformatf("DEST[%0d] of port %0d", e, p));
      end
    end

    // Reset the core and read every entry as invalid with good parity
    stop_traffic();
    wait_drained(4000);
    pulse_core_reset(RESET_CYCLES);
    wait_links_up(LINK_TIMEOUT);
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < DEST_ENTRIES; e++) begin
        check_reg(dest_address(p, e), 32'h0, 32'h0001_0107, $sformatf("DEST[%0d] of port %0d after a core reset", e, p));
      end
    end
    restart_after_core_reset(LINK_TIMEOUT);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    logic [31:0] good;
    axi_result_t result;
    int id_out4;
    int id_out5;
    int id_out3;
    int id_out7;
    int id_out0;
    receivers_full_speed();
    table_sweep();

    // Check the register map
    note("register map");
    check_slverr(16'h002C, 1'b0, 1'b1, "an unmapped address");
    check_slverr(16'h0800, 1'b0, 1'b1, "an unmapped address");
    check_slverr(port_address(0, 'h034), 1'b0, 1'b1, "an unmapped address");
    check_slverr(port_address(5, 'h100), 1'b0, 1'b1, "an unmapped address");
    check_slverr(16'h3000, 1'b0, 1'b1, "an unmapped address");
    check_slverr(16'hFFFC, 1'b0, 1'b1, "an unmapped address");
    check_slverr(16'h002C, 1'b1, 1'b1, "an unmapped address");
    if (DEST_ENTRIES < 128) begin
      check_slverr(dest_address(2, DEST_ENTRIES), 1'b0, 1'b0, "DEST beyond DEST_ENTRIES");
      check_slverr(dest_address(2, 127), 1'b1, 1'b0, "DEST beyond DEST_ENTRIES");
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_DEST_SIZE, 32'h0);
    reg_write(REG_BIST_RESULT, 32'hFFFF);
    check_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    check_reg(16'h0003, ID_VALUE, 32'hFFFF_FFFF, "ID at byte address 3");
    check_reg(REG_DEST_SIZE, 32'(DEST_ENTRIES), 32'hFFFF_FFFF, "DEST_SIZE after a write");
    check_reg(REG_BIST_RESULT, 32'h0, 32'hFFFF, "BIST_RESULT after a write");
    check_reg(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL");
    check_reg(port_address(3, int'(PREG_PORT_INJECT)), 32'h0, 32'hFFFF_FFFF, "PORT_INJECT");
    reg_write(REG_CTRL, 32'h7);
    check_reg(REG_CTRL, 32'h7, 32'h7, "CTRL");
    reg_write(REG_CTRL, 32'h0);
    axi_transfer(1'b1, REG_CTRL, 32'h1, 4'h0, 1'b0, 16'h0, result);
    check_reg(REG_CTRL, 32'h1, 32'h7, "CTRL written with no strobe");
    axi_transfer(1'b1, REG_CTRL, 32'h0, 4'hF, 1'b1, REG_CTRL, result);
    if (result.read_response != RESP_OKAY || result.read_data[2:0] != 3'h0) begin
      fail($sformatf("a read of CTRL in the cycle of its write returned %08h", result.read_data));
    end
    reg_write(REG_FAULT_INJECT, 32'h7700);
    check_reg(REG_FAULT_INJECT, 32'h7700, 32'h77FF, "FAULT_INJECT fields");
    reg_write(REG_FAULT_INJECT, 32'h0);

    // Check entry format and stored parity
    reg_write(dest_address(1, 21), 32'h102);
    model.table_write(1, 21, 32'h102);
    reg_read(dest_address(1, 21), good);
    if (good[8] !== 1'b1 || good[2:0] !== 3'd2) begin
      fail($sformatf("DEST[21] of port 1 reads %08h after writing 00000102", good));
    end
    reg_write(dest_address(1, 21), 32'h8000_0102);
    model.table_write(1, 21, 32'h8000_0102);
    reg_read(dest_address(1, 21), value);
    if (value[16] === good[16] || value[8] !== 1'b1 || value[2:0] !== 3'd2) begin
      fail($sformatf("DEST[21] of port 1 reads %08h after a write with bit 31, %08h before", value, good));
    end
    refresh_routes();

    // Send bodies with each syndrome class
    note("syndrome classes");
    id_out4 = senders[1].pick_id(4);
    error_flit(1, 1'b0, TYPE_HEAD, id_out4, 64'h0);
    error_flit(1, 1'b0, TYPE_BODY, -1, 64'h0000_0100_0000_0000);
    error_flit(1, 1'b0, TYPE_BODY, -1, 64'h1000_0000_0000_0000);
    error_flit(1, 1'b0, TYPE_BODY, -1, 64'h0700_0000_0000_0000);
    error_flit(1, 1'b0, TYPE_BODY, -1, 64'h1F00_0000_0000_0000);
    error_flit(1, 1'b0, TYPE_BODY, -1, 64'hFF00_0000_0000_0000);
    error_flit(1, 1'b0, TYPE_TAIL, -1, 64'h0004_0000_4000_0000);
    settle(1);
    expect_model(1, CNT_RX_SINGLE, 3);
    expect_model(1, CNT_RX_DOUBLE, 3);
    expect_model(4, CNT_TX_SINGLE, 3);
    expect_model(4, CNT_TX_DOUBLE, 3);

    // Send heads without a route
    note("heads without a route");
    error_flit(1, 1'b0, TYPE_HEAD, id_out4, 64'h0000_2000_0000_0000);
    error_flit(1, 1'b0, TYPE_BODY, -1, 64'h0);
    error_flit(1, 1'b0, TYPE_TAIL, -1, 64'h0);
    error_flit(1, 1'b1, TYPE_HEAD, id_out4, 64'h0000_0300_0000_0000);
    error_flit(1, 1'b1, TYPE_TAIL, -1, 64'h0);
    if (DEST_ENTRIES < 128) begin
      error_flit(1, 1'b0, TYPE_SINGLE, DEST_ENTRIES, 64'h0);
      error_flit(1, 1'b0, TYPE_HEAD, 127, 64'h0);
      error_flit(1, 1'b0, TYPE_TAIL, -1, 64'h0);
    end else begin
      note("skipped: no destination ID lies at or above DEST_ENTRIES");
    end
    error_flit(1, 1'b0, TYPE_HEAD, 20, 64'h0);
    error_flit(1, 1'b0, TYPE_BODY, -1, 64'h0000_0040_0000_0000);
    error_flit(1, 1'b0, TYPE_TAIL, -1, 64'h0);
    error_flit(1, 1'b1, TYPE_SINGLE, 21, 64'h0);
    error_flit(1, 1'b1, TYPE_HEAD, 21, 64'h0);
    error_flit(1, 1'b1, TYPE_TAIL, -1, 64'h0);
    settle(1);
    expect_model(1, CNT_ROUTE_DISCARD, (DEST_ENTRIES < 128) ? 7 : 5);
    expect_model(1, CNT_TABLE_PARITY, 2);
    expect_model(1, CNT_RX_SINGLE, 5);
    expect_model(1, CNT_RX_DOUBLE, 4);
    check_port_counters("after the route errors", 1, 1);

    // Rewrite the entry with good parity
    reg_write(dest_address(1, 21), 32'h102);
    model.table_write(1, 21, 32'h102);
    check_reg(dest_address(1, 21), good, 32'h0001_0107, "DEST[21] of port 1 rewritten");
    refresh_routes();
    error_flit(1, 1'b1, TYPE_HEAD, 21, 64'h0);
    error_flit(1, 1'b1, TYPE_TAIL, -1, 64'h0);
    settle(1);

    // Send bodies and tails with no packet
    note("type errors");
    error_flit(1, 1'b0, TYPE_BODY, -1, 64'h0);
    error_flit(1, 1'b0, TYPE_TAIL, -1, 64'h0);
    error_flit(1, 1'b1, TYPE_BODY, -1, 64'h0);
    settle(1);
    expect_model(1, CNT_TYPE_ERROR, 3);

    // Lose tails, then reuse their output VCs
    note("lost tails");
    id_out5 = senders[1].pick_id(5);
    id_out3 = senders[1].pick_id(3);
    id_out7 = senders[1].pick_id(7);
    id_out0 = senders[1].pick_id(0);
    error_flit(1, 1'b0, TYPE_HEAD, id_out5, 64'h0);
    error_flit(1, 1'b0, TYPE_BODY, -1, 64'h0);
    error_flit(1, 1'b0, TYPE_BODY, -1, 64'h0);
    error_flit(1, 1'b0, TYPE_HEAD, id_out3, 64'h0);
    error_flit(1, 1'b0, TYPE_BODY, -1, 64'h0);
    error_flit(1, 1'b0, TYPE_TAIL, -1, 64'h0);
    error_flit(1, 1'b1, TYPE_HEAD, id_out7, 64'h0);
    error_flit(1, 1'b1, TYPE_BODY, -1, 64'h0);
    error_flit(1, 1'b1, TYPE_SINGLE, id_out0, 64'h0);
    settle(1);
    senders[6].queue_packet(1'b0, 5, 6);
    senders[2].queue_packet(1'b1, 7, 6);
    settle(6);
    settle(2);
    expect_model(1, CNT_TYPE_ERROR, 5);
    check_port_counters("after the type errors", 1, 1);

    // Send one single and one multi-bit body to every output
    note("egress errors at every output");
    for (int q = 0; q < PORTS; q++) begin
      int source;
      source = (q + 3) % PORTS;
      error_flit(source, 1'(q % 2), TYPE_HEAD, senders[source].pick_id(q), 64'h0);
      error_flit(source, 1'(q % 2), TYPE_BODY, -1, 64'h0000_0000_1000_0000 << (3 * q));
      error_flit(source, 1'(q % 2), TYPE_BODY, -1, 64'h0300_0000_0000_0000 << (q % 7));
      error_flit(source, 1'(q % 2), TYPE_TAIL, -1, 64'h0);
    end
    for (int p = 0; p < PORTS; p++) begin
      settle(p);
    end
    check_port_counters("after the egress errors", 0, PORTS - 1);

    // Carry RX_DOUBLE of port 1 and TX_DOUBLE of port 0 past 0x2000 with one long packet
    note($sformatf("%0d multi-bit bodies from input 1 to output 0", LONG_PACKET_BODIES));
    error_flit(1, 1'b0, TYPE_HEAD, senders[1].pick_id(0), 64'h0);
    for (int i = 0; i < LONG_PACKET_BODIES; i++) begin
      error_flit(1, 1'b0, TYPE_BODY, -1, 64'h0300_0000_0000_0000);
    end
    error_flit(1, 1'b0, TYPE_TAIL, -1, 64'h0);
    wait_sent(1, 2 * LONG_PACKET_BODIES);
    wait_drained(2000);
    if (model.count[1][CNT_RX_DOUBLE] < 'h2000 || model.count[0][CNT_TX_DOUBLE] < 'h2000) begin
      fail($sformatf("bench: the model counts %0d RX_DOUBLE at port 1 and %0d TX_DOUBLE at port 0, the case needs %0d",
                     model.count[1][CNT_RX_DOUBLE], model.count[0][CNT_TX_DOUBLE], 'h2000));
    end
    check_port_counters("after the long packet of multi-bit bodies", 0, 1);

    // Rewrite tables during traffic
    note("table writes during traffic");
    start_traffic(0, 8'hFF, 1, 6, 800);
    start_traffic(3, 8'hFF, 1, 6, 800);
    wait_cycles(100);
    table_write_live(0, 2, 32'h106);
    wait_cycles(100);
    table_write_live(0, 9, 32'h105);
    reg_write(dest_address(3, 30), 32'h101);
    model.table_write(3, 30, 32'h101);
    refresh_routes();
    wait_cycles(100);
    table_write_live(0, 2, 32'h102);
    table_write_live(0, 9, 32'h101);
    wait_cycles(100);
    check_reg(dest_address(3, 30), 32'h101, 32'h107, "DEST[30] of port 3");
    stop_traffic();
    wait_drained(3000);

    // Inject pointer parity errors
    note("pointer parity");
    for (int p = 0; p < PORTS; p++) begin
      check_reg(port_address(p, int'(PREG_POINTER_PARITY)), 32'h0, 32'hFFFF_FFFF,
                $sformatf("POINTER_PARITY of port %0d before the injections", p));
    end

    // Inject the read pointer on ports 0, 3, 4 and 6, the write pointer on the others
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_address(p, int'(PREG_PORT_INJECT)), READ_POINTER_PORTS[p] ? 32'h2 : 32'h1);
      model.pointer_parity_injected[p] = 1'b1;
    end
    check_reg(port_address(7, int'(PREG_PORT_INJECT)), 32'h0, 32'hFFFF_FFFF, "PORT_INJECT after a write");
    wait_cycles(20);
    check_port_counters("after the pointer parity injections", 0, PORTS - 1);
    for (int p = 0; p < PORTS; p++) begin
      senders[p].queue_packet(1'b0, (p + 5) % PORTS, 5);
    end
    for (int p = 0; p < PORTS; p++) begin
      settle(p);
    end

    // Clear counters by writes
    note("counter clear");
    check_port_counters("before the clear", 0, PORTS - 1);
    clear_port_counters(1);
    clear_port_counters(4);
    check_port_counters("after the clear", 1, 1);
    check_port_counters("after the clear", 4, 4);
  endtask

  // Allocator fault injection
  task automatic read_counter(input logic [15:0] address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data);
  endtask

  task automatic timed_write(input logic [15:0] address, input logic [31:0] data, output int start_edge,
                             output int end_edge);
    start_edge = edge_count;
    reg_write(address, data);
    end_edge = edge_count;
  endtask

  task automatic check_range(input string name, input int value, input int low, input int high);
    if (value < low || value > high) begin
      fail($sformatf("%s rose by %0d, expected %0d to %0d", name, value, low, high));
    end else begin
      note($sformatf("%s rose by %0d (expected %0d to %0d)", name, value, low, high));
    end
  endtask

  task automatic stuck_fault(input int bits, input int input_port, input int output_port, input int cycles,
                             output int least, output int most);
    int set_start;
    int set_end;
    int clear_start;
    int clear_end;
    timed_write(REG_FAULT_INJECT, fault_value(bits, input_port, output_port), set_start, set_end);
    wait_cycles(cycles);
    timed_write(REG_FAULT_INJECT, 32'h0, clear_start, clear_end);
    least = clear_start - set_end - 2;
    most = clear_end - set_start + 2;
  endtask

  task automatic check_flowing(input string where, input int cycles, input int minimum);
    int start_count;
    start_count = delivered_total();
    wait_cycles(cycles);
    if (delivered_total() - start_count < minimum) begin
      fail($sformatf("%s: only %0d flits delivered in %0d cycles", where, delivered_total() - start_count, cycles));
    end
  endtask

  task automatic lockstep_traffic();
    for (int p = 0; p < PORTS - 1; p++) begin
      start_traffic(p, 8'h7F, 1, 6, 600);
    end
  endtask

  task automatic parity_case(input int bits, input int input_port, input int output_port, input string name);
    int count;
    logic [31:0] status;
    reg_write(REG_FAULT_INJECT, fault_value(bits, input_port, output_port));
    wait_cycles(20);
    reg_read(REG_STATUS, status);
    read_counter(REG_PARITY_COUNT, count);
    if (status[1] !== 1'b1 || count < 1) begin
      fail($sformatf("%s: STATUS %08h and PARITY_COUNT %0d, expected the parity error bit and a count", name,
                     status, count));
    end else begin
      note($sformatf("%s: PARITY_COUNT %0d", name, count));
    end
  endtask

  // A second injection restores the stored parity, so the count must stop
  task automatic idle_parity_case(input int bits, input int output_port, input string name);
    int first_count;
    int second_count;
    int third_count;
    logic [31:0] status;
    read_counter(REG_PARITY_COUNT, first_count);
    reg_write(REG_FAULT_INJECT, fault_value(bits, 0, output_port));
    wait_cycles(10);
    reg_read(REG_STATUS, status);
    reg_write(REG_FAULT_INJECT, fault_value(bits, 0, output_port));
    wait_cycles(10);
    read_counter(REG_PARITY_COUNT, second_count);
    wait_cycles(10);
    read_counter(REG_PARITY_COUNT, third_count);
    if (status[1] !== 1'b1 || second_count <= first_count) begin
      fail($sformatf("%s at idle output %0d: STATUS %08h, PARITY_COUNT from %0d to %0d", name, output_port, status,
                     first_count, second_count));
    end
    if (third_count != second_count) begin
      fail($sformatf("%s at idle output %0d: PARITY_COUNT still rises after the second injection (%0d, %0d)", name,
                     output_port, second_count, third_count));
    end
    reg_write(REG_STATUS, 32'h2);
    check_reg(REG_STATUS, 32'h0, 32'h2, $sformatf("STATUS after %s at output %0d", name, output_port));
  endtask

  task automatic core_reset_clean();
    stop_traffic();
    wait_drained(4000);
    pulse_core_reset(RESET_CYCLES);
    restart_after_core_reset(LINK_TIMEOUT);
  endtask

  task automatic test_lockstep();
    int value;
    int least;
    int most;
    int start_count;
    receivers_full_speed();
    lockstep_traffic();
    wait_cycles(100);

    // Flip grants and priority once each
    note("flip A, flip B, priority A");
    reg_write(REG_FAULT_INJECT, fault_value(32'h1, 2, 3));
    wait_cycles(20);
    check_reg(REG_FAULT_INJECT, 32'h0, 32'h1, "FAULT_INJECT flip A after use");
    expected_abort = 1;
    check_reg(REG_ABORT_COUNT, 32'(expected_abort), 32'hFFFF_FFFF, "ABORT_COUNT after flip A");
    reg_write(REG_FAULT_INJECT, fault_value(32'h2, 4, 1));
    wait_cycles(20);
    expected_abort = 2;
    check_reg(REG_ABORT_COUNT, 32'(expected_abort), 32'hFFFF_FFFF, "ABORT_COUNT after flip B");
    reg_write(REG_FAULT_INJECT, fault_value(32'h10, 0, 0));
    wait_cycles(20);
    expected_abort = 3;
    check_reg(REG_ABORT_COUNT, 32'(expected_abort), 32'hFFFF_FFFF, "ABORT_COUNT after the priority flip");
    check_reg(REG_STATUS, 32'h20, 32'h3, "STATUS after single aborts");

    // Hold stuck A past 16 aborts
    note("stuck A");
    stuck_fault(32'h4, 2, 3, 40, least, most);
    read_counter(REG_ABORT_COUNT, value);
    check_range("ABORT_COUNT under stuck A", value - expected_abort, least, most);
    expected_abort = value;

    // Bound ILLEGAL_COUNT in lockstep. The interface leaves open whether
    // the legality check counts there, but it can count only aborted cycles.
    read_counter(REG_ILLEGAL_COUNT, value);
    check_range("ILLEGAL_COUNT under stuck A in lockstep", value - expected_illegal, 0, most);
    expected_illegal = value;
    check_reg(REG_STATUS, 32'h1, 32'h3, "STATUS after stuck A");
    reg_write(REG_STATUS, 32'h1);
    check_reg(REG_STATUS, 32'h0, 32'h3, "STATUS after clearing the lockstep fault");
    check_flowing("after stuck A", 200, 100);

    // Commit A alone with a fault in B
    note("commit A alone with stuck B");
    reg_write(REG_CTRL, 32'h2);
    reg_write(REG_FAULT_INJECT, fault_value(32'h8, 2, 3));
    check_flowing("commit A with stuck B", 300, 150);
    reg_write(REG_FAULT_INJECT, 32'h0);
    check_reg(REG_ILLEGAL_COUNT, 32'(expected_illegal), 32'hFFFF_FFFF, "ILLEGAL_COUNT, commit A with stuck B");

    // Commit A alone with an illegal grant in A
    note("commit A alone with an illegal grant in A");
    stuck_fault(32'h4, 7, 3, 60, least, most);
    read_counter(REG_ILLEGAL_COUNT, value);
    check_range("ILLEGAL_COUNT, commit A with stuck A", value - expected_illegal, least, most);
    expected_illegal = value;
    check_flowing("after the illegal grants in A", 200, 100);

    note("commit B alone with stuck A");
    reg_write(REG_CTRL, 32'h4);
    reg_write(REG_FAULT_INJECT, fault_value(32'h4, 2, 3));
    check_flowing("commit B with stuck A", 300, 150);
    reg_write(REG_FAULT_INJECT, 32'h0);
    check_reg(REG_ILLEGAL_COUNT, 32'(expected_illegal), 32'hFFFF_FFFF, "ILLEGAL_COUNT, commit B with stuck A");

    note("commit B alone with an illegal grant in B");
    stuck_fault(32'h8, 7, 3, 60, least, most);
    read_counter(REG_ILLEGAL_COUNT, value);
    check_range("ILLEGAL_COUNT, commit B with stuck B", value - expected_illegal, least, most);
    expected_illegal = value;
    check_flowing("after the illegal grants in B", 200, 100);

    // Grant idle input VCs whose last packet went to the granted output
    stop_traffic();
    wait_drained(4000);
    foreach (STALE_INPUTS[i]) begin
      note($sformatf("commit B alone with a grant to idle input %0d, whose last packet went to output 5",
                     STALE_INPUTS[i]));
      senders[STALE_INPUTS[i]].queue_packet(1'b0, 5, 6);
      settle(STALE_INPUTS[i]);
      start_count = delivered_total();
      stuck_fault(32'h8, STALE_INPUTS[i], 5, 60, least, most);
      read_counter(REG_ILLEGAL_COUNT, value);
      check_range($sformatf("ILLEGAL_COUNT, commit B with a grant to idle input %0d", STALE_INPUTS[i]),
                  value - expected_illegal, least, most);
      expected_illegal = value;
      if (delivered_total() != start_count) begin
        fail($sformatf("%0d flits left the idle router under a grant with no request",
                       delivered_total() - start_count));
      end
    end

    // Starve one input by stuck B while another input streams on VC 1
    note("commit B alone with stuck B removing the grant of a waiting input");
    reg_write(REG_FAULT_INJECT, fault_value(32'h8, 2, 3));
    senders[2].queue_packet(1'b0, 3, 4);
    senders[6].queue_packet(1'b1, 5, 40);
    wait_until_received(5, 1, 40, 400);
    reg_write(REG_FAULT_INJECT, 32'h0);
    wait_drained(2000);
    read_counter(REG_ILLEGAL_COUNT, expected_illegal);
    lockstep_traffic();

    // Return to lockstep
    reg_write(REG_CTRL, 32'h0);
    read_counter(REG_ABORT_COUNT, expected_abort);
    reg_write(REG_STATUS, 32'h1);
    check_reg(REG_STATUS, 32'h0, 32'h3, "STATUS back in lockstep");
    check_flowing("back in lockstep", 200, 100);
    check_reg(REG_ABORT_COUNT, 32'(expected_abort), 32'hFFFF_FFFF, "ABORT_COUNT back in lockstep");

    // Inject each one-copy parity error at every idle output, then undo it
    note("ownership and credit parity at idle outputs");
    stop_traffic();
    wait_drained(4000);
    for (int q = 0; q < PORTS; q++) begin
      idle_parity_case(32'h20, q, "ownership parity");
      idle_parity_case(32'h40, q, "credit parity");
    end
    read_counter(REG_PARITY_COUNT, expected_parity);
    lockstep_traffic();
    wait_cycles(100);

    // Inject each one-copy parity error alone
    note("ownership parity");
    parity_case(32'h20, 0, 3, "ownership parity");
    core_reset_clean();
    lockstep_traffic();
    wait_cycles(100);
    note("credit parity");
    parity_case(32'h40, 0, 3, "credit parity");
    core_reset_clean();

    // Queue a descriptor, then inject queue parity
    note("queue parity");
    receivers[3].hold = 1'b1;
    senders[2].queue_packet(1'b0, 3, 200);
    wait_until_received(3, 0, SLOTS_PER_VC, 3000);
    wait_cycles(20);
    parity_case(32'h80, 2, 0, "queue parity");
    receivers[3].hold = 1'b0;
    wait_drained(3000);
    core_reset_clean();
    lockstep_traffic();
    check_flowing("after the parity cases", 300, 100);
  endtask

  // Resets of each domain alone, in mid-traffic
  task automatic axi_cut_by_axi_reset(input bit do_write, input logic [15:0] address, input logic [31:0] data,
                                      input int hold);
    int cycles;
    string access;
    axi_wait_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = address;
    s_axi_awvalid = do_write;
    s_axi_wvalid = do_write;
    s_axi_arvalid = !do_write;
    axi_outstanding = 1'b1;
    cycles = 0;
    while (do_write ? (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) : s_axi_arready !== 1'b1) begin
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        fail("the access to be cut by the AXI reset was never accepted");
        break;
      end
      axi_wait_edge();
    end
    axi_wait_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    axi_rst_n = 1'b0;
    axi_reset_from = axi_edge_count + 4;
    axi_reset_to = NEVER;
    access = do_write ? "write" : "read";
    note($sformatf("axi_rst_n asserted after the %s of %04h was accepted", access, address));
    repeat (hold) axi_wait_edge();
    axi_outstanding = 1'b0;
    axi_rst_n = 1'b1;
    axi_reset_to = axi_edge_count + 3;
    note("axi_rst_n released");
  endtask

  task automatic wait_senders_idle();
    int waited;
    waited = 0;
    for (int p = 0; p < PORTS; p++) begin
      while (!senders[p].idle()) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("sender %0d does not go idle", p));
          return;
        end
      end
    end
  endtask

  task automatic test_resets();
    axi_result_t result;
    send_flit_t flit;
    logic [31:0] value;
    logic [1:0] response;
    int assert_edge;
    int release_edge;
    int start_edge;
    int start_count;
    int cut;
    int falls;
    receivers_full_speed();

    // Reset the core with output 2 holding flits and input 7 streaming to output 6
    note("rst_n alone in mid-traffic");
    for (int p = 0; p < PORTS - 1; p++) begin
      start_traffic(p, 8'hBF, 1, 8, 700);
    end
    start_traffic(7, 8'h40, 4, 16, 1000);
    reg_write(REG_CTRL, 32'h1);
    receivers[2].hold = 1'b1;
    wait_cycles(300);
    note($sformatf("output 2 holds %0d and %0d unread flits", receivers[2].occupancy[0], receivers[2].occupancy[1]));
    if (receivers[2].router_credits[0] >= SLOTS_PER_VC && receivers[2].router_credits[1] >= SLOTS_PER_VC) begin
      fail("bench: output 2 holds no unread flits before the core reset");
    end
    start_count = delivered_from[7][0] + delivered_from[7][1];
    wait_cycles(4);
    if (delivered_from[7][0] + delivered_from[7][1] - start_count < 3) begin
      fail("bench: input 7 is not being read out just before the core reset");
    end
    senders[4].generate_enable = 1'b0;
    senders[4].abandon();
    @(negedge clk);
    assert_edge = edge_count + 1;
    release_edge = assert_edge + RESET_CYCLES;
    flit = senders[4].make_flit(1'b0, TYPE_SINGLE, senders[4].pick_id(1), 1);
    flit.force_ready = 1'b1;
    flit.force_credit = 1'b1;
    flit.not_before = release_edge;
    senders[4].script.push_back(flit);
    flit.not_before = release_edge + 3;
    senders[4].script.push_back(flit);
    rst_n = 1'b0;
    core_reset_from = assert_edge + 3;
    core_reset_to = NEVER;
    note("rst_n asserted");
    stop_traffic();
    fork
      begin
        repeat (8) @(posedge clk);
        axi_transfer(1'b0, 16'h0, 32'h0, 4'h0, 1'b1, REG_CTRL, result);
      end
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        core_reset_to = release_edge + 2;
        note("rst_n released");
      end
    join
    if (result.aborted || result.read_response != RESP_OKAY || result.read_data[2:0] != 3'h0) begin
      fail($sformatf("a read of CTRL presented during the core reset answered %02b with %08h",
                     result.read_response, result.read_data));
    end
    if (result.read_accept_edge <= core_reset_to) begin
      fail($sformatf("the read presented during the core reset was taken at edge %0d, before the core left reset",
                     result.read_accept_edge));
    end
    receivers[2].hold = 1'b0;
    receivers[2].drain_permille = 400;
    wait_links_up(3000);
    wait_senders_idle();
    restart_after_core_reset(LINK_TIMEOUT);
    expect_model(4, CNT_DROP_NOT_READY, 1);
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, 8'hFF, 1, 8, 700);
    end
    wait_cycles(300);
    stop_traffic();
    wait_drained(4000);
    receivers_full_speed();
    check_port_counters("after the core reset", 0, PORTS - 1);

    // Reset the AXI side during a read and a write
    note("axi_rst_n alone during a read");
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, 8'hFF, 1, 8, 600);
    end
    wait_cycles(100);
    axi_cut_by_axi_reset(1'b0, dest_address(3, 5), 32'h0, 5);
    axi_transfer(1'b0, 16'h0, 32'h0, 4'h0, 1'b1, REG_ID, result, 1'b1);
    if (result.aborted || result.read_response != RESP_OKAY || result.read_data != ID_VALUE) begin
      fail($sformatf("the first read after axi_rst_n answered %02b with %08h, expected the ID",
                     result.read_response, result.read_data));
    end
    check_reg(dest_address(3, 6), 32'h101, 32'h107, "DEST[6] of port 3 after axi_rst_n");
    axi_cut_by_axi_reset(1'b1, REG_CTRL, 32'h1, 5);
    reg_read(REG_CTRL, value);
    note($sformatf("CTRL reads %0d after its write was cut by axi_rst_n", value[2:0]));
    if (value[2:1] != 2'b00) begin
      fail($sformatf("CTRL reads %08h after a write of 1 cut by axi_rst_n", value));
    end
    reg_write(REG_CTRL, 32'h0);
    stop_traffic();
    wait_drained(4000);

    // Reset the core around AXI accesses
    note("rst_n during AXI accesses");
    cut = 0;
    for (int trial = 0; trial < 14; trial++) begin
      int offset;
      bit do_write;
      string access;
      offset = (trial % 7) - 3;
      do_write = trial >= 7;
      access = do_write ? "write" : "read";
      reg_write(REG_CTRL, 32'h1);
      axi_wait_edge();
      fork
        begin
          repeat (4) @(negedge clk);
          axi_transfer(do_write, REG_CTRL, 32'h1, 4'hF, !do_write, REG_CTRL, result, 1'b1);
        end
        begin
          repeat (4 + offset) @(negedge clk);
          rst_n = 1'b0;
          core_reset_from = edge_count + 4;
          core_reset_to = NEVER;
          repeat (16) @(negedge clk);
          rst_n = 1'b1;
          core_reset_to = edge_count + 3;
        end
      join
      response = do_write ? result.write_response : result.read_response;
      if (result.aborted) begin
        fail($sformatf("offset %0d: the access hung across the core reset", offset));
      end else if (response == RESP_SLVERR && (do_write || result.read_data == 32'h0)) begin
        cut++;
        note($sformatf("offset %0d: %s cut off with SLVERR", offset, access));
      end else if (response == RESP_OKAY && (do_write || result.read_data[2:1] == 2'b00)) begin
        note($sformatf("offset %0d: %s served, data %0d", offset, access, result.read_data));
      end else begin
        fail($sformatf("offset %0d: %s answered %02b with %08h", offset, access, response,
                       result.read_data));
      end
      wait_links_up(LINK_TIMEOUT);
    end
    if (cut == 0) begin
      fail("no access was cut off by a core reset at any offset");
    end
    restart_after_core_reset(LINK_TIMEOUT);

    // Reset an upstream sender
    note("upstream sender reset");
    receivers[0].drain_permille = 300;
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, 8'hFF, 1, 8, 500);
    end
    start_traffic(5, 8'h01, 8, 16, 1000);
    wait_cycles(300);
    note($sformatf("input 5 holds %0d and %0d flits", model.occupancy[5][0], model.occupancy[5][1]));
    if (model.occupancy[5][0] + model.occupancy[5][1] < 8) begin
      fail("bench: input 5 holds too few flits before its sender's reset");
    end
    falls = rx_ready_falls[5];
    start_edge = edge_count + 1;
    senders[5].start_reset(RESET_CYCLES);
    flit = senders[5].make_flit(1'b0, TYPE_SINGLE, senders[5].pick_id(1), 1);
    flit.force_ready = 1'b1;
    flit.force_credit = 1'b1;
    flit.not_before = start_edge + RESET_CYCLES;
    senders[5].script.push_back(flit);
    wait_cycles(RESET_CYCLES + 2);
    if (rx_ready_falls[5] == falls) begin
      fail("rx5_ready did not fall while rx5_alive was low");
    end
    wait_links_up(4000);
    expect_model(5, CNT_DROP_NOT_READY, 1);
    wait_cycles(200);
    stop_traffic();
    wait_drained(4000);
    receivers_full_speed();

    // Reset an idle upstream sender briefly, so that only the stop time holds ready low
    note("short upstream sender reset on an idle port");
    falls = rx_ready_falls[2];
    senders[2].start_reset(2);
    wait_cycles(40);
    if (rx_ready_falls[2] == falls) begin
      fail("rx2_ready did not fall after a short drop of rx2_alive");
    end
    wait_links_up(4000);

    // Reset a downstream receiver
    note("downstream receiver reset");
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, 8'hFF, 1, 8, 600);
    end
    wait_cycles(100);
    receivers[3].start_reset(RESET_CYCLES);
    wait_cycles(RESET_CYCLES + 2);
    start_count = delivered_port[3];
    wait_cycles(150);
    if (delivered_port[3] - start_count < 20) begin
      fail($sformatf("output 3 sent %0d flits in 150 cycles after its receiver's reset", delivered_port[3] - start_count));
    end
    stop_traffic();
    wait_drained(4000);

    // Reset a downstream receiver for 2 cycles while a flit is on tx3
    note("short downstream receiver reset with a flit in flight");
    start_traffic(1, 8'h08, 8, 16, 1000);
    start_traffic(5, 8'h08, 8, 16, 1000);
    wait_cycles(100);
    while (tx_valid[3] !== 1'b1) begin
      @(posedge clk);
    end
    start_edge = edge_count;
    receivers[3].start_reset(2);
    stop_traffic();
    wait_cycles(4);
    while (!receivers[3].link_up()) begin
      @(posedge clk);
    end
    note($sformatf("tx3_ready rose again %0d cycles after the receiver's reset began", edge_count - start_edge));
    wait_drained(4000);

    // Fill output 3 VC 0 after the reload
    receivers[3].hold = 1'b1;
    start_count = receivers[3].received_vc[0];
    senders[2].queue_packet(1'b0, 3, 2 * SLOTS_PER_VC);
    wait_until_received(3, 0, SLOTS_PER_VC, 3000);
    wait_cycles(60);
    if (receivers[3].received_vc[0] - start_count != SLOTS_PER_VC) begin
      fail($sformatf("output 3 sent %0d flits on VC 0 after its reload, which holds 128 slots",
                     receivers[3].received_vc[0] - start_count));
    end
    receivers[3].hold = 1'b0;
    wait_drained(4000);
  endtask

  // Upstreams that die in mid-packet and stay down
  task automatic queue_without_tail(input int port, input logic vc, input int target, input int length);
    senders[port].script.push_back(senders[port].make_flit(vc, TYPE_HEAD, senders[port].pick_id(target), target));
    for (int i = 1; i < length; i++) begin
      senders[port].script.push_back(senders[port].make_flit(vc, TYPE_BODY, -1, target));
    end
  endtask

  task automatic wait_sent(input int port, input int timeout);
    int waited;
    waited = 0;
    while (!senders[port].idle()) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("sender %0d did not send its script within %0d cycles", port, timeout));
        return;
      end
    end
  endtask

  // Hold the upstream of a port in reset, so that its alive stays low
  task automatic kill_upstream(input int port);
    note($sformatf("rx%0d_alive falls and stays low, %0d and %0d flits of input %0d in the router", port,
                   model.expected[port][0].size(), model.expected[port][1].size(), port));
    senders[port].start_reset(NEVER);
  endtask

  task automatic revive_upstream(input int port);
    if (rx_ready[port] !== 1'b0) begin
      fail($sformatf("rx%0d_ready is high with rx%0d_alive low", port, port));
    end
    senders[port].reset_cycles = 0;
  endtask

  task automatic wait_input_empty(input int port, input int timeout, output bit done);
    int waited;
    waited = 0;
    done = 1'b1;
    while (model.expected[port][0].size() > 0 || model.expected[port][1].size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        done = 1'b0;
        return;
      end
    end
  endtask

  task automatic wait_received_total(input int port, input int vc, input int total, input int timeout);
    int waited;
    waited = 0;
    while (receivers[port].received_vc[vc] < total) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("output %0d VC %0d received %0d of %0d flits within %0d cycles", port, vc,
                       receivers[port].received_vc[vc], total, timeout));
        return;
      end
    end
  endtask

  task automatic wait_delivered(input int port, input int vc, input int count, input int timeout, output bit done);
    int waited;
    waited = 0;
    done = 1'b1;
    while (delivered_from[port][vc] < count) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        done = 1'b0;
        return;
      end
    end
  endtask

  task automatic test_dead_upstream();
    int start_count;
    int late_inputs [3];
    int late_lengths [3];
    int late_start [3];
    int orphans;
    int received;
    int resumed;
    int waited;
    bit done;
    bit all_done;
    logic [1:0] response;
    send_flit_t flit;
    receivers_full_speed();

    // Input 0 dies in mid-packet on output 5 VC 0, with flits still buffered
    note("input 0 dies in mid-packet on output 5 VC 0 with flits still buffered");
    receivers[5].hold = 1'b1;
    senders[0].queue_packet(1'b0, 5, SLOTS_PER_VC - 6);
    wait_until_received(5, 0, SLOTS_PER_VC - 6, 3000);
    start_count = delivered_from[0][0];
    received = receivers[5].received_vc[0];
    queue_without_tail(0, 1'b0, 5, 30);
    wait_sent(0, 400);
    wait_received_total(5, 0, received + 6, 400);
    wait_cycles(10);
    if (model.expected[0][0].size() != 24) begin
      fail($sformatf("bench: input 0 holds %0d flits of its open packet, the case needs 24",
                     model.expected[0][0].size()));
    end
    kill_upstream(0);

    // Queue packets of three other inputs for the same output VC, one on VC 1 and traffic elsewhere
    late_inputs = '{2, 6, 7};
    late_lengths = '{4, 1, 6};
    foreach (late_inputs[i]) begin
      late_start[i] = delivered_from[late_inputs[i]][0];
      senders[late_inputs[i]].queue_packet(1'b0, 5, late_lengths[i]);
    end
    senders[3].queue_packet(1'b1, 5, 8);
    start_traffic(1, 8'b1101_1111, 1, 6, 300);
    wait_cycles(100);
    foreach (late_inputs[i]) begin
      if (delivered_from[late_inputs[i]][0] != late_start[i]) begin
        fail($sformatf("input %0d sent on output 5 VC 0 while input 0 still held flits of its open packet",
                       late_inputs[i]));
      end
    end
    if (delivered_from[3][1] != 8) begin
      fail($sformatf("input 3 delivered %0d of 8 flits on output 5 VC 1 beside the blocked VC 0",
                     delivered_from[3][1]));
    end
    if (rx_ready[0] !== 1'b0) begin
      fail("rx0_ready is high 100 cycles after rx0_alive fell");
    end
    check_orphan_count("input 0 dead with 24 flits held");

    // Release output 5: the rest of the open packet leaves, then the VC must be freed
    note("output 5 returns credits again");
    receivers[5].hold = 1'b0;
    wait_input_empty(0, 400, done);
    if (!done || delivered_from[0][0] - start_count != 30) begin
      fail($sformatf("output 5 VC 0 sent %0d of the 30 flits of input 0's open packet",
                     delivered_from[0][0] - start_count));
    end
    all_done = 1'b1;
    foreach (late_inputs[i]) begin
      wait_delivered(late_inputs[i], 0, late_start[i] + late_lengths[i], 300, done);
      all_done &= done;
    end
    if (!all_done) begin
      fail($sformatf("output 5 VC 0 stays taken after input 0 drained: inputs 2, 6 and 7 delivered %0d, %0d %s",
                     delivered_from[2][0] - late_start[0], delivered_from[6][0] - late_start[1],
                     $sformatf("and %0d of 4, 1 and 6 flits", delivered_from[7][0] - late_start[2])));
    end
    check_orphan_count("input 0 drained");
    senders[1].generate_enable = 1'b0;
    wait_sent(1, 400);

    // Input 7 dies while its head waits for output 1 VC 1, held by input 6
    note("input 7 dies while its head waits for output 1 VC 1, which input 6 holds");
    received = receivers[1].received_vc[1];
    queue_without_tail(6, 1'b1, 1, 5);
    wait_sent(6, 400);
    wait_received_total(1, 1, received + 5, 400);
    start_count = delivered_from[7][1];
    queue_without_tail(7, 1'b1, 1, 10);
    wait_sent(7, 400);
    wait_cycles(20);
    if (delivered_from[7][1] != start_count) begin
      fail("input 7's head took output 1 VC 1 while input 6 held it");
    end
    kill_upstream(7);
    wait_cycles(40);
    check_orphan_count("input 7 dead with its head waiting");
    senders[6].script.push_back(senders[6].make_flit(1'b1, TYPE_TAIL, -1, 1));
    wait_delivered(7, 1, start_count + 10, 400, done);
    if (delivered_from[7][1] - start_count != 10) begin
      fail($sformatf("output 1 VC 1 sent %0d of the 10 flits of input 7's open packet",
                     delivered_from[7][1] - start_count));
    end
    start_count = delivered_from[5][1];
    senders[5].queue_packet(1'b1, 1, 3);
    wait_delivered(5, 1, start_count + 3, 300, done);
    if (!done) begin
      fail($sformatf("output 1 VC 1 stays taken after input 7 drained: input 5 delivered %0d of 3 flits",
                     delivered_from[5][1] - start_count));
    end
    check_orphan_count("input 7 drained");

    // Input 3 dies with open packets on both VCs, every flit already sent
    note("input 3 dies with open packets on output 2 VC 0 and output 4 VC 1");
    queue_without_tail(3, 1'b0, 2, 4);
    queue_without_tail(3, 1'b1, 4, 6);
    wait_sent(3, 400);
    wait_input_empty(3, 400, done);
    wait_cycles(10);
    orphans = model.orphan_least();
    kill_upstream(3);
    late_start[0] = delivered_from[1][0];
    late_start[1] = delivered_from[6][1];
    senders[1].queue_packet(1'b0, 2, 3);
    senders[6].queue_packet(1'b1, 4, 5);
    wait_delivered(1, 0, late_start[0] + 3, 300, done);
    all_done = done;
    wait_delivered(6, 1, late_start[1] + 5, 300, done);
    all_done &= done;
    if (!all_done) begin
      fail($sformatf("output 2 VC 0 or output 4 VC 1 stays taken after input 3 drained: inputs 1 and 6 %s",
                     $sformatf("delivered %0d of 3 and %0d of 5 flits", delivered_from[1][0] - late_start[0],
                               delivered_from[6][1] - late_start[1])));
    end
    if (model.orphan_least() - orphans != 2) begin
      fail($sformatf("bench: the model freed %0d output VCs of input 3, the case needs 2",
                     model.orphan_least() - orphans));
    end
    check_orphan_count("input 3 drained");

    // Input 4 dies between packets, with its last packet still buffered
    note("input 4 dies between packets, with its last packet still buffered");
    receivers[6].hold = 1'b1;
    senders[4].queue_packet(1'b1, 6, SLOTS_PER_VC - 4);
    wait_until_received(6, 1, SLOTS_PER_VC - 4, 3000);
    received = receivers[6].received_vc[1];
    senders[4].queue_packet(1'b1, 6, 20);
    wait_sent(4, 400);
    wait_received_total(6, 1, received + 4, 400);
    wait_cycles(10);
    orphans = model.orphan_least();
    kill_upstream(4);
    start_count = delivered_from[1][1];
    senders[1].queue_packet(1'b1, 6, 3);
    wait_cycles(40);
    receivers[6].hold = 1'b0;
    wait_input_empty(4, 400, done);
    if (!done) begin
      fail("input 4's buffered packet did not leave");
    end
    wait_delivered(1, 1, start_count + 3, 300, done);
    if (!done) begin
      fail("input 1's packet on output 6 VC 1 did not follow input 4's packet");
    end
    wait_cycles(20);
    if (model.orphan_least() != orphans) begin
      fail("bench: the model freed an output VC of input 4, which had no open packet");
    end
    check_orphan_count("input 4 drained without an open packet");

    // Bring the upstreams back and send on the freed output VCs again
    note("the upstreams of inputs 0, 3, 4 and 7 come back");
    resumed = delivered_from[0][0] + delivered_from[0][1] + delivered_from[3][0] + delivered_from[3][1] +
              delivered_from[4][1] + delivered_from[7][1];
    revive_upstream(0);
    revive_upstream(3);
    revive_upstream(4);
    revive_upstream(7);
    senders[0].queue_packet(1'b0, 5, 8);
    senders[0].queue_packet(1'b1, 5, 3);
    senders[3].queue_packet(1'b0, 2, 4);
    senders[3].queue_packet(1'b1, 4, 4);
    senders[4].queue_packet(1'b1, 6, 5);
    senders[7].queue_packet(1'b1, 1, 5);
    senders[2].queue_packet(1'b0, 5, 3);
    wait_drained(2000);
    wait_links_up(LINK_TIMEOUT);
    resumed = delivered_from[0][0] + delivered_from[0][1] + delivered_from[3][0] + delivered_from[3][1] +
              delivered_from[4][1] + delivered_from[7][1] - resumed;
    if (resumed != 29) begin
      fail($sformatf("inputs 0, 3, 4 and 7 delivered %0d of 29 flits after their upstreams came back", resumed));
    end
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, 8'hFF, 1, 8, 600);
    end
    check_flowing("after the upstreams came back", 200, 400);
    stop_traffic();
    wait_drained(4000);
    check_orphan_count("after the upstreams came back");

    // Input 1 dies with a packet open while a BIST start holds its ready low. A stop-window flit of input 4
    // waits for the paused output 5, so that the test waits for the router to go idle with port 1 quiet.
    note("input 1 dies with a packet open on output 3 VC 0 while a BIST start holds rx1_ready low");
    queue_without_tail(1, 1'b0, 3, 3);
    wait_sent(1, 400);
    wait_drained(2000);
    receivers[5].pause_cycles = 300;
    flit = senders[4].make_flit(1'b0, TYPE_SINGLE, senders[4].pick_id(5), 5);
    flit.wait_low = 1;
    senders[4].script.push_back(flit);
    orphans = model.orphan_least();
    bist_start(response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("BIST start with input 1's packet open answered %02b", response));
    end

    // Let alive fall within the stop time, so that the fall and not the start ends the packet
    waited = 0;
    while (rx_ready[1] !== 1'b0 && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    if (rx_ready[1] !== 1'b0) begin
      fail("bench: rx1_ready is not held low by the BIST start");
    end
    kill_upstream(1);
    wait_cycles(40);
    if (!senders[4].idle()) begin
      fail("bench: input 4 did not send in the stop window");
    end
    revive_upstream(1);
    run_bist_to_done("BIST with input 1 dead in mid-packet");
    expect_bist_done = 1'b1;
    wait_links_up(LINK_TIMEOUT);
    if (model.orphan_least() - orphans != 1) begin
      fail($sformatf("bench: the model freed %0d output VCs of input 1, the case needs 1",
                     model.orphan_least() - orphans));
    end
    check_orphan_count("input 1 drained during the BIST start");

    // The open packet was closed when alive fell, so a new head is no type error
    note("input 1 sends a whole packet on output 3 VC 0 after the test");
    senders[1].queue_packet(1'b0, 3, 3);
    wait_drained(2000);
    check_port_counters("after input 1 came back", 1, 1);
  endtask

  // Memory BIST
  task automatic run_bist_to_done(input string name, input logic [15:0] result = 16'h0);
    logic [31:0] status;
    bit seen_running;
    int polls;
    int started;
    seen_running = 1'b0;
    started = edge_count;
    polls = 0;
    forever begin
      wait_cycles(100);
      reg_read(REG_STATUS, status);
      seen_running |= status[2];
      if (status[3]) begin
        break;
      end
      polls++;
      if (polls > 300) begin
        fail($sformatf("%s: BIST not done after %0d cycles", name, edge_count - started));
        return;
      end
    end
    note($sformatf("%s: BIST done within %0d cycles", name, edge_count - started));
    if (!seen_running) begin
      fail($sformatf("%s: STATUS[2] never read high while BIST ran", name));
    end
    check_reg(REG_STATUS, (result != 0) ? 32'h18 : 32'h08, 32'h1C, {name, ": STATUS after BIST"});
    check_reg(REG_BIST_RESULT, 32'(result), 32'hFFFF, {name, ": BIST_RESULT"});
  endtask

  task automatic test_bist();
    logic [1:0] response;
    logic [15:0] bist_result;
    logic [31:0] status;
    send_flit_t flit;
    int falls [PORTS];
    int polls;
    receivers_full_speed();

    // Start BIST during traffic
    note("BIST start during traffic");
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, 8'hFF, 1, 8, 800);
    end
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      falls[p] = rx_ready_falls[p];
    end
    bist_start(response);
    if (response !== RESP_SLVERR) begin
      fail($sformatf("BIST start during traffic answered %02b, expected SLVERR", response));
    end
    wait_cycles(30);
    check_reg(REG_STATUS, 32'h0, 32'h1C, "STATUS after a refused BIST start");
    for (int p = 0; p < PORTS; p++) begin
      if (rx_ready_falls[p] != falls[p]) begin
        fail($sformatf("rx%0d_ready fell after a refused BIST start", p));
      end
    end
    stop_traffic();
    wait_drained(4000);
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[5] && polls < 20);
    if (!status[5]) begin
      fail("STATUS[5] does not show the router idle after the traffic drained");
    end

    // Start BIST with flits in the stop window
    note("BIST start while idle, with flits in the stop window");
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < STOP_CYCLES - 1; i++) begin
        flit = senders[p].make_flit(1'(i % 2), TYPE_SINGLE, senders[p].pick_id((p + 1 + i) % PORTS), -1);
        flit.wait_low = 1;
        senders[p].script.push_back(flit);
      end
      falls[p] = rx_ready_falls[p];
    end
    flit = senders[7].make_flit(1'b0, TYPE_SINGLE, senders[7].pick_id(0), 0);
    flit.wait_low = STOP_CYCLES;
    flit.force_ready = 1'b1;
    senders[7].script.push_back(flit);
    bist_start(response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("BIST start while idle answered %02b", response));
    end
    run_bist_to_done("first BIST");
    for (int p = 0; p < PORTS; p++) begin
      if (rx_ready_falls[p] == falls[p]) begin
        fail($sformatf("rx%0d_ready did not fall for BIST", p));
      end
    end
    wait_links_up(LINK_TIMEOUT);
    wait_drained(2000);
    expect_model(7, CNT_DROP_NOT_READY, 1);
    if (model.dropped != 1) begin
      fail($sformatf("%0d flits dropped around the BIST start, expected only the one sent late", model.dropped));
    end
    check_reg(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL");
    expect_bist_done = 1'b1;

    // Run traffic, then BIST again
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, 8'hFF, 1, 8, 800);
    end
    wait_cycles(400);
    stop_traffic();
    wait_drained(4000);
    // Stick a bit in macros 11 and 12 where the memory model allows it
    if (sram_fault_hook) begin
      note("second BIST, with stuck bits in macros 11 and 12");
      stick_sram_bit(11, 5, 1'b1);
      stick_sram_bit(12, 30, 1'b0);
      bist_result = 16'h1800;
    end else begin
      note("second BIST, without stuck bits: the memory model has no fault hook");
      bist_result = 16'h0;
    end
    bist_start(response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("second BIST start answered %02b", response));
    end
    check_reg(REG_STATUS, 32'h0, 32'h18, "STATUS just after the second start");
    run_bist_to_done("second BIST", bist_result);
    clear_sram_faults();
    wait_links_up(LINK_TIMEOUT);

    // Start BIST with flits only at the end of the stop window
    note("third BIST, with flits in the last two cycles of the stop window");
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 2; i++) begin
        flit = senders[p].make_flit(1'(i), TYPE_SINGLE, senders[p].pick_id((p + 3 + i) % PORTS), -1);
        flit.wait_low = STOP_CYCLES - 2 + i;
        senders[p].script.push_back(flit);
      end
    end
    bist_start(response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("third BIST start answered %02b", response));
    end
    check_reg(REG_STATUS, 32'h0, 32'h18, "STATUS just after the third start");
    run_bist_to_done("third BIST");
    wait_links_up(LINK_TIMEOUT);
    wait_drained(2000);
    if (model.dropped != 1) begin
      fail($sformatf("%0d flits dropped in all, expected only the one sent late at the first start", model.dropped));
    end
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, 8'hFF, 1, 8, 800);
    end
    wait_cycles(200);
  endtask

  // Every clock gate open
  task automatic test_cg_override();
    reg_write(REG_CTRL, 32'h1);
    check_reg(REG_CTRL, 32'h1, 32'h7, "CTRL with cg_force");
    receivers_full_speed();
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, 8'hFF, 1, 12, 900);
    end
    wait_cycles(1500);
    stop_traffic();
    wait_drained(4000);
    check_reg(REG_STATUS, 32'h20, 32'h3F, "STATUS with cg_force");
    reg_write(REG_CTRL, 32'h0);
  endtask

  // Random mix of traffic, slow and blocked receivers, and table rewrites
  task automatic test_mixed();
    int q;
    int p;
    int e;
    for (int port = 0; port < PORTS; port++) begin
      start_traffic(port, 8'hFF, 1, 20, random.range(300, 1000));
      receivers[port].drain_permille = random.range(200, 1000);
      receivers[port].pulse_delay = random.range(0, 10);
    end
    for (int step = 0; step < 10; step++) begin
      wait_cycles(300);
      q = random.below(PORTS);
      receivers[q].hold = !receivers[q].hold;
      p = random.below(PORTS);
      e = random.below(ROUTE_IDS);
      table_write_live(p, e, 32'h100 | 32'(random.below(PORTS)));
    end
    stop_traffic();
    receivers_full_speed();
    wait_drained(6000);
  endtask

  // Packets that lose their tail around a BIST start, in short upstream resets and to discarded heads
  task automatic set_route(input int port, input int entry, input int output_port);
    logic [31:0] data;
    data = 32'h100 | 32'(output_port);
    reg_write(dest_address(port, entry), data);
    model.table_write(port, entry, data);
    refresh_routes();
  endtask

  task automatic wait_router_idle(input string where);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[5] && polls < 20);
    if (!status[5]) begin
      fail($sformatf("%s: STATUS reads %02h, the router is not idle", where, status[7:0]));
    end
  endtask

  // Arm the end of open packets at the close of the stop time
  task automatic bist_start(output logic [1:0] response);
    reg_write_response(REG_BIST_CTRL, 32'h1, response);
    if (response === RESP_OKAY) begin
      for (int p = 0; p < PORTS; p++) begin
        bist_stop_pending[p] = 1'b1;
      end
    end
  endtask

  // Poll STATUS until the test is done or the limit has passed
  task automatic wait_bist_done(input int limit, output bit done, output logic [31:0] status);
    int started;
    started = edge_count;
    done = 1'b0;
    status = '0;
    while (edge_count - started < limit) begin
      wait_cycles(100);
      reg_read(REG_STATUS, status);
      if (status[3]) begin
        done = 1'b1;
        return;
      end
    end
  endtask

  task automatic check_bist_clean(input string name);
    check_reg(REG_STATUS, 32'h08, 32'h1C, {name, ": STATUS after BIST"});
    check_reg(REG_BIST_RESULT, 32'h0, 32'hFFFF, {name, ": BIST_RESULT"});
    expect_bist_done = 1'b1;
  endtask

  function automatic send_flit_t stop_time_flit(input int port, input logic vc, input logic [1:0] flit_type,
                                                input int id, input int target, input int wait_low);
    send_flit_t flit;
    flit = senders[port].make_flit(vc, flit_type, id, target);
    flit.wait_low = wait_low;
    return flit;
  endfunction

  // Only a core reset is sure to end a hang
  task automatic recover_by_core_reset();
    note("core reset to end the hang");
    stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      senders[p].abandon();
      receivers[p].hold = 1'b0;
      receivers[p].pause_cycles = 0;
    end
    pulse_core_reset(RESET_CYCLES);
    restart_after_core_reset(LINK_TIMEOUT);
  endtask

  // Input 3 opens a packet in the stop time of a BIST start, and input 4 follows on its output VC
  task automatic bist_cut_in_stop_time();
    string message;
    logic [1:0] response;
    logic [31:0] status;
    bit done;
    int start3;
    int start4;
    note("input 3 opens a packet on output 4 VC 0 in the stop time of a BIST start, input 4 follows on that VC");
    set_route(3, 4, 4);
    set_route(4, 4, 4);
    wait_router_idle("before the start with a packet in the stop time");
    start3 = delivered_from[3][0];
    start4 = delivered_from[4][0];
    senders[3].script.push_back(stop_time_flit(3, 1'b0, TYPE_HEAD, 4, 4, 1));
    senders[3].script.push_back(stop_time_flit(3, 1'b0, TYPE_BODY, -1, 4, 1));
    senders[4].script.push_back(stop_time_flit(4, 1'b0, TYPE_SINGLE, 4, 4, 4));
    bist_start(response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("BIST start with the router idle answered %02b", response));
    end
    wait_bist_done(BIST_CYCLES, done, status);
    if (!done) begin
      message = $sformatf("bist_open_packet: BIST hung with a packet open across the stop time: STATUS reads %02h",
                          status[7:0]);
      message = {message, $sformatf(" %0d cycles after the start, input 3 delivered %0d of its 2 stop-time flits",
                                    BIST_CYCLES, delivered_from[3][0] - start3)};
      message = {message, $sformatf(" on output 4 VC 0 and input 4 %0d of its 1 for that VC, rx3_ready %b",
                                    delivered_from[4][0] - start4, rx_ready[3])};
      fail(message);
      recover_by_core_reset();
      return;
    end
    check_bist_clean("BIST with input 3's packet open");
    wait_links_up(LINK_TIMEOUT);
    if (delivered_from[3][0] - start3 != 2 || delivered_from[4][0] - start4 != 1) begin
      fail($sformatf("inputs 3 and 4 delivered %0d of 2 and %0d of 1 stop-time flits on output 4 VC 0",
                     delivered_from[3][0] - start3, delivered_from[4][0] - start4));
    end

    // Send the cut packet's tail after the test, then a whole packet
    senders[3].script.push_back(senders[3].make_flit(1'b0, TYPE_TAIL, -1, 4));
    senders[3].queue_packet_id(1'b0, 4, 4, 3);
    settle(3);
    check_port_counters("after the tail of the packet that the start ended", 3, 4);
    check_orphan_count("after the packet that the start ended");
  endtask

  // Input 2's packet is cut by a short upstream reset while the port is busy, then a BIST start
  task automatic bist_after_short_reset();
    string message;
    logic [1:0] response;
    logic [31:0] status;
    bit done;
    int start2;
    int held;
    int start5;
    note("input 2's packet on output 4 VC 0 is cut by a 3-cycle upstream reset, then a BIST start");
    set_route(2, 4, 4);
    set_route(5, 4, 4);
    start2 = delivered_from[2][0];
    senders[2].script.push_back(senders[2].make_flit(1'b0, TYPE_HEAD, 4, 4));
    senders[2].script.push_back(senders[2].make_flit(1'b0, TYPE_BODY, -1, 4));
    wait_delivered(2, 0, start2 + 2, HANG_CYCLES, done);
    if (!done) begin
      fail("bench: input 2's head and body did not leave on output 4 VC 0");
    end
    receivers[6].pause_cycles = 100;
    wait_cycles(4);
    held = delivered_from[2][1];
    senders[2].queue_packet(1'b1, 6, 1);
    wait_sent(2, 100);
    wait_cycles(4);
    senders[2].start_reset(3);
    wait_cycles(30);
    if (!senders[2].alive || delivered_from[2][1] != held) begin
      fail("bench: input 2's upstream is not back, or its flit for output 6 left during the pause");
    end
    wait_links_up(HANG_CYCLES);
    wait_router_idle("after the short upstream reset");
    start5 = delivered_from[5][0];
    senders[5].script.push_back(stop_time_flit(5, 1'b0, TYPE_SINGLE, 4, 4, 1));
    bist_start(response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("BIST start after the short upstream reset answered %02b", response));
    end
    wait_bist_done(BIST_CYCLES, done, status);
    if (!done) begin
      message = "bist_open_packet: BIST hung after a 3-cycle upstream reset cut input 2's packet on output 4 VC 0:";
      message = {message, $sformatf(" STATUS reads %02h %0d cycles after the start, input 5 delivered %0d of its 1",
                                    status[7:0], BIST_CYCLES, delivered_from[5][0] - start5)};
      message = {message, " stop-time flit for that VC"};
      fail(message);
      recover_by_core_reset();
      return;
    end
    check_bist_clean("BIST after the short upstream reset");
    wait_links_up(LINK_TIMEOUT);
    if (delivered_from[5][0] - start5 != 1) begin
      fail("input 5's stop-time flit did not leave on output 4 VC 0");
    end
    check_orphan_count("after the BIST that followed the short upstream reset");
  endtask

  // Input 3's packet arrives in the last two cycles of the stop time, its tail after the test
  task automatic bist_late_in_stop_time();
    string message;
    logic [1:0] response;
    logic [31:0] status;
    bit done;
    int start3;
    note("input 3 sends a head and a body on output 4 VC 0 in the last two cycles of the stop time");
    set_route(3, 4, 4);
    wait_router_idle("before the start with a packet late in the stop time");
    start3 = delivered_from[3][0];
    senders[3].script.push_back(stop_time_flit(3, 1'b0, TYPE_HEAD, 4, 4, STOP_CYCLES - 2));
    senders[3].script.push_back(stop_time_flit(3, 1'b0, TYPE_BODY, -1, 4, STOP_CYCLES - 1));
    bist_start(response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("BIST start with the router idle answered %02b", response));
    end
    wait_bist_done(BIST_CYCLES, done, status);
    if (!done) begin
      message = "bist_open_packet: BIST hung with a packet open from the last two cycles of the stop time:";
      message = {message, $sformatf(" STATUS reads %02h %0d cycles after the start", status[7:0], BIST_CYCLES)};
      fail(message);
      recover_by_core_reset();
      return;
    end
    check_bist_clean("BIST with a packet late in the stop time");
    wait_links_up(LINK_TIMEOUT);
    if (delivered_from[3][0] - start3 != 2) begin
      fail($sformatf("input 3 delivered %0d of its 2 flits from the end of the stop time",
                     delivered_from[3][0] - start3));
    end
    senders[3].script.push_back(senders[3].make_flit(1'b0, TYPE_TAIL, -1, 4));
    senders[3].queue_packet_id(1'b0, 4, 4, 3);
    settle(3);
    check_port_counters("after the tail of the packet from the end of the stop time", 3, 3);
    check_orphan_count("after the packet from the end of the stop time");
  endtask

  task automatic test_bist_open_packet();
    receivers_full_speed();
    bist_cut_in_stop_time();
    bist_after_short_reset();
    bist_late_in_stop_time();
  endtask

  // Inputs 3 and 2 each hold an output VC that the other input's flits wait for, then both upstreams reset
  task automatic short_resets_case(input int cycles3, input int cycles2);
    string message;
    int start [4];
    int waited;
    bit done;
    note($sformatf("inputs 3 and 2 hold output 1 VC 0 and output 5 VC 1, then reset for %0d and %0d cycles", cycles3,
                   cycles2));
    start[0] = delivered_from[3][0];
    start[1] = delivered_from[2][1];
    queue_without_tail(3, 1'b0, 1, 2);
    queue_without_tail(2, 1'b1, 5, 2);
    wait_delivered(3, 0, start[0] + 2, HANG_CYCLES, done);
    wait_delivered(2, 1, start[1] + 2, HANG_CYCLES, done);
    if (delivered_from[3][0] - start[0] != 2 || delivered_from[2][1] - start[1] != 2) begin
      fail("bench: the heads and bodies of inputs 3 and 2 did not leave");
    end
    start[2] = delivered_from[3][1];
    start[3] = delivered_from[2][0];
    for (int i = 0; i < 3; i++) begin
      senders[3].queue_packet(1'b1, 5, 1);
      senders[2].queue_packet(1'b0, 1, 1);
    end
    wait_sent(3, 100);
    wait_sent(2, 100);
    wait_cycles(20);
    if (delivered_from[3][1] != start[2] || delivered_from[2][0] != start[3]) begin
      fail("a single-flit packet took an output VC that another input's open packet holds");
    end

    // Reset both upstreams and wait for the six packets and the links
    senders[3].start_reset(cycles3);
    senders[2].start_reset(cycles2);
    waited = 0;
    while (!(delivered_from[3][1] - start[2] == 3 && delivered_from[2][0] - start[3] == 3 && links_up())) begin
      @(posedge clk);
      waited++;
      if (waited >= HANG_CYCLES) begin
        message = $sformatf("short_resets: ports 3 and 2 deadlocked after upstream resets of %0d and %0d cycles:",
                            cycles3, cycles2);
        message = {message, " output 1 VC 0 and output 5 VC 1 stay owned by the packets that the resets cut,"};
        message = {message, $sformatf(" %0d of 3 single-flit packets of input 3 and %0d of 3 of input 2 left",
                                      delivered_from[3][1] - start[2], delivered_from[2][0] - start[3])};
        message = {message, $sformatf(" within %0d cycles, rx3_ready %b, rx2_ready %b", HANG_CYCLES, rx_ready[3],
                                      rx_ready[2])};
        fail(message);
        recover_by_core_reset();
        return;
      end
    end
    note($sformatf("the six packets left and the links are up %0d cycles after the resets", waited));
    check_orphan_count($sformatf("after upstream resets of %0d and %0d cycles", cycles3, cycles2));
  endtask

  // Input holder's packet owns output VC (target, vc) with every flit gone, a single flit of input waiter waits for
  // it, and then the holder's upstream resets. The waiting flit must be sampled at the transmit pins exactly
  // ALIVE_FALL_TO_HEAD edges after the first edge that samples the holder's alive low.
  task automatic freeing_edge_case(input int holder, input int waiter, input int target, input logic vc,
                                   input int cycles);
    string message;
    int start;
    int waited;
    int expected_edge;
    bit done;
    note($sformatf("input %0d leaves output %0d VC %0d owned and input %0d waits for it, then rx%0d_alive falls",
                   holder, target, vc, waiter, holder));

    // Open the holder's packet and let its flits leave
    start = delivered_from[holder][vc];
    queue_without_tail(holder, vc, target, 2);
    wait_delivered(holder, vc, start + 2, HANG_CYCLES, done);
    if (!done) begin
      fail($sformatf("bench: the head and body of input %0d did not leave on output %0d VC %0d", holder, target, vc));
    end

    // Queue the waiting flit behind the owned output VC
    start = delivered_from[waiter][vc];
    senders[waiter].queue_packet(vc, target, 1);
    wait_sent(waiter, 100);
    wait_cycles(20);
    if (delivered_from[waiter][vc] != start) begin
      fail("a single-flit packet took an output VC that another input's open packet holds");
    end
    if (!receivers[target].link_up() || receivers[target].router_credits[vc] == 0 || !model.packet_open(holder, vc) ||
        model.pending_flits() != 1) begin
      fail($sformatf("bench: output %0d VC %0d is not free of other traffic and credit stalls before the reset", target,
                     vc));
    end

    // Reset the holder's upstream and time the waiting flit
    watch_output = target;
    watch_source = waiter;
    watch_vc = vc;
    watch_edge = NEVER;
    alive_fall_edge[holder] = NEVER;
    senders[holder].start_reset(cycles);
    waited = 0;
    while (watch_edge == NEVER) begin
      @(posedge clk);
      waited++;
      if (waited >= HANG_CYCLES) begin
        fail($sformatf("input %0d's flit for output %0d VC %0d did not leave within %0d cycles after rx%0d_alive fell",
                       waiter, target, vc, HANG_CYCLES, holder));
        watch_output = -1;
        recover_by_core_reset();
        return;
      end
    end
    watch_output = -1;
    expected_edge = alive_fall_edge[holder] + ALIVE_FALL_TO_HEAD;
    if (watch_edge != expected_edge) begin
      message = $sformatf("freeing edge: input %0d's flit for output %0d VC %0d sampled at tx%0d at edge %0d,", waiter,
                          target, vc, target, watch_edge);
      message = {message, $sformatf(" expected at edge %0d (%0d edges after edge %0d,", expected_edge,
                                    ALIVE_FALL_TO_HEAD, alive_fall_edge[holder])};
      message = {message, $sformatf(" the first to sample rx%0d_alive low)", holder)};
      fail(message);
    end else begin
      note($sformatf("input %0d's flit sampled at tx%0d at edge %0d, %0d edges after rx%0d_alive fell", waiter, target,
                     watch_edge, ALIVE_FALL_TO_HEAD, holder));
    end
    wait_links_up(LINK_TIMEOUT);
    check_orphan_count($sformatf("after the upstream reset of input %0d", holder));
  endtask

  task automatic test_short_resets();
    receivers_full_speed();
    for (int length = 1; length <= 3; length++) begin
      short_resets_case(length, length + 3);
    end
    freeing_edge_case(3, 2, 1, 1'b0, 1);
    freeing_edge_case(2, 3, 5, 1'b1, 5);
  endtask

  // Entries 7 and 8 of port 4 are invalid and fail their parity
  task automatic discarded_head_routes();
    set_route(4, 6, 6);
    set_route(1, 6, 6);
    reg_write(dest_address(4, 7), 32'h006);
    model.table_write(4, 7, 32'h006);
    reg_write(dest_address(4, 8), 32'h8000_0106);
    model.table_write(4, 8, 32'h8000_0106);
    refresh_routes();
  endtask

  // Input 4 leaves a packet without its tail and then sends a flit that is discarded
  task automatic discarded_head_case(input string what, input logic [1:0] flit_type, input int id,
                                     input logic [63:0] flip);
    string message;
    int start4;
    int start1;
    bit done;
    note($sformatf("input 4 leaves a packet on output 6 VC 0 without its tail, then sends %s", what));
    start4 = delivered_from[4][0];
    senders[4].script.push_back(senders[4].make_flit(1'b0, TYPE_HEAD, 6, 6));
    for (int i = 0; i < 3; i++) begin
      senders[4].script.push_back(senders[4].make_flit(1'b0, TYPE_BODY, -1, 6));
    end
    wait_delivered(4, 0, start4 + 4, HANG_CYCLES, done);
    if (!done) begin
      fail("bench: input 4's head and bodies did not leave on output 6 VC 0");
    end
    error_flit(4, 1'b0, flit_type, id, flip);
    wait_sent(4, 100);
    wait_cycles(40);
    start1 = delivered_from[1][0];
    senders[1].queue_packet_id(1'b0, 6, 6, 3);
    wait_delivered(1, 0, start1 + 3, HANG_CYCLES, done);
    if (!done) begin
      message = $sformatf("discarded_head (%s): output 6 VC 0 stays owned by input 4's packet", what);
      message = {message, $sformatf(" that the discarded flit ended, input 1's 3-flit packet delivered %0d of 3",
                                    delivered_from[1][0] - start1)};
      message = {message, $sformatf(" flits within %0d cycles", HANG_CYCLES)};
      fail(message);
      note("input 4 sends a head that is buffered");
      senders[4].queue_packet_id(1'b0, 6, 6, 1);
      wait_delivered(1, 0, start1 + 3, HANG_CYCLES, done);
      if (!done) begin
        fail("input 1's packet still waits for output 6 VC 0 after a buffered head of input 4");
        recover_by_core_reset();
        discarded_head_routes();
        return;
      end
    end
    if (flit_type == TYPE_HEAD) begin
      error_flit(4, 1'b0, TYPE_TAIL, -1, 64'h0);
    end
    settle(4);
  endtask

  task automatic test_discarded_head();
    receivers_full_speed();
    if (BEYOND_TABLE_ID < DEST_ENTRIES) begin
      fail($sformatf("bench: ID %0d lies inside the table of %0d entries", BEYOND_TABLE_ID, DEST_ENTRIES));
    end
    discarded_head_routes();
    discarded_head_case("a single-flit packet with an ID beyond the table", TYPE_SINGLE, BEYOND_TABLE_ID, 64'h0);
    discarded_head_case("a single-flit packet whose entry is invalid", TYPE_SINGLE, 7, 64'h0);
    discarded_head_case("a single-flit packet whose entry fails its parity", TYPE_SINGLE, 8, 64'h0);
    discarded_head_case("a single-flit packet with a single-bit syndrome", TYPE_SINGLE, 6, 64'h0000_0100_0000_0000);
    discarded_head_case("a head with an ID beyond the table, its tail later", TYPE_HEAD, BEYOND_TABLE_ID, 64'h0);
    check_port_counters("after the discarded flits", 4, 4);
    check_orphan_count("after the discarded flits");
  endtask

  // Checks at the end of each test
  task automatic end_checks();
    logic [31:0] status_expected;
    note("draining");
    stop_traffic();
    for (int q = 0; q < PORTS; q++) begin
      receivers[q].hold = 1'b0;
    end
    wait_drained(20000);
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        if (senders[p].credits[v] != SLOTS_PER_VC) begin
          fail($sformatf("sender %0d holds %0d credits on VC %0d after the drain", p, senders[p].credits[v], v));
        end
        if (model.occupancy[p][v] != 0) begin
          fail($sformatf("input %0d VC %0d still owes %0d credits after the drain", p, v, model.occupancy[p][v]));
        end
        if (receivers[p].router_credits[v] != SLOTS_PER_VC) begin
          fail($sformatf("output %0d VC %0d should hold 128 credits after the drain, the receiver counts %0d", p, v,
                         receivers[p].router_credits[v]));
        end
      end
    end
    status_expected = 32'h20 | (expect_bist_done ? 32'h8 : 32'h0);
    check_reg(REG_STATUS, status_expected, 32'h3F, "STATUS at the end");
    check_port_status("at the end");
    check_port_counters("at the end", 0, PORTS - 1);
    check_top_counters("at the end");
    note($sformatf("flits: %0d forwarded, %0d delivered, %0d dropped, %0d discarded, %0d ignored",
                   model.forwarded, model.delivered, model.dropped, model.discarded, model.ignored));
    note($sformatf("longest head latency %0d cycles, longest flit latency %0d cycles", model.head_latency_max,
                   model.flit_latency_max));
  endtask

  // End of every run
  task automatic finish_run();
    take_sram_errors();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
    $finish;
  endtask

  // Check the code against the interface
  task automatic check_code();
    logic [55:0] payload;
    logic [63:0] filler;
    if (secded_column_value(0) != 8'h07 || secded_column_value(1) != 8'h0B || secded_column_value(2) != 8'h0D ||
        secded_column_value(3) != 8'h0E || secded_column_value(4) != 8'h13 || secded_column_value(55) != 8'hE0) begin
      fail("bench: the check matrix columns differ from the interface");
    end
    for (int i = 0; i < 64; i++) begin
      filler = random.next();
      payload = filler[55:0];
      if (check_bits(payload) != secded_encode(payload)) begin
        fail($sformatf("bench: check bits of %014h differ between the model and rtr_pkg", payload));
      end
    end
  endtask

  // Split a plusarg at its commas
  function automatic void split_list(input string text, output string items [$]);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        items.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "two_ports": test_two_ports();
      "idle": test_idle();
      "contention": test_contention();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "lockstep": test_lockstep();
      "resets": test_resets();
      "dead_upstream": test_dead_upstream();
      "bist": test_bist();
      "cg_override": test_cg_override();
      "mixed": test_mixed();
      "bist_open_packet": test_bist_open_packet();
      "short_resets": test_short_resets();
      "discarded_head": test_discarded_head();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : sequencer
    string seed_text;
    string seed_items [$];
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    split_list(test_name, test_names);

    // Take one seed per test, counting on from the last one given
    if (!$value$plusargs("seed=%s", seed_text)) begin
      seed_text = "1";
    end
    split_list(seed_text, seed_items);
    foreach (test_names[k]) begin
      seeds.push_back((k < seed_items.size()) ? seed_items[k].atoi() : seeds[k - 1] + 1);
    end
    seed = seeds[0];
    verbose = $test$plusargs("verbose");
    random = new(longint'(seed));
    model = new();
    for (int p = 0; p < PORTS; p++) begin
      senders[p] = new(p, random);
      receivers[p] = new(p, random);
      rx_valid[p] = 1'b0;
      rx_code[p] = '0;
      rx_type[p] = '0;
      rx_vc[p] = 1'b0;
      rx_alive[p] = 1'b0;
      tx_credit[p] = '0;
      tx_ready[p] = 1'b0;
      rx_low_cycles[p] = 0;
      rx_ready_before[p] = 1'b0;
      rx_alive_before[p] = 1'b0;
      alive_fall_edge[p] = NEVER;
      tx_alive_before[p] = 1'b0;
      tx_ready_low_seen[p] = 1'b0;
      rx_ready_falls[p] = 0;
      bist_stop_pending[p] = 1'b0;
      window_flits[p] = 0;
      delivered_port[p] = 0;
      delivered_from[p][0] = 0;
      delivered_from[p][1] = 0;
    end
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    bench_running = 1'b0;
    axi_outstanding = 1'b0;
    error_count = 0;
    watch_output = -1;
    watch_source = -1;
    watch_vc = 1'b0;
    watch_edge = NEVER;
    window_start = NEVER;
    window_end = NEVER;
    expected_abort = 0;
    expected_illegal = 0;
    expected_parity = 0;
    expect_bist_done = 1'b0;
    core_reset_from = 0;
    core_reset_to = NEVER;
    axi_reset_from = 4;
    axi_reset_to = NEVER;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;

    // Reset both domains
    wait_cycles(4);
    $display("test %s, seed %s, clk period %0.3f ns, DEST_ENTRIES %0d", test_name, seed_text, period_ns, DEST_ENTRIES);
    check_code();
    bench_running = 1'b1;
    wait_cycles(RESET_CYCLES - 4);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_reset_to = edge_count + 3;
    axi_reset_to = axi_edge_count + 3;
    sram_checks_armed = 1'b1;
    note("resets released");
    wait_links_up(LINK_TIMEOUT);
    note("links up");
    startup_checks();
    configure_tables();

    // Run each test, with its end checks and a core reset before the next
    foreach (test_names[k]) begin
      if (k > 0) begin
        end_checks();
        note("core reset before the next test");
        pulse_core_reset(RESET_CYCLES);
        restart_after_core_reset(LINK_TIMEOUT);
        random.reseed(longint'(seeds[k]));
      end
      watchdog_edges = edge_count + TEST_CYCLES;
      note($sformatf("running %s, seed %0d", test_names[k], seeds[k]));
      run_test(test_names[k]);
    end
    end_checks();
    finish_run();
  end

endmodule
