`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD = 1.25;
  localparam int RESET_EDGES = 4;
  localparam int SWEEP_LIMIT = 400;
  localparam int DRAIN_CYCLES = 300;
  localparam int READY_LIMIT = 100;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         upd_valid = 1'b0;
  logic [63:0]  upd_data = '0;
  logic         upd_ready;
  logic         evt_valid;
  logic [143:0] evt_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  int failures = 0;
  int checked_cycles = 0;
  int sent = 0;
  int events = 0;
  int unknown_events = 0;
  bit checking = 0;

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

  `include "probes.svh"

  always #(PERIOD / 2) clk = ~clk;

  initial $timeformat(-9, 3, " ns", 0);

  // control outputs, once a cycle
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(upd_ready) || $isunknown(evt_valid)) begin
        failures++;
        if (failures <= 20) begin
          $display("FAIL %0t: upd_ready=%b evt_valid=%b", $time, upd_ready, evt_valid);
        end
      end
      if (evt_valid === 1'b1) begin
        events++;
        if ($isunknown(evt_data)) begin
          unknown_events++;
        end
      end
    end
  end

  function automatic logic [63:0] level_update(input logic [1:0] op, input logic [8:0] series,
                                               input logic side, input logic [15:0] price,
                                               input logic [15:0] quantity);
    return {2'd0, op, series, side, price, quantity, 18'd0};
  endfunction

  function automatic logic [63:0] set_enables(input logic [3:0] group, input logic [31:0] mask);
    return {2'd1, 2'd0, group, 24'd0, mask};
  endfunction

  function automatic logic [63:0] clear_book(input logic [8:0] series, input logic side);
    return {2'd1, 2'd1, series, side, 50'd0};
  endfunction

  task automatic send(input logic [63:0] packet);
    int waited = 0;
    @(negedge clk);
    upd_valid = 1'b1;
    upd_data = packet;
    do begin
      @(posedge clk);
      waited++;
    end while (upd_ready !== 1'b1 && waited < READY_LIMIT);
    @(negedge clk);
    upd_valid = 1'b0;
    upd_data = '0;
    if (waited < READY_LIMIT) begin
      sent++;
    end else begin
      failures++;
      $display("FAIL %0t: packet %h not accepted in %0d cycles", $time, packet, READY_LIMIT);
    end
  endtask

  initial begin
    int unknown_state;

    // flops must start unknown, or the check proves nothing
    #(PERIOD / 4);
    if (!$isunknown(upd_ready) || !$isunknown(evt_valid)) begin
      failures++;
      $display("FAIL upd_ready=%b evt_valid=%b before the first edge: the models start flops known", upd_ready, evt_valid);
    end

    // reset at its minimum length, every input known
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1;

    // init sweep
    for (int cycle = 0; cycle < SWEEP_LIMIT && upd_ready !== 1'b1; cycle++) begin
      @(negedge clk);
    end
    if (upd_ready !== 1'b1) begin
      failures++;
      $display("FAIL upd_ready not high %0d cycles after reset", SWEEP_LIMIT);
    end

    unknown_state = 0;
    for (int i = 0; i < PROBES; i++) begin
      if ($isunknown(probe[i])) begin
        unknown_state++;
        if (unknown_state <= 20) begin
          $display("FAIL %0t: %s is %b after reset and sweep", $time, probe_name[i], probe[i]);
        end
      end
    end
    $display("state after reset and sweep: %0d of %0d flops unknown", unknown_state, PROBES);
    failures += unknown_state;

    // a few packets
    if (upd_ready === 1'b1) begin
      send(set_enables(4'd0, 32'hffff_ffff));
      for (int level = 0; level < 7; level++) begin
        send(level_update(2'd0, 9'd1, 1'b0, 16'd100 + 16'(level * 3), 16'd10 + 16'(level)));
      end
      for (int book = 0; book < 4; book++) begin
        send(level_update(2'd0, 9'(2 + book / 2), 1'(book), 16'd500, 16'd7));
      end
      send(level_update(2'd1, 9'd1, 1'b0, 16'd103, 16'd44));
      send(level_update(2'd2, 9'd1, 1'b0, 16'd118, 16'd0));
      send(level_update(2'd2, 9'd1, 1'b0, 16'd999, 16'd0));
      send(level_update(2'd0, 9'd40, 1'b0, 16'd100, 16'd1));
      send({2'd2, 62'd0});
      send(clear_book(9'd1, 1'b0));
      send(level_update(2'd0, 9'd1, 1'b0, 16'd200, 16'd3));
    end
    repeat (DRAIN_CYCLES) @(negedge clk);

    $display("%0d packets sent, %0d events, %0d with unknown data bits, outputs checked in %0d cycles",
             sent, events, unknown_events, checked_cycles);
    if (events != sent) begin
      $display("note: %0d events for %0d packets", events, sent);
    end
    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL (%0d)", failures);
    end
    $finish;
  end

endmodule
