module bookcache_scheduler #(
  parameter int TIER_ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    logic_reset,
  input  logic                    scan_en,

  input  logic                    sort_valid,
  input  logic                    sort_advance,
  input  logic [63:0]             sort_packet,
  input  logic [1:0]              sort_event_kind,
  input  logic                    sort_clear,
  input  logic                    sort_add,
  input  logic                    sort_modify,
  input  logic [TIER_ENTRIES-1:0] sort_entry,
  input  logic [127:0]            sort_top_out,
  input  logic [122:0]            sort_root_in,
  input  logic                    sort_top_changed,
  input  logic                    sort_duplicate,
  input  logic                    sort_missing,
  input  logic [1:0]              sort_deep_op,
  input  logic [31:0]             sort_demoted,
  input  logic [1:0]              sort_target_leaf,
  input  logic                    sort_leaf_read,
  input  logic [9:0]              sort_leaf_block,

  output logic                    deep_accept,
  output logic                    deep_valid,
  output logic                    deep_touch,
  output logic [TIER_ENTRIES-1:0] deep_entry,
  output logic                    deep_write,
  output logic                    deep_top_dirty,
  output logic [127:0]            deep_top,
  output logic [122:0]            deep_root,
  output logic [TIER_ENTRIES-1:0] chain_held,
  output logic [TIER_ENTRIES-1:0] chain_load,

  output logic [3:0]              leaf_read,
  output logic [3:0]              leaf_write,
  output logic [3:0][7:0]         leaf_address,
  output logic [3:0][255:0]       leaf_write_data,
  output logic                    leaf_arriving,
  output logic [1:0]              leaf_arriving_bank,
  output logic [2:0]              leaf_operation,
  output logic                    leaf_side,
  output logic [31:0]             leaf_level,
  input  logic [8:0][31:0]        leaf_result,
  input  logic                    leaf_found,
  input  logic [31:0]             leaf_best,
  input  logic [3:0][255:0]       bank_data,

  output logic                    allocate,
  output logic                    allocate_possible,
  output logic [1:0]              allocate_bank,
  output logic                    release_block,
  output logic                    release_possible,
  output logic [9:0]              released,
  input  logic [3:0]              candidate_valid,
  input  logic [3:0][7:0]         candidate_address,
  input  logic                    map_changed,

  output logic                    event_valid,
  output logic [143:0]            event_data
);

  localparam logic [1:0] SORT_REFILL = 2'd1;
  localparam logic [1:0] SORT_DEMOTE = 2'd2;
  localparam logic [1:0] SORT_ACCESS = 2'd3;

  localparam logic [2:0] DEEP_NONE = 3'd0;
  localparam logic [2:0] DEEP_REFILL = 3'd1;
  localparam logic [2:0] DEEP_DEMOTE = 3'd2;
  localparam logic [2:0] DEEP_ACCESS = 3'd3;
  localparam logic [2:0] DEEP_CLEAR = 3'd4;

  localparam logic [2:0] LEAF_INSERT = 3'd0;
  localparam logic [2:0] LEAF_ADD = 3'd1;
  localparam logic [2:0] LEAF_MODIFY = 3'd2;
  localparam logic [2:0] LEAF_DELETE = 3'd3;
  localparam logic [2:0] LEAF_TAKE = 3'd4;

  localparam logic [1:0] EVENT_BOOK = 2'd0;

  // sort register
  logic [1:0]   deep_kind;
  logic [9:0]   deep_book;
  logic [127:0] deep_levels;
  logic         deep_top_changed;
  logic         deep_duplicate;
  logic         deep_missing;
  logic         event_sent;
  logic [2:0]   deep_op;
  logic [2:0]   deep_leaf_op;
  logic [31:0]  deep_level;
  logic [122:0] root_work;
  logic [1:0]   leaf_index;
  logic         leaf_held;

  // write registers
  logic [1:0]         write_valid;
  logic [1:0][9:0]    write_block;
  logic [1:0][255:0]  write_word;
  logic [1:0]         write_now;
  logic [3:0]         write_pending;
  logic               write_room;
  logic               write_empty;

  // root fields
  logic [2:0]       leaf_count;
  logic [3:0][9:0]  pointer;
  logic [3:0][15:0] boundary;
  logic [3:0][3:0]  fill;
  logic [9:0]       current_block;
  logic [3:0]       current_fill;
  logic             current_full;
  logic             last_leaf;
  logic             later_room;
  logic             earlier_room;

  // step
  logic have_data;
  logic new_leaf;
  logic inserts;
  logic removes;
  logic may_allocate;
  logic may_chain;
  logic may_split;
  logic may_empty;
  logic backward_first;
  logic any_free;
  logic split_ok;
  logic leaf_step;
  logic step_go;
  logic clear_step;
  logic done;
  logic deep_read;
  logic sort_read;
  logic [1:0] read_bank;

  logic inserted;
  logic removed;
  logic updated;
  logic overflow;
  logic [3:0] fill_next;
  logic do_split;
  logic do_backward;
  logic do_forward;
  logic do_empty;
  logic do_new;
  logic step_missing;
  logic step_duplicate;
  logic discarding;
  logic chain_start;
  logic [1:0] load;
  logic [1:0] load_possible;
  logic [1:0][9:0] load_block;
  logic [1:0][255:0] load_word;
  logic [9:0] new_block;
  logic [1:0] preferred_bank;
  logic [3:0] used_banks;
  logic [122:0] root_next;
  logic [31:0] carry_next;
  logic [2:0] leaf_count_next;
  logic [3:0][9:0] pointer_next;
  logic [3:0][15:0] boundary_next;
  logic [3:0][3:0] fill_next_all;
  logic [15:0] boundary_current;
  logic [7:0][31:0] kept;
  logic [1:0] first_index;

  // chain engines
  logic [1:0]                       chain_busy;
  logic [1:0]                       chain_select;
  logic [1:0]                       chain_start_read;
  logic [1:0]                       chain_begin;
  logic [1:0]                       chain_want;
  logic [1:0][9:0]                  chain_read_block;
  logic [1:0]                       chain_read;
  logic [1:0][1:0]                  chain_bank;
  logic [1:0]                       chain_write_valid;
  logic [1:0][9:0]                  chain_write_block;
  logic [1:0][255:0]                chain_write_word;
  logic [1:0]                       chain_write_now;
  logic [1:0][TIER_ENTRIES-1:0]     chain_entry;
  logic [1:0]                       chain_root_owed;
  logic [1:0][122:0]                chain_root;
  logic [1:0]                       chain_root_taken;
  logic                             engines_full;
  logic [9:0]                       first_block;
  logic [3:0]                       bank_written;

  // root fields
  assign pointer = root_work[39:0];
  assign boundary = root_work[103:40];
  assign fill = root_work[119:104];
  assign leaf_count = root_work[122:120];
  assign current_block = pointer[leaf_index];
  assign current_fill = fill[leaf_index];
  assign current_full = current_fill[3];
  assign last_leaf = ({1'b0, leaf_index} == (leaf_count - 3'd1));

  always_comb begin
    later_room = 1'b0;
    earlier_room = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if ((j[2:0] < leaf_count) & ~fill[j][3]) begin
        if (j[1:0] > leaf_index) begin
          later_room = 1'b1;
        end
        if (j[1:0] < leaf_index) begin
          earlier_room = 1'b1;
        end
      end
    end
  end

  // write registers drain at once, the first one first on a shared bank
  assign write_now[0] = write_valid[0];
  assign write_now[1] = write_valid[1] & ~(write_valid[0] & (write_block[0][1:0] == write_block[1][1:0]));
  assign write_room = ~(write_valid[0] & write_valid[1] & ~write_now[1]);
  assign write_empty = ~(|write_valid) & ~(|chain_write_valid);

  // the engines' write registers take a bank that W0 and W1 leave free, engine 0 first
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_written[b] = (write_now[0] & (write_block[0][1:0] == b[1:0]))
                        | (write_now[1] & (write_block[1][1:0] == b[1:0]));
    end
  end

  assign chain_write_now[0] = chain_write_valid[0] & ~bank_written[chain_write_block[0][1:0]];
  assign chain_write_now[1] = chain_write_valid[1] & ~bank_written[chain_write_block[1][1:0]]
                              & ~(chain_write_now[0] & (chain_write_block[0][1:0] == chain_write_block[1][1:0]));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_pending[b] = (write_valid[0] & (write_block[0][1:0] == b[1:0]))
                         | (write_valid[1] & (write_block[1][1:0] == b[1:0]))
                         | (chain_write_valid[0] & (chain_write_block[0][1:0] == b[1:0]))
                         | (chain_write_valid[1] & (chain_write_block[1][1:0] == b[1:0]));
    end
  end

  // step conditions from registered state only
  assign have_data = leaf_arriving | leaf_held;
  assign new_leaf = (leaf_count == 3'd0);
  assign inserts = (deep_leaf_op == LEAF_INSERT) | (deep_leaf_op == LEAF_ADD);
  assign removes = (deep_leaf_op == LEAF_TAKE) | (deep_leaf_op == LEAF_DELETE);
  assign any_free = |candidate_valid;
  assign split_ok = (leaf_count != 3'd4) & any_free;
  assign may_allocate = inserts & (new_leaf | (current_full & (leaf_count != 3'd4)));
  assign may_chain = inserts & ~new_leaf & current_full & ~split_ok & (~last_leaf | earlier_room);
  assign may_split = inserts & ~new_leaf & current_full & split_ok;
  assign may_empty = removes & ~new_leaf & (current_fill == 4'd1);
  assign backward_first = ~later_room & earlier_room;
  assign leaf_step = deep_valid & ((deep_op == DEEP_REFILL) | (deep_op == DEEP_DEMOTE) | (deep_op == DEEP_ACCESS));

  // a packet that may chain waits while both engines are busy
  assign engines_full = &chain_busy;
  assign step_go = leaf_step & (new_leaf | have_data) & write_room & ~(map_changed & may_allocate)
                   & ~(engines_full & may_chain);
  assign clear_step = deep_valid & (deep_op == DEEP_CLEAR) & ~new_leaf & write_empty;

  always_comb begin
    if (!deep_valid) begin
      done = 1'b0;
    end else if (deep_op == DEEP_NONE) begin
      done = 1'b1;
    end else if (deep_op == DEEP_CLEAR) begin
      done = new_leaf | (clear_step & last_leaf);
    end else begin
      done = step_go;
    end
  end

  assign deep_accept = ~deep_valid | done;

  // leaf network request
  assign leaf_operation = deep_leaf_op;
  assign leaf_level = deep_level;
  assign leaf_side = deep_book[0];

  // outcome of one step
  assign inserted = (deep_leaf_op == LEAF_INSERT) | ((deep_leaf_op == LEAF_ADD) & ~leaf_found);
  assign removed = (deep_leaf_op == LEAF_TAKE) | ((deep_leaf_op == LEAF_DELETE) & leaf_found);
  assign updated = ((deep_leaf_op == LEAF_ADD) | (deep_leaf_op == LEAF_MODIFY)) & leaf_found;
  assign overflow = inserted & current_full;
  assign fill_next = current_fill + {3'd0, inserted} - {3'd0, removed};

  assign do_new = step_go & new_leaf;
  assign do_split = step_go & ~new_leaf & overflow & split_ok;
  assign do_backward = step_go & ~new_leaf & overflow & ~split_ok & backward_first;
  assign do_forward = step_go & ~new_leaf & overflow & ~split_ok & ~backward_first & ~last_leaf;
  assign do_empty = step_go & ~new_leaf & removed & (fill_next == 4'd0);
  assign step_missing = step_go & ~new_leaf & ((deep_leaf_op == LEAF_MODIFY) | (deep_leaf_op == LEAF_DELETE)) & ~leaf_found;
  assign step_duplicate = step_go & ~new_leaf & (deep_leaf_op == LEAF_ADD) & leaf_found;
  assign chain_start = do_forward | do_backward;

  // a chain that finds no room anywhere ends in a drop, so the discard is known at the first step
  assign discarding = (do_new & ~any_free)
                      | (step_go & ~new_leaf & overflow & ~split_ok & ~later_room & ~earlier_room);

  // block for a new leaf, from a bank that holds none of the book's leaves
  // when one is free, else from another bank than the full leaf's
  always_comb begin
    used_banks = 4'd0;
    for (int j = 0; j < 4; j++) begin
      if (j[2:0] < leaf_count) begin
        used_banks[pointer[j][1:0]] = 1'b1;
      end
    end
  end

  always_comb begin
    preferred_bank = new_leaf ? 2'd3 : current_block[1:0];
    allocate_bank = preferred_bank;
    for (int offset = 3; offset >= 1; offset--) begin
      if (candidate_valid[preferred_bank + offset[1:0]]) begin
        allocate_bank = preferred_bank + offset[1:0];
      end
    end
    for (int offset = 3; offset >= 1; offset--) begin
      if (candidate_valid[preferred_bank + offset[1:0]] & ~used_banks[preferred_bank + offset[1:0]]) begin
        allocate_bank = preferred_bank + offset[1:0];
      end
    end
  end

  assign new_block = {candidate_address[allocate_bank], allocate_bank};
  assign allocate = do_split | (do_new & any_free);
  assign allocate_possible = step_go & (new_leaf | may_split);

  // leaf words to write
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      kept[k] = do_backward ? leaf_result[k + 1] : leaf_result[k];
    end
  end

  always_comb begin
    load = 2'b00;
    load_block[0] = current_block;
    load_block[1] = new_block;
    load_word[0] = kept;
    load_word[1] = {128'd0, leaf_result[8:5]};
    if (do_new) begin
      load[0] = any_free;
      load_block[0] = new_block;
      load_word[0] = {224'd0, deep_level};
    end else if (do_split) begin
      load = 2'b11;
      load_word[0] = {96'd0, leaf_result[4:0]};
    end else if (step_go & (inserted | removed | updated) & ~do_empty) begin
      load[0] = 1'b1;
    end
  end

  // root after the step
  assign boundary_current = do_backward ? leaf_result[1][31:16] : leaf_result[0][31:16];

  always_comb begin
    pointer_next = pointer;
    boundary_next = boundary;
    fill_next_all = fill;
    leaf_count_next = leaf_count;
    if (do_new) begin
      if (any_free) begin
        pointer_next[0] = new_block;
        boundary_next[0] = deep_level[31:16];
        fill_next_all[0] = 4'd1;
        leaf_count_next = 3'd1;
      end
    end else if (do_empty) begin
      for (int j = 0; j < 4; j++) begin
        if (j[1:0] >= leaf_index) begin
          pointer_next[j] = (j == 3) ? 10'd0 : pointer[(j == 3) ? 3 : j + 1];
          boundary_next[j] = (j == 3) ? 16'd0 : boundary[(j == 3) ? 3 : j + 1];
          fill_next_all[j] = (j == 3) ? 4'd0 : fill[(j == 3) ? 3 : j + 1];
        end
      end
      leaf_count_next = leaf_count - 3'd1;
    end else if (do_split) begin
      for (int j = 1; j < 4; j++) begin
        if (j[1:0] > leaf_index + 2'd1) begin
          pointer_next[j] = pointer[j - 1];
          boundary_next[j] = boundary[j - 1];
          fill_next_all[j] = fill[j - 1];
        end else if (j[1:0] == leaf_index + 2'd1) begin
          pointer_next[j] = new_block;
          boundary_next[j] = leaf_result[5][31:16];
          fill_next_all[j] = 4'd4;
        end
      end
      boundary_next[leaf_index] = boundary_current;
      fill_next_all[leaf_index] = 4'd5;
      leaf_count_next = leaf_count + 3'd1;
    end else if (step_go & ~new_leaf) begin
      boundary_next[leaf_index] = boundary_current;
      fill_next_all[leaf_index] = overflow ? 4'd8 : fill_next;
    end
  end

  assign root_next = {leaf_count_next, fill_next_all, boundary_next, pointer_next};
  assign carry_next = backward_first ? leaf_result[0] : leaf_result[8];
  assign first_index = backward_first ? leaf_index - 2'd1 : leaf_index + 2'd1;

  // frees, one a cycle
  assign release_block = do_empty | clear_step;
  assign release_possible = (step_go & may_empty) | clear_step;
  assign released = current_block;

  // chain engines
  // Deep makes the first step of a chain and hands the rest to a free
  // engine, engine 0 first. The engine's first read goes out with deep's
  // step and is wasted when the target leaf turns out to hold the price.
  // Both come from the busy bits of the step cycle, so the engine that
  // issued the first read is the one that takes the chain.
  assign chain_select[0] = ~chain_busy[0];
  assign chain_select[1] = chain_busy[0] & ~chain_busy[1];
  assign chain_start_read = {2{step_go & may_chain}} & chain_select;
  assign chain_begin = {2{chain_start}} & chain_select;
  assign first_block = pointer[first_index];

  for (genvar c = 0; c < 2; c++) begin : g_chain
    bookcache_chain #(
      .TIER_ENTRIES(TIER_ENTRIES)
    ) u_chain (
      .clk(clk),
      .logic_reset(logic_reset),
      .scan_en(scan_en),
      .start_read(chain_start_read[c]),
      .start(chain_begin[c]),
      .start_entry(deep_entry),
      .start_root(root_next),
      .start_block(first_block),
      .start_index(first_index),
      .start_backward(backward_first),
      .start_carry(carry_next),
      .read_want(chain_want[c]),
      .read_block(chain_read_block[c]),
      .read_grant(chain_read[c]),
      .bank_data(bank_data),
      .write_valid(chain_write_valid[c]),
      .write_block(chain_write_block[c]),
      .write_word(chain_write_word[c]),
      .write_now(chain_write_now[c]),
      .busy(chain_busy[c]),
      .entry(chain_entry[c]),
      .root_owed(chain_root_owed[c]),
      .root(chain_root[c]),
      .root_taken(chain_root_taken[c])
    );

    assign chain_bank[c] = chain_read_block[c][1:0];
  end

  // root write over deep's entry bus
  // Deep writes an entry only in the cycle its packet leaves, and step_go
  // comes from registered state alone, so the grant never waits on leaf read
  // data. A packet waiting in deep for an engine writes nothing, which frees
  // the bus for the engines.
  assign chain_root_taken[0] = chain_root_owed[0] & ~deep_write;
  assign chain_root_taken[1] = chain_root_owed[1] & ~deep_write & ~chain_root_owed[0];

  always_comb begin
    chain_held = '0;
    chain_load = '0;
    for (int c = 0; c < 2; c++) begin
      if (chain_busy[c]) begin
        chain_held = chain_held | chain_entry[c];
      end
      if (chain_root_taken[c]) begin
        chain_load = chain_load | chain_entry[c];
      end
    end
  end

  // leaf bank arbitration
  // Writes come first, then engine 0, engine 1, deep's retry and sort.
  // A read that meets a pending write in its bank waits and is issued again.
  assign chain_read[0] = chain_want[0] & ~write_pending[chain_bank[0]];
  assign chain_read[1] = chain_want[1] & ~write_pending[chain_bank[1]]
                         & ~(chain_read[0] & (chain_bank[0] == chain_bank[1]));
  assign read_bank = current_block[1:0];
  assign deep_read = leaf_step & ~new_leaf & ~have_data & ~write_pending[read_bank]
                     & ~(chain_read[0] & (chain_bank[0] == read_bank))
                     & ~(chain_read[1] & (chain_bank[1] == read_bank));
  assign sort_read = sort_valid & sort_leaf_read & ~write_pending[sort_leaf_block[1:0]] & ~deep_read
                     & ~(chain_read[0] & (chain_bank[0] == sort_leaf_block[1:0]))
                     & ~(chain_read[1] & (chain_bank[1] == sort_leaf_block[1:0]));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      leaf_write[b] = bank_written[b]
                      | (chain_write_now[0] & (chain_write_block[0][1:0] == b[1:0]))
                      | (chain_write_now[1] & (chain_write_block[1][1:0] == b[1:0]));
      leaf_read[b] = (chain_read[0] & (chain_bank[0] == b[1:0]))
                     | (chain_read[1] & (chain_bank[1] == b[1:0]))
                     | (deep_read & (read_bank == b[1:0]))
                     | (sort_read & (sort_leaf_block[1:0] == b[1:0]));
      if (write_now[0] & (write_block[0][1:0] == b[1:0])) begin
        leaf_address[b] = write_block[0][9:2];
        leaf_write_data[b] = write_word[0];
      end else if (write_valid[1] & (write_block[1][1:0] == b[1:0])) begin
        leaf_address[b] = write_block[1][9:2];
        leaf_write_data[b] = write_word[1];
      end else if (chain_write_now[0] & (chain_write_block[0][1:0] == b[1:0])) begin
        leaf_address[b] = chain_write_block[0][9:2];
        leaf_write_data[b] = chain_write_word[0];
      end else if (chain_write_valid[1] & (chain_write_block[1][1:0] == b[1:0])) begin
        leaf_address[b] = chain_write_block[1][9:2];
        leaf_write_data[b] = chain_write_word[1];
      end else if (chain_read[0] & (chain_bank[0] == b[1:0])) begin
        leaf_address[b] = chain_read_block[0][9:2];
        leaf_write_data[b] = write_word[1];
      end else if (chain_read[1] & (chain_bank[1] == b[1:0])) begin
        leaf_address[b] = chain_read_block[1][9:2];
        leaf_write_data[b] = write_word[1];
      end else begin
        leaf_address[b] = deep_read ? current_block[9:2] : sort_leaf_block[9:2];
        leaf_write_data[b] = write_word[1];
      end
    end
  end

  // sort register
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      deep_valid <= 1'b0;
      event_sent <= 1'b0;
      leaf_arriving <= 1'b0;
      leaf_held <= 1'b0;
    end else if (sort_advance) begin
      deep_valid <= 1'b1;
      event_sent <= 1'b0;
      leaf_arriving <= sort_read;
      leaf_held <= 1'b0;
    end else begin
      deep_valid <= deep_valid & ~done;
      event_sent <= event_sent | event_valid;
      leaf_arriving <= deep_read;
      leaf_held <= have_data & ~step_go;
    end
  end

  always_ff @(posedge clk) begin
    if (sort_advance) begin
      deep_kind <= sort_event_kind;
      deep_book <= sort_packet[59:50];
      deep_levels <= (sort_event_kind == EVENT_BOOK) ? sort_top_out : {64'd0, sort_packet};
      deep_top_changed <= sort_top_changed;
      deep_duplicate <= sort_duplicate;
      deep_missing <= sort_missing;
      deep_entry <= sort_entry;
      root_work <= sort_root_in;
      leaf_index <= sort_clear ? 2'd0 : sort_target_leaf;
      leaf_arriving_bank <= sort_leaf_block[1:0];
      deep_level <= (sort_deep_op == SORT_DEMOTE) ? sort_demoted : sort_packet[49:18];
      if (sort_clear) begin
        deep_op <= DEEP_CLEAR;
      end else begin
        deep_op <= {1'b0, sort_deep_op};
      end
      case (sort_deep_op)
        SORT_REFILL: deep_leaf_op <= LEAF_TAKE;
        SORT_DEMOTE: deep_leaf_op <= LEAF_INSERT;
        SORT_ACCESS: deep_leaf_op <= sort_add ? LEAF_ADD : (sort_modify ? LEAF_MODIFY : LEAF_DELETE);
        default: deep_leaf_op <= LEAF_INSERT;
      endcase
    end else begin
      if (deep_read) begin
        leaf_arriving_bank <= read_bank;
      end
      if (clear_step) begin
        leaf_index <= leaf_index + 2'd1;
      end
    end
  end

  // write registers
  // The gates open on any step that may load, from registered state alone, so
  // that their enables stay off the leaf read data. Deep does not step while W1
  // holds an unwritten word, and a word loaded by a step that writes nothing
  // stays invalid.
  assign load_possible[0] = step_go;
  assign load_possible[1] = step_go & may_split;

  for (genvar s = 0; s < 2; s++) begin : g_write
    logic word_enable;
    logic word_clk;

    assign word_enable = load_possible[s] | logic_reset;

    bookcache_clock_gate u_clock_gate (
      .clk(clk),
      .enable(word_enable),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      write_word[s] <= load_word[s];
    end

    always_ff @(posedge clk) begin
      if (logic_reset) begin
        write_valid[s] <= 1'b0;
      end else begin
        write_valid[s] <= (write_valid[s] & ~write_now[s]) | load[s];
      end
      if (load[s]) begin
        write_block[s] <= load_block[s];
      end
    end
  end

  // entry update and event
  assign deep_touch = (deep_op != DEEP_NONE);
  assign deep_write = done & leaf_step;
  assign deep_top_dirty = (deep_op == DEEP_REFILL);
  assign deep_top = (deep_op == DEEP_REFILL) ? {leaf_best, deep_levels[95:0]} : deep_levels;
  assign deep_root = (|chain_root_taken) ? chain_root[~chain_root_owed[0]] : root_next;

  assign event_valid = deep_valid & ~event_sent & ((deep_op == DEEP_NONE) | (deep_op == DEEP_CLEAR) | step_go);

  always_comb begin
    if (deep_kind == EVENT_BOOK) begin
      event_data = {EVENT_BOOK, deep_top_changed, discarding, deep_missing | step_missing,
                    deep_duplicate | step_duplicate, deep_book, deep_top};
    end else begin
      event_data = {deep_kind, 14'd0, deep_levels};
    end
  end

  // write registers never overflow, gates cover their loads, one read a bank, chains end, one event a packet
  always_ff @(posedge clk) begin
    if (!logic_reset) begin
      assert (!(load[0] && write_valid[0] && !write_now[0]));
      assert (!(load[1] && write_valid[1] && !write_now[1]));
      assert (!(load_possible[1] && write_valid[1] && !write_now[1]));
      assert (!(load[0] && !load_possible[0]));
      assert (!(load[1] && !load_possible[1]));
      assert (!(allocate && !allocate_possible));
      assert (!(release_block && !release_possible));
      assert (!(|(leaf_read & leaf_write)));
      assert (!(write_valid[0] && write_valid[1] && (write_block[0] == write_block[1])));
      assert (!(sort_advance && deep_valid && !done));
      assert (!(chain_start && engines_full));
      assert (!(chain_busy[0] && chain_busy[1] && (chain_entry[0] == chain_entry[1])));
      assert (!(deep_valid && deep_touch && (|(deep_entry & chain_held))));
      assert (!(chain_write_valid[0] && chain_write_valid[1] && (chain_write_block[0] == chain_write_block[1])));
      assert (!(event_valid && event_sent));
      assert (!(done && !event_sent && !event_valid));
    end
  end

endmodule
