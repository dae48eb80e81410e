`timescale 1ns / 1ps

package table_xbar_tb_pkg;
  import table_xbar_model_pkg::*;

  string test_name = "workload";

  function automatic void fail(string what);
    $display("BENCH FAIL %s: %s at %0.3f ns", test_name, what, $realtime);
    $finish;
  endfunction

  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0004;
  localparam bit [15:0] REG_RESET_FLAG = 16'h0008;
  localparam bit [15:0] REG_COUNTERS = 16'h000C;
  localparam bit [15:0] REG_ENTRY_ADDR = 16'h0010;
  localparam bit [15:0] REG_WDATA_LO = 16'h0014;
  localparam bit [15:0] REG_WDATA_HI = 16'h0018;
  localparam bit [15:0] REG_ENTRY_CMD = 16'h001C;
  localparam bit [15:0] REG_RDATA_LO = 16'h0020;
  localparam bit [15:0] REG_RDATA_HI = 16'h0024;

  function automatic bit [15:0] map_addr(int t, int word);
    return 16'(16'h0100 + 16 * t + 4 * word);
  endfunction

  typedef struct packed {
    bit valid;
    bit [3:0] table_id;
    bit [119:0] key;
  } key_t;

  typedef struct packed {
    bit write;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit timed;
  } port_request_t;

  function automatic bit [119:0] random_key();
    bit [119:0] key;
    key = {$urandom, $urandom, $urandom, $urandom};
    // an all-ones word could match a bank that starts at all ones
    if (&key[55:0]) key[0] = 1'b0;
    if (&key[63:0]) key[1] = 1'b0;
    return key;
  endfunction

  function automatic mapping_t table_shape(int key_words, int ways, int action_words, int row_size, bit [7:0] row_base,
                                           bit [6:0] version);
    mapping_t m;
    m = '0;
    m.enable = 1'b1;
    m.two_words = key_words == 2;
    m.ways = 3'(ways);
    m.action_words = 3'(action_words);
    m.row_size = 9'(row_size);
    m.row_base = row_base;
    m.version = version;
    return m;
  endfunction

  function automatic mapping_t one_way(int key_bank, int action_bank, int row_size, bit [7:0] row_base, bit [6:0] version);
    mapping_t m;
    m = table_shape(1, 1, action_bank < 0 ? 0 : 1, row_size, row_base, version);
    m.bank[0][0] = 4'(key_bank);
    if (action_bank >= 0) m.bank[0][2] = 4'(action_bank);
    return m;
  endfunction

  // tables, entries, scripted keys and register requests of one run
  class bench_tables;
    mapping_t map [16];
    bit [119:0] keys [16][$];
    bit [255:0] row_taken [16];
    key_t script [4][$];
    port_request_t requests [$];
    int issued;
    bit [2:0] entry_valid;
    bit [11:0] entry_addr;
    bit [63:0] entry_data;

    function new();
      foreach (map[t]) map[t] = '0;
      foreach (row_taken[b]) row_taken[b] = '0;
      issued = 0;
      entry_valid = '0;
      entry_addr = '0;
      entry_data = '0;
    endfunction

    function void request(bit write, bit [15:0] addr, bit [31:0] wdata, bit timed = 1'b0);
      port_request_t r;
      r.write = write;
      r.addr = addr;
      r.wdata = wdata;
      r.timed = timed;
      requests.push_back(r);
      issued++;
    endfunction

    function void write(bit [15:0] addr, bit [31:0] data);
      request(1'b1, addr, data);
    endfunction

    function void read(bit [15:0] addr);
      request(1'b0, addr, '0);
    endfunction

    function void clear_flag();
      read(REG_RESET_FLAG);
      write(REG_RESET_FLAG, 32'h1);
      read(REG_RESET_FLAG);
    endfunction

    function void check_counters();
      read(REG_COUNTERS);
      write(REG_COUNTERS, $urandom);
      read(REG_COUNTERS);
    endfunction

    // entry registers are written only where they change
    function void set_entry_addr(int bank, int row);
      if (entry_valid[0] && entry_addr == {4'(bank), 8'(row)}) return;
      write(REG_ENTRY_ADDR, {20'b0, 4'(bank), 8'(row)});
      entry_addr = {4'(bank), 8'(row)};
      entry_valid[0] = 1'b1;
    endfunction

    function void entry_write(int bank, int row, bit [63:0] data);
      set_entry_addr(bank, row);
      if (!entry_valid[1] || entry_data[31:0] != data[31:0]) write(REG_WDATA_LO, data[31:0]);
      if (!entry_valid[2] || entry_data[63:32] != data[63:32]) write(REG_WDATA_HI, data[63:32]);
      entry_data = data;
      entry_valid[2:1] = 2'b11;
      write(REG_ENTRY_CMD, $urandom);
    endfunction

    function void entry_read(int bank, int row, bit timed = 1'b0);
      set_entry_addr(bank, row);
      request(1'b0, REG_RDATA_LO, '0, timed);
      read(REG_RDATA_HI);
    endfunction

    // unused cells and row base bits below the row size carry junk, which the block must ignore
    function void program_table(int t, mapping_t m);
      bit [95:0] grid;
      bit [7:0] base;
      for (int w = 0; w < 4; w++)
        for (int slot = 0; slot < 6; slot++)
          grid[4*(6*w + slot) +: 4] = cell_used(m, w, slot) ? m.bank[w][slot] : 4'($urandom);
      base = m.row_base | (8'($urandom) & 8'(m.row_size - 1));
      write(map_addr(t, 1), grid[31:0]);
      write(map_addr(t, 2), grid[63:32]);
      write(map_addr(t, 3), grid[95:64]);
      write(map_addr(t, 0), ctrl_word(m.enable, m.two_words ? 2 : 1, int'(m.ways), int'(m.action_words), int'(m.row_size),
                                      base, m.version) | ($urandom << 23));
      map[t] = m;
    endfunction

    function void set_ctrl(int t, mapping_t m);
      write(map_addr(t, 0), ctrl_word(m.enable, m.two_words ? 2 : 1, int'(m.ways), int'(m.action_words), int'(m.row_size),
                                      m.row_base, m.version));
      map[t] = m;
    endfunction

    function void set_enable(int t, bit enable);
      mapping_t m;
      m = map[t];
      m.enable = enable;
      set_ctrl(t, m);
    endfunction

    // one entry in one way, where the hash puts it
    function bit add_entry(int t, int way, bit [119:0] key);
      mapping_t m;
      int row;
      m = map[t];
      row = int'(row_of(m, way, key));
      for (int slot = 0; slot < 6; slot++)
        if (cell_used(m, way, slot) && row_taken[m.bank[way][slot]][row]) return 1'b0;
      for (int slot = 0; slot < 6; slot++)
        if (cell_used(m, way, slot)) row_taken[m.bank[way][slot]][row] = 1'b1;
      for (int c = 0; c < (m.two_words ? 2 : 1); c++) entry_write(m.bank[way][c], row, key_word(m, c, key));
      for (int k = 0; k < int'(m.action_words); k++) entry_write(m.bank[way][2 + k], row, {$urandom, $urandom});
      keys[t].push_back(key);
      return 1'b1;
    endfunction

    function void add_entries(int t, int count);
      int placed;
      placed = 0;
      for (int tries = 0; placed < count && tries < 20 * count; tries++)
        if (add_entry(t, placed % int'(map[t].ways), random_key())) placed++;
    endfunction

    function bit [119:0] pick_key(bit [3:0] t, int hits);
      bit [119:0] key;
      if (keys[t].size() == 0 || $urandom_range(99) >= hits) return random_key();
      key = keys[t][$urandom_range(keys[t].size() - 1)];
      // bits above a one-word key are not part of it
      if (!map[t].two_words) key[119:56] = random_key()[119:56];
      return key;
    endfunction

    // idle cycles on one bus up to a fixed cycle from now
    function void idle_until(int b, int offset);
      key_t k;
      while (script[b].size() < offset) begin
        k.valid = 1'b0;
        k.table_id = 4'($urandom);
        k.key = random_key();
        script[b].push_back(k);
      end
      if (script[b].size() > offset) fail("script overlap");
    endfunction

    function void put_key(int b, int offset, int t, bit [119:0] key);
      idle_until(b, offset);
      script[b].push_back({1'b1, 4'(t), key});
    endfunction

    function void put(int b, int offset, int t, int hits = 70);
      idle_until(b, offset);
      script[b].push_back({1'b1, 4'(t), pick_key(4'(t), hits)});
    endfunction

    function bit scripts_done();
      return script[0].size() + script[1].size() + script[2].size() + script[3].size() == 0;
    endfunction

    function void random_table(int t);
      mapping_t m;
      int order [10];
      int used;
      int sizes [4];
      int widths [4];
      sizes = '{32, 64, 128, 256};
      widths = '{0, 1, 2, 4};
      for (int i = 0; i < 10; i++) order[i] = i;
      order.shuffle();
      do begin
        m = table_shape($urandom_range(1, 2), $urandom_range(1, 4), widths[$urandom_range(3)], 32, 8'h00, 7'(t));
        used = int'(m.ways) * ((m.two_words ? 2 : 1) + int'(m.action_words));
      end while (used > 10);
      m.row_size = 9'(sizes[$urandom_range(3)]);
      m.row_base = 8'($urandom) & ~8'(m.row_size - 1);
      m.version = 7'($urandom_range(126));
      used = 0;
      for (int w = 0; w < 4; w++)
        for (int slot = 0; slot < 6; slot++)
          if (cell_used(m, w, slot)) m.bank[w][slot] = 4'(order[used++]);
      case ($urandom_range(19))
        0: m.enable = 1'b0;
        1: m.bank[0][0] = 4'($urandom_range(10, 15));
        2: m.bank[int'(m.ways) - 1][m.action_words > 0 ? 2 : 0] = m.bank[0][0];
        default: ;
      endcase
      program_table(t, m);
    endfunction

    // a table that is legal but for at most one bank named twice or one bank out of range
    function mapping_t faulty_table();
      mapping_t m;
      int cells [$];
      int order [10];
      int widths [4];
      int first;
      int second;
      widths = '{0, 1, 2, 4};
      do begin
        m = table_shape($urandom_range(1, 2), $urandom_range(1, 4), widths[$urandom_range(3)], 32, 8'h00,
                        7'($urandom_range(126)));
        cells.delete();
        for (int n = 0; n < 24; n++)
          if (cell_used(m, n / 6, n % 6)) cells.push_back(n);
      end while (cells.size() > 11);
      for (int i = 0; i < 10; i++) order[i] = i;
      order.shuffle();
      cells.shuffle();
      for (int i = 0; i < cells.size() && i < 10; i++) m.bank[cells[i] / 6][cells[i] % 6] = 4'(order[i]);
      first = cells[0];
      second = cells[cells.size() - 1];
      if (cells.size() == 11) m.bank[second / 6][second % 6] = m.bank[first / 6][first % 6];
      else if (cells.size() > 1 && $urandom_range(1) == 0) m.bank[second / 6][second % 6] = m.bank[first / 6][first % 6];
      else if ($urandom_range(1) == 0) m.bank[first / 6][first % 6] = 4'($urandom_range(10, 15));
      return m;
    endfunction

    function void random_port_work();
      int t;
      t = $urandom_range(15);
      case ($urandom_range(9))
        0, 1, 2: if (map[t].ways != 0 && is_legal(map[t], 10)) add_entries(t, 1);
        3: if (keys[t].size() > 0) begin
          int way;
          way = $urandom_range(int'(map[t].ways) - 1);
          entry_read(map[t].bank[way][$urandom_range(1)], int'(row_of(map[t], way, keys[t][0])));
        end
        4: read(REG_COUNTERS);
        5: read(REG_STATUS);
        6: if (map[t].ways != 0) set_enable(t, !map[t].enable);
        7: write(REG_COUNTERS, $urandom);
        8: read(map_addr(t, $urandom_range(3)));
        default: begin
          if (map[t].ways != 0) set_enable(t, 1'b1);
          entry_write($urandom_range(15), $urandom_range(255), {$urandom, $urandom});
        end
      endcase
    endfunction
  endclass

endpackage

module table_xbar_tb;
  import table_xbar_model_pkg::*;
  import table_xbar_tb_pkg::*;

  // run settings
  int unsigned seed = 1;
  real period_ns = 1.0;
  real reg_period_ns = 8.0;
  real reg_phase_ns = 0.3;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [3:0] key_valid = '0;
  logic [15:0] key_table = '0;
  logic [479:0] key_data = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  logic [3:0] res_valid;
  logic [3:0] res_hit;
  logic [3:0] res_error;
  logic [47:0] res_entry;
  logic [1023:0] res_action;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [16:0] scan_out;

  logic [3:0] ref_valid;
  logic [3:0] ref_hit;
  logic [3:0] ref_error;
  logic [47:0] ref_entry;
  logic [1023:0] ref_action;
  logic ref_ack;
  logic [31:0] ref_rdata;
  logic [3:0] ref_entry_known;
  logic [15:0] ref_action_known;
  logic ref_rdata_known;
  logic [3:0] ref_late;
  logic [3:0] ref_deferred;

  table_xbar dut (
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

  table_xbar_model model (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .key_valid(key_valid),
    .key_table(key_table),
    .key_data(key_data),
    .res_valid(ref_valid),
    .res_hit(ref_hit),
    .res_error(ref_error),
    .res_entry(ref_entry),
    .res_action(ref_action),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(ref_ack),
    .reg_rdata(ref_rdata),
    .res_entry_known(ref_entry_known),
    .res_action_known(ref_action_known),
    .reg_rdata_known(ref_rdata_known),
    .res_late(ref_late),
    .res_deferred(ref_deferred)
  );

  bench_tables tables = new();

  // clocks
  longint clk_count = 0;
  longint reg_count = 0;
  longint watchdog_cycles = 20000;
  realtime clk_rise_at = -1.0;
  realtime reg_rise_at = -1.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    void'($urandom(seed));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  // the crossing is only deterministic while rising edges of the two clocks never meet
  always @(posedge clk) begin
    clk_count++;
    clk_rise_at = $realtime;
    if (clk_rise_at == reg_rise_at) fail("clk and reg_clk rise together");
    if (clk_count > watchdog_cycles) fail("watchdog");
  end

  always @(posedge reg_clk) begin
    reg_count++;
    reg_rise_at = $realtime;
    if (clk_rise_at == reg_rise_at) fail("clk and reg_clk rise together");
  end

  // results against the model in every clk cycle once reset has acted
  bit check_core = 1'b0;
  bit check_port = 1'b0;
  longint result_count = 0;
  longint error_results = 0;
  longint hit_results = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_results = 0;
  bit track_latency = 1'b0;
  longint key_cycles [4][$];
  int max_latency = 0;
  int late_results = 0;
  int bus_errors [4] = '{0, 0, 0, 0};

  task automatic compare_results();
    for (int b = 0; b < 4; b++) begin
      if (res_valid[b] !== ref_valid[b]) fail($sformatf("bus %0d res_valid %b, model %b", b, res_valid[b], ref_valid[b]));
      if (res_hit[b] !== ref_hit[b]) fail($sformatf("bus %0d res_hit %b, model %b", b, res_hit[b], ref_hit[b]));
      if (res_error[b] !== ref_error[b]) fail($sformatf("bus %0d res_error %b, model %b", b, res_error[b], ref_error[b]));
      if (ref_entry_known[b] && res_entry[12*b +: 12] !== ref_entry[12*b +: 12])
        fail($sformatf("bus %0d res_entry %h, model %h", b, res_entry[12*b +: 12], ref_entry[12*b +: 12]));
      for (int k = 0; k < 4; k++)
        if (ref_action_known[4*b + k] && res_action[256*b + 64*k +: 64] !== ref_action[256*b + 64*k +: 64])
          fail($sformatf("bus %0d res_action slot %0d %h, model %h", b, k, res_action[256*b + 64*k +: 64],
                         ref_action[256*b + 64*k +: 64]));
    end
  endtask

  // latency from the edge that samples the key to the edge that samples the result
  task automatic measure_results();
    for (int b = 0; b < 4; b++) begin
      int latency;
      if (res_valid[b] !== 1'b1) continue;
      result_count++;
      if (res_error[b]) begin
        error_results++;
        bus_errors[b]++;
      end
      if (res_hit[b]) hit_results++;
      if (clk_count >= window_start && clk_count < window_end) window_results++;
      if (!track_latency) continue;
      if (key_cycles[b].size() == 0) fail($sformatf("bus %0d result without a key", b));
      latency = int'(clk_count + 1 - key_cycles[b].pop_front());
      if (latency != (ref_late[b] ? 9 : 8)) fail($sformatf("bus %0d latency %0d", b, latency));
      if (ref_late[b]) late_results++;
      if (!ref_deferred[b] && latency > max_latency) max_latency = latency;
    end
  endtask

  // keys from scripts, else from streams on each bus
  int stream_percent [4] = '{0, 0, 0, 0};
  int hit_percent [4] = '{75, 75, 75, 75};
  bit [3:0] stream_table [4] = '{0, 0, 0, 0};
  bit [15:0] stream_tables [4] = '{0, 0, 0, 0};

  task automatic drive_keys();
    for (int b = 0; b < 4; b++) begin
      key_t k;
      k.valid = 1'b0;
      k.table_id = 4'($urandom);
      k.key = random_key();
      if (tables.script[b].size() > 0) begin
        k = tables.script[b].pop_front();
      end else if (stream_percent[b] > 0 && $urandom_range(99) < stream_percent[b]) begin
        k.valid = 1'b1;
        k.table_id = stream_table[b];
        if (stream_tables[b] != 0)
          do k.table_id = 4'($urandom_range(15)); while (!stream_tables[b][k.table_id]);
        k.key = tables.pick_key(k.table_id, hit_percent[b]);
      end
      key_valid[b] = k.valid;
      key_table[4*b +: 4] = k.table_id;
      key_data[120*b +: 120] = k.key;
      if (k.valid && track_latency) key_cycles[b].push_back(clk_count + 1);
    end
  endtask

  always @(negedge clk) begin
    if (check_core) begin
      compare_results();
      measure_results();
    end
    drive_keys();
  end

  task automatic stop_keys();
    for (int b = 0; b < 4; b++) begin
      stream_percent[b] = 0;
      stream_tables[b] = '0;
    end
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic settle();
    while (!tables.scripts_done()) @(negedge clk);
    wait_cycles(14);
  endtask

  task automatic drain();
    stop_keys();
    settle();
  endtask

  // register port against the model in every reg_clk cycle
  always @(negedge reg_clk) begin
    if (check_port) begin
      if (reg_ack !== ref_ack) fail($sformatf("reg_ack %b, model %b", reg_ack, ref_ack));
      if (ref_rdata_known && reg_rdata !== ref_rdata) fail($sformatf("reg_rdata %h, model %h", reg_rdata, ref_rdata));
    end
  end

  // register port requester, one transfer at a time from the request queue
  int port_done = 0;
  realtime port_free_at = -1.0;
  bit port_abort = 1'b0;
  bit [31:0] port_rdata = '0;
  real entry_bound_ns = 0.0;

  task automatic port_transfer(port_request_t r);
    longint start;
    int ahead;
    if ($realtime != port_free_at) @(negedge reg_clk);
    while (reg_ack === 1'b1) @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = r.write;
    reg_addr = r.addr;
    reg_wdata = r.wdata;
    start = reg_count;
    ahead = model.queue.size();
    do begin
      @(negedge reg_clk);
      if (reg_count - start > 4000) fail($sformatf("no reg_ack for address %h", r.addr));
    end while (reg_ack !== 1'b1 && !port_abort);
    // each operation ahead in the entry queue adds one head wait
    if (r.timed && !port_abort && (reg_count - start) * reg_period_ns > entry_bound_ns + ahead * 21 * period_ns)
      fail($sformatf("entry read acknowledged after %0d reg_clk cycles", reg_count - start));
    port_rdata = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    while (reg_ack === 1'b1 && !port_abort) @(negedge reg_clk);
    port_free_at = $realtime;
  endtask

  initial
    forever begin
      wait (tables.issued > port_done);
      port_transfer(tables.requests.pop_front());
      port_done++;
    end

  task automatic port_flush();
    wait (port_done == tables.issued);
  endtask

  task automatic read_now(bit [15:0] addr, output bit [31:0] data);
    tables.read(addr);
    port_flush();
    data = port_rdata;
  endtask

  // resets
  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (5) @(posedge reg_clk);
    repeat (5) @(posedge clk);
    check_core = 1'b1;
    check_port = 1'b1;
    @(negedge clk);
    #(period_ns * 0.2) rst_n = 1'b1;
    @(negedge reg_clk);
    #(reg_period_ns * 0.1) reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    wait_cycles(4);
  endtask

  // a core reset is asserted and released between clk edges, and lasts at least three reg_clk cycles
  task automatic core_reset(int cycles, real phase);
    int shortest;
    shortest = int'($ceil(3.0 * reg_period_ns / period_ns)) + 1;
    rst_n = 1'b0;
    repeat (cycles > shortest ? cycles : shortest) @(negedge clk);
    #(period_ns * phase) rst_n = 1'b1;
  endtask

  task automatic port_reset(int cycles);
    port_abort = 1'b1;
    reg_req = 1'b0;
    reg_rst_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    #(reg_period_ns * 0.1) reg_rst_n = 1'b1;
    port_abort = 1'b0;
  endtask

  function automatic bit queue_quiet();
    return model.queue.size() == 0 && !model.op_registered && !model.read_returning;
  endfunction

  // four buses on four tables on disjoint banks, a key every cycle
  task automatic test_workload();
    mapping_t m;
    m = table_shape(1, 2, 1, 64, 8'h40, 7'h11);
    m.bank[0][0] = 0;
    m.bank[0][2] = 1;
    m.bank[1][0] = 2;
    m.bank[1][2] = 3;
    tables.program_table(3, m);
    m = table_shape(2, 1, 0, 32, 8'h20, 7'h22);
    m.bank[0][0] = 4;
    m.bank[0][1] = 5;
    tables.program_table(7, m);
    m = table_shape(1, 1, 0, 128, 8'h80, 7'h33);
    m.bank[0][0] = 6;
    tables.program_table(12, m);
    m = table_shape(1, 1, 2, 256, 8'h00, 7'h44);
    m.bank[0][0] = 7;
    m.bank[0][2] = 8;
    m.bank[0][3] = 9;
    tables.program_table(15, m);
    tables.add_entries(3, 6);
    tables.add_entries(7, 5);
    tables.add_entries(12, 5);
    tables.add_entries(15, 5);
    tables.read(REG_STATUS);
    port_flush();

    track_latency = 1'b1;
    stream_table = '{4'd3, 4'd7, 4'd12, 4'd15};
    stream_percent = '{100, 100, 100, 100};
    wait_cycles(40);
    window_start = clk_count;
    window_end = clk_count + 2000;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    wait_cycles(2000);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    drain();
    tables.check_counters();
    tables.read(REG_STATUS);
    port_flush();
    if (window_results != 4 * (window_end - window_start)) fail($sformatf("%0d results in the window", window_results));
    $display("FIGURE lookups_per_ns %0.3f", real'(window_results) / (real'(window_end - window_start) * period_ns));
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  // packed banks, shared tables and slips
  task automatic test_conflicts();
    mapping_t m;
    tables.program_table(1, one_way(0, 1, 64, 8'h00, 7'h01));
    tables.program_table(2, one_way(0, 2, 64, 8'h40, 7'h02));
    tables.program_table(3, one_way(3, 1, 64, 8'h80, 7'h03));
    tables.program_table(4, one_way(1, -1, 32, 8'hC0, 7'h04));
    m = table_shape(2, 2, 1, 32, 8'h20, 7'h05);
    m.bank[0] = {4'd0, 4'd0, 4'd0, 4'd6, 4'd5, 4'd4};
    m.bank[1] = {4'd0, 4'd0, 4'd0, 4'd9, 4'd8, 4'd7};
    tables.program_table(5, m);
    m = table_shape(2, 1, 0, 32, 8'hE0, 7'h06);
    m.bank[0][0] = 0;
    m.bank[0][1] = 3;
    tables.program_table(6, m);
    tables.program_table(7, one_way(3, -1, 32, 8'hC0, 7'h07));
    for (int t = 1; t <= 7; t++) tables.add_entries(t, 4);
    port_flush();
    track_latency = 1'b1;

    // packed key bank, packed action bank, key bank held for an action read
    tables.put(0, 0, 1);
    tables.put(1, 0, 2);
    settle();
    tables.put(0, 0, 1);
    tables.put(2, 0, 3);
    settle();
    tables.put(0, 0, 1);
    tables.put(1, 3, 4);
    settle();
    tables.check_counters();
    port_flush();

    // one table on two buses, then on four
    tables.put(0, 0, 5);
    tables.put(3, 0, 5);
    settle();
    for (int b = 0; b < 4; b++) tables.put(b, 0, 5);
    settle();
    tables.check_counters();
    port_flush();

    // deferral followed by back-to-back lookups, with and without an idle cycle
    tables.put(0, 0, 1);
    for (int i = 0; i < 8; i++) tables.put(1, i, 2);
    for (int i = 10; i < 13; i++) tables.put(1, i, 2);
    tables.put(2, 0, 3);
    tables.put(2, 1, 3);
    tables.put(2, 3, 3);
    tables.put(2, 4, 3);
    settle();
    tables.check_counters();
    port_flush();

    // whole or nothing: the bank left by a deferred lookup goes to a later bus
    tables.put(0, 0, 1);
    tables.put(1, 0, 6);
    tables.put(2, 0, 7);
    settle();

    // a conflict that repeats while the bus is slipped loses lookups
    for (int i = 0; i < 20; i++) begin
      tables.put(0, i, 1);
      tables.put(1, i, 2);
    end
    settle();
    for (int i = 0; i < 12; i++)
      for (int b = 0; b < 4; b++) tables.put(b, i, 5);
    settle();
    tables.check_counters();
    port_flush();

    // late lookups of two buses on one bank
    // Bus b is deferred by bus a and then bus a by the late bus b, so both are late in the third grant cycle. The
    // lower bus wins there and the other is not served.
    for (int a = 0; a < 4; a++)
      for (int b = a + 1; b < 4; b++) begin
        int errors_a;
        int errors_b;
        errors_a = bus_errors[a];
        errors_b = bus_errors[b];
        tables.put(a, 0, 1);
        tables.put(b, 0, 2);
        tables.put(a, 1, 1);
        tables.put(b, 1, 2);
        settle();
        if (bus_errors[a] != errors_a || bus_errors[b] != errors_b + 1)
          fail($sformatf("late lookups of buses %0d and %0d: %0d and %0d not served", a, b, bus_errors[a] - errors_a,
                         bus_errors[b] - errors_b));
      end
    tables.check_counters();
    port_flush();

    // every bank as a shared key bank and as a shared action bank, for every pair of buses
    for (int half = 0; half < 2; half++) begin
      int offset;
      for (int j = 0; j < 5; j++) begin
        int k;
        k = 5 * half + j;
        tables.program_table(3 * j + 1, one_way(k, (k + 1) % 10, 32, 8'h00, 7'(3 * j + 16)));
        tables.program_table(3 * j + 2, one_way(k, (k + 2) % 10, 32, 8'h20, 7'(3 * j + 17)));
        tables.program_table(3 * j + 3, one_way((k + 3) % 10, (k + 1) % 10, 32, 8'h40, 7'(3 * j + 18)));
      end
      port_flush();
      offset = 0;
      for (int j = 0; j < 5; j++)
        for (int a = 0; a < 4; a++)
          for (int b = a + 1; b < 4; b++) begin
            tables.put(a, offset, 3 * j + 1);
            tables.put(b, offset, 3 * j + 2);
            tables.put(a, offset + 6, 3 * j + 1);
            tables.put(b, offset + 6, 3 * j + 3);
            offset += 12;
          end
      settle();
    end
    tables.check_counters();
    port_flush();

    // all of it mixed
    for (int b = 0; b < 4; b++) begin
      stream_tables[b] = 16'b1111_1110;
      stream_percent[b] = 60;
    end
    wait_cycles(600);
    drain();
    tables.read(REG_COUNTERS);
    port_flush();
    if (late_results == 0) fail("no slipped lookups");
  endtask

  // entry operations under full-rate lookups on their banks
  bit saw_queue_full = 1'b0;
  always @(negedge clk) if (model.core_wait == model.CORE_WAIT_ROOM) saw_queue_full = 1'b1;

  task automatic test_entry();
    mapping_t m;
    longint errors_before;
    bit [31:0] counters;
    // request sync, head wait, read data, acknowledge sync and the controller's own edges
    entry_bound_ns = (4 + 21 + 2) * period_ns + 5 * reg_period_ns;
    tables.program_table(9, one_way(0, 1, 64, 8'h00, 7'h15));
    m = table_shape(2, 1, 2, 128, 8'h00, 7'h16);
    m.bank[0] = {4'd0, 4'd0, 4'd5, 4'd4, 4'd3, 4'd2};
    tables.program_table(10, m);
    tables.add_entries(9, 6);
    tables.add_entries(10, 6);
    tables.write(REG_COUNTERS, 0);
    port_flush();
    errors_before = error_results;

    stream_table = '{4'd9, 4'd0, 4'd10, 4'd0};
    stream_percent = '{100, 0, 100, 0};
    wait_cycles(30);

    // new entries, reads of key and action words, and a write and a read of one entry queued back to back
    for (int i = 0; i < 4; i++) begin
      int row;
      tables.add_entries(9, 1);
      for (int k = 0; k < tables.keys[9].size(); k += 2) begin
        row = int'(row_of(tables.map[9], 0, tables.keys[9][k]));
        tables.entry_read(0, row, 1'b1);
        tables.entry_read(1, row, 1'b1);
      end
      row = int'(row_of(tables.map[9], 0, tables.keys[9][i]));
      tables.entry_write(1, row, {$urandom, $urandom});
      tables.entry_read(1, row, 1'b1);
      tables.entry_write(0, row, key_word(tables.map[9], 0, tables.keys[9][i]) ^ (i == 2 ? 64'h1 : 64'h0));
      tables.entry_read(0, row, 1'b1);
      row = int'(row_of(tables.map[10], 0, tables.keys[10][i]));
      tables.entry_write(4, row, {$urandom, $urandom});
      tables.entry_read(4, row, 1'b1);
      port_flush();
    end

    // commands back to back until one waits for room
    for (int i = 0; i < 40 && !saw_queue_full; i++) begin
      tables.write(REG_ENTRY_CMD, 0);
      port_flush();
    end
    tables.read(REG_STATUS);
    port_flush();
    while (!queue_quiet()) wait_cycles(8);
    tables.read(REG_STATUS);
    port_flush();
    if (!saw_queue_full) fail("the entry queue never filled");

    // lookups on the other buses of the same table
    stream_table = '{4'd9, 4'd9, 4'd10, 4'd9};
    stream_percent = '{100, 50, 100, 30};
    for (int i = 0; i < 3; i++) begin
      tables.add_entries(9, 1);
      tables.entry_read(0, int'(row_of(tables.map[9], 0, tables.keys[9][i])));
    end
    port_flush();
    drain();
    read_now(REG_COUNTERS, counters);
    if (counters[15:0] != 16'(error_results - errors_before))
      fail($sformatf("error counter %0d, %0d results with res_error", counters[15:0], error_results - errors_before));
    if (counters[15:0] == 0 || counters[31:16] == 0) fail("no lost or deferred lookups");
  endtask

  // every register, unmapped addresses, the reset flag
  bit [15:0] unmapped [9] = '{16'h0028, 16'h002C, 16'h003C, 16'h0040, 16'h00FC, 16'h0200, 16'h2000, 16'h8000, 16'hFFFC};

  task automatic test_registers();
    bit [31:0] value;
    tables.read(REG_ID);
    tables.read(REG_ID | 16'h3);
    tables.read(REG_STATUS);
    tables.read(REG_RESET_FLAG);
    tables.write(REG_RESET_FLAG, 32'hFFFF_FFFE);
    tables.read(REG_RESET_FLAG);
    tables.write(REG_RESET_FLAG | 16'h2, 32'h1);
    tables.read(REG_RESET_FLAG);
    tables.check_counters();
    tables.write(REG_ENTRY_ADDR, 32'hFFFF_FFFF);
    tables.read(REG_ENTRY_ADDR);
    value = $urandom;
    for (int i = 0; i < 2; i++) begin
      tables.write(REG_ENTRY_ADDR | 16'(i), value);
      tables.write(REG_WDATA_LO, ~value);
      tables.write(REG_WDATA_HI | 16'h1, value);
      tables.read(REG_ENTRY_ADDR);
      tables.read(REG_WDATA_LO | 16'h3);
      tables.read(REG_WDATA_HI);
      value = ~value;
    end
    tables.entry_valid = '0;

    // read-only and write-only registers
    tables.write(REG_ID, $urandom);
    tables.write(REG_STATUS, $urandom);
    tables.write(REG_RDATA_LO, $urandom);
    tables.write(REG_RDATA_HI, $urandom);
    tables.read(REG_ID);
    tables.read(REG_STATUS);
    tables.read(REG_RDATA_HI);
    tables.read(REG_ENTRY_CMD);
    tables.read(REG_STATUS);

    // unmapped addresses read zero and ignore writes
    foreach (unmapped[i]) begin
      tables.write(unmapped[i], $urandom);
      tables.read(unmapped[i]);
    end
    port_flush();

    // mapping registers of every table, with some lookups on whatever they say
    for (int b = 0; b < 4; b++) begin
      stream_tables[b] = 16'hFFFF;
      stream_percent[b] = 25;
    end
    // every bit written as 0 and as 1
    // The grid words go ahead of MAP_CTRL, because the grid is undefined from power-up and a table enabled before
    // its grid is written gives results that the model cannot know.
    value = $urandom;
    for (int pass = 0; pass < 2; pass++) begin
      for (int t = 0; t < 16; t++)
        for (int i = 1; i <= 4; i++) tables.write(map_addr(t, i % 4), value ^ (32'h9E3779B9 * (4 * t + i % 4)));
      for (int t = 0; t < 16; t++)
        for (int word = 0; word < 4; word++) tables.read(map_addr(t, word) | 16'($urandom_range(3)));
      value = ~value;
    end
    tables.read(REG_COUNTERS);
    port_flush();
    stop_keys();

    // entry write and read through the registers, in range and out of range
    for (int i = 0; i < 2; i++) begin
      tables.entry_write(9, 8'h5A + i, {$urandom, $urandom});
      tables.entry_read(9, 8'h5A + i);
      tables.entry_write(12 + i, 8'h11, {$urandom, $urandom});
      tables.entry_read(12 + i, 8'h11);
      tables.read(REG_STATUS);
    end
    for (int i = 0; i < 3; i++) tables.write(REG_COUNTERS, $urandom);
    tables.read(REG_ENTRY_ADDR);
    tables.read(REG_WDATA_LO);
    tables.read(REG_WDATA_HI);
    read_now(REG_ID, value);
    if (value != 32'h5842000A) fail($sformatf("ID %h", value));
  endtask

  // tables of the reset runs: two buses on one table keep slips in flight
  task automatic traffic_tables();
    mapping_t m;
    m = table_shape(1, 2, 1, 64, 8'h40, 7'h11);
    m.bank[0] = {4'd0, 4'd0, 4'd0, 4'd1, 4'd0, 4'd0};
    m.bank[1] = {4'd0, 4'd0, 4'd0, 4'd3, 4'd0, 4'd2};
    tables.program_table(3, m);
    m = table_shape(2, 1, 0, 32, 8'h20, 7'h22);
    m.bank[0][0] = 4;
    m.bank[0][1] = 5;
    tables.program_table(7, m);
    m = table_shape(1, 1, 2, 256, 8'h00, 7'h44);
    m.bank[0] = {4'd0, 4'd0, 4'd9, 4'd8, 4'd0, 4'd7};
    tables.program_table(15, m);
    tables.add_entries(3, 6);
    tables.add_entries(7, 4);
    tables.add_entries(15, 4);
    port_flush();
    while (!queue_quiet()) wait_cycles(4);
    stream_table = '{4'd3, 4'd3, 4'd7, 4'd15};
    stream_percent = '{100, 70, 100, 100};
  endtask

  function automatic void enable_traffic_tables();
    tables.set_enable(3, 1'b1);
    tables.set_enable(7, 1'b1);
    tables.set_enable(15, 1'b1);
  endfunction

  // a register transfer that the reset sweeps cut at growing delays
  function automatic void swept_transfer(int i, int t);
    mapping_t m;
    m = tables.map[t];
    m.version = 7'(i);
    case (i % 4)
      0: tables.set_ctrl(t, m);
      1: tables.read(REG_COUNTERS);
      2: tables.write(REG_ENTRY_ADDR, $urandom);
      default: tables.read(map_addr(t, 1));
    endcase
  endfunction

  // core reset in traffic, and at every phase of a register transfer
  task automatic test_reset_core();
    traffic_tables();
    wait_cycles(60);
    @(negedge clk);
    #(period_ns * 0.3) core_reset(5, 0.4);
    wait_cycles(20);
    for (int t = 3; t < 16; t += 4) tables.read(map_addr(t, 0));
    tables.read(REG_COUNTERS);
    tables.read(REG_RDATA_HI);
    tables.clear_flag();
    enable_traffic_tables();
    port_flush();
    wait_cycles(40);

    // the flag answers while the core is in reset, and a clear does not hold against the reset
    fork
      core_reset(int'(20.0 * reg_period_ns / period_ns), 0.4);
      begin
        repeat (4) @(negedge reg_clk);
        tables.clear_flag();
        tables.read(REG_RESET_FLAG);
        port_flush();
      end
    join
    tables.clear_flag();
    enable_traffic_tables();
    port_flush();
    wait_cycles(20);

    for (int i = 0; i < 28; i++) begin
      int t;
      t = i % 2 ? 3 : 15;
      swept_transfer(i, t);
      wait (reg_req === 1'b1);
      repeat (i) @(negedge clk);
      #(period_ns * 0.25) core_reset(3 + i % 3, 0.3);
      // first access after the reset, raised as soon as the port is free
      tables.read(map_addr(t, 0));
      port_flush();
      tables.clear_flag();
      enable_traffic_tables();
      port_flush();
    end
    tables.entry_valid = '0;
    drain();
    tables.check_counters();
  endtask

  // register port reset alone, at every phase of a transfer
  task automatic test_reset_port();
    traffic_tables();
    wait_cycles(40);
    for (int i = 0; i < 30; i++) begin
      int t;
      t = i % 2 ? 3 : 15;
      swept_transfer(i, t);
      wait (reg_req === 1'b1);
      repeat (i) @(negedge clk);
      #(period_ns * 0.25);
      port_reset(2 + i % 3);
      port_flush();
      // first access after the reset ends
      tables.read(map_addr(t, 0));
      tables.clear_flag();
      port_flush();
    end

    // a port reset while an entry read waits for its data: the read completes without an acknowledge
    for (int i = 0; i < 3; i++) begin
      tables.entry_read(0, 5 + i);
      wait (model.core_wait == model.CORE_WAIT_DATA);
      repeat (i) @(negedge reg_clk);
      #(period_ns * 0.25);
      port_reset(2 + i);
      port_flush();
      tables.read(REG_RDATA_HI);
      tables.clear_flag();
      port_flush();
    end
    tables.entry_valid = '0;
    tables.read(REG_STATUS);
    drain();
    tables.check_counters();
  endtask

  // shapes, legality, several ways hitting, rewrites in flight
  task automatic test_mapping();
    mapping_t m;
    bit [119:0] key;
    m = table_shape(1, 4, 0, 32, 8'h20, 7'h05);
    for (int w = 0; w < 4; w++) m.bank[w][0] = 4'(w);
    tables.program_table(5, m);
    m = table_shape(2, 3, 1, 64, 8'h80, 7'h06);
    m.bank[0] = {4'd0, 4'd0, 4'd0, 4'd6, 4'd5, 4'd4};
    m.bank[1] = {4'd0, 4'd0, 4'd0, 4'd9, 4'd8, 4'd7};
    m.bank[2] = {4'd0, 4'd0, 4'd0, 4'd2, 4'd1, 4'd0};
    tables.program_table(6, m);
    m = table_shape(1, 1, 4, 128, 8'h00, 7'h07);
    m.bank[0] = {4'd7, 4'd6, 4'd5, 4'd4, 4'd0, 4'd8};
    tables.program_table(7, m);
    m = table_shape(1, 2, 2, 32, 8'hE0, 7'h08);
    m.bank[0] = {4'd0, 4'd0, 4'd1, 4'd0, 4'd0, 4'd9};
    m.bank[1] = {4'd0, 4'd0, 4'd4, 4'd3, 4'd0, 4'd2};
    tables.program_table(8, m);
    m = table_shape(1, 2, 1, 32, 8'hC0, 7'h09);
    m.bank[0] = {4'd0, 4'd0, 4'd0, 4'd6, 4'd0, 4'd5};
    m.bank[1] = {4'd0, 4'd0, 4'd0, 4'd9, 4'd0, 4'd7};
    tables.program_table(9, m);
    tables.add_entries(5, 8);
    tables.add_entries(6, 6);
    tables.add_entries(7, 5);
    tables.add_entries(8, 4);

    // the same key in both ways of table 9, where way 0 wins, and keys in way 1 alone
    for (int i = 0; i < 6; i++) begin
      key = random_key();
      void'(tables.add_entry(9, 0, key));
      void'(tables.add_entry(9, 1, key));
      void'(tables.add_entry(9, 1, random_key()));
    end

    // a disabled table on the same banks, and illegal ones: a bank out of range, a bank twice
    m = tables.map[9];
    m.enable = 1'b0;
    tables.program_table(10, m);
    tables.keys[10] = tables.keys[9];
    m = tables.map[9];
    m.version = 7'h0A;
    m.bank[1][2] = 4'd11;
    tables.program_table(11, m);
    tables.keys[11] = tables.keys[9];
    m = tables.map[8];
    m.version = 7'h0C;
    m.bank[1][3] = 4'd9;
    tables.program_table(12, m);
    tables.keys[12] = tables.keys[8];
    m = tables.map[5];
    m.ways = 3'd2;
    tables.program_table(13, m);
    tables.keys[13] = tables.keys[5];
    port_flush();

    for (int b = 0; b < 4; b++) begin
      stream_tables[b] = 16'b0011_1111_1110_0000;
      stream_percent[b] = 70;
    end
    wait_cycles(500);
    tables.check_counters();
    port_flush();

    // rewrites while lookups of the table are in flight
    stop_keys();
    stream_table = '{4'd7, 4'd6, 4'd9, 4'd7};
    stream_percent = '{100, 100, 100, 40};
    hit_percent = '{90, 90, 90, 90};
    for (int i = 0; i < 3; i++) begin
      tables.write(map_addr(7, 0), ctrl_word(1'b1, 1, 1, 2, 128, 8'h00, 7'h07));
      port_flush();
      wait_cycles(10);
      tables.write(map_addr(7, 0), ctrl_word(1'b1, 1, 1, 4, 128, 8'h00, 7'h17));
      port_flush();
      wait_cycles(10);
      tables.write(map_addr(7, 0), ctrl_word(1'b1, 1, 1, 4, 128, 8'h00, 7'h07));
      tables.write(map_addr(7, 1), {4'd0, 4'd0, 4'd6, 4'd7, 4'd4, 4'd5, 4'd0, 4'd8});
      port_flush();
      wait_cycles(10);
      tables.write(map_addr(7, 1), {4'd0, 4'd0, 4'd7, 4'd6, 4'd5, 4'd4, 4'd0, 4'd8});
      tables.set_enable(9, 1'b0);
      port_flush();
      wait_cycles(5);
      tables.set_enable(9, 1'b1);
      tables.write(map_addr(6, 0), ctrl_word(1'b1, 1, 3, 1, 64, 8'h80, 7'h06));
      port_flush();
      wait_cycles(5);
      tables.write(map_addr(6, 0), ctrl_word(1'b1, 2, 3, 1, 64, 8'h80, 7'h06));
      port_flush();
    end
    hit_percent = '{75, 75, 75, 75};
    drain();
    tables.check_counters();

    // one bank named twice or out of range, at random cells, looked up on every bus
    for (int round = 0; round < 8; round++) begin
      for (int t = 0; t < 16; t++) tables.program_table(t, tables.faulty_table());
      port_flush();
      for (int t = 0; t < 16; t++)
        for (int b = 0; b < 4; b++) tables.put(b, 2 * t + b % 2, t);
      settle();
    end
    tables.check_counters();
  endtask

  // every table shape with its banks rotated through every cell, then one cell at a time made illegal, with hits
  // for one key in whichever way holds it
  function automatic void grid_shape(int shape, output int ways, output int key_words, output int action_words);
    int shapes [7][3];
    shapes = '{'{4, 2, 0}, '{4, 1, 1}, '{3, 1, 2}, '{2, 1, 4}, '{2, 2, 2}, '{3, 2, 1}, '{1, 2, 4}};
    ways = shapes[shape][0];
    key_words = shapes[shape][1];
    action_words = shapes[shape][2];
  endfunction

  task automatic test_grid();
    mapping_t m;
    bit [119:0] key;
    int rows [4];
    int hit_bank [4];
    bit distinct;
    m = table_shape(1, 4, 0, 256, 8'h00, 7'h2A);
    do begin
      key = random_key();
      for (int w = 0; w < 4; w++) rows[w] = int'(row_of(m, w, key));
      distinct = 1'b1;
      for (int w = 0; w < 4; w++)
        for (int v = 0; v < w; v++) if (rows[w] == rows[v]) distinct = 1'b0;
    end while (!distinct);
    for (int w = 0; w < 4; w++) begin
      hit_bank[w] = (3 * w + 1) % 10;
      for (int bank = 0; bank < 10; bank++)
        tables.entry_write(bank, rows[w], bank == hit_bank[w] ? key_word(m, 0, key) : {$urandom, $urandom});
    end
    tables.keys[1].push_back(key);
    port_flush();

    for (int shape = 0; shape < 7; shape++)
      for (int rotation = 0; rotation < 10; rotation++) begin
        int ways;
        int key_words;
        int action_words;
        int cells [$];
        int hit_way;
        int holder;
        bit [31:0] grid_word;
        grid_shape(shape, ways, key_words, action_words);
        m = table_shape(key_words, ways, action_words, 256, 8'h00, 7'h2A);
        for (int n = 0; n < 24; n++)
          if (cell_used(m, n / 6, n % 6)) cells.push_back(n);
        foreach (cells[k]) m.bank[cells[k] / 6][cells[k] % 6] = 4'((k + rotation) % 10);
        // the key cell of one way takes the bank that holds the key word for that way
        hit_way = rotation % ways;
        holder = -1;
        foreach (cells[k]) if (int'(m.bank[cells[k] / 6][cells[k] % 6]) == hit_bank[hit_way]) holder = cells[k];
        if (holder >= 0) m.bank[holder / 6][holder % 6] = m.bank[hit_way][0];
        m.bank[hit_way][0] = 4'(hit_bank[hit_way]);
        tables.program_table(1, m);
        port_flush();
        for (int b = 0; b < 4; b++) tables.put(b, b / 2, 1, 100);
        settle();

        // one cell named twice or out of range, in the grid word that holds it
        for (int i = 0; i < 3; i++) begin
          mapping_t faulty;
          int changed;
          int other;
          changed = cells[$urandom_range(cells.size() - 1)];
          other = cells[$urandom_range(cells.size() - 1)];
          faulty = m;
          faulty.bank[changed / 6][changed % 6] = i == 2 ? 4'($urandom_range(10, 15)) : m.bank[other / 6][other % 6];
          for (int n = 8 * (changed / 8); n < 8 * (changed / 8) + 8; n++) grid_word[4 * (n % 8) +: 4] = faulty.bank[n / 6][n % 6];
          tables.write(map_addr(1, 1 + changed / 8), grid_word);
          port_flush();
          for (int b = 0; b < 4; b++) tables.put(b, b / 2, 1, 100);
          wait_cycles(4);
          for (int n = 8 * (changed / 8); n < 8 * (changed / 8) + 8; n++) grid_word[4 * (n % 8) +: 4] = m.bank[n / 6][n % 6];
          tables.write(map_addr(1, 1 + changed / 8), grid_word);
          port_flush();
          settle();
        end
      end
    tables.check_counters();
    port_flush();

    // every bank as the action bank of every way, with a hit in that way on every bus, one lookup a cycle
    for (int rotation = 0; rotation < 10; rotation++) begin
      bit [119:0] way_keys [4];
      longint hits_before;
      m = table_shape(1, 4, 1, 256, 8'h00, 7'(100 + rotation));
      for (int w = 0; w < 4; w++) begin
        m.bank[w][0] = 4'((rotation + 4 + w) % 10);
        m.bank[w][2] = 4'((rotation + w) % 10);
      end
      tables.program_table(2, m);
      for (int w = 0; w < 4; w++)
        do way_keys[w] = random_key(); while (!tables.add_entry(2, w, way_keys[w]));
      port_flush();
      hits_before = hit_results;
      for (int w = 0; w < 4; w++)
        for (int b = 0; b < 4; b++) tables.put_key(b, 4 * w + b, 2, way_keys[w]);
      settle();
      if (hit_results - hits_before != 16)
        fail($sformatf("%0d hits of 16 in the action way sweep", hit_results - hits_before));
    end
    tables.check_counters();
  endtask

  // random tables, traffic and register work
  task automatic test_random();
    bit [15:0] used;
    used = '0;
    for (int i = 0; i < 6; i++) begin
      int t;
      t = $urandom_range(15);
      tables.random_table(t);
      used[t] = 1'b1;
    end
    for (int t = 0; t < 16; t++) if (used[t] && is_legal(tables.map[t], 10)) tables.add_entries(t, $urandom_range(3, 6));
    port_flush();
    for (int b = 0; b < 4; b++) begin
      do stream_tables[b] = used & 16'($urandom); while (stream_tables[b] == 0);
      stream_percent[b] = $urandom_range(40, 100);
      hit_percent[b] = $urandom_range(40, 90);
    end
    for (int i = 0; i < 60; i++) begin
      tables.random_port_work();
      if (i % 4 == 3) port_flush();
      // core resets only with the entry queue idle, because an operation in flight across a core reset is not defined
      if ($urandom_range(29) == 0) begin
        port_flush();
        while (!queue_quiet()) @(negedge clk);
        @(negedge clk);
        #(period_ns * 0.3) core_reset($urandom_range(2, 6), 0.2);
        tables.clear_flag();
        for (int t = 0; t < 16; t++) if (used[t]) tables.set_enable(t, 1'b1);
      end
    end
    port_flush();
    drain();
    tables.check_counters();
  endtask

  initial begin
    // first hash row Q(0, 0)
    if (HASH_ROWS[119:0] != 120'h17462664e1b3ac8b9a74abe124b63a) fail("hash rows differ from the specification");
    #(0.01);
    power_up();
    watchdog_cycles = test_name == "random" || test_name == "registers" || test_name == "mapping" || test_name == "grid" ? 40000 : 15000;
    case (test_name)
      "workload": test_workload();
      "conflicts": test_conflicts();
      "entry": test_entry();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_port": test_reset_port();
      "mapping": test_mapping();
      "grid": test_grid();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    port_flush();
    drain();
    if (!queue_quiet()) fail("entry queue not empty at the end");
    $display("%0d results, %0d hits, %0d with res_error, %0d late, %0d clk cycles", result_count, hit_results, error_results,
             late_results, clk_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
