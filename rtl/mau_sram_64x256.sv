module mau_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic gated_clk;

  mau_clock_gate clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x256 macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
