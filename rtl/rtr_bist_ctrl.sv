// Memory BIST sequence

module rtr_bist_ctrl
  import rtr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  input  logic                         router_idle,
  input  logic [PAIRS-1:0]             bist_busy,
  input  logic [PAIRS-1:0][3:0]        bist_fail,
  output logic                         bist_hold,
  output logic                         bist_start,
  output logic                         running,
  output logic                         done,
  output logic [2*PORTS-1:0]           result
);

  // Wait past the sender's stop time, plus the ready register and pin-to-busy delay
  localparam int DRAIN_CYCLES = STOP_CYCLES + 4;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HOLD,
    STATE_DRAIN,
    STATE_SETTLE,
    STATE_RUN
  } state_t;

  state_t     state;
  logic [3:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      count <= '0;
      bist_hold <= 1'b0;
      bist_start <= 1'b0;
      done <= 1'b0;
      result <= '0;
    end else if (start || (state != STATE_IDLE) || bist_start) begin
      bist_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_HOLD;
            count <= '0;
            bist_hold <= 1'b1;
            done <= 1'b0;
            result <= '0;
          end
        end

        STATE_HOLD: begin
          count <= count + 4'd1;
          if (count == 4'(DRAIN_CYCLES - 1)) begin
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (router_idle) begin
            state <= STATE_SETTLE;
            count <= '0;
            bist_start <= 1'b1;
          end
        end

        // Give the pairs time to raise their busy flags
        STATE_SETTLE: begin
          count <= count + 4'd1;
          if (count == 4'd2) begin
            state <= STATE_RUN;
          end
        end

        STATE_RUN: begin
          if (bist_busy == '0) begin
            state <= STATE_IDLE;
            bist_hold <= 1'b0;
            done <= 1'b1;
            result <= bist_fail;
          end
        end

        default: begin
          state <= STATE_IDLE;
          bist_hold <= 1'b0;
        end
      endcase
    end
  end

  assign running = state != STATE_IDLE;

endmodule
