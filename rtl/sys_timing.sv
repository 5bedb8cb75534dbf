// ---------------------------------------------------------------------------
// sys_timing.sv : system frame flywheel and distribution
// ---------------------------------------------------------------------------
module sys_timing
  import mfa_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_reset_n,
  input  logic                     scan_en,

  // chip references
  input  logic                     sys_fp,
  input  logic                     sys_mfp,

  // configuration
  input  logic [FP_COUNT_BITS-1:0] window_min,
  input  logic [FP_COUNT_BITS-1:0] window_max,
  input  logic                     swap_req,

  // toward the port feeds
  output logic                     dist_fp,
  output logic                     dist_mfp,
  output logic                     dist_swap,

  // status and events
  output logic                     swap_sent,
  output logic                     running,
  output logic                     aligned,
  output logic                     fp_missing,
  output logic                     fp_misplaced,
  output logic                     mfp_missing,
  output logic                     mfp_misplaced
);

  logic                     reset_n;
  logic                     ref_fp;
  logic                     ref_mfp;
  logic [FP_COUNT_BITS-1:0] distance;
  logic [6:0]               frame_count;
  logic                     early;
  logic                     due;
  logic                     pass;
  logic                     pulse;
  logic                     ref_multiframe;
  logic                     expected;
  logic                     multiframe;
  logic                     flywheel_clk;
  logic                     count_clk;
  logic                     out_fp;
  logic                     out_mfp;
  logic                     out_swap;

  // ---------------------------------------------------------------------------
  // Local reset stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Reference input registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      ref_fp  <= 1'b0;
      ref_mfp <= 1'b0;
    end else begin
      ref_fp  <= sys_fp;
      ref_mfp <= sys_mfp;
    end
  end

  // ---------------------------------------------------------------------------
  // Flywheel
  // ---------------------------------------------------------------------------
  // distance counts cycles since the last output pulse, with the reference
  // taken at the input register. A reference is passed from window_min to
  // window_max, and at window_max the flywheel pulses by itself.
  assign early = (distance < window_min);
  assign due   = (distance >= window_max);
  assign pass  = ref_fp && (!running || !early);
  assign pulse = pass || (running && due);

  clock_gate u_flywheel_gate (
    .clk         (core_clk),
    .enable      (running || ref_fp || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (flywheel_clk)
  );

  always_ff @(posedge flywheel_clk) begin
    if (!reset_n) begin
      running  <= 1'b0;
      distance <= '0;
    end else begin
      running  <= running || ref_fp;
      distance <= pulse ? FP_COUNT_BITS'(1) : distance + FP_COUNT_BITS'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Multiframe count
  // ---------------------------------------------------------------------------
  // The first reference multiframe pulse aligns the count. Until then no
  // output pulse is a multiframe pulse and none is missing.
  assign ref_multiframe = pass && ref_mfp;
  assign expected       = aligned && (frame_count == 7'(MULTIFRAME_SIZE - 1));
  assign multiframe     = ref_multiframe || expected;

  clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (pulse || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!reset_n) begin
      aligned     <= 1'b0;
      frame_count <= '0;
    end else begin
      aligned     <= aligned || ref_multiframe;
      frame_count <= multiframe ? 7'd0 : frame_count + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output pulses and alarm events
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      out_fp        <= 1'b0;
      out_mfp       <= 1'b0;
      out_swap      <= 1'b0;
      fp_missing    <= 1'b0;
      fp_misplaced  <= 1'b0;
      mfp_missing   <= 1'b0;
      mfp_misplaced <= 1'b0;
    end else begin
      out_fp        <= pulse;
      out_mfp       <= pulse && multiframe;
      out_swap      <= pulse && multiframe && swap_req;
      fp_missing    <= running && due && !ref_fp;
      fp_misplaced  <= ref_fp && running && early;
      mfp_missing   <= pulse && expected && !ref_multiframe;
      mfp_misplaced <= pulse && ref_multiframe && aligned && !expected;
    end
  end

  assign swap_sent = out_swap;

  // ---------------------------------------------------------------------------
  // Distribution
  // ---------------------------------------------------------------------------
  // The distribution stage is the relay register of each port, placed half
  // way up the column, so the pulses leave here straight from the flywheel.
  assign dist_fp   = out_fp;
  assign dist_mfp  = out_mfp;
  assign dist_swap = out_swap;

endmodule
