// ---------------------------------------------------------------------------
// slot_checker.sv : MSI acceptance and slot map checks
// ---------------------------------------------------------------------------
module slot_checker
  import mfa_pkg::*;
(
  input  logic                    clk,
  input  logic                    line_rst,
  input  logic                    state_clk,
  input  logic                    state_rst,
  input  logic                    ram_clk,
  input  logic                    test_enable,

  // tracker stage
  input  logic                    word_psi,
  input  logic [7:0]              psi_byte,
  input  logic                    mfas_lock,
  input  logic [7:0]              frame_mfas,

  // configuration and maps
  input  logic [1:0]              msi_accept,
  input  logic [SLOTS-1:0][7:0]   active_map,
  input  logic                    map_swapped,

  // SLOT_STATE reads
  input  logic                    state_read,
  input  logic [SLOT_BITS-1:0]    state_slot,
  output logic                    state_done,
  output logic [8:0]              state_data,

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

  // results
  output logic [TRIBUTARIES-1:0]  trib_mismatch,
  output logic                    mismatch_event,
  output logic                    wake
);

  // ---------------------------------------------------------------------------
  // MSI capture from word 717
  // ---------------------------------------------------------------------------
  logic                 msi_request;
  logic [SLOT_BITS-1:0] msi_slot;
  logic [7:0]           msi_value;
  logic                 psi_in_range;

  assign psi_in_range = (frame_mfas >= 8'd2) & (frame_mfas <= 8'(SLOTS + 1));

  always_ff @(posedge clk) begin
    if (line_rst) begin
      msi_request <= 1'b0;
    end else begin
      msi_request <= word_psi & mfas_lock & psi_in_range;
    end
  end

  always_ff @(posedge clk) begin
    if (word_psi) begin
      msi_slot  <= SLOT_BITS'(frame_mfas - 8'd2);
      msi_value <= psi_byte;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM port sequence
  // ---------------------------------------------------------------------------
  // Entry: [7:0] accepted MSI, [15:8] candidate, [17:16] count.
  logic                 pending;
  logic [SLOT_BITS-1:0] pending_slot;
  logic [7:0]           pending_value;
  logic                 rmw_calc;
  logic                 rmw_write;
  logic [SLOT_BITS-1:0] rmw_slot;
  logic [7:0]           rmw_value;
  logic                 rmw_valid;
  logic                 rmw_mismatch;
  logic                 cfg_pending;
  logic [SLOT_BITS-1:0] cfg_slot;
  logic                 cfg_capture;
  logic                 sweep_active;
  logic                 sweep_full;
  logic [SLOT_BITS-1:0] sweep_slot;
  logic                 sweep_restart;
  logic [SLOTS-1:0]     entry_valid;
  logic [SLOTS-1:0]     slot_mismatch;

  logic idle;
  logic rmw_issue;
  logic cfg_issue;
  logic sweep_issue;

  assign idle        = ~rmw_calc & ~rmw_write;
  assign rmw_issue   = pending & idle & ~mbist_running;
  assign cfg_issue   = cfg_pending & idle & ~rmw_issue;
  assign sweep_issue = sweep_active & idle & ~rmw_issue & ~cfg_pending & ~sweep_restart & ~mbist_running;

  always_ff @(posedge state_clk) begin
    if (state_rst) begin
      pending <= 1'b0;
    end else if (msi_request | rmw_issue) begin
      pending <= msi_request;
    end
  end

  always_ff @(posedge state_clk) begin
    if (msi_request) begin
      pending_slot  <= msi_slot;
      pending_value <= msi_value;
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
      rmw_slot     <= pending_slot;
      rmw_value    <= pending_value;
      rmw_valid    <= entry_valid[pending_slot];
      rmw_mismatch <= slot_mismatch[pending_slot];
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
  // Map lookup, shared by the update and the sweep
  // ---------------------------------------------------------------------------
  logic [SLOT_BITS-1:0] lookup_slot;
  logic [7:0]           lookup_entry;

  assign lookup_slot = rmw_issue ? pending_slot : sweep_slot;

  always_ff @(posedge state_clk) begin
    if (rmw_issue | sweep_issue) begin
      lookup_entry <= active_map[lookup_slot];
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM
  // ---------------------------------------------------------------------------
  logic                 ram_ce;
  logic [SLOT_BITS-1:0] ram_addr;
  logic [63:0]          ram_wdata;
  // only the low 18 bits hold state
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]          ram_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [17:0]          new_entry;

  // A full sweep reads a slot's accepted MSI only where the tributary flags
  // use it: the slot mismatches and its entry is valid.
  logic sweep_read;

  assign sweep_read = sweep_issue & sweep_full & slot_mismatch[sweep_slot] & entry_valid[sweep_slot];
  assign ram_ce     = rmw_issue | rmw_write | cfg_issue | sweep_read;

  always_comb begin
    if (rmw_write) begin
      ram_addr = rmw_slot;
    end else if (rmw_issue) begin
      ram_addr = pending_slot;
    end else if (cfg_issue) begin
      ram_addr = cfg_slot;
    end else begin
      ram_addr = sweep_slot;
    end
  end

  assign ram_wdata = {46'd0, new_entry};

  sram_128x64 u_state_ram (
    .clk          (ram_clk),
    .test_enable  (test_enable),
    .ce           (ram_ce),
    .we           (rmw_write),
    .addr         (ram_addr),
    .wdata        (ram_wdata),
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
  // MSI update
  // ---------------------------------------------------------------------------
  logic [17:0] old_entry;
  logic [1:0]  old_count;
  logic [1:0]  new_count;
  logic [1:0]  threshold;
  logic        accept_now;

  assign old_entry  = rmw_valid ? ram_rdata[17:0] : 18'd0;
  assign old_count  = old_entry[17:16];
  assign new_count  = (rmw_value != old_entry[15:8]) ? 2'd1 : (old_count == 2'd3) ? 2'd3 : old_count + 1'b1;
  assign threshold  = (msi_accept == 2'd0) ? 2'd1 : msi_accept;
  assign accept_now = (new_count >= threshold);

  logic accepted_change;

  always_ff @(posedge state_clk) begin
    if (rmw_calc) begin
      new_entry       <= {new_count, rmw_value, accept_now ? rmw_value : old_entry[7:0]};
      accepted_change <= accept_now & (rmw_value != old_entry[7:0]);
    end
  end

  // mismatch of the accepted MSI against the active map
  logic mismatch_new;
  logic mismatch_change;
  logic msi_out_of_range;
  logic map_out_of_range;

  // an occupied entry or accepted MSI naming a tributary of TRIBUTARIES or
  // more makes its slot mismatch
  assign msi_out_of_range = new_entry[7] & (new_entry[6:0] >= 7'(TRIBUTARIES));
  assign map_out_of_range = lookup_entry[7] & (lookup_entry[6:0] >= 7'(TRIBUTARIES));
  assign mismatch_new     = (new_entry[7] != lookup_entry[7]) | (new_entry[7] & lookup_entry[7] & (new_entry[6:0] != lookup_entry[6:0]))
                          | msi_out_of_range | map_out_of_range;
  assign mismatch_change = rmw_write & (mismatch_new != rmw_mismatch);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge state_clk) begin
      if (state_rst | mbist_clear) begin
        entry_valid[s]   <= 1'b0;
        slot_mismatch[s] <= 1'b0;
      end else if (rmw_write & (rmw_slot == SLOT_BITS'(s))) begin
        entry_valid[s]   <= 1'b1;
        slot_mismatch[s] <= mismatch_new;
      end
    end
  end

  always_ff @(posedge state_clk) begin
    if (state_rst) begin
      mismatch_event <= 1'b0;
    end else begin
      mismatch_event <= rmw_write & mismatch_new & ~rmw_mismatch;
    end
  end

  // ---------------------------------------------------------------------------
  // SLOT_STATE read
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
      state_data[8]   <= slot_mismatch[cfg_slot];
      state_data[7:0] <= (entry_valid[cfg_slot] & ~mbist_running) ? ram_rdata[7:0] : 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Tributary mismatch sweep
  // ---------------------------------------------------------------------------
  // Any change restarts a sweep over the 80 slots. It ORs every mismatching
  // slot into the tributary of its map entry and of its accepted MSI, and
  // publishes the result at its end. The MSI side changes only with a slot's
  // mismatch flag or accepted MSI, a reset or MBIST. A sweep after a map swap
  // alone reads no SRAM and takes the MSI side of the last full sweep.
  logic                   sweep_check;
  logic                   sweep_last;
  logic                   check_mismatch;
  logic                   check_valid;
  logic                   full_restart;
  logic                   msi_stale;
  logic [TRIBUTARIES-1:0] sweep_flags;
  logic [TRIBUTARIES-1:0] msi_flags;
  logic [TRIBUTARIES-1:0] check_flags;
  logic [TRIBUTARIES-1:0] check_msi_flags;

  assign full_restart  = mismatch_change | (rmw_write & accepted_change) | mbist_clear | state_rst;
  assign sweep_restart = map_swapped | full_restart;

  always_ff @(posedge state_clk) begin
    if (sweep_restart) begin
      sweep_active <= 1'b1;
      sweep_full   <= full_restart | msi_stale;
      sweep_slot   <= '0;
    end else if (sweep_issue) begin
      sweep_slot <= sweep_slot + 1'b1;
      if (sweep_slot == SLOT_BITS'(SLOTS - 1)) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // set from a change of the MSI side until a full sweep publishes
  always_ff @(posedge state_clk) begin
    if (full_restart) begin
      msi_stale <= 1'b1;
    end else if (sweep_last & sweep_full & ~sweep_restart) begin
      msi_stale <= 1'b0;
    end
  end

  always_ff @(posedge state_clk) begin
    if (sweep_restart) begin
      sweep_check <= 1'b0;
      sweep_last  <= 1'b0;
    end else begin
      sweep_check <= sweep_issue;
      sweep_last  <= sweep_issue & (sweep_slot == SLOT_BITS'(SLOTS - 1));
    end
  end

  always_ff @(posedge state_clk) begin
    if (sweep_issue) begin
      check_mismatch <= slot_mismatch[sweep_slot];
      check_valid    <= entry_valid[sweep_slot];
    end
  end

  function automatic logic [TRIBUTARIES-1:0] trib_bit(input logic [7:0] entry);
    trib_bit = '0;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      trib_bit[t] = entry[7] & (entry[6:0] == 7'(t));
    end
  endfunction

  assign check_flags     = check_mismatch ? trib_bit(lookup_entry) : '0;
  assign check_msi_flags = (sweep_full & check_mismatch & check_valid) ? trib_bit(ram_rdata[7:0]) : '0;

  always_ff @(posedge state_clk) begin
    if (sweep_restart) begin
      sweep_flags <= '0;
    end else if (sweep_check) begin
      sweep_flags <= sweep_flags | check_flags;
    end
  end

  always_ff @(posedge state_clk) begin
    if (sweep_restart & (full_restart | msi_stale)) begin
      msi_flags <= '0;
    end else if (sweep_check & sweep_full) begin
      msi_flags <= msi_flags | check_msi_flags;
    end
  end

  always_ff @(posedge state_clk) begin
    if (state_rst) begin
      trib_mismatch <= '0;
    end else if (sweep_last) begin
      trib_mismatch <= sweep_flags | check_flags | msi_flags | check_msi_flags;
    end
  end

  assign wake = state_rst | msi_request | pending | rmw_calc | rmw_write | state_read | cfg_pending | cfg_capture | state_done
              | sweep_active | sweep_check | sweep_last | map_swapped | mbist_clear | mismatch_event;

endmodule
