// Register file

module rtr_csr
  import rtr_pkg::*;
(
  input  logic                                gated_clk,
  input  logic                                rst_n,
  output logic                                clock_enable,

  // Access from the AXI4-Lite slave
  input  logic                                access_req,
  input  logic                                access_write,
  input  logic [15:2]                         access_addr,
  input  logic [31:0]                         access_wdata,
  output logic                                access_busy,
  output logic                                access_ack,
  output logic                                access_err,
  output logic [31:0]                         access_rdata,

  // Register bus to the pairs
  output logic [PAIRS-1:0]                    rb_req,
  output logic                                rb_write,
  output logic [10:2]                         rb_addr,
  output logic [31:0]                         rb_wdata,
  input  logic [PAIRS-1:0]                    rb_ack,
  input  logic [PAIRS-1:0]                    rb_err,
  input  logic [PAIRS-1:0][31:0]              rb_rdata,

  // Control
  output logic                                cg_force,
  output logic [1:0]                          alloc_mode,
  output logic [7:0]                          inject,
  output logic [2:0]                          inject_input,
  output logic [2:0]                          inject_output,

  // Events and status
  input  logic                                abort_mismatch,
  input  logic                                abort_illegal,
  input  logic                                lockstep_fault,
  input  logic                                parity_error,
  input  logic [PORTS-1:0][VCS-1:0]           credit_excess,
  input  logic [PORTS-1:0][VCS-1:0]           orphan_freed,
  input  logic                                router_idle,

  // Memory BIST
  output logic                                bist_request,
  input  logic                                bist_running,
  input  logic                                bist_done,
  input  logic [2*PORTS-1:0]                  bist_result
);

  localparam logic [7:0] INJECT_ONCE = 8'b1111_0011;

  // Kept out of the package, which the partition shares, so that the hardened partition's sources stay as they are
  localparam logic [15:0] REG_ORPHAN_COUNT = 16'h0028;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_PAIR,
    STATE_DONE
  } state_t;

  state_t      state;
  logic        write;
  logic [15:2] addr;
  logic [31:0] wdata;
  logic [1:0]  pair;

  // Decode the address
  logic             port_block;
  logic [2:0]       port;
  logic             credit_excess_reg;
  logic             top_write;
  logic [PORTS-1:0] credit_excess_clear;

  assign port_block = (addr[15:10] >= 6'd4) && (addr[15:10] <= 6'd11);
  assign port = 3'(addr[15:10] - 6'd4);
  assign credit_excess_reg = port_block && ({addr[9:2], 2'b00} == PREG_CREDIT_EXCESS);
  assign top_write = (state == STATE_DECODE) && write;

  // Counter clears and sticky status writes
  logic abort_clear;
  logic illegal_clear;
  logic parity_clear;
  logic orphan_clear;
  logic status_write;
  logic bist_write;
  logic bist_refused;

  always_comb begin
    abort_clear = top_write && ({addr, 2'b00} == REG_ABORT_COUNT);
    illegal_clear = top_write && ({addr, 2'b00} == REG_ILLEGAL_COUNT);
    parity_clear = top_write && ({addr, 2'b00} == REG_PARITY_COUNT);
    orphan_clear = top_write && ({addr, 2'b00} == REG_ORPHAN_COUNT);
    status_write = top_write && ({addr, 2'b00} == REG_STATUS);
    bist_write = top_write && ({addr, 2'b00} == REG_BIST_CTRL) && wdata[0];
    bist_refused = ~router_idle | bist_running;
    for (int p = 0; p < PORTS; p++) begin
      credit_excess_clear[p] = top_write && credit_excess_reg && (port == 3'(p));
    end
  end

  // Read mux and response of the top registers
  logic [15:0] abort_count;
  logic [15:0] illegal_count;
  logic [15:0] parity_count;
  logic [15:0] orphan_count;
  logic [PORTS-1:0][15:0] credit_excess_count;
  logic        lockstep_sticky;
  logic        parity_sticky;
  logic [31:0] top_rdata;
  logic        top_err;

  always_comb begin
    top_rdata = '0;
    top_err = 1'b0;
    if (credit_excess_reg) begin
      top_rdata = {16'h0000, credit_excess_count[port]};
    end else begin
      case ({addr, 2'b00})
        REG_ID: top_rdata = ID_VALUE;
        REG_CTRL: top_rdata = {29'd0, alloc_mode, cg_force};
        REG_STATUS: top_rdata = {26'd0, router_idle, bist_result != '0, bist_done, bist_running, parity_sticky, lockstep_sticky};
        REG_ABORT_COUNT: top_rdata = {16'h0000, abort_count};
        REG_ILLEGAL_COUNT: top_rdata = {16'h0000, illegal_count};
        REG_PARITY_COUNT: top_rdata = {16'h0000, parity_count};
        REG_FAULT_INJECT: top_rdata = {17'd0, inject_output, 1'b0, inject_input, inject};
        REG_DEST_SIZE: top_rdata = 32'(DEST_ENTRIES);
        REG_BIST_CTRL: top_err = write && wdata[0] && bist_refused;
        REG_BIST_RESULT: top_rdata = {16'h0000, bist_result};
        REG_ORPHAN_COUNT: top_rdata = {16'h0000, orphan_count};
        default: top_err = 1'b1;
      endcase
    end
  end

  // Access sequence
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      write <= 1'b0;
      addr <= '0;
      wdata <= '0;
      pair <= '0;
      access_ack <= 1'b0;
      access_err <= 1'b0;
      access_rdata <= '0;
      rb_req <= '0;
      rb_write <= 1'b0;
      rb_addr <= '0;
      rb_wdata <= '0;
    end else if (access_req || (state != STATE_IDLE)) begin
      rb_req <= '0;
      case (state)
        STATE_IDLE: begin
          if (!access_ack) begin
            state <= STATE_DECODE;
            write <= access_write;
            addr <= access_addr;
            wdata <= access_wdata;
          end
        end

        STATE_DECODE: begin
          if (port_block && !credit_excess_reg) begin
            state <= STATE_PAIR;
            pair <= port[2:1];
            rb_req[port[2:1]] <= 1'b1;
            rb_write <= write;
            rb_addr <= {port[0], addr[9:2]};
            rb_wdata <= wdata;
          end else begin
            state <= STATE_DONE;
            access_ack <= 1'b1;
            access_err <= top_err;
            access_rdata <= (write || top_err) ? '0 : top_rdata;
          end
        end

        STATE_PAIR: begin
          if (rb_ack[pair]) begin
            state <= STATE_DONE;
            access_ack <= 1'b1;
            access_err <= rb_err[pair];
            access_rdata <= (write || rb_err[pair]) ? '0 : rb_rdata[pair];
          end
        end

        STATE_DONE: begin
          if (!access_req) begin
            state <= STATE_IDLE;
            access_ack <= 1'b0;
          end
        end

        default: begin
          state <= STATE_IDLE;
          access_ack <= 1'b0;
        end
      endcase
    end
  end

  assign access_busy = (state == STATE_DECODE) || (state == STATE_PAIR);

  // Control registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cg_force <= 1'b0;
      alloc_mode <= '0;
    end else if (top_write && ({addr, 2'b00} == REG_CTRL)) begin
      cg_force <= wdata[0];
      alloc_mode <= wdata[2:1];
    end
  end

  // Fault injection, with the one-shot bits clearing after one cycle
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      inject <= '0;
      inject_input <= '0;
      inject_output <= '0;
    end else if (top_write && ({addr, 2'b00} == REG_FAULT_INJECT)) begin
      inject <= wdata[7:0];
      inject_input <= wdata[10:8];
      inject_output <= wdata[14:12];
    end else if ((inject & INJECT_ONCE) != '0) begin
      inject <= inject & ~INJECT_ONCE;
    end
  end

  // Start BIST when the router is idle
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
    end else if (bist_write || bist_request) begin
      bist_request <= bist_write & ~bist_refused;
    end
  end

  // Sticky status, where a set wins over a clear
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lockstep_sticky <= 1'b0;
      parity_sticky <= 1'b0;
    end else if (status_write || lockstep_fault || parity_error) begin
      lockstep_sticky <= lockstep_fault | (lockstep_sticky & ~(status_write & wdata[0]));
      parity_sticky <= parity_error | (parity_sticky & ~(status_write & wdata[1]));
    end
  end

  // Counters, where a clear wins over an increment
  localparam int COUNTERS = 4 + PORTS;
  localparam int STEP_WIDTH = 5;

  logic [COUNTERS-1:0]                 counter_clear;
  logic [COUNTERS-1:0][STEP_WIDTH-1:0] counter_increment;
  logic [COUNTERS-1:0][15:0]           counter_value;

  always_comb begin
    counter_clear = {orphan_clear, credit_excess_clear, parity_clear, illegal_clear, abort_clear};
    counter_increment[0] = STEP_WIDTH'(abort_mismatch);
    counter_increment[1] = STEP_WIDTH'(abort_illegal);
    counter_increment[2] = STEP_WIDTH'(parity_error);
    for (int p = 0; p < PORTS; p++) begin
      counter_increment[3 + p] = STEP_WIDTH'(credit_excess[p][0]) + STEP_WIDTH'(credit_excess[p][1]);
    end
    counter_increment[3 + PORTS] = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int v = 0; v < VCS; v++) begin
        counter_increment[3 + PORTS] = counter_increment[3 + PORTS] + STEP_WIDTH'(orphan_freed[p][v]);
      end
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, counter_value[c]} + 17'(counter_increment[c]);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter_value[c] <= '0;
      end else if (counter_clear[c]) begin
        counter_value[c] <= '0;
      end else if (counter_increment[c] != '0) begin
        counter_value[c] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  assign abort_count = counter_value[0];
  assign illegal_count = counter_value[1];
  assign parity_count = counter_value[2];
  assign orphan_count = counter_value[3 + PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_credit_excess
    assign credit_excess_count[p] = counter_value[3 + p];
  end

  // Open the gate for an access and for every event that a counter or sticky bit takes. The one-shot fault bits and
  // the BIST request clear in the cycle after their write, which the access spends in STATE_DONE with the gate open.
  assign clock_enable = cg_force | access_req | (state != STATE_IDLE) | lockstep_fault | parity_error | abort_mismatch
                        | abort_illegal | (credit_excess != '0) | (orphan_freed != '0);

endmodule
