// ---------------------------------------------------------------------------
// mfa_tb_pkg.sv : frame bytes, tags and slot maps of the testbench
// ---------------------------------------------------------------------------
package mfa_tb_pkg;
  import mfa_pkg::ROW_WORDS;
  import mfa_pkg::JC_WORD;

  localparam int MAPS = 6;

  // injected faults
  localparam int FAULT_CRC    = 1;
  localparam int FAULT_MFAS   = 2;
  localparam int FAULT_OMFI   = 4;
  localparam int FAULT_NO_SOF = 8;

  // The OMFI byte is replaced by bits 15:8 of the fault word.
  localparam int FAULT_OMFI_BYTE = 16;

  // frame record flags
  localparam int MAY_ABSENT = 1;
  localparam int MAY_STOP   = 2;
  localparam int MAY_INSERT = 4;
  localparam int ANY_FRAME  = 8;
  localparam int NO_TAGS    = 16;

  // action codes
  localparam int ACT_END           = 0;
  localparam int ACT_WRITE         = 1;
  localparam int ACT_READ          = 2;
  localparam int ACT_MAP           = 3;
  localparam int ACT_MAP_DELTA     = 4;
  localparam int ACT_CORE_RESET    = 5;
  localparam int ACT_PENDING_RESET = 6;
  localparam int ACT_APB_RESET     = 7;
  localparam int ACT_POLL          = 8;
  localparam int ACT_FIGURE        = 9;
  localparam int ACT_MEASURE       = 10;
  localparam int ACT_RANGE         = 11;
  localparam int ACT_IRQ           = 12;

  // requests that meet, numbered apart from the codes above
  localparam int ACT_MEET_SYS_ALARM  = 20;
  localparam int ACT_MEET_SWAP       = 21;
  localparam int ACT_MEET_MBIST      = 22;
  localparam int ACT_MEET_PORT_ALARM = 23;
  localparam int ACT_MEET_RATE       = 24;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x * 32'h9E3779B1;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    return x;
  endfunction

  function automatic logic [7:0] map_entry(input int map_id, input int slot);
    case (map_id)
      1: return 8'h80 | 8'(slot);
      2: return 8'h80 | 8'((slot < 16) ? (slot + 5) % 16 : slot);
      3: return 8'h80 | 8'((slot == 5) ? 9 : slot);
      4: return 8'h80 | 8'(slot % 20);
      5: begin
        case (slot)
          3: return 8'hD0;
          4: return 8'hEC;
          5: return 8'hFF;
          default: return 8'h80 | 8'(slot);
        endcase
      end
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [6:0] entry_trib(input logic [7:0] entry);
    return entry[7] ? entry[6:0] : 7'h7F;
  endfunction

  function automatic logic [7:0] crc8(input logic [7:0] first, input logic [7:0] second);
    logic [15:0] bits;
    logic [7:0]  crc;
    logic        feedback;
    bits = {first, second};
    crc  = 8'h00;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc      = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h0D;
    end
    return crc;
  endfunction

  function automatic int read_offset(input int word, input int fraction, input bit full);
    longint numerator;
    if (full) return word;
    numerator = 64'd65536 * word + fraction - 1;
    return int'(numerator / fraction);
  endfunction

  // Line configuration of one port, as the case file gives it
  typedef struct {
    int port;
    int mfas0;
    int omfi0;
    int psi_map;
    int cm_base;
  } line_t;

  function automatic logic [13:0] cm_value(input line_t line, input int frame);
    int omfi;
    omfi = (line.omfi0 + frame) % 80;
    return 14'((line.cm_base + 'h101 * line.port + 7 * frame + omfi) & 'h3FFF);
  endfunction

  function automatic logic [7:0] psi_byte(input line_t line, input int frame);
    int number;
    number = (line.mfas0 + frame) & 'hFF;
    if (number == 0) return 8'h21;
    if (number >= 2 && number <= 81) return map_entry(line.psi_map, number - 2);
    return 8'h00;
  endfunction

  // Word `word` of line frame `frame`; lane i is bits 127-8i down to 120-8i
  function automatic logic [127:0] line_word(input line_t line, input int frame, input int word,
                                             input int faults);
    logic [127:0] data;
    logic [31:0]  key;
    logic [13:0]  cm;
    logic [7:0]   jc1;
    logic [7:0]   jc2;
    logic [7:0]   jc3;
    logic [7:0]   mfas;
    int           omfi;
    for (int group = 0; group < 4; group++) begin
      key = (32'(line.port & 15) << 28) ^ (32'(frame & 'hFFFF) << 12) ^ (32'(word & 'h3FF) << 2) ^ 32'(group);
      data[127 - 32 * group -: 32] = mix(key);
    end
    cm  = cm_value(line, frame);
    jc1 = cm[13:6];
    jc2 = {cm[5:0], 2'b00};
    jc3 = crc8(jc1, jc2);
    if (faults & FAULT_CRC) jc3 = jc3 ^ 8'h01;
    if (word == 0) begin
      mfas = 8'((line.mfas0 + frame) & 'hFF);
      if (faults & FAULT_MFAS) mfas = mfas ^ 8'h55;
      data[127:80]      = 48'hF6F6F6282828;
      data[127 - 8 * 6 -: 8] = mfas;
      data[127 - 8 * 7 -: 8] = 8'(line.port);
      data[127 - 8 * 8 -: 8] = 8'(frame >> 8);
      data[127 - 8 * 9 -: 8] = 8'(frame);
      data[7:0]         = jc1;
    end else if (word == ROW_WORDS) begin
      data[7:0] = jc2;
    end else if (word == 2 * ROW_WORDS) begin
      data[7:0] = jc3;
    end else if (word == JC_WORD) begin
      omfi = (line.omfi0 + frame) % 80;
      if (faults & FAULT_OMFI) omfi = (omfi + 7 + 13 * (frame % 4)) % 80;
      if (faults & FAULT_OMFI_BYTE) omfi = (faults >> 8) & 'hFF;
      data[15:8] = psi_byte(line, frame);
      data[7:0]  = 8'(omfi);
    end
    return data;
  endfunction

endpackage
