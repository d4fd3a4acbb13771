// Router package

package rtr_pkg;

  // Sizing
  localparam int DEST_ENTRIES = 52;
  localparam int DEST_WIDTH = $clog2(DEST_ENTRIES);
  localparam int PORTS = 8;
  localparam int PAIRS = 4;
  localparam int VCS = 2;

  // Flit fields
  localparam int CODE_WIDTH = 64;
  localparam int PAYLOAD_WIDTH = 56;
  localparam int CHECK_WIDTH = 8;
  localparam int ID_WIDTH = 7;

  // Buffers
  localparam int SLOTS_PER_VC = 128;
  localparam int SLOT_WIDTH = 7;
  localparam int QUEUE_DEPTH = 4;
  localparam int CREDIT_WIDTH = 8;

  // Link stop time in cycles
  localparam int STOP_CYCLES = 8;

  // Flit types
  localparam logic [1:0] TYPE_BODY = 2'b00;
  localparam logic [1:0] TYPE_HEAD = 2'b01;
  localparam logic [1:0] TYPE_TAIL = 2'b10;
  localparam logic [1:0] TYPE_SINGLE = 2'b11;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_ABORT_COUNT = 16'h000C;
  localparam logic [15:0] REG_ILLEGAL_COUNT = 16'h0010;
  localparam logic [15:0] REG_PARITY_COUNT = 16'h0014;
  localparam logic [15:0] REG_FAULT_INJECT = 16'h0018;
  localparam logic [15:0] REG_DEST_SIZE = 16'h001C;
  localparam logic [15:0] REG_BIST_CTRL = 16'h0020;
  localparam logic [15:0] REG_BIST_RESULT = 16'h0024;
  localparam logic [31:0] ID_VALUE = 32'h52545231;

  // Port register offsets within a port's block
  localparam logic [9:0] PREG_RX_SINGLE = 10'h000;
  localparam logic [9:0] PREG_RX_DOUBLE = 10'h004;
  localparam logic [9:0] PREG_TX_SINGLE = 10'h008;
  localparam logic [9:0] PREG_TX_DOUBLE = 10'h00C;
  localparam logic [9:0] PREG_DROP_NOT_READY = 10'h010;
  localparam logic [9:0] PREG_DROP_FULL = 10'h014;
  localparam logic [9:0] PREG_CREDIT_EXCESS = 10'h018;
  localparam logic [9:0] PREG_TYPE_ERROR = 10'h01C;
  localparam logic [9:0] PREG_ROUTE_DISCARD = 10'h020;
  localparam logic [9:0] PREG_TABLE_PARITY = 10'h024;
  localparam logic [9:0] PREG_POINTER_PARITY = 10'h028;
  localparam logic [9:0] PREG_PORT_INJECT = 10'h02C;
  localparam logic [9:0] PREG_PORT_STATUS = 10'h030;
  localparam logic [9:0] PREG_DEST_BASE = 10'h200;

  // Column of payload bit i in the check matrix: the i-th weight-3 byte
  function automatic logic [7:0] secded_column(input int index);
    int found;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        if (found == index) begin
          return value[7:0];
        end
        found++;
      end
    end
    return 8'h00;
  endfunction

  // Check bits of a payload
  function automatic logic [7:0] secded_encode(input logic [55:0] payload);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 56; i++) begin
      if (payload[i]) begin
        check = check ^ secded_column(i);
      end
    end
    return check;
  endfunction

endpackage
