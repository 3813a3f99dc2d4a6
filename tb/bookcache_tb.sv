module bookcache_tb;
  import bookcache_model_pkg::*;

  logic clk = 0;
  logic rst_n;
  logic upd_valid = 0;
  logic [63:0] upd_data = '0;
  logic upd_ready;
  logic evt_valid;
  logic [143:0] evt_data;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  localparam int STALL_LIMIT = 2000;
  localparam int SWEEP_CYCLES = 256;
  localparam int READY_EDGES = SWEEP_CYCLES + 3;
  localparam int READY_LIMIT = 272;
  localparam int LATENCY_LIMIT = 7;
  localparam int LATENCY = 5;
  localparam int ENTRIES = 8;

  typedef struct {
    bit [63:0] packet;
    bit [143:0] event_data;
    longint accept_edge;
    int bound;
    string what;
  } expected_t;

  bookcache_model model;
  expected_t expected[$];
  bit [63:0] history[$];
  longint history_edge[$];

  real period_ns = 1.25;
  string test_name = "random";
  int seed = 1;
  longint edge_limit = 400000;

  longint edge_count = 0;
  bit judge = 0;
  bit in_reset = 0;
  int low_edges = 0;
  longint reset_edge = 0;
  longint release_edge = 0;
  longint ready_edge = 0;
  longint first_accept = 0;
  int resets = 0;
  int stall_edges = 0;
  int quiet_edges = 0;

  longint accepted = 0;
  longint received = 0;
  longint dropped = 0;
  bit [143:0] last_expected;
  bit check_invariants = 0;
  int last_latency = 0;
  int recent_latency[$];
  int timed_max = 0;
  string slow[$];
  int gap_percent = 0;
  int gap_max = 3;
  int latency_bound = 0;
  string bound_what = "";

  // clock

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // reporting

  function automatic string level_text(bit [31:0] level);
    return $sformatf("%0d/%0d", level[31:16], level[15:0]);
  endfunction

  function automatic string event_text(bit [143:0] data);
    if (data[143:142] != 2'd0)
      return $sformatf("kind %0d packet %h rest %h", data[143:142], data[63:0], data[141:64]);
    return $sformatf("book %0d flags t%0d x%0d m%0d d%0d levels %s %s %s %s", data[137:128], data[141], data[140],
                     data[139], data[138], level_text(data[31:0]), level_text(data[63:32]), level_text(data[95:64]),
                     level_text(data[127:96]));
  endfunction

  function automatic string packet_text(bit [63:0] packet);
    if (packet[63:62] == 2'd0)
      return $sformatf("%h (op %0d book %0d price %0d qty %0d)", packet, packet[61:60], packet[59:50], packet[49:34],
                       packet[33:18]);
    if (packet[63:62] == 2'd1)
      return $sformatf("%h (config %0d)", packet, packet[61:60]);
    return $sformatf("%h (kind %0d)", packet, packet[63:62]);
  endfunction

  task automatic fail(string reason);
    $display("at edge %0d, test %s: %s", edge_count, test_name, reason);
    $display("recent packets, oldest first:");
    foreach (history[i])
      $display("  edge %0d  %s", history_edge[i], packet_text(history[i]));
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  // monitor

  // the bench drives and samples between rising edges, so every value read here is the one the next edge sees

  always @(posedge clk) begin
    edge_count++;
    if (edge_count > edge_limit)
      fail($sformatf("watchdog: run exceeded %0d cycles", edge_limit));

    if (!rst_n) begin
      low_edges++;
      if (low_edges == 1)
        reset_edge = edge_count;
      if (low_edges == 3) begin
        // the logic is in reset from the next edge: packets in flight give no event
        in_reset = 1;
        judge = 1;
        resets++;
        foreach (expected[i])
          if (expected[i].accept_edge >= reset_edge)
            $display("packet accepted at edge %0d, %0d edges after rst_n was first sampled low, dropped by the reset",
                     expected[i].accept_edge, expected[i].accept_edge - reset_edge);
        dropped += expected.size();
        expected.delete();
        model.reset();
      end
    end else if (low_edges > 0) begin
      release_edge = edge_count;
      first_accept = 0;
      low_edges = 0;
    end
  end

  always @(negedge clk) begin
    longint next_edge;
    next_edge = edge_count + 1;
    if (judge && in_reset) begin
      if (evt_valid !== 1'b0)
        fail("evt_valid high while in reset or init sweep");
      if (upd_ready !== 1'b0) begin
        if (!rst_n || low_edges > 0)
          fail("upd_ready high while the logic is in reset");
        // two synchronizer flops and the logic_reset flop pass the release before the sweep starts
        if (next_edge - release_edge < READY_EDGES)
          fail($sformatf("upd_ready high %0d cycles after reset release, before the init sweep could end",
                         next_edge - release_edge));
        ready_edge = next_edge;
        in_reset = 0;
        $display("upd_ready high at edge %0d, %0d edges after rst_n was first sampled high", next_edge,
                 next_edge - release_edge);
      end else if (rst_n && low_edges == 0 && next_edge - release_edge > READY_LIMIT) begin
        fail($sformatf("upd_ready still low %0d cycles after reset release", next_edge - release_edge));
      end
    end else if (judge) begin
      if (evt_valid === 1'b1) begin
        expected_t head;
        if (expected.size() == 0)
          fail($sformatf("event with no accepted packet outstanding: %s", event_text(evt_data)));
        head = expected.pop_front();
        if (head.accept_edge >= next_edge)
          fail("event no later than its own transfer");
        if (evt_data !== head.event_data) begin
          $display("packet   %s accepted at edge %0d", packet_text(head.packet), head.accept_edge);
          $display("expected %s", event_text(head.event_data));
          $display("got      %s", event_text(evt_data));
          fail($sformatf("event %0d differs from the model", received));
        end
        received++;
        last_latency = int'(next_edge - head.accept_edge);
        recent_latency.push_back(last_latency);
        if (recent_latency.size() > 8)
          void'(recent_latency.pop_front());
        if (head.bound > 0 && last_latency != head.bound)
          fail($sformatf("%s: event after %0d edges, wanted %0d with no hold (Pipeline, Throughput)", head.what,
                         last_latency, head.bound));
        quiet_edges = 0;
      end else if (evt_valid !== 1'b0) begin
        fail("evt_valid unknown");
      end else if (expected.size() > 0) begin
        quiet_edges++;
        if (quiet_edges > STALL_LIMIT)
          fail($sformatf("watchdog: no event for %0d cycles with %0d packets outstanding", quiet_edges,
                         expected.size()));
      end

      if (upd_valid && upd_ready !== 1'b1 && rst_n) begin
        stall_edges++;
        if (stall_edges > STALL_LIMIT)
          fail($sformatf("watchdog: upd_ready low for %0d cycles with a packet offered", stall_edges));
      end else begin
        stall_edges = 0;
      end
    end
  end

  // driver

  task automatic idle_cycle();
    upd_valid = 0;
    upd_data = {$urandom, $urandom};
    @(negedge clk);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) idle_cycle();
  endtask

  // upd_data stays on one packet while upd_valid is low
  task automatic idle_holding(int cycles, bit [63:0] data);
    upd_valid = 0;
    upd_data = data;
    repeat (cycles) @(negedge clk);
  endtask

  // offers one packet and returns after the edge that transfers it; the model steps in acceptance order
  task automatic send(bit [63:0] packet, int gap = -1);
    expected_t entry;
    if (gap < 0)
      gap = ($urandom_range(99) < gap_percent) ? $urandom_range(gap_max, 1) : 0;
    idle(gap);
    upd_valid = 1;
    upd_data = packet;
    while (upd_ready !== 1'b1 || !judge)
      @(negedge clk);
    entry.packet = packet;
    entry.event_data = model.process(packet);
    entry.accept_edge = edge_count + 1;
    entry.bound = latency_bound;
    entry.what = bound_what;
    expected.push_back(entry);
    if (first_accept == 0 && entry.accept_edge > release_edge)
      first_accept = entry.accept_edge;
    last_expected = entry.event_data;
    accepted++;
    if (check_invariants && packet[63:62] != 2'd3) begin
      string problem = model.check_book(packet[59:50]);
      if (problem != "")
        fail($sformatf("model invariant on book %0d: %s", packet[59:50], problem));
    end
    history.push_back(packet);
    history_edge.push_back(entry.accept_edge);
    if (history.size() > 24) begin
      void'(history.pop_front());
      void'(history_edge.pop_front());
    end
    @(negedge clk);
    upd_valid = 0;
  endtask

  // waits until every accepted packet has given its event, then checks that no stray event follows
  task automatic drain(int settle = 12);
    int waited = 0;
    upd_valid = 0;
    while (expected.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 4 * STALL_LIMIT)
        fail("drain timed out");
    end
    repeat (settle) @(negedge clk);
  endtask

  // rst_n moves at a random point of the cycle, away from both clock edges
  function automatic real phase();
    real fraction = 0.1 + 0.3 * $urandom_range(1000) / 1000.0;
    return period_ns * ($urandom_range(1) ? fraction : fraction + 0.5);
  endfunction

  task automatic reset_pulse(int cycles);
    @(posedge clk);
    #(phase());
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(phase());
    rst_n = 1;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (in_reset || !judge || rst_n !== 1'b1) begin
      idle_cycle();
      waited++;
      if (waited > 2000)
        fail("upd_ready never rose after reset");
    end
  endtask

  // packets

  function automatic bit [63:0] update(int op, int book, int price, int quantity);
    bit [17:0] spare = $urandom;
    return {2'd0, op[1:0], book[9:0], price[15:0], quantity[15:0], spare};
  endfunction

  function automatic bit [63:0] set_enables(int group, bit [31:0] mask);
    bit [23:0] spare = $urandom;
    return {2'd1, 2'd0, group[3:0], spare, mask};
  endfunction

  function automatic bit [63:0] clear_book(int book);
    bit [49:0] spare = {$urandom, $urandom};
    return {2'd1, 2'd1, book[9:0], spare};
  endfunction

  task automatic enable_all(int gap = -1);
    for (int group = 0; group < 16; group++)
      send(set_enables(group, 32'hffff_ffff), gap);
  endtask

  // prices

  function automatic int quantity();
    return $urandom_range(65535, 1);
  endfunction

  // a price d ticks worse than p on the book's side
  function automatic int worse(int book, int price, int d);
    return book[0] ? price + d : price - d;
  endfunction

  function automatic int best_price(int book);
    return model.level_at(book, 0) >> 16;
  endfunction

  function automatic int price_at(int book, int n);
    return model.level_at(book, n) >> 16;
  endfunction

  function automatic int worst_price(int book);
    return price_at(book, model.depth(book) - 1);
  endfunction

  // a random absent price in [low, high], or -1
  function automatic int absent_price(int book, int low, int high);
    for (int tries = 0; tries < 64; tries++) begin
      int price = $urandom_range(high, low);
      if (!model.present(book, price[15:0]))
        return price;
    end
    return -1;
  endfunction

  // a random absent price strictly better than the top word's slot 3, within span ticks of the best
  function automatic int demote_price(int book, int span);
    int slot3 = price_at(book, 3);
    int best = best_price(book);
    int low = book[0] ? best - span : slot3 + 1;
    int high = book[0] ? slot3 - 1 : best + span;
    return absent_price(book, low, high);
  endfunction

  // books

  // adds count levels spaced by step ticks from start, in the given order: 0 best first, 1 worst first, 2 random
  task automatic build_book(int book, int count, int start, int step, int order, int gap = -1);
    int prices[$];
    for (int i = 0; i < count; i++)
      prices.push_back(worse(book, start, i * step));
    if (order == 1)
      prices.reverse();
    else if (order == 2)
      prices.shuffle();
    foreach (prices[i])
      send(update(0, book, prices[i], quantity()), gap);
  endtask

  // deletes the best level until the book is empty, so every level passes through the event
  task automatic drain_book(int book, int gap = -1);
    while (model.depth(book) > 0)
      send(update(2, book, best_price(book), 0), gap);
  endtask

  // a random update on a book whose prices stay within window ticks of centre
  function automatic bit [63:0] random_update(int book, int centre, int window);
    int depth = model.depth(book);
    int roll = $urandom_range(99);
    int low = centre - window / 2;
    int high = centre + window / 2;
    int price;
    if (depth > 0 && roll < 30) begin
      price = price_at(book, $urandom_range(depth - 1));
      case ($urandom_range(5))
        0: return update(0, book, price, quantity());
        1: return update(1, book, price, quantity());
        2: return update(0, book, price, 0);
        3: return update(1, book, price, 0);
        default: return update(2, book, price, $urandom);
      endcase
    end
    if (roll < 36) begin
      price = $urandom_range(high, low);
      return update($urandom_range(2), book, price, ($urandom_range(3) == 0) ? 0 : quantity());
    end
    price = absent_price(book, low, high);
    if (price < 0)
      return update(2, book, price_at(book, $urandom_range(depth - 1)), 0);
    return update(0, book, price, quantity());
  endfunction

  // deep structure

  function automatic int fills(int book);
    int packed_fill = 0;
    for (int l = 0; l < model.leaves[book]; l++)
      packed_fill = packed_fill * 10 + model.fill[book][l];
    return packed_fill;
  endfunction

  task automatic expect_fills(int book, int want, string what);
    if (fills(book) != want)
      fail($sformatf("bench setup: %s: book %0d leaves %0d, wanted %0d", what, book, fills(book), want));
  endtask

  task automatic expect_step(bit condition, string what);
    if (!condition)
      fail($sformatf("bench setup: %s did not happen in the model", what));
  endtask

  // reset checks: first transfer at the ready edge, series disabled, books empty, every block allocatable
  task automatic check_after_reset(bit full);
    for (int series = 0; series < 512; series++) begin
      int book = {series[8:0], 1'($urandom)};
      send(update($urandom_range(2), book, $urandom, quantity()));
      expect_step(last_expected[143:142] == 2'd2, "rejection on a disabled series");
    end
    if (first_accept != ready_edge)
      fail($sformatf("first packet after reset transferred at edge %0d, upd_ready first high at edge %0d", first_accept,
                     ready_edge));
    enable_all();
    if (!full)
      return;
    for (int book = 0; book < 1024; book++)
      build_book(book, 5, 30000 + $urandom_range(500), 1 + $urandom_range(3), $urandom_range(2));
    if (model.free_blocks != 0 || model.discards != 0)
      fail("bench setup: pool fill did not take exactly 1024 blocks");
    begin
      int book = $urandom_range(1023);
      while (model.fill[book][0] < 8)
        send(update(0, book, absent_price(book, 20000, worse(book, 30000, 4000)), quantity()));
      send(update(0, book, worse(book, worst_price(book), 1), quantity()));
      expect_step(model.step.discard, "discard with the pool empty");
    end
    drain();
  endtask

  // runs

  // one update on each of count books of one bank, each changing its top word
  // the entries stay dirty through the burst because lookup reads their bank in every cycle, which keeps their
  // write-backs off, so every miss takes another entry and the older entries are all evicted
  task automatic dirty_burst(int bank, int first = 160, int count = ENTRIES);
    for (int i = 0; i < count; i++) begin
      int book = 4 * (first + i) + bank;
      if (model.depth(book) > 0)
        send(update(2, book, best_price(book), 0), 0);
      else
        send(update(0, book, 30000, quantity()), 0);
    end
  endtask

  task automatic grow_book(int book, int want);
    while (model.depth(book) < want)
      send(update(0, book, model.depth(book) > 0 ? worse(book, worst_price(book), $urandom_range(3, 1)) : 20000,
                  quantity()), 0);
  endtask

  task automatic pair_after_eviction();
    int pair_books[$] = '{600, 601, 602, 607, 609, 614};
    int depths[$] = '{3, 12, 20, 4, 36, 9};
    int consecutive = 0;
    int held = 0;
    foreach (pair_books[i])
      grow_book(pair_books[i], depths[i]);

    for (int round = 0; round < 96; round++) begin
      int index = round % pair_books.size();
      int book = pair_books[index];
      int variant = (round / pair_books.size()) % 8;
      int bank = $urandom_range(1) ? book % 4 : (book + $urandom_range(3, 1)) % 4;
      int price;

      // entry clean, then taken by the burst, with or without time for write-backs before the pair
      drain(0);
      idle(2 * ENTRIES);
      dirty_burst(bank);
      if (round >= 48)
        idle(2 * ENTRIES);

      // two packets on the book at consecutive edges
      case (variant)
        0: begin
          send(update(1, book, best_price(book), quantity()), 0);
          send(update(0, book, absent_price(book, worse(book, 20000, -6), worse(book, 20000, 6)), quantity()), 0);
        end
        1: begin
          send(update(0, book, worse(book, best_price(book), -1), quantity()), 0);
          send(update(2, book, best_price(book), 0), 0);
        end
        2: begin
          send(update(2, book, best_price(book), 0), 0);
          send(update(1, book, price_at(book, model.depth(book) > 3 ? 3 : 0), quantity()), 0);
        end
        3: begin
          price = worse(book, worst_price(book), 1);
          send(update(0, book, price, quantity()), 0);
          send(update(1, book, price, quantity()), 0);
        end
        4: begin
          price = worst_price(book);
          send(update(2, book, price, 0), 0);
          send(update(0, book, price, quantity()), 0);
        end
        5: begin
          send(update(1, book, price_at(book, model.depth(book) - 1), quantity()), 0);
          send(update(2, book, best_price(book), 0), 0);
        end
        6: begin
          send(clear_book(book), 0);
          send(update(0, book, 20000, quantity()), 0);
        end
        default: begin
          send(random_update(book, worse(book, 20000, 2 * depths[index]), 4 * depths[index] + 20), 0);
          send(random_update(book, worse(book, 20000, 2 * depths[index]), 4 * depths[index] + 20), 0);
        end
      endcase
      if (history_edge[$] == history_edge[$ - 1] + 1)
        consecutive++;
      drain(0);
      if (recent_latency[$ - 1] > LATENCY)
        held++;
      grow_book(book, depths[index]);
    end
    $display("pairs after eviction: %0d of 96 at consecutive edges, %0d with the first packet held", consecutive, held);
    if (consecutive < 48)
      fail("bench setup: too few pairs after eviction transferred at consecutive edges");
    foreach (pair_books[i])
      drain_book(pair_books[i], 0);
  endtask

  task automatic run_same_book();
    int books[$];
    int centre[1024];
    gap_percent = 0;
    enable_all();
    books = '{12, 13, 44, 45, 46, 47, 300, 812};
    foreach (books[i])
      centre[books[i]] = 20000 + i * 1000;

    // modify then add one cycle apart: each event shows its own packet's result
    for (int round = 0; round < 20; round++) begin
      int book = books[$urandom_range(books.size() - 1)];
      if (model.depth(book) > 0)
        send(update(1, book, best_price(book), quantity()), 0);
      send(update(0, book, absent_price(book, centre[book] - 20, centre[book] + 20), quantity()), 0);
      send(update(0, book, absent_price(book, centre[book] - 20, centre[book] + 20), quantity()), 0);
    end

    // bursts on one book, on two alternating books and with one idle cycle between
    for (int burst = 0; burst < 60; burst++) begin
      int first = books[$urandom_range(books.size() - 1)];
      int second = books[$urandom_range(books.size() - 1)];
      int length = $urandom_range(60, 10);
      int style = $urandom_range(2);
      for (int i = 0; i < length; i++) begin
        int book = (style == 1 && i[0]) ? second : first;
        send(random_update(book, centre[book], 56), (style == 2) ? $urandom_range(1) : 0);
      end
    end

    // demote and refill back to back on one book
    for (int round = 0; round < 40; round++) begin
      int book = books[$urandom_range(books.size() - 1)];
      if (model.top_count(book) == 4) begin
        int price = demote_price(book, 30);
        if (price >= 0)
          send(update(0, book, price, quantity()), 0);
        if (model.deep_count(book) > 0)
          send(update(2, book, price_at(book, $urandom_range(3)), 0), 0);
        send(update(2, book, best_price(book), 0), 0);
      end
    end
    if (model.refills < 20 || model.demotes < 20 || model.splits < 4)
      fail("bench setup: same-book bursts reached too few refills, demotes or splits");
    foreach (books[i])
      drain_book(books[i], 0);
    pair_after_eviction();
    drain();
  endtask

  task automatic measure_rate(int count, int base, int books, bit mix, output real rate);
    longint first_edge;
    int deep_packets = 0;
    for (int k = 0; k < count; k++) begin
      int book = base + k % books;
      int top = model.top_count(book);
      int roll = $urandom_range(99);
      bit [63:0] packet;
      if (mix && roll < 20) begin
        if (model.deep_count(book) > 14 || (model.deep_count(book) > 6 && roll < 10))
          packet = update(2, book, price_at(book, $urandom_range(3)), 0);
        else
          packet = update(0, book, demote_price(book, 40), quantity());
      end else if (!mix && top < 4 && roll < 25) begin
        packet = update(0, book, absent_price(book, 10000, 10060), quantity());
      end else if (!mix && top > 1 && roll < 50) begin
        packet = update(2, book, price_at(book, $urandom_range(top - 1)), 0);
      end else begin
        packet = update(1, book, price_at(book, $urandom_range(top - 1)), quantity());
      end
      send(packet, 0);
      if (model.step.refill || model.step.demote)
        deep_packets++;
      if (k == 0)
        first_edge = edge_count;
    end
    rate = real'(count) / real'(edge_count - first_edge + 1);
    $display("%0d packets in %0d cycles, %0d refills or demotes", count, edge_count - first_edge + 1, deep_packets);
    if (mix && (deep_packets * 100 < count * 18 || deep_packets * 100 > count * 22))
      fail("bench setup: mix is not 20% refills or demotes");
    if (!mix && deep_packets > 0)
      fail("bench setup: spread stream left the top tier");
  endtask

  task automatic run_spread();
    real rate;
    int base = 256;
    enable_all();
    for (int book = base; book < base + 64; book++)
      build_book(book, 2, 10000, 20, 2);
    drain();
    measure_rate(3000, base, 64, 0, rate);
    $display("FIGURE spread_rate %0.4f", rate);
    if (rate < 1.0)
      fail("spread rate below one update per cycle");
    drain();

    // random books across every bank, top tier only, for the record
    begin
      longint first_edge;
      int count = 2000;
      for (int k = 0; k < count; k++) begin
        int book = $urandom_range(1023);
        int top = model.top_count(book);
        if (top < 4 && $urandom_range(1))
          send(update(0, book, absent_price(book, 10000, 10060), quantity()), 0);
        else if (top > 0)
          send(update(1, book, price_at(book, $urandom_range(top - 1)), quantity()), 0);
        else
          send(update(1, book, 10000, quantity()), 0);
        if (k == 0)
          first_edge = edge_count;
      end
      $display("random-book rate %0.4f", real'(count) / real'(edge_count - first_edge + 1));
    end
    drain();
  endtask

  task automatic run_workload();
    real rate;
    int base = 512;
    enable_all();
    for (int book = base; book < base + 64; book++)
      build_book(book, 14, 30000, 4, 2);
    drain();
    measure_rate(5000, base, 64, 1, rate);
    $display("FIGURE mix_rate %0.4f", rate);
    if (rate < 0.8)
      fail("mix rate below 0.8 updates per cycle");
    drain();
  endtask

  // a 36-level book built worst first, then one level taken from leaf hole (fills 8,8,8,8 less one)
  task automatic build_chain_book(int book, int start, int step, int hole);
    send(clear_book(book));
    build_book(book, 36, start, step, 1);
    if (hole >= 0)
      send(update(2, book, price_at(book, 4 + 8 * hole + 2), 0));
  endtask

  function automatic int leaf_start(int book, int l);
    int count = 0;
    for (int m = 0; m < l; m++)
      count += model.fill[book][m];
    return count;
  endfunction

  // an absent price strictly between levels n and n + 1, or -1
  function automatic int absent_after(int book, int n);
    int a = price_at(book, n);
    int b = price_at(book, n + 1);
    return book[0] ? absent_price(book, a + 1 < b - 1 ? a + 1 : b - 1, b - 1) : absent_price(book, b + 1, a - 1 > b + 1 ? a - 1 : b + 1);
  endfunction

  // an absent price between neighbouring levels first to last, or -1
  function automatic int absent_within(int book, int first, int last);
    int gaps[$];
    for (int n = first; n < last; n++)
      if (price_at(book, n) - price_at(book, n + 1) > 1 || price_at(book, n + 1) - price_at(book, n) > 1)
        gaps.push_back(n);
    if (gaps.size() == 0)
      return -1;
    return absent_after(book, gaps[$urandom_range(gaps.size() - 1)]);
  endfunction

  // deep levels modified, one level of each leaf deleted, then the book drained
  task automatic read_back(int book);
    int order[$];
    for (int i = 4; i < model.depth(book); i++)
      order.push_back(i);
    order.shuffle();
    foreach (order[i])
      send(update(1, book, price_at(book, order[i]), quantity()), 0);
    for (int l = model.leaves[book] - 1; l >= 0; l--)
      send(update(2, book, price_at(book, 4 + leaf_start(book, l) + model.fill[book][l] / 2), 0), 0);
    drain_book(book, 0);
  endtask

  // leaf ends as duplicates, then deep deletes with a refill every fourth packet
  task automatic delete_deep(int book);
    int turn = 0;
    for (int l = 0; l < model.leaves[book]; l++) begin
      send(update(0, book, price_at(book, 4 + leaf_start(book, l)), quantity()), 0);
      send(update(0, book, price_at(book, 4 + leaf_start(book, l) + model.fill[book][l] - 1), quantity()), 0);
    end
    while (model.deep_count(book) > 0) begin
      if (turn % 4 == 3)
        send(update(2, book, best_price(book), 0), 0);
      else
        send(update(2, book, price_at(book, 4 + $urandom_range(model.deep_count(book) - 1)), 0), 0);
      turn++;
    end
    drain_book(book, 0);
  endtask

  // latency

  // one packet into an empty pipeline, long enough after the last event for write-backs and leaf writes to settle
  task automatic timed(bit [63:0] packet, string what);
    drain(4);
    idle(24);
    send(packet, 0);
    drain(0);
    $display("latency %0d  %s", last_latency, what);
    if (last_latency > timed_max)
      timed_max = last_latency;
    if (last_latency > LATENCY_LIMIT)
      slow.push_back($sformatf("%s: %0d", what, last_latency));
  endtask

  // the miss behind a dirty burst waits for a write-back only once every entry holds a burst book, so a book that
  // was clean when the burst began is gone, whichever victims were taken
  // the burst books rotate through six groups, because a burst that met its own books still resident would hit
  int evict_round = 0;

  task automatic evict_entries(int book);
    int bank = book % 4;
    int first = 160 + (ENTRIES + 1) * (evict_round % 6);
    evict_round++;

    // every entry clean
    drain();
    idle(2 * ENTRIES);

    dirty_burst(bank, first, ENTRIES + 1);
    if (history_edge[$] != history_edge[$ - ENTRIES] + ENTRIES)
      fail("bench setup: eviction burst did not transfer at consecutive edges");
    drain(0);
    if (last_latency <= LATENCY)
      fail($sformatf("book %0d may still be resident: miss %0d on bank %0d after %0d dirty misses took a victim at once %s",
                     book, ENTRIES + 1, bank, ENTRIES, "(Pipeline, Write-back and victims)"));
  endtask

  function automatic string evicted(bit evict);
    string note = "";
    if (evict)
      note = ", after eviction";
    return note;
  endfunction

  task automatic full_book(int book, int hole, bit evict);
    build_chain_book(book, 50000, 2, hole);
    expect_fills(book, hole < 0 ? 8888 : 8888 - 10 ** (3 - hole), "full book");
    if (evict)
      evict_entries(book);
  endtask

  task automatic run_latency();
    int book = 100;
    int price;
    gap_percent = 0;
    enable_all();

    // top word only
    timed(update(0, book, 5000, 10), "add on an empty book, register tier miss");
    timed(update(0, book, 5010, 11), "add of a new best level");
    timed(update(1, book, 5000, 12), "modify of a top level");
    timed(update(0, book, 4990, 13), "add");
    timed(update(0, book, 4980, 14), "add filling the top word");
    timed(update(0, book, 4990, 15), "duplicate add in the top word");
    timed(update(1, book, 4000, 1), "modify of a missing price");
    timed(update(2, book, 4001, 0), "delete of a missing price");
    timed(update(0, book, 4002, 0), "add with quantity zero of a missing price");
    timed(update(2, book, 4990, 0), "delete of a top level without deep levels");
    timed(update(0, book, 4990, 16), "add");
    timed(update(1, book, 4990, 0), "modify with quantity zero of a top level");
    timed(update(0, book, 4990, 17), "add");
    expect_step(model.top_count(book) == 4 && model.leaves[book] == 0, "full top word");

    // deep tier, refill and demote
    timed(update(0, book, 4900, 18), "deep add taking the first block");
    expect_step(model.step.allocated == 1, "first block");
    timed(update(0, book, 5020, 19), "add with a demote into leaf 0");
    expect_step(model.step.demote && !model.step.split, "demote");
    timed(update(2, book, 5020, 0), "delete with a refill");
    expect_step(model.step.refill, "refill");
    timed(update(1, book, 4900, 20), "modify of a deep level");
    timed(update(0, book, 4900, 21), "duplicate add of a deep level");
    timed(update(2, book, 4899, 0), "delete of a missing deep price");
    timed(update(1, book, 4900, 0), "modify with quantity zero of a deep level");
    while (model.fill[book][0] < 8)
      timed(update(0, book, 4800 - 20 * model.fill[book][0], 22), "deep add");

    // splits of leaf 0 from a deep add and a demote, then of a middle leaf
    timed(update(0, book, 4600, 23), "deep add with a split of leaf 0");
    expect_step(model.step.split && model.leaves[book] == 2, "split");
    while (model.fill[book][0] < 8) begin
      price = absent_price(book, price_at(book, 4 + leaf_start(book, 1)) + 1, price_at(book, 3) - 1);
      expect_step(price >= 0, "gap in leaf 0");
      timed(update(0, book, price, 24), "deep add into leaf 0");
    end
    timed(update(0, book, worse(book, best_price(book), -1), 25), "demote with a split of leaf 0");
    expect_step(model.step.demote && model.step.split && model.leaves[book] == 3, "split from a demote");
    repeat (9 - model.fill[book][1]) begin
      int boundary = price_at(book, 4 + leaf_start(book, 1));
      price = absent_price(book, price_at(book, 4 + leaf_start(book, 2)) + 1, boundary - 1);
      expect_step(price >= 0, "gap in leaf 1");
      if (model.fill[book][1] < 8)
        timed(update(0, book, price, 26), "deep add into leaf 1");
      else
        timed(update(0, book, price, 27), "deep add with a split of leaf 1");
    end
    expect_step(model.step.split && model.leaves[book] == 4, "split of a middle leaf");

    // deep deletes, emptying a middle leaf and leaf 0
    timed(update(2, book, price_at(book, 4 + leaf_start(book, 3)), 0), "delete of a deep level");
    while (model.fill[book][1] > 0 && model.leaves[book] == 4)
      timed(update(2, book, price_at(book, 4 + leaf_start(book, 1)), 0), "delete in leaf 1");
    expect_step(model.step.freed == 1 && model.leaves[book] == 3, "middle leaf emptied");
    while (model.fill[book][0] > 1)
      timed(update(2, book, price_at(book, 5), 0), "delete in leaf 0");
    timed(update(2, book, best_price(book), 0), "delete with a refill that empties leaf 0");
    expect_step(model.step.refill && model.step.freed == 1 && model.leaves[book] == 2, "leaf 0 emptied");

    // forward chains from a demote and from a deep add into leaf 0
    for (int hops = 1; hops <= 3; hops++) begin
      full_book(60, hops, 0);
      timed(update(0, 60, worse(60, best_price(60), -1), 1), $sformatf("demote with a %0d-hop forward chain", hops));
      expect_step(model.step.demote && model.step.forward_chain && model.step.hops == hops, "forward chain");
      full_book(61, hops, hops == 2);
      price = absent_after(61, 4 + 3);
      expect_step(price >= 0, "gap in leaf 0");
      timed(update(0, 61, price, 1), $sformatf("deep add with a %0d-hop forward chain%s", hops, evicted(hops == 2)));
      expect_step(!model.step.demote && model.step.forward_chain && model.step.hops == hops, "forward chain");
    end

    // backward chains from a deep add into leaf 1, 2 or 3
    for (int hops = 1; hops <= 3; hops++) begin
      int chained = 62 + hops % 2;
      full_book(chained, 0, hops == 1);
      price = absent_after(chained, 4 + 8 * hops + 3);
      expect_step(price >= 0, "gap in the target leaf");
      timed(update(0, chained, price, 1),
            $sformatf("deep add with a %0d-hop backward chain%s", hops, evicted(hops == 1)));
      expect_step(model.step.backward_chain && model.step.hops == hops, "backward chain");
    end

    // discards through full leaves
    full_book(64, -1, 0);
    timed(update(0, 64, worse(64, best_price(64), -1), 1), "demote with a discard through four full leaves");
    expect_step(model.step.demote && model.step.discard && model.step.hops == 3, "discard from a demote");
    for (int l = 0; l < 4; l++) begin
      price = absent_after(64, 4 + 8 * l + 3);
      expect_step(price >= 0, "gap in the target leaf");
      timed(update(0, 64, price, 1), $sformatf("deep add into leaf %0d of a full book, discard", l));
      expect_step(model.step.discard && model.step.hops == 3 - l, "discard");
    end
    timed(update(0, 64, worse(64, worst_price(64), 1), 1), "deep add of a new worst level, discarded");
    expect_step(model.step.discard && model.depth(64) == 36, "discard of the new level");
    full_book(65, -1, 1);
    timed(update(0, 65, worse(65, best_price(65), -1), 1),
          "demote with a discard through four full leaves, after eviction");
    expect_step(model.step.demote && model.step.discard && model.step.hops == 3, "discard from a demote");

    // deep work in a full book
    timed(update(0, 64, price_at(64, 20), 2), "duplicate add in a full book");
    timed(update(1, 64, price_at(64, 30), 3), "modify in leaf 3 of a full book");
    timed(update(2, 64, price_at(64, 13), 0), "delete in leaf 1 of a full book");
    timed(update(2, 64, best_price(64), 0), "delete with a refill in a full book");

    // configuration, acknowledges and rejections
    timed(clear_book(64), "clear book of a book with four leaves");
    expect_step(model.step.freed == 4, "four blocks freed");
    timed(clear_book(64), "clear book of an empty book");
    timed(clear_book(101), "clear book with no entry");
    timed(set_enables(3, 32'h0000_00ff), "set enables");
    timed(update(0, 127 << 1, 5000, 1), "add on a disabled series");
    timed(clear_book(127 << 1), "clear book on a disabled series");
    timed({2'd2, 62'h1234}, "reserved kind 2");
    timed({2'd3, 62'h1234}, "reserved kind 3");
    timed(update(3, book, 5000, 1), "reserved op");
    timed({2'd1, 2'd2, 60'h1234}, "reserved command 2");
    timed({2'd1, 2'd3, 60'h1234}, "reserved command 3");
    timed(set_enables(3, 32'hffff_ffff), "set enables");
    for (int i = 0; i < 12; i++)
      timed(update(0, 300 + 4 * i, 5000, 1), "miss on bank 0");
    for (int bank = 1; bank < 4; bank++)
      timed(update(0, 300 + bank, 5000, 1), $sformatf("miss on bank %0d", bank));

    // empty pool: every book holds one block, and book 500 a full top word only
    for (int b = 0; b < 1024; b++)
      if (model.depth(b) > 0)
        send(clear_book(b));
    for (int b = 0; b < 1024; b++)
      build_book(b, b == 500 ? 4 : 5, 30000, 2, 0);
    expect_step(model.free_blocks == 1, "one block left");
    for (int i = 0; i < 7; i++)
      send(update(0, 502, 29990 - 2 * i, 1));
    timed(update(0, 502, 29970, 1), "deep add with a split taking the last block");
    expect_step(model.step.split && model.free_blocks == 0, "last block taken");
    timed(update(0, 500, 29980, 1), "deep add with no leaf and an empty pool, discarded");
    expect_step(model.step.discard && model.leaves[500] == 0, "discard with no leaf");
    timed(update(0, 500, 30001, 1), "demote with no leaf and an empty pool, discarded");
    expect_step(model.step.demote && model.step.discard, "demote discard with no leaf");
    for (int i = 0; i < 7; i++)
      send(update(0, 504, 29990 - 2 * i, 1));
    timed(update(0, 504, 29985, 1), "deep add into one full leaf with an empty pool, discard");
    expect_step(model.step.discard && model.step.hops == 0, "discard in one leaf");

    // chains with an empty pool and two leaves
    for (int i = 0; i < 3; i++)
      send(update(0, 502, 29991 - 2 * i, 1));
    expect_fills(502, 84, "full leaf 0");
    timed(update(0, 502, 29985, 1), "deep add with a forward chain and an empty pool");
    expect_step(model.step.forward_chain && model.step.hops == 1, "forward chain with an empty pool");
    for (int i = 0; i < 3; i++)
      send(update(0, 502, 29981 - 2 * i, 1));
    send(update(2, 502, 29991, 0));
    expect_fills(502, 78, "room in leaf 0 only");
    timed(update(0, 502, 29975, 1), "deep add with a backward chain and an empty pool");
    expect_step(model.step.backward_chain && model.step.hops == 1, "backward chain with an empty pool");
    timed(update(0, 502, 29993, 1), "deep add with a discard through two leaves and an empty pool");
    expect_step(model.step.discard && model.step.hops == 1, "discard through two leaves");

    $display("FIGURE latency_cycles %0d", timed_max);
    if (slow.size() > 0) begin
      foreach (slow[i])
        $display("above %0d cycles: %s", LATENCY_LIMIT, slow[i]);
      fail($sformatf("%0d packets above %0d cycles of latency without contention", slow.size(), LATENCY_LIMIT));
    end
  endtask

  task automatic run_deep();
    int books[$];
    int start = 50000;
    gap_percent = 30;
    check_invariants = 1;
    enable_all();

    // books built to 36 levels best-first, worst-first and at random, on both sides
    for (int order = 0; order < 3; order++)
      for (int side = 0; side < 2; side++) begin
        int book = 2 * (10 + 3 * order) + side;
        books.push_back(book);
        build_book(book, 36, side ? 1000 : 61000, 2, order);
        if (model.discards != 0)
          fail("bench setup: model discarded before 36 levels");
        expect_fills(book, 8888, "36 levels");
      end
    if (model.backward_chains < 9 || model.forward_chains < 12)
      fail("bench setup: builds gave too few chains");

    // a 37th level: worse than all, better than all, in the middle
    foreach (books[i]) begin
      int book = books[i];
      int price;
      send(update(0, book, worse(book, worst_price(book), 7), quantity()));
      expect_step(model.step.discard, "discard of a new worst level");
      send(update(0, book, worse(book, best_price(book), -3), quantity()));
      expect_step(model.step.discard && model.step.demote, "discard behind a demote");
      price = absent_after(book, 17);
      if (price < 0)
        fail("bench setup: no gap in the book");
      send(update(0, book, price, quantity()));
      expect_step(model.step.discard, "discard behind a middle insert");
    end

    // duplicate add in a full four-leaf book: 36 levels, new quantity, only the duplicate flag
    foreach (books[i]) begin
      int book = books[i];
      int slots[$] = '{4, 11, 12, 19, 20, 27, 28, 35, 2};
      foreach (slots[j]) begin
        send(update(0, book, price_at(book, slots[j]), quantity()), 0);
        expect_step(model.depth(book) == 36 && !model.step.discard, "duplicate in a full book");
      end
    end

    // demote chain through a full leaf 0 into leaf 1
    build_chain_book(60, start, 1, 1);
    expect_fills(60, 8788, "chain book");
    send(update(0, 60, start + 10, quantity()), 0);
    expect_step(model.step.forward_chain && model.step.hops == 1, "demote chain into leaf 1");
    expect_fills(60, 8888, "after the demote chain");

    // same-book packets 1, 2 and 3 cycles behind a chain, and a clear book in that window
    for (int behind = 0; behind < 3; behind++)
      for (int variant = 0; variant < 7; variant++) begin
        int book = 62;
        int moved;
        build_chain_book(book, start, 2, 2);
        drain();
        moved = price_at(book, 4 + 7);
        send(update(0, book, start + 10 + variant, quantity()), 0);
        expect_step(model.step.forward_chain && model.step.hops == 2, "two-hop chain");
        case (variant)
          0: send(update(2, book, moved, 0), behind);
          1: send(update(1, book, moved, quantity()), behind);
          2: send(update(0, book, moved - 1, quantity()), behind);
          3: send(update(2, book, best_price(book), 0), behind);
          4: send(clear_book(book), behind);
          5: send(update(0, book, price_at(book, 4 + 16) - 1, quantity()), behind);
          default: send(update(0, book, start + 20, quantity()), behind);
        endcase
        send(random_update(book, start - 36, 72), 0);
        send(update(0, book ^ 2, start, quantity()), 0);
        send(random_update(book, start - 36, 72), $urandom_range(1));
        drain_book(book, 0);
      end

    // backward chains of one, two and three hops, each followed at once by same-book packets
    for (int hops = 1; hops <= 3; hops++) begin
      int book = 66;
      int price;
      build_chain_book(book, start, 2, 0);
      expect_fills(book, 7888, "backward chain book");
      price = absent_after(book, 4 + 8 * hops + 3);
      send(update(0, book, price, quantity()), 0);
      expect_step(model.step.backward_chain && model.step.hops == hops, "backward chain");
      send(update(1, book, price_at(book, 4 + 7), quantity()), 0);
      send(update(2, book, price_at(book, 4 + 8), 0), 0);
      send(update(0, book, absent_after(book, 4 + 8 * hops), quantity()), 0);
      drain_book(book, 0);
    end

    // splits of leaf 0 and leaf 1 with later leaves moving up, then leaves emptied in the middle and at the front
    for (int l = 0; l < 2; l++) begin
      int book = 70 + 2 * l;
      build_book(book, 4, 30000, 1, 0);
      for (int i = 0; i < 14; i++)
        send(update(0, book, 20000 - 16 * i, quantity()));
      expect_fills(book, 554, "best-first build to three leaves");
      for (int i = 0; i < 4; i++)
        send(update(0, book, price_at(book, 4 + leaf_start(book, l) + 1) - 1 - i, quantity()), 0);
      expect_fills(book, l == 0 ? 5454 : 5544, "split with later leaves moving up");
      for (int i = model.fill[book][1] - 1; i >= 0; i--)
        send(update(2, book, price_at(book, 4 + leaf_start(book, 1) + i), 0), 0);
      expect_fills(book, l == 0 ? 554 : 544, "middle leaf emptied");
      for (int i = model.fill[book][0] - 1; i > 0; i--)
        send(update(2, book, price_at(book, 4 + i), 0), $urandom_range(1));
      send(update(2, book, best_price(book), 0), 0);
      expect_step(model.step.refill && model.step.freed == 1, "refill emptying leaf 0");
      drain_book(book);
    end

    // back-to-back splits, then back-to-back chains, each followed by a deep read of the previous book
    books.delete();
    for (int k = 0; k < 16; k++) begin
      books.push_back(100 + 2 * k);
      build_book(100 + 2 * k, 12, 30000, 4, 0);
    end
    begin
      int splits = model.splits;
      foreach (books[k]) begin
        send(update(0, books[k], price_at(books[k], 6) - 1, quantity()), 0);
        if (k > 0)
          send(update(1, books[k - 1], price_at(books[k - 1], 10), quantity()), 0);
      end
      if (model.splits != splits + 16)
        fail("bench setup: back-to-back splits");
    end
    foreach (books[k])
      drain_book(books[k], 0);
    books.delete();
    for (int k = 0; k < 8; k++) begin
      books.push_back(140 + 2 * k);
      build_chain_book(140 + 2 * k, start, 2, 2);
    end
    begin
      int forward = model.forward_chains;
      int backward = model.backward_chains;
      foreach (books[k]) begin
        send(update(0, books[k], start + 10, quantity()), 0);
        if (k > 0)
          send(update(1, books[k - 1], price_at(books[k - 1], 4 + 9), quantity()), 0);
      end
      foreach (books[k])
        send(update(2, books[k], price_at(books[k], 4 + 3), 0), 0);
      foreach (books[k]) begin
        send(update(0, books[k], absent_after(books[k], 4 + 8 * 3 + 4), quantity()), 0);
        if (k > 0)
          send(update(2, books[k - 1], price_at(books[k - 1], 4 + 8), 0), 0);
      end
      if (model.forward_chains != forward + 8 || model.backward_chains != backward + 8)
        fail("bench setup: back-to-back chains");
    end
    foreach (books[k])
      drain_book(books[k], 0);

    // demote chains on two books at consecutive edges, over every pairing of top banks
    for (int pair = 0; pair < 8; pair++) begin
      int first = 180 + 8 * pair;
      int second = first + ((pair % 4 == 0) ? 4 : pair % 4);
      build_chain_book(first, start, 2, 1);
      build_chain_book(second, start + 1, 2, pair < 4 ? 1 : 2);
      expect_fills(first, 8788, "first chain book");
      expect_fills(second, pair < 4 ? 8788 : 8878, "second chain book");
      drain();
      send(update(0, first, worse(first, best_price(first), -1), quantity()), 0);
      expect_step(model.step.demote && model.step.forward_chain && model.step.hops == 1, "first demote chain");
      send(update(0, second, worse(second, best_price(second), -1), quantity()), 0);
      expect_step(model.step.demote && model.step.forward_chain && model.step.hops == (pair < 4 ? 1 : 2),
                  "second demote chain");
      if (history_edge[$] != history_edge[$ - 1] + 1)
        fail("bench setup: the two chained adds did not transfer at consecutive edges");
      expect_fills(first, 8888, "first book after its chain");
      expect_fills(second, 8888, "second book after its chain");

      // moved levels at once, then both books after eviction
      send(update(1, first, price_at(first, 4 + 8), quantity()), 0);
      send(update(1, second, price_at(second, 4 + 8), quantity()), 0);
      send(update(2, first, price_at(first, 4 + 7), 0), $urandom_range(1));
      send(update(2, second, price_at(second, 4 + 16), 0), 0);
      evict_entries(first);
      read_back(first);
      evict_entries(second);
      read_back(second);
    end

    // random churn on a few narrow books
    books = '{72, 73, 74, 75, 77, 80};
    for (int i = 0; i < 2500; i++) begin
      int book = books[$urandom_range(books.size() - 1)];
      send(random_update(book, 40000, 52));
    end
    if (model.splits < 40 || model.forward_chains < 30 || model.backward_chains < 20)
      fail($sformatf("bench setup: churn gave too few splits or chains (%0d, %0d, %0d)", model.splits,
                     model.forward_chains, model.backward_chains));
    foreach (books[i])
      drain_book(books[i]);

    chain_followers(start);
    chain_beside(start);
    chain_pileup(start);
    chain_pairs(start);
    chain_eviction(start);
    chain_crowd(start);
    drain();
  endtask

  // full top word and one deep level
  function automatic int single_leaf_book(int first, int last);
    int found[$];
    for (int book = first; book <= last; book++)
      if (model.top_count(book) == 4 && model.leaves[book] == 1 && model.fill[book][0] == 1)
        found.push_back(book);
    if (found.size() == 0)
      return -1;
    return found[$urandom_range(found.size() - 1)];
  endfunction

  // pool set by first deep levels or deletes of lone ones
  task automatic set_pool(int want, int busy[$]);
    int guard = 0;
    while (model.free_blocks != want) begin
      int found[$];
      int empty[$];
      int book;
      bit take = model.free_blocks > want;
      for (int b = 320; b < 1024; b++) begin
        if (b inside {busy})
          continue;
        if (take ? model.top_count(b) == 4 && model.leaves[b] == 0 : model.leaves[b] == 1 && model.fill[b][0] == 1)
          found.push_back(b);
        if (model.depth(b) == 0)
          empty.push_back(b);
      end
      guard++;
      if (guard > 64 || (found.size() == 0 && (!take || empty.size() == 0)))
        fail($sformatf("bench setup: pool not brought to %0d free blocks", want));
      if (found.size() == 0) begin
        build_book(empty[0], 4, 30000, 2, 2, 0);
        continue;
      end
      book = found[$urandom_range(found.size() - 1)];
      if (take)
        send(update(0, book, worse(book, worst_price(book), 1), quantity()), 0);
      else
        send(update(2, book, worst_price(book), 0), 0);
    end
  endtask

  // one block for each book without leaves, until the pool is empty
  task automatic exhaust_pool();
    for (int book = 0; book < 1024 && model.free_blocks > 0; book++)
      if (model.leaves[book] == 0)
        grow_book(book, 5);
    if (model.free_blocks != 0)
      fail("bench setup: pool not exhausted");
  endtask

  // a deep write on one book, then two edges later a deep read on another book
  // the read meets the pending write and is issued again one cycle later exactly when both leaves lie in one bank,
  // so the second event is one cycle late. No other view of a leaf bank exists at the ports.
  task automatic bank_probe(int first, int first_price, int second, output bit same);
    drain(0);
    idle(2 * ENTRIES);
    send(update(1, first, first_price, quantity()), 0);
    send(update(1, second, price_at(second, 4), quantity()), 1);
    if (history_edge[$] != history_edge[$ - 1] + 2)
      fail("bench setup: bank probe packets not two edges apart");
    drain(0);
    if (recent_latency[$ - 1] != LATENCY || !(last_latency inside {LATENCY, LATENCY + 1}))
      fail($sformatf("bench setup: bank probe latencies %0d and %0d", recent_latency[$ - 1], last_latency));
    same = (last_latency == LATENCY + 1);
  endtask

  // the full leaf's bank holds the only free block, so the split writes both leaves into one bank. The next packet
  // modifies a level that moved into the new leaf, and the one after it demotes into a leaf of that bank on another book.
  task automatic split_in_own_bank(int gap);
    int probed[$];
    int full;
    int freed = -1;
    int other = -1;
    int contrast = -1;
    int moved;
    int price;
    int burst[$];
    bit same;

    exhaust_pool();
    full = single_leaf_book(320, 1023);
    if (full < 0)
      fail("bench setup: no book with a single leaf");
    probed.push_back(full);

    // two more single-leaf books in the bank of the full book's leaf
    while (other < 0) begin
      int book = single_leaf_book(320, 1023);
      if (probed.size() > 64)
        fail("bench setup: no two leaves found in the bank of the full leaf");
      if (book inside {probed})
        continue;
      probed.push_back(book);
      bank_probe(full, price_at(full, 4), book, same);
      if (!same && contrast < 0)
        contrast = book;
      else if (same && freed < 0)
        freed = book;
      else if (same)
        other = book;
    end

    // full leaf, then the only free block
    while (model.fill[full][0] < 8)
      send(update(0, full, worse(full, worst_price(full), 2), quantity()), 0);
    send(update(2, freed, price_at(freed, 4), 0), 0);
    expect_step(model.free_blocks == 1, "one free block");
    drain(0);
    idle(2 * ENTRIES);

    // split, modify in the new leaf, demote on the other book
    send(update(0, full, absent_within(full, 4, 4 + 7), quantity()), 0);
    expect_step(model.step.split && model.free_blocks == 0, "split taking the only free block");
    expect_fills(full, 54, "leaf 0 split");
    moved = price_at(full, 4 + 5 + $urandom_range(3));
    send(update(1, full, moved, quantity()), 0);
    expect_step(model.step.deep_access && !last_expected[139], "modify in the new leaf");
    price = demote_price(other, 20);
    if (price < 0)
      fail("bench setup: no demote price");
    send(update(0, other, price, quantity()), gap);
    expect_step(model.step.demote && !model.step.split && !model.step.discard, "demote into leaf 0");
    drain(0);
    burst = recent_latency[$ - 2:$];

    // the new leaf must lie in the same bank
    bank_probe(full, moved, other, same);
    $display("split in its own bank: leaves of books %0d, %0d and %0d share a bank, book %0d's lies in another (%0d books probed)",
             full, freed, other, contrast, probed.size() - 1);
    $display("split in its own bank: book %0d split into the block freed by book %0d, new leaf %0s that bank", full,
             freed, same ? "in" : "outside");
    $display("split in its own bank: latencies %0d (split), %0d (modify in the new leaf), %0d (demote on book %0d, %0d idle)",
             burst[0], burst[1], burst[2], other, gap);
    if (!same)
      fail("split took a block outside the only bank with a free block");
    read_back(full);
    read_back(other);
  endtask

  task automatic run_pool();
    int full_books[$];
    int offsets[$] = '{1, 2, 3, 4, 5, 8, 12, 16, 64, 255, 256, 257, 512, 768, 9, 260, 33, 100, 513, 6, 7, 11, 300, 1000};
    gap_percent = 10;
    enable_all();

    // every block taken: 1024 books with one deep level each
    for (int book = 0; book < 1024; book++)
      build_book(book, 5, 30000, 2, $urandom_range(2), $urandom_range(9) == 0 ? 1 : 0);
    if (model.free_blocks != 0)
      fail("bench setup: pool not exhausted");

    // full leaves that must split, and discards while no block is free
    for (int i = 0; i < 40; i++)
      full_books.push_back(8 * i + 3);
    foreach (full_books[i])
      for (int j = 0; j < 7; j++)
        send(update(0, full_books[i], 30009 + j, quantity()));
    send(update(0, 3, 30100, quantity()));
    expect_step(model.step.discard, "discard of a deep add with an empty pool");
    send(update(0, 3, 29900, quantity()), 0);
    expect_step(model.step.discard && model.step.demote, "discard of a demote with an empty pool");

    // a full top word with no leaves while the pool is empty: the new or demoted level is discarded
    send(clear_book(7));
    build_book(7, 4, 30000, 2, 2, 0);
    send(update(0, 3 + 8 * 39, 30007, quantity()), 0);
    expect_step(model.step.split && model.free_blocks == 0, "split taking the last block");
    send(update(0, 7, 30020, quantity()), 0);
    expect_step(model.step.discard && model.leaves[7] == 0, "discard of a deep add on a book with no leaves");
    send(update(0, 7, 29990, quantity()), 0);
    expect_step(model.step.discard && model.step.demote, "discard of a demote on a book with no leaves");
    send(update(2, 7, 29990, 0), 0);
    send(update(0, 7, 30001, quantity()), 0);
    send(update(0, 7, 30003, quantity()), 0);
    expect_step(model.step.discard && model.step.demote, "discard after a delete on a book with no leaves");

    // with the pool empty, a book of two leaves chains or discards instead of splitting
    begin
      int twin = full_books[39];
      expect_fills(twin, 54, "two leaves");
      for (int i = 0; i < 3; i++)
        send(update(0, twin, 29999 - i, quantity()), $urandom_range(1));
      expect_fills(twin, 84, "full leaf 0");
      send(update(0, twin, 29990, quantity()), 0);
      expect_step(model.step.forward_chain && model.step.demote, "pool-empty forward chain");
      for (int i = 0; i < 3; i++)
        send(update(0, twin, 29980 - i, quantity()), $urandom_range(1));
      expect_fills(twin, 88, "two full leaves");
      send(update(2, twin, price_at(twin, 4 + 3), 0), 0);
      send(update(0, twin, worse(twin, worst_price(twin), 1), quantity()), 0);
      expect_step(model.step.backward_chain, "pool-empty backward chain");
      send(update(0, twin, worse(twin, worst_price(twin), 1), quantity()), 0);
      expect_step(model.step.discard, "discard of a new worst level with two full leaves");
      send(update(0, twin, 29970, quantity()), 0);
      expect_step(model.step.discard && model.step.demote && model.step.hops == 1, "demote discard through two leaves");
    end

    // a freed block goes to the next packet: deep delete, then at once a split, with varied bank pairings
    foreach (offsets[i]) begin
      int book = full_books[i + 1];
      int freed = (book + offsets[i]) % 1024;
      if (model.leaves[freed] != 1 || model.fill[freed][0] != 1)
        continue;
      send(update(2, freed, price_at(freed, 4), 0));
      expect_step(model.free_blocks == 1, "one free block");
      send(update(0, book, 30007, quantity()), 0);
      expect_step(model.step.split && model.free_blocks == 0, "split on the freed block");
    end

    // refill that empties a leaf, then at once an add on another book that needs a block
    for (int i = 0; i < 12; i++) begin
      int book = 512 + 2 * i;
      int other = full_books[26 + i];
      send(update(2, book, best_price(book), 0), $urandom_range(2));
      expect_step(model.step.refill && model.free_blocks == 1, "refill emptying the leaf");
      send(update(0, other, 29999 - 2 * (i % 2), quantity()), 0);
      expect_step(model.step.split && model.free_blocks == 0, "split on the block freed by the refill");
    end

    // clear book frees several blocks at once, taken back to back
    send(clear_book(full_books[1]));
    send(clear_book(full_books[2]));
    for (int i = 0; i < 3; i++)
      send(update(0, full_books[38 + i % 2], 30007 + 100 * i, quantity()), 0);
    send(update(0, full_books[1], 30000, 1), 0);
    for (int i = 0; i < 5; i++)
      send(update(0, full_books[2], 30000 + i, 1), 0);

    // split on the only free block, then at once a backward chain into the new leaf
    // block placement is probabilistic, and the split stays in the full leaf's bank only when the freed block
    // lies there, so each trial frees another random block
    for (int trial = 0; trial < 16; trial++) begin
      int busy[$];
      int book = single_leaf_book(700, 1015);
      busy.push_back(book);
      set_pool(0, busy);
      for (int i = 0; i < 7; i++)
        send(update(0, book, worse(book, worst_price(book), 2), quantity()), 0);
      set_pool(1, busy);
      send(update(0, book, worse(book, worst_price(book), 2), quantity()), 0);
      expect_step(model.step.split, "split of leaf 0");
      for (int i = 0; i < 4; i++)
        send(update(0, book, worse(book, worst_price(book), 2), quantity()), 0);
      for (int i = 0; i < 3; i++)
        send(update(0, book, absent_within(book, 4, 4 + model.fill[book][0] - 1), quantity()), 0);
      expect_fills(book, 88, "two full leaves");
      set_pool(1, busy);
      send(update(0, book, absent_within(book, 4, 4 + 7), quantity()), 0);
      expect_step(model.step.split && model.free_blocks == 0, "split taking the only free block");
      expect_fills(book, 548, "leaf 0 split");
      send(update(0, book, absent_within(book, 4 + 9, 4 + 16), quantity()), 0);
      expect_step(model.step.backward_chain && model.step.hops == 1, "backward chain into the new leaf");
      expect_fills(book, 558, "after the backward chain");
      send(update(1, book ^ 4, model.depth(book ^ 4) > 0 ? best_price(book ^ 4) : 30000, quantity()), 0);
      for (int i = 4 + 5; i < 4 + 18; i++)
        send(update(1, book, price_at(book, i), quantity()), 0);
      send(update(2, book, price_at(book, 4 + 9), 0), 0);
      send(update(2, book, price_at(book, 4 + 5), 0), 0);
      drain_book(book, 0);
    end

    // first leaf by a demote (or a split), clear at the next edge, freed block taken at once by another book
    for (int trial = 0; trial < 12; trial++) begin
      int busy[$];
      int variant = trial % 3;
      int book = single_leaf_book(700, 1015);
      int other = book ^ (trial % 2 ? 1 : 4);
      int demoted;
      if (!(model.top_count(other) == 4 && model.leaves[other] == 1 && model.fill[other][0] == 1))
        do
          other = single_leaf_book(700, 1015);
        while (other == book);
      busy = '{book, other};
      if (variant == 0)
        for (int i = 0; i < 7; i++)
          send(update(0, other, worse(other, worst_price(other), 2), quantity()), 0);
      else
        send(update(2, other, worst_price(other), 0), 0);
      if (variant == 2)
        for (int i = 0; i < 7; i++)
          send(update(0, book, worse(book, worst_price(book), 2), quantity()), 0);
      else
        send(update(2, book, worst_price(book), 0), 0);
      set_pool(1, busy);

      if (variant == 2) begin
        send(update(0, book, worse(book, worst_price(book), 2), quantity()), 0);
        expect_step(model.step.split && model.free_blocks == 0, "split taking the last block");
      end else begin
        demoted = price_at(book, 3);
        send(update(0, book, worse(book, best_price(book), -1), quantity()), 0);
        expect_step(model.step.demote && model.step.allocated == 1 && model.free_blocks == 0, "first leaf from a demote");
      end
      send(clear_book(book), 0);
      send(update(0, other, worse(other, worst_price(other), 1), quantity()), trial / 3 % 2);
      expect_step(model.step.allocated == 1 && model.free_blocks == (variant == 2 ? 1 : 0), "block taken after the clear");
      send(update(1, other, worst_price(other), quantity()), 0);
      if (variant != 2)
        send(update(1, book, demoted, quantity()), 0);
      send(update(0, book, 30000, quantity()), 0);
      send(update(2, other, best_price(other), 0), 0);
      read_back(other);
      drain_book(book, 0);
    end

    // pool churn
    for (int book = 0; book < 1024; book += 37)
      drain_book(book, $urandom_range(1));
    for (int i = 0; i < 1500; i++) begin
      int book = 4 * $urandom_range(40) + 1;
      send(random_update(book, 30010, 40));
    end

    // split into the full leaf's own bank, with the next packets reading that bank
    split_in_own_bank(0);
    split_in_own_bank(1);

    chain_frees(50000);
    drain();
  endtask

  task automatic run_config();
    gap_percent = 20;

    // a set enables takes effect for the very next packet
    for (int i = 0; i < 40; i++) begin
      int series = $urandom_range(511);
      int book = {series[8:0], 1'($urandom)};
      bit [31:0] mask = $urandom;
      mask[series % 32] = 1;
      send(set_enables(series / 32, mask), 0);
      send(update(0, book, 2000 + i, quantity()), 0);
      expect_step(last_expected[143:142] == 2'd0, "update right after its enable");
      mask[series % 32] = 0;
      send(set_enables(series / 32, mask), 0);
      send(update(1, book, 2000 + i, quantity()), 0);
      expect_step(last_expected[143:142] == 2'd2, "rejection right after a disable");
      send(update(0, book ^ 1, 2000 + i, quantity()), 0);
      mask[series % 32] = 1;
      send(set_enables(series / 32, mask), $urandom_range(1));
      send(update(1, book, 2000 + i, quantity()), 0);
    end

    // books keep their levels across disable and enable
    enable_all();
    for (int book = 200; book < 216; book++)
      build_book(book, 12, 40000, 3, 2);
    send(set_enables(200 / 64, 32'h0));
    for (int book = 200; book < 216; book++)
      send(update(2, book, best_price(book), 0), 0);
    send(set_enables(200 / 64, 32'hffff_ffff), 0);
    for (int book = 200; book < 216; book++)
      send(update(1, book, best_price(book), quantity()), 0);

    // clear book in mid-traffic, with same-book packets right behind it
    for (int round = 0; round < 30; round++) begin
      int book = 200 + $urandom_range(15);
      for (int i = 0; i < 6; i++)
        send(random_update(200 + $urandom_range(15), 40000, 60), 0);
      send(clear_book(book), 0);
      send(update(0, book, 40000, quantity()), $urandom_range(2));
      send(update(1, book, 40000 - 3, quantity()), 0);
      build_book(book, $urandom_range(16, 2), 40010, 2, 2, 0);
    end

    // clear book on a disabled series and on an evicted book
    send(set_enables(3, 32'h0));
    send(clear_book(2 * 100), 0);
    send(update(0, 2 * 100, 40000, 1), 0);
    send(set_enables(3, 32'hffff_ffff), 0);
    send(update(1, 2 * 100 + 1, 40000, 1), 0);
    for (int book = 600; book < 640; book++)
      send(update(0, book, 1000, 1), 0);
    send(clear_book(201));
    send(update(2, 201, 40000, 0), 0);
    for (int book = 200; book < 216; book++)
      drain_book(book, 0);

    // random configuration among updates
    for (int i = 0; i < 1500; i++) begin
      int book = 220 + $urandom_range(23);
      int roll = $urandom_range(99);
      if (roll < 4)
        send(set_enables(book >> 6, $urandom | $urandom));
      else if (roll < 7)
        send(clear_book(book));
      else
        send(random_update(book, 40000, 60));
    end
    drain();
  endtask

  task automatic run_errors();
    int book = 400;
    gap_percent = 25;
    send(update(0, book, 100, 1));
    enable_all();
    build_book(book, 14, 30000, 5, 2);

    // duplicates, missing prices and quantity zero, in the top word and deep
    for (int i = 0; i < 14; i++) begin
      send(update(0, book, price_at(book, i), quantity()), 0);
      send(update(0, book, price_at(book, i), model.level_at(book, i) & 16'hffff), 0);
      send(update(1, book, price_at(book, i) + 1, quantity()), 0);
      send(update(2, book, price_at(book, i) - 1, 0), 0);
      send(update(0, book, price_at(book, i) + 2, 0), 0);
      send(update(1, book, price_at(book, i) - 2, 0), 0);
    end
    send(update(1, book, price_at(book, 2), 0), 0);
    send(update(0, book, price_at(book, 9), 0), 0);
    send(update(2, book, 12345, 99), 0);
    send(update(1, 401, 30000, 5), 0);
    send(update(2, 401, 30000, 5), 0);

    // reserved kinds, ops and commands, and disabled series
    for (int i = 0; i < 200; i++) begin
      bit [63:0] packet = {$urandom, $urandom};
      case ($urandom_range(4))
        0: packet[63:62] = 2'd2;
        1: packet[63:62] = 2'd3;
        2: packet[63:60] = 4'b0011;
        3: packet[63:61] = 3'b011;
        default: packet[63:60] = 4'b0000;
      endcase
      send(packet, $urandom_range(1));
      if ($urandom_range(3) == 0)
        send(random_update(book, 30000, 80), 0);
    end
    send(set_enables(6, 32'h5555_5555));
    for (int series = 192; series < 224; series++)
      send(update(0, {series[8:0], 1'($urandom)}, 500, 1), 0);

    // random mix of every error
    for (int i = 0; i < 1500; i++) begin
      int roll = $urandom_range(99);
      int target = 400 + $urandom_range(3);
      if (roll < 10)
        send({2'd2 + 2'($urandom), 62'({$urandom, $urandom})});
      else if (roll < 15)
        send({4'b0011, 60'({$urandom, $urandom})});
      else if (roll < 18)
        send({3'b011, 61'({$urandom, $urandom})});
      else
        send(random_update(target, 30000, 40));
    end
    drain();
  endtask

  task automatic busy_traffic(int count);
    for (int i = 0; i < count; i++) begin
      int book = 32 + $urandom_range(63);
      send(random_update(book, 30000, 60), 0);
    end
  endtask

  task automatic run_reset();
    // from a random start: inputs toggling with no reset at all, then the minimum reset
    gap_percent = 0;
    for (int i = 0; i < 60; i++) begin
      upd_valid = 1'($urandom);
      upd_data = {$urandom, $urandom};
      @(negedge clk);
    end
    upd_valid = 0;
    reset_pulse(4);
    check_after_reset(1);

    // reset alone, then again in the middle of the init sweep
    idle(20);
    reset_pulse(4 + $urandom_range(6));
    repeat (40 + $urandom_range(150)) @(negedge clk);
    reset_pulse(4);
    check_after_reset(1);

    // minimum reset in mid-traffic, with blocks allocated and packets in flight
    gap_percent = 20;
    for (int book = 32; book < 96; book++)
      build_book(book, 12 + $urandom_range(16), 30000, 2, 2, 0);
    fork
      busy_traffic(200);
      begin
        repeat (120) @(negedge clk);
        reset_pulse(4);
      end
    join
    check_after_reset(1);

    // a packet transferred at R, R+1 or R+2 is dropped with no event and no trace: its enables stay off
    for (int offset = 0; offset < 3; offset++) begin
      drain();
      idle(20);
      rst_n = 0;
      idle(offset);
      send(set_enables($urandom_range(15), 32'hffff_ffff), 0);
      if (history_edge[$] != reset_edge + offset)
        fail($sformatf("packet offered %0d cycles into reset transferred at edge %0d, rst_n first sampled low at %0d",
                       offset, history_edge[$], reset_edge));
      repeat (3 - offset) @(negedge clk);
      rst_n = 1;
      check_after_reset(0);
    end

    // back-to-back traffic into a longer reset: a packet is offered in its first cycle and waits past the sweep
    gap_percent = 0;
    for (int book = 32; book < 48; book++)
      build_book(book, 12, 30000, 2, 2, 0);
    fork
      busy_traffic(60);
      begin
        repeat (20) @(negedge clk);
        reset_pulse(4 + $urandom_range(8));
      end
    join
    check_after_reset(0);

    reset_in_chain(50000);
    clean_after_reset();
    drain();
  endtask

  // after reset every entry is clean, and a miss that changes nothing leaves its entry clean, so in a burst on one
  // bank that dirties every other entry the miss after the first twelve takes that entry without a hold
  task automatic clean_after_reset();
    gap_percent = 0;
    for (int quiet = 0; quiet < ENTRIES - 2; quiet++) begin
      longint start;
      reset_pulse(4);
      wait_ready();
      enable_all(0);
      for (int i = 0; i <= ENTRIES; i++) begin
        int book = 4 * (100 + i) + 1;
        latency_bound = LATENCY;
        bound_what = $sformatf("miss %0d on bank 1 after reset, miss %0d changing nothing", i + 1, quiet + 1);
        send(update(i == quiet ? 1 : 0, book, 30000, quantity()), 0);
        latency_bound = 0;
        if (i == 0)
          start = history_edge[$];
        if (history_edge[$] != start + i)
          fail($sformatf("%s: transferred %0d edges after the first miss, wanted %0d", bound_what,
                         history_edge[$] - start, i));
      end
      expect_step(model.top_count(4 * (100 + quiet) + 1) == 0, "miss that changes nothing");
      drain();
    end
  endtask

  // back-to-back adds on books 4 * (first + i) + bank; the first free misses must not be held
  task automatic miss_burst(int bank, int first, int count, int free, string after);
    longint start;
    for (int i = 0; i < count; i++) begin
      if (i < free) begin
        latency_bound = LATENCY;
        bound_what = $sformatf("miss %0d of %0d on bank %0d %s", i + 1, count, bank, after);
      end
      send(update(0, 4 * (first + i) + bank, 30000 + i, quantity()), 0);
      if (i == 0)
        start = history_edge[$];
      if (i < free && history_edge[$] != start + i)
        fail($sformatf("%s: transferred %0d edges after the first miss, wanted %0d (Pipeline, Throughput)", bound_what,
                       history_edge[$] - start, i));
      latency_bound = 0;
    end
  endtask

  // every entry dirty on one bank, an idle time to write them back, then a burst that needs a victim per miss
  task automatic clean_burst(int bank, int first, bit hold_port);
    int warm = 30;
    int quiet = 60;
    for (int i = 0; i < warm; i++)
      send(update(0, 4 * (first + i) + bank, 30000, quantity()), 0);
    if (hold_port)
      idle_holding(quiet, update(0, 4 * (first + warm) + bank, 30000, 1));
    else
      idle(quiet);
    miss_burst(bank, first + warm, ENTRIES + 1, ENTRIES,
               $sformatf("after %0d misses and %0d idle cycles%s", warm, quiet, hold_port ? " with upd_data held" : ""));
  endtask

  task automatic run_one_bank();
    int books[$];
    gap_percent = 0;
    enable_all();

    // bursts on one bank after idle times with the bank's address on the idle port
    idle_holding(2 * ENTRIES, update(0, 4 * 200 + 3, 30000, 1));
    miss_burst(3, 200, ENTRIES + 1, ENTRIES, "after reset with upd_data held");
    for (int bank = 0; bank < 4; bank++)
      clean_burst(bank, 100, 1);
    drain();

    for (int i = 0; i < 40; i++)
      books.push_back(4 * i);
    for (int i = 0; i < 3000; i++) begin
      int book = (i % 200 < 100) ? books[i % 40] : books[$urandom_range(39)];
      send(random_update(book, 30000, 40), 0);
    end
    for (int i = 0; i < 600; i++)
      send(random_update(4 * $urandom_range(255) + 3, 30000, 40), 0);
    for (int i = 0; i < 40; i += 5)
      drain_book(books[i], 0);
    drain();
  endtask

  task automatic run_evict();
    int bank0[$];
    gap_percent = 0;
    enable_all();

    // bursts on one bank after idle times
    idle(2 * ENTRIES);
    miss_burst(0, 200, ENTRIES + 1, ENTRIES, "after reset");
    for (int bank = 0; bank < 4; bank++)
      clean_burst(bank, 100, 0);
    drain();

    for (int i = 0; i < 8; i++) begin
      bank0.push_back(16 * i + 4);
      build_book(16 * i + 4, 20, 30000, 3, 2, 0);
    end

    for (int round = 0; round < 80; round++) begin
      int book = bank0[$urandom_range(7)];
      int style = round % 4;

      // a refill, two top-only updates back to back, a burst, or a burst interleaved with other banks
      if (style == 0) begin
        send(update(2, book, best_price(book), 0), 0);
      end else if (style == 1) begin
        send(update(1, book, best_price(book), quantity()), 0);
        send(update(1, book, price_at(book, 2), quantity()), 0);
      end else begin
        for (int i = 0; i < 12; i++) begin
          send(random_update(book, 30000, 70), 0);
          if (style == 3)
            send(update(1, 4 * $urandom_range(255) + 1 + $urandom_range(2), 30000, quantity()), 0);
        end
      end

      // other banks read while the book waits for its write-back, and misses enough to evict it
      for (int i = 0; i < 14; i++) begin
        int other = 4 * $urandom_range(255) + 1 + $urandom_range(2);
        send(update($urandom_range(2), other, 30000 + $urandom_range(3), quantity()), 0);
      end

      // reload, compared against the model
      send(update(1, book, 1, quantity()), $urandom_range(1));
      if (model.depth(book) < 8)
        build_book(book, 10, absent_price(book, 29900, 29950), 1, 2, 0);
    end
    foreach (bank0[i])
      drain_book(bank0[i], 0);

    // working sets just under, at and over the register tier, hits and misses mixed
    for (int size = 6; size <= 12; size++) begin
      int set[$];
      for (int i = 0; i < size; i++)
        set.push_back(64 * i + $urandom_range(63));
      for (int i = 0; i < 400; i++) begin
        int book = (i % 50 < 25) ? set[i % size] : set[$urandom_range(size - 1)];
        send(random_update(book, 30000, 60), $urandom_range(9) == 0 ? 1 : 0);
      end
      foreach (set[i])
        send(update(1, set[i], 1, 1), 0);
    end

    // a reload waits in sort or lookup while deep runs a chain or frees the blocks of a cleared book
    for (int i = 0; i < 24; i++)
      build_book(960 + i, 3, 30000, 2, 2, 0);
    for (int round = 0; round < 24; round++) begin
      int book = 960 + round;
      bit chain = round % 4 >= 2;
      build_chain_book(1000, 30000, 1, chain ? 2 : -1);
      for (int i = 0; i < ENTRIES + round % ENTRIES; i++)
        send(update(1, 800 + i, 1, 1), 0);
      if (chain)
        send(update(0, 1000, 30001, quantity()), 0);
      else
        send(clear_book(1000), 0);
      expect_step(chain ? model.step.forward_chain && model.step.hops == 2 : model.step.freed == 4, "deep hold");
      if (round % 3 == 1)
        send({2'd2, 62'(round)}, 0);
      send(update(0, book, absent_price(book, 29990, 30010), quantity()), 0);
      send(update(1, book, price_at(book, 1), quantity()), 0);
      send(update(2, book, best_price(book), 0), 0);
    end

    // two-hop chain alone on its book, idle time for a write-back, eviction by misses on its bank, deep deletes
    for (int round = 0; round < 18; round++) begin
      int book = 480 + round;
      int bank = book % 4;
      int kind = round % 3;
      build_chain_book(book, 30000, 2, kind == 2 ? 0 : 2);
      drain();
      if (kind == 0)
        send(update(0, book, absent_after(book, 4 + 3), quantity()), 0);
      else if (kind == 1)
        send(update(0, book, worse(book, best_price(book), -1), quantity()), 0);
      else
        send(update(0, book, absent_after(book, 4 + 8 * 2 + 3), quantity()), 0);
      expect_step((kind == 2 ? model.step.backward_chain : model.step.forward_chain) && model.step.hops == 2,
                  "two-hop chain");
      idle(round / 3);
      for (int i = 0; i < ENTRIES + 4; i++) begin
        int other = 4 * (150 + i) + bank;
        if (i % 2 == 0)
          send(update(0, other, 30000, quantity()), 0);
        else
          send(update(1, other, 30000 + round, quantity()), 0);
      end
      delete_deep(book);
    end
    drain();
  endtask

  task automatic run_random();
    gap_percent = 30;
    check_invariants = 1;
    enable_all();
    for (int i = 0; i < 16000; i++) begin
      int roll = $urandom_range(999);
      if (roll < 8)
        send(set_enables($urandom_range(15), $urandom_range(19) == 0 ? $urandom : 32'hffff_ffff));
      else if (roll < 12)
        send(clear_book($urandom_range(1023)));
      else if (roll < 20)
        send({2'($urandom_range(3, 2)), 62'({$urandom, $urandom})});
      else if (roll < 600)
        send(random_update(64 + $urandom_range(31), 30000, 48));
      else
        send(random_update($urandom_range(1023), 20000, 200));
    end
    enable_all();
    for (int book = 64; book < 96; book++)
      drain_book(book);
    drain();
  endtask

  // 64 books held at 36 levels with the pool empty. A demote or refill pairs with a delete of the worst level or an
  // add of a new bottom level, so that each pair ends in a three-hop chain.
  task automatic run_chain_mix();
    int base = 576;
    int books = 64;
    int count = 5000;
    int pending[1024];
    int deep_packets = 0;
    int forward = 0;
    int backward = 0;
    int discards;
    int low = 36;
    int high = 0;
    longint first_edge;
    real rate;
    gap_percent = 0;

    // every book empty, every block free
    for (int book = 0; book < 1024; book++)
      send(clear_book(book), 0);
    enable_all(0);

    // chain books, then one block for each other book until the pool is empty
    for (int book = base; book < base + books; book++) begin
      build_book(book, 36, 30000, 2, 1, 0);
      expect_fills(book, 8888, "36 levels");
    end
    for (int book = 0; book < 1024 && model.free_blocks > 0; book++)
      if (book < base || book >= base + books)
        build_book(book, 5, 30000, 2, 2, 0);
    if (model.free_blocks != 0 || model.discards != 0)
      fail("bench setup: pool not exhausted without discards");
    drain();
    $display("chain_mix start: books %0d to %0d at 36 levels (leaves 8,8,8,8), %0d blocks in use, %0d free", base,
             base + books - 1, model.used_blocks(), model.free_blocks);

    // measured stream
    discards = model.discards;
    for (int k = 0; k < count; k++) begin
      int book = base + k % books;
      bit [63:0] packet;
      int price;
      if (pending[book] == 1) begin
        price = demote_price(book, 40);
        if (price < 0)
          fail("bench setup: no demote price");
        packet = update(0, book, price, quantity());
      end else if (pending[book] == 2) begin
        packet = update(0, book, worse(book, worst_price(book), $urandom_range(3, 1)), quantity());
      end else if ($urandom_range(99) < 25) begin
        pending[book] = $urandom_range(1) ? 3 : 4;
        packet = update(2, book, pending[book] == 3 ? worst_price(book) : best_price(book), 0);
      end else begin
        packet = update(1, book, price_at(book, $urandom_range(3)), quantity());
      end
      send(packet, 0);
      if (k == 0)
        first_edge = edge_count;
      if (model.step.refill || model.step.demote)
        deep_packets++;

      // pair bookkeeping
      case (pending[book])
        1: begin
          expect_step(model.step.demote && model.step.forward_chain && model.step.hops == 3, "demote chain to leaf 3");
          forward++;
          pending[book] = 0;
        end
        2: begin
          expect_step(model.step.backward_chain && model.step.hops == 3, "bottom add chain to leaf 0");
          backward++;
          pending[book] = 0;
        end
        3: begin
          expect_fills(book, 8887, "worst level deleted");
          pending[book] = 1;
        end
        4: begin
          expect_step(model.step.refill, "refill");
          expect_fills(book, 7888, "refill");
          pending[book] = 2;
        end
        default: ;
      endcase
    end
    rate = real'(count) / real'(edge_count - first_edge + 1);

    for (int book = base; book < base + books; book++) begin
      if (model.depth(book) < low)
        low = model.depth(book);
      if (model.depth(book) > high)
        high = model.depth(book);
    end
    $display("%0d packets in %0d cycles, %0d refills or demotes", count, edge_count - first_edge + 1, deep_packets);
    $display("chains: %0d forward and %0d backward, all of three hops, %0d discards, %0.1f cycles lost per chain",
             forward, backward, model.discards - discards,
             real'(edge_count - first_edge + 1 - count) / real'(forward + backward > 0 ? forward + backward : 1));
    $display("chain_mix end: chain books at %0d to %0d levels, %0d blocks in use, %0d free", low, high,
             model.used_blocks(), model.free_blocks);
    $display("FIGURE chain_mix_rate %0.4f", rate);
    if (deep_packets * 100 < count * 18 || deep_packets * 100 > count * 22)
      fail("bench setup: mix is not 20% refills or demotes");
    if (model.discards != discards || model.free_blocks != 0)
      fail("bench setup: chain mix left the pool or discarded");
    drain();
  endtask

  // chain hazards

  // the add that starts a three-hop chain on a book from build_chain_book: a demote into a full leaf 0 with a hole in
  // leaf 3, or an add into leaf 3 with a hole in leaf 0
  function automatic bit [63:0] chain_add(int book, bit backward);
    if (backward)
      return update(0, book, absent_after(book, 4 + 8 * 3 + 3), quantity());
    return update(0, book, worse(book, best_price(book), -1), quantity());
  endfunction

  // the event of a chained add into an empty pipeline leaves at the latency of 5 edges
  task automatic start_chain(int book, bit backward, int gap, bit bound);
    if (bound) begin
      latency_bound = LATENCY;
      bound_what = $sformatf("chained add on book %0d into an empty pipeline", book);
    end
    send(chain_add(book, backward), gap);
    latency_bound = 0;
    expect_step((backward ? model.step.backward_chain : model.step.forward_chain) && model.step.hops == 3,
                "three-hop chain");
  endtask

  // a level that the chain just moved into the next leaf
  function automatic int moved_level(int book, bit backward);
    return price_at(book, backward ? 4 + 7 : 4 + 8);
  endfunction

  // same-book packets and configuration 1, 2 and 3 cycles behind a three-hop chain, in both directions
  task automatic chain_followers(int start);
    int book = 68;
    int series = book >> 1;
    bit [31:0] mask = 32'hffff_ffff;
    mask[series % 32] = 0;
    for (int backward = 0; backward < 2; backward++)
      for (int behind = 0; behind < 3; behind++)
        for (int variant = 0; variant < 6; variant++) begin
          int moved;
          build_chain_book(book, start, 2, backward ? 0 : 3);
          drain();
          idle(2 * ENTRIES);
          start_chain(book, backward, 0, 1);
          moved = moved_level(book, backward);
          case (variant)
            0: send(update(2, book, moved, 0), behind);
            1: send(update(1, book, moved, quantity()), behind);
            2: begin
              send(update(0, book, absent_after(book, 4 + 8 + 2), quantity()), behind);
              expect_step(model.step.discard, "discard through full leaves behind a chain");
            end
            3: begin
              send(update(2, book, best_price(book), 0), behind);
              expect_step(model.step.refill, "refill behind a chain");
            end
            4: begin
              send(set_enables(series / 32, mask), behind);
              send(update(1, book, moved, quantity()), 0);
              expect_step(last_expected[143:142] == 2'd2, "rejection while the series is disabled");
              send(set_enables(series / 32, 32'hffff_ffff), 0);
            end
            default: begin
              send(clear_book(book), behind);
              send(update(0, book, start, quantity()), 0);
            end
          endcase
          send(update(1, book, model.depth(book) > 8 ? price_at(book, 4 + 8) : best_price(book), quantity()), 0);
          send(update(2, book, model.depth(book) > 20 ? price_at(book, 20) : best_price(book), 0), 0);
          drain_book(book, 0);
        end
  endtask

  // top-only packets on books that hit in the register tier pass a chain without a hold
  task automatic chain_beside(int start);
    int others[$] = '{464, 465, 466, 467};
    foreach (others[i])
      build_book(others[i], 3, 40000, 2, 2, 0);
    for (int round = 0; round < 8; round++) begin
      int book = 456 + round % 4;
      bit backward = round >= 4;
      build_chain_book(book, start, 2, backward ? 0 : 3);
      foreach (others[i])
        send(update(1, others[i], best_price(others[i]), quantity()), 0);
      drain();
      idle(2 * ENTRIES);
      start_chain(book, backward, 0, 1);
      for (int i = 0; i < 8; i++) begin
        int other = others[(i + round) % 4];
        latency_bound = LATENCY;
        bound_what = $sformatf("top-only packet %0d on book %0d behind a chain on book %0d", i + 1, other, book);
        send(update(1, other, price_at(other, $urandom_range(2)), quantity()), 0);
        latency_bound = 0;
      end
      drain_book(book, 0);
    end
    foreach (others[i])
      drain_book(others[i], 0);
  endtask

  // three and four chains at consecutive edges, on books of one top bank or of four, so that the third waits for
  // an engine; a duplicate in a full target leaf may chain and waits as well
  task automatic chain_pileup(int start);
    for (int round = 0; round < 8; round++) begin
      int stride = round % 2 ? 4 : 1;
      int variant = round / 2;
      int books[$];
      for (int k = 0; k < 4; k++) begin
        books.push_back(384 + 16 * round + stride * k);
        build_chain_book(books[k], start + k, 2, (variant == 1 && k % 2) ? 0 : 3);
      end
      drain();
      idle(2 * ENTRIES);
      case (variant)
        0: for (int k = 0; k < 3; k++)
          start_chain(books[k], 0, 0, k == 0);
        1: for (int k = 0; k < 4; k++)
          start_chain(books[k], k % 2, 0, k == 0);
        2: begin
          start_chain(books[0], 0, 0, 1);
          start_chain(books[1], 0, 0, 0);
          send(update(0, books[2], price_at(books[2], 4 + 8 + 3), quantity()), 0);
          expect_step(last_expected[138] && !model.step.forward_chain, "duplicate in a full leaf of a four-leaf book");
          start_chain(books[3], 0, 0, 0);
        end
        default: for (int k = 0; k < 3; k++) begin
          start_chain(books[k], 0, 0, k == 0);
          send(update(1, books[3], best_price(books[3]), quantity()), 0);
        end
      endcase

      // each book read at once behind the chains, then drained level by level
      foreach (books[k])
        send(update(1, books[k], price_at(books[k], 4 + 8 * (k % 4)), quantity()), 0);
      foreach (books[k])
        drain_book(books[k], 0);
    end
  endtask

  // a 36-level book built in the given order, then one level taken from leaf hole
  task automatic build_ordered_chain_book(int book, int start, int order, int hole);
    send(clear_book(book));
    build_book(book, 36, start, 2, order);
    expect_fills(book, 8888, "36 levels");
    send(update(2, book, price_at(book, 4 + 8 * hole + 2), 0));
  endtask

  // two three-hop chains 1 to 3 edges apart in each pair of directions, on books built in the same order or in
  // another, so that both engines run at once
  task automatic chain_pairs(int start);
    for (int round = 0; round < 36; round++) begin
      int books[2] = '{496 + round % 4, 500 + (round / 4) % 4};
      bit backward[2] = '{round[0], round[1]};
      int orders[2] = '{1, (round / 4) % 3};
      int gap = (round / 12) % 3;
      foreach (books[k])
        build_ordered_chain_book(books[k], start + k, orders[k], backward[k] ? 0 : 3);
      drain();
      idle(2 * ENTRIES);
      start_chain(books[0], backward[0], 0, 1);
      start_chain(books[1], backward[1], gap, 0);
      foreach (books[k])
        drain_book(books[k], 0);
    end
  endtask

  // chains of one to three hops in both engines at once, among deep modifies on other books at every edge
  task automatic chain_crowd(int start);
    int books[$];
    bit hole[1024];
    int chains = 0;
    for (int k = 0; k < 16; k++) begin
      books.push_back(640 + k);
      build_chain_book(640 + k, start + k, 2, -1);
    end
    drain();
    for (int i = 0; i < 3000; i++) begin
      int book = books[i % 16];
      int roll = $urandom_range(99);
      if (hole[book]) begin
        int leaf = $urandom_range(3);
        int price = leaf == 0 && roll < 30 ? demote_price(book, 20) : absent_within(book, 4 + 8 * leaf, 4 + 8 * leaf + 6);
        if (price < 0)
          price = worse(book, worst_price(book), 1);
        send(update(0, book, price, quantity()), 0);
        hole[book] = 0;
        if (model.step.forward_chain || model.step.backward_chain)
          chains++;
      end else if (roll < 40) begin
        send(update(2, book, price_at(book, $urandom_range(35, 4)), 0), 0);
        hole[book] = 1;
      end else if (roll < 90) begin
        send(update(1, book, price_at(book, $urandom_range(35, 4)), quantity()), 0);
      end else begin
        send(update(1, book, price_at(book, $urandom_range(3)), quantity()), 0);
      end
      if (model.leaves[book] != 4)
        fail("bench setup: crowded chain book lost a leaf");
    end
    $display("chain crowd: %0d chains in 3000 packets", chains);
    if (chains < 600)
      fail("bench setup: too few chains in the crowd");
    foreach (books[k])
      drain_book(books[k], 0);
  endtask

  // the chaining book's entry against write-backs and evictions: misses on its own top bank or on another, 0 to 5
  // cycles behind the chained add, then the book read back after an eviction
  task automatic chain_eviction(int start);
    for (int round = 0; round < 12; round++) begin
      int book = 470 + round;
      int bank = round % 2 ? book % 4 : (book + 1 + round % 3) % 4;
      bit backward = round % 4 >= 2;
      build_chain_book(book, start, 2, backward ? 0 : 3);
      drain();
      idle(2 * ENTRIES);
      start_chain(book, backward, 0, 1);
      idle(round % 6);
      dirty_burst(bank, 128 + (ENTRIES + 1) * (round % 2), ENTRIES + 1);
      send(update(1, book, moved_level(book, backward), quantity()), 0);
      evict_entries(book);
      read_back(book);
    end
  endtask

  // a book of one full leaf, from a book with one deep level
  task automatic fill_single_leaf(int book);
    while (model.fill[book][0] < 8)
      send(update(0, book, worse(book, worst_price(book), 2), quantity()), 0);
  endtask

  // chains on an empty pool, with frees, clears and splits of other books 0 to 3 cycles behind the chained add
  task automatic chain_frees(int start);
    for (int round = 0; round < 16; round++) begin
      int behind = round % 4;
      int variant = round / 4;
      int busy[$];
      int book;
      int lone;
      int splitting[$];
      int price;

      // chain book, a book with one deep level to free, and books with one full leaf to split
      book = single_leaf_book(320, 1023);
      busy.push_back(book);
      do
        lone = single_leaf_book(320, 1023);
      while (lone inside {busy});
      busy.push_back(lone);
      for (int k = 0; k < (variant == 2 ? 4 : 1); k++) begin
        int full;
        do
          full = single_leaf_book(320, 1023);
        while (full inside {busy});
        busy.push_back(full);
        splitting.push_back(full);
        fill_single_leaf(full);
      end

      // four leaves (8,8,8,7) for a three-hop chain, or three (8,8,7) for a two-hop chain on the empty pool
      set_pool(3, busy);
      build_chain_book(book, start, 2, 3);
      expect_fills(book, 8887, "chain book");
      if (variant != 2) begin
        repeat (8) send(update(2, book, worst_price(book), 0), 0);
        expect_fills(book, 887, "three leaves, the last short");
      end
      set_pool(0, busy);
      drain();
      idle(2 * ENTRIES);

      // the free comes before the add that would chain, so the add splits instead
      if (variant == 3) begin
        send(update(2, lone, price_at(lone, 4), 0), 0);
        expect_step(model.step.freed == 1, "lone level freed");
        send(update(0, book, worse(book, best_price(book), -1), quantity()), behind);
        expect_step(model.step.split && !model.step.forward_chain, "split on the block freed just before");
        send(update(0, splitting[0], absent_within(splitting[0], 4, 4 + 7), quantity()), 0);
        expect_step(!model.step.split, "no split with the pool empty again");
      end else begin
        send(update(0, book, worse(book, best_price(book), -1), quantity()), 0);
        expect_step(model.step.forward_chain && model.step.hops == (variant == 2 ? 3 : 2), "chain on the empty pool");
        case (variant)
          0: begin
            send(update(2, lone, price_at(lone, 4), 0), behind);
            send(update(0, splitting[0], absent_within(splitting[0], 4, 4 + 7), quantity()), 0);
            expect_step(model.step.split, "split on the block freed during the chain");
            send(update(1, book, moved_level(book, 0), quantity()), 0);
          end
          1: begin
            send(clear_book(lone), behind);
            price = absent_within(book, 4, 4 + 7);
            send(update(0, book, price, quantity()), 0);
            expect_step(model.step.split, "split of the chaining book on the block freed during its chain");
          end
          default: begin
            send(clear_book(book), behind);
            expect_step(model.step.freed == 4, "four blocks freed by the clear");
            foreach (splitting[k]) begin
              send(update(0, splitting[k], absent_within(splitting[k], 4, 4 + 7), quantity()), 0);
              expect_step(model.step.split, "split on a block of the cleared book");
            end
            send(update(0, book, start, quantity()), 0);
          end
        endcase
      end

      // every book read back level by level
      foreach (splitting[k])
        read_back(splitting[k]);
      read_back(book);
      read_back(lone);
    end
  endtask

  // reset 0 to 8 edges after a chained add, with chains on two more books and same-book packets in flight; the
  // packets still waiting transfer at the first ready edge after reset
  task automatic reset_in_chain(int start);
    int books[$] = '{40, 41, 44};
    gap_percent = 0;
    for (int offset = 0; offset < 9; offset++) begin
      foreach (books[k])
        build_chain_book(books[k], start + k, 2, 3);
      drain();
      idle(2 * ENTRIES);
      fork
        begin
          start_chain(books[0], 0, 0, 0);
          send(update(1, books[0], moved_level(books[0], 0), quantity()), 0);
          send(chain_add(books[1], 0), 0);
          send(chain_add(books[2], 0), 0);
          send(update(2, books[1], best_price(books[1]), 0), 0);
          send(update(1, books[2], price_at(books[2], 4 + 16), quantity()), 0);
        end
        begin
          repeat (offset) @(negedge clk);
          rst_n = 0;
          repeat (4) @(negedge clk);
          rst_n = 1;
        end
      join
      check_after_reset(offset == 5);
      if (offset == 5)
        for (int book = 600; book < 616; book++)
          send(clear_book(book), 0);

      // both engines must be free again: three chains at consecutive edges on the same books, then read back
      foreach (books[k])
        build_chain_book(books[k], start + k, 2, 3);
      foreach (books[k])
        start_chain(books[k], 0, 0, 0);
      foreach (books[k])
        drain_book(books[k], 0);
    end
  endtask

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // power-on reset, except where the reset run starts from an unreset state
    rst_n = (test_name == "reset");
    if (test_name != "reset") begin
      repeat (6) @(posedge clk);
      #(phase());
      rst_n = 1;
      wait_ready();
    end

    // a run may name several tests, separated by commas, which follow each other on one block
    begin
      string tests[$];
      int start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      foreach (tests[i]) begin
        case (tests[i])
          "same_book": run_same_book();
          "spread": run_spread();
          "workload": run_workload();
          "latency": run_latency();
          "deep": run_deep();
          "pool": run_pool();
          "config": run_config();
          "errors": run_errors();
          "reset": run_reset();
          "one_bank": run_one_bank();
          "evict": run_evict();
          "random": run_random();
          "chain_mix": run_chain_mix();
          default: fail($sformatf("unknown test %s", tests[i]));
        endcase
        if (i + 1 < tests.size())
          drain();
      end
    end

    drain();
    if (received != accepted - dropped)
      fail($sformatf("%0d events for %0d accepted packets", received, accepted));
    $display("%0d packets accepted, %0d events checked, %0d resets, %0d splits, %0d forward and %0d backward chains, %0d discards in the last model state",
             accepted, received, resets, model.splits, model.forward_chains, model.backward_chains, model.discards);
    $display("BENCH PASS");
    $finish;
  end

endmodule
