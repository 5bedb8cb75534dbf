// ---------------------------------------------------------------------------
// read_side.sv : read cadence, frame choice, slips and read pipeline
// ---------------------------------------------------------------------------
module read_side
  import mfa_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,

  // system frame pulse port register, rate
  input  logic                                        frame_pulse,
  input  logic [15:0]                                 rate_fraction,
  input  logic                                        rate_full,

  // frame-start table
  input  logic [1:0]                                  head,
  input  logic                                        head_valid,
  input  logic                                        second_valid,
  output logic                                        consume_head,
  output logic                                        consume_second,
  input  logic [FRAME_ENTRIES-1:0][ADDRESS_BITS-1:0]  entry_start,
  input  logic [FRAME_ENTRIES-1:0][FILL_BITS-1:0]     entry_fill,
  input  logic [FRAME_ENTRIES-1:0][FILL_BITS-1:0]     entry_fill_counted,
  input  logic [FRAME_ENTRIES-1:0]                    entry_short,
  input  logic [FRAME_ENTRIES-1:0]                    entry_long,
  input  logic [FRAME_ENTRIES-1:0]                    entry_bad,
  input  logic [FRAME_ENTRIES-1:0][ADDRESS_BITS-1:0]  entry_cut,
  input  logic [FRAME_ENTRIES-1:0][7:0]               entry_mfas,
  input  logic [FRAME_ENTRIES-1:0][6:0]               entry_omfi,
  input  logic [FRAME_ENTRIES-1:0]                    entry_omfi_valid,
  input  logic [FRAME_ENTRIES-1:0]                    entry_jc_valid,
  input  logic [FRAME_ENTRIES-1:0][SLOT_BITS-1:0]     entry_jc_slot,
  input  logic [FRAME_ENTRIES-1:0][CM_BITS-1:0]       entry_jc_cm,
  input  logic [FRAME_ENTRIES-1:0]                    entry_jc_error,
  input  logic                                        write_counted,
  input  logic [FRAME_ENTRIES-1:0]                    entry_allocate,

  // banks
  input  logic [BANKS-1:0]                            hold_valid,
  input  logic [BANKS-1:0][BANK_ROW_BITS-1:0]         hold_row,
  output logic [BANKS-1:0]                            read_enable,
  output logic [BANKS-1:0][BANK_ROW_BITS-1:0]         read_row,

  // word position, stage 2
  output logic                                        position_go,
  output logic                                        position_overhead,
  output logic                                        position_row_end,
  output logic [3:0]                                  position_group,

  // word control, stage 3
  output logic                                        word_go,
  output logic                                        word_first,
  output logic                                        word_ok,
  output logic                                        jc_go,
  output logic [SLOT_BITS-1:0]                        jc_slot,
  output logic [CM_BITS-1:0]                          jc_cm,
  output logic                                        jc_error,

  // events and frame status
  output logic                                        slip_insert_event,
  output logic                                        slip_delete_event,
  output logic                                        underrun_event,
  output logic                                        overrun_event,
  output logic                                        cadence_short_event,
  output logic                                        pulse_strobe,
  output logic [FILL_BITS-1:0]                        pulse_fill,
  output logic [7:0]                                  read_mfas,
  output logic [6:0]                                  read_omfi,
  output logic                                        read_omfi_valid
);

  // ---------------------------------------------------------------------------
  // Frame choice at the pulse
  // ---------------------------------------------------------------------------
  logic [1:0] head_plus1;
  logic       take_head;
  logic       take_second;
  logic       slip_delete;
  logic       slip_insert;
  logic [1:0] chosen;
  logic       chosen_from_buffer;

  assign head_plus1  = (head == 2'd2) ? 2'd0 : head + 1'b1;
  assign slip_insert = head_valid & entry_short[head];
  assign slip_delete = head_valid & entry_long[head];
  assign take_head   = head_valid & ~entry_short[head] & ~entry_long[head];
  assign take_second = slip_delete & second_valid;

  assign chosen             = take_second ? head_plus1 : head;
  assign chosen_from_buffer = take_head | take_second;

  assign consume_head   = frame_pulse & (take_head | slip_delete);
  assign consume_second = frame_pulse & take_second;

  // ---------------------------------------------------------------------------
  // Cadence, read pointer and word position (stage 2)
  // ---------------------------------------------------------------------------
  logic                    active;
  logic                    go;
  logic                    first;
  logic [ADDRESS_BITS-1:0] index;
  logic [16:0]             cadence_sum;
  logic                    frame_full;
  logic [15:0]             frame_fraction;
  logic [1:0]              frame_entry;
  logic                    frame_from_buffer;
  logic [ADDRESS_BITS-1:0] address;
  logic [7:0]              row_word;
  logic                    odd_row;
  logic [3:0]              group;

  logic advance;
  logic row_end;

  assign advance     = active & (frame_full | cadence_sum[16]);
  assign row_end     = (row_word == 8'(ROW_WORD_LAST));

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      go     <= 1'b0;
      first  <= 1'b0;
    end else if (frame_pulse) begin
      active <= 1'b1;
      go     <= 1'b1;
      first  <= 1'b1;
    end else begin
      go    <= advance;
      first <= 1'b0;
      if (advance & (index == ADDRESS_BITS'(FRAME_WORDS - 2))) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_full        <= 1'b0;
      frame_fraction    <= '0;
      frame_entry       <= 2'd0;
      frame_from_buffer <= 1'b0;
    end else if (frame_pulse) begin
      frame_full        <= rate_full;
      frame_fraction    <= rate_fraction;
      frame_entry       <= chosen;
      frame_from_buffer <= chosen_from_buffer;
    end
  end

  // ---------------------------------------------------------------------------
  // Fields of the frame being read
  // ---------------------------------------------------------------------------
  // The table releases the entry at the pulse and may allocate it again to a
  // new frame while it is read. Until then the fields follow the table, since
  // the frame may still be written, cut or decoded. From the allocation on,
  // the read uses the copy taken in the cycle of the allocation.
  logic                    frame_held;
  logic                    kept_bad;
  logic [ADDRESS_BITS-1:0] kept_cut;
  logic                    kept_jc_valid;
  logic [SLOT_BITS-1:0]    kept_jc_slot;
  logic [CM_BITS-1:0]      kept_jc_cm;
  logic                    kept_jc_error;
  logic                    frame_bad;
  logic [ADDRESS_BITS-1:0] frame_cut;
  logic                    frame_jc_valid;
  logic [SLOT_BITS-1:0]    frame_jc_slot;
  logic [CM_BITS-1:0]      frame_jc_cm;
  logic                    frame_jc_error;

  logic [1:0] keep_entry;
  logic       keep_now;

  assign keep_entry = frame_pulse ? chosen : frame_entry;
  assign keep_now   = entry_allocate[keep_entry] & (frame_pulse | frame_held);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_held <= 1'b0;
    end else if (frame_pulse) begin
      frame_held <= ~entry_allocate[chosen];
    end else if (keep_now) begin
      frame_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kept_bad      <= 1'b0;
      kept_jc_valid <= 1'b0;
    end else if (keep_now) begin
      kept_bad      <= entry_bad[keep_entry];
      kept_jc_valid <= entry_jc_valid[keep_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (keep_now) begin
      kept_cut      <= entry_cut[keep_entry];
      kept_jc_slot  <= entry_jc_slot[keep_entry];
      kept_jc_cm    <= entry_jc_cm[keep_entry];
      kept_jc_error <= entry_jc_error[keep_entry];
    end
  end

  assign frame_bad      = frame_held ? entry_bad[frame_entry]      : kept_bad;
  assign frame_cut      = frame_held ? entry_cut[frame_entry]      : kept_cut;
  assign frame_jc_valid = frame_held ? entry_jc_valid[frame_entry] : kept_jc_valid;
  assign frame_jc_slot  = frame_held ? entry_jc_slot[frame_entry]  : kept_jc_slot;
  assign frame_jc_cm    = frame_held ? entry_jc_cm[frame_entry]    : kept_jc_cm;
  assign frame_jc_error = frame_held ? entry_jc_error[frame_entry] : kept_jc_error;

  // cadence_sum is the accumulator plus the fraction, one cycle ahead, and
  // its carry reads the next word
  always_ff @(posedge clk) begin
    if (rst) begin
      cadence_sum <= '0;
    end else if (frame_pulse) begin
      cadence_sum <= {1'b0, rate_fraction};
    end else if (active) begin
      cadence_sum <= {1'b0, cadence_sum[15:0]} + {1'b0, frame_fraction};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index    <= '0;
      address  <= '0;
      row_word <= '0;
      odd_row  <= 1'b0;
      group    <= 4'd0;
    end else if (frame_pulse) begin
      index    <= '0;
      address  <= entry_start[chosen];
      row_word <= '0;
      odd_row  <= 1'b0;
      group    <= 4'd0;
    end else if (advance) begin
      index   <= index + 1'b1;
      address <= address + 1'b1;
      if (row_end) begin
        row_word <= '0;
        odd_row  <= ~odd_row;
      end else begin
        row_word <= row_word + 1'b1;
        if (row_word == '0) begin
          group <= odd_row ? 4'd5 : 4'd0;
        end else if (group >= 4'd8) begin
          group <= group - 4'd8;
        end else begin
          group <= group + 4'd2;
        end
      end
    end
  end

  // first is set exactly in the cycle after each pulse
  assign pulse_strobe = first;

  assign position_go       = go;
  assign position_overhead = (row_word == '0);
  assign position_row_end  = row_end;
  assign position_group    = group;

  // ---------------------------------------------------------------------------
  // Fill while a frame is read
  // ---------------------------------------------------------------------------
  // Written minus read words of the frame in progress. A word counts as read
  // once it has left stage 2.
  logic [FILL_BITS-1:0] run_fill;
  logic                 checking;

  assign checking = frame_from_buffer & (active | go);

  always_ff @(posedge clk) begin
    if (rst) begin
      run_fill <= '0;
    end else if (frame_pulse) begin
      run_fill <= entry_fill_counted[chosen];
    end else if (checking & (write_counted != go)) begin
      run_fill <= write_counted ? run_fill + 1'b1 : run_fill - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Word checks and bank registers (stage 3)
  // ---------------------------------------------------------------------------
  logic       failed;
  logic       failed_before;
  logic       cut_reached;
  logic       held;
  logic       reading;
  logic       underrun;
  logic       overrun;
  logic       read_word;
  logic [1:0] bank;

  assign bank          = address[1:0];
  assign failed_before = failed & ~first;
  assign cut_reached   = frame_bad & (index >= frame_cut);
  assign held          = hold_valid[bank] & (hold_row[bank] == address[ADDRESS_BITS-1:2]);
  assign reading       = go & frame_from_buffer & ~failed_before & ~cut_reached;
  assign underrun      = reading & ((run_fill == '0) | held);
  assign overrun       = checking & ~failed_before & ~cut_reached & run_fill[FILL_BITS-1];
  assign read_word     = reading & ~underrun & ~overrun;

  always_ff @(posedge clk) begin
    if (rst) begin
      failed <= 1'b0;
    end else if (checking) begin
      failed <= failed_before | underrun | overrun;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (rst) begin
        read_enable[b] <= 1'b0;
      end else begin
        read_enable[b] <= read_word & (bank == 2'(b));
      end
    end

    always_ff @(posedge clk) begin
      if (read_word & (bank == 2'(b))) begin
        read_row[b] <= address[ADDRESS_BITS-1:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_go    <= 1'b0;
      word_first <= 1'b0;
      word_ok    <= 1'b0;
      jc_go      <= 1'b0;
    end else begin
      word_go    <= go;
      word_first <= go & first;
      word_ok    <= read_word;
      jc_go      <= go & frame_from_buffer & (index == ADDRESS_BITS'(JC_WORD)) & frame_jc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (go & (index == ADDRESS_BITS'(JC_WORD))) begin
      jc_slot  <= frame_jc_slot;
      jc_cm    <= frame_jc_cm;
      jc_error <= frame_jc_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Events and frame status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      slip_insert_event   <= 1'b0;
      slip_delete_event   <= 1'b0;
      cadence_short_event <= 1'b0;
      underrun_event      <= 1'b0;
      overrun_event       <= 1'b0;
    end else begin
      slip_insert_event   <= frame_pulse & slip_insert;
      slip_delete_event   <= frame_pulse & slip_delete;
      cadence_short_event <= frame_pulse & active;
      underrun_event      <= underrun;
      overrun_event       <= overrun;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_pulse) begin
      pulse_fill      <= head_valid ? entry_fill[head] : '0;
      read_mfas       <= chosen_from_buffer ? entry_mfas[chosen] : 8'd0;
      read_omfi       <= chosen_from_buffer ? entry_omfi[chosen] : 7'd0;
      read_omfi_valid <= chosen_from_buffer & entry_omfi_valid[chosen];
    end
  end

endmodule
