// The clock-tree stage sizes each SRAM's clock gate to ICGx4, which behaves as ICGx1.
module ICGx4_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));

endmodule
