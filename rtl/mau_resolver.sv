module mau_resolver
  import mau_pkg::*;
#(
  parameter int NUM_ALUS = 32
) (
  input  table_config_t [TABLES-1:0]                      tables,
  input  lane_config_t [LANES-1:0]                        lanes,
  input  logic                                            vector,
  input  logic                                            first_pass,
  input  logic [TABLES-1:0]                               apply,
  input  logic [TABLES-1:0][MATCH_BANKS-1:0]              eligible,
  input  logic [ACTION_BANKS-1:0][TABLES-1:0]             action_owner,
  input  logic [MATCH_BANKS-1:0]                          bank_hit,
  input  logic [MATCH_BANKS-1:0][5:0]                     bank_code,
  input  logic [MATCH_BANKS-1:0][7:0]                     bank_row,
  input  logic [MATCH_BANKS-1:0][7:0]                     bank_hash_row,
  input  logic [TABLES-1:0]                               carried_applied,
  input  logic [TABLES-1:0]                               carried_hit,
  output logic [NUM_ALUS-1:0]                             mask,
  output logic [5:0]                                      instruction_address,
  output logic [ACTION_BANKS-1:0][7:0]                    action_row,
  output logic                                            chain,
  output logic [TABLES-1:0]                               first_applied,
  output logic [TABLES-1:0]                               first_hit,
  output logic [LANES-1:0]                                lane_valid,
  output logic [LANES-1:0][15:0]                          lane_index
);

  logic [TABLES-1:0][MATCH_BANKS-1:0] winner;
  logic [MATCH_BANKS-1:0][TABLES-1:0] bank_winner;
  logic [TABLES-1:0]                  table_hit;
  logic [TABLES-1:0]                  table_miss;
  logic [5:0][TABLES-1:0]             table_code_bit;
  logic [7:0][MATCH_BANKS-1:0]        hash_row_bit;
  logic [3:0][MATCH_BANKS-1:0]        bank_number_bit;
  logic [NUM_ALUS-1:0][TABLES-1:0]    hit_mask_bit;
  logic [NUM_ALUS-1:0][TABLES-1:0]    miss_mask_bit;
  logic [15:0][TABLES-1:0]            miss_index_bit;
  logic [TABLES-1:0][7:0]             table_row;
  logic [7:0][TABLES-1:0]             table_row_bit;
  logic [TABLES-1:0]                  second_applies;

  // bank fields by bit
  for (genvar b = 0; b < MATCH_BANKS; b++) begin : bank
    for (genvar i = 0; i < 8; i++) begin : row
      assign hash_row_bit[i][b] = bank_hash_row[b][i];
    end
    for (genvar i = 0; i < 4; i++) begin : number
      assign bank_number_bit[i][b] = 1'((b >> i) & 1);
    end
    for (genvar t = 0; t < TABLES; t++) begin : owner
      assign bank_winner[b][t] = winner[t][b];
    end
  end

  // table configuration by bit
  for (genvar t = 0; t < TABLES; t++) begin : configuration
    for (genvar c = 0; c < NUM_ALUS; c++) begin : container
      assign hit_mask_bit[c][t] = tables[t].hit_mask[c];
      assign miss_mask_bit[c][t] = tables[t].miss_mask[c];
    end
    for (genvar i = 0; i < 16; i++) begin : index
      assign miss_index_bit[i][t] = tables[t].miss_index[i];
    end
  end

  // lowest hitting bank of each table
  // The code and row of the winner come from a balanced tree of the banks, so that the
  // instruction address sees four levels of selection after the hits.
  for (genvar t = 0; t < TABLES; t++) begin : result
    logic [MATCH_BANKS-1:0]     bank_match;
    logic [MATCH_BANKS-1:0]     lower_hit;
    logic [4:0][15:0]           node_hit;
    logic [4:0][15:0][13:0]     node_entry;
    logic [5:0]                 table_code;

    assign bank_match = bank_hit & eligible[t];
    assign lower_hit[0] = 1'b0;

    for (genvar b = 1; b < MATCH_BANKS; b++) begin : lower
      assign lower_hit[b] = |bank_match[b-1:0];
    end

    assign winner[t] = bank_match & ~lower_hit;

    for (genvar n = 0; n < 16; n++) begin : leaf
      if (n < MATCH_BANKS) begin : bank
        assign node_hit[0][n] = bank_match[n];
        assign node_entry[0][n] = {bank_code[n], bank_row[n]};
      end
      else begin : empty
        assign node_hit[0][n] = 1'b0;
        assign node_entry[0][n] = '0;
      end
    end

    for (genvar level = 1; level < 5; level++) begin : tree
      for (genvar n = 0; n < 16; n++) begin : node
        if (n < (16 >> level)) begin : pair
          assign node_hit[level][n] = node_hit[level-1][2*n] | node_hit[level-1][2*n+1];
          assign node_entry[level][n] = node_hit[level-1][2*n] ? node_entry[level-1][2*n] : node_entry[level-1][2*n+1];
        end
        else begin : unused
          assign node_hit[level][n] = 1'b0;
          assign node_entry[level][n] = '0;
        end
      end
    end

    assign table_hit[t] = node_hit[4][0];
    assign table_miss[t] = apply[t] & ~table_hit[t];

    // code and action-data row of the table
    for (genvar i = 0; i < 6; i++) begin : code
      assign table_code[i] = (table_hit[t] & node_entry[4][0][8+i]) | (table_miss[t] & tables[t].miss_code[i]);
      assign table_code_bit[i][t] = table_code[i];
    end

    for (genvar i = 0; i < 8; i++) begin : row
      assign table_row[t][i] = (table_hit[t] & node_entry[4][0][i]) | (table_miss[t] & tables[t].miss_row[i]);
      assign table_row_bit[i][t] = table_row[t][i];
    end
  end

  // instruction address
  for (genvar i = 0; i < 6; i++) begin : address
    assign instruction_address[i] = |table_code_bit[i];
  end

  // predication mask
  for (genvar c = 0; c < NUM_ALUS; c++) begin : container
    assign mask[c] = (|(table_hit & hit_mask_bit[c])) | (|(table_miss & miss_mask_bit[c]));
  end

  // action-data rows
  for (genvar a = 0; a < ACTION_BANKS; a++) begin : action
    for (genvar i = 0; i < 8; i++) begin : row
      assign action_row[a][i] = |(action_owner[a] & table_row_bit[i]);
    end
  end

  // chain decision on first-pass results
  for (genvar t = 0; t < TABLES; t++) begin : second
    logic predicate_applied;
    logic predicate_hit;
    logic predicate_holds;

    assign predicate_applied = apply[tables[t].predicate_table];
    assign predicate_hit = table_hit[tables[t].predicate_table];
    assign predicate_holds = predicate_applied & ((tables[t].on_hit & predicate_hit) | (tables[t].on_miss & ~predicate_hit));
    assign second_applies[t] = tables[t].enable & tables[t].pass & ((~tables[t].on_hit & ~tables[t].on_miss) | predicate_holds);
  end

  assign chain = vector & first_pass & (|second_applies);
  assign first_applied = first_pass ? apply : carried_applied;
  assign first_hit = first_pass ? table_hit : carried_hit;

  // counter-lane reports
  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [TABLES-1:0]      lane_table;
    logic [MATCH_BANKS-1:0] lane_winner;
    logic                   lane_hit;
    logic [3:0]             lane_bank;
    logic [7:0]             lane_row;
    logic [15:0]            lane_miss_index;

    for (genvar t = 0; t < TABLES; t++) begin : table_select
      assign lane_table[t] = lanes[l].table_number == 2'(t);
    end

    for (genvar b = 0; b < MATCH_BANKS; b++) begin : bank
      assign lane_winner[b] = |(lane_table & bank_winner[b]);
    end

    for (genvar i = 0; i < 4; i++) begin : number
      assign lane_bank[i] = |(lane_winner & bank_number_bit[i]);
    end

    for (genvar i = 0; i < 8; i++) begin : row
      assign lane_row[i] = |(lane_winner & hash_row_bit[i]);
    end

    for (genvar i = 0; i < 16; i++) begin : index
      assign lane_miss_index[i] = |(lane_table & miss_index_bit[i]);
    end

    assign lane_hit = |(lane_table & table_hit);
    assign lane_valid[l] = lanes[l].enable & (|(lane_table & apply));
    assign lane_index[l] = lane_hit ? {2'b00, lanes[l].table_number, lane_bank, lane_row} : lane_miss_index;
  end

endmodule
