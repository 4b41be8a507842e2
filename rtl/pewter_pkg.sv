package pewter_pkg;

  // event fields
  localparam int EVENT_WIDTH = 32;
  localparam int PIXEL_WIDTH = 21;
  localparam int COUNT_WIDTH = 5;
  localparam int REGION_WIDTH = 6;
  localparam int REGIONS = 64;

  // ring buffer
  localparam int RING_WORDS = 4096;
  localparam int RING_ADDR_WIDTH = 12;
  localparam int BANKS = 16;
  localparam int BANK_SELECT_WIDTH = 4;
  localparam int ROW_WIDTH = 8;
  localparam int WORD_WIDTH = 64;

  // frames and lags
  localparam int MAX_EVENTS = 4096;
  localparam int EVENT_COUNT_WIDTH = 13;
  localparam int LAGS = 32;
  localparam int LANES = 4;
  localparam int PASSES = 8;
  localparam int DIRECTORY_ENTRIES = 34;

  // read streams: 2j is lane j's cur stream, 2j+1 its lag stream
  localparam int STREAMS = 8;
  localparam int RETURN_DEPTH = 20;

  // accumulation
  localparam int REGION_SUM_WIDTH = 22;
  localparam int BAND_WIDTH = 32;
  localparam int FRAME_SUM_WIDTH = 28;
  localparam int PAIR_COUNT_WIDTH = 16;

  // band read index {lag-1, region pair}
  localparam int BAND_INDEX_WIDTH = 10;

  // scan chains: 0 top, 1 ingest, 2 to 5 lanes
  localparam int SCAN_CHAINS = 6;

endpackage
