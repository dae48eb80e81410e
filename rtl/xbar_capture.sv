module xbar_capture (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic key_valid,
  input  logic [3:0] key_table,
  input  logic [xbar_pkg::KEY_BITS-1:0] key_data,
  input  logic defer,
  output logic load_valid,
  output logic load_late,
  output logic [3:0] load_table,
  output logic [xbar_pkg::KEY_BITS-1:0] load_key
);

  import xbar_pkg::*;

  // port registers
  logic capture_valid_q;
  logic [3:0] capture_table_q;
  logic [KEY_BITS-1:0] capture_key_q;
  logic capture_clk;

  xbar_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_table_q <= key_table;
    capture_key_q <= key_data;
  end

  always_ff @(posedge clk) begin
    capture_valid_q <= key_valid & rst_n;
  end

  // skid
  // The bus stays slipped exactly while the skid holds a key, so the skid valid is the slip state. The skid
  // contents live in the next-lookup register below.
  logic skid_valid_q;
  logic skid_load;

  assign skid_load = capture_valid_q & (defer | skid_valid_q);

  always_ff @(posedge clk) begin
    skid_valid_q <= skid_load & rst_n;
  end

  // next lookup to enter E1
  // It is the skid while the bus is slipped and a copy of the port registers otherwise, chosen a cycle early so
  // that E1 starts from a register and not from a select.
  logic [3:0] next_table_q;
  logic [KEY_BITS-1:0] next_key_q;
  logic next_clk;

  xbar_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (key_valid | skid_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_table_q <= skid_load ? capture_table_q : key_table;
    next_key_q <= skid_load ? capture_key_q : key_data;
  end

  assign load_valid = skid_valid_q | capture_valid_q;
  assign load_late = skid_valid_q;
  assign load_table = next_table_q;
  assign load_key = next_key_q;

endmodule
