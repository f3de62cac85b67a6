module mau_scoreboard (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       logic_reset,
  input  logic       core_early,

  input  logic       hv_in_valid,
  output logic       hv_in_ready,
  input  logic       input_valid,
  input  logic [1:0] input_count,

  input  logic       stall,
  output logic       advance,

  input  logic       return_valid,
  input  logic       chain_claim,
  input  logic       busy,
  input  logic       bubble_in_flight,
  output logic       xb_take_return,
  output logic       xb_take_bubble,
  output logic       xb_take_input,

  input  logic       access_pending,
  input  logic       config_pending,
  output logic       config_apply
);

  logic [2:0] bubble_slot;
  logic [2:0] drain_slot;
  logic       bubble_outstanding;
  logic       applied;
  logic       bubble_claim;
  logic [2:0] credit_used;
  logic       credit_ok;
  logic       ready_next;
  logic       slot_clk;

  // XB source
  assign advance = ~stall;
  assign xb_take_return = advance & return_valid;
  assign xb_take_bubble = advance & bubble_slot[0] & access_pending & ~return_valid;
  assign xb_take_input = advance & input_valid & ~return_valid & ~bubble_slot[0] & ~drain_slot[0];

  // slot claims
  // A claim made in an advancing cycle is for the XB slot three advances on,
  // the one that a return flagged by chain_claim in the same cycle will take.
  // It enters index 2 and is used when it reaches index 0.
  assign bubble_claim = access_pending & ~bubble_outstanding & ~(|bubble_slot) & ~bubble_in_flight & ~chain_claim & ~config_pending;

  mau_clock_gate slot_gate (
    .clk         (clk),
    .enable      (advance | logic_reset),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (logic_reset)
      bubble_slot <= 3'b000;
    else
      bubble_slot <= {bubble_claim, bubble_slot[2:1]};
  end

  // Drain claims move with the slots, and the apply frees all of them in its own cycle,
  // also in a stall, so that the register is clocked in every cycle.
  always_ff @(posedge clk) begin
    if (logic_reset | config_apply)
      drain_slot <= 3'b000;
    else if (advance)
      drain_slot <= {config_pending, drain_slot[2:1]};
  end

  always_ff @(posedge clk) begin
    if (logic_reset)
      bubble_outstanding <= 1'b0;
    else
      bubble_outstanding <= (bubble_outstanding & access_pending) | (bubble_claim & advance);
  end

  // configuration drain
  assign config_apply = config_pending & ~applied & drain_slot[0] & ~busy & ~logic_reset;

  always_ff @(posedge clk) begin
    if (logic_reset)
      applied <= 1'b0;
    else
      applied <= config_pending & (applied | config_apply);
  end

  // ready credit
  // Entries held after this cycle plus the promise in flight plus the new
  // promise must fit in three, because the next two cycles may both stall.
  assign credit_used = {1'b0, input_count} + {2'b00, hv_in_valid} + {2'b00, hv_in_ready} - {2'b00, xb_take_input};
  assign credit_ok = credit_used <= 3'd2;
  assign ready_next = credit_ok & ~chain_claim & ~bubble_claim & ~config_pending & ~core_early;

  always_ff @(posedge clk) begin
    if (logic_reset)
      hv_in_ready <= 1'b0;
    else
      hv_in_ready <= ready_next;
  end

  // a claimed bubble slot never meets a return
  // The check waits for a logic reset to have acted, because from a random start the
  // slots hold any value until then, and scan shift leaves them so again until the next
  // logic reset. Synthesis reads neither the check nor its flag, so that the netlist
  // keeps its names.
`ifndef SYNTHESIS
  bit reset_done;

  initial
    reset_done = 1'b0;

  always @(posedge clk) begin
    if (reset_done && !scan_en && !logic_reset)
      assert (!(bubble_slot[0] & return_valid));
    if (scan_en)
      reset_done <= 1'b0;
    else if (logic_reset)
      reset_done <= 1'b1;
  end
`endif

endmodule
