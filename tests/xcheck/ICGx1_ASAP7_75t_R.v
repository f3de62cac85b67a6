// Functional model of the kit's clock gate, for the Icarus runs only (this one and the scan
// shift). Icarus 13 crashes on the specify blocks of the ASAP7 cell library, so the kit's
// model cannot be compiled, and the cell's Liberty view has no function to build one from.
// The gate latches ENA or SE while CLK is low and passes CLK while the latch is high.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
