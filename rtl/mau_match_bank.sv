module mau_match_bank
  import mau_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         logic_reset,
  input  logic                         advance,
  input  logic                         hash_enable,
  input  logic                         read_enable,
  input  logic [1:0][KEY_BITS-1:0]     keys,
  input  logic                         use_key1,
  input  logic                         access_next,
  input  logic                         bubble_next,
  input  logic [KEY_BITS-1:0]          seed,
  input  logic                         access_write,
  input  logic [7:0]                   access_row,
  input  logic [63:0]                  access_wdata,
  output logic                         hit,
  output logic [5:0]                   code,
  output logic [7:0]                   row,
  output logic [7:0]                   hash_row,
  output logic                         bubble_read,
  output logic [63:0]                  bubble_data
);

  logic                hash_clk;
  logic                read_clk;
  logic [KEY_BITS-1:0] hash_key;
  logic                hash_access;
  logic                hash_bubble;
  logic [7:0]          hash;
  logic                sram_enable;
  logic                sram_write;
  logic [7:0]          sram_address;
  logic [KEY_BITS-1:0] read_key;
  logic [7:0]          read_row;
  logic [63:0]         read_data;

  // hash stage key beside the bank
  mau_clock_gate hash_gate (
    .clk         (clk),
    .enable      (hash_enable),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_key <= use_key1 ? keys[1] : keys[0];
    hash_access <= access_next & ~logic_reset;
    hash_bubble <= bubble_next & ~logic_reset;
  end

  mau_hash hash_unit (
    .key  (hash_key),
    .seed (seed),
    .row  (hash)
  );

  // bank read or register access
  assign sram_enable = advance & hash_access & ~logic_reset;
  assign sram_write = hash_bubble & access_write;
  assign sram_address = hash_bubble ? access_row : hash;

  mau_sram_256x64 sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (access_wdata),
    .read_data  (read_data)
  );

  // key and row held while the bank reads
  mau_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_key <= hash_key;
    read_row <= hash;
    bubble_read <= hash_bubble & hash_access & ~access_write;
  end

  // compare
  assign hit = read_data[63] & (read_data[62:23] == read_key);
  assign code = read_data[22:17];
  assign row = read_data[16:9];
  assign hash_row = read_row;

  // register read word, gated beside the macro
  assign bubble_data = read_data & {64{bubble_read}};

endmodule
