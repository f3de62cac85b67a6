// Synthesis keeps each group a module of its own, so that logic optimization cannot mix
// containers from the whole length in one multiplexer cell.
(* keep_hierarchy *)
module mau_operand_group
  import mau_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0]       source,
  input  logic [WIDTH-1:0][15:0] container,
  output logic [15:0]            part
);

  always_comb begin
    part = '0;
    for (int c = 0; c < WIDTH; c++) begin
      part = part | (container[c] & {16{source[c]}});
    end
  end

endmodule
