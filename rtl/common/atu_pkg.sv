// Shared formats and constants of the address translator
package atu_pkg;

  // Sizes
  localparam int PORTS = 4;
  localparam int SLICES = 4;
  localparam int CHANNELS = 4;
  localparam int HDR_W = 104;
  localparam int FAULT_W = 32;
  localparam int CMD_W = 96;
  localparam int LINE_W = 512;
  localparam int LINES_PER_BLOCK = 32768;
  localparam int BATCH_LINES = 64;

  // Request header fields
  localparam int HDR_ADDR_LSB = 0;
  localparam int HDR_SRC_LSB = 52;
  localparam int HDR_TAG_LSB = 64;
  localparam int HDR_OPC_LSB = 80;

  // Fabric address fields
  localparam int FA_WINDOW_LSB = 40;
  localparam int FA_SEGMENT_LSB = 32;
  localparam int FA_SLICE_LSB = 30;
  localparam int FA_BLOCK_LSB = 21;
  localparam int FA_LINE_LSB = 6;

  // Fault codes
  localparam logic [3:0] FAULT_NONE = 4'd0;
  localparam logic [3:0] FAULT_OUT_OF_WINDOW = 4'd1;
  localparam logic [3:0] FAULT_UNMAPPED = 4'd2;
  localparam logic [3:0] FAULT_REFUSED = 4'd3;
  localparam logic [3:0] FAULT_ECC = 4'd4;

  // Table port operations
  localparam logic [2:0] TBL_WR_ENTRY = 3'd0;
  localparam logic [2:0] TBL_WR_DIR = 3'd1;
  localparam logic [2:0] TBL_WR_WORD = 3'd2;
  localparam logic [2:0] TBL_RD_ENTRY = 3'd3;
  localparam logic [2:0] TBL_RD_DIR = 3'd4;
  localparam logic [2:0] TBL_WR_MEDIA = 3'd5;

  typedef struct packed {
    logic [23:0] opcode;
    logic [15:0] tag;
    logic [11:0] source;
    logic [51:0] address;
  } request_header_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [11:0] source;
    logic [3:0] code;
  } fault_t;

  typedef struct packed {
    logic [23:0] opcode;
    logic [15:0] tag;
    logic [11:0] source;
    logic [34:0] media_address;
    logic [1:0] ingress_port;
    logic migrated;
    logic corrected;
    logic copy;
    logic [3:0] reserved;
  } command_t;

  typedef struct packed {
    logic valid;
    logic writable;
    logic [11:0] owner;
    logic [13:0] media_block;
  } table_entry_t;

  typedef struct packed {
    logic valid;
    logic writable;
    logic [7:0] reserved;
    logic [11:0] base;
    logic [9:0] count;
  } directory_word_t;

  // Migration broadcast, the same at every slice
  typedef struct packed {
    logic active;
    logic fence;
    logic invalidate;
    logic [1:0] block_slice;
    logic [16:0] block;
    logic [13:0] old_media_block;
    logic [13:0] new_media_block;
    logic [15:0] watermark;
    logic [15:0] read_pointer;
    logic [11:0] window_base;
  } broadcast_t;

  localparam int BROADCAST_W = $bits(broadcast_t);

endpackage
