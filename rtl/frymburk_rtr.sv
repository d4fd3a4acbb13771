// Router top

module frymburk_rtr
  import rtr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // Link port 0
  input  logic        rx0_valid,
  input  logic [63:0] rx0_code,
  input  logic [1:0]  rx0_type,
  input  logic        rx0_vc,
  input  logic        rx0_alive,
  output logic [1:0]  rx0_credit,
  output logic        rx0_ready,
  output logic        tx0_valid,
  output logic [63:0] tx0_code,
  output logic [1:0]  tx0_type,
  output logic        tx0_vc,
  output logic        tx0_alive,
  input  logic [1:0]  tx0_credit,
  input  logic        tx0_ready,

  // Link port 1
  input  logic        rx1_valid,
  input  logic [63:0] rx1_code,
  input  logic [1:0]  rx1_type,
  input  logic        rx1_vc,
  input  logic        rx1_alive,
  output logic [1:0]  rx1_credit,
  output logic        rx1_ready,
  output logic        tx1_valid,
  output logic [63:0] tx1_code,
  output logic [1:0]  tx1_type,
  output logic        tx1_vc,
  output logic        tx1_alive,
  input  logic [1:0]  tx1_credit,
  input  logic        tx1_ready,

  // Link port 2
  input  logic        rx2_valid,
  input  logic [63:0] rx2_code,
  input  logic [1:0]  rx2_type,
  input  logic        rx2_vc,
  input  logic        rx2_alive,
  output logic [1:0]  rx2_credit,
  output logic        rx2_ready,
  output logic        tx2_valid,
  output logic [63:0] tx2_code,
  output logic [1:0]  tx2_type,
  output logic        tx2_vc,
  output logic        tx2_alive,
  input  logic [1:0]  tx2_credit,
  input  logic        tx2_ready,

  // Link port 3
  input  logic        rx3_valid,
  input  logic [63:0] rx3_code,
  input  logic [1:0]  rx3_type,
  input  logic        rx3_vc,
  input  logic        rx3_alive,
  output logic [1:0]  rx3_credit,
  output logic        rx3_ready,
  output logic        tx3_valid,
  output logic [63:0] tx3_code,
  output logic [1:0]  tx3_type,
  output logic        tx3_vc,
  output logic        tx3_alive,
  input  logic [1:0]  tx3_credit,
  input  logic        tx3_ready,

  // Link port 4
  input  logic        rx4_valid,
  input  logic [63:0] rx4_code,
  input  logic [1:0]  rx4_type,
  input  logic        rx4_vc,
  input  logic        rx4_alive,
  output logic [1:0]  rx4_credit,
  output logic        rx4_ready,
  output logic        tx4_valid,
  output logic [63:0] tx4_code,
  output logic [1:0]  tx4_type,
  output logic        tx4_vc,
  output logic        tx4_alive,
  input  logic [1:0]  tx4_credit,
  input  logic        tx4_ready,

  // Link port 5
  input  logic        rx5_valid,
  input  logic [63:0] rx5_code,
  input  logic [1:0]  rx5_type,
  input  logic        rx5_vc,
  input  logic        rx5_alive,
  output logic [1:0]  rx5_credit,
  output logic        rx5_ready,
  output logic        tx5_valid,
  output logic [63:0] tx5_code,
  output logic [1:0]  tx5_type,
  output logic        tx5_vc,
  output logic        tx5_alive,
  input  logic [1:0]  tx5_credit,
  input  logic        tx5_ready,

  // Link port 6
  input  logic        rx6_valid,
  input  logic [63:0] rx6_code,
  input  logic [1:0]  rx6_type,
  input  logic        rx6_vc,
  input  logic        rx6_alive,
  output logic [1:0]  rx6_credit,
  output logic        rx6_ready,
  output logic        tx6_valid,
  output logic [63:0] tx6_code,
  output logic [1:0]  tx6_type,
  output logic        tx6_vc,
  output logic        tx6_alive,
  input  logic [1:0]  tx6_credit,
  input  logic        tx6_ready,

  // Link port 7
  input  logic        rx7_valid,
  input  logic [63:0] rx7_code,
  input  logic [1:0]  rx7_type,
  input  logic        rx7_vc,
  input  logic        rx7_alive,
  output logic [1:0]  rx7_credit,
  output logic        rx7_ready,
  output logic        tx7_valid,
  output logic [63:0] tx7_code,
  output logic [1:0]  tx7_type,
  output logic        tx7_vc,
  output logic        tx7_alive,
  input  logic [1:0]  tx7_credit,
  input  logic        tx7_ready,

  // AXI4-Lite slave
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic axi_core_rst_n;

  rtr_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (scan_mode),
    .reset_out_n (core_rst_n)
  );

  rtr_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .test_mode   (scan_mode),
    .reset_out_n (axi_core_rst_n)
  );

  // Partition interface, indexed by router port
  logic [PORTS-1:0]                 desc_valid;
  logic [PORTS-1:0]                 desc_vc;
  logic [PORTS-1:0][2:0]            desc_port;
  logic [PORTS-1:0]                 desc_head;
  logic [PORTS-1:0]                 desc_tail;
  logic [PORTS-1:0]                 desc_parity;
  logic [PORTS-1:0][VCS-1:0]        desc_drained;
  logic [PORTS-1:0][VCS-1:0]        dq_credit;
  logic [PORTS-1:0]                 grant_valid;
  logic [PORTS-1:0]                 grant_vc;
  logic [PORTS-1:0]                 xin_valid;
  logic [PORTS-1:0][CODE_WIDTH-1:0] xin_code;
  logic [PORTS-1:0][1:0]            xin_type;
  logic [PORTS-1:0]                 xin_vc;
  logic [PORTS-1:0]                 xout_valid;
  logic [PORTS-1:0][CODE_WIDTH-1:0] xout_code;
  logic [PORTS-1:0][1:0]            xout_type;
  logic [PORTS-1:0]                 xout_vc;
  logic [PORTS-1:0][VCS-1:0]        dcredit;
  logic [PORTS-1:0]                 dcredit_reload;
  logic [PORTS-1:0]                 dcredit_stop;
  logic [PORTS-1:0]                 busy;
  logic [PORTS-1:0]                 wake;

  // Register bus and BIST, indexed by pair
  logic [PAIRS-1:0]                 rb_req;
  logic                             rb_write;
  logic [10:2]                      rb_addr;
  logic [31:0]                      rb_wdata;
  logic [PAIRS-1:0]                 rb_ack;
  logic [PAIRS-1:0]                 rb_err;
  logic [PAIRS-1:0][31:0]           rb_rdata;
  logic                             bist_hold;
  logic                             bist_start;
  logic [PAIRS-1:0]                 bist_busy;
  logic [PAIRS-1:0][3:0]            bist_fail;
  logic                             cg_force;
  logic [PAIRS-1:0][1:0]            pair_scan_out;

  // Ports 0 and 1
  rtr_port_pair u_pair0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cg_force        (cg_force),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (pair_scan_out[0]),
    .rx0_valid       (rx0_valid),
    .rx0_code        (rx0_code),
    .rx0_type        (rx0_type),
    .rx0_vc          (rx0_vc),
    .rx0_alive       (rx0_alive),
    .rx0_credit      (rx0_credit),
    .rx0_ready       (rx0_ready),
    .tx0_valid       (tx0_valid),
    .tx0_code        (tx0_code),
    .tx0_type        (tx0_type),
    .tx0_vc          (tx0_vc),
    .tx0_alive       (tx0_alive),
    .tx0_credit      (tx0_credit),
    .tx0_ready       (tx0_ready),
    .rx1_valid       (rx1_valid),
    .rx1_code        (rx1_code),
    .rx1_type        (rx1_type),
    .rx1_vc          (rx1_vc),
    .rx1_alive       (rx1_alive),
    .rx1_credit      (rx1_credit),
    .rx1_ready       (rx1_ready),
    .tx1_valid       (tx1_valid),
    .tx1_code        (tx1_code),
    .tx1_type        (tx1_type),
    .tx1_vc          (tx1_vc),
    .tx1_alive       (tx1_alive),
    .tx1_credit      (tx1_credit),
    .tx1_ready       (tx1_ready),
    .desc0_valid     (desc_valid[0]),
    .desc0_vc        (desc_vc[0]),
    .desc0_port      (desc_port[0]),
    .desc0_head      (desc_head[0]),
    .desc0_tail      (desc_tail[0]),
    .desc0_parity    (desc_parity[0]),
    .desc0_drained   (desc_drained[0]),
    .dq0_credit      (dq_credit[0]),
    .grant0_valid    (grant_valid[0]),
    .grant0_vc       (grant_vc[0]),
    .xin0_valid      (xin_valid[0]),
    .xin0_code       (xin_code[0]),
    .xin0_type       (xin_type[0]),
    .xin0_vc         (xin_vc[0]),
    .xout0_valid     (xout_valid[0]),
    .xout0_code      (xout_code[0]),
    .xout0_type      (xout_type[0]),
    .xout0_vc        (xout_vc[0]),
    .dcredit0        (dcredit[0]),
    .dcredit0_reload (dcredit_reload[0]),
    .dcredit0_stop   (dcredit_stop[0]),
    .busy0           (busy[0]),
    .wake0           (wake[0]),
    .desc1_valid     (desc_valid[1]),
    .desc1_vc        (desc_vc[1]),
    .desc1_port      (desc_port[1]),
    .desc1_head      (desc_head[1]),
    .desc1_tail      (desc_tail[1]),
    .desc1_parity    (desc_parity[1]),
    .desc1_drained   (desc_drained[1]),
    .dq1_credit      (dq_credit[1]),
    .grant1_valid    (grant_valid[1]),
    .grant1_vc       (grant_vc[1]),
    .xin1_valid      (xin_valid[1]),
    .xin1_code       (xin_code[1]),
    .xin1_type       (xin_type[1]),
    .xin1_vc         (xin_vc[1]),
    .xout1_valid     (xout_valid[1]),
    .xout1_code      (xout_code[1]),
    .xout1_type      (xout_type[1]),
    .xout1_vc        (xout_vc[1]),
    .dcredit1        (dcredit[1]),
    .dcredit1_reload (dcredit_reload[1]),
    .dcredit1_stop   (dcredit_stop[1]),
    .busy1           (busy[1]),
    .wake1           (wake[1]),
    .rb_req          (rb_req[0]),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack[0]),
    .rb_err          (rb_err[0]),
    .rb_rdata        (rb_rdata[0]),
    .bist_hold       (bist_hold),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy[0]),
    .bist_fail       (bist_fail[0])
  );

  // Ports 2 and 3
  rtr_port_pair u_pair1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cg_force        (cg_force),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (pair_scan_out[1]),
    .rx0_valid       (rx2_valid),
    .rx0_code        (rx2_code),
    .rx0_type        (rx2_type),
    .rx0_vc          (rx2_vc),
    .rx0_alive       (rx2_alive),
    .rx0_credit      (rx2_credit),
    .rx0_ready       (rx2_ready),
    .tx0_valid       (tx2_valid),
    .tx0_code        (tx2_code),
    .tx0_type        (tx2_type),
    .tx0_vc          (tx2_vc),
    .tx0_alive       (tx2_alive),
    .tx0_credit      (tx2_credit),
    .tx0_ready       (tx2_ready),
    .rx1_valid       (rx3_valid),
    .rx1_code        (rx3_code),
    .rx1_type        (rx3_type),
    .rx1_vc          (rx3_vc),
    .rx1_alive       (rx3_alive),
    .rx1_credit      (rx3_credit),
    .rx1_ready       (rx3_ready),
    .tx1_valid       (tx3_valid),
    .tx1_code        (tx3_code),
    .tx1_type        (tx3_type),
    .tx1_vc          (tx3_vc),
    .tx1_alive       (tx3_alive),
    .tx1_credit      (tx3_credit),
    .tx1_ready       (tx3_ready),
    .desc0_valid     (desc_valid[2]),
    .desc0_vc        (desc_vc[2]),
    .desc0_port      (desc_port[2]),
    .desc0_head      (desc_head[2]),
    .desc0_tail      (desc_tail[2]),
    .desc0_parity    (desc_parity[2]),
    .desc0_drained   (desc_drained[2]),
    .dq0_credit      (dq_credit[2]),
    .grant0_valid    (grant_valid[2]),
    .grant0_vc       (grant_vc[2]),
    .xin0_valid      (xin_valid[2]),
    .xin0_code       (xin_code[2]),
    .xin0_type       (xin_type[2]),
    .xin0_vc         (xin_vc[2]),
    .xout0_valid     (xout_valid[2]),
    .xout0_code      (xout_code[2]),
    .xout0_type      (xout_type[2]),
    .xout0_vc        (xout_vc[2]),
    .dcredit0        (dcredit[2]),
    .dcredit0_reload (dcredit_reload[2]),
    .dcredit0_stop   (dcredit_stop[2]),
    .busy0           (busy[2]),
    .wake0           (wake[2]),
    .desc1_valid     (desc_valid[3]),
    .desc1_vc        (desc_vc[3]),
    .desc1_port      (desc_port[3]),
    .desc1_head      (desc_head[3]),
    .desc1_tail      (desc_tail[3]),
    .desc1_parity    (desc_parity[3]),
    .desc1_drained   (desc_drained[3]),
    .dq1_credit      (dq_credit[3]),
    .grant1_valid    (grant_valid[3]),
    .grant1_vc       (grant_vc[3]),
    .xin1_valid      (xin_valid[3]),
    .xin1_code       (xin_code[3]),
    .xin1_type       (xin_type[3]),
    .xin1_vc         (xin_vc[3]),
    .xout1_valid     (xout_valid[3]),
    .xout1_code      (xout_code[3]),
    .xout1_type      (xout_type[3]),
    .xout1_vc        (xout_vc[3]),
    .dcredit1        (dcredit[3]),
    .dcredit1_reload (dcredit_reload[3]),
    .dcredit1_stop   (dcredit_stop[3]),
    .busy1           (busy[3]),
    .wake1           (wake[3]),
    .rb_req          (rb_req[1]),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack[1]),
    .rb_err          (rb_err[1]),
    .rb_rdata        (rb_rdata[1]),
    .bist_hold       (bist_hold),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy[1]),
    .bist_fail       (bist_fail[1])
  );

  // Ports 4 and 5
  rtr_port_pair u_pair2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cg_force        (cg_force),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (pair_scan_out[2]),
    .rx0_valid       (rx4_valid),
    .rx0_code        (rx4_code),
    .rx0_type        (rx4_type),
    .rx0_vc          (rx4_vc),
    .rx0_alive       (rx4_alive),
    .rx0_credit      (rx4_credit),
    .rx0_ready       (rx4_ready),
    .tx0_valid       (tx4_valid),
    .tx0_code        (tx4_code),
    .tx0_type        (tx4_type),
    .tx0_vc          (tx4_vc),
    .tx0_alive       (tx4_alive),
    .tx0_credit      (tx4_credit),
    .tx0_ready       (tx4_ready),
    .rx1_valid       (rx5_valid),
    .rx1_code        (rx5_code),
    .rx1_type        (rx5_type),
    .rx1_vc          (rx5_vc),
    .rx1_alive       (rx5_alive),
    .rx1_credit      (rx5_credit),
    .rx1_ready       (rx5_ready),
    .tx1_valid       (tx5_valid),
    .tx1_code        (tx5_code),
    .tx1_type        (tx5_type),
    .tx1_vc          (tx5_vc),
    .tx1_alive       (tx5_alive),
    .tx1_credit      (tx5_credit),
    .tx1_ready       (tx5_ready),
    .desc0_valid     (desc_valid[4]),
    .desc0_vc        (desc_vc[4]),
    .desc0_port      (desc_port[4]),
    .desc0_head      (desc_head[4]),
    .desc0_tail      (desc_tail[4]),
    .desc0_parity    (desc_parity[4]),
    .desc0_drained   (desc_drained[4]),
    .dq0_credit      (dq_credit[4]),
    .grant0_valid    (grant_valid[4]),
    .grant0_vc       (grant_vc[4]),
    .xin0_valid      (xin_valid[4]),
    .xin0_code       (xin_code[4]),
    .xin0_type       (xin_type[4]),
    .xin0_vc         (xin_vc[4]),
    .xout0_valid     (xout_valid[4]),
    .xout0_code      (xout_code[4]),
    .xout0_type      (xout_type[4]),
    .xout0_vc        (xout_vc[4]),
    .dcredit0        (dcredit[4]),
    .dcredit0_reload (dcredit_reload[4]),
    .dcredit0_stop   (dcredit_stop[4]),
    .busy0           (busy[4]),
    .wake0           (wake[4]),
    .desc1_valid     (desc_valid[5]),
    .desc1_vc        (desc_vc[5]),
    .desc1_port      (desc_port[5]),
    .desc1_head      (desc_head[5]),
    .desc1_tail      (desc_tail[5]),
    .desc1_parity    (desc_parity[5]),
    .desc1_drained   (desc_drained[5]),
    .dq1_credit      (dq_credit[5]),
    .grant1_valid    (grant_valid[5]),
    .grant1_vc       (grant_vc[5]),
    .xin1_valid      (xin_valid[5]),
    .xin1_code       (xin_code[5]),
    .xin1_type       (xin_type[5]),
    .xin1_vc         (xin_vc[5]),
    .xout1_valid     (xout_valid[5]),
    .xout1_code      (xout_code[5]),
    .xout1_type      (xout_type[5]),
    .xout1_vc        (xout_vc[5]),
    .dcredit1        (dcredit[5]),
    .dcredit1_reload (dcredit_reload[5]),
    .dcredit1_stop   (dcredit_stop[5]),
    .busy1           (busy[5]),
    .wake1           (wake[5]),
    .rb_req          (rb_req[2]),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack[2]),
    .rb_err          (rb_err[2]),
    .rb_rdata        (rb_rdata[2]),
    .bist_hold       (bist_hold),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy[2]),
    .bist_fail       (bist_fail[2])
  );

  // Ports 6 and 7
  rtr_port_pair u_pair3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cg_force        (cg_force),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (pair_scan_out[3]),
    .rx0_valid       (rx6_valid),
    .rx0_code        (rx6_code),
    .rx0_type        (rx6_type),
    .rx0_vc          (rx6_vc),
    .rx0_alive       (rx6_alive),
    .rx0_credit      (rx6_credit),
    .rx0_ready       (rx6_ready),
    .tx0_valid       (tx6_valid),
    .tx0_code        (tx6_code),
    .tx0_type        (tx6_type),
    .tx0_vc          (tx6_vc),
    .tx0_alive       (tx6_alive),
    .tx0_credit      (tx6_credit),
    .tx0_ready       (tx6_ready),
    .rx1_valid       (rx7_valid),
    .rx1_code        (rx7_code),
    .rx1_type        (rx7_type),
    .rx1_vc          (rx7_vc),
    .rx1_alive       (rx7_alive),
    .rx1_credit      (rx7_credit),
    .rx1_ready       (rx7_ready),
    .tx1_valid       (tx7_valid),
    .tx1_code        (tx7_code),
    .tx1_type        (tx7_type),
    .tx1_vc          (tx7_vc),
    .tx1_alive       (tx7_alive),
    .tx1_credit      (tx7_credit),
    .tx1_ready       (tx7_ready),
    .desc0_valid     (desc_valid[6]),
    .desc0_vc        (desc_vc[6]),
    .desc0_port      (desc_port[6]),
    .desc0_head      (desc_head[6]),
    .desc0_tail      (desc_tail[6]),
    .desc0_parity    (desc_parity[6]),
    .desc0_drained   (desc_drained[6]),
    .dq0_credit      (dq_credit[6]),
    .grant0_valid    (grant_valid[6]),
    .grant0_vc       (grant_vc[6]),
    .xin0_valid      (xin_valid[6]),
    .xin0_code       (xin_code[6]),
    .xin0_type       (xin_type[6]),
    .xin0_vc         (xin_vc[6]),
    .xout0_valid     (xout_valid[6]),
    .xout0_code      (xout_code[6]),
    .xout0_type      (xout_type[6]),
    .xout0_vc        (xout_vc[6]),
    .dcredit0        (dcredit[6]),
    .dcredit0_reload (dcredit_reload[6]),
    .dcredit0_stop   (dcredit_stop[6]),
    .busy0           (busy[6]),
    .wake0           (wake[6]),
    .desc1_valid     (desc_valid[7]),
    .desc1_vc        (desc_vc[7]),
    .desc1_port      (desc_port[7]),
    .desc1_head      (desc_head[7]),
    .desc1_tail      (desc_tail[7]),
    .desc1_parity    (desc_parity[7]),
    .desc1_drained   (desc_drained[7]),
    .dq1_credit      (dq_credit[7]),
    .grant1_valid    (grant_valid[7]),
    .grant1_vc       (grant_vc[7]),
    .xin1_valid      (xin_valid[7]),
    .xin1_code       (xin_code[7]),
    .xin1_type       (xin_type[7]),
    .xin1_vc         (xin_vc[7]),
    .xout1_valid     (xout_valid[7]),
    .xout1_code      (xout_code[7]),
    .xout1_type      (xout_type[7]),
    .xout1_vc        (xout_vc[7]),
    .dcredit1        (dcredit[7]),
    .dcredit1_reload (dcredit_reload[7]),
    .dcredit1_stop   (dcredit_stop[7]),
    .busy1           (busy[7]),
    .wake1           (wake[7]),
    .rb_req          (rb_req[3]),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_ack          (rb_ack[3]),
    .rb_err          (rb_err[3]),
    .rb_rdata        (rb_rdata[3]),
    .bist_hold       (bist_hold),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy[3]),
    .bist_fail       (bist_fail[3])
  );

  // Root clock gates for each port's slice of the top
  logic [PORTS-1:0] slice_enable;
  logic [PORTS-1:0] port_clk;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_gate
    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_enable[p]),
      .test_enable (scan_mode),
      .gated_clk   (port_clk[p])
    );
  end

  // Allocators, kept as two distinct copies
  logic                                       alloc_enable;
  logic [PORTS-1:0][VCS-1:0]                  request_a;
  logic [PORTS-1:0][VCS-1:0][2:0]             request_port_a;
  logic [PORTS-1:0][VCS-1:0]                  request_b;
  logic [PORTS-1:0][VCS-1:0][2:0]             request_port_b;
  logic                                       commit_a;
  logic                                       commit_b;
  logic                                       flip_priority_a;
  logic [2:0]                                 flip_output;
  logic [PORTS-1:0][PORTS-1:0]                grant_a;
  logic [PORTS-1:0]                           grant_vc_a;
  logic [PORTS-1:0]                           input_vc_a;
  logic [PORTS-1:0][2:0]                      output_pointer_a;
  logic [PORTS-1:0]                           vc_pointer_a;
  logic [PORTS-1:0][PORTS-1:0]                grant_b;
  logic [PORTS-1:0]                           grant_vc_b;
  logic [PORTS-1:0]                           input_vc_b;
  logic [PORTS-1:0][2:0]                      output_pointer_b;
  logic [PORTS-1:0]                           vc_pointer_b;

  rtr_sw_alloc u_alloc_a (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .enable         (alloc_enable),
    .request        (request_a),
    .request_port   (request_port_a),
    .commit         (commit_a),
    .flip_priority  (flip_priority_a),
    .flip_output    (flip_output),
    .grant          (grant_a),
    .grant_vc       (grant_vc_a),
    .input_vc       (input_vc_a),
    .output_pointer (output_pointer_a),
    .vc_pointer     (vc_pointer_a)
  );

  rtr_sw_alloc u_alloc_b (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .enable         (alloc_enable),
    .request        (request_b),
    .request_port   (request_port_b),
    .commit         (commit_b),
    .flip_priority  (1'b0),
    .flip_output    (flip_output),
    .grant          (grant_b),
    .grant_vc       (grant_vc_b),
    .input_vc       (input_vc_b),
    .output_pointer (output_pointer_b),
    .vc_pointer     (vc_pointer_b)
  );

  // Queues, ownership, credits, compare and commit
  logic [PORTS-1:0][PORTS-1:0]     select;
  logic [PORTS-1:0]                select_active;
  logic [1:0]                      alloc_mode;
  logic [7:0]                      inject;
  logic [2:0]                      inject_input;
  logic [2:0]                      inject_output;
  logic                            abort_mismatch;
  logic                            abort_illegal;
  logic                            lockstep_fault;
  logic                            parity_error;
  logic [PORTS-1:0][VCS-1:0]       credit_excess;
  logic [PORTS-1:0][VCS-1:0]       orphan_freed;
  logic                            alloc_idle;

  rtr_alloc_ctrl u_alloc_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_clk         (port_clk),
    .desc_valid       (desc_valid),
    .desc_vc          (desc_vc),
    .desc_port        (desc_port),
    .desc_head        (desc_head),
    .desc_tail        (desc_tail),
    .desc_parity      (desc_parity),
    .dq_credit        (dq_credit),
    .desc_drained     (desc_drained),
    .dcredit          (dcredit),
    .dcredit_reload   (dcredit_reload),
    .dcredit_stop     (dcredit_stop),
    .alloc_enable     (alloc_enable),
    .request_a        (request_a),
    .request_port_a   (request_port_a),
    .request_b        (request_b),
    .request_port_b   (request_port_b),
    .commit_a         (commit_a),
    .commit_b         (commit_b),
    .flip_priority_a  (flip_priority_a),
    .flip_output      (flip_output),
    .grant_a          (grant_a),
    .grant_vc_a       (grant_vc_a),
    .input_vc_a       (input_vc_a),
    .output_pointer_a (output_pointer_a),
    .vc_pointer_a     (vc_pointer_a),
    .grant_b          (grant_b),
    .grant_vc_b       (grant_vc_b),
    .input_vc_b       (input_vc_b),
    .output_pointer_b (output_pointer_b),
    .vc_pointer_b     (vc_pointer_b),
    .grant_valid      (grant_valid),
    .grant_vc         (grant_vc),
    .select           (select),
    .select_active    (select_active),
    .mode             (alloc_mode),
    .inject           (inject),
    .inject_input     (inject_input),
    .inject_output    (inject_output),
    .cg_force         (cg_force),
    .busy             (busy),
    .wake             (wake),
    .slice_enable     (slice_enable),
    .abort_mismatch   (abort_mismatch),
    .abort_illegal    (abort_illegal),
    .lockstep_fault   (lockstep_fault),
    .parity_error     (parity_error),
    .credit_excess    (credit_excess),
    .orphan_freed     (orphan_freed),
    .idle             (alloc_idle)
  );

  // Crossbar
  rtr_crossbar u_crossbar (
    .port_clk      (port_clk),
    .rst_n         (core_rst_n),
    .select_next   (select),
    .select_active (select_active),
    .xin_valid     (xin_valid),
    .xin_code      (xin_code),
    .xin_type      (xin_type),
    .xin_vc        (xin_vc),
    .xout_valid    (xout_valid),
    .xout_code     (xout_code),
    .xout_type     (xout_type),
    .xout_vc       (xout_vc)
  );

  // Root clock gates of the register file and the AXI4-Lite slave, each in its own clock domain
  logic csr_enable;
  logic csr_clk;
  logic axil_enable;
  logic axil_clk;

  rtr_clock_gate u_csr_gate (
    .clk         (clk),
    .enable      (csr_enable),
    .test_enable (scan_mode),
    .gated_clk   (csr_clk)
  );

  rtr_clock_gate u_axil_gate (
    .clk         (axi_clk),
    .enable      (axil_enable),
    .test_enable (scan_mode),
    .gated_clk   (axil_clk)
  );

  // Register access across the two clocks
  logic        access_req;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_busy;
  logic        access_ack;
  logic        access_err;
  logic [31:0] access_rdata;

  rtr_axil_slave u_axil_slave (
    .gated_axi_clk (axil_clk),
    .axi_rst_n     (axi_core_rst_n),
    .core_rst_n    (core_rst_n),
    .cg_force      (cg_force),
    .clock_enable  (axil_enable),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .access_req    (access_req),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_busy   (access_busy),
    .access_ack    (access_ack),
    .access_err    (access_err),
    .access_rdata  (access_rdata)
  );

  // Registers
  logic              router_idle;
  logic              bist_request;
  logic              bist_running;
  logic              bist_done;
  logic [2*PORTS-1:0] bist_result;

  assign router_idle = alloc_idle & (busy == '0);

  rtr_csr u_csr (
    .gated_clk      (csr_clk),
    .rst_n          (core_rst_n),
    .clock_enable   (csr_enable),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_busy    (access_busy),
    .access_ack     (access_ack),
    .access_err     (access_err),
    .access_rdata   (access_rdata),
    .rb_req         (rb_req),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack),
    .rb_err         (rb_err),
    .rb_rdata       (rb_rdata),
    .cg_force       (cg_force),
    .alloc_mode     (alloc_mode),
    .inject         (inject),
    .inject_input   (inject_input),
    .inject_output  (inject_output),
    .abort_mismatch (abort_mismatch),
    .abort_illegal  (abort_illegal),
    .lockstep_fault (lockstep_fault),
    .parity_error   (parity_error),
    .credit_excess  (credit_excess),
    .orphan_freed   (orphan_freed),
    .router_idle    (router_idle),
    .bist_request   (bist_request),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_result    (bist_result)
  );

  // Memory BIST
  rtr_bist_ctrl u_bist_ctrl (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (bist_request),
    .router_idle (router_idle),
    .bist_busy   (bist_busy),
    .bist_fail   (bist_fail),
    .bist_hold   (bist_hold),
    .bist_start  (bist_start),
    .running     (bist_running),
    .done        (bist_done),
    .result      (bist_result)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
