// Link models for the router testbench

package rtr_tb_pkg;

  import rtr_pkg::*;
  import rtr_ref_model::*;

  // Stuck data bits of the buffer macros, read by their bench model. A macro
  // is numbered as its bit in BIST_RESULT, 2 * port + word.
  typedef struct {
    int macro;
    int bit_index;
    logic value;
  } stuck_bit_t;

  stuck_bit_t sram_stuck_bits [$];

  // Set by the bench model of the macro, which the kit's model does not do
  bit sram_fault_hook = 1'b0;

  // Pin rule checks of the bench model, armed by the bench at its first
  // reset release, and their findings, which the bench counts as errors
  bit sram_checks_armed = 1'b0;
  string sram_errors [$];

  function automatic void stick_sram_bit(input int macro, input int bit_index, input logic value);
    stuck_bit_t entry;
    entry.macro = macro;
    entry.bit_index = bit_index;
    entry.value = value;
    sram_stuck_bits.push_back(entry);
  endfunction

  function automatic void clear_sram_faults();
    sram_stuck_bits.delete();
  endfunction

  // One flit waiting in a sender
  typedef struct {
    logic vc;
    logic [1:0] flit_type;
    int dest_id;
    int target;
    logic [63:0] flip;
    bit force_credit;
    bit force_ready;
    int not_before;
    int wait_low;
  } send_flit_t;

  // Random numbers from +seed alone
  class tb_random;
    longint unsigned state;

    function new(input longint unsigned seed);
      reseed(seed);
    endfunction

    function void reseed(input longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
      repeat (8) begin
        void'(next());
      end
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(input int limit);
      longint unsigned value;
      if (limit <= 1) begin
        return 0;
      end
      value = next() >> 16;
      return int'(value % longint'(limit));
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int permille);
      if (permille >= 1000) begin
        return 1'b1;
      end
      return below(1000) < permille;
    endfunction
  endclass

  // Upstream sender on rx<p>
  class rtr_link_sender;
    typedef enum int {
      SENDER_WAIT_LOW,
      SENDER_WAIT_RISE,
      SENDER_RUN
    } sender_state_e;

    int port;
    tb_random random;
    sender_state_e state;
    bit alive;
    int credits [VCS];
    bit ready_seen;
    int ready_low_cycles;
    int reset_cycles;
    int stop_limit;

    // Traffic
    bit generate_enable;
    int targets [$];
    int route_ids [PORTS][$];
    int length_min;
    int length_max;
    int rate_permille;
    bit [1:0] vc_mask;
    send_flit_t pending [VCS][$];
    send_flit_t script [$];
    int sequence_number [VCS];
    bit last_vc;

    // Statistics and errors
    int sent;
    int sent_vc [VCS];
    string errors [$];

    function new(input int port_number, input tb_random source);
      port = port_number;
      random = source;
      state = SENDER_WAIT_LOW;
      alive = 1'b0;
      credits[0] = 0;
      credits[1] = 0;
      ready_seen = 1'b0;
      ready_low_cycles = 0;
      reset_cycles = 0;
      stop_limit = STOP_CYCLES;
      generate_enable = 1'b0;
      length_min = 1;
      length_max = 8;
      rate_permille = 1000;
      vc_mask = 2'b11;
      sequence_number[0] = 0;
      sequence_number[1] = 0;
      last_vc = 1'b1;
      sent = 0;
      sent_vc[0] = 0;
      sent_vc[1] = 0;
    endfunction

    function bit running();
      return state == SENDER_RUN && reset_cycles == 0 && ready_seen;
    endfunction

    function bit idle();
      return script.size() == 0 && pending[0].size() == 0 && pending[1].size() == 0;
    endfunction

    // Drop any packet in progress
    function void abandon();
      script.delete();
      pending[0].delete();
      pending[1].delete();
    endfunction

    function void start_reset(input int cycles);
      reset_cycles = cycles;
      alive = 1'b0;
      credits[0] = 0;
      credits[1] = 0;
      state = SENDER_WAIT_LOW;
      abandon();
    endfunction

    function send_flit_t make_flit(input logic vc, input logic [1:0] flit_type, input int dest_id, input int target);
      send_flit_t flit;
      flit.vc = vc;
      flit.flit_type = flit_type;
      flit.dest_id = dest_id;
      flit.target = target;
      flit.flip = '0;
      flit.force_credit = 1'b0;
      flit.force_ready = 1'b0;
      flit.not_before = 0;
      flit.wait_low = -1;
      return flit;
    endfunction

    function int pick_id(input int target);
      if (route_ids[target].size() == 0) begin
        errors.push_back($sformatf("sender %0d has no destination ID for output %0d", port, target));
        return 0;
      end
      return route_ids[target][random.below(route_ids[target].size())];
    endfunction

    // Append a packet to the script
    function void queue_packet(input logic vc, input int target, input int length);
      int id;
      id = pick_id(target);
      queue_packet_id(vc, id, target, length);
    endfunction

    function void queue_packet_id(input logic vc, input int id, input int target, input int length);
      if (length <= 1) begin
        script.push_back(make_flit(vc, TYPE_SINGLE, id, target));
        return;
      end
      script.push_back(make_flit(vc, TYPE_HEAD, id, target));
      for (int i = 1; i < length - 1; i++) begin
        script.push_back(make_flit(vc, TYPE_BODY, -1, target));
      end
      script.push_back(make_flit(vc, TYPE_TAIL, -1, target));
    endfunction

    // Build the next packet of a VC
    function void refill(input logic vc);
      int length;
      int target;
      int id;
      length = random.range(length_min, length_max);
      target = targets[random.below(targets.size())];
      id = pick_id(target);
      if (length <= 1) begin
        pending[vc].push_back(make_flit(vc, TYPE_SINGLE, id, target));
        return;
      end
      pending[vc].push_back(make_flit(vc, TYPE_HEAD, id, target));
      for (int i = 1; i < length - 1; i++) begin
        pending[vc].push_back(make_flit(vc, TYPE_BODY, -1, target));
      end
      pending[vc].push_back(make_flit(vc, TYPE_TAIL, -1, target));
    endfunction

    function logic [63:0] build_code(input send_flit_t flit);
      logic [55:0] payload;
      logic [63:0] filler;
      filler = random.next();
      payload = filler[55:0];
      if (is_head(flit.flit_type)) begin
        payload[6:0] = flit.dest_id[6:0];
      end
      payload[TAG_SOURCE_LSB +: 3] = port[2:0];
      payload[TAG_VC_BIT] = flit.vc;
      payload[TAG_SEQUENCE_LSB +: TAG_SEQUENCE_WIDTH] = sequence_number[flit.vc][TAG_SEQUENCE_WIDTH-1:0];
      sequence_number[flit.vc]++;
      return encode(payload) ^ flit.flip;
    endfunction

    // Choose the flit for edge now from what was seen before it
    function bit drive(input int now, output logic [63:0] code, output logic [1:0] flit_type, output logic vc);
      bit ready_ok;
      bit eligible;
      send_flit_t flit;
      logic chosen;
      bit found;
      code = '0;
      flit_type = '0;
      vc = 1'b0;
      if (reset_cycles > 0) begin
        return 1'b0;
      end
      ready_ok = state == SENDER_RUN && (ready_seen || ready_low_cycles < stop_limit);

      // Send scripted flits in order
      if (script.size() > 0) begin
        flit = script[0];
        eligible = now >= flit.not_before;
        if (flit.wait_low >= 0) begin
          eligible = eligible && !ready_seen && ready_low_cycles >= flit.wait_low;
        end
        eligible = eligible && (flit.force_ready || ready_ok);
        eligible = eligible && (flit.force_credit || credits[flit.vc] > 0);
        if (!eligible) begin
          return 1'b0;
        end
        void'(script.pop_front());
        if (!flit.force_credit) begin
          credits[flit.vc]--;
        end
        code = build_code(flit);
        flit_type = flit.flit_type;
        vc = flit.vc;
        sent++;
        sent_vc[flit.vc]++;
        return 1'b1;
      end

      // Send generated flits, alternating VCs
      if (!ready_ok || !random.chance(rate_permille)) begin
        return 1'b0;
      end
      found = 1'b0;
      chosen = 1'b0;
      for (int step = 0; step < VCS; step++) begin
        logic candidate;
        candidate = (step == 0) ? !last_vc : last_vc;
        if (!vc_mask[candidate]) begin
          continue;
        end
        if (pending[candidate].size() == 0 && generate_enable && targets.size() > 0) begin
          refill(candidate);
        end
        if (pending[candidate].size() > 0 && credits[candidate] > 0) begin
          chosen = candidate;
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        return 1'b0;
      end
      flit = pending[chosen].pop_front();
      credits[chosen]--;
      last_vc = chosen;
      code = build_code(flit);
      flit_type = flit.flit_type;
      vc = flit.vc;
      sent++;
      sent_vc[chosen]++;
      return 1'b1;
    endfunction

    // Take in ready and credits at edge now
    function void observe(input int now, input bit ready, input bit [1:0] credit);
      bit rise;
      if (reset_cycles > 0) begin
        reset_cycles--;
        ready_low_cycles = ready ? 0 : ready_low_cycles + 1;
        ready_seen = ready;
        return;
      end
      rise = ready && !ready_seen;
      case (state)
        SENDER_WAIT_LOW: begin
          if (!ready) begin
            alive = 1'b1;
            state = SENDER_WAIT_RISE;
          end
        end
        SENDER_WAIT_RISE: begin
          if (rise) begin
            credits[0] = SLOTS_PER_VC;
            credits[1] = SLOTS_PER_VC;
            state = SENDER_RUN;
          end
        end
        default: begin
          if (rise) begin
            credits[0] = SLOTS_PER_VC;
            credits[1] = SLOTS_PER_VC;
          end else if (ready) begin
            for (int v = 0; v < VCS; v++) begin
              if (credit[v]) begin
                if (credits[v] >= SLOTS_PER_VC) begin
                  errors.push_back($sformatf("rx%0d_credit[%0d] pulsed at edge %0d with the sender already holding %0d credits",
                                             port, v, now, SLOTS_PER_VC));
                end else begin
                  credits[v]++;
                end
              end
            end
          end
        end
      endcase
      ready_low_cycles = ready ? 0 : ready_low_cycles + 1;
      ready_seen = ready;
    endfunction
  endclass

  // Downstream receiver on tx<p>
  class rtr_link_receiver;
    int port;
    tb_random random;
    bit ready;
    int ready_low_cycles;
    int ready_low_before;
    bit rising;
    int occupancy [VCS];
    int router_credits [VCS];
    int owed [VCS][$];
    bit hold;
    int drain_permille;
    int pulse_delay;
    int excess_pending [VCS];
    int excess_counted;
    int reset_cycles;
    int pause_cycles;
    bit stray_on_fall;
    bit stray_while_low;
    bit stray_on_rise;
    int stray_sent;
    bit alive_seen;
    bit may_send;
    int received;
    int received_vc [VCS];
    string errors [$];

    function new(input int port_number, input tb_random source);
      port = port_number;
      random = source;
      ready = 1'b0;
      ready_low_cycles = 100;
      ready_low_before = 100;
      rising = 1'b0;
      hold = 1'b0;
      drain_permille = 1000;
      pulse_delay = 0;
      excess_counted = 0;
      reset_cycles = 0;
      pause_cycles = 0;
      stray_on_fall = 1'b0;
      stray_while_low = 1'b0;
      stray_on_rise = 1'b0;
      stray_sent = 0;
      alive_seen = 1'b0;
      may_send = 1'b0;
      received = 0;
      for (int v = 0; v < VCS; v++) begin
        occupancy[v] = 0;
        router_credits[v] = 0;
        excess_pending[v] = 0;
        received_vc[v] = 0;
      end
    endfunction

    function bit link_up();
      return ready && reset_cycles == 0;
    endfunction

    function bit drained();
      return occupancy[0] == 0 && occupancy[1] == 0 && owed[0].size() == 0 && owed[1].size() == 0;
    endfunction

    function void start_reset(input int cycles);
      reset_cycles = cycles;
      ready = 1'b0;
      for (int v = 0; v < VCS; v++) begin
        occupancy[v] = 0;
        owed[v].delete();
        excess_pending[v] = 0;
      end
    endfunction

    // Drive ready and credits for edge now
    function void drive(input int now, output bit ready_out, output bit [1:0] credit_out);
      bit falling;
      credit_out = 2'b00;
      rising = 1'b0;
      falling = 1'b0;
      if (reset_cycles > 0 || pause_cycles > 0 || !alive_seen) begin
        falling = ready;
        ready = 1'b0;
      end else if (!ready && drained() && ready_low_cycles >= STOP_CYCLES) begin
        ready = 1'b1;
        rising = 1'b1;
        router_credits[0] = SLOTS_PER_VC;
        router_credits[1] = SLOTS_PER_VC;
      end

      // Return credits, then any extra pulses
      if (reset_cycles == 0) begin
        for (int v = 0; v < VCS; v++) begin
          if (owed[v].size() > 0 && owed[v][0] <= now) begin
            void'(owed[v].pop_front());
            credit_out[v] = 1'b1;
            if (ready && !rising && router_credits[v] < SLOTS_PER_VC) begin
              router_credits[v]++;
            end
          end else if (excess_pending[v] > 0 && ready && !rising) begin
            excess_pending[v]--;
            credit_out[v] = 1'b1;
            if (router_credits[v] >= SLOTS_PER_VC) begin
              excess_counted++;
            end else begin
              router_credits[v]++;
            end
          end
        end
      end

      // Pulse both credit bits where the router must ignore them
      if ((falling && stray_on_fall) || (!ready && !falling && ready_low_cycles == 3 && stray_while_low) ||
          (rising && stray_on_rise)) begin
        credit_out = 2'b11;
        stray_sent++;
        if (falling) begin
          stray_on_fall = 1'b0;
        end else if (rising) begin
          stray_on_rise = 1'b0;
        end else begin
          stray_while_low = 1'b0;
        end
      end

      ready_low_before = ready_low_cycles;
      ready_low_cycles = ready ? 0 : ready_low_cycles + 1;
      if (ready && !rising) begin
        may_send = 1'b1;
      end
      ready_out = ready;
    endfunction

    // Check a flit and alive at edge now
    function void observe(input int now, input bit valid, input logic vc, input bit alive);
      if (valid) begin
        received++;
        received_vc[vc]++;
        if (!alive) begin
          errors.push_back($sformatf("tx%0d_valid high at edge %0d with tx%0d_alive low", port, now, port));
        end
        if (!may_send) begin
          errors.push_back($sformatf("tx%0d_valid high at edge %0d before tx%0d_ready was seen high", port, now, port));
        end
        if (ready_low_before >= STOP_CYCLES) begin
          errors.push_back($sformatf("tx%0d_valid high at edge %0d, more than %0d cycles after tx%0d_ready fell",
                                     port, now, STOP_CYCLES, port));
        end
        if (reset_cycles == 0) begin
          occupancy[vc]++;
        end
        router_credits[vc]--;
        if (router_credits[vc] < 0) begin
          errors.push_back($sformatf("tx%0d sent on VC %0d at edge %0d without a credit", port, vc, now));
          router_credits[vc] = 0;
        end
      end
      if (!alive) begin
        may_send = 1'b0;
      end
      alive_seen = alive;

      // Hold ready low for a pause
      if (pause_cycles > 0) begin
        pause_cycles--;
      end

      // Free slots at the drain rate
      if (reset_cycles > 0) begin
        reset_cycles--;
        for (int v = 0; v < VCS; v++) begin
          occupancy[v] = 0;
          owed[v].delete();
        end
      end else if (!hold) begin
        for (int v = 0; v < VCS; v++) begin
          if (occupancy[v] > 0 && random.chance(drain_permille)) begin
            occupancy[v]--;
            owed[v].push_back(now + 1 + pulse_delay);
          end
        end
      end
    endfunction
  endclass

endpackage
