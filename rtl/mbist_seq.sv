// ---------------------------------------------------------------------------
// mbist_seq.sv : MBIST start and result collection
// ---------------------------------------------------------------------------
module mbist_seq
  import mfa_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             scan_en,

  // from the registers
  input  logic             start,

  // port feeds
  output logic             port_start,
  input  logic [PORTS-1:0] port_done,
  input  logic [PORTS-1:0] port_fail,

  // to the registers
  output logic [PORTS-1:0] status_done,
  output logic [PORTS-1:0] status_fail
);

  logic reset_n;
  logic change;
  logic mbist_clk;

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
  // Start pulse and results
  // ---------------------------------------------------------------------------
  // Every port starts in the same cycle. The results are registered here so
  // that register reads do not cross the column.
  assign change = start || port_start || (port_done != status_done) || (port_fail != status_fail);

  clock_gate u_mbist_gate (
    .clk         (core_clk),
    .enable      (change || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (mbist_clk)
  );

  always_ff @(posedge mbist_clk) begin
    if (!reset_n) begin
      port_start  <= 1'b0;
      status_done <= '0;
      status_fail <= '0;
    end else begin
      port_start  <= start;
      status_done <= port_done;
      status_fail <= port_fail;
    end
  end

endmodule
