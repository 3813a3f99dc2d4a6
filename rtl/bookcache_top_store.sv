module bookcache_top_store (
  input  logic                clk,
  input  logic                logic_reset,
  input  logic                bank_read,
  input  logic [9:0]          bank_read_book,
  input  logic                writeback_valid,
  input  logic [9:0]          writeback_book,
  input  logic                writeback_top,
  input  logic                writeback_root,
  input  logic [127:0]        writeback_top_data,
  input  logic [122:0]        writeback_root_data,
  output logic [3:0][127:0]   top_read_data,
  output logic [3:0][127:0]   root_read_data,
  output logic                sweep_busy
);

  logic [7:0] sweep_address;
  logic [3:0] read;
  logic [3:0] top_write;
  logic [3:0] root_write;
  logic [3:0][7:0] address;
  logic [127:0] root_write_data;

  // init sweep
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      sweep_busy <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweep_busy) begin
      sweep_busy <= (sweep_address != 8'd255);
      sweep_address <= sweep_address + 8'd1;
    end
  end

  // bank ports
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read[b] = bank_read & (bank_read_book[1:0] == b[1:0]);
      top_write[b] = sweep_busy | (writeback_valid & writeback_top & (writeback_book[1:0] == b[1:0]));
      root_write[b] = sweep_busy | (writeback_valid & writeback_root & (writeback_book[1:0] == b[1:0]));
      if (sweep_busy) begin
        address[b] = sweep_address;
      end else if (read[b]) begin
        address[b] = bank_read_book[9:2];
      end else begin
        address[b] = writeback_book[9:2];
      end
    end
  end

  // the sweep writes zeros, because no entry is valid to drive the write-back bus
  assign root_write_data = {5'd0, writeback_root_data};

  bookcache_sram_256x128 u_top_bank0 (
    .clk(clk),
    .read(read[0]),
    .write(top_write[0]),
    .address(address[0]),
    .write_data(writeback_top_data),
    .read_data(top_read_data[0])
  );

  bookcache_sram_256x128 u_top_bank1 (
    .clk(clk),
    .read(read[1]),
    .write(top_write[1]),
    .address(address[1]),
    .write_data(writeback_top_data),
    .read_data(top_read_data[1])
  );

  bookcache_sram_256x128 u_top_bank2 (
    .clk(clk),
    .read(read[2]),
    .write(top_write[2]),
    .address(address[2]),
    .write_data(writeback_top_data),
    .read_data(top_read_data[2])
  );

  bookcache_sram_256x128 u_top_bank3 (
    .clk(clk),
    .read(read[3]),
    .write(top_write[3]),
    .address(address[3]),
    .write_data(writeback_top_data),
    .read_data(top_read_data[3])
  );

  bookcache_sram_256x128 u_root_bank0 (
    .clk(clk),
    .read(read[0]),
    .write(root_write[0]),
    .address(address[0]),
    .write_data(root_write_data),
    .read_data(root_read_data[0])
  );

  bookcache_sram_256x128 u_root_bank1 (
    .clk(clk),
    .read(read[1]),
    .write(root_write[1]),
    .address(address[1]),
    .write_data(root_write_data),
    .read_data(root_read_data[1])
  );

  bookcache_sram_256x128 u_root_bank2 (
    .clk(clk),
    .read(read[2]),
    .write(root_write[2]),
    .address(address[2]),
    .write_data(root_write_data),
    .read_data(root_read_data[2])
  );

  bookcache_sram_256x128 u_root_bank3 (
    .clk(clk),
    .read(read[3]),
    .write(root_write[3]),
    .address(address[3]),
    .write_data(root_write_data),
    .read_data(root_read_data[3])
  );

  // a read never meets a write on one bank
  always_ff @(posedge clk) begin
    if (!logic_reset) begin
      assert (!(|(read & (top_write | root_write))));
      assert (!(sweep_busy && (bank_read || writeback_valid)));
    end
  end

endmodule
