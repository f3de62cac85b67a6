module mau_tb;

  timeunit 1ns;
  timeprecision 1ps;

  mau_bench_if bus ();

  logic [15:0] scan_out;

  mau dut (
    .clk          (bus.clk),
    .rst_n        (bus.rst_n),
    .hv_in_valid  (bus.hv_in_valid),
    .hv_in_data   (bus.hv_in_data),
    .hv_in_ready  (bus.hv_in_ready),
    .hv_out_valid (bus.hv_out_valid),
    .hv_out_data  (bus.hv_out_data),
    .hv_out_ready (bus.hv_out_ready),
    .rp_clk       (bus.rp_clk),
    .rp_rst_n     (bus.rp_rst_n),
    .rp_req       (bus.rp_req),
    .rp_write     (bus.rp_write),
    .rp_addr      (bus.rp_addr),
    .rp_wdata     (bus.rp_wdata),
    .rp_ack       (bus.rp_ack),
    .rp_rdata     (bus.rp_rdata),
    .scan_en      (bus.scan_en),
    .scan_in      (bus.scan_in),
    .scan_out     (scan_out),
    .cnt0_valid   (bus.cnt0_valid),
    .cnt0_index   (bus.cnt0_index),
    .cnt0_bytes   (bus.cnt0_bytes),
    .cnt1_valid   (bus.cnt1_valid),
    .cnt1_index   (bus.cnt1_index),
    .cnt1_bytes   (bus.cnt1_bytes)
  );

  mau_bench::mau_testbench bench;

  initial begin
    bus.clk = 1'b0;
    bus.rp_clk = 1'b0;
    bus.rst_n = 1'b0;
    bus.rp_rst_n = 1'b0;
    bus.hv_in_valid = 1'b0;
    bus.hv_in_data = '0;
    bus.hv_out_ready = 1'b0;
    bus.rp_req = 1'b0;
    bus.rp_write = 1'b0;
    bus.rp_addr = '0;
    bus.rp_wdata = '0;
    bus.scan_en = 1'b0;
    bus.scan_in = '0;
    bench = new;
    bench.bus = bus;
    bench.setup();
    fork
      forever begin
        #(bench.period_ns / 2.0);
        bus.clk = ~bus.clk;
      end
      begin
        #(bench.rp_phase_ns);
        forever begin
          #(bench.rp_period_ns / 2.0);
          bus.rp_clk = ~bus.rp_clk;
        end
      end
      bench.port_master();
      bench.run();
    join
  end

  always @(posedge bus.clk)
    bench.cycle++;

  always @(negedge bus.clk)
    bench.step();

  always @(negedge bus.rp_clk)
    bench.port_monitor();

  // watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns))
      limit_ns = 600_000;
    #(limit_ns * 1.0);
    $display("error: watchdog expired at %0t", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
