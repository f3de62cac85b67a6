`timescale 1ns / 1ps

module scan_tb;

  logic         clk = 1'b0;
  logic         rp_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rp_rst_n = 1'b0;
  logic         hv_in_valid = 1'b0;
  logic [511:0] hv_in_data = '0;
  logic         hv_in_ready;
  logic         hv_out_valid;
  logic [511:0] hv_out_data;
  logic         hv_out_ready = 1'b0;
  logic         rp_req = 1'b0;
  logic         rp_write = 1'b0;
  logic [15:0]  rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         cnt0_valid;
  logic [15:0]  cnt0_index;
  logic [13:0]  cnt0_bytes;
  logic         cnt1_valid;
  logic [15:0]  cnt1_index;
  logic [13:0]  cnt1_bytes;

  mau dut (.*);

  // Both shift clocks run at 100 MHz in phase, so every chain shifts once per cycle.
  int length [16];
  bit inverted [16];
  int longest = 0;

  initial begin
    int file;
    int chain;
    int flops;
    int inversion;
    file = $fopen("chains.txt", "r");
    if (file == 0) begin
      $display("scan: FAIL: chains.txt missing");
      $fatal(1);
    end
    while ($fscanf(file, "%d %d %d", chain, flops, inversion) == 3) begin
      length[chain] = flops;
      inverted[chain] = inversion[0];
      if (flops > longest)
        longest = flops;
    end
    $fclose(file);
  end

  // Each chain shifts in its own pseudo-random sequence. After the chain's length in cycles
  // the sequence must leave on scan_out, inverted where the chain inverts.
  logic [15:0] sent [0:65535];
  int cycle = 0;
  int errors = 0;
  int checked = 0;
  logic [31:0] lfsr = 32'hACE1_2468;

  initial begin
    #1;
    if (longest + 64 > 65536) begin
      $display("scan: FAIL: a chain of %0d flops is longer than the bench holds", longest);
      $fatal(1);
    end
    repeat (longest + 64) begin
      for (int c = 0; c < 16; c++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[c] = lfsr[0];
      end
      sent[cycle] = scan_in;
      #4;
      clk = 1'b1;
      rp_clk = 1'b1;
      #5;
      clk = 1'b0;
      rp_clk = 1'b0;
      #1;
      cycle++;
      for (int c = 0; c < 16; c++) begin
        if (cycle >= length[c] && cycle < length[c] + 64) begin
          checked++;
          if (scan_out[c] !== (sent[cycle - length[c]][c] ^ inverted[c])) begin
            if (errors < 20)
              $display("scan: chain %0d, cycle %0d: scan_out %b, expected %b", c, cycle,
                       scan_out[c], sent[cycle - length[c]][c] ^ inverted[c]);
            errors++;
          end
        end
      end
    end
    if (errors > 0 || checked != 16 * 64) begin
      $display("scan: FAIL: %0d of %0d shifted bits wrong", errors, checked);
      $fatal(1);
    end
    $display("scan: PASS: 64 bits through each of the 16 chains, longest %0d flops", longest);
    $finish;
  end

endmodule
