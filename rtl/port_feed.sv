// ---------------------------------------------------------------------------
// port_feed.sv : last and first registers at one partition
// ---------------------------------------------------------------------------
module port_feed
  import mfa_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_reset_n,
  input  logic                     scan_en,

  // from the top logic
  input  logic                     top_sys_fp,
  input  logic                     top_sys_mfp,
  input  logic                     top_sys_swap,
  input  logic                     top_cfg_req,
  input  logic                     top_cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] top_cfg_addr,
  input  logic [31:0]              top_cfg_wdata,
  input  logic                     top_port_en,
  input  logic                     top_mbist_start,

  // to the partition
  output logic                     port_rst_n,
  output logic                     port_sys_fp,
  output logic                     port_sys_mfp,
  output logic                     port_sys_swap,
  output logic                     port_cfg_req,
  output logic                     port_cfg_write,
  output logic [CFG_ADDR_BITS-1:0] port_cfg_addr,
  output logic [31:0]              port_cfg_wdata,
  output logic                     port_port_en,
  output logic                     port_mbist_start,

  // from the partition
  input  logic [31:0]              port_cfg_rdata,
  input  logic                     port_cfg_ack,
  input  logic                     port_alm_summary,
  input  logic                     port_mbist_done,
  input  logic                     port_mbist_fail,

  // to the top logic
  output logic [31:0]              top_cfg_rdata,
  output logic                     top_cfg_ack,
  output logic                     top_alm_summary,
  output logic                     top_mbist_done,
  output logic                     top_mbist_fail
);

  logic pulse_clk;
  logic request_clk;
  logic control_clk;
  logic response_clk;
  logic status_clk;
  logic control_change;
  logic status_change;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // Last stage of the core reset pipeline, equal in depth for every port. The
  // feed's own registers reset from it too.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      port_rst_n <= 1'b0;
    end else begin
      port_rst_n <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // System pulses
  // ---------------------------------------------------------------------------
  // The multiframe and swap pulses only come with the frame pulse.
  clock_gate u_pulse_gate (
    .clk         (core_clk),
    .enable      (top_sys_fp || port_sys_fp || !port_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pulse_clk)
  );

  always_ff @(posedge pulse_clk) begin
    if (!port_rst_n) begin
      port_sys_fp   <= 1'b0;
      port_sys_mfp  <= 1'b0;
      port_sys_swap <= 1'b0;
    end else begin
      port_sys_fp   <= top_sys_fp;
      port_sys_mfp  <= top_sys_mfp;
      port_sys_swap <= top_sys_swap;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration request
  // ---------------------------------------------------------------------------
  clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (top_cfg_req || port_cfg_req || !port_rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!port_rst_n) begin
      port_cfg_req   <= 1'b0;
      port_cfg_write <= 1'b0;
      port_cfg_addr  <= '0;
      port_cfg_wdata <= '0;
    end else begin
      port_cfg_req   <= top_cfg_req;
      port_cfg_write <= top_cfg_write;
      port_cfg_addr  <= top_cfg_addr;
      port_cfg_wdata <= top_cfg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Port enable and MBIST start
  // ---------------------------------------------------------------------------
  assign control_change = (top_port_en != port_port_en) || top_mbist_start || port_mbist_start;

  clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (control_change || !port_rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!port_rst_n) begin
      port_port_en     <= 1'b0;
      port_mbist_start <= 1'b0;
    end else begin
      port_port_en     <= top_port_en;
      port_mbist_start <= top_mbist_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration response
  // ---------------------------------------------------------------------------
  // Read data is cleared outside the acknowledge, so the top collects the
  // eight responses with an OR.
  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (port_cfg_ack || top_cfg_ack || !port_rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!port_rst_n) begin
      top_cfg_ack   <= 1'b0;
      top_cfg_rdata <= '0;
    end else begin
      top_cfg_ack   <= port_cfg_ack;
      top_cfg_rdata <= port_cfg_ack ? port_cfg_rdata : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Alarm and MBIST status
  // ---------------------------------------------------------------------------
  assign status_change = (port_alm_summary != top_alm_summary) ||
                         (port_mbist_done != top_mbist_done) ||
                         (port_mbist_fail != top_mbist_fail);

  clock_gate u_status_gate (
    .clk         (core_clk),
    .enable      (status_change || !port_rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!port_rst_n) begin
      top_alm_summary <= 1'b0;
      top_mbist_done  <= 1'b0;
      top_mbist_fail  <= 1'b0;
    end else begin
      top_alm_summary <= port_alm_summary;
      top_mbist_done  <= port_mbist_done;
      top_mbist_fail  <= port_mbist_fail;
    end
  end

endmodule
