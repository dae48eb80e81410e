module xbar_hash #(
  parameter int NUM_BANKS = 10
) (
  input  logic clk,
  input  logic scan_en,
  input  logic load,
  input  logic [xbar_pkg::KEY_BITS-1:0] key,
  input  xbar_pkg::map_entry_t map_entry,
  input  logic [NUM_BANKS-1:0] bank_role,
  output logic enabled,
  output logic out_of_range,
  output logic role_mismatch,
  output logic [NUM_BANKS-1:0] bank_shared,
  output logic [NUM_BANKS-1:0] key_used,
  output logic [NUM_BANKS-1:0][1:0] key_way,
  output logic [NUM_BANKS-1:0] key_slot,
  output logic [NUM_BANKS-1:0] action_used,
  output logic [NUM_BANKS-1:0][1:0] action_way,
  output logic [NUM_BANKS-1:0][1:0] action_slot,
  output logic [xbar_pkg::NUM_WAYS-1:0][7:0] rows,
  output logic [63:0] key_word0,
  output logic [62:0] key_word1
);

  import xbar_pkg::*;

  localparam int HASH_BITS = 8;
  localparam int CELLS = NUM_WAYS * NUM_SLOTS;
  localparam int LOW_BITS = 56;

  // H3 rows Q(w, j) at index 8w+j
  function automatic logic [NUM_WAYS*HASH_BITS-1:0][127:0] h3_matrix();
    logic [31:0] x;
    x = 32'h2545F491;
    h3_matrix = '0;
    for (int n = 0; n < NUM_WAYS * HASH_BITS; n++) begin
      for (int k = 0; k < 4; k++) begin
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        h3_matrix[n][32*k +: 32] = x;
      end
    end
  endfunction

  localparam logic [NUM_WAYS*HASH_BITS-1:0][127:0] H3 = h3_matrix();

  logic two_words;

  assign two_words = map_entry.key_two_words;

  // hashes and rows
  // The hash is linear, so the upper key bits are hashed on their own and dropped for a one-word key.
  logic [7:0] row_mask;
  logic [NUM_WAYS-1:0][7:0] rows_next;

  always_comb begin
    case (map_entry.row_size)
      2'd0: row_mask = 8'h1f;
      2'd1: row_mask = 8'h3f;
      2'd2: row_mask = 8'h7f;
      default: row_mask = 8'hff;
    endcase
  end

  for (genvar w = 0; w < NUM_WAYS; w++) begin : gen_way
    logic [HASH_BITS-1:0] hash;

    for (genvar j = 0; j < HASH_BITS; j++) begin : gen_bit
      logic low_part;
      logic high_part;

      assign low_part = ^(key[LOW_BITS-1:0] & H3[w*HASH_BITS+j][LOW_BITS-1:0]);
      assign high_part = ^(key[KEY_BITS-1:LOW_BITS] & H3[w*HASH_BITS+j][KEY_BITS-1:LOW_BITS]);
      assign hash[j] = low_part ^ (high_part & two_words);
    end

    assign rows_next[w] = (map_entry.row_base & ~row_mask) | (hash & row_mask);
  end

  // used cells of the grid
  logic [NUM_WAYS-1:0] way_used;
  logic [NUM_SLOTS-1:0] slot_used;
  logic [CELLS-1:0] cell_used;
  logic [CELLS-1:0][BANK_BITS-1:0] cell_bank;

  assign way_used[0] = 1'b1;
  assign way_used[1] = (map_entry.ways_minus1 != 2'd0);
  assign way_used[2] = map_entry.ways_minus1[1];
  assign way_used[3] = (map_entry.ways_minus1 == 2'd3);

  assign slot_used[0] = 1'b1;
  assign slot_used[1] = two_words;
  assign slot_used[2] = (map_entry.action_code != 2'd0);
  assign slot_used[3] = map_entry.action_code[1];
  assign slot_used[4] = (map_entry.action_code == 2'd3);
  assign slot_used[5] = (map_entry.action_code == 2'd3);

  for (genvar n = 0; n < CELLS; n++) begin : gen_cell
    assign cell_used[n] = way_used[n / NUM_SLOTS] & slot_used[n % NUM_SLOTS];
    assign cell_bank[n] = map_entry.grid[BANK_BITS*n +: BANK_BITS];
  end

  // bank roles and legality
  logic [NUM_BANKS-1:0][CELLS-1:0] bank_hit;
  logic [NUM_BANKS-1:0] key_used_next;
  logic [NUM_BANKS-1:0][1:0] key_way_next;
  logic [NUM_BANKS-1:0] key_slot_next;
  logic [NUM_BANKS-1:0] action_used_next;
  logic [NUM_BANKS-1:0][1:0] action_way_next;
  logic [NUM_BANKS-1:0][1:0] action_slot_next;
  logic [NUM_BANKS-1:0] shared_next;
  logic out_of_range_next;

  for (genvar i = 0; i < NUM_BANKS; i++) begin : gen_bank
    for (genvar n = 0; n < CELLS; n++) begin : gen_cell
      assign bank_hit[i][n] = cell_used[n] & (cell_bank[n] == BANK_BITS'(i));
    end
  end

  always_comb begin
    key_used_next = '0;
    key_way_next = '0;
    key_slot_next = '0;
    action_used_next = '0;
    action_way_next = '0;
    action_slot_next = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      for (int w = 0; w < NUM_WAYS; w++) begin
        for (int c = 0; c < NUM_SLOTS; c++) begin
          if (c < 2) begin
            key_used_next[i] = key_used_next[i] | bank_hit[i][NUM_SLOTS*w+c];
            key_way_next[i] = key_way_next[i] | ({2{bank_hit[i][NUM_SLOTS*w+c]}} & 2'(w));
            key_slot_next[i] = key_slot_next[i] | (bank_hit[i][NUM_SLOTS*w+c] & (c == 1));
          end else begin
            action_used_next[i] = action_used_next[i] | bank_hit[i][NUM_SLOTS*w+c];
            action_way_next[i] = action_way_next[i] | ({2{bank_hit[i][NUM_SLOTS*w+c]}} & 2'(w));
            action_slot_next[i] = action_slot_next[i] | ({2{bank_hit[i][NUM_SLOTS*w+c]}} & 2'(c - 2));
          end
        end
      end
    end
  end

  // banks named by two used cells
  localparam int GROUPS = CELLS / 3;

  for (genvar i = 0; i < NUM_BANKS; i++) begin : gen_shared
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_several;
    logic [GROUPS/2-1:0] pair_any;
    logic [GROUPS/2-1:0] pair_several;
    logic [GROUPS/4-1:0] quad_any;
    logic [GROUPS/4-1:0] quad_several;

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic [2:0] hits;

      assign hits = bank_hit[i][3*g +: 3];
      assign group_any[g] = |hits;
      assign group_several[g] = (hits[0] & hits[1]) | (hits[0] & hits[2]) | (hits[1] & hits[2]);
    end

    for (genvar g = 0; g < GROUPS / 2; g++) begin : gen_pair
      assign pair_any[g] = group_any[2*g] | group_any[2*g+1];
      assign pair_several[g] = group_several[2*g] | group_several[2*g+1] | (group_any[2*g] & group_any[2*g+1]);
    end

    for (genvar g = 0; g < GROUPS / 4; g++) begin : gen_quad
      assign quad_any[g] = pair_any[2*g] | pair_any[2*g+1];
      assign quad_several[g] = pair_several[2*g] | pair_several[2*g+1] | (pair_any[2*g] & pair_any[2*g+1]);
    end

    assign shared_next[i] = quad_several[0] | quad_several[1] | (quad_any[0] & quad_any[1]);
  end

  always_comb begin
    out_of_range_next = 1'b0;
    for (int n = 0; n < CELLS; n++) begin
      out_of_range_next = out_of_range_next | (cell_used[n] & (cell_bank[n] >= BANK_BITS'(NUM_BANKS)));
    end
  end

  // key cells in key banks, action cells in action banks
  logic [2**BANK_BITS-1:0] role_table;
  logic role_mismatch_next;

  assign role_table = (2**BANK_BITS)'(bank_role);

  always_comb begin
    role_mismatch_next = 1'b0;
    for (int n = 0; n < CELLS; n++) begin
      role_mismatch_next = role_mismatch_next | (cell_used[n] & (role_table[cell_bank[n]] ^ (n % NUM_SLOTS >= 2)));
    end
  end

  // expected key words
  logic [63:0] key_word0_next;
  logic [62:0] key_word1_next;

  assign key_word0_next[LOW_BITS-1:0] = key[LOW_BITS-1:0];
  assign key_word0_next[63:LOW_BITS] = two_words ? key[63:LOW_BITS] : {1'b1, map_entry.version};
  assign key_word1_next = {map_entry.version, key[KEY_BITS-1:64]};

  // E1 register
  // Legality is registered as its parts and finished in the grant cycle, because the mapping read and the
  // duplicate search fill this cycle.
  logic lookup_clk;

  xbar_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    enabled <= map_entry.enable;
    out_of_range <= out_of_range_next;
    role_mismatch <= role_mismatch_next;
    bank_shared <= shared_next;
    key_used <= key_used_next;
    key_way <= key_way_next;
    key_slot <= key_slot_next;
    action_used <= action_used_next;
    action_way <= action_way_next;
    action_slot <= action_slot_next;
    rows <= rows_next;
    key_word0 <= key_word0_next;
    key_word1 <= key_word1_next;
  end

endmodule
