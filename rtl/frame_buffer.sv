// ---------------------------------------------------------------------------
// frame_buffer.sv : four buffer banks and the frame-start table
// ---------------------------------------------------------------------------
module frame_buffer
  import mfa_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        ram_clk,
  input  logic                                        test_enable,
  input  logic                                        rst,

  // tracker stage
  input  logic                                        word_write,
  input  logic                                        word_first,
  input  logic [WORD_BITS-1:0]                        word_data,
  input  logic                                        frame_cut,
  input  logic [ADDRESS_BITS-1:0]                     frame_cut_words,
  input  logic [7:0]                                  frame_mfas,
  input  logic [6:0]                                  frame_omfi,
  input  logic                                        frame_omfi_valid,
  output logic [1:0]                                  current_entry,

  // decoded justification
  input  logic                                        jc_done,
  input  logic [1:0]                                  jc_entry,
  input  logic [SLOT_BITS-1:0]                        jc_slot,
  input  logic [CM_BITS-1:0]                          jc_cm,
  input  logic                                        jc_error,

  // table to the read side
  output logic [1:0]                                  head,
  output logic                                        head_valid,
  output logic                                        second_valid,
  input  logic                                        consume_head,
  input  logic                                        consume_second,
  output logic [FRAME_ENTRIES-1:0][ADDRESS_BITS-1:0]  entry_start,
  output logic [FRAME_ENTRIES-1:0][FILL_BITS-1:0]     entry_fill,
  output logic [FRAME_ENTRIES-1:0][FILL_BITS-1:0]     entry_fill_counted,
  output logic [FRAME_ENTRIES-1:0]                    entry_short,
  output logic [FRAME_ENTRIES-1:0]                    entry_long,
  output logic [FRAME_ENTRIES-1:0]                    entry_bad,
  output logic [FRAME_ENTRIES-1:0][ADDRESS_BITS-1:0]  entry_cut,
  output logic [FRAME_ENTRIES-1:0][7:0]               entry_mfas,
  output logic [FRAME_ENTRIES-1:0][6:0]               entry_omfi,
  output logic [FRAME_ENTRIES-1:0]                    entry_omfi_valid,
  output logic [FRAME_ENTRIES-1:0]                    entry_jc_valid,
  output logic [FRAME_ENTRIES-1:0][SLOT_BITS-1:0]     entry_jc_slot,
  output logic [FRAME_ENTRIES-1:0][CM_BITS-1:0]       entry_jc_cm,
  output logic [FRAME_ENTRIES-1:0]                    entry_jc_error,
  output logic                                        write_counted,
  output logic [FRAME_ENTRIES-1:0]                    entry_allocate,

  // read side, bank address and chip enable registers
  input  logic [BANKS-1:0]                            read_enable,
  input  logic [BANKS-1:0][BANK_ROW_BITS-1:0]         read_row,
  output logic [BANKS-1:0]                            hold_valid,
  output logic [BANKS-1:0][BANK_ROW_BITS-1:0]         hold_row,
  output logic [WORD_BITS-1:0]                        read_data,

  // MBIST
  input  logic                                        mbist_mode,
  input  logic                                        mbist_ce,
  input  logic                                        mbist_we,
  input  logic [BANK_ROW_BITS-1:0]                    mbist_addr,
  input  logic                                        mbist_bit,
  input  logic                                        mbist_check,
  input  logic                                        mbist_expect,
  output logic [BANKS-1:0]                            mbist_error
);

  // ---------------------------------------------------------------------------
  // Write staging
  // ---------------------------------------------------------------------------
  logic                    stage_valid;
  logic [ADDRESS_BITS-1:0] stage_address;
  logic [WORD_BITS-1:0]    stage_data;
  logic [ADDRESS_BITS-1:0] write_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid   <= 1'b0;
      write_pointer <= '0;
    end else begin
      stage_valid <= word_write;
      if (word_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_write) begin
      stage_address <= write_pointer;
      stage_data    <= word_data;
    end
  end

  // a staged word counts in the fill from the next cycle
  assign write_counted = stage_valid;

  // ---------------------------------------------------------------------------
  // Frame-start table
  // ---------------------------------------------------------------------------
  logic [FRAME_ENTRIES-1:0] entry_valid;
  logic [1:0]               tail;
  logic [1:0]               tail_plus1;
  logic [1:0]               tail_plus2;
  logic [1:0]               head_plus1;

  function automatic logic [1:0] next_entry(input logic [1:0] index);
    next_entry = (index == 2'd2) ? 2'd0 : index + 1'b1;
  endfunction

  assign tail_plus1 = next_entry(tail);
  assign tail_plus2 = next_entry(tail_plus1);

  // entries are allocated in ring order, so the oldest valid one follows the tail
  always_comb begin
    if (entry_valid[tail]) begin
      head = tail;
    end else if (entry_valid[tail_plus1]) begin
      head = tail_plus1;
    end else begin
      head = tail_plus2;
    end
  end

  assign head_plus1   = next_entry(head);
  assign head_valid   = entry_valid[head];
  assign second_valid = entry_valid[head_plus1];

  always_ff @(posedge clk) begin
    if (rst) begin
      tail          <= 2'd0;
      current_entry <= 2'd0;
    end else if (word_first) begin
      tail          <= tail_plus1;
      current_entry <= tail;
    end
  end

  for (genvar e = 0; e < FRAME_ENTRIES; e++) begin : g_entry
    logic allocate;
    logic fill_full;
    logic fill_step;

    assign allocate  = word_first & (tail == 2'(e));
    assign entry_allocate[e] = allocate;
    assign fill_full = &entry_fill[e];
    assign fill_step = stage_valid & ~fill_full;
    assign entry_fill_counted[e] = entry_fill[e] + FILL_BITS'(fill_step);

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
        entry_fill[e]  <= '0;
        entry_short[e] <= 1'b1;
        entry_long[e]  <= 1'b0;
        entry_bad[e]   <= 1'b0;
      end else if (allocate) begin
        entry_valid[e] <= 1'b1;
        entry_fill[e]  <= '0;
        entry_short[e] <= 1'b1;
        entry_long[e]  <= 1'b0;
        entry_bad[e]   <= 1'b0;
      end else begin
        if ((consume_head & (head == 2'(e))) | (consume_second & (head_plus1 == 2'(e)))) begin
          entry_valid[e] <= 1'b0;
        end
        if (stage_valid & ~fill_full & entry_valid[e]) begin
          entry_fill[e] <= entry_fill_counted[e];
          if (entry_fill[e] == FILL_BITS'(SLIP_GUARD - 1)) begin
            entry_short[e] <= 1'b0;
          end
          if (entry_fill[e] == FILL_BITS'(FILL_DELETE)) begin
            entry_long[e] <= 1'b1;
          end
        end
        if (frame_cut & (current_entry == 2'(e))) begin
          entry_bad[e] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        entry_start[e]      <= write_pointer;
        entry_mfas[e]       <= frame_mfas;
        entry_omfi[e]       <= frame_omfi;
        entry_omfi_valid[e] <= frame_omfi_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (frame_cut & (current_entry == 2'(e))) begin
        entry_cut[e] <= frame_cut_words;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_jc_valid[e] <= 1'b0;
      end else if (allocate) begin
        entry_jc_valid[e] <= 1'b0;
      end else if (jc_done & (jc_entry == 2'(e))) begin
        entry_jc_valid[e] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (jc_done & (jc_entry == 2'(e))) begin
        entry_jc_slot[e]  <= jc_slot;
        entry_jc_cm[e]    <= jc_cm;
        entry_jc_error[e] <= jc_error;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks with holding registers
  // ---------------------------------------------------------------------------
  // Reads win. A write that meets a read of its bank waits in the holding
  // register and goes in at the first cycle that bank is not read.
  logic [BANKS-1:0][WORD_BITS-1:0]     hold_data;
  logic [BANKS-1:0][WORD_BITS-1:0]     bank_out;
  logic [BANKS-1:0]                    bank_ce;
  logic [BANKS-1:0][BANK_ROW_BITS-1:0] bank_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]     bank_wdata;
  logic [BANKS-1:0]                    read_select;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic stage_hit;
    logic write_hold;
    logic write_stage;
    logic load_hold;

    assign stage_hit   = stage_valid & (stage_address[1:0] == 2'(b));
    assign write_hold  = hold_valid[b] & ~read_enable[b];
    assign write_stage = stage_hit & ~read_enable[b] & ~hold_valid[b];
    assign load_hold   = stage_hit & (read_enable[b] | hold_valid[b]);
    assign bank_ce[b]  = read_enable[b] | write_hold | write_stage;

    always_comb begin
      if (read_enable[b]) begin
        bank_addr[b] = read_row[b];
      end else if (hold_valid[b]) begin
        bank_addr[b] = hold_row[b];
      end else begin
        bank_addr[b] = stage_address[ADDRESS_BITS-1:2];
      end
    end

    assign bank_wdata[b] = hold_valid[b] ? hold_data[b] : stage_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        hold_valid[b] <= 1'b0;
      end else begin
        hold_valid[b] <= load_hold | (hold_valid[b] & read_enable[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (load_hold) begin
        hold_row[b]  <= stage_address[ADDRESS_BITS-1:2];
        hold_data[b] <= stage_data;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_select[b] <= 1'b0;
      end else begin
        read_select[b] <= read_enable[b];
      end
    end
  end

  sram_256x128 u_bank0 (
    .clk          (ram_clk),
    .test_enable  (test_enable),
    .ce           (bank_ce[0]),
    .we           (~read_enable[0]),
    .addr         (bank_addr[0]),
    .wdata        (bank_wdata[0]),
    .rdata        (bank_out[0]),
    .mbist_mode   (mbist_mode),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_bit    (mbist_bit),
    .mbist_check  (mbist_check),
    .mbist_expect (mbist_expect),
    .mbist_error  (mbist_error[0])
  );

  sram_256x128 u_bank1 (
    .clk          (ram_clk),
    .test_enable  (test_enable),
    .ce           (bank_ce[1]),
    .we           (~read_enable[1]),
    .addr         (bank_addr[1]),
    .wdata        (bank_wdata[1]),
    .rdata        (bank_out[1]),
    .mbist_mode   (mbist_mode),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_bit    (mbist_bit),
    .mbist_check  (mbist_check),
    .mbist_expect (mbist_expect),
    .mbist_error  (mbist_error[1])
  );

  sram_256x128 u_bank2 (
    .clk          (ram_clk),
    .test_enable  (test_enable),
    .ce           (bank_ce[2]),
    .we           (~read_enable[2]),
    .addr         (bank_addr[2]),
    .wdata        (bank_wdata[2]),
    .rdata        (bank_out[2]),
    .mbist_mode   (mbist_mode),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_bit    (mbist_bit),
    .mbist_check  (mbist_check),
    .mbist_expect (mbist_expect),
    .mbist_error  (mbist_error[2])
  );

  sram_256x128 u_bank3 (
    .clk          (ram_clk),
    .test_enable  (test_enable),
    .ce           (bank_ce[3]),
    .we           (~read_enable[3]),
    .addr         (bank_addr[3]),
    .wdata        (bank_wdata[3]),
    .rdata        (bank_out[3]),
    .mbist_mode   (mbist_mode),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_bit    (mbist_bit),
    .mbist_check  (mbist_check),
    .mbist_expect (mbist_expect),
    .mbist_error  (mbist_error[3])
  );

  // ---------------------------------------------------------------------------
  // Bank multiplexer register
  // ---------------------------------------------------------------------------
  // Only the bank read in the previous cycle is selected, because an idle
  // macro drives unknown data.
  logic [WORD_BITS-1:0] bank_selected;

  always_comb begin
    bank_selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_selected = bank_selected | (bank_out[b] & {WORD_BITS{read_select[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (|read_select) begin
      read_data <= bank_selected;
    end
  end

endmodule
