module bookcache_free_map (
  input  logic            clk,
  input  logic            logic_reset,
  input  logic            scan_en,
  input  logic            allocate,
  input  logic            allocate_possible,
  input  logic [1:0]      allocate_bank,
  input  logic            release_block,
  input  logic            release_possible,
  input  logic [9:0]      released,
  output logic [3:0]      candidate_valid,
  output logic [3:0][7:0] candidate_address,
  output logic            map_changed
);

  logic [1023:0] free_bits;
  logic [9:0] allocated_index;
  logic [9:0] released_index;
  logic [31:0] allocate_bit;
  logic [31:0] release_bit;
  logic [3:0][255:0] bank_bits;
  logic [3:0][7:0] first_free;
  logic [3:0] bank_any;

  // bitmap is stored bank-major, so a group of 32 never spans two banks
  assign allocated_index = {allocate_bank, candidate_address[allocate_bank]};
  assign released_index = {released[1:0], released[9:2]};

  // bit decode shared by every group
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      allocate_bit[i] = (allocated_index[4:0] == i[4:0]);
      release_bit[i] = (released_index[4:0] == i[4:0]);
    end
  end

  for (genvar g = 0; g < 32; g++) begin : g_group
    logic group_enable;
    logic group_clk;
    logic [31:0] group_q;
    logic [31:0] allocate_mask;
    logic [31:0] release_mask;
    logic allocate_match;
    logic release_match;

    assign allocate_match = (allocated_index[9:5] == g[4:0]);
    assign release_match = (released_index[9:5] == g[4:0]);
    assign allocate_mask = allocate_bit & {32{allocate & allocate_match}};
    assign release_mask = release_bit & {32{release_block & release_match}};

    // the enable is kept off the leaf read data, and a group clocked without
    // an allocation or a free loads its own value
    assign group_enable = (allocate_possible & allocate_match) | (release_possible & release_match) | logic_reset;

    bookcache_clock_gate u_clock_gate (
      .clk(clk),
      .enable(group_enable),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (logic_reset) begin
        group_q <= '1;
      end else begin
        group_q <= (group_q & ~allocate_mask) | release_mask;
      end
    end

    assign free_bits[g * 32 +: 32] = group_q;
  end

  // first free block of each bank, registered
  assign bank_bits = free_bits;

  // priority tree, lowest address first
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [8:0][255:0] tree_valid;
    logic [8:0][255:0][7:0] tree_index;

    assign tree_valid[0] = bank_bits[b];
    assign tree_index[0] = '0;

    for (genvar level = 1; level <= 8; level++) begin : g_level
      for (genvar a = 0; a < (256 >> level); a++) begin : g_node
        assign tree_valid[level][a] = tree_valid[level - 1][2 * a] | tree_valid[level - 1][2 * a + 1];
        assign tree_index[level][a] = tree_valid[level - 1][2 * a] ? tree_index[level - 1][2 * a]
                                      : (tree_index[level - 1][2 * a + 1] | 8'(1 << (level - 1)));
      end
      assign tree_valid[level][255:(256 >> level)] = '0;
      assign tree_index[level][255:(256 >> level)] = '0;
    end

    assign first_free[b] = tree_index[8][0];
    assign bank_any[b] = tree_valid[8][0];
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      candidate_valid <= 4'd0;
      map_changed <= 1'b1;
    end else begin
      candidate_valid <= bank_any;
      map_changed <= allocate | release_block;
    end
  end

  always_ff @(posedge clk) begin
    candidate_address <= first_free;
  end

  // blocks move between free and owned exactly once
  always_ff @(posedge clk) begin
    if (!logic_reset) begin
      assert (!(allocate && !candidate_valid[allocate_bank]));
      assert (!(allocate && map_changed));
      assert (!(release_block && free_bits[released_index]));
      assert (!(allocate && release_block && (allocated_index == released_index)));
    end
  end

endmodule
