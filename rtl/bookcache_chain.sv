module bookcache_chain #(
  parameter int TIER_ENTRIES = 8
) (
  input  logic                    clk,
  input  logic                    logic_reset,
  input  logic                    scan_en,

  input  logic                    start_read,
  input  logic                    start,
  input  logic [TIER_ENTRIES-1:0] start_entry,
  input  logic [122:0]            start_root,
  input  logic [9:0]              start_block,
  input  logic [1:0]              start_index,
  input  logic                    start_backward,
  input  logic [31:0]             start_carry,

  output logic                    read_want,
  output logic [9:0]              read_block,
  input  logic                    read_grant,
  input  logic [3:0][255:0]       bank_data,

  output logic                    write_valid,
  output logic [9:0]              write_block,
  output logic [255:0]            write_word,
  input  logic                    write_now,

  output logic                    busy,
  output logic [TIER_ENTRIES-1:0] entry,
  output logic                    root_owed,
  output logic [122:0]            root,
  input  logic                    root_taken
);

  logic             ending;
  logic [1:0]       index;
  logic             backward;
  logic [31:0]      carry;
  logic [1:0]       hops;
  logic             arriving;
  logic [1:0]       arriving_bank;

  logic [2:0]       leaf_count;
  logic [3:0][9:0]  pointer;
  logic [3:0][15:0] boundary;
  logic [3:0][3:0]  fill;
  logic [9:0]       block;
  logic [3:0]       fill_current;
  logic             full;
  logic             last;
  logic             more;
  logic             room;
  logic             step;
  logic [1:0]       next_index;
  logic [7:0][31:0] word;
  logic [7:0][31:0] kept;
  logic [31:0]      passed;
  logic [3:0][15:0] boundary_next;
  logic [3:0][3:0]  fill_next;
  logic             word_enable;
  logic             word_clk;

  // root fields
  assign pointer = root[39:0];
  assign boundary = root[103:40];
  assign fill = root[119:104];
  assign leaf_count = root[122:120];
  assign block = pointer[index];
  assign fill_current = fill[index];
  assign full = fill_current[3];
  assign last = ({1'b0, index} == (leaf_count - 3'd1));
  assign more = full & (backward | ~last);
  assign next_index = backward ? index - 2'd1 : index + 2'd1;

  // a hop steps in the cycle its data arrives, and data that finds the
  // write register still full is dropped and read again
  assign room = ~write_valid | write_now;
  assign step = busy & ~ending & arriving & room;
  assign root_owed = busy & ending;

  // read one leaf ahead, from the fill counts alone
  always_comb begin
    if (busy) begin
      read_want = ~ending & (~step | more);
      read_block = step ? pointer[next_index] : block;
    end else begin
      read_want = start_read;
      read_block = start_block;
    end
  end

  // hop
  // The carried level is better than every level of the next leaf and worse
  // than every level of the leaf before, so a hop places it without a compare.
  assign word = bank_data[arriving_bank];
  assign passed = backward ? word[0] : word[7];

  always_comb begin
    kept = word;
    if (!backward) begin
      kept[0] = carry;
      for (int k = 1; k < 8; k++) begin
        kept[k] = word[k - 1];
      end
    end else if (full) begin
      for (int k = 0; k < 7; k++) begin
        kept[k] = word[k + 1];
      end
      kept[7] = carry;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (k[3:0] == fill_current) begin
          kept[k] = carry;
        end
      end
    end
  end

  always_comb begin
    boundary_next = boundary;
    fill_next = fill;
    fill_next[index] = full ? 4'd8 : fill_current + 4'd1;
    if (!backward) begin
      boundary_next[index] = carry[31:16];
    end else if (full) begin
      boundary_next[index] = word[1][31:16];
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      busy <= 1'b0;
      ending <= 1'b0;
      arriving <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      busy <= busy ? ~(ending & root_taken) : start;
      ending <= busy & (ending ? ~root_taken : (step & ~more));
      arriving <= read_grant;
      write_valid <= (write_valid & ~write_now) | step;
    end
  end

  // an idle engine loads every hand-over, and only busy waits for the late chain decision
  always_ff @(posedge clk) begin
    if (read_grant) begin
      arriving_bank <= read_block[1:0];
    end
    if (!busy) begin
      if (start_read) begin
        entry <= start_entry;
        root <= start_root;
        index <= start_index;
        backward <= start_backward;
        carry <= start_carry;
        hops <= 2'd1;
      end
    end else if (step) begin
      root <= {leaf_count, fill_next, boundary_next, pointer};
      carry <= passed;
      if (more) begin
        index <= next_index;
        hops <= hops + 2'd1;
      end
    end
  end

  // write register
  assign word_enable = step | logic_reset;

  bookcache_clock_gate u_clock_gate (
    .clk(clk),
    .enable(word_enable),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_word <= kept;
  end

  always_ff @(posedge clk) begin
    if (step) begin
      write_block <= block;
    end
  end

  // three hops at most, never past leaf 0 or the last leaf
  always_ff @(posedge clk) begin
    if (!logic_reset) begin
      assert (!(start && busy));
      assert (!(start && !start_read));
      assert (!(step && more && (hops == 2'd3)));
      assert (!(step && more && backward && (index == 2'd0)));
      assert (!(busy && ({1'b0, index} >= leaf_count)));
      assert (!(root_taken && !root_owed));
      assert (!(step && write_valid && !write_now));
    end
  end

endmodule
