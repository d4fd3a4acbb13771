// Clock gating case with two of four flops ungated

module gating_case (clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated;
  wire gated_again;
  wire buffered;
  wire inverted;
  wire restored;

  sg13g2_slgcp_1 u_gate (.GCLK(gated), .GATE(enable), .CLK(clk), .SCE(1'b0));
  sg13g2_slgcp_1 u_gate_behind (.GCLK(gated_again), .GATE(d[3]), .CLK(gated), .SCE(1'b0));
  sg13g2_buf_1 u_buffer (.A(gated), .X(buffered));
  sg13g2_inv_1 u_invert (.A(clk), .Y(inverted));
  sg13g2_inv_1 u_restore (.A(inverted), .Y(restored));

  // Gated through a buffer, and behind two gates
  sg13g2_dfrbpq_1 u_flop0 (.CLK(buffered), .D(d[0]), .RESET_B(1'b1), .Q(q[0]));
  sg13g2_dfrbpq_1 u_flop1 (.CLK(gated_again), .D(d[1]), .RESET_B(1'b1), .Q(q[1]));

  // Ungated, straight from the port and through two inverters
  sg13g2_dfrbpq_1 u_flop2 (.CLK(clk), .D(d[2]), .RESET_B(1'b1), .Q(q[2]));
  sg13g2_dfrbpq_1 u_flop3 (.CLK(restored), .D(d[3]), .RESET_B(1'b1), .Q(q[3]));
endmodule
