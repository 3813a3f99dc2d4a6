module bookcache_leaf (
  input  logic                clk,
  input  logic                logic_reset,
  input  logic                scan_en,

  input  logic [3:0]          bank_read,
  input  logic [3:0]          bank_write,
  input  logic [3:0][7:0]     bank_address,
  input  logic [3:0][255:0]   bank_write_data,

  input  logic                arriving,
  input  logic [1:0]          arriving_bank,
  input  logic [2:0]          operation,
  input  logic                side,
  input  logic [31:0]         level,
  output logic [8:0][31:0]    result,
  output logic                found,
  output logic [31:0]         best,
  output logic [3:0][255:0]   bank_data
);

  localparam logic [2:0] LEAF_INSERT = 3'd0;
  localparam logic [2:0] LEAF_ADD = 3'd1;
  localparam logic [2:0] LEAF_MODIFY = 3'd2;
  localparam logic [2:0] LEAF_DELETE = 3'd3;
  localparam logic [2:0] LEAF_TAKE = 3'd4;

  logic [3:0][255:0] read_data;
  logic [255:0] held_word;
  logic [7:0][31:0] word;
  logic hold_clk;
  logic hold_enable;

  logic [7:0] occupied;
  logic [7:0] equal;
  logic [7:0] ahead;
  logic [7:0] keep_above;
  logic [8:0][31:0] inserted;
  logic [8:0][31:0] removed;
  logic [8:0][31:0] updated;
  logic [15:0] price;
  logic [15:0] price_key;
  logic do_insert;
  logic do_update;
  logic do_remove;

  // banks
  bookcache_sram_256x256 u_leaf_bank0 (
    .clk(clk),
    .read(bank_read[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(read_data[0])
  );

  bookcache_sram_256x256 u_leaf_bank1 (
    .clk(clk),
    .read(bank_read[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data(read_data[1])
  );

  bookcache_sram_256x256 u_leaf_bank2 (
    .clk(clk),
    .read(bank_read[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data[2]),
    .read_data(read_data[2])
  );

  bookcache_sram_256x256 u_leaf_bank3 (
    .clk(clk),
    .read(bank_read[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data[3]),
    .read_data(read_data[3])
  );

  // read data is kept while the deep stage waits, since rd_out lasts one cycle
  assign hold_enable = arriving | logic_reset;

  bookcache_clock_gate u_clock_gate (
    .clk(clk),
    .enable(hold_enable),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_word <= read_data[arriving_bank];
  end

  assign word = arriving ? read_data[arriving_bank] : held_word;
  assign price = level[31:16];
  assign price_key = price ^ {16{side}};
  assign best = word[0];

  // the chain engines step in the cycle their data arrives, so they keep no copy
  assign bank_data = read_data;

  // level compares
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      occupied[k] = |word[k][15:0];
      equal[k] = occupied[k] & (word[k][31:16] == price);
      ahead[k] = ~occupied[k] | (price_key > (word[k][31:16] ^ {16{side}}));
    end
  end

  assign found = |equal;

  // insert, update and remove words
  // a take removes the best level whatever its price
  assign keep_above[0] = (operation != LEAF_TAKE) & ~equal[0];

  for (genvar k = 1; k < 8; k++) begin : g_keep
    assign keep_above[k] = keep_above[k - 1] & ~equal[k];
  end

  always_comb begin
    inserted[0] = ahead[0] ? level : word[0];
    for (int k = 1; k < 8; k++) begin
      if (ahead[k] & ~ahead[k - 1]) begin
        inserted[k] = level;
      end else if (ahead[k]) begin
        inserted[k] = word[k - 1];
      end else begin
        inserted[k] = word[k];
      end
    end
    inserted[8] = ahead[7] ? word[7] : level;
    for (int k = 0; k < 7; k++) begin
      removed[k] = keep_above[k] ? word[k] : word[k + 1];
    end
    removed[7] = keep_above[7] ? word[7] : 32'd0;
    removed[8] = 32'd0;
    for (int k = 0; k < 8; k++) begin
      updated[k] = equal[k] ? {word[k][31:16], level[15:0]} : word[k];
    end
    updated[8] = 32'd0;
  end

  assign do_insert = (operation == LEAF_INSERT) | ((operation == LEAF_ADD) & ~found);
  assign do_update = ((operation == LEAF_ADD) | (operation == LEAF_MODIFY)) & found;
  assign do_remove = (operation == LEAF_TAKE) | ((operation == LEAF_DELETE) & found);

  always_comb begin
    if (do_insert) begin
      result = inserted;
    end else if (do_update) begin
      result = updated;
    end else if (do_remove) begin
      result = removed;
    end else begin
      result = {32'd0, word};
    end
  end

endmodule
