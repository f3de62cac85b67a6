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

  logic [7:0][SOURCES-1:0] byte_bit;

  // return merge
  assign pass_input = ({VECTOR_BITS{take_return}} & return_data) | ({VECTOR_BITS{take_input}} & input_head);

  for (genvar s = 0; s < SOURCES; s++) begin : source
    for (genvar i = 0; i < 8; i++) begin : bits
      assign byte_bit[i][s] = pass_input[8*s+i];
    end
  end

  // key bytes, selects decoded from configuration and the pass chosen by the source
  for (genvar k = 0; k < 2; k++) begin : key
    for (genvar j = 0; j < KEY_BYTES; j++) begin : key_byte
      logic [SOURCES-1:0] first_select;
      logic [SOURCES-1:0] second_select;
      logic [SOURCES-1:0] byte_select;

      for (genvar s = 0; s < SOURCES; s++) begin : decode
        assign first_select[s] = key_select[0][k][6*j +: 6] == 6'(s);
        assign second_select[s] = key_select[1][k][6*j +: 6] == 6'(s);
      end

      assign byte_select = ({SOURCES{take_return}} & second_select) | ({SOURCES{~take_return}} & first_select);

      for (genvar i = 0; i < 8; i++) begin : bits
        assign keys[k][8*j+i] = |(byte_select & byte_bit[i]);
      end
    end
  end

endmodule
