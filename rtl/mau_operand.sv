module mau_operand
  import mau_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic                   write,
  input  logic [7:3]             slot,
  input  logic [15:0]            field,
  input  logic [VECTOR_BITS-1:0] pass_input,
  output logic [15:0]            operand_b,
  output logic                   select_a,
  output logic                   select_b,
  output logic                   select_sum,
  output logic                   select_add_saturate,
  output logic                   select_subtract_saturate,
  output logic                   select_minimum,
  output logic                   select_maximum,
  output logic                   select_and,
  output logic                   select_or,
  output logic                   select_xor,
  output logic                   select_shift_left,
  output logic                   select_shift_right,
  output logic                   subtract
);

  localparam int GROUPS = 4;
  localparam int GROUP_CONTAINERS = CONTAINERS / GROUPS;

  logic                  gated_clk;
  logic [3:0]            operation;
  logic                  from_container;
  logic [3:0]            low_select;
  logic [7:0]            high_select;
  logic [CONTAINERS-1:0] source;
  logic [15:0]           selected;
  logic [15:0]           decode;

  assign operation = slot[7:4];
  assign from_container = slot[3];

  // operand b from the field or the container it names
  // The field comes straight from the action-data bank, so it is predecoded in two small
  // halves to keep the load on the bank's outputs light.
  for (genvar r = 0; r < 4; r++) begin : low_decode
    assign low_select[r] = field[1:0] == 2'(r);
  end

  for (genvar q = 0; q < 8; q++) begin : high_decode
    assign high_select[q] = from_container & (field[4:2] == 3'(q));
  end

  for (genvar c = 0; c < CONTAINERS; c++) begin : source_select
    assign source[c] = high_select[c/4] & low_select[c%4];
  end

  logic [GROUPS-1:0][15:0] part;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    mau_operand_group #(.WIDTH(GROUP_CONTAINERS)) gather (
      .source    (source[GROUP_CONTAINERS*g +: GROUP_CONTAINERS]),
      .container (pass_input[16*GROUP_CONTAINERS*g +: 16*GROUP_CONTAINERS]),
      .part      (part[g])
    );
  end

  assign selected = ({16{~from_container}} & field) | part[0] | part[1] | part[2] | part[3];

  // operation decode, predication folded into the selects
  for (genvar i = 0; i < 16; i++) begin : operation_decode
    assign decode[i] = write & (operation == 4'(i));
  end

  mau_clock_gate clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    operand_b <= selected;
    select_a <= ~write | decode[0] | decode[13] | decode[14] | decode[15];
    select_b <= decode[1];
    select_sum <= decode[2] | decode[3];
    select_add_saturate <= decode[4];
    select_subtract_saturate <= decode[5];
    select_and <= decode[6];
    select_or <= decode[7];
    select_xor <= decode[8];
    select_shift_left <= decode[9];
    select_shift_right <= decode[10];
    select_minimum <= decode[11];
    select_maximum <= decode[12];
    subtract <= decode[3] | decode[5] | decode[11] | decode[12];
  end

endmodule
