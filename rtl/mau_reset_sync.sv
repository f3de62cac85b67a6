module mau_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic              clk,
  input  logic              reset_n_in,
  output logic [STAGES-1:0] reset_stage
);

  // Both edges of the reset are sampled, because no scan flop of the kit has
  // an asynchronous reset. Every stage is active high.
  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[STAGES-2:0], ~reset_n_in};
  end

endmodule
