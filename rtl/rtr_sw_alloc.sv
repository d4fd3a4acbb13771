// Switch allocator

module rtr_sw_alloc
  import rtr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  enable,
  input  logic [PORTS-1:0][VCS-1:0]             request,
  input  logic [PORTS-1:0][VCS-1:0][2:0]        request_port,
  input  logic                                  commit,
  input  logic                                  flip_priority,
  input  logic [2:0]                            flip_output,
  output logic [PORTS-1:0][PORTS-1:0]           grant,
  output logic [PORTS-1:0]                      grant_vc,
  output logic [PORTS-1:0]                      input_vc,
  output logic [PORTS-1:0][2:0]                 output_pointer,
  output logic [PORTS-1:0]                      vc_pointer
);

  logic [PORTS-1:0][PORTS-1:0] output_request;
  logic [PORTS-1:0][PORTS-1:0] below_pointer;
  logic [PORTS-1:0][PORTS-1:0] below_commit;
  logic [PORTS-1:0][PORTS-1:0] below_abort;
  logic [PORTS-1:0][PORTS-1:0] output_winner;
  logic [PORTS-1:0]            granted;
  logic [PORTS-1:0][2:0]       output_pointer_next;
  logic [PORTS-1:0]            vc_pointer_next;
  logic [PORTS-1:0][2:0]       output_pointer_flip;

  // Pick one VC per input
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      logic pick_vc0;

      input_vc[i] = request[i][1] & (~request[i][0] | vc_pointer[i]);
      pick_vc0 = request[i][0] & (~request[i][1] | ~vc_pointer[i]);
      for (int o = 0; o < PORTS; o++) begin
        output_request[o][i] = (input_vc[i] & (request_port[i][1] == 3'(o))) | (pick_vc0 & (request_port[i][0] == 3'(o)));
      end
    end
  end

  // Pick one input per output: the first at or above the pointer, else the lowest
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int i = 0; i < PORTS; i++) begin
        logic beaten;

        beaten = 1'b0;
        for (int k = 0; k < PORTS; k++) begin
          if (k < i) begin
            beaten = beaten | (output_request[o][k] & (~below_pointer[o][k] | below_pointer[o][i]));
          end else if (k > i) begin
            beaten = beaten | (output_request[o][k] & ~below_pointer[o][k] & below_pointer[o][i]);
          end
        end
        output_winner[o][i] = output_request[o][i] & ~beaten;
      end
    end
  end

  // Turn the winners into a grant matrix
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int o = 0; o < PORTS; o++) begin
        grant[i][o] = output_winner[o][i];
      end
      granted[i] = grant[i] != '0;
      grant_vc[i] = granted[i] & input_vc[i];
    end
  end

  // Advance pointers past the granted input and VC
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      output_pointer_next[o] = output_pointer[o];
      for (int i = 0; i < PORTS; i++) begin
        if (output_winner[o][i]) begin
          output_pointer_next[o] = 3'(i + 1);
        end
      end
      output_pointer_flip[o] = {2'b00, flip_priority && (flip_output == 3'(o))};
      for (int i = 0; i < PORTS; i++) begin
        below_commit[o][i] = 3'(i) < (output_pointer_next[o] ^ output_pointer_flip[o]);
        below_abort[o][i] = 3'(i) < output_pointer_flip[o];
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      vc_pointer_next[i] = granted[i] ? ~input_vc[i] : vc_pointer[i];
    end
  end

  // Keep on commit, reload on abort, with each pointer also held decoded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pointer <= '0;
      below_pointer <= '0;
      vc_pointer <= '0;
    end else if (enable) begin
      if (commit) begin
        output_pointer <= output_pointer_next ^ output_pointer_flip;
        below_pointer <= below_commit;
        vc_pointer <= vc_pointer_next;
      end else begin
        output_pointer <= output_pointer_flip;
        below_pointer <= below_abort;
        vc_pointer <= '0;
      end
    end
  end

endmodule
