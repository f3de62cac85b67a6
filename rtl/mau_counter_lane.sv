module mau_counter_lane
  import mau_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   logic_reset,
  input  logic                   core_early,
  input  logic                   advance,
  input  logic                   report,
  input  logic [15:0]            report_index,
  input  logic [CONTAINERS-1:0][13:0] counts,
  input  logic [4:0]             container,
  output logic                   valid,
  output logic [15:0]            index,
  output logic [13:0]            bytes
);

  logic                  load;
  logic                  valid_clk;
  logic                  data_clk;
  logic [CONTAINERS-1:0] source;
  logic [13:0]           count;

  assign load = advance & report;

  // byte count from the configured container
  for (genvar c = 0; c < CONTAINERS; c++) begin : source_select
    assign source[c] = container == 5'(c);
  end

  for (genvar i = 0; i < 14; i++) begin : count_bit
    logic [CONTAINERS-1:0] container_bit;

    for (genvar c = 0; c < CONTAINERS; c++) begin : container_select
      assign container_bit[c] = counts[c][i];
    end

    assign count[i] = |(source & container_bit);
  end

  // one-cycle report
  // core_early clears the report two cycles ahead of the logic reset, so that no
  // report shows in the first cycle of the reset.
  mau_clock_gate valid_gate (
    .clk         (clk),
    .enable      (load | valid | logic_reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    valid <= load & ~logic_reset & ~core_early;
  end

  mau_clock_gate data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    index <= report_index;
    bytes <= count;
  end

endmodule
