// Cero-FCU shared constants and functions

package fcu_pkg;

  // Unit shape
  localparam int TILES = 8;
  localparam int LANES = 8;
  localparam int BANKS = 32;
  localparam int GROUPS = 8;
  localparam int BANKS_PER_GROUP = 4;

  // Vertex and bitmap geometry
  localparam int ID_WIDTH = 32;
  localparam int LOCAL_WIDTH = 18;
  localparam int PARTITION_WIDTH = 14;
  localparam int SEED_WIDTH = 18;
  localparam int ROW_WIDTH = 7;
  localparam int BIT_WIDTH = 6;
  localparam int ROWS = 128;
  localparam int WORD_WIDTH = 64;

  // Window depth of every tile. With the lane channels the tile synthesizes to 37,500 cells at 8
  // entries, 39,100 at 16 and 43,400 at 32, against a planned 29,000, so it takes the smallest
  // accepted depth.
  localparam int TILE_WINDOW_DEPTH = 8;

  // Tile batch slots
  localparam int SLOTS = 32;
  localparam int SLOT_WIDTH = 5;
  localparam int LANE_WIDTH = 3;

  // Request channels, spine queues and answer queues
  // The spine registers each request at its entry before the bank select, because the link from
  // the tile's request register already takes the whole period. That stage adds one cycle to the
  // credit loop of five, so the queues and credits are six deep.
  localparam int BANK_WIDTH = 5;
  localparam int REQUEST_WIDTH = ROW_WIDTH + BIT_WIDTH;
  localparam int LINK_STAGES = 1;
  localparam int QUEUE_DEPTH = 5 + LINK_STAGES;
  localparam int REQUEST_CREDITS = QUEUE_DEPTH;
  // An answer queue holds at least a batch's eight survivors and the ten-cycle loop from issue to
  // retire, so one tile sustains one request a cycle to one bank.
  localparam int ANSWER_DEPTH = 12;

  // Event counts sent by each tile every cycle
  localparam int COUNT_WIDTH = 4;

  // Register map (word addresses on reg_addr)
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_HASH_SEED = 8'h03;
  localparam logic [7:0] ADDR_PARTITION = 8'h04;
  localparam logic [7:0] ADDR_WINDOW_DEPTH = 8'h05;
  localparam logic [7:0] ADDR_ACCEPTED_IDS = 8'h08;
  localparam logic [7:0] ADDR_FOREIGN_IDS = 8'h09;
  localparam logic [7:0] ADDR_BATCH_DUPLICATES = 8'h0A;
  localparam logic [7:0] ADDR_WINDOW_DUPLICATES = 8'h0B;
  localparam logic [7:0] ADDR_BITMAP_HITS = 8'h0C;
  localparam logic [7:0] ADDR_NEW_VERTICES = 8'h0D;
  localparam logic [7:0] ADDR_STALL_CYCLES = 8'h0E;

  localparam logic [31:0] UNIT_ID = 32'h4643_5501;

  // Bank of a local index: low bits folded with the upper bits and the seed.
  // The map is one-to-one because row and bit are taken unchanged.
  function automatic logic [4:0] bank_of(input logic [LOCAL_WIDTH-1:0] local_index,
                                         input logic [SEED_WIDTH-1:0] seed);
    logic [12:0] mixed;
    logic [4:0] fold;
    mixed = local_index[17:5] ^ seed[12:0];
    fold = mixed[4:0] ^ mixed[9:5] ^ {2'b00, mixed[12:10]} ^ seed[17:13];
    return local_index[4:0] ^ fold;
  endfunction

  function automatic logic [ROW_WIDTH-1:0] row_of(input logic [LOCAL_WIDTH-1:0] local_index);
    return local_index[17:11];
  endfunction

  function automatic logic [BIT_WIDTH-1:0] bit_of(input logic [LOCAL_WIDTH-1:0] local_index);
    return local_index[10:5];
  endfunction

endpackage
