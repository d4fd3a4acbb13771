// Allocation control

module rtr_alloc_ctrl
  import rtr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [PORTS-1:0]                    port_clk,

  // Descriptors from the partitions
  input  logic [PORTS-1:0]                    desc_valid,
  input  logic [PORTS-1:0]                    desc_vc,
  input  logic [PORTS-1:0][2:0]               desc_port,
  input  logic [PORTS-1:0]                    desc_head,
  input  logic [PORTS-1:0]                    desc_tail,
  input  logic [PORTS-1:0]                    desc_parity,
  output logic [PORTS-1:0][VCS-1:0]           dq_credit,

  // Input VCs that hold no flit and forward no packet
  input  logic [PORTS-1:0][VCS-1:0]           desc_drained,

  // Downstream credits
  input  logic [PORTS-1:0][VCS-1:0]           dcredit,
  input  logic [PORTS-1:0]                    dcredit_reload,
  input  logic [PORTS-1:0]                    dcredit_stop,

  // Both allocators
  output logic                                alloc_enable,
  output logic [PORTS-1:0][VCS-1:0]           request_a,
  output logic [PORTS-1:0][VCS-1:0][2:0]      request_port_a,
  output logic [PORTS-1:0][VCS-1:0]           request_b,
  output logic [PORTS-1:0][VCS-1:0][2:0]      request_port_b,
  output logic                                commit_a,
  output logic                                commit_b,
  output logic                                flip_priority_a,
  output logic [2:0]                          flip_output,
  input  logic [PORTS-1:0][PORTS-1:0]         grant_a,
  input  logic [PORTS-1:0]                    grant_vc_a,
  input  logic [PORTS-1:0]                    input_vc_a,
  input  logic [PORTS-1:0][2:0]               output_pointer_a,
  input  logic [PORTS-1:0]                    vc_pointer_a,
  input  logic [PORTS-1:0][PORTS-1:0]         grant_b,
  input  logic [PORTS-1:0]                    grant_vc_b,
  input  logic [PORTS-1:0]                    input_vc_b,
  input  logic [PORTS-1:0][2:0]               output_pointer_b,
  input  logic [PORTS-1:0]                    vc_pointer_b,

  // Grants to the partitions and the crossbar
  output logic [PORTS-1:0]                    grant_valid,
  output logic [PORTS-1:0]                    grant_vc,
  output logic [PORTS-1:0][PORTS-1:0]         select,
  input  logic [PORTS-1:0]                    select_active,

  // Control and fault injection
  input  logic [1:0]                          mode,
  input  logic [7:0]                          inject,
  input  logic [2:0]                          inject_input,
  input  logic [2:0]                          inject_output,

  // Clock-gate enables
  input  logic                                cg_force,
  input  logic [PORTS-1:0]                    busy,
  input  logic [PORTS-1:0]                    wake,
  output logic [PORTS-1:0]                    slice_enable,

  // Events
  output logic                                abort_mismatch,
  output logic                                abort_illegal,
  output logic                                lockstep_fault,
  output logic                                parity_error,
  output logic [PORTS-1:0][VCS-1:0]           credit_excess,
  output logic [PORTS-1:0][VCS-1:0]           orphan_freed,
  output logic                                idle
);

  localparam int ENTRY_WIDTH = 6;
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_FULL = CREDIT_WIDTH'(SLOTS_PER_VC);

  // Entry fields
  localparam int PORT_LSB = 3;
  localparam int HEAD_BIT = 2;
  localparam int TAIL_BIT = 1;
  localparam int PARITY_BIT = 0;

  logic [PORTS-1:0][VCS-1:0][QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] queue_entry;
  logic [PORTS-1:0][VCS-1:0][QUEUE_DEPTH-1:0]                  queue_valid;
  logic [PORTS-1:0][VCS-1:0]                                   queue_parity;
  logic [PORTS-1:0][VCS-1:0]                                   owned;
  logic [PORTS-1:0][VCS-1:0][2:0]                              owner;
  logic [PORTS-1:0][VCS-1:0]                                   owner_parity;
  logic [PORTS-1:0][VCS-1:0][CREDIT_WIDTH-1:0]                 credit_count;
  logic [PORTS-1:0][VCS-1:0]                                   credit_parity;
  logic [PORTS-1:0][PORTS-1:0]                                 output_grant;
  logic [3:0]                                                  abort_run;

  // Fault injection decode
  logic                        flip_a;
  logic                        flip_b;
  logic [PORTS-1:0][PORTS-1:0] inject_mask;
  logic                        inject_owner_parity;
  logic                        inject_credit_parity;
  logic                        inject_queue_parity;

  always_comb begin
    flip_a = inject[0] | inject[2];
    flip_b = inject[1] | inject[3];
    for (int i = 0; i < PORTS; i++) begin
      for (int o = 0; o < PORTS; o++) begin
        inject_mask[i][o] = (inject_input == 3'(i)) && (inject_output == 3'(o));
      end
    end
    inject_owner_parity = inject[5];
    inject_credit_parity = inject[6];
    inject_queue_parity = inject[7];
  end

  assign flip_priority_a = inject[4];
  assign flip_output = inject_output;

  // Queue fronts
  logic [PORTS-1:0][VCS-1:0]            request;
  logic [PORTS-1:0][VCS-1:0]            front_head;
  logic [PORTS-1:0][VCS-1:0]            front_tail;
  logic [PORTS-1:0][VCS-1:0]            front_opens;
  logic [PORTS-1:0][VCS-1:0][PORTS-1:0] request_mask;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int v = 0; v < VCS; v++) begin
        front_head[i][v] = queue_valid[i][v][0] & queue_entry[i][v][0][HEAD_BIT];
        front_tail[i][v] = queue_entry[i][v][0][TAIL_BIT];
        front_opens[i][v] = queue_entry[i][v][0][HEAD_BIT] & ~queue_entry[i][v][0][TAIL_BIT];
        for (int o = 0; o < PORTS; o++) begin
          request_mask[i][v][o] = request[i][v] && (queue_entry[i][v][0][PORT_LSB +: 3] == 3'(o));
        end
      end
    end
  end

  // Free every output VC whose owner shows a new head at its front
  logic [PORTS-1:0][VCS-1:0] stale_free;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int v = 0; v < VCS; v++) begin
        stale_free[o][v] = owned[o][v] & front_head[owner[o][v]][v];
      end
    end
  end

  // Free every output VC whose owning input VC has drained: its packet ended without its tail and every flit of
  // it that reached the router has been granted
  logic [PORTS-1:0][VCS-1:0] orphan_free;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int v = 0; v < VCS; v++) begin
        orphan_free[o][v] = owned[o][v] & desc_drained[owner[o][v]][v];
      end
    end
  end

  // Either release takes effect whether the cycle commits or aborts
  logic [PORTS-1:0][VCS-1:0] release_free;

  assign release_free = stale_free | orphan_free;

  // Compare priority states at the start of the cycle
  logic lockstep;
  logic use_b;
  logic priority_differs;

  assign lockstep = (mode == 2'd0) || (mode == 2'd3);
  assign use_b = (mode == 2'd2);
  assign priority_differs = (output_pointer_a != output_pointer_b) || (vc_pointer_a != vc_pointer_b);

  // Apply grant faults
  logic [PORTS-1:0][PORTS-1:0] grant_a_checked;
  logic [PORTS-1:0][PORTS-1:0] grant_b_checked;

  assign grant_a_checked = grant_a ^ (inject_mask & {(PORTS * PORTS){flip_a}});
  assign grant_b_checked = grant_b ^ (inject_mask & {(PORTS * PORTS){flip_b}});

  // Select the committed copy
  logic [PORTS-1:0][PORTS-1:0] grant_chosen;
  logic [PORTS-1:0]            vc_chosen;

  assign grant_chosen = use_b ? grant_b_checked : grant_a_checked;
  assign vc_chosen = use_b ? grant_vc_b : grant_vc_a;

  // Take each grant's VC from the early VC choice. It equals the masked grant VC in every row that holds one
  // grant, except for an injected grant in an otherwise empty row, which carries VC 0. Rows that hold more grants
  // are illegal, so nothing is committed from them.
  logic [PORTS-1:0][PORTS-1:0] vc_at_a;
  logic [PORTS-1:0][PORTS-1:0] vc_at_b;
  logic [PORTS-1:0][PORTS-1:0] vc_at_chosen;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int o = 0; o < PORTS; o++) begin
        vc_at_a[i][o] = input_vc_a[i] & ~(inject_mask[i][o] & flip_a);
        vc_at_b[i][o] = input_vc_b[i] & ~(inject_mask[i][o] & flip_b);
      end
    end
  end

  assign vc_at_chosen = use_b ? vc_at_b : vc_at_a;

  // Compare the copies, one part for each output column and one input's grant VC
  logic [PORTS-1:0]            part_differs;
  logic                        mismatch;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      logic [PORTS-1:0] column_a;
      logic [PORTS-1:0] column_b;

      for (int i = 0; i < PORTS; i++) begin
        column_a[i] = grant_a_checked[i][o];
        column_b[i] = grant_b_checked[i][o];
      end
      part_differs[o] = (column_a != column_b) | (grant_vc_a[o] != grant_vc_b[o]);
    end
  end

  assign mismatch = lockstep & ((part_differs != '0) | priority_differs);

  // Check legality of each copy ahead of the selection, one part for each row and column
  function automatic logic more_than_one(input logic [PORTS-1:0] value);
    logic [3:0] pair_any;
    logic [3:0] pair_both;
    logic [1:0] quad_any;
    logic [1:0] quad_many;

    for (int k = 0; k < 4; k++) begin
      pair_any[k] = value[2 * k] | value[2 * k + 1];
      pair_both[k] = value[2 * k] & value[2 * k + 1];
    end
    for (int k = 0; k < 2; k++) begin
      quad_any[k] = pair_any[2 * k] | pair_any[2 * k + 1];
      quad_many[k] = pair_both[2 * k] | pair_both[2 * k + 1] | (pair_any[2 * k] & pair_any[2 * k + 1]);
    end
    return quad_many[0] | quad_many[1] | (quad_any[0] & quad_any[1]);
  endfunction

  function automatic logic [PORTS-1:0] parts_illegal(input logic [PORTS-1:0][PORTS-1:0] grant,
                                                     input logic [PORTS-1:0][PORTS-1:0] vc_at,
                                                     input logic [PORTS-1:0][VCS-1:0][PORTS-1:0] mask);
    logic [PORTS-1:0] bad;

    for (int k = 0; k < PORTS; k++) begin
      logic [PORTS-1:0] allowed;
      logic [PORTS-1:0] column;

      for (int o = 0; o < PORTS; o++) begin
        allowed[o] = vc_at[k][o] ? mask[k][1][o] : mask[k][0][o];
      end
      for (int i = 0; i < PORTS; i++) begin
        column[i] = grant[i][k];
      end
      bad[k] = ((grant[k] & ~allowed) != '0) | more_than_one(grant[k]) | more_than_one(column);
    end
    return bad;
  endfunction

  logic [PORTS-1:0]            part_illegal;
  logic                        illegal;

  assign part_illegal = use_b ? parts_illegal(grant_b_checked, vc_at_b, request_mask)
                              : parts_illegal(grant_a_checked, vc_at_a, request_mask);
  assign illegal = part_illegal != '0;

  // Commit or abort
  logic commit;

  assign commit = ~mismatch & ~illegal;
  assign commit_a = commit;
  assign commit_b = commit;

  // Grant candidates per input VC and output VC, valid when the cycle commits
  logic [PORTS-1:0]                     row_granted;
  logic [PORTS-1:0][VCS-1:0]            pop_candidate;
  logic [PORTS-1:0][VCS-1:0][PORTS-1:0] hit;
  logic [PORTS-1:0][VCS-1:0]            take_candidate;
  logic [PORTS-1:0][VCS-1:0]            free_candidate;
  logic [PORTS-1:0][VCS-1:0]            spend_candidate;
  logic [PORTS-1:0][VCS-1:0][2:0]       take_owner;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int v = 0; v < VCS; v++) begin
        take_candidate[o][v] = 1'b0;
        free_candidate[o][v] = 1'b0;
        take_owner[o][v] = '0;
        for (int i = 0; i < PORTS; i++) begin
          hit[o][v][i] = grant_chosen[i][o] && (vc_at_chosen[i][o] == 1'(v));
          take_candidate[o][v] = take_candidate[o][v] | (hit[o][v][i] & front_opens[i][v]);
          free_candidate[o][v] = free_candidate[o][v] | (hit[o][v][i] & front_tail[i][v]);
          take_owner[o][v] = take_owner[o][v] | ({3{hit[o][v][i]}} & 3'(i));
        end
        spend_candidate[o][v] = hit[o][v] != '0;
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      row_granted[i] = grant_chosen[i] != '0;
      for (int v = 0; v < VCS; v++) begin
        pop_candidate[i][v] = 1'b0;
        for (int o = 0; o < PORTS; o++) begin
          pop_candidate[i][v] = pop_candidate[i][v] | hit[o][v][i];
        end
      end
    end
  end

  // Next ownership, without and with the commit
  logic [PORTS-1:0][VCS-1:0]            owned_hold;
  logic [PORTS-1:0][VCS-1:0]            owned_commit;
  logic [PORTS-1:0][VCS-1:0][PORTS-1:0] owned_by_hold;
  logic [PORTS-1:0][VCS-1:0][PORTS-1:0] owned_by_commit;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int v = 0; v < VCS; v++) begin
        owned_hold[o][v] = owned[o][v] & ~release_free[o][v];
        owned_commit[o][v] = take_candidate[o][v] | (owned_hold[o][v] & ~free_candidate[o][v]);
        for (int i = 0; i < PORTS; i++) begin
          owned_by_hold[o][v][i] = owned_hold[o][v] && (owner[o][v] == 3'(i));
          if (take_candidate[o][v]) begin
            owned_by_commit[o][v][i] = hit[o][v][i];
          end else begin
            owned_by_commit[o][v][i] = owned_by_hold[o][v][i] & ~free_candidate[o][v];
          end
        end
      end
    end
  end

  // Next credit counts, without and with the commit
  logic [PORTS-1:0][VCS-1:0][CREDIT_WIDTH-1:0] credit_hold;
  logic [PORTS-1:0][VCS-1:0][CREDIT_WIDTH-1:0] credit_commit;
  logic [PORTS-1:0][VCS-1:0]                   credit_parity_hold;
  logic [PORTS-1:0][VCS-1:0]                   credit_parity_commit;
  logic [PORTS-1:0][VCS-1:0]                   credit_left_hold;
  logic [PORTS-1:0][VCS-1:0]                   credit_left_commit;
  logic [PORTS-1:0][VCS-1:0]                   excess_hold;
  logic [PORTS-1:0][VCS-1:0]                   excess_commit;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int v = 0; v < VCS; v++) begin
        logic [CREDIT_WIDTH-1:0] count;
        logic [CREDIT_WIDTH-1:0] count_up;
        logic [CREDIT_WIDTH-1:0] count_down;
        logic                    parity_up;
        logic                    parity_down;
        logic                    full;
        logic                    empty;
        logic                    last;
        logic                    add;

        count = credit_count[o][v];
        count_up = count + 1'b1;
        count_down = count - 1'b1;
        full = (count == CREDIT_FULL);
        empty = (count == '0);
        last = (count == CREDIT_WIDTH'(1));
        add = dcredit[o][v] & ~full;

        // Predict parity from the bits that the step flips
        parity_up = credit_parity[o][v] ^ (^(count ^ count_up));
        parity_down = credit_parity[o][v] ^ (^(count ^ count_down));

        if (dcredit_reload[o]) begin
          credit_hold[o][v] = CREDIT_FULL;
          credit_parity_hold[o][v] = ^CREDIT_FULL;
          credit_commit[o][v] = CREDIT_FULL;
          credit_parity_commit[o][v] = ^CREDIT_FULL;
          credit_left_hold[o][v] = 1'b1;
          credit_left_commit[o][v] = 1'b1;
          excess_hold[o][v] = 1'b0;
          excess_commit[o][v] = 1'b0;
        end else begin
          credit_hold[o][v] = add ? count_up : count;
          credit_parity_hold[o][v] = add ? parity_up : credit_parity[o][v];
          credit_left_hold[o][v] = ~empty | dcredit[o][v];
          excess_hold[o][v] = dcredit[o][v] & full;
          if (spend_candidate[o][v]) begin
            credit_commit[o][v] = dcredit[o][v] ? count : count_down;
            credit_parity_commit[o][v] = dcredit[o][v] ? credit_parity[o][v] : parity_down;
            credit_left_commit[o][v] = ~last | dcredit[o][v];
            excess_commit[o][v] = 1'b0;
          end else begin
            credit_commit[o][v] = credit_hold[o][v];
            credit_parity_commit[o][v] = credit_parity_hold[o][v];
            credit_left_commit[o][v] = credit_left_hold[o][v];
            excess_commit[o][v] = excess_hold[o][v];
          end
        end
      end
    end
  end

  // Next queue contents, without and with a pop
  logic [PORTS-1:0][VCS-1:0]                                   push;
  logic [PORTS-1:0][ENTRY_WIDTH-1:0]                           incoming;
  logic [PORTS-1:0][VCS-1:0][QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] entry_hold;
  logic [PORTS-1:0][VCS-1:0][QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] entry_pop;
  logic [PORTS-1:0][VCS-1:0][QUEUE_DEPTH-1:0]                  valid_hold;
  logic [PORTS-1:0][VCS-1:0][QUEUE_DEPTH-1:0]                  valid_pop;
  logic [PORTS-1:0][VCS-1:0]                                   queue_parity_hold;
  logic [PORTS-1:0][VCS-1:0]                                   queue_parity_pop;
  logic [PORTS-1:0][VCS-1:0][PORTS-1:0]                        front_output_hold;
  logic [PORTS-1:0][VCS-1:0][PORTS-1:0]                        front_output_pop;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      // Store parity over port, head and tail; the VC is implied by the queue
      incoming[i] = {desc_port[i], desc_head[i], desc_tail[i], desc_parity[i] ^ desc_vc[i]};
      for (int v = 0; v < VCS; v++) begin
        logic [QUEUE_DEPTH-1:0]                  valid_shifted;
        logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] entry_shifted;

        push[i][v] = desc_valid[i] && (desc_vc[i] == 1'(v));

        // A push into a full queue without a pop is lost; queue credits prevent it
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
          logic slot_free;
          slot_free = ~queue_valid[i][v][k] & ((k == 0) | queue_valid[i][v][(k == 0) ? 0 : k - 1]);
          entry_hold[i][v][k] = (push[i][v] & slot_free) ? incoming[i] : queue_entry[i][v][k];
          valid_hold[i][v][k] = queue_valid[i][v][k] | (push[i][v] & slot_free);
        end
        queue_parity_hold[i][v] = queue_parity[i][v] ^ (push[i][v] & ~queue_valid[i][v][QUEUE_DEPTH-1]);

        for (int k = 0; k < QUEUE_DEPTH; k++) begin
          if (k < QUEUE_DEPTH - 1) begin
            entry_shifted[k] = queue_entry[i][v][k + 1];
            valid_shifted[k] = queue_valid[i][v][k + 1];
          end else begin
            entry_shifted[k] = queue_entry[i][v][k];
            valid_shifted[k] = 1'b0;
          end
        end
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
          logic slot_free;
          slot_free = ~valid_shifted[k] & ((k == 0) | valid_shifted[(k == 0) ? 0 : k - 1]);
          entry_pop[i][v][k] = (push[i][v] & slot_free) ? incoming[i] : entry_shifted[k];
          valid_pop[i][v][k] = valid_shifted[k] | (push[i][v] & slot_free);
        end
        queue_parity_pop[i][v] = queue_parity[i][v] ^ push[i][v] ^ 1'b1;

        // Decode the next front's output
        for (int o = 0; o < PORTS; o++) begin
          front_output_hold[i][v][o] = valid_hold[i][v][0] && (entry_hold[i][v][0][PORT_LSB +: 3] == 3'(o));
          front_output_pop[i][v][o] = valid_pop[i][v][0] && (entry_pop[i][v][0][PORT_LSB +: 3] == 3'(o));
        end
      end
    end
  end

  // Readiness of each output VC for a head and for a body of each input, without and with the commit
  logic [PORTS-1:0][VCS-1:0]            head_ready_hold;
  logic [PORTS-1:0][VCS-1:0]            head_ready_commit;
  logic [PORTS-1:0][VCS-1:0][PORTS-1:0] body_ready_hold;
  logic [PORTS-1:0][VCS-1:0][PORTS-1:0] body_ready_commit;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int v = 0; v < VCS; v++) begin
        head_ready_hold[o][v] = ~dcredit_stop[o] & credit_left_hold[o][v] & ~owned_hold[o][v];
        head_ready_commit[o][v] = ~dcredit_stop[o] & credit_left_commit[o][v] & ~owned_commit[o][v];
        for (int i = 0; i < PORTS; i++) begin
          body_ready_hold[o][v][i] = ~dcredit_stop[o] & credit_left_hold[o][v] & owned_by_hold[o][v][i];
          body_ready_commit[o][v][i] = ~dcredit_stop[o] & credit_left_commit[o][v] & owned_by_commit[o][v][i];
        end
      end
    end
  end

  // Next requests: the next front against the next output VC state. The pop select is late, so it picks the
  // decoded front before the readiness of the output VCs joins in.
  logic [PORTS-1:0][VCS-1:0] request_hold;
  logic [PORTS-1:0][VCS-1:0] request_commit;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int v = 0; v < VCS; v++) begin
        logic             head_hold;
        logic             head_pop;
        logic [PORTS-1:0] head_at;
        logic [PORTS-1:0] body_at;
        logic [PORTS-1:0] ready_hold;
        logic [PORTS-1:0] ready_commit;

        // Heads need a free output VC, bodies and tails their own
        head_hold = entry_hold[i][v][0][HEAD_BIT];
        head_pop = entry_pop[i][v][0][HEAD_BIT];
        for (int o = 0; o < PORTS; o++) begin
          ready_hold[o] = head_hold ? head_ready_hold[o][v] : body_ready_hold[o][v][i];
          if (pop_candidate[i][v]) begin
            head_at[o] = front_output_pop[i][v][o] & head_pop;
            body_at[o] = front_output_pop[i][v][o] & ~head_pop;
          end else begin
            head_at[o] = front_output_hold[i][v][o] & head_hold;
            body_at[o] = front_output_hold[i][v][o] & ~head_hold;
          end
          ready_commit[o] = (head_at[o] & head_ready_commit[o][v]) | (body_at[o] & body_ready_commit[o][v][i]);
        end
        request_hold[i][v] = (front_output_hold[i][v] & ready_hold) != '0;
        request_commit[i][v] = ready_commit != '0;
      end
    end
  end

  // Early activity terms for clock enables
  logic                      any_request;
  logic [PORTS-1:0]          requested_output;
  logic [PORTS-1:0]          queue_busy;
  logic [PORTS-1:0]          stale_output;
  logic [PORTS-1:0]          orphan_output;
  logic [PORTS-1:0]          inject_here_input;
  logic [PORTS-1:0]          inject_here_output;

  always_comb begin
    any_request = request != '0;
    for (int p = 0; p < PORTS; p++) begin
      requested_output[p] = 1'b0;
      for (int i = 0; i < PORTS; i++) begin
        for (int v = 0; v < VCS; v++) begin
          requested_output[p] = requested_output[p] | request_mask[i][v][p];
        end
      end
      queue_busy[p] = (queue_valid[p] != '0) | desc_valid[p];
      stale_output[p] = stale_free[p] != '0;
      orphan_output[p] = (orphan_free[p] != '0) | (orphan_freed[p] != '0);
      inject_here_input[p] = inject_queue_parity && (inject_input == 3'(p));
      inject_here_output[p] = (inject_owner_parity | inject_credit_parity) && (inject_output == 3'(p));
    end
  end

  // Grant faults can grant without a request
  assign alloc_enable = any_request | priority_differs | (inject[4:0] != '0);

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      slice_enable[p] = cg_force | busy[p] | wake[p] | queue_busy[p] | grant_valid[p] | (dq_credit[p] != '0)
                        | requested_output[p] | stale_output[p] | (dcredit[p] != '0) | dcredit_reload[p]
                        | (output_grant[p] != '0) | (select[p] != '0) | select_active[p]
                        | inject_here_input[p] | inject_here_output[p] | (credit_excess[p] != '0) | orphan_output[p];
    end
  end

  // Per-port registers, each slice on its own root clock gate
  for (genvar p = 0; p < PORTS; p++) begin : g_port

    // Input side
    for (genvar v = 0; v < VCS; v++) begin : g_input_vc
      logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] entry_q;
      logic [QUEUE_DEPTH-1:0]                  valid_q;
      logic                                    parity_q;
      logic                                    inject_here;

      assign inject_here = inject_queue_parity && (inject_input == 3'(p)) && (v == 0);

      always_ff @(posedge port_clk[p] or negedge rst_n) begin
        if (!rst_n) begin
          entry_q <= '0;
          valid_q <= '0;
          parity_q <= 1'b0;
        end else if (commit && pop_candidate[p][v]) begin
          entry_q <= entry_pop[p][v];
          entry_q[0][PARITY_BIT] <= entry_pop[p][v][0][PARITY_BIT] ^ inject_here;
          valid_q <= valid_pop[p][v];
          parity_q <= queue_parity_pop[p][v];
        end else begin
          entry_q <= entry_hold[p][v];
          entry_q[0][PARITY_BIT] <= entry_hold[p][v][0][PARITY_BIT] ^ inject_here;
          valid_q <= valid_hold[p][v];
          parity_q <= queue_parity_hold[p][v];
        end
      end

      assign queue_entry[p][v] = entry_q;
      assign queue_valid[p][v] = valid_q;
      assign queue_parity[p][v] = parity_q;

      // Register the next request and output port once here and once for each allocator, so that no
      // request bit drives both copies
      logic       request_q;
      logic       request_a_q;
      logic [2:0] port_a_q;
      logic       request_b_q;
      logic [2:0] port_b_q;

      always_ff @(posedge port_clk[p] or negedge rst_n) begin
        if (!rst_n) begin
          request_q <= 1'b0;
          request_a_q <= 1'b0;
          port_a_q <= '0;
          request_b_q <= 1'b0;
          port_b_q <= '0;
        end else if (commit && pop_candidate[p][v]) begin
          request_q <= request_commit[p][v];
          request_a_q <= request_commit[p][v];
          port_a_q <= entry_pop[p][v][0][PORT_LSB +: 3];
          request_b_q <= request_commit[p][v];
          port_b_q <= entry_pop[p][v][0][PORT_LSB +: 3];
        end else begin
          request_q <= commit ? request_commit[p][v] : request_hold[p][v];
          request_a_q <= commit ? request_commit[p][v] : request_hold[p][v];
          port_a_q <= entry_hold[p][v][0][PORT_LSB +: 3];
          request_b_q <= commit ? request_commit[p][v] : request_hold[p][v];
          port_b_q <= entry_hold[p][v][0][PORT_LSB +: 3];
        end
      end

      assign request[p][v] = request_q;
      assign request_a[p][v] = request_a_q;
      assign request_port_a[p][v] = port_a_q;
      assign request_b[p][v] = request_b_q;
      assign request_port_b[p][v] = port_b_q;
    end

    logic                grant_valid_q;
    logic                grant_vc_q;
    logic [VCS-1:0]      dq_credit_q;

    always_ff @(posedge port_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        grant_valid_q <= 1'b0;
        grant_vc_q <= 1'b0;
        dq_credit_q <= '0;
      end else begin
        grant_valid_q <= commit & row_granted[p];
        grant_vc_q <= vc_chosen[p];
        dq_credit_q <= {VCS{commit}} & pop_candidate[p];
      end
    end

    assign grant_valid[p] = grant_valid_q;
    assign grant_vc[p] = grant_vc_q;
    assign dq_credit[p] = dq_credit_q;

    // Output side
    for (genvar v = 0; v < VCS; v++) begin : g_output_vc
      logic                    owned_q;
      logic [2:0]              owner_q;
      logic                    owner_parity_q;
      logic [CREDIT_WIDTH-1:0] count_q;
      logic                    count_parity_q;
      logic                    excess_q;
      logic                    inject_owner;
      logic                    inject_credit;

      assign inject_owner = inject_owner_parity && (inject_output == 3'(p)) && (v == 0);
      assign inject_credit = inject_credit_parity && (inject_output == 3'(p)) && (v == 0);

      always_ff @(posedge port_clk[p] or negedge rst_n) begin
        if (!rst_n) begin
          owned_q <= 1'b0;
          owner_q <= '0;
          owner_parity_q <= 1'b0;
        end else if (commit && take_candidate[p][v]) begin
          owned_q <= 1'b1;
          owner_q <= take_owner[p][v];
          owner_parity_q <= ~(^take_owner[p][v]) ^ inject_owner;
        end else if ((commit && free_candidate[p][v]) || release_free[p][v]) begin
          owned_q <= 1'b0;
          owner_q <= '0;
          owner_parity_q <= inject_owner;
        end else begin
          owner_parity_q <= owner_parity_q ^ inject_owner;
        end
      end

      always_ff @(posedge port_clk[p] or negedge rst_n) begin
        if (!rst_n) begin
          count_q <= '0;
          count_parity_q <= 1'b0;
          excess_q <= 1'b0;
        end else if (commit) begin
          count_q <= credit_commit[p][v];
          count_parity_q <= credit_parity_commit[p][v] ^ inject_credit;
          excess_q <= excess_commit[p][v];
        end else begin
          count_q <= credit_hold[p][v];
          count_parity_q <= credit_parity_hold[p][v] ^ inject_credit;
          excess_q <= excess_hold[p][v];
        end
      end

      // Mark each orphan freed at this edge for ORPHAN_COUNT
      logic orphan_q;

      always_ff @(posedge port_clk[p] or negedge rst_n) begin
        if (!rst_n) begin
          orphan_q <= 1'b0;
        end else begin
          orphan_q <= orphan_free[p][v];
        end
      end

      assign owned[p][v] = owned_q;
      assign owner[p][v] = owner_q;
      assign owner_parity[p][v] = owner_parity_q;
      assign credit_count[p][v] = count_q;
      assign credit_parity[p][v] = count_parity_q;
      assign credit_excess[p][v] = excess_q;
      assign orphan_freed[p][v] = orphan_q;
    end

    // Output-side grant, then its first delay towards the crossbar select
    logic [PORTS-1:0] output_grant_q;
    logic [PORTS-1:0] select_q;

    always_ff @(posedge port_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        output_grant_q <= '0;
        select_q <= '0;
      end else begin
        for (int i = 0; i < PORTS; i++) begin
          output_grant_q[i] <= commit & grant_chosen[i][p];
        end
        select_q <= output_grant_q;
      end
    end

    assign output_grant[p] = output_grant_q;
    assign select[p] = select_q;

  end

  // Abort events and the run of compare aborts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_mismatch <= 1'b0;
      abort_illegal <= 1'b0;
      lockstep_fault <= 1'b0;
      abort_run <= '0;
    end else if (alloc_enable || (abort_run != '0) || abort_mismatch || abort_illegal || lockstep_fault) begin
      abort_mismatch <= mismatch;
      abort_illegal <= illegal;
      lockstep_fault <= mismatch & (abort_run == 4'd15);
      if (!mismatch) begin
        abort_run <= '0;
      end else if (abort_run != 4'd15) begin
        abort_run <= abort_run + 4'd1;
      end
    end
  end

  // Check parity of the one-copy state
  logic parity_bad;

  always_comb begin
    parity_bad = 1'b0;
    for (int i = 0; i < PORTS; i++) begin
      for (int v = 0; v < VCS; v++) begin
        for (int k = 0; k < QUEUE_DEPTH; k++) begin
          parity_bad = parity_bad | (queue_valid[i][v][k] & (^queue_entry[i][v][k]));
        end
        parity_bad = parity_bad | ((^queue_valid[i][v]) ^ queue_parity[i][v]);
        parity_bad = parity_bad | (owned[i][v] ^ (^owner[i][v]) ^ owner_parity[i][v]);
        parity_bad = parity_bad | ((^credit_count[i][v]) ^ credit_parity[i][v]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= parity_bad;
    end
  end

  // Idle when no queue entry or grant is in flight
  always_comb begin
    idle = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if ((queue_valid[p] != '0) || grant_valid[p] || (output_grant[p] != '0) || (select[p] != '0) || select_active[p]) begin
        idle = 1'b0;
      end
    end
  end

endmodule
