// Memory BIST collar, March C-

module rtr_bist_collar (
  input  logic clk,
  input  logic rst_n,

  // Control from the top
  input  logic bist_start,
  output logic bist_busy,
  output logic [3:0] bist_fail,

  // BIST ports, shared by the four macros
  output logic macro_enable,
  output logic macro_write,
  output logic macro_read,
  output logic [7:0] macro_address,
  output logic [31:0] macro_data,

  // Read data through the XO registers
  output logic capture,
  input  logic [3:0][31:0] read_data,

  // Buffer pointer reset at the end
  output logic clear,
  output logic active
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    DRAIN,
    EXIT
  } state_t;

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t state;
  logic [2:0] element;
  logic [7:0] address;
  logic phase;

  logic has_read;
  logic has_write;
  logic descending;
  logic write_value;
  logic read_value;
  logic step_done;
  logic last_address;
  logic [2:0] next_element;
  logic next_descending;

  assign has_read = element != 3'd0;
  assign has_write = element != LAST_ELEMENT;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign read_value = (element == 3'd2) || (element == 3'd4);

  // One operation per cycle, read on port B before write on port A
  assign macro_enable = (state == ENTER) || (state == RUN) || (state == DRAIN);
  assign macro_read = (state == RUN) && has_read && !phase;
  assign macro_write = (state == RUN) && has_write && (phase || !has_read);
  assign macro_address = address;
  assign macro_data = {32{write_value}};

  assign step_done = macro_write || (macro_read && !has_write);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign next_element = element + 3'd1;
  assign next_descending = (next_element == 3'd3) || (next_element == 3'd4);

  // Sequence the test with a quiet cycle on each side of BIST_EN changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
      bist_busy <= 1'b0;
      clear <= 1'b0;
    end else begin
      clear <= 1'b0;
      case (state)
        IDLE: begin
          if (bist_start) begin
            state <= ENTER;
            element <= 3'd0;
            address <= 8'd0;
            phase <= 1'b0;
            bist_busy <= 1'b1;
          end
        end
        ENTER: begin
          state <= RUN;
        end
        RUN: begin
          if (!step_done) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? (address - 8'd1) : (address + 8'd1);
            end else if (element == LAST_ELEMENT) begin
              state <= DRAIN;
            end else begin
              element <= next_element;
              address <= next_descending ? 8'd255 : 8'd0;
            end
          end
        end
        DRAIN: begin
          state <= EXIT;
        end
        default: begin
          state <= IDLE;
          bist_busy <= 1'b0;
          clear <= 1'b1;
        end
      endcase
    end
  end

  // Compare two cycles after each read, once the XO registers hold the word
  logic compare;
  logic capture_value;
  logic compare_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      compare <= 1'b0;
      capture_value <= 1'b0;
      compare_value <= 1'b0;
      bist_fail <= 4'd0;
    end else begin
      capture <= macro_read;
      compare <= capture;
      capture_value <= read_value;
      compare_value <= capture_value;
      if (bist_start && (state == IDLE)) begin
        bist_fail <= 4'd0;
      end else if (compare) begin
        for (int m = 0; m < 4; m++) begin
          if (read_data[m] != {32{compare_value}}) begin
            bist_fail[m] <= 1'b1;
          end
        end
      end
    end
  end

  assign active = (state != IDLE) || capture || compare || clear;

endmodule
