module xbar_scheduler #(
  parameter int NUM_BANKS = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [xbar_pkg::NUM_BUSES-1:0] load_valid,
  input  logic [xbar_pkg::NUM_BUSES-1:0] load_late,
  output logic [xbar_pkg::NUM_BUSES-1:0] defer,
  output logic [xbar_pkg::NUM_BUSES-1:0] lookup_load,
  output logic [xbar_pkg::NUM_BUSES-1:0] lookup_valid,
  input  logic [xbar_pkg::NUM_BUSES-1:0] enabled,
  input  logic [xbar_pkg::NUM_BUSES-1:0] out_of_range,
  input  logic [xbar_pkg::NUM_BUSES-1:0] role_mismatch,
  input  logic [xbar_pkg::NUM_BUSES-1:0][NUM_BANKS-1:0] bank_shared,
  input  logic [xbar_pkg::NUM_BUSES-1:0][NUM_BANKS-1:0] key_used,
  input  logic [xbar_pkg::NUM_BUSES-1:0][NUM_BANKS-1:0][1:0] key_way,
  input  logic [xbar_pkg::NUM_BUSES-1:0][NUM_BANKS-1:0] key_slot,
  input  logic [xbar_pkg::NUM_BUSES-1:0][NUM_BANKS-1:0] action_used,
  input  logic [xbar_pkg::NUM_BUSES-1:0][NUM_BANKS-1:0][1:0] action_way,
  input  logic [xbar_pkg::NUM_BUSES-1:0][NUM_BANKS-1:0][1:0] action_slot,
  input  logic head_valid,
  input  logic head_aged,
  input  xbar_pkg::entry_op_t head_op,
  output logic claim,
  output logic pop,
  output logic [xbar_pkg::NUM_BUSES-1:0] grant_valid,
  output logic [xbar_pkg::NUM_BUSES-1:0] grant_error,
  output logic [NUM_BANKS-1:0][15:0] row_select,
  output logic [NUM_BANKS-1:0][7:0] word_select,
  output logic [NUM_BANKS-1:0] op_select,
  output logic op_read,
  output logic op_write,
  output logic [7:0] op_row,
  output logic [63:0] op_data,
  output xbar_pkg::action_tag_t [NUM_BANKS-1:0] action_tag,
  output logic [2:0] error_increment,
  output logic [2:0] defer_increment
);

  import xbar_pkg::*;

  localparam int CLAIM_DEPTH = 4;

  logic [NUM_BUSES-1:0] lookup_late;

  // claim pipeline, stage 2 holds the claims for this grant cycle's edge and stage 3 reaches the banks
  action_tag_t [CLAIM_DEPTH-1:0][NUM_BANKS-1:0] claim_q;
  logic [CLAIM_DEPTH-2:0] op_claim_valid_q;
  logic [CLAIM_DEPTH-2:0][BANK_BITS-1:0] op_claim_bank_q;

  // banks already claimed for this edge
  logic [NUM_BANKS-1:0] busy_now;

  for (genvar i = 0; i < NUM_BANKS; i++) begin : gen_busy
    assign busy_now[i] = claim_q[2][i].valid | (op_claim_valid_q[2] & (op_claim_bank_q[2] == BANK_BITS'(i)));
  end

  // aged queue head claims its bank three edges ahead
  logic [NUM_BANKS-1:0] head_bank;
  logic [NUM_BANKS-1:0] busy_later;

  for (genvar i = 0; i < NUM_BANKS; i++) begin : gen_head_bank
    assign head_bank[i] = (head_op.bank == BANK_BITS'(i));
  end

  assign busy_later = head_bank & {NUM_BANKS{head_aged}};
  assign claim = head_aged;

  // slipped buses first, then the rest, each granted whole or not at all
  logic [NUM_BUSES-1:0] legal;
  logic [NUM_BUSES-1:0] request;
  logic [NUM_BUSES-1:0] free;
  logic [NUM_BUSES-1:0][NUM_BUSES-1:0] conflict;
  logic [NUM_BUSES-1:0] granted;

  for (genvar b = 0; b < NUM_BUSES; b++) begin : gen_request
    assign legal[b] = ~out_of_range[b] & ~role_mismatch[b] & ~(|bank_shared[b]);
    assign request[b] = lookup_valid[b] & enabled[b] & legal[b];
    assign free[b] = ~(|(key_used[b] & busy_now)) & ~(|(action_used[b] & busy_later));
    for (genvar a = 0; a < NUM_BUSES; a++) begin : gen_pair
      assign conflict[a][b] = |(key_used[a] & key_used[b]) | |(action_used[a] & action_used[b]);
    end
  end

  logic fits;

  always_comb begin
    granted = '0;
    fits = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int b = 0; b < NUM_BUSES; b++) begin
        fits = request[b] & (lookup_late[b] ^ pass[0]) & free[b];
        for (int a = 0; a < NUM_BUSES; a++) begin
          fits = fits & ~(granted[a] & conflict[a][b]);
        end
        granted[b] = granted[b] | fits;
      end
    end
  end

  // queue head takes a bank left free at this edge
  logic [NUM_BANKS-1:0] busy_key;
  logic head_issue;

  always_comb begin
    busy_key = busy_now;
    for (int b = 0; b < NUM_BUSES; b++) begin
      busy_key = busy_key | (key_used[b] & {NUM_BANKS{granted[b]}});
    end
  end

  assign head_issue = head_valid & ~(|(head_bank & busy_key));
  assign pop = head_issue | op_claim_valid_q[2];

  // deferral and not served
  logic [NUM_BUSES-1:0] not_served;
  logic [NUM_BUSES-1:0] illegal;

  assign defer = request & ~lookup_late & ~granted;
  assign not_served = request & lookup_late & ~granted;
  assign illegal = lookup_valid & enabled & ~legal;
  assign lookup_load = load_valid & ~defer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= '0;
      lookup_late <= '0;
    end else begin
      lookup_valid <= defer | load_valid;
      lookup_late <= defer | load_late;
    end
  end

  // E2 lookup status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      grant_error <= '0;
    end else begin
      grant_valid <= lookup_valid & ~defer;
      grant_error <= illegal | not_served;
    end
  end

  // E2 key read selects
  logic [NUM_BANKS-1:0][15:0] row_select_next;
  logic [NUM_BANKS-1:0][7:0] word_select_next;

  for (genvar i = 0; i < NUM_BANKS; i++) begin : gen_key_select
    for (genvar b = 0; b < NUM_BUSES; b++) begin : gen_bus
      logic reads;

      assign reads = granted[b] & key_used[b][i];
      for (genvar w = 0; w < NUM_WAYS; w++) begin : gen_way
        assign row_select_next[i][NUM_WAYS*b+w] = reads & (key_way[b][i] == 2'(w));
      end
      assign word_select_next[i][2*b] = reads & ~key_slot[b][i];
      assign word_select_next[i][2*b+1] = reads & key_slot[b][i];
    end
  end

  // no reset, because they follow the lookup valids a cycle later
  always_ff @(posedge clk) begin
    row_select <= row_select_next;
    word_select <= word_select_next;
  end

  // E2 entry operation
  logic op_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_select <= '0;
      op_read <= 1'b0;
    end else begin
      op_select <= head_bank & {NUM_BANKS{pop}};
      op_read <= pop & ~head_op.write;
    end
  end

  // The operation registers load whenever a head is offered, not only on a pop, to keep the grant off the gate
  // enable. Only a popped operation is ever selected.
  xbar_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (head_valid | op_claim_valid_q[2]),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_write <= head_op.write;
    op_row <= head_op.row;
    op_data <= head_op.data;
  end

  // claims for s+3
  action_tag_t [NUM_BANKS-1:0] claim_next;

  logic takes;

  always_comb begin
    claim_next = '0;
    takes = 1'b0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      for (int b = 0; b < NUM_BUSES; b++) begin
        takes = granted[b] & action_used[b][i];
        claim_next[i].valid = claim_next[i].valid | takes;
        claim_next[i].bus = claim_next[i].bus | ({2{takes}} & 2'(b));
        claim_next[i].way = claim_next[i].way | ({2{takes}} & action_way[b][i]);
        claim_next[i].slot = claim_next[i].slot | ({2{takes}} & action_slot[b][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    claim_q <= {claim_q[CLAIM_DEPTH-2:0], claim_next};
    if (!rst_n) begin
      for (int n = 0; n < CLAIM_DEPTH; n++) begin
        for (int i = 0; i < NUM_BANKS; i++) begin
          claim_q[n][i].valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_claim_valid_q <= '0;
    end else begin
      op_claim_valid_q <= {op_claim_valid_q[CLAIM_DEPTH-3:0], head_aged};
    end
  end

  always_ff @(posedge clk) begin
    op_claim_bank_q <= {op_claim_bank_q[CLAIM_DEPTH-3:0], head_op.bank};
  end

  assign action_tag = claim_q[CLAIM_DEPTH-1];

  // counter increments, counted at the edge after E2
  function automatic logic [2:0] count(input logic [NUM_BUSES-1:0] flags);
    count = '0;
    for (int b = 0; b < NUM_BUSES; b++) begin
      count = count + 3'(flags[b]);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_increment <= '0;
      defer_increment <= '0;
    end else begin
      error_increment <= count(illegal | not_served);
      defer_increment <= count(defer);
    end
  end

  // grant checks
  claim_issues_alone: assert property (@(posedge clk) disable iff (!rst_n) op_claim_valid_q[2] |-> !head_valid);
  for (genvar a = 0; a < NUM_BUSES; a++) begin : gen_check
    for (genvar b = a + 1; b < NUM_BUSES; b++) begin : gen_pair
      disjoint_grants: assert property (@(posedge clk) disable iff (!rst_n) !(granted[a] && granted[b] && conflict[a][b]));
    end
  end

endmodule
