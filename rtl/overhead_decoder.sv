// ---------------------------------------------------------------------------
// overhead_decoder.sv : justification control with CRC and persistence
// ---------------------------------------------------------------------------
module overhead_decoder
  import mfa_pkg::*;
(
  input  logic                    clk,
  input  logic                    line_rst,
  input  logic                    state_clk,
  input  logic                    state_rst,
  input  logic                    ram_clk,
  input  logic                    test_enable,

  // tracker stage
  input  logic                    word_first,
  input  logic                    word_jc2,
  input  logic                    word_jc3,
  input  logic [7:0]              jc_byte,
  input  logic [6:0]              frame_omfi,
  input  logic                    frame_omfi_valid,
  input  logic [1:0]              current_entry,

  // result to the frame-start table
  output logic                    jc_done,
  output logic [1:0]              jc_entry,
  output logic [SLOT_BITS-1:0]    jc_slot,
  output logic [CM_BITS-1:0]      jc_cm,
  output logic                    jc_error,

  // JC_STATE reads
  input  logic                    state_read,
  input  logic [SLOT_BITS-1:0]    state_slot,
  output logic                    state_done,
  output logic [22:0]             state_data,

  // MBIST
  input  logic                    mbist_running,
  input  logic                    mbist_clear,
  input  logic                    mbist_ce,
  input  logic                    mbist_we,
  input  logic [6:0]              mbist_addr,
  input  logic                    mbist_bit,
  input  logic                    mbist_check,
  input  logic                    mbist_expect,
  output logic                    mbist_error,

  output logic                    wake
);

  // ---------------------------------------------------------------------------
  // JC capture from words 0, 239 and 478
  // ---------------------------------------------------------------------------
  logic [7:0]           jc1;
  logic [5:0]           cm_low;
  logic [7:0]           crc;
  logic [7:0]           crc_next;
  logic [SLOT_BITS-1:0] frame_slot;
  logic                 frame_slot_valid;
  logic                 request;
  logic [SLOT_BITS-1:0] request_slot;
  logic [CM_BITS-1:0]   request_cm;
  logic                 request_good;
  logic [1:0]           request_entry;

  crc8_jc u_crc (
    .jc1 (jc1),
    .jc2 (jc_byte),
    .crc (crc_next)
  );

  always_ff @(posedge clk) begin
    if (line_rst) begin
      frame_slot_valid <= 1'b0;
    end else if (word_first) begin
      frame_slot_valid <= frame_omfi_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_first) begin
      jc1        <= jc_byte;
      frame_slot <= frame_omfi;
    end
  end

  always_ff @(posedge clk) begin
    if (word_jc2) begin
      cm_low <= jc_byte[7:2];
      crc    <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (line_rst) begin
      request <= 1'b0;
    end else begin
      request <= word_jc3 & frame_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_jc3) begin
      request_slot  <= frame_slot;
      request_cm    <= {jc1, cm_low};
      request_good  <= (crc == jc_byte);
      request_entry <= current_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM port sequence
  // ---------------------------------------------------------------------------
  // Entry: [13:0] accepted Cm, [14] accepted, [16:15] good JCs in a row,
  // [24:17] CRC errors.
  logic                 pending;
  logic [SLOT_BITS-1:0] pending_slot;
  logic [CM_BITS-1:0]   pending_cm;
  logic                 pending_good;
  logic [1:0]           pending_entry;
  logic                 rmw_calc;
  logic                 rmw_write;
  logic [SLOT_BITS-1:0] rmw_slot;
  logic [CM_BITS-1:0]   rmw_cm;
  logic                 rmw_good;
  logic [1:0]           rmw_entry;
  logic                 rmw_valid;
  logic                 cfg_pending;
  logic [SLOT_BITS-1:0] cfg_slot;
  logic                 cfg_capture;
  logic [SLOTS-1:0]     entry_valid;

  logic idle;
  logic rmw_issue;
  logic cfg_issue;

  assign idle      = ~rmw_calc & ~rmw_write;
  assign rmw_issue = pending & idle & ~mbist_running;
  assign cfg_issue = cfg_pending & idle & ~rmw_issue;

  always_ff @(posedge state_clk) begin
    if (state_rst) begin
      pending <= 1'b0;
    end else if (request | rmw_issue) begin
      pending <= request;
    end
  end

  always_ff @(posedge state_clk) begin
    if (request) begin
      pending_slot  <= request_slot;
      pending_cm    <= request_cm;
      pending_good  <= request_good;
      pending_entry <= request_entry;
    end
  end

  always_ff @(posedge state_clk) begin
    if (state_rst) begin
      rmw_calc  <= 1'b0;
      rmw_write <= 1'b0;
    end else begin
      rmw_calc  <= rmw_issue;
      rmw_write <= rmw_calc;
    end
  end

  always_ff @(posedge state_clk) begin
    if (rmw_issue) begin
      rmw_slot  <= pending_slot;
      rmw_cm    <= pending_cm;
      rmw_good  <= pending_good;
      rmw_entry <= pending_entry;
      rmw_valid <= entry_valid[pending_slot];
    end
  end

  always_ff @(posedge state_clk) begin
    if (state_rst) begin
      cfg_pending <= 1'b0;
      cfg_capture <= 1'b0;
    end else begin
      cfg_capture <= cfg_issue;
      if (state_read | cfg_issue) begin
        cfg_pending <= state_read;
      end
    end
  end

  always_ff @(posedge state_clk) begin
    if (state_read) begin
      cfg_slot <= state_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM
  // ---------------------------------------------------------------------------
  logic                 ram_ce;
  logic [SLOT_BITS-1:0] ram_addr;
  // only the low 25 bits hold state
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]          ram_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [24:0]          new_entry;

  assign ram_ce = rmw_issue | rmw_write | cfg_issue;

  always_comb begin
    if (rmw_write) begin
      ram_addr = rmw_slot;
    end else if (rmw_issue) begin
      ram_addr = pending_slot;
    end else begin
      ram_addr = cfg_slot;
    end
  end

  sram_128x64 u_history_ram (
    .clk          (ram_clk),
    .test_enable  (test_enable),
    .ce           (ram_ce),
    .we           (rmw_write),
    .addr         (ram_addr),
    .wdata        ({39'd0, new_entry}),
    .rdata        (ram_rdata),
    .mbist_mode   (mbist_running),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_bit    (mbist_bit),
    .mbist_check  (mbist_check),
    .mbist_expect (mbist_expect),
    .mbist_error  (mbist_error)
  );

  // ---------------------------------------------------------------------------
  // JC update
  // ---------------------------------------------------------------------------
  logic [24:0] old_entry;
  logic [1:0]  good_run;
  logic [7:0]  errors;
  logic        accept_now;

  assign old_entry  = rmw_valid ? ram_rdata[24:0] : 25'd0;
  assign good_run   = rmw_good ? ((old_entry[16:15] == 2'd2) ? 2'd2 : old_entry[16:15] + 1'b1) : 2'd0;
  assign errors     = (rmw_good | (&old_entry[24:17])) ? old_entry[24:17] : old_entry[24:17] + 1'b1;
  assign accept_now = (good_run == 2'd2);

  always_ff @(posedge state_clk) begin
    if (rmw_calc) begin
      new_entry <= {errors, good_run, old_entry[14] | accept_now, accept_now ? rmw_cm : old_entry[13:0]};
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge state_clk) begin
      if (state_rst | mbist_clear) begin
        entry_valid[s] <= 1'b0;
      end else if (rmw_write & (rmw_slot == SLOT_BITS'(s))) begin
        entry_valid[s] <= 1'b1;
      end
    end
  end

  // table entry of the frame gets the value after the update
  always_ff @(posedge state_clk) begin
    if (state_rst) begin
      jc_done <= 1'b0;
    end else begin
      jc_done <= rmw_write;
    end
  end

  always_ff @(posedge state_clk) begin
    if (rmw_write) begin
      jc_entry <= rmw_entry;
      jc_slot  <= rmw_slot;
      jc_cm    <= new_entry[13:0];
      jc_error <= ~rmw_good;
    end
  end

  // ---------------------------------------------------------------------------
  // JC_STATE read
  // ---------------------------------------------------------------------------
  always_ff @(posedge state_clk) begin
    if (state_rst) begin
      state_done <= 1'b0;
    end else begin
      state_done <= cfg_capture;
    end
  end

  always_ff @(posedge state_clk) begin
    if (cfg_capture) begin
      if (entry_valid[cfg_slot] & ~mbist_running) begin
        state_data <= {ram_rdata[24:17], ram_rdata[14:0]};
      end else begin
        state_data <= '0;
      end
    end
  end

  assign wake = state_rst | request | pending | rmw_calc | rmw_write | jc_done | state_read | cfg_pending | cfg_capture | state_done | mbist_clear;

endmodule
