// BIST_EN rule of the SRAM model

`timescale 1ns / 1ps

module sram_bist_enable_tb;

  // Edges that first sample BIST_EN high and low again
  localparam int RISE = 20;
  localparam int FALL = 40;
  localparam int ARM = 8;
  localparam int LAST = 50;

  bit clk;
  int edge_count;
  int error_count;

  logic a_bist_enable;
  logic a_enable;
  logic a_bist_access;
  logic [7:0] a_address;
  logic [31:0] a_data;
  logic b_bist_enable;
  logic b_enable;
  logic b_bist_access;
  logic [7:0] b_address;
  logic [31:0] b_out;

  // Port A writes, port B reads, both clocks from clk
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_enable),
    .A_WEN(a_enable),
    .A_REN(1'b0),
    .A_ADDR(a_address),
    .A_DIN(a_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(a_bist_enable),
    .A_BIST_MEN(a_bist_access),
    .A_BIST_WEN(a_bist_access),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(a_address),
    .A_BIST_DIN(a_data),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(b_enable),
    .B_WEN(1'b0),
    .B_REN(b_enable),
    .B_ADDR(b_address),
    .B_DIN({32{1'b0}}),
    .B_DLY(1'b1),
    .B_DOUT(b_out),
    .B_BM({32{1'b0}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(b_bist_enable),
    .B_BIST_MEN(b_bist_access),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(b_bist_access),
    .B_BIST_ADDR(b_address),
    .B_BIST_DIN({32{1'b0}}),
    .B_BIST_BM({32{1'b0}})
  );

  // Access edges of each port. Every access lies two cycles from each
  // BIST_EN change unless the plusargs move one of them closer.
  int accesses [2][$];
  string moved_port;
  string moved_side;
  string moved_change;
  int gap;

  function automatic int change_edge(input string change);
    return (change == "fall") ? FALL : RISE;
  endfunction

  function automatic void plan();
    int index;
    int target;
    for (int p = 0; p < 2; p++) begin
      accesses[p] = '{12, 14, RISE - 2, RISE + 1, 30, FALL - 2, FALL + 1, 45};
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 2;
    end
    if (!$value$plusargs("port=%s", moved_port)) begin
      moved_port = "A";
    end
    if (!$value$plusargs("side=%s", moved_side)) begin
      moved_side = "after";
    end
    if (!$value$plusargs("change=%s", moved_change)) begin
      moved_change = "rise";
    end

    // Move the access next to the chosen change
    index = (moved_port == "B") ? 1 : 0;
    if (moved_side == "before") begin
      target = change_edge(moved_change) - gap;
      for (int i = 0; i < accesses[index].size(); i++) begin
        if (accesses[index][i] == change_edge(moved_change) - 2) begin
          accesses[index][i] = target;
        end
      end
    end else begin
      target = change_edge(moved_change) - 1 + gap;
      for (int i = 0; i < accesses[index].size(); i++) begin
        if (accesses[index][i] == change_edge(moved_change) + 1) begin
          accesses[index][i] = target;
        end
      end
    end
    $display("port %s: access at edge %0d, gap %0d %s BIST_EN %s (first sampled high at edge %0d, low at %0d)",
             moved_port, target, gap, moved_side, (moved_change == "fall") ? "falls" : "rises", RISE, FALL);
  endfunction

  function automatic bit access_at(input int port, input int at_edge);
    for (int i = 0; i < accesses[port].size(); i++) begin
      if (accesses[port][i] == at_edge) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Drive the pins for the coming edge, on the side that BIST_EN selects.
  // Before the checks are armed, BIST_EN and the enables are unknown, then
  // toggle with accesses next to each change, which must raise no error.
  task automatic drive(input int at_edge);
    logic bist;
    logic [1:0] access;
    if (at_edge <= 2) begin
      bist = 1'bx;
      access = 2'bxx;
    end else if (at_edge < 6) begin
      bist = at_edge[0];
      access = 2'b11;
    end else begin
      bist = (at_edge >= RISE && at_edge < FALL);
      access = {access_at(1, at_edge), access_at(0, at_edge)};
    end
    a_bist_enable = bist;
    b_bist_enable = bist;
    a_enable = (bist === 1'b0) ? access[0] : ((bist === 1'b1) ? 1'b0 : 1'bx);
    a_bist_access = (bist === 1'b1) ? access[0] : ((bist === 1'b0) ? 1'b0 : 1'bx);
    b_enable = (bist === 1'b0) ? access[1] : ((bist === 1'b1) ? 1'b0 : 1'bx);
    b_bist_access = (bist === 1'b1) ? access[1] : ((bist === 1'b0) ? 1'b0 : 1'bx);
    a_address = 8'(at_edge);
    a_data = {24'h5A5A5A, 8'(at_edge)};
    b_address = 8'(at_edge - 2);
  endtask

  // Count what the model reports, as the router testbench does
  function automatic void take_errors();
    while (rtr_tb_pkg::sram_errors.size() > 0) begin
      error_count++;
      $display("ERROR [edge %0d] %s", edge_count, rtr_tb_pkg::sram_errors.pop_front());
    end
  endfunction

  initial begin
    clk = 1'b0;
    edge_count = 0;
    forever begin
      #5;
      clk = 1'b1;
      edge_count++;
      #5;
      clk = 1'b0;
    end
  end

  initial begin
    error_count = 0;
    plan();
    drive(1);
    while (edge_count < LAST) begin
      @(negedge clk);
      take_errors();
      if (edge_count + 1 == ARM) begin
        rtr_tb_pkg::sram_checks_armed = 1'b1;
        $display("[edge %0d] checks armed from edge %0d on", edge_count, ARM);
      end
      drive(edge_count + 1);
    end
    @(negedge clk);
    take_errors();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule
