// ---------------------------------------------------------------------------
// frame_tracker.sv : row, column and multiframe lock
// ---------------------------------------------------------------------------
module frame_tracker
  import mfa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // west port
  input  logic [WORD_BITS-1:0]     line_data,
  input  logic                     line_valid,
  input  logic                     line_sof,

  // tracker stage, one word a cycle
  output logic                     word_write,
  output logic                     word_first,
  output logic                     word_jc2,
  output logic                     word_jc3,
  output logic                     word_psi,
  output logic [WORD_BITS-1:0]     word_data,
  output logic                     frame_cut,
  output logic [ADDRESS_BITS-1:0]  frame_cut_words,
  output logic [7:0]               frame_mfas,
  output logic [6:0]               frame_omfi,
  output logic                     frame_omfi_valid,

  // lock state and alarm events
  output logic                     frame_lock,
  output logic                     mfas_lock,
  output logic                     omfi_lock,
  output logic                     lof_event,
  output logic                     lom_event,
  output logic                     lomfi_event,
  output logic                     omfi_mismatch_event
);

  // ---------------------------------------------------------------------------
  // West port registers
  // ---------------------------------------------------------------------------
  logic                 port_valid;
  logic                 port_sof;
  logic [WORD_BITS-1:0] port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_sof   <= 1'b0;
    end else begin
      port_valid <= line_valid;
      port_sof   <= line_valid & line_sof;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      port_data <= line_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Position and frame lock
  // ---------------------------------------------------------------------------
  // position is the index that the next word is expected to have, and the
  // flags below decode it one word ahead
  logic [ADDRESS_BITS-1:0] position;
  logic                    started;
  logic [1:0]              missing_starts;
  logic                    at_wrap;
  logic                    at_last;
  logic                    at_jc2;
  logic                    at_jc3;
  logic                    at_psi;

  logic good_start;
  logic misplaced_start;
  logic missing_start;
  logic lock_next;
  logic index_zero;
  logic write_next;
  logic psi_write;

  // the first start after reset is taken as good
  assign good_start      = port_sof & (at_wrap | ~started);
  assign misplaced_start = port_sof & started & ~at_wrap;
  assign missing_start   = ~port_sof & started & at_wrap;

  always_comb begin
    lock_next = frame_lock;
    if (good_start) begin
      lock_next = 1'b1;
    end else if (misplaced_start) begin
      lock_next = 1'b0;
    end else if (missing_start & (missing_starts == 2'd2)) begin
      lock_next = 1'b0;
    end
  end

  assign index_zero = port_sof | at_wrap;
  assign write_next = port_valid & lock_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      position       <= '0;
      at_wrap        <= 1'b1;
      at_last        <= 1'b0;
      at_jc2         <= 1'b0;
      at_jc3         <= 1'b0;
      at_psi         <= 1'b0;
      started        <= 1'b0;
      missing_starts <= 2'd0;
      frame_lock     <= 1'b0;
    end else if (port_valid) begin
      frame_lock <= lock_next;
      if (port_sof) begin
        position       <= ADDRESS_BITS'(1);
        at_wrap        <= 1'b0;
        at_last        <= 1'b0;
        at_jc2         <= 1'b0;
        at_jc3         <= 1'b0;
        at_psi         <= 1'b0;
        started        <= 1'b1;
        missing_starts <= 2'd0;
      end else if (started) begin
        position <= at_last ? '0 : position + 1'b1;
        at_wrap  <= at_last;
        at_last  <= (position == ADDRESS_BITS'(FRAME_WORDS - 2));
        at_jc2   <= (position == ADDRESS_BITS'(JC2_WORD - 1));
        at_jc3   <= (position == ADDRESS_BITS'(JC3_WORD - 1));
        at_psi   <= (position == ADDRESS_BITS'(JC_WORD - 1));
        if (missing_start & (missing_starts != 2'd3)) begin
          missing_starts <= missing_starts + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tracker stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      word_write      <= 1'b0;
      word_first      <= 1'b0;
      word_jc2        <= 1'b0;
      word_jc3        <= 1'b0;
      word_psi        <= 1'b0;
      frame_cut       <= 1'b0;
    end else begin
      word_write <= write_next;
      word_first <= write_next & index_zero;
      word_jc2   <= write_next & ~port_sof & at_jc2;
      word_jc3   <= write_next & ~port_sof & at_jc3;
      word_psi   <= psi_write;
      frame_cut  <= port_valid & misplaced_start & frame_lock;
    end
  end

  always_ff @(posedge clk) begin
    if (write_next) begin
      word_data <= port_data;
    end
  end

  // words of the frame that the misplaced start cuts short
  always_ff @(posedge clk) begin
    if (port_valid & misplaced_start) begin
      frame_cut_words <= position;
    end
  end

  // ---------------------------------------------------------------------------
  // MFAS lock
  // ---------------------------------------------------------------------------
  logic [7:0] captured_mfas;
  logic [7:0] mfas_expected;
  logic       mfas_known;
  logic [1:0] mfas_good_run;
  logic [1:0] mfas_bad_run;
  logic       mfas_in_sequence;
  logic       first_write;
  logic       lock_lost;

  assign captured_mfas    = port_data[WORD_BITS-1-8*6 -: 8];
  assign mfas_in_sequence = mfas_known & (captured_mfas == mfas_expected);
  assign first_write      = write_next & index_zero;
  assign lock_lost        = port_valid & ~lock_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      mfas_known    <= 1'b0;
      mfas_good_run <= 2'd0;
      mfas_bad_run  <= 2'd0;
      mfas_lock     <= 1'b0;
    end else if (lock_lost) begin
      mfas_known    <= 1'b0;
      mfas_good_run <= 2'd0;
      mfas_bad_run  <= 2'd0;
      mfas_lock     <= 1'b0;
    end else if (first_write) begin
      mfas_known <= 1'b1;
      if (mfas_in_sequence) begin
        mfas_bad_run <= 2'd0;
        if (mfas_good_run != 2'd2) begin
          mfas_good_run <= mfas_good_run + 1'b1;
        end
        if (mfas_good_run != 2'd0) begin
          mfas_lock <= 1'b1;
        end
      end else begin
        mfas_good_run <= 2'd0;
        if (mfas_bad_run != 2'd3) begin
          mfas_bad_run <= mfas_bad_run + 1'b1;
        end
        if (mfas_bad_run == 2'd2) begin
          mfas_lock <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_write) begin
      mfas_expected <= captured_mfas + 1'b1;
      frame_mfas    <= captured_mfas;
    end
  end

  // ---------------------------------------------------------------------------
  // OMFI lock and prediction
  // ---------------------------------------------------------------------------
  logic [7:0] captured_omfi;
  logic [6:0] omfi_expected;
  logic       omfi_known;
  logic [1:0] omfi_good_run;
  logic [1:0] omfi_bad_run;
  logic       omfi_in_sequence;

  assign captured_omfi    = port_data[7:0];
  assign omfi_in_sequence = omfi_known & (captured_omfi == {1'b0, omfi_expected});
  assign psi_write        = write_next & ~port_sof & at_psi;

  always_ff @(posedge clk) begin
    if (rst) begin
      omfi_known    <= 1'b0;
      omfi_good_run <= 2'd0;
      omfi_bad_run  <= 2'd0;
      omfi_lock     <= 1'b0;
    end else if (lock_lost) begin
      omfi_known    <= 1'b0;
      omfi_good_run <= 2'd0;
      omfi_bad_run  <= 2'd0;
      omfi_lock     <= 1'b0;
    end else if (psi_write) begin
      omfi_known <= 1'b1;
      if (omfi_in_sequence) begin
        omfi_bad_run <= 2'd0;
        if (omfi_good_run != 2'd2) begin
          omfi_good_run <= omfi_good_run + 1'b1;
        end
        if (omfi_good_run != 2'd0) begin
          omfi_lock <= 1'b1;
        end
      end else begin
        omfi_good_run <= 2'd0;
        if (omfi_bad_run != 2'd3) begin
          omfi_bad_run <= omfi_bad_run + 1'b1;
        end
        if (omfi_bad_run == 2'd2) begin
          omfi_lock <= 1'b0;
        end
      end
    end
  end

  // the prediction is the captured OMFI plus 1, modulo 80, for every value
  // of the byte
  function automatic logic [6:0] omfi_next(input logic [7:0] omfi);
    logic [8:0] sum;
    sum = {1'b0, omfi} + 9'd1;
    if (sum >= 9'(3 * OMFI_FRAMES)) begin
      omfi_next = 7'(sum - 9'(3 * OMFI_FRAMES));
    end else if (sum >= 9'(2 * OMFI_FRAMES)) begin
      omfi_next = 7'(sum - 9'(2 * OMFI_FRAMES));
    end else if (sum >= 9'(OMFI_FRAMES)) begin
      omfi_next = 7'(sum - 9'(OMFI_FRAMES));
    end else begin
      omfi_next = 7'(sum);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (psi_write) begin
      omfi_expected <= omfi_next(captured_omfi);
    end
  end

  // prediction of the frame that starts
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_omfi_valid <= 1'b0;
    end else if (first_write) begin
      frame_omfi_valid <= omfi_lock;
    end
  end

  always_ff @(posedge clk) begin
    if (first_write) begin
      frame_omfi <= omfi_expected;
    end
  end

  // ---------------------------------------------------------------------------
  // Alarm events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      lof_event           <= 1'b0;
      lom_event           <= 1'b0;
      lomfi_event         <= 1'b0;
      omfi_mismatch_event <= 1'b0;
    end else begin
      lof_event           <= frame_lock & lock_lost;
      lom_event           <= mfas_lock & (lock_lost | (first_write & ~mfas_in_sequence & (mfas_bad_run == 2'd2)));
      lomfi_event         <= omfi_lock & (lock_lost | (psi_write & ~omfi_in_sequence & (omfi_bad_run == 2'd2)));
      omfi_mismatch_event <= omfi_lock & psi_write & ~omfi_in_sequence;
    end
  end

endmodule
