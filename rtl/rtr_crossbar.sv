// Crossbar

module rtr_crossbar
  import rtr_pkg::*;
(
  input  logic [PORTS-1:0]                    port_clk,
  input  logic                                rst_n,
  input  logic [PORTS-1:0][PORTS-1:0]         select_next,
  output logic [PORTS-1:0]                    select_active,

  input  logic [PORTS-1:0]                    xin_valid,
  input  logic [PORTS-1:0][CODE_WIDTH-1:0]    xin_code,
  input  logic [PORTS-1:0][1:0]               xin_type,
  input  logic [PORTS-1:0]                    xin_vc,

  output logic [PORTS-1:0]                    xout_valid,
  output logic [PORTS-1:0][CODE_WIDTH-1:0]    xout_code,
  output logic [PORTS-1:0][1:0]               xout_type,
  output logic [PORTS-1:0]                    xout_vc
);

  // Each output carries 68 bits, and each copy of its select drives a quarter of them
  localparam int LANE_WIDTH = CODE_WIDTH + 4;
  localparam int COPIES = 4;
  localparam int SLICE_WIDTH = LANE_WIDTH / COPIES;

  logic [PORTS-1:0][LANE_WIDTH-1:0] lane_in;
  logic [PORTS-1:0][LANE_WIDTH-1:0] lane_out;

  // Pack each input as one lane
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      lane_in[i] = {xin_valid[i], xin_vc[i], xin_type[i], xin_code[i]};
    end
  end

  // Register the select beside each output, once for each slice of the lane. The copies are kept apart so
  // that one flop drives 17 AND-OR gates rather than 68.
  for (genvar o = 0; o < PORTS; o++) begin : g_select
    (* keep *) logic [COPIES-1:0][PORTS-1:0] select_q;

    always_ff @(posedge port_clk[o] or negedge rst_n) begin
      if (!rst_n) begin
        select_q <= '0;
      end else begin
        select_q <= {COPIES{select_next[o]}};
      end
    end

    assign select_active[o] = select_q[0] != '0;

    // Select with a one-hot AND-OR
    always_comb begin
      lane_out[o] = '0;
      for (int c = 0; c < COPIES; c++) begin
        for (int i = 0; i < PORTS; i++) begin
          lane_out[o][c * SLICE_WIDTH +: SLICE_WIDTH] = lane_out[o][c * SLICE_WIDTH +: SLICE_WIDTH]
                                                       | ({SLICE_WIDTH{select_q[c][i]}} & lane_in[i][c * SLICE_WIDTH +: SLICE_WIDTH]);
        end
      end
    end
  end

  // Unpack the lanes
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      {xout_valid[o], xout_vc[o], xout_type[o], xout_code[o]} = lane_out[o];
    end
  end

endmodule
