module bookcache_sort (
  input  logic [127:0] top_in,
  input  logic [122:0] root_in,
  input  logic         clear,
  input  logic         add,
  input  logic         modify,
  input  logic         remove,
  input  logic         side,
  input  logic [15:0]  price,
  input  logic [15:0]  quantity,
  output logic [127:0] top_out,
  output logic         top_changed,
  output logic         duplicate,
  output logic         missing,
  output logic [1:0]   deep_op,
  output logic [31:0]  demoted,
  output logic [1:0]   target_leaf,
  output logic         leaf_read,
  output logic [9:0]   leaf_block
);

  localparam logic [1:0] DEEP_NONE = 2'd0;
  localparam logic [1:0] DEEP_REFILL = 2'd1;
  localparam logic [1:0] DEEP_DEMOTE = 2'd2;
  localparam logic [1:0] DEEP_ACCESS = 2'd3;

  logic [3:0][31:0] level;
  logic [3:0][15:0] level_price;
  logic [3:0][15:0] level_quantity;
  logic [3:0] occupied;
  logic [3:0] equal;
  logic [3:0] ahead;
  logic [3:0] insert_at;
  logic [3:0] keep_above;
  logic [3:0][31:0] inserted;
  logic [3:0][31:0] removed;
  logic [3:0][31:0] updated;
  logic [31:0] new_level;
  logic [15:0] price_key;
  logic [3:0] requantified;
  logic found;
  logic full;
  logic worse_than_top;
  logic insert_top;
  logic delete_top;
  logic update_top;
  logic deep_access;
  logic [2:0] leaf_count;
  logic [3:0][9:0] pointer;
  logic [3:0][15:0] boundary;
  logic [3:1] reaches;

  assign level = top_in;
  assign new_level = {price, quantity};

  // asks compare inverted prices, so one comparator serves both sides
  assign price_key = price ^ {16{side}};

  // slot compares
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      level_price[k] = level[k][31:16];
      level_quantity[k] = level[k][15:0];
      occupied[k] = |level_quantity[k];
      equal[k] = occupied[k] & (level_price[k] == price);
      ahead[k] = ~occupied[k] | (price_key > (level_price[k] ^ {16{side}}));
    end
  end

  assign found = |equal;
  assign full = occupied[3];
  assign worse_than_top = full & ~ahead[3];

  // insert position and shifted words
  assign keep_above[0] = ~equal[0];
  assign keep_above[1] = keep_above[0] & ~equal[1];
  assign keep_above[2] = keep_above[1] & ~equal[2];
  assign keep_above[3] = keep_above[2] & ~equal[3];

  always_comb begin
    insert_at[0] = ahead[0];
    inserted[0] = ahead[0] ? new_level : level[0];
    for (int k = 1; k < 4; k++) begin
      insert_at[k] = ahead[k] & ~ahead[k - 1];
      if (insert_at[k]) begin
        inserted[k] = new_level;
      end else if (ahead[k]) begin
        inserted[k] = level[k - 1];
      end else begin
        inserted[k] = level[k];
      end
    end
    for (int k = 0; k < 3; k++) begin
      removed[k] = keep_above[k] ? level[k] : level[k + 1];
    end
    removed[3] = keep_above[3] ? level[3] : 32'd0;
    for (int k = 0; k < 4; k++) begin
      updated[k] = equal[k] ? new_level : level[k];
      requantified[k] = equal[k] & (level_quantity[k] != quantity);
    end
  end

  // outcome
  assign insert_top = add & ~found & ~worse_than_top;
  assign delete_top = remove & found;
  assign update_top = (add | modify) & found;
  assign deep_access = ~found & worse_than_top & (add | (leaf_count != 3'd0));

  always_comb begin
    if (clear) begin
      top_out = '0;
    end else if (insert_top) begin
      top_out = inserted;
    end else if (delete_top) begin
      top_out = removed;
    end else if (update_top) begin
      top_out = updated;
    end else begin
      top_out = top_in;
    end
  end

  assign top_changed = insert_top | delete_top | (update_top & (|requantified));
  assign duplicate = add & found;
  assign missing = (modify | remove) & ~found & ~deep_access;
  assign demoted = level[3];

  always_comb begin
    deep_op = DEEP_NONE;
    if (delete_top & (leaf_count != 3'd0)) begin
      deep_op = DEEP_REFILL;
    end else if (insert_top & full) begin
      deep_op = DEEP_DEMOTE;
    end else if (deep_access) begin
      deep_op = DEEP_ACCESS;
    end
  end

  // leaf choice from the boundary prices
  assign pointer = root_in[39:0];
  assign boundary = root_in[103:40];
  assign leaf_count = root_in[122:120];

  always_comb begin
    for (int i = 1; i < 4; i++) begin
      reaches[i] = (leaf_count > i[2:0]) & ((boundary[i] ^ {16{side}}) >= price_key);
    end
  end

  always_comb begin
    if (reaches[3]) begin
      target_leaf = 2'd3;
    end else if (reaches[2]) begin
      target_leaf = 2'd2;
    end else if (reaches[1]) begin
      target_leaf = 2'd1;
    end else begin
      target_leaf = 2'd0;
    end
  end

  assign leaf_block = pointer[target_leaf];
  assign leaf_read = (deep_op != DEEP_NONE) & (leaf_count != 3'd0);

endmodule
