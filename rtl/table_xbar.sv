module table_xbar #(
  parameter int NUM_BANKS = 10
) (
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0] scan_out
);

  import xbar_pkg::*;

  // chains are stitched in layout
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic port_rst_n;

  xbar_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_n       (core_rst_n)
  );

  xbar_reset_sync u_port_reset (
    .clk         (reg_clk),
    .rst_async_n (reg_rst_n),
    .rst_n       (port_rst_n)
  );

  // register port
  logic req_level;
  logic [15:0] hold_addr;
  logic hold_write;
  logic [31:0] hold_wdata;
  logic ack_level;
  logic [31:0] core_read_data;
  logic map_wr_en;
  logic [3:0] map_wr_table;
  logic [1:0] map_wr_word;
  logic [31:0] map_wr_data;
  logic [3:0] map_rd_table;
  logic [1:0] map_rd_word;
  logic [31:0] map_rd_data;
  logic queue_push;
  entry_op_t queue_op;
  logic queue_full;
  logic queue_empty;
  logic entry_rdata_valid;
  logic [63:0] entry_rdata;
  logic [2:0] error_increment;
  logic [2:0] defer_increment;
  logic [NUM_BANKS-1:0] bank_role;

  xbar_reg_bridge u_reg_bridge (
    .reg_clk        (reg_clk),
    .rst_n          (port_rst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .req_level      (req_level),
    .hold_addr      (hold_addr),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .ack_level      (ack_level),
    .core_read_data (core_read_data),
    .core_rst_n     (core_rst_n)
  );

  xbar_reg_core #(
    .NUM_BANKS (NUM_BANKS)
  ) u_reg_core (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .req_level         (req_level),
    .hold_addr         (hold_addr),
    .hold_write        (hold_write),
    .hold_wdata        (hold_wdata),
    .ack_level         (ack_level),
    .read_data         (core_read_data),
    .map_wr_en         (map_wr_en),
    .map_wr_table      (map_wr_table),
    .map_wr_word       (map_wr_word),
    .map_wr_data       (map_wr_data),
    .map_rd_table      (map_rd_table),
    .map_rd_word       (map_rd_word),
    .map_rd_data       (map_rd_data),
    .queue_push        (queue_push),
    .queue_op          (queue_op),
    .queue_full        (queue_full),
    .queue_empty       (queue_empty),
    .entry_rdata_valid (entry_rdata_valid),
    .entry_rdata       (entry_rdata),
    .error_increment   (error_increment),
    .defer_increment   (defer_increment),
    .bank_role         (bank_role)
  );

  // mapping tables
  logic [NUM_BUSES-1:0][3:0] load_table;
  map_entry_t [NUM_BUSES-1:0] map_entry;

  xbar_map_table #(
    .NUM_BANKS (NUM_BANKS)
  ) u_map_table (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (map_wr_en),
    .wr_table     (map_wr_table),
    .wr_word      (map_wr_word),
    .wr_data      (map_wr_data),
    .rd_table     (map_rd_table),
    .rd_word      (map_rd_word),
    .rd_data      (map_rd_data),
    .lookup_table (load_table),
    .lookup_entry (map_entry)
  );

  // entry queue
  logic head_valid;
  logic head_aged;
  entry_op_t head_op;
  logic queue_claim;
  logic queue_pop;

  xbar_entry_queue u_entry_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_op    (queue_op),
    .full       (queue_full),
    .empty      (queue_empty),
    .head_valid (head_valid),
    .head_aged  (head_aged),
    .head_op    (head_op),
    .claim      (queue_claim),
    .pop        (queue_pop)
  );

  // E0 and E1, one slice per bus
  logic [NUM_BUSES-1:0] load_valid;
  logic [NUM_BUSES-1:0] load_late;
  logic [NUM_BUSES-1:0][KEY_BITS-1:0] load_key;
  logic [NUM_BUSES-1:0] defer;
  logic [NUM_BUSES-1:0] lookup_load;
  logic [NUM_BUSES-1:0] lookup_valid;
  logic [NUM_BUSES-1:0] enabled;
  logic [NUM_BUSES-1:0] out_of_range;
  logic [NUM_BUSES-1:0] role_mismatch;
  logic [NUM_BUSES-1:0][NUM_BANKS-1:0] bank_shared;
  logic [NUM_BUSES-1:0][NUM_BANKS-1:0] key_used;
  logic [NUM_BUSES-1:0][NUM_BANKS-1:0][1:0] key_way;
  logic [NUM_BUSES-1:0][NUM_BANKS-1:0] key_slot;
  logic [NUM_BUSES-1:0][NUM_BANKS-1:0] action_used;
  logic [NUM_BUSES-1:0][NUM_BANKS-1:0][1:0] action_way;
  logic [NUM_BUSES-1:0][NUM_BANKS-1:0][1:0] action_slot;
  logic [NUM_BUSES-1:0][NUM_WAYS-1:0][7:0] rows;
  logic [NUM_BUSES-1:0][63:0] key_word0;
  logic [NUM_BUSES-1:0][62:0] key_word1;

  for (genvar b = 0; b < NUM_BUSES; b++) begin : gen_bus
    xbar_capture u_capture (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .key_valid  (key_valid[b]),
      .key_table  (key_table[4*b +: 4]),
      .key_data   (key_data[KEY_BITS*b +: KEY_BITS]),
      .defer      (defer[b]),
      .load_valid (load_valid[b]),
      .load_late  (load_late[b]),
      .load_table (load_table[b]),
      .load_key   (load_key[b])
    );

    xbar_hash #(
      .NUM_BANKS (NUM_BANKS)
    ) u_hash (
      .clk           (clk),
      .scan_en       (scan_en),
      .load          (lookup_load[b]),
      .key           (load_key[b]),
      .map_entry     (map_entry[b]),
      .bank_role     (bank_role),
      .enabled       (enabled[b]),
      .out_of_range  (out_of_range[b]),
      .role_mismatch (role_mismatch[b]),
      .bank_shared   (bank_shared[b]),
      .key_used      (key_used[b]),
      .key_way       (key_way[b]),
      .key_slot      (key_slot[b]),
      .action_used   (action_used[b]),
      .action_way    (action_way[b]),
      .action_slot   (action_slot[b]),
      .rows          (rows[b]),
      .key_word0     (key_word0[b]),
      .key_word1     (key_word1[b])
    );
  end

  // E2 grant
  logic [NUM_BUSES-1:0] grant_valid;
  logic [NUM_BUSES-1:0] grant_error;
  logic [NUM_BANKS-1:0][15:0] row_select;
  logic [NUM_BANKS-1:0][7:0] word_select;
  logic [NUM_BANKS-1:0] op_select;
  logic op_read;
  logic op_write;
  logic [7:0] op_row;
  logic [63:0] op_data;
  action_tag_t [NUM_BANKS-1:0] action_tag;

  xbar_scheduler #(
    .NUM_BANKS (NUM_BANKS)
  ) u_scheduler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_late       (load_late),
    .defer           (defer),
    .lookup_load     (lookup_load),
    .lookup_valid    (lookup_valid),
    .enabled         (enabled),
    .out_of_range    (out_of_range),
    .role_mismatch   (role_mismatch),
    .bank_shared     (bank_shared),
    .key_used        (key_used),
    .key_way         (key_way),
    .key_slot        (key_slot),
    .action_used     (action_used),
    .action_way      (action_way),
    .action_slot     (action_slot),
    .head_valid      (head_valid),
    .head_aged       (head_aged),
    .head_op         (head_op),
    .claim           (queue_claim),
    .pop             (queue_pop),
    .grant_valid     (grant_valid),
    .grant_error     (grant_error),
    .row_select      (row_select),
    .word_select     (word_select),
    .op_select       (op_select),
    .op_read         (op_read),
    .op_write        (op_write),
    .op_row          (op_row),
    .op_data         (op_data),
    .action_tag      (action_tag),
    .error_increment (error_increment),
    .defer_increment (defer_increment)
  );

  // E3 crossing to the banks, E6 action reads
  logic [NUM_BUSES-1:0] result_valid;
  logic [NUM_BUSES-1:0] result_error;
  logic [NUM_BUSES-1:0] result_hit;
  logic [NUM_BUSES-1:0][1:0] result_way;
  logic [NUM_BUSES-1:0][11:0] result_entry;
  logic [NUM_BUSES-1:0][7:0] result_row;
  logic [NUM_BANKS-1:0] sram_ce;
  logic [NUM_BANKS-1:0] sram_we;
  logic [NUM_BANKS-1:0][7:0] sram_addr;
  logic [63:0] sram_wdata;
  logic [NUM_BANKS-1:0][63:0] expected;
  logic [NUM_BANKS-1:0][15:0] action_select;
  logic [NUM_BANKS-1:0][63:0] bank_rdata;

  for (genvar b = 0; b < NUM_BUSES; b++) begin : gen_result_row
    assign result_row[b] = result_entry[b][7:0];
  end

  xbar_key_crossbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_key_crossbar (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .lookup_valid      (lookup_valid),
    .rows              (rows),
    .key_word0         (key_word0),
    .key_word1         (key_word1),
    .row_select        (row_select),
    .word_select       (word_select),
    .op_select         (op_select),
    .op_read           (op_read),
    .op_write          (op_write),
    .op_row            (op_row),
    .op_data           (op_data),
    .action_tag        (action_tag),
    .result_hit        (result_hit),
    .result_way        (result_way),
    .result_row        (result_row),
    .bank_rdata        (bank_rdata),
    .sram_ce           (sram_ce),
    .sram_we           (sram_we),
    .sram_addr         (sram_addr),
    .sram_wdata        (sram_wdata),
    .expected          (expected),
    .action_select     (action_select),
    .entry_rdata_valid (entry_rdata_valid),
    .entry_rdata       (entry_rdata)
  );

  // E3 and E4 beside each SRAM
  key_tag_t [NUM_BANKS-1:0] bank_tag;
  logic [NUM_BANKS-1:0] bank_match;
  logic [NUM_BANKS-1:0][7:0] bank_row;

  for (genvar i = 0; i < NUM_BANKS; i++) begin : gen_bank
    xbar_bank u_bank (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .row_select  (row_select[i]),
      .word_select (word_select[i]),
      .sram_ce     (sram_ce[i]),
      .sram_we     (sram_we[i]),
      .sram_addr   (sram_addr[i]),
      .sram_wdata  (sram_wdata),
      .expected    (expected[i]),
      .rdata       (bank_rdata[i]),
      .tag         (bank_tag[i]),
      .match       (bank_match[i]),
      .row         (bank_row[i])
    );
  end

  // E5 merge, one per bus
  for (genvar b = 0; b < NUM_BUSES; b++) begin : gen_merge
    xbar_merge #(
      .NUM_BANKS (NUM_BANKS),
      .BUS       (b)
    ) u_merge (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .grant_valid  (grant_valid[b]),
      .grant_error  (grant_error[b]),
      .tags         (bank_tag),
      .bank_match   (bank_match),
      .rows         (bank_row),
      .result_valid (result_valid[b]),
      .result_error (result_error[b]),
      .result_hit   (result_hit[b]),
      .result_way   (result_way[b]),
      .result_entry (result_entry[b])
    );
  end

  // E7 results
  xbar_result_crossbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_result_crossbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .action_select (action_select),
    .bank_rdata    (bank_rdata),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_error  (result_error),
    .result_entry  (result_entry),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_error     (res_error),
    .res_entry     (res_entry),
    .res_action    (res_action)
  );

  bank_count: assert property (@(posedge clk) NUM_BANKS >= 8 && NUM_BANKS <= 10);

endmodule
