// Buffer SRAM, 256 x 32, two ports

module rtr_sram_2p_256x32 (
  input  logic clk,
  input  logic rst_n,

  // Port A writes
  input  logic write_enable,
  input  logic [7:0] write_address,
  input  logic [31:0] write_data,

  // Port B reads
  input  logic read_enable,
  input  logic [7:0] read_address,
  output logic [31:0] read_data,

  // BIST
  input  logic bist_enable,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [7:0] bist_address,
  input  logic [31:0] bist_data
);

  // Macro with full-word masks and both delay pins high
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_write),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_address),
    .B_DIN({32{1'b0}}),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM({32{1'b0}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_enable),
    .B_BIST_MEN(bist_read),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_read),
    .B_BIST_ADDR(bist_address),
    .B_BIST_DIN({32{1'b0}}),
    .B_BIST_BM({32{1'b0}})
  );

  logic functional_access;
  logic any_access;

  // Judge the macro pins only once the wrapper has seen its reset. The
  // reset synchronizers have no clear, so the state before the first reset
  // is arbitrary, and only the assertions read this flag.
  logic reset_seen = 1'b0;

  always_ff @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  assign functional_access = write_enable || read_enable;
  assign any_access = functional_access || bist_write || bist_read;

  // Port A writes and port B reads never meet on one address, because the
  // two pointers are equal only when the VC is empty or full.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(write_enable && read_enable && (write_address == read_address)));

  // Enables only on access cycles of the selected side
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(bist_enable && functional_access));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(!bist_enable && (bist_write || bist_read)));

  // No access one cycle before and after BIST_EN changes. The previous
  // cycle is held in reset flops so that the first cycle after reset is
  // known, and only the assertion reads them.
  logic previous_enable;
  logic previous_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_enable <= 1'b0;
      previous_access <= 1'b0;
    end else begin
      previous_enable <= bist_enable;
      previous_access <= any_access;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !((bist_enable != previous_enable) && (any_access || previous_access)));

endmodule
