module xbar_key_crossbar #(
  parameter int NUM_BANKS = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [xbar_pkg::NUM_BUSES-1:0] lookup_valid,
  input  logic [xbar_pkg::NUM_BUSES-1:0][xbar_pkg::NUM_WAYS-1:0][7:0] rows,
  input  logic [xbar_pkg::NUM_BUSES-1:0][63:0] key_word0,
  input  logic [xbar_pkg::NUM_BUSES-1:0][62:0] key_word1,
  input  logic [NUM_BANKS-1:0][15:0] row_select,
  input  logic [NUM_BANKS-1:0][7:0] word_select,
  input  logic [NUM_BANKS-1:0] op_select,
  input  logic op_read,
  input  logic op_write,
  input  logic [7:0] op_row,
  input  logic [63:0] op_data,
  input  xbar_pkg::action_tag_t [NUM_BANKS-1:0] action_tag,
  input  logic [xbar_pkg::NUM_BUSES-1:0] result_hit,
  input  logic [xbar_pkg::NUM_BUSES-1:0][1:0] result_way,
  input  logic [xbar_pkg::NUM_BUSES-1:0][7:0] result_row,
  input  logic [NUM_BANKS-1:0][63:0] bank_rdata,
  output logic [NUM_BANKS-1:0] sram_ce,
  output logic [NUM_BANKS-1:0] sram_we,
  output logic [NUM_BANKS-1:0][7:0] sram_addr,
  output logic [63:0] sram_wdata,
  output logic [NUM_BANKS-1:0][63:0] expected,
  output logic [NUM_BANKS-1:0][15:0] action_select,
  output logic entry_rdata_valid,
  output logic [63:0] entry_rdata
);

  import xbar_pkg::*;

  // E2 rows and key words
  logic [NUM_BUSES-1:0][NUM_WAYS-1:0][7:0] bus_rows;
  logic [NUM_BUSES-1:0][1:0][63:0] words;

  for (genvar b = 0; b < NUM_BUSES; b++) begin : gen_bus
    logic bus_clk;
    logic [NUM_WAYS-1:0][7:0] rows_q;
    logic [63:0] word0_q;
    logic [62:0] word1_q;

    xbar_clock_gate u_bus_gate (
      .clk         (clk),
      .enable      (lookup_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      rows_q <= rows[b];
      word0_q <= key_word0[b];
      word1_q <= key_word1[b];
    end

    assign bus_rows[b] = rows_q;
    assign words[b][0] = word0_q;
    assign words[b][1] = {1'b1, word1_q};
  end

  // key reads, action reads and entry operations to each bank
  logic [NUM_BANKS-1:0] action_read;

  for (genvar i = 0; i < NUM_BANKS; i++) begin : gen_bank
    logic [1:0] bus;

    assign bus = action_tag[i].bus;
    assign action_read[i] = action_tag[i].valid & result_hit[bus] & (result_way[bus] == action_tag[i].way);

    always_comb begin
      sram_addr[i] = op_row & {8{op_select[i]}};
      sram_addr[i] = sram_addr[i] | (result_row[bus] & {8{action_read[i]}});
      for (int b = 0; b < NUM_BUSES; b++) begin
        for (int w = 0; w < NUM_WAYS; w++) begin
          sram_addr[i] = sram_addr[i] | (bus_rows[b][w] & {8{row_select[i][NUM_WAYS*b+w]}});
        end
      end
    end

    always_comb begin
      expected[i] = '0;
      for (int b = 0; b < NUM_BUSES; b++) begin
        for (int c = 0; c < 2; c++) begin
          expected[i] = expected[i] | (words[b][c] & {64{word_select[i][2*b+c]}});
        end
      end
    end

    assign sram_ce[i] = |row_select[i] | op_select[i] | action_read[i];
    assign sram_we[i] = op_select[i] & op_write;

    for (genvar b = 0; b < NUM_BUSES; b++) begin : gen_slot_bus
      for (genvar k = 0; k < NUM_ACTION_SLOTS; k++) begin : gen_slot
        assign action_select[i][NUM_ACTION_SLOTS*b+k] = action_read[i] & (bus == 2'(b)) & (action_tag[i].slot == 2'(k));
      end
    end
  end

  assign sram_wdata = op_data;

  // entry read data, in the cycle after its SRAM edge
  logic [NUM_BANKS-1:0] read_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_rdata_valid <= 1'b0;
    end else begin
      entry_rdata_valid <= op_read;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= op_select;
  end

  always_comb begin
    entry_rdata = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      entry_rdata = entry_rdata | (bank_rdata[i] & {64{read_bank_q[i]}});
    end
  end

endmodule
