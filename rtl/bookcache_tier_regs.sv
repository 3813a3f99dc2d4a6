module bookcache_tier_regs #(
  parameter int TIER_ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    logic_reset,
  input  logic                    scan_en,

  input  logic                    head_valid,
  input  logic [63:0]             head_packet,
  input  logic [1:0]              head_event_kind,
  input  logic                    head_uses_entry,
  input  logic                    head_clear,
  output logic                    lookup_advance,

  output logic                    bank_read,
  output logic [9:0]              bank_read_book,
  input  logic [3:0][127:0]       top_read_data,
  input  logic [3:0][127:0]       root_read_data,
  output logic                    writeback_valid,
  output logic [9:0]              writeback_book,
  output logic                    writeback_top,
  output logic                    writeback_root,
  output logic [127:0]            writeback_top_data,
  output logic [122:0]            writeback_root_data,

  output logic [127:0]            sort_top_in,
  output logic [122:0]            sort_root_in,
  output logic                    sort_clear,
  output logic                    sort_add,
  output logic                    sort_modify,
  output logic                    sort_remove,
  output logic                    sort_side,
  output logic [15:0]             sort_price,
  output logic [15:0]             sort_quantity,
  input  logic [127:0]            sort_top_out,
  input  logic                    sort_top_changed,

  output logic                    sort_valid,
  output logic                    sort_advance,
  output logic [63:0]             sort_packet,
  output logic [1:0]              sort_event_kind,
  output logic [TIER_ENTRIES-1:0] sort_entry,

  input  logic                    deep_accept,
  input  logic                    deep_valid,
  input  logic                    deep_touch,
  input  logic [TIER_ENTRIES-1:0] deep_entry,
  input  logic                    deep_write,
  input  logic                    deep_top_dirty,
  input  logic [127:0]            deep_top,
  input  logic [122:0]            deep_root,
  input  logic [TIER_ENTRIES-1:0] chain_held,
  input  logic [TIER_ENTRIES-1:0] chain_load
);

  logic [TIER_ENTRIES-1:0]        entry_valid;
  logic [TIER_ENTRIES-1:0][9:0]   entry_tag;
  logic [TIER_ENTRIES-1:0][127:0] entry_top;
  logic [TIER_ENTRIES-1:0][122:0] entry_root;
  logic [TIER_ENTRIES-1:0]        top_dirty;
  logic [TIER_ENTRIES-1:0]        root_dirty;

  logic [9:0] head_book;
  logic [1:0] head_op;
  logic       head_zero;
  logic [TIER_ENTRIES-1:0] hit;
  logic [TIER_ENTRIES-1:0] held;
  logic [TIER_ENTRIES-1:0] empty_entry;
  logic [TIER_ENTRIES-1:0] clean_entry;
  logic [TIER_ENTRIES-1:0] victim;
  logic [TIER_ENTRIES-1:0] first_empty;
  logic [TIER_ENTRIES-1:0] first_clean;
  logic [TIER_ENTRIES-1:0] writeback_candidate;
  logic [TIER_ENTRIES-1:0] writeback_select;
  logic miss;
  logic victim_ok;

  logic       sort_uses_entry;
  logic       sort_miss_first;
  logic [1:0] sort_bank;
  logic       sort_same_book;
  logic       sort_write;
  logic       miss_load;

  logic [127:0] entry_top_bus;
  logic [122:0] entry_root_bus;

  // lookup
  assign head_book = head_packet[59:50];
  assign head_op = head_packet[61:60];
  assign head_zero = (head_packet[33:18] == 16'd0);

  always_comb begin
    for (int e = 0; e < TIER_ENTRIES; e++) begin
      hit[e] = entry_valid[e] & (entry_tag[e] == head_book);
      held[e] = (sort_valid & sort_entry[e]) | (deep_valid & deep_entry[e]) | chain_held[e];
      empty_entry[e] = ~entry_valid[e] & ~held[e];
      clean_entry[e] = ~top_dirty[e] & ~root_dirty[e] & ~held[e];
    end
  end

  // victim choice, empty entries first
  always_comb begin
    first_empty = '0;
    first_clean = '0;
    for (int e = TIER_ENTRIES - 1; e >= 0; e--) begin
      if (empty_entry[e]) begin
        first_empty = '0;
        first_empty[e] = 1'b1;
      end
      if (clean_entry[e]) begin
        first_clean = '0;
        first_clean[e] = 1'b1;
      end
    end
  end

  assign victim = (|empty_entry) ? first_empty : first_clean;
  assign victim_ok = |clean_entry;
  assign miss = head_uses_entry & ~(|hit);
  assign lookup_advance = head_valid & ~(sort_valid & ~sort_advance) & ~(miss & ~victim_ok);

  // a miss reads its words whenever it has a victim, even while held by a later stage
  assign bank_read = head_valid & miss & victim_ok;
  assign bank_read_book = head_book;

  // lookup register
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      sort_valid <= 1'b0;
      sort_miss_first <= 1'b0;
    end else if (lookup_advance) begin
      sort_valid <= 1'b1;
      sort_miss_first <= miss;
    end else begin
      sort_valid <= sort_valid & ~sort_advance;
      sort_miss_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_advance) begin
      sort_packet <= head_packet;
      sort_event_kind <= head_event_kind;
      sort_uses_entry <= head_uses_entry;
      sort_clear <= head_clear;
      sort_entry <= miss ? victim : (hit & {TIER_ENTRIES{head_uses_entry}});
      sort_bank <= head_book[1:0];
      sort_add <= (head_event_kind == 2'd0) & (head_op == 2'd0) & ~head_zero;
      sort_modify <= (head_event_kind == 2'd0) & (head_op == 2'd1) & ~head_zero;
      sort_remove <= (head_event_kind == 2'd0) & ((head_op == 2'd2) | head_zero);
    end
  end

  assign sort_side = sort_packet[50];
  assign sort_price = sort_packet[49:34];
  assign sort_quantity = sort_packet[33:18];

  // entry select, registered one-hot
  always_comb begin
    sort_top_in = '0;
    sort_root_in = '0;
    if (sort_miss_first) begin
      sort_top_in = top_read_data[sort_bank];
      sort_root_in = root_read_data[sort_bank][122:0];
    end else begin
      for (int e = 0; e < TIER_ENTRIES; e++) begin
        sort_top_in = sort_top_in | (entry_top[e] & {128{sort_entry[e]}});
        sort_root_in = sort_root_in | (entry_root[e] & {123{sort_entry[e]}});
      end
    end
  end

  // sort stage holds
  assign sort_same_book = (deep_valid & deep_touch & (|(deep_entry & sort_entry)))
                          | (|(chain_held & sort_entry));
  assign sort_advance = sort_valid & deep_accept & ~sort_same_book;
  assign sort_write = sort_advance & sort_uses_entry;
  assign miss_load = sort_valid & ~sort_advance & sort_miss_first;

  assign entry_top_bus = sort_advance ? sort_top_out : sort_top_in;
  assign entry_root_bus = (sort_advance & sort_clear) ? 123'd0 : sort_root_in;

  // write-back, never on the bank a miss reads
  always_comb begin
    for (int e = 0; e < TIER_ENTRIES; e++) begin
      writeback_candidate[e] = entry_valid[e] & (top_dirty[e] | root_dirty[e]) & ~held[e]
                               & ~(bank_read & (entry_tag[e][1:0] == head_book[1:0]));
    end
  end

  always_comb begin
    writeback_select = '0;
    for (int e = TIER_ENTRIES - 1; e >= 0; e--) begin
      if (writeback_candidate[e]) begin
        writeback_select = '0;
        writeback_select[e] = 1'b1;
      end
    end
  end

  assign writeback_valid = |writeback_candidate;

  always_comb begin
    writeback_book = '0;
    writeback_top = 1'b0;
    writeback_root = 1'b0;
    writeback_top_data = '0;
    writeback_root_data = '0;
    for (int e = 0; e < TIER_ENTRIES; e++) begin
      writeback_book = writeback_book | (entry_tag[e] & {10{writeback_select[e]}});
      writeback_top = writeback_top | (top_dirty[e] & writeback_select[e]);
      writeback_root = writeback_root | (root_dirty[e] & writeback_select[e]);
      writeback_top_data = writeback_top_data | (entry_top[e] & {128{writeback_select[e]}});
      writeback_root_data = writeback_root_data | (entry_root[e] & {123{writeback_select[e]}});
    end
  end

  // entries
  for (genvar e = 0; e < TIER_ENTRIES; e++) begin : g_entry
    logic data_enable;
    logic data_clk;
    logic root_enable;
    logic root_clk;
    logic allocate;
    logic sort_load;
    logic deep_load;
    logic root_load;
    logic deep_select;
    logic chain_select;
    logic written_back;
    logic [127:0] top_q;
    logic [122:0] root_q;
    logic [9:0] tag_q;
    logic valid_q;
    logic top_dirty_q;
    logic root_dirty_q;

    assign allocate = lookup_advance & miss & victim[e];
    assign sort_load = (sort_write | miss_load) & sort_entry[e];
    assign deep_load = deep_write & deep_entry[e];
    // The data select leaves out deep_write, which would otherwise fan out
    // to every bit of every entry. While deep holds a deep-tier packet on
    // this entry, sort cannot load it, so the gated clock alone decides
    // whether deep's word is taken.
    assign deep_select = deep_valid & deep_touch & deep_entry[e];
    assign written_back = writeback_select[e];
    assign data_enable = sort_load | deep_load | logic_reset;

    // the chain engines write the root alone, so the root has a gate of its own
    assign root_load = chain_load[e];
    assign chain_select = chain_held[e];
    assign root_enable = data_enable | root_load;

    bookcache_clock_gate u_clock_gate (
      .clk(clk),
      .enable(data_enable),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    bookcache_clock_gate u_root_clock_gate (
      .clk(clk),
      .enable(root_enable),
      .test_enable(scan_en),
      .gated_clk(root_clk)
    );

    always_ff @(posedge data_clk) begin
      if (deep_select) begin
        top_q <= deep_top;
      end else begin
        top_q <= entry_top_bus;
      end
    end

    always_ff @(posedge root_clk) begin
      if (deep_select | chain_select) begin
        root_q <= deep_root;
      end else begin
        root_q <= entry_root_bus;
      end
    end

    always_ff @(posedge clk) begin
      if (logic_reset) begin
        valid_q <= 1'b0;
        top_dirty_q <= 1'b0;
        root_dirty_q <= 1'b0;
      end else begin
        if (allocate) begin
          valid_q <= 1'b1;
        end
        top_dirty_q <= (top_dirty_q & ~written_back)
                        | (sort_write & sort_entry[e] & (sort_top_changed | sort_clear))
                        | (deep_load & deep_top_dirty);
        root_dirty_q <= (root_dirty_q & ~written_back)
                         | (sort_write & sort_entry[e] & sort_clear)
                         | deep_load
                         | root_load;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        tag_q <= head_book;
      end
    end

    assign entry_top[e] = top_q;
    assign entry_root[e] = root_q;
    assign entry_tag[e] = tag_q;
    assign entry_valid[e] = valid_q;
    assign top_dirty[e] = top_dirty_q;
    assign root_dirty[e] = root_dirty_q;

    // an entry is reused only while clean, and never written back while a packet holds it
    always_ff @(posedge clk) begin
      if (!logic_reset) begin
        assert (!(allocate && (top_dirty_q || root_dirty_q || held[e])));
        assert (!(written_back && (sort_load || deep_load || root_load)));
        assert (!((deep_select || chain_select) && sort_load));
        assert (!(deep_load && !deep_select));
        assert (!(root_load && !chain_select));
        assert (!(deep_select && chain_select));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_reset) begin
      assert (!(lookup_advance && head_uses_entry && !miss && ((hit & (hit - 1'b1)) != '0)));
    end
  end

endmodule
