// The core clock toggles every half period, 454.5 ps at the grade's 0.909 ns, so the bench keeps time to 100 fs.
// Its rising edges then lie between the whole picoseconds on which reg_clk toggles, and the clocks never rise together.
`timescale 1ns / 100fs

// top under test and its bank count
`ifndef DUT_TOP
`define DUT_TOP table_xbar
`endif
`ifndef DUT_BANKS
`define DUT_BANKS 10
`endif

package table_xbar_tb_pkg;
  import table_xbar_model_pkg::*;

  localparam int BANKS = `DUT_BANKS;
  localparam bit [15:0] BANK_MASK = 16'((1 << BANKS) - 1);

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
  localparam bit [15:0] REG_BANK_ROLE = 16'h0028;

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
    bit [15:0] roles;
    key_t script [4][$];
    port_request_t requests [$];
    int issued;
    bit [2:0] entry_valid;
    bit [11:0] entry_addr;
    bit [63:0] entry_data;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (map[t]) map[t] = '0;
      foreach (keys[t]) keys[t].delete();
      foreach (row_taken[b]) row_taken[b] = '0;
      roles = '0;
      foreach (script[b]) script[b].delete();
      requests.delete();
      issued = 0;
      entry_valid = '0;
      entry_addr = '0;
      entry_data = '0;
    endfunction

    function void request(bit write, bit [15:0] addr, bit [31:0] wdata);
      port_request_t r;
      r.write = write;
      r.addr = addr;
      r.wdata = wdata;
      requests.push_back(r);
      issued++;
    endfunction

    function void write(bit [15:0] addr, bit [31:0] data);
      request(1'b1, addr, data);
    endfunction

    function void read(bit [15:0] addr);
      request(1'b0, addr, '0);
    endfunction

    // bits above the banks carry junk, which the block must ignore
    function void set_roles(bit [15:0] action_banks);
      write(REG_BANK_ROLE, ($urandom << BANKS) | 32'(action_banks & BANK_MASK));
      roles = action_banks & BANK_MASK;
    endfunction

    function bit legal(int t);
      return is_legal(map[t], BANKS, roles);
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

    function void entry_read(int bank, int row);
      set_entry_addr(bank, row);
      request(1'b0, REG_RDATA_LO, '0);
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

    // banks of each role, in random order
    function void role_banks(output int key_list [$], output int action_list [$]);
      key_list.delete();
      action_list.delete();
      for (int bank = 0; bank < BANKS; bank++)
        if (roles[bank]) action_list.push_back(bank);
        else key_list.push_back(bank);
      key_list.shuffle();
      action_list.shuffle();
    endfunction

    function mapping_t fitting_shape(int key_banks, int action_banks, bit [6:0] version);
      mapping_t m;
      int widths [4];
      widths = '{0, 1, 2, 4};
      do m = table_shape($urandom_range(1, 2), $urandom_range(1, 4), widths[$urandom_range(3)], 32, 8'h00, version);
      while (int'(m.ways) * (m.two_words ? 2 : 1) > key_banks || int'(m.ways) * int'(m.action_words) > action_banks);
      return m;
    endfunction

    function void random_table(int t);
      mapping_t m;
      int key_list [$];
      int action_list [$];
      int sizes [4];
      int next_key;
      int next_action;
      sizes = '{32, 64, 128, 256};
      role_banks(key_list, action_list);
      m = fitting_shape(key_list.size(), action_list.size(), 7'(t));
      m.row_size = 9'(sizes[$urandom_range(3)]);
      m.row_base = 8'($urandom) & ~8'(m.row_size - 1);
      m.version = 7'($urandom_range(126));
      next_key = 0;
      next_action = 0;
      for (int w = 0; w < 4; w++)
        for (int slot = 0; slot < 6; slot++)
          if (cell_used(m, w, slot) && slot < 2) m.bank[w][slot] = 4'(key_list[next_key++]);
          else if (cell_used(m, w, slot)) m.bank[w][slot] = 4'(action_list[next_action++]);
      case ($urandom_range(19))
        0: m.enable = 1'b0;
        1: m.bank[0][0] = 4'($urandom_range(BANKS, 15));
        2: m.bank[int'(m.ways) - 1][m.action_words > 0 ? 2 : 0] = m.bank[0][0];
        3: if (action_list.size() > 0) m.bank[0][0] = 4'(action_list[0]);
        4: if (m.action_words > 0 && next_key < key_list.size()) m.bank[0][2] = 4'(key_list[next_key]);
        default: ;
      endcase
      program_table(t, m);
    endfunction

    // a table that is legal but for at most one cell, which names a bank twice, a bank out of range or a bank of
    // the other role
    function mapping_t faulty_table();
      mapping_t m;
      int key_list [$];
      int action_list [$];
      int cells [$];
      int next_key;
      int next_action;
      int first;
      bit first_key;
      role_banks(key_list, action_list);
      m = fitting_shape(key_list.size(), action_list.size(), 7'($urandom_range(126)));
      next_key = 0;
      next_action = 0;
      for (int n = 0; n < 24; n++)
        if (cell_used(m, n / 6, n % 6)) begin
          cells.push_back(n);
          if (n % 6 < 2) m.bank[n / 6][n % 6] = 4'(key_list[next_key++]);
          else m.bank[n / 6][n % 6] = 4'(action_list[next_action++]);
        end
      cells.shuffle();
      first = cells[0];
      first_key = first % 6 < 2;
      case ($urandom_range(3))
        0: foreach (cells[i])
          if (i > 0 && (cells[i] % 6 < 2) == first_key) begin
            m.bank[cells[i] / 6][cells[i] % 6] = m.bank[first / 6][first % 6];
            break;
          end
        1: m.bank[first / 6][first % 6] = 4'($urandom_range(BANKS, 15));
        2: if (first_key && action_list.size() > 0)
          m.bank[first / 6][first % 6] = 4'(action_list[$urandom_range(action_list.size() - 1)]);
        else if (!first_key)
          m.bank[first / 6][first % 6] = 4'(key_list[$urandom_range(key_list.size() - 1)]);
        default: ;
      endcase
      return m;
    endfunction

    function void random_port_work();
      int t;
      t = $urandom_range(15);
      case ($urandom_range(10))
        0, 1, 2: if (map[t].ways != 0 && legal(t)) add_entries(t, 1);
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
        9: begin
          write(REG_BANK_ROLE, 32'(roles ^ (16'h1 << $urandom_range(BANKS - 1))));
          write(REG_BANK_ROLE, 32'(roles));
        end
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

  table_xbar_model #(
    .NUM_BANKS(BANKS)
  ) model (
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
  // reg_clk edges before each clk edge and clk edges before each reg_clk edge, for the transfer time check
  longint reg_before_clk [$];
  longint clk_before_reg [$];

  always @(posedge clk) begin
    clk_count++;
    reg_before_clk.push_back(reg_count);
    clk_rise_at = $realtime;
    if (clk_rise_at == reg_rise_at) fail("clk and reg_clk rise together");
    if (clk_count > watchdog_cycles) fail("watchdog");
  end

  always @(posedge reg_clk) begin
    reg_count++;
    clk_before_reg.push_back(clk_count);
    reg_rise_at = $realtime;
    if (reg_rise_at == core_reset_at) core_reset_meets = 1'b1;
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

  // results of the directed cases, in the order they leave
  typedef struct {
    int bus;
    int latency;
    bit hit;
    bit error;
  } result_t;

  bit record_results = 1'b0;
  result_t recorded [$];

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
      if (record_results) recorded.push_back('{b, latency, res_hit[b], res_error[b]});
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
    // BANK_ROLE is undefined until written, so the bench writes it before it enables a table
    if (model.role_unknown_lookups > 0) fail("lookup of an enabled table before BANK_ROLE was written");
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

  // Transfer time, added up as in the specification's section on it. Edges count from the start of the run, clk
  // edge n and reg_clk edge r from 1. An edge that has not come yet counts as NOT_YET.
  localparam longint NOT_YET = 64'h1000_0000_0000_0000;
  // from an entry operation's first grant cycle, the grant cycle for SRAM edge g, to its latest SRAM edge
  localparam int HEAD_WAIT = 19;
  longint request_fell_at = 0;
  bit request_fall_known = 1'b1;
  int reset_events = 0;
  realtime core_reset_at = -1.0;
  bit core_reset_meets = 1'b0;
  longint core_reset_reg = 0;
  longint core_release_clk = 0;
  longint reg_release_reg = 0;
  longint op_least [$];
  longint op_greatest [$];
  bit ops_known = 1'b1;
  int timed_transfers = 0;
  int untimed_transfers = 0;

  // reg_clk edges before a core reset, whether one meets it, and the clk edge at which its synchronizer releases
  always @(negedge rst_n) begin
    reset_events++;
    core_reset_at = $realtime;
    core_reset_meets = reg_rise_at == $realtime;
    core_reset_reg = reg_count - longint'(core_reset_meets);
    op_least.delete();
    op_greatest.delete();
  end
  always @(posedge rst_n) core_release_clk = clk_count + 2;

  // the first reg_clk edge at which the controller samples its inputs after a port reset
  always @(negedge reg_rst_n) reset_events++;
  always @(posedge reg_rst_n) reg_release_reg = reg_count + 3;

  // the operation of a transfer that is not timed is unknown until the queue is seen empty
  always @(negedge clk)
    if (!ops_known && queue_quiet()) begin
      op_least.delete();
      op_greatest.delete();
      ops_known = 1'b1;
    end

  // the k-th reg_clk edge after clk edge n, and the k-th clk edge after reg_clk edge r
  function automatic longint reg_edge_after(longint n, int k);
    if (n >= NOT_YET || n > clk_count) return NOT_YET;
    if (n < 1) return longint'(k);
    return reg_before_clk[n - 1] + k;
  endfunction

  function automatic longint clk_edge_after(longint r, int k);
    if (r >= NOT_YET || r > reg_count) return NOT_YET;
    if (r < 1) return longint'(k);
    return clk_before_reg[r - 1] + k;
  endfunction

  function automatic longint latest(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // The controller sees the core reset level from two reg_clk edges after the first edge that samples it high to two
  // edges after the last one, the last edge before the clk edge at which the reset synchronizer releases.
  function automatic longint after_core_reset(longint start, longint first_high);
    longint last_high;
    last_high = reg_edge_after(core_release_clk, 0);
    if (last_high >= first_high && start >= first_high + 2 && start <= last_high + 2) return last_high + 3;
    return start;
  endfunction

  function automatic bit is_entry_write(port_request_t r);
    return r.write && r.addr[15:2] == REG_ENTRY_CMD[15:2];
  endfunction

  function automatic bit is_entry_read(port_request_t r);
    return !r.write && r.addr[15:2] == REG_RDATA_LO[15:2];
  endfunction

  // a transfer raised before reg_clk edge first and acknowledged at reg_clk edge acked
  function automatic void check_transfer_time(port_request_t r, longint first, longint acked);
    longint start;
    longint act_least;
    longint act_greatest;
    longint push_least;
    longint push_greatest;
    longint grant_least;
    longint grant_greatest;
    longint data_least;
    longint data_greatest;
    longint least;
    longint greatest;
    string what;
    int n;
    // Idle: the request, the previous core acknowledge seen low, and the core reset not seen; a reg_clk edge that
    // meets the core reset's assertion may sample it or not
    start = latest(first, reg_release_reg);
    if (request_fell_at > 0) start = latest(start, reg_edge_after(clk_edge_after(request_fell_at, 3), 3));
    // the core acts at the third clk edge after the request level rises, out of reset
    act_least = latest(clk_edge_after(after_core_reset(start, core_reset_reg + 1 + core_reset_meets), 3),
                       core_release_clk + 1);
    act_greatest = latest(clk_edge_after(after_core_reset(start, core_reset_reg + 1), 3), core_release_clk + 1);
    data_least = act_least;
    data_greatest = act_greatest;
    if (is_entry_write(r) || is_entry_read(r)) begin
      // operations that left the queue before the act edge change nothing
      while (op_greatest.size() > 0 && op_greatest[0] <= act_least) begin
        void'(op_least.pop_front());
        void'(op_greatest.pop_front());
      end
      n = op_greatest.size();
      // with four ahead, the push waits for the SRAM edge of the fourth operation ahead
      push_least = n >= 4 ? latest(act_least, op_least[n - 4]) : act_least;
      push_greatest = n >= 4 ? latest(act_greatest, op_greatest[n - 4]) : act_greatest;
      // first grant cycle: the one for the push edge + 2, or the one after the SRAM edge of the operation ahead
      grant_least = n >= 1 ? latest(push_least + 2, op_least[n - 1] + 1) : push_least + 2;
      grant_greatest = n >= 1 ? latest(push_greatest + 2, op_greatest[n - 1] + 1) : push_greatest + 2;
      op_least.push_back(grant_least);
      op_greatest.push_back(grant_greatest + HEAD_WAIT);
      data_least = is_entry_read(r) ? grant_least + 1 : push_least;
      data_greatest = is_entry_read(r) ? grant_greatest + HEAD_WAIT + 1 : push_greatest;
    end
    // the register domain sees the core acknowledge at the third reg_clk edge after it rises
    least = reg_edge_after(data_least, 3);
    greatest = reg_edge_after(data_greatest, 3);
    if (r.write) what = $sformatf("register write of %h", r.addr);
    else what = $sformatf("register read of %h", r.addr);
    if (acked < least)
      fail($sformatf("%s acknowledged after %0d reg_clk cycles, before the specification's least of %s", what,
                     acked - first + 1, least >= NOT_YET ? "edges still to come" : $sformatf("%0d", least - first + 1)));
    if (acked > greatest)
      fail($sformatf("%s acknowledged after %0d reg_clk cycles, past the specification's greatest of %0d", what,
                     acked - first + 1, greatest - first + 1));
  endfunction

  task automatic port_transfer(port_request_t r);
    longint first;
    int resets;
    bit quiet;
    if ($realtime != port_free_at) @(negedge reg_clk);
    while (reg_ack === 1'b1) @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = r.write;
    reg_addr = r.addr;
    reg_wdata = r.wdata;
    first = reg_count + 1;
    resets = reset_events;
    quiet = rst_n === 1'b1 && reg_rst_n === 1'b1;
    do begin
      @(negedge reg_clk);
      if (reg_count - first > 4000) fail($sformatf("no reg_ack for address %h", r.addr));
    end while (reg_ack !== 1'b1 && !port_abort);
    // a transfer with a reset in it, the first after a port reset cut one off, and an entry operation behind
    // one of those are not timed
    if (!port_abort && quiet && resets == reset_events && request_fall_known &&
        (ops_known || !(is_entry_write(r) || is_entry_read(r)))) begin
      check_transfer_time(r, first, reg_count);
      timed_transfers++;
    end else begin
      untimed_transfers++;
      if (is_entry_write(r) || is_entry_read(r)) ops_known = 1'b0;
    end
    request_fell_at = reg_count;
    request_fall_known = !port_abort;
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

  // a core reset is asserted and released between clk edges
  task automatic core_reset(int cycles, real phase);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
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

  // banks of a table by role, for the record
  function automatic string bank_list(mapping_t m);
    string text;
    text = "keys";
    for (int bank = 0; bank < 16; bank++) if (key_banks(m)[bank]) text = $sformatf("%s %0d", text, bank);
    if (action_banks(m) == 0) return text;
    text = {text, " actions"};
    for (int bank = 0; bank < 16; bank++) if (action_banks(m)[bank]) text = $sformatf("%s %0d", text, bank);
    return text;
  endfunction

  // four buses on four tables on disjoint banks, a key every cycle
  // With eight banks, table 3 has one way, so that the four tables fill the banks.
  task automatic test_workload();
    mapping_t m;
    if (BANKS == 10) begin
      tables.set_roles(16'h030A);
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
    end else begin
      tables.set_roles(16'h00C2);
      tables.program_table(3, one_way(0, 1, 64, 8'h40, 7'h11));
      m = table_shape(2, 1, 0, 32, 8'h20, 7'h22);
      m.bank[0][0] = 2;
      m.bank[0][1] = 3;
      tables.program_table(7, m);
      tables.program_table(12, one_way(4, -1, 128, 8'h80, 7'h33));
      m = table_shape(1, 1, 2, 256, 8'h00, 7'h44);
      m.bank[0][0] = 5;
      m.bank[0][2] = 6;
      m.bank[0][3] = 7;
      tables.program_table(15, m);
    end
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
    // the derivative's record quotes the shapes; release 1.0's and the grade's logs keep their lines
    if (BANKS != 10)
      $display("workload tables on %0d banks: 3 %s; 7 %s; 12 %s; 15 %s", BANKS, bank_list(tables.map[3]),
               bank_list(tables.map[7]), bank_list(tables.map[12]), bank_list(tables.map[15]));
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  // packed banks, shared tables and slips
  task automatic test_conflicts();
    mapping_t m;
    bit [31:0] counters;
    // table 5 has banks of its own: two words of key with ten banks, one with eight
    tables.set_roles(BANKS == 10 ? 16'h0246 : 16'h00C6);
    tables.program_table(1, one_way(0, 1, 64, 8'h00, 7'h01));
    tables.program_table(2, one_way(0, 2, 64, 8'h40, 7'h02));
    tables.program_table(3, one_way(3, 1, 64, 8'h80, 7'h03));
    tables.program_table(4, one_way(1, -1, 32, 8'hC0, 7'h04));
    if (BANKS == 10) begin
      m = table_shape(2, 2, 1, 32, 8'h20, 7'h05);
      m.bank[0] = {4'd0, 4'd0, 4'd0, 4'd6, 4'd5, 4'd4};
      m.bank[1] = {4'd0, 4'd0, 4'd0, 4'd9, 4'd8, 4'd7};
    end else begin
      m = table_shape(1, 2, 1, 32, 8'h20, 7'h05);
      m.bank[0] = {4'd0, 4'd0, 4'd0, 4'd6, 4'd0, 4'd4};
      m.bank[1] = {4'd0, 4'd0, 4'd0, 4'd7, 4'd0, 4'd5};
    end
    tables.program_table(5, m);
    m = table_shape(2, 1, 0, 32, 8'hE0, 7'h06);
    m.bank[0][0] = 0;
    m.bank[0][1] = 3;
    tables.program_table(6, m);
    tables.program_table(7, one_way(3, -1, 32, 8'hC0, 7'h07));
    tables.program_table(8, one_way(0, 3, 32, 8'hA0, 7'h08));
    for (int t = 1; t <= 7; t++) tables.add_entries(t, 4);
    tables.write(REG_COUNTERS, 0);
    port_flush();
    track_latency = 1'b1;

    // packed key bank, packed action bank
    tables.put(0, 0, 1);
    tables.put(1, 0, 2);
    settle();
    tables.put(0, 0, 1);
    tables.put(2, 0, 3);
    settle();

    // tables keyed in an action bank or reading action data from a key bank are not legal, and take no bank
    tables.put(0, 0, 1);
    tables.put(1, 3, 4);
    tables.put(1, 6, 8);
    tables.put(2, 6, 2);
    settle();
    read_now(REG_COUNTERS, counters);
    if (counters != 32'h0002_0002) fail($sformatf("counters %h after the packed and illegal cases", counters));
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
    // The banks of one parity hold keys in the first half and action data in the second.
    for (int half = 0; half < 2; half++) begin
      int offset;
      int key_bank [BANKS / 2];
      int action_bank [BANKS / 2];
      for (int j = 0; j < BANKS / 2; j++) begin
        key_bank[j] = 2 * j + half;
        action_bank[j] = 2 * j + 1 - half;
      end
      tables.set_roles(half ? 16'h5555 & BANK_MASK : 16'hAAAA & BANK_MASK);
      for (int j = 0; j < BANKS / 2; j++) begin
        tables.program_table(3 * j + 1, one_way(key_bank[j], action_bank[j], 32, 8'h00, 7'(3 * j + 16)));
        tables.program_table(3 * j + 2, one_way(key_bank[j], action_bank[(j + 1) % (BANKS / 2)], 32, 8'h20,
                                                7'(3 * j + 17)));
        tables.program_table(3 * j + 3, one_way(key_bank[(j + 1) % (BANKS / 2)], action_bank[j], 32, 8'h40,
                                                7'(3 * j + 18)));
      end
      for (int t = 1; t <= 3 * (BANKS / 2); t++) tables.add_entries(t, 2);
      port_flush();
      offset = 0;
      for (int j = 0; j < BANKS / 2; j++)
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

  // codes of the model's core_wait
  // The sign-off build of the bench stops with an internal error in Verilator on the model's enum items once the
  // model takes a parameter, so the bench names the two codes it waits for and checks them at time zero.
  localparam bit [1:0] CORE_WAIT_ROOM = 2'd1;
  localparam bit [1:0] CORE_WAIT_DATA = 2'd2;

  // entry operations under full-rate lookups on their banks
  bit saw_queue_full = 1'b0;
  always @(negedge clk) if (model.core_wait == CORE_WAIT_ROOM) saw_queue_full = 1'b1;

  task automatic test_entry();
    mapping_t m;
    longint errors_before;
    bit [31:0] counters;
    tables.set_roles(16'h0032);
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
        tables.entry_read(0, row);
        tables.entry_read(1, row);
      end
      row = int'(row_of(tables.map[9], 0, tables.keys[9][i]));
      tables.entry_write(1, row, {$urandom, $urandom});
      tables.entry_read(1, row);
      tables.entry_write(0, row, key_word(tables.map[9], 0, tables.keys[9][i]) ^ (i == 2 ? 64'h1 : 64'h0));
      tables.entry_read(0, row);
      row = int'(row_of(tables.map[10], 0, tables.keys[10][i]));
      tables.entry_write(4, row, {$urandom, $urandom});
      tables.entry_read(4, row);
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
  bit [15:0] unmapped [9] = '{16'h002C, 16'h0030, 16'h003C, 16'h0040, 16'h00FC, 16'h0200, 16'h2000, 16'h8000, 16'hFFFC};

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
    tables.write(REG_RESET_FLAG, 32'h0);
    tables.read(REG_RESET_FLAG);
    tables.check_counters();
    for (int i = 0; i < 3; i++) begin
      tables.write(REG_BANK_ROLE | 16'(i), i == 0 ? 32'hFFFF_FFFF : i == 1 ? 32'h0 : $urandom);
      tables.read(REG_BANK_ROLE | 16'(2 - i));
    end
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
      tables.write(REG_BANK_ROLE, value);
      tables.read(REG_BANK_ROLE);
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
      tables.entry_write(BANKS - 1, 8'h5A + i, {$urandom, $urandom});
      tables.entry_read(BANKS - 1, 8'h5A + i);
      tables.entry_write(12 + i, 8'h11, {$urandom, $urandom});
      tables.entry_read(12 + i, 8'h11);
      tables.read(REG_STATUS);
    end
    for (int i = 0; i < 3; i++) tables.write(REG_COUNTERS, $urandom);
    tables.read(REG_ENTRY_ADDR);
    tables.read(REG_WDATA_LO);
    tables.read(REG_WDATA_HI);
    read_now(REG_ID, value);
    if (value != (32'h58420000 | 32'(BANKS))) fail($sformatf("ID %h", value));
  endtask

  // tables of the reset runs: two buses on one table keep slips in flight
  // With eight banks, table 15 reads one action word.
  task automatic traffic_tables();
    mapping_t m;
    tables.set_roles(BANKS == 10 ? 16'h030A : 16'h004A);
    m = table_shape(1, 2, 1, 64, 8'h40, 7'h11);
    m.bank[0] = {4'd0, 4'd0, 4'd0, 4'd1, 4'd0, 4'd0};
    m.bank[1] = {4'd0, 4'd0, 4'd0, 4'd3, 4'd0, 4'd2};
    tables.program_table(3, m);
    m = table_shape(2, 1, 0, 32, 8'h20, 7'h22);
    m.bank[0][0] = 4;
    m.bank[0][1] = 5;
    tables.program_table(7, m);
    if (BANKS == 10) begin
      m = table_shape(1, 1, 2, 256, 8'h00, 7'h44);
      m.bank[0] = {4'd0, 4'd0, 4'd9, 4'd8, 4'd0, 4'd7};
    end else begin
      m = one_way(7, 6, 256, 8'h00, 7'h44);
    end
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
    case (i % 5)
      0: tables.set_ctrl(t, m);
      1: tables.read(REG_COUNTERS);
      2: tables.write(REG_ENTRY_ADDR, $urandom);
      3: tables.write(REG_RESET_FLAG, 32'h1);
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

    // accesses wait while the core is in reset, and a clear raised during the reset is carried out after it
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

    // resets of one to five cycles, some too short for the register domain to see
    for (int i = 0; i < 30; i++) begin
      int t;
      t = i % 2 ? 3 : 15;
      swept_transfer(i, t);
      wait (reg_req === 1'b1);
      repeat (i) @(negedge clk);
      #(period_ns * 0.25) core_reset(1 + i % 5, 0.3);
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
    bit [31:0] flag;
    traffic_tables();
    tables.write(REG_RESET_FLAG, 32'h1);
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
      read_now(REG_RESET_FLAG, flag);
      if (flag != 0) fail("RESET_FLAG set by a register port reset");
    end

    // a port reset while an entry read waits for its data: the read completes without an acknowledge
    for (int i = 0; i < 3; i++) begin
      tables.entry_read(0, 5 + i);
      wait (model.core_wait == CORE_WAIT_DATA);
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
  // With eight banks, banks 0 to 3 hold keys and 4 to 7 action data, table 6 has two ways and table 7 the rows
  // that tables 5 and 6 leave free in its key bank.
  task automatic test_mapping();
    mapping_t m;
    mapping_t swapped;
    bit [119:0] key;
    bit [15:0] mapping_roles;
    mapping_roles = BANKS == 10 ? 16'h03C0 : 16'h00F0;
    tables.set_roles(mapping_roles);
    m = table_shape(1, 4, 0, 32, 8'h20, 7'h05);
    for (int w = 0; w < 4; w++) m.bank[w][0] = 4'(w);
    tables.program_table(5, m);
    if (BANKS == 10) begin
      m = table_shape(2, 3, 1, 64, 8'h80, 7'h06);
      m.bank[0] = {4'd0, 4'd0, 4'd0, 4'd6, 4'd1, 4'd0};
      m.bank[1] = {4'd0, 4'd0, 4'd0, 4'd7, 4'd3, 4'd2};
      m.bank[2] = {4'd0, 4'd0, 4'd0, 4'd8, 4'd5, 4'd4};
      tables.program_table(6, m);
      m = table_shape(1, 1, 4, 128, 8'h00, 7'h07);
      m.bank[0] = {4'd9, 4'd8, 4'd7, 4'd6, 4'd0, 4'd4};
      tables.program_table(7, m);
      m = table_shape(1, 2, 2, 32, 8'hE0, 7'h08);
      m.bank[0] = {4'd0, 4'd0, 4'd7, 4'd6, 4'd0, 4'd5};
      m.bank[1] = {4'd0, 4'd0, 4'd9, 4'd8, 4'd0, 4'd0};
      tables.program_table(8, m);
      m = table_shape(1, 2, 1, 32, 8'hC0, 7'h09);
      m.bank[0] = {4'd0, 4'd0, 4'd0, 4'd9, 4'd0, 4'd1};
      m.bank[1] = {4'd0, 4'd0, 4'd0, 4'd6, 4'd0, 4'd3};
      tables.program_table(9, m);
    end else begin
      m = table_shape(2, 2, 1, 64, 8'h80, 7'h06);
      m.bank[0] = {4'd0, 4'd0, 4'd0, 4'd4, 4'd1, 4'd0};
      m.bank[1] = {4'd0, 4'd0, 4'd0, 4'd5, 4'd3, 4'd2};
      tables.program_table(6, m);
      m = table_shape(1, 1, 4, 64, 8'h40, 7'h07);
      m.bank[0] = {4'd7, 4'd6, 4'd5, 4'd4, 4'd0, 4'd2};
      tables.program_table(7, m);
      m = table_shape(1, 2, 2, 32, 8'hE0, 7'h08);
      m.bank[0] = {4'd0, 4'd0, 4'd5, 4'd4, 4'd0, 4'd3};
      m.bank[1] = {4'd0, 4'd0, 4'd7, 4'd6, 4'd0, 4'd0};
      tables.program_table(8, m);
      m = table_shape(1, 2, 1, 32, 8'hC0, 7'h09);
      m.bank[0] = {4'd0, 4'd0, 4'd0, 4'd7, 4'd0, 4'd1};
      m.bank[1] = {4'd0, 4'd0, 4'd0, 4'd4, 4'd0, 4'd3};
      tables.program_table(9, m);
    end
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

    // a disabled table on the same banks, and illegal ones: a bank out of range, a bank twice, a key cell in an
    // action bank, an action cell in a key bank
    m = tables.map[9];
    m.enable = 1'b0;
    tables.program_table(10, m);
    tables.keys[10] = tables.keys[9];
    m = tables.map[9];
    m.version = 7'h0A;
    m.bank[1][2] = BANKS == 10 ? 4'd11 : 4'd9;
    tables.program_table(11, m);
    tables.keys[11] = tables.keys[9];
    m = tables.map[8];
    m.version = 7'h0C;
    m.bank[1][3] = m.bank[0][2];
    tables.program_table(12, m);
    tables.keys[12] = tables.keys[8];
    m = tables.map[5];
    m.ways = 3'd2;
    tables.program_table(13, m);
    tables.keys[13] = tables.keys[5];
    m = tables.map[9];
    m.bank[1][0] = BANKS == 10 ? 4'd8 : 4'd6;
    tables.program_table(14, m);
    tables.keys[14] = tables.keys[9];
    m = tables.map[9];
    m.bank[0][2] = BANKS == 10 ? 4'd4 : 4'd2;
    tables.program_table(15, m);
    tables.keys[15] = tables.keys[9];
    port_flush();

    for (int b = 0; b < 4; b++) begin
      stream_tables[b] = 16'b1111_1111_1110_0000;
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
    // table 7 with two action words, another version and its action banks swapped in pairs, one action bank of
    // tables 6 to 8 made a key bank, then bank 0 an action bank
    swapped = tables.map[7];
    swapped.bank[0][5:2] = {tables.map[7].bank[0][4], tables.map[7].bank[0][5], tables.map[7].bank[0][2],
                            tables.map[7].bank[0][3]};
    for (int i = 0; i < 3; i++) begin
      tables.write(map_addr(7, 0), ctrl_word(1'b1, 1, 1, 2, int'(tables.map[7].row_size), tables.map[7].row_base,
                                             7'h07));
      port_flush();
      wait_cycles(10);
      tables.write(map_addr(7, 0), ctrl_word(1'b1, 1, 1, 4, int'(tables.map[7].row_size), tables.map[7].row_base,
                                             7'h17));
      port_flush();
      wait_cycles(10);
      tables.write(map_addr(7, 0), ctrl_word(1'b1, 1, 1, 4, int'(tables.map[7].row_size), tables.map[7].row_base,
                                             7'h07));
      tables.write(map_addr(7, 1), grid_word(swapped, 0));
      port_flush();
      wait_cycles(10);
      tables.write(map_addr(7, 1), grid_word(tables.map[7], 0));
      tables.write(REG_BANK_ROLE, 32'(mapping_roles & ~(BANKS == 10 ? 16'h0080 : 16'h0020)));
      port_flush();
      wait_cycles(5);
      tables.write(REG_BANK_ROLE, 32'(mapping_roles | 16'h0001));
      port_flush();
      wait_cycles(5);
      tables.set_roles(mapping_roles);
      tables.set_enable(9, 1'b0);
      port_flush();
      wait_cycles(5);
      tables.set_enable(9, 1'b1);
      tables.write(map_addr(6, 0), ctrl_word(1'b1, 1, int'(tables.map[6].ways), 1, 64, 8'h80, 7'h06));
      port_flush();
      wait_cycles(5);
      tables.write(map_addr(6, 0), ctrl_word(1'b1, 2, int'(tables.map[6].ways), 1, 64, 8'h80, 7'h06));
      port_flush();
    end
    hit_percent = '{75, 75, 75, 75};
    drain();
    tables.check_counters();

    // one bank named twice, out of range or of the other role, at random cells, looked up on every bus
    for (int round = 0; round < 8; round++) begin
      bit [15:0] roles;
      do roles = 16'($urandom) & BANK_MASK; while ($countones(roles) < 2 || $countones(roles) > 7);
      tables.set_roles(roles);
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
  // Eight banks hold no shape of more than eight cells, so three shapes give way to ones of six.
  function automatic void grid_shape(int shape, output int ways, output int key_words, output int action_words);
    int shapes [7][3];
    if (BANKS == 10) shapes = '{'{4, 2, 0}, '{4, 1, 1}, '{3, 1, 2}, '{2, 1, 4}, '{2, 2, 2}, '{3, 2, 1}, '{1, 2, 4}};
    else shapes = '{'{4, 2, 0}, '{4, 1, 1}, '{3, 1, 1}, '{2, 1, 2}, '{2, 2, 2}, '{3, 2, 0}, '{1, 2, 4}};
    ways = shapes[shape][0];
    key_words = shapes[shape][1];
    action_words = shapes[shape][2];
  endfunction

  function automatic bit [31:0] grid_word(mapping_t m, int word);
    bit [31:0] value;
    for (int n = 8 * word; n < 8 * word + 8; n++) value[4 * (n % 8) +: 4] = m.bank[n / 6][n % 6];
    return value;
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
      hit_bank[w] = (3 * w + 1) % BANKS;
      for (int bank = 0; bank < BANKS; bank++)
        tables.entry_write(bank, rows[w], bank == hit_bank[w] ? key_word(m, 0, key) : {$urandom, $urandom});
    end
    tables.keys[1].push_back(key);
    port_flush();

    for (int shape = 0; shape < 7; shape++)
      for (int rotation = 0; rotation < BANKS; rotation++) begin
        int ways;
        int key_words;
        int action_words;
        int cells [$];
        int hit_way;
        int holder;
        int written;
        grid_shape(shape, ways, key_words, action_words);
        m = table_shape(key_words, ways, action_words, 256, 8'h00, 7'h2A);
        for (int n = 0; n < 24; n++)
          if (cell_used(m, n / 6, n % 6)) cells.push_back(n);
        foreach (cells[k]) m.bank[cells[k] / 6][cells[k] % 6] = 4'((k + rotation) % BANKS);
        // the key cell of one way takes the bank that holds the key word for that way
        hit_way = rotation % ways;
        holder = -1;
        foreach (cells[k]) if (int'(m.bank[cells[k] / 6][cells[k] % 6]) == hit_bank[hit_way]) holder = cells[k];
        if (holder >= 0) m.bank[holder / 6][holder % 6] = m.bank[hit_way][0];
        m.bank[hit_way][0] = 4'(hit_bank[hit_way]);
        tables.set_roles(action_banks(m));
        tables.program_table(1, m);
        port_flush();
        for (int b = 0; b < 4; b++) tables.put(b, b / 2, 1, 100);
        settle();

        // each used cell in turn names the bank of the cell of its slot in the next way, or of the other cell of
        // its kind in a single way, then one cell a bank out of range
        // Only the grid word that holds the cell is written, and it is put back before another word is changed.
        written = -1;
        for (int k = 0; k <= cells.size(); k++) begin
          mapping_t faulty;
          int changed;
          int partner;
          faulty = m;
          if (k < cells.size()) begin
            changed = cells[k];
            partner = ways > 1 ? cells[(k + cells.size() / ways) % cells.size()] : cells[k ^ 1];
            faulty.bank[changed / 6][changed % 6] = m.bank[partner / 6][partner % 6];
          end else begin
            changed = cells[$urandom_range(cells.size() - 1)];
            faulty.bank[changed / 6][changed % 6] = 4'($urandom_range(BANKS, 15));
          end
          if (written >= 0 && written != changed / 8) tables.write(map_addr(1, 1 + written), grid_word(m, written));
          written = changed / 8;
          tables.write(map_addr(1, 1 + written), grid_word(faulty, written));
          port_flush();
          for (int b = 0; b < 4; b++) tables.put(b, b / 2, 1, 100);
          wait_cycles(4);
        end
        tables.write(map_addr(1, 1 + written), grid_word(m, written));
        port_flush();
        settle();

        // one used bank of the other role
        for (int i = 0; i < 2; i++) begin
          int changed;
          changed = cells[$urandom_range(cells.size() - 1)];
          tables.write(REG_BANK_ROLE, 32'(tables.roles ^ (16'h1 << m.bank[changed / 6][changed % 6])));
          port_flush();
          for (int b = 0; b < 4; b++) tables.put(b, b / 2, 1, 100);
          wait_cycles(4);
          tables.write(REG_BANK_ROLE, 32'(tables.roles));
          port_flush();
          settle();
        end
      end
    tables.check_counters();
    port_flush();

    // every bank as the action bank of every way, with a hit in that way on every bus, one lookup a cycle
    for (int rotation = 0; rotation < BANKS; rotation++) begin
      bit [119:0] way_keys [4];
      longint hits_before;
      m = table_shape(1, 4, 1, 256, 8'h00, 7'(100 + rotation));
      for (int w = 0; w < 4; w++) begin
        m.bank[w][0] = 4'((rotation + 4 + w) % BANKS);
        m.bank[w][2] = 4'((rotation + w) % BANKS);
      end
      tables.set_roles(action_banks(m));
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

  // directed cases: one entry for each key, in a way of its own table, and the results each bus gave
  function automatic bit [119:0] stored_key(int t, int way);
    bit [119:0] key;
    do key = random_key(); while (!tables.add_entry(t, way, key));
    return key;
  endfunction

  // outcomes are h (hit), m (miss) and e (res_error), with one latency digit for each result
  task automatic expect_bus(string what, int b, string outcomes, string latencies);
    string seen_outcomes;
    string seen_latencies;
    seen_outcomes = "";
    seen_latencies = "";
    foreach (recorded[i])
      if (recorded[i].bus == b) begin
        seen_outcomes = {seen_outcomes, recorded[i].error ? "e" : recorded[i].hit ? "h" : "m"};
        seen_latencies = {seen_latencies, $sformatf("%0d", recorded[i].latency)};
      end
    if (seen_outcomes != outcomes || seen_latencies != latencies)
      fail($sformatf("%s, bus %0d: results %s with latencies %s, expected %s with %s", what, b, seen_outcomes,
                     seen_latencies, outcomes, latencies));
  endtask

  task automatic expect_counters(string what, int errors, int deferrals);
    bit [31:0] counters;
    read_now(REG_COUNTERS, counters);
    if (counters != {16'(deferrals), 16'(errors)})
      fail($sformatf("%s: %0d errors and %0d deferrals counted, expected %0d and %0d", what, counters[15:0],
                     counters[31:16], errors, deferrals));
    tables.write(REG_COUNTERS, 0);
    port_flush();
  endtask

  // table 1 looked up at cycles 0 to 2 on one bus, table 2 at two cycles from a given one on another
  task automatic role_pattern(int bus_a, int bus_b, int offset_b, bit [119:0] key_a [3], bit [119:0] key_b [2]);
    recorded.delete();
    for (int i = 0; i < 3; i++) tables.put_key(bus_a, i, 1, key_a[i]);
    for (int i = 0; i < 2; i++) tables.put_key(bus_b, offset_b + i, 2, key_b[i]);
    settle();
  endtask

  // a table keyed in another table's action bank, per-cell role legality, and a change of BANK_ROLE in flight
  task automatic test_bank_roles();
    mapping_t m;
    mapping_t faulty;
    bit [119:0] key_a [3];
    bit [119:0] key_b [2];
    bit [119:0] key_c [2];
    string outcomes;
    int changes;
    int faulty_cells;
    track_latency = 1'b1;
    record_results = 1'b1;

    // A keyed in bank 1 with its action data in bank 0, B keyed in other rows of bank 0
    // Bank 0 is an action bank, so B is not legal. Without the role rule, the action reads of the three A lookups
    // held bank 0 at the edges that both B lookups needed, before and after their deferral.
    tables.set_roles(16'h0001);
    tables.program_table(1, one_way(1, 0, 32, 8'h00, 7'h21));
    tables.program_table(2, one_way(0, -1, 32, 8'h40, 7'h22));
    foreach (key_a[i]) key_a[i] = stored_key(1, 0);
    foreach (key_b[i]) key_b[i] = stored_key(2, 0);
    tables.write(REG_COUNTERS, 0);
    port_flush();
    role_pattern(0, 0, 3, key_a, key_b);
    expect_bus("B keyed in an action bank", 0, "hhhee", "88888");
    expect_counters("B keyed in an action bank", 2, 0);

    // B keyed in bank 1 beside A, in rows of its own
    tables.program_table(2, one_way(1, -1, 32, 8'h40, 7'h23));
    foreach (key_b[i]) key_b[i] = stored_key(2, 0);
    port_flush();
    role_pattern(0, 0, 3, key_a, key_b);
    expect_bus("A and B on one bus", 0, "hhhhh", "88888");
    expect_counters("A and B on one bus", 0, 0);
    role_pattern(0, 1, 3, key_a, key_b);
    expect_bus("A and B on two buses", 0, "hhh", "888");
    expect_bus("A and B on two buses", 1, "hh", "88");
    expect_counters("A and B on two buses", 0, 0);

    // meeting once in one grant cycle, the higher bus is deferred and stays slipped for its next lookup
    role_pattern(0, 1, 2, key_a, key_b);
    expect_bus("A and B meeting, A on the lower bus", 0, "hhh", "888");
    expect_bus("A and B meeting, A on the lower bus", 1, "hh", "99");
    expect_counters("A and B meeting, A on the lower bus", 0, 1);

    // with B on the lower bus, the slipped A meets B's next lookup as well, and each is deferred once
    role_pattern(1, 0, 2, key_a, key_b);
    expect_bus("A and B meeting twice", 1, "hhh", "889");
    expect_bus("A and B meeting twice", 0, "hh", "89");
    expect_counters("A and B meeting twice", 0, 2);

    // C as table 3 and as table 4, two ways of two key words and two action words, one action word with eight
    // banks, on every bank from 2 up
    // Table 4 takes one cell of the other role at a time, bank 0 for a key cell and bank 1 for an action cell,
    // which C does not use. Bus 1 looks C up in the same cycles, and is never deferred by the illegal table.
    if (BANKS == 10) begin
      tables.set_roles(16'h03C1);
      m = table_shape(2, 2, 2, 32, 8'h80, 7'h24);
      m.bank[0] = {4'd0, 4'd0, 4'd7, 4'd6, 4'd3, 4'd2};
      m.bank[1] = {4'd0, 4'd0, 4'd9, 4'd8, 4'd5, 4'd4};
    end else begin
      tables.set_roles(16'h00C1);
      m = table_shape(2, 2, 1, 32, 8'h80, 7'h24);
      m.bank[0] = {4'd0, 4'd0, 4'd0, 4'd6, 4'd3, 4'd2};
      m.bank[1] = {4'd0, 4'd0, 4'd0, 4'd7, 4'd5, 4'd4};
    end
    tables.program_table(3, m);
    key_c[0] = stored_key(3, 0);
    key_c[1] = stored_key(3, 1);
    faulty_cells = 0;
    for (int n = 0; n < 12; n++) begin
      if (!cell_used(m, n / 6, n % 6)) continue;
      faulty_cells++;
      faulty = m;
      faulty.bank[n / 6][n % 6] = n % 6 < 2 ? 4'd0 : 4'd1;
      tables.program_table(4, faulty);
      port_flush();
      recorded.delete();
      for (int i = 0; i < 2; i++) begin
        tables.put_key(0, i, 4, key_c[i]);
        tables.put_key(1, i, 3, key_c[i]);
      end
      settle();
      expect_bus($sformatf("cell %0d of the other role", n), 0, "ee", "88");
      expect_bus($sformatf("cell %0d of the other role", n), 1, "hh", "88");
    end
    expect_counters("cells of the other role", 2 * faulty_cells, 0);

    // the same table legal on both buses, for contrast
    tables.program_table(4, m);
    port_flush();
    recorded.delete();
    tables.put_key(0, 0, 4, key_c[0]);
    tables.put_key(1, 0, 3, key_c[0]);
    settle();
    expect_bus("C legal on two buses", 0, "h", "8");
    expect_bus("C legal on two buses", 1, "h", "9");
    expect_counters("C legal on two buses", 0, 1);

    // every bank's role flipped alone: a used bank makes C illegal, an unused one changes nothing
    for (int bank = 0; bank < BANKS; bank++) begin
      bit used;
      used = bank >= 2;
      tables.write(REG_BANK_ROLE, 32'(tables.roles ^ (16'h1 << bank)));
      port_flush();
      recorded.delete();
      for (int i = 0; i < 2; i++) tables.put_key(1, i, 3, key_c[i]);
      settle();
      expect_bus($sformatf("role of bank %0d flipped", bank), 1, used ? "ee" : "hh", "88");
    end
    tables.write(REG_BANK_ROLE, 32'(tables.roles));
    expect_counters("roles flipped", 2 * (BANKS - 2), 0);

    // a role change takes effect at one lookup entering E1, and its undoing at another
    recorded.delete();
    stream_table[1] = 4'd3;
    stream_percent[1] = 100;
    hit_percent[1] = 100;
    wait_cycles(20);
    tables.write(REG_BANK_ROLE, 32'(tables.roles ^ (BANKS == 10 ? 16'h0100 : 16'h0040)));
    port_flush();
    wait_cycles(20);
    tables.write(REG_BANK_ROLE, 32'(tables.roles));
    port_flush();
    wait_cycles(20);
    drain();
    outcomes = "";
    changes = 0;
    foreach (recorded[i]) begin
      outcomes = {outcomes, recorded[i].error ? "e" : recorded[i].hit ? "h" : "m"};
      if (i > 0 && recorded[i].error != recorded[i - 1].error) changes++;
    end
    if (changes != 2 || outcomes.substr(0, 0) != "h" || outcomes.substr(outcomes.len() - 1, outcomes.len() - 1) != "h")
      fail($sformatf("results around a role change: %s", outcomes));
    record_results = 1'b0;
  endtask

  // banks at or above the bank count: a table that names one is not served and takes no bank, and an entry
  // operation on one is acknowledged, writes nothing and reads zero
  task automatic test_absent_banks();
    bit [119:0] keys [3];
    bit [31:0] value;
    int rows [3];
    track_latency = 1'b1;
    record_results = 1'b1;

    // table 1 in banks 0 and 1, where banks 8 and 9 land if a bank number loses its top bit
    tables.set_roles(16'h0002);
    tables.program_table(1, one_way(0, 1, 32, 8'h00, 7'h31));
    foreach (keys[i]) begin
      keys[i] = stored_key(1, 0);
      rows[i] = int'(row_of(tables.map[1], 0, keys[i]));
    end
    tables.write(REG_COUNTERS, 0);
    port_flush();

    // a key cell and then an action cell in each absent bank, on the lower bus in the cycles of table 1
    for (int bank = BANKS; bank < 16; bank++) begin
      tables.program_table(2, one_way(bank, -1, 32, 8'h40, 7'h32));
      tables.program_table(3, one_way(2, bank, 32, 8'h60, 7'h33));
      port_flush();
      recorded.delete();
      tables.put(0, 0, 2);
      tables.put(0, 1, 3);
      tables.put_key(1, 0, 1, keys[0]);
      tables.put_key(1, 1, 1, keys[1]);
      settle();
      expect_bus($sformatf("cells in bank %0d", bank), 0, "ee", "88");
      expect_bus($sformatf("cells in bank %0d", bank), 1, "hh", "88");
    end
    expect_counters("tables on absent banks", 2 * (16 - BANKS), 0);

    // a table keyed in two neighbouring banks with its action cell in an absent bank, on each bus in turn, beside
    // tables keyed in either bank on two other buses in the same cycle
    // The illegal lookup is not granted, so its key words and rows must not steer either bank's read.
    tables.set_roles(16'h0000);
    for (int bank = 0; bank < BANKS; bank++) begin
      mapping_t m;
      bit [119:0] first_key;
      bit [119:0] second_key;
      m = table_shape(2, 1, 1, 32, 8'h00, 7'h34);
      m.bank[0] = {4'd0, 4'd0, 4'd0, 4'(BANKS + bank % (16 - BANKS)), 4'((bank + 1) % BANKS), 4'(bank)};
      tables.program_table(4, m);
      tables.program_table(5, one_way(bank, -1, 32, 8'hA0, 7'h35));
      tables.program_table(6, one_way((bank + 1) % BANKS, -1, 32, 8'h80, 7'h36));
      first_key = stored_key(5, 0);
      second_key = stored_key(6, 0);
      port_flush();
      recorded.delete();
      for (int cycle = 0; cycle < 4; cycle++)
        for (int b = 0; b < 4; b++)
          case ((b - cycle + 4) % 4)
            0: tables.put(b, cycle, 4);
            1: tables.put_key(b, cycle, 5, first_key);
            2: tables.put_key(b, cycle, 6, second_key);
            default: ;
          endcase
      settle();
      for (int b = 0; b < 4; b++) begin
        string outcomes;
        outcomes = "";
        for (int cycle = 0; cycle < 4; cycle++)
          case ((b - cycle + 4) % 4)
            0: outcomes = {outcomes, "e"};
            1, 2: outcomes = {outcomes, "h"};
            default: ;
          endcase
        expect_bus($sformatf("keys in banks %0d and %0d", bank, (bank + 1) % BANKS), b, outcomes, "888");
      end
    end
    tables.set_roles(16'h0002);
    expect_counters("illegal lookups beside legal ones", 4 * BANKS, 0);

    // entry writes and reads of each absent bank in the rows of table 1's entries, which keep their words
    for (int bank = BANKS; bank < 16; bank++)
      foreach (rows[i]) begin
        tables.entry_write(bank, rows[i], {$urandom, $urandom});
        tables.entry_read(bank, rows[i]);
      end
    foreach (rows[i]) begin
      tables.entry_read(0, rows[i]);
      tables.entry_read(1, rows[i]);
    end
    port_flush();
    recorded.delete();
    foreach (keys[i]) tables.put_key(0, i, 1, keys[i]);
    settle();
    expect_bus("table 1 after writes to absent banks", 0, "hhh", "888");

    // with table 1 looked up in every cycle, an operation on an absent bank leaves the queue in its first grant
    // cycle, and one on bank 0 waits until it claims the bank
    record_results = 1'b0;
    stream_table[0] = 4'd1;
    stream_percent[0] = 100;
    hit_percent[0] = 100;
    wait_cycles(20);
    for (int bank = BANKS; bank < 16; bank++) begin
      tables.entry_read(bank, rows[0]);
      tables.entry_read(0, rows[0]);
      tables.entry_write(bank, rows[1], {$urandom, $urandom});
      port_flush();
    end

    // a claimed operation takes no further step, though its bank goes free before its edge
    // The keys stop after the head's fifteenth lost grant cycle, so the bank is free from the grant cycle after
    // the claim.
    for (int i = 0; i < 3; i++) begin
      stream_percent[0] = 100;
      wait_cycles(20);
      tables.entry_read(0, rows[i]);
      wait (model.head_age == AGE_LIMIT - 1);
      stream_percent[0] = 0;
      port_flush();
    end
    drain();
    tables.check_counters();

    // the ID and BANK_ROLE registers carry the bank count
    read_now(REG_ID, value);
    if (value != (32'h58420000 | 32'(BANKS))) fail($sformatf("ID %h", value));
    tables.write(REG_BANK_ROLE, 32'hFFFF_FFFF);
    read_now(REG_BANK_ROLE, value);
    if (value != 32'(BANK_MASK)) fail($sformatf("BANK_ROLE reads %h after a write of all ones", value));
    tables.set_roles(16'h0002);
    port_flush();
  endtask

  // core resets of every length set the flag, and a register port reset changes no register
  task automatic expect_flag(string what, bit expected);
    bit [31:0] flag;
    read_now(REG_RESET_FLAG, flag);
    if (flag != 32'(expected)) fail($sformatf("RESET_FLAG %h %s", flag, what));
  endtask

  task automatic expect_misses(string what);
    longint hits_before;
    longint results_before;
    wait_cycles(10);
    hits_before = hit_results;
    results_before = result_count;
    wait_cycles(30);
    if (hit_results != hits_before || result_count - results_before < 60)
      fail($sformatf("%0d hits in %0d results %s", hit_results - hits_before, result_count - results_before, what));
  endtask

  task automatic expect_hits(string what);
    longint hits_before;
    hits_before = hit_results;
    wait_cycles(30);
    if (hit_results - hits_before < 30) fail($sformatf("%0d hits %s", hit_results - hits_before, what));
  endtask

  task automatic test_reset_flag();
    bit [31:0] values_before [6];
    bit [31:0] values_after [6];
    bit [15:0] addresses [6];
    bit [31:0] first;
    bit [31:0] second;
    bit seen;
    traffic_tables();
    stream_percent = '{100, 100, 100, 100};
    tables.write(REG_RESET_FLAG, 32'h1);
    port_flush();
    expect_flag("after a clear", 1'b0);
    expect_hits("before the resets");

    // rst_n low for 3 ns just after a reg_clk edge: the core leaves reset before the next reg_clk edge
    @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b0;
    #(3.0) rst_n = 1'b1;
    seen = 1'b0;
    repeat (3) begin
      @(negedge reg_clk);
      if (model.crst_s1) seen = 1'b1;
    end
    if (seen) fail("the register domain saw the short core reset");
    expect_flag("after a core reset shorter than a reg_clk cycle", 1'b1);
    expect_misses("after a short core reset");
    tables.write(REG_RESET_FLAG, 32'h1);
    port_flush();
    expect_flag("cleared after the short core reset", 1'b0);
    enable_traffic_tables();
    port_flush();
    expect_hits("with the tables enabled again");

    // rst_n low for less than a clk cycle, between two clk edges
    @(negedge clk);
    #(period_ns * 0.2) rst_n = 1'b0;
    #(period_ns * 0.2) rst_n = 1'b1;
    expect_flag("after a core reset between two clk edges", 1'b1);
    expect_misses("after a core reset between two clk edges");

    // a register port reset alone, with the flag clear and then set
    addresses = '{REG_RESET_FLAG, REG_ENTRY_ADDR, REG_WDATA_LO, REG_WDATA_HI, REG_BANK_ROLE, map_addr(3, 0)};
    tables.write(REG_RESET_FLAG, 32'h1);
    tables.write(REG_ENTRY_ADDR, $urandom & 32'hFFF);
    tables.write(REG_WDATA_LO, $urandom);
    tables.write(REG_WDATA_HI, $urandom);
    tables.entry_valid = '0;
    enable_traffic_tables();
    for (int pass = 0; pass < 2; pass++) begin
      foreach (addresses[i]) read_now(addresses[i], values_before[i]);
      port_reset(3);
      foreach (addresses[i]) read_now(addresses[i], values_after[i]);
      foreach (addresses[i])
        if (values_after[i] != values_before[i])
          fail($sformatf("register %h reads %h after a register port reset, %h before", addresses[i], values_after[i], values_before[i]));
      if (values_before[0] != 32'(pass)) fail($sformatf("RESET_FLAG %h ahead of port reset %0d", values_before[0], pass));
      expect_hits("after a register port reset");
      if (pass == 0) begin
        @(negedge clk);
        #(period_ns * 0.3) core_reset(4, 0.3);
        enable_traffic_tables();
        port_flush();
      end
    end

    // a long core reset, with a read and a clear of the flag raised while it lasts
    tables.write(REG_RESET_FLAG, 32'h1);
    enable_traffic_tables();
    port_flush();
    fork
      begin
        @(negedge clk);
        #(period_ns * 0.3) core_reset(int'(6.0 * reg_period_ns / period_ns), 0.3);
      end
      begin
        @(negedge reg_clk);
        read_now(REG_RESET_FLAG, first);
        tables.write(REG_RESET_FLAG, 32'h1);
        read_now(REG_RESET_FLAG, second);
      end
    join
    if (first != 32'h1 || second != 32'h0)
      fail($sformatf("RESET_FLAG read %h, then %h after a clear, across a long core reset", first, second));
    expect_misses("after a long core reset");

    // only a write with bit 0 set clears the flag
    @(negedge clk);
    #(period_ns * 0.3) core_reset(2, 0.3);
    // first access after the reset ends
    tables.write(REG_RESET_FLAG, 32'hFFFF_FFFE);
    port_flush();
    expect_flag("after a write with bit 0 clear", 1'b1);
    tables.write(REG_RESET_FLAG, 32'h0000_0001);
    port_flush();
    expect_flag("after a write of 1", 1'b0);
    tables.write(REG_RESET_FLAG, 32'hFFFF_FFFF);
    port_flush();
    expect_flag("after a second clear", 1'b0);
    enable_traffic_tables();
    port_flush();
    expect_hits("at the end");
  endtask

  // addresses above the low page that share a low register's word index have no register: reads give zero, and
  // writes change nothing and queue no entry operation
  task automatic test_aliases();
    bit [119:0] key;
    bit [31:0] value;
    int row;
    int pages [4];
    pages = '{1, 3, 8, 1023};
    tables.set_roles(16'h0000);
    tables.program_table(1, one_way(0, -1, 32, 8'h00, 7'h41));
    key = stored_key(1, 0);
    row = int'(row_of(tables.map[1], 0, key));

    // ENTRY_ADDR at the entry and other write data, which an aliased entry command would store there
    tables.entry_read(0, row);
    tables.write(REG_WDATA_LO, $urandom);
    tables.write(REG_WDATA_HI, $urandom);
    tables.entry_valid = '0;
    foreach (pages[i])
      for (int index = 0; index < 16; index++) begin
        tables.write(16'({pages[i], 4'(index), 2'b00}), $urandom);
        tables.read(16'({pages[i], 4'(index), 2'b00}));
      end
    tables.read(REG_STATUS);
    tables.entry_read(0, row);
    port_flush();

    recorded.delete();
    track_latency = 1'b1;
    record_results = 1'b1;
    tables.put_key(0, 0, 1, key);
    settle();
    expect_bus("entry after writes to aliases", 0, "h", "8");
    read_now(REG_STATUS, value);
    if (value != 32'h1) fail($sformatf("STATUS %h after writes to aliases", value));
  endtask

  // random tables, traffic and register work
  task automatic test_random();
    bit [15:0] used;
    bit [15:0] roles;
    used = '0;
    do roles = 16'($urandom) & BANK_MASK; while ($countones(roles) < 2 || $countones(roles) > 6);
    tables.set_roles(roles);
    for (int i = 0; i < 6; i++) begin
      int t;
      t = $urandom_range(15);
      tables.random_table(t);
      used[t] = 1'b1;
    end
    for (int t = 0; t < 16; t++) if (used[t] && tables.legal(t)) tables.add_entries(t, $urandom_range(3, 6));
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

  // bench, scoreboard and the model's knowledge as at time zero
  task automatic start_over();
    check_core = 1'b0;
    check_port = 1'b0;
    clk_count = 0;
    reg_count = 0;
    result_count = 0;
    error_results = 0;
    hit_results = 0;
    window_start = -1;
    window_end = -1;
    window_results = 0;
    track_latency = 1'b0;
    foreach (key_cycles[b]) key_cycles[b].delete();
    max_latency = 0;
    late_results = 0;
    bus_errors = '{0, 0, 0, 0};
    record_results = 1'b0;
    recorded.delete();
    stream_percent = '{0, 0, 0, 0};
    hit_percent = '{75, 75, 75, 75};
    stream_table = '{0, 0, 0, 0};
    stream_tables = '{0, 0, 0, 0};
    tables.clear();
    port_done = 0;
    port_free_at = -1.0;
    port_abort = 1'b0;
    port_rdata = '0;
    reg_before_clk.delete();
    clk_before_reg.delete();
    request_fell_at = 0;
    request_fall_known = 1'b1;
    op_least.delete();
    op_greatest.delete();
    ops_known = 1'b1;
    timed_transfers = 0;
    untimed_transfers = 0;
    saw_queue_full = 1'b0;

    // SRAM rows and registers without a reset keep what the last test wrote, in the block and in the model alike.
    // The model takes them as unknown again, so a test can rely on nothing that an earlier one left.
    foreach (model.memory_known[b, r]) model.memory_known[b][r] = 1'b0;
    foreach (model.map_known[t]) model.map_known[t] = '0;
    model.entry_known = '0;
    model.bank_role_known = 1'b0;
    model.core_rdata_known = 1'b0;
    model.role_unknown_lookups = 0;
  endtask

  task automatic run_test();
    watchdog_cycles = test_name == "random" || test_name == "registers" || test_name == "mapping" || test_name == "grid" ||
                      test_name == "reset_flag" || test_name == "conflicts" ? 40000 : 15000;
    case (test_name)
      "workload": test_workload();
      "conflicts": test_conflicts();
      "entry": test_entry();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_port": test_reset_port();
      "mapping": test_mapping();
      "grid": test_grid();
      "bank_roles": test_bank_roles();
      "absent_banks": test_absent_banks();
      "aliases": test_aliases();
      "reset_flag": test_reset_flag();
      "random": test_random();
      default: fail("unknown test");
    endcase
    port_flush();
    drain();
    if (!queue_quiet()) fail("entry queue not empty at the end");
    $display("%s: %0d results, %0d hits, %0d with res_error, %0d late, %0d clk cycles", test_name, result_count,
             hit_results, error_results, late_results, clk_count);
    $display("%s: %0d register transfers timed, %0d not timed", test_name, timed_transfers, untimed_transfers);
    if (timed_transfers == 0) fail("no register transfer timed");
  endtask

  // +test takes a list of tests separated by commas, each run from power-up
  initial begin
    string list;
    string names [$];
    int first;
    // first hash row Q(0, 0)
    if (HASH_ROWS[119:0] != 120'h17462664e1b3ac8b9a74abe124b63a) fail("hash rows differ from the specification");
    if (model.core_wait.first().next() != CORE_WAIT_ROOM || model.core_wait.last() != CORE_WAIT_DATA)
      fail("core_wait codes differ from the model's");
    #(0.01);
    list = test_name;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    foreach (names[i]) begin
      test_name = names[i];
      start_over();
      power_up();
      run_test();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
