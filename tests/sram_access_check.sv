// SRAM access check

module sram_access_check (
  input logic       clk,
  input logic       rst_n,
  input logic       a_men,
  input logic       a_wen,
  input logic       a_ren,
  input logic [7:0] a_addr,
  input logic       a_bist_en,
  input logic       b_men,
  input logic       b_wen,
  input logic       b_ren,
  input logic [7:0] b_addr,
  input logic       b_bist_en
);

  localparam int REPORT_LIMIT = 5;

  // Each word holds either nothing or one write that port B has not read yet
  bit unread [256];
  int writes = 0;
  int reads = 0;
  int faults = 0;

  task automatic fault(input string message);
    faults++;
    if (faults <= REPORT_LIMIT) begin
      $error("%m: %s", message);
    end
  endtask

  // Check each enable against the access it must serve
  always @(posedge clk) begin
    if (rst_n !== 1'b1 || a_bist_en !== 1'b0 || b_bist_en !== 1'b0) begin
      unread = '{default: 1'b0};
    end else begin
      if ($isunknown({a_men, b_men})) begin
        fault($sformatf("enable unknown (A_MEN %b, B_MEN %b)", a_men, b_men));
      end
      if (a_men === 1'b1 && (a_wen !== 1'b1 || a_ren !== 1'b0)) begin
        fault($sformatf("port A enabled without a write (A_WEN %b, A_REN %b)", a_wen, a_ren));
      end
      if (b_men === 1'b1 && (b_ren !== 1'b1 || b_wen !== 1'b0)) begin
        fault($sformatf("port B enabled without a read (B_REN %b, B_WEN %b)", b_ren, b_wen));
      end
      if (b_men === 1'b1) begin
        if (!unread[b_addr]) begin
          fault($sformatf("port B reads word %0d, which holds no unread write", b_addr));
        end
        unread[b_addr] = 1'b0;
        reads++;
      end
      if (a_men === 1'b1) begin
        if (unread[a_addr]) begin
          fault($sformatf("port A writes word %0d again before port B has read it", a_addr));
        end
        unread[a_addr] = 1'b1;
        writes++;
      end
    end
  end

  // Report the count of accesses, and words still unread at the end
  final begin
    int left;
    left = 0;
    foreach (unread[word]) begin
      left += unread[word];
    end
    $display("sram access %m: %0d writes, %0d reads, %0d words unread, %0d faults", writes, reads, left, faults);
  end

endmodule

bind rtr_sram_2p_256x32 sram_access_check u_access_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .a_men     (u_macro.A_MEN),
  .a_wen     (u_macro.A_WEN),
  .a_ren     (u_macro.A_REN),
  .a_addr    (u_macro.A_ADDR),
  .a_bist_en (u_macro.A_BIST_EN),
  .b_men     (u_macro.B_MEN),
  .b_wen     (u_macro.B_WEN),
  .b_ren     (u_macro.B_REN),
  .b_addr    (u_macro.B_ADDR),
  .b_bist_en (u_macro.B_BIST_EN)
);
