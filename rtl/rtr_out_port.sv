// Output port

module rtr_out_port
  import rtr_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,

  // Crossbar output
  input  logic xout_valid,
  input  logic [CODE_WIDTH-1:0] xout_code,
  input  logic [1:0] xout_type,
  input  logic xout_vc,

  // Link transmit
  output logic tx_valid,
  output logic [CODE_WIDTH-1:0] tx_code,
  output logic [1:0] tx_type,
  output logic tx_vc,
  output logic tx_alive,
  input  logic [VCS-1:0] tx_credit,
  input  logic tx_ready,

  // Downstream credits to the top
  output logic [VCS-1:0] dcredit,
  output logic dcredit_reload,
  output logic dcredit_stop,

  // Counter events and status
  output logic count_tx_single,
  output logic count_tx_double,
  output logic ready_sample,

  // Activity
  output logic holding,
  output logic pin_activity,
  output logic active
);

  // Output register at the pins, cleared through its data path so that a core reset reaches the pins only at a
  // clock edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_type <= 2'd0;
      tx_vc <= 1'b0;
    end else begin
      tx_valid <= xout_valid;
      if (xout_valid) begin
        tx_type <= xout_type;
        tx_vc <= xout_vc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (xout_valid) begin
      tx_code <= xout_code;
    end
  end

  // Sample ready and credits, and raise alive after a real low sample of ready
  logic [VCS-1:0] credit_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sample <= 1'b0;
      credit_sample <= '0;
    end else begin
      ready_sample <= tx_ready;
      credit_sample <= tx_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_alive <= 1'b0;
    end else begin
      tx_alive <= tx_alive || !tx_ready;
    end
  end

  assign pin_activity = (|tx_credit) || (tx_ready != ready_sample);

  // Pass credits on while ready is high, and reload on its rise
  logic ready_previous;
  logic stop_next;

  assign stop_next = !ready_sample || !tx_alive;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_previous <= 1'b0;
      dcredit <= '0;
      dcredit_reload <= 1'b0;
      dcredit_stop <= 1'b1;
    end else begin
      ready_previous <= ready_sample;
      dcredit <= credit_sample & {VCS{ready_sample && ready_previous && tx_alive}};
      dcredit_reload <= ready_sample && !ready_previous && tx_alive;
      dcredit_stop <= stop_next;
    end
  end

  // Egress syndrome check on the sent flit
  logic code_error;
  logic single_error;

  rtr_secded_check u_check (
    .code(tx_code),
    .error(code_error),
    .single_error(single_error)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_tx_single <= 1'b0;
      count_tx_double <= 1'b0;
    end else begin
      count_tx_single <= tx_valid && single_error;
      count_tx_double <= tx_valid && code_error && !single_error;
    end
  end

  // Activity for the clock gates
  assign holding = tx_valid;
  assign active = tx_valid || (|credit_sample) || (ready_sample != ready_previous) || (stop_next != dcredit_stop) || (|dcredit) || dcredit_reload || count_tx_single || count_tx_double;

endmodule
