package bookcache_model_pkg;

  localparam int BOOKS = 1024;
  localparam int BLOCKS = 1024;
  localparam int LEAVES = 4;
  localparam int LEAF_LEVELS = 8;

  typedef struct {
    bit refill;
    bit demote;
    bit deep_access;
    bit split;
    bit forward_chain;
    bit backward_chain;
    bit discard;
    int hops;
    int allocated;
    int freed;
  } step_t;

  class bookcache_model;
    bit [31:0] top[BOOKS][4];
    bit [31:0] leaf[BOOKS][LEAVES][LEAF_LEVELS];
    int fill[BOOKS][LEAVES];
    int leaves[BOOKS];
    int free_blocks;
    bit [511:0] enables;
    step_t step;

    int splits;
    int forward_chains;
    int backward_chains;
    int discards;
    int refills;
    int demotes;
    int allocations;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (top[b]) begin
        leaves[b] = 0;
        for (int i = 0; i < 4; i++)
          top[b][i] = 0;
        for (int l = 0; l < LEAVES; l++) begin
          fill[b][l] = 0;
          for (int i = 0; i < LEAF_LEVELS; i++)
            leaf[b][l][i] = 0;
        end
      end
      free_blocks = BLOCKS;
      enables = '0;
      splits = 0;
      forward_chains = 0;
      backward_chains = 0;
      discards = 0;
      refills = 0;
      demotes = 0;
      allocations = 0;
    endfunction

    static function bit better(bit side, bit [15:0] a, bit [15:0] b);
      return side ? (a < b) : (a > b);
    endfunction

    static function bit [15:0] price_of(bit [31:0] level);
      return level[31:16];
    endfunction

    // queries for the bench

    function bit [127:0] top_word(int b);
      return {top[b][3], top[b][2], top[b][1], top[b][0]};
    endfunction

    function int top_count(int b);
      int count = 0;
      for (int i = 0; i < 4; i++)
        if (top[b][i][15:0] != 0)
          count++;
      return count;
    endfunction

    function int depth(int b);
      int count = top_count(b);
      for (int l = 0; l < leaves[b]; l++)
        count += fill[b][l];
      return count;
    endfunction

    function int deep_count(int b);
      return depth(b) - top_count(b);
    endfunction

    // level n of the book, best first over top and leaves
    function bit [31:0] level_at(int b, int n);
      int tc = top_count(b);
      if (n < tc)
        return top[b][n];
      n -= tc;
      for (int l = 0; l < leaves[b]; l++) begin
        if (n < fill[b][l])
          return leaf[b][l][n];
        n -= fill[b][l];
      end
      return 0;
    endfunction

    function bit present(int b, bit [15:0] price);
      int where_leaf;
      int where_index;
      find(b, price, where_leaf, where_index);
      return where_leaf != -2;
    endfunction

    function bit enabled(int series);
      return enables[series];
    endfunction

    // location of a price: leaf -1 is the top word, -2 absent
    function void find(int b, bit [15:0] price, output int where_leaf, output int where_index);
      where_leaf = -2;
      where_index = 0;
      for (int i = 0; i < 4; i++)
        if (top[b][i][15:0] != 0 && price_of(top[b][i]) == price) begin
          where_leaf = -1;
          where_index = i;
          return;
        end
      for (int l = 0; l < leaves[b]; l++)
        for (int i = 0; i < fill[b][l]; i++)
          if (price_of(leaf[b][l][i]) == price) begin
            where_leaf = l;
            where_index = i;
            return;
          end
    endfunction

    // leaf helpers

    function void get_leaf(int b, int l, ref bit [31:0] levels[$]);
      levels.delete();
      for (int i = 0; i < fill[b][l]; i++)
        levels.push_back(leaf[b][l][i]);
    endfunction

    function void put_leaf(int b, int l, bit [31:0] levels[$]);
      fill[b][l] = levels.size();
      for (int i = 0; i < LEAF_LEVELS; i++)
        leaf[b][l][i] = (i < levels.size()) ? levels[i] : 32'h0;
    endfunction

    function void insert_ordered(bit side, ref bit [31:0] levels[$], input bit [31:0] level);
      int position = levels.size();
      for (int i = 0; i < levels.size(); i++)
        if (better(side, price_of(level), price_of(levels[i]))) begin
          position = i;
          break;
        end
      levels.insert(position, level);
    endfunction

    function void open_leaf(int b, int l);
      for (int m = leaves[b]; m > l; m--) begin
        fill[b][m] = fill[b][m - 1];
        leaf[b][m] = leaf[b][m - 1];
      end
      leaves[b]++;
    endfunction

    function void close_leaf(int b, int l);
      for (int m = l; m < leaves[b] - 1; m++) begin
        fill[b][m] = fill[b][m + 1];
        leaf[b][m] = leaf[b][m + 1];
      end
      leaves[b]--;
      fill[b][leaves[b]] = 0;
      for (int i = 0; i < LEAF_LEVELS; i++)
        leaf[b][leaves[b]][i] = 0;
      free_blocks++;
      step.freed++;
    endfunction

    // worst level of leaf first..last passes to the front of the next leaf
    function bit [31:0] pass_forward(int b, int first, int last, bit [31:0] carry);
      bit [31:0] levels[$];
      for (int m = first; m <= last; m++) begin
        get_leaf(b, m, levels);
        levels.push_front(carry);
        carry = levels.pop_back();
        put_leaf(b, m, levels);
      end
      return carry;
    endfunction

    function void deep_insert(int b, bit side, bit [31:0] level, int target);
      bit [31:0] levels[$];
      int n = leaves[b];
      int nearest;

      step.deep_access = 1;

      // first deep level
      if (n == 0) begin
        if (free_blocks > 0) begin
          free_blocks--;
          step.allocated++;
          allocations++;
          leaves[b] = 1;
          levels.push_back(level);
          put_leaf(b, 0, levels);
        end else begin
          step.discard = 1;
        end
        return;
      end

      get_leaf(b, target, levels);
      insert_ordered(side, levels, level);
      if (levels.size() <= LEAF_LEVELS) begin
        put_leaf(b, target, levels);
        return;
      end

      // split 5 and 4
      if (n < LEAVES && free_blocks > 0) begin
        bit [31:0] worse[$];
        for (int i = 0; i < 4; i++)
          worse.push_front(levels.pop_back());
        free_blocks--;
        step.allocated++;
        step.split = 1;
        allocations++;
        splits++;
        open_leaf(b, target + 1);
        put_leaf(b, target, levels);
        put_leaf(b, target + 1, worse);
        return;
      end

      // chain toward a later leaf with room
      nearest = -1;
      for (int m = target + 1; m < n; m++)
        if (fill[b][m] < LEAF_LEVELS) begin
          nearest = m;
          break;
        end
      if (nearest >= 0) begin
        bit [31:0] carry = levels.pop_back();
        put_leaf(b, target, levels);
        if (nearest > target + 1)
          carry = pass_forward(b, target + 1, nearest - 1, carry);
        get_leaf(b, nearest, levels);
        levels.push_front(carry);
        put_leaf(b, nearest, levels);
        step.forward_chain = 1;
        step.hops = nearest - target;
        forward_chains++;
        return;
      end

      // chain toward an earlier leaf with room
      for (int m = target - 1; m >= 0; m--)
        if (fill[b][m] < LEAF_LEVELS) begin
          nearest = m;
          break;
        end
      if (nearest >= 0) begin
        bit [31:0] carry = levels.pop_front();
        put_leaf(b, target, levels);
        for (int m = target - 1; m > nearest; m--) begin
          get_leaf(b, m, levels);
          levels.push_back(carry);
          carry = levels.pop_front();
          put_leaf(b, m, levels);
        end
        get_leaf(b, nearest, levels);
        levels.push_back(carry);
        put_leaf(b, nearest, levels);
        step.backward_chain = 1;
        step.hops = target - nearest;
        backward_chains++;
        return;
      end

      // no room anywhere: the book's worst level goes
      begin
        bit [31:0] carry = levels.pop_back();
        put_leaf(b, target, levels);
        if (target < n - 1)
          carry = pass_forward(b, target + 1, n - 1, carry);
        step.discard = 1;
        step.hops = n - 1 - target;
      end
    endfunction

    function void insert_level(int b, bit side, bit [31:0] level);
      int count = top_count(b);
      bit [15:0] price = price_of(level);

      if (count < 4 || better(side, price, price_of(top[b][3]))) begin
        bit [31:0] levels[$];
        bit [31:0] demoted;
        for (int i = 0; i < count; i++)
          levels.push_back(top[b][i]);
        insert_ordered(side, levels, level);
        demoted = (levels.size() > 4) ? levels.pop_back() : 32'h0;
        for (int i = 0; i < 4; i++)
          top[b][i] = (i < levels.size()) ? levels[i] : 32'h0;
        if (demoted != 0) begin
          step.demote = 1;
          demotes++;
          deep_insert(b, side, demoted, 0);
        end
      end else begin
        int target = 0;
        for (int l = 0; l < leaves[b]; l++)
          if (better(side, price_of(leaf[b][l][0]), price))
            target = l;
        deep_insert(b, side, level, target);
      end
    endfunction

    function void remove_level(int b, int where_leaf, int where_index);
      bit [31:0] levels[$];
      if (where_leaf == -1) begin
        for (int i = where_index; i < 3; i++)
          top[b][i] = top[b][i + 1];
        top[b][3] = 0;
        if (leaves[b] > 0) begin
          get_leaf(b, 0, levels);
          top[b][3] = levels.pop_front();
          put_leaf(b, 0, levels);
          step.refill = 1;
          step.deep_access = 1;
          refills++;
          if (levels.size() == 0)
            close_leaf(b, 0);
        end
      end else begin
        get_leaf(b, where_leaf, levels);
        levels.delete(where_index);
        put_leaf(b, where_leaf, levels);
        step.deep_access = 1;
        if (levels.size() == 0)
          close_leaf(b, where_leaf);
      end
    endfunction

    function void set_quantity(int b, int where_leaf, int where_index, bit [15:0] quantity);
      if (where_leaf == -1) begin
        top[b][where_index][15:0] = quantity;
      end else begin
        leaf[b][where_leaf][where_index][15:0] = quantity;
        step.deep_access = 1;
      end
    endfunction

    function void clear_book(int b);
      free_blocks += leaves[b];
      step.freed += leaves[b];
      leaves[b] = 0;
      for (int i = 0; i < 4; i++)
        top[b][i] = 0;
      for (int l = 0; l < LEAVES; l++) begin
        fill[b][l] = 0;
        for (int i = 0; i < LEAF_LEVELS; i++)
          leaf[b][l][i] = 0;
      end
    endfunction

    static function bit [143:0] answer(bit [1:0] kind, bit [63:0] packet);
      return {kind, 78'h0, packet};
    endfunction

    // one accepted packet in, its event out
    function bit [143:0] process(bit [63:0] packet);
      bit [1:0] kind = packet[63:62];
      bit [1:0] op = packet[61:60];
      bit [8:0] series = packet[59:51];
      bit side = packet[50];
      int b = {series, side};
      bit [15:0] price = packet[49:34];
      bit [15:0] quantity = packet[33:18];
      bit [127:0] old_top;
      bit [127:0] new_top;
      bit duplicate = 0;
      bit missing = 0;
      int where_leaf;
      int where_index;

      step = '{default: 0};

      // configuration
      if (kind == 2'd1) begin
        case (op)
          2'd0: begin
            enables[packet[59:56] * 32 +: 32] = packet[31:0];
            return answer(2'd1, packet);
          end
          2'd1: begin
            clear_book(b);
            return answer(2'd1, packet);
          end
          default: return answer(2'd2, packet);
        endcase
      end

      if (kind != 2'd0 || op == 2'd3 || !enables[series])
        return answer(2'd2, packet);

      // level update
      old_top = top_word(b);
      find(b, price, where_leaf, where_index);
      if (op == 2'd2 || quantity == 0) begin
        if (where_leaf == -2)
          missing = 1;
        else
          remove_level(b, where_leaf, where_index);
      end else if (op == 2'd1) begin
        if (where_leaf == -2)
          missing = 1;
        else
          set_quantity(b, where_leaf, where_index, quantity);
      end else begin
        if (where_leaf == -2) begin
          insert_level(b, side, {price, quantity});
        end else begin
          set_quantity(b, where_leaf, where_index, quantity);
          duplicate = 1;
        end
      end
      new_top = top_word(b);
      if (step.discard)
        discards++;
      return {2'd0, new_top != old_top, step.discard, missing, duplicate, b[9:0], new_top};
    endfunction

    // invariants of the tier rules, for the bench
    function string check_book(int b);
      bit side = b[0];
      int count = top_count(b);
      bit [31:0] previous;
      int n = 0;
      for (int i = 0; i < 4; i++)
        if ((i < count) != (top[b][i][15:0] != 0))
          return "top word not packed";
      if (leaves[b] > 0 && count < 4)
        return "deep levels under a partial top word";
      for (int l = 0; l < leaves[b]; l++)
        if (fill[b][l] < 1 || fill[b][l] > LEAF_LEVELS)
          return $sformatf("leaf %0d fill %0d", l, fill[b][l]);
      for (int i = 0; i < depth(b); i++) begin
        bit [31:0] level = level_at(b, i);
        if (level[15:0] == 0)
          return "empty level inside the book";
        if (i > 0 && !better(side, price_of(previous), price_of(level)))
          return $sformatf("levels %0d and %0d out of order", i - 1, i);
        previous = level;
      end
      if (depth(b) > 36)
        return "more than 36 levels";
      return "";
    endfunction

    function int used_blocks();
      int count = 0;
      foreach (leaves[b])
        count += leaves[b];
      return count;
    endfunction

  endclass

endpackage
