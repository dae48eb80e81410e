module xbar_entry_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  xbar_pkg::entry_op_t push_op,
  output logic full,
  output logic empty,
  output logic head_valid,
  output logic head_aged,
  output xbar_pkg::entry_op_t head_op,
  input  logic claim,
  input  logic pop
);

  import xbar_pkg::*;

  entry_op_t [QUEUE_DEPTH-1:0] slots;
  logic [1:0] head_q;
  logic [2:0] count_q;
  logic [3:0] wait_q;
  logic aged_q;
  logic claimed_q;
  logic [1:0] tail;

  assign tail = head_q + count_q[1:0];
  assign full = count_q[2];
  assign empty = (count_q == 3'd0);
  assign head_valid = ~empty & ~aged_q & ~claimed_q;
  assign head_aged = aged_q;
  assign head_op = slots[head_q];

  // operation storage
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
    logic slot_clk;
    entry_op_t op_q;

    xbar_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push & (tail == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      op_q <= push_op;
    end

    assign slots[i] = op_q;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (pop) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + 3'(push) - 3'(pop);
    end
  end

  // head wait, age and claim
  always_ff @(posedge clk) begin
    if (!rst_n || pop) begin
      wait_q <= 4'd0;
      aged_q <= 1'b0;
      claimed_q <= 1'b0;
    end else if (claim) begin
      aged_q <= 1'b0;
      claimed_q <= 1'b1;
    end else if (head_valid) begin
      wait_q <= wait_q + 4'd1;
      aged_q <= (wait_q == 4'(QUEUE_AGE_LIMIT - 1));
    end
  end

  // scheduler protocol
  push_when_room: assert property (@(posedge clk) disable iff (!rst_n) push |-> !full);
  pop_when_held: assert property (@(posedge clk) disable iff (!rst_n) pop |-> !empty && !head_aged);
  claim_when_aged: assert property (@(posedge clk) disable iff (!rst_n) claim == head_aged);
  claim_issues_later: assert property (@(posedge clk) disable iff (!rst_n)
    $past(claim, 3) && $past(rst_n, 2) && $past(rst_n) |-> pop);

endmodule
