// Router reference model

package rtr_ref_model;

  import rtr_pkg::*;

  // Ingress outcomes
  typedef enum int {
    OUTCOME_IGNORED,
    OUTCOME_DROP_NOT_READY,
    OUTCOME_DROP_FULL,
    OUTCOME_DISCARD,
    OUTCOME_FORWARD
  } outcome_e;

  // Port counters in register order
  typedef enum int {
    CNT_RX_SINGLE,
    CNT_RX_DOUBLE,
    CNT_TX_SINGLE,
    CNT_TX_DOUBLE,
    CNT_DROP_NOT_READY,
    CNT_DROP_FULL,
    CNT_CREDIT_EXCESS,
    CNT_TYPE_ERROR,
    CNT_ROUTE_DISCARD,
    CNT_TABLE_PARITY,
    CNT_POINTER_PARITY
  } port_counter_e;

  localparam int PORT_COUNTERS = 11;
  localparam int COUNTER_MAX = 'hFFFF;

  // Freeing of an output VC whose packet lost its tail. The grant lies 4 edges
  // before the receiver samples the flit (SA to XB), and a buffered head of the
  // same input VC sampled from 6 edges before to 1 edge after the freeing edge
  // may or may not have reached the router in time to stop it.
  localparam int GRANT_TO_SAMPLE = 4;
  localparam int FREE_AFTER_GRANT = 3;
  localparam int FREE_AFTER_END = 2;
  localparam int HEAD_RACE_BEFORE = 6;
  localparam int HEAD_RACE_AFTER = 1;
  localparam int NO_EDGE = 32'h7FFF_FFFF;

  // Count the syndrome classes
  localparam int SYNDROME_CLEAN = 0;
  localparam int SYNDROME_SINGLE = 1;
  localparam int SYNDROME_MULTI = 2;

  // Payload tag, in bits that the router does not interpret
  localparam int TAG_SOURCE_LSB = 7;
  localparam int TAG_VC_BIT = 10;
  localparam int TAG_SEQUENCE_LSB = 11;
  localparam int TAG_SEQUENCE_WIDTH = 16;

  typedef struct {
    logic [63:0] code;
    logic [1:0] flit_type;
    logic vc;
    logic [7:0] outputs;
    int packet;
    int rx_edge;
    bit head;
    bit tail;
  } expected_flit_t;

  typedef enum int {
    PACKET_CLOSED,
    PACKET_OPEN,
    PACKET_DISCARDING
  } packet_state_e;

  // A packet that ended without its tail and still holds its output VC
  typedef struct {
    int packet;
    int end_edge;
    int next_head_edge;
    bit ended_by_head;
  } orphan_t;

  // Check matrix rows, built on first use
  logic [55:0] check_mask [8];
  bit check_mask_built = 1'b0;

  function automatic logic [7:0] secded_column_value(input int index);
    int found;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3) begin
        if (found == index) begin
          return value[7:0];
        end
        found++;
      end
    end
    return 8'h00;
  endfunction

  function automatic void build_check_mask();
    logic [7:0] column;
    for (int j = 0; j < 8; j++) begin
      check_mask[j] = '0;
    end
    for (int i = 0; i < 56; i++) begin
      column = secded_column_value(i);
      for (int j = 0; j < 8; j++) begin
        if (column[j]) begin
          check_mask[j][i] = 1'b1;
        end
      end
    end
    check_mask_built = 1'b1;
  endfunction

  function automatic logic [7:0] check_bits(input logic [55:0] payload);
    logic [7:0] check;
    if (!check_mask_built) begin
      build_check_mask();
    end
    for (int j = 0; j < 8; j++) begin
      check[j] = ^(payload & check_mask[j]);
    end
    return check;
  endfunction

  function automatic logic [63:0] encode(input logic [55:0] payload);
    return {check_bits(payload), payload};
  endfunction

  function automatic logic [7:0] syndrome(input logic [63:0] code);
    return code[63:56] ^ check_bits(code[55:0]);
  endfunction

  function automatic int syndrome_class(input logic [63:0] code);
    int weight;
    weight = $countones(syndrome(code));
    if (weight == 0) begin
      return SYNDROME_CLEAN;
    end
    if (weight == 1 || weight == 3) begin
      return SYNDROME_SINGLE;
    end
    return SYNDROME_MULTI;
  endfunction

  function automatic bit is_head(input logic [1:0] flit_type);
    return flit_type == TYPE_HEAD || flit_type == TYPE_SINGLE;
  endfunction

  function automatic bit is_tail(input logic [1:0] flit_type);
    return flit_type == TYPE_TAIL || flit_type == TYPE_SINGLE;
  endfunction

  function automatic int tag_source(input logic [63:0] code);
    return int'(code[TAG_SOURCE_LSB +: 3]);
  endfunction

  function automatic int tag_sequence(input logic [63:0] code);
    return int'(code[TAG_SEQUENCE_LSB +: TAG_SEQUENCE_WIDTH]);
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      CNT_RX_SINGLE: return "RX_SINGLE";
      CNT_RX_DOUBLE: return "RX_DOUBLE";
      CNT_TX_SINGLE: return "TX_SINGLE";
      CNT_TX_DOUBLE: return "TX_DOUBLE";
      CNT_DROP_NOT_READY: return "DROP_NOT_READY";
      CNT_DROP_FULL: return "DROP_FULL";
      CNT_CREDIT_EXCESS: return "CREDIT_EXCESS";
      CNT_TYPE_ERROR: return "TYPE_ERROR";
      CNT_ROUTE_DISCARD: return "ROUTE_DISCARD";
      CNT_TABLE_PARITY: return "TABLE_PARITY";
      CNT_POINTER_PARITY: return "POINTER_PARITY";
      default: return "?";
    endcase
  endfunction

  function automatic string outcome_name(input outcome_e outcome);
    case (outcome)
      OUTCOME_IGNORED: return "ignored";
      OUTCOME_DROP_NOT_READY: return "dropped (not ready)";
      OUTCOME_DROP_FULL: return "dropped (full)";
      OUTCOME_DISCARD: return "discarded";
      default: return "forwarded";
    endcase
  endfunction

  class rtr_router_model;

    // Destination tables, with a second value while a write is in flight
    bit entry_valid [PORTS][128];
    int entry_port [PORTS][128];
    bit entry_bad_parity [PORTS][128];
    bit entry_pending [PORTS][128];
    bit pending_valid [PORTS][128];
    int pending_port [PORTS][128];
    bit pending_bad_parity [PORTS][128];

    // Open-packet state of each input VC
    packet_state_e state [PORTS][VCS];
    int open_packet [PORTS][VCS];
    logic [7:0] open_outputs [PORTS][VCS];
    int packet_count [PORTS][VCS];

    // Output VC held by the open packet of each input VC, packets that ended
    // without their tail, and those whose output VC was freed before their tail
    bit holder_valid [PORTS][VCS];
    int holder_packet [PORTS][VCS];
    orphan_t orphans [PORTS][VCS][$];
    bit released [longint];
    int last_sample [longint];
    int orphan_count;
    int orphan_uncertain;

    // Accepted flits whose credit has not come back
    int occupancy [PORTS][VCS];

    // Flits expected at the outputs, per input VC in arrival order
    expected_flit_t expected [PORTS][VCS][$];

    // Check output VC ownership seen at the transmit pins
    bit owner_valid [PORTS][VCS];
    int owner_source [PORTS][VCS];
    int owner_packet [PORTS][VCS];
    int resolved_packet [PORTS][VCS];
    int resolved_output [PORTS][VCS];

    // Expected counters
    int count [PORTS][PORT_COUNTERS];
    bit pointer_parity_injected [PORTS];

    // Statistics
    int forwarded;
    int delivered;
    int dropped;
    int discarded;
    int ignored;
    int head_latency_max;
    int flit_latency_max;
    int last_latency;

    function new();
      for (int p = 0; p < PORTS; p++) begin
        for (int e = 0; e < 128; e++) begin
          entry_valid[p][e] = 1'b0;
          entry_port[p][e] = 0;
          entry_bad_parity[p][e] = 1'b0;
          entry_pending[p][e] = 1'b0;
          pending_valid[p][e] = 1'b0;
          pending_port[p][e] = 0;
          pending_bad_parity[p][e] = 1'b0;
        end
        for (int v = 0; v < VCS; v++) begin
          packet_count[p][v] = 0;
        end
      end
      forwarded = 0;
      delivered = 0;
      dropped = 0;
      discarded = 0;
      ignored = 0;
      head_latency_max = 0;
      flit_latency_max = 0;
      void'(core_reset());
    endfunction

    function automatic longint packet_key(input int port, input int vc, input int packet);
      return (longint'(port * VCS + vc) << 32) | longint'(packet);
    endfunction

    // Reset the core, returning the flits lost
    function int core_reset();
      int lost;
      lost = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int e = 0; e < 128; e++) begin
          entry_valid[p][e] = 1'b0;
          entry_port[p][e] = 0;
          entry_bad_parity[p][e] = 1'b0;
          entry_pending[p][e] = 1'b0;
        end
        for (int v = 0; v < VCS; v++) begin
          state[p][v] = PACKET_CLOSED;
          open_packet[p][v] = 0;
          open_outputs[p][v] = '0;
          occupancy[p][v] = 0;
          lost += expected[p][v].size();
          expected[p][v].delete();
          owner_valid[p][v] = 1'b0;
          owner_source[p][v] = 0;
          owner_packet[p][v] = 0;
          resolved_packet[p][v] = -1;
          resolved_output[p][v] = -1;
          holder_valid[p][v] = 1'b0;
          holder_packet[p][v] = 0;
          orphans[p][v].delete();
        end
        for (int c = 0; c < PORT_COUNTERS; c++) begin
          count[p][c] = 0;
        end
        pointer_parity_injected[p] = 1'b0;
      end
      orphan_count = 0;
      orphan_uncertain = 0;
      return lost;
    endfunction

    // Write table entries
    function void table_write(input int port, input int entry, input logic [31:0] data);
      entry_valid[port][entry] = data[8];
      entry_port[port][entry] = int'(data[2:0]);
      entry_bad_parity[port][entry] = data[31];
      entry_pending[port][entry] = 1'b0;
    endfunction

    function void table_write_begin(input int port, input int entry, input logic [31:0] data);
      entry_pending[port][entry] = 1'b1;
      pending_valid[port][entry] = data[8];
      pending_port[port][entry] = int'(data[2:0]);
      pending_bad_parity[port][entry] = data[31];
    endfunction

    function void table_write_end(input int port, input int entry);
      if (entry_pending[port][entry]) begin
        entry_valid[port][entry] = pending_valid[port][entry];
        entry_port[port][entry] = pending_port[port][entry];
        entry_bad_parity[port][entry] = pending_bad_parity[port][entry];
        entry_pending[port][entry] = 1'b0;
      end
    endfunction

    function bit route_usable(input int port, input int entry);
      return entry_valid[port][entry] && !entry_bad_parity[port][entry];
    endfunction

    function void add_count(input int port, input int counter, input int amount);
      count[port][counter] += amount;
    endfunction

    function int expected_count(input int port, input int counter);
      return (count[port][counter] > COUNTER_MAX) ? COUNTER_MAX : count[port][counter];
    endfunction

    // Handle a flit sampled at rx<port>
    function outcome_e ingress(input int port, input logic [63:0] code, input logic [1:0] flit_type,
                               input logic vc, input int rx_edge, input int ready_low_cycles,
                               input bit in_reset, output string note);
      int syndrome_kind;
      int id;
      bit route_bad;
      bit parity_bad;
      bit was_open;
      logic [7:0] outputs;
      expected_flit_t flit;
      note = "";

      // Ignore or drop
      if (in_reset) begin
        ignored++;
        return OUTCOME_IGNORED;
      end
      if (ready_low_cycles > STOP_CYCLES) begin
        count[port][CNT_DROP_NOT_READY]++;
        dropped++;
        return OUTCOME_DROP_NOT_READY;
      end
      if (occupancy[port][vc] >= SLOTS_PER_VC) begin
        count[port][CNT_DROP_FULL]++;
        dropped++;
        return OUTCOME_DROP_FULL;
      end
      occupancy[port][vc]++;

      // Count the syndrome
      syndrome_kind = syndrome_class(code);
      if (syndrome_kind == SYNDROME_SINGLE) begin
        count[port][CNT_RX_SINGLE]++;
      end
      if (syndrome_kind == SYNDROME_MULTI) begin
        count[port][CNT_RX_DOUBLE]++;
      end

      // Handle a body or tail
      if (!is_head(flit_type)) begin
        if (state[port][vc] == PACKET_CLOSED) begin
          count[port][CNT_TYPE_ERROR]++;
          discarded++;
          return OUTCOME_DISCARD;
        end
        if (state[port][vc] == PACKET_DISCARDING) begin
          if (is_tail(flit_type)) begin
            state[port][vc] = PACKET_CLOSED;
          end
          discarded++;
          return OUTCOME_DISCARD;
        end
        flit.code = code;
        flit.flit_type = flit_type;
        flit.vc = vc;
        flit.outputs = open_outputs[port][vc];
        flit.packet = open_packet[port][vc];
        flit.rx_edge = rx_edge;
        flit.head = 1'b0;
        flit.tail = is_tail(flit_type);
        expected[port][vc].push_back(flit);
        forwarded++;
        if (is_tail(flit_type)) begin
          state[port][vc] = PACKET_CLOSED;
          holder_valid[port][vc] = 1'b0;
        end
        return OUTCOME_FORWARD;
      end

      // Close an open packet, which ends without its tail
      was_open = state[port][vc] == PACKET_OPEN;
      if (state[port][vc] != PACKET_CLOSED) begin
        count[port][CNT_TYPE_ERROR]++;
        state[port][vc] = PACKET_CLOSED;
      end
      packet_count[port][vc]++;

      // Look up the route
      id = int'(code[6:0]);
      route_bad = 1'b0;
      parity_bad = 1'b0;
      outputs = '0;
      if (id >= DEST_ENTRIES) begin
        route_bad = 1'b1;
      end else begin
        parity_bad = entry_bad_parity[port][id];
        route_bad = parity_bad || !entry_valid[port][id];
        outputs[entry_port[port][id]] = 1'b1;
        if (entry_pending[port][id]) begin
          if (pending_bad_parity[port][id] != parity_bad ||
              pending_valid[port][id] != entry_valid[port][id]) begin
            note = $sformatf("table entry %0d of port %0d changes its validity while in use", id, port);
          end
          outputs[pending_port[port][id]] = 1'b1;
        end
      end
      if (parity_bad) begin
        count[port][CNT_TABLE_PARITY]++;
      end
      if (syndrome_kind != SYNDROME_CLEAN) begin
        route_bad = 1'b1;
      end
      if (was_open) begin
        end_packet(port, vc, rx_edge, !route_bad);
      end
      if (route_bad) begin
        count[port][CNT_ROUTE_DISCARD]++;
        state[port][vc] = is_tail(flit_type) ? PACKET_CLOSED : PACKET_DISCARDING;
        discarded++;
        return OUTCOME_DISCARD;
      end

      flit.code = code;
      flit.flit_type = flit_type;
      flit.vc = vc;
      flit.outputs = outputs;
      flit.packet = packet_count[port][vc];
      flit.rx_edge = rx_edge;
      flit.head = 1'b1;
      flit.tail = is_tail(flit_type);
      expected[port][vc].push_back(flit);
      forwarded++;

      // Note the first buffered head behind each packet that lost its tail (case S2)
      foreach (orphans[port][vc][i]) begin
        if (orphans[port][vc][i].next_head_edge == NO_EDGE) begin
          orphans[port][vc][i].next_head_edge = rx_edge;
        end
      end
      holder_valid[port][vc] = !is_tail(flit_type);
      holder_packet[port][vc] = packet_count[port][vc];
      if (is_tail(flit_type)) begin
        state[port][vc] = PACKET_CLOSED;
      end else begin
        state[port][vc] = PACKET_OPEN;
        open_packet[port][vc] = packet_count[port][vc];
        open_outputs[port][vc] = outputs;
      end
      return OUTCOME_FORWARD;
    endfunction

    // Take a credit pulse
    function bit credit_returned(input int port, input int vc);
      occupancy[port][vc]--;
      if (occupancy[port][vc] < 0) begin
        occupancy[port][vc] = 0;
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // End the open packet of an input VC without its tail. Its output VC stays
    // held until its flits have left.
    function void end_packet(input int port, input int vc, input int now, input bit by_head);
      orphan_t orphan;
      if (holder_valid[port][vc]) begin
        orphan.packet = holder_packet[port][vc];
        orphan.end_edge = now;
        orphan.next_head_edge = by_head ? now : NO_EDGE;
        orphan.ended_by_head = by_head;
        orphans[port][vc].push_back(orphan);
        holder_valid[port][vc] = 1'b0;
      end
      state[port][vc] = PACKET_CLOSED;
    endfunction

    // End every packet of a port at a fall of its alive, or when the stop time after a BIST start runs out
    function void end_open_packets(input int port, input int now);
      for (int v = 0; v < VCS; v++) begin
        end_packet(port, v, now, 1'b0);
      end
    endfunction

    // Free the output VCs of packets that lost their tail once their flits have
    // left. The next buffered head frees it without a count, an input VC left
    // with no flit and no forwarded packet frees it with a count, and a head
    // near the freeing edge allows either. Returns the number freed at edge now.
    function int orphan_tick(input int port, input int now);
      int freed;
      int free_edge;
      int head_edge;
      orphan_t orphan;
      freed = 0;
      for (int v = 0; v < VCS; v++) begin
        for (int i = 0; i < orphans[port][v].size(); i++) begin
          orphan = orphans[port][v][i];
          if (expected[port][v].size() > 0 && expected[port][v][0].packet <= orphan.packet) begin
            continue;
          end
          free_edge = last_sample[packet_key(port, v, orphan.packet)] - GRANT_TO_SAMPLE + FREE_AFTER_GRANT;
          if (orphan.end_edge + FREE_AFTER_END > free_edge) begin
            free_edge = orphan.end_edge + FREE_AFTER_END;
          end
          head_edge = orphan.next_head_edge;
          if (!orphan.ended_by_head && head_edge >= free_edge - HEAD_RACE_BEFORE) begin
            if (head_edge <= free_edge + HEAD_RACE_AFTER) begin
              orphan_uncertain++;
            end else if (now > free_edge + HEAD_RACE_AFTER) begin
              orphan_count++;
            end else begin
              continue;
            end
          end
          released[packet_key(port, v, orphan.packet)] = 1'b1;
          orphans[port][v].delete(i);
          i--;
          freed++;
        end
      end
      return freed;
    endfunction

    function int orphan_least();
      return (orphan_count > COUNTER_MAX) ? COUNTER_MAX : orphan_count;
    endfunction

    function int orphan_most();
      return (orphan_count + orphan_uncertain > COUNTER_MAX) ? COUNTER_MAX : orphan_count + orphan_uncertain;
    endfunction

    function bit packet_open(input int port, input int vc);
      return state[port][vc] != PACKET_CLOSED;
    endfunction

    function int pending_flits();
      int total;
      total = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          total += expected[p][v].size();
        end
      end
      return total;
    endfunction

    // Check a flit sampled at tx<port>
    function bit egress(input int port, input logic [63:0] code, input logic [1:0] flit_type,
                        input logic vc, input int tx_edge, output string message);
      int source;
      int found;
      int latency;
      int syndrome_kind;
      expected_flit_t flit;
      message = "";
      source = tag_source(code);

      // Match the source VC's oldest flit
      if (expected[source][vc].size() == 0) begin
        message = $sformatf("unexpected flit at output %0d: code %016h type %02b vc %0d (source %0d, sequence %0d)",
                            port, code, flit_type, vc, source, tag_sequence(code));
        return 1'b0;
      end
      flit = expected[source][vc][0];
      if (flit.code != code || flit.flit_type != flit_type) begin
        found = -1;
        for (int i = 1; i < expected[source][vc].size(); i++) begin
          if (expected[source][vc][i].code == code && expected[source][vc][i].flit_type == flit_type) begin
            found = i;
            break;
          end
        end
        if (found > 0) begin
          message = $sformatf("output %0d: %0d flits of input %0d VC %0d lost before sequence %0d (first lost: sequence %0d)",
                              port, found, source, vc, tag_sequence(code), tag_sequence(flit.code));
          repeat (found) begin
            void'(expected[source][vc].pop_front());
          end
        end else begin
          message = $sformatf("output %0d: got code %016h type %02b, expected code %016h type %02b from input %0d VC %0d",
                              port, code, flit_type, flit.code, flit.flit_type, source, vc);
          return 1'b0;
        end
        flit = expected[source][vc][0];
      end
      void'(expected[source][vc].pop_front());
      last_sample[packet_key(source, vc, flit.packet)] = tx_edge;
      delivered++;
      if (message != "") begin
        return 1'b0;
      end

      // Check the output port
      if (!flit.outputs[port]) begin
        message = $sformatf("misrouted: input %0d VC %0d sequence %0d left at output %0d, expected outputs %08b",
                            source, vc, tag_sequence(code), port, flit.outputs);
        return 1'b0;
      end
      if (flit.head) begin
        resolved_packet[source][vc] = flit.packet;
        resolved_output[source][vc] = port;
      end else if (resolved_packet[source][vc] == flit.packet && resolved_output[source][vc] != port) begin
        message = $sformatf("packet split: input %0d VC %0d sequence %0d left at output %0d, its head at %0d",
                            source, vc, tag_sequence(code), port, resolved_output[source][vc]);
        return 1'b0;
      end

      // Check output VC ownership
      if (flit.head) begin
        if (owner_valid[port][vc] &&
            !released.exists(packet_key(owner_source[port][vc], vc, owner_packet[port][vc]))) begin
          message = $sformatf("interleaved: head from input %0d at output %0d VC %0d, which input %0d still owns",
                              source, port, vc, owner_source[port][vc]);
          return 1'b0;
        end
        owner_valid[port][vc] = !flit.tail;
        owner_source[port][vc] = source;
        owner_packet[port][vc] = flit.packet;
      end else begin
        if (!owner_valid[port][vc] || owner_source[port][vc] != source || owner_packet[port][vc] != flit.packet) begin
          message = $sformatf("interleaved: %s from input %0d at output %0d VC %0d without its packet owning it",
                              flit.tail ? "tail" : "body", source, port, vc);
          return 1'b0;
        end
        if (flit.tail) begin
          owner_valid[port][vc] = 1'b0;
        end
      end

      // Count syndromes and latency
      syndrome_kind = syndrome_class(code);
      if (syndrome_kind == SYNDROME_SINGLE) begin
        count[port][CNT_TX_SINGLE]++;
      end
      if (syndrome_kind == SYNDROME_MULTI) begin
        count[port][CNT_TX_DOUBLE]++;
      end
      latency = tx_edge - flit.rx_edge;
      last_latency = latency;
      if (flit.head && latency > head_latency_max) begin
        head_latency_max = latency;
      end
      if (latency > flit_latency_max) begin
        flit_latency_max = latency;
      end
      return 1'b1;
    endfunction

  endclass

endpackage
