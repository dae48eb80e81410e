module xbar_reg_core #(
  parameter int NUM_BANKS = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic req_level,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] hold_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic hold_write,
  input  logic [31:0] hold_wdata,
  output logic ack_level,
  output logic [31:0] read_data,
  output logic map_wr_en,
  output logic [3:0] map_wr_table,
  output logic [1:0] map_wr_word,
  output logic [31:0] map_wr_data,
  output logic [3:0] map_rd_table,
  output logic [1:0] map_rd_word,
  input  logic [31:0] map_rd_data,
  output logic queue_push,
  output xbar_pkg::entry_op_t queue_op,
  input  logic queue_full,
  input  logic queue_empty,
  input  logic entry_rdata_valid,
  input  logic [63:0] entry_rdata,
  input  logic [2:0] error_increment,
  input  logic [2:0] defer_increment,
  output logic [NUM_BANKS-1:0] bank_role
);

  localparam logic [31:0] ID_VALUE = 32'h5842_0000 | 32'(NUM_BANKS);

  logic request;
  logic ack_q;
  logic read_pending_q;
  logic read_dropped_q;
  logic [11:0] entry_addr_q;
  logic [31:0] entry_wdata_lo_q;
  logic [31:0] entry_wdata_hi_q;
  logic [31:0] entry_rdata_hi_q;
  logic [31:0] read_data_q;
  logic [15:0] error_count_q;
  logic [15:0] defer_count_q;
  logic reset_flag_q;
  logic [NUM_BANKS-1:0] bank_role_q;

  xbar_sync u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (request)
  );

  // address decode
  logic [13:0] word_addr;
  logic low_page;
  logic map_page;
  logic [3:0] low_index;

  assign word_addr = hold_addr[15:2];
  assign low_page = (word_addr[13:4] == 10'd0);
  assign map_page = (word_addr[13:6] == 8'd1);
  assign low_index = word_addr[3:0];

  // transfer acted on at this edge
  logic active;
  logic entry_command;
  logic entry_read;
  logic wait_for_room;
  logic write_done;
  logic read_done;
  logic entry_read_done;

  assign active = request & ~ack_q & ~read_pending_q & rst_n;
  assign entry_command = hold_write & low_page & (low_index == 4'h7);
  assign entry_read = ~hold_write & low_page & (low_index == 4'h8);
  assign wait_for_room = entry_command & queue_full;
  assign write_done = active & hold_write & ~wait_for_room;
  assign read_done = active & ~hold_write & ~entry_read;
  assign entry_read_done = entry_rdata_valid & rst_n;

  // entry operations
  assign queue_push = active & (entry_command | entry_read) & ~queue_full;
  assign queue_op.write = hold_write;
  assign queue_op.bank = entry_addr_q[11:8];
  assign queue_op.row = entry_addr_q[7:0];
  assign queue_op.data = {entry_wdata_hi_q, entry_wdata_lo_q};

  // mapping table port
  assign map_wr_en = write_done & map_page;
  assign map_wr_table = word_addr[5:2];
  assign map_wr_word = word_addr[1:0];
  assign map_wr_data = hold_wdata;
  assign map_rd_table = word_addr[5:2];
  assign map_rd_word = word_addr[1:0];

  // acknowledge, left alone by a core reset
  always_ff @(posedge clk) begin
    if (!request) begin
      ack_q <= 1'b0;
    end else if (write_done || read_done || (entry_read_done && !read_dropped_q)) begin
      ack_q <= 1'b1;
    end
  end

  assign ack_level = ack_q;

  // entry read in flight
  // A read whose request falls before its data arrives (a port reset) still completes, with no acknowledge.
  // The next transfer is not acted on until then, so it cannot take that data.
  always_ff @(posedge clk) begin
    if (!rst_n || entry_read_done) begin
      read_pending_q <= 1'b0;
      read_dropped_q <= 1'b0;
    end else begin
      if (queue_push && entry_read) begin
        read_pending_q <= 1'b1;
      end
      if (read_pending_q && !request) begin
        read_dropped_q <= 1'b1;
      end
    end
  end

  // entry address and write data
  logic entry_addr_clk;
  logic entry_wdata_lo_clk;
  logic entry_wdata_hi_clk;

  xbar_clock_gate u_entry_addr_gate (
    .clk         (clk),
    .enable      (write_done & low_page & (low_index == 4'h4)),
    .test_enable (scan_en),
    .gated_clk   (entry_addr_clk)
  );

  always_ff @(posedge entry_addr_clk) begin
    entry_addr_q <= hold_wdata[11:0];
  end

  xbar_clock_gate u_entry_wdata_lo_gate (
    .clk         (clk),
    .enable      (write_done & low_page & (low_index == 4'h5)),
    .test_enable (scan_en),
    .gated_clk   (entry_wdata_lo_clk)
  );

  always_ff @(posedge entry_wdata_lo_clk) begin
    entry_wdata_lo_q <= hold_wdata;
  end

  xbar_clock_gate u_entry_wdata_hi_gate (
    .clk         (clk),
    .enable      (write_done & low_page & (low_index == 4'h6)),
    .test_enable (scan_en),
    .gated_clk   (entry_wdata_hi_clk)
  );

  always_ff @(posedge entry_wdata_hi_clk) begin
    entry_wdata_hi_q <= hold_wdata;
  end

  // upper half of the last entry read, cleared by a core reset
  logic entry_rdata_hi_clk;

  xbar_clock_gate u_entry_rdata_hi_gate (
    .clk         (clk),
    .enable      (entry_read_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_rdata_hi_clk)
  );

  always_ff @(posedge entry_rdata_hi_clk) begin
    entry_rdata_hi_q <= entry_rdata[63:32] & {32{rst_n}};
  end

  // counters
  logic clear_counters;

  assign clear_counters = write_done & low_page & (low_index == 4'h3);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      error_count_q <= 16'd0;
      defer_count_q <= 16'd0;
    end else begin
      error_count_q <= error_count_q + 16'(error_increment);
      defer_count_q <= defer_count_q + 16'(defer_increment);
    end
  end

  // reset flag, set by every core reset however short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_flag_q <= 1'b1;
    end else if (write_done && low_page && low_index == 4'h2 && hold_wdata[0]) begin
      reset_flag_q <= 1'b0;
    end
  end

  // bank roles, kept through a core reset like the mapping
  logic bank_role_clk;

  xbar_clock_gate u_bank_role_gate (
    .clk         (clk),
    .enable      (write_done & low_page & (low_index == 4'hA)),
    .test_enable (scan_en),
    .gated_clk   (bank_role_clk)
  );

  always_ff @(posedge bank_role_clk) begin
    bank_role_q <= hold_wdata[NUM_BANKS-1:0];
  end

  assign bank_role = bank_role_q;

  // read data
  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    if (map_page) begin
      register_value = map_rd_data;
    end else if (low_page) begin
      case (low_index)
        4'h0: register_value = ID_VALUE;
        4'h1: register_value = {31'd0, queue_empty};
        4'h2: register_value = {31'd0, reset_flag_q};
        4'h3: register_value = {defer_count_q, error_count_q};
        4'h4: register_value = {20'd0, entry_addr_q};
        4'h5: register_value = entry_wdata_lo_q;
        4'h6: register_value = entry_wdata_hi_q;
        4'h9: register_value = entry_rdata_hi_q;
        4'hA: register_value = 32'(bank_role_q);
        default: register_value = 32'd0;
      endcase
    end
  end

  logic read_data_clk;

  xbar_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_done | entry_read_done),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (entry_read_done) begin
      read_data_q <= entry_rdata[31:0];
    end else begin
      read_data_q <= register_value;
    end
  end

  assign read_data = read_data_q;

  // entry read data only answers a queued read
  data_when_pending: assert property (@(posedge clk) disable iff (!rst_n) entry_rdata_valid |-> read_pending_q);

endmodule
