// Destination table

module rtr_dest_table
  import rtr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Register bus write
  input  logic write_enable,
  input  logic [DEST_WIDTH-1:0] write_index,
  input  logic write_valid,
  input  logic [2:0] write_port,
  input  logic write_parity,

  // Route lookup
  input  logic [DEST_WIDTH-1:0] lookup_index,
  output logic lookup_valid,
  output logic [2:0] lookup_port,
  output logic lookup_parity,

  // Register bus read
  input  logic [DEST_WIDTH-1:0] read_index,
  output logic read_valid,
  output logic [2:0] read_port,
  output logic read_parity
);

  // Size the arrays to the whole index range, so that no read passes their end; entries past the table
  // read as invalid, and lookups of them are discarded for their ID anyway
  localparam int INDEX_RANGE = 2 ** DEST_WIDTH;

  logic [INDEX_RANGE-1:0] entry_valid;
  logic [2:0] entry_port [INDEX_RANGE];
  logic [INDEX_RANGE-1:0] entry_parity;

  // Store entries, reset invalid with good parity
  for (genvar e = 0; e < DEST_ENTRIES; e++) begin : gen_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_port[e] <= 3'd0;
        entry_parity[e] <= 1'b0;
      end else if (write_enable && (write_index == DEST_WIDTH'(e))) begin
        entry_valid[e] <= write_valid;
        entry_port[e] <= write_port;
        entry_parity[e] <= write_parity;
      end
    end
  end

  // Tie the entries past the table
  for (genvar e = DEST_ENTRIES; e < INDEX_RANGE; e++) begin : gen_unused
    assign entry_valid[e] = 1'b0;
    assign entry_port[e] = 3'd0;
    assign entry_parity[e] = 1'b0;
  end

  // Read both ports from the old contents
  assign lookup_valid = entry_valid[lookup_index];
  assign lookup_port = entry_port[lookup_index];
  assign lookup_parity = entry_parity[lookup_index];

  assign read_valid = entry_valid[read_index];
  assign read_port = entry_port[read_index];
  assign read_parity = entry_parity[read_index];

endmodule
