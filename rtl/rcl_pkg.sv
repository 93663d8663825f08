package rcl_pkg;

  // sizing
  localparam int STAGE_DEPTH = 2;
  localparam int PORTS = 8;
  localparam int CHUNK_BITS = 512;
  localparam int CHUNK_BYTES = 64;
  localparam int META_BITS = 64;
  localparam int MAC_BITS = 128;
  localparam int FIFO_WORDS = 128;
  localparam int FIFO_ADDR_BITS = 7;

  // loop buffer and context table
  localparam int BANKS = 4;
  localparam int BANK_ROWS = 256;
  localparam int REGION_CHUNKS = 128;
  localparam int BUFFER_CHUNKS = 1024;
  localparam int CTX_ENTRIES = 16;
  localparam int MAX_PASSES = 3;
  localparam int MAX_STORED_BYTES = 1792;
  localparam int CREDIT_BITS = 9;

  // return stream metadata
  localparam int RET_START = 0;
  localparam int RET_END = 1;
  localparam int RET_BYTES_LSB = 2;
  localparam int RET_PORT_LSB = 2;
  localparam int RET_PASSES_LSB = 5;
  localparam int RET_STRIP_LSB = 7;
  localparam int RET_OFFSET_LSB = 15;
  localparam int RET_LENGTH_LSB = 25;
  localparam int RET_ARRIVAL_LSB = 36;

  // parser metadata, also the partition output
  localparam int PRS_PORT_LSB = 0;
  localparam int PRS_START = 3;
  localparam int PRS_END = 4;
  localparam int PRS_ERROR = 5;
  localparam int PRS_LOOPED = 6;
  localparam int PRS_BYTES_LSB = 7;
  localparam int PRS_PASSES_LSB = 14;
  localparam int PRS_OFFSET_LSB = 16;
  localparam int PRS_ARRIVAL_LSB = 26;

  // broadcast metadata
  localparam int BC_FIRST = 0;
  localparam int BC_LAST = 1;
  localparam int BC_BYTES_LSB = 2;
  localparam int BC_SKEW_LSB = 8;
  localparam int BC_PASSES_LSB = 14;
  localparam int BC_OFFSET_LSB = 16;
  localparam int BC_ARRIVAL_LSB = 26;

  // field widths
  localparam int PASSES_BITS = 2;
  localparam int STRIP_BITS = 8;
  localparam int OFFSET_BITS = 10;
  localparam int LENGTH_BITS = 11;
  localparam int ARRIVAL_BITS = 24;

endpackage
