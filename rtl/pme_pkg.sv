// ============================================================================
// pme_pkg.sv : common widths, codes and structs
// ============================================================================

package pme_pkg;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------

  localparam int HOST_TAG_WIDTH    = 16;
  localparam int HOST_ADDR_WIDTH   = 46;
  localparam int HEADER_ADDR_WIDTH = 40;
  localparam int HPN_WIDTH         = 34;
  localparam int LINE_WIDTH        = 6;
  localparam int FRAME_WIDTH       = 28;
  localparam int TARGET_WIDTH      = 29;
  localparam int LINE_ADDR_WIDTH   = 34;
  localparam int TIER_TAG_WIDTH    = 18;
  localparam int TIER_ID_WIDTH     = 16;
  localparam int DATA_WIDTH        = 512;
  localparam int WMASK_WIDTH       = 64;
  localparam int ENTRY_WIDTH       = 64;
  localparam int COOKIE_WIDTH      = 16;
  localparam int OPCODE_WIDTH      = 2;
  localparam int STATUS_WIDTH      = 3;
  localparam int SLOTS_WIDTH       = 7;
  localparam int AXI_ADDR_WIDTH    = 12;
  localparam int AXI_DATA_WIDTH    = 32;

  // --------------------------------------------------------------------------
  // Queue depths
  // --------------------------------------------------------------------------

  localparam int FIFO_DEPTH       = 16;
  localparam int CMD_QUEUE_DEPTH  = 8;
  localparam int CPL_QUEUE_DEPTH  = 16;
  localparam int TIER_QUEUE_DEPTH = 8;

  // --------------------------------------------------------------------------
  // Tier tag sources, bits 17:16
  // --------------------------------------------------------------------------

  localparam logic [1:0] SOURCE_HOST  = 2'b00;
  localparam logic [1:0] SOURCE_COPY  = 2'b01;
  localparam logic [1:0] SOURCE_TABLE = 2'b10;

  // --------------------------------------------------------------------------
  // Command opcodes and completion status
  // --------------------------------------------------------------------------

  localparam logic [OPCODE_WIDTH-1:0] OPCODE_MIGRATE     = 2'd1;
  localparam logic [OPCODE_WIDTH-1:0] OPCODE_TABLE_WRITE = 2'd2;

  localparam logic [STATUS_WIDTH-1:0] STATUS_DONE   = 3'd0;
  localparam logic [STATUS_WIDTH-1:0] STATUS_BUSY   = 3'd1;
  localparam logic [STATUS_WIDTH-1:0] STATUS_PARITY = 3'd2;

  // --------------------------------------------------------------------------
  // AXI responses
  // --------------------------------------------------------------------------

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // --------------------------------------------------------------------------
  // Register offsets
  // --------------------------------------------------------------------------

  localparam logic [AXI_ADDR_WIDTH-1:0] REG_ID            = 12'h000;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_CONFIG        = 12'h004;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_TABLE_BASE_LO = 12'h010;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_TABLE_BASE_HI = 12'h014;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_CMD_HPN_LO    = 12'h020;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_CMD_HPN_HI    = 12'h024;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_CMD_SRC       = 12'h028;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_CMD_DST       = 12'h02C;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_CMD_COOKIE    = 12'h030;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_CMD_PUSH      = 12'h034;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_CMD_STATUS    = 12'h038;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_CPL_POP       = 12'h040;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_CPL_COUNT     = 12'h044;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_ERR_STATUS    = 12'h048;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_HOST_REQS     = 12'h080;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_CACHE_MISSES  = 12'h084;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_COMMITS       = 12'h088;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_DROPPED_RSP   = 12'h08C;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_ACTIVE_SLOTS  = 12'h090;
  localparam logic [AXI_ADDR_WIDTH-1:0] REG_CACHE_ERRORS  = 12'h094;

  localparam logic [AXI_DATA_WIDTH-1:0] ID_VALUE = 32'h504D_0003;

  // --------------------------------------------------------------------------
  // Structs
  // --------------------------------------------------------------------------

  // Host request header, 57 bits
  typedef struct packed {
    logic                         write;
    logic [HOST_TAG_WIDTH-1:0]    tag;
    logic [HEADER_ADDR_WIDTH-1:0] addr;
  } header_t;

  // Command queue entry, 110 bits
  typedef struct packed {
    logic [OPCODE_WIDTH-1:0] op;
    logic [HPN_WIDTH-1:0]    hpn;
    logic [TARGET_WIDTH-1:0] src;
    logic [TARGET_WIDTH-1:0] dst;
    logic [COOKIE_WIDTH-1:0] cookie;
  } command_t;

  // Completion queue entry, 19 bits
  typedef struct packed {
    logic [STATUS_WIDTH-1:0] status;
    logic [COOKIE_WIDTH-1:0] cookie;
  } completion_t;

  // Tier request queue entry, 181 bits
  typedef struct packed {
    logic                       write;
    logic [LINE_ADDR_WIDTH-1:0] addr;
    logic [TIER_TAG_WIDTH-1:0]  tag;
    logic [WMASK_WIDTH-1:0]     wmask;
    logic [ENTRY_WIDTH-1:0]     wentry;
  } tier_request_t;

endpackage
