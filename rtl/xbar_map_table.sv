// verilator lint_off UNUSEDPARAM
module xbar_map_table #(
  parameter int NUM_BANKS = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic wr_en,
  input  logic [3:0] wr_table,
  input  logic [1:0] wr_word,
  input  logic [31:0] wr_data,
  input  logic [3:0] rd_table,
  input  logic [1:0] rd_word,
  output logic [31:0] rd_data,
  input  logic [xbar_pkg::NUM_BUSES-1:0][3:0] lookup_table,
  output xbar_pkg::map_entry_t [xbar_pkg::NUM_BUSES-1:0] lookup_entry
);

  // verilator lint_on UNUSEDPARAM
  import xbar_pkg::*;

  localparam int CTRL_BITS = 22;

  map_entry_t [NUM_TABLES-1:0] entries;
  logic enable_data;

  // The enable bits have gates of their own, opened during a core reset to clear them. The other control
  // fields sit behind a write-only gate and keep their values through the reset.
  assign enable_data = wr_data[0] & rst_n;

  for (genvar t = 0; t < NUM_TABLES; t++) begin : g_table
    logic [3:0] word_write;
    logic enable_clk;
    logic ctrl_clk;
    logic [2:0] grid_clk;
    logic enable_q;
    logic [CTRL_BITS-1:0] ctrl_q;
    logic [2:0][31:0] grid_words;

    for (genvar w = 0; w < 4; w++) begin : g_word
      assign word_write[w] = wr_en & (wr_table == 4'(t)) & (wr_word == 2'(w));
    end

    xbar_clock_gate u_enable_gate (
      .clk         (clk),
      .enable      (word_write[0] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (enable_clk)
    );

    always_ff @(posedge enable_clk) begin
      enable_q <= enable_data;
    end

    xbar_clock_gate u_ctrl_gate (
      .clk         (clk),
      .enable      (word_write[0]),
      .test_enable (scan_en),
      .gated_clk   (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk) begin
      ctrl_q <= wr_data[CTRL_BITS:1];
    end

    for (genvar w = 0; w < 3; w++) begin : g_grid
      logic [31:0] word_q;

      xbar_clock_gate u_grid_gate (
        .clk         (clk),
        .enable      (word_write[w+1]),
        .test_enable (scan_en),
        .gated_clk   (grid_clk[w])
      );

      always_ff @(posedge grid_clk[w]) begin
        word_q <= wr_data;
      end

      assign grid_words[w] = word_q;
    end

    assign entries[t] = {ctrl_q, enable_q, grid_words};
  end

  // lookup ports
  for (genvar b = 0; b < NUM_BUSES; b++) begin : g_lookup
    assign lookup_entry[b] = entries[lookup_table[b]];
  end

  // register read port
  map_entry_t read_entry;

  assign read_entry = entries[rd_table];

  always_comb begin
    case (rd_word)
      2'd0: rd_data = {9'd0, read_entry[GRID_BITS +: CTRL_BITS + 1]};
      2'd1: rd_data = read_entry.grid[31:0];
      2'd2: rd_data = read_entry.grid[63:32];
      default: rd_data = read_entry.grid[95:64];
    endcase
  end

endmodule
