// Ramie-XSW package

package ramie_pkg;

  // Path slots per ingress adapter (8 to 24)
  localparam int PATH_SLOTS = 8;
  localparam int SLOT_W = $clog2(PATH_SLOTS);

  // Adapters and paths
  localparam int ADAPTERS = 8;
  localparam int ADAPTER_W = 3;
  localparam int PATH_W = ADAPTER_W + SLOT_W;
  localparam int PATHS = ADAPTERS * PATH_SLOTS;

  // Beats and headers
  localparam int BEAT_W = 128;
  localparam int HOPID_W = 6;
  localparam int HOPIDS = 64;
  localparam int BEATS_W = 5;
  localparam int MAX_BEATS = 17;
  localparam int PRIORITY_W = 3;
  localparam int WEIGHT_W = 8;
  localparam int CREDIT_W = 6;

  // Beat counts that the top holds per path
  localparam int LIST_DEPTH = 4;
  localparam int LIST_W = $clog2(LIST_DEPTH + 1);

  // Queue memory
  localparam int BLOCKS = 128;
  localparam int BLOCK_W = 7;
  localparam int BANK_ROWS = 256;
  localparam int BANK_ADDR_W = 8;

  // Table entry fields
  localparam int TABLE_W = 28;
  localparam int SLOT_FIELD_W = 5;

  // Egress side
  localparam int EGRESS_SKID = 8;
  localparam int EGRESS_BUFFER_BEATS = 512;

  // Clock sections
  // A section sleeps after this many idle cycles, longer than any gap inside a burst.
  localparam int IDLE_CYCLES = 64;
  localparam int WAKE_FIFO_DEPTH = 3;
  localparam int WAKE_PTR_W = $clog2(WAKE_FIFO_DEPTH);

  // Configuration ring
  localparam int RING_W = 16;
  localparam int CFG_ADDR_W = 16;
  localparam int CFG_DATA_W = 32;

endpackage
