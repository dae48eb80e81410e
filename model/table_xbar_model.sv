package table_xbar_model_pkg;

  localparam int BUSES = 4;
  localparam int TABLES = 16;
  localparam int WAYS = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int AGE_LIMIT = 16;
  localparam bit [31:0] HASH_SEED = 32'h2545F491;

  // register addresses, word index (byte address bits 15:2)
  localparam bit [13:0] ADDR_ID = 14'h0;
  localparam bit [13:0] ADDR_STATUS = 14'h1;
  localparam bit [13:0] ADDR_RESET_FLAG = 14'h2;
  localparam bit [13:0] ADDR_COUNTERS = 14'h3;
  localparam bit [13:0] ADDR_ENTRY_ADDR = 14'h4;
  localparam bit [13:0] ADDR_WDATA_LO = 14'h5;
  localparam bit [13:0] ADDR_WDATA_HI = 14'h6;
  localparam bit [13:0] ADDR_ENTRY_CMD = 14'h7;
  localparam bit [13:0] ADDR_RDATA_LO = 14'h8;
  localparam bit [13:0] ADDR_RDATA_HI = 14'h9;
  localparam bit [13:0] ADDR_BANK_ROLE = 14'hA;

  // one mapping entry, decoded
  typedef struct packed {
    bit enable;
    bit two_words;
    bit [2:0] ways;
    bit [2:0] action_words;
    bit [6:0] version;
    bit [8:0] row_size;
    bit [7:0] row_base;
    bit [3:0][5:0][3:0] bank;
  } mapping_t;

  // H3 rows Q(w, j), row 8w+j at bits 120(8w+j)+119 : 120(8w+j)
  function automatic bit [3839:0] make_hash_rows();
    bit [31:0] x;
    bit [3839:0] rows;
    x = HASH_SEED;
    rows = '0;
    for (int n = 0; n < 32; n++) begin
      for (int k = 0; k < 4; k++) begin
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        if (k < 3) rows[n*120 + 32*k +: 32] = x;
        else rows[n*120 + 96 +: 24] = x[23:0];
      end
    end
    return rows;
  endfunction

  localparam bit [3839:0] HASH_ROWS = make_hash_rows();

  function automatic bit [7:0] hash_of(int way, bit [119:0] key);
    bit [7:0] h;
    for (int j = 0; j < 8; j++) h[j] = ^(key & HASH_ROWS[(8*way + j)*120 +: 120]);
    return h;
  endfunction

  function automatic mapping_t decode(bit [22:0] ctrl, bit [95:0] grid);
    mapping_t m;
    m.enable = ctrl[0];
    m.two_words = ctrl[1];
    m.ways = 3'(ctrl[3:2]) + 3'd1;
    m.action_words = ctrl[5:4] == 2'd3 ? 3'd4 : 3'(ctrl[5:4]);
    m.row_size = 9'(32 << ctrl[7:6]);
    m.row_base = ctrl[15:8];
    m.version = ctrl[22:16];
    for (int w = 0; w < 4; w++)
      for (int slot = 0; slot < 6; slot++) m.bank[w][slot] = grid[4*(6*w + slot) +: 4];
    return m;
  endfunction

  function automatic bit cell_used(mapping_t m, int way, int slot);
    if (way >= int'(m.ways)) return 0;
    if (slot < 2) return slot < (m.two_words ? 2 : 1);
    return slot - 2 < int'(m.action_words);
  endfunction

  // bank_role bit b set: bank b holds action data
  function automatic bit is_legal(mapping_t m, int num_banks, bit [15:0] bank_role);
    bit [15:0] seen;
    seen = '0;
    for (int w = 0; w < 4; w++)
      for (int slot = 0; slot < 6; slot++)
        if (cell_used(m, w, slot)) begin
          if (int'(m.bank[w][slot]) >= num_banks || seen[m.bank[w][slot]]) return 0;
          if (bank_role[m.bank[w][slot]] != (slot >= 2)) return 0;
          seen[m.bank[w][slot]] = 1;
        end
    return 1;
  endfunction

  function automatic bit [15:0] key_banks(mapping_t m);
    bit [15:0] mask;
    mask = '0;
    for (int w = 0; w < 4; w++)
      for (int slot = 0; slot < 2; slot++)
        if (cell_used(m, w, slot)) mask[m.bank[w][slot]] = 1;
    return mask;
  endfunction

  function automatic bit [15:0] action_banks(mapping_t m);
    bit [15:0] mask;
    mask = '0;
    for (int w = 0; w < 4; w++)
      for (int slot = 2; slot < 6; slot++)
        if (cell_used(m, w, slot)) mask[m.bank[w][slot]] = 1;
    return mask;
  endfunction

  function automatic bit [119:0] masked_key(mapping_t m, bit [119:0] key);
    return m.two_words ? key : {64'b0, key[55:0]};
  endfunction

  function automatic bit [7:0] row_of(mapping_t m, int way, bit [119:0] key);
    bit [7:0] size_mask;
    size_mask = 8'(m.row_size - 9'd1);
    return (m.row_base & ~size_mask) | (hash_of(way, masked_key(m, key)) & size_mask);
  endfunction

  // stored key word of slot c, valid bit and version in the last one
  function automatic bit [63:0] key_word(mapping_t m, int slot, bit [119:0] key);
    if (m.two_words && slot == 0) return key[63:0];
    if (m.two_words) return {1'b1, m.version, key[119:64]};
    return {1'b1, m.version, key[55:0]};
  endfunction

  function automatic bit [31:0] ctrl_word(bit enable, int key_words, int ways, int action_words, int row_size,
                                          bit [7:0] row_base, bit [6:0] version);
    bit [1:0] action_code;
    bit [1:0] size_code;
    action_code = action_words == 4 ? 2'd3 : 2'(action_words);
    size_code = row_size == 256 ? 2'd3 : row_size == 128 ? 2'd2 : row_size == 64 ? 2'd1 : 2'd0;
    return {9'b0, version, row_base, size_code, action_code, 2'(ways - 1), key_words == 2, enable};
  endfunction

endpackage

module table_xbar_model
  import table_xbar_model_pkg::*;
#(
  parameter int NUM_BANKS = 10
) (
  input logic clk,
  input logic rst_n,
  input logic reg_clk,
  input logic reg_rst_n,
  input logic [3:0] key_valid,
  input logic [15:0] key_table,
  input logic [479:0] key_data,
  output logic [3:0] res_valid,
  output logic [3:0] res_hit,
  output logic [3:0] res_error,
  output logic [47:0] res_entry,
  output logic [1023:0] res_action,
  input logic reg_req,
  input logic reg_write,
  input logic [15:0] reg_addr,
  input logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  // checker side: which outputs are defined, and how each result was scheduled
  output logic [3:0] res_entry_known,
  output logic [15:0] res_action_known,
  output logic reg_rdata_known,
  output logic [3:0] res_late,
  output logic [3:0] res_deferred
);

  typedef enum bit [1:0] {KIND_LOOKUP, KIND_MISS, KIND_ERROR} kind_t;

  typedef struct packed {
    bit valid;
    bit late;
    bit deferred;
    kind_t kind;
    bit [3:0] table_id;
    bit [119:0] key;
    mapping_t map;
    bit legal;
    bit [15:0] key_mask;
    bit [15:0] action_mask;
    bit [3:0][7:0] row;
    bit hit;
    bit [1:0] way;
    bit [3:0][63:0] action;
    bit [3:0] action_known;
  } lookup_t;

  typedef struct packed {
    bit write;
    bit [3:0] bank;
    bit [7:0] row;
    bit [63:0] data;
    bit data_known;
  } entry_op_t;

  typedef enum bit [1:0] {CORE_IDLE, CORE_WAIT_ROOM, CORE_WAIT_DATA} core_wait_t;
  typedef enum bit [1:0] {PORT_IDLE, PORT_CORE, PORT_ACK} port_state_t;

  // banks
  bit [63:0] memory [NUM_BANKS][256];
  bit memory_known [NUM_BANKS][256];

  // mapping and entry registers
  bit [22:0] map_ctrl [TABLES];
  bit [95:0] map_grid [TABLES];
  bit [3:0] map_known [TABLES];
  bit [11:0] entry_addr = '0;
  bit [63:0] entry_wdata = '0;
  bit [2:0] entry_known = '0;
  bit [31:0] rdata_hi = '0;
  bit rdata_hi_known = 1'b1;
  bit [15:0] bank_role = '0;
  bit bank_role_known = 1'b0;
  bit reset_flag = 1'b1;
  bit [15:0] error_count = '0;
  bit [15:0] defer_count = '0;
  int error_step = 0;
  int defer_step = 0;

  // pipeline per bus
  lookup_t stage_e0 [BUSES];
  lookup_t stage_skid [BUSES];
  lookup_t stage_e1 [BUSES];
  lookup_t pipe [BUSES][2:6];
  bit slipped [BUSES];

  // scheduler and entry queue
  longint unsigned cycle = 0;
  bit [15:0] claims [longint unsigned];
  entry_op_t queue [$];
  int head_age = 0;
  bit head_claimed = 1'b0;
  longint unsigned head_edge = 0;
  bit op_registered = 1'b0;
  entry_op_t op_next = '0;
  bit read_returning = 1'b0;
  bit [63:0] read_data = '0;
  bit read_known = 1'b0;

  // core side of the register crossing
  bit core_rst_s1 = 1'b0;
  bit core_rst_s2 = 1'b0;
  bit req_s1 = 1'b0;
  bit req_s2 = 1'b0;
  bit core_ack = 1'b0;
  core_wait_t core_wait = CORE_IDLE;
  bit read_dropped = 1'b0;
  bit [31:0] core_rdata = '0;
  bit core_rdata_known = 1'b0;
  bit core_in_reset;

  // register domain
  bit reg_rst_s1 = 1'b0;
  bit reg_rst_s2 = 1'b0;
  bit ack_s1 = 1'b0;
  bit ack_s2 = 1'b0;
  bit crst_s1 = 1'b0;
  bit crst_s2 = 1'b0;
  port_state_t port_state = PORT_IDLE;
  bit req_level = 1'b0;
  bit [15:0] hold_addr = '0;
  bit hold_write = 1'b0;
  bit [31:0] hold_wdata = '0;

  // lookups of enabled tables that entered E1 before BANK_ROLE was first written, for the bench to reject
  int role_unknown_lookups = 0;

  // outputs
  bit [3:0] out_valid = '0;
  bit [3:0] out_hit = '0;
  bit [3:0] out_error = '0;
  bit [3:0][11:0] out_entry = '0;
  bit [3:0][3:0][63:0] out_action = '0;
  bit [3:0] out_entry_known = '0;
  bit [3:0][3:0] out_action_known = '0;
  bit [3:0] out_late = '0;
  bit [3:0] out_deferred = '0;
  bit out_ack = 1'b0;
  bit [31:0] out_rdata = '0;
  bit out_rdata_known = 1'b1;

  assign res_valid = out_valid;
  assign res_hit = out_hit;
  assign res_error = out_error;
  assign res_entry = out_entry;
  assign res_action = out_action;
  assign res_entry_known = out_entry_known;
  assign res_action_known = out_action_known;
  assign res_late = out_late;
  assign res_deferred = out_deferred;
  assign reg_ack = out_ack;
  assign reg_rdata = out_rdata;
  assign reg_rdata_known = out_rdata_known;
  assign core_in_reset = !core_rst_s2;

  initial begin
    for (int b = 0; b < NUM_BANKS; b++)
      for (int r = 0; r < 256; r++) begin
        memory[b][r] = '0;
        memory_known[b][r] = 1'b0;
      end
    for (int t = 0; t < TABLES; t++) begin
      map_ctrl[t] = '0;
      map_grid[t] = '0;
      map_known[t] = '0;
    end
    for (int b = 0; b < BUSES; b++) begin
      stage_e0[b] = '0;
      stage_skid[b] = '0;
      stage_e1[b] = '0;
      slipped[b] = 1'b0;
      for (int s = 2; s <= 6; s++) pipe[b][s] = '0;
    end
  end

  // reset synchronizers, asynchronous assertion
  always @(posedge clk or negedge rst_n)
    if (!rst_n) {core_rst_s2, core_rst_s1} <= 2'b00;
    else {core_rst_s2, core_rst_s1} <= {core_rst_s1, 1'b1};

  always @(posedge reg_clk or negedge reg_rst_n)
    if (!reg_rst_n) {reg_rst_s2, reg_rst_s1} <= 2'b00;
    else {reg_rst_s2, reg_rst_s1} <= {reg_rst_s1, 1'b1};

  // lookup entering E1, with the mapping as it stands
  function automatic lookup_t enter_e1(lookup_t from, bit late);
    lookup_t l;
    l = from;
    if (!l.valid) return '0;
    l.late = late;
    l.deferred = 1'b0;
    l.map = decode(map_ctrl[l.table_id], map_grid[l.table_id]);
    l.legal = is_legal(l.map, NUM_BANKS, bank_role);
    if (l.map.enable && !bank_role_known) role_unknown_lookups++;
    l.key_mask = key_banks(l.map);
    l.action_mask = action_banks(l.map);
    for (int w = 0; w < WAYS; w++) l.row[w] = row_of(l.map, w, l.key);
    return l;
  endfunction

  function automatic bit word_matches(int bank, int row, bit [63:0] expected);
    return memory_known[bank][row] && memory[bank][row] == expected;
  endfunction

  // SRAM edge of a key read
  task automatic key_read(inout lookup_t l);
    l.hit = 1'b0;
    for (int w = int'(l.map.ways) - 1; w >= 0; w--) begin
      bit way_hit;
      way_hit = 1'b1;
      for (int c = 0; c < (l.map.two_words ? 2 : 1); c++)
        if (!word_matches(l.map.bank[w][c], l.row[w], key_word(l.map, c, l.key))) way_hit = 1'b0;
      if (way_hit) begin
        l.hit = 1'b1;
        l.way = 2'(w);
      end
    end
  endtask

  // SRAM edge of an action read, hitting way only
  task automatic action_read(inout lookup_t l);
    l.action = '0;
    l.action_known = 4'hF;
    if (l.kind != KIND_LOOKUP || !l.hit) return;
    for (int k = 0; k < int'(l.map.action_words); k++) begin
      int bank;
      bank = l.map.bank[l.way][2 + k];
      l.action[k] = memory[bank][l.row[l.way]];
      l.action_known[k] = memory_known[bank][l.row[l.way]];
    end
  endtask

  task automatic launch_result(int b, lookup_t l);
    bit hit;
    hit = l.kind == KIND_LOOKUP && l.hit;
    out_valid[b] = 1'b1;
    out_hit[b] = hit;
    out_error[b] = l.kind == KIND_ERROR;
    out_entry[b] = hit ? {l.map.bank[l.way][0], l.row[l.way]} : 12'h0;
    out_entry_known[b] = 1'b1;
    out_action[b] = l.action;
    out_action_known[b] = l.action_known;
    out_late[b] = l.late;
    out_deferred[b] = l.deferred;
  endtask

  task automatic pop_head();
    void'(queue.pop_front());
    head_age = 0;
    head_claimed = 1'b0;
  endtask

  // grant cycle for SRAM edge s, decided before the current edge
  task automatic grant(longint unsigned s, output bit [BUSES-1:0] moves);
    bit [15:0] busy;
    bit [15:0] ahead;
    bit head_done;
    busy = claims.exists(s) ? claims[s] : '0;
    claims.delete(s);
    ahead = '0;
    head_done = 1'b0;
    moves = '0;
    op_registered = 1'b0;

    // claimed action reads and entry operations
    if (queue.size() > 0 && head_claimed && head_edge == s) begin
      op_next = queue[0];
      op_registered = 1'b1;
      pop_head();
      head_done = 1'b1;
    end

    // aged head claims three edges ahead
    if (!head_done && queue.size() > 0 && !head_claimed && head_age >= AGE_LIMIT) begin
      ahead[queue[0].bank] = 1'b1;
      head_claimed = 1'b1;
      head_edge = s + 3;
      head_done = 1'b1;
    end

    // slipped buses, then the others
    for (int pass = 0; pass < 2; pass++)
      for (int b = 0; b < BUSES; b++) begin
        lookup_t l;
        l = stage_e1[b];
        if (!l.valid || l.late != (pass == 0)) continue;
        if (!l.map.enable) begin
          l.kind = KIND_MISS;
        end else if (!l.legal) begin
          l.kind = KIND_ERROR;
          error_step++;
        end else if ((l.key_mask & busy) == 0 && (l.action_mask & ahead) == 0) begin
          l.kind = KIND_LOOKUP;
          busy |= l.key_mask;
          ahead |= l.action_mask;
        end else if (pass == 0) begin
          l.kind = KIND_ERROR;
          error_step++;
        end else begin
          defer_step++;
          stage_e1[b].deferred = 1'b1;
          continue;
        end
        pipe[b][2] = l;
        moves[b] = 1'b1;
      end

    // queue head for this edge
    if (!head_done && queue.size() > 0 && !head_claimed) begin
      if (int'(queue[0].bank) >= NUM_BANKS || !busy[queue[0].bank]) begin
        if (int'(queue[0].bank) < NUM_BANKS) busy[queue[0].bank] = 1'b1;
        op_next = queue[0];
        op_registered = 1'b1;
        pop_head();
      end else begin
        head_age++;
      end
    end

    claims[s + 3] = ahead;
  endtask

  task automatic reset_core();
    for (int t = 0; t < TABLES; t++) map_ctrl[t][0] = 1'b0;
    error_count = '0;
    defer_count = '0;
    error_step = 0;
    defer_step = 0;
    rdata_hi = '0;
    rdata_hi_known = 1'b1;
    queue.delete();
    head_age = 0;
    head_claimed = 1'b0;
    claims.delete();
    op_registered = 1'b0;
    read_returning = 1'b0;
    core_wait = CORE_IDLE;
    read_dropped = 1'b0;
    for (int b = 0; b < BUSES; b++) begin
      stage_e0[b] = '0;
      stage_skid[b] = '0;
      stage_e1[b] = '0;
      slipped[b] = 1'b0;
      for (int s = 2; s <= 6; s++) pipe[b][s] = '0;
    end
    out_valid = '0;
    out_hit = '0;
    out_error = '0;
    out_entry_known = '0;
    out_action_known = '0;
  endtask

  function automatic bit [31:0] read_register(bit [13:0] index, output bit known);
    known = 1'b1;
    if (index >= 14'h40 && index < 14'h80) begin
      int t;
      t = int'(index[5:2]);
      known = map_known[t][index[1:0]];
      case (index[1:0])
        2'd0: return {9'b0, map_ctrl[t]};
        2'd1: return map_grid[t][31:0];
        2'd2: return map_grid[t][63:32];
        default: return map_grid[t][95:64];
      endcase
    end
    case (index)
      ADDR_ID: return 32'h58420000 | 32'(NUM_BANKS);
      ADDR_STATUS: return {31'b0, queue.size() == 0};
      ADDR_RESET_FLAG: return {31'b0, reset_flag};
      ADDR_COUNTERS: return {defer_count, error_count};
      ADDR_ENTRY_ADDR: begin
        known = entry_known[0];
        return {20'b0, entry_addr};
      end
      ADDR_WDATA_LO: begin
        known = entry_known[1];
        return entry_wdata[31:0];
      end
      ADDR_WDATA_HI: begin
        known = entry_known[2];
        return entry_wdata[63:32];
      end
      ADDR_RDATA_HI: begin
        known = rdata_hi_known;
        return rdata_hi;
      end
      ADDR_BANK_ROLE: begin
        known = bank_role_known;
        return 32'(bank_role[NUM_BANKS-1:0]);
      end
      default: return '0;
    endcase
  endfunction

  task automatic write_register(bit [13:0] index, bit [31:0] data);
    if (index >= 14'h40 && index < 14'h80) begin
      int t;
      t = int'(index[5:2]);
      map_known[t][index[1:0]] = 1'b1;
      case (index[1:0])
        2'd0: map_ctrl[t] = data[22:0];
        2'd1: map_grid[t][31:0] = data;
        2'd2: map_grid[t][63:32] = data;
        default: map_grid[t][95:64] = data;
      endcase
      return;
    end
    case (index)
      ADDR_RESET_FLAG: if (data[0]) reset_flag = 1'b0;
      ADDR_COUNTERS: begin
        error_count = '0;
        defer_count = '0;
      end
      ADDR_ENTRY_ADDR: begin
        entry_addr = data[11:0];
        entry_known[0] = 1'b1;
      end
      ADDR_WDATA_LO: begin
        entry_wdata[31:0] = data;
        entry_known[1] = 1'b1;
      end
      ADDR_WDATA_HI: begin
        entry_wdata[63:32] = data;
        entry_known[2] = 1'b1;
      end
      ADDR_BANK_ROLE: begin
        bank_role = 16'(data[NUM_BANKS-1:0]);
        bank_role_known = 1'b1;
      end
      default: ;
    endcase
  endtask

  function automatic entry_op_t entry_op(bit write);
    entry_op_t op;
    op.write = write;
    op.bank = entry_addr[11:8];
    op.row = entry_addr[7:0];
    op.data = entry_wdata;
    op.data_known = entry_known[1] && entry_known[2];
    return op;
  endfunction

  // core domain
  always @(posedge clk) begin
    bit in_reset;
    bit request_seen;
    bit ack_before;
    core_wait_t wait_before;
    int room;
    bit [BUSES-1:0] moves;
    bit [31:0] read_value;
    bit read_value_known;

    in_reset = !core_rst_s2;
    request_seen = req_s2;
    ack_before = core_ack;
    wait_before = core_wait;
    room = QUEUE_DEPTH - queue.size();
    req_s2 = req_s1;
    req_s1 = req_level;
    read_value = read_register(hold_addr[15:2], read_value_known);
    cycle++;

    // entry operation registered at the previous edge reaches its bank
    if (op_registered && int'(op_next.bank) < NUM_BANKS && op_next.write) begin
      memory[op_next.bank][op_next.row] = op_next.data;
      memory_known[op_next.bank][op_next.row] = op_next.data_known;
    end

    if (ack_before && !request_seen) core_ack = 1'b0;

    if (in_reset) begin
      reset_core();
      reset_flag = 1'b1;
    end else begin
      // read data of an entry read, one edge after its SRAM edge
      if (read_returning) begin
        core_rdata = read_data[31:0];
        core_rdata_known = read_known;
        rdata_hi = read_data[63:32];
        rdata_hi_known = read_known;
        core_ack = request_seen && !read_dropped;
        core_wait = CORE_IDLE;
        read_dropped = 1'b0;
        read_returning = 1'b0;
      end
      if (op_registered && !op_next.write) begin
        read_returning = 1'b1;
        read_data = int'(op_next.bank) < NUM_BANKS ? memory[op_next.bank][op_next.row] : '0;
        read_known = int'(op_next.bank) < NUM_BANKS ? memory_known[op_next.bank][op_next.row] : 1'b1;
      end

      // counters count one edge after the grant, and a write of the same edge clears them after
      error_count += 16'(error_step);
      defer_count += 16'(defer_step);
      error_step = 0;
      defer_step = 0;

      // E7 output registers, E6 action read, E3 key read
      for (int b = 0; b < BUSES; b++) begin
        out_valid[b] = 1'b0;
        if (pipe[b][6].valid) launch_result(b, pipe[b][6]);
        pipe[b][6] = pipe[b][5];
        if (pipe[b][6].valid) action_read(pipe[b][6]);
        pipe[b][5] = pipe[b][4];
        pipe[b][4] = pipe[b][3];
        pipe[b][3] = pipe[b][2];
        if (pipe[b][3].valid && pipe[b][3].kind == KIND_LOOKUP) key_read(pipe[b][3]);
        pipe[b][2] = '0;
      end

      // grant cycle for the next edge
      grant(cycle + 1, moves);

      // E1, skid and E0
      for (int b = 0; b < BUSES; b++) begin
        lookup_t captured;
        captured = '0;
        captured.valid = key_valid[b];
        captured.table_id = key_table[4*b +: 4];
        captured.key = key_data[120*b +: 120];
        if (stage_e1[b].valid && !moves[b]) begin
          stage_e1[b].late = 1'b1;
          stage_skid[b] = stage_e0[b];
          slipped[b] = 1'b1;
        end else if (slipped[b] && stage_skid[b].valid) begin
          stage_e1[b] = enter_e1(stage_skid[b], 1'b1);
          stage_skid[b] = stage_e0[b];
        end else begin
          stage_e1[b] = enter_e1(stage_e0[b], 1'b0);
          stage_skid[b] = '0;
          slipped[b] = 1'b0;
        end
        stage_e0[b] = captured;
      end

      // register transfer from the register domain; a read in flight completes without an acknowledge
      // once its request has fallen, and an operation waiting for room is dropped with its request
      if (core_wait == CORE_WAIT_DATA && !request_seen) read_dropped = 1'b1;
      if (core_wait == CORE_WAIT_ROOM && !request_seen) begin
        core_wait = CORE_IDLE;
      end else if (core_wait == CORE_WAIT_ROOM && room > 0) begin
        queue.push_back(entry_op(hold_write));
        if (hold_write) begin
          core_wait = CORE_IDLE;
          core_ack = 1'b1;
        end else begin
          core_wait = CORE_WAIT_DATA;
        end
      end else if (wait_before == CORE_IDLE && request_seen && !ack_before) begin
        bit [13:0] index;
        index = hold_addr[15:2];
        if (hold_write && index == ADDR_ENTRY_CMD || !hold_write && index == ADDR_RDATA_LO) begin
          if (room > 0) begin
            queue.push_back(entry_op(hold_write));
            if (hold_write) core_ack = 1'b1;
            else core_wait = CORE_WAIT_DATA;
          end else begin
            core_wait = CORE_WAIT_ROOM;
          end
        end else if (hold_write) begin
          write_register(index, hold_wdata);
          core_ack = 1'b1;
        end else begin
          core_rdata = read_value;
          core_rdata_known = read_value_known;
          core_ack = 1'b1;
        end
      end
    end
  end

  // register domain
  always @(posedge reg_clk) begin
    bit in_reset;
    bit ack_seen;
    bit core_reset_seen;
    in_reset = !reg_rst_s2;
    ack_seen = ack_s2;
    core_reset_seen = crst_s2;
    ack_s2 = ack_s1;
    ack_s1 = core_ack;
    crst_s2 = crst_s1;
    crst_s1 = core_in_reset;

    if (in_reset) begin
      port_state = PORT_IDLE;
      out_ack = 1'b0;
      out_rdata = '0;
      out_rdata_known = 1'b1;
      req_level = 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE:
          if (reg_req && !core_reset_seen && !ack_seen) begin
            hold_addr = reg_addr;
            hold_write = reg_write;
            hold_wdata = reg_wdata;
            req_level = 1'b1;
            port_state = PORT_CORE;
          end
        PORT_CORE:
          if (ack_seen) begin
            out_rdata = core_rdata;
            out_rdata_known = core_rdata_known;
            out_ack = 1'b1;
            req_level = 1'b0;
            port_state = PORT_ACK;
          end
        default:
          if (!reg_req) begin
            out_ack = 1'b0;
            port_state = PORT_IDLE;
          end
      endcase
    end
  end

endmodule
