module mau_pipeline
  import mau_pkg::*;
#(
  parameter int NUM_ALUS = 32
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   logic_reset,
  input  logic                   core_early,
  input  config_t                cfg,
  input  logic                   advance,
  input  logic                   xb_take_return,
  input  logic                   xb_take_bubble,
  input  logic                   xb_take_input,
  input  logic [VECTOR_BITS-1:0] input_head,
  output logic                   return_valid,
  output logic                   chain_claim,
  output logic                   busy,
  output logic                   bubble_in_flight,
  output logic                   ex_finished,
  output logic [VECTOR_BITS-1:0] ex_data,
  input  logic                   access_write,
  input  access_target_t         access_target,
  input  logic [3:0]             access_bank,
  input  logic [7:0]             access_row,
  input  logic [255:0]           access_wdata,
  input  logic [2:0]             access_word,
  output logic                   access_done,
  output logic [31:0]            access_rdata,
  output logic                   cnt0_valid,
  output logic [15:0]            cnt0_index,
  output logic [13:0]            cnt0_bytes,
  output logic                   cnt1_valid,
  output logic [15:0]            cnt1_index,
  output logic [13:0]            cnt1_bytes
);

  // bank ownership from configuration
  logic [1:0][MATCH_BANKS-1:0][TABLES-1:0] match_owner;
  logic [1:0][MATCH_BANKS-1:0]             match_owned;
  logic [1:0][MATCH_BANKS-1:0]             match_key1;

  logic [TABLES-1:0]                       table_key;

  for (genvar t = 0; t < TABLES; t++) begin : table_key_bit
    assign table_key[t] = cfg.tables[t].key;
  end

  for (genvar p = 0; p < 2; p++) begin : pass_owner
    for (genvar b = 0; b < MATCH_BANKS; b++) begin : bank
      logic [TABLES-1:0] member;

      for (genvar t = 0; t < TABLES; t++) begin : table_member
        assign member[t] = cfg.tables[t].enable & (cfg.tables[t].pass == 1'(p)) & cfg.tables[t].match_banks[b];
        if (t == 0) begin : first
          assign match_owner[p][b][t] = member[t];
        end
        else begin : later
          assign match_owner[p][b][t] = member[t] & ~(|member[t-1:0]);
        end
      end

      assign match_owned[p][b] = |member;
      assign match_key1[p][b] = |(match_owner[p][b] & table_key);
    end
  end

  // XB: return merge and key crossbar
  logic                          take_any;
  logic                          xb_enable;
  logic                          xb_clk;
  logic [VECTOR_BITS-1:0]        pass_input;
  logic [1:0][KEY_BITS-1:0]      keys;
  logic                          xb_valid;
  logic                          xb_bubble;
  access_target_t                xb_target;
  logic                          xb_second;
  logic [TABLES-1:0]             xb_applied;
  logic [TABLES-1:0]             xb_hit;
  logic [VECTOR_BITS-1:0]        xb_data;
  logic [1:0][KEY_BITS-1:0]      xb_keys;
  logic [VECTOR_BITS-1:0]        return_data;
  logic [TABLES-1:0]             return_applied;
  logic [TABLES-1:0]             return_hit;

  assign take_any = xb_take_return | xb_take_bubble | xb_take_input;
  assign xb_enable = (advance & (take_any | xb_valid)) | logic_reset;

  mau_crossbar crossbar (
    .take_return (xb_take_return),
    .take_input  (xb_take_input),
    .return_data (return_data),
    .input_head  (input_head),
    .key_select  (cfg.key_select),
    .pass_input  (pass_input),
    .keys        (keys)
  );

  mau_clock_gate xb_gate (
    .clk         (clk),
    .enable      (xb_enable),
    .test_enable (scan_en),
    .gated_clk   (xb_clk)
  );

  always_ff @(posedge xb_clk) begin
    xb_valid <= take_any & ~logic_reset;
    xb_bubble <= xb_take_bubble & ~logic_reset;
    xb_target <= access_target;
    xb_second <= xb_take_return;
    xb_applied <= return_applied;
    xb_hit <= return_hit;
    xb_data <= pass_input;
    xb_keys <= keys;
  end

  // HS: keys beside the banks, hash drives the bank address
  logic                          hs_enable;
  logic                          hs_clk;
  logic [MATCH_BANKS-1:0]        bank_access_next;
  logic [MATCH_BANKS-1:0]        bank_use_key1;
  logic                          match_bubble_next;
  logic                          hs_valid;
  logic                          hs_bubble;
  access_target_t                hs_target;
  logic                          hs_second;
  logic [TABLES-1:0]             hs_applied;
  logic [TABLES-1:0]             hs_hit;
  logic [VECTOR_BITS-1:0]        hs_data;

  assign hs_enable = (advance & (xb_valid | hs_valid)) | logic_reset;
  assign match_bubble_next = xb_valid & xb_bubble & (xb_target == TARGET_MATCH);

  for (genvar b = 0; b < MATCH_BANKS; b++) begin : bank_select
    assign bank_use_key1[b] = xb_second ? match_key1[1][b] : match_key1[0][b];
    assign bank_access_next[b] = (xb_valid & ~xb_bubble & (xb_second ? match_owned[1][b] : match_owned[0][b])) | (match_bubble_next & (access_bank == 4'(b)));
  end

  mau_clock_gate hs_gate (
    .clk         (clk),
    .enable      (hs_enable),
    .test_enable (scan_en),
    .gated_clk   (hs_clk)
  );

  always_ff @(posedge hs_clk) begin
    hs_valid <= xb_valid & ~logic_reset;
    hs_bubble <= xb_valid & xb_bubble & ~logic_reset;
    hs_target <= xb_target;
    hs_second <= xb_second;
    hs_applied <= xb_applied;
    hs_hit <= xb_hit;
    hs_data <= xb_data;
  end

  // EM: exact-match banks read
  logic                                em_enable;
  logic                                em_clk;
  logic [MATCH_BANKS-1:0]              bank_hit;
  logic [MATCH_BANKS-1:0][5:0]         bank_code;
  logic [MATCH_BANKS-1:0][7:0]         bank_row;
  logic [MATCH_BANKS-1:0][7:0]         bank_hash_row;
  logic [MATCH_BANKS-1:0]              bank_bubble_read;
  logic [MATCH_BANKS-1:0][63:0]        bank_bubble_data;
  logic                                em_valid;
  logic                                em_bubble;
  access_target_t                      em_target;
  logic                                em_second;
  logic [TABLES-1:0]                   em_applied;
  logic [TABLES-1:0]                   em_hit;
  logic [VECTOR_BITS-1:0]              em_data;
  logic                                match_write_done;

  assign em_enable = (advance & (hs_valid | em_valid)) | logic_reset;

  for (genvar b = 0; b < MATCH_BANKS; b++) begin : match
    mau_match_bank bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .logic_reset  (logic_reset),
      .advance      (advance),
      .hash_enable  (hs_enable),
      .read_enable  (em_enable),
      .keys         (xb_keys),
      .use_key1     (bank_use_key1[b]),
      .access_next  (bank_access_next[b]),
      .bubble_next  (match_bubble_next),
      .seed         (cfg.seed[b]),
      .access_write (access_write),
      .access_row   (access_row),
      .access_wdata (access_wdata[63:0]),
      .hit          (bank_hit[b]),
      .code         (bank_code[b]),
      .row          (bank_row[b]),
      .hash_row     (bank_hash_row[b]),
      .bubble_read  (bank_bubble_read[b]),
      .bubble_data  (bank_bubble_data[b])
    );
  end

  mau_clock_gate em_gate (
    .clk         (clk),
    .enable      (em_enable),
    .test_enable (scan_en),
    .gated_clk   (em_clk)
  );

  always_ff @(posedge em_clk) begin
    em_valid <= hs_valid & ~logic_reset;
    em_bubble <= hs_valid & hs_bubble & ~logic_reset;
    em_target <= hs_target;
    em_second <= hs_second;
    em_applied <= hs_applied;
    em_hit <= hs_hit;
    em_data <= hs_data;
  end

  assign match_write_done = advance & ~logic_reset & hs_valid & hs_bubble & (hs_target == TARGET_MATCH) & access_write;

  // tables that apply in this pass, and the banks they own
  logic                                       em_vector;
  logic [TABLES-1:0]                          apply_next;
  logic [TABLES-1:0][MATCH_BANKS-1:0]         eligible_next;
  logic [ACTION_BANKS-1:0][TABLES-1:0]        action_owner_next;

  assign em_vector = em_valid & ~em_bubble;

  for (genvar t = 0; t < TABLES; t++) begin : applies
    logic predicate_applied;
    logic predicate_hit;
    logic predicate_holds;

    assign predicate_applied = em_applied[cfg.tables[t].predicate_table];
    assign predicate_hit = em_hit[cfg.tables[t].predicate_table];
    assign predicate_holds = em_second & predicate_applied & ((cfg.tables[t].on_hit & predicate_hit) | (cfg.tables[t].on_miss & ~predicate_hit));
    assign apply_next[t] = em_vector & cfg.tables[t].enable & (cfg.tables[t].pass == em_second) & ((~cfg.tables[t].on_hit & ~cfg.tables[t].on_miss) | predicate_holds);

    for (genvar b = 0; b < MATCH_BANKS; b++) begin : bank
      assign eligible_next[t][b] = apply_next[t] & (em_second ? match_owner[1][b][t] : match_owner[0][b][t]);
    end
  end

  for (genvar a = 0; a < ACTION_BANKS; a++) begin : action_owner
    logic [TABLES-1:0] member;

    for (genvar t = 0; t < TABLES; t++) begin : table_member
      assign member[t] = apply_next[t] & cfg.tables[t].action_banks[a];
      if (t == 0) begin : first
        assign action_owner_next[a][t] = member[t];
      end
      else begin : later
        assign action_owner_next[a][t] = member[t] & ~(|member[t-1:0]);
      end
    end
  end

  // CM: bank results registered at the resolver
  logic                                   cm_enable;
  logic                                   cm_clk;
  logic                                   cm_valid;
  logic                                   cm_bubble;
  access_target_t                         cm_target;
  logic                                   cm_second;
  logic [TABLES-1:0]                      cm_applied;
  logic [TABLES-1:0]                      cm_hit;
  logic [VECTOR_BITS-1:0]                 cm_data;
  logic [TABLES-1:0]                      cm_apply;
  logic [TABLES-1:0][MATCH_BANKS-1:0]     cm_eligible;
  logic [ACTION_BANKS-1:0][TABLES-1:0]    cm_action_owner;
  logic [MATCH_BANKS-1:0]                 cm_bank_hit;
  logic [MATCH_BANKS-1:0][5:0]            cm_bank_code;
  logic [MATCH_BANKS-1:0][7:0]            cm_bank_row;
  logic [MATCH_BANKS-1:0][7:0]            cm_bank_hash_row;
  logic [MATCH_BANKS-1:0]                 cm_read_bank;
  logic [VECTOR_BITS-1:0]                 match_word;
  logic                                   match_read_done;
  logic [31:0]                            match_read_data;

  // A register read of an exact-match bank is taken into the bubble's own vector, in the
  // four containers beside the bank's pins, and gathered to the read register from there in
  // the next cycle. A bubble carries a zero vector and only the bank that it reads gives a
  // nonzero word, so the word is ORed in. Banks that share columns are never read together.
  localparam int MATCH_COLUMN [MATCH_BANKS] = '{0, 2, 6, 9, 12, 13, 20, 23, 26, 28, 28, 28};

  always_comb begin
    match_word = '0;
    for (int b = 0; b < MATCH_BANKS; b++) begin
      match_word[16*MATCH_COLUMN[b] +: 64] = match_word[16*MATCH_COLUMN[b] +: 64] | bank_bubble_data[b];
    end
  end

  assign cm_enable = (advance & (em_valid | cm_valid)) | logic_reset;

  mau_clock_gate cm_gate (
    .clk         (clk),
    .enable      (cm_enable),
    .test_enable (scan_en),
    .gated_clk   (cm_clk)
  );

  always_ff @(posedge cm_clk) begin
    cm_valid <= em_valid & ~logic_reset;
    cm_bubble <= em_valid & em_bubble & ~logic_reset;
    cm_target <= em_target;
    cm_second <= em_second;
    cm_applied <= em_applied;
    cm_hit <= em_hit;
    cm_data <= em_data | match_word;
    cm_apply <= apply_next & ~{TABLES{logic_reset}};
    cm_eligible <= eligible_next & ~{TABLES*MATCH_BANKS{logic_reset}};
    cm_action_owner <= action_owner_next;
    cm_bank_hit <= bank_hit;
    cm_bank_code <= bank_code;
    cm_bank_row <= bank_row;
    cm_bank_hash_row <= bank_hash_row;
    cm_read_bank <= bank_bubble_read;
  end

  assign match_read_done = advance & ~logic_reset & cm_valid & cm_bubble & (cm_target == TARGET_MATCH) & ~access_write;

  // read word selects
  // A register read returns one 32-bit word, so each word is selected where it lies
  // in the vector and only the selected word is gathered across the block.
  logic [7:0] read_word_select;

  for (genvar w = 0; w < 8; w++) begin : read_word_decode
    assign read_word_select[w] = access_word == 3'(w);
  end

  // The banks' words run in two chains, from the west end and from the east end.
  localparam int MATCH_WEST = 6;
  logic [MATCH_BANKS+1:0][31:0] match_chain;

  assign match_chain[0] = '0;
  assign match_chain[MATCH_BANKS+1] = '0;

  for (genvar b = 0; b < MATCH_BANKS; b++) begin : match_read_group
    localparam int IN = b < MATCH_WEST ? b : b + 2;
    localparam int OUT = b + 1;

    mau_read_group gather (
      .data               (cm_data[16*MATCH_COLUMN[b] +: 64]),
      .word_enable        ({2{cm_read_bank[b]}} & read_word_select[1:0]),
      .instruction_enable (1'b0),
      .chain_in           (match_chain[IN]),
      .chain_out          (match_chain[OUT])
    );
  end

  assign match_read_data = match_chain[MATCH_WEST] | match_chain[MATCH_WEST+1];

  // RS: resolution, mask, addresses, chain decision and lane reports
  logic                                rs_enable;
  logic                                rs_clk;
  logic [NUM_ALUS-1:0]                 mask;
  logic [5:0]                          instruction_address;
  logic [ACTION_BANKS-1:0][7:0]        action_row;
  logic                                chain;
  logic [TABLES-1:0]                   first_applied;
  logic [TABLES-1:0]                   first_hit;
  logic [LANES-1:0]                    lane_valid;
  logic [LANES-1:0][15:0]              lane_index;
  logic                                action_bubble_next;
  logic [ACTION_BANKS-1:0]             action_access_next;
  logic                                instruction_access_next;
  logic                                rs_valid;
  logic                                rs_bubble;
  access_target_t                      rs_target;
  logic [TABLES-1:0]                   rs_applied;
  logic [TABLES-1:0]                   rs_hit;
  logic                                rs_chain;
  logic [VECTOR_BITS-1:0]              rs_data;
  logic [NUM_ALUS-1:0]                 rs_mask;
  logic [5:0]                          rs_instruction_address;
  logic [ACTION_BANKS-1:0][7:0]        rs_action_row;
  logic [LANES-1:0]                    rs_lane_valid;
  logic [LANES-1:0][15:0]              rs_lane_index;
  logic [ACTION_BANKS-1:0]             rs_action_access;
  logic                                rs_instruction_access;

  mau_resolver #(
    .NUM_ALUS (NUM_ALUS)
  ) resolver (
    .tables              (cfg.tables),
    .lanes               (cfg.lanes),
    .vector              (cm_valid & ~cm_bubble),
    .first_pass          (~cm_second),
    .apply               (cm_apply),
    .eligible            (cm_eligible),
    .action_owner        (cm_action_owner),
    .bank_hit            (cm_bank_hit),
    .bank_code           (cm_bank_code),
    .bank_row            (cm_bank_row),
    .bank_hash_row       (cm_bank_hash_row),
    .carried_applied     (cm_applied),
    .carried_hit         (cm_hit),
    .mask                (mask),
    .instruction_address (instruction_address),
    .action_row          (action_row),
    .chain               (chain),
    .first_applied       (first_applied),
    .first_hit           (first_hit),
    .lane_valid          (lane_valid),
    .lane_index          (lane_index)
  );

  assign rs_enable = (advance & (cm_valid | rs_valid)) | logic_reset;
  assign action_bubble_next = cm_valid & cm_bubble & (cm_target == TARGET_ACTION);
  assign instruction_access_next = cm_valid & (~cm_bubble | (cm_target == TARGET_INSTRUCTION));

  for (genvar a = 0; a < ACTION_BANKS; a++) begin : action_access
    assign action_access_next[a] = (cm_valid & ~cm_bubble) | (action_bubble_next & (access_bank == 4'(a)));
  end

  mau_clock_gate rs_gate (
    .clk         (clk),
    .enable      (rs_enable),
    .test_enable (scan_en),
    .gated_clk   (rs_clk)
  );

  always_ff @(posedge rs_clk) begin
    rs_valid <= cm_valid & ~logic_reset;
    rs_bubble <= cm_valid & cm_bubble & ~logic_reset;
    rs_target <= cm_target;
    rs_applied <= first_applied;
    rs_hit <= first_hit;
    rs_chain <= chain & ~logic_reset;
    rs_data <= cm_data;
    rs_mask <= mask;
    rs_instruction_address <= instruction_address;
    rs_action_row <= action_row;
    rs_lane_valid <= lane_valid & ~{LANES{logic_reset}};
    rs_lane_index <= lane_index;
    rs_action_access <= action_access_next & ~{ACTION_BANKS{logic_reset}};
    rs_instruction_access <= instruction_access_next & ~logic_reset;
  end

  assign chain_claim = rs_chain;

  // AD: action-data banks and instruction memory read
  logic                                  ad_enable;
  logic                                  ad_clk;
  logic [ACTION_BANKS-1:0][63:0]         action_data;
  logic [255:0]                          instruction;
  logic                                  memory_write;
  logic                                  action_write_done;
  logic                                  ad_valid;
  logic                                  ad_bubble;
  access_target_t                        ad_target;
  logic [TABLES-1:0]                     ad_applied;
  logic [TABLES-1:0]                     ad_hit;
  logic                                  ad_chain;
  logic [VECTOR_BITS-1:0]                ad_data;
  logic [NUM_ALUS-1:0]                   ad_mask;
  logic [LANES-1:0]                      ad_lane_valid;
  logic [LANES-1:0][15:0]                ad_lane_index;
  logic [ACTION_BANKS-1:0]               ad_read_bank;
  logic                                  ad_read_instruction;
  logic [VECTOR_BITS-1:0]                memory_word;

  assign memory_write = rs_bubble & access_write;

  for (genvar a = 0; a < ACTION_BANKS; a++) begin : action
    mau_sram_256x64 bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (advance & rs_action_access[a] & ~logic_reset),
      .write      (memory_write),
      .address    (rs_bubble ? access_row : rs_action_row[a]),
      .write_data (access_wdata[63:0]),
      .read_data  (action_data[a])
    );
  end

  mau_sram_64x256 instruction_memory (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (advance & rs_instruction_access & ~logic_reset),
    .write      (memory_write),
    .address    (rs_bubble ? access_row[5:0] : rs_instruction_address),
    .write_data (access_wdata),
    .read_data  (instruction)
  );

  assign action_write_done = advance & ~logic_reset & rs_valid & rs_bubble & (rs_target != TARGET_MATCH) & access_write;

  assign ad_enable = (advance & (rs_valid | ad_valid)) | logic_reset;

  mau_clock_gate ad_gate (
    .clk         (clk),
    .enable      (ad_enable),
    .test_enable (scan_en),
    .gated_clk   (ad_clk)
  );

  always_ff @(posedge ad_clk) begin
    ad_valid <= rs_valid & ~logic_reset;
    ad_bubble <= rs_valid & rs_bubble & ~logic_reset;
    ad_target <= rs_target;
    ad_applied <= rs_applied;
    ad_hit <= rs_hit;
    ad_chain <= rs_valid & rs_chain & ~logic_reset;
    ad_data <= rs_data;
    ad_mask <= rs_mask;
    ad_lane_valid <= rs_lane_valid & {LANES{rs_valid & ~logic_reset}};
    ad_lane_index <= rs_lane_index;
    ad_read_bank <= rs_action_access & {ACTION_BANKS{rs_bubble & ~access_write}};
    ad_read_instruction <= rs_bubble & rs_instruction_access & ~access_write;
  end

  // A register read of an action-data bank or the instruction memory is taken into the
  // bubble's zero vector the same way: an action-data bank into its four containers, and
  // byte c of the instruction word into the low byte of container c, beside its slot.
  for (genvar c = 0; c < CONTAINERS; c++) begin : memory_container
    logic [15:0] field;
    logic [7:0]  slot;

    assign field = action_data[c/4][16*(c%4) +: 16] & {16{ad_read_bank[c/4]}};
    assign slot = instruction[8*c +: 8] & {8{ad_read_instruction}};
    assign memory_word[16*c +: 16] = field | {8'b0, slot};
  end

  // OP: operation and operand b beside each alu
  logic                                  op_enable;
  logic                                  op_clk;
  logic                                  op_valid;
  logic                                  op_bubble;
  logic [TABLES-1:0]                     op_applied;
  logic [TABLES-1:0]                     op_hit;
  logic                                  op_chain;
  logic [VECTOR_BITS-1:0]                op_data;
  logic [LANES-1:0]                      op_lane_valid;
  logic [LANES-1:0][15:0]                op_lane_index;
  access_target_t                        op_target;
  logic [ACTION_BANKS-1:0]               op_read_bank;
  logic                                  op_read_instruction;
  logic                                  action_read_done;
  logic [31:0]                           action_read_data;

  assign op_enable = (advance & (ad_valid | op_valid)) | logic_reset;

  mau_clock_gate op_gate (
    .clk         (clk),
    .enable      (op_enable),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_valid <= ad_valid & ~logic_reset;
    op_bubble <= ad_valid & ad_bubble & ~logic_reset;
    op_applied <= ad_applied;
    op_hit <= ad_hit;
    op_chain <= ad_valid & ad_chain & ~logic_reset;
    op_data <= ad_data | memory_word;
    op_lane_valid <= ad_lane_valid & {LANES{ad_valid & ~logic_reset}};
    op_lane_index <= ad_lane_index;
    op_target <= ad_target;
    op_read_bank <= ad_read_bank;
    op_read_instruction <= ad_read_instruction;
  end

  assign action_read_done = advance & ~logic_reset & op_valid & op_bubble & (op_target != TARGET_MATCH) & ~access_write;

  // Each group of four containers holds one action-data word and one instruction word.
  localparam int ACTION_WEST = ACTION_BANKS / 2;
  logic [ACTION_BANKS+1:0][31:0] action_chain;

  assign action_chain[0] = '0;
  assign action_chain[ACTION_BANKS+1] = '0;

  for (genvar a = 0; a < ACTION_BANKS; a++) begin : action_read_group
    localparam int IN = a < ACTION_WEST ? a : a + 2;
    localparam int OUT = a + 1;

    mau_read_group #(.INSTRUCTION(1'b1)) gather (
      .data               (op_data[64*a +: 64]),
      .word_enable        ({2{op_read_bank[a]}} & read_word_select[1:0]),
      .instruction_enable (op_read_instruction & read_word_select[a]),
      .chain_in           (action_chain[IN]),
      .chain_out          (action_chain[OUT])
    );
  end

  assign action_read_data = action_chain[ACTION_WEST] | action_chain[ACTION_WEST+1];

  // EX: alus and predicated write-back
  for (genvar c = 0; c < CONTAINERS; c++) begin : container
    if (c < NUM_ALUS) begin : alu
      logic [15:0] operand_b;
      logic        select_a;
      logic        select_b;
      logic        select_sum;
      logic        select_add_saturate;
      logic        select_subtract_saturate;
      logic        select_minimum;
      logic        select_maximum;
      logic        select_and;
      logic        select_or;
      logic        select_xor;
      logic        select_shift_left;
      logic        select_shift_right;
      logic        subtract;

      mau_operand operand (
        .clk                      (clk),
        .scan_en                  (scan_en),
        .enable                   (op_enable),
        .write                    (ad_mask[c]),
        .slot                     (instruction[8*c+3 +: 5]),
        .field                    (action_data[c/4][16*(c%4) +: 16]),
        .pass_input               (ad_data),
        .operand_b                (operand_b),
        .select_a                 (select_a),
        .select_b                 (select_b),
        .select_sum               (select_sum),
        .select_add_saturate      (select_add_saturate),
        .select_subtract_saturate (select_subtract_saturate),
        .select_minimum           (select_minimum),
        .select_maximum           (select_maximum),
        .select_and               (select_and),
        .select_or                (select_or),
        .select_xor               (select_xor),
        .select_shift_left        (select_shift_left),
        .select_shift_right       (select_shift_right),
        .subtract                 (subtract)
      );

      mau_alu unit (
        .operand_a                (op_data[16*c +: 16]),
        .operand_b                (operand_b),
        .select_a                 (select_a),
        .select_b                 (select_b),
        .select_sum               (select_sum),
        .select_add_saturate      (select_add_saturate),
        .select_subtract_saturate (select_subtract_saturate),
        .select_minimum           (select_minimum),
        .select_maximum           (select_maximum),
        .select_and               (select_and),
        .select_or                (select_or),
        .select_xor               (select_xor),
        .select_shift_left        (select_shift_left),
        .select_shift_right       (select_shift_right),
        .subtract                 (subtract),
        .result                   (ex_data[16*c +: 16])
      );
    end
    else begin : pass_through
      assign ex_data[16*c +: 16] = op_data[16*c +: 16];
    end
  end

  assign ex_finished = op_valid & ~op_bubble & ~op_chain;

  // return register
  logic return_load;
  logic return_enable;
  logic return_clk;

  assign return_load = op_valid & ~op_bubble & op_chain;
  assign return_enable = (advance & (return_load | xb_take_return)) | logic_reset;

  mau_clock_gate return_gate (
    .clk         (clk),
    .enable      (return_enable),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_valid <= return_load & ~logic_reset;
    return_data <= ex_data;
    return_applied <= op_applied;
    return_hit <= op_hit;
  end

  // counter lanes
  logic [CONTAINERS-1:0][13:0] op_counts;

  for (genvar c = 0; c < CONTAINERS; c++) begin : count
    assign op_counts[c] = op_data[16*c +: 14];
  end

  mau_counter_lane lane0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .logic_reset  (logic_reset),
    .core_early   (core_early),
    .advance      (advance),
    .report       (op_lane_valid[0]),
    .report_index (op_lane_index[0]),
    .counts       (op_counts),
    .container    (cfg.lanes[0].container),
    .valid        (cnt0_valid),
    .index        (cnt0_index),
    .bytes        (cnt0_bytes)
  );

  mau_counter_lane lane1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .logic_reset  (logic_reset),
    .core_early   (core_early),
    .advance      (advance),
    .report       (op_lane_valid[1]),
    .report_index (op_lane_index[1]),
    .counts       (op_counts),
    .container    (cfg.lanes[1].container),
    .valid        (cnt1_valid),
    .index        (cnt1_index),
    .bytes        (cnt1_bytes)
  );

  // register access completion
  logic         done_next;
  logic         done_clk;
  logic         read_load;
  logic         read_clk;

  assign done_next = match_write_done | match_read_done | action_write_done | action_read_done;
  assign read_load = match_read_done | action_read_done;

  mau_clock_gate done_gate (
    .clk         (clk),
    .enable      (done_next | access_done | logic_reset),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    access_done <= done_next;
  end

  mau_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_rdata <= match_read_done ? match_read_data : action_read_data;
  end

  // occupancy
  assign busy = xb_valid | hs_valid | em_valid | cm_valid | rs_valid | ad_valid | op_valid | return_valid;
  assign bubble_in_flight = xb_bubble | hs_bubble | em_bubble | cm_bubble | rs_bubble | ad_bubble | op_bubble;

endmodule
