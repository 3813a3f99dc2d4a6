module bookcache_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_reset,
  output logic logic_reset
);

  logic sync_first;
  logic sync_second;
  logic logic_reset_q;

  // plain flops, rst_n sampled directly
  always_ff @(posedge clk) begin
    sync_first <= rst_n;
    sync_second <= sync_first;
  end

  assign port_reset = ~sync_second;

  // one more stage so that the port flops drop before the logic leaves reset
  always_ff @(posedge clk) begin
    logic_reset_q <= port_reset;
  end

  assign logic_reset = logic_reset_q;

endmodule
