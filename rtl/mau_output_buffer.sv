module mau_output_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         logic_reset,
  input  logic         core_early,

  input  logic         advance,
  input  logic         ex_finished,
  input  logic [511:0] ex_data,
  output logic         stall,

  output logic         hv_out_valid,
  output logic [511:0] hv_out_data,
  input  logic         hv_out_ready
);

  logic         ready_registered;
  logic         head_valid;
  logic         spare_valid;
  logic [511:0] spare_data;
  logic         leave;
  logic         arrive;
  logic         head_open;
  logic         head_load;
  logic         spare_load;
  logic         head_clk;
  logic         spare_clk;

  assign leave = head_valid & ready_registered;
  assign arrive = ex_finished & advance;
  assign head_open = ~head_valid | leave;
  assign head_load = head_open & (spare_valid | arrive);
  assign spare_load = arrive & head_valid & (spare_valid | ~leave);

  assign stall = head_valid & spare_valid & ~ready_registered;
  assign hv_out_valid = leave;

  // downstream ready
  // Ready is cleared from the early reset stage, so the head is never offered
  // in the cycles in which the logic reset is taking effect.
  always_ff @(posedge clk) begin
    ready_registered <= hv_out_ready & ~core_early;
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= ~head_open | spare_valid | arrive;
      spare_valid <= head_open ? (spare_valid & arrive) : (spare_valid | arrive);
    end
  end

  // head
  mau_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load | logic_reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    hv_out_data <= spare_valid ? spare_data : ex_data;
  end

  // spare
  mau_clock_gate spare_gate (
    .clk         (clk),
    .enable      (spare_load | logic_reset),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= ex_data;
  end

endmodule
