module xbar_merge #(
  parameter int NUM_BANKS = 10,
  parameter int BUS = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic grant_valid,
  input  logic grant_error,
  input  xbar_pkg::key_tag_t [NUM_BANKS-1:0] tags,
  input  logic [NUM_BANKS-1:0] bank_match,
  input  logic [NUM_BANKS-1:0][7:0] rows,
  output logic result_valid,
  output logic result_error,
  output logic result_hit,
  output logic [1:0] result_way,
  output logic [11:0] result_entry
);

  import xbar_pkg::*;

  // E3 and E4 lookup status
  logic [1:0] valid_q;
  logic [1:0] error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      error_q <= '0;
    end else begin
      valid_q <= {valid_q[0], grant_valid};
      error_q <= {error_q[0], grant_error};
    end
  end

  // hits of each way
  logic [NUM_WAYS-1:0][NUM_BANKS-1:0] owned;
  logic [NUM_WAYS-1:0] way_hit;
  logic [NUM_WAYS-1:0] winner;

  for (genvar w = 0; w < NUM_WAYS; w++) begin : gen_way
    for (genvar i = 0; i < NUM_BANKS; i++) begin : gen_bank
      assign owned[w][i] = tags[i].valid & (tags[i].bus == 2'(BUS)) & (tags[i].way == 2'(w));
    end
    assign way_hit[w] = |owned[w] & &(~owned[w] | bank_match);
  end

  // lowest hitting way, its first key bank and row
  logic [NUM_BANKS-1:0] chosen;
  logic [1:0] way_next;
  logic [3:0] bank_next;
  logic found;
  logic [7:0] row_next;

  always_comb begin
    winner = '0;
    way_next = '0;
    found = 1'b0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      winner[w] = way_hit[w] & ~found;
      found = found | way_hit[w];
      way_next = way_next | ({2{winner[w]}} & 2'(w));
    end
  end

  always_comb begin
    chosen = '0;
    bank_next = '0;
    row_next = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      for (int w = 0; w < NUM_WAYS; w++) begin
        chosen[i] = chosen[i] | (winner[w] & owned[w][i] & tags[i].first);
      end
      bank_next = bank_next | ({4{chosen[i]}} & 4'(i));
      row_next = row_next | ({8{chosen[i]}} & rows[i]);
    end
  end

  // E5
  logic result_clk;

  xbar_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid_q[1]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_error <= error_q[1];
    result_hit <= |way_hit;
    result_way <= way_next;
    result_entry <= {bank_next, row_next};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_q[1];
    end
  end

endmodule
