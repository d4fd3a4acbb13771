// Port pair registers

module rtr_pair_regs
  import rtr_pkg::*;
#(
  localparam int COUNTERS = 10
) (
  input  logic clk,
  input  logic rst_n,

  // Register bus
  input  logic rb_req,
  input  logic rb_write,
  input  logic [10:2] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic rb_ack,
  output logic rb_err,
  output logic [31:0] rb_rdata,

  // Counter events per local port, in register order
  input  logic [1:0][COUNTERS-1:0] events,

  // Status per local port: busy, sampled tx ready, tx alive, rx ready
  input  logic [1:0][3:0] port_status,

  // Destination tables
  output logic [1:0] table_write,
  output logic [DEST_WIDTH-1:0] table_index,
  output logic table_valid,
  output logic [2:0] table_port,
  output logic table_parity,
  input  logic [1:0] table_read_valid,
  input  logic [1:0][2:0] table_read_port,
  input  logic [1:0] table_read_parity,

  // Pointer parity injection
  output logic [1:0] inject_write_parity,
  output logic [1:0] inject_read_parity,

  output logic active
);

  // Word offset of each counter within the port block
  localparam logic [7:0] COUNTER_WORD [COUNTERS] = '{
    PREG_RX_SINGLE[9:2],
    PREG_RX_DOUBLE[9:2],
    PREG_TX_SINGLE[9:2],
    PREG_TX_DOUBLE[9:2],
    PREG_DROP_NOT_READY[9:2],
    PREG_DROP_FULL[9:2],
    PREG_TYPE_ERROR[9:2],
    PREG_ROUTE_DISCARD[9:2],
    PREG_TABLE_PARITY[9:2],
    PREG_POINTER_PARITY[9:2]
  };

  // Capture the request
  logic request;
  logic request_write;
  logic [10:2] request_address;
  logic request_invert;
  logic request_valid;
  logic [2:0] request_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request <= rb_req;
      if (rb_req) begin
        request_write <= rb_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rb_req) begin
      request_address <= rb_addr;
      request_invert <= rb_wdata[31];
      request_valid <= rb_wdata[8];
      request_low <= rb_wdata[2:0];
    end
  end

  // Decode the offset
  logic port;
  logic [7:0] word;
  logic is_dest;
  logic dest_in_range;
  logic is_excess;
  logic is_inject;
  logic is_status;
  logic [COUNTERS-1:0] is_counter;
  logic mapped;
  logic write_strobe;

  assign port = request_address[10];
  assign word = request_address[9:2];
  assign is_dest = word[7];
  assign dest_in_range = {1'b0, word[6:0]} < 8'(DEST_ENTRIES);
  assign is_excess = word == PREG_CREDIT_EXCESS[9:2];
  assign is_inject = word == PREG_PORT_INJECT[9:2];
  assign is_status = word == PREG_PORT_STATUS[9:2];
  assign mapped = is_dest ? dest_in_range : ((|is_counter) || is_excess || is_inject || is_status);
  assign write_strobe = request && request_write;

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_decode
    assign is_counter[i] = word == COUNTER_WORD[i];
  end

  // Table write and read share the entry index
  assign table_index = word[DEST_WIDTH-1:0];
  assign table_valid = request_valid;
  assign table_port = request_low;
  assign table_parity = (^{request_valid, request_low}) ^ request_invert;

  for (genvar p = 0; p < 2; p++) begin : gen_table
    assign table_write[p] = write_strobe && (port == 1'(p)) && is_dest && dest_in_range;
  end

  // Saturating counters, where a clear wins over an increment
  logic [1:0][COUNTERS-1:0][15:0] counter;

  for (genvar p = 0; p < 2; p++) begin : gen_port
    for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          counter[p][i] <= 16'd0;
        end else if (write_strobe && (port == 1'(p)) && is_counter[i]) begin
          counter[p][i] <= 16'd0;
        end else if (events[p][i] && (counter[p][i] != 16'hFFFF)) begin
          counter[p][i] <= counter[p][i] + 16'd1;
        end
      end
    end
  end

  // Select read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (is_dest) begin
      read_value[2:0] = table_read_port[port];
      read_value[8] = table_read_valid[port];
      read_value[16] = table_read_parity[port];
    end else if (is_status) begin
      read_value[3:0] = port_status[port];
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (is_counter[i]) begin
          read_value[15:0] = counter[port][i];
        end
      end
    end
  end

  // Respond two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack <= 1'b0;
      rb_err <= 1'b0;
      rb_rdata <= 32'd0;
      inject_write_parity <= 2'd0;
      inject_read_parity <= 2'd0;
    end else begin
      rb_ack <= request;
      rb_err <= request && !mapped;
      rb_rdata <= (request && !request_write && mapped) ? read_value : 32'd0;
      for (int p = 0; p < 2; p++) begin
        inject_write_parity[p] <= write_strobe && (port == 1'(p)) && is_inject && request_low[0];
        inject_read_parity[p] <= write_strobe && (port == 1'(p)) && is_inject && request_low[1];
      end
    end
  end

  assign active = request || rb_ack || (|inject_write_parity) || (|inject_read_parity) || (|events);

endmodule
