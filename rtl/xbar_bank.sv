module xbar_bank (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [15:0] row_select,
  input  logic [7:0] word_select,
  input  logic sram_ce,
  input  logic sram_we,
  input  logic [7:0] sram_addr,
  input  logic [63:0] sram_wdata,
  input  logic [63:0] expected,
  output logic [63:0] rdata,
  output xbar_pkg::key_tag_t tag,
  output logic match,
  output logic [7:0] row
);

  import xbar_pkg::*;

  xbar_sram u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (sram_wdata),
    .rdata   (rdata)
  );

  // owner of the key read from the one-hot selects
  key_tag_t read_tag;

  always_comb begin
    read_tag = '0;
    for (int n = 0; n < 16; n++) begin
      read_tag.valid = read_tag.valid | row_select[n];
      read_tag.bus = read_tag.bus | ({2{row_select[n]}} & 2'(n / NUM_WAYS));
      read_tag.way = read_tag.way | ({2{row_select[n]}} & 2'(n % NUM_WAYS));
    end
    for (int b = 0; b < NUM_BUSES; b++) begin
      read_tag.first = read_tag.first | word_select[2*b];
    end
  end

  // E3 expected word and owner
  logic read_valid_q;
  logic [4:0] read_owner_q;
  logic [63:0] expected_q;
  logic [7:0] read_row_q;
  logic read_clk;

  xbar_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_tag.valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_owner_q <= read_tag[4:0];
    expected_q <= expected;
    read_row_q <= sram_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_tag.valid;
    end
  end

  // E4 compare
  logic compare_valid_q;
  logic [4:0] compare_owner_q;
  logic compare_clk;

  xbar_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_owner_q <= read_owner_q;
    match <= (rdata == expected_q);
    row <= read_row_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= read_valid_q;
    end
  end

  assign tag = {compare_valid_q, compare_owner_q};

endmodule
