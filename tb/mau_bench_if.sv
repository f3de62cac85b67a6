interface mau_bench_if;

  logic         clk;
  logic         rst_n;
  logic         hv_in_valid;
  logic [511:0] hv_in_data;
  logic         hv_in_ready;
  logic         hv_out_valid;
  logic [511:0] hv_out_data;
  logic         hv_out_ready;
  logic         rp_clk;
  logic         rp_rst_n;
  logic         rp_req;
  logic         rp_write;
  logic [15:0]  rp_addr;
  logic [31:0]  rp_wdata;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic         cnt0_valid;
  logic [15:0]  cnt0_index;
  logic [13:0]  cnt0_bytes;
  logic         cnt1_valid;
  logic [15:0]  cnt1_index;
  logic [13:0]  cnt1_bytes;

endinterface
