module mau_crossbar
  import mau_pkg::*;
(
  input  logic                                take_return,
  input  logic                                take_input,
  input  logic [VECTOR_BITS-1:0]              return_data,
  input  logic [VECTOR_BITS-1:0]              input_head,
  input  logic [1:0][1:0][KEY_BYTES*6-1:0]    key_select,
  output logic [VECTOR_BITS-1:0]              pass_input,
  output logic [1:0][KEY_BITS-1:0]            keys
);

  localparam int SOURCES = VECTOR_BITS / 8;
  localparam int GROUPS = 4;
  localparam int GROUP_SOURCES = SOURCES / GROUPS;

  logic [7:0][SOURCES-1:0] return_bit;
  logic [7:0][SOURCES-1:0] input_bit;

  // return merge
  assign pass_input = ({VECTOR_BITS{take_return}} & return_data) | ({VECTOR_BITS{take_input}} & input_head);

  for (genvar s = 0; s < SOURCES; s++) begin : source
    for (genvar i = 0; i < 8; i++) begin : bits
      assign return_bit[i][s] = return_data[8*s+i];
      assign input_bit[i][s] = input_head[8*s+i];
    end
  end

  // key bytes
  // The return register takes the second-pass selects and the input head the first-pass
  // selects, each gathered first within a group of eight columns. The late take signals
  // only choose between the two finished bytes, so they never fan out over the vector.
  for (genvar k = 0; k < 2; k++) begin : key
    for (genvar j = 0; j < KEY_BYTES; j++) begin : key_byte
      logic [SOURCES-1:0] first_select;
      logic [SOURCES-1:0] second_select;

      for (genvar s = 0; s < SOURCES; s++) begin : decode
        assign first_select[s] = key_select[0][k][6*j +: 6] == 6'(s);
        assign second_select[s] = key_select[1][k][6*j +: 6] == 6'(s);
      end

      for (genvar i = 0; i < 8; i++) begin : bits
        logic [GROUPS-1:0] return_part;
        logic [GROUPS-1:0] input_part;

        for (genvar g = 0; g < GROUPS; g++) begin : group
          assign return_part[g] = |(second_select[GROUP_SOURCES*g +: GROUP_SOURCES] & return_bit[i][GROUP_SOURCES*g +: GROUP_SOURCES]);
          assign input_part[g] = |(first_select[GROUP_SOURCES*g +: GROUP_SOURCES] & input_bit[i][GROUP_SOURCES*g +: GROUP_SOURCES]);
        end

        assign keys[k][8*j+i] = (take_return & (|return_part)) | (take_input & (|input_part));
      end
    end
  end

endmodule
