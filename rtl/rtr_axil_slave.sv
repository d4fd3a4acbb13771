// AXI4-Lite slave

module rtr_axil_slave (
  input  logic        gated_axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,
  input  logic        cg_force,
  output logic        clock_enable,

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

  // Request to the register file in the core clock domain
  output logic        access_req,
  output logic        access_write,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_busy,
  input  logic        access_ack,
  input  logic        access_err,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE,
    STATE_READ,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t state;

  // The clocks are synchronous, so the core's handshake is sampled directly
  logic core_free;

  assign core_free = core_rst_n & ~access_busy & ~access_ack;

  // Take the reset through the data path, so that an AXI reset reaches the bus outputs only at a clock edge
  always_ff @(posedge gated_axi_clk) begin
    if (!axi_rst_n) begin
      state <= STATE_IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
      access_req <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      case (state)
        // Take a write ahead of a read
        STATE_IDLE: begin
          if (core_free && s_axi_awvalid && s_axi_wvalid) begin
            state <= STATE_WRITE;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
          end else if (core_free && s_axi_arvalid) begin
            state <= STATE_READ;
            s_axi_arready <= 1'b1;
          end
        end

        STATE_WRITE: begin
          state <= STATE_WAIT;
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          access_req <= 1'b1;
          access_write <= 1'b1;
          access_addr <= s_axi_awaddr[15:2];
          access_wdata <= s_axi_wdata;
        end

        STATE_READ: begin
          state <= STATE_WAIT;
          s_axi_arready <= 1'b0;
          access_req <= 1'b1;
          access_write <= 1'b0;
          access_addr <= s_axi_araddr[15:2];
        end

        // End with SLVERR when a core reset cuts the access off
        STATE_WAIT: begin
          if (!core_rst_n || access_ack) begin
            state <= STATE_RESPOND;
            access_req <= 1'b0;
            if (access_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= (!core_rst_n || access_err) ? RESP_SLVERR : RESP_OKAY;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= (!core_rst_n || access_err) ? RESP_SLVERR : RESP_OKAY;
              s_axi_rdata <= core_rst_n ? access_rdata : '0;
            end
          end
        end

        STATE_RESPOND: begin
          if (s_axi_bvalid && s_axi_bready) begin
            state <= STATE_IDLE;
            s_axi_bvalid <= 1'b0;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            state <= STATE_IDLE;
            s_axi_rvalid <= 1'b0;
            s_axi_rdata <= '0;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Open the gate during an access, while a request waits at the idle slave and during reset
  assign clock_enable = cg_force | ~axi_rst_n | (state != STATE_IDLE) | s_axi_awvalid | s_axi_arvalid;

endmodule
