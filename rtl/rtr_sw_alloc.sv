// Switch allocator

module rtr_sw_alloc
  import rtr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                enable,
  input  logic [PORTS-1:0][VCS-1:0]           request,
  input  logic [PORTS-1:0][VCS-1:0][2:0]      request_port,
  input  logic                                commit,
  input  logic                                flip_priority,
  input  logic [2:0]                          flip_output,
  output logic [PORTS-1:0][PORTS-1:0]         grant,
  output logic [PORTS-1:0]                    grant_vc,
  output logic [PORTS-1:0][2:0]               output_pointer,
  output logic [PORTS-1:0]                    vc_pointer
);

  logic [PORTS-1:0]            input_valid;
  logic [PORTS-1:0]            input_vc;
  logic [PORTS-1:0][2:0]       input_port;
  logic [PORTS-1:0][PORTS-1:0] output_request;
  logic [PORTS-1:0][PORTS-1:0] output_winner;
  logic [PORTS-1:0][2:0]       output_pointer_next;
  logic [PORTS-1:0]            vc_pointer_next;
  logic [PORTS-1:0][2:0]       output_pointer_flip;

  function automatic logic [PORTS-1:0] lowest_one(input logic [PORTS-1:0] value);
    return value & (~value + 1'b1);
  endfunction

  function automatic logic [2:0] encode(input logic [PORTS-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int k = 0; k < PORTS; k++) begin
      if (one_hot[k]) begin
        index = index | 3'(k);
      end
    end
    return index;
  endfunction

  // Pick one VC per input
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      input_valid[i] = request[i][0] | request[i][1];
      if (request[i][0] && request[i][1]) begin
        input_vc[i] = vc_pointer[i];
      end else begin
        input_vc[i] = request[i][1];
      end
      input_port[i] = input_vc[i] ? request_port[i][1] : request_port[i][0];
    end
  end

  // Pick one input per output, starting at the pointer
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      logic [PORTS-1:0] above;
      for (int i = 0; i < PORTS; i++) begin
        output_request[o][i] = input_valid[i] && (input_port[i] == 3'(o));
        above[i] = (3'(i) >= output_pointer[o]);
      end
      if ((output_request[o] & above) != '0) begin
        output_winner[o] = lowest_one(output_request[o] & above);
      end else begin
        output_winner[o] = lowest_one(output_request[o]);
      end
    end
  end

  // Turn the winners into a grant matrix
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int o = 0; o < PORTS; o++) begin
        grant[i][o] = output_winner[o][i];
      end
      grant_vc[i] = (grant[i] != '0) & input_vc[i];
    end
  end

  // Advance pointers past the granted input and VC
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      output_pointer_next[o] = output_pointer[o];
      if (output_winner[o] != '0) begin
        output_pointer_next[o] = encode(output_winner[o]) + 3'd1;
      end
      output_pointer_flip[o] = {2'b00, flip_priority && (flip_output == 3'(o))};
    end
    for (int i = 0; i < PORTS; i++) begin
      vc_pointer_next[i] = vc_pointer[i];
      if (grant[i] != '0) begin
        vc_pointer_next[i] = ~input_vc[i];
      end
    end
  end

  // Keep on commit, reload on abort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pointer <= '0;
      vc_pointer <= '0;
    end else if (enable) begin
      if (commit) begin
        output_pointer <= output_pointer_next ^ output_pointer_flip;
        vc_pointer <= vc_pointer_next;
      end else begin
        output_pointer <= output_pointer_flip;
        vc_pointer <= '0;
      end
    end
  end

endmodule
