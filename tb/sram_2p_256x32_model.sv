// Buffer SRAM macro model with stuck bits

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  logic [31:0] cells [256];
  logic [31:0] a_out;
  logic [31:0] b_out;
  int macro;
  string path;

  // Number this macro as BIST_RESULT does, from u_pair<k>.u_sram<j>_low or
  // _high in its instance path, or -1 where the path holds neither
  function automatic int macro_number(input string path);
    int pair;
    int side;
    int word;
    pair = -1;
    side = -1;
    word = -1;
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_pair" && path[i + 6] >= "0" && path[i + 6] <= "3") begin
        pair = path[i + 6] - "0";
      end
      if (path.substr(i, i + 5) == "u_sram" && (path[i + 6] == "0" || path[i + 6] == "1") && path[i + 7] == "_") begin
        side = path[i + 6] - "0";
        if (i + 11 < path.len() && path.substr(i + 8, i + 11) == "high") begin
          word = 1;
        end else if (i + 10 < path.len() && path.substr(i + 8, i + 10) == "low") begin
          word = 0;
        end
      end
    end
    if (pair < 0 || side < 0 || word < 0) begin
      return -1;
    end
    return 2 * (2 * pair + side) + word;
  endfunction

  // Hold the stuck bits of this macro
  function automatic logic [31:0] faulty(input logic [31:0] word);
    foreach (rtr_tb_pkg::sram_stuck_bits[i]) begin
      if (rtr_tb_pkg::sram_stuck_bits[i].macro == macro) begin
        word[rtr_tb_pkg::sram_stuck_bits[i].bit_index] = rtr_tb_pkg::sram_stuck_bits[i].value;
      end
    end
    return word;
  endfunction

  initial begin
    path = $sformatf("%m");
    macro = macro_number(path);
    rtr_tb_pkg::sram_fault_hook = 1'b1;
  end

  // Take each port from its BIST side while its BIST_EN is high
  wire        a_clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_read    = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  wire        b_clock   = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_enable  = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_write   = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_read    = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM : B_BM;

  // Write under the bit mask, read the old word one cycle later, and on a
  // write with read enabled return the word being written
  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      cells[a_address] <= faulty((cells[a_address] & ~a_mask) | (a_data & a_mask));
      if (a_read) begin
        a_out <= faulty((cells[a_address] & ~a_mask) | (a_data & a_mask));
      end
    end else if (a_enable && a_read) begin
      a_out <= faulty(cells[a_address]);
    end
  end

  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      cells[b_address] <= faulty((cells[b_address] & ~b_mask) | (b_data & b_mask));
      if (b_read) begin
        b_out <= faulty((cells[b_address] & ~b_mask) | (b_data & b_mask));
      end
    end else if (b_enable && b_read) begin
      b_out <= faulty(cells[b_address]);
    end
  end

  // Check the BIST_EN rule of the macro's datasheet (RM_IHPSG13_2P_256x32_c2_bm_bist, Operation Tables):
  // no read, write or write-through one cycle before and after a port's BIST_EN changes. A change is an
  // edge of the port's clock whose BIST_EN differs from the edge before, and the enable that the port
  // selects must be low at both edges, as the SRAM wrapper asserts. An unknown enable counts as an access.
  function automatic void check_bist_change(input string port, input logic bist_before, input logic bist_now,
                                            input logic access_before, input logic access_now);
    if ($isunknown(bist_now)) begin
      rtr_tb_pkg::sram_errors.push_back($sformatf("%s port %s: %s_BIST_EN unknown", path, port, port));
    end else if (bist_now !== bist_before && (access_before !== 1'b0 || access_now !== 1'b0)) begin
      rtr_tb_pkg::sram_errors.push_back($sformatf(
        "%s port %s: access within one cycle of %s_BIST_EN changing to %b (enable %b at the edge before, %b at the change)",
        path, port, port, bist_now, access_before, access_now));
    end
  endfunction

  // Start checking at the first edge after the bench releases its first
  // reset, because the pins are unknown or arbitrary before it
  logic a_bist_before;
  logic a_access_before;
  bit   a_armed_before = 1'b0;

  always @(posedge a_clock) begin
    if (rtr_tb_pkg::sram_checks_armed && a_armed_before) begin
      check_bist_change("A", a_bist_before, A_BIST_EN, a_access_before, a_enable);
    end
    a_armed_before <= rtr_tb_pkg::sram_checks_armed;
    a_bist_before <= A_BIST_EN;
    a_access_before <= a_enable;
  end

  logic b_bist_before;
  logic b_access_before;
  bit   b_armed_before = 1'b0;

  always @(posedge b_clock) begin
    if (rtr_tb_pkg::sram_checks_armed && b_armed_before) begin
      check_bist_change("B", b_bist_before, B_BIST_EN, b_access_before, b_enable);
    end
    b_armed_before <= rtr_tb_pkg::sram_checks_armed;
    b_bist_before <= B_BIST_EN;
    b_access_before <= b_enable;
  end

  assign A_DOUT = a_out;
  assign B_DOUT = b_out;

endmodule
