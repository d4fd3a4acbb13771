// Reset synchronizer

module rtr_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [2:0] stage;

  // Shift the pin level through without a clear, so both edges follow a clock edge
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], reset_in_n};
  end

  // Pass the pin straight through in scan mode so that shifting never resets
  assign reset_out_n = test_mode ? reset_in_n : stage[2];

endmodule
