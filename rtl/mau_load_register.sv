module mau_load_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic             load,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic gated_clk;

  mau_clock_gate clock_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset)
      data_out <= '0;
    else
      data_out <= data_in;
  end

endmodule
