module mau_config #(
  parameter int NUM_ALUS = 32
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         logic_reset,
  input  logic                         rp_reset_clk,
  output mau_pkg::config_t             cfg,

  output logic                         request_ready,
  input  logic                         request_valid,
  input  logic                         request_write,
  input  logic [15:0]                  request_addr,
  input  logic [31:0]                  request_wdata,
  output logic                         request_done,
  output logic [31:0]                  request_rdata,

  output logic                         config_pending,
  input  logic                         config_apply,

  input  logic                         bubble_in_flight,
  output logic                         access_pending,
  output logic                         access_write,
  output mau_pkg::access_target_t      access_target,
  output logic [3:0]                   access_bank,
  output logic [7:0]                   access_row,
  output logic [255:0]                 access_wdata,
  output logic [2:0]                   access_word,
  input  logic                         access_done,
  input  logic [31:0]                  access_rdata
);

  import mau_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4D415501;

  // address decode
  logic config_space;
  logic match_space;
  logic action_space;
  logic instruction_space;
  logic memory_space;
  logic last_part;
  logic [2:0] staging_word;

  assign config_space = (request_addr[15:7] == 9'd0) & (request_addr[6:0] >= 7'h10) & (request_addr[6:0] <= 7'h57);
  assign match_space = (request_addr[15:12] == 4'h1) | (request_addr[15:11] == 5'b00100);
  assign action_space = request_addr[15:12] == 4'h4;
  assign instruction_space = request_addr[15:9] == 7'b0110000;
  assign memory_space = match_space | action_space | instruction_space;
  assign last_part = instruction_space ? (request_addr[2:0] == 3'd7) : request_addr[0];
  assign staging_word = instruction_space ? request_addr[2:0] : 3'd0;

  logic staged_write;
  logic memory_access;
  logic config_write;
  logic direct;

  assign staged_write = request_write & memory_space & ~last_part;
  assign memory_access = memory_space & (~request_write | last_part);
  assign config_write = request_write & config_space;
  assign direct = ~memory_access & ~config_write;

  // pending work
  // Neither reset alone clears these flags, because a core reset only cancels
  // the bubble and a register-port reset lets the access complete without an
  // acknowledge. Both resets together clear them, with the scoreboard.
  logic both_resets;
  logic apply;
  logic setup;
  logic memory_finished;
  logic bubble_seen;

  assign both_resets = logic_reset & rp_reset_clk;
  assign apply = config_pending & config_apply & ~logic_reset;
  assign setup = request_valid & memory_access;

  always_ff @(posedge clk) begin
    if (both_resets) begin
      config_pending <= 1'b0;
      access_pending <= 1'b0;
      memory_finished <= 1'b0;
    end else begin
      config_pending <= (config_pending & ~apply) | (request_valid & config_write);
      access_pending <= (access_pending & ~access_done) | setup;
      memory_finished <= access_pending & access_done;
    end
  end

  always_ff @(posedge clk) begin
    bubble_seen <= bubble_in_flight;
  end

  assign request_ready = ~config_pending & ~access_pending & ~memory_finished & ~bubble_seen;

  // An SRAM access is answered in the cycle after access_done, so that the
  // read data have a whole cycle from the pipeline to the read register.
  assign request_done = (request_valid & direct) | memory_finished | apply;

  // staging register
  // A register-port reset clears it at once, since an access that has been
  // set up keeps its own copy of the word.
  logic [6:0][31:0] staging;

  for (genvar word = 0; word < 7; word++) begin : staging_words
    mau_load_register #(.WIDTH(32)) staging_register (
      .clk      (clk),
      .scan_en  (scan_en),
      .reset    (rp_reset_clk),
      .load     (request_valid & staged_write & (staging_word == 3'(word))),
      .data_in  (request_wdata),
      .data_out (staging[word])
    );
  end

  // sram access
  // The fields are decoded and merged with the staging register before their
  // registers, which drive the banks across the block with no logic after
  // them. They change only when the next access is set up.
  logic [1:0]   target_next;
  logic [3:0]   bank_next;
  logic [7:0]   row_next;
  logic [2:0]   read_word_next;
  logic [255:0] wdata_next;
  logic [1:0]   target_bits;
  logic [2:0]   read_word;

  assign target_next = instruction_space ? TARGET_INSTRUCTION : (action_space ? TARGET_ACTION : TARGET_MATCH);
  assign bank_next = action_space ? {1'b0, request_addr[11:9]} : {~request_addr[12], request_addr[11:9]};
  assign row_next = instruction_space ? {2'b00, request_addr[8:3]} : request_addr[8:1];
  assign read_word_next = instruction_space ? request_addr[2:0] : {2'b00, request_addr[0]};
  assign wdata_next[255:224] = request_wdata;
  assign wdata_next[223:64] = staging[6:2];
  assign wdata_next[63:32] = instruction_space ? staging[1] : request_wdata;
  assign wdata_next[31:0] = staging[0];

  mau_load_register #(.WIDTH(18)) access_register (
    .clk      (clk),
    .scan_en  (scan_en),
    .reset    (1'b0),
    .load     (setup),
    .data_in  ({request_write, target_next, bank_next, row_next, read_word_next}),
    .data_out ({access_write, target_bits, access_bank, access_row, read_word})
  );

  assign access_target = access_target_t'(target_bits);

  mau_load_register #(.WIDTH(256)) access_data_register (
    .clk      (clk),
    .scan_en  (scan_en),
    .reset    (1'b0),
    .load     (setup & request_write),
    .data_in  (wdata_next),
    .data_out (access_wdata)
  );

  logic [31:0] memory_value;

  assign access_word = read_word;
  assign memory_value = access_rdata;

  // configuration registers
  logic [TABLES-1:0][6:0]  table_control;
  logic [TABLES-1:0][11:0] table_match_banks;
  logic [TABLES-1:0][7:0]  table_action_banks;
  logic [TABLES-1:0][31:0] table_hit_mask;
  logic [TABLES-1:0][31:0] table_miss_mask;
  logic [TABLES-1:0][13:0] table_miss;
  logic [TABLES-1:0][15:0] table_miss_index;
  logic [3:0][29:0]        key_select;
  logic [LANES-1:0][7:0]   lane_control;
  logic [MATCH_BANKS-1:0][31:0] seed_low;
  logic [MATCH_BANKS-1:0][7:0]  seed_high;
  logic [MATCH_BANKS-1:0][31:0] seed_low_change;
  logic [MATCH_BANKS-1:0][7:0]  seed_high_change;

  for (genvar t = 0; t < TABLES; t++) begin : tables
    localparam logic [15:0] BASE = 16'h0010 + 16'(8 * t);

    mau_load_register #(.WIDTH(7)) control_register (
      .clk      (clk),
      .scan_en  (scan_en),
      .reset    (logic_reset),
      .load     (apply & (request_addr == BASE)),
      .data_in  (request_wdata[6:0]),
      .data_out (table_control[t])
    );

    mau_load_register #(.WIDTH(12)) match_banks_register (
      .clk      (clk),
      .scan_en  (scan_en),
      .reset    (logic_reset),
      .load     (apply & (request_addr == BASE + 16'd1)),
      .data_in  (request_wdata[11:0]),
      .data_out (table_match_banks[t])
    );

    mau_load_register #(.WIDTH(8)) action_banks_register (
      .clk      (clk),
      .scan_en  (scan_en),
      .reset    (logic_reset),
      .load     (apply & (request_addr == BASE + 16'd2)),
      .data_in  (request_wdata[7:0]),
      .data_out (table_action_banks[t])
    );

    mau_load_register #(.WIDTH(32)) hit_mask_register (
      .clk      (clk),
      .scan_en  (scan_en),
      .reset    (logic_reset),
      .load     (apply & (request_addr == BASE + 16'd3)),
      .data_in  (request_wdata),
      .data_out (table_hit_mask[t])
    );

    mau_load_register #(.WIDTH(32)) miss_mask_register (
      .clk      (clk),
      .scan_en  (scan_en),
      .reset    (logic_reset),
      .load     (apply & (request_addr == BASE + 16'd4)),
      .data_in  (request_wdata),
      .data_out (table_miss_mask[t])
    );

    mau_load_register #(.WIDTH(14)) miss_register (
      .clk      (clk),
      .scan_en  (scan_en),
      .reset    (logic_reset),
      .load     (apply & (request_addr == BASE + 16'd5)),
      .data_in  ({request_wdata[15:8], request_wdata[5:0]}),
      .data_out (table_miss[t])
    );

    mau_load_register #(.WIDTH(16)) miss_index_register (
      .clk      (clk),
      .scan_en  (scan_en),
      .reset    (logic_reset),
      .load     (apply & (request_addr == BASE + 16'd6)),
      .data_in  (request_wdata[15:0]),
      .data_out (table_miss_index[t])
    );

    assign cfg.tables[t].enable = table_control[t][0];
    assign cfg.tables[t].pass = table_control[t][1];
    assign cfg.tables[t].key = table_control[t][2];
    assign cfg.tables[t].on_hit = table_control[t][3];
    assign cfg.tables[t].on_miss = table_control[t][4];
    assign cfg.tables[t].predicate_table = table_control[t][6:5];
    assign cfg.tables[t].match_banks = table_match_banks[t];
    assign cfg.tables[t].action_banks = table_action_banks[t];
    assign cfg.tables[t].hit_mask = table_hit_mask[t];
    assign cfg.tables[t].miss_mask = table_miss_mask[t];
    assign cfg.tables[t].miss_code = table_miss[t][5:0];
    assign cfg.tables[t].miss_row = table_miss[t][13:6];
    assign cfg.tables[t].miss_index = table_miss_index[t];
  end

  for (genvar select = 0; select < 4; select++) begin : key_selects
    mau_load_register #(.WIDTH(30)) key_select_register (
      .clk      (clk),
      .scan_en  (scan_en),
      .reset    (logic_reset),
      .load     (apply & (request_addr == 16'h0030 + 16'(select))),
      .data_in  (request_wdata[29:0]),
      .data_out (key_select[select])
    );

    assign cfg.key_select[select / 2][select % 2] = key_select[select];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    mau_load_register #(.WIDTH(8)) lane_register (
      .clk      (clk),
      .scan_en  (scan_en),
      .reset    (logic_reset),
      .load     (apply & (request_addr == 16'h0038 + 16'(lane))),
      .data_in  ({request_wdata[8:4], request_wdata[2:0]}),
      .data_out (lane_control[lane])
    );

    assign cfg.lanes[lane].enable = lane_control[lane][0];
    assign cfg.lanes[lane].table_number = lane_control[lane][2:1];
    assign cfg.lanes[lane].container = lane_control[lane][7:3];
  end

  // seeds
  // A seed register holds the seed XOR its reset value, so that the load register's
  // reset to 0 gives the reset value. A seed of 0 would put every key in row 0.
  localparam logic [KEY_BITS-1:0] SEED_RESET [MATCH_BANKS] = '{
    40'h912265b1f5,
    40'h10c386bbc4,
    40'h787311d8a3,
    40'h7c18072e8c,
    40'h9b6ec9d286,
    40'h973a902931,
    40'ha606839eb9,
    40'hc338c0c8fd,
    40'h583bab6c39,
    40'hed4a2f20aa,
    40'he5552b82f6,
    40'h30ab99254a
  };

  for (genvar bank = 0; bank < MATCH_BANKS; bank++) begin : seeds
    mau_load_register #(.WIDTH(32)) seed_low_register (
      .clk      (clk),
      .scan_en  (scan_en),
      .reset    (logic_reset),
      .load     (apply & (request_addr == 16'h0040 + 16'(2 * bank))),
      .data_in  (request_wdata ^ SEED_RESET[bank][31:0]),
      .data_out (seed_low_change[bank])
    );

    mau_load_register #(.WIDTH(8)) seed_high_register (
      .clk      (clk),
      .scan_en  (scan_en),
      .reset    (logic_reset),
      .load     (apply & (request_addr == 16'h0041 + 16'(2 * bank))),
      .data_in  (request_wdata[7:0] ^ SEED_RESET[bank][39:32]),
      .data_out (seed_high_change[bank])
    );

    assign seed_low[bank] = seed_low_change[bank] ^ SEED_RESET[bank][31:0];
    assign seed_high[bank] = seed_high_change[bank] ^ SEED_RESET[bank][39:32];
    assign cfg.seed[bank] = {seed_high[bank], seed_low[bank]};
  end

  // register read
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (request_addr == 16'h0000)
      register_value = ID_VALUE;
    if (request_addr == 16'h0001)
      register_value = {26'd0, 6'(NUM_ALUS)};
    for (int t = 0; t < TABLES; t++) begin
      if (request_addr == 16'h0010 + 16'(8 * t))
        register_value = {25'd0, table_control[t]};
      if (request_addr == 16'h0011 + 16'(8 * t))
        register_value = {20'd0, table_match_banks[t]};
      if (request_addr == 16'h0012 + 16'(8 * t))
        register_value = {24'd0, table_action_banks[t]};
      if (request_addr == 16'h0013 + 16'(8 * t))
        register_value = table_hit_mask[t];
      if (request_addr == 16'h0014 + 16'(8 * t))
        register_value = table_miss_mask[t];
      if (request_addr == 16'h0015 + 16'(8 * t))
        register_value = {16'd0, table_miss[t][13:6], 2'd0, table_miss[t][5:0]};
      if (request_addr == 16'h0016 + 16'(8 * t))
        register_value = {16'd0, table_miss_index[t]};
    end
    for (int select = 0; select < 4; select++) begin
      if (request_addr == 16'h0030 + 16'(select))
        register_value = {2'd0, key_select[select]};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (request_addr == 16'h0038 + 16'(lane))
        register_value = {23'd0, lane_control[lane][7:3], 1'b0, lane_control[lane][2:0]};
    end
    for (int bank = 0; bank < MATCH_BANKS; bank++) begin
      if (request_addr == 16'h0040 + 16'(2 * bank))
        register_value = seed_low[bank];
      if (request_addr == 16'h0041 + 16'(2 * bank))
        register_value = {24'd0, seed_high[bank]};
    end
  end

  // read data
  always_comb begin
    if (request_write)
      request_rdata = '0;
    else if (memory_finished)
      request_rdata = memory_value;
    else
      request_rdata = register_value;
  end

endmodule
