package rss_pkg;

  // bucket and queue space
  localparam int BUCKET_W = 11;
  localparam int QUEUE_W = 8;
  localparam int DESC_W = 48;
  localparam int HASH_W = 32;
  localparam int WORD_W = BUCKET_W + QUEUE_W + DESC_W;

  // counter banks
  localparam int BANKS = 16;
  localparam int BANK_W = 4;
  localparam int BANK_ADDR_W = 6;
  localparam int COUNT_W = 12;
  localparam int LOAD_W = 20;
  localparam logic [COUNT_W-1:0] COUNT_SAT = '1;
  localparam logic [LOAD_W-1:0] LOAD_SAT = '1;
  localparam int BANK_QUEUE_DEPTH = 18;
  localparam int BANK_RESERVE = 4;

  // tables and history
  localparam int TABLE_ADDR_W = 8;
  localparam int TABLE_DATA_W = 64;
  localparam int HIST_FIELD_W = 32;

  // hold pool
  localparam int HOLD_CHUNKS = 32;
  localparam int HOLD_CHUNK_W = 5;
  localparam int HOLD_CHUNK_ENTRIES = 8;
  localparam int HOLD_ENTRIES = HOLD_CHUNKS * HOLD_CHUNK_ENTRIES;

  // credits and retire path
  localparam int DISP_CREDIT_W = 6;
  localparam int RETIRE_FIFO_DEPTH = 16;

  // slots
  localparam int SLOT_ID_W = 4;

  // epochs
  localparam int EPOCH_W = 19;
  localparam logic [EPOCH_W-1:0] EPOCH_LEN_MIN = 19'd8192;

  // bank of a bucket and its word address
  function automatic logic [BANK_W-1:0] bank_of(input logic [BUCKET_W-1:0] bucket);
    return bucket[4:1];
  endfunction

  function automatic logic [BANK_ADDR_W-1:0] bank_addr_of(input logic [BUCKET_W-1:0] bucket);
    return bucket[10:5];
  endfunction

endpackage
