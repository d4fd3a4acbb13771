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

  logic [PORTS-1:0][PORTS-1:0] select;

  // Register the select beside each output
  for (genvar o = 0; o < PORTS; o++) begin : g_select
    logic [PORTS-1:0] select_q;

    always_ff @(posedge port_clk[o] or negedge rst_n) begin
      if (!rst_n) begin
        select_q <= '0;
      end else begin
        select_q <= select_next[o];
      end
    end

    assign select[o] = select_q;
    assign select_active[o] = select_q != '0;
  end

  // Select with a one-hot AND-OR
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      xout_valid[o] = 1'b0;
      xout_code[o] = '0;
      xout_type[o] = '0;
      xout_vc[o] = 1'b0;
      for (int i = 0; i < PORTS; i++) begin
        xout_valid[o] = xout_valid[o] | (select[o][i] & xin_valid[i]);
        xout_code[o] = xout_code[o] | ({CODE_WIDTH{select[o][i]}} & xin_code[i]);
        xout_type[o] = xout_type[o] | ({2{select[o][i]}} & xin_type[i]);
        xout_vc[o] = xout_vc[o] | (select[o][i] & xin_vc[i]);
      end
    end
  end

endmodule
