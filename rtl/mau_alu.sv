module mau_alu (
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  input  logic        select_a,
  input  logic        select_b,
  input  logic        select_sum,
  input  logic        select_add_saturate,
  input  logic        select_subtract_saturate,
  input  logic        select_minimum,
  input  logic        select_maximum,
  input  logic        select_and,
  input  logic        select_or,
  input  logic        select_xor,
  input  logic        select_shift_left,
  input  logic        select_shift_right,
  input  logic        subtract,
  output logic [15:0] result
);

  logic [15:0]      addend;
  logic [4:0][15:0] group_generate;
  logic [3:0][15:0] group_propagate;
  logic [15:0]      half_sum;
  logic [15:0]      carry;
  logic             carry_out;
  logic [15:0]      sum;
  logic [15:0]      shifted_left;
  logic [15:0]      shifted_right;
  logic             take_a;
  logic             take_b;
  logic             take_sum;
  logic             take_ones;

  // kogge-stone adder, carry in is the subtract flag
  assign addend = operand_b ^ {16{subtract}};
  assign half_sum = operand_a ^ addend;

  assign group_generate[0] = (operand_a & addend) | {15'b0, half_sum[0] & subtract};
  assign group_propagate[0] = half_sum;

  for (genvar level = 1; level < 5; level++) begin : prefix
    localparam int SPAN = 1 << (level - 1);
    for (genvar i = 0; i < 16; i++) begin : node
      if (i >= SPAN) begin : combine
        assign group_generate[level][i] = group_generate[level-1][i] | (group_propagate[level-1][i] & group_generate[level-1][i-SPAN]);
      end
      else begin : pass
        assign group_generate[level][i] = group_generate[level-1][i];
      end
      if (level < 4 && i >= SPAN) begin : span
        assign group_propagate[level][i] = group_propagate[level-1][i] & group_propagate[level-1][i-SPAN];
      end
      else if (level < 4) begin : keep
        assign group_propagate[level][i] = group_propagate[level-1][i];
      end
    end
  end

  assign carry = {group_generate[4][14:0], subtract};
  assign carry_out = group_generate[4][15];
  assign sum = half_sum ^ carry;

  // shifts
  assign shifted_left = operand_a << operand_b[3:0];
  assign shifted_right = operand_a >> operand_b[3:0];

  // result select, carry out decides saturation and min/max
  assign take_a = select_a | (select_minimum & ~carry_out) | (select_maximum & carry_out);
  assign take_b = select_b | (select_minimum & carry_out) | (select_maximum & ~carry_out);
  assign take_sum = select_sum | (select_add_saturate & ~carry_out) | (select_subtract_saturate & carry_out);
  assign take_ones = select_add_saturate & carry_out;

  assign result = ({16{take_a}} & operand_a)
                | ({16{take_b}} & operand_b)
                | ({16{take_sum}} & sum)
                | {16{take_ones}}
                | ({16{select_and}} & (operand_a & operand_b))
                | ({16{select_or}} & (operand_a | operand_b))
                | ({16{select_xor}} & (operand_a ^ operand_b))
                | ({16{select_shift_left}} & shifted_left)
                | ({16{select_shift_right}} & shifted_right);

endmodule
