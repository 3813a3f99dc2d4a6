`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;
  localparam int EXTRA_CYCLES = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         upd_valid = 1'b0;
  logic [63:0]  upd_data = '0;
  logic         upd_ready;
  logic         evt_valid;
  logic [143:0] evt_data;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int failures = 0;

  bookcache dut (
    .clk(clk),
    .rst_n(rst_n),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // bit of a fixed pseudo-random sequence, one for each chain
  function automatic bit pattern(input int chain, input int index);
    logic [31:0] mix = 32'(index) * 32'h9e37_79b1 + 32'(chain) * 32'h85eb_ca6b;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b_3c6d;
    return mix[17] ^ mix[29];
  endfunction

  initial begin
    int compared [CHAINS];
    int wrong [CHAINS];
    int cycles;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int given_length;
      int given_invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length)
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("SCAN SHIFT FAIL: no length or inversion given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert[0];
      longest = (length[chain] > longest) ? length[chain] : longest;
      compared[chain] = 0;
      wrong[chain] = 0;
    end
    cycles = 2 * longest + EXTRA_CYCLES;

    // shift a pseudo-random pattern in and compare it at scan_out
    // After edge t, scan_out of a chain of L flops holds the bit shifted in
    // at edge t - L + 1, inverted if the chain inverts.
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = edge_count - length[chain];
        if (source >= 0) begin
          expected = pattern(chain, source) ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3) begin
              $display("FAIL chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern(chain, edge_count);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", wrong[chain], compared[chain]);
      if (wrong[chain] != 0 || compared[chain] < length[chain]) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d chains)", failures);
    end
    $finish;
  end

endmodule
