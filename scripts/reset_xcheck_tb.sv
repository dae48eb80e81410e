`timescale 1ns / 1ps

// the design file's top and bank count, the block's own unless the build names another
`ifndef DUT_TOP
`define DUT_TOP table_xbar
`endif
`ifndef DUT_BANKS
`define DUT_BANKS 10
`endif

module reset_xcheck_tb;
  import table_xbar_model_pkg::*;

  // run settings
  real period_ns = 1.0;
  real reg_period_ns = 8.0;
  int idle_cycles = 300;
  int traffic_cycles = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [3:0] key_valid = 'x;
  logic [15:0] key_table = 'x;
  logic [479:0] key_data = 'x;
  logic reg_req = 1'bx;
  logic reg_write = 1'bx;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;

  logic [3:0] res_valid;
  logic [3:0] res_hit;
  logic [3:0] res_error;
  logic [47:0] res_entry;
  logic [1023:0] res_action;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [16:0] scan_out;

  `DUT_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .key_valid(key_valid),
    .key_table(key_table),
    .key_data(key_data),
    .res_valid(res_valid),
    .res_hit(res_hit),
    .res_error(res_error),
    .res_entry(res_entry),
    .res_action(res_action),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(17'b0),
    .scan_out(scan_out)
  );

  // clocks, with rising edges that never meet
  initial begin
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("traffic_cycles=%d", traffic_cycles));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(0.3);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  int failures = 0;

  function automatic void fail(string what);
    failures++;
    if (failures <= 10) $error("%s at %0.1f ns", what, $realtime);
  endfunction

  // control outputs once both resets have been asserted for four cycles of each clock
  bit watch = 1'b0;
  int x_reports = 0;

  always @(negedge clk)
    if (watch && $isunknown({res_valid, res_hit, res_error, reg_ack})) begin
      x_reports++;
      fail($sformatf("unknown control output, res_valid %b res_hit %b res_error %b reg_ack %b", res_valid, res_hit,
                     res_error, reg_ack));
    end

  // one result for every key, misses only while no table is enabled
  int keys_sent [4] = '{0, 0, 0, 0};
  int results [4] = '{0, 0, 0, 0};
  int hits = 0;
  int errors = 0;
  bit expect_miss = 1'b0;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (res_valid[b] === 1'b1) begin
        results[b]++;
        if (res_hit[b] === 1'b1) hits++;
        if (res_error[b] === 1'b1) errors++;
        if (expect_miss && (res_hit[b] !== 1'b0 || res_error[b] !== 1'b0))
          fail($sformatf("bus %0d hit %b error %b while every table is disabled", b, res_hit[b], res_error[b]));
      end
      if (key_valid[b] === 1'b1) keys_sent[b]++;
    end
  end

  // register port, four-phase, with the other port inputs unknown while no request is raised
  task automatic access(bit write, bit [15:0] addr, bit [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      if (++cycles > 200) $fatal(1, "no reg_ack for address %h", addr);
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    do @(negedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic write(bit [15:0] addr, bit [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic read_known(bit [15:0] addr, output logic [31:0] data);
    access(1'b0, addr, '0, data);
    if ($isunknown(data)) fail($sformatf("register %h reads %h", addr, data));
  endtask

  task automatic program_table(int t, mapping_t m);
    bit [95:0] grid;
    for (int n = 0; n < 24; n++) grid[4*n +: 4] = m.bank[n / 6][n % 6];
    write(16'(16'h0104 + 16 * t), grid[31:0]);
    write(16'(16'h0108 + 16 * t), grid[63:32]);
    write(16'(16'h010C + 16 * t), grid[95:64]);
    write(16'(16'h0100 + 16 * t), ctrl_word(m.enable, m.two_words ? 2 : 1, int'(m.ways), int'(m.action_words),
                                            int'(m.row_size), m.row_base, m.version));
  endtask

  task automatic entry_write(int bank, int row, bit [63:0] data);
    write(16'h0010, {20'b0, 4'(bank), 8'(row)});
    write(16'h0014, data[31:0]);
    write(16'h0018, data[63:32]);
    write(16'h001C, '0);
  endtask

  // valid keys carry known data and idle cycles none
  task automatic drive(int b, bit valid, bit [3:0] table_id, bit [119:0] key);
    key_valid[b] = valid;
    key_table[4*b +: 4] = valid ? table_id : 4'bx;
    key_data[120*b +: 120] = valid ? key : 120'bx;
  endtask

  function automatic bit [119:0] any_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  mapping_t lookup_table;
  bit [119:0] stored_keys [4];

  initial begin
    logic [31:0] value;
    int shortest;

    // both resets at power-up, with the ports unknown
    shortest = 5 * int'($ceil(reg_period_ns / period_ns));
    repeat (shortest) @(posedge clk);
    watch = 1'b1;
    key_valid = '0;
    reg_req = 1'b0;
    @(negedge clk);
    #(period_ns * 0.2) rst_n = 1'b1;
    @(negedge reg_clk);
    #(reg_period_ns * 0.1) reg_rst_n = 1'b1;

    // idle
    repeat (idle_cycles) @(negedge clk);

    // lookups with every table disabled and the mapping never written
    expect_miss = 1'b1;
    repeat (100) begin
      @(negedge clk);
      for (int b = 0; b < 4; b++) drive(b, 1'($urandom), 4'($urandom), any_key());
    end
    @(negedge clk);
    for (int b = 0; b < 4; b++) drive(b, 1'b0, '0, '0);
    repeat (12) @(negedge clk);
    expect_miss = 1'b0;

    // registers, then one table
    // Every row of its key and action banks is written, because a row never written reads as X and would make
    // res_hit unknown. The filler words have the valid bit clear, so only the stored keys hit.
    read_known(16'h0000, value);
    if (value !== (32'h58420000 | `DUT_BANKS)) fail($sformatf("ID %h", value));
    read_known(16'h0004, value);
    read_known(16'h0008, value);
    write(16'h0008, 32'h1);
    read_known(16'h000C, value);

    // bank 1 holds action data, and BANK_ROLE is undefined until this write
    write(16'h0028, 32'h2);
    read_known(16'h0028, value);
    lookup_table = '0;
    lookup_table.enable = 1'b1;
    lookup_table.ways = 3'd1;
    lookup_table.action_words = 3'd1;
    lookup_table.row_size = 9'd32;
    lookup_table.row_base = 8'h20;
    lookup_table.version = 7'h05;
    lookup_table.bank[0][0] = 4'd0;
    lookup_table.bank[0][2] = 4'd1;
    for (int row = 32; row < 64; row++) begin
      entry_write(0, row, {$urandom, $urandom} & ~(64'h1 << 63));
      entry_write(1, row, {$urandom, $urandom});
    end
    foreach (stored_keys[i]) begin
      stored_keys[i] = any_key();
      entry_write(0, int'(row_of(lookup_table, 0, stored_keys[i])), key_word(lookup_table, 0, stored_keys[i]));
    end
    program_table(0, lookup_table);

    // an illegal table, a bank out of range
    lookup_table.bank[0][2] = 4'd12;
    program_table(2, lookup_table);
    lookup_table.bank[0][2] = 4'd1;

    // entry read back through the registers
    write(16'h0010, {20'b0, 4'd0, 8'(row_of(lookup_table, 0, stored_keys[0]))});
    read_known(16'h0020, value);
    read_known(16'h0024, value);
    if (value !== key_word(lookup_table, 0, stored_keys[0])[63:32]) fail($sformatf("entry read %h", value));

    // hits, misses, disabled and illegal tables, and buses meeting on one table
    repeat (traffic_cycles) begin
      @(negedge clk);
      for (int b = 0; b < 4; b++) begin
        bit [3:0] table_id;
        bit [119:0] key;
        case ($urandom_range(9))
          0: table_id = 4'd1;
          1: table_id = 4'd2;
          default: table_id = 4'd0;
        endcase
        key = $urandom_range(1) ? stored_keys[$urandom_range(3)] : any_key();
        drive(b, $urandom_range(99) < 40, table_id, key);
      end
    end
    @(negedge clk);
    for (int b = 0; b < 4; b++) drive(b, 1'b0, '0, '0);
    repeat (12) @(negedge clk);

    read_known(16'h000C, value);
    read_known(16'h0004, value);
    for (int b = 0; b < 4; b++)
      if (keys_sent[b] != results[b])
        fail($sformatf("bus %0d has %0d keys and %0d results", b, keys_sent[b], results[b]));
    if (hits == 0 || errors == 0) fail("traffic without hits or without errors");
    if (x_reports > 0) fail($sformatf("%0d cycles with an unknown control output", x_reports));
    $display("%0d results, %0d hits, %0d with res_error, %0d clk cycles", results.sum(), hits, errors,
             int'($realtime / period_ns));
    if (failures == 0) $display("RESET XCHECK PASS");
    else $display("RESET XCHECK FAIL, %0d failures", failures);
    $finish;
  end

  // watchdog
  initial begin
    #(200000.0);
    $fatal(1, "watchdog");
  end

endmodule
