`timescale 1ns / 1ps

module xcheck_tb;

  logic         clk = 1'b0;
  logic         rp_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rp_rst_n = 1'b0;
  logic         hv_in_valid = 1'b0;
  logic [511:0] hv_in_data = '0;
  logic         hv_in_ready;
  logic         hv_out_valid;
  logic [511:0] hv_out_data;
  logic         hv_out_ready = 1'b1;
  logic         rp_req = 1'b0;
  logic         rp_write = 1'b0;
  logic [15:0]  rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         cnt0_valid;
  logic [15:0]  cnt0_index;
  logic [13:0]  cnt0_bytes;
  logic         cnt1_valid;
  logic [15:0]  cnt1_index;
  logic [13:0]  cnt1_bytes;

  mau dut (.*);

  always #0.5 clk = ~clk;
  always #5 rp_clk = ~rp_clk;

  // Every register starts unknown, as at power-up. Both resets are held together for more
  // than their minimum lengths, then the control outputs are sampled for 40 cycles.
  int errors = 0;

  task automatic check(input string when);
    if ((^{hv_in_ready, hv_out_valid, cnt0_valid, cnt1_valid, rp_ack, scan_out}) === 1'bx) begin
      $display("xcheck: FAIL: %s: hv_in_ready=%b hv_out_valid=%b cnt0_valid=%b cnt1_valid=%b rp_ack=%b scan_out=%b",
               when, hv_in_ready, hv_out_valid, cnt0_valid, cnt1_valid, rp_ack, scan_out);
      errors++;
    end
  endtask

  initial begin
    repeat (8) @(posedge rp_clk);
    @(negedge clk);
    rst_n = 1'b1;
    rp_rst_n = 1'b1;
    repeat (40) begin
      @(negedge clk);
      check($sformatf("%0t ps after reset", $time));
    end
    if (errors > 0)
      $fatal(1, "xcheck: FAIL: %0d cycles with an unknown control output", errors);
    $display("xcheck: PASS: no control output unknown in 40 cycles after reset");
    $finish;
  end

endmodule
