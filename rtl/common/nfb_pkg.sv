// -----------------------------------------------------------------------------
// nfb_pkg.sv  Shared widths, sizes and types
// -----------------------------------------------------------------------------
package nfb_pkg;

  // ---------------------------------------------------------------------------
  // Lanes, banks and nodes
  // ---------------------------------------------------------------------------
  localparam int LANES           = 8;
  localparam int BANKS           = 4;
  localparam int BANK_BITS       = 2;
  localparam int NODE_BITS       = 26;
  localparam int BANK_NODE_BITS  = 24;
  localparam int SET_BITS        = 6;
  localparam int NODE_TAG_BITS   = 18;
  localparam int REQ_TAG_BITS    = 6;
  localparam int BEAT_BITS       = 256;

  // ---------------------------------------------------------------------------
  // Window, misses and deferral pool
  // ---------------------------------------------------------------------------
  localparam int WINDOW_ENTRIES  = 10;
  localparam int LIMIT_BITS      = 5;
  localparam int CREDIT_BITS     = 5;
  localparam int MISS_ENTRIES    = 8;
  localparam int MISS_INDEX_BITS = 3;
  localparam int POOL_SLOTS      = 64;
  localparam int POOL_INDEX_BITS = 6;
  localparam int ROOM_BITS       = 8;
  localparam int GROUP_BITS      = 82;

  // The top ignores a bank's defer_valid and miss_valid for this many cycles
  // after it pulses the accept: the pulse reaches the bank's input register one
  // cycle later, and the bank's answer comes back through its output register
  // and the top's input register.
  localparam int ACCEPT_BLANK_CYCLES = 3;
  localparam int PUSH_AFTER_CYCLES   = 7;
  localparam int LANE_QUEUE_ENTRIES  = 5;

  // ---------------------------------------------------------------------------
  // Configuration ring
  // ---------------------------------------------------------------------------
  localparam int COUNTER_BITS      = 16;
  localparam int HEAD_RING_BITS    = 8;
  localparam int HEAD_CONFIG_BITS  = 7;
  localparam int BANK_RING_BITS    = 64;
  localparam int BANK_CONFIG_BITS  = 1;
  localparam int BANK_STATUS_BITS  = 64;
  localparam int TAIL_RING_BITS    = 64;
  localparam int TAIL_STATUS_BITS  = 64;

  // head configuration field positions
  localparam int HEAD_COUNT_ENABLE = 0;
  localparam int HEAD_COUNT_CLEAR  = 1;
  localparam int HEAD_LIMIT_LSB    = 2;

  // bank configuration field positions
  localparam int BANK_INVALIDATE   = 0;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------
  typedef logic [NODE_BITS-1:0]       node_t;
  typedef logic [BANK_NODE_BITS-1:0]  bank_node_t;
  typedef logic [REQ_TAG_BITS-1:0]    req_tag_t;
  typedef logic [LANES-1:0]           lane_mask_t;
  typedef logic [BEAT_BITS-1:0]       beat_t;
  typedef logic [MISS_INDEX_BITS-1:0] miss_index_t;

endpackage
