// Reset case with one output cleared by its flop's reset pin and one cleared through the data path

module reset_output_case (clk, rst_n, d, q_cleared, q_data);
  input clk;
  input rst_n;
  input d;
  output q_cleared;
  output q_data;
  wire held;

  // Cleared by the reset pin, so the reset reaches q_cleared between clock edges
  sg13g2_dfrbpq_1 u_cleared (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(q_cleared));

  // Cleared through the data path
  sg13g2_and2_1 u_hold (.A(d), .B(rst_n), .X(held));
  sg13g2_dfrbpq_1 u_data (.CLK(clk), .D(held), .RESET_B(1'b1), .Q(q_data));
endmodule
