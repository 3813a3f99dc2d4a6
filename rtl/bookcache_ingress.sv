module bookcache_ingress (
  input  logic        clk,
  input  logic        port_reset,
  input  logic        logic_reset,
  input  logic        scan_en,
  input  logic        sweep_busy,

  input  logic        upd_valid,
  input  logic [63:0] upd_data,
  output logic        upd_ready,

  output logic        head_valid,
  output logic [63:0] head_packet,
  output logic [1:0]  head_event_kind,
  output logic        head_uses_entry,
  output logic        head_clear,
  input  logic        lookup_advance
);

  localparam logic [1:0] EVENT_BOOK = 2'd0;
  localparam logic [1:0] EVENT_ACKNOWLEDGE = 2'd1;
  localparam logic [1:0] EVENT_REJECT = 2'd2;

  logic        skid_valid;
  logic [63:0] skid_packet;
  logic        accept;
  logic        head_free;
  logic        head_valid_next;
  logic        skid_valid_next;

  logic [15:0][31:0] enables;
  logic [1:0] kind;
  logic [1:0] command;
  logic [8:0] series;
  logic       enabled;
  logic       level_update;
  logic       configuration;
  logic       set_enables;

  // port register with skid entry
  assign accept = upd_valid & upd_ready;
  assign head_free = ~head_valid | lookup_advance;
  assign head_valid_next = (head_valid & ~lookup_advance) | skid_valid | accept;
  assign skid_valid_next = head_free ? (skid_valid & accept) : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_packet <= skid_valid ? skid_packet : upd_data;
    end
    if (accept & (skid_valid | ~head_free)) begin
      skid_packet <= upd_data;
    end
  end

  // ready is low while the logic is in reset or sweeping
  always_ff @(posedge clk) begin
    upd_ready <= ~port_reset & ~sweep_busy & ~(head_valid_next & skid_valid_next);
  end

  // decode
  assign kind = head_packet[63:62];
  assign command = head_packet[61:60];
  assign series = head_packet[59:51];
  assign enabled = enables[series[8:5]][series[4:0]];
  assign level_update = (kind == 2'd0) & (command != 2'd3) & enabled;
  assign configuration = (kind == 2'd1) & ~command[1];
  assign head_clear = (kind == 2'd1) & (command == 2'd1);
  assign head_uses_entry = level_update | head_clear;

  always_comb begin
    if (level_update) begin
      head_event_kind = EVENT_BOOK;
    end else if (configuration) begin
      head_event_kind = EVENT_ACKNOWLEDGE;
    end else begin
      head_event_kind = EVENT_REJECT;
    end
  end

  // series enable table
  assign set_enables = head_valid & lookup_advance & (kind == 2'd1) & (command == 2'd0);

  for (genvar g = 0; g < 16; g++) begin : g_enable_group
    logic group_enable;
    logic group_clk;
    logic [31:0] group_q;

    assign group_enable = (set_enables & (head_packet[59:56] == g[3:0])) | logic_reset;

    bookcache_clock_gate u_clock_gate (
      .clk(clk),
      .enable(group_enable),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (logic_reset) begin
        group_q <= 32'd0;
      end else begin
        group_q <= head_packet[31:0];
      end
    end

    assign enables[g] = group_q;
  end

endmodule
