// ---------------------------------------------------------------------------
// vellum_mfa_tb.sv : self-checking testbench of both levels
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module vellum_mfa_tb;
  import mfa_pkg::*;
  import mfa_tb_pkg::*;

  localparam int MAX_PULSES  = 160;
  localparam int MAX_ACTIONS = 2048;
  localparam int MAX_SHIFTS  = 4;
  localparam int MAX_ERRORS  = 30;

  // ---------------------------------------------------------------------------
  // clocks and resets
  // ---------------------------------------------------------------------------
  real  period_ns;
  logic core_clk;
  logic pclk;
  logic core_rst_n;
  logic presetn;

  initial begin
    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever #5.0 pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // design under test
  // ---------------------------------------------------------------------------
  logic [PORTS*WORD_BITS-1:0]        line_data;
  logic [PORTS-1:0]                  line_valid;
  logic [PORTS-1:0]                  line_sof;
  logic [PORTS*WORD_BITS-1:0]        tdm_data;
  logic [PORTS-1:0]                  tdm_valid;
  logic [PORTS-1:0]                  tdm_sof;
  logic [PORTS*LANES*SLOT_BITS-1:0]  tdm_slot;
  logic [PORTS*LANES*TRIB_BITS-1:0]  tdm_trib;
  logic [PORTS*LANES*CLASS_BITS-1:0] tdm_class;
  logic [PORTS-1:0]                  tdm_jc_valid;
  logic [PORTS*SLOT_BITS-1:0]        tdm_jc_slot;
  logic [PORTS*TRIB_BITS-1:0]        tdm_jc_trib;
  logic [PORTS*CM_BITS-1:0]          tdm_jc_cm;
  logic [PORTS-1:0]                  tdm_jc_err;
  logic                              sys_fp;
  logic                              sys_mfp;
  logic                              apb_psel;
  logic                              apb_penable;
  logic                              apb_pwrite;
  logic [15:0]                       apb_paddr;
  logic [31:0]                       apb_pwdata;
  logic [31:0]                       apb_prdata;
  logic                              apb_pready;
  logic                              apb_pslverr;
  logic                              irq;
  logic                              test_mode;
  logic                              scan_en;
  logic [TOP_SCAN_CHAINS-1:0]        scan_in;
  logic [TOP_SCAN_CHAINS-1:0]        scan_out;

  vellum_mfa dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .line_data    (line_data),
    .line_valid   (line_valid),
    .line_sof     (line_sof),
    .tdm_data     (tdm_data),
    .tdm_valid    (tdm_valid),
    .tdm_sof      (tdm_sof),
    .tdm_slot     (tdm_slot),
    .tdm_trib     (tdm_trib),
    .tdm_class    (tdm_class),
    .tdm_jc_valid (tdm_jc_valid),
    .tdm_jc_slot  (tdm_jc_slot),
    .tdm_jc_trib  (tdm_jc_trib),
    .tdm_jc_cm    (tdm_jc_cm),
    .tdm_jc_err   (tdm_jc_err),
    .sys_fp       (sys_fp),
    .sys_mfp      (sys_mfp),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // run description
  // ---------------------------------------------------------------------------
  string test_name;
  int    run_end;
  int    watchdog;
  int    pulse_first;
  int    pulse_count;
  int    pulse_mode;
  int    mfp_first;
  int    stretch_index;
  int    stretch_cycles;
  int    pulse_cycle [MAX_PULSES];
  bit    pulse_mfp   [MAX_PULSES];
  int    early_count;
  int    early_cycle [8];

  // Reset cuts of the justification sideband: a pulse and the ports whose
  // sidebands of that pulse leave one cycle apart, in that order
  localparam int MAX_JC_CUTS = 4;
  int    jc_cut_count;
  int    jc_cut_pulse [MAX_JC_CUTS];
  int    jc_cut_order [MAX_JC_CUTS][PORTS];

  // line stimulus
  bit     line_on       [PORTS];
  int     line_start    [PORTS];
  longint line_num      [PORTS];
  longint line_den      [PORTS];
  int     line_amp      [PORTS];
  int     line_half     [PORTS];
  line_t  line_cfg      [PORTS];
  int     shift_count   [PORTS];
  int     shift_cycle   [PORTS][MAX_SHIFTS];
  int     shift_words   [PORTS][MAX_SHIFTS];
  int     cut_length    [int];
  int     fault_bits    [int];

  // expected frames, one record a port and pulse
  bit rec_on     [PORTS][MAX_PULSES];
  int rec_flags  [PORTS][MAX_PULSES];
  int rec_tok_a  [PORTS][MAX_PULSES];
  int rec_tok_b  [PORTS][MAX_PULSES];
  int rec_inv_lo [PORTS][MAX_PULSES];
  int rec_inv_hi [PORTS][MAX_PULSES];
  int rec_map    [PORTS][MAX_PULSES];
  int rec_frac   [PORTS][MAX_PULSES];
  int rec_full   [PORTS][MAX_PULSES];
  int rec_jc_chk [PORTS][MAX_PULSES];
  int rec_jc_slot[PORTS][MAX_PULSES];
  int rec_jc_trib[PORTS][MAX_PULSES];
  int rec_jc_cm  [PORTS][MAX_PULSES];
  int rec_jc_err [PORTS][MAX_PULSES];

  // actions
  int action_count;
  int act_time     [MAX_ACTIONS];
  int act_deadline [MAX_ACTIONS];
  int act_kind     [MAX_ACTIONS];
  int act_arg      [MAX_ACTIONS][5];

  // expected tags by word position
  logic [LANES*SLOT_BITS-1:0]  tag_slot  [FRAME_WORDS];
  logic [LANES*CLASS_BITS-1:0] tag_class [FRAME_WORDS];
  logic [LANES*TRIB_BITS-1:0]  tag_trib  [MAPS][FRAME_WORDS];

  // ---------------------------------------------------------------------------
  // errors
  // ---------------------------------------------------------------------------
  int  error_count;
  int  cycle;
  int  rel;
  int  t0;
  bit  started;
  bit  ended;
  bit  case_ok;
  bit  checking;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS) $error("[%0d] %s", rel, message);
    if (error_count == MAX_ERRORS) abort("too many errors, stopping");
  endtask

  // ---------------------------------------------------------------------------
  // case file
  // ---------------------------------------------------------------------------
  function automatic int key_of(input int port, input int frame);
    return (port << 20) | frame;
  endfunction

  task automatic abort(input string message);
    $display("%s", message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic read_case(input string path, output bit ok);
    int    fd;
    int    count;
    string word;
    string rest;
    int    v[16];
    ok = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      abort({"cannot open ", path});
      return;
    end
    count = $fgets(rest, fd);
    if (count == 0 || rest.substr(0, 0) != "#") begin
      abort({path, ": no generator line"});
      return;
    end
    forever begin
      count = $fscanf(fd, "%s", word);
      if (count != 1) begin
        abort({path, ": unexpected end"});
        return;
      end
      if (word == "end") break;
      if (word == "run") begin
        count = $fscanf(fd, "%d %d", run_end, watchdog);
      end else if (word == "pulses") begin
        count = $fscanf(fd, "%d %d %d %d %d %d", pulse_first, pulse_count, pulse_mode, mfp_first,
                        stretch_index, stretch_cycles);
        if (pulse_count > MAX_PULSES) begin
          abort($sformatf("%s: %0d pulses, at most %0d", path, pulse_count, MAX_PULSES));
          return;
        end
      end else if (word == "line") begin
        count = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d", v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9]);
        line_on[v[0]]          = 1'b1;
        line_start[v[0]]       = v[1];
        line_num[v[0]]         = v[2];
        line_den[v[0]]         = v[3];
        line_amp[v[0]]         = v[4];
        line_half[v[0]]        = v[5];
        line_cfg[v[0]].port    = v[0];
        line_cfg[v[0]].mfas0   = v[6];
        line_cfg[v[0]].omfi0   = v[7];
        line_cfg[v[0]].psi_map = v[8];
        line_cfg[v[0]].cm_base = v[9];
      end else if (word == "early") begin
        count = $fscanf(fd, "%d", v[0]);
        early_cycle[early_count] = v[0];
        early_count++;
      end else if (word == "mfp") begin
        count = $fscanf(fd, "%d", v[0]);
        pulse_mfp[v[0]] = 1'b1;
      end else if (word == "jccut") begin
        count = $fscanf(fd, "%d %d %d %d %d %d %d %d %d", v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8]);
        if (count != 1 + PORTS) begin
          abort($sformatf("%s: jccut record with %0d of %0d fields", path, count, 1 + PORTS));
          return;
        end
        if (jc_cut_count == MAX_JC_CUTS) begin
          abort($sformatf("%s: more than %0d jccut records", path, MAX_JC_CUTS));
          return;
        end
        jc_cut_pulse[jc_cut_count] = v[0];
        for (int i = 0; i < PORTS; i++) jc_cut_order[jc_cut_count][i] = v[1 + i];
        jc_cut_count++;
      end else if (word == "cut") begin
        count = $fscanf(fd, "%d %d %d", v[0], v[1], v[2]);
        cut_length[key_of(v[0], v[1])] = v[2];
      end else if (word == "fault") begin
        count = $fscanf(fd, "%d %d %d", v[0], v[1], v[2]);
        fault_bits[key_of(v[0], v[1])] = v[2];
      end else if (word == "shift") begin
        count = $fscanf(fd, "%d %d %d", v[0], v[1], v[2]);
        shift_cycle[v[0]][shift_count[v[0]]] = v[1];
        shift_words[v[0]][shift_count[v[0]]] = v[2];
        shift_count[v[0]]++;
      end else if (word == "frame") begin
        count = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                        v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9], v[10], v[11], v[12], v[13], v[14]);
        rec_on[v[0]][v[1]]      = 1'b1;
        rec_flags[v[0]][v[1]]   = v[2];
        rec_tok_a[v[0]][v[1]]   = v[3];
        rec_tok_b[v[0]][v[1]]   = v[4];
        rec_inv_lo[v[0]][v[1]]  = v[5];
        rec_inv_hi[v[0]][v[1]]  = v[6];
        rec_map[v[0]][v[1]]     = v[7];
        rec_frac[v[0]][v[1]]    = v[8];
        rec_full[v[0]][v[1]]    = v[9];
        rec_jc_chk[v[0]][v[1]]  = v[10];
        rec_jc_slot[v[0]][v[1]] = v[11];
        rec_jc_trib[v[0]][v[1]] = v[12];
        rec_jc_cm[v[0]][v[1]]   = v[13];
        rec_jc_err[v[0]][v[1]]  = v[14];
      end else if (word == "act") begin
        count = $fscanf(fd, "%d %d %d %d %d %d %d %d", v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7]);
        act_time[action_count]     = v[0];
        act_deadline[action_count] = v[1];
        act_kind[action_count]     = v[2];
        for (int i = 0; i < 5; i++) act_arg[action_count][i] = v[3 + i];
        action_count++;
      end else begin
        abort({path, ": unknown record ", word});
        return;
      end
    end
    $fclose(fd);
    ok = 1'b1;
  endtask

  task automatic build_tables();
    int accumulator;
    int row;
    int column;
    int slot;
    accumulator = 0;
    for (int j = 0; j < pulse_count; j++) begin
      if (j == 0) pulse_cycle[j] = pulse_first;
      else begin
        if (pulse_mode == 1) pulse_cycle[j] = pulse_cycle[j - 1] + 956;
        else begin
          accumulator += 65;
          if (accumulator >= 100) begin
            accumulator -= 100;
            pulse_cycle[j] = pulse_cycle[j - 1] + 1314;
          end else begin
            pulse_cycle[j] = pulse_cycle[j - 1] + 1313;
          end
        end
        if (j - 1 == stretch_index) pulse_cycle[j] += stretch_cycles;
      end
    end
    for (int k = 0; k < FRAME_WORDS; k++) begin
      row = k / ROW_WORDS;
      for (int lane = 0; lane < LANES; lane++) begin
        column = 16 * (k % ROW_WORDS) + lane + 1;
        if (column <= 16) begin
          tag_class[k][2*lane +: 2] = 2'd0;
          tag_slot[k][7*lane +: 7]  = 7'd0;
          for (int m = 0; m < MAPS; m++) tag_trib[m][k][7*lane +: 7] = 7'h7F;
        end else if (column <= 3816) begin
          slot = (3800 * row + column - 17) % 80;
          tag_class[k][2*lane +: 2] = 2'd1;
          tag_slot[k][7*lane +: 7]  = 7'(slot);
          for (int m = 0; m < MAPS; m++) tag_trib[m][k][7*lane +: 7] = entry_trib(map_entry(m, slot));
        end else begin
          tag_class[k][2*lane +: 2] = 2'd2;
          tag_slot[k][7*lane +: 7]  = 7'd0;
          for (int m = 0; m < MAPS; m++) tag_trib[m][k][7*lane +: 7] = 7'h7F;
        end
      end
    end
  endtask

  function automatic bit mfp_at(input int index);
    return pulse_mfp[index] || (mfp_first >= 0 && index >= mfp_first && (index - mfp_first) % 80 == 0);
  endfunction

  // ---------------------------------------------------------------------------
  // line sources
  // ---------------------------------------------------------------------------
  int     line_sent   [PORTS];
  int     line_frame  [PORTS];
  int     line_word_i [PORTS];
  int     line_shift  [PORTS];
  int     line_shifti [PORTS];

  function automatic int frame_length(input int port, input int frame);
    if (cut_length.exists(key_of(port, frame))) return cut_length[key_of(port, frame)];
    return FRAME_WORDS;
  endfunction

  function automatic int faults_of(input int port, input int frame);
    if (fault_bits.exists(key_of(port, frame))) return fault_bits[key_of(port, frame)];
    return 0;
  endfunction

  task automatic drive_line(input int port);
    longint elapsed;
    longint target;
    int     faults;
    line_valid[port] = 1'b0;
    line_sof[port]   = 1'b0;
    line_data[WORD_BITS*port +: WORD_BITS] = '0;
    if (!line_on[port] || rel < line_start[port]) return;
    while (line_shifti[port] < shift_count[port] && shift_cycle[port][line_shifti[port]] <= rel) begin
      line_shift[port] += shift_words[port][line_shifti[port]];
      line_shifti[port]++;
    end
    elapsed = rel - line_start[port];
    target  = ((elapsed + 1) * line_num[port]) / line_den[port] + line_shift[port];
    if (line_half[port] > 0 && ((elapsed / line_half[port]) % 2) == 1) target += line_amp[port];
    if (line_sent[port] < target) begin
      faults = faults_of(port, line_frame[port]);
      line_valid[port] = 1'b1;
      line_sof[port]   = (line_word_i[port] == 0) && !(faults & FAULT_NO_SOF);
      line_data[WORD_BITS*port +: WORD_BITS] = line_word(line_cfg[port], line_frame[port], line_word_i[port], faults);
      line_sent[port]++;
      line_word_i[port]++;
      if (line_word_i[port] == frame_length(port, line_frame[port])) begin
        line_frame[port]++;
        line_word_i[port] = 0;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // east port monitors
  // ---------------------------------------------------------------------------
  bit mon_active  [PORTS];
  int mon_pulse   [PORTS];
  int mon_word    [PORTS];
  int mon_next    [PORTS];
  int mon_token   [PORTS];
  int mon_invalid [PORTS];
  bit mon_stopped [PORTS];
  int frames_read [PORTS];
  int frames_ins  [PORTS];
  bit jc_seen     [PORTS][MAX_PULSES];
  int words_seen  [PORTS];
  int out_pulse;
  int sent_pulse;

  // throughput window
  bit     measuring;
  int     measure_from;
  int     measure_to;
  int     measure_figure;
  longint measure_words;

  function automatic bit zero_outputs(input int port);
    return tdm_sof[port] === 1'b0
        && tdm_data[WORD_BITS*port +: WORD_BITS] === '0
        && tdm_slot[LANES*SLOT_BITS*port +: LANES*SLOT_BITS] === '0
        && tdm_trib[LANES*TRIB_BITS*port +: LANES*TRIB_BITS] === '0
        && tdm_class[LANES*CLASS_BITS*port +: LANES*CLASS_BITS] === '0
        && tdm_jc_valid[port] === 1'b0;
  endfunction

  function automatic bit zero_sideband(input int port);
    return tdm_jc_slot[SLOT_BITS*port +: SLOT_BITS] === '0
        && tdm_jc_trib[TRIB_BITS*port +: TRIB_BITS] === '0
        && tdm_jc_cm[CM_BITS*port +: CM_BITS] === '0
        && tdm_jc_err[port] === 1'b0;
  endfunction

  function automatic bit invalid_word(input int port);
    return tdm_data[WORD_BITS*port +: WORD_BITS] === '0
        && tdm_class[LANES*CLASS_BITS*port +: LANES*CLASS_BITS] === '1
        && tdm_slot[LANES*SLOT_BITS*port +: LANES*SLOT_BITS] === '0
        && tdm_trib[LANES*TRIB_BITS*port +: LANES*TRIB_BITS] === '1;
  endfunction

  task automatic start_frame(input int port, input int index);
    if (mon_active[port] && !mon_stopped[port])
      fail($sformatf("port %0d: frame of pulse %0d still running at pulse %0d", port, mon_pulse[port], index));
    mon_active[port]  = rec_on[port][index];
    mon_pulse[port]   = index;
    mon_word[port]    = 0;
    mon_next[port]    = pulse_cycle[index] + 10;
    mon_token[port]   = -2;
    mon_invalid[port] = FRAME_WORDS;
    mon_stopped[port] = 1'b0;
  endtask

  task automatic check_word(input int port);
    int           index;
    int           word;
    int           seen_frame;
    int           seen_port;
    logic [127:0] expected;
    bit           invalid;
    index = mon_pulse[port];
    word  = mon_word[port];
    invalid = invalid_word(port);
    if (tdm_sof[port] !== (word == 0))
      fail($sformatf("port %0d pulse %0d word %0d: tdm_sof %b", port, index, word, tdm_sof[port]));
    if (word == 0) begin
      if (invalid) begin
        if (rec_flags[port][index] & MAY_INSERT) mon_token[port] = -1;
        else if (rec_inv_lo[port][index] == 0) mon_token[port] = rec_tok_a[port][index];
        else fail($sformatf("port %0d pulse %0d: inserted frame, expected frame %0d", port, index, rec_tok_a[port][index]));
      end else begin
        seen_port  = tdm_data[WORD_BITS*port + 127 - 8*7 -: 8];
        seen_frame = {tdm_data[WORD_BITS*port + 127 - 8*8 -: 8], tdm_data[WORD_BITS*port + 127 - 8*9 -: 8]};
        if (seen_port != port)
          fail($sformatf("port %0d pulse %0d: word 0 carries port %0d", port, index, seen_port));
        if (!(rec_flags[port][index] & ANY_FRAME) && seen_frame != rec_tok_a[port][index] && seen_frame != rec_tok_b[port][index])
          fail($sformatf("port %0d pulse %0d: frame %0d, expected %0d or %0d%s", port, index, seen_frame,
                         rec_tok_a[port][index], rec_tok_b[port][index],
                         (rec_flags[port][index] & MAY_INSERT) ? " or an insert" : ""));
        mon_token[port] = seen_frame;
      end
    end
    if (mon_token[port] == -1) begin
      if (!invalid) fail($sformatf("port %0d pulse %0d word %0d: inserted frame carries data", port, index, word));
      if (word == 0) frames_ins[port]++;
    end else if (invalid) begin
      if (mon_invalid[port] == FRAME_WORDS) begin
        mon_invalid[port] = word;
        if (word < rec_inv_lo[port][index] || word > rec_inv_hi[port][index])
          fail($sformatf("port %0d pulse %0d: invalid from word %0d, expected %0d to %0d", port, index, word,
                         rec_inv_lo[port][index], rec_inv_hi[port][index]));
      end
    end else begin
      if (mon_invalid[port] != FRAME_WORDS)
        fail($sformatf("port %0d pulse %0d word %0d: valid word after invalid word %0d", port, index, word, mon_invalid[port]));
      expected = line_word(line_cfg[port], mon_token[port], word, faults_of(port, mon_token[port]));
      if (tdm_data[WORD_BITS*port +: WORD_BITS] !== expected)
        fail($sformatf("port %0d pulse %0d word %0d of frame %0d: data %h, expected %h", port, index, word,
                       mon_token[port], tdm_data[WORD_BITS*port +: WORD_BITS], expected));
      if (tdm_class[LANES*CLASS_BITS*port +: LANES*CLASS_BITS] !== tag_class[word]
          || tdm_slot[LANES*SLOT_BITS*port +: LANES*SLOT_BITS] !== tag_slot[word])
        fail($sformatf("port %0d pulse %0d word %0d: class %h slot %h, expected %h %h", port, index, word,
                       tdm_class[LANES*CLASS_BITS*port +: LANES*CLASS_BITS], tdm_slot[LANES*SLOT_BITS*port +: LANES*SLOT_BITS],
                       tag_class[word], tag_slot[word]));
      if (!(rec_flags[port][index] & NO_TAGS)
          && tdm_trib[LANES*TRIB_BITS*port +: LANES*TRIB_BITS] !== tag_trib[rec_map[port][index]][word])
        fail($sformatf("port %0d pulse %0d word %0d: tributaries %h, expected %h (map %0d)", port, index, word,
                       tdm_trib[LANES*TRIB_BITS*port +: LANES*TRIB_BITS], tag_trib[rec_map[port][index]][word],
                       rec_map[port][index]));
      words_seen[port]++;
    end

    // justification sideband with word 717
    if (word == JC_WORD && tdm_jc_valid[port] === 1'b1) jc_seen[port][index] = 1'b1;
    if (word == JC_WORD && mon_token[port] >= 0) begin
      if (rec_jc_chk[port][index] == 1) begin
        if (tdm_jc_valid[port] !== 1'b1
            || tdm_jc_slot[SLOT_BITS*port +: SLOT_BITS] !== 7'(rec_jc_slot[port][index])
            || tdm_jc_trib[TRIB_BITS*port +: TRIB_BITS] !== 7'(rec_jc_trib[port][index])
            || tdm_jc_cm[CM_BITS*port +: CM_BITS] !== 14'(rec_jc_cm[port][index])
            || tdm_jc_err[port] !== 1'(rec_jc_err[port][index]))
          fail($sformatf("port %0d pulse %0d: sideband %b slot %0d trib %0d cm %h err %b, expected slot %0d trib %0d cm %h err %0d",
                         port, index, tdm_jc_valid[port], tdm_jc_slot[SLOT_BITS*port +: SLOT_BITS],
                         tdm_jc_trib[TRIB_BITS*port +: TRIB_BITS], tdm_jc_cm[CM_BITS*port +: CM_BITS], tdm_jc_err[port],
                         rec_jc_slot[port][index], rec_jc_trib[port][index], rec_jc_cm[port][index], rec_jc_err[port][index]));
      end else if (rec_jc_chk[port][index] == 2 && tdm_jc_valid[port] !== 1'b0) begin
        fail($sformatf("port %0d pulse %0d: sideband without a decoded JC", port, index));
      end
    end else if (tdm_jc_valid[port] !== 1'b0) begin
      fail($sformatf("port %0d pulse %0d word %0d: sideband away from word 717", port, index, word));
    end

    if (word == FRAME_WORDS - 1 && mon_token[port] >= 0) begin
      frames_read[port]++;
      if (mon_invalid[port] == FRAME_WORDS && rec_inv_hi[port][index] < FRAME_WORDS)
        fail($sformatf("port %0d pulse %0d: frame %0d read whole, expected invalid from word %0d",
                       port, index, mon_token[port], rec_inv_lo[port][index]));
    end
  endtask

  task automatic monitor_port(input int port);
    int index;
    bit expected;
    if (tdm_valid[port] === 1'b0) begin
      if (!zero_outputs(port)) fail($sformatf("port %0d: outputs not 0 while tdm_valid is 0", port));
    end
    if (tdm_jc_valid[port] === 1'b0 && !zero_sideband(port))
      fail($sformatf("port %0d: sideband not 0 while tdm_jc_valid is 0", port));
    if (tdm_valid[port] !== 1'b0 && tdm_valid[port] !== 1'b1)
      fail($sformatf("port %0d: tdm_valid unknown", port));

    index = mon_pulse[port];
    expected = mon_active[port] && !mon_stopped[port] && rel == mon_next[port];
    if (expected) begin
      if (tdm_valid[port] !== 1'b1) begin
        if ((rec_flags[port][index] & MAY_STOP) || (mon_word[port] == 0 && (rec_flags[port][index] & MAY_ABSENT))) begin
          mon_stopped[port] = 1'b1;
        end else begin
          fail($sformatf("port %0d pulse %0d: word %0d missing", port, index, mon_word[port]));
          mon_stopped[port] = 1'b1;
        end
      end else begin
        check_word(port);
        if (measuring && rel >= measure_from && rel < measure_to && !invalid_word(port)) measure_words++;
        mon_word[port]++;
        if (mon_word[port] == FRAME_WORDS) mon_active[port] = 1'b0;
        else mon_next[port] = pulse_cycle[index] + 10
                              + read_offset(mon_word[port], rec_frac[port][index], rec_full[port][index] != 0);
      end
    end else if (tdm_valid[port] === 1'b1) begin
      fail($sformatf("port %0d: tdm_valid outside the read cadence (pulse %0d, word %0d)", port, index, mon_word[port]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // cycle loop: system pulses, line words and checks
  // ---------------------------------------------------------------------------
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (started) begin
      rel = cycle - t0;
      sys_fp  = 1'b0;
      sys_mfp = 1'b0;
      if (sent_pulse < pulse_count && rel == pulse_cycle[sent_pulse]) begin
        sys_fp  = 1'b1;
        sys_mfp = mfp_at(sent_pulse);
        sent_pulse++;
      end
      for (int i = 0; i < early_count; i++) begin
        if (rel == early_cycle[i]) sys_fp = 1'b1;
      end
      for (int port = 0; port < PORTS; port++) drive_line(port);

      if (out_pulse < pulse_count && rel == pulse_cycle[out_pulse] + 10) begin
        report_pulse(out_pulse);
        for (int port = 0; port < PORTS; port++) start_frame(port, out_pulse);
        out_pulse++;
      end
      if (checking) begin
        for (int port = 0; port < PORTS; port++) monitor_port(port);
      end
      if (rel > watchdog) abort($sformatf("watchdog: run did not end by cycle %0d", watchdog));
    end else if (checking) begin
      for (int port = 0; port < PORTS; port++) begin
        if (tdm_valid[port] !== 1'b0 || !zero_outputs(port) || !zero_sideband(port))
          fail($sformatf("port %0d: output before traffic", port));
      end
    end
  end

  task automatic report_pulse(input int index);
    logic [7:0] seen;
    logic [7:0] wanted;
    for (int port = 0; port < PORTS; port++) begin
      seen[port]   = tdm_sof[port] === 1'b1;
      wanted[port] = rec_on[port][index];
    end
    if (index % 8 == 0 || index < 4 || seen != wanted)
      $display("[%0d] pulse %0d: tdm_sof at pin cycle + 10 on ports %b, expected %b", rel, index, seen, wanted);
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  bit apb_abort;

  task automatic apb_transfer(input bit write, input int address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error, output bit done);
    int waits;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = 16'(address);
    apb_pwdata  = write ? data : 32'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    done  = 1'b0;
    error = 1'b0;
    rdata = '0;
    while (!done && !apb_abort) begin
      if (apb_pready === 1'b1) begin
        done  = 1'b1;
        rdata = apb_prdata;
        error = apb_pslverr === 1'b1;
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail("apb_pslverr unknown with apb_pready");
      end else begin
        if (apb_pready !== 1'b0) fail("apb_pready unknown");
        waits++;
        if (waits > 40) begin
          fail($sformatf("APB %s of 0x%h hangs", write ? "write" : "read", address));
          break;
        end
      end
      @(negedge pclk);
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input int address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    apb_transfer(1'b1, address, data, rdata, error, done);
    if (error) fail($sformatf("write of 0x%h to 0x%h answered with pslverr", data, address));
  endtask

  task automatic apb_read(input int address, output logic [31:0] rdata);
    bit error;
    bit done;
    apb_transfer(1'b0, address, 32'h0, rdata, error, done);
    if (error) fail($sformatf("read of 0x%h answered with pslverr", address));
  endtask

  // ---------------------------------------------------------------------------
  // actions
  // ---------------------------------------------------------------------------
  string figure_names [8] = '{"idle_start_ns", "idle_end_ns", "two_ports_start_ns", "two_ports_end_ns",
                              "full_load_start_ns", "full_load_end_ns", "words_per_cycle", "peak_words_per_cycle"};

  task automatic write_map(input int ports, input int base_map, input int map_id, input bit delta);
    for (int port = 0; port < PORTS; port++) begin
      if (!ports[port]) continue;
      for (int slot = 0; slot < 80; slot++) begin
        if (delta && map_entry(base_map, slot) == map_entry(map_id, slot)) continue;
        apb_write('h1000 * (port + 1) + 4 * ('h80 + slot), map_entry(map_id, slot));
      end
    end
  endtask

  task automatic core_reset_first_access(input int length, input int address, input int data);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    int          tries;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    $display("[%0d] core reset for %0d cycles", rel, length);
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_transfer(1'b1, address, data ^ 32'h1FF, rdata, error, done);
    $display("[%0d] first access after the core reset: pslverr %b", rel, error);
    if (!error) fail("access in the first cycle after the core reset completed without pslverr");
    tries = 0;
    do begin
      apb_transfer(1'b1, address, data, rdata, error, done);
      tries++;
    end while (error && tries < 8);
    if (error) fail("no access completes after the core reset");
    apb_read(address, rdata);
    if (rdata !== 32'(data)) fail($sformatf("after the core reset 0x%h reads 0x%h, expected 0x%h", address, rdata, data));
    else $display("[%0d] core reset: errored access had no effect, next access took effect", rel);
  endtask

  // Side processes for the reset cases, started by events rather than by fork
  // inside a task, which the sign-off build of Verilator does not compile.
  bit   configuring;
  event side_core_reset;
  event side_apb_reset;
  int   side_core_reset_length;
  bit   side_core_reset_done;

  initial begin
    forever begin
      @(side_core_reset);
      @(posedge pclk);
      @(posedge pclk);
      #2.0;
      core_rst_n = 1'b0;
      repeat (side_core_reset_length) @(negedge core_clk);
      core_rst_n = 1'b1;
      side_core_reset_done = 1'b1;
    end
  end

  initial begin
    forever begin
      @(side_apb_reset);
      @(posedge pclk);
      @(posedge pclk);
      @(negedge pclk);
      presetn   = 1'b0;
      apb_abort = 1'b1;
    end
  end

  initial begin
    wait (configuring);
    #(400000.0);
    if (configuring) abort("watchdog: configuration did not finish");
  end

  task automatic pending_write_reset(input int address, input int data, input int length);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    side_core_reset_length = length;
    side_core_reset_done   = 1'b0;
    -> side_core_reset;
    apb_transfer(1'b1, address, data, rdata, error, done);
    wait (side_core_reset_done);
    $display("[%0d] write pending across a %0d-cycle core reset: pslverr %b", rel, length, error);
    if (!error) fail("write pending across the core reset completed without pslverr");
  endtask

  task automatic apb_reset_cut(input int length, input int cut_address, input int address, input int data);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    -> side_apb_reset;
    apb_transfer(1'b1, cut_address, 32'h3FF, rdata, error, done);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    $display("[%0d] APB reset for %0d pclk cycles", rel, length);
    repeat (length) begin
      @(negedge pclk);
      if (apb_pready !== 1'b0) fail("apb_pready not 0 during the APB reset");
    end
    presetn   = 1'b1;
    apb_abort = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = 16'(address);
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    done = 1'b0;
    for (int waits = 0; waits < 40 && !done; waits++) begin
      if (apb_pready === 1'b1) begin
        done  = 1'b1;
        error = apb_pslverr === 1'b1;
      end
      @(negedge pclk);
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (!done) fail("first transfer after the APB reset hangs");
    else if (error) fail("first transfer after the APB reset answered with pslverr");
    else $display("[%0d] first transfer after the APB reset completed", rel);
  endtask

  task automatic run_action(input int i);
    logic [31:0] rdata;
    int          field;
    int          tries;
    case (act_kind[i])
      ACT_WRITE: apb_write(act_arg[i][0], act_arg[i][1]);
      ACT_READ: begin
        apb_read(act_arg[i][0], rdata);
        if ((rdata & act_arg[i][2]) !== (act_arg[i][1] & act_arg[i][2]))
          fail($sformatf("read 0x%h = 0x%h, expected 0x%h under mask 0x%h", act_arg[i][0], rdata, act_arg[i][1], act_arg[i][2]));
        else
          $display("[%0d] read 0x%h = 0x%h, checked bits 0x%h", rel, act_arg[i][0], rdata, act_arg[i][2]);
      end
      ACT_MAP:       write_map(act_arg[i][0], 0, act_arg[i][1], 1'b0);
      ACT_MAP_DELTA: write_map(act_arg[i][0], act_arg[i][1], act_arg[i][2], 1'b1);
      ACT_CORE_RESET: core_reset_first_access(act_arg[i][0], act_arg[i][1], act_arg[i][2]);
      ACT_PENDING_RESET: pending_write_reset(act_arg[i][0], act_arg[i][1], act_arg[i][2]);
      ACT_APB_RESET: apb_reset_cut(act_arg[i][0], act_arg[i][1], act_arg[i][2], act_arg[i][3]);
      ACT_POLL: begin
        tries = 0;
        do begin
          apb_read(act_arg[i][0], rdata);
          tries++;
        end while ((rdata & act_arg[i][2]) !== (act_arg[i][1] & act_arg[i][2]) && tries < act_arg[i][3]);
        if ((rdata & act_arg[i][2]) !== (act_arg[i][1] & act_arg[i][2]))
          fail($sformatf("0x%h reads 0x%h after %0d polls, expected 0x%h", act_arg[i][0], rdata, tries, act_arg[i][1]));
        else
          $display("[%0d] 0x%h reached 0x%h after %0d polls", rel, act_arg[i][0], rdata, tries);
      end
      ACT_FIGURE: $display("FIGURE %s %0.1f", figure_names[act_arg[i][0]], $realtime);
      ACT_MEASURE: begin
        measure_from   = pulse_cycle[act_arg[i][0]] + 10;
        measure_to     = pulse_cycle[act_arg[i][1]] + 10;
        measure_figure = act_arg[i][2];
        measuring      = 1'b1;
      end
      ACT_RANGE: begin
        apb_read(act_arg[i][0], rdata);
        field = int'((rdata >> act_arg[i][1]) & ((32'h1 << act_arg[i][2]) - 1));
        if (field < act_arg[i][3] || field > act_arg[i][4])
          fail($sformatf("read 0x%h: field %0d, expected %0d to %0d", act_arg[i][0], field, act_arg[i][3], act_arg[i][4]));
        else
          $display("[%0d] read 0x%h: fill %0d (%0d mod 4), expected %0d to %0d", rel, act_arg[i][0], field, field % 4,
                   act_arg[i][3], act_arg[i][4]);
      end
      ACT_IRQ: begin
        if (irq !== 1'(act_arg[i][0])) fail($sformatf("irq %b, expected %0d", irq, act_arg[i][0]));
        else $display("[%0d] irq %b", rel, irq);
      end
      ACT_MEET_SYS_ALARM:  meet_sys_alarm();
      ACT_MEET_SWAP:       meet_swap(act_arg[i][0], act_arg[i][1]);
      ACT_MEET_MBIST:      meet_mbist(act_arg[i][0], act_arg[i][1], act_arg[i][2]);
      ACT_MEET_PORT_ALARM: meet_port_alarm(act_arg[i][0]);
      ACT_MEET_RATE:       meet_rate(act_arg[i][0], act_arg[i][1]);
      default: fail($sformatf("unknown action %0d", act_kind[i]));
    endcase
  endtask

  // A reset that cuts between the sidebands of two ports, one cycle apart,
  // began in the cycle before the later one's sideband was due: that port
  // held the sideband in the last stage of its tag pipeline. The ports before
  // the cut must have given their sidebands and none after it.
  task automatic check_jc_cuts();
    int cut;
    bit seen;
    bit mixed;
    for (int k = 0; k < jc_cut_count; k++) begin
      cut   = -1;
      mixed = 1'b0;
      for (int i = 0; i < PORTS; i++) begin
        seen = jc_seen[jc_cut_order[k][i]][jc_cut_pulse[k]];
        if (!seen && cut < 0) cut = i;
        else if (seen && cut >= 0) begin
          fail($sformatf("pulse %0d: sideband of port %0d after the cut at port %0d", jc_cut_pulse[k],
                         jc_cut_order[k][i], jc_cut_order[k][cut]));
          mixed = 1'b1;
          break;
        end
      end
      if (mixed) continue;
      if (cut == 0)
        fail($sformatf("pulse %0d: reset before the first sideband (port %0d)", jc_cut_pulse[k], jc_cut_order[k][0]));
      else if (cut < 0)
        fail($sformatf("pulse %0d: reset after the last sideband (port %0d)", jc_cut_pulse[k], jc_cut_order[k][PORTS - 1]));
      else
        $display("pulse %0d: the reset held the sideband of port %0d in the tag pipeline", jc_cut_pulse[k],
                 jc_cut_order[k][cut]);
    end
  endtask

  task automatic finish_run();
    real ratio;
    check_jc_cuts();
    for (int port = 0; port < PORTS; port++)
      $display("port %0d: %0d frames read, %0d inserted, %0d words checked", port, frames_read[port],
               frames_ins[port], words_seen[port]);
    if (measuring) begin
      ratio = real'(measure_words) / (real'(PORTS) * real'(measure_to - measure_from));
      $display("FIGURE %s %0.6f", figure_names[measure_figure], ratio);
    end
    $display("FIGURE cycles %0d", rel);
    if (error_count != 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // requests that meet
  // ---------------------------------------------------------------------------
  localparam int TOP_PORT_EN      = 'h0004;
  localparam int TOP_SWAP_REQ     = 'h0008;
  localparam int TOP_FP_WINDOW    = 'h000C;
  localparam int TOP_SYS_ALARM    = 'h0014;
  localparam int TOP_IRQ_MASK     = 'h001C;
  localparam int TOP_MBIST_CTRL   = 'h0020;
  localparam int TOP_MBIST_STATUS = 'h0024;
  localparam int MARCH_CYCLES     = 2564;
  localparam int CADENCE_SPAN     = 128;

  bit               hold_fp;
  bit               watch_irq;
  int               irq_drops;
  bit               watch_quiet;
  logic [PORTS-1:0] quiet_mask;
  logic [PORTS-1:0] quiet_seen;
  bit               watch_resume;
  int               first_valid [PORTS];
  bit               first_sof   [PORTS];
  bit               watch_cadence;
  int               cadence_port;
  int               cadence_from;
  bit               cadence_seen [CADENCE_SPAN];

  function automatic int port_register(input int port, input int register);
    return 'h1000 * (port + 1) + 4 * register;
  endfunction

  // Held references and the watches run after the cycle loop has set the
  // inputs and rel for the cycle, and well before the next rising edge.
  always @(negedge core_clk) begin
    #0.05;
    if (hold_fp) sys_fp = 1'b1;
    if (watch_irq && irq !== 1'b1) irq_drops++;
    if (watch_quiet) quiet_seen |= tdm_valid & quiet_mask;
    if (watch_cadence && rel >= cadence_from && rel < cadence_from + CADENCE_SPAN)
      cadence_seen[rel - cadence_from] = tdm_valid[cadence_port] === 1'b1;
    if (watch_resume) begin
      for (int port = 0; port < PORTS; port++) begin
        if (first_valid[port] < 0 && tdm_valid[port] === 1'b1) begin
          first_valid[port] = rel;
          first_sof[port]   = tdm_sof[port] === 1'b1;
        end
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // SYS_ALARM clear in a cycle with an FP_MISPLACED event. A reference held
  // high for the whole transfer is early in every cycle, so the clear lands
  // in a cycle with an event whatever the clock phases.
  task automatic meet_sys_alarm();
    logic [31:0] rdata;
    apb_write(TOP_IRQ_MASK, 32'h100);
    hold_fp = 1'b1;
    wait_cycles(24);
    if (irq !== 1'b1) fail("irq not set by references held early");
    irq_drops = 0;
    watch_irq = 1'b1;
    apb_write(TOP_SYS_ALARM, 32'hF);
    wait_cycles(24);
    watch_irq = 1'b0;
    hold_fp   = 1'b0;
    if (irq_drops != 0) fail($sformatf("SYS_ALARM clear met FP_MISPLACED events and irq fell for %0d cycles", irq_drops));
    apb_read(TOP_SYS_ALARM, rdata);
    if (rdata[1] !== 1'b1) fail($sformatf("SYS_ALARM 0x%h after a clear that met FP_MISPLACED events", rdata));
    else $display("[%0d] SYS_ALARM clear met FP_MISPLACED events: bit kept, irq held", rel);

    // the same clear with no event takes effect
    apb_write(TOP_SYS_ALARM, 32'h2);
    apb_read(TOP_SYS_ALARM, rdata);
    wait_cycles(4);
    if (rdata[3:0] !== 4'h0 || irq !== 1'b0) fail($sformatf("SYS_ALARM 0x%h, irq %b after a clear with no event", rdata, irq));
    apb_write(TOP_IRQ_MASK, 32'h0);
  endtask

  // Standby writes back to back across the multiframe pulse that sends a
  // swap. A write finished before the pulse at the pin is copied, one begun
  // after it is not, and every write stays in the standby map.
  task automatic meet_swap(input int port, input int index);
    localparam int WRITES = 16;
    logic [31:0] rdata;
    int          pulse;
    int          begun    [WRITES];
    int          finished [WRITES];
    bit          copied   [WRITES];
    int          count;
    pulse = pulse_cycle[index];

    // a request of 0 leaves the pending request as it is
    apb_write(TOP_SWAP_REQ, 32'h1);
    apb_write(TOP_SWAP_REQ, 32'h0);
    apb_read(TOP_SWAP_REQ, rdata);
    if (rdata[0] !== 1'b1) fail("SWAP_REQ write of 0 cancelled the pending swap");

    while (rel < pulse - WRITES * 40) @(negedge core_clk);
    for (int i = 0; i < WRITES; i++) begin
      begun[i] = rel;
      apb_write(port_register(port, 'h80 + i), 32'h80 | (i + 1));
      finished[i] = rel;
    end
    while (rel < pulse + 100) @(negedge core_clk);
    apb_read(TOP_SWAP_REQ, rdata);
    if (rdata[0] !== 1'b0) fail("swap not sent with its multiframe pulse");

    count = 0;
    for (int i = 0; i < WRITES; i++) begin
      apb_read(port_register(port, 'h80 + i), rdata);
      if (rdata !== (32'h80 | (i + 1))) fail($sformatf("standby entry %0d reads 0x%h after the swap", i, rdata));
      apb_read(port_register(port, 'h100 + i), rdata);
      copied[i] = (rdata === (32'h80 | (i + 1)));
      if (!copied[i] && rdata !== 32'h0)
        fail($sformatf("active entry %0d reads 0x%h, neither the old nor the new entry", i, rdata));
      if (finished[i] < pulse && !copied[i])
        fail($sformatf("standby write %0d ended at %0d, before the swap at %0d, and was not copied", i, finished[i], pulse));
      if (begun[i] > pulse && copied[i])
        fail($sformatf("standby write %0d began at %0d, after the swap at %0d, and was copied", i, begun[i], pulse));
      if (i > 0 && copied[i] && !copied[i - 1])
        fail($sformatf("standby write %0d copied but write %0d before it not", i, i - 1));
      count += copied[i];
    end
    if (count == 0 || count == WRITES) fail($sformatf("standby writes did not straddle the swap (%0d copied)", count));
    else $display("[%0d] swap at %0d: %0d of %0d standby writes copied, the rest kept for the next swap", rel, pulse, count, WRITES);
  endtask

  // MBIST started on running ports, a second start while it runs, one port
  // disabled and one enabled during the test. The ports carry inserted
  // frames that the case file does not list, so the east port monitor is
  // turned off and this task checks the east ports itself.
  task automatic meet_mbist(input int running_port, input int leaving_port, input int joining_port);
    logic [31:0] rdata;
    int          started_by;
    int          resume;
    int          waited;
    checking = 1'b0;
    apb_write(TOP_PORT_EN, (1 << running_port) | (1 << leaving_port));
    waited = 0;
    while (!(tdm_valid[running_port] === 1'b1 && tdm_valid[leaving_port] === 1'b1) && waited < 3000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 3000) fail("enabled ports sent no words before MBIST");

    // The test starts before the write's pready, so it runs at least until
    // started_by + MARCH_CYCLES - 200 and has ended by started_by + MARCH_CYCLES.
    apb_write(TOP_MBIST_CTRL, 32'h1);
    started_by = rel;
    wait_cycles(20);
    quiet_mask  = '1;
    quiet_seen  = '0;
    watch_quiet = 1'b1;
    wait_cycles(600);
    apb_write(TOP_MBIST_CTRL, 32'h1);
    apb_write(TOP_PORT_EN, (1 << running_port) | (1 << joining_port));
    apb_read(TOP_MBIST_STATUS, rdata);
    if (rdata[7:0] !== 8'h00) fail($sformatf("MBIST_STATUS 0x%h while MBIST runs", rdata));
    while (rel < started_by + MARCH_CYCLES - 200) @(negedge core_clk);
    watch_quiet = 1'b0;
    if (quiet_seen !== '0) fail($sformatf("ports %b sent words while MBIST ran", quiet_seen));
    for (int port = 0; port < PORTS; port++) first_valid[port] = -1;
    watch_resume = 1'b1;

    // a restart by the second start would still be running here
    while (rel < started_by + MARCH_CYCLES + 150) @(negedge core_clk);
    apb_read(TOP_MBIST_STATUS, rdata);
    if (rdata[15:0] !== 16'h00FF) fail($sformatf("MBIST_STATUS 0x%h after one test time, expected 0x00FF", rdata));
    else $display("[%0d] MBIST done in every port once, second start ignored", rel);

    // the running and the joining port resume together at a system pulse
    waited = 0;
    while ((first_valid[running_port] < 0 || first_valid[joining_port] < 0) && waited < 3000) begin
      @(negedge core_clk);
      waited++;
    end
    resume = -1;
    for (int k = 0; k < pulse_count; k++) begin
      if (pulse_cycle[k] + 10 == first_valid[running_port]) resume = k;
    end
    if (first_valid[running_port] < 0 || first_valid[running_port] != first_valid[joining_port]
        || !first_sof[running_port] || !first_sof[joining_port])
      fail($sformatf("ports %0d and %0d did not resume together after MBIST (%0d, %0d)", running_port, joining_port,
                     first_valid[running_port], first_valid[joining_port]));
    else if (resume < 0)
      fail($sformatf("ports resumed at %0d, not at a system pulse", first_valid[running_port]));
    else
      $display("[%0d] ports %0d and %0d resumed at pulse %0d after MBIST", first_valid[running_port], running_port,
               joining_port, resume);
    wait_cycles(1400);
    watch_resume = 1'b0;
    if (first_valid[leaving_port] >= 0)
      fail($sformatf("port %0d, disabled during MBIST, sent words at %0d", leaving_port, first_valid[leaving_port]));
    apb_read(port_register(leaving_port, 2), rdata);
    if (rdata[4:3] !== 2'b00) fail($sformatf("STATUS of port %0d is 0x%h after MBIST with the port disabled", leaving_port, rdata));
    apb_read(port_register(joining_port, 2), rdata);
    if (rdata[4:3] !== 2'b01) fail($sformatf("STATUS of port %0d is 0x%h after MBIST with the port enabled", joining_port, rdata));
    apb_write(TOP_PORT_EN, 32'h0);
  endtask

  // Cadence of the frame of one pulse, over its first CADENCE_SPAN cycles:
  // 1 for RATE.FULL, 0 for the reset FRACTION, -1 for neither.
  task automatic watch_frame(input int port, input int index);
    cadence_port  = port;
    cadence_from  = pulse_cycle[index] + 10;
    watch_cadence = 1'b1;
  endtask

  task automatic frame_cadence(output int kind);
    bit full_ok;
    bit reset_ok;
    int word;
    while (rel < cadence_from + CADENCE_SPAN + 1) @(negedge core_clk);
    watch_cadence = 1'b0;
    full_ok  = 1'b1;
    reset_ok = 1'b1;
    word     = 0;
    for (int c = 0; c < CADENCE_SPAN; c++) begin
      if (cadence_seen[c] != 1'b1) full_ok = 1'b0;
      if (cadence_seen[c] != (read_offset(word, 47704, 1'b0) == c)) reset_ok = 1'b0;
      if (read_offset(word, 47704, 1'b0) == c) word++;
    end
    kind = full_ok ? 1 : reset_ok ? 0 : -1;
  endtask

  // RATE writes that end well before a pulse, span it, and begin after it.
  // Each frame is read at one rate from its first word, the old or the new.
  task automatic meet_rate(input int port, input int index);
    localparam int TRIALS = 3;
    int          lead [TRIALS] = '{400, 60, -5};
    int          begun;
    int          finished;
    int          pulse;
    int          kind;
    int          waited;
    checking = 1'b0;
    apb_write(TOP_PORT_EN, 32'h1 << port);
    waited = 0;
    while (tdm_valid[port] !== 1'b1 && waited < 3000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 3000) fail($sformatf("port %0d sent no words", port));

    for (int j = 0; j < TRIALS; j++) begin
      pulse = pulse_cycle[index + j];
      while (rel < pulse - lead[j]) @(negedge core_clk);
      watch_frame(port, index + j);
      begun = rel;
      apb_write(port_register(port, 1), (j % 2 == 0) ? 32'h1BA58 : 32'h0BA58);
      finished = rel;
      frame_cadence(kind);
      if (kind < 0)
        fail($sformatf("frame of pulse %0d read at neither rate", index + j));
      else if (finished < pulse && kind != (j % 2 == 0))
        fail($sformatf("RATE write ended at %0d, before pulse %0d at %0d, and was not used for its frame", finished, index + j, pulse));
      else if (begun > pulse && kind == (j % 2 == 0))
        fail($sformatf("RATE write began at %0d, after pulse %0d at %0d, and was used for its frame", begun, index + j, pulse));
      else
        $display("[%0d] RATE write %0d to %0d, pulse %0d at %0d: frame read at the %s rate", rel, begun, finished, index + j,
                 pulse, (kind == (j % 2 == 0)) ? "new" : "old");
    end
    watch_frame(port, index + TRIALS);
    frame_cadence(kind);
    if (kind != 1) fail("frame after the last RATE write not read at its rate");
    apb_write(TOP_PORT_EN, 32'h0);
    apb_write(port_register(port, 1), 32'h0BA58);
  endtask

  // ALARM clear in a cycle with a CADENCE_SHORT event. With FP_WINDOW.MIN at
  // 0 every held reference is passed on, so the port's frame is cut short in
  // every cycle and the clear lands in a cycle with an event.
  task automatic meet_port_alarm(input int port);
    logic [31:0] rdata;
    checking = 1'b0;
    apb_write(TOP_FP_WINDOW, 32'h0522_0000);
    apb_write(port_register(port, 4), 32'h200);
    apb_write(TOP_IRQ_MASK, 32'h1 << port);
    apb_write(TOP_PORT_EN, 32'h1 << port);
    hold_fp = 1'b1;
    wait_cycles(40);
    if (irq !== 1'b1) fail("irq not set by frames cut short");
    irq_drops = 0;
    watch_irq = 1'b1;
    apb_write(port_register(port, 3), 32'h200);
    wait_cycles(24);
    watch_irq = 1'b0;
    hold_fp   = 1'b0;
    if (irq_drops != 0) fail($sformatf("ALARM clear met CADENCE_SHORT events and irq fell for %0d cycles", irq_drops));
    apb_read(port_register(port, 3), rdata);
    if (rdata[9] !== 1'b1) fail($sformatf("ALARM 0x%h after a clear that met CADENCE_SHORT events", rdata));
    else $display("[%0d] ALARM clear met CADENCE_SHORT events: bit kept, irq held", rel);

    // with the port disabled no event comes, and the clear takes effect
    apb_write(TOP_PORT_EN, 32'h0);
    apb_write(port_register(port, 3), 32'h200);
    apb_read(port_register(port, 3), rdata);
    wait_cycles(8);
    if (rdata[9] !== 1'b0 || irq !== 1'b0) fail($sformatf("ALARM 0x%h, irq %b after a clear with no event", rdata, irq));
    apb_write(TOP_IRQ_MASK, 32'h0);
    apb_write(TOP_FP_WINDOW, 32'h0522_0521);
  endtask

  // ---------------------------------------------------------------------------
  // APB read data in the APB reset
  // ---------------------------------------------------------------------------
  int apb_reset_edges;

  always @(posedge pclk) begin
    if (presetn === 1'b0) apb_reset_edges++;
    else apb_reset_edges = 0;
  end

  always @(negedge pclk) begin
    if (checking && apb_reset_edges >= 2 && (apb_prdata !== '0 || apb_pslverr !== 1'b0))
      fail($sformatf("apb_prdata 0x%h pslverr %b in the APB reset", apb_prdata, apb_pslverr));
  end

  // ---------------------------------------------------------------------------
  // main sequence
  // ---------------------------------------------------------------------------
  initial begin
    cycle       = 0;
    rel         = -1;
    t0          = 0;
    started     = 1'b0;
    checking    = 1'b0;
    error_count = 0;
    action_count = 0;
    run_end     = 0;
    watchdog    = 0;
    pulse_first = 0;
    pulse_count = 0;
    pulse_mode  = 0;
    mfp_first   = -1;
    stretch_index  = 0;
    stretch_cycles = 0;
    sent_pulse  = 0;
    out_pulse   = 0;
    measuring   = 1'b0;
    measure_from = 0;
    measure_to   = 0;
    measure_figure = 0;
    measure_words  = 0;
    apb_abort   = 1'b0;
    early_count = 0;
    jc_cut_count = 0;
    for (int i = 0; i < 8; i++) early_cycle[i] = 0;
    for (int j = 0; j < MAX_PULSES; j++) pulse_mfp[j] = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      line_on[port]     = 1'b0;
      line_start[port]  = 0;
      line_num[port]    = 1;
      line_den[port]    = 1;
      line_amp[port]    = 0;
      line_half[port]   = 0;
      line_cfg[port]    = '{port, 0, 0, 0, 0};
      shift_count[port] = 0;
      line_sent[port]   = 0;
      line_frame[port]  = 0;
      line_word_i[port] = 0;
      line_shift[port]  = 0;
      line_shifti[port] = 0;
      mon_active[port]  = 1'b0;
      mon_pulse[port]   = 0;
      mon_word[port]    = 0;
      mon_next[port]    = 0;
      mon_token[port]   = -2;
      mon_invalid[port] = FRAME_WORDS;
      mon_stopped[port] = 1'b0;
      frames_read[port] = 0;
      frames_ins[port]  = 0;
      words_seen[port]  = 0;
      for (int j = 0; j < MAX_PULSES; j++) begin
        jc_seen[port][j]   = 1'b0;
        rec_on[port][j]    = 1'b0;
        rec_flags[port][j] = 0;
        rec_tok_a[port][j] = -1;
        rec_tok_b[port][j] = -1;
        rec_inv_lo[port][j] = FRAME_WORDS;
        rec_inv_hi[port][j] = FRAME_WORDS;
        rec_map[port][j]   = 0;
        rec_frac[port][j]  = 47704;
        rec_full[port][j]  = 0;
        rec_jc_chk[port][j] = 0;
        rec_jc_slot[port][j] = 0;
        rec_jc_trib[port][j] = 0;
        rec_jc_cm[port][j]   = 0;
        rec_jc_err[port][j]  = 0;
      end
    end
    core_rst_n  = 1'b0;
    presetn     = 1'b0;
    sys_fp      = 1'b0;
    sys_mfp     = 1'b0;
    line_data   = '0;
    line_valid  = '0;
    line_sof    = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    read_case({"tests/cases/", test_name, ".txt"}, case_ok);
    if (!case_ok) begin
      @(negedge core_clk);
    end
    build_tables();
    $display("run %s: %0d pulses, %0d actions, core clock %0.4f ns", test_name, pulse_count, action_count, period_ns);

    // reset both domains
    repeat (40) @(negedge core_clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    checking = 1'b1;
    repeat (200) @(negedge core_clk);

    // configuration before traffic
    configuring = 1'b1;
    for (int i = 0; i < action_count; i++) begin
      if (act_time[i] < 0) run_action(i);
    end
    configuring = 1'b0;

    @(negedge core_clk);
    t0 = cycle + 1;
    rel = -1;
    started = 1'b1;
    $display("configuration done at %0.1f ns; traffic starts", $realtime);

    ended = 1'b0;
    for (int i = 0; i < action_count && !ended; i++) begin
      if (act_time[i] < 0) continue;
      while (rel < act_time[i]) @(negedge core_clk);
      if (act_kind[i] == ACT_END) begin
        ended = 1'b1;
      end else begin
        run_action(i);
        if (act_deadline[i] >= 0 && rel > act_deadline[i])
          fail($sformatf("action %0d (kind %0d) ended at %0d, after its deadline %0d", i, act_kind[i], rel, act_deadline[i]));
      end
    end
    if (!ended) fail("case file has no end action");
    finish_run();
  end

endmodule
