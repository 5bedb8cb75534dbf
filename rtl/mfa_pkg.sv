// ---------------------------------------------------------------------------
// mfa_pkg.sv : sizes and codes shared by both levels
// ---------------------------------------------------------------------------
package mfa_pkg;

  // size driver
  localparam int TRIBUTARIES = 80;

  // ODU4 frame
  localparam int SLOTS       = 80;
  localparam int LANES       = 16;
  localparam int WORD_BITS   = 128;
  localparam int ROW_WORDS   = 239;
  localparam int FRAME_WORDS = 956;
  localparam int JC_WORD     = 717;

  // frame buffer
  localparam int BUFFER_WORDS = 1024;
  localparam int BANKS        = 4;
  localparam int BANK_WORDS   = 256;
  localparam int SLIP_GUARD   = 24;

  // tag widths
  localparam int SLOT_BITS  = 7;
  localparam int TRIB_BITS  = 7;
  localparam int CLASS_BITS = 2;
  localparam int CM_BITS    = 14;

  // byte classes
  localparam logic [1:0] CLASS_OVERHEAD = 2'd0;
  localparam logic [1:0] CLASS_PAYLOAD  = 2'd1;
  localparam logic [1:0] CLASS_STUFF    = 2'd2;
  localparam logic [1:0] CLASS_INVALID  = 2'd3;

  // tributary code of an unassigned slot
  localparam logic [6:0] TRIB_NONE = 7'h7f;

  // configuration bus
  localparam int CFG_ADDR_BITS = 10;

  // levels and scan
  localparam int PORTS                = 8;
  localparam int PORT_SCAN_CHAINS     = 16;
  localparam int TOP_CORE_SCAN_CHAINS = 8;
  localparam int TOP_PCLK_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS      = PORTS * PORT_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_PCLK_SCAN_CHAINS;

endpackage
