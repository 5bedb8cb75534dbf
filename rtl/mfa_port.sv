// ---------------------------------------------------------------------------
// mfa_port.sv : one line-port partition
// ---------------------------------------------------------------------------
module mfa_port
  import mfa_pkg::*;
(
  // clock and reset
  input  logic                            core_clk,
  input  logic                            core_rst_n,

  // west edge: line side
  input  logic [WORD_BITS-1:0]            line_data,
  input  logic                            line_valid,
  input  logic                            line_sof,

  // east edge: slot switch side
  output logic [WORD_BITS-1:0]            tdm_data,
  output logic                            tdm_valid,
  output logic                            tdm_sof,
  output logic [LANES*SLOT_BITS-1:0]      tdm_slot,
  output logic [LANES*TRIB_BITS-1:0]      tdm_trib,
  output logic [LANES*CLASS_BITS-1:0]     tdm_class,
  output logic                            tdm_jc_valid,
  output logic [SLOT_BITS-1:0]            tdm_jc_slot,
  output logic [TRIB_BITS-1:0]            tdm_jc_trib,
  output logic [CM_BITS-1:0]              tdm_jc_cm,
  output logic                            tdm_jc_err,

  // north edge: system timing
  input  logic                            sys_fp,
  input  logic                            sys_mfp,
  input  logic                            sys_swap,

  // north edge: configuration
  input  logic                            cfg_req,
  input  logic                            cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]        cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                     cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]                     cfg_rdata,
  output logic                            cfg_ack,

  // north edge: alarms, enable, MBIST
  output logic                            alm_summary,
  input  logic                            port_en,
  input  logic                            mbist_start,
  output logic                            mbist_done,
  output logic                            mbist_fail,

  // north edge: test
  // verilator lint_off UNUSEDSIGNAL
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PORT_SCAN_CHAINS-1:0]     scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks, resets and port gate
  // ---------------------------------------------------------------------------
  logic data_clk;
  logic regs_clk;
  logic mbist_clk;
  logic regs_reset;
  logic map_reset;
  logic state_reset;
  logic mbist_reset;
  logic line_reset;
  logic buffer_reset;
  logic read_reset;
  logic tag_reset;
  logic frame_pulse;
  logic multiframe_pulse;
  logic swap_pulse;
  logic running;
  logic mbist_running;

  port_control u_port_control (
    .clk              (core_clk),
    .test_enable      (scan_en),
    .core_rst_n       (core_rst_n),
    .port_en          (port_en),
    .sys_fp           (sys_fp),
    .sys_mfp          (sys_mfp),
    .sys_swap         (sys_swap),
    .mbist_running    (mbist_running),
    .regs_reset       (regs_reset),
    .map_reset        (map_reset),
    .state_reset      (state_reset),
    .mbist_reset      (mbist_reset),
    .frame_pulse      (frame_pulse),
    .multiframe_pulse (multiframe_pulse),
    .swap_pulse       (swap_pulse),
    .data_clk         (data_clk),
    .line_reset       (line_reset),
    .buffer_reset     (buffer_reset),
    .read_reset       (read_reset),
    .tag_reset        (tag_reset),
    .running          (running)
  );

  // configuration, registers, maps, alarms and SRAM state
  logic regs_wake;
  logic port_regs_wake;
  logic map_wake;
  logic checker_wake;
  logic decoder_wake;

  assign regs_wake = regs_reset | port_regs_wake | map_wake | checker_wake | decoder_wake;

  clock_gate u_regs_gate (
    .clk         (core_clk),
    .enable      (regs_wake),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  // MBIST controller
  logic mbist_wake;

  clock_gate u_mbist_gate (
    .clk         (core_clk),
    .enable      (mbist_wake),
    .test_enable (scan_en),
    .gated_clk   (mbist_clk)
  );

  // ---------------------------------------------------------------------------
  // Line side
  // ---------------------------------------------------------------------------
  logic                    word_write;
  logic                    word_first;
  logic                    word_jc2;
  logic                    word_jc3;
  logic                    word_psi;
  logic [WORD_BITS-1:0]    word_data;
  logic                    frame_cut;
  logic [ADDRESS_BITS-1:0] frame_cut_words;
  logic [7:0]              frame_mfas;
  logic [6:0]              frame_omfi;
  logic                    frame_omfi_valid;
  logic                    frame_lock;
  logic                    mfas_lock;
  logic                    omfi_lock;
  logic                    lof_event;
  logic                    lom_event;
  logic                    lomfi_event;
  logic                    omfi_mismatch_event;

  frame_tracker u_frame_tracker (
    .clk                 (data_clk),
    .rst                 (line_reset),
    .line_data           (line_data),
    .line_valid          (line_valid),
    .line_sof            (line_sof),
    .word_write          (word_write),
    .word_first          (word_first),
    .word_jc2            (word_jc2),
    .word_jc3            (word_jc3),
    .word_psi            (word_psi),
    .word_data           (word_data),
    .frame_cut           (frame_cut),
    .frame_cut_words     (frame_cut_words),
    .frame_mfas          (frame_mfas),
    .frame_omfi          (frame_omfi),
    .frame_omfi_valid    (frame_omfi_valid),
    .frame_lock          (frame_lock),
    .mfas_lock           (mfas_lock),
    .omfi_lock           (omfi_lock),
    .lof_event           (lof_event),
    .lom_event           (lom_event),
    .lomfi_event         (lomfi_event),
    .omfi_mismatch_event (omfi_mismatch_event)
  );

  // MBIST access shared by the wrappers
  logic                     mbist_bank_ce;
  logic                     mbist_state_ce;
  logic                     mbist_we;
  logic [BANK_ROW_BITS-1:0] mbist_addr;
  logic                     mbist_bit;
  logic                     mbist_bank_check;
  logic                     mbist_state_check;
  logic                     mbist_expect;
  logic [MBIST_SRAMS-1:0]   mbist_error;
  logic [MBIST_SRAMS-1:0]   mbist_fault;
  logic                     mbist_clear;

  // slot checker
  logic [1:0]             msi_accept;
  logic [SLOTS-1:0][7:0]  standby_map;
  logic [SLOTS-1:0][7:0]  active_map;
  logic                   map_swapped;
  logic                   slot_state_read;
  logic                   jc_state_read;
  logic [SLOT_BITS-1:0]   state_slot;
  logic                   slot_state_done;
  logic [8:0]             slot_state_data;
  logic                   jc_state_done;
  logic [22:0]            jc_state_data;
  logic [TRIBUTARIES-1:0] trib_mismatch;
  logic                   msi_mismatch_event;

  slot_checker u_slot_checker (
    .clk            (data_clk),
    .line_rst       (line_reset),
    .state_clk      (regs_clk),
    .state_rst      (state_reset),
    .ram_clk        (core_clk),
    .test_enable    (scan_en),
    .word_psi       (word_psi),
    .psi_byte       (word_data[WORD_BITS-1-8*14 -: 8]),
    .mfas_lock      (mfas_lock),
    .frame_mfas     (frame_mfas),
    .msi_accept     (msi_accept),
    .active_map     (active_map),
    .map_swapped    (map_swapped),
    .state_read     (slot_state_read),
    .state_slot     (state_slot),
    .state_done     (slot_state_done),
    .state_data     (slot_state_data),
    .mbist_running  (mbist_running),
    .mbist_clear    (mbist_clear),
    .mbist_ce       (mbist_state_ce),
    .mbist_we       (mbist_we),
    .mbist_addr     (mbist_addr[6:0]),
    .mbist_bit      (mbist_bit),
    .mbist_check    (mbist_state_check),
    .mbist_expect   (mbist_expect),
    .mbist_error    (mbist_error[4]),
    .trib_mismatch  (trib_mismatch),
    .mismatch_event (msi_mismatch_event),
    .wake           (checker_wake)
  );

  // overhead decoder
  logic [1:0]           current_entry;
  logic                 jc_done;
  logic [1:0]           jc_entry;
  logic [SLOT_BITS-1:0] jc_slot;
  logic [CM_BITS-1:0]   jc_cm;
  logic                 jc_error;

  overhead_decoder u_overhead_decoder (
    .clk              (data_clk),
    .line_rst         (line_reset),
    .state_clk        (regs_clk),
    .state_rst        (state_reset),
    .ram_clk          (core_clk),
    .test_enable      (scan_en),
    .word_first       (word_first),
    .word_jc2         (word_jc2),
    .word_jc3         (word_jc3),
    .jc_byte          (word_data[7:0]),
    .frame_omfi       (frame_omfi),
    .frame_omfi_valid (frame_omfi_valid),
    .current_entry    (current_entry),
    .jc_done          (jc_done),
    .jc_entry         (jc_entry),
    .jc_slot          (jc_slot),
    .jc_cm            (jc_cm),
    .jc_error         (jc_error),
    .state_read       (jc_state_read),
    .state_slot       (state_slot),
    .state_done       (jc_state_done),
    .state_data       (jc_state_data),
    .mbist_running    (mbist_running),
    .mbist_clear      (mbist_clear),
    .mbist_ce         (mbist_state_ce),
    .mbist_we         (mbist_we),
    .mbist_addr       (mbist_addr[6:0]),
    .mbist_bit        (mbist_bit),
    .mbist_check      (mbist_state_check),
    .mbist_expect     (mbist_expect),
    .mbist_error      (mbist_error[5]),
    .wake             (decoder_wake)
  );

  // ---------------------------------------------------------------------------
  // Frame buffer
  // ---------------------------------------------------------------------------
  logic [1:0]                                 head;
  logic                                       head_valid;
  logic                                       second_valid;
  logic                                       consume_head;
  logic                                       consume_second;
  logic [FRAME_ENTRIES-1:0][ADDRESS_BITS-1:0] entry_start;
  logic [FRAME_ENTRIES-1:0][FILL_BITS-1:0]    entry_fill;
  logic [FRAME_ENTRIES-1:0][FILL_BITS-1:0]    entry_fill_counted;
  logic [FRAME_ENTRIES-1:0]                   entry_short;
  logic [FRAME_ENTRIES-1:0]                   entry_long;
  logic [FRAME_ENTRIES-1:0]                   entry_bad;
  logic [FRAME_ENTRIES-1:0][ADDRESS_BITS-1:0] entry_cut;
  logic [FRAME_ENTRIES-1:0][7:0]              entry_mfas;
  logic [FRAME_ENTRIES-1:0][6:0]              entry_omfi;
  logic [FRAME_ENTRIES-1:0]                   entry_omfi_valid;
  logic [FRAME_ENTRIES-1:0]                   entry_jc_valid;
  logic [FRAME_ENTRIES-1:0][SLOT_BITS-1:0]    entry_jc_slot;
  logic [FRAME_ENTRIES-1:0][CM_BITS-1:0]      entry_jc_cm;
  logic [FRAME_ENTRIES-1:0]                   entry_jc_error;
  logic                                       write_counted;
  logic [FRAME_ENTRIES-1:0]                   entry_allocate;
  logic [BANKS-1:0]                           read_enable;
  logic [BANKS-1:0][BANK_ROW_BITS-1:0]        read_row;
  logic [BANKS-1:0]                           hold_valid;
  logic [BANKS-1:0][BANK_ROW_BITS-1:0]        hold_row;
  logic [WORD_BITS-1:0]                       read_data;

  frame_buffer u_frame_buffer (
    .clk                (data_clk),
    .ram_clk            (core_clk),
    .test_enable        (scan_en),
    .rst                (buffer_reset),
    .word_write         (word_write),
    .word_first         (word_first),
    .word_data          (word_data),
    .frame_cut          (frame_cut),
    .frame_cut_words    (frame_cut_words),
    .frame_mfas         (frame_mfas),
    .frame_omfi         (frame_omfi),
    .frame_omfi_valid   (frame_omfi_valid),
    .current_entry      (current_entry),
    .jc_done            (jc_done),
    .jc_entry           (jc_entry),
    .jc_slot            (jc_slot),
    .jc_cm              (jc_cm),
    .jc_error           (jc_error),
    .head               (head),
    .head_valid         (head_valid),
    .second_valid       (second_valid),
    .consume_head       (consume_head),
    .consume_second     (consume_second),
    .entry_start        (entry_start),
    .entry_fill         (entry_fill),
    .entry_fill_counted (entry_fill_counted),
    .entry_short        (entry_short),
    .entry_long         (entry_long),
    .entry_bad          (entry_bad),
    .entry_cut          (entry_cut),
    .entry_mfas         (entry_mfas),
    .entry_omfi         (entry_omfi),
    .entry_omfi_valid   (entry_omfi_valid),
    .entry_jc_valid     (entry_jc_valid),
    .entry_jc_slot      (entry_jc_slot),
    .entry_jc_cm        (entry_jc_cm),
    .entry_jc_error     (entry_jc_error),
    .write_counted      (write_counted),
    .entry_allocate     (entry_allocate),
    .read_enable        (read_enable),
    .read_row           (read_row),
    .hold_valid         (hold_valid),
    .hold_row           (hold_row),
    .read_data          (read_data),
    .mbist_mode         (mbist_running),
    .mbist_ce           (mbist_bank_ce),
    .mbist_we           (mbist_we),
    .mbist_addr         (mbist_addr),
    .mbist_bit          (mbist_bit),
    .mbist_check        (mbist_bank_check),
    .mbist_expect       (mbist_expect),
    .mbist_error        (mbist_error[3:0])
  );

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  logic [15:0]          rate_fraction;
  logic                 rate_full;
  logic                 position_go;
  logic                 position_overhead;
  logic                 position_row_end;
  logic [3:0]           position_group;
  logic                 word_go;
  logic                 word_first_read;
  logic                 word_ok;
  logic                 jc_go;
  logic [SLOT_BITS-1:0] read_jc_slot;
  logic [CM_BITS-1:0]   read_jc_cm;
  logic                 read_jc_error;
  logic                 slip_insert_event;
  logic                 slip_delete_event;
  logic                 underrun_event;
  logic                 overrun_event;
  logic                 cadence_short_event;
  logic                 pulse_strobe;
  logic [FILL_BITS-1:0] pulse_fill;
  logic [7:0]           read_mfas;
  logic [6:0]           read_omfi;
  logic                 read_omfi_valid;

  read_side u_read_side (
    .clk                 (data_clk),
    .rst                 (read_reset),
    .frame_pulse         (frame_pulse),
    .rate_fraction       (rate_fraction),
    .rate_full           (rate_full),
    .head                (head),
    .head_valid          (head_valid),
    .second_valid        (second_valid),
    .consume_head        (consume_head),
    .consume_second      (consume_second),
    .entry_start         (entry_start),
    .entry_fill          (entry_fill),
    .entry_fill_counted  (entry_fill_counted),
    .entry_short         (entry_short),
    .entry_long          (entry_long),
    .entry_bad           (entry_bad),
    .entry_cut           (entry_cut),
    .entry_mfas          (entry_mfas),
    .entry_omfi          (entry_omfi),
    .entry_omfi_valid    (entry_omfi_valid),
    .entry_jc_valid      (entry_jc_valid),
    .entry_jc_slot       (entry_jc_slot),
    .entry_jc_cm         (entry_jc_cm),
    .entry_jc_error      (entry_jc_error),
    .write_counted       (write_counted),
    .entry_allocate      (entry_allocate),
    .hold_valid          (hold_valid),
    .hold_row            (hold_row),
    .read_enable         (read_enable),
    .read_row            (read_row),
    .position_go         (position_go),
    .position_overhead   (position_overhead),
    .position_row_end    (position_row_end),
    .position_group      (position_group),
    .word_go             (word_go),
    .word_first          (word_first_read),
    .word_ok             (word_ok),
    .jc_go               (jc_go),
    .jc_slot             (read_jc_slot),
    .jc_cm               (read_jc_cm),
    .jc_error            (read_jc_error),
    .slip_insert_event   (slip_insert_event),
    .slip_delete_event   (slip_delete_event),
    .underrun_event      (underrun_event),
    .overrun_event       (overrun_event),
    .cadence_short_event (cadence_short_event),
    .pulse_strobe        (pulse_strobe),
    .pulse_fill          (pulse_fill),
    .read_mfas           (read_mfas),
    .read_omfi           (read_omfi),
    .read_omfi_valid     (read_omfi_valid)
  );

  // ---------------------------------------------------------------------------
  // Slot tagger and east port
  // ---------------------------------------------------------------------------
  logic                 standby_write;
  logic [SLOT_BITS-1:0] standby_slot;
  logic [7:0]           standby_data;
  logic                 swap_request;

  assign swap_request = frame_pulse & multiframe_pulse & swap_pulse;

  slot_tagger u_slot_tagger (
    .clk               (data_clk),
    .rst               (tag_reset),
    .map_clk           (regs_clk),
    .map_rst           (map_reset),
    .standby_write     (standby_write),
    .standby_slot      (standby_slot),
    .standby_data      (standby_data),
    .swap_request      (swap_request),
    .map_swapped       (map_swapped),
    .standby_map       (standby_map),
    .active_map        (active_map),
    .map_wake          (map_wake),
    .position_go       (position_go),
    .position_overhead (position_overhead),
    .position_row_end  (position_row_end),
    .position_group    (position_group),
    .word_go           (word_go),
    .word_first        (word_first_read),
    .word_ok           (word_ok),
    .jc_go             (jc_go),
    .jc_slot           (read_jc_slot),
    .jc_cm             (read_jc_cm),
    .jc_error          (read_jc_error),
    .read_data         (read_data),
    .tdm_data          (tdm_data),
    .tdm_valid         (tdm_valid),
    .tdm_sof           (tdm_sof),
    .tdm_slot          (tdm_slot),
    .tdm_trib          (tdm_trib),
    .tdm_class         (tdm_class),
    .tdm_jc_valid      (tdm_jc_valid),
    .tdm_jc_slot       (tdm_jc_slot),
    .tdm_jc_trib       (tdm_jc_trib),
    .tdm_jc_cm         (tdm_jc_cm),
    .tdm_jc_err        (tdm_jc_err)
  );

  // ---------------------------------------------------------------------------
  // Registers and alarms
  // ---------------------------------------------------------------------------
  logic [ALARM_BITS-1:0] alarm_events;

  assign alarm_events[ALARM_LOF]           = lof_event;
  assign alarm_events[ALARM_LOM]           = lom_event;
  assign alarm_events[ALARM_LOMFI]         = lomfi_event;
  assign alarm_events[ALARM_SLIP_INSERT]   = slip_insert_event;
  assign alarm_events[ALARM_SLIP_DELETE]   = slip_delete_event;
  assign alarm_events[ALARM_UNDERRUN]      = underrun_event;
  assign alarm_events[ALARM_OVERRUN]       = overrun_event;
  assign alarm_events[ALARM_MSI_MISMATCH]  = msi_mismatch_event;
  assign alarm_events[ALARM_JC_CRC]        = jc_done & jc_error;
  assign alarm_events[ALARM_CADENCE_SHORT] = cadence_short_event;
  assign alarm_events[ALARM_OMFI_MISMATCH] = omfi_mismatch_event;

  port_regs u_port_regs (
    .clk               (core_clk),
    .regs_clk          (regs_clk),
    .rst               (regs_reset),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata[16:0]),
    .cfg_rdata         (cfg_rdata),
    .cfg_ack           (cfg_ack),
    .alm_summary       (alm_summary),
    .rate_fraction     (rate_fraction),
    .rate_full         (rate_full),
    .msi_accept        (msi_accept),
    .frame_lock        (frame_lock),
    .mfas_lock         (mfas_lock),
    .omfi_lock         (omfi_lock),
    .running           (running),
    .mbist_running     (mbist_running),
    .mbist_done        (mbist_done),
    .mbist_fault       (mbist_fault),
    .pulse_strobe      (pulse_strobe),
    .pulse_fill        (pulse_fill),
    .read_mfas         (read_mfas),
    .read_omfi         (read_omfi),
    .read_omfi_valid   (read_omfi_valid),
    .alarm_events      (alarm_events),
    .standby_map       (standby_map),
    .active_map        (active_map),
    .standby_write     (standby_write),
    .standby_slot      (standby_slot),
    .standby_data      (standby_data),
    .slot_state_read   (slot_state_read),
    .jc_state_read     (jc_state_read),
    .state_slot        (state_slot),
    .slot_state_done   (slot_state_done),
    .slot_state_data   (slot_state_data),
    .jc_state_done     (jc_state_done),
    .jc_state_data     (jc_state_data),
    .trib_mismatch     (trib_mismatch),
    .jc_sideband_valid (tdm_jc_valid),
    .jc_sideband_error (tdm_jc_err),
    .jc_sideband_trib  (tdm_jc_trib),
    .wake              (port_regs_wake)
  );

  // ---------------------------------------------------------------------------
  // MBIST
  // ---------------------------------------------------------------------------
  mbist_ctrl u_mbist (
    .clk         (core_clk),
    .mbist_clk   (mbist_clk),
    .rst         (mbist_reset),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .fault       (mbist_fault),
    .running     (mbist_running),
    .clear       (mbist_clear),
    .bank_ce     (mbist_bank_ce),
    .state_ce    (mbist_state_ce),
    .test_we     (mbist_we),
    .test_addr   (mbist_addr),
    .test_bit    (mbist_bit),
    .bank_check  (mbist_bank_check),
    .state_check (mbist_state_check),
    .test_expect (mbist_expect),
    .error       (mbist_error),
    .wake        (mbist_wake)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
