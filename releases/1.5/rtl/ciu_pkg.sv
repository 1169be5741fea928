package ciu_pkg;

  // sizes
  localparam int OUTSTANDING = 66;
  localparam int ENTRY_BITS = 7;
  localparam int LINE_BITS = 38;
  localparam int ADDR_BITS = 44;
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int CLASSES = 8;
  localparam int SLICES = 32;

  // header hold-off after a core reset, in clk cycles
  localparam int RESET_QUIET = 4096;

  // crossbar buffer depth per lane and bank, from the credit loop
  localparam int XBAR_DEPTH = 4;

  // directory input queue and arbiter queue per bank, each at least the credit loop
  localparam int DIR_INPUT_DEPTH = 4;
  localparam int CMD_QUEUE_DEPTH = 6;

  // header fields
  localparam int HDR_BITS = 160;
  localparam int HDR_ADDR_LSB = 0;
  localparam int HDR_COUNT_LSB = 44;
  localparam int HDR_TH = 56;
  localparam int HDR_PH_LSB = 57;
  localparam int HDR_TAG_LSB = 59;
  localparam int HDR_RID_LSB = 67;
  localparam int HDR_ATTR_LSB = 83;

  // line record from a lane to the crossbar
  typedef struct packed {
    logic [2:0] attr;
    logic metered;
    logic allocate;
    logic [2:0] cls;
    logic [4:0] slice;
    logic [ENTRY_BITS-1:0] entry;
    logic [6:0] count;
    logic [5:0] offset;
    logic [LINE_BITS-1:0] line;
  } line_t;

  localparam int LINE_REC_BITS = $bits(line_t);

  // line record with its lane, from the crossbar to a bank and from a bank to the arbiter
  typedef struct packed {
    logic [1:0] lane;
    line_t body;
  } bank_line_t;

  localparam int BANK_REC_BITS = $bits(bank_line_t);

  // command fields
  localparam int CMD_BITS = 136;
  localparam int CMD_USED_BITS = 89;

  typedef struct packed {
    logic metered;
    logic [2:0] attr;
    logic [ENTRY_BITS-1:0] entry;
    logic [1:0] lane;
    logic [15:0] way_mask;
    logic allocate;
    logic [2:0] cls;
    logic [4:0] slice;
    logic [6:0] count;
    logic [5:0] offset;
    logic [LINE_BITS-1:0] line;
  } command_t;

  // eviction notice kinds
  localparam logic [1:0] EVICT_NONE = 2'd0;
  localparam logic [1:0] EVICT_CLEAN = 2'd1;
  localparam logic [1:0] EVICT_DIRTY = 2'd2;
  localparam logic [1:0] EVICT_WRITEBACK_DONE = 2'd3;

  // configuration bus
  localparam int CFG_ADDR_BITS = 12;

endpackage
