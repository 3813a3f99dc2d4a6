module bookcache_egress (
  input  logic         clk,
  input  logic         port_reset,
  input  logic         logic_reset,
  input  logic         event_valid,
  input  logic [143:0] event_data,
  output logic         evt_valid,
  output logic [143:0] evt_data
);

  logic         deep_valid_q;
  logic [143:0] deep_event_q;

  // deep register
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      deep_valid_q <= 1'b0;
    end else begin
      deep_valid_q <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    deep_event_q <= event_data;
  end

  // east edge register
  always_ff @(posedge clk) begin
    evt_valid <= deep_valid_q & ~port_reset;
  end

  always_ff @(posedge clk) begin
    evt_data <= deep_event_q;
  end

endmodule
