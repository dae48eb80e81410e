package xbar_pkg;

  localparam int NUM_BUSES = 4;
  localparam int NUM_TABLES = 16;
  localparam int KEY_BITS = 120;
  localparam int WORD_BITS = 64;
  localparam int ROW_BITS = 8;
  localparam int BANK_BITS = 4;
  localparam int NUM_WAYS = 4;
  localparam int NUM_SLOTS = 6;
  localparam int NUM_ACTION_SLOTS = 4;
  localparam int GRID_BITS = NUM_WAYS * NUM_SLOTS * BANK_BITS;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_AGE_LIMIT = 16;

  // mapping entry as stored, MAP_CTRL fields then the grid
  typedef struct packed {
    logic [6:0] version;
    logic [7:0] row_base;
    logic [1:0] row_size;
    logic [1:0] action_code;
    logic [1:0] ways_minus1;
    logic key_two_words;
    logic enable;
    logic [GRID_BITS-1:0] grid;
  } map_entry_t;

  // entry operation from the register port
  typedef struct packed {
    logic write;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0] row;
    logic [WORD_BITS-1:0] data;
  } entry_op_t;

  // key read of one bank: owning bus and way, and whether the bank holds key slot 0
  typedef struct packed {
    logic valid;
    logic [1:0] bus;
    logic [1:0] way;
    logic first;
  } key_tag_t;

  // action read claimed for one bank at s+3
  typedef struct packed {
    logic valid;
    logic [1:0] bus;
    logic [1:0] way;
    logic [1:0] slot;
  } action_tag_t;

endpackage
