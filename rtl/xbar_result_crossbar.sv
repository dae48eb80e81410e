module xbar_result_crossbar #(
  parameter int NUM_BANKS = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [NUM_BANKS-1:0][15:0] action_select,
  input  logic [NUM_BANKS-1:0][63:0] bank_rdata,
  input  logic [xbar_pkg::NUM_BUSES-1:0] result_valid,
  input  logic [xbar_pkg::NUM_BUSES-1:0] result_hit,
  input  logic [xbar_pkg::NUM_BUSES-1:0] result_error,
  input  logic [xbar_pkg::NUM_BUSES-1:0][11:0] result_entry,
  output logic [xbar_pkg::NUM_BUSES-1:0] res_valid,
  output logic [xbar_pkg::NUM_BUSES-1:0] res_hit,
  output logic [xbar_pkg::NUM_BUSES-1:0] res_error,
  output logic [xbar_pkg::NUM_BUSES-1:0][11:0] res_entry,
  output logic [xbar_pkg::NUM_BUSES-1:0][xbar_pkg::NUM_ACTION_SLOTS-1:0][63:0] res_action
);

  import xbar_pkg::*;

  localparam int SLOTS = NUM_BUSES * NUM_ACTION_SLOTS;

  // E6 bank selects of each slot
  // They load every cycle, so a slot that no bank serves reads zero.
  logic [SLOTS-1:0][NUM_BANKS-1:0] slot_select_q;

  always_ff @(posedge clk) begin
    for (int n = 0; n < SLOTS; n++) begin
      for (int i = 0; i < NUM_BANKS; i++) begin
        slot_select_q[n][i] <= action_select[i][n];
      end
    end
  end

  // E6 lookup status
  logic [NUM_BUSES-1:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= result_valid;
    end
  end

  // E7 output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= '0;
    end else begin
      res_valid <= valid_q;
    end
  end

  for (genvar b = 0; b < NUM_BUSES; b++) begin : gen_bus
    logic status_clk;
    logic hit_q;
    logic error_q;
    logic [11:0] entry_q;
    logic output_clk;
    logic res_hit_q;
    logic res_error_q;
    logic [11:0] res_entry_q;
    logic [NUM_ACTION_SLOTS-1:0][63:0] res_action_q;

    xbar_clock_gate u_status_gate (
      .clk         (clk),
      .enable      (result_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
      hit_q <= result_hit[b];
      error_q <= result_error[b];
      entry_q <= result_entry[b];
    end

    xbar_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (valid_q[b] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      res_hit_q <= hit_q & rst_n;
      res_error_q <= error_q & rst_n;
      res_entry_q <= entry_q;
    end

    assign res_hit[b] = res_hit_q;
    assign res_error[b] = res_error_q;
    assign res_entry[b] = res_entry_q;
    assign res_action[b] = res_action_q;

    for (genvar k = 0; k < NUM_ACTION_SLOTS; k++) begin : gen_slot
      logic [63:0] slot_data;

      always_comb begin
        slot_data = '0;
        for (int i = 0; i < NUM_BANKS; i++) begin
          slot_data = slot_data | (bank_rdata[i] & {64{slot_select_q[NUM_ACTION_SLOTS*b+k][i]}});
        end
      end

      always_ff @(posedge output_clk) begin
        res_action_q[k] <= slot_data;
      end
    end
  end

endmodule
