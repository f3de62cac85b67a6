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

  // lane_select_stable
  // The container select gets two cycles of setup to the byte count, which is safe only
  // if the select did not change at the edge before a load. Checks start once a logic
  // reset has acted, stop in scan shift and start again at the next logic reset, and
  // their number is printed at the end, so that a run without loads shows. Synthesis
  // reads none of this, so that the netlist keeps its names.
`ifndef SYNTHESIS
  bit          reset_done;
  int unsigned loads_checked;

  initial begin
    reset_done = 1'b0;
    loads_checked = 0;
  end

  always @(posedge clk) begin
    if (reset_done && !scan_en && load)
      assert (container == $past(container)) loads_checked <= loads_checked + 1;
      else $error("lane_select_stable: container select changed at the edge before a byte-count load");
    if (scan_en)
      reset_done <= 1'b0;
    else if (logic_reset)
      reset_done <= 1'b1;
  end

  final
    $info("lane_select_stable: %0d byte-count loads checked", loads_checked);
`endif

endmodule
