// Port pair partition

module rtr_port_pair
  import rtr_pkg::*;
(
  // Clock, reset and test
  input  logic clk,
  input  logic rst_n,
  input  logic cg_force,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  // Link port 0
  input  logic rx0_valid,
  input  logic [CODE_WIDTH-1:0] rx0_code,
  input  logic [1:0] rx0_type,
  input  logic rx0_vc,
  input  logic rx0_alive,
  output logic [VCS-1:0] rx0_credit,
  output logic rx0_ready,
  output logic tx0_valid,
  output logic [CODE_WIDTH-1:0] tx0_code,
  output logic [1:0] tx0_type,
  output logic tx0_vc,
  output logic tx0_alive,
  input  logic [VCS-1:0] tx0_credit,
  input  logic tx0_ready,

  // Link port 1
  input  logic rx1_valid,
  input  logic [CODE_WIDTH-1:0] rx1_code,
  input  logic [1:0] rx1_type,
  input  logic rx1_vc,
  input  logic rx1_alive,
  output logic [VCS-1:0] rx1_credit,
  output logic rx1_ready,
  output logic tx1_valid,
  output logic [CODE_WIDTH-1:0] tx1_code,
  output logic [1:0] tx1_type,
  output logic tx1_vc,
  output logic tx1_alive,
  input  logic [VCS-1:0] tx1_credit,
  input  logic tx1_ready,

  // Descriptors and grant, port 0
  output logic desc0_valid,
  output logic desc0_vc,
  output logic [2:0] desc0_port,
  output logic desc0_head,
  output logic desc0_tail,
  output logic desc0_parity,
  output logic [VCS-1:0] desc0_drained,
  input  logic [VCS-1:0] dq0_credit,
  input  logic grant0_valid,
  input  logic grant0_vc,

  // Descriptors and grant, port 1
  output logic desc1_valid,
  output logic desc1_vc,
  output logic [2:0] desc1_port,
  output logic desc1_head,
  output logic desc1_tail,
  output logic desc1_parity,
  output logic [VCS-1:0] desc1_drained,
  input  logic [VCS-1:0] dq1_credit,
  input  logic grant1_valid,
  input  logic grant1_vc,

  // Crossbar, port 0
  output logic xin0_valid,
  output logic [CODE_WIDTH-1:0] xin0_code,
  output logic [1:0] xin0_type,
  output logic xin0_vc,
  input  logic xout0_valid,
  input  logic [CODE_WIDTH-1:0] xout0_code,
  input  logic [1:0] xout0_type,
  input  logic xout0_vc,

  // Crossbar, port 1
  output logic xin1_valid,
  output logic [CODE_WIDTH-1:0] xin1_code,
  output logic [1:0] xin1_type,
  output logic xin1_vc,
  input  logic xout1_valid,
  input  logic [CODE_WIDTH-1:0] xout1_code,
  input  logic [1:0] xout1_type,
  input  logic xout1_vc,

  // Downstream credits and activity, port 0
  output logic [VCS-1:0] dcredit0,
  output logic dcredit0_reload,
  output logic dcredit0_stop,
  output logic busy0,
  output logic wake0,

  // Downstream credits and activity, port 1
  output logic [VCS-1:0] dcredit1,
  output logic dcredit1_reload,
  output logic dcredit1_stop,
  output logic busy1,
  output logic wake1,

  // Register bus
  input  logic rb_req,
  input  logic rb_write,
  input  logic [10:2] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic rb_ack,
  output logic rb_err,
  output logic [31:0] rb_rdata,

  // Memory BIST
  input  logic bist_hold,
  input  logic bist_start,
  output logic bist_busy,
  output logic [3:0] bist_fail
);

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // Root clock gates, one per port slice and one for registers and BIST
  logic [1:0] slice_clk;
  logic [1:0] slice_enable;
  logic common_clk;
  logic common_enable;
  logic [1:0] in_active;
  logic [1:0] out_active;
  logic regs_active;
  logic collar_active;

  // Register bus and BIST nets
  logic [1:0][9:0] events;
  logic [1:0][3:0] port_status;
  logic [1:0] table_write;
  logic [DEST_WIDTH-1:0] table_index;
  logic table_valid;
  logic [2:0] table_port;
  logic table_parity;
  logic [1:0] table_read_valid;
  logic [1:0][2:0] table_read_port;
  logic [1:0] table_read_parity;
  logic [1:0] inject_write_parity;
  logic [1:0] inject_read_parity;
  logic bist_enable;
  logic bist_write;
  logic bist_read;
  logic [7:0] bist_address;
  logic [31:0] bist_data;
  logic bist_capture;
  logic bist_clear;
  logic [1:0] in_holding;
  logic [1:0] out_holding;
  logic [1:0] in_pin_activity;
  logic [1:0] out_pin_activity;
  logic [1:0] tx_ready_sample;

  // Port 0 nets
  logic [DEST_WIDTH-1:0] lookup_index0;
  logic lookup_valid0;
  logic [2:0] lookup_port0;
  logic lookup_parity0;
  logic sram_write_enable0;
  logic [7:0] sram_write_address0;
  logic [CODE_WIDTH-1:0] sram_write_data0;
  logic sram_read_enable0;
  logic [7:0] sram_read_address0;
  logic [CODE_WIDTH-1:0] sram_read_data0;

  // Port 1 nets
  logic [DEST_WIDTH-1:0] lookup_index1;
  logic lookup_valid1;
  logic [2:0] lookup_port1;
  logic lookup_parity1;
  logic sram_write_enable1;
  logic [7:0] sram_write_address1;
  logic [CODE_WIDTH-1:0] sram_write_data1;
  logic sram_read_enable1;
  logic [7:0] sram_read_address1;
  logic [CODE_WIDTH-1:0] sram_read_data1;

  // Register the BIST hold and the gate override at the pins, because the root clock-gate enables read them
  // and a gate is clocked from the root of the tree, ahead of the registers that set the pins' budgets
  logic bist_hold_q;
  logic cg_force_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold_q <= 1'b0;
      cg_force_q <= 1'b0;
    end else begin
      bist_hold_q <= bist_hold;
      cg_force_q <= cg_force;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : gen_slice_gate
    assign slice_enable[l] = cg_force_q || in_active[l] || out_active[l] || table_write[l] || inject_write_parity[l] || inject_read_parity[l] || bist_busy || bist_clear;

    rtr_clock_gate u_gate (
      .clk(clk),
      .enable(slice_enable[l]),
      .test_enable(scan_mode),
      .gated_clk(slice_clk[l])
    );
  end

  assign common_enable = cg_force_q || rb_req || bist_start || regs_active || collar_active;

  rtr_clock_gate u_gate_common (
    .clk(clk),
    .enable(common_enable),
    .test_enable(scan_mode),
    .gated_clk(common_clk)
  );


  // Port 0 input
  rtr_in_port u_in_port0 (
    .clk(clk),
    .gated_clk(slice_clk[0]),
    .rst_n(rst_n),
    .rx_valid(rx0_valid),
    .rx_code(rx0_code),
    .rx_type(rx0_type),
    .rx_vc(rx0_vc),
    .rx_alive(rx0_alive),
    .rx_credit(rx0_credit),
    .rx_ready(rx0_ready),
    .lookup_index(lookup_index0),
    .lookup_valid(lookup_valid0),
    .lookup_port(lookup_port0),
    .lookup_parity(lookup_parity0),
    .desc_valid(desc0_valid),
    .desc_vc(desc0_vc),
    .desc_port(desc0_port),
    .desc_head(desc0_head),
    .desc_tail(desc0_tail),
    .desc_parity(desc0_parity),
    .vc_drained(desc0_drained),
    .dq_credit(dq0_credit),
    .grant_valid(grant0_valid),
    .grant_vc(grant0_vc),
    .sram_write_enable(sram_write_enable0),
    .sram_write_address(sram_write_address0),
    .sram_write_data(sram_write_data0),
    .sram_read_enable(sram_read_enable0),
    .sram_read_address(sram_read_address0),
    .sram_read_data(sram_read_data0),
    .xin_valid(xin0_valid),
    .xin_code(xin0_code),
    .xin_type(xin0_type),
    .xin_vc(xin0_vc),
    .bist_hold(bist_hold_q),
    .bist_busy(bist_busy),
    .bist_capture(bist_capture),
    .bist_clear(bist_clear),
    .inject_write_parity(inject_write_parity[0]),
    .inject_read_parity(inject_read_parity[0]),
    .count_rx_single(events[0][0]),
    .count_rx_double(events[0][1]),
    .count_drop_not_ready(events[0][4]),
    .count_drop_full(events[0][5]),
    .count_type_error(events[0][6]),
    .count_route_discard(events[0][7]),
    .count_table_parity(events[0][8]),
    .count_pointer_parity(events[0][9]),
    .holding(in_holding[0]),
    .pin_activity(in_pin_activity[0]),
    .active(in_active[0])
  );

  // Port 0 destination table
  rtr_dest_table u_dest_table0 (
    .clk(slice_clk[0]),
    .rst_n(rst_n),
    .write_enable(table_write[0]),
    .write_index(table_index),
    .write_valid(table_valid),
    .write_port(table_port),
    .write_parity(table_parity),
    .lookup_index(lookup_index0),
    .lookup_valid(lookup_valid0),
    .lookup_port(lookup_port0),
    .lookup_parity(lookup_parity0),
    .read_index(table_index),
    .read_valid(table_read_valid[0]),
    .read_port(table_read_port[0]),
    .read_parity(table_read_parity[0])
  );

  // Port 0 buffer, low word
  rtr_sram_2p_256x32 u_sram0_low (
    .clk(slice_clk[0]),
    .rst_n(rst_n),
    .write_enable(sram_write_enable0),
    .write_address(sram_write_address0),
    .write_data(sram_write_data0[31:0]),
    .read_enable(sram_read_enable0),
    .read_address(sram_read_address0),
    .read_data(sram_read_data0[31:0]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data)
  );

  // Port 0 buffer, high word
  rtr_sram_2p_256x32 u_sram0_high (
    .clk(slice_clk[0]),
    .rst_n(rst_n),
    .write_enable(sram_write_enable0),
    .write_address(sram_write_address0),
    .write_data(sram_write_data0[63:32]),
    .read_enable(sram_read_enable0),
    .read_address(sram_read_address0),
    .read_data(sram_read_data0[63:32]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data)
  );

  // Port 0 output
  rtr_out_port u_out_port0 (
    .clk(clk),
    .gated_clk(slice_clk[0]),
    .rst_n(rst_n),
    .xout_valid(xout0_valid),
    .xout_code(xout0_code),
    .xout_type(xout0_type),
    .xout_vc(xout0_vc),
    .tx_valid(tx0_valid),
    .tx_code(tx0_code),
    .tx_type(tx0_type),
    .tx_vc(tx0_vc),
    .tx_alive(tx0_alive),
    .tx_credit(tx0_credit),
    .tx_ready(tx0_ready),
    .dcredit(dcredit0),
    .dcredit_reload(dcredit0_reload),
    .dcredit_stop(dcredit0_stop),
    .count_tx_single(events[0][2]),
    .count_tx_double(events[0][3]),
    .ready_sample(tx_ready_sample[0]),
    .holding(out_holding[0]),
    .pin_activity(out_pin_activity[0]),
    .active(out_active[0])
  );

  // Port 1 input
  rtr_in_port u_in_port1 (
    .clk(clk),
    .gated_clk(slice_clk[1]),
    .rst_n(rst_n),
    .rx_valid(rx1_valid),
    .rx_code(rx1_code),
    .rx_type(rx1_type),
    .rx_vc(rx1_vc),
    .rx_alive(rx1_alive),
    .rx_credit(rx1_credit),
    .rx_ready(rx1_ready),
    .lookup_index(lookup_index1),
    .lookup_valid(lookup_valid1),
    .lookup_port(lookup_port1),
    .lookup_parity(lookup_parity1),
    .desc_valid(desc1_valid),
    .desc_vc(desc1_vc),
    .desc_port(desc1_port),
    .desc_head(desc1_head),
    .desc_tail(desc1_tail),
    .desc_parity(desc1_parity),
    .vc_drained(desc1_drained),
    .dq_credit(dq1_credit),
    .grant_valid(grant1_valid),
    .grant_vc(grant1_vc),
    .sram_write_enable(sram_write_enable1),
    .sram_write_address(sram_write_address1),
    .sram_write_data(sram_write_data1),
    .sram_read_enable(sram_read_enable1),
    .sram_read_address(sram_read_address1),
    .sram_read_data(sram_read_data1),
    .xin_valid(xin1_valid),
    .xin_code(xin1_code),
    .xin_type(xin1_type),
    .xin_vc(xin1_vc),
    .bist_hold(bist_hold_q),
    .bist_busy(bist_busy),
    .bist_capture(bist_capture),
    .bist_clear(bist_clear),
    .inject_write_parity(inject_write_parity[1]),
    .inject_read_parity(inject_read_parity[1]),
    .count_rx_single(events[1][0]),
    .count_rx_double(events[1][1]),
    .count_drop_not_ready(events[1][4]),
    .count_drop_full(events[1][5]),
    .count_type_error(events[1][6]),
    .count_route_discard(events[1][7]),
    .count_table_parity(events[1][8]),
    .count_pointer_parity(events[1][9]),
    .holding(in_holding[1]),
    .pin_activity(in_pin_activity[1]),
    .active(in_active[1])
  );

  // Port 1 destination table
  rtr_dest_table u_dest_table1 (
    .clk(slice_clk[1]),
    .rst_n(rst_n),
    .write_enable(table_write[1]),
    .write_index(table_index),
    .write_valid(table_valid),
    .write_port(table_port),
    .write_parity(table_parity),
    .lookup_index(lookup_index1),
    .lookup_valid(lookup_valid1),
    .lookup_port(lookup_port1),
    .lookup_parity(lookup_parity1),
    .read_index(table_index),
    .read_valid(table_read_valid[1]),
    .read_port(table_read_port[1]),
    .read_parity(table_read_parity[1])
  );

  // Port 1 buffer, low word
  rtr_sram_2p_256x32 u_sram1_low (
    .clk(slice_clk[1]),
    .rst_n(rst_n),
    .write_enable(sram_write_enable1),
    .write_address(sram_write_address1),
    .write_data(sram_write_data1[31:0]),
    .read_enable(sram_read_enable1),
    .read_address(sram_read_address1),
    .read_data(sram_read_data1[31:0]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data)
  );

  // Port 1 buffer, high word
  rtr_sram_2p_256x32 u_sram1_high (
    .clk(slice_clk[1]),
    .rst_n(rst_n),
    .write_enable(sram_write_enable1),
    .write_address(sram_write_address1),
    .write_data(sram_write_data1[63:32]),
    .read_enable(sram_read_enable1),
    .read_address(sram_read_address1),
    .read_data(sram_read_data1[63:32]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data)
  );

  // Port 1 output
  rtr_out_port u_out_port1 (
    .clk(clk),
    .gated_clk(slice_clk[1]),
    .rst_n(rst_n),
    .xout_valid(xout1_valid),
    .xout_code(xout1_code),
    .xout_type(xout1_type),
    .xout_vc(xout1_vc),
    .tx_valid(tx1_valid),
    .tx_code(tx1_code),
    .tx_type(tx1_type),
    .tx_vc(tx1_vc),
    .tx_alive(tx1_alive),
    .tx_credit(tx1_credit),
    .tx_ready(tx1_ready),
    .dcredit(dcredit1),
    .dcredit_reload(dcredit1_reload),
    .dcredit_stop(dcredit1_stop),
    .count_tx_single(events[1][2]),
    .count_tx_double(events[1][3]),
    .ready_sample(tx_ready_sample[1]),
    .holding(out_holding[1]),
    .pin_activity(out_pin_activity[1]),
    .active(out_active[1])
  );

  // Busy and wake to the top's clock gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy0 <= 1'b0;
      busy1 <= 1'b0;
      wake0 <= 1'b0;
      wake1 <= 1'b0;
    end else begin
      busy0 <= in_holding[0] || out_holding[0];
      busy1 <= in_holding[1] || out_holding[1];
      wake0 <= in_pin_activity[0] || out_pin_activity[0];
      wake1 <= in_pin_activity[1] || out_pin_activity[1];
    end
  end

  // Port status for the registers
  assign port_status[0] = {busy0, tx_ready_sample[0], tx0_alive, rx0_ready};
  assign port_status[1] = {busy1, tx_ready_sample[1], tx1_alive, rx1_ready};

  // Registers
  rtr_pair_regs u_pair_regs (
    .clk(common_clk),
    .rst_n(rst_n),
    .rb_req(rb_req),
    .rb_write(rb_write),
    .rb_addr(rb_addr),
    .rb_wdata(rb_wdata),
    .rb_ack(rb_ack),
    .rb_err(rb_err),
    .rb_rdata(rb_rdata),
    .events(events),
    .port_status(port_status),
    .table_write(table_write),
    .table_index(table_index),
    .table_valid(table_valid),
    .table_port(table_port),
    .table_parity(table_parity),
    .table_read_valid(table_read_valid),
    .table_read_port(table_read_port),
    .table_read_parity(table_read_parity),
    .inject_write_parity(inject_write_parity),
    .inject_read_parity(inject_read_parity),
    .active(regs_active)
  );

  // Memory BIST of the four macros
  rtr_bist_collar u_bist_collar (
    .clk(common_clk),
    .rst_n(rst_n),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_fail(bist_fail),
    .macro_enable(bist_enable),
    .macro_write(bist_write),
    .macro_read(bist_read),
    .macro_address(bist_address),
    .macro_data(bist_data),
    .capture(bist_capture),
    .read_data({xin1_code, xin0_code}),
    .clear(bist_clear),
    .active(collar_active)
  );

endmodule
