module mau_input_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         logic_reset,

  input  logic         hv_in_valid,
  input  logic [511:0] hv_in_data,

  input  logic         take,
  output logic         head_valid,
  output logic [1:0]   count,
  output logic [511:0] head_data
);

  localparam int ENTRIES = 3;

  logic [ENTRIES-1:0]        write_select;
  logic [ENTRIES-1:0]        read_select;
  logic [ENTRIES-1:0][511:0] entry;
  logic                      pointer_clk;
  logic [1:0]                count_next;

  // entries written from the pins
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic         entry_clk;
    logic [511:0] data;

    mau_clock_gate entry_gate (
      .clk         (clk),
      .enable      ((hv_in_valid & write_select[i]) | logic_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= hv_in_data;
    end

    assign entry[i] = data;
  end

  // head select
  always_comb begin
    head_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_data = head_data | (entry[i] & {512{read_select[i]}});
    end
  end

  assign head_valid = |count;

  // pointers and count
  always_comb begin
    count_next = count;
    if (hv_in_valid & ~take)
      count_next = count + 2'd1;
    if (~hv_in_valid & take)
      count_next = count - 2'd1;
  end

  mau_clock_gate pointer_gate (
    .clk         (clk),
    .enable      (hv_in_valid | take | logic_reset),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (logic_reset) begin
      write_select <= 3'b001;
      read_select <= 3'b001;
      count <= 2'd0;
    end else begin
      if (hv_in_valid)
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      if (take)
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      count <= count_next;
    end
  end

  // upstream keeps the ready protocol
  // The check waits for a logic reset to have acted, because from a random start the
  // count holds any value until then, and scan shift leaves it so again until the next
  // logic reset. Synthesis reads neither the check nor its flag, so that the netlist
  // keeps its names.
`ifndef SYNTHESIS
  bit reset_done;

  initial
    reset_done = 1'b0;

  always @(posedge clk) begin
    if (reset_done && !scan_en && !logic_reset)
      assert (!(hv_in_valid & (count == 2'd3) & ~take));
    if (scan_en)
      reset_done <= 1'b0;
    else if (logic_reset)
      reset_done <= 1'b1;
  end
`endif

endmodule
