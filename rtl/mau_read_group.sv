// Synthesis keeps each group a module of its own, so that the read word is gathered along a
// chain of neighbouring groups rather than in one place.
(* keep_hierarchy *)
module mau_read_group #(
  parameter bit INSTRUCTION = 1'b0
) (
  input  logic [63:0] data,
  input  logic [1:0]  word_enable,
  input  logic        instruction_enable,
  input  logic [31:0] chain_in,
  output logic [31:0] chain_out
);

  logic [31:0] instruction_word;

  for (genvar j = 0; j < 32; j++) begin : instruction_bit
    assign instruction_word[j] = data[16*(j/8) + j%8];
  end

  always_comb begin
    chain_out = chain_in | (data[31:0] & {32{word_enable[0]}}) | (data[63:32] & {32{word_enable[1]}});
    if (INSTRUCTION)
      chain_out = chain_out | (instruction_word & {32{instruction_enable}});
  end

endmodule
