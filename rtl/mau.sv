module mau #(
  parameter int NUM_ALUS = 24
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hv_in_valid,
  input  logic [511:0] hv_in_data,
  output logic         hv_in_ready,

  output logic         hv_out_valid,
  output logic [511:0] hv_out_data,
  input  logic         hv_out_ready,

  input  logic         rp_clk,
  input  logic         rp_rst_n,
  input  logic         rp_req,
  input  logic         rp_write,
  input  logic [15:0]  rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  output logic         cnt0_valid,
  output logic [15:0]  cnt0_index,
  output logic [13:0]  cnt0_bytes,
  output logic         cnt1_valid,
  output logic [15:0]  cnt1_index,
  output logic [13:0]  cnt1_bytes
);

  logic [3:0]                  core_reset_stage;
  logic [1:0]                  port_reset_stage;
  logic [1:0]                  port_reset_core_stage;
  logic                        core_early;
  logic                        logic_reset;
  logic                        rp_reset;
  logic                        rp_reset_clk;

  logic                        input_valid;
  logic [1:0]                  input_count;
  logic [511:0]                input_head;
  logic                        stall;
  logic                        advance;
  logic                        xb_take_return;
  logic                        xb_take_bubble;
  logic                        xb_take_input;
  logic                        return_valid;
  logic                        chain_claim;
  logic                        busy;
  logic                        bubble_in_flight;
  logic                        ex_finished;
  logic [511:0]                ex_data;

  mau_pkg::config_t            cfg;
  logic                        config_pending;
  logic                        config_apply;
  logic                        access_pending;
  logic                        access_write;
  mau_pkg::access_target_t     access_target;
  logic [3:0]                  access_bank;
  logic [7:0]                  access_row;
  logic [255:0]                access_wdata;
  logic                        access_done;
  logic [2:0]                  access_word;
  logic [31:0]                 access_rdata;

  logic                        request_ready;
  logic                        request_valid;
  logic                        request_write;
  logic [15:0]                 request_addr;
  logic [31:0]                 request_wdata;
  logic                        request_done;
  logic [31:0]                 request_rdata;

  // scan chains are stitched on the netlist
  assign scan_out = '0;

  // resets
  mau_reset_sync #(.STAGES(4)) core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_stage (core_reset_stage)
  );

  assign core_early = core_reset_stage[1];
  assign logic_reset = core_reset_stage[3];

  mau_reset_sync #(.STAGES(2)) port_reset_sync (
    .clk         (rp_clk),
    .reset_n_in  (rp_rst_n),
    .reset_stage (port_reset_stage)
  );

  assign rp_reset = port_reset_stage[1];

  mau_reset_sync #(.STAGES(2)) port_reset_core_sync (
    .clk         (clk),
    .reset_n_in  (rp_rst_n),
    .reset_stage (port_reset_core_stage)
  );

  assign rp_reset_clk = port_reset_core_stage[1];

  // input buffer
  mau_input_buffer input_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .logic_reset (logic_reset),
    .hv_in_valid (hv_in_valid),
    .hv_in_data  (hv_in_data),
    .take        (xb_take_input),
    .head_valid  (input_valid),
    .count       (input_count),
    .head_data   (input_head)
  );

  // scoreboard
  mau_scoreboard scoreboard (
    .clk              (clk),
    .scan_en          (scan_en),
    .logic_reset      (logic_reset),
    .core_early       (core_early),
    .hv_in_valid      (hv_in_valid),
    .hv_in_ready      (hv_in_ready),
    .input_valid      (input_valid),
    .input_count      (input_count),
    .stall            (stall),
    .advance          (advance),
    .return_valid     (return_valid),
    .chain_claim      (chain_claim),
    .busy             (busy),
    .bubble_in_flight (bubble_in_flight),
    .xb_take_return   (xb_take_return),
    .xb_take_bubble   (xb_take_bubble),
    .xb_take_input    (xb_take_input),
    .access_pending   (access_pending),
    .config_pending   (config_pending),
    .config_apply     (config_apply)
  );

  // pass pipeline
  mau_pipeline #(.NUM_ALUS(NUM_ALUS)) pipeline (
    .clk              (clk),
    .scan_en          (scan_en),
    .logic_reset      (logic_reset),
    .core_early       (core_early),
    .cfg              (cfg),
    .advance          (advance),
    .xb_take_return   (xb_take_return),
    .xb_take_bubble   (xb_take_bubble),
    .xb_take_input    (xb_take_input),
    .input_head       (input_head),
    .return_valid     (return_valid),
    .chain_claim      (chain_claim),
    .busy             (busy),
    .bubble_in_flight (bubble_in_flight),
    .ex_finished      (ex_finished),
    .ex_data          (ex_data),
    .access_write     (access_write),
    .access_target    (access_target),
    .access_bank      (access_bank),
    .access_row       (access_row),
    .access_wdata     (access_wdata),
    .access_word      (access_word),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .cnt0_valid       (cnt0_valid),
    .cnt0_index       (cnt0_index),
    .cnt0_bytes       (cnt0_bytes),
    .cnt1_valid       (cnt1_valid),
    .cnt1_index       (cnt1_index),
    .cnt1_bytes       (cnt1_bytes)
  );

  // output buffer
  mau_output_buffer output_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .logic_reset  (logic_reset),
    .core_early   (core_early),
    .advance      (advance),
    .ex_finished  (ex_finished),
    .ex_data      (ex_data),
    .stall        (stall),
    .hv_out_valid (hv_out_valid),
    .hv_out_data  (hv_out_data),
    .hv_out_ready (hv_out_ready)
  );

  // configuration
  mau_config #(.NUM_ALUS(NUM_ALUS)) configuration (
    .clk              (clk),
    .scan_en          (scan_en),
    .logic_reset      (logic_reset),
    .rp_reset_clk     (rp_reset_clk),
    .cfg              (cfg),
    .request_ready    (request_ready),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .request_done     (request_done),
    .request_rdata    (request_rdata),
    .config_pending   (config_pending),
    .config_apply     (config_apply),
    .bubble_in_flight (bubble_in_flight),
    .access_pending   (access_pending),
    .access_write     (access_write),
    .access_target    (access_target),
    .access_bank      (access_bank),
    .access_row       (access_row),
    .access_wdata     (access_wdata),
    .access_word      (access_word),
    .access_done      (access_done),
    .access_rdata     (access_rdata)
  );

  // register port
  mau_register_port register_port (
    .clk           (clk),
    .rp_clk        (rp_clk),
    .rp_reset      (rp_reset),
    .scan_en       (scan_en),
    .rp_reset_clk  (rp_reset_clk),
    .logic_reset   (logic_reset),
    .rp_req        (rp_req),
    .rp_write      (rp_write),
    .rp_addr       (rp_addr),
    .rp_wdata      (rp_wdata),
    .rp_ack        (rp_ack),
    .rp_rdata      (rp_rdata),
    .request_ready (request_ready),
    .request_valid (request_valid),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .request_done  (request_done),
    .request_rdata (request_rdata)
  );

endmodule
