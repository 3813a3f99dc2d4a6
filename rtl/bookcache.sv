module bookcache #(
  parameter int TIER_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         upd_valid,
  input  logic [63:0]  upd_data,
  output logic         upd_ready,
  output logic         evt_valid,
  output logic [143:0] evt_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic port_reset;
  logic logic_reset;
  logic sweep_busy;

  // lookup
  logic        head_valid;
  logic [63:0] head_packet;
  logic [1:0]  head_event_kind;
  logic        head_uses_entry;
  logic        head_clear;
  logic        lookup_advance;

  // top store
  logic              bank_read;
  logic [9:0]        bank_read_book;
  logic [3:0][127:0] top_read_data;
  logic [3:0][127:0] root_read_data;
  logic              writeback_valid;
  logic [9:0]        writeback_book;
  logic              writeback_top;
  logic              writeback_root;
  logic [127:0]      writeback_top_data;
  logic [122:0]      writeback_root_data;

  // sort
  logic [127:0] sort_top_in;
  logic [122:0] sort_root_in;
  logic         sort_clear;
  logic         sort_add;
  logic         sort_modify;
  logic         sort_remove;
  logic         sort_side;
  logic [15:0]  sort_price;
  logic [15:0]  sort_quantity;
  logic [127:0] sort_top_out;
  logic         sort_top_changed;
  logic         sort_duplicate;
  logic         sort_missing;
  logic [1:0]   sort_deep_op;
  logic [31:0]  sort_demoted;
  logic [1:0]   sort_target_leaf;
  logic         sort_leaf_read;
  logic [9:0]   sort_leaf_block;
  logic         sort_valid;
  logic         sort_advance;
  logic [63:0]  sort_packet;
  logic [1:0]   sort_event_kind;
  logic [TIER_ENTRIES-1:0] sort_entry;

  // deep
  logic                    deep_accept;
  logic                    deep_valid;
  logic                    deep_touch;
  logic [TIER_ENTRIES-1:0] deep_entry;
  logic                    deep_write;
  logic                    deep_top_dirty;
  logic [127:0]            deep_top;
  logic [122:0]            deep_root;
  logic [TIER_ENTRIES-1:0] chain_held;
  logic [TIER_ENTRIES-1:0] chain_load;

  // leaf
  logic [3:0]        leaf_read;
  logic [3:0]        leaf_write;
  logic [3:0][7:0]   leaf_address;
  logic [3:0][255:0] leaf_write_data;
  logic              leaf_arriving;
  logic [1:0]        leaf_arriving_bank;
  logic [2:0]        leaf_operation;
  logic              leaf_side;
  logic [31:0]       leaf_level;
  logic [8:0][31:0]  leaf_result;
  logic              leaf_found;
  logic [31:0]       leaf_best;
  logic [3:0][255:0] bank_data;

  // free map
  logic            allocate;
  logic            allocate_possible;
  logic [1:0]      allocate_bank;
  logic            release_block;
  logic            release_possible;
  logic [9:0]      released;
  logic [3:0]      candidate_valid;
  logic [3:0][7:0] candidate_address;
  logic            map_changed;

  // egress
  logic         event_valid;
  logic [143:0] event_data;

  bookcache_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .port_reset(port_reset),
    .logic_reset(logic_reset)
  );

  bookcache_ingress u_ingress (
    .clk(clk),
    .port_reset(port_reset),
    .logic_reset(logic_reset),
    .scan_en(scan_en),
    .sweep_busy(sweep_busy),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .head_valid(head_valid),
    .head_packet(head_packet),
    .head_event_kind(head_event_kind),
    .head_uses_entry(head_uses_entry),
    .head_clear(head_clear),
    .lookup_advance(lookup_advance)
  );

  bookcache_tier_regs #(
    .TIER_ENTRIES(TIER_ENTRIES)
  ) u_tier_regs (
    .clk(clk),
    .logic_reset(logic_reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_packet(head_packet),
    .head_event_kind(head_event_kind),
    .head_uses_entry(head_uses_entry),
    .head_clear(head_clear),
    .lookup_advance(lookup_advance),
    .bank_read(bank_read),
    .bank_read_book(bank_read_book),
    .top_read_data(top_read_data),
    .root_read_data(root_read_data),
    .writeback_valid(writeback_valid),
    .writeback_book(writeback_book),
    .writeback_top(writeback_top),
    .writeback_root(writeback_root),
    .writeback_top_data(writeback_top_data),
    .writeback_root_data(writeback_root_data),
    .sort_top_in(sort_top_in),
    .sort_root_in(sort_root_in),
    .sort_clear(sort_clear),
    .sort_add(sort_add),
    .sort_modify(sort_modify),
    .sort_remove(sort_remove),
    .sort_side(sort_side),
    .sort_price(sort_price),
    .sort_quantity(sort_quantity),
    .sort_top_out(sort_top_out),
    .sort_top_changed(sort_top_changed),
    .sort_valid(sort_valid),
    .sort_advance(sort_advance),
    .sort_packet(sort_packet),
    .sort_event_kind(sort_event_kind),
    .sort_entry(sort_entry),
    .deep_accept(deep_accept),
    .deep_valid(deep_valid),
    .deep_touch(deep_touch),
    .deep_entry(deep_entry),
    .deep_write(deep_write),
    .deep_top_dirty(deep_top_dirty),
    .deep_top(deep_top),
    .deep_root(deep_root),
    .chain_held(chain_held),
    .chain_load(chain_load)
  );

  bookcache_sort u_sort (
    .top_in(sort_top_in),
    .root_in(sort_root_in),
    .clear(sort_clear),
    .add(sort_add),
    .modify(sort_modify),
    .remove(sort_remove),
    .side(sort_side),
    .price(sort_price),
    .quantity(sort_quantity),
    .top_out(sort_top_out),
    .top_changed(sort_top_changed),
    .duplicate(sort_duplicate),
    .missing(sort_missing),
    .deep_op(sort_deep_op),
    .demoted(sort_demoted),
    .target_leaf(sort_target_leaf),
    .leaf_read(sort_leaf_read),
    .leaf_block(sort_leaf_block)
  );

  bookcache_top_store u_top_store (
    .clk(clk),
    .logic_reset(logic_reset),
    .bank_read(bank_read),
    .bank_read_book(bank_read_book),
    .writeback_valid(writeback_valid),
    .writeback_book(writeback_book),
    .writeback_top(writeback_top),
    .writeback_root(writeback_root),
    .writeback_top_data(writeback_top_data),
    .writeback_root_data(writeback_root_data),
    .top_read_data(top_read_data),
    .root_read_data(root_read_data),
    .sweep_busy(sweep_busy)
  );

  bookcache_scheduler #(
    .TIER_ENTRIES(TIER_ENTRIES)
  ) u_scheduler (
    .clk(clk),
    .logic_reset(logic_reset),
    .scan_en(scan_en),
    .sort_valid(sort_valid),
    .sort_advance(sort_advance),
    .sort_packet(sort_packet),
    .sort_event_kind(sort_event_kind),
    .sort_clear(sort_clear),
    .sort_add(sort_add),
    .sort_modify(sort_modify),
    .sort_entry(sort_entry),
    .sort_top_out(sort_top_out),
    .sort_root_in(sort_root_in),
    .sort_top_changed(sort_top_changed),
    .sort_duplicate(sort_duplicate),
    .sort_missing(sort_missing),
    .sort_deep_op(sort_deep_op),
    .sort_demoted(sort_demoted),
    .sort_target_leaf(sort_target_leaf),
    .sort_leaf_read(sort_leaf_read),
    .sort_leaf_block(sort_leaf_block),
    .deep_accept(deep_accept),
    .deep_valid(deep_valid),
    .deep_touch(deep_touch),
    .deep_entry(deep_entry),
    .deep_write(deep_write),
    .deep_top_dirty(deep_top_dirty),
    .deep_top(deep_top),
    .deep_root(deep_root),
    .chain_held(chain_held),
    .chain_load(chain_load),
    .leaf_read(leaf_read),
    .leaf_write(leaf_write),
    .leaf_address(leaf_address),
    .leaf_write_data(leaf_write_data),
    .leaf_arriving(leaf_arriving),
    .leaf_arriving_bank(leaf_arriving_bank),
    .leaf_operation(leaf_operation),
    .leaf_side(leaf_side),
    .leaf_level(leaf_level),
    .leaf_result(leaf_result),
    .leaf_found(leaf_found),
    .leaf_best(leaf_best),
    .bank_data(bank_data),
    .allocate(allocate),
    .allocate_possible(allocate_possible),
    .allocate_bank(allocate_bank),
    .release_block(release_block),
    .release_possible(release_possible),
    .released(released),
    .candidate_valid(candidate_valid),
    .candidate_address(candidate_address),
    .map_changed(map_changed),
    .event_valid(event_valid),
    .event_data(event_data)
  );

  bookcache_leaf u_leaf (
    .clk(clk),
    .logic_reset(logic_reset),
    .scan_en(scan_en),
    .bank_read(leaf_read),
    .bank_write(leaf_write),
    .bank_address(leaf_address),
    .bank_write_data(leaf_write_data),
    .arriving(leaf_arriving),
    .arriving_bank(leaf_arriving_bank),
    .operation(leaf_operation),
    .side(leaf_side),
    .level(leaf_level),
    .result(leaf_result),
    .found(leaf_found),
    .best(leaf_best),
    .bank_data(bank_data)
  );

  bookcache_free_map u_free_map (
    .clk(clk),
    .logic_reset(logic_reset),
    .scan_en(scan_en),
    .allocate(allocate),
    .allocate_possible(allocate_possible),
    .allocate_bank(allocate_bank),
    .release_block(release_block),
    .release_possible(release_possible),
    .released(released),
    .candidate_valid(candidate_valid),
    .candidate_address(candidate_address),
    .map_changed(map_changed)
  );

  bookcache_egress u_egress (
    .clk(clk),
    .port_reset(port_reset),
    .logic_reset(logic_reset),
    .event_valid(event_valid),
    .event_data(event_data),
    .evt_valid(evt_valid),
    .evt_data(evt_data)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
