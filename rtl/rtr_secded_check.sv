// SEC-DED syndrome check

module rtr_secded_check
  import rtr_pkg::*;
(
  input  logic [CODE_WIDTH-1:0] code,
  output logic error,
  output logic single_error
);

  // Payload bits that feed one check bit
  function automatic logic [PAYLOAD_WIDTH-1:0] check_mask(input logic [2:0] check_index);
    logic [PAYLOAD_WIDTH-1:0] mask;
    logic [7:0] column;
    for (int i = 0; i < PAYLOAD_WIDTH; i++) begin
      column = secded_column(i);
      mask[i] = column[check_index];
    end
    return mask;
  endfunction

  logic [CHECK_WIDTH-1:0] syndrome;

  // Compare stored and recomputed check bits
  for (genvar j = 0; j < CHECK_WIDTH; j++) begin : gen_check
    localparam logic [PAYLOAD_WIDTH-1:0] MASK = check_mask(3'(j));
    assign syndrome[j] = code[PAYLOAD_WIDTH + j] ^ (^(code[PAYLOAD_WIDTH-1:0] & MASK));
  end

  assign error = |syndrome;

  // Weight 1 or 3 is a single-bit error, any other nonzero weight a multi-bit one
  always_comb begin
    logic [3:0] weight;
    weight = '0;
    for (int j = 0; j < CHECK_WIDTH; j++) begin
      weight = weight + 4'(syndrome[j]);
    end
    single_error = (weight == 4'd1) || (weight == 4'd3);
  end

endmodule
