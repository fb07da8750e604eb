package dde_pkg;

  // fingerprint
  localparam logic [32:0] RABIN_POLY = 33'h1_0040_0007;
  localparam int WINDOW_BYTES = 32;
  localparam int BEAT_BYTES = 16;

  // chunking limits in bytes
  localparam int CHUNK_MIN = 2048;
  localparam int CHUNK_MAX = 16384;

  // widths
  localparam int ADDR_W = 40;
  localparam int CHUNK_W = 19;
  localparam int SLOT_W = 9;
  localparam int OFFSET_W = 14;
  localparam int TAG_W = 21;
  localparam int BUCKET_W = 8;
  localparam int BANKS = 8;
  localparam int ROB_DEPTH = 32;
  localparam int ROB_TAG_W = 5;
  localparam int WINDOW_CHUNKS = 512;

  // bank request queue, range 8 to 24, set to the depth that brings a bank
  // nearest its planned size
  localparam int QUEUE_DEPTH = 24;

  // request fields, req_data
  localparam int REQ_W = 67;
  localparam int REQ_TAG_LSB = 0;
  localparam int REQ_BUCKET_LSB = 21;
  localparam int REQ_ROB_LSB = 29;
  localparam int REQ_CHUNK_LSB = 34;
  localparam int REQ_OFFSET_LSB = 53;

  // result fields, rsp_data
  localparam int RSP_W = 46;
  localparam int RSP_ADDR_LSB = 0;
  localparam int RSP_HIT_BIT = 40;
  localparam int RSP_ROB_LSB = 41;

  // descriptor fields
  localparam int DSC_W = 64;
  localparam int DSC_START_LSB = 0;
  localparam int DSC_LENGTH_LSB = 40;
  localparam int DSC_STREAM_LSB = 55;
  localparam int DSC_VALID_BIT = 63;

  // bucket entry payload, coded as (64,57) extended Hamming
  localparam int ENTRY_PAYLOAD_W = 57;
  localparam int ENTRY_W = 64;
  localparam int ENTRY_VALID_BIT = 0;
  localparam int ENTRY_RANK_LSB = 1;
  localparam int ENTRY_TAG_LSB = 3;
  localparam int ENTRY_CHUNK_LSB = 24;
  localparam int ENTRY_OFFSET_LSB = 43;

  // match slot
  localparam int SLOT_BITS = 48;

  // scan chains of at most 350 flops, set from the flop counts of the first
  // synthesis (4,326 a bank, 11,435 at the top) with 15% spare
  localparam int SCAN_BANK_CHAINS = 15;
  localparam int SCAN_TOP_CHAINS = 38;
  localparam int SCAN_CHAINS = SCAN_TOP_CHAINS + BANKS * SCAN_BANK_CHAINS;

  // ring registers
  localparam logic [7:0] REG_IDENT = 8'h00;
  localparam logic [7:0] REG_CHUNK_MASK = 8'h01;
  localparam logic [7:0] REG_ANCHOR = 8'h02;
  localparam logic [7:0] REG_ERR_INJECT = 8'h01;
  localparam logic [7:0] REG_ISSUED = 8'h10;
  localparam logic [7:0] REG_DROP_QUEUE = 8'h11;
  localparam logic [7:0] REG_DROP_CREDIT = 8'h12;
  localparam logic [7:0] REG_CHUNKS = 8'h13;
  localparam logic [7:0] REG_DIX_DROP = 8'h14;
  localparam logic [7:0] REG_TOP_HITS = 8'h15;
  localparam logic [7:0] REG_LOOKUPS = 8'h10;
  localparam logic [7:0] REG_BANK_HITS = 8'h11;
  localparam logic [7:0] REG_CORRECTED = 8'h12;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h13;
  localparam logic [31:0] TOP_IDENT = 32'h4444_4501;
  localparam logic [31:0] BANK_IDENT = 32'h4444_4201;

endpackage
