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

  // overhead positions
  localparam int JC2_WORD      = 239;
  localparam int JC3_WORD      = 478;
  localparam int OMFI_FRAMES   = 80;
  localparam int ROW_WORD_LAST = ROW_WORDS - 1;

  // slot groups of eight, one per lane residue
  localparam int SLOT_GROUPS = SLOTS / 8;

  // buffer addressing and fill
  localparam int ADDRESS_BITS  = 10;
  localparam int BANK_ROW_BITS = $clog2(BANK_WORDS);
  localparam int FILL_BITS     = 11;
  localparam int FILL_DELETE   = BUFFER_WORDS - SLIP_GUARD;
  localparam int FRAME_ENTRIES = 3;

  // register reset values
  localparam logic [15:0] RATE_FRACTION_RESET = 16'd47704;
  localparam logic [1:0]  MSI_ACCEPT_RESET    = 2'd3;
  localparam logic [15:0] PORT_ID_CODE        = 16'h4D46;

  // port disable hold, cycles
  localparam int DISABLE_HOLD = 8;

  // alarm bits
  localparam int ALARM_LOF           = 0;
  localparam int ALARM_LOM           = 1;
  localparam int ALARM_LOMFI         = 2;
  localparam int ALARM_SLIP_INSERT   = 3;
  localparam int ALARM_SLIP_DELETE   = 4;
  localparam int ALARM_UNDERRUN      = 5;
  localparam int ALARM_OVERRUN       = 6;
  localparam int ALARM_MSI_MISMATCH  = 7;
  localparam int ALARM_JC_CRC        = 8;
  localparam int ALARM_CADENCE_SHORT = 9;
  localparam int ALARM_OMFI_MISMATCH = 10;
  localparam int ALARM_BITS          = 11;

  // register word addresses
  localparam logic [9:0] REG_PORT_ID    = 10'h000;
  localparam logic [9:0] REG_RATE       = 10'h001;
  localparam logic [9:0] REG_STATUS     = 10'h002;
  localparam logic [9:0] REG_ALARM      = 10'h003;
  localparam logic [9:0] REG_ALARM_MASK = 10'h004;
  localparam logic [9:0] REG_SLIPS      = 10'h005;
  localparam logic [9:0] REG_READ_FRAME = 10'h006;
  localparam logic [9:0] REG_MSI_ACCEPT = 10'h007;
  localparam logic [9:0] REG_MBIST      = 10'h008;

  // register regions, cfg_addr[9:7]
  localparam logic [2:0] REGION_CONTROL     = 3'd0;
  localparam logic [2:0] REGION_STANDBY     = 3'd1;
  localparam logic [2:0] REGION_ACTIVE      = 3'd2;
  localparam logic [2:0] REGION_SLOT_STATE  = 3'd3;
  localparam logic [2:0] REGION_JC_STATE    = 3'd4;
  localparam logic [2:0] REGION_TRIB_STATUS = 3'd5;

  // MBIST targets: banks 0 to 3, slot state, JC history
  localparam int MBIST_SRAMS = 6;

  // configuration bus
  localparam int CFG_ADDR_BITS = 10;

  // levels and scan
  localparam int PORTS                = 8;
  localparam int PORT_SCAN_CHAINS     = 16;
  localparam int TOP_CORE_SCAN_CHAINS = 8;
  localparam int TOP_PCLK_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS      = PORTS * PORT_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_PCLK_SCAN_CHAINS;

  // top level
  localparam logic [31:0] TOP_ID_VALUE    = 32'h564D_4641;
  localparam int          FP_COUNT_BITS   = 11;
  localparam int          FP_WINDOW_MIN   = 1313;
  localparam int          FP_WINDOW_MAX   = 1314;
  localparam int          MULTIFRAME_SIZE = 80;
  localparam int          APB_ADDR_BITS   = 16;
  localparam int          TOP_REG_BITS    = 10;

endpackage
