module mau_sync (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic first;

  // The first stage has no reset, so no logic sits in front of it on the
  // crossing. Clearing the second stage is enough to hold the output low.
  always_ff @(posedge clk) begin
    first <= data_in;
  end

  always_ff @(posedge clk) begin
    if (reset)
      data_out <= 1'b0;
    else
      data_out <= first;
  end

endmodule
