// BIST result monitor

module bist_result_monitor (
  input logic        axi_clk,
  input logic [15:0] s_axi_araddr,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready
);

  localparam logic [15:0] BIST_RESULT = 16'h0024;

  logic pending = 1'b0;

  // Print every read of BIST_RESULT as the slave answers it
  always @(posedge axi_clk) begin
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && pending) begin
      $display("BIST_RESULT reads %08h", s_axi_rdata);
      pending <= 1'b0;
    end
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      pending <= s_axi_araddr[15:2] == BIST_RESULT[15:2];
    end
  end

endmodule

bind frymburk_rtr bist_result_monitor u_bist_result_monitor (.*);
