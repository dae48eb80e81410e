// The eight-bank derivative: the table mapping crossbar with eight 256 x 64 banks. Its ports, register map,
// latency and budgets are the block's; its ID register reads 8, and mappings and entry operations that name
// bank 8 or 9 behave as the specification states for any bank at or above the bank count.
module table_xbar_8bank (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic [3:0] key_valid,
  input  logic [15:0] key_table,
  input  logic [479:0] key_data,
  output logic [3:0] res_valid,
  output logic [3:0] res_hit,
  output logic [3:0] res_error,
  output logic [47:0] res_entry,
  output logic [1023:0] res_action,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  table_xbar #(
    .NUM_BANKS (8)
  ) u_xbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .key_valid  (key_valid),
    .key_table  (key_table),
    .key_data   (key_data),
    .res_valid  (res_valid),
    .res_hit    (res_hit),
    .res_error  (res_error),
    .res_entry  (res_entry),
    .res_action (res_action),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
