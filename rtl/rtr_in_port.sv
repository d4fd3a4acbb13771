// Input port

module rtr_in_port
  import rtr_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,

  // Link receive
  input  logic rx_valid,
  input  logic [CODE_WIDTH-1:0] rx_code,
  input  logic [1:0] rx_type,
  input  logic rx_vc,
  input  logic rx_alive,
  output logic [VCS-1:0] rx_credit,
  output logic rx_ready,

  // Destination lookup
  output logic [DEST_WIDTH-1:0] lookup_index,
  input  logic lookup_valid,
  input  logic [2:0] lookup_port,
  input  logic lookup_parity,

  // Descriptors to the top
  output logic desc_valid,
  output logic desc_vc,
  output logic [2:0] desc_port,
  output logic desc_head,
  output logic desc_tail,
  output logic desc_parity,
  output logic [VCS-1:0] vc_drained,
  input  logic [VCS-1:0] dq_credit,

  // Grant from the top
  input  logic grant_valid,
  input  logic grant_vc,

  // Buffer SRAMs
  output logic sram_write_enable,
  output logic [7:0] sram_write_address,
  output logic [CODE_WIDTH-1:0] sram_write_data,
  output logic sram_read_enable,
  output logic [7:0] sram_read_address,
  input  logic [CODE_WIDTH-1:0] sram_read_data,

  // Crossbar input
  output logic xin_valid,
  output logic [CODE_WIDTH-1:0] xin_code,
  output logic [1:0] xin_type,
  output logic xin_vc,

  // BIST and register bus
  input  logic bist_hold,
  input  logic bist_busy,
  input  logic bist_capture,
  input  logic bist_clear,
  input  logic inject_write_parity,
  input  logic inject_read_parity,

  // Counter events
  output logic count_rx_single,
  output logic count_rx_double,
  output logic count_drop_not_ready,
  output logic count_drop_full,
  output logic count_type_error,
  output logic count_route_discard,
  output logic count_table_parity,
  output logic count_pointer_parity,

  // Activity
  output logic holding,
  output logic pin_activity,
  output logic active
);

  localparam int POINTER_WIDTH = SLOT_WIDTH + 1;

  // Parity of an incremented pointer, predicted from the old value and parity
  function automatic logic increment_parity(input logic [POINTER_WIDTH-1:0] pointer, input logic parity);
    logic [POINTER_WIDTH-1:0] flipped;
    flipped = pointer ^ (pointer + POINTER_WIDTH'(1));
    return parity ^ (^flipped);
  endfunction

  // IN stage registers at the pins
  logic in_valid;
  logic in_window;
  logic alive;
  logic [CODE_WIDTH-1:0] in_code;
  logic [1:0] in_type;
  logic in_vc;
  logic [3:0] stop_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_window <= 1'b0;
      alive <= 1'b0;
    end else begin
      in_valid <= rx_valid;
      in_window <= rx_ready || (stop_count < 4'(STOP_CYCLES));
      alive <= rx_alive;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      in_code <= rx_code;
      in_type <= rx_type;
      in_vc <= rx_vc;
    end
  end

  assign pin_activity = rx_valid || (rx_alive != alive);

  // Syndrome check
  logic code_error;
  logic single_error;

  rtr_secded_check u_check (
    .code(in_code),
    .error(code_error),
    .single_error(single_error)
  );

  // Route lookup
  logic id_in_range;
  logic lookup_good;
  logic route_good;

  assign lookup_index = in_code[DEST_WIDTH-1:0];
  assign id_in_range = {1'b0, in_code[ID_WIDTH-1:0]} < (ID_WIDTH + 1)'(DEST_ENTRIES);
  assign lookup_good = !(lookup_valid ^ (^lookup_port) ^ lookup_parity);
  assign route_good = id_in_range && lookup_valid && lookup_good && !code_error;

  // Buffer pointers and packet state per VC
  logic [VCS-1:0][POINTER_WIDTH-1:0] write_pointer;
  logic [VCS-1:0][POINTER_WIDTH-1:0] read_pointer;
  logic [VCS-1:0][POINTER_WIDTH-1:0] send_pointer;
  logic [VCS-1:0] write_parity;
  logic [VCS-1:0] read_parity;
  logic [VCS-1:0] send_parity;
  logic [VCS-1:0] empty;
  logic [VCS-1:0] full;
  logic [VCS-1:0] pending;
  logic [VCS-1:0] packet_open;
  logic [VCS-1:0] packet_discard;
  logic [VCS-1:0][2:0] packet_port;

  // Ingress decision
  logic flit_head;
  logic flit_tail;
  logic flit_full;
  logic flit_open;
  logic flit_discard;
  logic accept;
  logic store;
  logic discard;
  logic [2:0] flit_port;
  logic flit_parity;

  assign flit_head = in_type[0];
  assign flit_tail = in_type[1];
  assign flit_full = full[in_vc];
  assign flit_open = packet_open[in_vc];
  assign flit_discard = packet_discard[in_vc];
  assign accept = in_valid && in_window && !flit_full;
  assign store = accept && (flit_head ? route_good : (flit_open && !flit_discard));
  assign discard = accept && !store;
  assign flit_port = flit_head ? lookup_port : packet_port[in_vc];
  assign flit_parity = ^{flit_port, in_type};

  // Buffer write on port A
  assign sram_write_enable = store;
  assign sram_write_address = {in_vc, write_pointer[in_vc][SLOT_WIDTH-1:0]};
  assign sram_write_data = in_code;

  // Slot store of parity, output port and type, one bank per VC
  logic [5:0] slot_store [VCS][SLOTS_PER_VC];
  logic [5:0] slot_entry;

  assign slot_entry = {flit_parity, flit_port, in_type};

  // Descriptor sender candidates
  logic [VCS-1:0] bypass;
  logic [VCS-1:0] offer;
  logic [VCS-1:0] want;
  logic [VCS-1:0][5:0] candidate;
  logic [VCS-1:0][1:0] head_type;
  logic [VCS-1:0][2:0] queue_credit;
  logic send;
  logic send_vc;
  logic last_vc;
  logic [5:0] chosen;

  // Read and discard credits
  logic read_now;
  logic [VCS-1:0] read_advance;
  logic [VCS-1:0] arrival;
  logic [VCS-1:0] write_advance;
  logic [VCS-1:0] send_advance;
  logic [VCS-1:0] discard_credit;
  logic [VCS-1:0] discard_pending;
  logic [VCS-1:0][7:0] owed_credit;
  logic [VCS-1:0] pointer_error;
  logic alive_previous;
  logic alive_fell;

  assign alive_fell = alive_previous && !alive;

  // A packet still open when alive falls, or when a BIST start's stop window has run out, ends without its tail
  logic packet_end;

  assign packet_end = alive_fell || (bist_hold && !in_window);
  assign read_now = grant_valid && !empty[grant_vc];

  for (genvar v = 0; v < VCS; v++) begin : gen_vc
    logic write_inject;
    logic read_inject;
    logic write_parity_next;
    logic read_parity_next;

    assign empty[v] = write_pointer[v] == read_pointer[v];
    assign full[v] = (write_pointer[v] ^ read_pointer[v]) == {1'b1, {SLOT_WIDTH{1'b0}}};
    assign pending[v] = send_pointer[v] != write_pointer[v];

    assign arrival[v] = accept && (in_vc == 1'(v));
    assign write_advance[v] = store && (in_vc == 1'(v));
    assign send_advance[v] = want[v] && (send_vc == 1'(v));
    assign read_advance[v] = read_now && (grant_vc == 1'(v));
    assign discard_credit[v] = discard && (in_vc == 1'(v));

    // Fault injection reaches VC 0 only
    assign write_inject = (v == 0) && inject_write_parity;
    assign read_inject = (v == 0) && inject_read_parity;

    assign write_parity_next = (write_advance[v] ? increment_parity(write_pointer[v], write_parity[v]) : write_parity[v]) ^ write_inject;
    assign read_parity_next = (read_advance[v] ? increment_parity(read_pointer[v], read_parity[v]) : read_parity[v]) ^ read_inject;

    // Advance the pointers
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[v] <= '0;
        write_parity[v] <= 1'b0;
      end else if (bist_clear) begin
        write_pointer[v] <= '0;
        write_parity[v] <= 1'b0;
      end else if (arrival[v] || write_inject) begin
        write_pointer[v] <= write_advance[v] ? (write_pointer[v] + POINTER_WIDTH'(1)) : write_pointer[v];
        write_parity[v] <= write_parity_next;
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer[v] <= '0;
        read_parity[v] <= 1'b0;
      end else if (bist_clear) begin
        read_pointer[v] <= '0;
        read_parity[v] <= 1'b0;
      end else begin
        if (read_advance[v]) begin
          read_pointer[v] <= read_pointer[v] + POINTER_WIDTH'(1);
        end
        if (read_advance[v] || read_inject) begin
          read_parity[v] <= read_parity_next;
        end
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        send_pointer[v] <= '0;
        send_parity[v] <= 1'b0;
      end else if (bist_clear) begin
        send_pointer[v] <= '0;
        send_parity[v] <= 1'b0;
      end else if (offer[v]) begin
        send_pointer[v] <= send_advance[v] ? (send_pointer[v] + POINTER_WIDTH'(1)) : send_pointer[v];
        send_parity[v] <= send_advance[v] ? increment_parity(send_pointer[v], send_parity[v]) : send_parity[v];
      end
    end

    // Check pointer parity
    assign pointer_error[v] = (^{write_pointer[v], write_parity[v]}) || (^{read_pointer[v], read_parity[v]}) || (^{send_pointer[v], send_parity[v]});

    // Track the open packet
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        packet_open[v] <= 1'b0;
        packet_discard[v] <= 1'b0;
        packet_port[v] <= 3'd0;
      end else if (packet_end) begin
        packet_open[v] <= 1'b0;
        packet_discard[v] <= 1'b0;
      end else if (arrival[v]) begin
        if (flit_tail) begin
          packet_open[v] <= 1'b0;
          packet_discard[v] <= 1'b0;
        end else if (flit_head) begin
          packet_open[v] <= 1'b1;
          packet_discard[v] <= !route_good;
          packet_port[v] <= lookup_port;
        end
      end
    end

    // Drained: no flit in the buffer and no packet being forwarded, so an output VC that this input VC still owns
    // belongs to a packet that ended without its tail and has been granted in full. On the free-running clock, so
    // that it follows the last read and the packet's end even while the slice's gate closes.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        vc_drained[v] <= 1'b0;
      end else begin
        vc_drained[v] <= empty[v] && !(packet_open[v] && !packet_discard[v]);
      end
    end

    // Write every accepted flit at the write pointer, which only a stored
    // flit advances, so the write enable stays off the route check
    always_ff @(posedge gated_clk) begin
      if (arrival[v]) begin
        slot_store[v][write_pointer[v][SLOT_WIDTH-1:0]] <= slot_entry;
      end
    end

    // Offer the oldest unsent slot, or the arriving flit when none is waiting.
    // The round robin sees every arriving flit, so that its choice does not
    // wait for the route check; a discarded winner leaves the cycle unused.
    assign offer[v] = (pending[v] || arrival[v]) && (queue_credit[v] != 3'd0);
    assign bypass[v] = write_advance[v] && !pending[v];
    assign want[v] = (pending[v] || bypass[v]) && (queue_credit[v] != 3'd0);
    assign candidate[v] = pending[v] ? slot_store[v][send_pointer[v][SLOT_WIDTH-1:0]] : slot_entry;
    assign head_type[v] = slot_store[v][read_pointer[v][SLOT_WIDTH-1:0]][1:0];

    // Count queue credits, with the late send decision as the last select
    logic [2:0] credit_kept;
    logic [2:0] credit_spent;

    assign credit_kept = (dq_credit[v] && (queue_credit[v] != 3'(QUEUE_DEPTH))) ? (queue_credit[v] + 3'd1) : queue_credit[v];
    assign credit_spent = dq_credit[v] ? queue_credit[v] : (queue_credit[v] - 3'd1);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_credit[v] <= 3'(QUEUE_DEPTH);
      end else begin
        queue_credit[v] <= send_advance[v] ? credit_spent : credit_kept;
      end
    end

    // Return one credit per cycle and hold back the rest. A discard is
    // registered first to keep the route check off the credit counter.
    logic [7:0] owed_next;

    always_comb begin
      owed_next = owed_credit[v];
      if (read_advance[v] && discard_pending[v]) begin
        owed_next = owed_credit[v] + 8'd1;
      end else if (!read_advance[v] && !discard_pending[v] && (owed_credit[v] != '0)) begin
        owed_next = owed_credit[v] - 8'd1;
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        owed_credit[v] <= '0;
        discard_pending[v] <= 1'b0;
      end else begin
        discard_pending[v] <= discard_credit[v];
        if (read_advance[v] || discard_pending[v] || (owed_credit[v] != '0)) begin
          owed_credit[v] <= owed_next;
        end
      end
    end

    // Clear the credit pin through its data path on the free-running clock, so that a core reset reaches the
    // pin only at a clock edge
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rx_credit[v] <= 1'b0;
      end else begin
        rx_credit[v] <= read_advance[v] || discard_pending[v] || (owed_credit[v] != '0);
      end
    end
  end

  // Pick one VC for the descriptor register by round robin
  assign send_vc = (offer[0] && offer[1]) ? !last_vc : offer[1];
  assign send = |send_advance;
  assign chosen = candidate[send_vc];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_vc <= 1'b0;
      desc_port <= 3'd0;
      desc_head <= 1'b0;
      desc_tail <= 1'b0;
      desc_parity <= 1'b0;
      last_vc <= 1'b0;
    end else begin
      desc_valid <= send;
      if (|offer) begin
        desc_vc <= send_vc;
        desc_port <= chosen[4:2];
        desc_head <= chosen[0];
        desc_tail <= chosen[1];
        desc_parity <= chosen[5] ^ send_vc;
        last_vc <= send ? send_vc : last_vc;
      end
    end
  end

  // RD stage, read on port B from the grant within the cycle
  logic rd_valid;
  logic rd_vc;
  logic [1:0] rd_type;

  assign sram_read_enable = read_now;
  assign sram_read_address = {grant_vc, read_pointer[grant_vc][SLOT_WIDTH-1:0]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_vc <= 1'b0;
      rd_type <= 2'd0;
    end else begin
      rd_valid <= read_now;
      if (read_now) begin
        rd_vc <= grant_vc;
        rd_type <= head_type[grant_vc];
      end
    end
  end

  // XO stage beside the macro pins
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      xin_valid <= 1'b0;
      xin_vc <= 1'b0;
      xin_type <= 2'd0;
    end else begin
      xin_valid <= rd_valid;
      if (rd_valid) begin
        xin_vc <= rd_vc;
        xin_type <= rd_type;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rd_valid || bist_capture) begin
      xin_code <= sram_read_data;
    end
  end

  // Ready, with the stop window after it falls
  logic port_empty;
  logic ready_next;

  assign port_empty = (&empty) && (owed_credit == '0) && (discard_pending == '0) && !in_valid;
  // Rise only once the stop window has run out, so that a flit launched before the sender saw ready
  // fall has landed before the sender reloads its credits
  assign ready_next = alive && !bist_hold && !bist_busy && (rx_ready || (port_empty && (stop_count == 4'(STOP_CYCLES))));

  // Clear the ready pin through its data path, as the credit pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= ready_next;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_count <= 4'(STOP_CYCLES);
      alive_previous <= 1'b0;
    end else begin
      alive_previous <= alive;
      if (rx_ready) begin
        stop_count <= 4'd0;
      end else if (stop_count != 4'(STOP_CYCLES)) begin
        stop_count <= stop_count + 4'd1;
      end
    end
  end

  // Counter events
  logic any_event;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_rx_single <= 1'b0;
      count_rx_double <= 1'b0;
      count_drop_not_ready <= 1'b0;
      count_drop_full <= 1'b0;
      count_type_error <= 1'b0;
      count_route_discard <= 1'b0;
      count_table_parity <= 1'b0;
      count_pointer_parity <= 1'b0;
    end else begin
      count_rx_single <= accept && single_error;
      count_rx_double <= accept && code_error && !single_error;
      count_drop_not_ready <= in_valid && !in_window;
      count_drop_full <= in_valid && in_window && flit_full;
      count_type_error <= accept && (flit_head == flit_open);
      count_route_discard <= accept && flit_head && !route_good;
      count_table_parity <= accept && flit_head && id_in_range && !lookup_good;
      count_pointer_parity <= |pointer_error;
    end
  end

  assign any_event = count_rx_single || count_rx_double || count_drop_not_ready || count_drop_full || count_type_error || count_route_discard || count_table_parity || count_pointer_parity;

  // Activity for the clock gates
  assign holding = in_valid || !(&empty) || (owed_credit != '0) || (|discard_pending) || (|rx_credit) || rd_valid || xin_valid || desc_valid || (queue_credit != {VCS{3'(QUEUE_DEPTH)}});
  assign active = holding || (alive != alive_previous) || (ready_next != rx_ready) || (!rx_ready && (stop_count != 4'(STOP_CYCLES))) || (packet_end && (packet_open != '0)) || (|pointer_error) || any_event;

endmodule
