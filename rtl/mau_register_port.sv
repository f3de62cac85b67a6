module mau_register_port (
  input  logic        rp_clk,
  input  logic        rp_reset,
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rp_reset_clk,
  input  logic        logic_reset,

  input  logic        rp_req,
  input  logic        rp_write,
  input  logic [15:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  input  logic        request_ready,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        request_done,
  input  logic [31:0] request_rdata
);

  logic        request_held;
  logic        request_start;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        request_seen;
  logic        taken;
  logic        finished;
  logic        acknowledge;
  logic        take;
  logic        release_request;
  logic [31:0] read_data;

  // request held in rp_clk
  // The direction, address and data are registered with the request and kept
  // through rp_rst_n, because the clk side may still take a request for a few
  // cycles after the master has dropped it and changed them.
  assign request_start = rp_req & ~request_held & ~rp_ack & ~rp_reset;

  always_ff @(posedge rp_clk) begin
    if (rp_reset)
      request_held <= 1'b0;
    else
      request_held <= rp_req & (request_held | ~rp_ack);
  end

  mau_load_register #(.WIDTH(49)) held_register (
    .clk      (rp_clk),
    .scan_en  (scan_en),
    .reset    (1'b0),
    .load     (request_start),
    .data_in  ({rp_write, rp_addr, rp_wdata}),
    .data_out ({held_write, held_addr, held_wdata})
  );

  // request into clk
  mau_sync request_sync (
    .clk      (clk),
    .reset    (rp_reset_clk),
    .data_in  (request_held),
    .data_out (request_seen)
  );

  assign take = request_seen & ~taken & ~acknowledge & request_ready & ~logic_reset & ~rp_reset_clk;
  assign release_request = finished & ~request_seen;

  // qualified request data
  // The held fields change only when a new request rises in rp_clk, and the
  // last request has fallen here by then, so they are captured without a
  // synchronizer once the synchronized request is taken.
  mau_load_register #(.WIDTH(49)) request_register (
    .clk      (clk),
    .scan_en  (scan_en),
    .reset    (1'b0),
    .load     (take),
    .data_in  ({held_write, held_addr, held_wdata}),
    .data_out ({request_write, request_addr, request_wdata})
  );

  // handshake state
  // The acknowledge waits for the core reset to end, so a held request is
  // never answered while the pipeline and configuration are being cleared.
  always_ff @(posedge clk) begin
    if (rp_reset_clk) begin
      request_valid <= 1'b0;
      taken <= 1'b0;
      finished <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_valid <= take;
      taken <= take | (taken & ~release_request);
      finished <= (finished | (taken & request_done)) & ~release_request;
      acknowledge <= request_seen & (acknowledge | (finished & ~logic_reset));
    end
  end

  // read register
  mau_load_register #(.WIDTH(32)) read_register (
    .clk      (clk),
    .scan_en  (scan_en),
    .reset    (rp_reset_clk),
    .load     (taken & request_done),
    .data_in  (request_rdata),
    .data_out (read_data)
  );

  // acknowledge into rp_clk
  logic acknowledge_seen;
  logic acknowledge_rise;

  mau_sync acknowledge_sync (
    .clk      (rp_clk),
    .reset    (rp_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  assign acknowledge_rise = acknowledge_seen & ~rp_ack;

  always_ff @(posedge rp_clk) begin
    if (rp_reset)
      rp_ack <= 1'b0;
    else
      rp_ack <= acknowledge_seen;
  end

  // read data into rp_clk
  // read_data is last written before the acknowledge rose and does not change
  // again until a new request is taken, so it is stable when sampled here.
  mau_load_register #(.WIDTH(32)) rp_read_register (
    .clk      (rp_clk),
    .scan_en  (scan_en),
    .reset    (rp_reset),
    .load     (acknowledge_rise),
    .data_in  (read_data),
    .data_out (rp_rdata)
  );

endmodule
